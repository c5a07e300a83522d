// Token positions, the token queue and the group former of the decompressor.
// A fetched quad gets the absolute start and end byte of each token and its checks, and enters an eight-entry
// ring. Each cycle the group former takes up to four tokens from the head, ending the group at the first token
// that runs past the 16-byte window, and moves the window to the end of the group. Entries never move, so the
// group decision only turns the one-hot head pointer. While hold is 1 the group former keeps its state, so the
// group it offers is offered again, and only quads enter.
module lzc_token_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        quad_load,
  input  logic        quad_first,
  input  logic        quad_special,
  input  logic        quad_raw,
  input  logic        quad_error,
  input  logic [3:0]  quad_copy,
  input  logic [47:0] quad_field,
  input  logic [3:0]  quad_avail,
  output logic        quad_room,
  output logic        group_valid,
  output logic        group_final,
  output logic        group_error,
  output logic        group_raw,
  output logic [5:0]  group_pos,
  output logic [3:0]  token_write,
  output logic [3:0]  token_copy,
  output logic [31:0] token_value,
  output logic [15:0] token_start,
  output logic [27:0] token_end,
  output logic [27:0] token_base
);

  typedef struct packed {
    logic       copy;
    logic [7:0] value;
    logic [6:0] end_position;
    logic [6:0] source_base;
    logic       short_offset;
    logic       ends_line;
    logic       malformed;
    logic       line_first;
    logic       special;
    logic       raw;
  } token_t;

  // Fetched quad register
  logic        fetched_valid;
  logic        fetched_first;
  logic        fetched_special;
  logic        fetched_raw;
  logic        fetched_error;
  logic [3:0]  fetched_copy;
  logic [47:0] fetched_field;
  logic [3:0]  fetched_avail;

  // The fields follow the inputs whenever the register is free; quad_load only sets the valid bit, which keeps
  // the line checks of the first word off the enable of these bits.
  always_ff @(posedge clk) begin
    if (quad_room) begin
      fetched_first <= quad_first;
      fetched_special <= quad_special;
      fetched_raw <= quad_raw;
      fetched_error <= quad_error;
      fetched_copy <= quad_copy;
      fetched_field <= quad_field;
      fetched_avail <= quad_avail;
    end
  end

  // Ring state
  token_t [7:0] entry;
  logic [3:0][7:0] head;
  logic [2:0]   tail;
  logic [3:0]   count;
  logic [6:0]   consumed;
  logic         line_done;
  logic [5:0]   pos;
  logic [6:0]   pos_limit;
  logic         between;
  logic         last_final;

  logic         room;
  logic         taken;
  logic         insert;
  logic [2:0]   insert_count;

  assign taken = fetched_valid & room;
  assign insert = taken & (fetched_first | ~line_done);
  assign insert_count = fetched_special ? 3'd1 : 3'd4;
  assign quad_room = ~fetched_valid | room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= quad_load | fetched_valid & ~taken;
    end
  end

  // Byte positions and checks of the quad
  logic [6:0]       base_count;
  logic [3:0][6:0]  length;
  logic [3:0][5:0]  offset;
  logic [3:0][8:0]  start;
  logic [3:0][8:0]  finish;
  logic [3:0]       live;
  logic [3:0]       malformed;
  logic [3:0]       ends_line;
  token_t [3:0]     incoming;

  assign base_count = fetched_first ? 7'd0 : consumed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset[k] = fetched_field[12 * k +: 6];
      length[k] = fetched_copy[k] ? {1'b0, fetched_field[12 * k + 6 +: 6]} + 7'd4 : 7'd1;
    end
    start[0] = {2'b00, base_count};
    start[1] = {2'b00, base_count} + {2'b00, length[0]};
    start[2] = {2'b00, base_count} + {2'b00, length[0]} + {2'b00, length[1]};
    start[3] = {2'b00, base_count} + {2'b00, length[0]} + {2'b00, length[1]} + {2'b00, length[2]};
    for (int k = 0; k < 4; k++) begin
      finish[k] = start[k] + {2'b00, length[k]};
      live[k] = start[k] < 9'd64;
      malformed[k] = live[k] & (~fetched_avail[k]
                   | fetched_copy[k] & ((offset[k] == 6'd0) | (start[k] < {3'b000, offset[k]}) | (finish[k] > 9'd64)));
      ends_line[k] = live[k] & ((finish[k] >= 9'd64) | malformed[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      incoming[k].copy = fetched_copy[k];
      incoming[k].value = fetched_field[12 * k +: 8];
      incoming[k].end_position = (finish[k] >= 9'd64) ? 7'd64 : finish[k][6:0];
      incoming[k].source_base = start[k][6:0] - {1'b0, offset[k]};
      incoming[k].short_offset = fetched_copy[k] & (offset[k][5:4] == 2'b00);
      incoming[k].ends_line = ends_line[k];
      incoming[k].malformed = malformed[k];
      incoming[k].line_first = fetched_first & (k == 0);
      incoming[k].special = 1'b0;
      incoming[k].raw = 1'b0;
    end
    if (fetched_special) begin
      incoming[0] = '0;
      incoming[0].ends_line = 1'b1;
      incoming[0].malformed = fetched_error;
      incoming[0].line_first = 1'b1;
      incoming[0].special = 1'b1;
      incoming[0].raw = fetched_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed <= '0;
      line_done <= 1'b0;
    end else if (taken) begin
      consumed <= finish[3][6:0];
      line_done <= (line_done & ~fetched_first) | fetched_special | (|ends_line);
    end
  end

  // Window: the four entries from the head
  // Window slot t has its own copy of the head turned by t, so that each pointer bit drives one slot.
  token_t [3:0] window;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      window[t] = '0;
      for (int i = 0; i < 8; i++) begin
        if (head[t][i]) begin
          window[t] = window[t] | entry[i];
        end
      end
    end
  end

  // Group former
  logic [3:0] present;
  logic [3:0] complete;
  logic [3:0] included;
  logic [3:0] done;
  logic [3:0] trailing;
  logic       head_ok;
  logic       line_end;
  logic       cut;
  logic       launch;
  logic       skipping;
  logic [4:0] done_count;
  logic [4:0] tail_count;
  logic [4:0] step;
  logic [6:0] last_end;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      present[t] = count > 4'(t);
      complete[t] = (window[t].end_position <= pos_limit) | window[t].ends_line & window[t].malformed
                  | window[t].special;
      trailing[t] = present[t] & ~window[t].line_first;
    end
    head_ok = present[0] & (~between | window[0].line_first);
  end

  // Group membership
  // A token joins while the one before it ends inside the window and does not end the line. A second copy with
  // an offset below 16 behind the head starts the next group instead, so that every byte that a copy reads from
  // this window was written by a literal or by a token that reads only the line register.
  logic [2:0] passes;

  assign passes[0] = complete[0] & ~window[0].ends_line & trailing[1];
  assign passes[1] = complete[1] & ~window[1].ends_line & trailing[2]
                   & ~(window[1].short_offset & window[2].short_offset);
  assign passes[2] = complete[2] & ~window[2].ends_line & trailing[3]
                   & ~((window[1].short_offset | window[2].short_offset) & window[3].short_offset);
  assign included[0] = head_ok;
  assign included[1] = head_ok & passes[0];
  assign included[2] = head_ok & passes[0] & passes[1];
  assign included[3] = head_ok & passes[0] & passes[1] & passes[2];

  always_comb begin
    done = included & complete;
    line_end = |(done & {window[3].ends_line, window[2].ends_line, window[1].ends_line, window[0].ends_line});
    cut = |(included & ~complete);
    launch = head_ok & ~(last_final & line_end);
    skipping = trailing[0] & between;

    done_count = {done[3], done[2] & ~done[3], done[1] & ~done[2], done[0] & ~done[1], ~done[0]};
    tail_count = {trailing[1] & trailing[2] & trailing[3], trailing[1] & trailing[2] & ~trailing[3],
                  trailing[1] & ~trailing[2], ~trailing[1], 1'b0};
    if (launch) begin
      step = line_end ? tail_count : done_count;
    end else if (skipping) begin
      step = tail_count;
    end else begin
      step = 5'b00001;
    end

    last_end = '0;
    for (int t = 0; t < 4; t++) begin
      if (done_count[t + 1]) begin
        last_end = window[t].end_position;
      end
    end
  end

  // Ring update: the head turns by the step, the quad is written behind the last entry
  // With five or six entries taken, the quad also goes in when the group frees enough of them. A test of the
  // count alone leaves the next group with fewer than four tokens after a short group, which costs a decode
  // cycle. The first two tokens' done flags decide it, which keeps the step itself off this path.
  // A held group frees nothing, so the early refill waits for hold to fall.
  assign room = (count <= 4'd4)
              | ~hold & ~last_final & ((count == 4'd5) & done[0] | (count == 4'd6) & done[1]);

  logic [3:0] count_next;
  logic [3:0][7:0] head_next;

  always_comb begin
    head_next = '0;
    count_next = '0;
    for (int s = 0; s < 5; s++) begin
      if (step[s]) begin
        for (int t = 0; t < 4; t++) begin
          head_next[t] = head_next[t] | 8'({head[t], head[t]} >> (8 - s));
        end
        count_next = count_next | (count + (insert ? {1'b0, insert_count} : 4'd0) - 4'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 4; n++) begin
        if (insert && 3'(i - n) == tail && 3'(n) < insert_count) begin
          entry[i] <= incoming[n];
        end
      end
    end
  end

  // While hold is 1 the count takes only the inserted quad.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      tail <= '0;
    end else begin
      count <= hold ? count + (insert ? {1'b0, insert_count} : 4'd0) : count_next;
      if (insert) begin
        tail <= tail + insert_count;
      end
    end
  end

  // group state, clocked only while hold is 0 and in reset
  logic [5:0] pos_next;
  logic [6:0] pos_limit_next;
  logic       between_next;

  always_comb begin
    pos_next = pos;
    pos_limit_next = pos_limit;
    between_next = between;
    if (launch) begin
      between_next = line_end;
      if (line_end) begin
        pos_next = '0;
        pos_limit_next = 7'd16;
      end else if (cut) begin
        pos_next = pos_limit[5:0];
        pos_limit_next = pos_limit + 7'd16;
      end else begin
        pos_next = last_end[5:0];
        pos_limit_next = last_end + 7'd16;
      end
    end
  end

  lzc_gated_register #(
    .WIDTH (47)
  ) u_group_state (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (!hold || !rst_n),
    .d       (rst_n ? {head_next, pos_next, pos_limit_next, between_next, launch & line_end}
                    : {8'b0000_1000, 8'b0000_0100, 8'b0000_0010, 8'b0000_0001, 6'd0, 7'd16, 1'b1, 1'b0}),
    .q       ({head, pos, pos_limit, between, last_final})
  );

  // Group to the resolver
  always_comb begin
    group_valid = launch;
    group_final = line_end;
    group_error = |(done & {window[3].ends_line & window[3].malformed, window[2].ends_line & window[2].malformed,
                            window[1].ends_line & window[1].malformed, window[0].ends_line & window[0].malformed});
    group_raw = window[0].special & window[0].raw;
    group_pos = pos;
    for (int t = 0; t < 4; t++) begin
      token_write[t] = launch & included[t] & ~window[t].special;
      token_copy[t] = window[t].copy;
      token_value[8 * t +: 8] = window[t].value;
      // A token starts where the one before it ends
      token_start[4 * t +: 4] = (t == 0) ? 4'd0 : window[(t + 3) % 4].end_position[3:0];
      token_end[7 * t +: 7] = window[t].end_position;
      token_base[7 * t +: 7] = window[t].source_base;
    end
  end

endmodule
