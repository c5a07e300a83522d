// Edge input register pair with a registered ready
//
// Each beat goes from the pins straight into one of two registers, which load whenever they are free, so the
// data path has no logic from the valid pin. The valid pin only sets a flop, and the beat counts as stored
// from the next cycle. The ready register assumes a beat arrives in every cycle it was high, which keeps a
// free register for it and still lets one beat a cycle through while the reader keeps up.
module lzc_input_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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

  // head
  assign out_valid = filled_now[read_pointer];
  assign out_data = entry[read_pointer];
  assign pop = out_pop & out_valid;

  always_comb begin
    filled_next = filled_now;
    filled_next[read_pointer] = filled_now[read_pointer] & ~pop;
  end

  // ready only while a beat in this cycle and one in the next both fit
  assign ready_next = ~(filled_next[0] & filled_next[1]) & ~((filled_next[0] | filled_next[1]) & ready_q);

  // payload
  always_ff @(posedge clk) begin
    if (!filled_now[write_now]) begin
      entry[write_now] <= in_data;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      filled <= filled_next;
      write_pointer <= write_now;
      read_pointer <= read_pointer ^ pop;
      ready_q <= ready_next;
      accepted_q <= in_valid & ready_q;
    end
  end

  // falls with the edge reset before the next clock edge
  assign in_ready = ready_q & rst_n;

endmodule
