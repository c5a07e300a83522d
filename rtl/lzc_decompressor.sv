// Line decompressor of the lane.
// Takes one stored line (one or two words) and returns the expanded 64-byte line as two words.
module lzc_decompressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [6:0]   in_size,
  input  logic         in_error,
  input  logic [15:0]  in_tag,
  input  logic         in_class,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_error,
  output logic [15:0]  out_tag,
  output logic         out_class
);

  assign in_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_last = 1'b0;
  assign out_error = 1'b0;
  assign out_tag = '0;
  assign out_class = 1'b0;

endmodule
