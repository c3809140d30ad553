// DRX digital back end: four receive partitions and the shared top logic.
module drx_top (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_ahb,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_ahb_n,

  input  logic [13:0] adc0_data,
  input  logic        adc0_frame,
  input  logic [13:0] adc1_data,
  input  logic        adc1_frame,
  input  logic [13:0] adc2_data,
  input  logic        adc2_frame,
  input  logic [13:0] adc3_data,
  input  logic        adc3_frame,
  input  logic        sync_in,

  output logic [31:0] link_data,
  output logic        link_valid,
  input  logic        link_ready,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic clk_h;
  logic clk_q;
  logic en_h;
  logic en_q;
  logic [3:0] rx_clk_core;
  logic [3:0] rx_clk_h;
  logic [3:0] rx_clk_q;
  logic clk_link_root;
  logic clk_ahb_root;
  logic stop_request;
  logic stop_force;
  logic core_rst_n;
  logic release_next;
  logic link_rst_n;
  logic ahb_rst_n;
  logic core_ready_ahb;
  logic clear;
  logic phase_clear;

  drx_reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core),
    .clk_link       (clk_link_root),
    .clk_ahb        (clk_ahb_root),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_ahb_n      (rst_ahb_n),
    .test_mode      (test_mode),
    .stop_request   (stop_request),
    .stop_force     (stop_force),
    .core_rst_n     (core_rst_n),
    .release_next   (release_next),
    .link_rst_n     (link_rst_n),
    .ahb_rst_n      (ahb_rst_n),
    .core_ready_ahb (core_ready_ahb)
  );

  drx_clock_gen u_clock_gen (
    .clk_core     (clk_core),
    .clk_link_in  (clk_link),
    .clk_ahb_in   (clk_ahb),
    .test_mode    (test_mode),
    .sync_in      (sync_in),
    .stop_request (stop_request),
    .stop_force   (stop_force),
    .release_next (release_next),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .en_h         (en_h),
    .en_q         (en_q),
    .clk_link     (clk_link_root),
    .clk_ahb      (clk_ahb_root),
    .clear        (clear)
  );

  // PHASE CLEAR
  // Balanced clk_q register in the pocket. It takes the clear at S + 8, so every clk_q register sees phase_clear
  // high at S + 12. A restart 8 to 11 edges after the previous one stops the dividers before S + 12, and
  // phase_clear then stays high for the clk_q cycle after the later restart's S + 8 as well: every unit that
  // takes it counts from its last cycle.
  always_ff @(posedge clk_q or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_clear <= 1'b0;
    end else begin
      phase_clear <= clear;
    end
  end

  // PARTITIONS
  logic [13:0]  adc_data [4];
  logic [3:0]   adc_frame;
  logic [3:0]   coil_valid;
  logic [7:0]   coil_index;
  logic [127:0] coil_data;
  logic [3:0]   psum_valid;
  logic [11:0]  psum_index;
  logic [95:0]  psum_re;
  logic [95:0]  psum_im;
  logic [3:0]   psum_bank;
  logic         mtx_wr_en;
  logic [5:0]   mtx_wr_addr;
  logic [127:0] mtx_wr_data;
  logic         mtx_swap;
  logic [3:0]   mtx_bank;
  logic [31:0]  nco_step;

  assign adc_data[0] = adc0_data;
  assign adc_data[1] = adc1_data;
  assign adc_data[2] = adc2_data;
  assign adc_data[3] = adc3_data;
  assign adc_frame   = {adc3_frame, adc2_frame, adc1_frame, adc0_frame};

  // PARTITION CLOCK GATES
  // Each partition's three clock pins are driven by three like gates that stand at the pins and hang on one
  // clk_core feed, so that flat timing shares the feed between the partition's clocks (review case C1). The
  // clk_core gate is always open; the divided ones open with the clock generator's enables, and all three
  // in the test mode.
  drx_clock_gate u_rx0_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_core[0])
  );
  drx_clock_gate u_rx0_h_gate (
    .clk         (clk_core),
    .enable      (en_h),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_h[0])
  );
  drx_clock_gate u_rx0_q_gate (
    .clk         (clk_core),
    .enable      (en_q),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_q[0])
  );

  drx_clock_gate u_rx1_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_core[1])
  );
  drx_clock_gate u_rx1_h_gate (
    .clk         (clk_core),
    .enable      (en_h),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_h[1])
  );
  drx_clock_gate u_rx1_q_gate (
    .clk         (clk_core),
    .enable      (en_q),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_q[1])
  );

  drx_clock_gate u_rx2_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_core[2])
  );
  drx_clock_gate u_rx2_h_gate (
    .clk         (clk_core),
    .enable      (en_h),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_h[2])
  );
  drx_clock_gate u_rx2_q_gate (
    .clk         (clk_core),
    .enable      (en_q),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_q[2])
  );

  drx_clock_gate u_rx3_core_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_core[3])
  );
  drx_clock_gate u_rx3_h_gate (
    .clk         (clk_core),
    .enable      (en_h),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_h[3])
  );
  drx_clock_gate u_rx3_q_gate (
    .clk         (clk_core),
    .enable      (en_q),
    .test_enable (test_mode),
    .gated_clk   (rx_clk_q[3])
  );

  drx_rx u_rx0 (
    .clk_core     (rx_clk_core[0]),
    .clk_h        (rx_clk_h[0]),
    .clk_q        (rx_clk_q[0]),
    .rst_n        (core_rst_n),
    .adc_data     (adc_data[0]),
    .adc_frame    (adc_frame[0]),
    .phase_clear  (phase_clear),
    .cfg_nco_step (nco_step),
    .coil_valid   (coil_valid[0]),
    .coil_index   (coil_index[1:0]),
    .coil_data    (coil_data[31:0]),
    .psum_valid   (psum_valid[0]),
    .psum_index   (psum_index[2:0]),
    .psum_re      (psum_re[23:0]),
    .psum_im      (psum_im[23:0]),
    .psum_bank    (psum_bank[0]),
    .mtx_wr_en    (mtx_wr_en),
    .mtx_wr_addr  (mtx_wr_addr),
    .mtx_wr_data  (mtx_wr_data[31:0]),
    .mtx_swap     (mtx_swap),
    .mtx_bank     (mtx_bank[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  drx_rx u_rx1 (
    .clk_core     (rx_clk_core[1]),
    .clk_h        (rx_clk_h[1]),
    .clk_q        (rx_clk_q[1]),
    .rst_n        (core_rst_n),
    .adc_data     (adc_data[1]),
    .adc_frame    (adc_frame[1]),
    .phase_clear  (phase_clear),
    .cfg_nco_step (nco_step),
    .coil_valid   (coil_valid[1]),
    .coil_index   (coil_index[3:2]),
    .coil_data    (coil_data[63:32]),
    .psum_valid   (psum_valid[1]),
    .psum_index   (psum_index[5:3]),
    .psum_re      (psum_re[47:24]),
    .psum_im      (psum_im[47:24]),
    .psum_bank    (psum_bank[1]),
    .mtx_wr_en    (mtx_wr_en),
    .mtx_wr_addr  (mtx_wr_addr),
    .mtx_wr_data  (mtx_wr_data[63:32]),
    .mtx_swap     (mtx_swap),
    .mtx_bank     (mtx_bank[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  drx_rx u_rx2 (
    .clk_core     (rx_clk_core[2]),
    .clk_h        (rx_clk_h[2]),
    .clk_q        (rx_clk_q[2]),
    .rst_n        (core_rst_n),
    .adc_data     (adc_data[2]),
    .adc_frame    (adc_frame[2]),
    .phase_clear  (phase_clear),
    .cfg_nco_step (nco_step),
    .coil_valid   (coil_valid[2]),
    .coil_index   (coil_index[5:4]),
    .coil_data    (coil_data[95:64]),
    .psum_valid   (psum_valid[2]),
    .psum_index   (psum_index[8:6]),
    .psum_re      (psum_re[71:48]),
    .psum_im      (psum_im[71:48]),
    .psum_bank    (psum_bank[2]),
    .mtx_wr_en    (mtx_wr_en),
    .mtx_wr_addr  (mtx_wr_addr),
    .mtx_wr_data  (mtx_wr_data[95:64]),
    .mtx_swap     (mtx_swap),
    .mtx_bank     (mtx_bank[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  drx_rx u_rx3 (
    .clk_core     (rx_clk_core[3]),
    .clk_h        (rx_clk_h[3]),
    .clk_q        (rx_clk_q[3]),
    .rst_n        (core_rst_n),
    .adc_data     (adc_data[3]),
    .adc_frame    (adc_frame[3]),
    .phase_clear  (phase_clear),
    .cfg_nco_step (nco_step),
    .coil_valid   (coil_valid[3]),
    .coil_index   (coil_index[7:6]),
    .coil_data    (coil_data[127:96]),
    .psum_valid   (psum_valid[3]),
    .psum_index   (psum_index[11:9]),
    .psum_re      (psum_re[95:72]),
    .psum_im      (psum_im[95:72]),
    .psum_bank    (psum_bank[3]),
    .mtx_wr_en    (mtx_wr_en),
    .mtx_wr_addr  (mtx_wr_addr),
    .mtx_wr_data  (mtx_wr_data[127:96]),
    .mtx_swap     (mtx_swap),
    .mtx_bank     (mtx_bank[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // PARTIAL-SUM ADD
  logic         first_cycle;
  logic         settling;
  logic         word_valid;
  logic [2:0]   word_index;
  logic [31:0]  word_data;
  logic         header_valid;
  logic [15:0]  header_count;
  logic         header_settling;
  logic         header_bank;
  logic         header_bank_error;
  logic         vector_abort;
  logic         bank_error_strobe;
  logic         snap_toggle;
  logic [511:0] snap_words;

  // The partitions run in step, so framing comes from u_rx0 alone.
  drx_psum_add u_psum_add (
    .clk_h             (clk_h),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase_clear       (phase_clear),
    .settling          (settling),
    .coil_valid        (coil_valid[0]),
    .coil_index        (coil_index[1:0]),
    .coil_data         (coil_data),
    .psum_valid        (psum_valid[0]),
    .psum_index        (psum_index[2:0]),
    .psum_re           (psum_re),
    .psum_im           (psum_im),
    .psum_bank         (psum_bank),
    .first_cycle       (first_cycle),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_data         (word_data),
    .header_valid      (header_valid),
    .header_count      (header_count),
    .header_settling   (header_settling),
    .header_bank       (header_bank),
    .header_bank_error (header_bank_error),
    .vector_abort      (vector_abort),
    .bank_error_strobe (bank_error_strobe),
    .snap_toggle       (snap_toggle),
    .snap_words        (snap_words)
  );

  // LINK QUEUE
  logic matrix_ready;
  logic drop_strobe;

  drx_link_queue u_link_queue (
    .clk_h             (clk_h),
    .rst_n             (core_rst_n),
    .first_cycle       (first_cycle),
    .matrix_ready      (matrix_ready),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_data         (word_data),
    .header_valid      (header_valid),
    .header_count      (header_count),
    .header_settling   (header_settling),
    .header_bank       (header_bank),
    .header_bank_error (header_bank_error),
    .vector_abort      (vector_abort),
    .drop_strobe       (drop_strobe),
    .clk_link          (clk_link_root),
    .link_rst_n        (link_rst_n),
    .link_ready        (link_ready),
    .link_valid        (link_valid),
    .link_data         (link_data)
  );

  // COVARIANCE AND TRACKER
  logic        cov_enable;
  logic [4:0]  cov_shift;
  logic [3:0]  cov_k;
  logic        track_enable;
  logic [7:0]  track_threshold;
  logic [31:0] norm_floor;
  logic        hold_update;
  logic        update_done;
  logic [31:0] snapshot_count;
  logic [31:0] max_update_cycles;
  logic        cov_busy;
  logic [31:0] max_diag;
  logic        trk_r_en;
  logic [7:0]  trk_r_addr;
  logic [31:0] r_re_data;
  logic [31:0] r_im_data;
  logic        reg_r_en;
  logic [7:0]  reg_r_addr;
  logic        writer_idle;
  logic        swap_request;
  logic [7:0]  weak_mask;
  logic        bw_v_en;
  logic [6:0]  bw_v_addr;
  logic [31:0] bw_v_data;
  logic        reg_v_en;
  logic [6:0]  reg_v_addr;
  logic [31:0] reg_v_data;
  logic        track_busy;
  logic [31:0] step_count;
  logic [31:0] weak_columns;
  logic [31:0] max_step_cycles;

  drx_covariance u_covariance (
    .clk_q             (clk_q),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cov_enable        (cov_enable),
    .cov_shift         (cov_shift),
    .cov_k             (cov_k),
    .snap_toggle       (snap_toggle),
    .snap_words        (snap_words),
    .hold_update       (hold_update),
    .update_done       (update_done),
    .snapshot_count    (snapshot_count),
    .max_update_cycles (max_update_cycles),
    .busy              (cov_busy),
    .max_diag          (max_diag),
    .trk_r_en          (trk_r_en),
    .trk_r_addr        (trk_r_addr),
    .r_re_data         (r_re_data),
    .r_im_data         (r_im_data),
    .reg_r_en          (reg_r_en),
    .reg_r_addr        (reg_r_addr)
  );

  drx_tracker u_tracker (
    .clk_q           (clk_q),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .track_enable    (track_enable),
    .track_threshold (track_threshold),
    .norm_floor      (norm_floor),
    .update_done     (update_done),
    .snapshot_count  (snapshot_count),
    .max_diag        (max_diag),
    .hold_update     (hold_update),
    .trk_r_en        (trk_r_en),
    .trk_r_addr      (trk_r_addr),
    .r_re_data       (r_re_data),
    .r_im_data       (r_im_data),
    .writer_idle     (writer_idle),
    .swap_request    (swap_request),
    .weak_mask       (weak_mask),
    .bw_v_en         (bw_v_en),
    .bw_v_addr       (bw_v_addr),
    .bw_v_data       (bw_v_data),
    .reg_v_en        (reg_v_en),
    .reg_v_addr      (reg_v_addr),
    .reg_v_data      (reg_v_data),
    .busy            (track_busy),
    .step_count      (step_count),
    .weak_columns    (weak_columns),
    .max_step_cycles (max_step_cycles)
  );

  // BANK WRITER
  logic        bank_in_use;
  logic        v_reading;
  logic [31:0] swap_count;

  drx_bank_writer u_bank_writer (
    .clk_q        (clk_q),
    .clk_h        (clk_h),
    .rst_n        (core_rst_n),
    .first_cycle  (first_cycle),
    .mtx_bank     (mtx_bank),
    .mtx_swap     (mtx_swap),
    .mtx_wr_en    (mtx_wr_en),
    .mtx_wr_addr  (mtx_wr_addr),
    .mtx_wr_data  (mtx_wr_data),
    .swap_request (swap_request),
    .weak_mask    (weak_mask),
    .bw_v_en      (bw_v_en),
    .bw_v_addr    (bw_v_addr),
    .bw_v_data    (bw_v_data),
    .writer_idle  (writer_idle),
    .matrix_ready (matrix_ready),
    .settling     (settling),
    .bank_in_use  (bank_in_use),
    .v_reading    (v_reading),
    .swap_count   (swap_count)
  );

  // BUS AND REGISTERS
  logic        bus_request;
  logic [9:0]  bus_offset;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_error;
  logic [31:0] bus_rdata;

  drx_ahb_slave u_ahb_slave (
    .clk_ahb       (clk_ahb_root),
    .rst_n         (ahb_rst_n),
    .core_ready    (core_ready_ahb),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bus_request   (bus_request),
    .bus_offset    (bus_offset),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata)
  );

  drx_regs u_regs (
    .clk_q             (clk_q),
    .rst_n             (core_rst_n),
    .bus_request       (bus_request),
    .bus_offset        (bus_offset),
    .bus_write         (bus_write),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_error         (bus_error),
    .bus_rdata         (bus_rdata),
    .cov_enable        (cov_enable),
    .track_enable      (track_enable),
    .nco_step          (nco_step),
    .cov_shift         (cov_shift),
    .cov_k             (cov_k),
    .track_threshold   (track_threshold),
    .norm_floor        (norm_floor),
    .bank_in_use       (bank_in_use),
    .settling          (settling),
    .cov_busy          (cov_busy),
    .track_busy        (track_busy),
    .matrix_ready      (matrix_ready),
    .hold_update       (hold_update),
    .v_reading         (v_reading),
    .snapshot_count    (snapshot_count),
    .step_count        (step_count),
    .swap_count        (swap_count),
    .weak_columns      (weak_columns),
    .max_update_cycles (max_update_cycles),
    .max_step_cycles   (max_step_cycles),
    .drop_strobe       (drop_strobe),
    .bank_error_strobe (bank_error_strobe),
    .reg_r_en          (reg_r_en),
    .reg_r_addr        (reg_r_addr),
    .r_re_data         (r_re_data),
    .r_im_data         (r_im_data),
    .reg_v_en          (reg_v_en),
    .reg_v_addr        (reg_v_addr),
    .reg_v_data        (reg_v_data)
  );

endmodule
