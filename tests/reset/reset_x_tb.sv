// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4705;
  localparam real FABRIC_HALF_NS = 1.25;
  localparam real FABRIC_PHASE_NS = 0.3719;
  localparam real RESET_NS = 20.0;
  localparam real WATCH_NS = 400.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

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
  logic [7:0]   scan_out;

  bit watching = 0;
  int core_unknown = 0;
  int fabric_unknown = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  // Functional mode with idle streams and an idle AHB-Lite master
  pyrope_prec dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // Control outputs of each domain, sampled between edges
  wire [26:0] core_controls = {desc_tready, grid_tready, wgt_tready, sec_tvalid, sec_tlast, sec_tkeep, sec_tuser};
  wire [1:0] fabric_controls = {ahb_hreadyout, ahb_hresp};

  always @(negedge core_clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        if (core_unknown < 5) begin
          $display("  %0.3f ns: core outputs unknown: tready %b%b%b, sec_tvalid %b, sec_tlast %b, sec_tkeep %b, sec_tuser %h",
                   $realtime, desc_tready, grid_tready, wgt_tready, sec_tvalid, sec_tlast, sec_tkeep, sec_tuser);
        end
        core_unknown++;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (watching) begin
      fabric_samples++;
      if ($isunknown(fabric_controls)) begin
        if (fabric_unknown < 5) begin
          $display("  %0.3f ns: fabric outputs unknown: ahb_hreadyout %b, ahb_hresp %b",
                   $realtime, ahb_hreadyout, ahb_hresp);
        end
        fabric_unknown++;
      end
    end
  end

  initial begin
    // Hold both resets for the shortest time that the specification allows
    $display("both resets low for %0.1f ns from an unknown state", RESET_NS);
    #(RESET_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // Watch from the release on
    watching = 1;
    $display("resets released at %0.3f ns, watching the control outputs for %0.1f ns", $realtime, WATCH_NS);
    #(WATCH_NS);
    watching = 0;

    $display("core outputs unknown in %0d of %0d cycles, fabric outputs in %0d of %0d cycles",
             core_unknown, core_samples, fabric_unknown, fabric_samples);
    if (core_unknown != 0 || fabric_unknown != 0 || core_samples == 0 || fabric_samples == 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
