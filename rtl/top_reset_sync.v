// ----------------------------------------------------------------------------
// top_reset_sync.v  Core and AXI4-Lite reset synchronizers
// ----------------------------------------------------------------------------
module top_reset_sync (
  input  wire clk,
  input  wire axil_clk,
  input  wire rst_n,
  input  wire axil_rst_n,
  input  wire test_mode,
  output wire core_reset_n,
  output wire axil_reset_n,
  output wire axil_core_reset_n
);

  // Each pin is sampled as data and never clears a flop, so that a copy
  // asserts at an edge of its clock as it releases: the port gates and every
  // synchronous-reset register then see a timed signal, and a transfer at an
  // edge is seen alike by the block and its partner.

  // --------------------------------------------------------------------------
  // Core reset in the clk domain
  // --------------------------------------------------------------------------
  prach_sync #(
    .STAGES      (2)
  ) u_core_sync (
    .clk         (clk),
    .reset_n     (1'b1),
    .data_in     (rst_n),
    .bypass_data (rst_n),
    .test_mode   (test_mode),
    .data_out    (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite reset in the axil_clk domain
  // --------------------------------------------------------------------------
  prach_sync #(
    .STAGES      (2)
  ) u_axil_sync (
    .clk         (axil_clk),
    .reset_n     (1'b1),
    .data_in     (axil_rst_n),
    .bypass_data (axil_rst_n),
    .test_mode   (test_mode),
    .data_out    (axil_reset_n)
  );

  // --------------------------------------------------------------------------
  // Core reset in the axil_clk domain
  // --------------------------------------------------------------------------
  // The clk copy registered at each axil_clk edge, so it asserts and releases
  // at the first axil_clk edge after the clk copy does: the register interface
  // takes no request for the core until the core has left reset.
  reg axil_core_reset_q;

  always @(posedge axil_clk)
    axil_core_reset_q <= core_reset_n;

  assign axil_core_reset_n = test_mode ? rst_n : axil_core_reset_q;

endmodule
