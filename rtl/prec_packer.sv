// Section packer

module prec_packer
  import prec_pkg::*;
#(
  parameter int ANTENNA_ROWS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 stall,
  input  logic                                 scan_en,

  input  logic [ANTENNA_ROWS-1:0]              blk_valid,
  input  logic [ANTENNA_ROWS-1:0][223:0]       blk_data,
  input  block_tag_t [ANTENNA_ROWS-1:0]        blk_tag,

  input  logic [WINDOW_SLOTS-1:0][8:0]         win_base,
  input  logic [WINDOW_SLOTS-1:0][4:0]         win_count,
  input  logic [WINDOW_SLOTS-1:0][11:0]        win_section,
  input  logic [WINDOW_SLOTS-1:0][8:0]         win_start,

  output logic                                 ring_wr_valid,
  output logic [8:0]                           ring_wr_addr,
  output logic [255:0]                         ring_wr_data,
  output logic                                 section_done,
  output logic                                 busy
);

  localparam int ROW_BITS = (ANTENNA_ROWS > 1) ? $clog2(ANTENNA_ROWS) : 1;

  logic [ANTENNA_ROWS-1:0]        take;
  logic                           address_step;
  logic [ANTENNA_ROWS-1:0][255:0] word;
  logic [ANTENNA_ROWS-1:0][8:0]   word_addr;
  logic [ANTENNA_ROWS-1:0]        word_last;
  logic [ANTENNA_ROWS-1:0]        pending;
  logic                           addressed;
  logic [ANTENNA_ROWS-1:0]        written;
  logic [ANTENNA_ROWS-1:0]        pending_next;
  logic [ROW_BITS-1:0]            write_row;

  // The ring address takes a multiply and two adds after the window lookup,
  // so it is computed from the held tags one cycle after the take.
  assign address_step = (|pending) && !addressed && !stall;

  for (genvar row = 0; row < ANTENNA_ROWS; row++) begin : g_row
    logic [1:0]   slot;
    logic [4:0]   count;
    logic [11:0]  section_id;
    logic [8:0]   start_prb;
    logic [31:0]  header;
    logic [255:0] word_next;
    logic         word_clk;
    logic [255:0] word_held;
    block_tag_t   tag_held;
    logic [4:0]   held_count;
    logic [8:0]   offset;
    logic         address_clk;
    logic [8:0]   addr_held;
    logic         last_held;

    assign take[row] = blk_valid[row] & ~stall;

    // look up the block's window
    assign slot = blk_tag[row].slot;
    assign count = win_count[slot];
    assign section_id = win_section[slot];
    assign start_prb = win_start[slot];

    // build the section header (start PRB bit 9 is zero)
    assign header[7:0] = section_id[11:4];
    assign header[15:12] = section_id[3:0];
    assign header[11] = 1'b0;
    assign header[10] = 1'b0;
    assign header[9] = 1'b0;
    assign header[8] = start_prb[8];
    assign header[23:16] = start_prb[7:0];
    assign header[31:24] = {3'b000, count};

    // place the block behind the header or at byte 0
    always_comb begin
      if (blk_tag[row].prb == 4'd0) begin
        word_next = {blk_data[row], header};
      end else begin
        word_next = {32'h0000_0000, blk_data[row]};
      end
    end

    // hold the word and its tag from the take
    prec_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (take[row]),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_held <= word_next;
      tag_held <= blk_tag[row];
    end

    // ring address base + antenna * count + PRB, modulo the ring
    assign held_count = win_count[tag_held.slot];
    assign offset = {5'b00000, tag_held.antenna} * {4'b0000, held_count};

    prec_clock_gate u_address_gate (
      .clk     (clk),
      .enable  (address_step),
      .scan_en (scan_en),
      .gclk    (address_clk)
    );

    always_ff @(posedge address_clk) begin
      addr_held <= win_base[tag_held.slot] + offset + {5'b00000, tag_held.prb};
      last_held <= ({1'b0, tag_held.prb} == held_count - 5'd1);
    end

    assign word[row] = word_held;
    assign word_addr[row] = addr_held;
    assign word_last[row] = last_held;
  end

  // write the lowest pending row first
  always_comb begin
    write_row = '0;
    for (int row = ANTENNA_ROWS - 1; row >= 0; row--) begin
      if (pending[row]) begin
        write_row = ROW_BITS'(row);
      end
    end
  end

  assign ring_wr_valid = (|pending) && addressed && !stall;
  assign ring_wr_addr = word_addr[write_row];
  assign ring_wr_data = word[write_row];
  assign section_done = ring_wr_valid & word_last[write_row];

  always_comb begin
    written = '0;
    written[write_row] = ring_wr_valid;
  end

  assign pending_next = (pending & ~written) | take;

  // pending rows, address state and the busy flag
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      addressed <= 1'b0;
      busy <= 1'b0;
    end else begin
      pending <= pending_next;
      busy <= |pending_next;
      if (|take) begin
        addressed <= 1'b0;
      end else if (address_step) begin
        addressed <= 1'b1;
      end
    end
  end

  // The blocks of a pass must not arrive before the last block of the
  // previous pass is being written, because they would overwrite its word.
  property take_after_write;
    @(posedge clk) disable iff (reset)
      (|take) |-> ((pending & ~written) == '0);
  endproperty

  assert property (take_after_write);

endmodule
