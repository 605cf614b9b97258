// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int PATTERN_BITS = 200;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real FABRIC_PHASE_NS = 3.0;
  localparam real WATCHDOG_NS = 100000.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         desc_tready;
  logic         grid_tready;
  logic         wgt_tready;
  logic [63:0]  sec_tdata;
  logic [7:0]   sec_tkeep;
  logic [15:0]  sec_tuser;
  logic         sec_tlast;
  logic         sec_tvalid;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  int length [CHAINS];
  bit inverted [CHAINS];
  int mismatches [CHAINS];
  int unsigned seed = 1;

  // Shift mode throughout, with both resets released and the functional inputs at rest
  pyrope_prec dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .desc_tdata    (64'h0),
    .desc_tvalid   (1'b0),
    .desc_tlast    (1'b0),
    .desc_tready   (desc_tready),
    .grid_tdata    (128'h0),
    .grid_tvalid   (1'b0),
    .grid_tlast    (1'b0),
    .grid_tready   (grid_tready),
    .wgt_tdata     (128'h0),
    .wgt_tvalid    (1'b0),
    .wgt_tlast     (1'b0),
    .wgt_tready    (wgt_tready),
    .sec_tdata     (sec_tdata),
    .sec_tkeep     (sec_tkeep),
    .sec_tuser     (sec_tuser),
    .sec_tlast     (sec_tlast),
    .sec_tvalid    (sec_tvalid),
    .sec_tready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 100 MHz, fabric_clk with its own phase
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(HALF_PERIOD_NS) fabric_clk = ~fabric_clk;
  end

  // Shift a random pattern into one chain and check it at the chain's output
  task automatic shift_chain(input int index);
    bit pattern [$];
    bit value;
    bit expected;
    int checked = 0;
    for (int cycle = 0; cycle < length[index] + PATTERN_BITS; cycle++) begin
      if (index == FABRIC_CHAIN) begin
        @(negedge fabric_clk);
      end else begin
        @(negedge core_clk);
      end
      if (cycle >= length[index]) begin
        expected = pattern[cycle - length[index]] ^ inverted[index];
        checked++;
        if (scan_out[index] !== expected) begin
          if (mismatches[index] < 4) begin
            $display("  chain %0d: shift %0d gives %b, expected %b", index, cycle, scan_out[index], expected);
          end
          mismatches[index]++;
        end
      end
      value = $urandom;
      pattern.push_back(value);
      scan_in[index] = value;
    end
    $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", index, length[index], checked, mismatches[index]);
  endtask

  initial begin
    int failed;

    // Read the chain table
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < CHAINS; index++) begin
      string name;
      int flag;
      name = $sformatf("length%0d=%%d", index);
      if (!$value$plusargs(name, length[index]) || length[index] < 1) begin
        $fatal(1, "no length for chain %0d", index);
      end
      name = $sformatf("inverted%0d=%%d", index);
      if (!$value$plusargs(name, flag)) begin
        $fatal(1, "no polarity for chain %0d", index);
      end
      inverted[index] = flag[0];
      mismatches[index] = 0;
    end
    $display("shifting %0d bits through each of %0d chains", PATTERN_BITS, CHAINS);

    // Shift all chains at once
    for (int index = 0; index < CHAINS; index++) begin
      fork
        automatic int chain = index;
        shift_chain(chain);
      join_none
    end
    wait fork;

    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (mismatches[index] != 0) begin
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "SCAN FAIL: watchdog at %0.0f ns", WATCHDOG_NS);
  end

endmodule
