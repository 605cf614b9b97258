// Core reset in the compressors' readback

module pyrope_prec_readback_tb;
  import prec_tb_pkg::*;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_PHASE_NS = 0.3719;
  localparam real RESET_NS = 20.0;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int STUCK_CYCLES = 20000;
  localparam int FIRST_BEAT_CYCLES = 4000;

  // A section is finished once the block of its antenna and the window's
  // last PRB is written, and the array issues the last pass of that PRB 36
  // cycles after the first. For about 30 cycles after the first section
  // beat, the compressors therefore still read back that PRB.
  localparam int READBACK_CYCLES = 30;
  localparam int POINTS = 4;
  localparam int POINT_STEP = 8;

  real period_ns = 0.941;
  string test_name = "readback_reset";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_check_off = 1'b1;
  logic fabric_check_off = 1'b1;

  longint core_cycle = 0;
  int errors = 0;

  logic [31:0] case_lines [4];
  logic [31:0] case_events [13];

  // ports
  logic [63:0]  desc_tdata;
  logic         desc_tvalid;
  logic         desc_tlast;
  logic         desc_tready;
  logic [127:0] grid_tdata;
  logic         grid_tvalid;
  logic         grid_tlast;
  logic         grid_tready;
  logic [127:0] wgt_tdata;
  logic         wgt_tvalid;
  logic         wgt_tlast;
  logic         wgt_tready;
  logic [63:0]  sec_tdata;
  logic [7:0]   sec_tkeep;
  logic [15:0]  sec_tuser;
  logic         sec_tlast;
  logic         sec_tvalid;
  logic         sec_tready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  pyrope_prec dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .desc_tdata    (desc_tdata),
    .desc_tvalid   (desc_tvalid),
    .desc_tlast    (desc_tlast),
    .desc_tready   (desc_tready),
    .grid_tdata    (grid_tdata),
    .grid_tvalid   (grid_tvalid),
    .grid_tlast    (grid_tlast),
    .grid_tready   (grid_tready),
    .wgt_tdata     (wgt_tdata),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tlast     (wgt_tlast),
    .wgt_tready    (wgt_tready),
    .sec_tdata     (sec_tdata),
    .sec_tkeep     (sec_tkeep),
    .sec_tuser     (sec_tuser),
    .sec_tlast     (sec_tlast),
    .sec_tvalid    (sec_tvalid),
    .sec_tready    (sec_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  prec_tb_source #(.WIDTH(64), .DEPTH(4096)) u_desc (
    .clk    (core_clk),
    .tvalid (desc_tvalid),
    .tdata  (desc_tdata),
    .tlast  (desc_tlast),
    .tready (desc_tready)
  );

  prec_tb_source #(.WIDTH(128), .DEPTH(16384)) u_grid (
    .clk    (core_clk),
    .tvalid (grid_tvalid),
    .tdata  (grid_tdata),
    .tlast  (grid_tlast),
    .tready (grid_tready)
  );

  prec_tb_source #(.WIDTH(128), .DEPTH(16384)) u_wgt (
    .clk    (core_clk),
    .tvalid (wgt_tvalid),
    .tdata  (wgt_tdata),
    .tlast  (wgt_tlast),
    .tready (wgt_tready)
  );

  prec_tb_sink u_sec (
    .clk       (core_clk),
    .check_off (core_check_off),
    .tdata     (sec_tdata),
    .tkeep     (sec_tkeep),
    .tuser     (sec_tuser),
    .tlast     (sec_tlast),
    .tvalid    (sec_tvalid),
    .tready    (sec_tready)
  );

  prec_tb_ahb u_ahb (
    .clk       (fabric_clk),
    .check_off (fabric_check_off),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // Generate both clocks
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(high_ns) core_clk = 1'b1;
      #(low_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Errors and the end of the run
  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR: %s", $realtime, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      report_error(message);
    end
  endfunction

  task automatic finish_run();
    $display("[%0t] %s: %0d bench errors, %0d stream errors, %0d AHB errors",
             $realtime, test_name, errors, u_sec.errors, u_ahb.errors);
    if (errors + u_sec.errors + u_ahb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abandon(input string message);
    $display("[%0t] ERROR: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    abandon("watchdog: the run did not end");
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Start every access at a fabric edge, so that its address phase is
  // clear of the edge that the slave samples
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic resp);
    @(posedge fabric_clk);
    if (write) begin
      u_ahb.write(addr, wdata, resp);
      rdata = '0;
    end else begin
      u_ahb.read(addr, rdata, resp);
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    logic resp;
    access(1'b0, addr, 32'h0, data, resp);
    if (resp !== 1'b0) begin
      report_error($sformatf("%s: read of 0x%03h gave ERROR", what, addr));
    end else if (data !== want) begin
      report_error($sformatf("%s: read of 0x%03h gave %h, want %h", what, addr, data, want));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic resp;
    access(1'b1, addr, data, unused, resp);
    if (resp !== 1'b0) begin
      report_error($sformatf("%s: write of 0x%03h gave ERROR", what, addr));
    end
  endtask

  task automatic wait_core_running();
    logic [31:0] data;
    logic resp;
    int polls;
    polls = 0;
    do begin
      access(1'b0, REG_STATUS, 32'h0, data, resp);
      polls++;
      if (polls > 200) begin
        abandon("STATUS.CORE_IN_RESET never fell");
      end
    end while (resp !== 1'b0 || data[0] !== 1'b0);
  endtask

  // Cases and streams
  task automatic load_case(input string name);
    string directory;
    directory = {cases_dir, "/", name};
    for (int i = 0; i < 4; i++) begin
      case_lines[i] = 32'h0;
    end
    $readmemh({directory, "/len.hex"}, case_lines);
    $readmemh({directory, "/events.hex"}, case_events);
    if (case_lines[1] == 0 || case_lines[3] == 0) begin
      abandon($sformatf("case %s is missing or empty", directory));
    end
    u_desc.load({directory, "/desc.hex"}, int'(case_lines[0]));
    u_grid.load({directory, "/grid.hex"}, int'(case_lines[1]));
    u_wgt.load({directory, "/wgt.hex"}, int'(case_lines[2]));
    u_sec.load(directory, int'(case_lines[3]));
    $display("[%0t] case %s: %0d section beats in %0d windows", $realtime, name, case_lines[3], u_sec.windows);
  endtask

  task automatic start_streams();
    u_sec.restart();
    u_desc.start();
    u_grid.start();
    u_wgt.start();
  endtask

  task automatic abort_streams();
    u_desc.abort();
    u_grid.abort();
    u_wgt.abort();
  endtask

  task automatic wait_case_done(input string what);
    int still;
    int last_progress;
    int progress;
    still = 0;
    last_progress = -1;
    while (!(u_sec.done() && u_desc.done() && u_grid.done() && u_wgt.done())) begin
      core_cycles(1);
      progress = u_sec.received + u_desc.sent + u_grid.sent + u_wgt.sent;
      if (progress == last_progress) begin
        still++;
        if (still > STUCK_CYCLES) begin
          abandon($sformatf("%s: no progress for %0d cycles, %0d of %0d section beats", what, STUCK_CYCLES,
                            u_sec.received, u_sec.count));
        end
      end else begin
        still = 0;
        last_progress = progress;
      end
    end

    // Look for beats after the last one
    core_cycles(200);
    $display("[%0t] %s: %0d section beats in %0d sections", $realtime, what, u_sec.received, u_sec.sections);
  endtask

  task automatic check_counters(input string what);
    string names [11];
    names = '{"WINDOW_ADMITTED", "WINDOW_DROPPED", "DESC_FORMAT", "DESC_COUNT_ZERO", "DESC_RANGE",
              "DESC_INDEX", "GRID_LENGTH", "WGT_LOADED", "WGT_LENGTH", "WGT_INVALID", "SECTION_SENT"};
    for (int i = 0; i < 11; i++) begin
      expect_read(REG_COUNT + 12'(4 * i), case_events[i], {what, " ", names[i]});
    end
    expect_read(REG_COUNT + 12'(44), 32'(u_sec.stall_cycles), {what, " FRAMER_STALL"});
    expect_read(REG_ERRORS, case_events[12], {what, " ERRORS"});
  endtask

  // Resets
  task automatic power_on();
    #(RESET_NS);
    $asserton;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fabric_check_off = 1'b0;
    wait_core_running();
    core_check_off = 1'b0;
    u_sec.ready_mode = u_sec.READY_ALWAYS;
  endtask

  // Assert the core reset away from the edges for the minimum length. The
  // sources drop valid as the upstream blocks do.
  task automatic core_reset();
    @(posedge core_clk);
    #(0.05 + (next_random(seed) % 1000) * period_ns * 0.75 / 1000.0);
    core_rst_n = 1'b0;
    core_check_off = 1'b1;
    #(2.0);
    abort_streams();
    #(RESET_NS - 2.0);
    core_rst_n = 1'b1;
  endtask

  // One reset in the readback, a number of cycles after the first section beat
  task automatic readback_point(input int delay);
    string what;
    int waited;
    longint distance;
    what = $sformatf("readback point +%0d", delay);

    // Start from a reset core, so that the cut window opens the ring
    core_reset();
    wait_core_running();
    core_check_off = 1'b0;

    // Send the window to be cut
    load_case("reload");
    start_streams();
    expect_write(REG_CTRL, 32'h1, {what, ": enable"});
    waited = 0;
    while (u_sec.received == 0) begin
      core_cycles(1);
      waited++;
      if (waited > FIRST_BEAT_CYCLES) begin
        abandon({what, ": the first section never left"});
      end
    end
    core_cycles(delay);
    distance = u_sec.cycle - u_sec.first_beat_cycle;
    $display("[%0t] %s: core reset %0d cycles after the first section beat", $realtime, what, distance);
    check(distance < READBACK_CYCLES, {what, ": the reset comes after the readback of the last PRB"});
    core_reset();

    // Offer the next case from the first cycle after the release. Its first
    // sections must not leave before their blocks, and must not carry the
    // cut window's words, which stay in the ring.
    load_case("reset_b");
    start_streams();
    wait_core_running();
    core_check_off = 1'b0;
    expect_read(REG_CTRL, 32'h0, {what, ": CTRL after the core reset"});
    expect_write(REG_CTRL, 32'h1, {what, ": enable"});
    wait_case_done(what);
    check_counters(what);
  endtask

  // Main sequence
  initial begin
    // Hold the RTL assertions off until the first reset has acted, because
    // the start state is undefined before it
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    $timeformat(-9, 3, " ns", 10);
    $display("[%0t] run %s, seed %0d, core clock %0.3f ns", $realtime, test_name, seed, period_ns);

    power_on();
    for (int point = 0; point < POINTS; point++) begin
      readback_point(point * POINT_STEP);
    end
    finish_run();
  end

endmodule
