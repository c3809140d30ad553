// Weighted covariance of the 16 coils, one upper-triangle entry per clk_q cycle.
module drx_covariance (
  input  logic         clk_q,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cov_enable,
  input  logic [4:0]   cov_shift,
  input  logic [3:0]   cov_k,
  input  logic         snap_toggle,
  input  logic [511:0] snap_words,
  input  logic         hold_update,
  output logic         update_done,
  output logic [31:0]  snapshot_count,
  output logic [31:0]  max_update_cycles,
  output logic         busy,
  output logic [31:0]  max_diag,
  input  logic         trk_r_en,
  input  logic [7:0]   trk_r_addr,
  output logic [31:0]  r_re_data,
  output logic [31:0]  r_im_data,
  input  logic         reg_r_en,
  input  logic [7:0]   reg_r_addr
);

  localparam logic [7:0] LAST_ENTRY = 8'd135;

  // SNAPSHOT DETECTION
  logic toggle_seen;
  logic pending;
  logic clearing;                // write sweep after reset
  logic active;                  // entry counter running
  logic start;
  logic pipe_busy;

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s3_last;

  assign pipe_busy = active | s1_valid | s2_valid | s3_valid;
  assign busy = pipe_busy | pending;
  assign start = pending & cov_enable & ~hold_update & ~pipe_busy & ~update_done;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= snap_toggle;
    end
  end

  // A snapshot that arrives with the covariance disabled and no update held never sets pending, so the bus sees no
  // busy cycle for it. The enable counts again when the update would start, so a snapshot held back by the tracker
  // is dropped if it falls.
  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (snap_toggle != toggle_seen && !clearing && (cov_enable || hold_update)) begin
      pending <= 1'b1;
    end else if (!cov_enable && !hold_update) begin
      pending <= 1'b0;
    end
  end

  // ENTRY COUNTER
  logic [7:0]  entry;
  logic [3:0]  row;
  logic [15:0] column;          // one-hot coil
  logic        diagonal;
  logic [4:0]  product_shift;
  logic [3:0]  weight_shift;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
      clearing <= 1'b1;
      entry <= 8'd0;
      row <= 4'd0;
      column <= 16'd1;
      diagonal <= 1'b1;
      product_shift <= 5'd0;
      weight_shift <= 4'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        entry <= 8'd0;
        row <= 4'd0;
        column <= 16'd1;
        diagonal <= 1'b1;
        product_shift <= cov_shift;
        weight_shift <= cov_k;
      end else if (active) begin
        entry <= entry + 8'd1;
        diagonal <= column[15];
        if (column[15]) begin
          row <= row + 4'd1;
          column <= 16'd1 << (row + 4'd1);
        end else begin
          column <= column << 1;
        end
        if (entry == LAST_ENTRY) begin
          active <= 1'b0;
        end
      end

      if (s3_valid && s3_last) begin
        clearing <= 1'b0;
      end
    end
  end

  // PORT A ARBITRATION
  logic       a_en;
  logic [7:0] a_addr;
  logic       read_issued;
  logic       register_grant;

  assign register_grant = reg_r_en & ~busy & ~hold_update;
  assign a_en = (active & ~clearing) | trk_r_en | register_grant;

  always_comb begin
    if (active) begin
      a_addr = entry;
    end else if (trk_r_en) begin
      a_addr = trk_r_addr;
    end else begin
      a_addr = reg_r_addr;
    end
  end

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= a_en;
    end
  end

  // DATA CLOCK
  logic clk_data;

  drx_clock_gate u_data_gate (
    .clk         (clk_q),
    .enable      (active | s1_valid | s2_valid | read_issued),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  // MEMORIES
  logic [31:0] sram_re_rdata;
  logic [31:0] sram_im_rdata;
  logic        b_en;
  logic [7:0]  b_addr;
  logic [31:0] b_re_wdata;
  logic [31:0] b_im_wdata;

  drx_sram_2p_256x32 u_r_re (
    .a_clk   (clk_q),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (sram_re_rdata),
    .b_clk   (clk_q),
    .b_en    (b_en),
    .b_addr  (b_addr),
    .b_wdata (b_re_wdata)
  );

  drx_sram_2p_256x32 u_r_im (
    .a_clk   (clk_q),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (sram_im_rdata),
    .b_clk   (clk_q),
    .b_en    (b_en),
    .b_addr  (b_addr),
    .b_wdata (b_im_wdata)
  );

  // The macro holds its output between reads, so the gated clock alone decides when these load.
  always_ff @(posedge clk_data) begin
    r_re_data <= sram_re_rdata;
    r_im_data <= sram_im_rdata;
  end

  // STAGE 1: COIL WORDS
  logic [7:0]         s1_entry;
  logic               s1_diagonal;
  logic               s1_last;
  logic [31:0]        column_word;
  logic signed [15:0] xr_row;
  logic signed [15:0] xi_row;
  logic signed [15:0] xr_column;
  logic signed [15:0] xi_column;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_entry <= 8'd0;
      s1_diagonal <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= active;
      s1_entry <= entry;
      s1_diagonal <= diagonal;
      s1_last <= (entry == LAST_ENTRY);
    end
  end

  // The one-hot select makes the coil word an AND-OR of sixteen, a third of the cells of a decoded multiplexer.
  always_comb begin
    column_word = 32'd0;
    for (int coil = 0; coil < 16; coil++) begin
      column_word = column_word | ({32{column[coil]}} & snap_words[32 * coil +: 32]);
    end
  end

  // A row starts on its diagonal entry, so the row word comes through the column select.

  always_ff @(posedge clk_data) begin
    xr_column <= column_word[31:16];
    xi_column <= column_word[15:0];
    if (diagonal) begin
      xr_row <= column_word[31:16];
      xi_row <= column_word[15:0];
    end
  end

  // STAGE 2: PRODUCTS
  // Three multipliers for x_row conj(x_column): k1 = (a - b) c, k2 = a (c - d), k3 = b (c + d).
  logic [7:0]         s2_entry;
  logic               s2_diagonal;
  logic               s2_last;
  logic signed [33:0] product_1;
  logic signed [33:0] product_2;
  logic signed [33:0] product_3;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_entry <= 8'd0;
      s2_diagonal <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_entry <= s1_entry;
      s2_diagonal <= s1_diagonal;
      s2_last <= s1_last;
    end
  end

  logic signed [16:0] row_difference;
  logic signed [16:0] column_difference;
  logic signed [16:0] column_sum;

  assign row_difference = 17'(xr_row) - 17'(xi_row);
  assign column_difference = 17'(xr_column) - 17'(xi_column);
  assign column_sum = 17'(xr_column) + 17'(xi_column);

  // Synthesis Booth-encodes the right operand, so each product puts its 16-bit coil part there.
  always_ff @(posedge clk_data) begin
    product_1 <= row_difference * xr_column;
    product_2 <= column_difference * xr_row;
    product_3 <= column_sum * xi_row;
  end

  // STAGE 3: SATURATED SUM
  logic signed [32:0] p_re;
  logic signed [32:0] p_im;
  logic signed [31:0] r_re_old;
  logic signed [31:0] r_im_old;
  logic signed [31:0] r_re_kept;
  logic signed [31:0] r_im_kept;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic [31:0]        new_re;
  logic [31:0]        new_im;
  logic [31:0]        write_re;
  logic [31:0]        write_im;

  assign p_re = 33'(product_1 + product_3);
  assign p_im = 33'(product_2 - product_1);
  assign r_re_old = r_re_data;
  assign r_im_old = r_im_data;
  assign r_re_kept = r_re_old - (r_re_old >>> weight_shift);
  assign r_im_kept = r_im_old - (r_im_old >>> weight_shift);
  assign sum_re = 34'(p_re >>> product_shift) + 34'(r_re_kept);
  assign sum_im = 34'(p_im >>> product_shift) + 34'(r_im_kept);

  always_comb begin
    if (sum_re > 34'sh0_7FFF_FFFF) begin
      new_re = 32'h7FFF_FFFF;
    end else if (sum_re < -34'sh0_8000_0000) begin
      new_re = 32'h8000_0000;
    end else begin
      new_re = sum_re[31:0];
    end
    if (sum_im > 34'sh0_7FFF_FFFF) begin
      new_im = 32'h7FFF_FFFF;
    end else if (sum_im < -34'sh0_8000_0000) begin
      new_im = 32'h8000_0000;
    end else begin
      new_im = sum_im[31:0];
    end
  end

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
      b_addr <= 8'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_last <= s2_last;
      b_addr <= s2_entry;
    end
  end

  // The sweep reads nothing, so its products are unknown until the write forces zero.
  always_ff @(posedge clk_data) begin
    write_re <= clearing ? 32'd0 : new_re;
    write_im <= clearing ? 32'd0 : new_im;
  end

  assign b_en = s3_valid;
  assign b_re_wdata = write_re;
  assign b_im_wdata = write_im;

  // LARGEST DIAGONAL
  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      max_diag <= 32'd0;
    end else if (start) begin
      max_diag <= 32'd0;
    end else if (s2_valid && s2_diagonal && !clearing && !new_re[31] && new_re > max_diag) begin
      max_diag <= new_re;
    end
  end

  // COUNTERS
  logic [7:0] update_cycles;
  logic       update_end;

  assign update_end = s3_valid & s3_last & ~clearing;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles <= 8'd0;
      update_done <= 1'b0;
      snapshot_count <= 32'd0;
      max_update_cycles <= 32'd0;
    end else begin
      update_done <= update_end;

      if (start) begin
        update_cycles <= 8'd0;
      end else if (pipe_busy) begin
        update_cycles <= update_cycles + 8'd1;
      end

      if (update_end) begin
        snapshot_count <= snapshot_count + {31'd0, snapshot_count != 32'hFFFF_FFFF};
        if (32'(update_cycles) + 32'd1 > max_update_cycles) begin
          max_update_cycles <= 32'(update_cycles) + 32'd1;
        end
      end
    end
  end

endmodule
