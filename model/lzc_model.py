"""Reference model of the LZC cache-line compressor and decompressor."""

from typing import NamedTuple

LINE_BYTES = 64
BEAT_BYTES = 32
RAW_SIZE = 64
MAX_STREAM_BITS = 384
MIN_COPY = 4
MAX_COPY = 63
MAX_OFFSET = 63
LITERAL_BITS = 9
COPY_BITS = 13
TOKENS_PER_CYCLE = 4
BYTES_PER_CYCLE = 16


class Literal(NamedTuple):
    value: int


class Copy(NamedTuple):
    offset: int
    length: int


def token_length(token):
    return 1 if isinstance(token, Literal) else token.length


# greedy selection

def longest_match(line, position, window=MAX_OFFSET):
    """Copy that the greedy rule starts at position, or None for a literal."""
    if position > LINE_BYTES - MIN_COPY:
        return None
    candidates = [
        offset
        for offset in range(1, min(position, window) + 1)
        if all(line[position + i] == line[position - offset + i] for i in range(MIN_COPY))
    ]
    if not candidates:
        return None

    length = MIN_COPY
    while length < MAX_COPY and position + length < LINE_BYTES:
        current = position + length
        survivors = [offset for offset in candidates if line[current] == line[current - offset]]
        if not survivors:
            break
        candidates = survivors
        length += 1
    return Copy(min(candidates), length)


def tokenize(line, window=MAX_OFFSET, lazy=False):
    tokens = []
    position = 0
    while position < LINE_BYTES:
        copy = longest_match(line, position, window)
        if copy is None:
            tokens.append(Literal(line[position]))
            position += 1
            continue

        # lazy rule: a literal, then the copy from the next position as it stands, when that copy is
        # at least two bytes longer; the later copy is never deferred in turn
        if lazy:
            later = longest_match(line, position + 1, window)
            if later is not None and later.length >= copy.length + 2:
                tokens.append(Literal(line[position]))
                position += 1
                copy = later

        tokens.append(copy)
        position += copy.length
    return tokens


# stream packing

def token_bits(token):
    """(value, width) of one token, LSB first."""
    if isinstance(token, Literal):
        return token.value << 1, LITERAL_BITS
    return 1 | token.offset << 1 | (token.length - MIN_COPY) << 7, COPY_BITS


def pack_tokens(tokens):
    """(stream, bit count) with stream bit j as bit j of an integer."""
    stream = 0
    bit_count = 0
    for token in tokens:
        value, width = token_bits(token)
        stream |= value << bit_count
        bit_count += width
    return stream, bit_count


def stream_size(bit_count):
    return (bit_count + 7) // 8


def stored_image(stream):
    return stream.to_bytes(LINE_BYTES, "little")


def read_bits(stream, position, width):
    return stream >> position & ((1 << width) - 1)


def compress(line, window=MAX_OFFSET, lazy=False, enable=True):
    """Return (tokens, size, raw, stored) for one line, stored being the 64-byte image."""
    line = bytes(line)
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    if not 1 <= window <= MAX_OFFSET:
        raise ValueError("window must be 1..63")
    if not enable:
        return [], RAW_SIZE, True, line

    tokens = tokenize(line, window, lazy)
    stream, bit_count = pack_tokens(tokens)
    if bit_count > MAX_STREAM_BITS:
        return tokens, RAW_SIZE, True, line
    return tokens, stream_size(bit_count), False, stored_image(stream)


# decompression

def beats_for_size(size):
    return 1 if size <= BEAT_BYTES else 2


def decode(stored, size, beats):
    """Return (line, tokens, fault), fault being None or the name of the malformed case."""
    stored = bytes(stored)
    if len(stored) != LINE_BYTES:
        raise ValueError("the stored image is 64 bytes")

    if beats not in (1, 2):
        return bytes(LINE_BYTES), [], "beats"
    if size == RAW_SIZE:
        if beats != 2:
            return bytes(LINE_BYTES), [], "beats"
        return stored, [], None
    if not 1 <= size <= MAX_STREAM_BITS // 8:
        return bytes(LINE_BYTES), [], "size"
    if beats != beats_for_size(size):
        return bytes(LINE_BYTES), [], "beats"

    # never look past size bytes
    stream = int.from_bytes(stored[:size], "little")
    limit = size * 8
    line = bytearray()
    tokens = []
    position = 0
    while len(line) < LINE_BYTES:
        if position >= limit:
            return bytes(LINE_BYTES), tokens, "stream end"

        if read_bits(stream, position, 1) == 0:
            if position + LITERAL_BITS > limit:
                return bytes(LINE_BYTES), tokens, "stream end"
            token = Literal(read_bits(stream, position + 1, 8))
            tokens.append(token)
            line.append(token.value)
            position += LITERAL_BITS
            continue

        if position + COPY_BITS > limit:
            return bytes(LINE_BYTES), tokens, "stream end"
        token = Copy(read_bits(stream, position + 1, 6), read_bits(stream, position + 7, 6) + MIN_COPY)
        tokens.append(token)
        position += COPY_BITS
        start = len(line)
        if token.offset == 0:
            return bytes(LINE_BYTES), tokens, "offset zero"
        if token.offset > start:
            return bytes(LINE_BYTES), tokens, "before line"
        if start + token.length > LINE_BYTES:
            return bytes(LINE_BYTES), tokens, "past line"
        for index in range(token.length):
            line.append(line[start - token.offset + index % token.offset])

    return bytes(line), tokens, None


