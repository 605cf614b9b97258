// Block floating point compressor

module prec_compressor
  import prec_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         s_valid,
  input  slot_tag_t    s_tag,
  input  logic [15:0]  s_i,
  input  logic [15:0]  s_q,
  output logic         blk_valid,
  output logic [223:0] blk_data,
  output block_tag_t   blk_tag,
  output logic         busy
);

  // Cycles from taking the last sample of a block to the block. With the 6
  // cycles from the layer read to the sample, this is 14 of the 20 allowed.
  localparam int BLOCK_LATENCY = 8;

  localparam int WORDS_PER_BLOCK = RES_PER_PRB / 2;

  logic        take;
  logic        take_last;
  logic [6:0]  block_base;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic [15:9] sample_change;
  logic [15:9] block_change;
  logic [15:9] change;
  logic [2:0]  next_exponent;

  logic        change_clk;
  logic        block_clk;
  logic [2:0]  exponent;
  logic [6:0]  read_base;
  logic [1:0]  block_slot;
  logic [3:0]  block_prb;
  logic [2:0]  block_pair;

  logic        reading;
  logic [2:0]  read_word;
  logic        last_read;
  logic [6:0]  read_addr;
  logic [63:0] read_data;
  logic        data_valid;
  logic [2:0]  data_word;

  logic [WORDS_PER_BLOCK-1:0][3:0][8:0] mantissa;
  logic [3:0][8:0]                      next_mantissa;
  logic [215:0]                         stream;

  assign take = s_valid & ~stall;
  assign take_last = take & (s_tag.re == 4'(RES_PER_PRB - 1));

  // Place the sample in its block, I and Q in one half word
  assign block_base = (s_tag.prb[0] ? 7'd48 : 7'd0) + 7'(s_tag.pair) * 7'd6;
  assign write_addr = block_base + 7'(s_tag.re[3:1]);
  assign write_data = {s_q, s_i, s_q, s_i};
  assign write_mask = s_tag.re[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  prec_sram_2p_128x64 u_sram (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .hold         (stall),
    .write_enable (s_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_enable  (reading),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // Collect the bits above the ninth that differ from the next lower bit
  assign sample_change = (s_i[15:9] ^ s_i[14:8]) | (s_q[15:9] ^ s_q[14:8]);
  assign block_change = (s_tag.re == 4'd0) ? sample_change : (change | sample_change);

  // Find the exponent from the highest such bit
  always_comb begin
    next_exponent = 3'd0;
    for (int position = 9; position <= 15; position++) begin
      if (block_change[position]) begin
        next_exponent = 3'(position - 8);
      end
    end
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

  // Keep the finished block's exponent, place and tag. One set is enough,
  // because the next block ends at least 12 samples later, after this one
  // has left. These, the change bits and the mantissas are data registers
  // and need no reset.
  always_ff @(posedge block_clk) begin
    exponent <= next_exponent;
    read_base <= block_base;
    block_slot <= s_tag.slot;
    block_prb <= s_tag.prb;
    block_pair <= s_tag.pair;
  end

  // Read the block back, one word a cycle, from the edge after its last write
  assign last_read = read_word == 3'(WORDS_PER_BLOCK - 1);
  assign read_addr = read_base + 7'(read_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_word <= 3'd0;
      data_valid <= 1'b0;
      data_word <= 3'd0;
      blk_valid <= 1'b0;
      busy <= 1'b0;
    end else if (!stall) begin
      reading <= take_last | (reading & ~last_read);
      read_word <= (reading & ~last_read) ? read_word + 3'd1 : 3'd0;
      data_valid <= reading;
      data_word <= read_word;
      blk_valid <= data_valid & (data_word == 3'(WORDS_PER_BLOCK - 1));
      busy <= take_last | reading | data_valid;
    end
  end

  // Scale, round and saturate the four values of a word
  for (genvar value = 0; value < 4; value++) begin : g_value
    logic signed [15:0] sample;
    logic        [6:0]  half;
    logic signed [16:0] biased;
    logic        [9:0]  scaled;

    assign sample = read_data[16*value+:16];
    assign half = 7'd64 >> (3'd7 - exponent);
    assign biased = {sample[15], sample} + 17'(half) - 17'(sample[15] & (exponent != 3'd0));
    assign scaled = 10'(biased >>> exponent);

    // Only the top can overflow, because the exponent bounds the value
    assign next_mantissa[value] = (scaled[9:8] == 2'b01) ? 9'd255 : scaled[8:0];
  end

  // Load each word's mantissas under a gate of their own
  for (genvar word = 0; word < WORDS_PER_BLOCK; word++) begin : g_word
    logic            word_enable;
    logic            word_clk;
    logic [3:0][8:0] word_mantissa;

    assign word_enable = data_valid & ~stall & (data_word == 3'(word));

    prec_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (word_enable),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_mantissa <= next_mantissa;
    end

    assign mantissa[word] = word_mantissa;
  end

  // Pack the mantissas most significant bit first, RE 0 I at the top
  always_comb begin
    for (int index = 0; index < 4 * WORDS_PER_BLOCK; index++) begin
      stream[215-9*index-:9] = mantissa[index/4][index%4];
    end
  end

  // Lay the stream into bytes 1 to 27 after udCompParam
  assign blk_data[7:0] = {5'd0, exponent};

  for (genvar byte_index = 1; byte_index < 28; byte_index++) begin : g_byte
    assign blk_data[8*byte_index+:8] = stream[223-8*byte_index-:8];
  end

  assign blk_tag.slot = block_slot;
  assign blk_tag.prb = block_prb;
  assign blk_tag.antenna = {block_pair, ROW[0]};

  // Check the block latency, which leaves 6 cycles of the limit unused
  block_latency : assert property (@(posedge clk) disable iff (reset)
    $past(take_last, BLOCK_LATENCY) && !$past(stall, 1) && !$past(stall, 2) && !$past(stall, 3)
      && !$past(stall, 4) && !$past(stall, 5) && !$past(stall, 6) && !$past(stall, 7) |-> blk_valid);

endmodule
