// Block floating point compressor

module prec_compressor
  import prec_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              stall,
  input  logic              scan_en,
  input  logic              s_valid,
  // the last-slot flag of the tag is not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_tag_t         s_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][15:0]  s_i,
  input  logic [1:0][15:0]  s_q,
  output logic              blk_valid,
  output logic [1:0][223:0] blk_data,
  output block_tag_t [1:0]  blk_tag,
  output logic              busy
);

  // Cycles from taking a pass's last sample to its two blocks. With the 6
  // cycles from the layer read to the sample, this is 19 of the 20 allowed.
  localparam int BLOCK_LATENCY = 13;

  localparam int WORDS = RES_PER_PRB;

  logic        take;
  logic        take_last;
  logic [6:0]  pass_base;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  logic [1:0][15:9] sample_change;
  logic [1:0][15:9] block_change;
  logic [1:0][15:9] change;
  logic [1:0][2:0]  next_exponent;

  logic            change_clk;
  logic            block_clk;
  logic [1:0][2:0] exponent;
  logic [1:0][6:0] round_up;
  logic [1:0][6:0] round_down;
  logic [1:0][6:0] next_round_up;
  logic [1:0][6:0] next_round_down;
  logic [6:0]      read_base;
  logic [1:0]      block_slot;
  logic [3:0]      block_prb;
  logic [1:0]      block_pass;

  logic        reading;
  logic [3:0]  read_word;
  logic        last_read;
  logic        read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_data;
  logic        data_valid;
  logic [3:0]  data_word;
  logic        data_last;

  logic            out_clk;
  logic [1:0][2:0] out_exponent;
  logic [1:0]      out_slot;
  logic [3:0]      out_prb;
  logic [1:0]      out_pass;

  logic [WORDS-1:0][3:0][8:0] mantissa;
  logic [3:0][8:0]            next_mantissa;

  assign take = s_valid & ~stall;
  assign take_last = take & (s_tag.re == 4'(RES_PER_PRB - 1));

  // Write both rows' samples of a resource element as one word
  assign pass_base = (s_tag.prb[0] ? 7'd48 : 7'd0) + {1'b0, s_tag.pass, 3'b000} + {2'b00, s_tag.pass, 2'b00};
  assign write_addr = pass_base + 7'(s_tag.re);
  assign write_data = {s_q[1], s_i[1], s_q[0], s_i[0]};

  prec_sram_2p_128x64 u_sram (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .hold         (stall),
    .write_enable (s_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}}),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // Track each antenna's exponent as its samples are written
  for (genvar row = 0; row < 2; row++) begin : g_track
    // collect the bits above the ninth that differ from the next lower bit
    assign sample_change[row] = (s_i[row][15:9] ^ s_i[row][14:8]) | (s_q[row][15:9] ^ s_q[row][14:8]);
    assign block_change[row] = (s_tag.re == 4'd0) ? sample_change[row] : (change[row] | sample_change[row]);

    // find the exponent from the highest such bit
    always_comb begin
      next_exponent[row] = 3'd0;
      for (int position = 9; position <= 15; position++) begin
        if (block_change[row][position]) begin
          next_exponent[row] = 3'(position - 8);
        end
      end
    end
  end

  // Round at half a step, one less for negative values so that ties go away
  // from zero. Both constants are kept with the exponent, which leaves the
  // readback a two-input add after the SRAM.
  for (genvar row = 0; row < 2; row++) begin : g_round
    assign next_round_up[row] = 7'd64 >> (3'd7 - next_exponent[row]);
    assign next_round_down[row] = next_round_up[row] - 7'(next_exponent[row] != 3'd0);
  end

  prec_clock_gate u_change_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (change_clk)
  );

  prec_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (take_last),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge change_clk) begin
    change <= block_change;
  end

  // Keep the pass's exponents, place and tag for the readback. These, the
  // change bits and the mantissas are data registers and need no reset.
  always_ff @(posedge block_clk) begin
    exponent <= next_exponent;
    round_up <= next_round_up;
    round_down <= next_round_down;
    read_base <= pass_base;
    block_slot <= s_tag.slot;
    block_prb <= s_tag.prb;
    block_pass <= s_tag.pass;
  end

  // Read the pass back one word a cycle. Word 0 is read at the edge that
  // writes the last sample, which saves the cycle that the latency needs.
  assign last_read = read_word == 4'(WORDS - 1);
  assign read_enable = take_last | reading;
  assign read_addr = take_last ? pass_base : read_base + 7'(read_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_word <= 4'd0;
      data_valid <= 1'b0;
      data_word <= 4'd0;
      blk_valid <= 1'b0;
      busy <= 1'b0;
    end else if (!stall) begin
      reading <= take_last | (reading & ~last_read);
      read_word <= take_last ? 4'd1 : (reading & ~last_read) ? read_word + 4'd1 : 4'd0;
      data_valid <= read_enable;
      data_word <= take_last ? 4'd0 : read_word;
      blk_valid <= data_last;
      busy <= take_last | reading | data_valid;
    end
  end

  assign data_last = data_valid & (data_word == 4'(WORDS - 1));

  // Scale, round and saturate the four values of a word, I and Q of row 0
  // with the first exponent and I and Q of row 1 with the second
  for (genvar value = 0; value < 4; value++) begin : g_value
    logic signed [15:0] sample;
    logic        [2:0]  shift;
    logic        [6:0]  round;
    logic signed [16:0] biased;
    logic        [9:0]  scaled;

    assign sample = read_data[16*value+:16];
    assign shift = exponent[value / 2];
    assign round = sample[15] ? round_down[value / 2] : round_up[value / 2];
    assign biased = {sample[15], sample} + 17'(round);
    assign scaled = 10'(biased >>> shift);

    // Only the top can overflow, because the exponent bounds the value
    assign next_mantissa[value] = (scaled[9:8] == 2'b01) ? 9'd255 : scaled[8:0];
  end

  // Shift each word's mantissas in at the top, so that the scaling logic
  // drives one register per bit rather than one in each of the 12 words
  logic shift_clk;

  prec_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (data_valid & ~stall),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    mantissa <= {next_mantissa, mantissa[WORDS-1:1]};
  end

  // Keep the exponents and tag of the blocks being delivered, since the next
  // pass's readback replaces the working ones first
  prec_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (data_last & ~stall),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_exponent <= exponent;
    out_slot <= block_slot;
    out_prb <= block_prb;
    out_pass <= block_pass;
  end

  // Assemble both blocks
  for (genvar row = 0; row < 2; row++) begin : g_block
    logic [215:0] stream;

    // pack the mantissas most significant bit first, RE 0 I at the top
    always_comb begin
      for (int index = 0; index < 2 * WORDS; index++) begin
        stream[215-9*index-:9] = mantissa[index/2][2*row+index%2];
      end
    end

    // lay the stream into bytes 1 to 27 after udCompParam
    assign blk_data[row][7:0] = {5'd0, out_exponent[row]};

    for (genvar byte_index = 1; byte_index < 28; byte_index++) begin : g_byte
      assign blk_data[row][8*byte_index+:8] = stream[223-8*byte_index-:8];
    end

    assign blk_tag[row].slot = out_slot;
    assign blk_tag[row].prb = out_prb;
    assign blk_tag[row].antenna = {out_pass, INDEX[0], row[0]};
  end

  // Check the block latency, one cycle inside the limit
  /* verilator lint_off TICKCOUNT */
  block_latency : assert property (@(posedge clk) disable iff (reset)
    $past(take_last, BLOCK_LATENCY) && !$past(stall, 1) && !$past(stall, 2) && !$past(stall, 3)
      && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6) && !$past(stall, 7)
      && !$past(stall, 8) && !$past(stall, 9) && !$past(stall, 10) && !$past(stall, 11)
      && !$past(stall, 12) |-> blk_valid);
  /* verilator lint_on TICKCOUNT */

endmodule
