// Reset synchronizer, clocked in assertion and release

module wsg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // In test mode the internal reset is held inactive, so shifting and
  // capture never depend on the reset pin.
  assign rst_n_out = stage2 | scan_mode;

endmodule
