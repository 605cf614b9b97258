// Stall coverage probe

module prec_tb_probe
  import prec_tb_pkg::*;
(
  input logic       clk,
  input logic       stall,
  input logic       i_valid,
  input logic [1:0] i_pass,
  input logic [3:0] i_re,
  input logic [3:0] i_prb,
  input logic       i_fetch,
  input logic       i_fetch_half,
  input logic       weight_swap
);

  initial begin
    probe_bound = 1;
  end

  // Count at the falling edge, where the held state and the swap are settled
  always @(negedge clk) begin
    if (stall === 1'b1 && framer_stall) begin
      if (i_valid === 1'b1 && i_re < 4'd12) begin
        stall_hits[i_re]++;
      end
      if (i_fetch === 1'b1 && i_valid !== 1'b1) begin
        stall_hits[BIN_WINDOW_FETCH + int'(i_fetch_half)]++;
      end
      if (i_fetch === 1'b1 && i_valid === 1'b1 && i_pass == 2'd3) begin
        stall_hits[BIN_PRB_FETCH + int'(i_fetch_half)]++;
      end
      if (i_valid === 1'b1 && i_pass == 2'd0 && i_re == 4'd0 && i_prb != 4'd0) begin
        stall_hits[BIN_PRB_FIRST]++;
      end
      if (weight_swap === 1'b1) begin
        stall_hits[BIN_SWAP]++;
      end
    end
  end

endmodule

// Bind by module name, which a flattened netlist no longer has. The probe is
// then left out and the testbench reports the coverage as not measured.
bind prec_sequencer prec_tb_probe u_stall_probe (
  .clk          (clk),
  .stall        (stall),
  .i_valid      (i_valid),
  .i_pass       (i_pass),
  .i_re         (i_re),
  .i_prb        (i_prb),
  .i_fetch      (i_fetch),
  .i_fetch_half (i_fetch_half),
  .weight_swap  (weight_swap)
);
