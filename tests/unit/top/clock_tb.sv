`timescale 1ns / 1ps

// Unit bench of the clock generator and the core reset sequence.
module clock_tb;

  logic clk_core = 1'b0;
  logic clk_link_in = 1'b0;
  logic clk_ahb_in = 1'b0;
  logic rst_core_n = 1'b0;
  logic sync_in = 1'b0;

  logic clk_h;
  logic clk_q;
  logic clk_link;
  logic clk_ahb;
  logic stop_request;
  logic stop_force;
  logic core_rst_n;
  logic link_rst_n;
  logic ahb_rst_n;
  logic release_next;
  logic core_ready_ahb;
  logic clear;
  logic phase_clear;

  always #3 clk_core = ~clk_core;
  always #8 clk_link_in = ~clk_link_in;
  always #10 clk_ahb_in = ~clk_ahb_in;

  drx_reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_ahb        (clk_ahb),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (1'b1),
    .rst_ahb_n      (1'b1),
    .test_mode      (1'b0),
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
    .clk_link_in  (clk_link_in),
    .clk_ahb_in   (clk_ahb_in),
    .test_mode    (1'b0),
    .sync_in      (sync_in),
    .stop_request (stop_request),
    .stop_force   (stop_force),
    .release_next (release_next),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .clk_link     (clk_link),
    .clk_ahb      (clk_ahb),
    .clear        (clear)
  );

  always_ff @(posedge clk_q or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_clear <= 1'b0;
    end else begin
      phase_clear <= clear;
    end
  end

  // EDGE RECORD
  int   edge_number = 0;
  int   errors = 0;
  int   last_h_rise = -100;
  int   last_q_rise = -100;
  int   h_run = 0;
  int   q_run = 0;
  logic previous_h = 1'b0;
  logic previous_q = 1'b0;
  logic checking = 1'b0;
  int   expected_rise = -1;
  int   expected_clear = -1;
  int   clears_seen = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL at edge %0d: %s", edge_number, message);
    errors++;
  endtask

  always @(posedge clk_core) begin
    edge_number <= edge_number + 1;
  end

  // Levels are read just after each edge, once the dividers have moved.
  always @(posedge clk_core) begin
    #0.5;
    if (checking) begin
      if (clk_h === 1'bx || clk_q === 1'bx) begin
        fail("divided clock unknown");
      end
      if (clk_h && !previous_h) begin
        if (h_run < 1) fail("clk_h low phase short");
        last_h_rise = edge_number;
      end
      if (clk_q && !previous_q) begin
        if (q_run < 3) fail("clk_q low phase short");
        if (!(clk_h && !previous_h)) fail("clk_q rose without clk_h");
        last_q_rise = edge_number;
      end
      // Each divided clock is a clk_core pulse through a gate: high for one clk_core high phase only.
      if (!clk_h && previous_h && h_run != 1) fail("clk_h high for other than one clk_core pulse");
      if (!clk_q && previous_q && q_run != 1) fail("clk_q high for other than one clk_core pulse");
      // The dividers may finish a clk_q period after S but are low from S + 3.
      if (expected_rise >= 0 && edge_number < expected_rise && edge_number > expected_rise - 8
          && (clk_q && !previous_q)) begin
        fail("clk_q rose between S and S + 8");
      end
      if (expected_rise >= 0 && edge_number < expected_rise && edge_number > expected_rise - 5
          && (clk_h || clk_q)) begin
        fail("divided clock not stopped low before S + 8");
      end
      if (expected_rise >= 0 && edge_number == expected_rise) begin
        if (!(clk_h && !previous_h && clk_q && !previous_q)) fail("clocks did not rise at S + 8");
        expected_rise = -1;
      end
      if (!core_rst_n && (clk_h || clk_q)) begin
        fail("core reset asserted while a divided clock is high");
      end
    end
    h_run = (clk_h == previous_h) ? h_run + 1 : 1;
    q_run = (clk_q == previous_q) ? q_run + 1 : 1;
    previous_h = clk_h;
    previous_q = clk_q;
  end

  // phase_clear as every clk_q register of the partitions sees it.
  always @(posedge clk_q) begin
    logic seen;
    seen = phase_clear;
    #0.1;
    if (checking && seen === 1'b1) begin
      clears_seen++;
      if (edge_number != expected_clear) begin
        fail($sformatf("phase_clear seen at a clk_q edge other than S + 12 (%0d)", expected_clear));
      end
    end
  end

  // STIMULUS
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
    #0.6;
  endtask

  // The retiming register captures sync_in at the next edge, which is S.
  logic [3:0] phases_seen = 4'b0000;

  task automatic pulse_sync(input int hold);
    int s;
    s = edge_number + 1;
    phases_seen[{u_clock_gen.divider_h, u_clock_gen.divider_q}] = 1'b1;
    sync_in = 1'b1;
    expected_rise = s + 8;
    expected_clear = s + 12;
    clears_seen = 0;
    wait_edges(hold);
    sync_in = 1'b0;
    wait_edges(40);
    if (clears_seen != 1) fail($sformatf("phase_clear seen %0d times after SYNC", clears_seen));
  endtask

  // T is the edge at which the first synchronizer stage captures the release.
  task automatic release_reset();
    int t;
    t = edge_number + 1;
    rst_core_n = 1'b1;
    expected_rise = t + 2 + 8;
    expected_clear = t + 2 + 12;
    clears_seen = 0;
    wait_edges(2);
    if (core_rst_n !== 1'b0) fail("core reset released before S");
    wait_edges(1);
    if (core_rst_n !== 1'b1) fail("core reset not released at S");
    wait_edges(40);
    if (clears_seen != 1) fail($sformatf("phase_clear seen %0d times after reset", clears_seen));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Power-up from unknown state with the reset held.
    wait_edges(12);
    if (core_rst_n !== 1'b0 || clk_h !== 1'b0 || clk_q !== 1'b0) fail("no known state under reset");
    checking = 1'b1;
    wait_edges(20);
    release_reset();

    // SYNC at each divider phase, and held for several lengths.
    for (int phase = 0; phase < 8; phase++) begin
      wait_edges(33 + phase);
      pulse_sync(1 + phase % 3);
    end

    // Core reset at each divider phase, at the minimum length.
    for (int phase = 0; phase < 8; phase++) begin
      wait_edges(21 + phase);
      rst_core_n = 1'b0;
      wait_edges(32);
      release_reset();
    end

    // SYNC close to a reset release and random spacing.
    for (int trial = 0; trial < 20; trial++) begin
      wait_edges(20 + $urandom_range(0, 7));
      pulse_sync(1 + $urandom_range(0, 3));
    end

    if (phases_seen != 4'b1111) fail("SYNC did not meet every divider phase");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
