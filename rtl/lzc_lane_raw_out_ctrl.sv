// Decompressed line buffer and the raw_out port.
// Expanded lines go into two slots of the decompressed SRAM, which is also the bound of two finished
// lines, because a slot is reserved when a line enters the decompressor and freed at its grant. The
// oldest line is staged like on packed_out: word 0 in the output data register, word 1 read and held
// on the SRAM output, so a grant needs no SRAM cycle. While nothing is staged, word 0 comes straight
// from the decompressor and the offer can rise with it.
module lzc_lane_raw_out_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         slot_free,
  input  logic         unit_valid,
  input  logic [255:0] unit_data,
  input  logic         unit_last,
  input  logic         unit_error,
  input  logic [15:0]  unit_tag,
  input  logic         unit_class,
  output logic         sram_request,
  output logic         sram_write,
  output logic [5:0]   sram_address,
  input  logic [255:0] sram_read_data,
  input  logic         grant,
  output logic         offer,
  output logic         offer_class,
  output logic         valid,
  output logic [255:0] data,
  output logic         last,
  output logic [15:0]  tag,
  output logic         line_class,
  output logic         error
);

  typedef enum logic [2:0] {
    STAGE_EMPTY,
    STAGE_LOAD0,
    STAGE_WAIT1,
    STAGE_NEED1,
    STAGE_READY,
    SEND_BEAT0,
    SEND_BEAT1
  } stage_state_t;

  stage_state_t stage_state;
  stage_state_t stage_state_next;

  logic       write_slot;
  logic       read_slot;
  logic       head_slot;
  logic [1:0] lines_reserved;
  logic [1:0] lines_decoding;
  logic [1:0] lines_finished;
  logic       early_offer;
  logic       start_q;
  logic       early_allowed;

  logic        unit_word0;
  logic        port_free;
  logic        can_stage;
  logic        bypass;
  logic        read_word0;
  logic        read_word1;
  logic        granted;
  logic        load_data;
  logic        load_payload;
  logic        offer_next;
  logic [17:0] table_read_data;
  logic [17:0] payload_d;
  logic [255:0] data_d;

  // decompressor writes
  assign unit_word0 = unit_valid && !unit_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else if (unit_valid && unit_last) begin
      write_slot <= !write_slot;
    end
  end

  lzc_slot_table #(
    .WIDTH      (18),
    .INDEX_BITS (1)
  ) u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (unit_word0),
    .write_index  (write_slot),
    .write_data   ({unit_error, unit_class, unit_tag}),
    .read_select  ({head_slot, !head_slot}),
    .read_data    (table_read_data)
  );

  // staging and grant
  // The early offer goes up with a bypassed word 0 only while no other line is in the decompressor.
  // Its word 1 is then written in the next cycle and read in the one after, which is no later than
  // an immediate grant needs, and no other write can take the port before the decompressor has had
  // a new line for three cycles.
  assign port_free = !unit_valid;
  assign can_stage = (lines_finished != 2'd0) && port_free;
  assign bypass = (stage_state == STAGE_EMPTY) && unit_word0 && (lines_finished == 2'd0);

  always_comb begin
    stage_state_next = stage_state;
    read_word0 = 1'b0;
    read_word1 = 1'b0;
    granted = 1'b0;
    case (stage_state)
      STAGE_EMPTY: begin
        if (bypass) begin
          stage_state_next = STAGE_WAIT1;
        end else if (can_stage) begin
          read_word0 = 1'b1;
          stage_state_next = STAGE_LOAD0;
        end
      end
      STAGE_LOAD0: begin
        if (port_free) begin
          read_word1 = 1'b1;
          stage_state_next = STAGE_READY;
        end else begin
          stage_state_next = STAGE_NEED1;
        end
      end
      STAGE_WAIT1: begin
        stage_state_next = STAGE_NEED1;
      end
      STAGE_NEED1: begin
        if (port_free) begin
          read_word1 = 1'b1;
          if (grant) begin
            granted = 1'b1;
            stage_state_next = SEND_BEAT0;
          end else begin
            stage_state_next = STAGE_READY;
          end
        end
      end
      STAGE_READY: begin
        if (grant) begin
          granted = 1'b1;
          stage_state_next = SEND_BEAT0;
        end
      end
      SEND_BEAT0: begin
        stage_state_next = SEND_BEAT1;
      end
      default: begin
        if (can_stage) begin
          read_word0 = 1'b1;
          stage_state_next = STAGE_LOAD0;
        end else begin
          stage_state_next = STAGE_EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_state <= STAGE_EMPTY;
      read_slot <= 1'b0;
      head_slot <= 1'b0;
      early_offer <= 1'b0;
    end else begin
      stage_state <= stage_state_next;
      if (read_word0 || bypass) begin
        read_slot <= !read_slot;
        head_slot <= read_slot;
      end
      if (bypass) begin
        early_offer <= early_allowed;
      end else if (read_word1) begin
        early_offer <= 1'b0;
      end
    end
  end

  // slot and line counts
  // A start is counted a cycle late, which is safe because the feed cannot start lines in two
  // consecutive cycles.
  assign early_allowed = !start && !start_q && (lines_decoding == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      lines_reserved <= 2'd0;
      lines_decoding <= 2'd0;
      lines_finished <= 2'd0;
      slot_free <= 1'b0;
    end else begin
      start_q <= start;
      lines_reserved <= lines_reserved + 2'(start_q) - 2'(granted);
      lines_decoding <= lines_decoding + 2'(start_q) - 2'(unit_word0);
      lines_finished <= lines_finished + 2'(unit_valid && unit_last && (stage_state != STAGE_WAIT1)) - 2'(read_word0);
      slot_free <= (lines_reserved + 2'(start_q) - 2'(granted)) < 2'd2;
    end
  end

  // SRAM port, decompressor first
  assign sram_request = unit_valid || read_word0 || read_word1;
  assign sram_write = unit_valid;

  always_comb begin
    sram_address = '0;
    if (unit_valid) begin
      sram_address[1:0] = {write_slot, unit_last};
    end else if (read_word1) begin
      sram_address[1:0] = {head_slot, 1'b1};
    end else begin
      sram_address[1:0] = {read_slot, 1'b0};
    end
  end

  // output registers
  assign load_data = bypass || (stage_state == STAGE_LOAD0) || (stage_state == SEND_BEAT1);
  assign load_payload = bypass || (stage_state == STAGE_LOAD0);
  assign data_d = bypass ? unit_data : sram_read_data;
  assign payload_d = bypass ? {unit_error, unit_class, unit_tag} : table_read_data;

  lzc_gated_register #(
    .WIDTH (256)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_data),
    .d       (data_d),
    .q       (data)
  );

  lzc_gated_register #(
    .WIDTH (16)
  ) u_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_payload),
    .d       (payload_d[15:0]),
    .q       (tag)
  );

  assign offer_next = (stage_state_next == STAGE_READY)
                   || (bypass && early_allowed)
                   || (early_offer && (stage_state_next == STAGE_NEED1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
      offer_class <= 1'b0;
      valid <= 1'b0;
      last <= 1'b0;
      line_class <= 1'b0;
      error <= 1'b0;
    end else begin
      offer <= offer_next;
      offer_class <= offer_next && (load_payload ? payload_d[16] : line_class);
      valid <= (stage_state == SEND_BEAT0) || (stage_state == SEND_BEAT1);
      last <= (stage_state == SEND_BEAT1);
      if (load_payload) begin
        line_class <= payload_d[16];
        error <= payload_d[17];
      end
    end
  end

endmodule