def decompress(stored, size, beats):
    """Return (line, error); the line is 64 zero bytes on error."""
    line, _, fault = decode(stored, size, beats)
    return line, fault is not None


# decode timing of the lane's decompressor

SHORT_OFFSET = 16
RING_ENTRIES = 8


def decode_groups(tokens):
    """Start byte of each decode group of a well-formed line sent to an idle decompressor.

    This follows the group former and its token ring as built. A group takes up to four tokens
    present in the ring and the 16 bytes from its start. It ends after the first token that runs past
    those bytes, which heads the next group with its remaining bytes, and before a second copy with an
    offset below 16 behind its head. The ring holds eight tokens and starts with the first quad. The next
    quad goes in while at most four entries are taken, or five (six) when the group finishes one (two)
    tokens. Each group takes one cycle, and no cycle is left without one.
    """
    ends = []
    short = []
    position = 0
    for token in tokens:
        position += token_length(token)
        ends.append(min(position, LINE_BYTES))
        short.append(isinstance(token, Copy) and token.offset < SHORT_OFFSET)
    if position < LINE_BYTES:
        raise ValueError("the tokens do not fill a line")

    groups = []
    head = 0
    count = TOKENS_PER_CYCLE
    inserted = TOKENS_PER_CYCLE
    start = 0
    while True:
        groups.append(start)
        limit = start + BYTES_PER_CYCLE
        taken = 0
        cut = False
        for slot in range(TOKENS_PER_CYCLE):
            index = head + slot
            if slot >= min(count, len(tokens) - head):
                break
            # a second short copy behind the head starts the next group
            if slot >= 2 and short[index] and any(short[head + 1 : index]):
                break
            if ends[index] > limit:
                cut = True
                break
            taken += 1
            if ends[index] == LINE_BYTES:
                return groups
        start = limit if cut else ends[head + taken - 1]
        room = count <= 4 or count - taken <= 4 and count <= 6
        if room and inserted < len(tokens):
            count += TOKENS_PER_CYCLE
            inserted += TOKENS_PER_CYCLE
        count -= taken
        head += taken


def decode_cycles(tokens):
    return len(decode_groups(tokens))


def most_decode_cycles(bit_limit, follow=None):
    """Most decode groups over every well-formed line of at most bit_limit stream bits.

    The search walks the group former of decode_groups token by token and picks each token when a
    group first looks at it: a literal, or a copy of every length that fits, short or not where
    its start allows an offset of 16 or more. Only the ends and the short flags of the tokens steer the
    group former, and the ring's count moves with the groups alone, so this covers every line. With
    follow, it walks that one token list instead and returns its group count.
    """
    import functools

    def tail_bits(left):
        if left == 0:
            return 0
        return LITERAL_BITS * left if left < MIN_COPY else COPY_BITS

    if follow is not None:
        placed = {}
        position = 0
        for token in follow:
            placed[position] = token
            position += token_length(token)

    def choices(start, bits):
        if follow is not None:
            token = placed[start]
            yield token_length(token), token_bits(token)[1], isinstance(token, Copy) and token.offset < SHORT_OFFSET
            return
        if bits + LITERAL_BITS + tail_bits(LINE_BYTES - start - 1) <= bit_limit:
            yield 1, LITERAL_BITS, False
        if start == 0:
            return
        for length in range(MIN_COPY, min(MAX_COPY, LINE_BYTES - start) + 1):
            if bits + COPY_BITS + tail_bits(LINE_BYTES - start - length) <= bit_limit:
                yield length, COPY_BITS, True
                if start >= SHORT_OFFSET:
                    yield length, COPY_BITS, False

    def after(count, taken):
        room = count <= 4 or count - taken <= 4 and count <= 6
        return count + (TOKENS_PER_CYCLE if room else 0) - taken

    @functools.lru_cache(maxsize=None)
    def group(start, head_end, count, bits):
        if head_end:
            return slot(start, 0, head_end, False, count, bits)
        best = -LINE_BYTES
        for length, width, _ in choices(start, bits):
            best = max(best, slot(start, 0, start + length, False, count, bits + width))
        return best

    @functools.lru_cache(maxsize=None)
    def slot(start, index, end, short_seen, count, bits):
        # the token in slot index ends at end and belongs to the group
        if end > start + BYTES_PER_CYCLE:
            return 1 + group(start + BYTES_PER_CYCLE, end, after(count, index), bits)
        if end == LINE_BYTES:
            return 1
        if index == TOKENS_PER_CYCLE - 1 or count <= index + 1:
            return 1 + group(end, 0, after(count, index + 1), bits)
        best = -LINE_BYTES
        for length, width, short in choices(end, bits):
            if index >= 1 and short and short_seen:
                value = 1 + group(end, end + length, after(count, index + 1), bits + width)
            else:
                value = slot(start, index + 1, end + length, short_seen or short, count, bits + width)
            best = max(best, value)
        return best

    return group(0, 0, TOKENS_PER_CYCLE, 0)
