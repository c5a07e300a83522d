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


# decode timing

def cycle_step(slots, room, length):
    """Place one token of length bytes; return (new cycles, slots left, room left).

    A copy that runs past the bytes left in a cycle takes a token slot again in the next
    cycle, which is the slower reading of the decoder's rule.
    """
    cycles = 0
    while length > 0:
        if slots == 0 or room == 0:
            cycles += 1
            slots = TOKENS_PER_CYCLE
            room = BYTES_PER_CYCLE
        taken = min(length, room)
        slots -= 1
        room -= taken
        length -= taken
    return cycles, slots, room


def decode_cycles(tokens):
    cycles = 0
    slots = 0
    room = 0
    for token in tokens:
        added, slots, room = cycle_step(slots, room, token_length(token))
        cycles += added
    return cycles
