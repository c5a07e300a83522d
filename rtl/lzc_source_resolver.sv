// Source resolver of the decompressor, two pipeline stages in front of the crossbar.
// Slot j of the crossbar writes the line byte p of the window [pos, pos+16) with p mod 16 = j. A copy byte p reads
// base + ((p - anchor) mod offset), where anchor is the copy's first byte in the window and base = anchor - offset.
// The first stage finds that source for every slot; where it is written in the same cycle, the slot points at the
// writing slot instead. The group former lets only one token of a group read the window, and only from tokens
// that read the line register or are literals, so the second stage resolves every pointer in one step. While
// hold is 1 both stages keep their group.
module lzc_source_resolver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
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
  output logic [63:0] slot_literal,
  output logic [63:0] slot_block,
  output logic [255:0] slot_byte,
  output logic [63:0] byte_write,
  output logic [31:0] literal,
  output logic        emit_valid,
  output logic        emit_final,
  output logic        emit_error,
  output logic        emit_raw
);

  // Distance from the anchor modulo the offset, for distances 0 to 15
  function automatic logic [63:0] period(input logic [5:0] offset);
    for (int k = 0; k < 16; k++) begin
      if (offset[5:4] != 2'b00 || offset[3:0] == 4'd0) begin
        period[4 * k +: 4] = 4'(k);
      end else begin
        period[4 * k +: 4] = 4'(k % offset[3:0]);
      end
    end
  endfunction

  // Per token: anchor, base and the period pattern turned to the anchor slot
  logic [3:0][5:0]  offset;
  logic [3:0][3:0]  anchor;
  logic [3:0][6:0]  base;
  logic [3:0][7:0]  reach;
  logic [3:0]       reach_all;
  logic [3:0]       reach_none;
  logic [3:0][63:0] phase;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      offset[t] = token_value[8 * t +: 6];
      anchor[t] = token_start[4 * t +: 4];
      base[t] = token_base[7 * t +: 7];
    end
    // The head token may have started in an earlier cycle, so it is anchored at pos
    anchor[0] = group_pos[3:0];
    base[0] = {1'b0, group_pos} - {1'b0, offset[0]};
    for (int t = 0; t < 4; t++) begin
      reach[t] = {2'b00, group_pos} - {1'b0, base[t]};
      reach_all[t] = reach[t][7] | (reach[t] == 8'd0);
      reach_none[t] = ~reach[t][7] & (reach[t][6:4] != 3'd0);
    end
  end

  // Rotate the pattern left by the anchor, one entry of four bits per slot
  logic [3:0][63:0] turn_0;
  logic [3:0][63:0] turn_1;
  logic [3:0][63:0] turn_2;
  logic [3:0][63:0] turn_3;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      turn_0[t] = period(offset[t]);
      turn_1[t] = anchor[t][0] ? {turn_0[t][59:0], turn_0[t][63:60]} : turn_0[t];
      turn_2[t] = anchor[t][1] ? {turn_1[t][55:0], turn_1[t][63:56]} : turn_1[t];
      turn_3[t] = anchor[t][2] ? {turn_2[t][47:0], turn_2[t][63:48]} : turn_2[t];
      phase[t] = anchor[t][3] ? {turn_3[t][31:0], turn_3[t][63:32]} : turn_3[t];
    end
  end

  // Slot positions and token membership
  // Slots below pos[3:0] lie in the next block of 16 bytes. A slot is below the end of token t when its block is
  // before the end's block, or the same block and the slot is below the end's low bits.
  logic [15:0]      wrapped;
  logic [15:0][1:0] block;
  logic [3:0]       end_after;
  logic [3:0]       end_after_next;
  logic [3:0]       end_here;
  logic [3:0]       end_here_next;
  logic [3:0][15:0] end_above;
  logic [15:0][3:0] below;
  logic [15:0][3:0] member;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      end_after[t] = token_end[7 * t + 4 +: 3] > {1'b0, group_pos[5:4]};
      end_after_next[t] = token_end[7 * t + 4 +: 3] > {1'b0, group_pos[5:4]} + 3'd1;
      end_here[t] = token_end[7 * t + 4 +: 3] == {1'b0, group_pos[5:4]};
      end_here_next[t] = token_end[7 * t + 4 +: 3] == {1'b0, group_pos[5:4]} + 3'd1;
      for (int j = 0; j < 16; j++) begin
        end_above[t][j] = 4'(j) < token_end[7 * t +: 4];
      end
    end
    for (int j = 0; j < 16; j++) begin
      wrapped[j] = 4'(j) < group_pos[3:0];
      block[j] = group_pos[5:4] + {1'b0, wrapped[j]};
      for (int t = 0; t < 4; t++) begin
        if (wrapped[j]) begin
          below[j][t] = end_after_next[t] | end_here_next[t] & end_above[t][j];
        end else begin
          below[j][t] = end_after[t] | end_here[t] & end_above[t][j];
        end
      end
      member[j][0] = token_write[0] & below[j][0];
      for (int t = 1; t < 4; t++) begin
        member[j][t] = token_write[t] & below[j][t] & ~below[j][t - 1];
      end
    end
  end

  // First source of every slot
  logic [15:0]      first_write;
  logic [15:0]      first_literal;
  logic [15:0]      first_pointer;
  logic [15:0][5:0] first_base;
  logic [15:0][3:0] first_distance;
  logic [15:0][1:0] first_block;

  logic [15:0][3:0] distance;
  logic [15:0][6:0] slot_base;
  logic [15:0]      reads_window;
  logic [15:0][1:0] token;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      distance[j] = '0;
      slot_base[j] = '0;
      reads_window[j] = 1'b0;
      first_literal[j] = 1'b0;
      token[j] = '0;
      for (int t = 0; t < 4; t++) begin
        if (member[j][t]) begin
          distance[j] = distance[j] | phase[t][4 * j +: 4];
          slot_base[j] = slot_base[j] | base[t];
          first_literal[j] = first_literal[j] | ~token_copy[t];
          token[j] = token[j] | 2'(t);
          // The head token never reads this window
          if (t > 0) begin
            reads_window[j] = reads_window[j]
                            | ~reach_none[t] & (reach_all[t] | {4'd0, phase[t][4 * j +: 4]} >= reach[t]);
          end
        end
      end
      first_write[j] = |member[j];
      first_pointer[j] = ~first_literal[j] & reads_window[j];
      // The sum is left to the second stage; a literal slot carries its token
      first_base[j] = first_literal[j] ? {4'd0, token[j]} : slot_base[j][5:0];
      first_distance[j] = first_literal[j] ? 4'd0 : distance[j];
      first_block[j] = block[j];
    end
  end

  // Register between the two stages
  logic [15:0]      middle_write;
  logic [15:0]      middle_literal;
  logic [15:0]      middle_pointer;
  logic [15:0][5:0] middle_base;
  logic [15:0][3:0] middle_distance;
  logic [15:0][5:0] middle_index;
  logic [15:0][1:0] middle_block;
  logic [31:0]      middle_value;
  logic             middle_valid;
  logic             middle_final;
  logic             middle_error;
  logic             middle_raw;

  lzc_gated_register #(
    .WIDTH (259)
  ) u_middle (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (!hold),
    .d       ({first_literal, first_pointer, first_base, first_distance, first_block, token_value, group_final,
               group_error, group_raw}),
    .q       ({middle_literal, middle_pointer, middle_base, middle_distance, middle_block, middle_value,
               middle_final, middle_error, middle_raw})
  );

  // The write enables clear in the second cycle of reset, since the valid before them clears in the first.
  lzc_gated_register #(
    .WIDTH (16)
  ) u_middle_write (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (!hold || !rst_n),
    .d       (group_valid && rst_n ? first_write : 16'd0),
    .q       (middle_write)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else if (!hold) begin
      middle_valid <= group_valid;
    end
  end

  // One step along the pointers
  logic [15:0]      final_literal;
  logic [15:0][5:0] final_index;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      middle_index[j] = middle_base[j] + {2'b00, middle_distance[j]};
    end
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
      byte_enable[i] = middle_write[i % 16] & (middle_block[i % 16] == 2'(i / 16));
    end
  end

  // One-hot selects for the crossbar: literal, or block of 16 bytes and byte within it
  logic [63:0]  select_literal;
  logic [63:0]  select_block;
  logic [255:0] select_byte;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int l = 0; l < 4; l++) begin
        select_literal[4 * j + l] = final_literal[j] & (final_index[j][1:0] == 2'(l));
        select_block[4 * j + l] = ~final_literal[j] & (final_index[j][5:4] == 2'(l));
      end
      for (int c = 0; c < 16; c++) begin
        select_byte[16 * j + c] = final_index[j][3:0] == 4'(c);
      end
    end
  end

  lzc_gated_register #(
    .WIDTH (419)
  ) u_emit (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (!hold),
    .d       ({select_literal, select_block, select_byte, middle_value, middle_final, middle_error, middle_raw}),
    .q       ({slot_literal, slot_block, slot_byte, literal, emit_final, emit_error, emit_raw})
  );

  lzc_gated_register #(
    .WIDTH (64)
  ) u_byte_write (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (!hold || !rst_n),
    .d       (middle_valid && rst_n ? byte_enable : 64'd0),
    .q       (byte_write)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else if (!hold) begin
      emit_valid <= middle_valid;
    end
  end

endmodule
