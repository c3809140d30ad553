// Compensation FIR with decimation by 2 and its delay line in the 1P SRAM.
module drx_fir #(
  parameter int         CIC_ORDER = 2,
  parameter logic [6:0] START_CYCLE = 7'd5   // sample cycle loaded when the clear is taken
) (
  input  logic        clk_h,
  input  logic        rst_n,
  input  logic        clear,           // clk_q register, high for one clk_q cycle or, after restarts close together, two
  input  logic [31:0] cic_word,
  input  logic [1:0]  cic_coil,
  input  logic [5:0]  cic_index,
  input  logic        cic_valid,
  output logic [6:0]  sample_cycle,    // clk_h cycle within the output sample
  output logic        settled,
  output logic [31:0] fir_word,        // {d_I, d_Q} of one coil
  output logic        fir_valid
);

  // TAP SETS
  // h[0] to h[11] for each CIC order, h[0] in the lowest bits
  localparam int TAPS = 24;
  localparam logic [12*15-1:0] HALF_ORDER2 = {15'sd15033, 15'sd5019, -15'sd2879, -15'sd2318, 15'sd987, 15'sd1185,
                                              -15'sd309, -15'sd554, 15'sd50, 15'sd204, 15'sd23, -15'sd29};
  localparam logic [12*15-1:0] HALF_ORDER3 = {15'sd15480, 15'sd4932, -15'sd3261, -15'sd2458, 15'sd1125, 15'sd1282,
                                              -15'sd355, -15'sd605, 15'sd61, 15'sd223, 15'sd23, -15'sd33};
  localparam logic [12*15-1:0] HALF_ORDER4 = {15'sd15949, 15'sd4835, -15'sd3667, -15'sd2601, 15'sd1277, 15'sd1384,
                                              -15'sd407, -15'sd659, 15'sd73, 15'sd245, 15'sd24, -15'sd36};
  localparam logic [12*15-1:0] HALF = (CIC_ORDER == 2) ? HALF_ORDER2
                                    : (CIC_ORDER == 3) ? HALF_ORDER3
                                    : HALF_ORDER4;

  function automatic logic [14:0] coefficient(logic [4:0] tap);
    logic [4:0] index;
    index = (tap < 5'd12) ? tap : 5'd23 - tap;
    coefficient = HALF[15*index +: 15];
  endfunction

  function automatic logic [15:0] saturate(logic signed [31:0] sum);
    logic signed [16:0] shifted;
    shifted = sum[31:15];
    if (shifted > 17'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -17'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  // SAMPLE PHASE
  // The clear is a clk_q register. It is taken on its rising edge, in the first clk_h cycle after the clk_q edge,
  // and again in the first clk_h cycle of each further clk_q cycle in which it stays high, so that the sample
  // cycle counts from the last restart as the NCO and the CIC do. Bit 0 of the sample cycle is 0 in every clk_h
  // cycle that starts on a clk_q edge.
  logic       clear_seen;
  logic       clear_take;
  logic [4:0] sample_count;
  logic       slow_edge;

  assign clear_take = clear && (!clear_seen || slow_edge);
  assign slow_edge = !sample_cycle[0];

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      sample_cycle <= START_CYCLE - 7'd4;
      sample_count <= '0;
    end else begin
      clear_seen <= clear;
      if (clear_take) begin
        sample_cycle <= START_CYCLE;
        sample_count <= '0;
      end else begin
        sample_cycle <= sample_cycle + 7'd1;
        if (sample_cycle == 7'd127 && !sample_count[4]) begin
          sample_count <= sample_count + 5'd1;
        end
      end
    end
  end

  // Output n leaves in the sample after the one that computes it, and the
  // count reaches 16 with output 14.
  assign settled = sample_count[4];

  // DELAY LINE ACCESS
  // After reset the delay line is swept with zeros before any CIC output
  // is taken. Writes take the port when they come, and the reads of the 24
  // taps for each coil wait for them.
  logic       sweeping;
  logic [7:0] sweep_address;
  logic       take;
  logic       reading;
  logic [5:0] read_base;
  logic [1:0] read_coil;
  logic [4:0] read_tap;
  logic       read_issue;

  assign take = cic_valid && slow_edge && !sweeping;
  assign read_issue = reading && !take;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      reading <= 1'b0;
      read_coil <= '0;
      read_tap <= '0;
    end else begin
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweeping <= 1'b0;
        end
      end

      if (take && cic_coil == 2'd0 && cic_index[0]) begin
        reading <= 1'b1;
        read_coil <= '0;
        read_tap <= '0;
      end else if (read_issue) begin
        if (read_tap == 5'(TAPS - 1)) begin
          read_tap <= '0;
          read_coil <= read_coil + 2'd1;
          if (read_coil == 2'd3) begin
            reading <= 1'b0;
          end
        end else begin
          read_tap <= read_tap + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (take && cic_coil == 2'd0 && cic_index[0]) begin
      read_base <= cic_index;
    end
  end

  // SRAM PORT
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= sweeping || take || read_issue;
      memory_write <= sweeping || take;
    end
  end

  always_ff @(posedge clk_h) begin
    if (sweeping) begin
      memory_address <= sweep_address;
      memory_wdata <= '0;
    end else if (take) begin
      memory_address <= {cic_coil, cic_index};
      memory_wdata <= cic_word;
    end else begin
      memory_address <= {read_coil, read_base - 6'(read_tap)};
    end
  end

  drx_sram_1p_256x32 u_delay_line (
    .clk   (clk_h),
    .en    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // MAC LANES
  logic        issued_valid;
  logic [4:0]  issued_tap;
  logic        access_valid;
  logic [4:0]  access_tap;
  logic        operand_valid;
  logic [4:0]  operand_tap;
  logic        product_valid;
  logic [4:0]  product_tap;
  logic        sum_done;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      access_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      issued_valid <= read_issue;
      access_valid <= issued_valid;
      operand_valid <= access_valid;
      product_valid <= operand_valid;
      sum_done <= product_valid && product_tap == 5'(TAPS - 1);
    end
  end

  always_ff @(posedge clk_h) begin
    issued_tap <= read_tap;
    access_tap <= issued_tap;
    operand_tap <= access_tap;
    product_tap <= operand_tap;
  end

  logic [31:0]        operand;
  logic signed [14:0] tap_weight;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk_h) begin
    operand <= memory_rdata;
    tap_weight <= coefficient(access_tap);
  end

  assign operand_i = operand[31:16];
  assign operand_q = operand[15:0];

  always_ff @(posedge clk_h) begin
    product_i <= operand_i * tap_weight;
    product_q <= operand_q * tap_weight;
  end

  always_ff @(posedge clk_h) begin
    if (product_valid) begin
      if (product_tap == 5'd0) begin
        sum_i <= 32'(product_i);
        sum_q <= 32'(product_q);
      end else begin
        sum_i <= sum_i + 32'(product_i);
        sum_q <= sum_q + 32'(product_q);
      end
    end
  end

  // OUTPUT
  assign fir_word = {saturate(sum_i), saturate(sum_q)};
  assign fir_valid = sum_done;

endmodule
