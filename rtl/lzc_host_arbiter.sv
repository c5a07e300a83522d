// Round-robin choice among the lanes that offer an expanded line
module lzc_host_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [7:0] request,
  input  logic [7:0] request_class,
  output logic [7:0] grant
);

  logic [7:0] after_last;
  logic [7:0] upper;
  logic [7:0] pool;
  logic [7:0] pick;
  logic [7:0] after_pick;
  logic       seen;
  logic       passed;

  // lanes after the last one served come first
  assign upper = request & after_last;
  assign pool = |upper ? upper : request;

  always_comb begin
    pick = 8'h00;
    seen = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      pick[lane] = pool[lane] & ~seen;
      seen = seen | pool[lane];
    end
  end

  assign grant = pick & {8{enable}};

  always_comb begin
    passed = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      after_pick[lane] = passed;
      passed = passed | pick[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 8'hFF;
    end else if (|grant) begin
      after_last <= after_pick;
    end
  end

endmodule
