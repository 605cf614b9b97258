// Section sink and checker for the testbench

module prec_tb_sink
  import prec_tb_pkg::*;
#(
  parameter int DEPTH = 32768,
  parameter int MAX_WINDOWS = 512
) (
  input  logic        clk,
  input  logic        check_off,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic [15:0] tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SWEEP = 3;

  // One-cycle stalls 3 to 10 cycles of valid apart, so that across windows
  // they meet every cycle of a pass and of a window start
  localparam int SWEEP_GAP_MIN = 3;
  localparam int SWEEP_GAP_SPREAD = 8;

  logic [91:0] expected [DEPTH];
  logic [31:0] window_lines [MAX_WINDOWS];
  int window_first_beat [MAX_WINDOWS];
  int window_count_n [MAX_WINDOWS];
  longint window_start_cycle [MAX_WINDOWS];
  longint window_end_cycle [MAX_WINDOWS];

  // Gaps in the stream, by the beat that ends them
  localparam int MAX_GAPS = 64;
  int gap_beat [MAX_GAPS];
  longint gap_cycles [MAX_GAPS];
  int gaps = 0;

  int count = 0;
  int windows = 0;
  int received = 0;
  int sections = 0;
  int section_beat = 0;
  int windows_started = 0;
  int errors = 0;
  int stall_cycles = 0;
  int dropped_sections = 0;
  longint cycle = 0;
  longint last_beat_cycle = -1;
  longint first_beat_cycle = -1;

  int ready_mode = READY_LOW;
  int unsigned seed = 1;
  int phase_left = 0;
  int phase_kind = 0;
  int phase_percent = 0;
  int phase_period = 9;
  int phase_low = 1;
  int phase_step = 0;

  int sweep_wait = SWEEP_GAP_MIN;
  int sweep_stalls = 0;

  localparam real SKEW_NS = 0.1;

  logic        held_valid = 1'b0;
  logic [88:0] held_beat = '0;
  logic        valid_seen = 1'b0;
  logic [88:0] beat_seen = '0;

  initial begin
    tready = 1'b0;
  end

  // Load the expected sections of a case
  task automatic load(input string directory, input int lines);
    int beat;
    int section;
    int window;
    int remaining;

    count = lines;
    if (lines > DEPTH) begin
      $display("BENCH FAIL: %0d expected beats, the sink holds %0d", lines, DEPTH);
      $fatal(1, "sink too small");
    end
    if (lines > 0) begin
      $readmemh({directory, "/sec.hex"}, expected, 0, lines - 1);
    end
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      window_lines[i] = 32'h0;
    end
    $readmemh({directory, "/windows.hex"}, window_lines);

    // Find where each window starts from the section ends
    beat = 0;
    window = 0;
    while (window < MAX_WINDOWS && window_lines[window][7:0] != 0 && beat < count) begin
      window_first_beat[window] = beat;
      window_count_n[window] = int'(window_lines[window][15:8]);
      remaining = int'(window_lines[window][7:0]);
      section = 0;
      while (section < remaining && beat < count) begin
        if (expected[beat][88]) begin
          section++;
        end
        beat++;
      end
      window++;
    end
    windows = window;
    if (beat != count) begin
      $display("BENCH FAIL: windows.hex covers %0d of %0d expected beats", beat, count);
      errors++;
    end
  endtask

  task automatic restart();
    if (section_beat != 0) begin
      dropped_sections++;
      $display("[%0t] sink: section %0d dropped after %0d beats without tlast",
               $realtime, sections, section_beat);
    end
    received = 0;
    stall_cycles = 0;
    sections = 0;
    section_beat = 0;
    windows_started = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    gaps = 0;
    held_valid = 1'b0;
    sweep_stalls = 0;
  endtask

  function automatic bit done();
    return received >= count;
  endfunction

  function automatic int window_last_beat(input int window);
    return (window + 1 < windows ? window_first_beat[window + 1] : count) - 1;
  endfunction

  // Compare one beat with the expected stream
  task automatic check_beat();
    logic [88:0] want;

    if (received >= count) begin
      errors++;
      if (errors <= 8) begin
        $display("[%0t] sink: MISMATCH extra beat %0d: tdata %h tkeep %h tuser %h tlast %b",
                 $realtime, received, beat_seen[63:0], beat_seen[71:64], beat_seen[87:72], beat_seen[88]);
      end
      return;
    end
    want = expected[received][88:0];
    if (beat_seen !== want) begin
      errors++;
      if (errors <= 8) begin
        $display("[%0t] sink: MISMATCH beat %0d (section %0d beat %0d): got tdata %h tkeep %h tuser %h tlast %b, want tdata %h tkeep %h tuser %h tlast %b",
                 $realtime, received, sections, section_beat, beat_seen[63:0], beat_seen[71:64],
                 beat_seen[87:72], beat_seen[88],
                 want[63:0], want[71:64], want[87:72], want[88]);
      end
    end
  endtask

  // Pick the next back-pressure phase
  function automatic void next_phase();
    phase_kind = int'(next_random(seed) % 4);
    phase_left = 50 + int'(next_random(seed) % 600);
    phase_step = 0;
    case (phase_kind)
      1: phase_percent = (next_random(seed) % 2) ? 50 : 15;
      2: begin
        phase_period = (next_random(seed) % 2) ? 9 : 17;
        phase_low = 1 + int'(next_random(seed) % 3);
      end
      3: phase_left = 200 + int'(next_random(seed) % 1500);
      default: phase_percent = 0;
    endcase
  endfunction

  function automatic logic random_ready();
    logic ready;
    if (phase_left == 0) begin
      next_phase();
    end
    phase_left--;
    phase_step++;
    case (phase_kind)
      1: ready = (next_random(seed) % 100) >= phase_percent;
      2: ready = (phase_step % phase_period) >= phase_low;
      3: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  // Drop ready for one cycle of valid after a random gap
  function automatic logic sweep_ready();
    if (tvalid !== 1'b1) begin
      return 1'b1;
    end
    sweep_wait--;
    if (sweep_wait > 0) begin
      return 1'b1;
    end
    sweep_wait = SWEEP_GAP_MIN + int'(next_random(seed) % SWEEP_GAP_SPREAD);
    sweep_stalls++;
    return 1'b0;
  endfunction

  // Sample the stream at the falling edge and drive ready just after the
  // rising edge, because the simulator may clock gated registers after
  // testbench writes made at the same edge
  always @(negedge clk) begin
    if (check_off !== 1'b1 && held_valid) begin
      if (tvalid !== 1'b1 || {tlast, tuser, tkeep, tdata} !== held_beat) begin
        errors++;
        $display("[%0t] sink: PROTOCOL sec_* changed while waiting for ready (valid %b)",
                 $realtime, tvalid);
      end
    end
    held_valid = (tvalid === 1'b1 && tready !== 1'b1);
    held_beat = {tlast, tuser, tkeep, tdata};
    valid_seen = tvalid;
    beat_seen = {tlast, tuser, tkeep, tdata};
  end

  // Handshake and ready
  always @(posedge clk) begin
    cycle++;

    // The stall register takes this edge's hold into the next cycle
    framer_stall = valid_seen === 1'b1 && tready !== 1'b1;
    #(SKEW_NS);

    if (valid_seen === 1'b1 && tready !== 1'b1) begin
      stall_cycles++;
    end

    if (valid_seen === 1'b1 && tready === 1'b1) begin
      if (windows_started < windows && received == window_first_beat[windows_started]) begin
        window_start_cycle[windows_started] = cycle;
        windows_started++;
      end
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end else if (cycle - last_beat_cycle > 1 && gaps < MAX_GAPS) begin
        gap_beat[gaps] = received;
        gap_cycles[gaps] = cycle - last_beat_cycle - 1;
        gaps++;
      end
      last_beat_cycle = cycle;
      check_beat();
      received++;
      section_beat++;
      if (beat_seen[88] === 1'b1) begin
        sections++;
        section_beat = 0;
      end
      if (windows_started > 0 && received == window_last_beat(windows_started - 1) + 1) begin
        window_end_cycle[windows_started - 1] = cycle;
      end
    end

    case (ready_mode)
      READY_RANDOM: tready = random_ready();
      READY_LOW: tready = 1'b0;
      READY_SWEEP: tready = sweep_ready();
      default: tready = 1'b1;
    endcase
  end

endmodule
