// Line register of the decompressor and its 68-to-16 byte crossbar.
module lzc_byte_crossbar (
  input  logic         clk,
  input  logic [63:0]  slot_literal,
  input  logic [63:0]  slot_block,
  input  logic [255:0] slot_byte,
  input  logic [63:0]  byte_write,
  input  logic [31:0]  literal,
  output logic [511:0] line
);

  // Sixteen 68:1 selects
  logic [15:0][7:0] slot_value;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      slot_value[j] = '0;
      for (int i = 0; i < 64; i++) begin
        slot_value[j] = slot_value[j]
                      | {8{slot_block[4 * j + i / 16] & slot_byte[16 * j + i % 16]}} & line[8 * i +: 8];
      end
      for (int l = 0; l < 4; l++) begin
        slot_value[j] = slot_value[j] | {8{slot_literal[4 * j + l]}} & literal[8 * l +: 8];
      end
    end
  end

  // Slot j writes the line bytes congruent to j modulo 16
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (byte_write[i]) begin
        line[8 * i +: 8] <= slot_value[i % 16];
      end
    end
  end

endmodule
