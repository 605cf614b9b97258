// Layer grid buffer

module prec_grid_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         enable,

  input  logic [127:0] grid_tdata,
  input  logic         grid_tvalid,
  input  logic         grid_tlast,
  output logic         grid_tready,

  input  logic         fill_valid,
  input  logic [4:0]   fill_count,
  input  logic         fill_discard,
  output logic         fill_done,
  output logic         fill_good,
  output logic         fill_bank,
  input  logic         layer_drop,
  input  logic         layer_drop_bank,

  input  logic         i_valid,
  input  logic         i_layer_bank,
  input  logic [7:0]   i_layer_addr,
  input  logic         r_valid,
  input  logic         r_layer_bank,
  input  logic         r_last_window,
  output logic [127:0] layer_word,

  output logic         ev_grid_length
);

  // input register
  logic         ready;
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_gclk;

  assign grid_tready = ready & enable & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= grid_tvalid & grid_tready;
      beat_last <= grid_tlast;
    end
  end

  prec_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (grid_tready),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  // capture beats while ready, data with no reset
  always_ff @(posedge beat_gclk) begin
    beat_data <= grid_tdata;
  end

  // check the packet length
  logic [7:0] beat_count;
  logic       overrun;
  logic [8:0] last_index;
  logic       at_end;
  logic       bank_write;

  assign last_index = {fill_count, 3'b000} + {1'b0, fill_count, 2'b00} - 9'd1;
  assign at_end = {1'b0, beat_count} == last_index;
  assign bank_write = beat_valid & ~fill_discard & ~overrun;

  assign fill_done = beat_valid & beat_last;
  assign fill_good = ~fill_discard & ~overrun & at_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 8'd0;
      overrun <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 8'd0;
        overrun <= 1'b0;
      end else if (at_end) begin
        overrun <= 1'b1;
      end else if (!overrun) begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // track which banks hold a window
  logic       fill_pointer;
  logic [1:0] bank_busy;
  logic       read_release;

  assign fill_bank = fill_pointer;
  assign read_release = r_valid & ~stall & r_last_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= 1'b0;
      bank_busy <= 2'b00;
    end else begin
      if (fill_done && !fill_discard) begin
        fill_pointer <= ~fill_pointer;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (fill_done && !fill_discard && fill_pointer == bank[0]) begin
          bank_busy[bank] <= 1'b1;
        end else if ((layer_drop && layer_drop_bank == bank[0]) ||
                     (read_release && r_layer_bank == bank[0])) begin
          bank_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // Drop ready on the edge that takes tlast, since the sequencer shows the
  // next packet only in the cycle after fill_done.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= fill_valid & ~fill_done & ~(grid_tvalid & grid_tready & grid_tlast) &
               (fill_discard | ~bank_busy[fill_pointer]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_grid_length <= 1'b0;
    end else begin
      ev_grid_length <= fill_done & ~fill_discard & ~fill_good;
    end
  end

  // layer banks
  logic [1:0][127:0] bank_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       write;
    logic       read;
    logic       hold;

    assign write = bank_write & (fill_pointer == bank);
    assign read = i_valid & (i_layer_bank == bank);

    // Hold only the bank whose read sits in the R stage, so that fill writes
    // go on during a stall.
    assign hold = stall & r_valid & (r_layer_bank == bank);

    prec_sram_1p_256x128 u_sram (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .hold    (hold),
      .ce      (write | read),
      .we      (write),
      .addr    (write ? beat_count : i_layer_addr),
      .wdata   (beat_data),
      .rdata   (bank_rdata[bank])
    );
  end

  assign layer_word = r_layer_bank ? bank_rdata[1] : bank_rdata[0];

endmodule
