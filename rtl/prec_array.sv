// Precoding array

module prec_array
  import prec_pkg::*;
#(
  parameter int ANTENNA_ROWS = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           stall,
  input  logic                           scan_en,
  input  logic                           r_valid,
  input  logic                           r_weight_load,
  input  slot_tag_t                      r_tag,
  input  logic [127:0]                   layer_word,
  input  logic [ANTENNA_ROWS-1:0][95:0]  weight_word,
  output logic                           s_valid,
  output slot_tag_t                      s_tag,
  output logic [ANTENNA_ROWS-1:0][15:0]  s_i,
  output logic [ANTENNA_ROWS-1:0][15:0]  s_q,
  output logic                           busy
);

  logic m1_valid;
  logic m2_valid;
  logic m3_valid;
  logic s1_valid;

  logic layer_enable;
  logic weight_enable;
  logic m2_enable;
  logic m3_enable;
  logic s1_enable;
  logic s2_enable;

  logic m1_clk;
  logic m2_clk;
  logic m3_clk;
  logic s1_clk;
  logic s2_clk;

  slot_tag_t m1_tag;
  slot_tag_t m2_tag;
  slot_tag_t m3_tag;
  slot_tag_t s1_tag;

  function automatic logic [29:0] widen(input logic [22:0] partial);
    return {{7{partial[22]}}, partial};
  endfunction

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      s1_valid <= 1'b0;
      s_valid <= 1'b0;
    end else if (!stall) begin
      m1_valid <= r_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      s1_valid <= m3_valid;
      s_valid <= s1_valid;
    end
  end

  // Flag any slot in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (!stall) begin
      busy <= r_valid | m1_valid | m2_valid | m3_valid | s1_valid;
    end
  end

  // Stage enables
  assign layer_enable = r_valid & ~stall;
  assign weight_enable = r_valid & r_weight_load & ~stall;
  assign m2_enable = m1_valid & ~stall;
  assign m3_enable = m2_valid & ~stall;
  assign s1_enable = m3_valid & ~stall;
  assign s2_enable = s1_valid & ~stall;

  prec_clock_gate u_m1_gate (
    .clk     (clk),
    .enable  (layer_enable),
    .scan_en (scan_en),
    .gclk    (m1_clk)
  );

  prec_clock_gate u_m2_gate (
    .clk     (clk),
    .enable  (m2_enable),
    .scan_en (scan_en),
    .gclk    (m2_clk)
  );

  prec_clock_gate u_m3_gate (
    .clk     (clk),
    .enable  (m3_enable),
    .scan_en (scan_en),
    .gclk    (m3_clk)
  );

  prec_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (s1_enable),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  prec_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s2_enable),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  // Only the valid bits and busy are reset. Tags, operands, products and
  // sums are data registers that a valid slot always writes before use.
  always_ff @(posedge m1_clk) begin
    m1_tag <= r_tag;
  end

  always_ff @(posedge m2_clk) begin
    m2_tag <= m1_tag;
  end

  always_ff @(posedge m3_clk) begin
    m3_tag <= m2_tag;
  end

  always_ff @(posedge s1_clk) begin
    s1_tag <= m3_tag;
  end

  always_ff @(posedge s2_clk) begin
    s_tag <= s1_tag;
  end

  for (genvar row = 0; row < ANTENNA_ROWS; row++) begin : g_row
    logic [LAYERS-1:0][22:0] partial_i_low;
    logic [LAYERS-1:0][22:0] partial_i_high;
    logic [LAYERS-1:0][22:0] partial_q_low;
    logic [LAYERS-1:0][22:0] partial_q_high;
    logic [1:0][29:0]        half_i;
    logic [1:0][29:0]        half_q;
    logic [30:0]             sum_i;
    logic [30:0]             sum_q;
    logic [15:0]             rounded_i;
    logic [15:0]             rounded_q;

    // Multiply each layer
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      prec_cmac u_cmac (
        .clk            (clk),
        .scan_en        (scan_en),
        .layer_enable   (layer_enable),
        .weight_enable  (weight_enable),
        .product_enable (m2_enable),
        .layer          (layer_word[32*layer+:32]),
        .weight         (weight_word[row][24*layer+:24]),
        .partial_i_low  (partial_i_low[layer]),
        .partial_i_high (partial_i_high[layer]),
        .partial_q_low  (partial_q_low[layer]),
        .partial_q_high (partial_q_high[layer])
      );
    end

    // Join the halves and add layer pairs into M3
    always_ff @(posedge m3_clk) begin
      for (int half = 0; half < 2; half++) begin
        half_i[half] <= ((widen(partial_i_high[2*half]) + widen(partial_i_high[2*half+1])) << 6)
                        + widen(partial_i_low[2*half]) + widen(partial_i_low[2*half+1]);
        half_q[half] <= ((widen(partial_q_high[2*half]) + widen(partial_q_high[2*half+1])) << 6)
                        + widen(partial_q_low[2*half]) + widen(partial_q_low[2*half+1]);
      end
    end

    // Sum all four layers into S1
    always_ff @(posedge s1_clk) begin
      sum_i <= {half_i[0][29], half_i[0]} + {half_i[1][29], half_i[1]};
      sum_q <= {half_q[0][29], half_q[0]} + {half_q[1][29], half_q[1]};
    end

    // Round into S2
    prec_round_sat u_round_i (
      .sum     (sum_i),
      .rounded (rounded_i)
    );

    prec_round_sat u_round_q (
      .sum     (sum_q),
      .rounded (rounded_q)
    );

    always_ff @(posedge s2_clk) begin
      s_i[row] <= rounded_i;
      s_q[row] <= rounded_q;
    end
  end

endmodule
