// Lane input register: valid flop and a payload register loaded with each beat
module lzc_port_stage #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  lzc_gated_register #(
    .WIDTH (WIDTH)
  ) u_payload (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (in_valid),
    .d       (in_data),
    .q       (out_data)
  );

endmodule
