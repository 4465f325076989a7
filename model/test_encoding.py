import random

import pytest

from lce_model import Dictionary, encode_line, decode_line, line_from_words, line_words, set_index
from lce_model.dictionary import HIT_WAY0, HIT_WAY1, MISS, Bank
from lce_model.encoding import (
    B2D1, B4D1, B8D1, B8D2, B8D4, DICTIONARY, RAW, REPEATED, ZERO, payload_length)
from lce_model.line import address_slice, egress_port, line_beats, route_slice


def elements_line(values, size):
    data = b"".join((value % (1 << (8 * size))).to_bytes(size, "little") for value in values)
    return int.from_bytes(data, "little")


# CONVENTIONS

def test_word_and_beat_order():
    line = line_from_words(list(range(16)))
    assert line & 0xFFFFFFFF == 0
    assert (line >> 32) & 0xFFFFFFFF == 1
    low, high = line_beats(line)
    assert line_words(low)[:8] == list(range(8))
    assert line_words(high)[:8] == list(range(8, 16))


def test_address_slice_by_hand():
    assert address_slice(0x40) == 1
    assert address_slice(0x1C0) == 7
    assert address_slice(0x49) == 1              # 1 ^ 1 ^ 1
    assert address_slice(0x3 << 46 | 0x40) == 1  # egress bits count as zero
    assert egress_port(0x3 << 46 | 0x40) == 3
    assert address_slice(0x1 << 45) == 1         # bits 47:45 with 47:46 zero


def test_route_moves_to_next_enabled_slice():
    assert route_slice(0x1C0, 0xFF) == 7
    assert route_slice(0x1C0, 0x7F) == 0
    assert route_slice(0x40, 0xFD) == 2
    with pytest.raises(ValueError):
        route_slice(0x40, 0)


# DICTIONARY

def test_set_hash_by_hand():
    assert set_index(0x12345678) == 0x15
    assert set_index(0x80) == 1
    assert set_index(0x01) == 1
    assert set_index(0) == 0


def test_two_way_rule():
    bank = Bank()
    assert bank.lookup(0) == (HIT_WAY0, 0)          # a cleared set holds zeros
    assert bank.lookup(0x80) == (MISS, 1)
    assert bank.rows[1] == [0x80, 0]
    assert bank.lookup(0x01) == (MISS, 1)
    assert bank.rows[1] == [0x01, 0x80]
    assert bank.lookup(0x80) == (HIT_WAY1, 1)
    assert bank.rows[1] == [0x80, 0x01]
    assert bank.lookup(0x80) == (HIT_WAY0, 1)
    assert bank.rows[1] == [0x80, 0x01]
    assert bank.lookup(0x100) == (MISS, 2)


def test_dictionary_payload_by_hand():
    words = [0] * 16
    words[0] = 0x80
    words[4] = 0x01
    words[8] = 0x80
    words[12] = 0x80
    encoded = encode_line(line_from_words(words), Dictionary())
    assert encoded.code == B8D1
    expected = bytes([0xEE, 0xFF, 0x80, 0, 0, 0, 0, 0, 0, 0x01, 0, 0, 0, 0, 0, 0,
                      0x81, 0, 0, 0, 0x01, 0, 0, 0])
    assert encoded.dictionary_payload == expected


# BASE-PLUS-DELTA

def test_payload_lengths():
    assert [payload_length(code) for code in range(1, 9)] == [0, 8, 15, 22, 36, 19, 34, 33]


def test_b8d1_by_hand():
    line = elements_line([0x1000 + j for j in range(8)], 8)
    encoded = encode_line(line, Dictionary())
    assert encoded.code == B8D1
    assert encoded.payload == bytes([0, 0x10, 0, 0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7])


@pytest.mark.parametrize("code, size, inside, outside", [
    (B8D1, 8, (127, -128), (128, -129)),
    (B8D2, 8, (32767, -32768), (32768, -32769)),
    (B8D4, 8, (2**31 - 1, -2**31), (2**31, -2**31 - 1)),
    (B4D1, 4, (127, -128), (128, -129)),
])
def test_delta_limits(code, size, inside, outside):
    base = 0x0123456789ABCDEF % (1 << (8 * size)) | 1 << (8 * size - 4)
    count = 64 // size
    for extreme in inside:
        line = elements_line([base] + [base + extreme] * (count - 1), size)
        assert code in encode_line(line, Dictionary()).candidates
    for extreme in outside:
        line = elements_line([base] + [base + extreme] + [base] * (count - 2), size)
        assert code not in encode_line(line, Dictionary()).candidates


