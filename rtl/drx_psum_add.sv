// Adds the partitions' partial sums into link words and keeps the snapshot buffer.
module drx_psum_add (
  input  logic         clk_h,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase_clear,
  input  logic         settling,          // clk_q level from the bank writer

  input  logic         coil_valid,        // framing from u_rx0, all four run in step
  input  logic [1:0]   coil_index,
  input  logic [127:0] coil_data,         // partition k at [32*k +: 32]
  input  logic         psum_valid,
  input  logic [2:0]   psum_index,
  input  logic [95:0]  psum_re,           // partition k at [24*k +: 24]
  input  logic [95:0]  psum_im,
  input  logic [3:0]   psum_bank,

  output logic         first_cycle,       // clk_h cycle that starts at a clk_q edge

  output logic         word_valid,
  output logic [2:0]   word_index,
  output logic [31:0]  word_data,
  output logic         header_valid,
  output logic [15:0]  header_count,
  output logic         header_settling,
  output logic         header_bank,
  output logic         header_bank_error,
  output logic         vector_abort,

  output logic         bank_error_strobe, // held for one whole clk_q cycle
  output logic         snap_toggle,
  output logic [511:0] snap_words
);

  // PHASE REGISTER
  // The dividers stop only with both clocks low, so clk_h edges keep
  // alternating between clk_q edges and mid edges through every SYNC, and a
  // toggle from reset stays aligned without phase_clear.
  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      first_cycle <= 1'b0;
    end else begin
      first_cycle <= ~first_cycle;
    end
  end

  // INPUT REGISTERS
  logic         in_coil_valid;
  logic [1:0]   in_coil_index;
  logic [127:0] in_coil_data;
  logic         in_psum_valid;
  logic [2:0]   in_psum_index;
  logic [95:0]  in_psum_re;
  logic [95:0]  in_psum_im;
  logic [3:0]   in_psum_bank;

  // A partition takes phase_clear into a clk_q register and its FIR restarts one clk_q cycle after this unit
  // sees it, so the partitions can still send a coil word or partial sum of the old sample in the clk_h cycles
  // that begin at S + 12 and S + 14. Both valids are masked while phase_clear is high and for two clk_h cycles
  // after it, the captures at the clk_h edges S + 10 to S + 16.
  logic clear_after;
  logic clear_last;
  logic old_epoch;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      clear_after <= 1'b0;
      clear_last  <= 1'b0;
    end else begin
      clear_after <= phase_clear;
      clear_last  <= clear_after;
    end
  end

  assign old_epoch = phase_clear | clear_after | clear_last;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      in_coil_valid <= 1'b0;
      in_psum_valid <= 1'b0;
    end else begin
      in_coil_valid <= coil_valid & ~old_epoch;
      in_psum_valid <= psum_valid & ~old_epoch;
    end
  end

  always_ff @(posedge clk_h) begin
    in_coil_index <= coil_index;
    in_coil_data  <= coil_data;
    in_psum_index <= psum_index;
    in_psum_re    <= psum_re;
    in_psum_im    <= psum_im;
    in_psum_bank  <= psum_bank;
  end

  // SUM OF FOUR PARTITIONS
  logic               sum_valid;
  logic [2:0]         sum_index;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic               sum_bank;
  logic               sum_mismatch;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_psum_valid & ~phase_clear;
    end
  end

  always_ff @(posedge clk_h) begin
    sum_index    <= in_psum_index;
    sum_re       <= 26'(signed'(in_psum_re[23:0]))  + 26'(signed'(in_psum_re[47:24]))
                  + 26'(signed'(in_psum_re[71:48])) + 26'(signed'(in_psum_re[95:72]));
    sum_im       <= 26'(signed'(in_psum_im[23:0]))  + 26'(signed'(in_psum_im[47:24]))
                  + 26'(signed'(in_psum_im[71:48])) + 26'(signed'(in_psum_im[95:72]));
    sum_bank     <= in_psum_bank[0];
    sum_mismatch <= (in_psum_bank != 4'b0000) && (in_psum_bank != 4'b1111);
  end

  // SCALE AND SATURATE
  logic signed [22:0] scaled_re;
  logic signed [22:0] scaled_im;
  logic [15:0]        saturated_re;
  logic [15:0]        saturated_im;

  assign scaled_re = 23'(sum_re >>> 3);
  assign scaled_im = 23'(sum_im >>> 3);

  always_comb begin
    if (scaled_re > 23'sd32767) begin
      saturated_re = 16'h7FFF;
    end else if (scaled_re < -23'sd32768) begin
      saturated_re = 16'h8000;
    end else begin
      saturated_re = scaled_re[15:0];
    end

    if (scaled_im > 23'sd32767) begin
      saturated_im = 16'h7FFF;
    end else if (scaled_im < -23'sd32768) begin
      saturated_im = 16'h8000;
    end else begin
      saturated_im = scaled_im[15:0];
    end
  end

  // VECTOR AND SAMPLE COUNT
  logic        vector_active;
  logic        vector_bank;
  logic        vector_mismatch;
  logic [15:0] sample_count;
  logic        starts;
  logic        continues;
  logic        last_word;

  assign starts    = sum_valid && sum_index == 3'd0;
  assign continues = sum_valid && sum_index != 3'd0 && vector_active;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      word_valid        <= 1'b0;
      last_word         <= 1'b0;
      header_valid      <= 1'b0;
      vector_abort      <= 1'b0;
      vector_active     <= 1'b0;
      vector_bank       <= 1'b0;
      vector_mismatch   <= 1'b0;
      sample_count      <= 16'd0;
      header_count      <= 16'd0;
      header_settling   <= 1'b0;
      header_bank       <= 1'b0;
      header_bank_error <= 1'b0;
    end else begin
      word_valid   <= 1'b0;
      last_word    <= 1'b0;
      header_valid <= last_word;
      vector_abort <= 1'b0;

      if (phase_clear) begin
        sample_count  <= 16'd0;
        vector_active <= 1'b0;
        vector_abort  <= vector_active;
      end else if (starts || continues) begin
        word_valid <= 1'b1;
        if (starts) begin
          vector_active   <= 1'b1;
          vector_bank     <= sum_bank;
          vector_mismatch <= sum_mismatch;
        end else begin
          vector_mismatch <= vector_mismatch | sum_mismatch | (sum_bank != vector_bank);
        end

        // The header follows the last data word one cycle later.
        if (sum_index == 3'd7) begin
          vector_active     <= 1'b0;
          last_word         <= 1'b1;
          header_count      <= sample_count;
          header_settling   <= settling;
          header_bank       <= vector_bank;
          header_bank_error <= vector_mismatch | sum_mismatch | (sum_bank != vector_bank);
          sample_count      <= sample_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_h) begin
    word_index <= sum_index;
    word_data  <= {saturated_re, saturated_im};
  end

  // BANK ERROR STROBE
  // Raised at a clk_q edge and held until the next one.
  logic bank_error_pending;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      bank_error_pending <= 1'b0;
      bank_error_strobe  <= 1'b0;
    end else begin
      if (!first_cycle) begin
        bank_error_strobe  <= bank_error_pending;
        bank_error_pending <= header_valid & header_bank_error;
      end else if (header_valid && header_bank_error) begin
        bank_error_pending <= 1'b1;
      end
    end
  end

  // SNAPSHOT BUFFER
  // One clock gate per coil index, so each group of four words loads with no
  // enable of its own.
  logic       snap_sample;
  logic [3:0] snap_load;
  logic       snap_filling;
  logic       snap_pending;

  assign snap_sample = in_coil_valid && sample_count[3:0] == 4'd0 && !phase_clear;

  for (genvar c = 0; c < 4; c++) begin : g_snap
    logic gated_clk;

    assign snap_load[c] = snap_sample && in_coil_index == 2'(c);

    drx_clock_gate u_gate (
      .clk         (clk_h),
      .enable      (snap_load[c]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar k = 0; k < 4; k++) begin : g_word
      always_ff @(posedge gated_clk) begin
        snap_words[32 * (4 * k + c) +: 32] <= in_coil_data[32 * k +: 32];
      end
    end
  end

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      snap_filling <= 1'b0;
      snap_pending <= 1'b0;
      snap_toggle  <= 1'b0;
    end else begin
      if (phase_clear) begin
        snap_filling <= 1'b0;
      end else if (snap_load[0]) begin
        snap_filling <= 1'b1;
      end else if (snap_load[3]) begin
        snap_filling <= 1'b0;
      end

      if (!first_cycle) begin
        snap_toggle  <= snap_toggle ^ snap_pending;
        snap_pending <= snap_load[3] & snap_filling;
      end else if (snap_load[3] && snap_filling) begin
        snap_pending <= 1'b1;
      end
    end
  end

endmodule
