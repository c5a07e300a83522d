// Reset synchronizer: the pin is sampled on the clock, so the reset both asserts and releases on an edge
module lzc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // Assertion is synchronized too, so that no output of the design falls between clock edges, where a
  // neighbour could sample it inside its setup window.
  always_ff @(posedge clk) begin
    meta <= arst_n;
    held <= meta;
  end

  // scan mode takes the port directly
  assign rst_n = scan_mode ? arst_n : held;

endmodule
