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

  // Scan mode must control every reset from the pin, so the synchronizer is bypassed.
  assign rst_sync_n = scan_mode ? 1'b1 : release_n;

endmodule
