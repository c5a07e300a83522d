// Self-checking unit testbench of lzc_decompressor.
module lzc_decompressor_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         out_hold = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [6:0]   in_size = '0;
  logic         in_error = 1'b0;
  logic [15:0]  in_tag = '0;
  logic         in_class = 1'b0;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic         out_error;
  logic [15:0]  out_tag;
  logic         out_class;

  lzc_decompressor dut (.*);

  always #1 clk = ~clk;

  // Lines to send and their expected results
  typedef struct {
    logic [511:0] stored;
    int           size;
    int           beats;
    logic [511:0] expected;
    bit           error;
    bit           lane_error;
    int           gap;
    int           max_groups;
    int           words;
    string        name;
  } line_t;

  line_t  pending[$];
  line_t  sent[$];
  int     errors = 0;
  int     checked = 0;
  longint cycle = 0;
  longint last_in_cycle;
  longint first_out_cycle;
  int     tag_counter = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reference decoder
  function automatic void reference(input logic [511:0] stored, input int size, input int beats,
                                    output logic [511:0] expected, output bit error);
    int bit_pos;
    int produced;
    int offset;
    int length;
    expected = '0;
    error = 1'b0;
    if (size == 0 || size > 64 || (size > 48 && size < 64)) error = 1'b1;
    if ((size <= 32 && beats != 1) || (size > 32 && beats != 2)) error = 1'b1;
    if (error) return;
    if (size == 64) begin
      expected = stored;
      return;
    end
    bit_pos = 0;
    produced = 0;
    while (produced < 64) begin
      if (stored[bit_pos] == 1'b0) begin
        if (bit_pos + 9 > size * 8) begin
          error = 1'b1;
          break;
        end
        expected[8 * produced +: 8] = stored[bit_pos + 1 +: 8];
        produced++;
        bit_pos += 9;
      end else begin
        if (bit_pos + 13 > size * 8) begin
          error = 1'b1;
          break;
        end
        offset = stored[bit_pos + 1 +: 6];
        length = stored[bit_pos + 7 +: 6] + 4;
        if (offset == 0 || offset > produced || produced + length > 64) begin
          error = 1'b1;
          break;
        end
        for (int i = 0; i < length; i++) begin
          expected[8 * (produced + i) +: 8] = expected[8 * (produced + i - offset) +: 8];
        end
        produced += length;
        bit_pos += 13;
      end
      if (bit_pos > 511) begin
        error = 1'b1;
        break;
      end
    end
    if (error) expected = '0;
  endfunction

  // Token stream builder
  logic [511:0] build_bits;
  int           build_count;

  task automatic stream_start();
    build_bits = '0;
    build_count = 0;
  endtask

  task automatic put_literal(input logic [7:0] value);
    if (build_count + 9 <= 512) build_bits[build_count +: 9] = {value, 1'b0};
    build_count += 9;
  endtask

  task automatic put_copy(input int offset, input int length);
    logic [5:0] o;
    logic [5:0] l;
    o = 6'(offset);
    l = 6'(length - 4);
    if (build_count + 13 <= 512) build_bits[build_count +: 13] = {l, o, 1'b1};
    build_count += 13;
  endtask

  // Queue a line whose stream is in build_bits; too long a stream goes raw like the compressor does
  task automatic queue_stream(input string name, input int size_override = -1, input int beats_override = -1,
                              input bit lane_error = 1'b0);
    line_t line;
    int size;
    line.name = name;
    size = (build_count + 7) / 8;
    if (size_override >= 0) size = size_override;
    line.stored = build_bits;
    if (size_override < 0 && size <= 48) begin
      for (int b = size * 8; b < 512; b++) line.stored[b] = 1'b0;
    end
    line.size = size;
    line.beats = (beats_override >= 0) ? beats_override : ((size > 32) ? 2 : 1);
    line.lane_error = lane_error;
    line.gap = 0;
    line.max_groups = 15;
    reference(line.stored, line.size, line.beats, line.expected, line.error);
    if (lane_error) begin
      line.error = 1'b1;
      line.expected = '0;
    end
    pending.push_back(line);
  endtask

  task automatic queue_raw(input string name, input logic [511:0] data);
    line_t line;
    line.name = name;
    line.stored = data;
    line.size = 64;
    line.beats = 2;
    line.lane_error = 1'b0;
    line.gap = 0;
    line.max_groups = 15;
    reference(data, 64, 2, line.expected, line.error);
    pending.push_back(line);
  endtask

  // Random valid stream; falls back to raw when it would not fit
  task automatic random_line(input string name, input int copy_weight, input int max_offset);
    logic [511:0] bytes;
    int produced;
    int offset;
    int length;
    int limit;
    stream_start();
    produced = 0;
    bytes = '0;
    while (produced < 64) begin
      if (produced > 0 && 64 - produced >= 4 && ($urandom % 100) < copy_weight) begin
        limit = (produced < max_offset) ? produced : max_offset;
        offset = 1 + ($urandom % limit);
        length = 4 + ($urandom % (64 - produced - 3));
        if (length > 63) length = 63;
        if ($urandom % 2) length = 4 + ($urandom % 8);
        if (produced + length > 64) length = 64 - produced;
        put_copy(offset, length);
        for (int i = 0; i < length; i++) bytes[8 * (produced + i) +: 8] = bytes[8 * (produced + i - offset) +: 8];
        produced += length;
      end else begin
        bytes[8 * produced +: 8] = 8'($urandom);
        put_literal(bytes[8 * produced +: 8]);
        produced++;
      end
    end
    if (build_count > 384) begin
      queue_raw({name, " raw"}, bytes);
    end else begin
      queue_stream(name);
    end
  endtask

  // Forty-one literals and one 23-byte copy starting after the given number of literals
  task automatic worst_line(input int literals_before, input int offset);
    stream_start();
    for (int i = 0; i < literals_before; i++) put_literal(8'($urandom));
    put_copy(offset, 23);
    for (int i = literals_before; i < 41; i++) put_literal(8'($urandom));
    queue_stream($sformatf("worst line, copy after %0d literals", literals_before));
  endtask

  task automatic filler_line();
    stream_start();
    for (int i = 0; i < 8; i++) put_literal(8'(8'hA5 + 8'(i * 37)));
    put_copy(8, 56);
    queue_stream("non-zero line");
  endtask

  task automatic period_line(input int period);
    stream_start();
    for (int i = 0; i < period; i++) put_literal(8'($urandom | 1));
    put_copy(period, 64 - period);
    queue_stream($sformatf("period %0d", period));
  endtask

  // Directed lines are all meant to be well formed
  task automatic expect_well_formed(input int first);
    for (int i = first; i < pending.size(); i++) begin
      if (pending[i].error) begin
        $display("ERROR: ", "directed line %s is malformed", pending[i].name);
        errors++;
      end
    end
  endtask

  task automatic directed_lines();
    int first;
    first = pending.size();
    // Zero line and friends, each after a non-zero line
    filler_line();
    stream_start();
    put_literal(8'h00);
    put_copy(1, 63);
    queue_stream("zero line");

    filler_line();
    stream_start();
    put_literal(8'h3C);
    put_copy(1, 4);
    put_literal(8'h11);
    put_literal(8'h22);
    put_copy(7, 57);
    queue_stream("literal then copy(1,4) in one group");

    filler_line();
    stream_start();
    put_literal(8'h5A);
    put_copy(1, 4);
    put_copy(2, 5);
    put_copy(3, 4);
    put_copy(12, 50);
    queue_stream("copy reading a copy in one group");

    filler_line();
    stream_start();
    put_literal(8'h01);
    put_literal(8'h02);
    put_copy(2, 4);
    put_copy(3, 4);
    put_literal(8'h03);
    put_copy(5, 4);
    put_copy(1, 4);
    put_copy(9, 45);
    queue_stream("three-step chains");

    for (int p = 1; p <= 5; p++) begin
      filler_line();
      period_line(p);
    end
    for (int p = 6; p <= 16; p++) period_line(p);
    period_line(31);
    period_line(32);

    // A copy reading every earlier token of its group: L, C(1,4), C(5,4), C(9,4)
    stream_start();
    put_literal(8'hE7);
    put_copy(1, 4);
    put_copy(5, 4);
    put_copy(9, 4);
    put_copy(13, 51);
    queue_stream("copy over three tokens");

    // Copies of length 4 that each read the previous one
    stream_start();
    for (int i = 0; i < 4; i++) put_literal(8'(8'h40 + i));
    for (int i = 0; i < 15; i++) put_copy(1 + (i % 4), 4);
    queue_stream("fifteen short chained copies");

    // Short-offset copies that split groups: pairs, after literals, between literal runs
    stream_start();
    put_literal(8'h21);
    for (int i = 0; i < 15; i++) put_copy(1, 4);
    for (int i = 0; i < 3; i++) put_literal(8'(8'h30 + i));
    queue_stream("literal, fifteen copies (1,4)");

    stream_start();
    for (int i = 0; i < 12; i++) begin
      put_literal(8'(8'h50 + i));
      put_copy(1 + (i % 2), 4);
    end
    for (int i = 0; i < 4; i++) put_literal(8'(i));
    queue_stream("literal and copy (1,4) alternating");

    stream_start();
    for (int i = 0; i < 28; i++) put_literal(8'(8'h60 + i));
    for (int i = 0; i < 9; i++) put_copy(3 + (i % 5), 4);
    queue_stream("28 literals, nine short copies");

    stream_start();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) put_literal(8'(8'h70 + 4 * k + i));
      put_copy(2, 4);
      put_copy(5, 4);
    end
    for (int i = 0; i < 4; i++) put_literal(8'(8'h90 + i));
    put_copy(9, 12);
    queue_stream("literal runs with short copy pairs");

    // Long copies with offsets of 16 and more, continuing over cycles
    stream_start();
    for (int i = 0; i < 20; i++) put_literal(8'(i * 13));
    put_copy(20, 44);
    queue_stream("long copy, offset 20");

    stream_start();
    for (int i = 0; i < 2; i++) put_literal(8'(i + 7));
    put_copy(2, 62);
    queue_stream("long copy, offset 2");

    // Pad and tokens after the 64th byte are ignored
    stream_start();
    put_literal(8'h77);
    put_copy(1, 63);
    put_literal(8'hFF);
    queue_stream("token after the end");

    // Worst lines
    for (int prefix = 1; prefix <= 41; prefix++) begin
      worst_line(prefix, 1 + ($urandom % prefix));
    end

    // Raw lines
    queue_raw("raw line", {16{32'hDEADBEEF ^ 32'($urandom)}});
    queue_raw("raw line", {16{32'h01234567 ^ 32'($urandom)}});
    expect_well_formed(first);
  endtask

  task automatic malformed_lines();
    // Copy offset 0
    stream_start();
    put_literal(8'h12);
    put_copy(0, 10);
    put_copy(1, 53);
    queue_stream("copy offset 0");
    // Copy reaching before byte 0
    stream_start();
    put_literal(8'h12);
    put_literal(8'h13);
    put_copy(3, 10);
    put_copy(1, 52);
    queue_stream("copy before byte 0");
    stream_start();
    put_copy(1, 10);
    queue_stream("copy first");
    // Copy running past byte 63
    stream_start();
    put_literal(8'h12);
    put_copy(1, 60);
    put_copy(1, 10);
    queue_stream("copy past byte 63");
    // Stream exhausted
    stream_start();
    put_literal(8'h12);
    put_copy(1, 40);
    queue_stream("stream ends early");
    stream_start();
    put_literal(8'h12);
    put_copy(1, 62);
    put_literal(8'h34);
    queue_stream("last token cut", 3);
    // Lane error, bad sizes, beat counts
    filler_line();
    queue_stream("lane error", -1, -1, 1'b1);
    stream_start();
    put_literal(8'h00);
    put_copy(1, 63);
    queue_stream("size 0", 0, 1);
    queue_stream("size 49", 49, 2);
    queue_stream("size 63", 63, 2);
    queue_stream("size 65", 65, 2);
    queue_stream("size 127", 127, 2);
    queue_stream("size 3, two beats", 3, 2);
    queue_stream("size 40, one beat", 40, 1);
    queue_stream("size 20, three beats", 20, 3);
    queue_raw("raw after malformed", {8{64'h0F1E2D3C4B5A6978}});
    stream_start();
    for (int i = 0; i < 30; i++) put_literal(8'(i));
    put_copy(30, 34);
    queue_stream("size 40, three beats", 40, 3);
    // Three words reach the unit without a lane error, after its fetch has started
    stream_start();
    for (int i = 0; i < 30; i++) put_literal(8'(i + 3));
    put_copy(30, 34);
    queue_stream("size 40, three words unflagged", 40, 3);
    pending[$].words = 3;
    pending[$].lane_error = 1'b0;
    queue_raw("raw, three words unflagged", {8{64'h1122334455667788}});
    pending[$].beats = 3;
    pending[$].words = 3;
    pending[$].error = 1'b1;
    pending[$].expected = '0;
    // Lane flags a line the decompressor would accept
    stream_start();
    put_literal(8'h00);
    put_copy(1, 63);
    queue_stream("lane error on a good line", -1, -1, 1'b1);
  endtask

  // Driver: words of a line with optional gaps; the lane drops beats beyond the second
  task automatic send_line(input line_t line, input int word_gap);
    int words;
    bit lane_error;
    words = (line.words > 0) ? line.words : (line.beats > 2) ? 2 : line.beats;
    // A line fed with an explicit word count stands for a lane that failed to flag it
    if (line.words > 0) begin
      lane_error = line.lane_error;
    end else begin
      lane_error = line.lane_error || line.size == 0 || line.size > 64 || (line.size > 48 && line.size < 64)
                 || (line.size <= 32 && line.beats != 1) || (line.size > 32 && line.beats != 2);
    end
    // Inputs change and in_ready is sampled at the falling edge, so that both sides see one cycle
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = line.stored[256 * ((w > 1) ? 1 : w) +: 256];
      in_last = (w == words - 1);
      in_size = 7'(line.size);
      in_error = lane_error;
      in_tag = 16'(tag_counter);
      in_class = tag_counter[0];
      while (!in_ready) @(negedge clk);
      if (w == words - 1) last_in_cycle = cycle;
      @(posedge clk);
      for (int g = 0; g < word_gap && w < words - 1; g++) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_data = 'x;
        in_last = 1'bx;
        @(posedge clk);
      end
    end
    sent.push_back(line);
    if ($test$plusargs("trace")) $display("%0d sent %s tag %0d", cycle, line.name, tag_counter);
    tag_counter++;
  endtask

  // Checker
  int     expect_second = 0;
  int     groups = 0;
  int     most_groups = 0;
  line_t  current;
  int     out_tag_expected = 0;
  longint word0_cycle[$];

  // Decode cycles of each line are counted at the crossbar
  always @(negedge clk) begin
    if (rst_n && $isunknown({in_ready, out_valid, out_last, out_error})) begin
      $display("ERROR: ", "control output unknown at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && dut.emit_valid) groups++;
    if (rst_n && out_valid) begin
      if ($test$plusargs("trace")) $display("%0d out last %b tag %0d error %b", cycle, out_last, out_tag, out_error);
      if (!out_last) begin
        if (expect_second) begin
          $display("ERROR: ", "word 0 while word 1 was due");
          errors++;
        end
        if (sent.size() == 0) begin
          $display("ERROR: ", "output without a line in flight");
          errors++;
        end else begin
          current = sent.pop_front();
          if (groups > current.max_groups) begin
            $display("ERROR: ", "line %s took %0d decode cycles, more than %0d", current.name, groups,
                     current.max_groups);
            errors++;
          end
          if (groups > most_groups) most_groups = groups;
          if ($test$plusargs("trace")) $display("%0d line %s: %0d decode cycles", cycle, current.name, groups);
          groups = 0;
          word0_cycle.push_back(cycle);
          first_out_cycle = cycle;
          if (out_tag !== 16'(out_tag_expected) || out_class !== out_tag_expected[0]) begin
            $display("ERROR: ", "line %s: tag %h class %b, expected %h", current.name, out_tag, out_class, out_tag_expected);
            errors++;
          end
          if (out_error !== current.error || out_data !== current.expected[255:0]) begin
            $display("ERROR: ", "line %s word 0: error %b data %h, expected error %b data %h", current.name, out_error, out_data,
                   current.error, current.expected[255:0]);
            errors++;
          end
        end
        expect_second = 1;
      end else begin
        if (!expect_second) begin
          $display("ERROR: ", "word 1 without word 0");
          errors++;
        end else begin
          if (out_error !== current.error || out_data !== current.expected[511:256]) begin
            $display("ERROR: ", "line %s word 1: error %b data %h, expected error %b data %h", current.name, out_error, out_data,
                   current.error, current.expected[511:256]);
            errors++;
          end
          if (out_tag !== 16'(out_tag_expected)) begin
            $display("ERROR: ", "line %s: tag changed on word 1", current.name);
            errors++;
          end
          checked++;
          out_tag_expected++;
        end
        expect_second = 0;
      end
    end else if (rst_n && expect_second) begin
      $display("ERROR: ", "word 1 did not follow word 0");
      errors++;
      expect_second = 0;
    end
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (sent.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    if (sent.size() > 0) begin
      $display("ERROR: ", "%0d lines never left", sent.size());
      errors++;
      sent.delete();
    end
  endtask

  task automatic idle_inputs();
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    in_last = 1'bx;
    in_size = 'x;
    in_error = 1'bx;
  endtask

  task automatic send_all(input int line_gap_max, input int word_gap_max);
    line_t line;
    int gap;
    while (pending.size() > 0) begin
      line = pending.pop_front();
      send_line(line, (word_gap_max > 0) ? $urandom % (word_gap_max + 1) : 0);
      gap = (line_gap_max > 0) ? $urandom % (line_gap_max + 1) : 0;
      if (gap > 0) begin
        idle_inputs();
        repeat (gap - 1) @(posedge clk);
      end
    end
    idle_inputs();
  endtask

  // Latency of one line through an idle decompressor
  task automatic measure(input string what, output longint latency);
    line_t line;
    drain(200);
    line = pending.pop_front();
    send_line(line, 0);
    idle_inputs();
    drain(200);
    latency = first_out_cycle - last_in_cycle;
    $display("latency %s: %0d cycles from the last word in to word 0 out", what, latency);
  endtask

  // Team vectors
  logic [1047:0] vectors [0:4095];
  string         vector_file;

  task automatic vector_lines(output int records);
    line_t line;
    records = 0;
    $readmemh(vector_file, vectors);
    for (int r = 0; r < 4096; r++) begin
      // X in a four-state simulator, zero in a two-state one (no record has beats 0)
      if ($isunknown(vectors[r]) || vectors[r] == '0) break;
      line.name = $sformatf("vector %0d", r);
      line.expected = vectors[r][511:0];
      line.stored = vectors[r][1023:512];
      line.size = vectors[r][1031:1024];
      line.beats = vectors[r][1039:1032];
      line.error = vectors[r][1040];
      line.lane_error = 1'b0;
      line.gap = 0;
      line.max_groups = 15;
      pending.push_back(line);
      records++;
    end
  endtask

  longint latency;
  longint start_cycle;
  int     lines_burst;
  int     seed;
  int     records;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Directed and malformed lines, back to back
    directed_lines();
    malformed_lines();
    send_all(0, 0);
    drain(2000);
    $display("directed and malformed lines: %0d checked", checked);

    // The same with gaps
    directed_lines();
    malformed_lines();
    send_all(5, 3);
    drain(2000);

    // Random lines
    for (int i = 0; i < 400; i++) random_line("random", 30 + (i % 4) * 20, (i % 3 == 0) ? 8 : 63);
    send_all((seed % 2) ? 0 : 3, (seed % 3 == 0) ? 2 : 0);
    drain(20000);
    $display("random lines: %0d checked", checked);

    // Latency
    worst_line(41, 7);
    measure("worst line, copy last", latency);
    if (latency > 14) begin
      $display("ERROR: ", "worst line took %0d cycles", latency);
      errors++;
    end
    for (int prefix = 1; prefix <= 41; prefix++) begin
      worst_line(prefix, 1 + ($urandom % prefix));
      measure($sformatf("worst line, copy after %0d literals", prefix), latency);
      if (latency > 14) begin
        $display("ERROR: ", "worst line took %0d cycles", latency);
        errors++;
      end
    end
    stream_start();
    put_literal(8'h00);
    put_copy(1, 63);
    queue_stream("zero line");
    measure("zero line", latency);

    // Full rate: worst lines back to back must leave at one line per 16 cycles or better
    for (int i = 0; i < 32; i++) worst_line(1 + i % 41, 1 + (i % 5) % (1 + i % 41));
    lines_burst = pending.size();
    word0_cycle.delete();
    send_all(0, 0);
    drain(2000);
    if (word0_cycle.size() == lines_burst) begin
      $display("full rate: %0d worst lines, %0d cycles between the first and the last word 0 (%.2f a line)",
               lines_burst, word0_cycle[$] - word0_cycle[0],
               real'(word0_cycle[$] - word0_cycle[0]) / real'(lines_burst - 1));
      if (word0_cycle[$] - word0_cycle[0] > 16 * (lines_burst - 1)) begin
        $display("ERROR: ", "full rate not sustained");
        errors++;
      end
    end

    for (int i = 0; i < 64; i++) random_line("random burst", 60, 63);
    lines_burst = pending.size();
    word0_cycle.delete();
    send_all(0, 0);
    drain(4000);
    $display("full rate: %0d random lines, %.2f cycles a line", lines_burst,
             real'(word0_cycle[$] - word0_cycle[0]) / real'(lines_burst - 1));
    if (word0_cycle[$] - word0_cycle[0] > 16 * (lines_burst - 1)) begin
      $display("ERROR: ", "full rate not sustained on random lines");
      errors++;
    end

    // Raw lines back to back
    for (int i = 0; i < 16; i++) queue_raw("raw burst", {8{32'($urandom), 32'($urandom)}});
    lines_burst = pending.size();
    word0_cycle.delete();
    send_all(0, 0);
    drain(2000);
    $display("full rate: %0d raw lines, %.2f cycles a line", lines_burst,
             real'(word0_cycle[$] - word0_cycle[0]) / real'(lines_burst - 1));
    if (word0_cycle[$] - word0_cycle[0] > 16 * (lines_burst - 1)) begin
      $display("ERROR: ", "full rate not sustained on raw lines");
      errors++;
    end

    // Team vectors when given
    if ($value$plusargs("vectors=%s", vector_file)) begin
      vector_lines(records);
      if (records == 0) begin
        $display("ERROR: ", "no records in %s", vector_file);
        errors++;
      end
      send_all(0, 0);
      drain(100000);
      $display("vectors: %0d records from %s", records, vector_file);
    end else begin
      $display("vectors: not run (no +vectors=FILE)");
    end

    $display("%0d lines checked, at most %0d decode cycles a line, %0d errors", checked, most_groups, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

  initial begin
    #4000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
