// Dispatcher: host write lines and memory read lines to the lanes, each in its own strict rotation
//
// Beats enter edge input buffers at the west (host write) and east (memory read) edges and cross the spine
// on two broadcast buses, each through one repeater register, with a valid per lane. A line starts only when
// the lane at the rotation pointer has shown ready, and a lane that is not ready stalls its rotation. Out of
// reset the lanes are empty, and the rotations take them as ready until lane 0 has shown its ready. Host
// write lines are counted as two beats, and memory read lines end with mem_rd_last.
module lzc_dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         edge_rst_n,
  input  logic         scan_en,
  input  logic         compress_enable,

  // host write port
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [255:0] host_wr_data,
  input  logic [15:0]  host_wr_tag,

  // memory read port
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [255:0] mem_rd_data,
  input  logic         mem_rd_last,
  input  logic [15:0]  mem_rd_tag,
  input  logic         mem_rd_class,
  input  logic [6:0]   mem_rd_size,

  // raw bus to the lanes
  input  logic [7:0]   raw_ready,
  output logic [7:0]   raw_valid,
  output logic [255:0] raw_data,
  output logic         raw_last,
  output logic [15:0]  raw_tag,
  output logic         raw_compress,

  // packed bus to the lanes
  input  logic [7:0]   packed_ready,
  output logic [7:0]   packed_valid,
  output logic [255:0] packed_data,
  output logic         packed_last,
  output logic [15:0]  packed_tag,
  output logic         packed_class,
  output logic [6:0]   packed_size
);

  localparam int WEST_WIDTH = 1 + 16 + 256;
  localparam int EAST_WIDTH = 1 + 1 + 7 + 16 + 256;

  // west edge
  logic         west_valid;
  logic         west_compress;
  logic [15:0]  west_tag;
  logic [255:0] west_data;
  logic         write_send;

  // The control bit is stored with every beat, and the lane samples it with the first one.
  lzc_input_buffer #(
    .WIDTH (WEST_WIDTH)
  ) u_west (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (edge_rst_n),
    .scan_en     (scan_en),
    .in_valid    (host_wr_valid),
    .in_ready    (host_wr_ready),
    .in_data     ({compress_enable, host_wr_tag, host_wr_data}),
    .out_valid   (west_valid),
    .out_data    ({west_compress, west_tag, west_data}),
    .out_pop     (write_send)
  );

  // write rotation
  // The lanes leave reset two cycles after us and show their readies a cycle later, while the edge registers
  // already take lines. The earliest beat reaches a lane a cycle after it leaves reset, so a further reset
  // register in front of the lanes would have to delay the edge readies as well.
  logic [7:0] raw_ready_q;
  logic       write_starting;
  logic [7:0] write_lane;
  logic       write_second;

  assign write_send = west_valid & (write_second | |(raw_ready_q & write_lane));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_ready_q <= 8'hff;
      write_starting <= 1'b1;
      write_lane <= 8'h01;
      write_second <= 1'b0;
      raw_valid <= 8'h00;
    end else begin
      raw_ready_q <= raw_ready | {8{write_starting}};
      write_starting <= write_starting & ~raw_ready[0];
      if (write_send) begin
        write_second <= ~write_second;
      end
      if (write_send && write_second) begin
        write_lane <= {write_lane[6:0], write_lane[7]};
      end
      raw_valid <= write_lane & {8{write_send}};
    end
  end

  // raw bus repeater
  lzc_gated_register #(
    .WIDTH (WEST_WIDTH + 1)
  ) u_raw_bus (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (write_send),
    .d       ({write_second, west_compress, west_tag, west_data}),
    .q       ({raw_last, raw_compress, raw_tag, raw_data})
  );

  // east edge
  logic         east_valid;
  logic         east_last;
  logic         east_class;
  logic [6:0]   east_size;
  logic [15:0]  east_tag;
  logic [255:0] east_data;
  logic         read_send;

  lzc_input_buffer #(
    .WIDTH (EAST_WIDTH)
  ) u_east (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (edge_rst_n),
    .scan_en     (scan_en),
    .in_valid    (mem_rd_valid),
    .in_ready    (mem_rd_ready),
    .in_data     ({mem_rd_last, mem_rd_class, mem_rd_size, mem_rd_tag, mem_rd_data}),
    .out_valid   (east_valid),
    .out_data    ({east_last, east_class, east_size, east_tag, east_data}),
    .out_pop     (read_send)
  );

  // read rotation, started like the write rotation
  logic [7:0] packed_ready_q;
  logic       read_starting;
  logic [7:0] read_lane;
  logic       read_within;

  assign read_send = east_valid & (read_within | |(packed_ready_q & read_lane));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_ready_q <= 8'hff;
      read_starting <= 1'b1;
      read_lane <= 8'h01;
      read_within <= 1'b0;
      packed_valid <= 8'h00;
    end else begin
      packed_ready_q <= packed_ready | {8{read_starting}};
      read_starting <= read_starting & ~packed_ready[0];
      if (read_send) begin
        read_within <= ~east_last;
      end
      if (read_send && east_last) begin
        read_lane <= {read_lane[6:0], read_lane[7]};
      end
      packed_valid <= read_lane & {8{read_send}};
    end
  end

  // packed bus repeater
  lzc_gated_register #(
    .WIDTH (EAST_WIDTH)
  ) u_packed_bus (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (read_send),
    .d       ({east_last, east_class, east_size, east_tag, east_data}),
    .q       ({packed_last, packed_class, packed_size, packed_tag, packed_data})
  );

endmodule
