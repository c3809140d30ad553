// SYNC retiming, clock dividers and test muxes at the clk_core root. The divided clocks leave as clock gates on
// clk_core: the two here clock the top's own registers, and en_h and en_q open the gates that stand at each
// partition's clock pins, so that a partition's three clocks share one feed from the root.
module drx_clock_gen (
  input  logic clk_core,
  input  logic clk_link_in,
  input  logic clk_ahb_in,
  input  logic test_mode,
  input  logic sync_in,
  input  logic stop_request,
  input  logic stop_force,
  input  logic release_next,  // the core reset release, taken one edge later as core_reset_n is
  output logic clk_h,
  output logic clk_q,
  output logic en_h,           // opens a clk_core gate for the edges where clk_h rises
  output logic en_q,           // opens a clk_core gate for the edges where clk_q rises
  output logic clk_link,
  output logic clk_ahb,
  output logic clear           // to the phase_clear register, high from S+7 to S+11
);

  logic       sync_retimed;
  logic       sync_delayed;
  logic       release_n;
  logic       reset_delayed;
  logic       restart;
  logic [3:0] restart_count;
  logic       stop;
  logic       divider_h;
  logic       divider_q;

  // SYNC AND RESET RELEASE
  // release_n copies the reset controller's core_reset_n at the clock root,
  // so that the paths into the dividers start and end there.
  always_ff @(posedge clk_core) begin
    sync_retimed  <= sync_in;
    sync_delayed  <= sync_retimed;
    release_n     <= release_next;
    reset_delayed <= release_n;
  end

  assign restart = (sync_retimed & ~sync_delayed) | (release_n & ~reset_delayed);

  // RESTART COUNT
  // Loaded at S + 1 and counted down, so that the stop lifts for edge S + 8.
  always_ff @(posedge clk_core) begin
    if (stop_request) begin
      restart_count <= 4'd0;
    end else if (restart) begin
      restart_count <= 4'd10;
    end else if (restart_count != 4'd0) begin
      restart_count <= restart_count - 4'd1;
    end
  end

  assign stop = stop_request | ~release_n | restart | (restart_count >= 4'd5);

  // DIVIDERS
  // The state runs 00, 11, 01, 10 as (h, q), so every rising edge of clk_q is
  // also one of clk_h. A stop holds only at 00, which keeps every period whole.
  always_ff @(posedge clk_core) begin
    if (stop_force) begin
      divider_h <= 1'b0;
      divider_q <= 1'b0;
    end else if (!(stop && !divider_h && !divider_q)) begin
      divider_q <= divider_q ^ ~divider_h;
      divider_h <= ~divider_h;
    end
  end

  // GATE ENABLES
  // A latch gate passes the clk_core edge after a low phase with its enable high, which is the edge where the
  // divider state would rise: h from 0, q from 0 with h at 0, unless the stop holds the state at 00.
  // The gates here take the enables at the root. Those of the partitions' gates leave the packed clock root
  // through the kit's largest buffer, which repair leaves at its size, and take the hold delay of their 4 ns
  // later clock there, apart from the root's gates.
  logic open_h;
  logic open_q;

  assign open_h = !stop_force && !divider_h && !(stop && !divider_q);
  assign open_q = !stop_force && !divider_h && !divider_q && !stop;

  sg13g2_buf_16 u_en_h_drive (
    .A (open_h),
    .X (en_h)
  );

  sg13g2_buf_16 u_en_q_drive (
    .A (open_q),
    .X (en_q)
  );

  // CLEAR TOWARDS PHASE_CLEAR
  // Held from S + 7 to S + 11 so that the clk_q register takes it at S + 8
  // only, with no change near either of its edges.
  always_ff @(posedge clk_core) begin
    clear <= (restart_count >= 4'd2) && (restart_count <= 4'd5);
  end

  // TEST MUXES
  // The test mode opens the gates, as the muxes of the link and bus clocks select clk_core.
  drx_clock_gate u_clk_h_gate (
    .clk         (clk_core),
    .enable      (open_h),
    .test_enable (test_mode),
    .gated_clk   (clk_h)
  );

  drx_clock_gate u_clk_q_gate (
    .clk         (clk_core),
    .enable      (open_q),
    .test_enable (test_mode),
    .gated_clk   (clk_q)
  );

  drx_clock_mux u_clk_link_mux (
    .clk0    (clk_link_in),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_link)
  );

  drx_clock_mux u_clk_ahb_mux (
    .clk0    (clk_ahb_in),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_ahb)
  );

endmodule
