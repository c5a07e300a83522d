// Lane smoke test: vector lines through both directions at full rate, under stress, and one at a time
`timescale 1ns/1ps

module lzc_lane_smoke_tb;

  localparam int MAX_RECORDS = 1024;
  localparam int MODE_FULL = 0;
  localparam int MODE_STRESS = 1;
  localparam int MODE_LATENCY = 2;

  logic         clk = 1'b0;
  logic         rst_n;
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
  logic         raw_out_grant;
  logic         raw_out_valid;
  logic [255:0] raw_out_data;
  logic         raw_out_last;
  logic [15:0]  raw_out_tag;
  logic         raw_out_class;
  logic         raw_out_error;
  logic [3:0]   scan_out;

  lzc_lane u_lane (
    .core_clk            (clk),
    .rst_n               (rst_n),
    .compress_enable     (compress_enable),
    .raw_in_valid        (raw_in_valid),
    .raw_in_ready        (raw_in_ready),
    .raw_in_data         (raw_in_data),
    .raw_in_last         (raw_in_last),
    .raw_in_tag          (raw_in_tag),
    .packed_out_offer    (packed_out_offer),
    .packed_out_grant    (packed_out_grant),
    .packed_out_valid    (packed_out_valid),
    .packed_out_data     (packed_out_data),
    .packed_out_last     (packed_out_last),
    .packed_out_tag      (packed_out_tag),
    .packed_out_size     (packed_out_size),
    .packed_in_valid     (packed_in_valid),
    .packed_in_ready     (packed_in_ready),
    .packed_in_data      (packed_in_data),
    .packed_in_last      (packed_in_last),
    .packed_in_tag       (packed_in_tag),
    .packed_in_class     (packed_in_class),
    .packed_in_size      (packed_in_size),
    .raw_out_offer       (raw_out_offer),
    .raw_out_offer_class (raw_out_offer_class),
    .raw_out_grant       (raw_out_grant),
    .raw_out_valid       (raw_out_valid),
    .raw_out_data        (raw_out_data),
    .raw_out_last        (raw_out_last),
    .raw_out_tag         (raw_out_tag),
    .raw_out_class       (raw_out_class),
    .raw_out_error       (raw_out_error),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out)
  );

  always #0.5 clk = ~clk;

  // vectors
  logic [1031:0] compress_records [MAX_RECORDS];
  logic [1047:0] decompress_records [MAX_RECORDS];
  int compress_count;
  int decompress_count;

  // run state
  int errors;
  int mode;
  int cycle;
  bit ready_history_raw [int];
  bit ready_history_packed [int];
  int raw_starts [$];
  int packed_starts [$];
  int raw_stalls;
  int packed_stalls;

  // expected lines, in order
  logic [15:0]  expect_packed_tag [$];
  logic [6:0]   expect_packed_size [$];
  logic [511:0] expect_packed_stored [$];
  int           expect_packed_sent [$];
  logic [15:0]  expect_raw_tag [$];
  logic         expect_raw_class [$];
  logic         expect_raw_error [$];
  logic [511:0] expect_raw_line [$];
  int           expect_raw_sent [$];

  // beats in flight after a grant
  int           packed_beat_cycle [$];
  logic [255:0] packed_beat_data [$];
  logic         packed_beat_last [$];
  logic [15:0]  packed_beat_tag [$];
  logic [6:0]   packed_beat_size [$];
  int           raw_beat_cycle [$];
  logic [255:0] raw_beat_data [$];
  logic         raw_beat_last [$];
  logic [15:0]  raw_beat_tag [$];
  logic         raw_beat_class [$];
  logic         raw_beat_error [$];
  int           raw_beat_latency [$];
  int           packed_beat_latency [$];

  int packed_cooldown;
  int raw_cooldown;
  int packed_stall_left;
  int raw_stall_left;
  int packed_done;
  int raw_done;
  int first_packed_beat;
  int last_packed_beat;
  int first_raw_beat;
  int last_raw_beat;

  // latency results
  int latency_raw [int];
  int latency_packed [int];
  int unit_accept_cycle;
  int unit_out_cycle;
  int lane_in_cycles [int];
  int lane_out_cycles [int];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    ready_history_raw[cycle] = raw_in_ready;
    ready_history_packed[cycle] = packed_in_ready;
  end

  // buffer fill
  int most_raw_held;
  int most_incoming_held;

  always @(negedge clk) begin
    if (int'(u_lane.u_compress_ctrl.lines_held) > most_raw_held) begin
      most_raw_held = int'(u_lane.u_compress_ctrl.lines_held);
    end
    if (int'(u_lane.u_decompress_ctrl.lines_held) > most_incoming_held) begin
      most_incoming_held = int'(u_lane.u_decompress_ctrl.lines_held);
    end
  end

  // decompressor boundary, for the lane's own share of the latency
  always @(negedge clk) begin
    if (u_lane.decompressor_in_valid && u_lane.decompressor_in_ready && u_lane.decompressor_in_last) begin
      unit_accept_cycle = cycle;
    end
    if (u_lane.decompressor_out_valid && !u_lane.decompressor_out_last) begin
      unit_out_cycle = cycle;
    end
  end

  // packed_out collector
  always @(negedge clk) begin
    packed_out_grant <= 1'b0;
    if (rst_n) begin
      if (packed_cooldown > 0) begin
        packed_cooldown--;
      end
      if (packed_stall_left > 0) begin
        packed_stall_left--;
      end else if (mode == MODE_STRESS && $urandom_range(99) < 3) begin
        packed_stall_left = $urandom_range(60);
      end
      if (packed_out_offer && packed_cooldown == 0 && packed_stall_left == 0
          && (mode != MODE_STRESS || $urandom_range(99) < 40)) begin
        if (expect_packed_tag.size() == 0) begin
          fail("packed_out offers a line that was never sent");
        end else begin
          logic [6:0] size;
          logic [511:0] stored;
          size = expect_packed_size[0];
          stored = expect_packed_stored.pop_front();
          packed_out_grant <= 1'b1;
          packed_cooldown = 2;
          packed_beat_cycle.push_back(cycle + 3);
          packed_beat_data.push_back(stored[255:0]);
          packed_beat_last.push_back(size <= 7'd32);
          packed_beat_tag.push_back(expect_packed_tag[0]);
          packed_beat_size.push_back(size);
          packed_beat_latency.push_back(expect_packed_sent[0]);
          if (size > 7'd32) begin
            packed_beat_cycle.push_back(cycle + 4);
            packed_beat_data.push_back(stored[511:256]);
            packed_beat_last.push_back(1'b1);
            packed_beat_tag.push_back(expect_packed_tag[0]);
            packed_beat_size.push_back(size);
            packed_beat_latency.push_back(-1);
          end
          void'(expect_packed_tag.pop_front());
          void'(expect_packed_size.pop_front());
          void'(expect_packed_sent.pop_front());
        end
      end
      if (packed_beat_cycle.size() > 0 && packed_beat_cycle[0] == cycle) begin
        int sent;
        sent = packed_beat_latency.pop_front();
        if (!packed_out_valid) begin
          fail("packed_out beat missing three cycles after the grant");
        end else if (packed_out_data !== packed_beat_data[0] || packed_out_last !== packed_beat_last[0]
                     || packed_out_tag !== packed_beat_tag[0] || packed_out_size !== packed_beat_size[0]) begin
          fail($sformatf("packed_out beat of tag %0d differs (size %0d, expected %0d)",
                         packed_beat_tag[0], packed_out_size, packed_beat_size[0]));
        end
        if (sent >= 0) begin
          latency_packed[packed_beat_tag[0]] = cycle - sent;
          if (first_packed_beat < 0) begin
            first_packed_beat = cycle;
          end
          last_packed_beat = cycle;
        end
        if (packed_beat_last[0]) begin
          packed_done++;
        end
        void'(packed_beat_cycle.pop_front());
        void'(packed_beat_data.pop_front());
        void'(packed_beat_last.pop_front());
        void'(packed_beat_tag.pop_front());
        void'(packed_beat_size.pop_front());
      end else if (packed_out_valid) begin
        fail("packed_out valid without a grant three cycles before");
      end
    end
  end

  // raw_out collector
  always @(negedge clk) begin
    raw_out_grant <= 1'b0;
    if (rst_n) begin
      if (raw_cooldown > 0) begin
        raw_cooldown--;
      end
      if (raw_stall_left > 0) begin
        raw_stall_left--;
      end else if (mode == MODE_STRESS && $urandom_range(99) < 3) begin
        raw_stall_left = $urandom_range(60);
      end
      if (raw_out_offer && raw_cooldown == 0 && raw_stall_left == 0
          && (mode != MODE_STRESS || $urandom_range(99) < 40)) begin
        if (expect_raw_tag.size() == 0) begin
          fail("raw_out offers a line that was never sent");
        end else begin
          logic [511:0] line;
          if (raw_out_offer_class !== expect_raw_class[0]) begin
            fail($sformatf("raw_out_offer_class wrong for tag %0d", expect_raw_tag[0]));
          end
          line = expect_raw_line.pop_front();
          raw_out_grant <= 1'b1;
          raw_cooldown = 2;
          for (int beat = 0; beat < 2; beat++) begin
            raw_beat_cycle.push_back(cycle + 3 + beat);
            raw_beat_data.push_back(line[256*beat +: 256]);
            raw_beat_last.push_back(beat == 1);
            raw_beat_tag.push_back(expect_raw_tag[0]);
            raw_beat_class.push_back(expect_raw_class[0]);
            raw_beat_error.push_back(expect_raw_error[0]);
            raw_beat_latency.push_back((beat == 0) ? expect_raw_sent[0] : -1);
          end
          void'(expect_raw_tag.pop_front());
          void'(expect_raw_class.pop_front());
          void'(expect_raw_error.pop_front());
          void'(expect_raw_sent.pop_front());
        end
      end
      if (raw_beat_cycle.size() > 0 && raw_beat_cycle[0] == cycle) begin
        int sent;
        sent = raw_beat_latency.pop_front();
        if (!raw_out_valid) begin
          fail("raw_out beat missing three cycles after the grant");
        end else if (raw_out_data !== raw_beat_data[0] || raw_out_last !== raw_beat_last[0]
                     || raw_out_tag !== raw_beat_tag[0] || raw_out_class !== raw_beat_class[0]
                     || raw_out_error !== raw_beat_error[0]) begin
          fail($sformatf("raw_out beat of tag %0d differs: tag %0d class %0b/%0b error %0b/%0b data %0b last %0b",
                         raw_beat_tag[0], raw_out_tag, raw_out_class, raw_beat_class[0], raw_out_error,
                         raw_beat_error[0], raw_out_data === raw_beat_data[0], raw_out_last));
        end
        if (sent >= 0) begin
          latency_raw[raw_beat_tag[0]] = cycle - sent;
          lane_in_cycles[raw_beat_tag[0]] = unit_accept_cycle - sent;
          lane_out_cycles[raw_beat_tag[0]] = cycle - unit_out_cycle;
          if (first_raw_beat < 0) begin
            first_raw_beat = cycle;
          end
          last_raw_beat = cycle;
        end
        if (raw_beat_last[0]) begin
          raw_done++;
        end
        void'(raw_beat_cycle.pop_front());
        void'(raw_beat_data.pop_front());
        void'(raw_beat_last.pop_front());
        void'(raw_beat_tag.pop_front());
        void'(raw_beat_class.pop_front());
        void'(raw_beat_error.pop_front());
      end else if (raw_out_valid) begin
        fail("raw_out valid without a grant three cycles before");
      end
    end
  end

  // The sender sees ready two cycles late, and ready promises two lines, so it counts the lines it
  // started since then.
  function automatic bit may_start(bit history [int], int starts [$], int at);
    int recent;
    recent = 0;
    foreach (starts[index]) begin
      if (starts[index] >= at - 2) begin
        recent++;
      end
    end
    return history.exists(at - 2) && history[at - 2] && recent < 2;
  endfunction

  task automatic send_raw(int count, int first_tag);
    for (int line = 0; line < count; line++) begin
      logic [1031:0] record;
      logic [511:0] raw;
      bit enable;
      int due;
      record = compress_records[line % compress_count];
      raw = record[511:0];
      enable = (mode != MODE_STRESS) || ($urandom_range(7) != 0);
      due = cycle;
      while (!may_start(ready_history_raw, raw_starts, cycle)) begin
        @(negedge clk);
      end
      if (cycle > due) begin
        raw_stalls++;
      end
      raw_starts.push_back(cycle);
      if (raw_starts.size() > 4) begin
        void'(raw_starts.pop_front());
      end
      expect_packed_tag.push_back(16'(first_tag + line));
      expect_packed_size.push_back(enable ? record[1030:1024] : 7'd64);
      expect_packed_stored.push_back(enable ? record[1023:512] : raw);
      for (int beat = 0; beat < 2; beat++) begin
        raw_in_valid <= 1'b1;
        raw_in_data <= raw[256*beat +: 256];
        raw_in_last <= (beat == 1);
        raw_in_tag <= (beat == 0) ? 16'(first_tag + line) : 16'hxxxx;
        compress_enable <= (beat == 0) ? enable : 1'bx;
        if (beat == 1) begin
          expect_packed_sent.push_back(cycle);
        end
        @(negedge clk);
        raw_in_valid <= 1'b0;
        if (mode == MODE_STRESS && $urandom_range(3) == 0) begin
          repeat ($urandom_range(3)) @(negedge clk);
        end
      end
      if (mode == MODE_FULL) begin
        repeat (14) @(negedge clk);
      end else if (mode == MODE_STRESS && $urandom_range(1) == 0) begin
        repeat ($urandom_range(20)) @(negedge clk);
      end else if (mode == MODE_LATENCY) begin
        int waited;
        waited = 0;
        while ((expect_packed_tag.size() != 0 || packed_beat_cycle.size() != 0) && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (waited >= 200) begin
          $fatal(1, "FAIL: a line took over 200 cycles on its own");
        end
      end
    end
  endtask

  task automatic send_packed(int count, int first_tag, int first_record);
    for (int line = 0; line < count; line++) begin
      logic [1047:0] record;
      logic [511:0] stored;
      int beats;
      bit line_class;
      int due;
      record = decompress_records[(first_record + line) % decompress_count];
      stored = record[1023:512];
      beats = int'(record[1039:1032]);
      line_class = 1'($urandom_range(1));
      due = cycle;
      while (!may_start(ready_history_packed, packed_starts, cycle)) begin
        @(negedge clk);
      end
      if (cycle > due) begin
        packed_stalls++;
      end
      packed_starts.push_back(cycle);
      if (packed_starts.size() > 4) begin
        void'(packed_starts.pop_front());
      end
      expect_raw_tag.push_back(16'(first_tag + line));
      expect_raw_class.push_back(line_class);
      expect_raw_error.push_back(record[1040]);
      expect_raw_line.push_back(record[511:0]);
      for (int beat = 0; beat < beats; beat++) begin
        packed_in_valid <= 1'b1;
        packed_in_data <= (beat == 0) ? stored[255:0] : stored[511:256];
        packed_in_last <= (beat == beats - 1);
        packed_in_tag <= (beat == 0) ? 16'(first_tag + line) : 16'hxxxx;
        packed_in_class <= (beat == 0) ? line_class : 1'bx;
        packed_in_size <= (beat == 0) ? record[1030:1024] : 7'hxx;
        if (beat == beats - 1) begin
          expect_raw_sent.push_back(cycle);
        end
        @(negedge clk);
        packed_in_valid <= 1'b0;
        if (mode == MODE_STRESS && $urandom_range(3) == 0) begin
          repeat ($urandom_range(3)) @(negedge clk);
        end
      end
      if (mode == MODE_FULL) begin
        repeat (16 - beats) @(negedge clk);
      end else if (mode == MODE_STRESS && $urandom_range(1) == 0) begin
        repeat ($urandom_range(20)) @(negedge clk);
      end else if (mode == MODE_LATENCY) begin
        int waited;
        waited = 0;
        while ((expect_raw_tag.size() != 0 || raw_beat_cycle.size() != 0) && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (waited >= 200) begin
          $fatal(1, "FAIL: a line took over 200 cycles on its own");
        end
      end
    end
  endtask

  task automatic reset_lane();
    rst_n <= 1'b0;
    raw_in_valid <= 1'b0;
    packed_in_valid <= 1'b0;
    compress_enable <= 1'b1;
    repeat (4) @(negedge clk);
    check_known = 1'b1;
    rst_n <= 1'b1;
    packed_cooldown = 0;
    raw_cooldown = 0;
    packed_stall_left = 0;
    raw_stall_left = 0;
    packed_done = 0;
    raw_done = 0;
    raw_stalls = 0;
    packed_stalls = 0;
    first_packed_beat = -1;
    first_raw_beat = -1;
    ready_history_raw.delete();
    ready_history_packed.delete();
    raw_starts.delete();
    packed_starts.delete();
    repeat (4) @(negedge clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expect_packed_tag.size() != 0 || packed_beat_cycle.size() != 0
            || expect_raw_tag.size() != 0 || raw_beat_cycle.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("lines still outstanding: %0d packed, %0d raw",
                     expect_packed_tag.size(), expect_raw_tag.size()));
    end
    if (packed_out_offer || raw_out_offer) begin
      fail("an offer stays up with every line collected");
    end
  endtask

  // control outputs are known once reset has been applied
  bit check_known;

  always @(negedge clk) begin
    if (check_known && $isunknown({raw_in_ready, packed_in_ready, packed_out_offer, packed_out_valid,
                                   packed_out_last, raw_out_offer, raw_out_offer_class, raw_out_valid,
                                   raw_out_last, raw_out_class, raw_out_error, scan_out})) begin
      fail("a control output is unknown");
    end
  end

  // The early raw_out offer relies on the decompressed SRAM port being free when word 1 is read.
  always @(negedge clk) begin
    if (rst_n && u_lane.u_raw_out_ctrl.stage_state == u_lane.u_raw_out_ctrl.STAGE_NEED1
        && u_lane.u_raw_out_ctrl.grant && !u_lane.u_raw_out_ctrl.port_free) begin
      fail("raw_out granted while word 1 of the line cannot be read");
    end
  end

  initial begin
    string cases;
    int lines;
    int worst_latency;
    int worst_tag;
    int short_latency;
    int short_tag;
    errors = 0;
    cycle = 0;
    mode = MODE_FULL;
    packed_out_grant = 1'b0;
    raw_out_grant = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("lines=%d", lines)) begin
      lines = 200;
    end
    $readmemh({cases, "/compress_window32.hex"}, compress_records);
    $readmemh({cases, "/decompress.hex"}, decompress_records);
    compress_count = 0;
    while (compress_count < MAX_RECORDS && !$isunknown(compress_records[compress_count])
           && compress_records[compress_count] != '0) begin
      compress_count++;
    end
    decompress_count = 0;
    while (decompress_count < MAX_RECORDS && !$isunknown(decompress_records[decompress_count])
           && decompress_records[decompress_count] != '0) begin
      decompress_count++;
    end
    if (compress_count == 0 || decompress_count == 0) begin
      $fatal(1, "no vectors read from %s", cases);
    end
    $display("vectors: %0d compress, %0d decompress", compress_count, decompress_count);

    // full rate, one line every 16 cycles each way, immediate grants
    mode = MODE_FULL;
    reset_lane();
    fork
      send_raw(lines, 0);
      send_packed(lines, 0, 0);
    join
    drain(2000);
    $display("full rate: %0d lines each way, ready held the sender %0d times (raw_in) and %0d times (packed_in)",
             lines, raw_stalls, packed_stalls);
    $display("full rate: packed_out first beats from cycle %0d to %0d, raw_out from %0d to %0d",
             first_packed_beat, last_packed_beat, first_raw_beat, last_raw_beat);
    if (raw_stalls != 0 || packed_stalls != 0) begin
      fail("the lane did not keep one line every 16 cycles");
    end
    if (last_packed_beat - first_packed_beat > 16 * (lines - 1) + 8
        || last_raw_beat - first_raw_beat > 16 * (lines - 1) + 8) begin
      fail("the lane's output fell behind one line every 16 cycles");
    end

    // stress: bursts, gaps, late ready, random grants and long collector stalls
    mode = MODE_STRESS;
    reset_lane();
    fork
      send_raw(4 * lines, 1000);
      send_packed(4 * lines, 1000, 17);
    join
    drain(20000);
    $display("stress: %0d lines each way, ready held the sender %0d times (raw_in) and %0d times (packed_in)",
             4 * lines, raw_stalls, packed_stalls);
    $display("stress: at most %0d raw and %0d incoming lines held", most_raw_held, most_incoming_held);

    // one line at a time with immediate grants, for latency
    mode = MODE_LATENCY;
    reset_lane();
    latency_raw.delete();
    latency_packed.delete();
    fork
      send_raw(compress_count, 0);
      send_packed(decompress_count, 0, 0);
    join
    drain(2000);
    worst_latency = -1;
    worst_tag = -1;
    short_latency = 1000;
    short_tag = -1;
    foreach (latency_raw[tag]) begin
      logic [1047:0] record;
      record = decompress_records[tag];
      if (latency_raw[tag] > worst_latency) begin
        worst_latency = latency_raw[tag];
        worst_tag = tag;
      end
      if (record[1039:1032] == 8'd1 && !record[1040] && latency_raw[tag] < short_latency) begin
        short_latency = latency_raw[tag];
        short_tag = tag;
      end
    end
    $display("latency: worst line %0d (size %0d): %0d cycles, lane in %0d, lane out %0d",
             worst_tag, decompress_records[worst_tag][1030:1024], worst_latency,
             lane_in_cycles[worst_tag], lane_out_cycles[worst_tag]);
    $display("latency: shortest one-beat line %0d (size %0d): %0d cycles, lane in %0d, lane out %0d",
             short_tag, decompress_records[short_tag][1030:1024], short_latency,
             lane_in_cycles[short_tag], lane_out_cycles[short_tag]);
    worst_latency = -1;
    foreach (latency_packed[tag]) begin
      if (latency_packed[tag] > worst_latency) begin
        worst_latency = latency_packed[tag];
      end
    end
    $display("latency: compress path, last raw_in beat to first packed_out beat, at most %0d cycles",
             worst_latency);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL: time limit");
  end

endmodule
