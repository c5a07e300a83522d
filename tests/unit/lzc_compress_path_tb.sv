// Unit testbench of the compress path (lzc_compressor into lzc_packer)
module lzc_compress_path_tb #(
  parameter int WINDOW = 63
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORD_BITS = 8 + 512 + 512;
  localparam int MAX_RECORDS = 4096;
  localparam int COVER_LIMIT = 30000;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_last;
  logic         in_raw;
  logic [15:0]  in_tag;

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

  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic [6:0]   out_size;
  logic [15:0]  out_tag;

  lzc_compressor #(
    .WINDOW (WINDOW)
  ) u_compressor (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_raw        (in_raw),
    .in_tag        (in_tag),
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
    .clk           (clk),
    .rst_n         (rst_n),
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
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_size      (out_size),
    .out_tag       (out_tag)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // random numbers
  // Our own generator, so both simulators see the same lines for one seed.
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  // reference greedy rule and packing
  function automatic logic [7:0] line_byte(logic [511:0] line, int index);
    return line[8*index +: 8];
  endfunction

  function automatic void put_bits(inout logic [511:0] stream, inout int bits, input logic [12:0] value,
                                   input int width);
    for (int i = 0; i < width; i++) begin
      if (bits < 512)
        stream[bits] = value[i];
      bits++;
    end
  endfunction

  function automatic void reference(input logic [511:0] line, input bit store_raw, output int size,
                                    output logic [511:0] image);
    logic [511:0] stream;
    logic [63:1]  candidates;
    logic [63:1]  survivors;
    int           bits;
    int           position;
    int           length;
    int           offset;
    int           earliest;

    stream = '0;
    bits = 0;
    position = 0;
    while (position < 64) begin
      candidates = '0;
      if (position <= 60) begin
        earliest = (position < WINDOW) ? position : WINDOW;
        for (int d = 1; d <= earliest; d++) begin
          candidates[d] = 1'b1;
          for (int i = 0; i < 4; i++) begin
            if (line_byte(line, position + i) != line_byte(line, position - d + i))
              candidates[d] = 1'b0;
          end
        end
      end

      if (candidates == '0) begin
        put_bits(stream, bits, {4'd0, line_byte(line, position), 1'b0}, 9);
        position++;
      end else begin
        length = 4;
        while (length < 63 && position + length < 64) begin
          survivors = '0;
          for (int d = 1; d <= 63; d++) begin
            if (candidates[d] && line_byte(line, position + length) == line_byte(line, position + length - d))
              survivors[d] = 1'b1;
          end
          if (survivors == '0)
            break;
          candidates = survivors;
          length++;
        end
        offset = 0;
        for (int d = 63; d >= 1; d--) begin
          if (candidates[d])
            offset = d;
        end
        put_bits(stream, bits, {6'(length - 4), 6'(offset), 1'b1}, 13);
        position += length;
      end
    end

    if (store_raw || bits > 384) begin
      size = 64;
      image = line;
    end else begin
      size = (bits + 7) / 8;
      image = stream;
    end
  endfunction

  // line generator
  // Styles: copies of random offset and length among literals of a chosen alphabet, runs of one value,
  // a short literal head repeated to the end, and uniform random bytes.
  function automatic logic [511:0] random_line();
    logic [511:0] line;
    int           style;
    int           alphabet;
    int           copy_chance;
    int           position;
    int           offset;
    int           length;
    int           head;

    line = '0;
    style = random_range(0, 9);
    if (style <= 5) begin
      alphabet = (random_range(0, 3) == 0) ? random_range(2, 8) : 256;
      copy_chance = random_range(5, 70);
      position = 0;
      while (position < 64) begin
        if (position >= 1 && random_range(0, 99) < copy_chance) begin
          offset = random_range(1, (position < 63) ? position : 63);
          length = random_range(4, 20);
          for (int i = 0; i < length && position < 64; i++) begin
            line[8*position +: 8] = line[8*(position - offset) +: 8];
            position++;
          end
        end else begin
          line[8*position +: 8] = 8'(random_range(0, alphabet - 1));
          position++;
        end
      end
    end else if (style == 6) begin
      for (int i = 0; i < 64; i++)
        line[8*i +: 8] = (i < random_range(1, 64)) ? 8'h00 : 8'(random32());
    end else if (style == 7) begin
      head = random_range(1, 60);
      for (int i = 0; i < 64; i++)
        line[8*i +: 8] = (i < head) ? 8'(random32()) : line[8*(i - head) +: 8];
    end else begin
      for (int i = 0; i < 64; i++)
        line[8*i +: 8] = 8'(random32());
    end
    return line;
  endfunction

  // Fresh literals, then units of one fresh literal and a run of it, which the greedy rule takes as a literal
  // and a copy at offset 1. Every byte value differs, so no other match exists and the bit count is exact.
  function automatic logic [511:0] run_line(int fresh, int run_count, int run_total);
    logic [511:0] line;
    int           position;
    int           value;
    int           length;

    line = '0;
    position = 0;
    value = random_range(0, 255);
    for (int i = 0; i < fresh; i++) begin
      line[8*position +: 8] = 8'(value);
      value++;
      position++;
    end
    for (int unit = 0; unit < run_count; unit++) begin
      length = run_total / run_count + ((unit < run_total % run_count) ? 1 : 0);
      for (int i = 0; i <= length; i++) begin
        line[8*position +: 8] = 8'(value);
        position++;
      end
      value++;
    end
    return line;
  endfunction

  // line queue
  typedef struct {
    logic [511:0] line;
    bit           store_raw;
    int           gap;
    int           stored_size;
    logic [511:0] image;
    logic [15:0]  tag;
  } line_t;

  line_t pending[$];
  line_t expected[$];
  int    lines_sent;
  int    lines_checked;
  int    errors;
  bit    size_seen[65];
  bit    raw_overflow_seen;
  bit    raw_request_seen;

  task automatic queue_line(logic [511:0] line, bit store_raw, int gap);
    line_t entry;
    entry.line = line;
    entry.store_raw = store_raw;
    entry.gap = gap;
    reference(line, store_raw, entry.stored_size, entry.image);
    entry.tag = 16'(lines_sent + pending.size());
    pending.push_back(entry);
  endtask

  task automatic check_size(int size);
    if (pending[$].stored_size != size) begin
      $error("limit line: reference size %0d, expected %0d", pending[$].stored_size, size);
      errors++;
    end
  endtask

  // driver
  // Inputs change on the falling edge, so the handshake is decided by the ready seen in that half cycle.
  // A gap of zero keeps the compressor's input full, which the rate check below relies on.
  int  cycle;
  int  word1_cycle[$];

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic send_lines();
    line_t entry;
    while (pending.size() > 0) begin
      entry = pending.pop_front();
      repeat (entry.gap)
        @(negedge clk);
      expected.push_back(entry);
      in_valid = 1'b1;
      in_data = entry.line[255:0];
      in_last = 1'b0;
      in_raw = entry.store_raw;
      in_tag = entry.tag;
      while (!in_ready)
        @(negedge clk);
      @(negedge clk);
      in_data = entry.line[511:256];
      in_last = 1'b1;
      in_raw = 1'bx;
      in_tag = 16'hxxxx;
      while (!in_ready)
        @(negedge clk);
      word1_cycle.push_back(cycle);
      lines_sent++;
      @(negedge clk);
      in_valid = 1'b0;
      in_data = 'x;
      in_last = 1'bx;
    end
  endtask

  // monitor
  bit           second_beat;

  always @(negedge clk) begin
    line_t entry;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $error("output word with no line outstanding");
        errors++;
      end else if (!second_beat) begin
        entry = expected[0];
        if (out_size !== 7'(entry.stored_size) || out_tag !== entry.tag) begin
          $error("line %0d: size %0d tag %0h, expected size %0d tag %0h", lines_checked, out_size, out_tag,
                 entry.stored_size, entry.tag);
          errors++;
        end
        if (out_data !== entry.image[255:0]) begin
          $error("line %0d word 0: %h, expected %h", lines_checked, out_data, entry.image[255:0]);
          errors++;
        end
        if (out_last !== (entry.stored_size <= 32)) begin
          $error("line %0d: last %b on word 0 with size %0d", lines_checked, out_last, entry.stored_size);
          errors++;
        end
        if (entry.stored_size <= 32) begin
          void'(expected.pop_front());
          lines_checked++;
        end else begin
          second_beat = 1'b1;
        end
        size_seen[entry.stored_size] = 1'b1;
        if (entry.stored_size == 64 && entry.store_raw)
          raw_request_seen = 1'b1;
        if (entry.stored_size == 64 && !entry.store_raw)
          raw_overflow_seen = 1'b1;
      end else begin
        entry = expected.pop_front();
        second_beat = 1'b0;
        lines_checked++;
        if (out_data !== entry.image[511:256] || out_last !== 1'b1 || out_tag !== entry.tag ||
            out_size !== 7'(entry.stored_size)) begin
          $error("line %0d word 1: %h last %b, expected %h", lines_checked - 1, out_data, out_last,
                 entry.image[511:256]);
          errors++;
        end
      end
    end else if (rst_n && second_beat) begin
      $error("line %0d: second word missing", lines_checked);
      errors++;
      second_beat = 1'b0;
    end
  end

  // full-rate check
  // With no gap, a line enters every 16 cycles once the first one streams.
  int rate_checks;

  task automatic check_rate(int first, string name);
    for (int i = first + 1; i < word1_cycle.size(); i++) begin
      rate_checks++;
      if (word1_cycle[i] - word1_cycle[i-1] != 16) begin
        $error("%s: line %0d entered %0d cycles after the previous one", name, i,
               word1_cycle[i] - word1_cycle[i-1]);
        errors++;
      end
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || second_beat) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      $error("%0d lines never left", expected.size());
      errors++;
    end
  endtask

  // test sequence
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  string                  cases;
  string                  vector_file;
  int                     seed;
  int                     record_count;
  int                     rate_start;
  int                     cover_lines;
  bit                     covered;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ unsigned'(seed);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";

    in_valid = 1'b0;
    in_data = 'x;
    in_last = 1'bx;
    in_raw = 1'bx;
    in_tag = 16'hxxxx;
    cycle = 0;
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // model vectors back to back
    vector_file = "";
    if (WINDOW == 63)
      vector_file = {cases, "/compress.hex"};
    if (WINDOW == 32)
      vector_file = {cases, "/compress_window32.hex"};
    record_count = 0;
    if (vector_file != "") begin
      // Entries past the file's end keep the all-ones fill, whose size byte no record can have.
      for (int i = 0; i < MAX_RECORDS; i++)
        records[i] = '1;
      $readmemh(vector_file, records);
      while (record_count < MAX_RECORDS && records[record_count][1031:1024] !== 8'hff)
        record_count++;
      if (record_count == 0) begin
        $error("no records in %s", vector_file);
        errors++;
      end
      for (int i = 0; i < record_count; i++) begin
        queue_line(records[i][511:0], 1'b0, 0);
        if (pending[$].stored_size != int'(records[i][1031:1024]) || pending[$].image != records[i][1023:512]) begin
          $error("reference differs from record %0d of %s", i, vector_file);
          errors++;
        end
      end
      rate_start = word1_cycle.size();
      send_lines();
      check_rate(rate_start, "vectors");
      drain(200);
      $display("vectors: %0d records of %s", record_count, vector_file);
    end

    // random lines at full rate, then with gaps and raw requests
    repeat (300)
      queue_line(random_line(), 1'b0, 0);
    rate_start = word1_cycle.size();
    send_lines();
    check_rate(rate_start, "random full rate");
    drain(200);

    repeat (300)
      queue_line(random_line(), random_range(0, 9) == 0, (random_range(0, 2) == 0) ? random_range(0, 40) : 0);
    send_lines();
    drain(200);

    // compression disabled for a whole burst
    repeat (20)
      queue_line(random_line(), 1'b1, 0);
    rate_start = word1_cycle.size();
    send_lines();
    check_rate(rate_start, "raw burst");
    drain(200);

    // reset in mid-traffic drops the lines in flight
    repeat (6)
      queue_line(random_line(), 1'b0, 0);
    fork
      send_lines();
      begin
        repeat (40)
          @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    pending.delete();
    expected.delete();
    second_beat = 1'b0;
    in_valid = 1'b0;
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (40)
      @(negedge clk);
    repeat (10)
      queue_line(random_line(), 1'b0, 0);
    send_lines();
    drain(200);

    // stream lengths at the beat and buffer limits: 256 bits (size 32, one word), 257 (size 33), 384 (size 48)
    // and 385 bits (raw)
    queue_line(run_line(26, 1, 37), 1'b0, 0);
    check_size(32);
    queue_line(run_line(9, 8, 47), 1'b0, 0);
    check_size(33);
    queue_line(run_line(28, 6, 30), 1'b0, 0);
    check_size(48);
    queue_line(run_line(33, 4, 27), 1'b0, 0);
    check_size(64);
    queue_line(run_line(28, 6, 30), 1'b0, 0);
    check_size(48);
    rate_start = word1_cycle.size();
    send_lines();
    check_rate(rate_start, "limits");
    drain(200);

    // every stored size, one at a time at full rate until all are seen
    cover_lines = 0;
    covered = 1'b0;
    while (!covered && cover_lines < COVER_LIMIT) begin
      repeat (50)
        queue_line(random_line(), 1'b0, 0);
      cover_lines += 50;
      send_lines();
      drain(200);
      covered = 1'b1;
      for (int s = 3; s <= 48; s++) begin
        if (!size_seen[s])
          covered = 1'b0;
      end
    end
    for (int s = 3; s <= 48; s++) begin
      if (!size_seen[s]) begin
        $error("size %0d never seen", s);
        errors++;
      end
    end
    if (!raw_overflow_seen || !raw_request_seen) begin
      $error("raw lines not covered: overflow %b, disabled %b", raw_overflow_seen, raw_request_seen);
      errors++;
    end

    $display("WINDOW %0d seed %0d: %0d lines checked, %0d of them back to back, %0d errors", WINDOW, seed,
             lines_checked, rate_checks, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
