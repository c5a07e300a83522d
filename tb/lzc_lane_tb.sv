// Lane testbench: the bench plays the lane's dispatcher and both collectors
module lzc_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lzc_ref_pkg::*;

  // The lane's default window; the bench can't read the parameter, so change both together.
  localparam int WINDOW = 32;
  localparam int MAX_RECORDS = 4096;
  localparam int ERROR_LIMIT = 20;

  // clock and reset
  real    period_ns;
  logic   core_clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  // lane ports
  logic         compress_enable;
  logic         raw_in_valid;
  logic         raw_in_ready;
  logic [255:0] raw_in_data;
  logic         raw_in_last;
  logic [15:0]  raw_in_tag;
  logic         packed_out_offer;
  logic         packed_out_grant;
  logic         packed_out_valid;
  logic [255:0] packed_out_data;
  logic         packed_out_last;
  logic [15:0]  packed_out_tag;
  logic [6:0]   packed_out_size;
  logic         packed_in_valid;
  logic         packed_in_ready;
  logic [255:0] packed_in_data;
  logic         packed_in_last;
  logic [15:0]  packed_in_tag;
  logic         packed_in_class;
  logic [6:0]   packed_in_size;
  logic         raw_out_offer;
  logic         raw_out_offer_class;
  logic         raw_out_offer_second;
  logic         raw_out_offer_second_class;
  logic         raw_out_grant;
  logic         raw_out_valid;
  logic [255:0] raw_out_data;
  logic         raw_out_last;
  logic [15:0]  raw_out_tag;
  logic         raw_out_class;
  logic         raw_out_error;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;

  lzc_lane dut (.*);

  // bench state
  string  test_name;
  int     errors = 0;
  bit     checking = 0;
  bit     started = 0;
  bit     traffic_on = 0;
  longint cycle_limit = 200000;
  int     reset_hold = 0;
  int     reset_on_grant = 0;
  int     reset_age = 0;
  longint release_cycle = 0;
  longint write_first_start = 0;
  longint read_first_start = 0;

  // compress side
  typedef struct {
    line_t        raw;
    logic [15:0]  tag;
    bit           enable;
    packed_line_t expected;
    longint       start_cycle;
    longint       out_cycle;
  } write_line_t;

  typedef struct {
    longint      cycle;
    write_line_t line;
  } write_grant_t;

  write_line_t  write_queue[$];
  write_line_t  write_flight[$];
  write_line_t  write_current;
  write_grant_t write_grants[$];
  longint       write_out_cycles[$];
  int           write_beat = 0;
  int           write_beat_wait = 0;
  int           write_credit = 0;
  longint       write_next_start = 0;
  longint       write_last_grant = -100;
  longint       write_hold_until = 0;
  int           write_pace = 0;
  int           write_gap_max = 0;
  int           write_beat_gap_max = 0;
  int           write_stalls = 0;
  int           write_sent = 0;
  int           write_done = 0;

  // decompress side
  typedef struct {
    logic [511:0] stored;
    logic [6:0]   size;
    int           beats;
    logic [15:0]  tag;
    bit           line_class;
    expanded_t    expected;
    longint       start_cycle;
    longint       sent_cycle;
  } read_line_t;

  typedef struct {
    longint     cycle;
    read_line_t line;
  } read_grant_t;

  read_line_t   read_queue[$];
  read_line_t   read_flight[$];
  read_line_t   read_current;
  read_grant_t  read_grants[$];
  longint       read_out_cycles[$];
  int           read_beat = 0;
  int           read_beat_wait = 0;
  int           read_credit = 0;
  longint       read_next_start = 0;
  longint       read_last_grant = -100;
  bit           read_behind_due = 0;
  longint       read_last_beat = -100;
  bit [3:0]     raw_pins [3];
  int           read_pairs = 0;
  longint       read_hold_until = 0;
  int           read_pace = 0;
  int           read_gap_max = 0;
  int           read_beat_gap_max = 0;
  int           read_stalls = 0;
  int           read_sent = 0;
  int           read_done = 0;
  longint       offer_rise = 0;
  logic         offer_before = 1'b0;

  // collector behaviour
  int     grant_percent = 100;
  int     burst_grants [5] = '{100, 25, 100, 60, 100};
  int     grant_delay_max = 0;
  int     read_grant_spacing = 0;
  int     read_lag_max = 2;
  int     hold_chance = 0;
  bit     count_stalls = 0;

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

  // line set-up
  function automatic void add_write(line_t raw, bit enable);
    write_line_t item;
    item.raw = raw;
    item.enable = enable;
    item.tag = 16'(random32());
    item.expected = compress_line(raw, enable, WINDOW);
    item.start_cycle = 0;
    item.out_cycle = 0;
    write_queue.push_back(item);
  endfunction

  function automatic void add_write_expected(line_t raw, bit enable, logic [6:0] size, logic [511:0] image);
    write_line_t item;
    item.raw = raw;
    item.enable = enable;
    item.tag = 16'(random32());
    item.expected.size = size;
    item.expected.image = image;
    item.expected.bits = '0;
    item.start_cycle = 0;
    item.out_cycle = 0;
    write_queue.push_back(item);
  endfunction

  function automatic void add_read(logic [511:0] stored, int size, int beats, expanded_t expected);
    read_line_t item;
    item.stored = stored;
    item.size = 7'(size);
    item.beats = beats;
    item.tag = 16'(random32());
    item.line_class = random32() % 2;
    item.expected = expected;
    item.start_cycle = 0;
    read_queue.push_back(item);
  endfunction

  // half the compressed lines carry random bits after their stream
  function automatic void add_read_line(line_t line, bit enable);
    packed_line_t stored;
    expanded_t expected;
    stored = compress_line(line, enable, WINDOW);
    if (stored.size != 7'd64 && random_range(0, 1) == 1)
      stored.image = dirty_tail(stored.image, stored.bits);
    expected = decompress_line(stored.image, stored.size, beats_for_size(stored.size));
    if (expected.error || expected.data !== line)
      fail("bench: the reference does not expand its own line");
    add_read(stored.image, stored.size, beats_for_size(stored.size), expected);
  endfunction

  function automatic void add_read_malformed(int kind);
    memory_line_t line;
    expanded_t expected;
    line = malformed_line(kind);
    expected = decompress_line(line.stored, line.size, line.beats);
    if (!expected.error)
      fail($sformatf("bench: malformed case %0d decodes without error", kind));
    add_read(line.stored, line.size, line.beats, expected);
  endfunction

  function automatic void add_read_stream(logic [511:0] stream, int bit_count);
    int size;
    size = (bit_count + 7) / 8;
    add_read(stream, size, beats_for_size(size), decompress_line(stream, size, beats_for_size(size)));
  endfunction

  // compress side dispatcher
  function automatic void drive_raw_in();
    if (rst_n !== 1'b1)
      write_credit = 0;
    else if (raw_in_ready === 1'b1)
      write_credit = (write_beat != 0) ? 1 : 2;

    raw_in_valid = 1'b0;
    raw_in_data = noise();
    raw_in_last = random32() % 2;
    raw_in_tag = 16'(random32());
    compress_enable = random32() % 2;
    if (!traffic_on || rst_n !== 1'b1)
      return;

    if (write_beat == 1) begin
      if (write_beat_wait > 0) begin
        write_beat_wait--;
      end else begin
        raw_in_valid = 1'b1;
        raw_in_data = write_current.raw[511:256];
        raw_in_last = 1'b1;
        write_flight.push_back(write_current);
        write_beat = 0;
        write_sent++;
      end
    end else if (write_queue.size() > 0 && cycle >= write_next_start) begin
      if (write_credit > 0) begin
        write_current = write_queue.pop_front();
        write_current.start_cycle = cycle;
        if (write_first_start < 0)
          write_first_start = cycle;
        raw_in_valid = 1'b1;
        raw_in_data = write_current.raw[255:0];
        raw_in_last = 1'b0;
        raw_in_tag = write_current.tag;
        compress_enable = write_current.enable;
        write_credit--;
        write_beat = 1;
        write_beat_wait = random_range(0, write_beat_gap_max);
        if (write_pace > 0)
          write_next_start = cycle + write_pace;
        else
          write_next_start = cycle + 2 + write_beat_wait + random_range(0, write_gap_max);
      end else if (count_stalls) begin
        write_stalls++;
      end
    end
  endfunction

  // decompress side dispatcher
  function automatic void drive_packed_in();
    if (rst_n !== 1'b1)
      read_credit = 0;
    else if (packed_in_ready === 1'b1)
      read_credit = (read_beat != 0) ? 1 : 2;

    packed_in_valid = 1'b0;
    packed_in_data = noise();
    packed_in_last = random32() % 2;
    packed_in_tag = 16'(random32());
    packed_in_class = random32() % 2;
    packed_in_size = 7'(random32());
    if (!traffic_on || rst_n !== 1'b1)
      return;

    if (read_beat > 0) begin
      if (read_beat_wait > 0) begin
        read_beat_wait--;
      end else begin
        packed_in_valid = 1'b1;
        read_last_beat = cycle;
        packed_in_data = read_current.stored[511:256];
        packed_in_last = (read_beat == read_current.beats - 1);
        read_beat++;
        read_beat_wait = random_range(0, read_beat_gap_max);
        if (read_beat == read_current.beats) begin
          read_current.sent_cycle = cycle;
          read_flight.push_back(read_current);
          read_beat = 0;
          read_sent++;
          read_last_beat = cycle;
        end
      end
    end else if (read_queue.size() > 0 && cycle >= read_next_start) begin
      if (read_credit > 0) begin
        read_current = read_queue.pop_front();
        read_current.start_cycle = cycle;
        if (read_first_start < 0)
          read_first_start = cycle;
        packed_in_valid = 1'b1;
        read_last_beat = cycle;
        packed_in_data = read_current.stored[255:0];
        packed_in_last = (read_current.beats == 1);
        packed_in_tag = read_current.tag;
        packed_in_class = read_current.line_class;
        packed_in_size = read_current.size;
        read_credit--;
        read_beat_wait = random_range(0, read_beat_gap_max);
        if (read_current.beats == 1) begin
          read_current.sent_cycle = cycle;
          read_flight.push_back(read_current);
          read_sent++;
          read_last_beat = cycle;
        end else begin
          read_beat = 1;
        end
        if (read_pace > 0)
          read_next_start = cycle + read_pace;
        else
          read_next_start = cycle + read_current.beats + read_beat_wait + random_range(0, read_gap_max);
      end else if (count_stalls) begin
        read_stalls++;
      end
    end
  endfunction

  // compress side collector
  function automatic void collect_packed_out();
    bit expected_valid;
    int beats;
    int index;
    write_line_t line;

    expected_valid = 0;
    for (int g = 0; g < write_grants.size(); g++) begin
      line = write_grants[g].line;
      beats = beats_for_size(line.expected.size);
      index = int'(cycle - write_grants[g].cycle) - 3;
      if (index >= 0 && index < beats) begin
        expected_valid = 1;
        if (packed_out_valid !== 1'b1) begin
          fail($sformatf("packed_out beat %0d of tag %h missing %0d cycles after its grant", index, line.tag, index + 3));
        end else begin
          if (packed_out_data !== line.expected.image[256*index +: 256])
            fail($sformatf("packed_out tag %h beat %0d data %h, expected %h", line.tag, index,
                           packed_out_data, line.expected.image[256*index +: 256]));
          if (packed_out_last !== (index == beats - 1))
            fail($sformatf("packed_out tag %h beat %0d last %b", line.tag, index, packed_out_last));
          if (packed_out_tag !== line.tag)
            fail($sformatf("packed_out tag %h, expected %h", packed_out_tag, line.tag));
          if (packed_out_size !== line.expected.size)
            fail($sformatf("packed_out tag %h size %0d, expected %0d (raw %h)", line.tag, packed_out_size,
                           line.expected.size, line.raw));
        end
        if (index == 0) begin
          write_out_cycles.push_back(cycle);
          write_done++;
        end
      end
    end
    if (packed_out_valid === 1'b1 && !expected_valid)
      fail("packed_out_valid without a grant three or four cycles before");
    while (write_grants.size() > 0 && cycle - write_grants[0].cycle >= 4)
      void'(write_grants.pop_front());

    // offer is 0 two and three cycles after a grant
    if ((cycle - write_last_grant == 2 || cycle - write_last_grant == 3) && packed_out_offer !== 1'b0)
      fail($sformatf("packed_out_offer %b %0d cycles after a grant", packed_out_offer, cycle - write_last_grant));

    packed_out_grant = 1'b0;
    if (!traffic_on)
      return;
    if (hold_chance > 0 && random_range(1, 1000) <= hold_chance)
      write_hold_until = cycle + random_range(20, 160);
    if (packed_out_offer === 1'b1 && cycle - write_last_grant >= 3 && cycle >= write_hold_until
        && random_range(1, 100) <= grant_percent) begin
      if (write_flight.size() == 0) begin
        fail("packed_out_offer with no line in the lane");
      end else begin
        packed_out_grant = 1'b1;
        write_grants.push_back('{cycle: cycle, line: write_flight.pop_front()});
        write_last_grant = cycle;
        if (grant_delay_max > 0)
          write_hold_until = cycle + random_range(0, grant_delay_max);
      end
    end
  endfunction

  // decompress side collector
  function automatic void collect_raw_out();
    bit expected_valid;
    int index;
    int lag;
    bit offered;
    read_line_t line;
    read_line_t pending [$];

    if (raw_out_offer === 1'b1 && offer_before !== 1'b1)
      offer_rise = cycle;
    offer_before = raw_out_offer;

    expected_valid = 0;
    for (int g = 0; g < read_grants.size(); g++) begin
      line = read_grants[g].line;
      index = int'(cycle - read_grants[g].cycle) - 3;
      if (index >= 0 && index < 2) begin
        expected_valid = 1;
        if (raw_out_valid !== 1'b1) begin
          fail($sformatf("raw_out beat %0d of tag %h missing %0d cycles after its grant", index, line.tag, index + 3));
        end else begin
          if (raw_out_data !== line.expected.data[256*index +: 256])
            fail($sformatf("raw_out tag %h beat %0d data %h, expected %h (size %0d)", line.tag, index,
                           raw_out_data, line.expected.data[256*index +: 256], line.size));
          if (raw_out_last !== (index == 1))
            fail($sformatf("raw_out tag %h beat %0d last %b", line.tag, index, raw_out_last));
          if (raw_out_tag !== line.tag)
            fail($sformatf("raw_out tag %h, expected %h", raw_out_tag, line.tag));
          if (raw_out_class !== line.line_class)
            fail($sformatf("raw_out tag %h class %b, expected %b", line.tag, raw_out_class, line.line_class));
          if (raw_out_error !== line.expected.error)
            fail($sformatf("raw_out tag %h error %b, expected %b (size %0d, %0d beats)", line.tag, raw_out_error,
                           line.expected.error, line.size, line.beats));
        end
        if (index == 0) begin
          read_out_cycles.push_back(cycle);
          read_done++;
        end
      end
    end
    if (raw_out_valid === 1'b1 && !expected_valid)
      fail("raw_out_valid without a grant three or four cycles before");
    while (read_grants.size() > 0 && cycle - read_grants[0].cycle >= 4)
      void'(read_grants.pop_front());

    // The offers count the lines not granted two cycles before, and so the lines in flight plus a line
    // granted in the last cycle.
    raw_pins = '{{raw_out_offer, raw_out_offer_class, raw_out_offer_second, raw_out_offer_second_class},
                 raw_pins[0], raw_pins[1]};
    pending = read_flight;
    if (read_last_grant == cycle - 1)
      pending.push_front(read_grants[$].line);
    if (raw_out_offer === 1'b1) begin
      if (pending.size() == 0)
        fail("raw_out_offer with no line in the lane");
      else if (raw_out_offer_class !== pending[0].line_class)
        fail($sformatf("raw_out_offer_class %b, expected %b for tag %h", raw_out_offer_class,
                       pending[0].line_class, pending[0].tag));
    end else if (raw_out_offer !== 1'b0) begin
      fail($sformatf("raw_out_offer %b", raw_out_offer));
    end
    if (raw_out_offer_second === 1'b1) begin
      if (pending.size() < 2 || raw_out_offer !== 1'b1)
        fail($sformatf("raw_out_offer_second with %0d lines in the lane, offer %b", pending.size(), raw_out_offer));
      else if (raw_out_offer_second_class !== pending[1].line_class)
        fail($sformatf("raw_out_offer_second_class %b, expected %b for tag %h", raw_out_offer_second_class,
                       pending[1].line_class, pending[1].tag));
    end else if (raw_out_offer_second !== 1'b0) begin
      fail($sformatf("raw_out_offer_second %b", raw_out_offer_second));
    end

    // a grant while the second offer is up leaves the line behind offered two cycles later
    if (cycle - read_last_grant == 2 && read_behind_due && raw_out_offer !== 1'b1)
      fail("raw_out_offer 0 two cycles after a grant with raw_out_offer_second 1");

    // Two lines are finished and offered 60 cycles after the last packed_in beat and the last grant.
    // Beats take the incoming SRAM's port, so the lane may not start a line before they stop.
    if (pending.size() >= 2 && cycle - read_last_grant >= 60 && cycle - read_last_beat >= 60
        && scan_mode === 1'b0 && (raw_out_offer !== 1'b1 || raw_out_offer_second !== 1'b1))
      fail($sformatf("raw_out_offer %b and raw_out_offer_second %b with two lines sent %0d and %0d cycles ago",
                     raw_out_offer, raw_out_offer_second, cycle - pending[0].sent_cycle,
                     cycle - pending[1].sent_cycle));

    raw_out_grant = 1'b0;
    if (!traffic_on)
      return;
    if (hold_chance > 0 && random_range(1, 1000) <= hold_chance)
      read_hold_until = cycle + random_range(20, 160);

    // The grant is decided on the pins of up to two cycles before, as a collector that registers them
    // would, and a grant since those pins counts against the second offer.
    lag = random_range(0, read_lag_max);
    if (read_last_grant >= cycle - lag - 1)
      offered = raw_pins[lag][1];
    else
      offered = raw_pins[lag][3];
    if (offered === 1'b1 && cycle - read_last_grant >= 2 && cycle >= read_hold_until
        && random_range(1, 100) <= grant_percent) begin
      if (read_flight.size() == 0) begin
        fail("raw_out grant with no line in the lane");
      end else begin
        raw_out_grant = 1'b1;
        read_grants.push_back('{cycle: cycle, line: read_flight.pop_front()});
        read_pairs += (cycle - read_last_grant == 2);
        read_last_grant = cycle;
        read_behind_due = (raw_out_offer_second === 1'b1);
        if (grant_delay_max > 0)
          read_hold_until = cycle + random_range(0, grant_delay_max);
        if (read_grant_spacing > 0)
          read_hold_until = cycle + read_grant_spacing;
      end
    end
  endfunction

  // clock
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Inputs change at the falling edge and outputs are read there, so each cycle's
  // handshake is decided from values that are stable around the rising edge.
  always @(negedge core_clk) begin
    // the beats of the granted line then fall in the first cycles of the reset
    if ((reset_on_grant == 1 && cycle - write_last_grant == 2) || (reset_on_grant == 2 && cycle - read_last_grant == 2))
    begin
      reset_hold = random_range(4, 8);
      reset_on_grant = 0;
    end

    if (reset_hold > 0) begin
      if (rst_n === 1'b1) begin
        checking = 0;
        clear_lane_state();
        reset_age = 0;
      end
      rst_n = 1'b0;
      reset_hold--;
      reset_age++;

      // from the first edge with rst_n low until a cycle after release, but
      // the first reset starts from an unknown state and gets a few cycles more
      if (reset_age >= (started ? 2 : 4))
        check_quiet("in reset");
    end else if (rst_n !== 1'b1) begin
      rst_n = 1'b1;
      release_cycle = cycle;
      write_first_start = -1;
      read_first_start = -1;
      check_quiet("in the cycle rst_n rises");
    end else if (!checking) begin
      check_quiet("in the cycle after rst_n rises");
      checking = 1;
      started = 1;
    end

    if (checking) begin
      collect_packed_out();
      collect_raw_out();
    end else begin
      packed_out_grant = 1'b0;
      raw_out_grant = 1'b0;
    end
    drive_raw_in();
    drive_packed_in();
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d in %s", cycle, test_name);
      $finish;
    end
  end

  // grant to beat timing
  packed_beat_timing: assert property (@(posedge core_clk) disable iff (!checking)
                                       $past(packed_out_grant, 3) |-> packed_out_valid);
  packed_beat_source: assert property (@(posedge core_clk) disable iff (!checking)
                                       packed_out_valid |-> $past(packed_out_grant, 3) || $past(packed_out_grant, 4));
  raw_beat_timing: assert property (@(posedge core_clk) disable iff (!checking)
                                    $past(raw_out_grant, 3) || $past(raw_out_grant, 4) |-> raw_out_valid);
  raw_beat_source: assert property (@(posedge core_clk) disable iff (!checking)
                                    raw_out_valid |-> $past(raw_out_grant, 3) || $past(raw_out_grant, 4));
  packed_grant_spacing: assert property (@(posedge core_clk) disable iff (!checking)
                                         packed_out_grant |-> !$past(packed_out_grant, 1) && !$past(packed_out_grant, 2));
  raw_grant_spacing: assert property (@(posedge core_clk) disable iff (!checking)
                                      raw_out_grant |-> !$past(raw_out_grant, 1));

  // reset
  function automatic void check_quiet(string when);
    if (raw_in_ready !== 1'b0 || packed_in_ready !== 1'b0 || packed_out_offer !== 1'b0 || raw_out_offer !== 1'b0
        || raw_out_offer_second !== 1'b0 || packed_out_valid !== 1'b0 || raw_out_valid !== 1'b0)
      fail($sformatf("ready, offer or valid high %0s (readies %b%b, offers %b%b%b, valids %b%b)", when, raw_in_ready,
                     packed_in_ready, packed_out_offer, raw_out_offer, raw_out_offer_second, packed_out_valid,
                     raw_out_valid));
  endfunction

  function automatic void clear_lane_state();
    write_flight.delete();
    write_grants.delete();
    read_flight.delete();
    read_grants.delete();
    write_beat = 0;
    read_beat = 0;
    write_credit = 0;
    read_credit = 0;
    write_last_grant = -100;
    read_last_grant = -100;
    read_behind_due = 0;
    raw_pins = '{4'd0, 4'd0, 4'd0};
  endfunction

  task automatic apply_reset(int cycles);
    if (cycles > 0)
      reset_hold = cycles;
    @(negedge core_clk);
    while (reset_hold > 0 || rst_n !== 1'b1)
      @(negedge core_clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((write_queue.size() > 0 || write_beat != 0 || write_flight.size() > 0 || write_grants.size() > 0
            || read_queue.size() > 0 || read_beat != 0 || read_flight.size() > 0 || read_grants.size() > 0)
           && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("lines still outstanding after %0d cycles: %0d+%0d compress, %0d+%0d decompress", limit,
                     write_queue.size(), write_flight.size(), read_queue.size(), read_flight.size()));

    // nothing more may come out
    repeat (40) @(negedge core_clk);
  endtask

  function automatic void set_traffic(int gap_max, int beat_gap_max, int grants, int holds);
    write_pace = 0;
    read_pace = 0;
    write_gap_max = gap_max;
    read_gap_max = gap_max;
    write_beat_gap_max = beat_gap_max;
    read_beat_gap_max = beat_gap_max;
    grant_percent = grants;
    hold_chance = holds;
  endfunction

  // vector files
  logic [1031:0] compress_records [MAX_RECORDS];
  logic [1047:0] decompress_records [MAX_RECORDS];

  function automatic int load_compress(string path);
    int count;
    for (int i = 0; i < MAX_RECORDS; i++)
      compress_records[i] = '1;
    $readmemh(path, compress_records);
    count = 0;
    while (count < MAX_RECORDS && compress_records[count][1031:1024] !== 8'hff)
      count++;
    if (count == 0)
      fail($sformatf("no records read from %s", path));
    return count;
  endfunction

  function automatic int load_decompress(string path);
    int count;
    for (int i = 0; i < MAX_RECORDS; i++)
      decompress_records[i] = '1;
    $readmemh(path, decompress_records);
    count = 0;
    while (count < MAX_RECORDS && decompress_records[count][1039:1032] !== 8'hff)
      count++;
    if (count == 0)
      fail($sformatf("no records read from %s", path));
    return count;
  endfunction

  // hazard lines, built token by token
  function automatic stream_t hazard_stream(int kind);
    stream_t stream;
    line_t letters;
    letters = distinct_bytes(16);
    stream = '0;
    case (kind)
      // literal then copy(1,4) in the first group
      0: begin
        stream = put_literal(stream, byte_at(letters, 0));
        stream = put_copy(stream, 1, 4);
        for (int i = 1; i <= 8; i++)
          stream = put_literal(stream, byte_at(letters, i));
        stream = put_copy(stream, 8, 51);
      end
      // copy(3,4) reads the bytes of copy(2,4) in the same group
      1: begin
        stream = put_literal(stream, byte_at(letters, 0));
        stream = put_literal(stream, byte_at(letters, 1));
        stream = put_copy(stream, 2, 4);
        stream = put_copy(stream, 3, 4);
        for (int i = 2; i <= 9; i++)
          stream = put_literal(stream, byte_at(letters, i));
        stream = put_copy(stream, 18, 46);
      end
      // copy reading a copy that reads a copy, all in one group
      2: begin
        stream = put_literal(stream, byte_at(letters, 0));
        stream = put_copy(stream, 1, 4);
        stream = put_copy(stream, 3, 5);
        stream = put_copy(stream, 7, 6);
        stream = put_literal(stream, byte_at(letters, 1));
        stream = put_copy(stream, 17, 47);
      end
      // copy of a copy with an overlap past its own start
      3: begin
        stream = put_literal(stream, byte_at(letters, 0));
        stream = put_literal(stream, byte_at(letters, 1));
        stream = put_copy(stream, 2, 4);
        stream = put_copy(stream, 4, 8);
        for (int i = 2; i <= 7; i++)
          stream = put_literal(stream, byte_at(letters, i));
        stream = put_copy(stream, 20, 44);
      end
      default: begin
        stream = put_literal(stream, 8'h00);
        stream = put_copy(stream, 1, 63);
      end
    endcase
    return stream;
  endfunction

  // tests
  task automatic run_compress();
    int count;
    int disabled;
    string path;
    packed_line_t reference;
    line_t raw;

    path = (WINDOW == 32) ? "tests/cases/compress_window32.hex" : "tests/cases/compress.hex";
    count = load_compress(path);
    disabled = 0;
    for (int i = 0; i < count; i++) begin
      raw = compress_records[i][511:0];
      reference = compress_line(raw, 1, WINDOW);
      if (WINDOW == 63 || WINDOW == 32) begin
        if (reference.size !== compress_records[i][1030:1024] || reference.image !== compress_records[i][1023:512])
          fail($sformatf("bench reference disagrees with %s record %0d (size %0d, file %0d)", path, i,
                         reference.size, compress_records[i][1031:1024]));
        add_write_expected(raw, 1, compress_records[i][1030:1024], compress_records[i][1023:512]);
      end else begin
        add_write(raw, 1);
      end

      // every fifth line again with compression disabled
      if (i % 5 == 2) begin
        add_write(raw, 0);
        disabled++;
      end
    end
    for (int i = 0; i < 200; i++)
      add_write(mixed_line(), random_range(0, 7) != 0);
    $display("compress: %0d records from %s, %0d sent again disabled, 200 random", count, path, disabled);

    set_traffic(6, 2, 60, 4);
    traffic_on = 1;
    wait_idle(40000);

    // bursts with no gaps and with gaps between beats, granted at once, now and then, held, or each
    // a random 0 to 40 cycles after the last
    for (int burst = 0; burst < 5; burst++) begin
      for (int i = 0; i < 120; i++)
        add_write((random_range(0, 3) == 0) ? random_bytes() : mixed_line(), random_range(0, 7) != 0);
      set_traffic(0, (burst == 2) ? 3 : 0, burst_grants[burst], (burst == 3) ? 8 : 0);
      grant_delay_max = (burst == 4) ? 40 : 0;
      wait_idle(20000);
    end
    grant_delay_max = 0;
  endtask

  task automatic run_decompress();
    stream_t slow;
    int count;
    int malformed;
    logic [1047:0] record;
    expanded_t expected;
    expanded_t reference;

    count = load_decompress("tests/cases/decompress.hex");
    malformed = 0;
    for (int i = 0; i < count; i++) begin
      record = decompress_records[i];
      expected.error = record[1040];
      expected.data = record[511:0];
      reference = decompress_line(record[1023:512], int'(record[1031:1024]), int'(record[1039:1032]));
      if (reference !== expected)
        fail($sformatf("bench reference disagrees with decompress.hex record %0d (error %b, file %b)", i,
                       reference.error, expected.error));
      if (record[1031:1024] > 8'd127)
        fail($sformatf("decompress.hex record %0d has size %0d, beyond the port", i, record[1031:1024]));
      malformed += expected.error;
      add_read(record[1023:512], int'(record[1031:1024]), int'(record[1039:1032]), expected);
    end
    for (int round = 0; round < 4; round++)
      for (int kind = 0; kind < MALFORMED_KINDS; kind++)
        add_read_malformed(kind);
    for (int i = 0; i < 200; i++)
      add_read_line(mixed_line(), random_range(0, 7) != 0);
    $display("decompress: %0d records (%0d malformed) from tests/cases/decompress.hex, %0d malformed and 200 random lines",
             count, malformed, 4 * MALFORMED_KINDS);

    set_traffic(6, 2, 60, 4);
    traffic_on = 1;
    wait_idle(40000);

    // bursts of raw, malformed, short-copy and mixed lines with no gaps and with gaps between beats,
    // granted at once, now and then, held, or each a random 0 to 40 cycles after the last
    for (int burst = 0; burst < 5; burst++) begin
      for (int i = 0; i < 120; i++) begin
        case (random_range(0, 5))
          0: add_read_line(random_bytes(), 1);
          1: add_read_malformed(random_range(0, MALFORMED_KINDS - 1));
          2, 3: begin
            slow = short_copy_stream(random_range(0, 5));
            add_read_stream(slow.data, slow.count);
          end
          default: add_read_line(mixed_line(), random_range(0, 7) != 0);
        endcase
      end
      set_traffic(0, (burst == 2) ? 3 : 0, burst_grants[burst], (burst == 3) ? 8 : 0);
      grant_delay_max = (burst == 4) ? 40 : 0;
      wait_idle(20000);
    end
    grant_delay_max = 0;

    // many short copies, where the decoder's groups split
    for (int i = 0; i < 2000; i++) begin
      slow = short_copy_stream(random_range(0, 6));
      add_read_stream(slow.data, slow.count);
    end
    set_traffic(2, 1, 80, 2);
    wait_idle(60000);

    // held grants leave two finished lines, which must then go out back to back
    $display("decompress: %0d raw_out grants two cycles after the last", read_pairs);
    if (read_pairs == 0)
      fail("no raw_out grant came two cycles after the last");
  endtask

  task automatic run_hazards();
    stream_t stream;
    expanded_t line;
    line_t lines [$];

    // each hazard line follows a line whose every byte differs from it
    for (int kind = 0; kind <= 4; kind++) begin
      stream = hazard_stream(kind);
      line = decompress_line(stream.data, stream_size(stream), beats_for_size(stream_size(stream)));
      if (line.error)
        fail($sformatf("hazard stream %0d is malformed", kind));
      lines.push_back(line.data);
      add_read(~line.data, 64, 2, '{error: 1'b0, data: ~line.data});
      add_read_stream(stream.data, stream.count);
      add_write(~line.data, 1);
      add_write(line.data, 1);
    end

    // overlapping periods and equal bytes through both paths
    for (int period = 1; period <= 6; period++) begin
      lines.push_back(periodic_line(period));
      add_read_line(~lines[$], 0);
      add_read_line(lines[$], 1);
      add_write(~lines[$], 1);
      add_write(lines[$], 1);
    end
    $display("hazards: %0d lines, each after its complement", lines.size());

    set_traffic(3, 0, 100, 0);
    traffic_on = 1;
    wait_idle(20000);
  endtask

  task automatic run_stream();
    int lines;
    longint span;
    longint worst;
    stream_t slow;

    // the middle third expands the slowest lines back to back, 41 literals and a 23-byte copy or
    // short copies that end decode groups early
    lines = 192;
    for (int i = 0; i < lines; i++) begin
      add_write(mixed_line(), 1);
      if (i >= 64 && i < 128) begin
        slow = (i % 2 == 0) ? worst_decode_stream(random_range(1, 41)) : short_copy_stream(random_range(0, 3));
        add_read_stream(slow.data, slow.count);
      end
      else if (random_range(0, 15) == 0)
        add_read_malformed(random_range(0, MALFORMED_KINDS - 1));
      else
        add_read_line(mixed_line(), random_range(0, 9) != 0);
    end

    // one line every 16 cycles each way, granted at once
    set_traffic(0, 0, 100, 0);
    write_pace = 16;
    read_pace = 16;
    write_next_start = cycle + 1;
    read_next_start = cycle + 1;
    count_stalls = 1;
    traffic_on = 1;
    wait_idle(20000);
    count_stalls = 0;

    if (write_stalls != 0 || read_stalls != 0)
      fail($sformatf("ready held the 16-cycle pace back: %0d compress and %0d decompress stall cycles",
                     write_stalls, read_stalls));
    if (write_out_cycles.size() == lines && read_out_cycles.size() == lines) begin
      span = write_out_cycles[lines - 1] - write_out_cycles[8];
      $display("stream: compress lines 8..%0d left over %0d cycles", lines - 1, span);
      if (span > (lines - 9) * 16 + 16)
        fail($sformatf("compress output slower than one line every 16 cycles (%0d cycles)", span));
      span = read_out_cycles[lines - 1] - read_out_cycles[8];
      $display("stream: decompress lines 8..%0d left over %0d cycles", lines - 1, span);
      if (span > (lines - 9) * 16 + 16)
        fail($sformatf("decompress output slower than one line every 16 cycles (%0d cycles)", span));
    end else begin
      fail($sformatf("stream: %0d compress and %0d decompress lines out of %0d", write_out_cycles.size(),
                     read_out_cycles.size(), lines));
    end

    // Slow lines alone, offered within the lane's 17 cycles from their last beat: 41 literals and a
    // 23-byte copy, then lines with two short copies in one decode group
    read_pace = 0;
    worst = 0;
    for (int i = 0; i < 24; i++) begin
      if (i == 0)
        slow = worst_decode_stream(41);
      else if (i < 4)
        slow = paired_copy_stream((i == 3) ? 3 : i - 1);
      else
        slow = paired_copy_stream(2);
      add_read_stream(slow.data, slow.count);
      wait_idle(400);
      if (offer_rise <= read_last_beat)
        fail($sformatf("stream: slow line %0d was not offered after its last beat", i));
      else if (offer_rise - read_last_beat > 17)
        fail($sformatf("stream: slow line %0d offered %0d cycles after its last beat, more than 17 (stream %h)", i,
                       offer_rise - read_last_beat, slow.data[383:0]));
      if (offer_rise - read_last_beat > worst)
        worst = offer_rise - read_last_beat;
    end
    $display("stream: 24 slow lines alone, offered at most %0d cycles after their last beat", worst);
  endtask

  task automatic run_reset();
    string cases [6] = '{"", "", "between the beats of a raw_in line", "between the beats of a packed_in line",
                         "two cycles after a packed_out grant", "two cycles after a raw_out grant"};

    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 40; i++) begin
        add_write(mixed_line(), random_range(0, 7) != 0);
        if (random_range(0, 7) == 0)
          add_read_malformed(random_range(0, MALFORMED_KINDS - 1));
        else
          add_read_line(mixed_line(), 1);
      end
      set_traffic(round, 1, 70, 0);
      traffic_on = 1;
      repeat (random_range(60, 160)) @(negedge core_clk);

      // lines in flight are dropped, lines not yet sent go after the release
      $display("reset: round %0d at cycle %0d with %0d and %0d lines in the lane", round, cycle,
               write_flight.size() + write_grants.size(), read_flight.size() + read_grants.size());
      if (round == 2 || round == 3) begin
        for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
          if ((round == 2) ? write_beat == 1 : read_beat == 1)
            break;
          @(negedge core_clk);
        end
      end

      // lines left to send after the release
      for (int i = 0; i < 4; i++) begin
        add_write(mixed_line(), 1);
        add_read_line(mixed_line(), 1);
      end
      if (round >= 4) begin
        reset_on_grant = round - 3;
        for (int wait_cycles = 0; wait_cycles < 4000 && reset_on_grant != 0; wait_cycles++)
          @(negedge core_clk);
        if (reset_on_grant != 0)
          fail($sformatf("no grant came up for the reset of round %0d", round));
        reset_on_grant = 0;
        apply_reset(0);
      end else begin
        apply_reset(random_range(4, 8));
      end
      if (round >= 2)
        $display("reset: round %0d asserted %0s", round, cases[round]);
      write_next_start = 0;
      read_next_start = 0;
      repeat (24) @(negedge core_clk);
      $display("reset: first lines started %0d and %0d cycles after release", write_first_start - release_cycle,
               read_first_start - release_cycle);
      if (write_first_start < 0 || read_first_start < 0)
        fail("no line could start within 24 cycles of the release");
      wait_idle(20000);
    end
    run_scan();
  endtask

  // scan_mode alone
  // The mode holds every SRAM chip enable low, so a line that passes an SRAM in it is built from the
  // words that SRAM gave last. A line that finds the raw_out stage empty would send word 0 straight from
  // the decompressor, so the raw_out grants wait until the next line is finished.
  task automatic run_scan();
    line_t letters;
    line_t pattern4;
    line_t pattern2;
    line_t first;
    line_t second;
    line_t raw;
    packed_line_t first_packed;
    packed_line_t second_packed;
    packed_line_t held_packed;
    packed_line_t read_packed;
    stream_t stream;
    expanded_t held_expanded;
    bit enable;

    letters = distinct_bytes(6);
    for (int i = 0; i < 64; i++) begin
      pattern4[8*i +: 8] = byte_at(letters, i % 4);
      pattern2[8*i +: 8] = byte_at(letters, 4 + i % 2);
    end
    first = {pattern4[255:0], pattern2[255:0]};
    second = {pattern2[255:0], pattern4[255:0]};
    first_packed = compress_line(first, 1, WINDOW);
    second_packed = compress_line(second, 1, WINDOW);
    held_packed = compress_line(pattern4, 1, WINDOW);
    held_expanded = '{error: 1'b0, data: {pattern2[255:0], pattern2[255:0]}};
    if (first_packed.size > 32 || second_packed.size > 32 || held_packed.size > 32)
      fail("bench: a scan line does not fit one beat");

    // the raw and outgoing SRAMs give their last words
    set_traffic(0, 0, 100, 0);
    grant_delay_max = 0;
    for (int i = 0; i < 4; i++)
      add_write(first, 1);
    traffic_on = 1;
    wait_idle(4000);

    // F1 staged, F2 finished, F3 and F4 waiting, with raw_out grants held
    read_hold_until = cycle + 1000000;
    add_read(second_packed.image, second_packed.size, 1, '{error: 1'b0, data: second});
    for (int i = 0; i < 3; i++)
      add_read(second_packed.image, second_packed.size, 1, held_expanded);
    repeat (150) @(negedge core_clk);
    if (raw_out_offer !== 1'b1 || read_queue.size() != 0)
      fail("scan: F1 is not offered before scan_mode rises");

    scan_mode = 1'b1;
    for (int i = 0; i < 12; i++) begin
      raw = mixed_line();
      enable = (i % 4 != 3);
      if (enable)
        add_write_expected(raw, 1, held_packed.size, {256'd0, first_packed.image[255:0]});
      else
        add_write_expected(raw, 0, 7'd64, {2{first_packed.image[255:0]}});
    end

    // the decompressor reads F's word in place of each line, so a copy of offset 0 passes too
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2) begin
        stream = '0;
        stream = put_literal(stream, 8'(random32()));
        stream = put_copy(stream, 0, random_range(4, 63));
        for (int k = 0; k < 12; k++)
          stream = put_literal(stream, 8'(random32()));
        read_packed.image = stream.data;
        read_packed.size = 7'(stream_size(stream));
      end else begin
        read_packed = compress_line(periodic_line(random_range(8, 26)), 1, WINDOW);
      end
      if (read_packed.size < second_packed.size || read_packed.size > 32)
        fail($sformatf("bench: scan line of size %0d against F's %0d", read_packed.size, second_packed.size));
      add_read(read_packed.image, read_packed.size, 1, held_expanded);
    end
    read_grant_spacing = 60;
    read_hold_until = cycle + 60;
    wait_idle(8000);
    scan_mode = 1'b0;
    read_grant_spacing = 0;
    read_hold_until = 0;
    $display("scan: 12 compress and 15 decompress lines with scan_mode at 1");

    // normal lines after the mode
    for (int i = 0; i < 8; i++) begin
      add_write(mixed_line(), 1);
      add_read_line(mixed_line(), 1);
    end
    wait_idle(4000);
  endtask

  // sequence
  initial begin
    int unsigned seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    compress_enable = 1'b0;
    raw_in_valid = 1'b0;
    raw_in_data = '0;
    raw_in_last = 1'b0;
    raw_in_tag = '0;
    packed_out_grant = 1'b0;
    packed_in_valid = 1'b0;
    packed_in_data = '0;
    packed_in_last = 1'b0;
    packed_in_tag = '0;
    packed_in_class = 1'b0;
    packed_in_size = '0;
    raw_out_grant = 1'b0;

    // outputs are judged only once the reset has acted
    apply_reset(10);

    case (test_name)
      "compress":   run_compress();
      "decompress": run_decompress();
      "hazards":    run_hazards();
      "stream":     run_stream();
      "reset":      run_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d compress lines, %0d decompress lines, %0d cycles", test_name, write_done, read_done, cycle);
    if (errors == 0 && (write_done + read_done) > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
