// Edge output register with a skid queue behind it
//
// Beats from the collector are written into a small queue, and the output register at the edge takes the
// oldest one, or the incoming beat directly when the queue is empty. The ready pin drives only the output
// register's clock gate and two flops, took_q (the head left, seen by the queue a cycle later) and sent_q. The
// collector keeps its grants within the queue's depth, so every incoming beat finds a place.
module lzc_output_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 7,
  parameter int CONTROL_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             took,
  output logic             sent
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic             took_q;
  logic             sent_q;
  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic [CONTROL_WIDTH-1:0] hold_control;

  logic [DEPTH-1:0] read_now;
  logic [DEPTH-1:0] filled_now;
  logic             empty_now;
  logic [WIDTH-1:0] stored;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             load;

  // drop the head taken last cycle
  assign read_now = took_q ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
  assign filled_now = filled & ~(read_select & {DEPTH{took_q}});
  assign empty_now = ~|filled_now;

  // head of queue, or the incoming beat
  always_comb begin
    stored = '0;
    for (int index = 0; index < DEPTH; index++) begin
      stored = stored | (entry[index] & {WIDTH{read_now[index]}});
    end
  end

  assign head_valid = empty_now ? in_valid : 1'b1;
  assign head_data = empty_now ? in_data : stored;

  // ready pin
  assign load = out_ready | ~hold_valid;

  // queue payload
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    lzc_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (in_valid & write_select[index]),
      .d       (in_data),
      .q       (entry[index])
    );
  end

  // The ready pin reaches only this clock gate's enable, not a mux in front of every bit.
  lzc_gated_register #(
    .WIDTH (WIDTH - CONTROL_WIDTH)
  ) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .d       (head_data[WIDTH-CONTROL_WIDTH-1:0]),
    .q       (hold_data[WIDTH-CONTROL_WIDTH-1:0])
  );

  // The top bits of the word are control outputs (last, error, class), which must be known from reset on,
  // so they sit in a few reset flops beside the gated register and read 0 while no beat is held. With the
  // valid flop they take their reset a cycle ahead of the queue, so the pins fall on a clock edge while
  // the logic behind them still counts the last beat out.
  always_ff @(posedge clk) begin
    if (!valid_rst_n) begin
      hold_valid <= 1'b0;
      hold_control <= '0;
    end else if (load) begin
      hold_valid <= head_valid;
      hold_control <= head_data[WIDTH-1 -: CONTROL_WIDTH] & {CONTROL_WIDTH{head_valid}};
    end
  end

  assign hold_data[WIDTH-1 -: CONTROL_WIDTH] = hold_control;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      took_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      filled <= filled_now | (write_select & {DEPTH{in_valid}});
      if (in_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      read_select <= read_now;
      took_q <= load & head_valid;
      sent_q <= out_ready & hold_valid;
    end
  end

  assign out_valid = hold_valid;
  assign out_data = hold_data;
  assign took = took_q;
  assign sent = sent_q;

endmodule
