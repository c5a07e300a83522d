// Lane SRAM, 64 words of 256 bits; scan_mode holds the chip enable low
module lzc_sram_64x256 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;

  assign chip_enable = request & ~scan_mode;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
