// Smoke testbench of lzc_top: traffic both ways, registers, resets and backpressure
//
// Write lines go round through the lanes and come back as read lines, so the checks hold for any lane that
// keeps the lane port protocol: mem_wr order and framing, raw lines when compression is off, the expanded
// line equal to the original, malformed lines zeroed with error set, and the four counters.
module lzc_top_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #454 core_clk = 1'b1;
    #455 core_clk = 1'b0;
  end

  always begin
    #1250 hclk = ~hclk;
  end

  // design ports
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         host_wr_valid = 1'b0;
  logic         host_wr_ready;
  logic [255:0] host_wr_data = '0;
  logic         host_wr_last = 1'b0;
  logic [15:0]  host_wr_tag = '0;
  logic         host_rd_valid;
  logic         host_rd_ready = 1'b1;
  logic [255:0] host_rd_data;
  logic         host_rd_last;
  logic [15:0]  host_rd_tag;
  logic         host_rd_class;
  logic         host_rd_error;
  logic         mem_wr_valid;
  logic         mem_wr_ready = 1'b1;
  logic [255:0] mem_wr_data;
  logic         mem_wr_last;
  logic [15:0]  mem_wr_tag;
  logic [6:0]   mem_wr_size;
  logic         mem_rd_valid = 1'b0;
  logic         mem_rd_ready;
  logic [255:0] mem_rd_data = '0;
  logic         mem_rd_last = 1'b0;
  logic [15:0]  mem_rd_tag = '0;
  logic         mem_rd_class = 1'b0;
  logic [6:0]   mem_rd_size = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [33:0]  scan_in = '0;
  logic [33:0]  scan_out;

  lzc_top dut (.*);

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LINES_WRITTEN = 12'h010;
  localparam logic [11:0] LINES_RAW = 12'h014;
  localparam logic [11:0] LINES_READ = 12'h018;
  localparam logic [11:0] DECODE_ERRORS = 12'h01C;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------ scoreboard
  typedef enum int { MODE_ON, MODE_OFF, MODE_UNKNOWN } mode_t;

  typedef struct {
    logic [511:0] line;
    mode_t        mode;
    bit           compressible;
  } written_t;

  typedef struct {
    logic [511:0] stored;
    int           beats;
    logic [6:0]   size;
    logic [511:0] line;
    bit           error;
    logic         line_class;
  } readback_t;

  written_t  written [int];
  int        write_order [$];
  readback_t readback [$];
  readback_t read_expect [int];

  mode_t compress_mode = MODE_ON;
  bit    in_core_reset = 1'b1;
  bit    rate_checks = 1'b1;

  // counts since the last core reset
  int count_written = 0;
  int count_raw = 0;
  int count_read = 0;
  int count_errors = 0;

  // ------------------------------------------------------------------ host write driver
  int  write_lines_left = 0;
  int  write_rate = 100;
  int  write_compressible = 50;
  int  next_write_tag = 0;
  bit  write_busy = 1'b0;
  bit  write_beat = 1'b0;
  logic [511:0] write_line;
  int  write_accepted = 0;

  always @(posedge core_clk) begin
    if (host_wr_valid && host_wr_ready) begin
      if (!write_beat) begin
        written[int'(host_wr_tag)] = '{line: write_line, mode: compress_mode,
                                       compressible: write_line[255:0] == write_line[511:256]};
        write_order.push_back(int'(host_wr_tag));
        write_beat = 1'b1;
      end else begin
        write_busy = 1'b0;
        write_accepted++;
      end
    end
    if (!write_busy && write_lines_left > 0 && $urandom_range(99) < write_rate) begin
      write_busy = 1'b1;
      write_beat = 1'b0;
      write_lines_left--;
      next_write_tag = (next_write_tag + 1) % 65536;
      for (int word = 0; word < 16; word++) begin
        write_line[32 * word +: 32] = $urandom;
      end
      if ($urandom_range(99) < write_compressible) begin
        write_line[511:256] = write_line[255:0];
      end
    end
    host_wr_valid <= write_busy;
    host_wr_data <= write_beat ? write_line[511:256] : write_line[255:0];
    host_wr_last <= write_beat;
    host_wr_tag <= 16'(next_write_tag);
  end

  // ------------------------------------------------------------------ mem_wr monitor
  int           mem_beat = 0;
  logic [511:0] mem_line;
  logic [6:0]   mem_size;
  logic [15:0]  mem_tag;
  logic         mem_held_valid = 1'b0;
  logic [279:0] mem_held;
  int           mem_lines_seen = 0;

  always @(posedge core_clk) begin
    if (mem_held_valid && !in_core_reset) begin
      if (!mem_wr_valid) begin
        fail("mem_wr_valid fell before the transfer");
      end else if ({mem_wr_last, mem_wr_size, mem_wr_tag, mem_wr_data} != mem_held) begin
        fail("mem_wr payload changed before the transfer");
      end
    end
    mem_held_valid <= mem_wr_valid && !mem_wr_ready;
    mem_held <= {mem_wr_last, mem_wr_size, mem_wr_tag, mem_wr_data};
    if (mem_wr_valid && mem_wr_ready) begin
      if (mem_beat == 0) begin
        mem_line = '0;
        mem_size = mem_wr_size;
        mem_tag = mem_wr_tag;
      end else if (mem_wr_size != mem_size || mem_wr_tag != mem_tag) begin
        fail("mem_wr size or tag changed within a line");
      end
      if (mem_beat < 2) begin
        mem_line[256 * mem_beat +: 256] = mem_wr_data;
      end
      mem_beat++;
      if (mem_wr_last) begin
        check_written_line(mem_beat);
        mem_beat = 0;
      end
    end
  end

  task automatic check_written_line(int beats);
    int       tag;
    written_t entry;
    tag = int'(mem_tag);
    mem_lines_seen++;
    count_written++;
    if (mem_size == 7'd64) begin
      count_raw++;
    end
    if (write_order.size() == 0) begin
      fail($sformatf("mem_wr line with tag %0d that was never written", tag));
      return;
    end
    if (write_order[0] != tag) begin
      fail($sformatf("mem_wr order: tag %0d, expected %0d", tag, write_order[0]));
      void'(write_order.pop_front());
      return;
    end
    void'(write_order.pop_front());
    entry = written[tag];
    written.delete(tag);
    if (beats != ((mem_size <= 7'd32) ? 1 : 2)) begin
      fail($sformatf("mem_wr line of size %0d in %0d beats", mem_size, beats));
    end
    if (mem_size == 7'd0 || (mem_size > 7'd48 && mem_size != 7'd64)) begin
      fail($sformatf("mem_wr size %0d", mem_size));
    end
    if (mem_size == 7'd64 && mem_line != entry.line) begin
      fail($sformatf("mem_wr raw line %0d differs from the written line", tag));
    end
    if (entry.mode == MODE_OFF && mem_size != 7'd64) begin
      fail($sformatf("line %0d compressed while compression was off", tag));
    end
    // two equal words always fit in 48 bytes (32 literals and one copy)
    if (entry.mode == MODE_ON && entry.compressible && mem_size == 7'd64) begin
      fail($sformatf("line %0d with two equal words stored raw", tag));
    end
    if (readback.size() < 4096) begin
      readback.push_back('{stored: mem_line, beats: beats, size: mem_size, line: entry.line, error: 1'b0,
                           line_class: 1'b0});
    end
  endtask

  // ------------------------------------------------------------------ mem_rd driver
  int        read_lines_left = 0;
  int        read_rate = 100;
  int        next_read_tag = 0;
  bit        read_busy = 1'b0;
  int        read_beat = 0;
  readback_t read_line;
  int        read_accepted = 0;
  readback_t malformed [$];
  int        read_last_cycle [int];

  always @(posedge core_clk) begin
    if (mem_rd_valid && mem_rd_ready) begin
      if (read_beat == 0) begin
        read_expect[int'(mem_rd_tag)] = read_line;
      end
      if (mem_rd_last) begin
        read_busy = 1'b0;
        read_accepted++;
        read_last_cycle[int'(mem_rd_tag)] = cycle;
      end else begin
        read_beat++;
      end
    end
    if (!read_busy && $urandom_range(99) < read_rate) begin
      if (malformed.size() > 0) begin
        read_line = malformed.pop_front();
        read_busy = 1'b1;
      end else if (read_lines_left > 0 && readback.size() > 0) begin
        read_line = readback.pop_front();
        read_line.line_class = 1'($urandom_range(1));
        read_busy = 1'b1;
        read_lines_left--;
      end
      if (read_busy) begin
        read_beat = 0;
        next_read_tag = (next_read_tag + 1) % 65536;
      end
    end
    mem_rd_valid <= read_busy;
    mem_rd_data <= read_line.stored[(read_beat > 0 ? 256 : 0) +: 256];
    mem_rd_last <= read_beat == read_line.beats - 1;
    mem_rd_tag <= 16'(next_read_tag);
    mem_rd_class <= read_line.line_class;
    mem_rd_size <= read_line.size;
  end

  // ------------------------------------------------------------------ host_rd monitor
  int           host_beat = 0;
  logic [511:0] host_line;
  logic [17:0]  host_side;
  logic         host_held_valid = 1'b0;
  logic [274:0] host_held;
  int           host_lines_seen = 0;
  int           read_latency = -1;

  always @(posedge core_clk) begin
    if (host_held_valid && !in_core_reset) begin
      if (!host_rd_valid) begin
        fail("host_rd_valid fell before the transfer");
      end else if ({host_rd_last, host_rd_error, host_rd_class, host_rd_tag, host_rd_data} != host_held) begin
        fail("host_rd payload changed before the transfer");
      end
    end
    host_held_valid <= host_rd_valid && !host_rd_ready;
    host_held <= {host_rd_last, host_rd_error, host_rd_class, host_rd_tag, host_rd_data};
    if (host_rd_valid && host_rd_ready) begin
      if (host_beat == 0) begin
        if (read_last_cycle.exists(int'(host_rd_tag))) begin
          read_latency = cycle - read_last_cycle[int'(host_rd_tag)];
          read_last_cycle.delete(int'(host_rd_tag));
        end
        host_side = {host_rd_error, host_rd_class, host_rd_tag};
        host_line[255:0] = host_rd_data;
        if (host_rd_last) begin
          fail("host_rd line of one beat");
        end
        host_beat = 1;
      end else begin
        host_line[511:256] = host_rd_data;
        if ({host_rd_error, host_rd_class, host_rd_tag} != host_side) begin
          fail("host_rd tag, class or error changed within a line");
        end
        if (!host_rd_last) begin
          fail("host_rd second beat without last");
        end
        check_read_line();
        host_beat = 0;
      end
    end
  end

  task automatic check_read_line();
    int        tag;
    readback_t entry;
    tag = int'(host_side[15:0]);
    host_lines_seen++;
    count_read++;
    if (host_side[17]) begin
      count_errors++;
    end
    if (!read_expect.exists(tag)) begin
      fail($sformatf("host_rd line with tag %0d that was never read", tag));
      return;
    end
    entry = read_expect[tag];
    read_expect.delete(tag);
    if (host_side[17] != entry.error) begin
      fail($sformatf("host_rd tag %0d error %0d, expected %0d", tag, host_side[17], entry.error));
    end
    if (host_side[16] != entry.line_class) begin
      fail($sformatf("host_rd tag %0d class %0d, expected %0d", tag, host_side[16], entry.line_class));
    end
    if (entry.error && host_line != '0) begin
      fail($sformatf("host_rd tag %0d: malformed line not zero", tag));
    end
    if (!entry.error && host_line != entry.line) begin
      fail($sformatf("host_rd tag %0d: expanded line differs from the written line", tag));
    end
  endtask

  // ------------------------------------------------------------------ ready drivers
  int mem_ready_mode = 0;
  int host_ready_mode = 0;

  function automatic logic ready_pattern(int mode);
    case (mode)
      1: return 1'($urandom_range(1));
      2: return (cycle % 100) >= 45;
      3: return (cycle % 7) != 3;
      4: return (cycle % 3000) >= 1500;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    mem_wr_ready <= ready_pattern(mem_ready_mode);
    host_rd_ready <= ready_pattern(host_ready_mode);
  end

  // ------------------------------------------------------------------ top-only latencies
  // Cycles measured at the lane pins, to separate the top's share from the lane's own.
  int lane_in_cycle [int];
  int top_read_in = -1;
  int top_grant_after_offer = -1;
  int top_read_out = -1;
  int offer_seen [8];
  int grant_cycle [8];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (dut.packed_in_valid[lane] && read_last_cycle.exists(int'(dut.packed_in_tag)) &&
          dut.packed_in_last) begin
        top_read_in = cycle - int'(read_last_cycle[int'(dut.packed_in_tag)]);
      end
      if (dut.raw_out_offer[lane] && offer_seen[lane] < 0) begin
        offer_seen[lane] = cycle;
      end
      if (dut.raw_out_grant[lane]) begin
        if (offer_seen[lane] >= 0) begin
          top_grant_after_offer = cycle - offer_seen[lane];
        end
        offer_seen[lane] = -1;
        grant_cycle[lane] = cycle;
      end
      if (!dut.raw_out_offer[lane]) begin
        offer_seen[lane] = -1;
      end
      if (dut.raw_out_valid[lane] && !dut.raw_out_last[lane]) begin
        lane_in_cycle[lane] = cycle;
      end
    end
    if (host_rd_valid && !host_rd_last) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_in_cycle.exists(lane)) begin
          top_read_out = cycle - lane_in_cycle[lane];
          lane_in_cycle.delete(lane);
        end
      end
    end
  end

  // ------------------------------------------------------------------ internal checks
  always @(posedge core_clk) begin
    if (dut.u_mem_collector.u_output.in_valid &&
        |(dut.u_mem_collector.u_output.write_select & dut.u_mem_collector.u_output.filled_now)) begin
      fail("mem_wr queue overflow");
    end
    if (dut.u_host_collector.u_output.in_valid &&
        |(dut.u_host_collector.u_output.write_select & dut.u_host_collector.u_output.filled_now)) begin
      fail("host_rd queue overflow");
    end
  end

  // ------------------------------------------------------------------ AHB master
  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = size;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("AHB write not OKAY with zero wait states");
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #1000;
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("AHB read not OKAY with zero wait states");
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit);
    int quiet = 0;
    for (int step = 0; step < limit && quiet < 60; step++) begin
      @(posedge core_clk);
      if (write_busy || read_busy || write_lines_left > 0 || mem_wr_valid || host_rd_valid ||
          (read_lines_left > 0 && readback.size() > 0) ||
          write_order.size() > 0 || read_expect.size() > 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (write_order.size() > 0 || read_expect.size() > 0) begin
      fail($sformatf("traffic did not drain: %0d writes, %0d reads outstanding", write_order.size(),
                     read_expect.size()));
    end
  endtask

  task automatic check_counters();
    // wait for a snapshot newer than the last event
    repeat (40) @(posedge hclk);
    expect_register(LINES_WRITTEN, 32'(count_written), "LINES_WRITTEN");
    expect_register(LINES_RAW, 32'(count_raw), "LINES_RAW");
    expect_register(LINES_READ, 32'(count_read), "LINES_READ");
    expect_register(DECODE_ERRORS, 32'(count_errors), "DECODE_ERRORS");
  endtask

  // ------------------------------------------------------------------ core reset alone
  // core_rst_n falls 300 ps after an edge, so the next edge is E, the first to sample it low. E and E+1
  // transfer as usual and E+2 is the last edge that can, so the lines in flight are dropped after it.
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #300;
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    in_core_reset = 1'b1;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_order.delete();
    written.delete();
    read_expect.delete();
    mem_beat = 0;
    host_beat = 0;
    repeat (cycles - 3) @(posedge core_clk);
    count_written = 0;
    count_raw = 0;
    count_read = 0;
    count_errors = 0;
    release_core_reset();
  endtask

  // core_rst_n rises 200 ps after an edge, so the next edge is R, the first to sample it high
  task automatic release_core_reset();
    @(posedge core_clk);
    #200;
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  // ------------------------------------------------------------------ handshake outputs around a core reset
  // Counted from the edges' own samples of core_rst_n, so the checks hold for every reset, the first too.
  // The outputs must be 0 after E+2 and up to R+2, and host_wr_ready and mem_rd_ready must each be 1 after
  // some edge up to R+19, the last edge within 20 cycles of the rise.
  time last_core_edge = 0;
  int  low_samples = 0;
  int  high_samples = 0;
  bit  host_wr_ready_seen = 1'b0;
  bit  mem_rd_ready_seen = 1'b0;
  string edge_name;

  function automatic logic [3:0] handshake_outputs();
    return {host_wr_ready, mem_rd_ready, host_rd_valid, mem_wr_valid};
  endfunction

  always @(posedge core_clk) begin
    last_core_edge = $time;
    if (core_rst_n !== 1'b1) begin
      if (high_samples > 0) begin
        low_samples = 0;
      end
      low_samples++;
      high_samples = 0;
    end else begin
      high_samples++;
    end
    #1;
    if (low_samples >= 3 && high_samples <= 3 && handshake_outputs() !== 4'b0000) begin
      edge_name = high_samples == 0 ? $sformatf("E+%0d", low_samples - 1) : $sformatf("R+%0d", high_samples - 1);
      fail($sformatf("host_wr_ready, mem_rd_ready, host_rd_valid, mem_wr_valid %04b after edge %s, expected 0000",
                     handshake_outputs(), edge_name));
    end
    if (high_samples <= 3) begin
      host_wr_ready_seen = 1'b0;
      mem_rd_ready_seen = 1'b0;
    end else if (high_samples <= 20) begin
      host_wr_ready_seen |= host_wr_ready === 1'b1;
      mem_rd_ready_seen |= mem_rd_ready === 1'b1;
      if (high_samples == 20 && !(host_wr_ready_seen && mem_rd_ready_seen)) begin
        fail($sformatf("host_wr_ready %0s and mem_rd_ready %0s within 20 cycles of the core reset release",
                       host_wr_ready_seen ? "rose" : "did not rise", mem_rd_ready_seen ? "rose" : "did not rise"));
      end
    end
  end

  // no output may fall with core_rst_n, or change anywhere else between edges
  always @(host_wr_ready, mem_rd_ready, host_rd_valid, mem_wr_valid) begin
    if ($time > 0 && $time != last_core_edge) begin
      fail($sformatf("handshake outputs changed to %04b %0d ps after a core_clk edge", handshake_outputs(),
                     $time - last_core_edge));
    end
  end

  // ------------------------------------------------------------------ throughput
  int read_ready_low = 0;

  task automatic measure_rates(int window, output int written_lines, output int read_lines,
                               output int ready_low);
    int written_start;
    int read_start;
    written_start = mem_lines_seen;
    read_start = host_lines_seen;
    ready_low = 0;
    read_ready_low = 0;
    repeat (window) begin
      @(posedge core_clk);
      if (!host_wr_ready) begin
        ready_low++;
      end
      if (!mem_rd_ready) begin
        read_ready_low++;
      end
    end
    written_lines = mem_lines_seen - written_start;
    read_lines = host_lines_seen - read_start;
  endtask

  // ------------------------------------------------------------------ sequence
  initial begin
    int written_lines;
    int stall_seen;
    int read_lines;
    int ready_low;

    rate_checks = !$test$plusargs("no_rate_checks");
    if (!rate_checks) begin
      $display("rate checks skipped");
    end
    for (int lane = 0; lane < 8; lane++) begin
      offer_seen[lane] = -1;
    end

    // both resets, then the first accesses right after hresetn
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = CONTROL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h0000_0003;
    ahb_haddr = ID;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #1000;
    if (ahb_hrdata !== 32'h4C5A_4301) begin
      fail($sformatf("ID right after hresetn read 0x%08h", ahb_hrdata));
    end
    expect_register(CONTROL, 32'h3, "CONTROL after first write");
    expect_register(STATUS, 32'h1, "STATUS in core reset");
    expect_register(LINES_WRITTEN, 32'h0, "LINES_WRITTEN in core reset");

    // register map
    ahb_write(CONTROL, 32'hFFFF_FFF1, 3'd0);
    expect_register(CONTROL, 32'h3, "CONTROL after a byte write");
    ahb_write(CONTROL, 32'hFFFF_FFF1);
    expect_register(CONTROL, 32'h1, "CONTROL");
    ahb_write(ID, 32'h0);
    expect_register(ID, 32'h4C5A_4301, "ID after a write");
    expect_register(12'h00C, 32'h0, "unused offset");
    expect_register(12'h800, 32'h0, "unused offset");

    // a read right behind a write to the same register sees the new value
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = CONTROL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hwdata = 32'h0000_0002;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #1000;
    if (ahb_hrdata !== 32'h2) begin
      fail($sformatf("CONTROL read behind its write 0x%08h", ahb_hrdata));
    end

    // an address phase while another slave holds hready low is not taken
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = CONTROL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hready = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
    ahb_hwdata = 32'h0000_0001;
    expect_register(CONTROL, 32'h2, "CONTROL after an address phase without hready");
    ahb_write(CONTROL, 32'h1);
    expect_register(CONTROL, 32'h1, "CONTROL");
    repeat (4) @(posedge hclk);

    // core reset release, then a transfer in the first cycle it can happen
    release_core_reset();
    write_lines_left = 1;
    wait_core(4);
    if (!host_wr_valid) begin
      fail("bench did not offer a line after the core reset");
    end
    wait_idle(400);
    expect_register(STATUS, 32'h0, "STATUS out of core reset");

    // full rate both ways, no backpressure
    write_rate = 100;
    write_lines_left = 1200;
    wait_core(300);
    measure_rates(512, written_lines, read_lines, ready_low);
    $display("write rate: %0d lines in 512 cycles, host_wr_ready low in %0d cycles", written_lines, ready_low);
    if (rate_checks && (written_lines < 255 || ready_low > 0)) begin
      fail("write path below one line every two cycles");
    end
    read_lines_left = 100000;
    wait_core(200);
    measure_rates(512, written_lines, read_lines, ready_low);
    $display("both ways: %0d lines written and %0d read in 512 cycles, host_wr_ready low in %0d cycles",
             written_lines, read_lines, ready_low);
    if (rate_checks && (written_lines < 255 || read_lines < 255 || ready_low > 0)) begin
      fail("full rate not kept in both directions");
    end
    wait_idle(3000);
    read_lines_left = 0;
    check_counters();

    // reads alone at full rate, incompressible lines round trip
    ahb_write(CONTROL, 32'h0);
    wait_core(20);
    compress_mode = MODE_OFF;
    write_lines_left = 400;
    read_lines_left = 0;
    wait_idle(3000);
    read_lines_left = 400;
    wait_core(100);
    measure_rates(512, written_lines, read_lines, ready_low);
    $display("read rate, two-beat lines: %0d lines in 512 cycles, mem_rd_ready low in %0d cycles", read_lines,
             read_ready_low);
    if (rate_checks && (read_lines < 255 || read_ready_low > 0)) begin
      fail("read path below one line every two cycles");
    end
    wait_idle(3000);
    compress_mode = MODE_UNKNOWN;
    ahb_write(CONTROL, 32'h1);
    wait_core(20);
    compress_mode = MODE_ON;

    // read latency without contention
    read_rate = 100;
    write_lines_left = 4;
    wait_idle(1000);
    read_lines_left = 1;
    wait_idle(1000);
    $display("read latency without contention: %0d cycles from the last mem_rd beat to the first host_rd beat",
             read_latency);
    $display("top share of the read path: %0d cycles mem_rd to lane pins, %0d offer to grant at the lane pins, %0d %s",
             top_read_in, top_grant_after_offer, top_read_out, "lane pins to host_rd");

    // backpressure on both outputs, long and toggling
    for (int mode = 1; mode <= 3; mode++) begin
      mem_ready_mode = mode;
      host_ready_mode = 4 - mode;
      write_lines_left = 300;
      read_lines_left = 300;
      wait_idle(20000);
    end
    mem_ready_mode = 0;
    host_ready_mode = 0;
    check_counters();

    // long backpressure fills the lanes and stalls both rotations
    stall_seen = 0;
    mem_ready_mode = 4;
    host_ready_mode = 4;
    write_lines_left = 700;
    read_lines_left = 700;
    repeat (1500) begin
      @(posedge core_clk);
      if (!host_wr_ready) begin
        stall_seen++;
      end
    end
    $display("long backpressure: host_wr_ready low in %0d of 1500 cycles", stall_seen);
    if (stall_seen == 0) begin
      fail("long backpressure did not reach host_wr_ready");
    end
    wait_idle(20000);
    mem_ready_mode = 0;
    host_ready_mode = 0;
    check_counters();

    // malformed lines, error_seen and the interrupt
    ahb_write(CONTROL, 32'h3);
    malformed.push_back('{stored: '0, beats: 1, size: 7'd0, line: '0, error: 1'b1, line_class: 1'b0});
    malformed.push_back('{stored: {16{32'h1234_5678}}, beats: 2, size: 7'd50, line: '0, error: 1'b1,
                          line_class: 1'b1});
    malformed.push_back('{stored: {16{32'h0F0F_0F0F}}, beats: 1, size: 7'd40, line: '0, error: 1'b1,
                          line_class: 1'b0});
    malformed.push_back('{stored: {16{32'h5555_AAAA}}, beats: 3, size: 7'd64, line: '0, error: 1'b1,
                          line_class: 1'b1});
    wait_idle(2000);
    check_counters();
    expect_register(STATUS, 32'h2, "STATUS after decode errors");
    repeat (2) @(posedge hclk);
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq low with error_seen and irq_enable");
    end
    ahb_write(STATUS, 32'h2);
    expect_register(STATUS, 32'h0, "STATUS after clearing error_seen");
    repeat (2) @(posedge hclk);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high after error_seen was cleared");
    end
    ahb_write(CONTROL, 32'h1);

    // core reset alone in mid-traffic, then traffic right after release
    write_lines_left = 200;
    read_lines_left = 200;
    wait_core(150);
    fork
      core_reset_pulse(30);
      begin
        wait_core(12);
        expect_register(STATUS, 32'h1, "STATUS in core reset");
        expect_register(LINES_WRITTEN, 32'h0, "LINES_WRITTEN in core reset");
        expect_register(CONTROL, 32'h1, "CONTROL kept through core reset");
      end
    join
    write_lines_left = 100;
    read_lines_left = 100;
    wait_idle(5000);
    check_counters();

    // AHB reset alone in mid-traffic, with an access in its first cycle after release
    ahb_write(CONTROL, 32'h2);
    compress_mode = MODE_UNKNOWN;
    write_lines_left = 300;
    read_lines_left = 300;
    wait_core(100);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = CONTROL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #1000;
    if (ahb_hrdata !== 32'h1) begin
      fail($sformatf("CONTROL right after hresetn read 0x%08h", ahb_hrdata));
    end
    expect_register(ID, 32'h4C5A_4301, "ID after hresetn");
    wait_idle(10000);
    compress_mode = MODE_ON;
    // the copies were cleared by hresetn and come back with the next snapshot
    check_counters();

    // random ready and rates once more, then drain
    write_rate = 70;
    read_rate = 60;
    mem_ready_mode = 1;
    host_ready_mode = 1;
    write_lines_left = 300;
    read_lines_left = 300;
    wait_idle(20000);
    check_counters();

    $display("lines written %0d, lines read %0d", mem_lines_seen, host_lines_seen);
    if (errors == 0 && mem_lines_seen > 1000 && host_lines_seen > 1000) begin
      $display("smoke test passed");
    end else begin
      $fatal(1, "smoke test failed with %0d errors", errors);
    end
    $finish;
  end

  // ------------------------------------------------------------------ time limit
  initial begin
    #200ms;
    $fatal(1, "time limit");
  end

endmodule
