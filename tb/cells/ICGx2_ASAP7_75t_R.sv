// Clock gate cell model for simulation

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
