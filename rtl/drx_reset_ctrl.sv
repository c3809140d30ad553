// Reset synchronizers and the core reset sequence around the divider stop.
module drx_reset_ctrl (
  input  logic clk_core,
  input  logic clk_link,
  input  logic clk_ahb,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic rst_ahb_n,
  input  logic test_mode,
  output logic stop_request,   // dividers run on to both low and wait
  output logic stop_force,     // dividers are surely both low
  output logic core_rst_n,
  output logic release_next,    // the core reset release one clk_core edge ahead, for the clock generator
  output logic link_rst_n,
  output logic ahb_rst_n,
  output logic core_ready_ahb
);

  logic       request_n;
  logic [2:0] stop_age;
  logic       core_reset_n;
  logic       link_reset_n;
  logic       ahb_reset_n;

  // CORE RESET REQUEST
  // No asynchronous clear here, so that the request reaches the dividers in
  // step with clk_core and they can run on to both low before the reset.
  drx_sync u_core_request (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (request_n)
  );

  // The dividers reach both low within three edges of the request. From the
  // fourth they are loaded, which also settles them from power-up.
  always_ff @(posedge clk_core) begin
    stop_age[0] <= ~request_n;
    stop_age[1] <= stop_age[0] & ~request_n;
    stop_age[2] <= stop_age[1] & ~request_n;
  end

  // CORE RESET
  // The clock generator takes release_next into a register of its own at
  // the clock root, on the same edge as core_reset_n here, and holds the
  // dividers stopped until that register has released.
  assign release_next = request_n | ~stop_age[2];

  always_ff @(posedge clk_core) begin
    core_reset_n <= release_next;
  end

  assign stop_request = ~request_n;
  assign stop_force   = stop_age[2];

  // LINK AND BUS RESETS
  drx_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .rst_n_out (link_reset_n)
  );

  drx_reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_n_in  (rst_ahb_n),
    .rst_n_out (ahb_reset_n)
  );

  // CORE STATE FOR THE BUS
  // Kept through the bus reset, so the first access after it sees the core.
  drx_sync u_core_ready_ahb (
    .clk   (clk_ahb),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_ready_ahb)
  );

  // TEST BYPASS
  // The reset registers are scan flops on the chains, so in test mode the
  // resets come straight from their ports, which shifting leaves alone. The
  // clock generator keeps the sequenced reset: its dividers are deselected in
  // test mode, and the reset port would otherwise reach them ahead of the tree.
  assign core_rst_n = test_mode ? rst_core_n : core_reset_n;
  assign link_rst_n = test_mode ? rst_link_n : link_reset_n;
  assign ahb_rst_n  = test_mode ? rst_ahb_n : ahb_reset_n;

endmodule
