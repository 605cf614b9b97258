// Reset synchronizer

module prec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta_n;
  logic sync_n;

  // Sample assertion as well as release, so that every synchronous reset
  // and every port changes only on a clock edge.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign reset = scan_mode ? ~rst_n : ~sync_n;

endmodule
