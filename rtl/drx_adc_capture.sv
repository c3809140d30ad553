// ADC input registers and deinterleave, aligned by the frame strobe, into one frame per clk_q cycle.
module drx_adc_capture (
  input  logic        clk_core,
  input  logic        clk_q,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,    // read by the assertions only: in the test mode every clock is clk_core
  input  logic [13:0] adc_data,
  input  logic        adc_frame,    // with the sample of coil 0
  output logic [55:0] frame_data    // coil c at [14c +: 14]
);

  // INPUT REGISTERS
  logic [13:0] sample;
  logic        first;           // sample is coil 0

  always_ff @(posedge clk_core) begin
    sample <= adc_data;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= adc_frame;
    end
  end

  // COIL POSITION
  logic [1:0] position;         // coil of the sample register
  logic [1:0] position_next;

  assign position = first ? 2'd0 : position_next;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      position_next <= '0;
    end else begin
      position_next <= position + 2'd1;
    end
  end

  // DEINTERLEAVE
  // Seven samples hold a whole frame at every phase of the strobe. The
  // newest one starts 2 - position (modulo 4) samples above the oldest.
  // With the strobe at S + 16 + 4f, frame f is the newest at the load
  // after edge S + 20 + 4f, as it is with the strobe up to two clk_core
  // cycles earlier or one later.
  logic [6*14-1:0] older;       // the oldest in the low bits
  logic [7*14-1:0] recent;
  logic [1:0]      start;

  always_ff @(posedge clk_core) begin
    older <= {sample, older[6*14-1:14]};
  end

  assign recent = {sample, older};
  assign start = 2'd2 - position;

  // CLK_Q PHASE
  // A clk_q toggle, seen by clk_core in the first cycle after each clk_q
  // edge and delayed by a clk_q period, marks the clk_core edges just after
  // the clk_q edges. It follows the divided clock through a SYNC stop
  // without a clear.
  logic       slow_toggle;
  logic [3:0] toggle_seen;
  logic       frame_load;

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      slow_toggle <= 1'b0;
    end else begin
      slow_toggle <= !slow_toggle;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= '0;
      frame_load <= 1'b0;
    end else begin
      toggle_seen <= {toggle_seen[2:0], slow_toggle};
      frame_load <= toggle_seen[2] ^ toggle_seen[3];
    end
  end

  // FRAME HAND-OFF
  // Loaded one clk_core cycle after a clk_q edge and taken at the next one,
  // so that it never changes on a clk_q edge, where zero-delay simulation
  // would let the later divided clock take the new frame.
  logic        frame_clock;
  logic [55:0] frame_core;

  drx_clock_gate u_frame_gate (
    .clk         (clk_core),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    case (start)
      2'd0: frame_core <= recent[0 +: 56];
      2'd1: frame_core <= recent[14 +: 56];
      2'd2: frame_core <= recent[28 +: 56];
      default: frame_core <= recent[42 +: 56];
    endcase
  end

  always_ff @(posedge clk_q) begin
    frame_data <= frame_core;
  end

  // ASSERTIONS
  // No clk_q edge falls on a load edge: the clk_q toggle, which moves at every clk_q edge, does not move at the
  // edge after a load cycle. The toggle, not the clock's level, tells a clk_q edge whatever the clock's duty. In the
  // test mode clk_q is clk_core, so the check holds in the functional mode only.
`ifndef SYNTHESIS
  // A gate-level run starts from random register states, and a scan shift
  // leaves the phase registers out of step with the divided clocks. Both
  // hold until a reset, so the check waits for the first reset and for a
  // reset after the test mode (one already asserted when it ends counts).
  logic reset_seen = 1'b0;
  always @(negedge rst_n or test_mode) reset_seen <= !test_mode && !rst_n;

  frame_off_slow_edge: assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen || test_mode)
    frame_load |=> slow_toggle == $past(slow_toggle));
`endif

endmodule
