// Complex multiply of one layer

module prec_cmac (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        layer_enable,
  input  logic        weight_enable,
  input  logic        product_enable,
  input  logic [31:0] layer,
  input  logic [23:0] weight,
  output logic [22:0] partial_i_low,
  output logic [22:0] partial_i_high,
  output logic [22:0] partial_q_low,
  output logic [22:0] partial_q_high
);

  logic layer_clk;
  logic weight_clk;
  logic product_clk;

  logic signed [15:0] layer_i;
  logic signed [15:0] layer_q;
  logic        [11:0] weight_i;
  logic        [11:0] weight_q;

  logic signed [6:0]  weight_i_low;
  logic signed [6:0]  weight_q_low;
  logic signed [5:0]  weight_i_high;
  logic signed [5:0]  weight_q_high;
  logic signed [22:0] next_i_low;
  logic signed [22:0] next_i_high;
  logic signed [22:0] next_q_low;
  logic signed [22:0] next_q_high;

  // Gate each register group
  prec_clock_gate u_layer_gate (
    .clk     (clk),
    .enable  (layer_enable),
    .scan_en (scan_en),
    .gclk    (layer_clk)
  );

  prec_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (weight_enable),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  prec_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // M1 operands, loaded straight from the SRAM outputs
  always_ff @(posedge layer_clk) begin
    layer_i <= layer[15:0];
    layer_q <= layer[31:16];
  end

  always_ff @(posedge weight_clk) begin
    weight_i <= weight[11:0];
    weight_q <= weight[23:12];
  end

  // Split each weight at bit 6 so that a product fits one stage
  assign weight_i_low = {1'b0, weight_i[5:0]};
  assign weight_q_low = {1'b0, weight_q[5:0]};
  assign weight_i_high = weight_i[11:6];
  assign weight_q_high = weight_q[11:6];

  // Multiply both halves
  assign next_i_low = layer_i * weight_i_low - layer_q * weight_q_low;
  assign next_i_high = layer_i * weight_i_high - layer_q * weight_q_high;
  assign next_q_low = layer_q * weight_i_low + layer_i * weight_q_low;
  assign next_q_high = layer_q * weight_i_high + layer_i * weight_q_high;

  // M2 partial products
  always_ff @(posedge product_clk) begin
    partial_i_low <= next_i_low;
    partial_i_high <= next_i_high;
    partial_q_low <= next_q_low;
    partial_q_high <= next_q_high;
  end

endmodule
