// Top testbench: host and memory sides on core_clk, AHB-Lite master on hclk
module lzc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lzc_ref_pkg::*;

  // The lanes' default window; the bench can't read the parameter, so change both together.
  localparam int WINDOW = 32;
  localparam int MAX_RECORDS = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam real HCLK_NS = 2.5;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] WRITTEN_ADDRESS = 12'h010;
  localparam logic [11:0] RAW_ADDRESS = 12'h014;
  localparam logic [11:0] READ_ADDRESS = 12'h018;
  localparam logic [11:0] ERRORS_ADDRESS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4301;

  // clocks and resets
  real    period_ns;
  real    low_ns;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   hresetn = 1'b0;
  longint cycle = 0;

  // design ports
  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [255:0] host_wr_data;
  logic         host_wr_last;
  logic [15:0]  host_wr_tag;
  logic         host_rd_valid;
  logic         host_rd_ready;
  logic [255:0] host_rd_data;
  logic         host_rd_last;
  logic [15:0]  host_rd_tag;
  logic         host_rd_class;
  logic         host_rd_error;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [255:0] mem_wr_data;
  logic         mem_wr_last;
  logic [15:0]  mem_wr_tag;
  logic [6:0]   mem_wr_size;
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [255:0] mem_rd_data;
  logic         mem_rd_last;
  logic [15:0]  mem_rd_tag;
  logic         mem_rd_class;
  logic [6:0]   mem_rd_size;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [33:0]  scan_in = '0;
  logic [33:0]  scan_out;

  lzc_top dut (.*);

  // bench state
  string  test_name;
  int     errors = 0;
  bit     checking = 0;
  bit     started = 0;
  longint cycle_limit = 400000;

  // write side, host_wr to mem_wr
  typedef struct {
    line_t        raw;
    logic [15:0]  tag;
    packed_line_t compressed;
    bit           allow_compressed;
    bit           allow_raw;
    bit           complete;
    longint       done_cycle;
  } write_line_t;

  write_line_t write_queue[$];
  write_line_t write_expected[$];
  write_line_t write_current;
  bit     write_traffic = 0;
  bit     write_presenting = 0;
  int     write_beat = 0;
  int     write_wait = 0;
  int     write_gap_max = 0;
  int     write_beat_gap_max = 0;
  bit     write_last_noise = 0;
  int     mem_wr_beat = 0;
  bit     mem_wr_raw_variant = 0;
  int     lines_compressed = 0;
  int     lines_stored_raw = 0;

  // read side, mem_rd to host_rd
  typedef struct {
    logic [511:0] stored;
    logic [6:0]   size;
    int           beats;
    logic [15:0]  tag;
    bit           line_class;
    expanded_t    expected;
    longint       last_beat_cycle;
    int           lane;
  } read_line_t;

  typedef struct {
    logic [15:0] tag;
    longint      cycle;
  } lane_entry_t;

  read_line_t read_queue[$];
  read_line_t read_expected [logic [15:0]][$];
  read_line_t read_current;
  read_line_t host_rd_line;
  bit     read_traffic = 0;
  bit     read_presenting = 0;
  int     read_beat = 0;
  int     read_wait = 0;
  int     read_gap_max = 0;
  int     read_beat_gap_max = 0;
  int     read_in_flight = 0;
  int     read_dispatched = 0;
  lane_entry_t read_lanes [8][$];
  int     host_rd_beat = 0;

  // port readies and hold checks
  int     mem_wr_ready_mode = 0;
  int     host_rd_ready_mode = 0;
  int     mem_wr_stretch = 0;
  int     host_rd_stretch = 0;
  int     mem_wr_high_age = 0;
  int     host_rd_high_age = 0;
  bit     mem_wr_held = 0;
  bit     host_rd_held = 0;
  logic [255:0] mem_wr_data_held;
  logic [23:0]  mem_wr_side_held;
  logic [255:0] host_rd_data_held;
  logic [18:0]  host_rd_side_held;

  // counts since the last core reset, with the edge time of each
  realtime written_times[$];
  realtime raw_times[$];
  realtime read_times[$];
  realtime error_times[$];

  // compress_enable history: each entry holds from its hclk edge on
  typedef struct {
    realtime edge_time;
    bit      value;
  } control_event_t;
  control_event_t control_events[$];

  // core reset tracking
  // core_rst_n as sampled on the last four rising edges, newest in bit 0. The design holds its handshake
  // outputs at 0 after every edge where the sample two or three edges back was low.
  logic [3:0] reset_samples = '1;
  bit     in_core_reset = 1;
  realtime last_rise = 0.0;
  // the cycle count before edge R, the first edge that samples core_rst_n high again
  longint release_cycle = 0;
  bit     irq_quiet = 0;
  realtime last_hclk_rise = 0.0;

  // neighbours that stop between the two beats of a line: none, host_wr, mem_rd, mem_wr or host_rd
  localparam int HOLD_NONE = -1;
  localparam int HOLD_HOST_WR = 0;
  localparam int HOLD_MEM_RD = 1;
  localparam int HOLD_MEM_WR = 2;
  localparam int HOLD_HOST_RD = 3;
  int     hold_port = HOLD_NONE;

  // Controller model of the read-after-write run. Each address keeps every version that mem_wr has
  // delivered, and a read takes the version of the last write commanded before it.
  typedef struct {
    logic [511:0] image;
    logic [6:0]   size;
  } memory_word_t;

  typedef struct {
    int    address;
    int    version;
    line_t expected;
    bit    waited;
  } read_command_t;

  memory_word_t  versions [int][$];
  int            write_address [logic [15:0]];
  int            writes_commanded [int];
  line_t         latest_line [int];
  read_command_t read_commands [$];
  bit     address_traffic = 0;
  bit     hold_reads = 1;
  int     reads_held = 0;
  int     reads_served = 0;

  // figures
  longint latency_worst = 0;
  longint latency_last = 0;
  bit     measure = 0;
  longint measure_start = -1;
  longint measure_end = -1;
  longint measure_cycles = 0;
  longint measure_wr_beats = 0;
  longint measure_wr_lines_out = 0;
  longint measure_rd_beats = 0;
  longint bubble_cycles = 0;
  bit     check_full_rate = 0;
  longint starved_cycles = 0;

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic logic [255:0] noise();
    return {8{random32()}};
  endfunction

  // compress_enable that a line may use, from the hclk edge history
  function automatic void enable_choices(realtime transfer_time, output bit allow_on, output bit allow_off);
    bit required;
    required = 1;
    allow_on = 0;
    allow_off = 0;
    foreach (control_events[i]) begin
      if (control_events[i].edge_time + 4.0 * period_ns <= transfer_time + 0.001) begin
        required = control_events[i].value;
      end else if (control_events[i].edge_time <= transfer_time) begin
        if (control_events[i].value)
          allow_on = 1;
        else
          allow_off = 1;
      end
    end
    if (required)
      allow_on = 1;
    else
      allow_off = 1;
  endfunction

  // line set-up
  function automatic void add_write(line_t raw);
    write_line_t item;
    item.raw = raw;
    item.tag = 16'(random32());
    item.compressed = compress_line(raw, 1, WINDOW);
    item.allow_compressed = 0;
    item.allow_raw = 0;
    item.complete = 0;
    item.done_cycle = 0;
    write_queue.push_back(item);
  endfunction

  function automatic void add_read(logic [511:0] stored, int size, int beats, logic [15:0] tag);
    read_line_t item;
    item.stored = stored;
    item.size = 7'(size);
    item.beats = beats;
    item.tag = tag;
    item.line_class = random32() % 2;
    item.expected = decompress_line(stored, size, beats);
    item.last_beat_cycle = 0;
    item.lane = 0;
    read_queue.push_back(item);
  endfunction

  // random tags, so every tag bit toggles, but none already in flight
  function automatic logic [15:0] fresh_read_tag();
    logic [15:0] tag;
    tag = 16'(random32());
    while (read_expected.exists(tag))
      tag = 16'(random32());
    return tag;
  endfunction

  // half the compressed lines carry random bits after their stream
  function automatic void add_read_line(line_t line, bit enable);
    packed_line_t stored;
    stored = compress_line(line, enable, WINDOW);
    if (stored.size != 7'd64 && random_range(0, 1) == 1)
      stored.image = dirty_tail(stored.image, stored.bits);
    add_read(stored.image, stored.size, beats_for_size(stored.size), fresh_read_tag());
    if (read_queue[$].expected.error || read_queue[$].expected.data !== line)
      fail("bench: the reference does not expand its own line");
  endfunction

  function automatic void add_read_malformed(int kind);
    memory_line_t line;
    line = malformed_line(kind);
    add_read(line.stored, line.size, line.beats, fresh_read_tag());
    if (!read_queue[$].expected.error)
      fail($sformatf("bench: malformed case %0d decodes without error", kind));
  endfunction

  function automatic void add_read_stream(stream_t stream);
    add_read(stream.data, stream_size(stream), beats_for_size(stream_size(stream)), fresh_read_tag());
  endfunction

  // host_wr driver
  function automatic void drive_host_wr();
    bit transfer;

    if (!write_presenting) begin
      if (write_wait > 0) begin
        write_wait--;
      end else if (write_beat == 1) begin
        write_presenting = hold_port != HOLD_HOST_WR;
      end else if (write_traffic && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        write_presenting = 1;
      end
    end

    host_wr_valid = write_presenting;
    host_wr_data = noise();
    host_wr_last = random32() % 2;
    host_wr_tag = 16'(random32());
    if (write_presenting) begin
      host_wr_data = write_current.raw[256*write_beat +: 256];
      if (!write_last_noise)
        host_wr_last = (write_beat == 1);
      if (write_beat == 0)
        host_wr_tag = write_current.tag;
    end

    transfer = write_presenting && host_wr_ready === 1'b1;
    if (measure && transfer)
      measure_wr_beats++;
    if (measure && !write_presenting)
      starved_cycles++;
    if (!transfer)
      return;

    write_presenting = 0;
    if (write_beat == 0) begin
      if (address_traffic)
        command_write(write_current);
      enable_choices($realtime + low_ns, write_current.allow_compressed, write_current.allow_raw);
      write_expected.push_back(write_current);
      write_beat = 1;
      write_wait = random_range(0, write_beat_gap_max);
    end else begin
      write_expected[$].complete = 1;
      write_expected[$].done_cycle = cycle;
      if (address_traffic)
        command_read(write_current);
      write_beat = 0;
      write_wait = random_range(0, write_gap_max);
    end
  endfunction

  // mem_rd driver
  function automatic void drive_mem_rd();
    bit transfer;

    if (!read_presenting) begin
      if (read_wait > 0) begin
        read_wait--;
      end else if (read_beat > 0) begin
        read_presenting = hold_port != HOLD_MEM_RD;
      end else if (read_traffic && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        read_presenting = 1;
      end
    end

    mem_rd_valid = read_presenting;
    mem_rd_data = noise();
    mem_rd_last = random32() % 2;
    mem_rd_tag = 16'(random32());
    mem_rd_class = random32() % 2;
    mem_rd_size = 7'(random32());
    if (read_presenting) begin
      mem_rd_data = read_current.stored[256*((read_beat > 0) ? 1 : 0) +: 256];
      mem_rd_last = (read_beat == read_current.beats - 1);
      if (read_beat == 0) begin
        mem_rd_tag = read_current.tag;
        mem_rd_class = read_current.line_class;
        mem_rd_size = read_current.size;
      end
    end

    transfer = read_presenting && mem_rd_ready === 1'b1;
    if (measure && !read_presenting)
      starved_cycles++;
    if (!transfer)
      return;

    read_presenting = 0;
    read_beat++;
    read_wait = random_range(0, read_beat_gap_max);
    if (read_beat == read_current.beats) begin
      read_current.last_beat_cycle = cycle;
      read_current.lane = read_dispatched % 8;
      read_lanes[read_current.lane].push_back('{tag: read_current.tag, cycle: cycle});
      read_dispatched++;
      read_expected[read_current.tag].push_back(read_current);
      read_in_flight++;
      read_beat = 0;
      read_wait = random_range(0, read_gap_max);
    end
  endfunction

  // ready patterns
  function automatic bit ready_pattern(int mode, ref int stretch, input bit previous);
    case (mode)
      0: return 1'b1;
      1: return random32() % 2;
      2: return (cycle % 2) == 0;
      3: begin
        if (stretch > 0) begin
          stretch--;
          return previous;
        end
        stretch = random_range(20, 300);
        return !previous;
      end
      4: return random_range(0, 9) < 8;
      default: return 1'b0;
    endcase
  endfunction

  // mem_wr monitor
  function automatic void monitor_mem_wr();
    bit transfer;
    write_line_t line;
    logic [511:0] image;
    logic [6:0] size;
    int beats;

    // a beat offered and not taken stays until it transfers
    if (mem_wr_held && !in_core_reset) begin
      if (mem_wr_valid !== 1'b1)
        fail("mem_wr_valid fell before its beat transferred");
      else if (mem_wr_data !== mem_wr_data_held || {mem_wr_last, mem_wr_tag, mem_wr_size} !== mem_wr_side_held)
        fail("mem_wr beat changed while it waited for ready");
    end

    mem_wr_ready = ready_pattern(mem_wr_ready_mode, mem_wr_stretch, mem_wr_ready);
    if (hold_port == HOLD_MEM_WR && mem_wr_beat == 1)
      mem_wr_ready = 1'b0;
    if (in_core_reset)
      mem_wr_ready = random32() % 2;
    transfer = mem_wr_valid === 1'b1 && mem_wr_ready;
    mem_wr_held = mem_wr_valid === 1'b1 && !mem_wr_ready;
    mem_wr_data_held = mem_wr_data;
    mem_wr_side_held = {mem_wr_last, mem_wr_tag, mem_wr_size};

    // Once ready has stayed high for 16 cycles, a beat must leave every cycle while the next
    // eight lines in order, one in every lane, arrived long ago.
    mem_wr_high_age = mem_wr_ready ? mem_wr_high_age + 1 : 0;
    if (check_full_rate && mem_wr_high_age > 16 && mem_wr_valid !== 1'b1 && write_expected.size() >= 8)
      if (write_expected[7].complete && cycle - write_expected[7].done_cycle >= 150) begin
        bubble_cycles++;
        fail($sformatf("mem_wr idle with ready high for %0d cycles and %0d lines waiting", mem_wr_high_age,
                       write_expected.size()));
      end

    if (!transfer)
      return;
    if (write_expected.size() == 0 || !write_expected[0].complete) begin
      fail($sformatf("mem_wr beat (tag %h) with no complete host_wr line waiting", mem_wr_tag));
      return;
    end

    line = write_expected[0];
    if (mem_wr_beat == 0)
      mem_wr_raw_variant = (mem_wr_size == 7'd64) && line.allow_raw;
    image = mem_wr_raw_variant ? line.raw : line.compressed.image;
    size = mem_wr_raw_variant ? 7'd64 : line.compressed.size;
    beats = beats_for_size(size);
    if (mem_wr_beat == 0 && !mem_wr_raw_variant && !line.allow_compressed)
      fail($sformatf("mem_wr tag %h size %0d, but compression was off for it", line.tag, mem_wr_size));
    if (mem_wr_tag !== line.tag)
      fail($sformatf("mem_wr tag %h, expected %h (host_wr order)", mem_wr_tag, line.tag));
    if (mem_wr_size !== size)
      fail($sformatf("mem_wr tag %h size %0d, expected %0d%0s", line.tag, mem_wr_size, size,
                     line.allow_raw ? " or 64" : ""));
    if (mem_wr_data !== image[256*mem_wr_beat +: 256])
      fail($sformatf("mem_wr tag %h beat %0d data %h, expected %h", line.tag, mem_wr_beat, mem_wr_data,
                     image[256*mem_wr_beat +: 256]));
    if (mem_wr_last !== (mem_wr_beat == beats - 1))
      fail($sformatf("mem_wr tag %h beat %0d last %b", line.tag, mem_wr_beat, mem_wr_last));

    mem_wr_beat++;
    if (mem_wr_beat >= beats) begin
      if (write_address.exists(line.tag)) begin
        versions[write_address[line.tag]].push_back('{image: image, size: size});
        write_address.delete(line.tag);
      end
      void'(write_expected.pop_front());
      mem_wr_beat = 0;
      written_times.push_back($realtime + low_ns);
      if (size == 7'd64)
        raw_times.push_back($realtime + low_ns);
      if (mem_wr_raw_variant && line.compressed.size != 7'd64)
        lines_stored_raw++;
      else if (!mem_wr_raw_variant)
        lines_compressed++;
      if (measure)
        measure_wr_lines_out++;
    end
  endfunction

  function automatic bit lanes_backlogged();
    foreach (read_lanes[lane])
      if (read_lanes[lane].size() < 2 || cycle - read_lanes[lane][1].cycle < 150)
        return 0;
    return 1;
  endfunction

  // host_rd monitor
  function automatic void monitor_host_rd();
    read_line_t candidates[$];
    bit transfer;
    bit found;
    int choice;
    longint latency;

    if (host_rd_held && !in_core_reset) begin
      if (host_rd_valid !== 1'b1)
        fail("host_rd_valid fell before its beat transferred");
      else if (host_rd_data !== host_rd_data_held
               || {host_rd_last, host_rd_tag, host_rd_class, host_rd_error} !== host_rd_side_held)
        fail("host_rd beat changed while it waited for ready");
    end

    host_rd_ready = ready_pattern(host_rd_ready_mode, host_rd_stretch, host_rd_ready);
    if (hold_port == HOLD_HOST_RD && host_rd_beat == 1)
      host_rd_ready = 1'b0;
    if (in_core_reset)
      host_rd_ready = random32() % 2;
    transfer = host_rd_valid === 1'b1 && host_rd_ready;
    host_rd_held = host_rd_valid === 1'b1 && !host_rd_ready;
    host_rd_data_held = host_rd_data;
    host_rd_side_held = {host_rd_last, host_rd_tag, host_rd_class, host_rd_error};

    // the same for host_rd once every lane holds two lines that arrived long ago
    host_rd_high_age = host_rd_ready ? host_rd_high_age + 1 : 0;
    if (check_full_rate && host_rd_high_age > 16 && host_rd_valid !== 1'b1 && lanes_backlogged()) begin
      bubble_cycles++;
      fail($sformatf("host_rd idle with ready high for %0d cycles and %0d lines in the lanes", host_rd_high_age,
                     read_in_flight));
    end
    if (measure && transfer)
      measure_rd_beats++;
    if (!transfer)
      return;

    if (host_rd_last !== (host_rd_beat == 1))
      fail($sformatf("host_rd tag %h beat %0d last %b", host_rd_tag, host_rd_beat, host_rd_last));

    if (host_rd_beat == 0) begin
      found = 0;
      if (read_expected.exists(host_rd_tag)) begin
        candidates = read_expected[host_rd_tag];
        foreach (candidates[i]) begin
          if (!found && candidates[i].line_class === host_rd_class && candidates[i].expected.error === host_rd_error
              && candidates[i].expected.data[255:0] === host_rd_data) begin
            found = 1;
            choice = i;
          end
        end
      end
      if (!found) begin
        if (read_expected.exists(host_rd_tag))
          fail($sformatf("host_rd tag %h: class %b error %b word 0 %h, expected class %b error %b word 0 %h",
                         host_rd_tag, host_rd_class, host_rd_error, host_rd_data,
                         read_expected[host_rd_tag][0].line_class, read_expected[host_rd_tag][0].expected.error,
                         read_expected[host_rd_tag][0].expected.data[255:0]));
        else
          fail($sformatf("host_rd tag %h was not read on mem_rd", host_rd_tag));
        host_rd_line = '{default: '0};
        host_rd_line.tag = host_rd_tag;
        host_rd_line.line_class = host_rd_class;
        host_rd_line.expected.error = host_rd_error;
        host_rd_line.expected.data[255:0] = host_rd_data;
      end else begin
        host_rd_line = read_expected[host_rd_tag][choice];
        read_expected[host_rd_tag].delete(choice);
        if (read_expected[host_rd_tag].size() == 0)
          read_expected.delete(host_rd_tag);
        read_in_flight--;
        foreach (read_lanes[host_rd_line.lane][i])
          if (read_lanes[host_rd_line.lane][i].tag == host_rd_tag) begin
            read_lanes[host_rd_line.lane].delete(i);
            break;
          end
        latency = cycle - host_rd_line.last_beat_cycle;
        if (latency > latency_worst)
          latency_worst = latency;
        latency_last = latency;
      end
      host_rd_beat = 1;
    end else begin
      if (host_rd_tag !== host_rd_line.tag || host_rd_class !== host_rd_line.line_class
          || host_rd_error !== host_rd_line.expected.error)
        fail($sformatf("host_rd second beat tag %h class %b error %b, first beat had %h %b %b", host_rd_tag,
                       host_rd_class, host_rd_error, host_rd_line.tag, host_rd_line.line_class,
                       host_rd_line.expected.error));
      if (host_rd_data !== host_rd_line.expected.data[511:256])
        fail($sformatf("host_rd tag %h word 1 %h, expected %h (size %0d)", host_rd_tag, host_rd_data,
                       host_rd_line.expected.data[511:256], host_rd_line.size));
      host_rd_beat = 0;
      read_times.push_back($realtime + low_ns);
      if (host_rd_error)
        error_times.push_back($realtime + low_ns);
    end
  endfunction

  // core reset: every line in flight is dropped
  function automatic void drop_core_lines();
    write_expected.delete();
    read_expected.delete();
    read_in_flight = 0;
    read_dispatched = 0;
    foreach (read_lanes[lane])
      read_lanes[lane].delete();
    write_presenting = 0;
    write_beat = 0;
    write_wait = 0;
    read_presenting = 0;
    read_beat = 0;
    read_wait = 0;
    mem_wr_beat = 0;
    host_rd_beat = 0;
    mem_wr_held = 0;
    host_rd_held = 0;
    hold_port = HOLD_NONE;
    written_times.delete();
    raw_times.delete();
    read_times.delete();
    error_times.delete();
  endfunction

  function automatic void check_gated_outputs(string when);
    if (host_wr_ready !== 1'b0 || mem_rd_ready !== 1'b0 || host_rd_valid !== 1'b0 || mem_wr_valid !== 1'b0)
      fail($sformatf("host_wr_ready %b mem_rd_ready %b host_rd_valid %b mem_wr_valid %b %0s", host_wr_ready,
                     mem_rd_ready, host_rd_valid, mem_wr_valid, when));
  endfunction

  // The host sends a write's command to the controller with its first beat. Right after host_wr has taken
  // the last beat it reads the same address, and now and then another one, and expects the data it wrote
  // last.
  function automatic void command_write(write_line_t line);
    if (write_address.exists(line.tag))
      writes_commanded[write_address[line.tag]]++;
  endfunction

  function automatic void command_read(write_line_t line);
    int address;
    if (!write_address.exists(line.tag))
      return;
    address = write_address[line.tag];
    latest_line[address] = line.raw;
    read_commands.push_back('{address: address, version: writes_commanded[address], expected: line.raw, waited: 0});
    if (random_range(0, 3) == 0) begin
      address = random_range(0, versions.size() - 1);
      read_commands.push_back('{address: address, version: writes_commanded[address],
                                expected: latest_line[address], waited: 0});
    end
  endfunction

  // The controller serves reads in command order and holds one until every write to its address that was
  // commanded before it has left mem_wr.
  function automatic void serve_read_commands();
    read_command_t command;
    memory_word_t word;
    while (read_commands.size() > 0) begin
      command = read_commands[0];
      if (hold_reads && versions[command.address].size() <= command.version) begin
        read_commands[0].waited = 1;
        return;
      end
      word = hold_reads ? versions[command.address][command.version] : versions[command.address][$];
      add_read(word.image, word.size, beats_for_size(word.size), fresh_read_tag());
      read_queue[$].expected.error = 0;
      read_queue[$].expected.data = command.expected;
      void'(read_commands.pop_front());
      reads_served++;
      reads_held += command.waited;
    end
  endfunction

  // clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(HCLK_NS / 2.0) hclk = 1'b1;
      #(HCLK_NS / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    last_hclk_rise = $realtime;

  always @(posedge core_clk) begin
    last_rise = $realtime;
    if (core_rst_n === 1'b1 && !reset_samples[0])
      release_cycle = cycle;
    reset_samples = {reset_samples[2:0], core_rst_n === 1'b1};
  end

  // The handshake outputs come straight from registers, so they change only on a rising edge of core_clk,
  // also when core_rst_n falls between two edges.
  always @(host_wr_ready or mem_rd_ready or host_rd_valid or mem_wr_valid)
    if ($realtime > 0.0 && $realtime != last_rise)
      fail($sformatf("host_wr_ready %b mem_rd_ready %b host_rd_valid %b mem_wr_valid %b changed %0.3f ns after an edge",
                     host_wr_ready, mem_rd_ready, host_rd_valid, mem_wr_valid, $realtime - last_rise));

  // Inputs change at the falling edge and outputs are read there, so each cycle's
  // handshake is decided from values that are stable around the rising edge.
  always @(negedge core_clk) begin
    measure = cycle >= measure_start && cycle < measure_end;

    // Beats still transfer up to the edge where the ports fall. From there on the neighbours drop every line
    // in flight and start again at a first beat after release.
    if (!reset_samples[2] || !reset_samples[3]) begin
      if (!in_core_reset)
        drop_core_lines();
      in_core_reset = 1;
      check_gated_outputs("two or three edges after core_rst_n was sampled low");
    end else if (in_core_reset && &reset_samples) begin
      in_core_reset = 0;
      checking = 1;
    end

    if (address_traffic)
      serve_read_commands();
    if (checking) begin
      monitor_mem_wr();
      monitor_host_rd();
    end else begin
      mem_wr_ready = 1'b0;
      host_rd_ready = 1'b0;
    end
    drive_host_wr();
    drive_mem_rd();
    count_drain();
    if (measure)
      measure_cycles++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d in %s", cycle, test_name);
      $finish;
    end
  end

  // AHB-Lite master
  // One process runs every transfer from a queue, back to back as AHB-Lite pipelines them. It drives
  // just after an hclk edge and samples in the middle of the data phase.
  localparam int AHB_TRANSFER = 0;
  localparam int AHB_BUS_RESET = 1;
  localparam int AHB_IDLE = 2;

  typedef struct {
    int          kind;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    bit          bus_ready;
    bit          release_reset;
    bit          check;
    logic [31:0] expected;
    logic [31:0] mask;
    int          counter;
    int          cycles;
    string       what;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  bit           ahb_busy = 0;
  logic [31:0]  ahb_read_data;

  function automatic ahb_request_t ahb_request(int kind, bit write, logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = 3'd2;
    request.trans = 2'b10;
    request.select = 1;
    request.bus_ready = 1;
    request.release_reset = 0;
    request.check = 0;
    request.expected = '0;
    request.mask = '1;
    request.counter = -1;
    request.cycles = 0;
    request.what = "";
    return request;
  endfunction

  function automatic void queue_write(logic [11:0] address, logic [31:0] data);
    ahb_requests.push_back(ahb_request(AHB_TRANSFER, 1, address, data));
  endfunction

  function automatic void queue_expect(logic [11:0] address, logic [31:0] expected, string what,
                                       logic [31:0] mask = '1);
    ahb_request_t request;
    request = ahb_request(AHB_TRANSFER, 0, address, '0);
    request.check = 1;
    request.expected = expected;
    request.mask = mask;
    request.what = what;
    ahb_requests.push_back(request);
  endfunction

  // counter index: 0 written, 1 raw, 2 read, 3 errors
  function automatic void queue_snapshot(int counter);
    ahb_request_t request;
    request = ahb_request(AHB_TRANSFER, 0, WRITTEN_ADDRESS + 12'(4 * counter), '0);
    request.counter = counter;
    ahb_requests.push_back(request);
  endfunction

  function automatic void queue_idle(int cycles);
    ahb_request_t request;
    request = ahb_request(AHB_IDLE, 0, '0, '0);
    request.cycles = cycles;
    ahb_requests.push_back(request);
  endfunction

  task automatic ahb_sync();
    while (ahb_requests.size() > 0 || ahb_busy)
      @(posedge hclk);
  endtask

  function automatic int count_until(int counter, realtime limit);
    int count;
    count = 0;
    case (counter)
      0: foreach (written_times[i]) count += (written_times[i] <= limit);
      1: foreach (raw_times[i]) count += (raw_times[i] <= limit);
      2: foreach (read_times[i]) count += (read_times[i] <= limit);
      default: foreach (error_times[i]) count += (error_times[i] <= limit);
    endcase
    return count;
  endfunction

  // end of a data phase, on the edge that closes it
  function automatic void ahb_finish(ahb_request_t request, bit taken, realtime address_edge, realtime edge_time,
                                     logic [31:0] data);
    int low;
    int high;
    if (!request.write)
      ahb_read_data = data;
    if (taken && request.write && request.address[11:2] == CONTROL_ADDRESS[11:2] && request.size == 3'd2)
      control_events.push_back('{edge_time: edge_time, value: request.data[0]});
    if (request.check && (data & request.mask) !== (request.expected & request.mask))
      fail($sformatf("%0s: read %h at %h, expected %h", request.what, data, request.address, request.expected));

    // a snapshot is at most 16 hclk cycles old when it is read
    if (request.counter >= 0) begin
      low = count_until(request.counter, address_edge - 18.0 * HCLK_NS - 2.0 * period_ns);
      high = count_until(request.counter, edge_time);
      if (data < low || data > high)
        fail($sformatf("counter %h read %0d, the count was %0d to %0d over the last 16 hclk cycles",
                       request.address, data, low, high));
    end
  endfunction

  initial begin
    ahb_request_t address_request;
    ahb_request_t data_request;
    bit address_valid;
    bit data_valid;
    bit data_taken;
    bit reset_edge_pending;
    bit bus_in_reset;
    int idle_left;
    realtime edge_time;
    realtime data_address_edge;
    logic [31:0] sampled;

    address_valid = 0;
    data_valid = 0;
    reset_edge_pending = 0;
    idle_left = 0;
    forever begin
      @(posedge hclk);
      edge_time = $realtime;
      bus_in_reset = hresetn === 1'b0;
      if (data_valid)
        ahb_finish(data_request, data_taken, data_address_edge, edge_time, sampled);
      if (reset_edge_pending)
        control_events.push_back('{edge_time: edge_time, value: 1'b1});
      reset_edge_pending = 0;

      // the address phase sampled on this edge moves to its data phase
      data_valid = address_valid;
      data_request = address_request;
      data_taken = address_valid && hresetn === 1'b1 && address_request.select && address_request.bus_ready
                   && address_request.trans[1];
      data_address_edge = edge_time;
      #(0.2);
      ahb_hwdata = (data_valid && data_request.write) ? data_request.data : random32();

      // next address phase
      address_valid = 0;
      ahb_hsel = 1'b0;
      ahb_haddr = 12'(random32());
      ahb_htrans = 2'b00;
      ahb_hwrite = random32() % 2;
      ahb_hsize = 3'd2;
      ahb_hready = 1'b1;
      if (idle_left > 0) begin
        idle_left--;
      end else if (ahb_requests.size() > 0) begin
        address_request = ahb_requests.pop_front();
        case (address_request.kind)
          AHB_BUS_RESET: begin
            hresetn = 1'b0;
            reset_edge_pending = 1;
          end
          AHB_IDLE: idle_left = address_request.cycles - 1;
          default: begin
            if (address_request.release_reset)
              hresetn = 1'b1;
            address_valid = 1;
            ahb_hsel = address_request.select;
            ahb_haddr = address_request.address;
            ahb_htrans = address_request.trans;
            ahb_hwrite = address_request.write;
            ahb_hsize = address_request.size;
            ahb_hready = address_request.bus_ready;
          end
        endcase
      end
      ahb_busy = address_valid || data_valid || idle_left > 0 || ahb_requests.size() > 0;

      // zero wait states, always OKAY, and a quiet interrupt in bus reset
      @(negedge hclk);
      sampled = ahb_hrdata;
      if (started && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (started && bus_in_reset && ahb_irq !== 1'b0)
        fail("ahb_irq high in bus reset");
      if (irq_quiet && ahb_irq !== 1'b0) begin
        irq_quiet = 0;
        fail("ahb_irq rose after a core reset, with no decode error since error_seen was cleared");
      end
    end
  end

  task automatic check_irq(logic expected, string what);
    @(negedge hclk);
    if (ahb_irq !== expected)
      fail($sformatf("ahb_irq %b %0s", ahb_irq, what));
  endtask

  // time from the last hclk rising edge at or before a given time
  function automatic real hclk_offset(realtime when);
    real offset;
    offset = when - last_hclk_rise;
    return offset - HCLK_NS * $floor(offset / HCLK_NS);
  endfunction

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    ahb_requests.push_back(ahb_request(AHB_TRANSFER, 0, address, '0));
    ahb_sync();
    value = ahb_read_data;
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic check_counters(string when);
    queue_idle(20);
    queue_expect(WRITTEN_ADDRESS, written_times.size(), {"LINES_WRITTEN ", when});
    queue_expect(RAW_ADDRESS, raw_times.size(), {"LINES_RAW ", when});
    queue_expect(READ_ADDRESS, read_times.size(), {"LINES_READ ", when});
    queue_expect(ERRORS_ADDRESS, error_times.size(), {"DECODE_ERRORS ", when});
    ahb_sync();
    $display("%0s: counters %0d written, %0d raw, %0d read, %0d errors", when, written_times.size(), raw_times.size(),
             read_times.size(), error_times.size());
  endtask

  // waiting for traffic to drain, counted in the cycle process
  bit draining = 0;
  int drain_limit = 0;
  int drain_waited = 0;
  int drain_quiet = 0;

  function automatic void count_drain();
    if (!draining)
      return;
    if (write_queue.size() > 0 || write_presenting || write_beat != 0 || write_expected.size() > 0
        || read_queue.size() > 0 || read_presenting || read_beat != 0 || read_in_flight > 0
        || read_commands.size() > 0)
      drain_quiet = 0;
    else
      drain_quiet++;
    drain_waited++;
    if (drain_quiet >= 40) begin
      draining = 0;
    end else if (drain_waited >= drain_limit) begin
      fail($sformatf("lines outstanding after %0d cycles: %0d+%0d writes, %0d+%0d reads", drain_limit,
                     write_queue.size(), write_expected.size(), read_queue.size(), read_in_flight));
      draining = 0;
    end
  endfunction

  task automatic wait_drained(int limit);
    drain_limit = limit;
    drain_waited = 0;
    drain_quiet = 0;
    draining = 1;
    while (draining)
      @(negedge core_clk);
  endtask

  function automatic void set_traffic(int gap_max, int beat_gap_max, int write_ready_mode, int read_ready_mode);
    write_gap_max = gap_max;
    read_gap_max = gap_max;
    write_beat_gap_max = beat_gap_max;
    read_beat_gap_max = beat_gap_max;
    mem_wr_ready_mode = write_ready_mode;
    host_rd_ready_mode = read_ready_mode;
  endfunction

  function automatic void fill_mixed(int lines, int malformed_one_in);
    for (int i = 0; i < lines; i++) begin
      add_write(mixed_line());
      if (malformed_one_in > 0 && random_range(1, malformed_one_in) == 1)
        add_read_malformed(random_range(0, MALFORMED_KINDS - 1));
      else
        add_read_line(mixed_line(), random_range(0, 9) != 0);
    end
  endfunction

  // resets
  task automatic start_up();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    host_wr_valid = 1'b0;
    host_wr_data = '0;
    host_wr_last = 1'b0;
    host_wr_tag = '0;
    mem_rd_valid = 1'b0;
    mem_rd_data = '0;
    mem_rd_last = 1'b0;
    mem_rd_tag = '0;
    mem_rd_class = 1'b0;
    mem_rd_size = '0;
    mem_wr_ready = 1'b0;
    host_rd_ready = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(8);
    core_cycles(3);
    #(0.13);
    core_rst_n = 1'b1;

    // hresetn rises with the first address phase
    queue_expect(ID_ADDRESS, ID_VALUE, "ID after reset");
    ahb_requests[0].release_reset = 1;
    queue_expect(CONTROL_ADDRESS, 32'h1, "CONTROL after reset");
    queue_idle(8);
    queue_expect(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    ahb_sync();
    started = 1;
    core_cycles(8);
  endtask

  // tests
  task automatic run_workload();
    real compress_mbps;
    real decompress_mbps;
    int window;

    // enough lines that neither source runs dry before the window closes
    fill_mixed(1400, 0);
    set_traffic(0, 0, 0, 0);
    write_traffic = 1;
    read_traffic = 1;
    core_cycles(400);

    // steady window of whole 16-cycle periods, with counter reads as software would do them
    window = 16 * 80;
    for (int i = 0; i < 6; i++) begin
      queue_snapshot(0);
      queue_snapshot(2);
      queue_idle(30);
    end
    measure_start = cycle + 2;
    measure_end = measure_start + window;
    while (cycle <= measure_end)
      @(negedge core_clk);
    ahb_sync();

    if (starved_cycles != 0)
      fail($sformatf("the bench ran dry for %0d cycles of the window", starved_cycles));
    if (measure_wr_lines_out * 2 + 16 < measure_wr_beats)
      fail($sformatf("mem_wr sent %0d lines while host_wr took %0d, so the lanes fall behind", measure_wr_lines_out,
                     measure_wr_beats / 2));
    compress_mbps = real'(measure_wr_beats) * 32.0 * 1000.0 / (real'(measure_cycles) * period_ns);
    decompress_mbps = real'(measure_rd_beats) * 32.0 * 1000.0 / (real'(measure_cycles) * period_ns);
    $display("workload: %0d cycles at %0.3f ns, %0d host_wr beats, %0d mem_wr lines, %0d host_rd beats",
             measure_cycles, period_ns, measure_wr_beats, measure_wr_lines_out, measure_rd_beats);
    $display("FIGURE compress_mbps %0d", longint'($floor(compress_mbps)));
    $display("FIGURE decompress_mbps %0d", longint'($floor(decompress_mbps)));

    write_queue.delete();
    read_queue.delete();
    wait_drained(4000);
    check_counters("after the workload");
  endtask

  task automatic run_latency();
    int offsets [4] = '{41, 23, 5, 1};
    longint worst_literals;
    longint worst_slow;
    longint worst_paired;

    set_traffic(0, 0, 0, 0);
    read_traffic = 1;

    // one line at a time, every kind through every lane
    for (int kind = 0; kind < 15; kind++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (kind < 4)
          add_read_stream(worst_decode_stream(offsets[kind]));
        else if (kind < 8)
          add_read_stream(short_copy_stream(kind - 4));
        else if (kind >= 11)
          add_read_stream(paired_copy_stream(kind - 11));
        else if (kind == 8)
          add_read_line('0, 1);
        else if (kind == 9)
          add_read_line(random_bytes(), 1);
        else
          add_read_malformed(lane % MALFORMED_KINDS);
        wait_drained(400);
      end
      if (kind == 3)
        worst_literals = latency_worst;
      if (kind == 7)
        worst_slow = latency_worst;
      if (kind == 14)
        worst_paired = latency_worst;
    end

    // the slowest lines again, 0 to 4 cycles later, at every offset from the collector's last grant
    for (int pause = 0; pause < 5; pause++)
      for (int kind = 0; kind < 2; kind++)
        for (int lane = 0; lane < 8; lane++) begin
          core_cycles(pause);
          add_read_stream(worst_decode_stream(offsets[kind]));
          wait_drained(400);
        end
    $display("latency: worst %0d cycles over the 41-literal lines, %0d with the short-copy lines, %0d with the paired-copy lines, %0d over all",
             worst_literals, worst_slow, worst_paired, latency_worst);
    $display("FIGURE read_latency_cycles %0d", latency_worst);
    if (latency_worst > 26)
      fail($sformatf("a read took %0d cycles without contention, more than 26", latency_worst));
  endtask

  task automatic run_backpressure();
    // raw lines both ways keep every port at one beat a cycle
    for (int i = 0; i < 900; i++) begin
      add_write(random_bytes());
      add_read_line(random_bytes(), 1);
    end
    set_traffic(0, 0, 3, 3);
    write_traffic = 1;
    read_traffic = 1;
    check_full_rate = 1;
    core_cycles(3000);
    check_full_rate = 0;
    $display("backpressure: %0d lines written during long stretches, %0d bubbles with ready high",
             written_times.size(), bubble_cycles);

    // ready toggling every cycle and at random
    mem_wr_ready_mode = 1;
    host_rd_ready_mode = 2;
    core_cycles(1000);
    mem_wr_ready_mode = 2;
    host_rd_ready_mode = 1;
    core_cycles(1000);
    mem_wr_ready_mode = 0;
    host_rd_ready_mode = 0;
    wait_drained(8000);
    check_counters("after backpressure");
  endtask

  task automatic run_core_reset();
    int waited;
    real fall_offset;
    realtime fall_time;
    logic [3:0] outputs_at_fall;
    string cases [6] = '{"a host_wr beat", "a mem_rd beat", "a mem_wr beat", "a host_rd beat", "beats on all four",
                         "beats on all four, for the shortest reset"};

    for (int round = 0; round < 6; round++) begin
      fill_mixed(80, 12);
      set_traffic(0, 0, 4, 4);
      write_traffic = 1;
      read_traffic = 1;
      core_cycles(random_range(150, 300));

      // for beats on all four, hold the outputs while the lanes still have room
      if (round >= 4) begin
        set_traffic(3, 0, 0, 0);
        core_cycles(300);
        set_traffic(0, 0, 5, 5);
      end

      // a cycle in which the chosen port transfers at the next edge
      fill_mixed(80, 12);
      waited = 0;
      forever begin
        @(posedge core_clk);
        #(0.2 * period_ns);
        if ((round == 0 && host_wr_valid && host_wr_ready) || (round == 1 && mem_rd_valid && mem_rd_ready)
            || (round == 2 && mem_wr_valid && mem_wr_ready) || (round == 3 && host_rd_valid && host_rd_ready)
            || (round >= 4 && host_wr_valid && host_wr_ready && mem_rd_valid && mem_rd_ready && mem_wr_valid
                && host_rd_valid) || waited >= 2000)
          break;
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("no cycle with %0s came up for the core reset", cases[round]));

      // core_rst_n falls 300 ps before that edge in even rounds, inside the memory side's 590 ps, and 50 ps
      // after it in odd ones
      if (round % 2 == 0) begin
        #(0.8 * period_ns - 0.3);
        fall_offset = 0.3;
      end else begin
        @(posedge core_clk);
        #(0.05);
        fall_offset = period_ns - 0.05;
      end
      outputs_at_fall = {host_wr_ready, mem_rd_ready, host_rd_valid, mem_wr_valid};
      fall_time = $realtime;
      core_rst_n = 1'b0;
      #(0.25);
      if ({host_wr_ready, mem_rd_ready, host_rd_valid, mem_wr_valid} !== outputs_at_fall)
        fail({"handshake outputs changed before the first edge after core_rst_n fell during ", cases[round]});
      $display("core_reset: asserted %0.3f ns before a rising edge, during %0s", fall_offset, cases[round]);

      // the ports fall on the second edge after the first that samples the reset
      repeat (3) @(posedge core_clk);
      #(0.01);
      check_gated_outputs("on the second edge after core_rst_n was first sampled low");

      // AHB keeps working while the core domain is in reset
      if (round < 5) begin
        queue_idle(5);
        queue_expect(STATUS_ADDRESS, 32'h1, "STATUS five hclk cycles into the core reset", 32'hffff_fffd);
        queue_expect(WRITTEN_ADDRESS, 32'h0, "LINES_WRITTEN in core reset");
        queue_expect(RAW_ADDRESS, 32'h0, "LINES_RAW in core reset");
        queue_expect(READ_ADDRESS, 32'h0, "LINES_READ in core reset");
        queue_expect(ERRORS_ADDRESS, 32'h0, "DECODE_ERRORS in core reset");
        queue_write(CONTROL_ADDRESS, {30'd0, 1'b1, round[0]});
        queue_expect(CONTROL_ADDRESS, {30'd0, 1'b1, round[0]}, "CONTROL written in core reset");
        queue_expect(ID_ADDRESS, ID_VALUE, "ID in core reset");
        ahb_sync();
        core_cycles(random_range(2, 12));
      end

      // The last round releases after the shortest reset allowed, four core cycles. Valid stays high
      // through the release, so the first cycle with ready takes a beat.
      if (round < 5)
        #(0.31);
      else
        #(fall_time + 4.0 * period_ns - $realtime);
      core_rst_n = 1'b1;
      waited = 0;
      while (!(host_wr_ready === 1'b1 && mem_rd_ready === 1'b1) && waited < 40) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited > 21)
        fail($sformatf("host_wr_ready and mem_rd_ready took %0d cycles to rise after the core reset", waited));
      queue_idle(8);
      queue_expect(STATUS_ADDRESS, 32'h0, "STATUS after the core reset", 32'hffff_fffd);
      ahb_sync();
      core_cycles(random_range(200, 400));
    end

    // first read after a core reset, and error_seen across the reset
    write_queue.delete();
    read_queue.delete();
    set_traffic(0, 0, 0, 0);
    wait_drained(4000);
    queue_write(CONTROL_ADDRESS, 32'h3);
    for (int round = 0; round < 48; round++) begin
      int start;
      int first_edge;
      int errors_before;
      int fall_phase;
      real low_time;
      logic [31:0] status;

      // a decode error among lines both ways, then error_seen cleared once its count is copied
      queue_write(STATUS_ADDRESS, 32'h2);
      ahb_sync();
      set_traffic(2, 0, 0, 0);
      add_read_malformed(random_range(0, MALFORMED_KINDS - 1));
      fill_mixed(32, 0);
      write_traffic = 1;
      read_traffic = 1;
      errors_before = error_times.size();
      waited = 0;
      while (error_times.size() == errors_before && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      status = '0;
      for (int poll = 0; poll < 24 && !status[1]; poll++)
        read_register(STATUS_ADDRESS, status);
      if (!status[1])
        fail("error_seen not set by the decode error before the core reset");
      queue_write(STATUS_ADDRESS, 32'h2);
      queue_expect(STATUS_ADDRESS, 32'h0, "error_seen cleared before the core reset", 32'h2);
      ahb_sync();
      irq_quiet = 1;

      // core reset in mid-traffic
      // Two in three last four cycles and end before edge E+4. They fall in a cycle where edge E+2 comes
      // less than 450 ps after an hclk edge, which is when the register bank learns of the reset latest.
      core_cycles(random_range(0, 20));
      if (round % 3 != 2) begin
        @(posedge core_clk);
        while (hclk_offset($realtime + 3.0 * period_ns) >= 0.45)
          @(posedge core_clk);
      end
      fall_phase = random_range(1, 908);
      #(fall_phase / 1000.0);
      fall_time = $realtime;
      core_rst_n = 1'b0;
      if (round % 3 != 2)
        low_time = 4.0 * period_ns + random_range(0, 907 - fall_phase) / 1000.0;
      else
        low_time = random_range(5, 40) * period_ns + random_range(1, 900) / 1000.0;
      wait (in_core_reset);
      write_traffic = 0;
      read_traffic = 0;
      write_queue.delete();
      read_queue.delete();
      drop_core_lines();
      start = 4 + round % 4;
      add_read_stream(worst_decode_stream(41));
      read_traffic = start == 4;
      #(fall_time + low_time - $realtime);
      core_rst_n = 1'b1;

      // the plan's worst line alone, its first beat on edge R+start
      @(posedge core_clk);
      #(0.1);
      while (cycle < release_cycle + start) begin
        @(posedge core_clk);
        #(0.1);
      end
      read_traffic = 1;
      waited = 0;
      while (read_times.size() == 0 && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      if (read_times.size() == 0)
        fail("the worst line did not come back after the core reset");
      first_edge = int'(host_rd_line.last_beat_cycle - 1 - release_cycle);
      if (first_edge != start)
        fail($sformatf("the worst line's first beat went on edge R+%0d, meant R+%0d", first_edge, start));
      if (latency_last > 26)
        fail($sformatf("first read after a core reset of %0.3f ns took %0d cycles, its first beat on R+%0d",
                       low_time, latency_last, start));
      queue_expect(STATUS_ADDRESS, 32'h0, "error_seen after the core reset", 32'h2);
      ahb_sync();
      irq_quiet = 0;
    end

    // the design works after the last release
    fill_mixed(64, 8);
    set_traffic(1, 1, 4, 4);
    write_traffic = 1;
    wait_drained(8000);
    check_counters("after the core resets");
  endtask

  // Core reset between the two beats of a line, on each port in turn. The neighbours follow the rule of the
  // interfaces document: the half-sent line is dropped on both sides, and the next beat after release
  // starts a line.
  task automatic run_reset_beats();
    string ports [4] = '{"host_wr", "mem_rd", "mem_wr", "host_rd"};
    int waited;

    for (int round = 0; round < 8; round++) begin
      // raw lines both ways, so that every line on every port has two beats
      for (int i = 0; i < 100; i++) begin
        add_write(random_bytes());
        add_read_line(random_bytes(), 1);
      end
      set_traffic(0, 0, 4, 4);
      write_traffic = 1;
      read_traffic = 1;
      core_cycles(random_range(30, 80));

      // the neighbour stops after a first beat
      hold_port = round % 4;
      waited = 0;
      while (!((hold_port == HOLD_HOST_WR && write_beat == 1 && !write_presenting)
               || (hold_port == HOLD_MEM_RD && read_beat == 1 && !read_presenting)
               || (hold_port == HOLD_MEM_WR && mem_wr_beat == 1)
               || (hold_port == HOLD_HOST_RD && host_rd_beat == 1)) && waited < 1000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 1000)
        fail($sformatf("no line stopped between its beats on %0s", ports[round % 4]));
      core_cycles(random_range(1, 6));

      #(random_range(1, 800) / 1000.0);
      core_rst_n = 1'b0;
      core_cycles(random_range(4, 20));
      #(random_range(1, 800) / 1000.0);
      core_rst_n = 1'b1;
      $display("reset_beats: core reset between the beats of a %0s line", ports[round % 4]);
      if (hold_port != HOLD_NONE)
        fail("the neighbours kept a half-sent line through the core reset");

      // new lines after the release, which must come out whole and alone
      for (int i = 0; i < 20; i++) begin
        add_write(random_bytes());
        add_read_line(random_bytes(), 1);
      end
      wait_drained(4000);
      $display("reset_beats: %0d lines written and %0d read after the release", written_times.size(),
               read_times.size());
      if (written_times.size() == 0 || read_times.size() == 0)
        fail("no line passed after the release");
    end

    wait_drained(8000);
    check_counters("after the resets between beats");
  endtask

  // A write and then a read of the same address. The controller model holds the read until the write's
  // last beat has left mem_wr, and the host must get the data it wrote.
  task automatic run_read_after_write();
    localparam int ADDRESSES = 6;
    logic [15:0] tag;
    line_t line;

    for (int address = 0; address < ADDRESSES; address++) begin
      line = mixed_line();
      latest_line[address] = line;
      versions[address].push_back('{image: compress_line(line, 1, WINDOW).image,
                                    size: compress_line(line, 1, WINDOW).size});
      writes_commanded[address] = 0;
    end

    // Writes go to a few addresses, so that a line often meets an earlier one to its address still in flight.
    for (int i = 0; i < 240; i++) begin
      add_write((i % 3 == 0) ? random_bytes() : mixed_line());
      tag = 16'(random32());
      while (write_address.exists(tag))
        tag = 16'(random32());
      write_queue[$].tag = tag;
      write_address[tag] = random_range(0, ADDRESSES - 1);
    end
    address_traffic = 1;
    set_traffic(4, 1, 4, 0);
    write_traffic = 1;
    read_traffic = 1;
    core_cycles(1500);
    set_traffic(4, 1, 3, 0);
    wait_drained(20000);
    address_traffic = 0;

    $display("read_after_write: %0d reads, %0d of them held for a write to their address", reads_served, reads_held);
    if (reads_held == 0)
      fail("no read met a write to its address in flight");
    check_counters("after the reads after writes");
  endtask

  task automatic run_ahb_reset();
    fill_mixed(600, 16);
    set_traffic(1, 0, 4, 4);
    write_traffic = 1;
    read_traffic = 1;
    core_cycles(200);

    for (int round = 0; round < 2; round++) begin
      queue_write(CONTROL_ADDRESS, 32'h2);
      ahb_sync();
      core_cycles(random_range(100, 200));

      // hresetn in mid-traffic, with a write that the bus in reset must not take
      ahb_requests.push_back(ahb_request(AHB_BUS_RESET, 0, '0, '0));
      queue_write(CONTROL_ADDRESS, 32'h3);
      queue_idle(random_range(2, 6));

      // the first address phase is sampled on the first edge with hresetn high
      if (round == 0) begin
        queue_write(CONTROL_ADDRESS, 32'h0);
        ahb_requests[$].release_reset = 1;
        queue_expect(CONTROL_ADDRESS, 32'h0, "CONTROL written in the first cycle after hresetn rose");
      end else begin
        queue_expect(ID_ADDRESS, ID_VALUE, "ID read in the first cycle after hresetn rose");
        ahb_requests[$].release_reset = 1;
        queue_expect(CONTROL_ADDRESS, 32'h1, "CONTROL after hresetn");
      end
      queue_expect(STATUS_ADDRESS, 32'h0, "STATUS after hresetn", 32'hffff_fffd);
      ahb_sync();
      $display("ahb_reset: round %0d, %0d lines compressed and %0d stored raw so far", round, lines_compressed,
               lines_stored_raw);
      core_cycles(random_range(150, 300));
    end

    // hresetn for a single hclk edge, with a read in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      logic [31:0] written;
      int errors_before;

      core_cycles(random_range(20, 60));
      errors_before = error_times.size();
      ahb_requests.push_back(ahb_request(AHB_BUS_RESET, 0, '0, '0));
      ahb_requests.push_back(ahb_request(AHB_TRANSFER, 0, WRITTEN_ADDRESS, '0));
      ahb_requests[$].release_reset = 1;
      ahb_sync();
      written = ahb_read_data;
      if (written > written_times.size())
        fail($sformatf("LINES_WRITTEN read %0d in the first cycle after a one-edge hresetn, with %0d lines written",
                       written, written_times.size()));
      queue_idle(17);
      for (int counter = 0; counter < 4; counter++)
        queue_snapshot(counter);
      if (errors_before > 0)
        queue_expect(STATUS_ADDRESS, 32'h2, "error_seen after a one-edge hresetn", 32'h2);
      ahb_sync();
    end

    queue_write(CONTROL_ADDRESS, 32'h1);
    wait_drained(12000);
    check_counters("after the AHB resets");
    queue_expect(STATUS_ADDRESS, 32'h0, "STATUS after the AHB resets", 32'hffff_fffd);
    ahb_sync();
  endtask

  task automatic run_control();
    int errors_before;
    ahb_request_t request;

    // compression switched off and on at random points in mid-traffic
    write_last_noise = 1;
    fill_mixed(500, 10);
    set_traffic(2, 1, 4, 4);
    write_traffic = 1;
    read_traffic = 1;
    for (int i = 0; i < 6; i++) begin
      core_cycles(random_range(80, 250));
      queue_write(CONTROL_ADDRESS, {31'd0, i[0]});
      for (int counter = 0; counter < 4; counter++)
        queue_snapshot(counter);
      ahb_sync();
    end
    queue_write(CONTROL_ADDRESS, 32'h1);
    wait_drained(12000);
    write_last_noise = 0;
    $display("control: %0d lines compressed, %0d compressible lines stored raw", lines_compressed, lines_stored_raw);
    if (lines_compressed == 0 || lines_stored_raw == 0)
      fail("control: compression was never seen both on and off");
    check_counters("after the control changes");

    // register map
    queue_expect(ID_ADDRESS, ID_VALUE, "ID");
    queue_write(ID_ADDRESS, 32'h0);
    queue_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    queue_write(CONTROL_ADDRESS, 32'hffff_fffe);
    queue_expect(CONTROL_ADDRESS, 32'h2, "CONTROL after writing all ones but bit 0");
    queue_expect(CONTROL_ADDRESS | 12'h3, 32'h2, "CONTROL at a byte address");
    for (int variant = 0; variant < 6; variant++) begin
      request = ahb_request(AHB_TRANSFER, 1, CONTROL_ADDRESS, 32'h1);
      case (variant)
        0: request.size = 3'd0;
        1: request.size = 3'd1;
        2: request.trans = 2'b00;
        3: request.trans = 2'b01;
        4: request.select = 0;
        default: request.bus_ready = 0;
      endcase
      ahb_requests.push_back(request);
    end
    queue_expect(CONTROL_ADDRESS, 32'h2, "CONTROL after byte, halfword, IDLE, BUSY, unselected and not-ready writes");
    queue_expect(CONTROL_ADDRESS, 32'h2, "a byte read of CONTROL");
    ahb_requests[$].size = 3'd0;
    request = ahb_request(AHB_TRANSFER, 1, CONTROL_ADDRESS, 32'h1);
    request.trans = 2'b11;
    ahb_requests.push_back(request);
    queue_expect(CONTROL_ADDRESS, 32'h1, "CONTROL after a SEQ write");
    queue_write(12'h00C, 32'hffff_ffff);
    queue_expect(12'h00C, 32'h0, "offset 0x00C");
    queue_expect(12'h020, 32'h0, "offset 0x020");
    queue_expect(12'hFFC, 32'h0, "offset 0xFFC");
    queue_write(WRITTEN_ADDRESS, 32'h1234);
    queue_expect(WRITTEN_ADDRESS, written_times.size(), "LINES_WRITTEN after a write");
    queue_write(STATUS_ADDRESS, 32'hffff_fffd);
    queue_expect(STATUS_ADDRESS, {30'd0, error_times.size() > 0, 1'b0}, "STATUS after writing its bit 0");

    // error_seen and the interrupt
    queue_write(STATUS_ADDRESS, 32'h2);
    queue_expect(STATUS_ADDRESS, 32'h0, "STATUS after clearing error_seen");
    ahb_sync();
    errors_before = error_times.size();
    add_read_malformed(6);
    wait_drained(2000);
    hclk_cycles(20);
    check_irq(1'b0, "with irq_enable 0");
    queue_expect(STATUS_ADDRESS, 32'h2, "STATUS after a decode error");
    queue_write(CONTROL_ADDRESS, 32'h3);
    queue_idle(2);
    ahb_sync();
    check_irq(1'b1, "one cycle after irq_enable with error_seen");
    queue_write(STATUS_ADDRESS, 32'h2);
    queue_idle(2);
    ahb_sync();
    check_irq(1'b0, "one cycle after error_seen was cleared");
    queue_expect(STATUS_ADDRESS, 32'h0, "STATUS after W1C");

    // a new error raises the interrupt on its own
    add_read_malformed(0);
    add_read_line(mixed_line(), 1);
    wait_drained(2000);
    hclk_cycles(20);
    check_irq(1'b1, "after a decode error with irq_enable");
    queue_write(CONTROL_ADDRESS, 32'h1);
    queue_idle(2);
    ahb_sync();
    check_irq(1'b0, "one cycle after irq_enable was cleared");
    queue_write(STATUS_ADDRESS, 32'h2);
    check_counters("after the interrupt checks");
    if (error_times.size() != errors_before + 2)
      fail("the two malformed lines did not both return with an error");
  endtask

  task automatic run_malformed();
    int count;
    int malformed;
    logic [1047:0] record;
    logic [1047:0] records [MAX_RECORDS];

    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '1;
    $readmemh("tests/cases/decompress.hex", records);
    count = 0;
    malformed = 0;
    while (count < MAX_RECORDS && records[count][1039:1032] !== 8'hff) begin
      record = records[count];
      if (record[1040]) begin
        add_read(record[1023:512], int'(record[1031:1024]), int'(record[1039:1032]), fresh_read_tag());
        if (read_queue[$].expected.error !== 1'b1 || read_queue[$].expected.data !== '0)
          fail($sformatf("bench reference disagrees with decompress.hex record %0d", count));
        malformed++;
      end
      count++;
    end
    if (count == 0)
      fail("no records read from tests/cases/decompress.hex");
    for (int round = 0; round < 3; round++)
      for (int kind = 0; kind < MALFORMED_KINDS; kind++) begin
        add_read_malformed(kind);
        add_read_line(mixed_line(), 1);
      end
    $display("malformed: %0d malformed records of %0d, %0d generated cases", malformed, count, 3 * MALFORMED_KINDS);

    set_traffic(2, 2, 4, 4);
    read_traffic = 1;
    wait_drained(12000);
    check_counters("after the malformed lines");
  endtask

  // 28 literals and nine short copies, whose groups end early, so the token ring is still full when the
  // last quad is fetched
  function automatic stream_t split_copy_stream(int offset);
    stream_t stream;
    line_t letters;
    letters = distinct_bytes(28);
    stream = '0;
    for (int i = 0; i < 28; i++)
      stream = put_literal(stream, byte_at(letters, i));
    for (int i = 0; i < 9; i++)
      stream = put_copy(stream, offset, 4);
    return stream;
  endfunction

  // A slow line in one lane, then the lane's next line as soon as the rotation brings it there. The seven
  // lines between go to the other lanes on one beat each, so the next line reaches the lane while the slow
  // one is still being expanded.
  task automatic run_back_to_back();
    int lane;

    set_traffic(0, 0, 0, 0);
    read_traffic = 1;
    for (int target = 0; target < 8; target++)
      for (int first = 0; first < 3; first++)
        for (int second = 0; second < 4; second++) begin
          for (int position = 0; position < 16; position++) begin
            lane = (read_dispatched + position) % 8;
            if (lane != target)
              add_read_line('0, 1);
            else if (position < 8)
              case (first)
                0: add_read_stream(split_copy_stream(random_range(1, 15)));
                1: add_read_stream(worst_decode_stream(random_range(1, 41)));
                default: add_read_line(random_bytes(), 1);
              endcase
            else
              case (second)
                0: add_read_line('0, 1);
                1: add_read_line(mixed_line(), 1);
                2: add_read_line(random_bytes(), 1);
                default: add_read_malformed(random_range(0, MALFORMED_KINDS - 1));
              endcase
          end
          wait_drained(1000);
        end
    check_counters("after the lines back to back");
  endtask

  // lines that stress the format at its limits
  function automatic line_t exact_384_line();
    line_t letters;
    line_t line;
    int sources [6] = '{0, 10, 20, 13, 23, 25};
    letters = distinct_bytes(34);
    line = '0;
    for (int i = 0; i < 30; i++)
      line[8*i +: 8] = byte_at(letters, i);
    for (int copy = 0; copy < 6; copy++)
      for (int i = 0; i < 5; i++)
        line[8*(30 + 5*copy + i) +: 8] = byte_at(letters, sources[copy] + i);
    for (int i = 60; i < 64; i++)
      line[8*i +: 8] = byte_at(letters, i - 30);
    return line;
  endfunction

  // distinct bytes up to position count, then copy(offset, rest)
  function automatic line_t literals_then_copy(int count, int offset);
    line_t line;
    line = distinct_bytes(count);
    for (int i = count; i < 64; i++)
      line[8*i +: 8] = byte_at(line, i - offset);
    return line;
  endfunction

  task automatic run_extremes();
    line_t lines [$];
    int sizes [$];
    stream_t stream;
    line_t letters;
    packed_line_t result;
    expanded_t expanded;
    logic [15:0] tag;

    lines.push_back({64{8'h5a}});
    sizes.push_back(3);
    lines.push_back('0);
    sizes.push_back(3);
    lines.push_back(distinct_bytes(64));
    sizes.push_back(64);
    lines.push_back(periodic_line(2));
    sizes.push_back(4);
    lines.push_back(periodic_line(5));
    sizes.push_back(8);
    lines.push_back(literals_then_copy(41, 32));
    sizes.push_back(48);
    lines.push_back(exact_384_line());
    sizes.push_back(48);
    lines.push_back(literals_then_copy(42, 32));
    sizes.push_back(64);
    lines.push_back(literals_then_copy(27, 27));
    sizes.push_back(32);
    lines.push_back(literals_then_copy(28, 28));
    sizes.push_back(34);
    lines.push_back(literals_then_copy(1, 1) ^ {8'h01, 504'd0});
    sizes.push_back(4);

    // both directions, each line after its complement so every byte of a lane's line changes
    foreach (lines[i]) begin
      result = compress_line(lines[i], 1, WINDOW);
      if (result.size != sizes[i])
        fail($sformatf("bench: extreme line %0d codes to size %0d, meant %0d", i, result.size, sizes[i]));
      for (int lane = 0; lane < 8; lane++) begin
        add_write(~lines[i]);
        add_read_line(~lines[i], 0);
      end
      for (int lane = 0; lane < 8; lane++) begin
        add_write(lines[i]);
        add_read_line(lines[i], 1);
      end
    end

    // decompressor hazards, built token by token
    for (int kind = 0; kind < 3; kind++) begin
      letters = distinct_bytes(16);
      stream = '0;
      stream = put_literal(stream, byte_at(letters, 0));
      if (kind == 0) begin
        stream = put_copy(stream, 1, 4);
        for (int i = 1; i <= 8; i++)
          stream = put_literal(stream, byte_at(letters, i));
        stream = put_copy(stream, 8, 51);
      end else if (kind == 1) begin
        stream = put_literal(stream, byte_at(letters, 1));
        stream = put_copy(stream, 2, 4);
        stream = put_copy(stream, 3, 4);
        for (int i = 2; i <= 9; i++)
          stream = put_literal(stream, byte_at(letters, i));
        stream = put_copy(stream, 18, 46);
      end else begin
        stream = put_copy(stream, 1, 63);
      end
      expanded = decompress_line(stream.data, stream_size(stream), beats_for_size(stream_size(stream)));
      for (int lane = 0; lane < 8; lane++)
        add_read_line(~expanded.data, 0);
      for (int lane = 0; lane < 8; lane++)
        add_read_stream(stream);
    end

    // two reads with one tag come back once each
    for (int i = 0; i < 4; i++) begin
      tag = fresh_read_tag();
      result = compress_line(mixed_line(), 1, WINDOW);
      add_read(result.image, result.size, beats_for_size(result.size), tag);
      result = compress_line(mixed_line(), 1, WINDOW);
      add_read(result.image, result.size, beats_for_size(result.size), tag);
    end
    $display("extremes: %0d lines each way", write_queue.size());

    set_traffic(1, 1, 4, 4);
    write_traffic = 1;
    read_traffic = 1;
    wait_drained(20000);
    check_counters("after the extreme lines");
  endtask

  // sequence
  initial begin
    int unsigned seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    start_up();

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "ahb_reset":    run_ahb_reset();
      "control":      run_control();
      "malformed":    run_malformed();
      "back_to_back": run_back_to_back();
      "extremes":     run_extremes();
      "reset_beats":  run_reset_beats();
      "read_after_write": run_read_after_write();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d lines written, %0d read, %0d cycles", test_name, written_times.size(), read_times.size(), cycle);
    if (errors == 0 && written_times.size() + read_times.size() > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
