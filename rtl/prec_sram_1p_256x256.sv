// Output bank SRAM wrapper

module prec_sram_1p_256x256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic       last_ce;
  logic [7:0] last_addr;
  logic       pin_ce;
  logic       pin_we;
  logic [7:0] pin_addr;
  logic       macro_clk;

  // A held access repeats the last enable and address as a read, so read
  // data survives the stall and a held write is done only once.
  assign pin_ce = hold ? last_ce : ce;
  assign pin_we = we & ~hold;
  assign pin_addr = hold ? last_addr : addr;

  // remember the pins of the last edge
  always_ff @(posedge clk) begin
    if (reset) begin
      last_ce <= 1'b0;
    end else begin
      last_ce <= pin_ce;
    end
  end

  // last_addr is a data register and needs no reset
  always_ff @(posedge clk) begin
    last_addr <= pin_addr;
  end

  // gate the macro clock by its enable
  prec_clock_gate u_macro_gate (
    .clk     (clk),
    .enable  (pin_ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (pin_addr),
    .we_in   (pin_we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (pin_ce)
  );

endmodule
