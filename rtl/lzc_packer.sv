// Token packer of the lane.
// Packs each window of tokens least significant bit first into a 384-bit buffer and writes the stored line at
// its end, either the stream in one or two words or the raw line in two words.
module lzc_packer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         token_valid,
  input  logic         token_first,
  input  logic         token_last,
  input  logic [3:0]   token_literal,
  input  logic [3:0]   token_copy,
  input  logic [31:0]  token_bytes,
  input  logic [5:0]   token_offset,
  input  logic [5:0]   token_length,

  input  logic [511:0] line_data,
  input  logic [15:0]  line_tag,
  input  logic         line_raw,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic [6:0]   out_size,
  output logic [15:0]  out_tag
);

endmodule
