// Outgoing line buffer and the packed_out port.
// The packer writes each result into a slot of the outgoing SRAM, and we stage the oldest line before
// offering it: word 0 goes into the output data register and word 1, if any, is read so that it waits
// on the SRAM output. A grant then needs no SRAM cycle at all, which keeps the fixed three-cycle grant
// latency whatever the packer writes. Packer writes always take the port and staging reads wait.
module lzc_lane_packed_out_ctrl #(
  parameter int SLOT_BITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         unit_valid,
  input  logic         unit_last,
  input  logic [6:0]   unit_size,
  input  logic [15:0]  unit_tag,
  output logic         sram_request,
  output logic         sram_write,
  output logic [5:0]   sram_address,
  input  logic [255:0] sram_read_data,
  output logic         release_slot,
  input  logic         grant,
  output logic         offer,
  output logic         valid,
  output logic [255:0] data,
  output logic         last,
  output logic [15:0]  tag,
  output logic [6:0]   size
);

  typedef enum logic [2:0] {
    STAGE_EMPTY,
    STAGE_LOAD0,
    STAGE_NEED1,
    STAGE_READY,
    SEND_BEAT0,
    SEND_BEAT1
  } stage_state_t;

  stage_state_t stage_state;
  stage_state_t stage_state_next;

  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_word;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS:0]   lines_finished;
  logic                 head_two;
  logic [(1 << SLOT_BITS)-1:0] slot_two;

  logic        port_free;
  logic        can_stage;
  logic        read_word0;
  logic        read_word1;
  logic        load_payload;
  logic        load_data;
  logic [22:0] table_read_data;

  // packer writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_word <= 1'b0;
    end else if (unit_valid) begin
      if (unit_last) begin
        write_slot <= write_slot + 1'b1;
        write_word <= 1'b0;
      end else begin
        write_word <= 1'b1;
      end
    end
  end

  lzc_slot_table #(
    .WIDTH      (23),
    .INDEX_BITS (SLOT_BITS)
  ) u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (unit_valid && !write_word),
    .write_index  (write_slot),
    .write_data   ({unit_size, unit_tag}),
    .read_select  ((1 << SLOT_BITS)'(1) << head_slot),
    .read_data    (table_read_data)
  );

  // Whether a line has a word 1 is kept apart from the table, so that staging can decide on it from a
  // register.
  always_ff @(posedge clk) begin
    if (unit_valid && !write_word) begin
      slot_two[write_slot] <= (unit_size > 7'd32);
    end
  end

  // staging and grant
  assign port_free = !unit_valid;
  assign can_stage = (lines_finished != '0) && port_free;

  always_comb begin
    stage_state_next = stage_state;
    read_word0 = 1'b0;
    read_word1 = 1'b0;
    case (stage_state)
      STAGE_EMPTY: begin
        if (can_stage) begin
          read_word0 = 1'b1;
          stage_state_next = STAGE_LOAD0;
        end
      end
      STAGE_LOAD0: begin
        if (!head_two) begin
          stage_state_next = STAGE_READY;
        end else if (port_free) begin
          read_word1 = 1'b1;
          stage_state_next = STAGE_READY;
        end else begin
          stage_state_next = STAGE_NEED1;
        end
      end
      STAGE_NEED1: begin
        if (port_free) begin
          read_word1 = 1'b1;
          stage_state_next = STAGE_READY;
        end
      end
      STAGE_READY: begin
        if (grant) begin
          stage_state_next = SEND_BEAT0;
        end
      end
      SEND_BEAT0: begin
        if (head_two) begin
          stage_state_next = SEND_BEAT1;
        end else if (can_stage) begin
          read_word0 = 1'b1;
          stage_state_next = STAGE_LOAD0;
        end else begin
          stage_state_next = STAGE_EMPTY;
        end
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

  // The slot goes back to the compress side a cycle after staging, which keeps the table read out of
  // the reservation count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_state <= STAGE_EMPTY;
      read_slot <= '0;
      head_slot <= '0;
      head_two <= 1'b0;
      lines_finished <= '0;
      release_slot <= 1'b0;
    end else begin
      stage_state <= stage_state_next;
      release_slot <= (stage_state_next == STAGE_READY) && (stage_state != STAGE_READY);
      if (read_word0) begin
        read_slot <= read_slot + 1'b1;
        head_slot <= read_slot;
        head_two <= slot_two[read_slot];
      end
      lines_finished <= lines_finished + (SLOT_BITS+1)'(unit_valid && unit_last) - (SLOT_BITS+1)'(read_word0);
    end
  end

  // SRAM port, packer first
  assign sram_request = unit_valid || read_word0 || read_word1;
  assign sram_write = unit_valid;

  always_comb begin
    sram_address = '0;
    if (unit_valid) begin
      sram_address[SLOT_BITS:0] = {write_slot, write_word};
    end else if (read_word1) begin
      sram_address[SLOT_BITS:0] = {head_slot, 1'b1};
    end else begin
      sram_address[SLOT_BITS:0] = {read_slot, 1'b0};
    end
  end

  // output registers
  assign load_payload = (stage_state == STAGE_LOAD0);
  assign load_data = (stage_state == STAGE_LOAD0) || (stage_state == SEND_BEAT1);

  lzc_gated_register #(
    .WIDTH (256)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_data),
    .d       (sram_read_data),
    .q       (data)
  );

  lzc_gated_register #(
    .WIDTH (23)
  ) u_payload (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_payload),
    .d       (table_read_data),
    .q       ({size, tag})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
      valid <= 1'b0;
      last <= 1'b0;
    end else begin
      offer <= (stage_state_next == STAGE_READY);
      valid <= (stage_state == SEND_BEAT0) || (stage_state == SEND_BEAT1);
      last <= (stage_state == SEND_BEAT1) || ((stage_state == SEND_BEAT0) && !head_two);
    end
  end

endmodule
