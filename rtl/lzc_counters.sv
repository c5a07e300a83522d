// Line counters of the core domain and their snapshot for the register bank
//
// The four counters count the events of the collectors. A snapshot of all four is taken whenever the
// register bank has acknowledged the previous one, and the request toggles with each new snapshot. The
// snapshot stays unchanged until the acknowledge comes back, so the register bank can copy it whole.
module lzc_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          line_written,
  input  logic          line_raw,
  input  logic          line_read,
  input  logic          decode_error,
  input  logic          snapshot_ack,
  output logic          snapshot_request,
  output logic [127:0]  snapshot
);

  logic [31:0] lines_written;
  logic [31:0] lines_raw;
  logic [31:0] lines_read;
  logic [31:0] decode_errors;
  logic [3:0]  event_q;
  logic        ack_sync;
  logic        request_q;
  logic        idle;

  // counters, one cycle behind their events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 4'd0;
      lines_written <= '0;
      lines_raw <= '0;
      lines_read <= '0;
      decode_errors <= '0;
    end else begin
      event_q <= {decode_error, line_read, line_raw, line_written};
      lines_written <= lines_written + 32'(event_q[0]);
      lines_raw <= lines_raw + 32'(event_q[1]);
      lines_read <= lines_read + 32'(event_q[2]);
      decode_errors <= decode_errors + 32'(event_q[3]);
    end
  end

  // toggle handshake
  lzc_sync_2ff u_ack_sync (
    .clk (clk),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  assign idle = ack_sync == request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (idle) begin
      request_q <= ~request_q;
    end
  end

  // held during reset, because the register bank may still be copying it
  lzc_gated_register #(
    .WIDTH (128)
  ) u_snapshot (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (rst_n & idle),
    .d       ({decode_errors, lines_read, lines_raw, lines_written}),
    .q       (snapshot)
  );

  assign snapshot_request = request_q;

endmodule
