// Edge input register pair with a registered ready
//
// Each beat goes from the pins straight into one of two clock-gated registers, which load whenever they are
// free, so the data path has no logic from the valid pin. The valid pin only sets a flop, and the beat counts
// as stored from the next cycle. The ready register assumes a beat arrives in every cycle it was high, which
// keeps a free register for it and still lets one beat a cycle through while the reader keeps up.
module lzc_input_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       filled;
  logic             write_pointer;
  logic             read_pointer;
  logic             head_pointer;
  logic             ready_q;
  logic             accepted_q;

  logic [1:0]       filled_now;
  logic             write_now;
  logic             pop;
  logic [1:0]       filled_next;
  logic             ready_next;

  // state including last cycle's beat
  always_comb begin
    filled_now = filled;
    filled_now[write_pointer] = filled[write_pointer] | accepted_q;
    write_now = write_pointer ^ accepted_q;
  end

  // Entries fill in order from the read pointer, so any filled entry means a valid head. The data select has
  // a copy of the read pointer to itself, which keeps the control off its buffer tree.
  assign out_valid = |filled_now;
  assign out_data = entry[head_pointer];
  assign pop = out_pop & out_valid;

  always_comb begin
    filled_next = filled_now;
    filled_next[read_pointer] = filled_now[read_pointer] & ~pop;
  end

  // ready only while a beat in this cycle and one in the next both fit
  assign ready_next = ~(filled_next[0] & filled_next[1]) & ~((filled_next[0] | filled_next[1]) & ready_q);

  // payload
  for (genvar index = 0; index < 2; index++) begin : g_entry
    lzc_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    ((write_now == 1'(index)) & ~filled_now[index]),
      .d       (in_data),
      .q       (entry[index])
    );
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_pointer <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      filled <= filled_next;
      write_pointer <= write_now;
      read_pointer <= read_pointer ^ pop;
      head_pointer <= read_pointer ^ pop;
      accepted_q <= in_valid & ready_q;
    end
  end

  // The ready register is reset a cycle ahead of the rest, so the last beat that it lets in still finds
  // the buffer running.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign in_ready = ready_q;

endmodule
