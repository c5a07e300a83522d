// Side information of the line slots, one clock-gated register per slot and a one-hot read select
module lzc_slot_table #(
  parameter int WIDTH = 16,
  parameter int INDEX_BITS = 5
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         write_enable,
  input  logic [INDEX_BITS-1:0]        write_index,
  input  logic [WIDTH-1:0]             write_data,
  input  logic [(1 << INDEX_BITS)-1:0] read_select,
  output logic [WIDTH-1:0]             read_data
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    lzc_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (write_enable && (write_index == INDEX_BITS'(slot))),
      .d       (write_data),
      .q       (entries[slot])
    );
  end

  always_comb begin
    read_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_data = read_data | (entries[slot] & {WIDTH{read_select[slot]}});
    end
  end

endmodule
