// Raw line buffer of the compress path.
// Beats from raw_in go into two-word slots of the raw SRAM, and whole lines are read back into the
// compressor, word 0 then word 1. A beat always takes the SRAM port and a read waits for a free cycle.
// The SRAM output holds a read word until the compressor takes it, so nothing else is needed between
// them. A line starts only while the outgoing side has a slot for its result.
module lzc_lane_compress_ctrl #(
  parameter int OUTGOING_SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [15:0] beat_tag,
  input  logic        beat_compress_enable,
  output logic        raw_ready,
  output logic        sram_request,
  output logic        sram_write,
  output logic [5:0]  sram_address,
  output logic        unit_valid,
  input  logic        unit_ready,
  output logic        unit_last,
  output logic        unit_raw,
  output logic [15:0] unit_tag,
  input  logic        outgoing_release
);

  localparam int SLOTS = 32;

  typedef enum logic [1:0] {
    FEED_IDLE,
    FEED_WORD0,
    FEED_NEED1,
    FEED_WORD1
  } feed_state_t;

  feed_state_t feed_state;
  feed_state_t feed_state_next;

  logic [4:0]  write_slot;
  logic [1:0]  beat_count;
  logic [4:0]  read_slot;
  logic [4:0]  feed_slot;
  logic [5:0]  lines_held;
  logic [5:0]  lines_waiting;
  logic [5:0]  lines_reserved;

  logic        first_beat;
  logic        beat_write;
  logic        port_free;
  logic        accept;
  logic        can_start;
  logic        read_word0;
  logic        read_word1;
  logic        line_done;
  logic        line_done_q;
  logic [16:0] table_read_data;

  // beat bookkeeping
  assign first_beat = beat_valid && (beat_count == 2'd0);
  assign beat_write = beat_valid && !beat_count[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      write_slot <= 5'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 2'd0;
        write_slot <= write_slot + 5'd1;
      end else if (!beat_count[1]) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  lzc_slot_table #(
    .WIDTH      (17),
    .INDEX_BITS (5)
  ) u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (first_beat),
    .write_index  (write_slot),
    .write_data   ({!beat_compress_enable, beat_tag}),
    .read_select  (32'd1 << feed_slot),
    .read_data    (table_read_data)
  );

  // compressor feed
  // The compressor's in_ready comes late in the cycle, so only the state and the SRAM request depend on
  // it: a new line starts from the idle state, and the finished line is counted a cycle later.
  assign port_free = !beat_write;
  assign accept = unit_valid && unit_ready;
  assign can_start = (lines_waiting != 6'd0) && (lines_reserved < 6'(OUTGOING_SLOTS)) && port_free;

  always_comb begin
    feed_state_next = feed_state;
    read_word0 = 1'b0;
    read_word1 = 1'b0;
    line_done = 1'b0;
    case (feed_state)
      FEED_IDLE: begin
        if (can_start) begin
          read_word0 = 1'b1;
          feed_state_next = FEED_WORD0;
        end
      end
      FEED_WORD0: begin
        if (accept) begin
          if (port_free) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_state <= FEED_IDLE;
      read_slot <= 5'd0;
      feed_slot <= 5'd0;
      line_done_q <= 1'b0;
    end else begin
      feed_state <= feed_state_next;
      line_done_q <= line_done;
      if (read_word0) begin
        read_slot <= read_slot + 5'd1;
        feed_slot <= read_slot;
      end
    end
  end

  assign unit_valid = (feed_state == FEED_WORD0) || (feed_state == FEED_WORD1);
  assign unit_last = (feed_state == FEED_WORD1);
  assign unit_raw = table_read_data[16];
  assign unit_tag = table_read_data[15:0];

  // SRAM port, beats first
  assign sram_request = beat_write || read_word0 || read_word1;
  assign sram_write = beat_write;

  always_comb begin
    if (beat_write) begin
      sram_address = {write_slot, beat_count[0]};
    end else if (feed_state == FEED_WORD0 || feed_state == FEED_NEED1) begin
      sram_address = {feed_slot, 1'b1};
    end else begin
      sram_address = {read_slot, 1'b0};
    end
  end

  // line counts
  // Ready reaches the pins a cycle after it is computed, and a line may start on the pins in that
  // cycle unseen, so we keep one slot beyond the two lines that ready promises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_held <= 6'd0;
      lines_waiting <= 6'd0;
      lines_reserved <= 6'd0;
      raw_ready <= 1'b0;
    end else begin
      lines_held <= lines_held + 6'(first_beat) - 6'(line_done_q);
      lines_waiting <= lines_waiting + 6'(beat_valid && beat_last) - 6'(read_word0);
      lines_reserved <= lines_reserved + 6'(read_word0) - 6'(outgoing_release);
      raw_ready <= first_beat ? (lines_held <= 6'(SLOTS - 4)) : (lines_held <= 6'(SLOTS - 3));
    end
  end

endmodule
