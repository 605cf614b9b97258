// Section sender

module prec_sender
  import prec_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             ring_wr_valid,
  input  logic [8:0]                       ring_wr_addr,
  input  logic [255:0]                     ring_wr_data,
  input  logic                             section_done,

  input  logic [WINDOW_SLOTS-1:0]          win_valid,
  input  logic [WINDOW_SLOTS-1:0][8:0]     win_base,
  input  logic [WINDOW_SLOTS-1:0][4:0]     win_count,
  input  logic [WINDOW_SLOTS-1:0][15:0]    win_eaxc,
  output logic                             window_sent,
  output logic                             ring_word_freed,

  output logic [63:0]                      sec_tdata,
  output logic [7:0]                       sec_tkeep,
  output logic [15:0]                      sec_tuser,
  output logic                             sec_tlast,
  output logic                             sec_tvalid,
  input  logic                             sec_tready,

  output logic                             ev_section_sent
);

  // read side
  logic [1:0]  read_slot;
  logic        window_loaded;
  logic [3:0]  window_last_prb;
  logic [3:0]  read_antenna;
  logic [3:0]  read_prb;
  logic [8:0]  read_addr;
  logic [15:0] read_user;
  logic [6:0]  sections_ready;
  logic [6:0]  sections_next;
  logic        sections_waiting;

  logic        window_load;
  logic        read_first;
  logic        read_last;
  logic        read_window_end;
  logic        read_wanted;
  logic        read_bank;
  logic        read_conflict;
  logic        read_room;
  logic        read_go;

  // read in flight
  logic        flight_valid;
  logic        flight_bank;
  logic        flight_first;
  logic        flight_last;
  logic        flight_window_end;
  logic [15:0] flight_user;

  // output banks
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][255:0] bank_rdata;
  logic [255:0]      read_data;

  // word buffer
  logic [1:0]        word_valid;
  logic [1:0][255:0] word_data;
  logic [1:0]        word_first;
  logic [1:0]        word_last;
  logic [1:0]        word_window_end;
  logic [1:0][15:0]  word_user;
  logic              word_write;
  logic              word_head;
  logic [1:0]        words_held;

  // realignment
  logic [1:0]       beat;
  logic             phase;
  logic [31:0]      carry;
  logic [7:0][31:0] lane;
  logic             head_valid;
  logic             head_first;
  logic             head_last;
  logic             short_word;
  logic             final_beat;
  logic [31:0]      beat_low;
  logic [31:0]      beat_high;
  logic             beat_half;
  logic             emit;
  logic             word_pop;

  // port FIFO
  logic [1:0][63:0] fifo_data;
  logic [1:0]       fifo_half;
  logic [1:0]       fifo_last;
  logic [1:0]       fifo_window_end;
  logic [1:0][15:0] fifo_user;
  logic             fifo_write;
  logic             fifo_read;
  logic [1:0]       fifo_count;
  logic             fifo_pop;
  logic             port_load;
  logic             out_window_end;
  logic             handshake;

  // take the next window's fields once its slot is valid
  assign window_load = !window_loaded && win_valid[read_slot];

  // locate the next word to read
  assign read_first = (read_prb == 4'd0);
  assign read_last = (read_prb == window_last_prb);
  assign read_window_end = read_last && (read_antenna == 4'd15);

  // read only what is finished, what fits the buffer and what no write blocks
  assign read_wanted = window_loaded && (!read_first || sections_waiting);
  assign read_bank = read_addr[8];
  assign read_conflict = ring_wr_valid && (ring_wr_addr[8] == read_bank);
  assign words_held = {1'b0, word_valid[0]} + {1'b0, word_valid[1]} + {1'b0, flight_valid};
  assign read_room = (words_held < 2'd2) || ((words_held == 2'd2) && word_pop);
  assign read_go = read_wanted && !read_conflict && read_room;

  // step through words, antennas and windows
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= '0;
      window_loaded <= 1'b0;
      window_last_prb <= '0;
      read_antenna <= '0;
      read_prb <= '0;
      read_addr <= '0;
      read_user <= '0;
    end else if (window_load) begin
      window_loaded <= 1'b1;
      window_last_prb <= 4'(win_count[read_slot] - 5'd1);
      read_addr <= win_base[read_slot];
      read_user <= win_eaxc[read_slot];
    end else if (read_go) begin
      read_addr <= read_addr + 9'd1;
      if (read_last) begin
        read_prb <= '0;
        read_antenna <= read_antenna + 4'd1;
        read_user <= read_user + 16'd1;
      end else begin
        read_prb <= read_prb + 4'd1;
      end
      if (read_window_end) begin
        window_loaded <= 1'b0;
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  // count finished sections
  assign sections_next = sections_ready + {6'd0, section_done} - {6'd0, read_go && read_first};

  always_ff @(posedge clk) begin
    if (reset) begin
      sections_ready <= '0;
      sections_waiting <= 1'b0;
    end else begin
      sections_ready <= sections_next;
      sections_waiting <= (sections_next != 7'd0);
    end
  end

  // free each word once the bank has read it
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
      ring_word_freed <= 1'b0;
    end else begin
      flight_valid <= read_go;
      ring_word_freed <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      flight_bank <= read_bank;
      flight_first <= read_first;
      flight_last <= read_last;
      flight_window_end <= read_window_end;
      flight_user <= read_user;
    end
  end

  // Packer writes win at a bank, and a blocked read waits for the next cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] bank_addr;

    assign bank_write[bank] = ring_wr_valid && (ring_wr_addr[8] == 1'(bank));
    assign bank_read[bank] = read_go && (read_bank == 1'(bank));
    assign bank_addr = bank_write[bank] ? ring_wr_addr[7:0] : read_addr[7:0];

    prec_sram_1p_256x256 u_bank (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .hold    (1'b0),
      .ce      (bank_write[bank] | bank_read[bank]),
      .we      (bank_write[bank]),
      .addr    (bank_addr),
      .wdata   (ring_wr_data),
      .rdata   (bank_rdata[bank])
    );
  end

  assign read_data = bank_rdata[flight_bank];

  // capture read data, the macro output is valid for one cycle only
  for (genvar entry = 0; entry < 2; entry++) begin : g_word
    logic         word_clk;
    logic [255:0] data_held;
    logic         first_held;
    logic         last_held;
    logic         window_end_held;
    logic [15:0]  user_held;

    prec_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (flight_valid && (word_write == 1'(entry))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_held <= read_data;
      first_held <= flight_first;
      last_held <= flight_last;
      window_end_held <= flight_window_end;
      user_held <= flight_user;
    end

    assign word_data[entry] = data_held;
    assign word_first[entry] = first_held;
    assign word_last[entry] = last_held;
    assign word_window_end[entry] = window_end_held;
    assign word_user[entry] = user_held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
      word_write <= 1'b0;
      word_head <= 1'b0;
    end else begin
      if (flight_valid) begin
        word_valid[word_write] <= 1'b1;
        word_write <= ~word_write;
      end
      if (word_pop) begin
        word_valid[word_head] <= 1'b0;
        word_head <= ~word_head;
      end
    end
  end

  // split the head word into 32-bit lanes
  assign head_valid = word_valid[word_head];
  assign head_first = word_first[word_head];
  assign head_last = word_last[word_head];
  assign lane = word_data[word_head];

  // A word after the first has 7 lanes. With no carried lane it gives 3 beats
  // and carries lane 6 into the next word, unless it ends the section, where
  // lane 6 goes out alone. With a carried lane it gives 4 beats.
  assign short_word = !phase && !head_first && !head_last;
  assign final_beat = short_word ? (beat == 2'd2) : (beat == 2'd3);
  assign beat_half = !phase && !head_first && head_last && (beat == 2'd3);

  always_comb begin
    case ({phase, beat})
      3'b000: begin
        beat_low = lane[0];
        beat_high = lane[1];
      end
      3'b001: begin
        beat_low = lane[2];
        beat_high = lane[3];
      end
      3'b010: begin
        beat_low = lane[4];
        beat_high = lane[5];
      end
      3'b011: begin
        beat_low = lane[6];
        beat_high = lane[7];
      end
      3'b100: begin
        beat_low = carry;
        beat_high = lane[0];
      end
      3'b101: begin
        beat_low = lane[1];
        beat_high = lane[2];
      end
      3'b110: begin
        beat_low = lane[3];
        beat_high = lane[4];
      end
      default: begin
        beat_low = lane[5];
        beat_high = lane[6];
      end
    endcase
  end

  assign emit = head_valid && (fifo_count != 2'd2);
  assign word_pop = emit && final_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
      phase <= 1'b0;
    end else if (emit) begin
      if (final_beat) begin
        beat <= '0;
        phase <= short_word;
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop && short_word) begin
      carry <= lane[6];
    end
  end

  // port FIFO
  assign port_load = !sec_tvalid || sec_tready;
  assign fifo_pop = port_load && (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= 1'b0;
      fifo_read <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (emit) begin
        fifo_write <= ~fifo_write;
      end
      if (fifo_pop) begin
        fifo_read <= ~fifo_read;
      end
      fifo_count <= fifo_count + {1'b0, emit} - {1'b0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      fifo_data[fifo_write] <= {beat_high, beat_low};
      fifo_half[fifo_write] <= beat_half;
      fifo_last[fifo_write] <= head_last && final_beat;
      fifo_window_end[fifo_write] <= word_window_end[word_head] && final_beat;
      fifo_user[fifo_write] <= word_user[word_head];
    end
  end

  // The port registers load whenever the port is free, even from an empty
  // FIFO, to keep the ready input off the FIFO count. Load zeros into the
  // sideband from an empty FIFO, because its words have no reset and the
  // framer must never see an unknown tlast, tkeep or tuser.
  logic fifo_filled;

  assign fifo_filled = (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      sec_tvalid <= 1'b0;
      sec_tlast <= 1'b0;
      sec_tkeep <= '0;
      sec_tuser <= '0;
      out_window_end <= 1'b0;
    end else if (port_load) begin
      sec_tvalid <= fifo_filled;
      sec_tlast <= fifo_filled && fifo_last[fifo_read];
      sec_tkeep <= fifo_filled ? (fifo_half[fifo_read] ? 8'h0F : 8'hFF) : 8'h00;
      sec_tuser <= fifo_filled ? fifo_user[fifo_read] : 16'h0000;
      out_window_end <= fifo_filled && fifo_window_end[fifo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      sec_tdata <= fifo_data[fifo_read];
    end
  end

  // report sent sections and windows
  assign handshake = sec_tvalid && sec_tready && sec_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_section_sent <= 1'b0;
      window_sent <= 1'b0;
    end else begin
      ev_section_sent <= handshake;
      window_sent <= handshake && out_window_end;
    end
  end

  // buffer bounds
  property no_capture_overrun;
    @(posedge clk) disable iff (reset)
      flight_valid |-> !word_valid[word_write];
  endproperty

  property no_section_overflow;
    @(posedge clk) disable iff (reset)
      section_done |-> (sections_ready != 7'd127);
  endproperty

  property section_starts_aligned;
    @(posedge clk) disable iff (reset)
      (emit && head_first && (beat == 2'd0)) |-> !phase;
  endproperty

  assert property (no_capture_overrun);
  assert property (no_section_overflow);
  assert property (section_starts_aligned);

endmodule
