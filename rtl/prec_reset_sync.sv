// Reset synchronizer

module prec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta_n;
  logic sync_n;
  logic raw_reset;
  logic synced_reset;
  logic scan_mode_n;

  // Sample assertion as well as release, so that every synchronous reset
  // and every port changes only on a clock edge.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign raw_reset = ~rst_n;
  assign synced_reset = ~sync_n;
  assign scan_mode_n = ~scan_mode;

  // The bypass multiplexer is a kit cell, because synthesis maps a written one to an OA222 with a consensus term
  // that keeps the raw reset on the synchronized reset while scan_mode is 0.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (raw_reset),
    .B1 (scan_mode_n),
    .B2 (synced_reset),
    .Y  (reset)
  );

endmodule
