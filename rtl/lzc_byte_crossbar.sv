// Line register of the decompressor and its 68-to-16 byte crossbar.
module lzc_byte_crossbar (
  input  logic        clk,
  input  logic [15:0] slot_literal,
  input  logic [95:0] slot_index,
  input  logic [63:0] byte_write,
  input  logic [31:0] literal,
  output logic [511:0] line
);

  // One-hot selects
  logic [15:0][63:0] select_byte;
  logic [15:0][3:0]  select_literal;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 64; i++) begin
        select_byte[j][i] = ~slot_literal[j] & (slot_index[6 * j +: 6] == 6'(i));
      end
      for (int l = 0; l < 4; l++) begin
        select_literal[j][l] = slot_literal[j] & (slot_index[6 * j +: 2] == 2'(l));
      end
    end
  end

  // Sixteen 68:1 selects
  logic [15:0][7:0] slot_byte;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      slot_byte[j] = '0;
      for (int i = 0; i < 64; i++) begin
        slot_byte[j] = slot_byte[j] | ({8{select_byte[j][i]}} & line[8 * i +: 8]);
      end
      for (int l = 0; l < 4; l++) begin
        slot_byte[j] = slot_byte[j] | ({8{select_literal[j][l]}} & literal[8 * l +: 8]);
      end
    end
  end

  // Slot j writes the line bytes congruent to j modulo 16
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (byte_write[i]) begin
        line[8 * i +: 8] <= slot_byte[i % 16];
      end
    end
  end

endmodule
