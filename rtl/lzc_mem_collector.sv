// Memory-side collector: compressed lines from the lanes to mem_wr, in dispatch order
//
// The collector grants the lanes in the same rotation as the write dispatch, at most one line every two
// cycles. A granted line reaches the lane pins three cycles after the grant, is taken by an 8:1 select into
// a repeater register in the spine and from there into the output buffer at the east edge. Lane beats cannot
// be held back, so each grant reserves two places in the output queue, and a place comes back when its beat
// leaves the queue or when the reserved beat did not come.
module lzc_mem_collector #(
  // At full rate three grants are still holding five places when the next grant is decided, and it needs
  // two more, so seven places keep one line every two cycles (six give about 0.43 lines a cycle).
  parameter int DEPTH = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              edge_rst_n,
  input  logic              scan_en,

  // lanes
  input  logic [7:0]        offer,
  output logic [7:0]        grant,
  input  logic [7:0]        lane_valid,
  input  logic [7:0][255:0] lane_data,
  input  logic [7:0]        lane_last,
  input  logic [7:0][15:0]  lane_tag,
  input  logic [7:0][6:0]   lane_size,

  // memory write port
  output logic              mem_wr_valid,
  input  logic              mem_wr_ready,
  output logic [255:0]      mem_wr_data,
  output logic              mem_wr_last,
  output logic [15:0]       mem_wr_tag,
  output logic [6:0]        mem_wr_size,

  // counter events
  output logic              line_written,
  output logic              line_raw
);

  localparam int WIDTH = 256 + 16 + 7 + 1;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic [7:0]             offer_q;
  logic [7:0]             pointer;
  logic [7:0]             grant_q;
  logic [7:0]             granted_2;
  logic [7:0]             granted_3;
  logic [7:0]             granted_4;
  logic [7:0]             select_q;
  logic                   first_q;
  logic                   slot_q;
  logic [CREDIT_BITS-1:0] credit;

  logic [255:0]           select_data;
  logic                   select_last;
  logic [15:0]            select_tag;
  logic [6:0]             select_size;

  logic                   repeat_valid;
  logic [255:0]           repeat_data;
  logic                   repeat_last;
  logic [15:0]            repeat_tag;
  logic [6:0]             repeat_size;

  logic                   took;
  logic                   sent;
  logic                   sent_last_q;
  logic                   sent_raw_q;

  logic                   room;
  logic                   decide;
  logic                   missing;
  logic [CREDIT_BITS+1:0] credit_next;

  // Grant the lane at the rotation pointer. A lane comes round again only after seven other grants, at
  // least 16 cycles later, so its offer is never stale here.
  assign room = (credit >= CREDIT_BITS'(2)) | ((credit == CREDIT_BITS'(1)) & took);
  assign decide = room & ~|grant_q & |(offer_q & pointer);

  // places in the output queue
  assign missing = slot_q & ~repeat_valid;
  assign credit_next = {2'b00, credit} - {{CREDIT_BITS{1'b0}}, decide, 1'b0} + (CREDIT_BITS + 2)'(took) +
                       (CREDIT_BITS + 2)'(missing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= 8'h00;
      pointer <= 8'h01;
      grant_q <= 8'h00;
      granted_2 <= 8'h00;
      granted_3 <= 8'h00;
      granted_4 <= 8'h00;
      select_q <= 8'h00;
      first_q <= 1'b0;
      slot_q <= 1'b0;
      credit <= CREDIT_BITS'(DEPTH);
    end else begin
      offer_q <= offer;
      if (decide) begin
        pointer <= {pointer[6:0], pointer[7]};
      end
      grant_q <= pointer & {8{decide}};
      granted_2 <= grant_q;
      granted_3 <= granted_2;
      granted_4 <= granted_3;
      select_q <= granted_3 | granted_4;
      first_q <= |granted_3;
      slot_q <= |select_q;
      credit <= credit_next[CREDIT_BITS-1:0];
    end
  end

  assign grant = grant_q;

  // lane select
  always_comb begin
    select_data = '0;
    select_last = 1'b0;
    select_tag = '0;
    select_size = '0;
    for (int lane = 0; lane < 8; lane++) begin
      select_data = select_data | (lane_data[lane] & {256{select_q[lane]}});
      select_last = select_last | (lane_last[lane] & select_q[lane]);
      select_tag = select_tag | (lane_tag[lane] & {16{select_q[lane]}});
      select_size = select_size | (lane_size[lane] & {7{select_q[lane]}});
    end
  end

  // spine repeater
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_valid <= 1'b0;
    end else begin
      repeat_valid <= |(select_q & lane_valid);
    end
  end

  lzc_gated_register #(
    .WIDTH (257)
  ) u_repeat_beat (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (|select_q),
    .d       ({select_last, select_data}),
    .q       ({repeat_last, repeat_data})
  );

  // tag and size are held from the first beat of the line
  lzc_gated_register #(
    .WIDTH (23)
  ) u_repeat_line (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (first_q),
    .d       ({select_size, select_tag}),
    .q       ({repeat_size, repeat_tag})
  );

  // east edge
  lzc_output_buffer #(
    .WIDTH         (WIDTH),
    .DEPTH         (DEPTH),
    .CONTROL_WIDTH (1)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_rst_n (edge_rst_n),
    .scan_en     (scan_en),
    .in_valid    (repeat_valid),
    .in_data     ({repeat_last, repeat_size, repeat_tag, repeat_data}),
    .out_valid   (mem_wr_valid),
    .out_ready   (mem_wr_ready),
    .out_data    ({mem_wr_last, mem_wr_size, mem_wr_tag, mem_wr_data}),
    .took        (took),
    .sent        (sent)
  );

  // counter events, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last_q <= 1'b0;
      sent_raw_q <= 1'b0;
    end else begin
      sent_last_q <= mem_wr_last;
      sent_raw_q <= mem_wr_last & (mem_wr_size == 7'd64);
    end
  end

  assign line_written = sent & sent_last_q;
  assign line_raw = sent & sent_raw_q;

endmodule
