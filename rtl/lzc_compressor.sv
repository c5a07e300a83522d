// Line compressor of the lane.
// The raw line is loaded into a 64-byte ring that rotates by four bytes a cycle, so the byte comparators see
// the current group and its history at fixed places. Match vectors run two groups ahead of the selection loop,
// which carries the candidate set of the running copy from group to group. Tokens leave one window of four
// line positions per cycle, each position holding its literal or the copy that ends there.
module lzc_compressor #(
  parameter int WINDOW = 63
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_raw,
  input  logic [15:0]  in_tag,

  output logic         token_valid,
  output logic         token_first,
  output logic         token_last,
  output logic [3:0]   token_literal,
  output logic [3:0]   token_copy,
  output logic [31:0]  token_bytes,
  output logic [5:0]   token_offset,
  output logic [5:0]   token_length,

  output logic [511:0] line_data,
  output logic [15:0]  line_tag,
  output logic         line_raw
);

endmodule
