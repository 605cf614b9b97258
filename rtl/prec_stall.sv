// Pipeline stall register

module prec_stall (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    sec_tvalid,
  input  logic                    sec_tready,
  input  logic                    seq_idle,
  input  logic                    array_busy,
  input  logic [1:0]              comp_busy,
  input  logic                    packer_busy,
  output logic                    stall,
  output logic                    ev_framer_stall
);

  logic framer_hold;
  logic empty;

  assign framer_hold = sec_tvalid & ~sec_tready;
  assign empty = seq_idle & ~array_busy & ~|comp_busy & ~packer_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
      ev_framer_stall <= 1'b0;
    end else begin
      stall <= framer_hold | empty;
      ev_framer_stall <= framer_hold;
    end
  end

endmodule
