// Output bank macro model

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:255];
  integer     word;

  // A write replaces the word, and read data is the word before the edge.
  // Unknown control corrupts what it could have touched.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {256{1'bx}};
        end
      end
    end else begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
