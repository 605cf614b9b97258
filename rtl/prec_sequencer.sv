// Window sequencer

module prec_sequencer
  import prec_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            stall,
  input  logic                            scan_en,
  input  logic                            enable,

  // bit 63 of both beats is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                     desc_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            desc_tvalid,
  input  logic                            desc_tlast,
  output logic                            desc_tready,

  output logic                            fill_valid,
  output logic [4:0]                      fill_count,
  output logic                            fill_discard,
  input  logic                            fill_done,
  input  logic                            fill_good,
  input  logic                            fill_bank,
  output logic                            layer_drop,
  output logic                            layer_drop_bank,

  output logic                            weight_swap,
  input  logic                            reload_ready,
  input  logic                            reload_good,
  input  logic [5:0]                      reload_size,
  input  logic                            active_good,
  input  logic [5:0]                      active_size,
  input  logic                            active_bank,

  output logic                            i_valid,
  output logic                            i_layer_bank,
  output logic [7:0]                      i_layer_addr,
  output logic                            i_fetch,
  output logic                            i_weight_bank,
  output logic [7:0]                      i_weight_addr,
  output logic                            r_valid,
  output logic                            r_layer_bank,
  output logic                            r_weight_load,
  output logic                            r_fetch,
  output logic                            r_fetch_half,
  output logic                            r_weight_bank,
  output slot_tag_t                       r_tag,

  output logic [WINDOW_SLOTS-1:0]         win_valid,
  output logic [WINDOW_SLOTS-1:0][8:0]    win_base,
  output logic [WINDOW_SLOTS-1:0][4:0]    win_count,
  output logic [WINDOW_SLOTS-1:0][15:0]   win_eaxc,
  output logic [WINDOW_SLOTS-1:0][11:0]   win_section,
  output logic [WINDOW_SLOTS-1:0][8:0]    win_start,
  input  logic                            window_sent,
  input  logic                            ring_word_freed,

  output logic                            idle,

  output logic                            ev_window_admitted,
  output logic                            ev_window_dropped,
  output logic                            ev_desc_format,
  output logic                            ev_desc_count_zero,
  output logic                            ev_desc_range,
  output logic                            ev_desc_index,
  output logic                            ev_wgt_invalid
);

  // descriptor input register
  logic        desc_ready;
  logic        beat_valid;
  logic        beat_last;
  logic [62:0] beat_data;
  logic        beat_gclk;

  assign desc_tready = desc_ready & enable & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= desc_tvalid & desc_tready;
      beat_last <= desc_tlast;
    end
  end

  prec_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (desc_tready),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  // capture beats while ready, data with no reset
  always_ff @(posedge beat_gclk) begin
    beat_data <= desc_tdata[62:0];
  end

  // count beats since the last tlast, stopping at 2
  logic [1:0]  beat_index;
  logic [62:0] first_beat;
  logic        desc_complete;

  assign desc_complete = beat_valid & beat_last & (beat_index == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 2'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= 2'd0;
      end else if (beat_index != 2'd2) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // first_beat is a data register and needs no reset
  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 2'd0) begin
      first_beat <= beat_data;
    end
  end

  // decode and check a complete descriptor
  logic [8:0]       new_start;
  logic [4:0]       new_count;
  logic [15:0]      new_eaxc;
  logic [11:0]      new_section;
  logic             new_swap;
  logic [15:0][4:0] new_matrix;
  logic             new_zero;
  logic             new_range;

  assign new_start = first_beat[8:0];
  assign new_count = first_beat[13:9];
  assign new_eaxc = first_beat[29:14];
  assign new_section = first_beat[41:30];
  assign new_swap = first_beat[42];

  for (genvar prb = 0; prb < 4; prb++) begin : g_matrix_low
    assign new_matrix[prb] = first_beat[43 + 5 * prb +: 5];
  end

  for (genvar prb = 4; prb < 16; prb++) begin : g_matrix_high
    assign new_matrix[prb] = beat_data[5 * (prb - 4) +: 5];
  end

  assign new_zero = new_count == 5'd0;
  assign new_range = ~new_zero & ((new_count > 5'd16) | ({1'b0, new_start} + 10'(new_count) > 10'd273));

  // mark the matrices that the window uses
  logic [31:0] new_used;

  always_comb begin
    new_used = '0;
    for (int prb = 0; prb < 16; prb++) begin
      if (prb < new_count) begin
        new_used[new_matrix[prb]] = 1'b1;
      end
    end
  end

  // descriptor queue of two
  logic [1:0]            queue_valid;
  logic [1:0][8:0]       queue_start;
  logic [1:0][4:0]       queue_count;
  logic [1:0][15:0]      queue_eaxc;
  logic [1:0][11:0]      queue_section;
  logic [1:0]            queue_swap;
  logic [1:0][15:0][4:0] queue_matrix;
  logic [1:0][4:0]       queue_max_index;
  logic [1:0]            queue_zero;
  logic [1:0]            queue_range;
  logic [1:0]            queue_filled;
  logic [1:0]            queue_grid_good;
  logic [1:0]            queue_bank;
  logic                  queue_head;
  logic                  queue_tail;
  logic [1:0]            queue_used_next;
  logic                  decide;

  // assign grid packets in queue order
  logic [1:0] needs_packet;
  logic       fill_entry;

  assign needs_packet = queue_valid & ~queue_zero & ~queue_filled;
  assign fill_entry = needs_packet[queue_head] ? queue_head : ~queue_head;
  assign fill_valid = |needs_packet;
  assign fill_count = queue_count[fill_entry];
  assign fill_discard = queue_range[fill_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 2'b00;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (desc_complete) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= ~queue_tail;
      end
      if (decide) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= ~queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_filled <= 2'b00;
    end else begin
      if (desc_complete) begin
        queue_filled[queue_tail] <= 1'b0;
      end
      if (fill_done) begin
        queue_filled[fill_entry] <= 1'b1;
      end
    end
  end

  // entry fields are data, qualified by queue_valid and queue_filled
  always_ff @(posedge clk) begin
    if (desc_complete) begin
      queue_start[queue_tail] <= new_start;
      queue_count[queue_tail] <= new_count;
      queue_eaxc[queue_tail] <= new_eaxc;
      queue_section[queue_tail] <= new_section;
      queue_swap[queue_tail] <= new_swap;
      queue_matrix[queue_tail] <= new_matrix;
      queue_zero[queue_tail] <= new_zero;
      queue_range[queue_tail] <= new_range;
    end
    if (fill_done) begin
      queue_grid_good[fill_entry] <= fill_good;
      queue_bank[fill_entry] <= fill_bank;
    end
  end

  // The largest matrix index is encoded in the cycle after the entry is
  // written, because the decode and encode together do not fit one cycle.
  // Admission needs it only after the window's grid packet has ended, at
  // least three cycles later, and a zero-count window is dropped unchecked.
  logic        used_valid;
  logic        used_entry;
  logic [31:0] used_matrices;
  logic [4:0]  used_max_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      used_valid <= 1'b0;
    end else begin
      used_valid <= desc_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_complete) begin
      used_entry <= queue_tail;
      used_matrices <= new_used;
    end
  end

  always_comb begin
    used_max_index = 5'd0;
    for (int index = 1; index < 32; index++) begin
      if (used_matrices[index]) begin
        used_max_index = 5'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (used_valid) begin
      queue_max_index[used_entry] <= used_max_index;
    end
  end

  // Ready falls while the queue will be full after this edge. Two completions
  // are at least two beats apart, so at most one more can land after that.
  assign queue_used_next = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(desc_complete) - 2'(decide);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= queue_used_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_desc_format <= 1'b0;
      ev_desc_count_zero <= 1'b0;
      ev_desc_range <= 1'b0;
    end else begin
      ev_desc_format <= beat_valid & beat_last & (beat_index != 2'd1);
      ev_desc_count_zero <= desc_complete & new_zero;
      ev_desc_range <= desc_complete & new_range;
    end
  end

  // decide on the head window
  logic                 next_valid;
  logic                 head_ready;
  logic                 set_good;
  logic [5:0]           set_size;
  logic                 fail_intake;
  logic                 fail_grid;
  logic                 fail_set;
  logic                 fail_index;
  logic                 drop;
  logic                 room;
  logic                 admit;
  logic [1:0]           table_head;
  logic [1:0]           table_tail;
  logic [8:0]           ring_base;
  logic [9:0]           ring_free;
  logic [8:0]           head_words;

  assign head_ready = queue_valid[queue_head] &
                      (queue_zero[queue_head] | queue_filled[queue_head]) &
                      (~queue_swap[queue_head] | reload_ready) &
                      ~next_valid & enable;

  assign set_good = queue_swap[queue_head] ? reload_good : active_good;
  assign set_size = queue_swap[queue_head] ? reload_size : active_size;

  assign fail_intake = queue_zero[queue_head] | queue_range[queue_head];
  assign fail_grid = ~queue_grid_good[queue_head];
  assign fail_set = ~set_good;
  assign fail_index = {1'b0, queue_max_index[queue_head]} >= set_size;
  assign drop = fail_intake | fail_grid | fail_set | fail_index;

  assign head_words = {queue_count[queue_head], 4'b0000};
  assign room = ~win_valid[table_tail] & (ring_free >= {1'b0, head_words});

  assign decide = head_ready & (drop | room);
  assign admit = decide & ~drop;
  assign weight_swap = decide & queue_swap[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_drop <= 1'b0;
      ev_window_admitted <= 1'b0;
      ev_window_dropped <= 1'b0;
      ev_wgt_invalid <= 1'b0;
      ev_desc_index <= 1'b0;
    end else begin
      layer_drop <= decide & drop & ~fail_intake;
      ev_window_admitted <= admit;
      ev_window_dropped <= decide & drop;
      ev_wgt_invalid <= decide & ~fail_intake & ~fail_grid & fail_set;
      ev_desc_index <= decide & ~fail_intake & ~fail_grid & ~fail_set & fail_index;
    end
  end

  always_ff @(posedge clk) begin
    layer_drop_bank <= queue_bank[queue_head];
  end

  // allocate and free the window table and ring
  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= '0;
      table_head <= 2'd0;
      table_tail <= 2'd0;
      ring_base <= 9'd0;
      ring_free <= 10'(RING_WORDS);
    end else begin
      if (admit) begin
        win_valid[table_tail] <= 1'b1;
        table_tail <= table_tail + 2'd1;
        ring_base <= ring_base + head_words;
      end
      if (window_sent) begin
        win_valid[table_head] <= 1'b0;
        table_head <= table_head + 2'd1;
      end
      ring_free <= ring_free - (admit ? {1'b0, head_words} : 10'd0) + 10'(ring_word_freed);
    end
  end

  // slot fields are data, qualified by win_valid
  always_ff @(posedge clk) begin
    if (admit) begin
      win_base[table_tail] <= ring_base;
      win_count[table_tail] <= queue_count[queue_head];
      win_eaxc[table_tail] <= queue_eaxc[queue_head];
      win_section[table_tail] <= queue_section[queue_head];
      win_start[table_tail] <= queue_start[queue_head];
    end
  end

  // load the next window at admission, never held
  logic             take_next;
  logic [4:0]       next_count;
  logic [15:0][4:0] next_matrix;
  logic             next_layer_bank;
  logic             next_weight_bank;
  logic [1:0]       next_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (admit) begin
      next_valid <= 1'b1;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      next_count <= queue_count[queue_head];
      next_matrix <= queue_matrix[queue_head];
      next_layer_bank <= queue_bank[queue_head];
      next_weight_bank <= queue_swap[queue_head] ? ~active_bank : active_bank;
      next_slot <= table_tail;
    end
  end

  // issue slots in PRB, pass and resource element order
  logic             issue_gclk;
  logic             window_gclk;
  logic             read_gclk;
  logic [4:0]       window_count;
  logic [15:0][4:0] window_matrix;
  logic [1:0]       window_slot;
  logic             i_open;
  logic             i_second;
  logic             i_fetch_half;
  logic [3:0]       i_prb;
  logic [1:0]       i_pass;
  logic [3:0]       i_re;
  logic             i_last;
  logic             re_end;
  logic             pass_end;
  logic [3:0]       step_prb;
  logic [1:0]       step_pass;
  logic [3:0]       step_re;
  logic             step_last_prb;
  logic             step_fetch;
  logic [3:0]       fetch_prb;
  logic [1:0]       fetch_pass;

  // A new window opens only after the two prefetch reads of the last one
  assign take_next = ~stall & next_valid & ~i_open & ~i_second & (~i_valid | i_last);

  assign re_end = i_re == 4'd11;
  assign pass_end = i_pass == 2'd3;
  assign step_re = re_end ? 4'd0 : i_re + 4'd1;
  assign step_pass = re_end ? i_pass + 2'd1 : i_pass;
  assign step_prb = (re_end & pass_end) ? i_prb + 4'd1 : i_prb;
  assign step_last_prb = {1'b0, step_prb} == window_count - 5'd1;

  // The first two slots of a pass prefetch the weights of the next pass,
  // which is in the next PRB after pass 3. The window's last pass has none.
  assign step_fetch = (step_re[3:1] == 3'd0) & ~((step_pass == 2'd3) & step_last_prb);
  assign fetch_pass = step_pass + 2'd1;
  assign fetch_prb = (step_pass == 2'd3) ? step_prb + 4'd1 : step_prb;

  prec_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (reset | (~stall & (i_valid | i_open | i_second | next_valid))),
    .scan_en (scan_en),
    .gclk    (issue_gclk)
  );

  prec_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (take_next),
    .scan_en (scan_en),
    .gclk    (window_gclk)
  );

  // current window fields are data, qualified by the issue state
  always_ff @(posedge window_gclk) begin
    window_count <= next_count;
    window_matrix <= next_matrix;
    window_slot <= next_slot;
    i_layer_bank <= next_layer_bank;
    i_weight_bank <= next_weight_bank;
  end

  // open a window with its two prefetch reads, then issue its slots
  always_ff @(posedge issue_gclk) begin
    if (reset) begin
      i_open <= 1'b0;
      i_second <= 1'b0;
      i_valid <= 1'b0;
      i_fetch <= 1'b0;
    end else begin
      i_open <= take_next;
      i_second <= i_open;
      i_valid <= i_second | (i_valid & ~i_last);
      i_fetch <= take_next | i_open | i_second | (i_valid & ~i_last & step_fetch);
    end
  end

  // slot counters and addresses are data, qualified by i_valid and i_fetch
  always_ff @(posedge issue_gclk) begin
    if (i_valid && !i_last) begin
      i_prb <= step_prb;
      i_pass <= step_pass;
      i_re <= step_re;
      i_last <= (step_re == 4'd11) & (step_pass == 2'd3) & step_last_prb;
      i_layer_addr <= (re_end & ~pass_end) ? i_layer_addr - 8'd11 : i_layer_addr + 8'd1;
      i_fetch_half <= step_re[0];
      i_weight_addr <= {window_matrix[fetch_prb], fetch_pass, step_re[0]};
    end else begin
      i_prb <= 4'd0;
      i_pass <= 2'd0;
      i_re <= 4'd0;
      i_last <= 1'b0;
      i_layer_addr <= 8'd0;
      i_fetch_half <= i_open;
      if (i_open) begin
        i_weight_addr <= {window_matrix[0], 2'd0, 1'b1};
      end else if (i_second) begin
        i_weight_addr <= {window_matrix[0], 2'd1, 1'b0};
      end else begin
        i_weight_addr <= {next_matrix[0], 2'd0, 1'b0};
      end
    end
  end

  // R stage
  prec_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (reset | (~stall & (i_valid | i_fetch | r_valid | r_fetch))),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_fetch <= 1'b0;
    end else begin
      r_valid <= i_valid;
      r_fetch <= i_fetch;
    end
  end

  // R fields are data, qualified by r_valid and r_fetch
  always_ff @(posedge read_gclk) begin
    r_layer_bank <= i_layer_bank;
    r_weight_load <= i_re == 4'd0;
    r_fetch_half <= i_fetch_half;
    r_weight_bank <= i_weight_bank;
    r_tag.slot <= window_slot;
    r_tag.prb <= i_prb;
    r_tag.pass <= i_pass;
    r_tag.re <= i_re;
    r_tag.last_window <= i_last;
  end

  // report idle to the stall
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= ~next_valid & ~i_open & ~i_second & ~i_valid & ~r_valid & ~r_fetch;
    end
  end

endmodule
