// Stored stream of one line and the finder of its next four tokens.
// The stream stays in place; a log shifter cuts a 52-bit window at the bit pointer, which is the longest span
// of four tokens. While no line is being fetched the window looks at the input word, so the first four tokens of
// a line are found as its first word arrives, which saves a cycle.
module lzc_unpack_shifter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_low,
  input  logic         load_high,
  input  logic         advance,
  input  logic         fresh,
  input  logic [255:0] data_in,
  input  logic [5:0]   size,
  output logic [383:0] stream,
  output logic         need_high,
  output logic         short_left,
  output logic [3:0]   token_copy,
  output logic [47:0]  token_field,
  output logic [3:0]   token_avail
);

  logic [8:0] pointer;
  logic [8:0] bits_left;

  always_ff @(posedge clk) begin
    if (load_low) begin
      stream[255:0] <= data_in;
    end
    if (load_high) begin
      stream[383:256] <= data_in[127:0];
    end
  end

  // Window at the pointer
  logic [306:0] part_8;
  logic [178:0] part_7;
  logic [114:0] part_6;
  logic [82:0]  part_5;
  logic [66:0]  part_4;
  logic [58:0]  part_3;
  logic [54:0]  part_2;
  logic [52:0]  part_1;
  logic [51:0]  window;

  always_comb begin
    part_8 = pointer[8] ? {179'd0, stream[383:256]} : stream[306:0];
    part_7 = pointer[7] ? part_8[306:128] : part_8[178:0];
    part_6 = pointer[6] ? part_7[178:64] : part_7[114:0];
    part_5 = pointer[5] ? part_6[114:32] : part_6[82:0];
    part_4 = pointer[4] ? part_5[82:16] : part_5[66:0];
    part_3 = pointer[3] ? part_4[66:8] : part_4[58:0];
    part_2 = pointer[2] ? part_3[58:4] : part_3[54:0];
    part_1 = pointer[1] ? part_2[54:2] : part_2[52:0];
    window = fresh ? data_in[51:0] : pointer[0] ? part_1[52:1] : part_1[51:0];
  end

  // Bits left before the window
  logic [8:0] bits_now;

  assign bits_now = fresh ? {size, 3'b000} : bits_left;

  // Token starts: token k starts at 9k + 4c, where c copies precede it
  logic [1:0] copies_1;
  logic [2:0] copies_2;
  logic [3:0] copies_3;
  logic [4:0] copies_4;

  always_comb begin
    copies_1 = {window[0], ~window[0]};
    token_copy[0] = window[0];
    token_copy[1] = copies_1[1] ? window[13] : window[9];
    copies_2 = {copies_1[1] & token_copy[1],
                copies_1[1] & ~token_copy[1] | copies_1[0] & token_copy[1],
                copies_1[0] & ~token_copy[1]};
    token_copy[2] = copies_2[0] & window[18] | copies_2[1] & window[22] | copies_2[2] & window[26];
    copies_3 = {copies_2[2] & token_copy[2],
                copies_2[2] & ~token_copy[2] | copies_2[1] & token_copy[2],
                copies_2[1] & ~token_copy[2] | copies_2[0] & token_copy[2],
                copies_2[0] & ~token_copy[2]};
    token_copy[3] = copies_3[0] & window[27] | copies_3[1] & window[31]
                  | copies_3[2] & window[35] | copies_3[3] & window[39];
    copies_4 = {copies_3[3] & token_copy[3],
                copies_3[3] & ~token_copy[3] | copies_3[2] & token_copy[3],
                copies_3[2] & ~token_copy[3] | copies_3[1] & token_copy[3],
                copies_3[1] & ~token_copy[3] | copies_3[0] & token_copy[3],
                copies_3[0] & ~token_copy[3]};
  end

  // Fields after the type bit
  always_comb begin
    token_field[11:0] = window[12:1];
    token_field[23:12] = '0;
    token_field[35:24] = '0;
    token_field[47:36] = '0;
    for (int c = 0; c < 2; c++) begin
      if (copies_1[c]) begin
        token_field[23:12] = token_field[23:12] | window[10 + 4 * c +: 12];
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (copies_2[c]) begin
        token_field[35:24] = token_field[35:24] | window[19 + 4 * c +: 12];
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (copies_3[c]) begin
        token_field[47:36] = token_field[47:36] | window[28 + 4 * c +: 12];
      end
    end
  end

  // Token k ends at 9(k+1) + 4c
  always_comb begin
    token_avail = '0;
    for (int c = 0; c < 2; c++) begin
      token_avail[0] = token_avail[0] | copies_1[c] & (bits_now >= 9'(9 + 4 * c));
    end
    for (int c = 0; c < 3; c++) begin
      token_avail[1] = token_avail[1] | copies_2[c] & (bits_now >= 9'(18 + 4 * c));
    end
    for (int c = 0; c < 4; c++) begin
      token_avail[2] = token_avail[2] | copies_3[c] & (bits_now >= 9'(27 + 4 * c));
    end
    for (int c = 0; c < 5; c++) begin
      token_avail[3] = token_avail[3] | copies_4[c] & (bits_now >= 9'(36 + 4 * c));
    end
  end

  // Pointer moves by 36 to 52 bits
  logic [8:0] pointer_next;
  logic [8:0] bits_next;

  always_comb begin
    pointer_next = '0;
    bits_next = '0;
    for (int c = 0; c < 5; c++) begin
      if (copies_4[c]) begin
        pointer_next = pointer_next | ((fresh ? 9'd0 : pointer) + 9'(36 + 4 * c));
        bits_next = bits_next | (bits_now - 9'(36 + 4 * c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      bits_left <= '0;
    end else if (advance) begin
      pointer <= pointer_next;
      bits_left <= bits_next;
    end else if (load_low) begin
      pointer <= '0;
      bits_left <= {size, 3'b000};
    end
  end

  // The window reaches into the second word
  assign need_high = pointer > 9'd204;

  // Too few bits for four tokens
  assign short_left = bits_left < 9'd36;

endmodule
