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
  // The select is built from cells, because synthesis mapped a plain mux with a redundant term through
  // which the pin reached the reset tree in functional mode without passing the two flops.
  logic functional;

  INVx1_ASAP7_75t_R u_mode (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (held),
    .Y  (rst_n)
  );

endmodule
