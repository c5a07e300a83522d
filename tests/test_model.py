import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_vectors  # noqa: E402
from model.lzc_model import (  # noqa: E402
    Copy,
    Literal,
    beats_for_size,
    compress,
    decode,
    decode_cycles,
    decode_groups,
    decompress,
    most_decode_cycles,
    pack_tokens,
)

ZERO = bytes(64)


# stream written from the format rules, independent of the model's packer

def literal_bits(value):
    return "0" + format(value, "08b")[::-1]


def copy_bits(offset, length):
    return "1" + format(offset, "06b")[::-1] + format(length - 4, "06b")[::-1]


def hand_stream(*fields):
    bits = "".join(fields)
    data = bytearray(64)
    for index, bit in enumerate(bits):
        data[index // 8] |= int(bit) << index % 8
    return bytes(data), len(bits)


def distinct(count, first=1):
    return bytes(range(first, first + count))


# known answers

def test_zero_line():
    tokens, size, raw, stored = compress(ZERO)
    assert tokens == [Literal(0), Copy(1, 63)]
    assert (size, raw) == (3, False)
    assert stored == bytes([0x00, 0x06, 0x3B]) + bytes(61)
    assert decompress(stored, 3, 1) == (ZERO, False)


def test_incompressible_line_is_raw():
    line = bytes(range(64))
    tokens, size, raw, stored = compress(line)
    assert tokens == [Literal(byte) for byte in line]
    assert (size, raw, stored) == (64, True, line)
    assert decompress(stored, 64, 2) == (line, False)


def test_disabled_line_is_raw():
    assert compress(ZERO, enable=False) == ([], 64, True, ZERO)


def test_size_48_worst_line():
    # 41 * 9 + 13 = 382 bits
    line = distinct(41) + distinct(23)
    tokens, size, raw, stored = compress(line)
    assert tokens == [Literal(byte) for byte in distinct(41)] + [Copy(41, 23)]
    assert (size, raw) == (48, False)
    expected, bit_count = hand_stream(*[literal_bits(byte) for byte in distinct(41)], copy_bits(41, 23))
    assert bit_count == 382
    assert stored == expected
    assert decode_cycles(tokens) == 12


def test_size_48_at_384_bits():
    # 34 literals and six 5-byte copies: 306 + 78 = 384 bits
    line = distinct(20) + distinct(5) + bytes([101]) + distinct(5, 6) + bytes([102]) + distinct(5, 11)
    line += bytes([103]) + distinct(5, 16) + bytes(range(110, 120)) + bytes(range(110, 115)) + bytes([104])
    line += bytes(range(115, 120))
    tokens, size, raw, _ = compress(line)
    assert tokens == (
        [Literal(byte) for byte in distinct(20)] + [Copy(20, 5), Literal(101), Copy(21, 5), Literal(102)]
        + [Copy(22, 5), Literal(103), Copy(23, 5)] + [Literal(byte) for byte in range(110, 120)]
        + [Copy(10, 5), Literal(104), Copy(11, 5)]
    )
    assert (size, raw) == (48, False)


def test_size_32_one_beat():
    # 27 literals and an overlapping copy(27, 37): 243 + 13 = 256 bits
    line = (distinct(27) * 3)[:64]
    tokens, size, raw, stored = compress(line)
    assert tokens == [Literal(byte) for byte in distinct(27)] + [Copy(27, 37)]
    assert (size, raw) == (32, False)
    assert stored[32:] == bytes(32)
    assert decompress(stored, 32, 1) == (line, False)
    assert decompress(stored, 32, 2) == (ZERO, True)


def test_size_33_smallest_surviving_offset():
    # offsets 45 and 19 both match bytes 45..63, so the smaller wins: 234 + 26 = 260 bits
    line = distinct(26) + distinct(19) + distinct(19)
    tokens, size, raw, stored = compress(line)
    assert tokens == [Literal(byte) for byte in distinct(26)] + [Copy(26, 19), Copy(19, 19)]
    assert (size, raw) == (33, False)
    assert decompress(stored, 33, 2) == (line, False)
    assert decompress(stored[:32] + bytes(32), 33, 1) == (ZERO, True)


def test_size_49_falls_back_to_raw():
    # 40 literals and two copies: 360 + 26 = 386 bits
    line = distinct(20) + distinct(12) + bytes(range(100, 120)) + distinct(12)
    tokens, size, raw, stored = compress(line)
    assert tokens == (
        [Literal(byte) for byte in distinct(20)] + [Copy(20, 12)]
        + [Literal(byte) for byte in range(100, 120)] + [Copy(32, 12)]
    )
    assert (size, raw, stored) == (64, True, line)


def test_lazy_rule():
    line = bytes([1, 2, 3, 4, 10, 11, 12, 13, 14, 15, 2, 3, 4, 5, 6, 7, 16, 17, 18, 19])
    line += bytes([1, 2, 3, 4, 5, 6, 7]) + bytes(37)
    prefix = [Literal(byte) for byte in line[:20]]

    tokens, size, _, _ = compress(line)
    assert tokens == prefix + [Copy(20, 4)] + [Literal(byte) for byte in (5, 6, 7, 0)] + [Copy(1, 36)]
    assert size == 31

    tokens, size, _, stored = compress(line, lazy=True)
    assert tokens == prefix + [Literal(1), Copy(11, 6), Literal(0), Copy(1, 36)]
    assert size == 28
    assert decompress(stored, 28, 1) == (line, False)


def chained_lazy_tokens(line):
    """Deferral applied again at every position, which the lazy rule does not do."""
    tokens = []
    position = 0
    while position < 64:
        match = longest_match_by_search(line, position, 63)
        later = longest_match_by_search(line, position + 1, 63)
        if match is None or (later is not None and later.length >= match.length + 2):
            tokens.append(Literal(line[position]))
            position += 1
        else:
            tokens.append(match)
            position += match.length
    return tokens


def test_lazy_takes_the_later_copy_as_it_stands():
    # at 21 copy(21, 4), at 22 copy(17, 6) and at 23 copy(11, 8): the copy at 22 is taken as it is
    line = b"abcdx" + b"bcdefgy" + b"cdefghijz" + b"abcdefghij" + bytes(33)
    head = [Literal(byte) for byte in b"abcdxbcdefgy"] + [Copy(6, 5)] + [Literal(byte) for byte in b"hijz"]

    tokens, size, _, _ = compress(line)
    assert tokens == head + [Copy(21, 4), Copy(11, 6), Literal(0), Copy(1, 32)]
    assert size == 26

    tokens, size, _, stored = compress(line, lazy=True)
    assert tokens == head + [Literal(ord("a")), Copy(17, 6)] + [Literal(byte) for byte in b"hij\0"] + [Copy(1, 32)]
    assert size == 29
    assert decompress(stored, 29, 1) == (line, False)

    assert chained_lazy_tokens(line) == head + [Literal(ord("a")), Literal(ord("b")), Copy(11, 8), Literal(0),
                                                Copy(1, 32)]


# lazy rule at its threshold: the later copy one byte longer stays greedy, two bytes longer is taken

def tokens_from(tokens, position):
    covered = 0
    for index, token in enumerate(tokens):
        if covered == position:
            return tokens[index:]
        covered += 1 if isinstance(token, Literal) else token.length
    assert covered == position
    return []


def test_lazy_one_byte_longer_stays_greedy():
    # at 12 copy(12, 4) dies at byte 16 (2 against 9), at 13 copy(7, 5) dies at byte 18 (4 against 0)
    line = bytes([1, 6, 7, 8, 2, 3, 6, 7, 8, 9, 10, 4, 1, 6, 7, 8, 9, 10]) + bytes(46)
    assert line == gen_vectors.lazy_edge_line(range(1, 256), 0, 4, 5, False)
    head = [Literal(byte) for byte in line[:12]]
    expected = head + [Copy(12, 4), Literal(9), Literal(10), Literal(0), Copy(1, 45)]
    assert compress(line)[0] == expected
    assert compress(line, lazy=True)[0] == expected


def test_lazy_two_bytes_longer_takes_the_later_copy():
    # at 13 copy(13, 4) dies at byte 17, at 14 copy(8, 6) dies at byte 20
    line = bytes([1, 6, 7, 8, 2, 3, 6, 7, 8, 9, 10, 11, 4, 1, 6, 7, 8, 9, 10, 11]) + bytes(44)
    assert line == gen_vectors.lazy_edge_line(range(1, 256), 0, 4, 6, False)
    head = [Literal(byte) for byte in line[:13]]
    assert compress(line)[0] == head + [Copy(13, 4), Literal(9), Literal(10), Literal(11), Literal(0), Copy(1, 43)]
    tokens, size, _, stored = compress(line, lazy=True)
    assert tokens == head + [Literal(1), Copy(8, 6), Literal(0), Copy(1, 43)]
    assert decompress(stored, size, 1) == (line, False)


LAZY_THRESHOLD = [
    # lead, running length, later length, later copy ends at byte 63, p, copy at p, copy at p+1, later taken
    (0, 4, 5, False, 12, Copy(12, 4), Copy(7, 5), False),
    (1, 4, 5, False, 13, Copy(12, 4), Copy(7, 5), False),
    (2, 4, 5, False, 14, Copy(12, 4), Copy(7, 5), False),
    (3, 4, 5, False, 15, Copy(12, 4), Copy(7, 5), False),
    (0, 4, 6, False, 13, Copy(13, 4), Copy(8, 6), True),
    (1, 4, 6, False, 14, Copy(13, 4), Copy(8, 6), True),
    (2, 4, 6, False, 15, Copy(13, 4), Copy(8, 6), True),
    (3, 4, 6, False, 16, Copy(13, 4), Copy(8, 6), True),
    (44, 4, 6, True, 57, Copy(13, 4), Copy(8, 6), True),
    (43, 5, 6, True, 57, Copy(14, 5), Copy(8, 6), False),
    (41, 5, 7, True, 56, Copy(15, 5), Copy(9, 7), True),
    (40, 6, 7, True, 56, Copy(16, 6), Copy(9, 7), False),
    (38, 6, 8, True, 55, Copy(17, 6), Copy(10, 8), True),
    (37, 7, 8, True, 55, Copy(18, 7), Copy(10, 8), False),
    (35, 7, 9, True, 54, Copy(19, 7), Copy(11, 9), True),
    (34, 8, 9, True, 54, Copy(20, 8), Copy(11, 9), False),
    (0, 10, 12, False, 25, Copy(25, 10), Copy(14, 12), True),
    (1, 11, 12, False, 27, Copy(26, 11), Copy(14, 12), False),
]


@pytest.mark.parametrize("lead, running, later, at_end, position, copy, later_copy, taken", LAZY_THRESHOLD)
def test_lazy_threshold(lead, running, later, at_end, position, copy, later_copy, taken):
    line = gen_vectors.lazy_edge_line(range(1, 256), lead, running, later, at_end)
    assert line[position] == 1
    zeros = 64 - position - later - 1
    assert (zeros == 0) == at_end
    tail = [Literal(0), Copy(1, zeros - 1)] if zeros else []
    greedy = [copy] + [Literal(byte) for byte in line[position + running : position + later + 1]] + tail
    lazy = [Literal(1), later_copy] + tail if taken else greedy

    greedy_tokens = compress(line)[0]
    lazy_tokens, size, raw, stored = compress(line, lazy=True)
    assert tokens_from(greedy_tokens, position) == greedy
    assert tokens_from(lazy_tokens, position) == lazy
    assert lazy_tokens[: len(lazy_tokens) - len(lazy)] == greedy_tokens[: len(greedy_tokens) - len(greedy)]
    assert not raw
    assert decompress(stored, size, beats_for_size(size)) == (line, False)


def test_lazy_threshold_rows_cover_every_group_position():
    for taken in (False, True):
        rows = [row for row in LAZY_THRESHOLD if row[7] == taken]
        assert {row[4] % 4 for row in rows if not row[3]} == {0, 1, 2, 3}
        assert {row[4] % 4 for row in rows if row[3]} == {0, 1, 2, 3}
        assert [row[:4] for row in rows] == [row for row in gen_vectors.LAZY_EDGES if (row[2] - row[1] >= 2) == taken]


def test_lazy_longest_copy_stays():
    # A later copy starts at byte 2 at the earliest, so only the copy at byte 1 can reach 63 bytes, and
    # nothing can be two bytes longer than it.
    line = bytes([0xA5]) * 64
    assert compress(line, lazy=True)[0] == [Literal(0xA5), Copy(1, 63)]


def test_window_limits_offset():
    line = distinct(40) + distinct(24)
    assert compress(line)[0][-1] == Copy(40, 24)
    tokens, size, raw, _ = compress(line, window=32)
    assert tokens == [Literal(byte) for byte in line]
    assert (size, raw) == (64, True)


def test_overlapping_copy_decode():
    stored, bit_count = hand_stream(literal_bits(7), literal_bits(8), literal_bits(9), copy_bits(3, 61))
    assert bit_count == 40
    assert decompress(stored, 5, 1) == ((bytes([7, 8, 9]) * 22)[:64], False)


def test_bytes_after_the_stream_are_ignored():
    stored, _ = hand_stream(literal_bits(0), copy_bits(1, 63))
    stored = stored[:3] + bytes([0xFF] * 7) + bytes(54)
    assert decompress(stored, 10, 1) == (ZERO, False)


# malformed lines

def raw_stored():
    return bytes(range(64))


@pytest.mark.parametrize("size", [0, 49, 50, 63, 65, 100, 127])
def test_bad_size(size):
    beats = 1 if size <= 32 else 2
    assert decompress(raw_stored(), size, beats) == (ZERO, True)
    assert decode(raw_stored(), size, beats)[2] == "size"


@pytest.mark.parametrize(
    "size, beats",
    [(10, 2), (32, 2), (33, 1), (40, 1), (40, 3), (3, 3), (64, 1), (64, 3), (48, 1), (1, 2)],
)
def test_bad_beats(size, beats):
    stored, _ = hand_stream(literal_bits(0), copy_bits(1, 63))
    assert decompress(stored, size, beats) == (ZERO, True)
    assert decode(stored, size, beats)[2] == "beats"


@pytest.mark.parametrize(
    "fields, fault",
    [
        ([literal_bits(9), copy_bits(0, 63)], "offset zero"),
        ([literal_bits(1), literal_bits(2), literal_bits(3), copy_bits(0, 4), copy_bits(1, 57)], "offset zero"),
        ([copy_bits(1, 63)], "before line"),
        ([literal_bits(9), copy_bits(2, 63)], "before line"),
        ([literal_bits(4), copy_bits(1, 59), copy_bits(63, 4)], "before line"),
        ([literal_bits(1), literal_bits(2), copy_bits(1, 63)], "past line"),
        ([literal_bits(4), copy_bits(1, 60), copy_bits(61, 4)], "past line"),
        ([literal_bits(byte) for byte in range(8)], "stream end"),
        ([literal_bits(6), copy_bits(1, 30)], "stream end"),
    ],
)
def test_malformed_stream(fields, fault):
    stored, bit_count = hand_stream(*fields)
    size = (bit_count + 7) // 8
    assert decompress(stored, size, beats_for_size(size)) == (ZERO, True)
    assert decode(stored, size, beats_for_size(size))[2] == fault


def test_copy_cut_by_size():
    fields = [literal_bits(byte) for byte in range(40)] + [copy_bits(40, 24)]
    stored, bit_count = hand_stream(*fields)
    assert bit_count == 373
    assert decompress(stored, 46, 2) == (ZERO, True)
    assert decompress(stored, 47, 2) == (bytes(range(40)) + bytes(range(24)), False)


def test_zero_pad_decodes_as_literals_then_ends():
    # 22 bits, then four zero literals in a 64-bit stream, then 6 bits that cannot hold a token
    stored, _ = hand_stream(literal_bits(5), copy_bits(1, 30))
    line, tokens, fault = decode(stored, 8, 1)
    assert fault == "stream end"
    assert tokens[2:] == [Literal(0)] * 4
    assert line == ZERO


def test_raw_line_on_two_beats():
    line = bytes(random.Random(7).randrange(256) for _ in range(64))
    assert decompress(line, 64, 2) == (line, False)


# decode timing

def test_worst_line_cycles():
    tokens = [Literal(0x11)] * 41 + [Copy(41, 23)]
    assert decode_cycles(tokens) == 12
    assert decode_cycles([Literal(0), Copy(1, 63)]) == 4
    assert decode_cycles([Literal(0)] * 4 + [Copy(1, 60)]) == 5


def test_two_short_copies_in_one_group():
    # copy(12, 18) follows copy(15, 7) as a second short copy and heads its own group
    tokens = [Literal(byte) for byte in range(22)] + [Copy(15, 7), Copy(12, 18)] + [Literal(byte) for byte in range(17)]
    assert pack_tokens(tokens)[1] == 377
    assert decode_groups(tokens) == [0, 4, 8, 12, 16, 20, 29, 45, 50, 54, 58, 62]
    tokens = [Literal(byte) for byte in range(21)] + [Copy(9, 7), Copy(12, 18)] + [Literal(byte) for byte in range(18)]
    assert decode_groups(tokens) == [0, 4, 8, 12, 16, 20, 28, 44, 49, 53, 57, 61]


def test_short_groups_keep_the_ring_filled():
    # each pair of copy(1, 4) ends a group after three tokens, and the ring still gives the next group four
    tokens = [Literal(byte) for byte in range(14)] + [Copy(1, 4)] * 2
    for _ in range(2):
        tokens += [Literal(byte) for byte in range(6)] + [Copy(1, 4)] * 2
    tokens += [Literal(byte) for byte in range(5)] + [Copy(1, 4), Copy(1, 5)]
    assert pack_tokens(tokens)[1] == 383
    assert decode_groups(tokens) == [0, 4, 8, 12, 18, 25, 32, 39, 46, 53, 59]


def test_search_follows_the_group_former():
    generator = random.Random(3)
    for _ in range(300):
        line = line_of_style(generator, generator.randrange(6))
        tokens, size, raw, _ = compress(line, window=generator.choice([32, 63]))
        if not raw:
            assert most_decode_cycles(384, follow=tokens) == decode_cycles(tokens)


def test_no_line_exceeds_12_decode_cycles():
    # every well-formed stream of 48 bytes or less, and every one that fits one beat
    assert most_decode_cycles(384) == 12
    assert most_decode_cycles(256) == 10


# properties over many lines

def line_of_style(generator, style):
    if style == 0:
        return bytes(generator.randrange(256) for _ in range(64))
    if style == 1:
        alphabet = [generator.randrange(256) for _ in range(generator.randint(1, 4))]
        return bytes(generator.choice(alphabet) for _ in range(64))
    if style == 2:
        line = bytearray([generator.randrange(256)])
        while len(line) < 64:
            if generator.random() < 0.5:
                offset = generator.randint(1, min(len(line), 63))
                for _ in range(generator.randint(4, 20)):
                    line.append(line[len(line) - offset])
            else:
                line.append(generator.randrange(256))
        return bytes(line[:64])
    if style == 3:
        return bytes(generator.randrange(256) if generator.random() < 0.3 else 0 for _ in range(64))
    period = generator.randint(1, 20)
    pattern = [generator.randrange(256) for _ in range(period)]
    line = bytearray(pattern[index % period] for index in range(64))
    for _ in range(generator.randint(0, 4)):
        line[generator.randrange(64)] = generator.randrange(256)
    return bytes(line)


def sample_lines(count=1500, seed=11):
    generator = random.Random(seed)
    return [line_of_style(generator, index % 5) for index in range(count)]


def longest_match_by_search(line, position, window):
    if position > 60:
        return None
    best = None
    for offset in range(1, min(position, window) + 1):
        length = 0
        while position + length < 64 and length < 63 and line[position + length] == line[position + length - offset]:
            length += 1
        if length >= 4 and (best is None or length > best.length):
            best = Copy(offset, length)
    return best


@pytest.mark.parametrize("window", [63, 32])
@pytest.mark.parametrize("lazy", [False, True])
def test_round_trip(window, lazy):
    for line in sample_lines():
        tokens, size, raw, stored = compress(line, window=window, lazy=lazy)
        assert sum(1 if isinstance(token, Literal) else token.length for token in tokens) == 64
        assert all(token.offset <= window for token in tokens if isinstance(token, Copy))
        if raw:
            assert (size, stored) == (64, line)
        else:
            assert 1 <= size <= 48
            assert stored[size:] == bytes(64 - size)
        assert decompress(stored, size, beats_for_size(size) if size < 64 else 2) == (line, False)


@pytest.mark.parametrize("window", [63, 32, 45])
def test_greedy_is_longest_nearest_match(window):
    for line in sample_lines(400, seed=5):
        position = 0
        for token in compress(line, window=window)[0]:
            match = longest_match_by_search(line, position, window)
            if isinstance(token, Literal):
                assert match is None
                position += 1
            else:
                assert token == match
                position += token.length


def lazy_tokens_by_search(line, window):
    tokens = []
    position = 0
    while position < 64:
        match = longest_match_by_search(line, position, window)
        later = longest_match_by_search(line, position + 1, window)
        if match is None:
            tokens.append(Literal(line[position]))
            position += 1
            continue
        if later is not None and later.length >= match.length + 2:
            tokens.append(Literal(line[position]))
            position += 1
            match = later
        tokens.append(match)
        position += match.length
    return tokens


@pytest.mark.parametrize("window", [63, 32])
def test_lazy_matches_a_search_of_every_offset(window):
    lines = sample_lines(400, seed=6)
    differ = 0
    for line in lines:
        tokens = compress(line, window=window, lazy=True)[0]
        assert tokens == lazy_tokens_by_search(line, window)
        differ += tokens != compress(line, window=window)[0]
    assert differ > 20


def test_lazy_defers_at_most_once_per_copy():
    for line in sample_lines(400, seed=6):
        position = 0
        deferred = False
        for token in compress(line, lazy=True)[0]:
            match = longest_match_by_search(line, position, 63)
            later = longest_match_by_search(line, position + 1, 63)
            if isinstance(token, Copy):
                assert token == match
                assert deferred or later is None or later.length < token.length + 2
                position += token.length
                deferred = False
            else:
                assert not deferred
                deferred = match is not None
                assert match is None or later.length >= match.length + 2
                position += 1


# committed vectors

def test_vectors_are_current():
    files, _ = gen_vectors.render()
    for name, text in files.items():
        assert (ROOT / "tests" / "cases" / name).read_text() == text, f"rerun tests/gen_vectors.py for {name}"


def records(name):
    for text in (ROOT / "tests" / "cases" / name).read_text().splitlines():
        field = text.split("//")[0].strip()
        if field:
            yield field


@pytest.mark.parametrize(
    "name", ["compress.hex", "compress_lazy.hex", "compress_window32.hex", "compress_lazy_window32.hex"]
)
def test_compress_records(name):
    window = 32 if "window32" in name else 63
    count = 0
    for field in records(name):
        assert len(field) == 258
        value = int(field, 16)
        line = (value & (1 << 512) - 1).to_bytes(64, "little")
        stored = (value >> 512 & (1 << 512) - 1).to_bytes(64, "little")
        size = value >> 1024
        assert compress(line, window=window, lazy="lazy" in name)[1:] == (size, size == 64, stored)
        count += 1
    assert count > 250


def test_decompress_records():
    errors = 0
    for field in records("decompress.hex"):
        assert len(field) == 262
        value = int(field, 16)
        expected = (value & (1 << 512) - 1).to_bytes(64, "little")
        stored = (value >> 512 & (1 << 512) - 1).to_bytes(64, "little")
        size = value >> 1024 & 0xFF
        beats = value >> 1032 & 0xFF
        flags = value >> 1040
        if beats == 1:
            assert stored[32:] == bytes(32)
        assert decompress(stored, size, beats) == (expected, flags == 1)
        errors += flags
    assert errors >= 20
