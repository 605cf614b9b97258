// Weight buffer

module prec_weight_buffer #(
  parameter int ANTENNA_ROWS = 4
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              stall,
  input  logic                              scan_en,
  input  logic                              enable,

  // bits 127:96 of a beat are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                      wgt_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              wgt_tvalid,
  input  logic                              wgt_tlast,
  output logic                              wgt_tready,

  input  logic                              weight_swap,
  output logic                              reload_ready,
  output logic                              reload_good,
  output logic [5:0]                        reload_size,
  output logic                              active_good,
  output logic [5:0]                        active_size,
  output logic                              active_bank,

  input  logic                              i_valid,
  input  logic                              i_fetch,
  input  logic                              i_weight_bank,
  input  logic [7:0]                        i_weight_addr,
  input  logic                              r_fetch,
  input  logic                              r_fetch_half,
  input  logic                              r_weight_bank,
  output logic [ANTENNA_ROWS-1:0][95:0]     weight_word,

  output logic                              ev_wgt_loaded,
  output logic                              ev_wgt_length
);

  // input register
  logic        ready;
  logic        beat_valid;
  logic        beat_last;
  logic [95:0] beat_data;
  logic        beat_gclk;

  // The enable is quasi-static and is taken into the ready register, which
  // keeps the path from its synchronizer off the output port.
  assign wgt_tready = ready & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= wgt_tvalid & wgt_tready;
      beat_last <= wgt_tlast;
    end
  end

  prec_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (wgt_tready),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  // capture beats while ready, data with no reset
  always_ff @(posedge beat_gclk) begin
    beat_data <= wgt_tdata[95:0];
  end

  // check the set length
  logic [8:0] beat_count;
  logic       overrun;
  logic       set_done;
  logic       set_good;
  logic       bank_write;

  assign set_done = beat_valid & beat_last;
  assign set_good = ~overrun & (beat_count[3:0] == 4'hf);
  assign bank_write = beat_valid & ~overrun;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 9'd0;
      overrun <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 9'd0;
        overrun <= 1'b0;
      end else if (&beat_count) begin
        overrun <= 1'b1;
      end else if (!overrun) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // reload and swap the banks
  logic loading;
  logic draining;
  logic reload_bank;
  logic reload_busy;

  assign reload_bank = ~active_bank;

  // The old active bank stays busy after a swap while the I stage still
  // issues from it or the R stage holds a prefetch read of it that the
  // next-weight register has not taken.
  assign reload_busy = ((i_valid | i_fetch) & (i_weight_bank == reload_bank)) |
                       (stall & r_fetch & (r_weight_bank == reload_bank));

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b1;
      draining <= 1'b0;
      reload_ready <= 1'b0;
      reload_good <= 1'b0;
      reload_size <= 6'd0;
      active_bank <= 1'b0;
      active_good <= 1'b0;
      active_size <= 6'd0;
    end else begin
      if (set_done) begin
        loading <= 1'b0;
        reload_ready <= 1'b1;
        reload_good <= set_good;
        reload_size <= {1'b0, beat_count[8:4]} + 6'd1;
      end
      if (weight_swap) begin
        reload_ready <= 1'b0;
        draining <= 1'b1;
        active_bank <= ~active_bank;
        active_good <= reload_good;
        active_size <= reload_size;
      end
      if (draining && !reload_busy) begin
        draining <= 1'b0;
        loading <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= loading & enable & ~set_done & ~(wgt_tvalid & wgt_tready & wgt_tlast);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_wgt_loaded <= 1'b0;
      ev_wgt_length <= 1'b0;
    end else begin
      ev_wgt_loaded <= set_done & set_good;
      ev_wgt_length <= set_done & ~set_good;
    end
  end

  // weight SRAMs by bank and antenna parity
  logic [1:0][1:0][127:0] sram_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read;
    logic hold;

    assign read = i_fetch & (i_weight_bank == bank);

    // Hold only the bank whose prefetch read sits in the R stage, so that
    // reload writes go on during a stall.
    assign hold = stall & r_fetch & (r_weight_bank == bank);

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic write;

      assign write = bank_write & (reload_bank == bank) & (beat_count[0] == parity);

      prec_sram_1p_256x128 u_sram (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .hold    (hold),
        .ce      (write | read),
        .we      (write),
        .addr    (write ? beat_count[8:1] : i_weight_addr),
        .wdata   ({32'd0, beat_data}),
        .rdata   (sram_rdata[bank][parity])
      );
    end
  end

  // Load the next-weight register, half 0 for rows 0 and 1 and half 1 for
  // rows 2 and 3, even antennas from the even SRAM
  for (genvar half = 0; half < ANTENNA_ROWS / 2; half++) begin : g_next
    logic next_enable;
    logic next_clk;

    assign next_enable = r_fetch & ~stall & (r_fetch_half == half[0]);

    prec_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_enable),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    // next weights are data, loaded before the pass that uses them
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic [95:0] next_word;

      always_ff @(posedge next_clk) begin
        next_word <= r_weight_bank ? sram_rdata[1][parity][95:0] : sram_rdata[0][parity][95:0];
      end

      assign weight_word[2 * half + parity] = next_word;
    end
  end

endmodule
