// Reset synchronizer
module lsu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_rst_n;

  lsu_sync u_sync (
    .clk     (clk),
    .async_in(async_rst_n),
    .sync_out(synced_rst_n)
  );

  // Hold the reset inactive in scan mode so that shift reaches every flop
  assign rst_n = synced_rst_n | scan_mode;

endmodule
