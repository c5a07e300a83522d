// Source resolver of the decompressor.
// Slot j of the crossbar writes the line byte p of the window [pos, pos+16) with p mod 16 = j. A copy byte p reads
// base + ((p - anchor) mod offset), anchor being the copy's first byte in the window; where that byte is also
// written in this cycle, the slot points at the writing slot, and two rounds of pointer jumping follow every
// such chain (at most three tokens deep) to a line register byte or a literal of the group.
module lzc_source_resolver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        group_valid,
  input  logic        group_final,
  input  logic        group_error,
  input  logic        group_raw,
  input  logic [5:0]  group_pos,
  input  logic [3:0]  token_write,
  input  logic [3:0]  token_copy,
  input  logic [31:0] token_value,
  input  logic [15:0] token_start,
  input  logic [27:0] token_end,
  input  logic [27:0] token_base,
  output logic [15:0] slot_literal,
  output logic [95:0] slot_index,
  output logic [63:0] byte_write,
  output logic [31:0] literal,
  output logic        emit_valid,
  output logic        emit_final,
  output logic        emit_error,
  output logic        emit_raw
);

  function automatic logic [3:0] wrap(input logic [3:0] distance, input logic [5:0] offset);
    if (offset[5:4] != 2'b00 || offset[3:0] == 4'd0) begin
      wrap = distance;
    end else begin
      wrap = distance % offset[3:0];
    end
  endfunction

  // Window position of each slot
  logic [15:0][6:0] position;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (4'(j) >= group_pos[3:0]) begin
        position[j] = {1'b0, group_pos[5:4], 4'(j)};
      end else begin
        position[j] = {({1'b0, group_pos[5:4]} + 3'd1), 4'(j)};
      end
    end
  end

  // Copy anchors; the head token may have started in an earlier cycle, so it is anchored at pos
  logic [3:0][3:0] anchor;
  logic [3:0][6:0] base;
  logic [3:0][5:0] offset;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      offset[t] = token_value[8 * t +: 6];
      anchor[t] = token_start[4 * t +: 4];
      base[t] = token_base[7 * t +: 7];
    end
    anchor[0] = group_pos[3:0];
    base[0] = {1'b0, group_pos} - {1'b0, offset[0]};
  end

  // First source of every slot
  logic [15:0][3:0] below;
  logic [15:0][3:0] member;
  logic [15:0]      write;
  logic [15:0]      is_literal;
  logic [15:0]      is_pointer;
  logic [15:0][5:0] index;
  logic [3:0]       distance;
  logic [6:0]       source;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int t = 0; t < 4; t++) begin
        below[j][t] = position[j] < token_end[7 * t +: 7];
      end
      member[j][0] = token_write[0] & below[j][0];
      for (int t = 1; t < 4; t++) begin
        member[j][t] = token_write[t] & below[j][t] & ~below[j][t - 1];
      end
      write[j] = |member[j];

      is_literal[j] = 1'b0;
      is_pointer[j] = 1'b0;
      index[j] = '0;
      for (int t = 0; t < 4; t++) begin
        distance = 4'(j) - anchor[t];
        source = base[t] + {3'b000, wrap(distance, offset[t])};
        if (member[j][t]) begin
          if (!token_copy[t]) begin
            is_literal[j] = 1'b1;
            index[j] = 6'(t);
          end else if (t > 0 && source >= {1'b0, group_pos}) begin
            is_pointer[j] = 1'b1;
            index[j] = source[5:0];
          end else begin
            index[j] = source[5:0];
          end
        end
      end
    end
  end

  // Pointer jumping, two rounds
  logic [15:0]      middle_literal;
  logic [15:0]      middle_pointer;
  logic [15:0][5:0] middle_index;
  logic [15:0]      final_literal;
  logic [15:0][5:0] final_index;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (is_pointer[j]) begin
        middle_literal[j] = is_literal[index[j][3:0]];
        middle_pointer[j] = is_pointer[index[j][3:0]];
        middle_index[j] = index[index[j][3:0]];
      end else begin
        middle_literal[j] = is_literal[j];
        middle_pointer[j] = 1'b0;
        middle_index[j] = index[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (middle_pointer[j]) begin
        final_literal[j] = middle_literal[middle_index[j][3:0]];
        final_index[j] = middle_index[middle_index[j][3:0]];
      end else begin
        final_literal[j] = middle_literal[j];
        final_index[j] = middle_index[j];
      end
    end
  end

  // Line byte enables
  logic [63:0] byte_enable;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      byte_enable[i] = write[i % 16] & (position[i % 16][6:4] == 3'(i / 16));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      slot_literal[j] <= final_literal[j];
      slot_index[6 * j +: 6] <= final_index[j];
    end
    literal <= token_value;
    emit_final <= group_final;
    emit_error <= group_error;
    emit_raw <= group_raw;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      byte_write <= '0;
    end else begin
      emit_valid <= group_valid;
      byte_write <= group_valid ? byte_enable : 64'd0;
    end
  end

endmodule
