// Event counters and snapshot

module prec_counters
  import prec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [EVENTS-1:0]    events,
  input  logic                 snap_req,
  input  logic                 snap_clear,
  input  logic [6:0]           snap_clear_mask,
  output logic                 snap_ack,
  output logic [EVENTS*32+6:0] snap_data
);

  // map events to error bits
  logic [6:0] error_events;

  assign error_events[0] = events[EV_DESC_FORMAT];
  assign error_events[1] = events[EV_DESC_COUNT_ZERO];
  assign error_events[2] = events[EV_DESC_RANGE];
  assign error_events[3] = events[EV_DESC_INDEX];
  assign error_events[4] = events[EV_GRID_LENGTH];
  assign error_events[5] = events[EV_WGT_LENGTH];
  assign error_events[6] = events[EV_WGT_INVALID];

  // synchronize the request
  logic req_sync;
  logic snap_load;

  prec_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .reset (reset),
    .d     (snap_req),
    .q     (req_sync)
  );

  assign snap_load = req_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= req_sync;
    end
  end

  // count events behind one clock gate each
  logic [EVENTS-1:0][31:0] count;

  for (genvar i = 0; i < EVENTS; i++) begin : g_count
    logic        count_clk;
    logic [31:0] value;

    prec_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (events[i] | reset),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // update sticky errors
  // Read snap_clear and snap_clear_mask only in the load cycle, because the
  // fabric holds them only while it requests. An error in that cycle stays set.
  logic [6:0] errors;
  logic [6:0] clear_bits;

  assign clear_bits = (snap_load & snap_clear) ? snap_clear_mask : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~clear_bits) | error_events;
    end
  end

  // load the snapshot
  // The snapshot has no reset, so that a read whose acknowledge is already
  // on its way to the fabric still samples stable data if the core resets.
  logic snap_clk;

  prec_clock_gate u_snap_gate (
    .clk     (clk),
    .enable  (snap_load),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_data <= {count, errors};
  end

endmodule
