// Round and saturate

module prec_round_sat #(
  parameter int IN_WIDTH = 31,
  parameter int SHIFT = 11,
  parameter int OUT_WIDTH = 16
) (
  input  logic [IN_WIDTH-1:0]  sum,
  output logic [OUT_WIDTH-1:0] rounded
);

  localparam int SCALED_WIDTH = IN_WIDTH + 1 - SHIFT;

  logic                    negative;
  logic                    round_up;
  logic [SCALED_WIDTH-1:0] scaled;
  logic                    in_range;

  // Round half away from zero, so a negative tie stays down
  assign negative = sum[IN_WIDTH-1];
  assign round_up = sum[SHIFT-1] & (~negative | (|sum[SHIFT-2:0]));
  assign scaled = {negative, sum[IN_WIDTH-1:SHIFT]} + SCALED_WIDTH'(round_up);

  // Clamp to the output range
  assign in_range = (scaled[SCALED_WIDTH-1:OUT_WIDTH-1] == '0) || (scaled[SCALED_WIDTH-1:OUT_WIDTH-1] == '1);

  always_comb begin
    if (in_range) begin
      rounded = scaled[OUT_WIDTH-1:0];
    end else begin
      rounded = {scaled[SCALED_WIDTH-1], {(OUT_WIDTH - 1){~scaled[SCALED_WIDTH-1]}}};
    end
  end

endmodule