def test_delta_wraps_modulo_the_base():
    line = elements_line([0xFFFF] + [0x0000] * 31, 2)
    encoded = encode_line(line, Dictionary())
    assert B2D1 in encoded.candidates
    assert decode_line(B2D1, encoded.candidates[B2D1], Dictionary()) == line


def test_zero_and_repeated():
    assert encode_line(0, Dictionary()).code == ZERO
    line = elements_line([0xDEADBEEF01234567] * 8, 8)
    encoded = encode_line(line, Dictionary())
    assert encoded.code == REPEATED
    assert encoded.payload == (0xDEADBEEF01234567).to_bytes(8, "little")


# SELECTION

def test_random_line_goes_raw():
    line = random.Random(7).getrandbits(512)
    encoded = encode_line(line, Dictionary())
    assert encoded.code == RAW
    assert len(encoded.dictionary_payload) == 66


def test_tie_goes_to_base_plus_delta():
    # B2D1 is 33 bytes, and so is a dictionary line with five misses.
    values = [0x4000 + ((j * 37) % 100) - 50 for j in range(32)]
    line = elements_line(values, 2)
    words = line_words(line)
    dictionary = Dictionary()
    primer = list(words)
    for i in (0, 5, 10, 15, 3):
        primer[i] ^= 0x00010000
    encode_line(line_from_words(primer), dictionary)
    encoded = encode_line(line, dictionary)
    assert len(encoded.dictionary_payload) == 33
    assert encoded.code == B2D1
    assert encoded.tie


def test_dictionary_wins_when_shorter():
    dictionary = Dictionary()
    line = random.Random(3).getrandbits(512)
    encode_line(line, dictionary)
    encoded = encode_line(line, dictionary)
    assert encoded.code == DICTIONARY
    assert encoded.length == 18


# RECEIVE MIRROR

def test_mirror_reads_hit_after_earlier_line_updates():
    # Set 1 holds (X, Y). Line A writes W into set 1 of lane 0 with its word
    # 12, and line B then hits X in way 1 with its word 0.
    x, y, w = 0x80, 0x01, 0x4000
    assert set_index(w) == set_index(x) == set_index(y) == 1
    transmit, mirror = Dictionary(), Dictionary()
    for dictionary in (transmit, mirror):
        dictionary.banks[0].lookup(y)
        dictionary.banks[0].lookup(x)
    assert transmit.banks[0].rows[1] == [x, y]

    line_a = elements_line([w + 3 * (j - 6) for j in range(8)], 8)
    assert line_words(line_a)[12] == w
    a = encode_line(line_a, transmit)
    assert a.code == B8D1
    assert transmit.banks[0].rows[1] == [w, x]

    line_b = line_from_words([x] + line_words(line_a)[1:])
    b = encode_line(line_b, transmit)
    assert b.code == DICTIONARY
    assert b.payload[2] == 0x81
    assert transmit.banks[0].rows[1] == [w, x]    # its word 12 hits W in way 1

    assert decode_line(a.code, a.payload, mirror) == line_a
    assert decode_line(b.code, b.payload, mirror) == line_b
    assert mirror.snapshot() == transmit.snapshot()


@pytest.mark.parametrize("lanes", [2, 4])
def test_random_round_trip(lanes):
    rng = random.Random(lanes)
    transmit, mirror = Dictionary(lanes), Dictionary(lanes)
    pool = [rng.getrandbits(32) for _ in range(40)]
    for _ in range(300):
        kind = rng.randrange(4)
        if kind == 0:
            line = line_from_words([rng.choice(pool) for _ in range(16)])
        elif kind == 1:
            base = rng.getrandbits(64)
            size = rng.choice([2, 4, 8])
            line = elements_line([base + rng.randrange(-200, 200) for _ in range(64 // size)], size)
        elif kind == 2:
            line = rng.getrandbits(512)
        else:
            line = line_from_words([rng.choice([0, pool[0], pool[1]]) for _ in range(16)])
        encoded = encode_line(line, transmit)
        assert encoded.length < 64 or encoded.code == RAW
        assert decode_line(encoded.code, encoded.payload, mirror) == line
    assert mirror.snapshot() == transmit.snapshot()
    assert (mirror.hits, mirror.misses) == (transmit.hits, transmit.misses)
