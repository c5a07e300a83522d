// Reference compressor, decompressor and line generators shared by the benches
package lzc_ref_pkg;

  typedef logic [511:0] line_t;

  typedef struct packed {
    logic [511:0] data;
    logic [10:0]  count;
  } stream_t;

  typedef struct packed {
    logic [6:0]   size;
    logic [511:0] image;
    logic [10:0]  bits;
  } packed_line_t;

  typedef struct packed {
    logic         error;
    logic [511:0] data;
  } expanded_t;

  typedef struct packed {
    logic [511:0] stored;
    logic [6:0]   size;
    logic [1:0]   beats;
  } memory_line_t;

  localparam int MALFORMED_KINDS = 11;

  // Package functions are inlined at every call in the simulator, and class methods are compiled
  // once, so the reference lives in a class behind thin package functions.
  class lzc_reference;

    // The benches keep their own generator, so every simulator sees the same traffic from one seed.
    static int unsigned random_state = 32'h1234_5678;

    static function void seed_random(int unsigned seed);
      random_state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    static function int unsigned random32();
      int unsigned x;
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      return x;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function logic [7:0] byte_at(line_t line, int index);
      return line[8*index +: 8];
    endfunction

    // stream building
    static function stream_t put_bits(stream_t stream, logic [12:0] value, int width);
      for (int i = 0; i < width; i++) begin
        if (stream.count < 512)
          stream.data[stream.count] = value[i];
        stream.count = stream.count + 1;
      end
      return stream;
    endfunction

    static function stream_t put_literal(stream_t stream, logic [7:0] value);
      return put_bits(stream, {4'd0, value, 1'b0}, 9);
    endfunction

    static function stream_t put_copy(stream_t stream, int offset, int length);
      logic [5:0] offset_field;
      logic [5:0] length_field;
      offset_field = 6'(offset);
      length_field = 6'(length - 4);
      return put_bits(stream, {length_field, offset_field, 1'b1}, 13);
    endfunction

    static function int stream_size(stream_t stream);
      return (int'(stream.count) + 7) / 8;
    endfunction

    // greedy compressor
    static function packed_line_t compress_line(line_t line, bit enable, int window);
      packed_line_t result;
      logic [7:0]   bytes [64];
      logic [511:0] stream;
      int           count;
      int           position;
      logic [63:0]  candidates;
      logic [63:0]  survivors;
      int           length;
      int           offset;

      for (int i = 0; i < 64; i++)
        bytes[i] = line[8*i +: 8];

      stream = '0;
      count = 0;
      position = 0;
      while (position < 64) begin
        candidates = '0;
        if (position <= 60)
          for (int d = 1; d <= position && d <= window; d++)
            candidates[d] = bytes[position] == bytes[position - d] && bytes[position + 1] == bytes[position + 1 - d]
                         && bytes[position + 2] == bytes[position + 2 - d] && bytes[position + 3] == bytes[position + 3 - d];

        if (candidates != 0) begin
          length = 4;
          while (length < 63 && position + length < 64) begin
            survivors = '0;
            for (int d = 1; d <= position && d <= window; d++)
              survivors[d] = candidates[d] && bytes[position + length] == bytes[position + length - d];
            if (survivors == 0)
              break;
            candidates = survivors;
            length++;
          end
          offset = 0;
          for (int d = 63; d >= 1; d--)
            if (candidates[d])
              offset = d;
          if (count + 13 <= 512)
            stream[count +: 13] = {6'(length - 4), 6'(offset), 1'b1};
          count += 13;
          position += length;
        end else begin
          if (count + 9 <= 512)
            stream[count +: 9] = {bytes[position], 1'b0};
          count += 9;
          position++;
        end
      end

      result.bits = 11'(count);
      if (!enable || count > 384) begin
        result.size = 7'd64;
        result.image = line;
      end else begin
        result.size = 7'((count + 7) / 8);
        result.image = stream;
      end
      return result;
    endfunction

    // decompressor with the malformed outcome
    static function expanded_t decompress_line(logic [511:0] stored, int size, int beats);
      expanded_t result;
      logic [7:0] bytes [64];
      int limit;
      int position;
      int produced;
      int offset;
      int length;
      bit bad;

      result = '0;
      for (int i = 0; i < 64; i++)
        bytes[i] = 8'h00;
      bad = 0;
      if (beats < 1 || beats > 2)
        bad = 1;
      else if (size == 64)
        bad = (beats != 2);
      else if (size < 1 || size > 48)
        bad = 1;
      else if (beats != ((size <= 32) ? 1 : 2))
        bad = 1;

      if (!bad && size == 64) begin
        result.data = stored;
        return result;
      end

      if (!bad) begin
        limit = size * 8;
        position = 0;
        produced = 0;
        while (produced < 64 && !bad) begin
          if (position >= limit) begin
            bad = 1;
          end else if (stored[position] == 1'b0) begin
            if (position + 9 > limit) begin
              bad = 1;
            end else begin
              bytes[produced] = stored[position + 1 +: 8];
              produced++;
              position += 9;
            end
          end else begin
            if (position + 13 > limit) begin
              bad = 1;
            end else begin
              offset = int'(stored[position + 1 +: 6]);
              length = int'(stored[position + 7 +: 6]) + 4;
              position += 13;
              if (offset == 0 || offset > produced || produced + length > 64) begin
                bad = 1;
              end else begin
                for (int i = 0; i < length; i++)
                  bytes[produced + i] = bytes[produced + i - offset];
                produced += length;
              end
            end
          end
        end
      end

      result.error = bad;
      if (!bad)
        for (int i = 0; i < 64; i++)
          result.data[8*i +: 8] = bytes[i];
      return result;
    endfunction

    static function int beats_for_size(int size);
      return (size <= 32) ? 1 : 2;
    endfunction

    // line generators
    static function line_t random_bytes();
      line_t line;
      for (int i = 0; i < 16; i++)
        line[32*i +: 32] = random32();
      return line;
    endfunction

    // bytes 0..count-1 all different, so no copy can start among them
    static function line_t distinct_bytes(int count);
      line_t line;
      logic [7:0] table_of_values [256];
      int pick;
      logic [7:0] swap;
      for (int i = 0; i < 256; i++)
        table_of_values[i] = 8'(i);
      for (int i = 0; i < 255; i++) begin
        pick = random_range(i, 255);
        swap = table_of_values[i];
        table_of_values[i] = table_of_values[pick];
        table_of_values[pick] = swap;
      end
      line = '0;
      for (int i = 0; i < 64; i++)
        line[8*i +: 8] = (i < count) ? table_of_values[i] : 8'h00;
      return line;
    endfunction

    static function line_t periodic_line(int period);
      line_t line;
      line_t seed_bytes;
      seed_bytes = distinct_bytes(period);
      for (int i = 0; i < 64; i++)
        line[8*i +: 8] = byte_at(seed_bytes, i % period);
      return line;
    endfunction

    // eight 64-bit pointers into one region
    static function line_t pointer_line();
      line_t line;
      logic [63:0] base;
      base = {random32(), random32()};
      base[63:40] = '0;
      for (int i = 0; i < 8; i++)
        line[64*i +: 64] = base + 64'(random_range(0, 4095) * 8);
      return line;
    endfunction

    // words from a small dictionary, as in text or tables
    static function line_t text_line();
      line_t line;
      line_t words;
      int position;
      int word;
      int length;
      words = random_bytes();
      position = 0;
      while (position < 64) begin
        word = random_range(0, 5);
        length = random_range(3, 7);
        for (int i = 0; i < length && position < 64; i++) begin
          line[8*position +: 8] = byte_at(words, (word * 8 + i) % 64);
          position++;
        end
      end
      return line;
    endfunction

    static function line_t sparse_line();
      line_t line;
      int count;
      line = '0;
      count = random_range(1, 6);
      for (int i = 0; i < count; i++)
        line[8*random_range(0, 63) +: 8] = 8'(random32());
      return line;
    endfunction

    // random head, then a copy of an earlier stretch
    static function line_t repeated_tail_line();
      line_t line;
      int start;
      int offset;
      line = random_bytes();
      start = random_range(16, 48);
      offset = random_range(4, start);
      for (int i = start; i < 64; i++)
        line[8*i +: 8] = byte_at(line, i - offset);
      return line;
    endfunction

    // mixed traffic, mostly compressible
    static function line_t mixed_line();
      int kind;
      kind = random_range(0, 99);
      if (kind < 10)
        return '0;
      else if (kind < 18)
        return {64{8'(random32())}};
      else if (kind < 32)
        return periodic_line(random_range(2, 12));
      else if (kind < 48)
        return pointer_line();
      else if (kind < 62)
        return text_line();
      else if (kind < 72)
        return sparse_line();
      else if (kind < 80)
        return repeated_tail_line();
      else
        return random_bytes();
    endfunction

    // Literals and short copies in patterns that end decode groups early: 28 literals then nine
    // 4-byte copies, two literals and two copies, three literals and a copy, a random mix, a random
    // mix of copies from the last eight bytes, a random mix up to a tail copy of offset 1 to 4 that
    // runs to byte 63 across a cycle boundary, or copies of any length and offset.
    static function stream_t short_copy_stream(int pattern);
      stream_t stream;
      int produced;
      int count;
      int left;
      int length;
      int offset;
      int tail;
      bit copy;

      // a random mix is drawn again until it fits in 48 bytes
      do begin
        stream = '0;
        produced = 0;
        count = 0;
        tail = random_range(36, 58);
        while (produced < 64) begin
          left = 64 - produced;
          case (pattern)
            0: copy = produced >= 28;
            1: copy = count % 4 >= 2;
            2: copy = count % 4 == 3;
            default: copy = random_range(0, 99) >= 55;
          endcase
          if (pattern == 5 && produced >= tail)
            copy = 1;
          if (produced == 0 || left < 4)
            copy = 0;

          if (copy) begin
            length = (pattern >= 3) ? random_range(4, 6) : 4;
            if (pattern == 6)
              length = random_range(4, (left < 20) ? left : 20);
            if (length > left || left - length < 4)
              length = left;
            if (pattern == 5 && produced >= tail)
              length = left;
            if (pattern == 4)
              offset = random_range(1, (produced < 8) ? produced : 8);
            else if (pattern == 5 && produced >= tail)
              offset = random_range(1, (produced < 4) ? produced : 4);
            else
              offset = random_range(1, (produced < 63) ? produced : 63);
            stream = put_copy(stream, offset, length);
            produced += length;
          end else begin
            stream = put_literal(stream, 8'(random32()));
            produced++;
          end
          count++;
        end
      end while (stream.count > 384);
      return stream;
    endfunction

    // random bits after the stream, which the decoder must never read
    static function logic [511:0] dirty_tail(logic [511:0] image, int bits);
      logic [511:0] dirt;
      dirt = random_bytes();
      for (int i = 0; i < 512; i++)
        if (i < bits)
          dirt[i] = 1'b0;
      return image | dirt;
    endfunction

    // 41 literals and copy(offset, 23), the slowest line to expand, built as a stream because the
    // offset may lie beyond the compressor's window
    static function stream_t worst_decode_stream(int offset);
      stream_t stream;
      line_t letters;
      letters = distinct_bytes(41);
      stream = '0;
      for (int i = 0; i < 41; i++)
        stream = put_literal(stream, byte_at(letters, i));
      return put_copy(stream, offset, 23);
    endfunction

    // 41-token lines with two short copies in one decode group, the second overlapping itself: the
    // stored line a8 f8 b1 e0 ... (22 literals, copy(15, 7), copy(12, 18), 17 literals), 21 literals,
    // copy(9, 7), copy(12, 18) and 18 literals, a random line of that kind with 16 to 24 literals ahead
    // and copies of 25 bytes together, or three pairs of copy(1, 4) six literals apart. Each group that
    // such a pair ends takes only three tokens.
    static function stream_t paired_copy_stream(int kind);
      stream_t stream;
      line_t letters;
      int lead;
      int first;
      int second;

      letters = distinct_bytes(64);
      stream = '0;
      case (kind)
        0: begin
          stream.data = 512'h00b25211bdc72db2496d4885719b510cf5d8196838c867efd883c2793566943b104f20b11251e65b473c536fe0b1f8a8;
          stream.count = 377;
        end
        1: begin
          for (int i = 0; i < 21; i++)
            stream = put_literal(stream, byte_at(letters, i));
          stream = put_copy(stream, 9, 7);
          stream = put_copy(stream, 12, 18);
          for (int i = 21; i < 39; i++)
            stream = put_literal(stream, byte_at(letters, i));
        end
        2: begin
          lead = random_range(16, 24);
          first = random_range(4, 21);
          second = 25 - first;
          for (int i = 0; i < lead; i++)
            stream = put_literal(stream, 8'(random32()));
          stream = put_copy(stream, random_range(1, 15), first);
          stream = put_copy(stream, random_range(1, (second - 1 < 15) ? second - 1 : 15), second);
          for (int i = lead; i < 39; i++)
            stream = put_literal(stream, 8'(random32()));
        end
        default: begin
          for (int i = 0; i < 14; i++)
            stream = put_literal(stream, byte_at(letters, i));
          for (int pair = 0; pair < 3; pair++) begin
            stream = put_copy(stream, 1, 4);
            stream = put_copy(stream, 1, 4);
            for (int i = 0; i < ((pair < 2) ? 6 : 5); i++)
              stream = put_literal(stream, byte_at(letters, 14 + 6 * pair + i));
          end
          stream = put_copy(stream, 1, 4);
          stream = put_copy(stream, 1, 5);
        end
      endcase
      return stream;
    endfunction

    // one memory-side line of each malformed case
    static function memory_line_t malformed_line(int kind);
      memory_line_t result;
      packed_line_t stored;
      stream_t      stream;
      int           count;

      stored = compress_line(mixed_line(), 1, 63);
      result.stored = stored.image;
      result.size = stored.size;
      result.beats = 2'(beats_for_size(stored.size));
      stream = '0;
      case (kind)
        0: begin
          result.size = 7'd0;
          result.beats = 2'd1;
          result.stored = random_bytes() >> 256;
        end

        // a good stream under a size the format doesn't have
        1, 2: begin
          stored = compress_line(periodic_line(random_range(1, 16)), 1, 63);
          result.stored = stored.image;
          result.size = 7'((kind == 1) ? random_range(49, 63) : random_range(65, 127));
          result.beats = 2'd2;
        end

        // a short line on two beats
        3: begin
          stored = compress_line(periodic_line(random_range(1, 8)), 1, 63);
          result.stored = stored.image;
          result.size = stored.size;
          result.beats = 2'd2;
        end

        // a long line on one beat
        4: begin
          stored = compress_line((random32() % 2) ? random_bytes() : pointer_line(), 1, 63);
          result.stored = stored.image;
          result.size = stored.size;
          result.beats = (stored.size > 32) ? 2'd1 : 2'd2;
        end
        5: result.beats = 2'd3;
        6: begin
          stream = put_literal(stream, 8'(random32()));
          stream = put_copy(stream, 0, random_range(4, 63));
        end
        7: begin
          count = random_range(0, 8);
          for (int i = 0; i < count; i++)
            stream = put_literal(stream, 8'(random32()));
          stream = put_copy(stream, random_range(count + 1, 63), random_range(4, 20));
        end
        8: begin
          count = random_range(2, 20);
          for (int i = 0; i < count; i++)
            stream = put_literal(stream, 8'(random32()));
          stream = put_copy(stream, random_range(1, count), random_range(65 - count, 63));
        end

        // the last token runs past the size, with its bits still in the word
        9: begin
          stored = compress_line(periodic_line(random_range(2, 16)), 1, 63);
          result.stored = stored.image;
          result.size = stored.size - 7'd1;
          result.beats = 2'(beats_for_size(stored.size - 7'd1));
        end

        // literals only, so the stream runs out before 64 bytes
        default: begin
          count = random_range(1, 30);
          for (int i = 0; i < count; i++)
            stream = put_literal(stream, 8'(random32()));
        end
      endcase
      if (kind >= 6 && kind != 9) begin
        for (int i = 0; i < 4 && kind != 10; i++)
          stream = put_literal(stream, 8'(random32()));
        result.stored = stream.data;
        result.size = 7'(stream_size(stream));
        result.beats = 2'(beats_for_size(stream_size(stream)));
      end
      return result;
    endfunction

  endclass

  function automatic void seed_random(int unsigned seed);
    lzc_reference::seed_random(seed);
  endfunction

  function automatic int unsigned random32();
    return lzc_reference::random32();
  endfunction

  function automatic int random_range(int low, int high);
    return lzc_reference::random_range(low, high);
  endfunction

  function automatic logic [7:0] byte_at(line_t line, int index);
    return lzc_reference::byte_at(line, index);
  endfunction

  function automatic stream_t put_bits(stream_t stream, logic [12:0] value, int width);
    return lzc_reference::put_bits(stream, value, width);
  endfunction

  function automatic stream_t put_literal(stream_t stream, logic [7:0] value);
    return lzc_reference::put_literal(stream, value);
  endfunction

  function automatic stream_t put_copy(stream_t stream, int offset, int length);
    return lzc_reference::put_copy(stream, offset, length);
  endfunction

  function automatic int stream_size(stream_t stream);
    return lzc_reference::stream_size(stream);
  endfunction

  function automatic packed_line_t compress_line(line_t line, bit enable, int window);
    return lzc_reference::compress_line(line, enable, window);
  endfunction

  function automatic expanded_t decompress_line(logic [511:0] stored, int size, int beats);
    return lzc_reference::decompress_line(stored, size, beats);
  endfunction

  function automatic int beats_for_size(int size);
    return lzc_reference::beats_for_size(size);
  endfunction

  function automatic line_t random_bytes();
    return lzc_reference::random_bytes();
  endfunction

  function automatic line_t distinct_bytes(int count);
    return lzc_reference::distinct_bytes(count);
  endfunction

  function automatic line_t periodic_line(int period);
    return lzc_reference::periodic_line(period);
  endfunction

  function automatic line_t pointer_line();
    return lzc_reference::pointer_line();
  endfunction

  function automatic line_t text_line();
    return lzc_reference::text_line();
  endfunction

  function automatic line_t sparse_line();
    return lzc_reference::sparse_line();
  endfunction

  function automatic line_t repeated_tail_line();
    return lzc_reference::repeated_tail_line();
  endfunction

  function automatic line_t mixed_line();
    return lzc_reference::mixed_line();
  endfunction

  function automatic stream_t worst_decode_stream(int offset);
    return lzc_reference::worst_decode_stream(offset);
  endfunction

  function automatic stream_t short_copy_stream(int pattern);
    return lzc_reference::short_copy_stream(pattern);
  endfunction

  function automatic stream_t paired_copy_stream(int kind);
    return lzc_reference::paired_copy_stream(kind);
  endfunction

  function automatic logic [511:0] dirty_tail(logic [511:0] image, int bits);
    return lzc_reference::dirty_tail(image, bits);
  endfunction

  function automatic memory_line_t malformed_line(int kind);
    return lzc_reference::malformed_line(kind);
  endfunction

endpackage
