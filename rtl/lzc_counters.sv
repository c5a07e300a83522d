// Line counters of the core domain and their snapshot for the register bank
//
// The four counters count the events of the collectors. Each is split into two 16-bit halves, and the carry
// into the upper half is registered, so the count is whole again one cycle after a carry. A snapshot of all
// four is taken when the register bank has acknowledged the previous one and no carry is pending, and the
// request toggles with it. The snapshot then stays unchanged until the acknowledge comes back, and after a
// reset until the register bank's echo of that reset has risen and fallen, because clearing a request of 1
// makes one up that the bank copies from the held snapshot until it has seen the reset.
module lzc_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          line_written,
  input  logic          line_raw,
  input  logic          line_read,
  input  logic          decode_error,
  input  logic          snapshot_ack,
  input  logic          reset_echo,
  output logic          snapshot_request,
  output logic [127:0]  snapshot
);

  logic [3:0]       event_q;
  logic [3:0][15:0] lower;
  logic [3:0][15:0] upper;
  logic [3:0]       carry_q;
  logic             ack_sync;
  logic             echo_sync;
  logic             echo_q;
  logic             waiting_q;
  logic             request_q;
  logic             take;

  // counters, one cycle behind their events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 4'd0;
      lower <= '0;
      upper <= '0;
      carry_q <= 4'd0;
    end else begin
      event_q <= {decode_error, line_read, line_raw, line_written};
      for (int index = 0; index < 4; index++) begin
        lower[index] <= lower[index] + 16'(event_q[index]);
        carry_q[index] <= event_q[index] & (&lower[index]);
        upper[index] <= upper[index] + 16'(carry_q[index]);
      end
    end
  end

  // toggle handshake
  lzc_sync_2ff u_ack_sync (
    .clk (clk),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  lzc_sync_2ff u_echo_sync (
    .clk (clk),
    .d   (reset_echo),
    .q   (echo_sync)
  );

  // wait for the echo of the last reset to fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_q <= 1'b0;
      waiting_q <= 1'b1;
    end else begin
      echo_q <= echo_sync;
      if (echo_q && !echo_sync) begin
        waiting_q <= 1'b0;
      end
    end
  end

  assign take = ~waiting_q & (ack_sync == request_q) & ~|carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= ~request_q;
    end
  end

  // held during reset, because the register bank may still be copying it
  lzc_gated_register #(
    .WIDTH (128)
  ) u_snapshot (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rst_n & take),
    .d       ({upper[3], lower[3], upper[2], lower[2], upper[1], lower[1], upper[0], lower[0]}),
    .q       (snapshot)
  );

  assign snapshot_request = request_q;

endmodule
