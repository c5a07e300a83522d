// Token packer of the lane.
// Each window's tokens are joined into one chunk of up to 49 bits, which is shifted to the line's fill
// position and ORed into a 384-bit buffer of twelve 32-bit words. At the line's end the packer writes the
// stream in one or two words, or the raw line in two words when the stream is too long or the line is raw.
module lzc_packer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         token_valid,
  input  logic         token_first,
  input  logic         token_last,
  input  logic [3:0]   token_literal,       // with token_copy: the literal goes ahead of the copy
  input  logic [3:0]   token_copy,
  input  logic [31:0]  token_bytes,
  input  logic [5:0]   token_offset,
  input  logic [5:0]   token_length,        // copy length minus four

  input  logic [511:0] line_data,
  input  logic [15:0]  line_tag,
  input  logic         line_raw,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic [6:0]   out_size,
  output logic [15:0]  out_tag
);

  localparam int STREAM_BITS = 384;
  localparam int WORDS = STREAM_BITS / 32;

  // token fields
  // Our compressor never sets a literal and a copy in one slot. A compressor with lazy matching does, for the
  // literal it emits ahead of a deferred copy, and we take that pair here already so the change for lazy
  // matching stays inside the compressor. A window holds at most one copy, so a chunk is at most 49 bits.
  logic [3:0][21:0] slot_value;
  logic [3:0][4:0]  slot_width;
  logic [4:0][5:0]  slot_position;
  logic [3:0][48:0] slot_placed;
  logic [48:0]      chunk;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    always_comb begin
      if (token_copy[k] & token_literal[k]) begin
        slot_value[k] = {token_length, token_offset, 1'b1, token_bytes[8*k +: 8], 1'b0};
        slot_width[k] = 5'd22;
      end else if (token_copy[k]) begin
        slot_value[k] = {9'd0, token_length, token_offset, 1'b1};
        slot_width[k] = 5'd13;
      end else if (token_literal[k]) begin
        slot_value[k] = {13'd0, token_bytes[8*k +: 8], 1'b0};
        slot_width[k] = 5'd9;
      end else begin
        slot_value[k] = 22'd0;
        slot_width[k] = 5'd0;
      end
    end

    assign slot_position[k+1] = slot_position[k] + {1'd0, slot_width[k]};
    assign slot_placed[k] = {27'd0, slot_value[k]} << slot_position[k];
  end

  assign slot_position[0] = 6'd0;
  assign chunk = slot_placed[0] | slot_placed[1] | slot_placed[2] | slot_placed[3];

  // chunk registers
  logic        chunk_valid;
  logic        chunk_first;
  logic        chunk_last;
  logic [48:0] chunk_held;
  logic [5:0]  chunk_bits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= token_valid;
  end

  always_ff @(posedge clk) begin
    chunk_first <= token_first;
    chunk_last <= token_last;
    chunk_held <= chunk;
    chunk_bits <= slot_position[4];
  end

  // fill position
  // A line of 64 literals takes 576 bits, so the count runs past the buffer and the write beyond it is dropped.
  logic [9:0]  fill;
  logic [9:0]  fill_base;
  logic [9:0]  fill_next;
  logic [9:0]  line_bits;
  logic [79:0] chunk_shifted;

  assign fill_base = chunk_first ? 10'd0 : fill;
  assign fill_next = fill_base + {4'd0, chunk_bits};
  assign chunk_shifted = {31'd0, chunk_held} << fill_base[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= 10'd0;
    else if (chunk_valid)
      fill <= fill_next;
  end

  always_ff @(posedge clk) begin
    if (chunk_valid & chunk_last)
      line_bits <= fill_next;
  end

  // shifted chunk registers
  logic        write_valid;
  logic        write_first;
  logic        write_last;
  logic [4:0]  write_word;
  logic [79:0] write_bits;
  logic        clear_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      clear_upper <= 1'b0;
    end else begin
      write_valid <= chunk_valid;
      clear_upper <= write_valid & write_first;
    end
  end

  always_ff @(posedge clk) begin
    write_first <= chunk_first;
    write_last <= chunk_last;
    write_word <= fill_base[9:5];
    write_bits <= chunk_shifted;
  end

  // stream buffer
  // A line's first chunk clears words 0 to 7 and the next cycle clears words 8 to 11, because the previous
  // line's second word is read out of them in that cycle. The new line reaches word 8 only six chunks later.
  logic [WORDS-1:0][31:0] buffer;
  logic [WORDS-1:0][31:0] buffer_put;
  logic [WORDS-1:0]       buffer_clear;

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic [31:0] low;
    logic [31:0] middle;
    logic [31:0] high;

    assign low = (write_word == 5'(i)) ? write_bits[31:0] : 32'd0;
    if (i >= 1) begin : g_middle
      assign middle = (write_word == 5'(i - 1)) ? write_bits[63:32] : 32'd0;
    end else begin : g_no_middle
      assign middle = 32'd0;
    end
    if (i >= 2) begin : g_high
      assign high = (write_word == 5'(i - 2)) ? {16'd0, write_bits[79:64]} : 32'd0;
    end else begin : g_no_high
      assign high = 32'd0;
    end

    assign buffer_put[i] = write_valid ? (low | middle | high) : 32'd0;
    if (i < 8) begin : g_lower
      assign buffer_clear[i] = write_valid & write_first;
    end else begin : g_upper
      assign buffer_clear[i] = clear_upper;
    end

    always_ff @(posedge clk) begin
      if (buffer_clear[i])
        buffer[i] <= buffer_put[i];
      else
        buffer[i] <= buffer[i] | buffer_put[i];
    end
  end

  // line result
  // The compressor holds line_data, line_tag and line_raw for 11 cycles after a line's last window, and we
  // read them at most four cycles after it.
  logic       store_raw;
  logic [6:0] stream_size;
  logic       beat0;
  logic       beat1;
  logic       two_beats;
  logic       raw_select;
  logic [6:0] size_held;
  logic [15:0] tag_held;

  assign store_raw = line_raw | (line_bits > 10'(STREAM_BITS));
  assign stream_size = 7'((line_bits + 10'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0 <= 1'b0;
      beat1 <= 1'b0;
    end else begin
      beat0 <= write_valid & write_last;
      beat1 <= beat0 & two_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid & write_last) begin
      raw_select <= store_raw;
      two_beats <= store_raw | (stream_size > 7'd32);
      size_held <= store_raw ? 7'd64 : stream_size;
      tag_held <= line_tag;
    end
  end

  // output words
  assign out_valid = beat0 | beat1;
  assign out_last = beat1 | (beat0 & ~two_beats);
  assign out_size = size_held;
  assign out_tag = tag_held;

  always_comb begin
    if (raw_select)
      out_data = beat1 ? line_data[511:256] : line_data[255:0];
    else
      out_data = beat1 ? {128'd0, buffer[11:8]} : buffer[7:0];
  end

endmodule
