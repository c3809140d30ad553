// Receive partition for four coils, from the ADC bus to the partial sums.
module drx_rx #(
  parameter int CIC_ORDER = 2
) (
  input  logic        clk_core,
  input  logic        clk_h,
  input  logic        clk_q,
  input  logic        rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_frame,
  input  logic        phase_clear,
  input  logic [31:0] cfg_nco_step,
  output logic        coil_valid,
  output logic [1:0]  coil_index,
  output logic [31:0] coil_data,
  output logic        psum_valid,
  output logic [2:0]  psum_index,
  output logic [23:0] psum_re,
  output logic [23:0] psum_im,
  output logic        psum_bank,
  input  logic        mtx_wr_en,
  input  logic [5:0]  mtx_wr_addr,
  input  logic [31:0] mtx_wr_data,
  input  logic        mtx_swap,
  output logic        mtx_bank,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Frame 0 reaches the mixer output four clk_q cycles after the cycle in
  // which the registered clear is high.
  localparam int FIRST_CYCLE = 4;
  localparam int CAPTURE = FIRST_CYCLE + CIC_ORDER - 1;
  localparam logic [6:0] START_CYCLE = 7'(15 - 2 * CAPTURE);

  // PHASE CLEAR
  logic clear;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= phase_clear;
    end
  end

  // FRAMES TO CIC OUTPUTS
  logic [6:0]   sample_cycle;
  logic         first_half;
  logic [55:0]  frame_data;
  logic [15:0]  cosine;
  logic [15:0]  negsine;
  logic [127:0] mix_data;
  logic [31:0]  cic_word;
  logic [1:0]   cic_coil;
  logic [5:0]   cic_index;
  logic         cic_valid;

  drx_adc_capture u_adc_capture (
    .clk_core   (clk_core),
    .clk_q      (clk_q),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .frame_data (frame_data)
  );

  drx_nco u_nco (
    .clk_q        (clk_q),
    .clear        (clear),
    .cfg_nco_step (cfg_nco_step),
    .cosine       (cosine),
    .negsine      (negsine)
  );

  // The FIR's sample cycle is even in every clk_h cycle that starts on a
  // clk_q edge, from reset on.
  assign first_half = !sample_cycle[0];

  drx_mixer u_mixer (
    .clk_q      (clk_q),
    .clk_h      (clk_h),
    .first_half (first_half),
    .frame_data (frame_data),
    .cosine     (cosine),
    .negsine    (negsine),
    .mix_data   (mix_data)
  );

  drx_cic #(
    .ORDER       (CIC_ORDER),
    .FIRST_CYCLE (FIRST_CYCLE)
  ) u_cic (
    .clk_q     (clk_q),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .mix_data  (mix_data),
    .cic_word  (cic_word),
    .cic_coil  (cic_coil),
    .cic_index (cic_index),
    .cic_valid (cic_valid)
  );

  // FIR AND COMPRESSION
  logic        settled;
  logic [31:0] fir_word;
  logic        fir_valid;

  drx_fir #(
    .CIC_ORDER   (CIC_ORDER),
    .START_CYCLE (START_CYCLE)
  ) u_fir (
    .clk_h        (clk_h),
    .rst_n        (rst_n),
    .clear        (clear),
    .cic_word     (cic_word),
    .cic_coil     (cic_coil),
    .cic_index    (cic_index),
    .cic_valid    (cic_valid),
    .sample_cycle (sample_cycle),
    .settled      (settled),
    .fir_word     (fir_word),
    .fir_valid    (fir_valid)
  );

  drx_compress u_compress (
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sample_cycle (sample_cycle),
    .settled      (settled),
    .fir_word     (fir_word),
    .fir_valid    (fir_valid),
    .mtx_wr_en    (mtx_wr_en),
    .mtx_wr_addr  (mtx_wr_addr),
    .mtx_wr_data  (mtx_wr_data),
    .mtx_swap     (mtx_swap),
    .mtx_bank     (mtx_bank),
    .coil_valid   (coil_valid),
    .coil_index   (coil_index),
    .coil_data    (coil_data),
    .psum_valid   (psum_valid),
    .psum_index   (psum_index),
    .psum_re      (psum_re),
    .psum_im      (psum_im),
    .psum_bank    (psum_bank)
  );

  // SCAN
  // The chains are stitched by the flow, which drives scan_out.
  assign scan_out = 2'b00;

endmodule
