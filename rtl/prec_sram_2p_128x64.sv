// Two-port 128x64 SRAM wrapper

module prec_sram_2p_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic       macro_write_enable;
  logic       macro_read_enable;
  logic [6:0] macro_read_addr;
  logic       last_read_enable;
  logic [6:0] last_read_addr;
  logic       write_clk;
  logic       read_clk;

  // Do a held write once, and repeat a held read so its data stays on the outputs
  assign macro_write_enable = write_enable & ~hold;
  assign macro_read_enable = hold ? last_read_enable : read_enable;
  assign macro_read_addr = hold ? last_read_addr : read_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_read_enable <= 1'b0;
    end else begin
      last_read_enable <= macro_read_enable;
    end
  end

  // last_read_addr is a data register and needs no reset
  always_ff @(posedge clk) begin
    last_read_addr <= macro_read_addr;
  end

  // Clock each port only when it is used
  prec_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (macro_write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  prec_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (macro_read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (macro_read_addr),
    .waddr_in  (write_addr),
    .wmask_in  (write_mask),
    .wen_in    (macro_write_enable),
    .ren_in    (macro_read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
