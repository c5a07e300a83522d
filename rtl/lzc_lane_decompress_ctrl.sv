// Incoming line buffer of the decompress path.
// Beats from packed_in go into two-word slots of the incoming SRAM. At the last beat of a line we check
// its beat count against its size, and only then hand the line to the decompressor, with the result as
// in_error on word 0. Lines normally come back out of the SRAM, where a read waits for a cycle without
// a beat and then holds on the SRAM output until the decompressor takes it. When the decompressor is
// waiting, a line is fed from the hold register instead, which keeps the previous beat, and skips the
// two SRAM cycles.
module lzc_lane_decompress_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [15:0]  beat_tag,
  input  logic         beat_class,
  input  logic [6:0]   beat_size,
  output logic         packed_ready,
  output logic         sram_request,
  output logic         sram_write,
  output logic [5:0]   sram_address,
  input  logic [255:0] sram_read_data,
  input  logic         slot_free,
  output logic         unit_valid,
  input  logic         unit_ready,
  output logic [255:0] unit_data,
  output logic         unit_last,
  output logic [6:0]   unit_size,
  output logic         unit_error,
  output logic [15:0]  unit_tag,
  output logic         unit_class
);

  localparam int SLOTS = 32;

  typedef enum logic [2:0] {
    FEED_IDLE,
    FEED_WORD0,
    FEED_NEED1,
    FEED_WORD1,
    FEED_HOLD_FIRST,
    FEED_HOLD_LAST
  } feed_state_t;

  feed_state_t feed_state;
  feed_state_t feed_state_next;

  // decoded feed state
  logic feeding;
  logic feeding_hold;
  logic feeding_word0;
  logic feeding_last;

  logic [4:0] write_slot;
  logic [1:0] beat_count;
  logic       size_bad;
  logic       size_two;
  logic       hold_first;
  logic [4:0] read_slot;
  logic [31:0] read_select;
  logic [4:0] feed_slot;
  logic [5:0] lines_held;
  logic [5:0] lines_waiting;
  logic       waiting_zero;
  logic       waiting_up;
  logic [23:0] line_info;
  logic [25:0] feed_info;

  logic         first_beat;
  logic         last_beat;
  logic         beat_write;
  logic         beat_size_bad;
  logic         beat_size_two;
  logic         line_bad;
  logic         line_two;
  logic         line_error;
  logic         port_free;
  logic         accept;
  logic         can_start;
  logic         start;
  logic         bypass_idle;
  logic         bypass_one;
  logic         bypass_two;
  logic         read_word0;
  logic         read_word1;
  logic         line_done;
  logic         from_hold;
  logic         hold_keep;
  logic         hold_load;
  logic [255:0] hold_data;
  logic [23:0]  info_read_data;
  logic [1:0]   check_read_data;
  logic         bypass_one_error;
  logic         bypass_two_error;
  logic [25:0]  feed_info_d;
  logic         none_waiting;
  logic         line_done_q;

  // beat bookkeeping and the size check
  assign first_beat = beat_valid && (beat_count == 2'd0);
  assign last_beat = beat_valid && beat_last;
  assign beat_write = beat_valid && !beat_count[1];

  assign beat_size_bad = (beat_size == 7'd0) || ((beat_size > 7'd48) && (beat_size != 7'd64));
  assign beat_size_two = (beat_size > 7'd32);
  assign line_bad = (beat_count == 2'd0) ? beat_size_bad : size_bad;
  assign line_two = (beat_count == 2'd0) ? beat_size_two : size_two;
  assign line_error = line_bad || (line_two ? (beat_count != 2'd1) : (beat_count != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      write_slot <= 5'd0;
      size_bad <= 1'b0;
      size_two <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 2'd0;
        write_slot <= write_slot + 5'd1;
      end else if (!beat_count[1]) begin
        beat_count <= beat_count + 2'd1;
      end
      if (beat_count == 2'd0) begin
        size_bad <= beat_size_bad;
        size_two <= beat_size_two;
      end
    end
  end

  lzc_gated_register #(
    .WIDTH (24)
  ) u_line_info (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (first_beat),
    .d       ({beat_size, beat_class, beat_tag}),
    .q       (line_info)
  );

  lzc_slot_table #(
    .WIDTH      (24),
    .INDEX_BITS (5)
  ) u_info (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (first_beat),
    .write_index  (write_slot),
    .write_data   ({beat_size, beat_class, beat_tag}),
    .read_select  (read_select),
    .read_data    (info_read_data)
  );

  lzc_slot_table #(
    .WIDTH      (2),
    .INDEX_BITS (5)
  ) u_check (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (last_beat),
    .write_index  (write_slot),
    .write_data   ({line_error, beat_count != 2'd0}),
    .read_select  (read_select),
    .read_data    (check_read_data)
  );

  // decompressor feed
  // A bypassed two-beat line starts in the cycle of its last beat, so its word 0 goes out before its
  // side information reaches the feed register and takes it from the line register and the check
  // directly. Everything else the decompressor sees comes from registers. Its in_ready only steers
  // the state and the SRAM request, so a new line starts from the idle state.
  assign port_free = !beat_write;
  assign accept = unit_valid && unit_ready;
  assign can_start = !none_waiting && slot_free && port_free;
  assign bypass_idle = (feed_state == FEED_IDLE) && none_waiting && slot_free && last_beat;
  assign bypass_one = bypass_idle && (beat_count == 2'd0);
  assign bypass_two = bypass_idle && (beat_count == 2'd1) && hold_first;

  always_comb begin
    feed_state_next = feed_state;
    read_word0 = 1'b0;
    read_word1 = 1'b0;
    line_done = 1'b0;
    case (feed_state)
      FEED_IDLE: begin
        if (bypass_one) begin
          feed_state_next = FEED_HOLD_LAST;
        end else if (bypass_two) begin
          feed_state_next = accept ? FEED_HOLD_LAST : FEED_HOLD_FIRST;
        end else if (can_start) begin
          read_word0 = 1'b1;
          feed_state_next = FEED_WORD0;
        end
      end
      FEED_WORD0, FEED_HOLD_FIRST: begin
        if (accept) begin
          if (unit_last) begin
            line_done = 1'b1;
            feed_state_next = FEED_IDLE;
          end else if (port_free) begin
            read_word1 = 1'b1;
            feed_state_next = FEED_WORD1;
          end else begin
            feed_state_next = FEED_NEED1;
          end
        end
      end
      FEED_NEED1: begin
        if (port_free) begin
          read_word1 = 1'b1;
          feed_state_next = FEED_WORD1;
        end
      end
      default: begin
        if (accept) begin
          line_done = 1'b1;
          feed_state_next = FEED_IDLE;
        end
      end
    endcase
  end

  assign start = read_word0 || bypass_one || bypass_two;
  // line_error reduced for one-beat and two-beat lines, which keeps the bypass path short
  assign bypass_one_error = (beat_size == 7'd0) || (beat_size > 7'd32);
  assign bypass_two_error = size_bad || !size_two;
  // A start in a cycle with a beat written can only be a bypass, because an SRAM read needs the port.
  assign feed_info_d = !beat_write ? {check_read_data, info_read_data}
                     : beat_count[0] ? {bypass_two_error, 1'b1, line_info}
                     : {bypass_one_error, 1'b0, beat_size, beat_class, beat_tag};

  lzc_gated_register #(
    .WIDTH (26)
  ) u_feed_info (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (start),
    .d       (feed_info_d),
    .q       (feed_info)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_state <= FEED_IDLE;
      read_slot <= 5'd0;
      read_select <= 32'd1;
      feed_slot <= 5'd0;
      feeding <= 1'b0;
      feeding_hold <= 1'b0;
      feeding_word0 <= 1'b0;
      feeding_last <= 1'b0;
    end else begin
      feed_state <= feed_state_next;
      feeding <= (feed_state_next != FEED_IDLE) && (feed_state_next != FEED_NEED1);
      feeding_hold <= (feed_state_next == FEED_HOLD_FIRST) || (feed_state_next == FEED_HOLD_LAST);
      feeding_word0 <= (feed_state_next == FEED_WORD0);
      feeding_last <= (feed_state_next == FEED_WORD1) || (feed_state_next == FEED_HOLD_LAST);
      if (start) begin
        read_slot <= read_slot + 5'd1;
        read_select <= {read_select[30:0], read_select[31]};
        feed_slot <= read_slot;
      end
    end
  end

  // hold register, one beat behind the input register
  assign from_hold = bypass_two || feeding_hold;
  assign hold_keep = from_hold && !accept;
  assign hold_load = beat_valid && !hold_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_first <= 1'b0;
    end else if (beat_valid) begin
      hold_first <= first_beat && !hold_keep;
    end
  end

  lzc_gated_register #(
    .WIDTH (256)
  ) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (hold_load),
    .d       (beat_data),
    .q       (hold_data)
  );

  assign unit_valid = bypass_two || feeding;
  assign unit_data = from_hold ? hold_data : sram_read_data;
  assign unit_last = feeding_last || (feeding_word0 && !feed_info[24]);
  assign unit_error = bypass_two ? bypass_two_error : feed_info[25];
  assign {unit_size, unit_class, unit_tag} = bypass_two ? line_info : feed_info[23:0];

  // SRAM port, beats first
  assign sram_request = beat_write || read_word0 || read_word1;
  assign sram_write = beat_write;

  always_comb begin
    if (beat_write) begin
      sram_address = {write_slot, beat_count[0]};
    end else if (feed_state == FEED_WORD0 || feed_state == FEED_HOLD_FIRST || feed_state == FEED_NEED1) begin
      sram_address = {feed_slot, 1'b1};
    end else begin
      sram_address = {read_slot, 1'b0};
    end
  end

  // line counts
  // Ready reaches the pins a cycle after it is computed, and a line may start on the pins in that
  // cycle unseen, so we keep one slot beyond the two lines that ready promises. A line that leaves
  // is counted a cycle late, which keeps the feed out of the ready path.
  // A line that completes without the bypass joins the waiting count a cycle late too, and blocks
  // the bypass meanwhile, so that no later line can pass it.
  assign none_waiting = waiting_zero && !waiting_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_held <= 6'd0;
      lines_waiting <= 6'd0;
      waiting_zero <= 1'b1;
      waiting_up <= 1'b0;
      packed_ready <= 1'b0;
      line_done_q <= 1'b0;
    end else begin
      line_done_q <= line_done;
      waiting_up <= last_beat && !bypass_one && !bypass_two;
      lines_held <= lines_held + 6'(first_beat) - 6'(line_done_q);
      lines_waiting <= lines_waiting + 6'(waiting_up) - 6'(read_word0);
      if (waiting_up) begin
        waiting_zero <= waiting_zero && read_word0;
      end else begin
        waiting_zero <= waiting_zero || (read_word0 && (lines_waiting == 6'd1));
      end
      packed_ready <= first_beat ? (lines_held <= 6'(SLOTS - 4)) : (lines_held <= 6'(SLOTS - 3));
    end
  end

endmodule
