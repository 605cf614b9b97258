// 256x128 single-port SRAM wrapper

module prec_sram_1p_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic       last_ce;
  logic [7:0] last_addr;
  logic       pin_ce;
  logic       pin_we;
  logic [7:0] pin_addr;
  logic       macro_clk;

  // repeat the registered access while held
  assign pin_ce = hold ? last_ce : ce;
  assign pin_we = we & ~hold;
  assign pin_addr = hold ? last_addr : addr;

  // remember the access of the last edge
  always_ff @(posedge clk) begin
    if (reset) begin
      last_ce <= 1'b0;
    end else if (!hold) begin
      last_ce <= ce;
    end
  end

  // last_addr is a data register and needs no reset
  always_ff @(posedge clk) begin
    if (!hold) begin
      last_addr <= addr;
    end
  end

  // clock the macro only when enabled
  prec_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (pin_ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (pin_addr),
    .we_in   (pin_we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (pin_ce)
  );

endmodule
