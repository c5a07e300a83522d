// Stored stream of one line and the finder of its next four tokens.
module lzc_unpack_shifter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_low,
  input  logic         load_high,
  input  logic         advance,
  input  logic         high_now,
  input  logic [255:0] data_in,
  input  logic [5:0]   size,
  output logic [383:0] stream,
  output logic [3:0]   token_copy,
  output logic [47:0]  token_field,
  output logic [3:0]   token_avail
);

  logic [8:0]   bits_left;
  logic [51:0]  window;
  logic [383:0] source;
  logic [1:0]   copies_1;
  logic [2:0]   copies_2;
  logic [3:0]   copies_3;
  logic [4:0]   copies_4;
  logic [383:0] shifted;
  logic [8:0]   bits_next;

  assign window = stream[51:0];

  // A token starts at 9k + 4c, where c copies precede it among the four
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
      token_avail[0] = token_avail[0] | copies_1[c] & (bits_left >= 9'(9 + 4 * c));
    end
    for (int c = 0; c < 3; c++) begin
      token_avail[1] = token_avail[1] | copies_2[c] & (bits_left >= 9'(18 + 4 * c));
    end
    for (int c = 0; c < 4; c++) begin
      token_avail[2] = token_avail[2] | copies_3[c] & (bits_left >= 9'(27 + 4 * c));
    end
    for (int c = 0; c < 5; c++) begin
      token_avail[3] = token_avail[3] | copies_4[c] & (bits_left >= 9'(36 + 4 * c));
    end
  end

  // Shift by 36 to 52 bits
  // The second word may arrive in the cycle of the first shift, so it enters from data_in.
  assign source = {high_now ? data_in[127:0] : stream[383:256], stream[255:0]};

  always_comb begin
    shifted = '0;
    bits_next = '0;
    for (int c = 0; c < 5; c++) begin
      if (copies_4[c]) begin
        shifted = shifted | (source >> (36 + 4 * c));
        bits_next = bits_next | (bits_left - 9'(36 + 4 * c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stream <= shifted;
    end else begin
      if (load_low) begin
        stream[255:0] <= data_in;
      end
      if (load_high) begin
        stream[383:256] <= data_in[127:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_left <= '0;
    end else if (load_low) begin
      bits_left <= {size, 3'b000};
    end else if (advance) begin
      bits_left <= bits_next;
    end
  end

endmodule
