// Matrix slice times coil vector, with the two matrix banks in the 2P SRAM.
module drx_compress (
  input  logic        clk_h,
  input  logic        clk_q,
  input  logic        rst_n,
  input  logic        test_mode,    // read by the assertions only: in the test mode every clock is clk_core
  input  logic [6:0]  sample_cycle,
  input  logic        settled,
  input  logic [31:0] fir_word,
  input  logic        fir_valid,
  input  logic        mtx_wr_en,
  input  logic [5:0]  mtx_wr_addr,
  input  logic [31:0] mtx_wr_data,
  input  logic        mtx_swap,
  output logic        mtx_bank,
  output logic        coil_valid,
  output logic [1:0]  coil_index,
  output logic [31:0] coil_data,
  output logic        psum_valid,
  output logic [2:0]  psum_index,
  output logic [23:0] psum_re,
  output logic [23:0] psum_im,
  output logic        psum_bank
);

  // SCHEDULE
  // Sample cycle 0 starts on a clk_q edge. Matrix word w is read in cycle
  // 2w + 1 and multiplied in cycles 2w + 4 and 2w + 5, coil words are on
  // the outputs in cycles 4 to 7 and partial sum v in cycle 14 + 8v.
  logic [6:0] read_step;
  logic       read_next;
  logic       rotate;
  logic       coil_next;
  logic       second;
  logic       re_first;
  logic       im_first;
  logic       sum_done;
  logic       psum_next;
  logic       sample_start;

  assign read_step = sample_cycle - 7'd1;
  assign read_next = (read_step < 7'd64) && !read_step[0];
  assign rotate = (sample_cycle >= 7'd3) && (sample_cycle <= 7'd65) && sample_cycle[0];
  assign coil_next = settled && (sample_cycle >= 7'd3) && (sample_cycle <= 7'd6);
  assign re_first = (sample_cycle[2:0] == 3'd5);
  assign im_first = (sample_cycle[2:0] == 3'd6);
  assign sum_done = (sample_cycle >= 7'd13) && (sample_cycle <= 7'd69) && re_first;
  assign psum_next = settled && sum_done;
  assign sample_start = (sample_cycle == 7'd127);

  // A local copy of the phase, odd in odd cycles, keeps the multiplier
  // selects off the FIR's phase register and its fanout.
  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= !sample_cycle[0];
    end
  end

  // BANK SWAP
  logic swap;
  logic swap_pending;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      swap <= 1'b0;
      swap_pending <= 1'b0;
      mtx_bank <= 1'b0;
    end else begin
      swap <= mtx_swap;
      if (sample_start) begin
        swap_pending <= 1'b0;
        mtx_bank <= mtx_bank ^ (swap_pending || swap);
      end else if (swap) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // Even sample cycles start on clk_q edges, so mtx_bank changes on one and
  // the clk_q write filter sees each value for whole clk_q cycles.
`ifndef SYNTHESIS
  // A gate-level run starts from random register states, and a scan shift
  // leaves the phase registers out of step with the divided clocks. Both
  // hold until a reset, so the check waits for the first reset and for a
  // reset after the test mode (one already asserted when it ends counts).
  logic reset_seen = 1'b0;
  always @(negedge rst_n or test_mode) reset_seen <= !test_mode && !rst_n;

  // A clk_q toggle and its copy at each clk_h edge differ at the clk_h edges between two clk_q edges, which
  // tells the clk_q edges whatever the clocks' duty.
  logic slow_toggle = 1'b0;
  logic slow_toggle_seen = 1'b0;
  always @(posedge clk_q) slow_toggle <= !slow_toggle;
  always @(posedge clk_h) slow_toggle_seen <= slow_toggle;

  phase_on_slow_edge: assert property (@(posedge clk_h) disable iff (!rst_n || !reset_seen || test_mode)
    settled |-> (slow_toggle != slow_toggle_seen) == !sample_cycle[0]);
`endif

  // MATRIX WRITES
  // mtx_bank changes only on clk_q edges, at a sample start, so the filter
  // sees it for whole clk_q cycles.
  logic        write_enable;
  logic [5:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= mtx_wr_en;
    end
  end

  always_ff @(posedge clk_q) begin
    write_address <= mtx_wr_addr;
    write_data <= mtx_wr_data;
  end

  // MATRIX READS
  logic        read_enable;
  logic [5:0]  read_address;
  logic [31:0] matrix_rdata;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_next;
    end
  end

  always_ff @(posedge clk_h) begin
    read_address <= {mtx_bank, read_step[5:1]};
  end

  drx_sram_2p_256x32 u_matrix (
    .a_clk   (clk_h),
    .a_en    (read_enable),
    .a_addr  ({2'b00, read_address}),
    .a_rdata (matrix_rdata),
    .b_clk   (clk_q),
    .b_en    (write_enable && (write_address[5] != mtx_bank)),
    .b_addr  ({2'b00, write_address}),
    .b_wdata (write_data)
  );

  // COIL WORDS
  // The FIR outputs of the next sample start to arrive in cycle 54, while
  // the multipliers still need this sample's coil words until cycle 65, so
  // the words move to a set of their own in cycle 3. That set rotates once
  // per matrix word and steps the multiplier's coil register through the
  // coils.
  logic [31:0] coil_word [4];
  logic [31:0] coil_set [4];
  logic [31:0] coil_operand;
  logic        set_load;

  assign set_load = (sample_cycle == 7'd3);

  always_ff @(posedge clk_h) begin
    if (fir_valid) begin
      for (int c = 0; c < 3; c++) begin
        coil_word[c] <= coil_word[c+1];
      end
      coil_word[3] <= fir_word;
    end
  end

  always_ff @(posedge clk_h) begin
    if (set_load) begin
      for (int c = 0; c < 4; c++) begin
        coil_set[c] <= coil_word[(c+1)%4];
      end
    end else if (rotate) begin
      for (int c = 0; c < 3; c++) begin
        coil_set[c] <= coil_set[c+1];
      end
      coil_set[3] <= coil_set[0];
    end
    if (rotate) begin
      coil_operand <= set_load ? coil_word[0] : coil_set[0];
    end
    if (coil_next) begin
      coil_data <= coil_word[2'(sample_cycle - 7'd3)];
    end
  end

  // COMPLEX MULTIPLIER
  // Two multipliers take a matrix word in two cycles: the real parts of
  // the products in the even cycle and the imaginary parts in the odd one,
  // with the coil word's halves swapped.
  logic [31:0]        matrix_word;
  logic signed [15:0] matrix_re;
  logic signed [15:0] matrix_im;
  logic signed [15:0] factor_mr;
  logic signed [15:0] factor_mi;
  logic signed [31:0] product_mr;
  logic signed [31:0] product_mi;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;

  always_ff @(posedge clk_h) begin
    if (second) begin
      matrix_word <= matrix_rdata;
    end
  end

  assign matrix_re = matrix_word[31:16];
  assign matrix_im = matrix_word[15:0];
  assign factor_mr = second ? coil_operand[15:0] : coil_operand[31:16];
  assign factor_mi = second ? coil_operand[31:16] : coil_operand[15:0];

  always_ff @(posedge clk_h) begin
    product_mr <= matrix_re * factor_mr;
    product_mi <= matrix_im * factor_mi;
  end

  // The products of the even cycle reach the sums in the odd one.
  always_ff @(posedge clk_h) begin
    if (second) begin
      sum_re <= (re_first ? 35'sd0 : sum_re) + 35'(product_mr) + 35'(product_mi);
    end else begin
      sum_im <= (im_first ? 35'sd0 : sum_im) + 35'(product_mr) - 35'(product_mi);
    end
  end

  // PARTIAL SUMS
  // Each sum leaves as soon as both its parts are complete.
  always_ff @(posedge clk_h) begin
    if (sum_done) begin
      psum_re <= {sum_re[34], sum_re[34:12]};
      psum_im <= {sum_im[34], sum_im[34:12]};
    end
  end

  // OUTPUT CONTROL
  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      coil_valid <= 1'b0;
      coil_index <= '0;
      psum_valid <= 1'b0;
      psum_index <= '0;
      psum_bank <= 1'b0;
    end else begin
      coil_valid <= coil_next;
      coil_index <= 2'(sample_cycle - 7'd3);
      psum_valid <= psum_next;
      psum_index <= 3'((sample_cycle - 7'd13) >> 3);
      psum_bank <= mtx_bank;
    end
  end

endmodule
