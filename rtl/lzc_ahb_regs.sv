// AHB-Lite register bank on hclk
//
// The slave has no wait states. An address phase is registered, a write takes effect at the end of its data
// phase, and read data comes from the registered address during the data phase. The counter copies are
// loaded from the core snapshot on each toggle of its request and are cleared while the core domain is in
// reset and for one hclk cycle after. hresetn is a synchronous reset of the bus side, so an access right
// after its release is served, and it leaves the handshake's acknowledge and reset echo alone.
module lzc_ahb_regs (
  input  logic          hclk,
  input  logic          hresetn,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq,

  // core domain
  input  logic          core_rst_n,
  input  logic          snapshot_request,
  input  logic [127:0]  snapshot,
  output logic          snapshot_ack,
  output logic          reset_echo,
  output logic          compress_enable
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C5A_4301;

  logic        access_q;
  logic        write_q;
  logic        word_q;
  logic [9:0]  word_address_q;
  logic        compress_enable_q;
  logic        irq_enable_q;
  logic        error_seen_q;
  logic        irq_q;
  logic        ack_q;
  logic        echo_q;
  logic [31:0] lines_written_q;
  logic [31:0] lines_raw_q;
  logic [31:0] lines_read_q;
  logic [31:0] decode_errors_q;

  logic        core_running;
  logic        core_in_reset;
  logic        core_held;
  logic        request_sync;
  logic        load;
  logic        write_enable;
  logic        new_error;
  logic [31:0] read_data;

  // crossings from the core domain
  lzc_sync_2ff u_reset_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  lzc_sync_2ff u_request_sync (
    .clk (hclk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign core_in_reset = ~core_running;
  assign load = request_sync ^ ack_q;

  // toggle handshake
  // The acknowledge follows the synchronized request in every cycle, in either reset too, so it never shows
  // a request that the core did not make. The extra held cycle lets a request that the core reset withdrew
  // settle in request_sync before copies resume, and the counters wait for the echo's fall.
  always_ff @(posedge hclk) begin
    ack_q <= request_sync;
    echo_q <= core_in_reset;
  end

  assign core_held = core_in_reset | echo_q;

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      word_q <= 1'b0;
      word_address_q <= '0;
    end else begin
      access_q <= ahb_hsel & ahb_htrans[1] & ahb_hready;
      write_q <= ahb_hwrite;
      word_q <= ahb_hsize == 3'd2;
      word_address_q <= ahb_haddr[11:2];
    end
  end

  assign write_enable = access_q & write_q & word_q;

  // Set error_seen when the copied error count moves, and let the set win over a clear in the same cycle.
  assign new_error = load & ~core_held & (snapshot[127:96] != decode_errors_q);

  // control and status
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      compress_enable_q <= 1'b1;
      irq_enable_q <= 1'b0;
      error_seen_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (write_enable && word_address_q == 10'd1) begin
        compress_enable_q <= ahb_hwdata[0];
        irq_enable_q <= ahb_hwdata[1];
      end
      if (new_error) begin
        error_seen_q <= 1'b1;
      end else if (write_enable && word_address_q == 10'd2 && ahb_hwdata[1]) begin
        error_seen_q <= 1'b0;
      end
      irq_q <= error_seen_q & irq_enable_q;
    end
  end

  // counter copies
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lines_written_q <= '0;
      lines_raw_q <= '0;
      lines_read_q <= '0;
      decode_errors_q <= '0;
    end else begin
      if (core_held) begin
        lines_written_q <= '0;
        lines_raw_q <= '0;
        lines_read_q <= '0;
        decode_errors_q <= '0;
      end else if (load) begin
        lines_written_q <= snapshot[31:0];
        lines_raw_q <= snapshot[63:32];
        lines_read_q <= snapshot[95:64];
        decode_errors_q <= snapshot[127:96];
      end
    end
  end

  // data phase
  always_comb begin
    case (word_address_q)
      10'd0: read_data = IDENTIFICATION;
      10'd1: read_data = {30'd0, irq_enable_q, compress_enable_q};
      10'd2: read_data = {30'd0, error_seen_q, core_in_reset};
      10'd4: read_data = lines_written_q;
      10'd5: read_data = lines_raw_q;
      10'd6: read_data = lines_read_q;
      10'd7: read_data = decode_errors_q;
      default: read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_data & {32{access_q & ~write_q}};
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_irq = irq_q;
  assign snapshot_ack = ack_q;
  assign reset_echo = echo_q;
  assign compress_enable = compress_enable_q;

endmodule
