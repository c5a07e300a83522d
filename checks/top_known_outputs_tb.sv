// Four-state run of lzc_top: every control output must be known once reset has acted
`timescale 1ns/1ps

module top_known_outputs_tb;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         host_wr_valid = 1'b0;
  logic [255:0] host_wr_data = '0;
  logic         host_wr_last = 1'b0;
  logic [15:0]  host_wr_tag = '0;
  logic         host_rd_ready = 1'b0;
  logic         mem_wr_ready = 1'b0;
  logic         mem_rd_valid = 1'b0;
  logic [255:0] mem_rd_data = '0;
  logic         mem_rd_last = 1'b0;
  logic [15:0]  mem_rd_tag = '0;
  logic         mem_rd_class = 1'b0;
  logic [6:0]   mem_rd_size = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [33:0]  scan_in = '0;

  wire          host_wr_ready;
  wire          host_rd_valid;
  wire [255:0]  host_rd_data;
  wire          host_rd_last;
  wire [15:0]   host_rd_tag;
  wire          host_rd_class;
  wire          host_rd_error;
  wire          mem_wr_valid;
  wire [255:0]  mem_wr_data;
  wire          mem_wr_last;
  wire [15:0]   mem_wr_tag;
  wire [6:0]    mem_wr_size;
  wire          mem_rd_ready;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;
  wire [33:0]   scan_out;

  lzc_top dut (.*, .ahb_hready(ahb_hreadyout));

  always #0.4545 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // control outputs
  localparam int OUTPUTS = 12;
  string names [OUTPUTS] = '{"host_wr_ready", "host_rd_valid", "host_rd_last", "host_rd_class", "host_rd_error",
                             "mem_wr_valid", "mem_wr_last", "mem_rd_ready", "ahb_hreadyout", "ahb_hresp", "ahb_irq",
                             "scan_out"};
  int unknown [OUTPUTS];
  realtime first [OUTPUTS];
  realtime last [OUTPUTS];
  bit checking = 1'b0;
  int cycles = 0;

  function automatic logic [OUTPUTS-1:0] known();
    logic [OUTPUTS-1:0] result;
    result[0] = !$isunknown(host_wr_ready);
    result[1] = !$isunknown(host_rd_valid);
    result[2] = !$isunknown(host_rd_last);
    result[3] = !$isunknown(host_rd_class);
    result[4] = !$isunknown(host_rd_error);
    result[5] = !$isunknown(mem_wr_valid);
    result[6] = !$isunknown(mem_wr_last);
    result[7] = !$isunknown(mem_rd_ready);
    result[8] = !$isunknown(ahb_hreadyout);
    result[9] = !$isunknown(ahb_hresp);
    result[10] = !$isunknown(ahb_irq);
    result[11] = !$isunknown(scan_out);
    return result;
  endfunction

  // sampled at both falling edges
  task automatic sample();
    logic [OUTPUTS-1:0] seen;
    if (!checking) return;
    seen = known();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!seen[i]) begin
        if (unknown[i] == 0) first[i] = $realtime;
        unknown[i]++;
        last[i] = $realtime;
      end
    end
  endtask

  always @(negedge core_clk) begin
    sample();
    if (checking) cycles++;
  end

  always @(negedge hclk) sample();

  // write lines, half of them compressible
  logic [255:0] stored [$];
  logic [6:0]   stored_size [$];
  logic [15:0]  stored_tag [$];
  int lines_sent = 0;
  int lines_back = 0;
  int lines_read = 0;
  realtime released;

  task automatic host_line(int number);
    logic [255:0] words [2];
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < 8; i++) words[w][32*i +: 32] = (number % 2) ? {4{8'(number + i % 2)}} : $urandom;
    end
    for (int w = 0; w < 2; w++) begin
      @(posedge core_clk);
      while (!host_wr_ready) @(posedge core_clk);
      #0.1;
      host_wr_valid = 1'b1;
      host_wr_data = words[w];
      host_wr_last = (w == 1);
      host_wr_tag = 16'(number);
    end
    @(posedge core_clk);
    #0.1;
    host_wr_valid = 1'b0;
    host_wr_last = 1'b0;
  endtask

  // memory side: take stored beats, send lines back
  always @(posedge core_clk) begin
    if (checking && mem_wr_valid && mem_wr_ready) begin
      stored.push_back(mem_wr_data);
      stored_size.push_back(mem_wr_size);
      stored_tag.push_back(mem_wr_tag);
    end
  end

  always @(posedge core_clk) begin
    if (checking && host_rd_valid === 1'b1 && host_rd_ready && host_rd_last === 1'b1) lines_read++;
  end

  always @(posedge core_clk) begin
    #0.1;
    mem_wr_ready = ($urandom % 4) != 0;
    host_rd_ready = ($urandom % 3) != 0;
  end

  task automatic memory_line();
    int beats;
    logic [6:0] size;
    wait (stored.size() > 0);
    size = stored_size[0];
    beats = (size > 32) ? 2 : 1;
    wait (stored.size() >= beats);
    for (int b = 0; b < beats; b++) begin
      @(posedge core_clk);
      while (!mem_rd_ready) @(posedge core_clk);
      #0.1;
      mem_rd_valid = 1'b1;
      mem_rd_data = stored.pop_front();
      mem_rd_size = stored_size.pop_front();
      mem_rd_tag = stored_tag.pop_front();
      mem_rd_class = lines_back % 2;
      mem_rd_last = (b == beats - 1);
    end
    @(posedge core_clk);
    #0.1;
    mem_rd_valid = 1'b0;
    mem_rd_last = 1'b0;
  endtask

  // one AHB-Lite transfer, address then data phase
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
  endtask

  initial begin
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (6) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    repeat (16) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    released = $realtime;
    repeat (8) @(posedge core_clk);

    ahb(1'b1, 12'h004, 32'h3);
    fork
      for (int n = 0; n < 48; n++) begin
        host_line(n);
        lines_sent++;
      end
      repeat (40) begin
        memory_line();
        lines_back++;
      end
      begin
        repeat (200) @(posedge core_clk);
        ahb(1'b1, 12'h004, 32'h2);
        ahb(1'b0, 12'h008, 32'h0);
        ahb(1'b0, 12'h010, 32'h0);
        ahb(1'b1, 12'h008, 32'h2);
        ahb(1'b1, 12'h004, 32'h3);
      end
    join_any
    repeat (300) @(posedge core_clk);

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) $display("unknown %s in %0d samples, first at %0.3f ns, last at %0.3f ns", names[i], unknown[i], first[i], last[i]);
    end
    $display("checked %0d core cycles, %0d lines written, %0d lines returned, %0d lines read, core reset released at %0.3f ns", cycles, lines_sent, lines_back, lines_read, released);
    $finish;
  end

  initial begin
    #20000;
    $display("watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
