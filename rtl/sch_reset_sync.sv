// Reset synchronizer, asserted asynchronously and released on clk.
module sch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic release_n;

  sch_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // Held inactive in scan mode, so that the flops behind it are controlled by the chains alone.
  assign rst_sync_n = scan_mode ? 1'b1 : release_n;

endmodule
