// Host-side collector: expanded lines from the lanes to host_rd
//
// The arbiter picks one of the lanes that offer a line, at most one grant every two cycles. The line's two
// beats reach the lane pins three cycles after the grant, go through an 8:1 select into a repeater register
// in the spine and on to the output buffer at the west edge, where each grant holds two places in the queue.
// The registered offers show a grant three cycles later, so in the two decisions before that a lane
// granted in the last two cycles counts by its registered second offer, which stands for the line behind.
module lzc_host_collector #(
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
  input  logic [7:0]        offer_class,
  input  logic [7:0]        second,
  input  logic [7:0]        second_class,
  output logic [7:0]        grant,
  input  logic [7:0]        lane_valid,
  input  logic [7:0][255:0] lane_data,
  input  logic [7:0]        lane_last,
  input  logic [7:0][15:0]  lane_tag,
  input  logic [7:0]        lane_class,
  input  logic [7:0]        lane_error,

  // host read port
  output logic              host_rd_valid,
  input  logic              host_rd_ready,
  output logic [255:0]      host_rd_data,
  output logic              host_rd_last,
  output logic [15:0]       host_rd_tag,
  output logic              host_rd_class,
  output logic              host_rd_error,

  // counter events
  output logic              line_read,
  output logic              decode_error
);

  localparam int WIDTH = 256 + 16 + 3;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic [7:0]             offer_q;
  logic [7:0]             offer_class_q;
  logic [7:0]             second_q;
  logic [7:0]             second_class_q;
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
  logic                   select_class;
  logic                   select_error;

  logic                   repeat_valid;
  logic [255:0]           repeat_data;
  logic                   repeat_last;
  logic [15:0]            repeat_tag;
  logic                   repeat_class;
  logic                   repeat_error;

  logic                   took;
  logic                   sent;
  logic                   sent_last_q;
  logic                   sent_error_q;

  logic [7:0]             recent;
  logic [7:0]             fresh;
  logic [7:0]             fresh_class;
  logic                   room;
  logic                   enable;
  logic [7:0]             decision;
  logic                   missing;
  logic [CREDIT_BITS+1:0] credit_next;

  // offers, the line behind for a lane granted in the last two cycles
  assign recent = granted_2 | granted_3;
  assign fresh = (offer_q & ~recent) | (second_q & recent);
  assign fresh_class = (offer_class_q & ~recent) | (second_class_q & recent);

  assign room = (credit >= CREDIT_BITS'(2)) | ((credit == CREDIT_BITS'(1)) & took);
  assign enable = room & ~|grant_q;

  // arbitration
  lzc_host_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .request       (fresh),
    .request_class (fresh_class),
    .grant         (decision)
  );

  // places in the output queue
  assign missing = slot_q & ~repeat_valid;
  assign credit_next = {2'b00, credit} - {{CREDIT_BITS{1'b0}}, |decision, 1'b0} + (CREDIT_BITS + 2)'(took) +
                       (CREDIT_BITS + 2)'(missing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= 8'h00;
      offer_class_q <= 8'h00;
      second_q <= 8'h00;
      second_class_q <= 8'h00;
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
      offer_class_q <= offer_class;
      second_q <= second;
      second_class_q <= second_class;
      grant_q <= decision;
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
    select_class = 1'b0;
    select_error = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      select_data = select_data | (lane_data[lane] & {256{select_q[lane]}});
      select_last = select_last | (lane_last[lane] & select_q[lane]);
      select_tag = select_tag | (lane_tag[lane] & {16{select_q[lane]}});
      select_class = select_class | (lane_class[lane] & select_q[lane]);
      select_error = select_error | (lane_error[lane] & select_q[lane]);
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

  // tag, class and error are held from the first beat of the line
  lzc_gated_register #(
    .WIDTH (18)
  ) u_repeat_line (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (first_q),
    .d       ({select_error, select_class, select_tag}),
    .q       ({repeat_error, repeat_class, repeat_tag})
  );

  // west edge
  lzc_output_buffer #(
    .WIDTH         (WIDTH),
    .DEPTH         (DEPTH),
    .CONTROL_WIDTH (3)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_rst_n (edge_rst_n),
    .scan_en     (scan_en),
    .in_valid    (repeat_valid),
    .in_data     ({repeat_last, repeat_error, repeat_class, repeat_tag, repeat_data}),
    .out_valid   (host_rd_valid),
    .out_ready   (host_rd_ready),
    .out_data    ({host_rd_last, host_rd_error, host_rd_class, host_rd_tag, host_rd_data}),
    .took        (took),
    .sent        (sent)
  );

  // counter events, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last_q <= 1'b0;
      sent_error_q <= 1'b0;
    end else begin
      sent_last_q <= host_rd_last;
      sent_error_q <= host_rd_last & host_rd_error;
    end
  end

  assign line_read = sent & sent_last_q;
  assign decode_error = sent & sent_error_q;

endmodule
