// Jostaberry-LZC top level: register bank, dispatcher, collectors and eight lanes
module lzc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // host write, west
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [255:0] host_wr_data,
  input  logic         host_wr_last,
  input  logic [15:0]  host_wr_tag,

  // host read, west
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [255:0] host_rd_data,
  output logic         host_rd_last,
  output logic [15:0]  host_rd_tag,
  output logic         host_rd_class,
  output logic         host_rd_error,

  // memory write, east
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [255:0] mem_wr_data,
  output logic         mem_wr_last,
  output logic [15:0]  mem_wr_tag,
  output logic [6:0]   mem_wr_size,

  // memory read, east
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [255:0] mem_rd_data,
  input  logic         mem_rd_last,
  input  logic [15:0]  mem_rd_tag,
  input  logic         mem_rd_class,
  input  logic [6:0]   mem_rd_size,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // core reset
  // One synchronizer serves the whole core domain, so every part sees the reset on the same edge. The
  // handshake registers at the edges are reset a cycle before the logic behind them and released with it,
  // so no port takes or offers a beat while that logic is in reset.
  logic core_rst_n_synced;
  logic core_rst_n_central;
  logic edge_rst_n;
  logic [7:0] lane_rst_n;

  lzc_reset_sync u_reset_central (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n_synced)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_central <= core_rst_n_synced;
  end

  assign edge_rst_n = core_rst_n_synced & core_rst_n_central;

  // one register per lane, placed beside its lane
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {8{core_rst_n_central}};
  end

  // control bit into the core domain
  logic compress_enable_hclk;
  logic compress_enable;

  lzc_sync_2ff u_compress_sync (
    .clk (core_clk),
    .d   (compress_enable_hclk),
    .q   (compress_enable)
  );

  // lane buses
  logic [7:0]        raw_in_valid;
  logic [7:0]        raw_in_ready;
  logic [255:0]      raw_in_data;
  logic              raw_in_last;
  logic [15:0]       raw_in_tag;
  logic              raw_in_compress;

  logic [7:0]        packed_in_valid;
  logic [7:0]        packed_in_ready;
  logic [255:0]      packed_in_data;
  logic              packed_in_last;
  logic [15:0]       packed_in_tag;
  logic              packed_in_class;
  logic [6:0]        packed_in_size;

  logic [7:0]        packed_out_offer;
  logic [7:0]        packed_out_grant;
  logic [7:0]        packed_out_valid;
  logic [7:0][255:0] packed_out_data;
  logic [7:0]        packed_out_last;
  logic [7:0][15:0]  packed_out_tag;
  logic [7:0][6:0]   packed_out_size;

  logic [7:0]        raw_out_offer;
  logic [7:0]        raw_out_offer_class;
  logic [7:0]        raw_out_offer_second;
  logic [7:0]        raw_out_offer_second_class;
  logic [7:0]        raw_out_grant;
  logic [7:0]        raw_out_valid;
  logic [7:0][255:0] raw_out_data;
  logic [7:0]        raw_out_last;
  logic [7:0][15:0]  raw_out_tag;
  logic [7:0]        raw_out_class;
  logic [7:0]        raw_out_error;

  // dispatcher
  lzc_dispatcher u_dispatcher (
    .clk             (core_clk),
    .rst_n           (core_rst_n_central),
    .edge_rst_n      (edge_rst_n),
    .scan_en         (scan_en),
    .compress_enable (compress_enable),
    .host_wr_valid   (host_wr_valid),
    .host_wr_ready   (host_wr_ready),
    .host_wr_data    (host_wr_data),
    .host_wr_tag     (host_wr_tag),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_ready    (mem_rd_ready),
    .mem_rd_data     (mem_rd_data),
    .mem_rd_last     (mem_rd_last),
    .mem_rd_tag      (mem_rd_tag),
    .mem_rd_class    (mem_rd_class),
    .mem_rd_size     (mem_rd_size),
    .raw_ready       (raw_in_ready),
    .raw_valid       (raw_in_valid),
    .raw_data        (raw_in_data),
    .raw_last        (raw_in_last),
    .raw_tag         (raw_in_tag),
    .raw_compress    (raw_in_compress),
    .packed_ready    (packed_in_ready),
    .packed_valid    (packed_in_valid),
    .packed_data     (packed_in_data),
    .packed_last     (packed_in_last),
    .packed_tag      (packed_in_tag),
    .packed_class    (packed_in_class),
    .packed_size     (packed_in_size)
  );

  // lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    lzc_lane u_lane (
      .core_clk            (core_clk),
      .rst_n               (lane_rst_n[lane]),
      .compress_enable     (raw_in_compress),
      .raw_in_valid        (raw_in_valid[lane]),
      .raw_in_ready        (raw_in_ready[lane]),
      .raw_in_data         (raw_in_data),
      .raw_in_last         (raw_in_last),
      .raw_in_tag          (raw_in_tag),
      .packed_out_offer    (packed_out_offer[lane]),
      .packed_out_grant    (packed_out_grant[lane]),
      .packed_out_valid    (packed_out_valid[lane]),
      .packed_out_data     (packed_out_data[lane]),
      .packed_out_last     (packed_out_last[lane]),
      .packed_out_tag      (packed_out_tag[lane]),
      .packed_out_size     (packed_out_size[lane]),
      .packed_in_valid     (packed_in_valid[lane]),
      .packed_in_ready     (packed_in_ready[lane]),
      .packed_in_data      (packed_in_data),
      .packed_in_last      (packed_in_last),
      .packed_in_tag       (packed_in_tag),
      .packed_in_class     (packed_in_class),
      .packed_in_size      (packed_in_size),
      .raw_out_offer       (raw_out_offer[lane]),
      .raw_out_offer_class (raw_out_offer_class[lane]),
      .raw_out_offer_second (raw_out_offer_second[lane]),
      .raw_out_offer_second_class (raw_out_offer_second_class[lane]),
      .raw_out_grant       (raw_out_grant[lane]),
      .raw_out_valid       (raw_out_valid[lane]),
      .raw_out_data        (raw_out_data[lane]),
      .raw_out_last        (raw_out_last[lane]),
      .raw_out_tag         (raw_out_tag[lane]),
      .raw_out_class       (raw_out_class[lane]),
      .raw_out_error       (raw_out_error[lane]),
      .scan_en             (scan_en),
      .scan_mode           (scan_mode),
      .scan_in             (scan_in[4 * lane +: 4]),
      .scan_out            (scan_out[4 * lane +: 4])
    );
  end

  // collectors
  logic line_written;
  logic line_raw;
  logic line_read;
  logic decode_error;

  lzc_mem_collector u_mem_collector (
    .clk          (core_clk),
    .rst_n        (core_rst_n_central),
    .edge_rst_n   (edge_rst_n),
    .scan_en      (scan_en),
    .offer        (packed_out_offer),
    .grant        (packed_out_grant),
    .lane_valid   (packed_out_valid),
    .lane_data    (packed_out_data),
    .lane_last    (packed_out_last),
    .lane_tag     (packed_out_tag),
    .lane_size    (packed_out_size),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_ready (mem_wr_ready),
    .mem_wr_data  (mem_wr_data),
    .mem_wr_last  (mem_wr_last),
    .mem_wr_tag   (mem_wr_tag),
    .mem_wr_size  (mem_wr_size),
    .line_written (line_written),
    .line_raw     (line_raw)
  );

  lzc_host_collector u_host_collector (
    .clk           (core_clk),
    .rst_n         (core_rst_n_central),
    .edge_rst_n    (edge_rst_n),
    .scan_en       (scan_en),
    .offer         (raw_out_offer),
    .offer_class   (raw_out_offer_class),
    .second        (raw_out_offer_second),
    .second_class  (raw_out_offer_second_class),
    .grant         (raw_out_grant),
    .lane_valid    (raw_out_valid),
    .lane_data     (raw_out_data),
    .lane_last     (raw_out_last),
    .lane_tag      (raw_out_tag),
    .lane_class    (raw_out_class),
    .lane_error    (raw_out_error),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_data  (host_rd_data),
    .host_rd_last  (host_rd_last),
    .host_rd_tag   (host_rd_tag),
    .host_rd_class (host_rd_class),
    .host_rd_error (host_rd_error),
    .line_read     (line_read),
    .decode_error  (decode_error)
  );

  // counters and register bank
  logic         snapshot_request;
  logic         snapshot_ack;
  logic         reset_echo;
  logic [127:0] snapshot;

  lzc_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_n_central),
    .scan_en          (scan_en),
    .line_written     (line_written),
    .line_raw         (line_raw),
    .line_read        (line_read),
    .decode_error     (decode_error),
    .snapshot_ack     (snapshot_ack),
    .reset_echo       (reset_echo),
    .snapshot_request (snapshot_request),
    .snapshot         (snapshot)
  );

  lzc_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .core_rst_n       (core_rst_n_central),
    .snapshot_request (snapshot_request),
    .snapshot         (snapshot),
    .snapshot_ack     (snapshot_ack),
    .reset_echo       (reset_echo),
    .compress_enable  (compress_enable_hclk)
  );

  // top chains are stitched in layout
  assign scan_out[33:32] = 2'b00;

endmodule
