// Lane of the compressor: one line every 16 cycles in each direction.
// Raw lines are buffered in the raw SRAM, compressed and packed into the outgoing SRAM, and offered on
// packed_out. Compressed lines are buffered in the incoming SRAM, checked, expanded into the
// decompressed SRAM and offered on raw_out. Every port has its own register at the lane edge, and a
// granted line leaves exactly three cycles after its grant.
module lzc_lane #(
  parameter int WINDOW = 32
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         compress_enable,
  input  logic         raw_in_valid,
  output logic         raw_in_ready,
  input  logic [255:0] raw_in_data,
  input  logic         raw_in_last,
  input  logic [15:0]  raw_in_tag,
  output logic         packed_out_offer,
  input  logic         packed_out_grant,
  output logic         packed_out_valid,
  output logic [255:0] packed_out_data,
  output logic         packed_out_last,
  output logic [15:0]  packed_out_tag,
  output logic [6:0]   packed_out_size,
  input  logic         packed_in_valid,
  output logic         packed_in_ready,
  input  logic [255:0] packed_in_data,
  input  logic         packed_in_last,
  input  logic [15:0]  packed_in_tag,
  input  logic         packed_in_class,
  input  logic [6:0]   packed_in_size,
  output logic         raw_out_offer,
  output logic         raw_out_offer_class,
  output logic         raw_out_offer_second,
  output logic         raw_out_offer_second_class,
  input  logic         raw_out_grant,
  output logic         raw_out_valid,
  output logic [255:0] raw_out_data,
  output logic         raw_out_last,
  output logic [15:0]  raw_out_tag,
  output logic         raw_out_class,
  output logic         raw_out_error,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The outgoing SRAM uses 8 of its 32 slots. The raw SRAM already holds 32 lines ahead of the
  // compressor, and 8 results cover the memory collector's rotation, so its side table stays small.
  localparam int OUTGOING_SLOT_BITS = 3;

  logic lane_rst_n;

  logic         raw_beat_valid;
  logic [255:0] raw_beat_data;
  logic         raw_beat_last;
  logic [15:0]  raw_beat_tag;
  logic         raw_beat_compress_enable;

  logic         packed_beat_valid;
  logic [255:0] packed_beat_data;
  logic         packed_beat_last;
  logic [15:0]  packed_beat_tag;
  logic         packed_beat_class;
  logic [6:0]   packed_beat_size;

  logic packed_out_grant_q;
  logic raw_out_grant_q;

  logic raw_in_ready_q;
  logic packed_in_ready_q;
  logic packed_out_offer_q;
  logic packed_out_valid_q;
  logic raw_out_offer_q;
  logic raw_out_offer_second_q;
  logic raw_out_valid_q;

  logic         raw_sram_request;
  logic         raw_sram_write;
  logic [5:0]   raw_sram_address;
  logic [255:0] raw_sram_read_data;
  logic         outgoing_sram_request;
  logic         outgoing_sram_write;
  logic [5:0]   outgoing_sram_address;
  logic [255:0] outgoing_sram_read_data;
  logic         incoming_sram_request;
  logic         incoming_sram_write;
  logic [5:0]   incoming_sram_address;
  logic [255:0] incoming_sram_read_data;
  logic         decompressed_sram_request;
  logic         decompressed_sram_write;
  logic [5:0]   decompressed_sram_address;
  logic [255:0] decompressed_sram_read_data;

  logic        compressor_in_valid;
  logic        compressor_in_ready;
  logic        compressor_in_last;
  logic        compressor_in_raw;
  logic [15:0] compressor_in_tag;

  logic         token_valid;
  logic         token_first;
  logic         token_last;
  logic [3:0]   token_literal;
  logic [3:0]   token_copy;
  logic [31:0]  token_bytes;
  logic [5:0]   token_offset;
  logic [5:0]   token_length;
  logic [511:0] line_data;
  logic [15:0]  line_tag;
  logic         line_raw;

  logic         packer_out_valid;
  logic [255:0] packer_out_data;
  logic         packer_out_last;
  logic [6:0]   packer_out_size;
  logic [15:0]  packer_out_tag;
  logic         outgoing_release;

  logic         decompressor_in_valid;
  logic         decompressor_in_ready;
  logic [255:0] decompressor_in_data;
  logic         decompressor_in_last;
  logic [6:0]   decompressor_in_size;
  logic         decompressor_in_error;
  logic [15:0]  decompressor_in_tag;
  logic         decompressor_in_class;
  logic         decompressor_out_valid;
  logic [255:0] decompressor_out_data;
  logic         decompressor_out_last;
  logic         decompressor_out_error;
  logic [15:0]  decompressor_out_tag;
  logic         decompressor_out_class;
  logic         decompressed_slot_free;
  logic         decompressor_out_hold;

  // edge registers
  // The reset gets a register of its own so that its tree has a whole cycle behind the pin.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= rst_n;
  end

  // handshake outputs
  // The reset register delays the lane's reset by a cycle, so the edge registers alone would keep a ready,
  // offer or valid high for one cycle after the first edge with rst_n low. Gating them with the reset
  // register drops them from that edge on, as the lane's ports promise.
  assign raw_in_ready = raw_in_ready_q & lane_rst_n;
  assign packed_in_ready = packed_in_ready_q & lane_rst_n;
  assign packed_out_offer = packed_out_offer_q & lane_rst_n;
  assign packed_out_valid = packed_out_valid_q & lane_rst_n;
  assign raw_out_offer = raw_out_offer_q & lane_rst_n;
  assign raw_out_offer_second = raw_out_offer_second_q & lane_rst_n;
  assign raw_out_valid = raw_out_valid_q & lane_rst_n;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      packed_out_grant_q <= 1'b0;
      raw_out_grant_q <= 1'b0;
    end else begin
      packed_out_grant_q <= packed_out_grant;
      raw_out_grant_q <= raw_out_grant;
    end
  end

  lzc_port_stage #(
    .WIDTH (274)
  ) u_raw_in_stage (
    .clk       (core_clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .in_valid  (raw_in_valid),
    .in_data   ({compress_enable, raw_in_tag, raw_in_last, raw_in_data}),
    .out_valid (raw_beat_valid),
    .out_data  ({raw_beat_compress_enable, raw_beat_tag, raw_beat_last, raw_beat_data})
  );

  lzc_port_stage #(
    .WIDTH (281)
  ) u_packed_in_stage (
    .clk       (core_clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .in_valid  (packed_in_valid),
    .in_data   ({packed_in_size, packed_in_class, packed_in_tag, packed_in_last, packed_in_data}),
    .out_valid (packed_beat_valid),
    .out_data  ({packed_beat_size, packed_beat_class, packed_beat_tag, packed_beat_last, packed_beat_data})
  );

  assign scan_out = 4'd0;

  // SRAMs
  // Every SRAM port serves one writer and one reader. Input beats and unit results always take
  // the port, because neither can wait, and reads move to the next free cycle. Output lines are staged
  // (word 0 in the output register, word 1 held on the SRAM output) before they are offered, so a
  // grant never needs the port and its three-cycle latency holds.
  lzc_sram_64x256 u_raw_sram (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .request    (raw_sram_request),
    .write      (raw_sram_write),
    .address    (raw_sram_address),
    .write_data (raw_beat_data),
    .read_data  (raw_sram_read_data)
  );

  lzc_sram_64x256 u_outgoing_sram (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .request    (outgoing_sram_request),
    .write      (outgoing_sram_write),
    .address    (outgoing_sram_address),
    .write_data (packer_out_data),
    .read_data  (outgoing_sram_read_data)
  );

  lzc_sram_64x256 u_incoming_sram (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .request    (incoming_sram_request),
    .write      (incoming_sram_write),
    .address    (incoming_sram_address),
    .write_data (packed_beat_data),
    .read_data  (incoming_sram_read_data)
  );

  lzc_sram_64x256 u_decompressed_sram (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .request    (decompressed_sram_request),
    .write      (decompressed_sram_write),
    .address    (decompressed_sram_address),
    .write_data (decompressor_out_data),
    .read_data  (decompressed_sram_read_data)
  );

  // compress path
  lzc_lane_compress_ctrl #(
    .OUTGOING_SLOTS (1 << OUTGOING_SLOT_BITS)
  ) u_compress_ctrl (
    .clk                  (core_clk),
    .rst_n                (lane_rst_n),
    .scan_en              (scan_en),
    .beat_valid           (raw_beat_valid),
    .beat_last            (raw_beat_last),
    .beat_tag             (raw_beat_tag),
    .beat_compress_enable (raw_beat_compress_enable),
    .raw_ready            (raw_in_ready_q),
    .sram_request         (raw_sram_request),
    .sram_write           (raw_sram_write),
    .sram_address         (raw_sram_address),
    .unit_valid           (compressor_in_valid),
    .unit_ready           (compressor_in_ready),
    .unit_last            (compressor_in_last),
    .unit_raw             (compressor_in_raw),
    .unit_tag             (compressor_in_tag),
    .outgoing_release     (outgoing_release)
  );

  lzc_compressor #(
    .WINDOW (WINDOW)
  ) u_compressor (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .test_enable   (scan_en),
    .in_valid      (compressor_in_valid),
    .in_ready      (compressor_in_ready),
    .in_data       (raw_sram_read_data),
    .in_last       (compressor_in_last),
    .in_raw        (compressor_in_raw),
    .in_tag        (compressor_in_tag),
    .token_valid   (token_valid),
    .token_first   (token_first),
    .token_last    (token_last),
    .token_literal (token_literal),
    .token_copy    (token_copy),
    .token_bytes   (token_bytes),
    .token_offset  (token_offset),
    .token_length  (token_length),
    .line_data     (line_data),
    .line_tag      (line_tag),
    .line_raw      (line_raw)
  );

  lzc_packer u_packer (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .token_valid   (token_valid),
    .token_first   (token_first),
    .token_last    (token_last),
    .token_literal (token_literal),
    .token_copy    (token_copy),
    .token_bytes   (token_bytes),
    .token_offset  (token_offset),
    .token_length  (token_length),
    .line_data     (line_data),
    .line_tag      (line_tag),
    .line_raw      (line_raw),
    .out_valid     (packer_out_valid),
    .out_data      (packer_out_data),
    .out_last      (packer_out_last),
    .out_size      (packer_out_size),
    .out_tag       (packer_out_tag)
  );

  lzc_lane_packed_out_ctrl #(
    .SLOT_BITS (OUTGOING_SLOT_BITS)
  ) u_packed_out_ctrl (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .unit_valid     (packer_out_valid),
    .unit_last      (packer_out_last),
    .unit_size      (packer_out_size),
    .unit_tag       (packer_out_tag),
    .sram_request   (outgoing_sram_request),
    .sram_write     (outgoing_sram_write),
    .sram_address   (outgoing_sram_address),
    .sram_read_data (outgoing_sram_read_data),
    .release_slot   (outgoing_release),
    .grant          (packed_out_grant_q),
    .offer          (packed_out_offer_q),
    .valid          (packed_out_valid_q),
    .data           (packed_out_data),
    .last           (packed_out_last),
    .tag            (packed_out_tag),
    .size           (packed_out_size)
  );

  // decompress path
  lzc_lane_decompress_ctrl u_decompress_ctrl (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (packed_beat_valid),
    .beat_data      (packed_beat_data),
    .beat_last      (packed_beat_last),
    .beat_tag       (packed_beat_tag),
    .beat_class     (packed_beat_class),
    .beat_size      (packed_beat_size),
    .packed_ready   (packed_in_ready_q),
    .sram_request   (incoming_sram_request),
    .sram_write     (incoming_sram_write),
    .sram_address   (incoming_sram_address),
    .sram_read_data (incoming_sram_read_data),
    .slot_free      (decompressed_slot_free),
    .unit_valid     (decompressor_in_valid),
    .unit_ready     (decompressor_in_ready),
    .unit_data      (decompressor_in_data),
    .unit_last      (decompressor_in_last),
    .unit_size      (decompressor_in_size),
    .unit_error     (decompressor_in_error),
    .unit_tag       (decompressor_in_tag),
    .unit_class     (decompressor_in_class)
  );

  lzc_decompressor u_decompressor (
    .clk       (core_clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .out_hold  (decompressor_out_hold),
    .in_valid  (decompressor_in_valid),
    .in_ready  (decompressor_in_ready),
    .in_data   (decompressor_in_data),
    .in_last   (decompressor_in_last),
    .in_size   (decompressor_in_size),
    .in_error  (decompressor_in_error),
    .in_tag    (decompressor_in_tag),
    .in_class  (decompressor_in_class),
    .out_valid (decompressor_out_valid),
    .out_data  (decompressor_out_data),
    .out_last  (decompressor_out_last),
    .out_error (decompressor_out_error),
    .out_tag   (decompressor_out_tag),
    .out_class (decompressor_out_class)
  );

  lzc_lane_raw_out_ctrl u_raw_out_ctrl (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .slot_free      (decompressed_slot_free),
    .unit_valid     (decompressor_out_valid),
    .unit_data      (decompressor_out_data),
    .unit_last      (decompressor_out_last),
    .unit_error     (decompressor_out_error),
    .unit_tag       (decompressor_out_tag),
    .unit_class     (decompressor_out_class),
    .unit_hold      (decompressor_out_hold),
    .sram_request   (decompressed_sram_request),
    .sram_write     (decompressed_sram_write),
    .sram_address   (decompressed_sram_address),
    .sram_read_data (decompressed_sram_read_data),
    .grant          (raw_out_grant_q),
    .offer          (raw_out_offer_q),
    .offer_class    (raw_out_offer_class),
    .second         (raw_out_offer_second_q),
    .second_class   (raw_out_offer_second_class),
    .valid          (raw_out_valid_q),
    .data           (raw_out_data),
    .last           (raw_out_last),
    .tag            (raw_out_tag),
    .line_class     (raw_out_class),
    .error          (raw_out_error)
  );

endmodule
