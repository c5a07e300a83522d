// Line decompressor of the lane.
// The stored words of a line enter the unpack shifter, which hands four tokens a cycle to the token queue. The
// group former there cuts the tokens into groups of at most four tokens and 16 bytes, the source resolver turns
// each group into crossbar selects in two stages, and the crossbar fills the line register. Word 0 leaves in the
// cycle of the last group and word 1 in the next; raw lines leave from the stream register, malformed lines as zeros.
// out_hold keeps the word on the outputs for another cycle, and the groups behind it wait too.
module lzc_decompressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         out_hold,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [6:0]   in_size,
  input  logic         in_error,
  input  logic [15:0]  in_tag,
  input  logic         in_class,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_error,
  output logic [15:0]  out_tag,
  output logic         out_class
);

  localparam int LINES = 4;

  typedef enum logic [1:0] {
    RECEIVE_FIRST,
    RECEIVE_SECOND,
    RECEIVE_DRAIN
  } receive_t;

  receive_t receive;
  receive_t receive_next;
  logic     second_raw;
  logic     fetch_active;
  logic     fetch_first;
  logic     high_ready;
  logic     drain_fetched;
  logic     special_pending;
  logic     special_raw;
  logic     raw_hold;
  logic [2:0] lines;

  logic        accept_first;
  logic        accept_second;
  logic        size_bad;
  logic        beat_bad;
  logic        line_bad;
  logic        advance;
  logic        fetch_start;
  logic        start_now;
  logic        need_high;
  logic        fetch_short;
  logic        late_error;
  logic        quad_room;
  logic        quad_load;
  logic        fetch_end;
  logic        second_pending;
  logic        second_error;
  logic        second_raw_out;
  logic        pop;

  logic        fetch_active_next;
  logic        fetch_first_next;
  logic        high_ready_next;
  logic        special_pending_next;
  logic        special_raw_next;
  logic        raw_hold_next;
  logic [2:0]  lines_next;

  logic [383:0] stream;
  logic [3:0]   token_copy;
  logic [47:0]  token_field;
  logic [3:0]   token_avail;
  logic [127:0] raw_high;

  // Line checks at the first word
  assign accept_first = in_valid & in_ready & (receive == RECEIVE_FIRST);
  assign accept_second = in_valid & in_ready & (receive == RECEIVE_SECOND);
  assign size_bad = (in_size == 7'd0) | (in_size > 7'd48) & (in_size != 7'd64);
  assign beat_bad = in_last ? (in_size > 7'd32) : (in_size <= 7'd32);
  assign line_bad = in_error | size_bad | beat_bad;

  // Fetch control
  // Fetching starts with the first word, from the input when the token queue has room, and waits for the
  // second word only when the window reaches into it.
  assign fetch_start = accept_first & ~line_bad & (in_size != 7'd64);
  assign start_now = fetch_start & quad_room;
  assign advance = start_now | fetch_active & quad_room & (high_ready | ~need_high);
  assign fetch_end = ~&token_avail;
  assign quad_load = advance | special_pending & quad_room;

  always_comb begin
    receive_next = receive;
    fetch_active_next = fetch_active;
    fetch_first_next = fetch_first;
    high_ready_next = high_ready;
    special_pending_next = special_pending;
    special_raw_next = special_raw;
    raw_hold_next = raw_hold;
    late_error = 1'b0;

    if (advance) begin
      fetch_active_next = ~fetch_end;
      fetch_first_next = 1'b0;
    end
    if (special_pending & quad_room) begin
      special_pending_next = 1'b0;
    end
    if (pop & second_raw_out) begin
      raw_hold_next = 1'b0;
    end

    case (receive)
      RECEIVE_FIRST: begin
        if (accept_first) begin
          if (line_bad) begin
            special_pending_next = in_last;
            special_raw_next = 1'b0;
            receive_next = in_last ? RECEIVE_FIRST : RECEIVE_DRAIN;
          end else begin
            receive_next = in_last ? RECEIVE_FIRST : RECEIVE_SECOND;
            if (in_size != 7'd64) begin
              fetch_active_next = ~(start_now & fetch_end);
              fetch_first_next = ~start_now;
              high_ready_next = in_last;
            end
          end
        end
      end
      RECEIVE_SECOND: begin
        if (accept_second) begin
          high_ready_next = 1'b1;
          receive_next = in_last ? RECEIVE_FIRST : RECEIVE_DRAIN;
          // A third word marks the line malformed; a compressed line is already being fetched
          late_error = ~in_last;
          if (second_raw) begin
            special_pending_next = 1'b1;
            special_raw_next = in_last;
            raw_hold_next = in_last;
          end
        end
      end
      default: begin
        if (in_valid & in_last) begin
          special_pending_next = ~drain_fetched;
          special_raw_next = 1'b0;
          receive_next = RECEIVE_FIRST;
        end
      end
    endcase
  end

  assign lines_next = lines + {2'b00, accept_first} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive <= RECEIVE_FIRST;
      second_raw <= 1'b0;
      fetch_active <= 1'b0;
      fetch_first <= 1'b0;
      high_ready <= 1'b0;
      drain_fetched <= 1'b0;
      special_pending <= 1'b0;
      special_raw <= 1'b0;
      raw_hold <= 1'b0;
      lines <= '0;
      in_ready <= 1'b0;
    end else begin
      receive <= receive_next;
      if (accept_first) begin
        second_raw <= in_size == 7'd64;
      end
      fetch_active <= fetch_active_next;
      fetch_first <= fetch_first_next;
      high_ready <= high_ready_next;
      if (accept_second) begin
        drain_fetched <= 1'b1;
      end else if (accept_first) begin
        drain_fetched <= 1'b0;
      end
      special_pending <= special_pending_next;
      special_raw <= special_raw_next;
      raw_hold <= raw_hold_next;
      lines <= lines_next;
      // Ready looks ahead only at a fetch that surely ends (fewer than 36 bits left), which keeps the token
      // finder off this path; a line that ends otherwise lets the next one in a cycle later.
      in_ready <= (receive_next != RECEIVE_FIRST)
                | ~(fetch_active & ~(advance & fetch_short)) & ~fetch_start & ~special_pending_next & ~raw_hold_next
                & (lines_next < 3'(LINES));
    end
  end

  always_ff @(posedge clk) begin
    if (accept_second) begin
      raw_high <= in_data[255:128];
    end
  end

  // Tag, class and late error of the lines in flight
  logic [LINES-1:0][17:0] line_info;
  logic [1:0]             info_write;
  logic [1:0]             info_read;
  logic                   info_error;

  always_ff @(posedge clk) begin
    if (accept_first) begin
      line_info[info_write] <= {1'b0, in_class, in_tag};
    end
    if (late_error) begin
      line_info[info_write - 2'd1][17] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read <= '0;
    end else begin
      if (accept_first) begin
        info_write <= info_write + 2'd1;
      end
      if (pop) begin
        info_read <= info_read + 2'd1;
      end
    end
  end

  // Datapath
  logic        group_valid;
  logic        group_final;
  logic        group_error;
  logic        group_raw;
  logic [5:0]  group_pos;
  logic [3:0]  group_write;
  logic [3:0]  group_copy;
  logic [31:0] group_value;
  logic [15:0] group_start;
  logic [27:0] group_end;
  logic [27:0] group_base;
  logic [63:0] slot_literal;
  logic [63:0] slot_block;
  logic [255:0] slot_byte;
  logic [63:0] byte_write;
  logic [31:0] literal;
  logic        emit_valid;
  logic        emit_final;
  logic        emit_error;
  logic        emit_raw;
  logic [511:0] line;

  lzc_unpack_shifter u_shifter (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_low    (accept_first),
    .load_high   (accept_second),
    .advance     (advance),
    .fresh       (~fetch_active),
    .data_in     (in_data),
    .size        (in_size[5:0]),
    .stream      (stream),
    .need_high   (need_high),
    .short_left  (fetch_short),
    .token_copy  (token_copy),
    .token_field (token_field),
    .token_avail (token_avail)
  );

  lzc_token_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (out_hold),
    .quad_load     (quad_load),
    .quad_first    (~advance | fetch_first | start_now),
    .quad_special  (~advance),
    .quad_raw      (special_raw),
    .quad_error    (~special_raw),
    .quad_copy     (token_copy),
    .quad_field    (token_field),
    .quad_avail    (token_avail),
    .quad_room     (quad_room),
    .group_valid   (group_valid),
    .group_final   (group_final),
    .group_error   (group_error),
    .group_raw     (group_raw),
    .group_pos     (group_pos),
    .token_write   (group_write),
    .token_copy    (group_copy),
    .token_value   (group_value),
    .token_start   (group_start),
    .token_end     (group_end),
    .token_base    (group_base)
  );

  lzc_source_resolver u_resolver (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (out_hold),
    .group_valid  (group_valid),
    .group_final  (group_final),
    .group_error  (group_error),
    .group_raw    (group_raw),
    .group_pos    (group_pos),
    .token_write  (group_write),
    .token_copy   (group_copy),
    .token_value  (group_value),
    .token_start  (group_start),
    .token_end    (group_end),
    .token_base   (group_base),
    .slot_literal (slot_literal),
    .slot_block   (slot_block),
    .slot_byte    (slot_byte),
    .byte_write   (byte_write),
    .literal      (literal),
    .emit_valid   (emit_valid),
    .emit_final   (emit_final),
    .emit_error   (emit_error),
    .emit_raw     (emit_raw)
  );

  lzc_byte_crossbar u_crossbar (
    .clk          (clk),
    .slot_literal (slot_literal),
    .slot_block   (slot_block),
    .slot_byte    (slot_byte),
    .byte_write   (byte_write),
    .literal      (literal),
    .line         (line)
  );

  // Output words
  // Word 0 is final during the last group, which writes only bytes 48 and up.
  logic first_word;
  logic word_error;
  logic word_raw;
  logic [255:0] word;

  assign first_word = emit_valid & emit_final;
  assign pop = second_pending & ~out_hold;
  assign word_error = (second_pending ? second_error : emit_error) | info_error;
  assign word_raw = second_pending ? second_raw_out : emit_raw;

  always_comb begin
    if (second_pending) begin
      word = word_raw ? {raw_high, stream[383:256]} : line[511:256];
    end else begin
      word = word_raw ? stream[255:0] : line[255:0];
    end
  end

  assign out_valid = first_word | second_pending;
  assign out_last = second_pending;
  // Qualified by the valid so that it is known from reset on
  assign out_error = out_valid & word_error;
  assign out_data = word_error ? 256'd0 : word;
  assign {info_error, out_class, out_tag} = line_info[info_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else if (!out_hold) begin
      second_pending <= first_word;
    end
  end

  always_ff @(posedge clk) begin
    if (first_word && !out_hold) begin
      second_error <= emit_error;
      second_raw_out <= emit_raw;
    end
  end

endmodule
