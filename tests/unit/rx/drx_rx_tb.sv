`timescale 1ns/1ps

module drx_rx_tb;

  parameter int CIC_ORDER = 2;
  localparam int MAX_FRAMES = 8192;
  localparam int MAX_SAMPLES = 64;

  // DUT
  logic        clk_core = 1'b0;
  logic        clk_h = 1'b0;
  logic        clk_q = 1'b0;
  logic        rst_n = 1'b1;
  logic [13:0] adc_data = '0;
  logic        adc_frame = 1'b0;
  logic        phase_clear = 1'b0;
  logic [31:0] cfg_nco_step = '0;
  logic        coil_valid;
  logic [1:0]  coil_index;
  logic [31:0] coil_data;
  logic        psum_valid;
  logic [2:0]  psum_index;
  logic [23:0] psum_re;
  logic [23:0] psum_im;
  logic        psum_bank;
  logic        mtx_wr_en = 1'b0;
  logic [5:0]  mtx_wr_addr = '0;
  logic [31:0] mtx_wr_data = '0;
  logic        mtx_swap = 1'b0;
  logic        mtx_bank;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_out;

  drx_rx #(.CIC_ORDER(CIC_ORDER)) dut (
    .clk_core, .clk_h, .clk_q, .rst_n, .adc_data, .adc_frame, .phase_clear, .cfg_nco_step,
    .coil_valid, .coil_index, .coil_data, .psum_valid, .psum_index, .psum_re, .psum_im, .psum_bank,
    .mtx_wr_en, .mtx_wr_addr, .mtx_wr_data, .mtx_swap, .mtx_bank,
    .test_mode, .scan_en, .scan_in(2'b00), .scan_out
  );

  // CASE DATA
  logic [13:0] adc [MAX_FRAMES * 4];
  logic [31:0] coil_expected [MAX_SAMPLES * 4];
  logic [31:0] matrix [64];
  logic [47:0] psum_expected [2 * MAX_SAMPLES * 8];
  string       case_dir;
  string       test;
  int          frames;
  int          samples;
  int          errors = 0;

  // CLOCKS
  // All three clocks change in one process at the same time step, as the
  // dividers at the clock root make them. The dividers stop with clk_h and
  // clk_q low at a SYNC and rise again at S + 8. In scan shift every gate
  // is open, so clk_h and clk_q follow clk_core.
  int edge_count = 0;
  int sync_edge = -1;
  int restart_edge = -1;
  int frame_origin = 1 << 30;
  int frame_lead = 0;
  int divider = 3;
  bit stop_requested = 1'b0;
  bit holding = 1'b1;
  bit shift = 1'b0;

  initial begin
    forever begin
      #3;
      edge_count++;
      if (edge_count == sync_edge && !holding) begin
        stop_requested = 1'b1;
      end
      if (holding) begin
        if (edge_count == restart_edge) begin
          holding = 1'b0;
          divider = 0;
        end
      end else begin
        divider = (divider + 1) % 4;
        if (stop_requested && divider == 3) begin
          holding = 1'b1;
          stop_requested = 1'b0;
        end
      end
      clk_core <= 1'b1;
      clk_h <= shift || divider % 2 == 0;
      clk_q <= shift || divider < 2;
      #3;
      clk_core <= 1'b0;
      if (shift) begin
        clk_h <= 1'b0;
        clk_q <= 1'b0;
      end
    end
  end

  // phase_clear from a clk_q register launched at S + 8
  always @(posedge clk_q) begin
    phase_clear <= (edge_count == restart_edge);
  end

  // ADC BUS
  // Coil c of frame f is captured at edge frame_origin + 4f + c.
  always @(posedge clk_core) begin
    int position;
    int frame;
    position = edge_count + 1 - frame_origin;
    frame = position >>> 2;
    adc_frame <= (position % 4 == 0) || (position < 0 && (-position) % 4 == 0);
    if (position >= 0 && frame < frames) begin
      adc_data <= adc[position];
    end else begin
      adc_data <= 14'($urandom);
    end
  end

  // SYNC AND RESET
  task automatic sync_now(int delay);
    @(posedge clk_core);
    sync_edge = edge_count + delay;
    restart_edge = sync_edge + 8;
    frame_origin = sync_edge + 16 - frame_lead;
  endtask

  task automatic reset_now(int length);
    @(posedge clk_core);
    sync_edge = edge_count + 1;
    restart_edge = 1 << 30;
    wait (holding);
    repeat (2) @(posedge clk_core);
    #1 rst_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #1 rst_n = 1'b1;
    @(posedge clk_core);
    restart_edge = edge_count + 10;
    frame_origin = edge_count + 18 - frame_lead;
  endtask

  // MATRIX PORT
  task automatic write_word(int address, logic [31:0] data);
    @(posedge clk_q);
    mtx_wr_en <= 1'b1;
    mtx_wr_addr <= 6'(address);
    mtx_wr_data <= data;
    @(posedge clk_q);
    mtx_wr_en <= 1'b0;
  endtask

  task automatic write_bank(int bank, bit garbage);
    for (int i = 0; i < 32; i++) begin
      write_word(32 * bank + i, garbage ? $urandom : matrix[32 * bank + i]);
    end
  endtask

  int cycle = 0;
  int swaps_pending = 0;
  int swap_cycle = 0;

  task automatic swap_banks();
    @(posedge clk_h);
    mtx_swap <= 1'b1;
    swaps_pending++;
    swap_cycle = cycle;
    @(posedge clk_h);
    mtx_swap <= 1'b0;
  endtask

  task automatic wait_bank(logic bank);
    int limit;
    limit = 0;
    while (mtx_bank !== bank && limit < 400) begin
      @(posedge clk_h);
      limit++;
    end
    if (mtx_bank !== bank) begin
      $display("BENCH FAIL: mtx_bank did not become %0d", bank);
      errors++;
    end
  endtask

  // CHECKER
  int   stream = 0;
  int   sample = 0;
  int   next_coil = 0;
  int   next_psum = -1;
  int   coil_cycle = 0;
  int   psum_cycle = -1000;
  int   bank_change_cycle = -1;
  logic sample_bank;
  logic last_bank = 1'b0;
  int   checked = 0;
  int   psums_checked = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL: %s (stream %0d sample %0d cycle %0d)", message, stream, sample, cycle);
    end
  endtask

  always @(posedge clk_h) if (!shift) begin
    cycle++;

    if (rst_n && (^{coil_valid, coil_index, psum_valid, psum_index, psum_bank, mtx_bank, scan_out}) === 1'bx) begin
      fail("unknown control output");
    end

    if (mtx_bank !== last_bank && rst_n) begin
      if (swaps_pending == 0) begin
        fail("bank changed without a swap");
      end else if (cycle - swap_cycle < 2 || cycle - swap_cycle > 130) begin
        fail($sformatf("bank changed %0d cycles after the swap", cycle - swap_cycle));
      end
      swaps_pending--;
      bank_change_cycle = cycle;
    end
    last_bank = mtx_bank;

    if (coil_valid) begin
      if (coil_index != 2'(next_coil) || next_psum >= 0) begin
        fail($sformatf("coil index %0d, expected %0d", coil_index, next_coil));
      end
      if (coil_index == 2'd0) begin
        if (sample > 0 && cycle - coil_cycle != 128) begin
          fail($sformatf("samples %0d cycles apart", cycle - coil_cycle));
        end
        if (cycle - psum_cycle < 33) begin
          fail("last partial sum less than 32 cycles before the next coil word");
        end
        if (bank_change_cycle >= 0 && (cycle - bank_change_cycle) % 128 != 4) begin
          fail($sformatf("bank changed %0d cycles before the sample's first coil word", cycle - bank_change_cycle));
        end
        coil_cycle = cycle;
        sample_bank = mtx_bank;
        if (sample == 0) begin
          // output 14 takes frames up to 64 * 14 + 63, whose coil 3 is captured at this edge
          $display("latency: %0d clk_core cycles from the last sample captured to coil word 0",
                   edge_count - (frame_origin + 4 * (64 * 14 + 63) + 3));
        end
      end else if (cycle - coil_cycle != int'(coil_index)) begin
        fail("coil words not in consecutive cycles");
      end
      if (sample >= samples) begin
        fail("more samples than the case holds");
      end else if (coil_data !== coil_expected[4 * sample + coil_index]) begin
        fail($sformatf("coil %0d word %08x, expected %08x", coil_index, coil_data,
                       coil_expected[4 * sample + coil_index]));
      end
      checked++;
      next_coil = (next_coil + 1) % 4;
      if (next_coil == 0) begin
        next_psum = 0;
      end
    end

    if (psum_valid) begin
      if (next_psum < 0 || psum_index != 3'(next_psum)) begin
        fail($sformatf("psum index %0d, expected %0d", psum_index, next_psum));
      end else begin
        if (psum_bank !== sample_bank) begin
          fail("psum_bank differs from the bank at the sample start");
        end
        if (psum_index != 3'd0 && cycle - psum_cycle != 8) begin
          fail("partial sums not eight cycles apart");
        end
        if ({psum_re, psum_im} !== psum_expected[(psum_bank * samples + sample) * 8 + psum_index]) begin
          fail($sformatf("bank %0d psum %0d %06x %06x, expected %012x", psum_bank, psum_index, psum_re, psum_im,
                         psum_expected[(psum_bank * samples + sample) * 8 + psum_index]));
        end
        psums_checked++;
        psum_cycle = cycle;
        next_psum++;
        if (next_psum == 8) begin
          next_psum = -1;
          sample++;
        end
      end
    end
  end

  // the bank returns to 0 with the reset
  always @(negedge rst_n) begin
    last_bank = 1'b0;
  end

  // A new stream starts once the partition has taken the clear.
  task automatic restart_checker();
    wait (phase_clear);
    repeat (4) @(posedge clk_h);
    stream++;
    sample = 0;
    next_coil = 0;
    next_psum = -1;
    bank_change_cycle = -1;
    last_bank = mtx_bank;
  endtask

  task automatic wait_samples(int count);
    int limit;
    limit = 0;
    while (sample < count && limit < 200000) begin
      @(posedge clk_h);
      limit++;
    end
    if (sample < count) begin
      fail($sformatf("only %0d samples", sample));
    end
  endtask

  // The shift test rests on the design's assertions, so it fails where they are not compiled.
  bit assertions_on = 1'b0;
`ifndef SYNTHESIS
  assertions_compiled: assert property (@(posedge clk_core) 1'b1) assertions_on = 1'b1;
`endif

  // TESTS
  initial begin
    int delay;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/rx/case2";
    if (!$value$plusargs("test=%s", test)) test = "swap";
    if (!$value$plusargs("nco_step=%d", cfg_nco_step)) cfg_nco_step = 0;
    if (!$value$plusargs("samples=%d", samples)) samples = 40;
    if (!$value$plusargs("frames=%d", frames)) frames = 0;
    if (!$value$plusargs("delay=%d", delay)) delay = 1;
    $readmemh({case_dir, "/adc.hex"}, adc);
    $readmemh({case_dir, "/coil.hex"}, coil_expected);
    $readmemh({case_dir, "/matrix.hex"}, matrix);
    $readmemh({case_dir, "/psum.hex"}, psum_expected);

    // The ADC runs 4 - delay clk_core cycles early (late for a delay of 5),
    // where frame f is still the newest whole one at its hand-off, so every
    // result stays the same.
    if (test == "frame") begin
      frame_lead = 4 - delay;
    end

    fork
      reset_now(40);
      restart_checker();
    join

    // default loading: bank 1, swap, then bank 0, which stays idle
    write_bank(1, 1'b0);
    swap_banks();
    wait_bank(1'b1);
    write_bank(0, 1'b0);

    if (test == "swap") begin
      // writes into the bank in use are ignored
      wait_samples(4);
      write_bank(1, 1'b1);
      wait_samples(12);
      swap_banks();
      wait_bank(1'b0);
      write_bank(0, 1'b1);
      wait_samples(24);
      swap_banks();
      wait_bank(1'b1);
      wait_samples(32);
      swap_banks();
      wait_samples(samples);
    end else if (test == "sync" || test == "frame") begin
      wait_samples(10);
      fork
        sync_now(delay);
        restart_checker();
      join
      wait_samples(samples);
    end else if (test == "reset") begin
      wait_samples(6);
      repeat (delay) @(posedge clk_core);
      fork
        reset_now(32);
        restart_checker();
      join
      // bank 0 in use again, both banks keep their words through the reset
      wait_samples(samples);
    end else if (test == "shift") begin
      // Functional samples first, then scan shift with rst_n held high: the design's assertions must hold there.
      wait_samples(4);
      @(negedge clk_core);
      test_mode = 1'b1;
      scan_en = 1'b1;
      shift = 1'b1;
      repeat (512) @(posedge clk_core);
      if (!assertions_on) begin
        fail("the assertions are not compiled");
      end
      $display("scan shift: 512 clk_core cycles with clk_h and clk_q on clk_core after %0d samples", sample);
    end

    repeat (8) @(posedge clk_h);
    if (swaps_pending != 0) begin
      fail("a swap did not take effect");
    end
    $display("checked %0d coil words and %0d partial sums in %0d streams", checked, psums_checked, stream);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
