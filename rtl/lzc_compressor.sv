// Line compressor of the lane.
// The raw line is loaded into a 64-byte ring that rotates by four bytes a cycle, so the byte comparators see
// the current group and its history at fixed places. Match vectors run two groups ahead of the selection loop,
// which carries the candidate set of the running copy from group to group. Tokens leave one window of four
// line positions per cycle, each position holding its literal or the copy that ends there.
module lzc_compressor #(
  parameter int WINDOW = 63
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_raw,
  input  logic [15:0]  in_tag,

  output logic         token_valid,
  output logic         token_first,
  output logic         token_last,
  output logic [3:0]   token_literal,
  output logic [3:0]   token_copy,
  output logic [31:0]  token_bytes,
  output logic [5:0]   token_offset,
  output logic [5:0]   token_length,        // copy length minus four

  output logic [511:0] line_data,
  output logic [15:0]  line_tag,
  output logic         line_raw
);

  // word handshake
  logic         have_word0;
  logic         streaming;
  logic [3:0]   stream_group;
  logic         last_group;
  logic         ring_free;
  logic         take_word0;
  logic         take_word1;

  assign last_group = streaming & (stream_group == 4'd15);
  assign ring_free = ~streaming | last_group;
  assign in_ready = ~have_word0 | ring_free;
  assign take_word0 = in_valid & ~have_word0;
  assign take_word1 = in_valid & have_word0 & ring_free;

  // word 1 carries in_last
  // The check waits for the first reset, because a gate-level run of the top from random start values
  // can bring beats from the top's registers before the lane's reset has arrived.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen & rst_n & in_valid & in_ready)
      assert (in_last == have_word0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_word0 <= 1'b0;
      streaming <= 1'b0;
      stream_group <= 4'd0;
    end else begin
      if (take_word0)
        have_word0 <= 1'b1;
      else if (take_word1)
        have_word0 <= 1'b0;

      if (take_word1) begin
        streaming <= 1'b1;
        stream_group <= 4'd0;
      end else if (streaming) begin
        streaming <= ~last_group;
        stream_group <= stream_group + 4'd1;
      end
    end
  end

  // word 0 buffer
  logic         word0_clk;
  logic [255:0] word0_data;
  logic [15:0]  word0_tag;
  logic         word0_raw;

  lzc_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (take_word0),
    .test_enable (test_enable),
    .gated_clk   (word0_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0_data <= in_data;
    word0_tag <= in_tag;
    word0_raw <= in_raw;
  end

  // line ring
  // Word 1 goes straight into the ring, so in_ready holds it off until the ring is free.
  logic         ring_clk;
  logic         ring_enable;
  logic [511:0] ring;
  logic [511:0] ring_rotated;
  logic [15:0]  ring_tag;
  logic         ring_raw;

  assign ring_enable = take_word1 | streaming;
  assign ring_rotated = {ring[31:0], ring[511:32]};

  lzc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (test_enable),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (take_word1)
      ring <= {in_data, word0_data};
    else
      ring <= ring_rotated;
  end

  always_ff @(posedge clk) begin
    if (take_word1) begin
      ring_tag <= word0_tag;
      ring_raw <= word0_raw;
    end
  end

  // line hold for the raw fallback
  // After sixteen rotations the ring is back in line order, and the packer reads this copy while the ring
  // already streams the next line.
  logic line_clk;

  lzc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (last_group),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= ring_rotated;
    line_tag <= ring_tag;
    line_raw <= ring_raw;
  end

  // byte comparators
  // Position 4g+k sits at ring byte k and the byte d places earlier at ring byte k-d modulo 64. An offset
  // reaching before byte 0 finds a byte of the line's end there, so it is masked by the group count.
  logic [16:0]              group_reach;
  logic [3:0][WINDOW-1:0]   match_now;

  for (genvar n = 0; n < 17; n++) begin : g_reach
    assign group_reach[n] = (n <= int'(stream_group));
  end

  for (genvar k = 0; k < 4; k++) begin : g_position
    for (genvar d = 1; d <= WINDOW; d++) begin : g_offset
      localparam int EARLIER = (k - d + 64) % 64;
      localparam int REACH = (d <= k) ? 0 : (d - k + 3) / 4;
      assign match_now[k][d-1] = (ring[8*k +: 8] == ring[8*EARLIER +: 8]) & group_reach[REACH];
    end
  end

  // compare stage registers
  logic                     start_valid;
  logic [3:0]               start_group;
  logic [3:0][WINDOW-1:0]   match_held;
  logic [31:0]              start_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_valid <= 1'b0;
    else
      start_valid <= streaming;
  end

  always_ff @(posedge clk) begin
    start_group <= stream_group;
    match_held <= match_now;
    start_bytes <= ring[31:0];
  end

  // prefix products and start sets
  // The start set of position k needs the next group's first three match vectors, which the comparators
  // give in this cycle. Copies start at byte 60 at the latest, and no mask is needed for that: after group
  // 15 the group count is 0 again, so the comparators' first vector is empty and so are the last three sets.
  logic [3:0][WINDOW-1:0]   prefix;
  logic [3:1][WINDOW-1:0]   start_late;

  assign prefix[0] = match_held[0];
  assign prefix[1] = prefix[0] & match_held[1];
  assign prefix[2] = prefix[1] & match_held[2];
  assign prefix[3] = prefix[2] & match_held[3];
  assign start_late[1] = match_held[1] & match_held[2] & match_held[3] & match_now[0];
  assign start_late[2] = match_held[2] & match_held[3] & match_now[0] & match_now[1];
  assign start_late[3] = match_held[3] & match_now[0] & match_now[1] & match_now[2];

  logic                     select_valid;
  logic [3:0]               select_group;
  logic [3:0][WINDOW-1:0]   prefix_held;
  logic [3:1][WINDOW-1:0]   start_held;
  logic [31:0]              select_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= start_valid;
  end

  always_ff @(posedge clk) begin
    select_group <= start_group;
    prefix_held <= prefix;
    start_held <= start_late;
    select_bytes <= start_bytes;
  end

  // selection loop
  // The copy set is empty while no copy runs, and group 0 has all-zero prefixes, so a line never inherits
  // the previous line's copy. Only the AND with the prefixes, the zero-detect and the final select are on
  // the loop; the start sets and their first-start chain come from registers.
  logic [WINDOW-1:0]        copy_set;
  logic                     copy_live;
  logic                     tail;
  logic [3:0]               hit;
  logic [3:0][WINDOW-1:0]   start_set;
  logic [3:0]               start_any;
  logic [3:0][WINDOW-1:0]   follow_set;
  logic [3:0]               follow_any;
  logic [4:0]               select;
  logic [WINDOW-1:0]        copy_next;
  logic                     live_next;
  logic [WINDOW-1:0]        end_mask;
  logic [WINDOW-1:0]        end_set;

  assign start_set[0] = prefix_held[3];
  assign start_set[1] = start_held[1];
  assign start_set[2] = start_held[2];
  assign start_set[3] = start_held[3];

  for (genvar k = 0; k < 4; k++) begin : g_hit
    assign hit[k] = |(copy_set & prefix_held[k]);
    assign start_any[k] = |start_set[k];
  end

  assign follow_set[3] = start_set[3];
  assign follow_any[3] = start_any[3];
  for (genvar k = 0; k < 3; k++) begin : g_follow
    assign follow_set[k] = start_any[k] ? start_set[k] : follow_set[k+1];
    assign follow_any[k] = start_any[k] | follow_any[k+1];
  end

  assign select[0] = ~hit[0];
  assign select[1] = hit[0] & ~hit[1];
  assign select[2] = hit[1] & ~hit[2];
  assign select[3] = hit[2] & ~hit[3];
  assign select[4] = hit[3];

  assign copy_next = ({WINDOW{select[4]}} & copy_set & prefix_held[3])
                   | ({WINDOW{select[0]}} & follow_set[0])
                   | ({WINDOW{select[1]}} & follow_set[1])
                   | ({WINDOW{select[2]}} & follow_set[2])
                   | ({WINDOW{select[3]}} & follow_set[3]);
  assign live_next = select[4]
                   | (select[0] & follow_any[0])
                   | (select[1] & follow_any[1])
                   | (select[2] & follow_any[2])
                   | (select[3] & follow_any[3]);

  // set of the copy that ends in this cycle, or of the line's last copy in the cycle after group 15
  assign end_mask = {WINDOW{select[0] | tail}}
                  | ({WINDOW{select[1]}} & prefix_held[0])
                  | ({WINDOW{select[2]}} & prefix_held[1])
                  | ({WINDOW{select[3]}} & prefix_held[2]);
  assign end_set = copy_set & end_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_live <= 1'b0;
      tail <= 1'b0;
    end else begin
      copy_live <= live_next;
      tail <= select_valid & (select_group == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    copy_set <= copy_next;
  end

  // token stage registers
  logic                     decide_valid;
  logic                     decide_tail;
  logic [3:0]               decide_group;
  logic [3:0]               decide_hit;
  logic [3:0]               decide_start_any;
  logic                     decide_live;
  logic [WINDOW-1:0]        decide_end_set;
  logic [31:0]              decide_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_tail <= 1'b0;
    end else begin
      decide_valid <= select_valid;
      decide_tail <= tail;
    end
  end

  always_ff @(posedge clk) begin
    decide_group <= select_group;
    decide_hit <= hit;
    decide_start_any <= start_any;
    decide_live <= copy_live;
    decide_end_set <= end_set;
    decide_bytes <= select_bytes;
  end

  // literals, copy start and copy end of the window
  logic [3:0]   open;
  logic [3:0]   begins;
  logic [3:0]   literal;
  logic         starts;
  logic [1:0]   start_slot;
  logic         end_inside;
  logic [1:0]   end_slot;
  logic         end_before;
  logic [5:0]   group_base;
  logic [5:0]   end_position;
  logic [5:0]   copy_start;
  logic [5:0]   copy_length;
  logic [5:0]   copy_offset;

  assign open = ~decide_hit;
  assign begins = open & decide_start_any;
  assign literal[0] = decide_valid & open[0] & ~begins[0];
  assign literal[1] = decide_valid & open[1] & ~(|begins[1:0]);
  assign literal[2] = decide_valid & open[2] & ~(|begins[2:0]);
  assign literal[3] = decide_valid & open[3] & ~(|begins[3:0]);
  assign starts = decide_valid & (|begins);

  always_comb begin
    if (begins[0])
      start_slot = 2'd0;
    else if (begins[1])
      start_slot = 2'd1;
    else if (begins[2])
      start_slot = 2'd2;
    else
      start_slot = 2'd3;
  end

  // A copy that ends on the last byte of a group is only seen in the next cycle, so it belongs to the
  // previous window. The cycle after group 15 closes the line's last copy in the same way.
  assign end_inside = decide_valid & decide_hit[0] & ~decide_hit[3];
  assign end_slot = decide_hit[2] ? 2'd2 : (decide_hit[1] ? 2'd1 : 2'd0);
  assign end_before = decide_tail ? decide_live : (decide_valid & (decide_group != 4'd0) & decide_live & ~decide_hit[0]);
  assign group_base = {decide_group, 2'b00};

  always_comb begin
    if (decide_tail)
      end_position = 6'd63;
    else if (end_before)
      end_position = group_base - 6'd1;
    else
      end_position = group_base + {4'd0, end_slot};
  end

  assign copy_length = end_position - copy_start - 6'd3;

  always_comb begin
    copy_offset = 6'd0;
    for (int d = WINDOW; d >= 1; d--) begin
      if (decide_end_set[d-1])
        copy_offset = 6'(d);
    end
  end

  always_ff @(posedge clk) begin
    if (starts)
      copy_start <= {decide_group, start_slot};
  end

  // window registers
  logic         window_valid;
  logic [3:0]   window_group;
  logic [3:0]   window_literal;
  logic         window_end_inside;
  logic [1:0]   window_end_slot;
  logic         window_end_before;
  logic [5:0]   window_offset;
  logic [5:0]   window_length;
  logic [31:0]  window_bytes;

  logic         output_valid;
  logic [3:0]   output_group;
  logic [3:0]   output_literal;
  logic         output_end_inside;
  logic [1:0]   output_end_slot;
  logic [5:0]   output_offset;
  logic [5:0]   output_length;
  logic [31:0]  output_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      window_valid <= decide_valid;
      output_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_group <= decide_group;
    window_literal <= literal;
    window_end_inside <= end_inside;
    window_end_slot <= end_slot;
    window_end_before <= end_before;
    window_offset <= copy_offset;
    window_length <= copy_length;
    window_bytes <= decide_bytes;

    output_group <= window_group;
    output_literal <= window_literal;
    output_end_inside <= window_end_inside;
    output_end_slot <= window_end_slot;
    output_offset <= window_offset;
    output_length <= window_length;
    output_bytes <= window_bytes;
  end

  // tokens to the packer
  // Window g leaves when the following cycle's detection is known, because its last slot can be a copy end.
  assign token_valid = output_valid;
  assign token_first = output_valid & (output_group == 4'd0);
  assign token_last = output_valid & (output_group == 4'd15);
  assign token_literal = output_literal;
  assign token_copy[0] = output_end_inside & (output_end_slot == 2'd0);
  assign token_copy[1] = output_end_inside & (output_end_slot == 2'd1);
  assign token_copy[2] = output_end_inside & (output_end_slot == 2'd2);
  assign token_copy[3] = output_valid & window_end_before;
  assign token_offset = window_end_before ? window_offset : output_offset;
  assign token_length = window_end_before ? window_length : output_length;
  assign token_bytes = output_bytes;

endmodule
