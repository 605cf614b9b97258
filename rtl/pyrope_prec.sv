// Pyrope-PREC top level

module pyrope_prec
  import prec_pkg::*;
#(
  parameter int ANTENNA_ROWS = 4
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic [63:0]  desc_tdata,
  input  logic         desc_tvalid,
  input  logic         desc_tlast,
  output logic         desc_tready,

  input  logic [127:0] grid_tdata,
  input  logic         grid_tvalid,
  input  logic         grid_tlast,
  output logic         grid_tready,

  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready,

  output logic [63:0]  sec_tdata,
  output logic [7:0]   sec_tkeep,
  output logic [15:0]  sec_tuser,
  output logic         sec_tlast,
  output logic         sec_tvalid,
  input  logic         sec_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The compressors take two rows each and the sequencer issues four passes
  if (ANTENNA_ROWS != 4) begin : g_rows_check
    $error("pyrope_prec is built for four antenna rows");
  end

  // resets
  logic core_reset;
  logic fabric_reset;

  prec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  prec_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .scan_mode (scan_mode),
    .reset     (fabric_reset)
  );

  // reset state of the other domain
  logic fabric_in_reset;
  logic core_in_reset;

  prec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_fabric_in_reset_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (fabric_reset),
    .q     (fabric_in_reset)
  );

  prec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_in_reset_sync (
    .clk   (fabric_clk),
    .reset (fabric_reset),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // configuration into the core
  logic cfg_enable;
  logic enable_sync;
  logic core_enable;

  prec_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_enable_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (cfg_enable),
    .q     (enable_sync)
  );

  assign core_enable = enable_sync & ~fabric_in_reset;

  // stall
  logic stall;
  logic seq_idle;
  logic array_busy;
  logic [1:0] comp_busy;
  logic packer_busy;
  logic ev_framer_stall;

  // descriptor queue to grid buffer
  logic       fill_valid;
  logic [4:0] fill_count;
  logic       fill_discard;
  logic       fill_done;
  logic       fill_good;
  logic       fill_bank;
  logic       layer_drop;
  logic       layer_drop_bank;

  // weight set status
  logic       weight_swap;
  logic       reload_ready;
  logic       reload_good;
  logic [5:0] reload_size;
  logic       active_good;
  logic [5:0] active_size;
  logic       active_bank;

  // issue and read stages
  logic       i_valid;
  logic       i_layer_bank;
  logic [7:0] i_layer_addr;
  logic       i_fetch;
  logic       i_weight_bank;
  logic [7:0] i_weight_addr;
  logic       r_valid;
  logic       r_layer_bank;
  logic       r_weight_load;
  logic       r_fetch;
  logic       r_fetch_half;
  logic       r_weight_bank;
  slot_tag_t  r_tag;

  // window table
  logic [WINDOW_SLOTS-1:0]        win_valid;
  logic [WINDOW_SLOTS-1:0][8:0]   win_base;
  logic [WINDOW_SLOTS-1:0][4:0]   win_count;
  logic [WINDOW_SLOTS-1:0][15:0]  win_eaxc;
  logic [WINDOW_SLOTS-1:0][11:0]  win_section;
  logic [WINDOW_SLOTS-1:0][8:0]   win_start;
  logic                           window_sent;
  logic                           ring_word_freed;

  // operands and samples
  logic [127:0]                         layer_word;
  logic [ANTENNA_ROWS-1:0][95:0]        weight_word;
  logic                                 s_valid;
  slot_tag_t                            s_tag;
  logic [ANTENNA_ROWS-1:0][15:0]        s_i;
  logic [ANTENNA_ROWS-1:0][15:0]        s_q;

  // compressed blocks, two from each compressor
  logic [1:0]                           comp_valid;
  logic [ANTENNA_ROWS-1:0]              blk_valid;
  logic [ANTENNA_ROWS-1:0][223:0]       blk_data;
  block_tag_t [ANTENNA_ROWS-1:0]        blk_tag;

  // output ring writes
  logic         ring_wr_valid;
  logic [8:0]   ring_wr_addr;
  logic [255:0] ring_wr_data;
  logic         section_done;

  // events
  logic [EVENTS-1:0] events;
  logic ev_window_admitted;
  logic ev_window_dropped;
  logic ev_desc_format;
  logic ev_desc_count_zero;
  logic ev_desc_range;
  logic ev_desc_index;
  logic ev_grid_length;
  logic ev_wgt_loaded;
  logic ev_wgt_length;
  logic ev_wgt_invalid;
  logic ev_section_sent;

  prec_sequencer u_sequencer (
    .clk                (core_clk),
    .reset              (core_reset),
    .stall              (stall),
    .scan_en            (scan_en),
    .enable             (core_enable),
    .desc_tdata         (desc_tdata),
    .desc_tvalid        (desc_tvalid),
    .desc_tlast         (desc_tlast),
    .desc_tready        (desc_tready),
    .fill_valid         (fill_valid),
    .fill_count         (fill_count),
    .fill_discard       (fill_discard),
    .fill_done          (fill_done),
    .fill_good          (fill_good),
    .fill_bank          (fill_bank),
    .layer_drop         (layer_drop),
    .layer_drop_bank    (layer_drop_bank),
    .weight_swap        (weight_swap),
    .reload_ready       (reload_ready),
    .reload_good        (reload_good),
    .reload_size        (reload_size),
    .active_good        (active_good),
    .active_size        (active_size),
    .active_bank        (active_bank),
    .i_valid            (i_valid),
    .i_layer_bank       (i_layer_bank),
    .i_layer_addr       (i_layer_addr),
    .i_fetch            (i_fetch),
    .i_weight_bank      (i_weight_bank),
    .i_weight_addr      (i_weight_addr),
    .r_valid            (r_valid),
    .r_layer_bank       (r_layer_bank),
    .r_weight_load      (r_weight_load),
    .r_fetch            (r_fetch),
    .r_fetch_half       (r_fetch_half),
    .r_weight_bank      (r_weight_bank),
    .r_tag              (r_tag),
    .win_valid          (win_valid),
    .win_base           (win_base),
    .win_count          (win_count),
    .win_eaxc           (win_eaxc),
    .win_section        (win_section),
    .win_start          (win_start),
    .window_sent        (window_sent),
    .ring_word_freed    (ring_word_freed),
    .idle               (seq_idle),
    .ev_window_admitted (ev_window_admitted),
    .ev_window_dropped  (ev_window_dropped),
    .ev_desc_format     (ev_desc_format),
    .ev_desc_count_zero (ev_desc_count_zero),
    .ev_desc_range      (ev_desc_range),
    .ev_desc_index      (ev_desc_index),
    .ev_wgt_invalid     (ev_wgt_invalid)
  );

  prec_grid_buffer u_grid_buffer (
    .clk             (core_clk),
    .reset           (core_reset),
    .stall           (stall),
    .scan_en         (scan_en),
    .enable          (core_enable),
    .grid_tdata      (grid_tdata),
    .grid_tvalid     (grid_tvalid),
    .grid_tlast      (grid_tlast),
    .grid_tready     (grid_tready),
    .fill_valid      (fill_valid),
    .fill_count      (fill_count),
    .fill_discard    (fill_discard),
    .fill_done       (fill_done),
    .fill_good       (fill_good),
    .fill_bank       (fill_bank),
    .layer_drop      (layer_drop),
    .layer_drop_bank (layer_drop_bank),
    .i_valid         (i_valid),
    .i_layer_bank    (i_layer_bank),
    .i_layer_addr    (i_layer_addr),
    .r_valid         (r_valid),
    .r_layer_bank    (r_layer_bank),
    .r_last_window   (r_tag.last_window),
    .layer_word      (layer_word),
    .ev_grid_length  (ev_grid_length)
  );

  prec_weight_buffer #(.ANTENNA_ROWS(ANTENNA_ROWS)) u_weight_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .stall         (stall),
    .scan_en       (scan_en),
    .enable        (core_enable),
    .wgt_tdata     (wgt_tdata),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tlast     (wgt_tlast),
    .wgt_tready    (wgt_tready),
    .weight_swap   (weight_swap),
    .reload_ready  (reload_ready),
    .reload_good   (reload_good),
    .reload_size   (reload_size),
    .active_good   (active_good),
    .active_size   (active_size),
    .active_bank   (active_bank),
    .i_valid       (i_valid),
    .i_fetch       (i_fetch),
    .i_weight_bank (i_weight_bank),
    .i_weight_addr (i_weight_addr),
    .r_fetch       (r_fetch),
    .r_fetch_half  (r_fetch_half),
    .r_weight_bank (r_weight_bank),
    .weight_word   (weight_word),
    .ev_wgt_loaded (ev_wgt_loaded),
    .ev_wgt_length (ev_wgt_length)
  );

  prec_array #(.ANTENNA_ROWS(ANTENNA_ROWS)) u_array (
    .clk           (core_clk),
    .reset         (core_reset),
    .stall         (stall),
    .scan_en       (scan_en),
    .r_valid       (r_valid),
    .r_weight_load (r_weight_load),
    .r_tag         (r_tag),
    .layer_word    (layer_word),
    .weight_word   (weight_word),
    .s_valid       (s_valid),
    .s_tag         (s_tag),
    .s_i           (s_i),
    .s_q           (s_q),
    .busy          (array_busy)
  );

  // compressor c takes rows 2c and 2c + 1
  for (genvar index = 0; index < 2; index++) begin : g_compressor
    prec_compressor #(.INDEX(index)) u_compressor (
      .clk       (core_clk),
      .reset     (core_reset),
      .stall     (stall),
      .scan_en   (scan_en),
      .s_valid   (s_valid),
      .s_tag     (s_tag),
      .s_i       (s_i[2*index+:2]),
      .s_q       (s_q[2*index+:2]),
      .blk_valid (comp_valid[index]),
      .blk_data  (blk_data[2*index+:2]),
      .blk_tag   (blk_tag[2*index+:2]),
      .busy      (comp_busy[index])
    );

    assign blk_valid[2*index+:2] = {2{comp_valid[index]}};
  end

  prec_packer #(.ANTENNA_ROWS(ANTENNA_ROWS)) u_packer (
    .clk           (core_clk),
    .reset         (core_reset),
    .stall         (stall),
    .scan_en       (scan_en),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_tag       (blk_tag),
    .win_base      (win_base),
    .win_count     (win_count),
    .win_section   (win_section),
    .win_start     (win_start),
    .ring_wr_valid (ring_wr_valid),
    .ring_wr_addr  (ring_wr_addr),
    .ring_wr_data  (ring_wr_data),
    .section_done  (section_done),
    .busy          (packer_busy)
  );

  prec_sender u_sender (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ring_wr_valid   (ring_wr_valid),
    .ring_wr_addr    (ring_wr_addr),
    .ring_wr_data    (ring_wr_data),
    .section_done    (section_done),
    .win_valid       (win_valid),
    .win_base        (win_base),
    .win_count       (win_count),
    .win_eaxc        (win_eaxc),
    .window_sent     (window_sent),
    .ring_word_freed (ring_word_freed),
    .sec_tdata       (sec_tdata),
    .sec_tkeep       (sec_tkeep),
    .sec_tuser       (sec_tuser),
    .sec_tlast       (sec_tlast),
    .sec_tvalid      (sec_tvalid),
    .sec_tready      (sec_tready),
    .ev_section_sent (ev_section_sent)
  );

  prec_stall u_stall (
    .clk             (core_clk),
    .reset           (core_reset),
    .sec_tvalid      (sec_tvalid),
    .sec_tready      (sec_tready),
    .seq_idle        (seq_idle),
    .array_busy      (array_busy),
    .comp_busy       (comp_busy),
    .packer_busy     (packer_busy),
    .stall           (stall),
    .ev_framer_stall (ev_framer_stall)
  );

  // counters and registers
  assign events[EV_WINDOW_ADMITTED] = ev_window_admitted;
  assign events[EV_WINDOW_DROPPED] = ev_window_dropped;
  assign events[EV_DESC_FORMAT] = ev_desc_format;
  assign events[EV_DESC_COUNT_ZERO] = ev_desc_count_zero;
  assign events[EV_DESC_RANGE] = ev_desc_range;
  assign events[EV_DESC_INDEX] = ev_desc_index;
  assign events[EV_GRID_LENGTH] = ev_grid_length;
  assign events[EV_WGT_LOADED] = ev_wgt_loaded;
  assign events[EV_WGT_LENGTH] = ev_wgt_length;
  assign events[EV_WGT_INVALID] = ev_wgt_invalid;
  assign events[EV_SECTION_SENT] = ev_section_sent;
  assign events[EV_FRAMER_STALL] = ev_framer_stall;

  logic                    snap_req;
  logic                    snap_ack;
  logic                    snap_clear;
  logic [6:0]              snap_clear_mask;
  logic [EVENTS*32+6:0]    snap_data;

  prec_counters u_counters (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .events          (events),
    .snap_req        (snap_req),
    .snap_clear      (snap_clear),
    .snap_clear_mask (snap_clear_mask),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data)
  );

  prec_ahb_regs u_ahb_regs (
    .clk             (fabric_clk),
    .reset           (fabric_reset),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_in_reset   (core_in_reset),
    .cfg_enable      (cfg_enable),
    .snap_req        (snap_req),
    .snap_clear      (snap_clear),
    .snap_clear_mask (snap_clear_mask),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
