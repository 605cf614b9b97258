// Stream source for the testbench

module prec_tb_source
  import prec_tb_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16384
) (
  input  logic             clk,
  output logic             tvalid,
  output logic [WIDTH-1:0] tdata,
  output logic             tlast,
  input  logic             tready
);

  localparam real SKEW_NS = 0.1;

  logic [WIDTH:0] beats [DEPTH];
  logic ready_seen = 1'b0;

  int count = 0;
  int sent = 0;
  int packets = 0;
  bit running = 0;
  int gap_percent = 0;
  int long_gap_percent = 0;
  int pause_at = -1;
  int gap_left = 0;
  int unsigned seed = 1;
  longint first_cycle = -1;
  longint last_cycle = -1;
  longint cycle = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
  end

  // Load a case file
  task automatic load(input string path, input int lines);
    count = lines;
    if (lines > DEPTH) begin
      $display("BENCH FAIL: %s has %0d lines, the source holds %0d", path, lines, DEPTH);
      $fatal(1, "source too small");
    end
    if (lines > 0) begin
      $readmemh(path, beats, 0, lines - 1);
    end
  endtask

  task automatic start();
    sent = 0;
    packets = 0;
    gap_left = 0;
    first_cycle = -1;
    running = 1;
  endtask

  // Drop valid at once, as the upstream block does at a core reset
  task automatic abort();
    running = 0;
    tvalid = 1'b0;
    tlast = 1'b0;
  endtask

  function automatic bit done();
    return sent >= count;
  endfunction

  function automatic bit last_bit(input int index);
    return beats[index][WIDTH];
  endfunction

  // Sample ready at the falling edge and drive just after the rising edge,
  // because the simulator may clock gated registers after testbench writes
  // made at the same edge
  always @(negedge clk) begin
    ready_seen = tready;
  end

  // Handshake and next beat
  always @(posedge clk) begin
    cycle++;
    #(SKEW_NS);
    if (tvalid === 1'b1 && ready_seen === 1'b1) begin
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      if (tlast) begin
        packets++;
      end
      last_cycle = cycle;
      sent++;
      tvalid = 1'b0;
    end

    if (running && (tvalid !== 1'b1 || ready_seen === 1'b1)) begin
      if (gap_left == 0 && sent < count) begin
        if (next_random(seed) % 100 < gap_percent) begin
          gap_left = 1 + next_random(seed) % 3;
        end else if (next_random(seed) % 1000 < long_gap_percent) begin
          gap_left = 20 + next_random(seed) % 200;
        end
      end
      if (gap_left > 0) begin
        gap_left--;
        tvalid = 1'b0;
      end else if (sent < count && sent != pause_at) begin
        tvalid = 1'b1;
        tdata = beats[sent][WIDTH-1:0];
        tlast = beats[sent][WIDTH];
      end else begin
        tvalid = 1'b0;
      end
    end
  end

endmodule
