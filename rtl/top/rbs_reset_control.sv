// ============================================================================
// rbs_reset_control.sv           Reset synchronizers for every domain
// ============================================================================

module rbs_reset_control (
  input  logic core_clk,
  input  logic hclk,
  input  logic core_rst_in_n,
  input  logic hresetn,
  input  logic jtag_trst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_rst_sync_n,
  output logic fabric_rst_n,
  output logic fabric_rst_sync_n,
  output logic test_rst_n,
  output logic core_crossing_rst_n,
  output logic fabric_crossing_rst_n
);

  // Each synchronizer also samples its raw input for the synchronous reset
  // of macro pin registers.
  /* verilator lint_off SYNCASYNCNET */
  logic both_in_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  // ==========================================================================
  // Domain resets
  // ==========================================================================

  rbs_reset_sync u_core (
    .clk        (core_clk),
    .rst_in_n   (core_rst_in_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  // The bus and the TAP see their resets released on a clock edge by the
  // system, so both use the pin directly. A release synchronizer here would
  // hold them in reset for two edges and drop the first transfer.
  /* verilator lint_off PINCONNECTEMPTY */
  rbs_reset_sync u_fabric (
    .clk        (hclk),
    .rst_in_n   (hresetn),
    .test_mode  (test_mode),
    .rst_n      (),
    .rst_sync_n (fabric_rst_sync_n)
  );

  assign fabric_rst_n = hresetn;
  assign test_rst_n   = jtag_trst_n;

  // ==========================================================================
  // Configuration crossing resets
  // ==========================================================================

  // The crossing toggles and held fields are cleared only while both the core
  // and the fabric reset are asserted, so a reset of one side alone can
  // neither create nor complete a request.
  assign both_in_reset_n = core_rst_in_n | hresetn;

  // The core side's synchronizer sees the fabric reset through a register on
  // hclk that hresetn clears, so that its release reaches core_clk one hclk
  // edge later as a register output, not from the pin, whose timing is
  // budgeted against hclk alone. Its assertion stays immediate.
  logic fabric_released;
  logic core_side_in_reset_n;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_released <= 1'b0;
    end else begin
      fabric_released <= 1'b1;
    end
  end

  assign core_side_in_reset_n = core_rst_in_n | fabric_released;

  rbs_reset_sync u_core_crossing (
    .clk        (core_clk),
    .rst_in_n   (core_side_in_reset_n),
    .test_mode  (test_mode),
    .rst_n      (core_crossing_rst_n),
    .rst_sync_n ()
  );

  rbs_reset_sync u_fabric_crossing (
    .clk        (hclk),
    .rst_in_n   (both_in_reset_n),
    .test_mode  (test_mode),
    .rst_n      (fabric_crossing_rst_n),
    .rst_sync_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
