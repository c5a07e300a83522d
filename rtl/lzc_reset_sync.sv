// Reset synchronizer: asserted at once, released on the second clock edge
module lzc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // These two flops are not scanned, so shift mode takes the port directly.
  assign rst_n = scan_mode ? arst_n : held;

endmodule
