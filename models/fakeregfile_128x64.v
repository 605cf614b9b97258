// Two-port register file model

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:127];

  integer word;

  // Write the masked bits, or spoil the array on an unknown enable or address
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1) begin
        mem[word] <= 64'bx;
      end
    end
  end

  // Read, and lose the output after an edge without a read
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

endmodule
