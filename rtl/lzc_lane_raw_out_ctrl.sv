// Decompressed line buffer and the raw_out port.
// Expanded lines go into four slots of the decompressed SRAM, which is also the bound of four finished
// lines. A line takes its slot when its word 0 is written and frees it at its grant. While all four slots
// are taken, the decompressor holds the next line's word 0 until a grant frees one, so the lane goes on
// expanding while four finished lines wait in it, and a fifth waits expanded in the decompressor. The feed
// may therefore start a line whenever the decompressor takes one: slot_free is 1 from the first cycle
// after reset. The oldest line is staged like on packed_out: word 0 in the output data register, word 1
// read and held on the SRAM output, so a grant needs no SRAM cycle. While nothing is staged, word 0 comes
// straight from the decompressor and the offer rises with it. Our reads come before the decompressor's
// writes, which it holds back for a cycle, so staging never waits, and the line behind a granted one is
// staged while the granted line's last beat leaves, so that finished lines can go out back to back.
module lzc_lane_raw_out_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         slot_free,
  input  logic         unit_valid,
  input  logic [255:0] unit_data,
  input  logic         unit_last,
  input  logic         unit_error,
  input  logic [15:0]  unit_tag,
  input  logic         unit_class,
  output logic         unit_hold,
  output logic         sram_request,
  output logic         sram_write,
  output logic [5:0]   sram_address,
  input  logic [255:0] sram_read_data,
  input  logic         grant,
  output logic         offer,
  output logic         offer_class,
  output logic         second,
  output logic         second_class,
  output logic         valid,
  output logic [255:0] data,
  output logic         last,
  output logic [15:0]  tag,
  output logic         line_class,
  output logic         error
);

  localparam int SLOTS = 4;

  typedef enum logic [2:0] {
    STAGE_EMPTY,
    STAGE_LOAD0,
    STAGE_WAIT1,
    STAGE_LOAD1,
    STAGE_READY,
    SEND_BEAT0,
    SEND_BEAT1,
    SEND_LOAD0
  } stage_state_t;

  stage_state_t stage_state;
  stage_state_t stage_state_next;

  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] head_slot;
  logic [1:0] offer_slot;
  logic [3:0] slot_class;
  logic [2:0] lines_reserved;
  logic [2:0] lines_finished;
  logic       slot_open;
  logic       read_due;

  logic        unit_write;
  logic        unit_word0;
  logic        unit_word1;
  logic        bypass;
  logic        read_word0;
  logic        read_word1;
  logic        read_next;
  logic        granted;
  logic        load_data;
  logic        load_payload;
  logic [2:0]  lines_reserved_next;
  logic [2:0]  lines_finished_next;
  logic [1:0]  offer_slot_next;
  logic        head_next;
  logic        coming;
  logic [2:0]  lines_ready;
  logic        offer_class_d;
  logic        second_class_d;
  logic        offer_next;
  logic        second_next;
  logic [17:0] table_read_data;
  logic [17:0] payload_d;
  logic [255:0] data_d;

  // decompressor writes, held back while we read, and word 0 held back while no slot is open
  // The reads of each cycle and the open slot are known a cycle ahead, which keeps the hold off the
  // grant's path.
  assign read_next = (stage_state_next == STAGE_LOAD0) || (stage_state_next == STAGE_LOAD1)
                  || (stage_state_next == SEND_LOAD0)
                  || (((stage_state_next == STAGE_EMPTY) || (stage_state_next == SEND_BEAT1))
                      && (lines_finished_next != 3'd0));
  assign unit_hold = unit_valid && (read_due || (!unit_last && !slot_open));
  assign unit_write = unit_valid && !read_due && (unit_last || slot_open);
  assign unit_word0 = unit_write && !unit_last;
  assign unit_word1 = unit_write && unit_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
    end else if (unit_word1) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  lzc_slot_table #(
    .WIDTH      (18),
    .INDEX_BITS (2)
  ) u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (unit_word0),
    .write_index  (write_slot),
    .write_data   ({unit_error, unit_class, unit_tag}),
    .read_select  (SLOTS'(1) << head_slot),
    .read_data    (table_read_data)
  );

  // class of each slot, for the offers
  always_ff @(posedge clk) begin
    if (unit_word0) begin
      slot_class[write_slot] <= unit_class;
    end
  end

  // staging and grant
  // A grant in STAGE_EMPTY or SEND_BEAT1 finds a finished line that is not staged yet, and a grant in
  // STAGE_LOAD0 one whose word 1 is not read yet. Their words are read in the cycle of the grant and the
  // next, just in time for the beats.
  assign bypass = (stage_state == STAGE_EMPTY) && unit_word0 && (lines_finished == 3'd0);

  always_comb begin
    stage_state_next = stage_state;
    read_word0 = 1'b0;
    read_word1 = 1'b0;
    granted = 1'b0;
    case (stage_state)
      STAGE_EMPTY: begin
        if (bypass) begin
          stage_state_next = STAGE_WAIT1;
        end else if (lines_finished != 3'd0) begin
          read_word0 = 1'b1;
          if (grant) begin
            granted = 1'b1;
            stage_state_next = SEND_LOAD0;
          end else begin
            stage_state_next = STAGE_LOAD0;
          end
        end
      end
      STAGE_WAIT1: begin
        stage_state_next = STAGE_LOAD1;
      end
      STAGE_LOAD0, STAGE_LOAD1: begin
        read_word1 = 1'b1;
        if (grant) begin
          granted = 1'b1;
          stage_state_next = SEND_BEAT0;
        end else begin
          stage_state_next = STAGE_READY;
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
      SEND_LOAD0: begin
        read_word1 = 1'b1;
        stage_state_next = SEND_BEAT1;
      end
      default: begin
        if (lines_finished != 3'd0) begin
          read_word0 = 1'b1;
          if (grant) begin
            granted = 1'b1;
            stage_state_next = SEND_LOAD0;
          end else begin
            stage_state_next = STAGE_LOAD0;
          end
        end else begin
          stage_state_next = STAGE_EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_state <= STAGE_EMPTY;
      read_slot <= 2'd0;
      head_slot <= 2'd0;
      offer_slot <= 2'd0;
    end else begin
      stage_state <= stage_state_next;
      offer_slot <= offer_slot_next;
      if (read_word0 || bypass) begin
        read_slot <= read_slot + 2'd1;
        head_slot <= read_slot;
      end
    end
  end

  // slot and line counts
  // A slot opens for word 0 a cycle after the grant that frees it. By then the granted line's words are
  // read or held on the SRAM output, and a held word 0 is written at the earliest in the cycle after the
  // grant, so it never overwrites a word that is still to be read. A bypassed line is staged when its word
  // 1 is written, so it never counts as finished.
  assign lines_reserved_next = lines_reserved + 3'(unit_word0) - 3'(granted);
  assign lines_finished_next = lines_finished + 3'(unit_word1 && (stage_state != STAGE_WAIT1)) - 3'(read_word0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_due <= 1'b0;
      lines_reserved <= 3'd0;
      lines_finished <= 3'd0;
      slot_free <= 1'b0;
      slot_open <= 1'b1;
    end else begin
      read_due <= read_next;
      lines_reserved <= lines_reserved_next;
      lines_finished <= lines_finished_next;
      slot_free <= 1'b1;
      slot_open <= lines_reserved_next != 3'(SLOTS);
    end
  end

  // SRAM port, our reads first
  assign sram_request = unit_write || read_word0 || read_word1;
  assign sram_write = unit_write;

  always_comb begin
    sram_address = '0;
    if (read_word1) begin
      sram_address[2:0] = {head_slot, 1'b1};
    end else if (read_word0) begin
      sram_address[2:0] = {read_slot, 1'b0};
    end else begin
      sram_address[2:0] = {write_slot, unit_last};
    end
  end

  // output registers
  assign load_data = bypass || (stage_state == STAGE_LOAD0) || (stage_state == SEND_LOAD0)
                  || (stage_state == SEND_BEAT1);
  assign load_payload = bypass || (stage_state == STAGE_LOAD0) || (stage_state == SEND_LOAD0);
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

  // offers
  // The offer stands for the oldest line not granted and the second offer for the line behind it.
  // Our reads never wait, so a grant seen two cycles after the offer finds a finished line in
  // STAGE_EMPTY, SEND_BEAT1 or a staging state. A line counts from the cycle its word 0 is written
  // unless its word 1 is then held back, because it is finished by the time such a grant is seen.
  assign offer_slot_next = offer_slot + 2'(granted);
  assign head_next = (stage_state_next == STAGE_LOAD0) || (stage_state_next == STAGE_WAIT1)
                  || (stage_state_next == STAGE_LOAD1) || (stage_state_next == STAGE_READY);
  assign coming = unit_word0 && !bypass && !read_next;
  assign lines_ready = lines_finished_next + 3'(coming);
  assign offer_next = head_next || (lines_ready != 3'd0);
  assign second_next = head_next ? (lines_ready != 3'd0) : (lines_ready >= 3'd2);
  assign offer_class_d = (bypass || (!head_next && (lines_finished_next == 3'd0))) ? unit_class
                       : slot_class[offer_slot_next];
  assign second_class_d = (lines_finished_next == (head_next ? 3'd0 : 3'd1)) ? unit_class
                        : slot_class[offer_slot_next + 2'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
      offer_class <= 1'b0;
      second <= 1'b0;
      second_class <= 1'b0;
      valid <= 1'b0;
      last <= 1'b0;
      line_class <= 1'b0;
      error <= 1'b0;
    end else begin
      offer <= offer_next;
      offer_class <= offer_next && offer_class_d;
      second <= second_next;
      second_class <= second_next && second_class_d;
      valid <= (stage_state == SEND_BEAT0) || (stage_state == SEND_BEAT1) || (stage_state == SEND_LOAD0);
      last <= (stage_state == SEND_BEAT1);
      if (load_payload) begin
        line_class <= payload_d[16];
        error <= payload_d[17];
      end
    end
  end

endmodule
