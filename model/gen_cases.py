#!/usr/bin/env python3
"""Write the testbench's cases from the reference model.

Every file is for 4 lanes and holds one record per line, as hex digits with
the most significant first, so $readmemh reads it. The first lines are //
comments. The runs are deterministic, with fixed seeds.

encodings.hex
    Records of 1280 bits (320 digits). Bits 511:0 hold the line, 575:512
    its message header, 583:576 the expected encoding, 591:584 the payload
    length in bytes, 599:592 the frame length in words, and 1207:600 the
    expected frame as the slice sends it (word i at 600 + 32i, slice field
    zero, unused words zero). The other bits are zero. Every line goes to
    slice 0, in file order, starting from a cleared dictionary, and header
    bits 47:46 take egress ports 0 to 3 in turn. The last record is all ones
    and holds no line.

far_end.hex
    The flits that a far end sends to the receiver, in order, as records of
    544 bits (136 digits). Bits 511:0 hold the data, 516:512 the start field,
    517 the flush flag and 518 marks the last record. The other bits are
    zero. The stream begins with a flush flit with the flush-back bit set,
    as after a reset of the far end.

far_end_lines.hex
    The lines that the receiver delivers from far_end.hex, as records of 640
    bits (160 digits). Bits 511:0 hold the line, 575:512 its message header,
    578:576 the slice that carried it, and 579 marks the last record. The
    other bits are zero. Records are in stream order. Only lines of one
    slice keep their order at the mesh egress ports, so a testbench compares
    the lines of each slice in turn, in the order of this file.
"""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lce_model import Dictionary, Receiver, Transmitter, encode_line, line_from_words, line_words  # noqa: E402
from lce_model.encoding import (  # noqa: E402
    B2D1, B4D1, B4D2, B8D1, B8D2, B8D4, BASE_DELTA, DICTIONARY, NAMES, RAW, REPEATED, ZERO)
from lce_model.frame import build_frame, frame_words  # noqa: E402
from lce_model.line import address_slice  # noqa: E402
from lce_model.dictionary import set_index  # noqa: E402

LANES = 4


def elements_line(values, size):
    data = b"".join((value % (1 << (8 * size))).to_bytes(size, "little") for value in values)
    return int.from_bytes(data, "little")


def header_for(rng, slice_number, port):
    """A random message header whose address picks the slice."""
    header = rng.getrandbits(64) & ~(3 << 46)
    header |= (port & 3) << 46
    header ^= address_slice(header) ^ slice_number
    assert address_slice(header) == slice_number
    return header


def word_of_set(rng, set_number):
    word = rng.getrandbits(32)
    return word ^ set_index(word) ^ set_number


# LINE MAKERS

def base_delta_line(rng, code, forced=(), base=None):
    """Lines of one base-plus-delta shape; forced deltas go to elements 1, 2 and so on."""
    base_bytes, delta_bytes = BASE_DELTA[code]
    count = 64 // base_bytes
    low, high = -(1 << (8 * delta_bytes - 1)), (1 << (8 * delta_bytes - 1)) - 1
    while True:
        first = rng.getrandbits(8 * base_bytes) if base is None else base
        deltas = [rng.randint(low, high) for _ in range(count - 1)]
        deltas[:len(forced)] = forced
        rng.shuffle(deltas)
        yield elements_line([first] + [first + d for d in deltas], base_bytes)


def repeated_line(rng):
    return elements_line([rng.getrandbits(64)] * 8, 8)


def pool_line(rng, pool):
    return line_from_words([rng.choice(pool) for _ in range(16)])


def zero_pool_line(pool):
    """Zero even words and four pool words, which no base-plus-delta code covers."""
    return line_from_words([0, pool[0], 0, pool[1], 0, pool[2], 0, pool[3]] * 2)


class CaseBuilder:
    """Runs lines through one slice and keeps those with the intended code."""

    def __init__(self, rng):
        self.rng = rng
        self.dictionary = Dictionary(LANES)
        self.records = []

    def trial(self, line):
        return encode_line(line, copy.deepcopy(self.dictionary))

    def add(self, line, code=None):
        encoded = encode_line(line, self.dictionary)
        if code is not None and encoded.code != code:
            raise AssertionError("line meant for %s encoded as %s" % (NAMES[code], NAMES[encoded.code]))
        port = len(self.records) % 4
        header = header_for(self.rng, 0, port)
        self.records.append((line, header, encoded))
        return encoded

    def add_from(self, maker, code, tries=200):
        for _ in range(tries):
            line = next(maker) if hasattr(maker, "__next__") else maker()
            if self.trial(line).code == code:
                return self.add(line, code)
        raise AssertionError("no line found for %s" % NAMES[code])

    def add_tie(self, code, tries=2000):
        """A primer line, then a base-plus-delta line whose dictionary payload
        is just as long because the primer left the right words behind."""
        maker = base_delta_line(self.rng, code)
        line = next(maker)
        for attempt in range(tries):
            if attempt % 50 == 49:
                line = next(maker)
            words = line_words(line)
            primer = list(words)
            for i in self.rng.sample(range(16), self.rng.randrange(1, 12)):
                primer[i] = self.rng.getrandbits(32)
            trial = copy.deepcopy(self.dictionary)
            encode_line(line_from_words(primer), trial)
            encoded = encode_line(line, trial)
            if encoded.code == code and encoded.tie:
                self.add(line_from_words(primer))
                return self.add(line, code)
        raise AssertionError("no tie found for %s" % NAMES[code])

    def add_same_set_lane(self):
        """Lane 0 sees P, Q, P, R of one set within one line."""
        set_number = self.rng.randrange(1, 128)
        p, q, r = (word_of_set(self.rng, set_number) for _ in range(3))
        words = [self.rng.getrandbits(32) for _ in range(16)]
        words[0], words[4], words[8], words[12] = p, q, p, r
        encoded = self.add(line_from_words(words), DICTIONARY)
        assert encoded.payload[:2] == (1 << 8).to_bytes(2, "little")   # only word 8 hits
        # Repeat the words later so the line goes out as a dictionary line.
        again = list(words)
        again[0], again[4], again[8], again[12] = q, r, p, q
        return self.add(line_from_words(again), DICTIONARY)

    def add_split_same_set_lane(self):
        """Lane 0 sees P, S, Q with P and Q in one set and S in another, so
        only the older pending write holds P. Lane 1 sees X, Y, Y of one set."""
        rng = self.rng
        set_number = rng.randrange(1, 127)
        p, q, x, y = (word_of_set(rng, set_number) for _ in range(4))
        words = [rng.getrandbits(32) for _ in range(16)]
        words[0], words[4], words[8] = p, word_of_set(rng, set_number + 1), q
        words[1], words[5], words[9] = x, y, y
        encoded = self.add(line_from_words(words))
        assert encoded.dictionary_payload[:2] == (1 << 9).to_bytes(2, "little")
        return encoded

    def add_hit_after_base_delta(self, raw_first=False, way=1):
        """Set S of lane 0 holds (X, Y); line A writes W with word 12, and
        line B then hits X in way 1 with its word 0 (or W in way 0)."""
        rng = self.rng
        set_number = rng.randrange(1, 128)
        x, y, w = (word_of_set(rng, set_number) for _ in range(3))
        setup = [rng.getrandbits(32) for _ in range(16)]
        setup[0], setup[4] = y, x
        for i in (8, 12):
            while set_index(setup[i]) == set_number:
                setup[i] = rng.getrandbits(32)
        self.add(line_from_words(setup), RAW)
        assert self.dictionary.banks[0].rows[set_number] == [x, y]

        if raw_first:
            words_a = [rng.getrandbits(32) for _ in range(16)]
            words_a[12] = w
            for i in (0, 4, 8):
                while set_index(words_a[i]) == set_number:
                    words_a[i] = rng.getrandbits(32)
            line_a = line_from_words(words_a)
            code_a = RAW
        else:
            # B8D1 line: word 12 is the low half of element 6.
            while True:
                deltas = [rng.randint(-128, 127) for _ in range(8)]
                deltas[0] = 0
                base = (rng.getrandbits(32) << 32 | w) - deltas[6]
                line_a = elements_line([base + d for d in deltas], 8)
                words_a = line_words(line_a)
                if words_a[12] == w and all(set_index(words_a[i]) != set_number for i in (0, 4, 8)) \
                        and self.trial(line_a).code == B8D1:
                    break
            code_a = B8D1
        self.add(line_a, code_a)
        assert self.dictionary.banks[0].rows[set_number] == [w, x]

        words_b = [x if way else w] + words_a[1:]
        if not way:
            words_b[4] = rng.getrandbits(32)     # keeps B off the base-plus-delta codes
        encoded = self.add(line_from_words(words_b), DICTIONARY)
        assert encoded.payload[2] == (0x80 if way else 0) | set_number
        return encoded


def build_encodings(seed=2):
    rng = random.Random(seed)
    builder = CaseBuilder(rng)
    pool = [rng.getrandbits(32) for _ in range(6)]

    # First line after the clear walk, in the set that the walk writes last.
    builder.add(line_from_words([word_of_set(rng, 127) for _ in range(16)]), RAW)

    # Every encoding several times.
    for _ in range(3):
        builder.add(0, ZERO)
        builder.add(repeated_line(rng), REPEATED)
        for code in BASE_DELTA:
            builder.add_from(base_delta_line(rng, code), code)
        builder.add(rng.getrandbits(512), RAW)
        builder.add_from(lambda: pool_line(rng, pool), DICTIONARY)

    # Deltas at the limits and just past them.
    for code in BASE_DELTA:
        delta_bits = 8 * BASE_DELTA[code][1]
        limits = (1 << (delta_bits - 1)) - 1, -(1 << (delta_bits - 1))
        builder.add_from(base_delta_line(rng, code, limits), code)
    for code, delta, expected in ((B8D1, 128, B8D2), (B8D1, -129, B8D2), (B4D1, 128, B4D2),
                                  (B8D2, 32768, B8D4), (B8D2, -32769, B8D4),
                                  (B8D4, 1 << 31, None), (B4D2, -32769, None), (B2D1, 128, None)):
        line = next(base_delta_line(rng, code, (delta,)))
        assert code not in builder.trial(line).candidates
        builder.add(line, expected)
    builder.add_from(base_delta_line(rng, B8D1, (4, 100), base=(1 << 64) - 5), B8D1)
    builder.add_from(base_delta_line(rng, B2D1, (-128,), base=0x0042), B2D1)

    # Repeated values that the shorter codes also cover, and the all-ones line.
    builder.add(elements_line([0x0000000500000005] * 8, 8), REPEATED)
    builder.add((1 << 512) - 1, REPEATED)

    # Ties between a base-plus-delta line and the dictionary.
    for code in (B2D1, B2D1, B8D4, B8D4):
        builder.add_tie(code)

    # Longest dictionary line (one hit, 63 bytes) and the shortest raw one.
    while True:
        words = [rng.getrandbits(32) for _ in range(16)]
        words[5] = line_words(builder.records[-1][0])[5]
        if builder.trial(line_from_words(words)).code == DICTIONARY:
            assert builder.add(line_from_words(words), DICTIONARY).length == 63
            break

    # Same-set words in one lane, and way-1 hits across lines.
    for _ in range(3):
        builder.add_same_set_lane()
        builder.add_split_same_set_lane()
    builder.add_hit_after_base_delta()
    builder.add_hit_after_base_delta()
    builder.add_hit_after_base_delta(raw_first=True)
    builder.add_hit_after_base_delta(way=0)
    builder.add_hit_after_base_delta(raw_first=True, way=0)

    # Zero words hit in way 0 of a set that still holds its cleared zeros.
    builder.add(zero_pool_line(pool))
    builder.add(zero_pool_line(pool), DICTIONARY)

    check_encodings(builder.records)
    return builder.records


def check_encodings(records):
    codes = [encoded.code for _, _, encoded in records]
    for code in NAMES:
        if codes.count(code) < 3:
            raise AssertionError("only %d lines of %s" % (codes.count(code), NAMES[code]))
    if sum(encoded.tie for _, _, encoded in records) < 4:
        raise AssertionError("too few ties")


def encoding_record(line, header, encoded):
    frame = build_frame(encoded.code, encoded.payload, header)
    assert len(frame) == frame_words(encoded.length)
    value = line | header << 512 | encoded.code << 576 | encoded.length << 584 | len(frame) << 592
    for i, word in enumerate(frame):
        value |= word << (600 + 32 * i)
    return value


# FAR END STREAM

class FarEnd:
    def __init__(self, rng):
        self.rng = rng
        self.transmitter = Transmitter(LANES)
        self.receiver = Receiver(LANES)
        self.flits = []
        self.sent = []
        self.lines = []

    def collect(self):
        for flit in self.transmitter.take():
            self.flits.append(flit)
            self.lines += self.receiver.receive(flit)

    def send(self, line, slice_number, code=None):
        header = header_for(self.rng, slice_number, self.rng.randrange(4))
        chosen, encoded = self.transmitter.send(line, header)
        assert chosen == slice_number
        if code is not None and encoded.code != code:
            raise AssertionError("far-end line meant for %s encoded as %s" % (NAMES[code], NAMES[encoded.code]))
        self.sent.append((slice_number, line, header))
        self.collect()
        return encoded

    def fill_to(self, word):
        """Send short lines to slice 7 until the open flit holds the given word count."""
        while len(self.transmitter.packer.words) != word:
            if (word - len(self.transmitter.packer.words)) % 3 == 0:
                self.send(0, 7, ZERO)
            else:
                self.send(repeated_line(self.rng), 7, REPEATED)


def mixed_line(rng, pool):
    kind = rng.randrange(5)
    if kind == 0:
        return 0
    if kind == 1:
        return repeated_line(rng)
    if kind == 2:
        return next(base_delta_line(rng, rng.choice(list(BASE_DELTA))))
    if kind == 3:
        return pool_line(rng, pool)
    return rng.getrandbits(512)


def build_far_end(seed=3):
    rng = random.Random(seed)
    far = FarEnd(rng)
    far.collect()
    pool = [rng.getrandbits(32) for _ in range(8)]

    # Traffic for every slice, with partial flits between bursts.
    for burst in range(6):
        for _ in range(8 + burst):
            far.send(mixed_line(rng, pool), rng.randrange(8))
        far.transmitter.close()
        far.collect()

    # A raw frame over three flits, and a run of lines for one slice.
    far.fill_to(15)
    far.send(rng.getrandbits(512), 3, RAW)
    for _ in range(6):
        far.send(pool_line(rng, pool), 5)

    # Way-1 hits on sets that the line before wrote, in slices 2 and 6.
    for slice_number in (2, 6):
        builder = CaseBuilder(rng)
        builder.dictionary = copy.deepcopy(far.transmitter.dictionaries[slice_number])
        builder.add_hit_after_base_delta()
        builder.add_hit_after_base_delta(raw_first=True)
        builder.add_hit_after_base_delta(way=0)
        for line, _, encoded in builder.records:
            far.send(line, slice_number, encoded.code)
    far.transmitter.close()
    far.collect()

    # Ordinary flush, then zero words that hit only in a cleared set.
    far.send(line_from_words([word_of_set(rng, 0) for _ in range(16)]), 4)
    far.transmitter.flush()
    far.collect()
    far.send(line_from_words([word_of_set(rng, 127) for _ in range(16)]), 4, RAW)
    far.send(zero_pool_line(pool[1:]), 4)
    far.send(zero_pool_line(pool[1:]), 4, DICTIONARY)

    # Far-end reset between the two flits of a raw frame.
    far.send(line_from_words([word_of_set(rng, 0) for _ in range(16)]), 1)
    far.fill_to(10)
    raw_line = rng.getrandbits(512)
    far.transmitter.send(raw_line, header_for(rng, 1, 0))
    cut = far.transmitter.take()
    assert len(cut) == 1 and len(far.transmitter.packer.words) == 13
    far.flits += cut
    far.lines += far.receiver.receive(cut[0])
    far.transmitter.reset()
    far.collect()
    far.send(line_from_words([word_of_set(rng, 127) for _ in range(16)]), 1, RAW)
    far.send(zero_pool_line(pool[2:]), 1)
    far.send(zero_pool_line(pool[2:]), 1, DICTIONARY)
    for _ in range(12):
        far.send(mixed_line(rng, pool), rng.randrange(8))
    far.transmitter.close()
    far.collect()

    if far.lines != far.sent:
        raise AssertionError("the receiver did not deliver the lines that were sent")
    if far.receiver.discarded:
        raise AssertionError("the receiver discarded flits")
    return far.flits, far.lines


def flit_record(flit, last):
    return flit.data | flit.start << 512 | int(flit.flush) << 517 | int(last) << 518


def line_record(slice_number, line, header, last):
    return line | header << 512 | slice_number << 576 | int(last) << 579


# OUTPUT

def write_hex(path, bits, comments, values):
    digits = bits // 4
    with open(path, "w") as out:
        for comment in comments:
            out.write("// %s\n" % comment)
        for value in values:
            assert 0 <= value < 1 << bits
            out.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    generated = "Generated by model/gen_cases.py from the reference model; do not edit."

    records = build_encodings()
    values = [encoding_record(*record) for record in records] + [(1 << 1280) - 1]
    write_hex(os.path.join(arguments.output, "encodings.hex"), 1280, [
        generated,
        "line 511:0, header 575:512, code 583:576, length 591:584, frame words 599:592, frame 1207:600",
    ], values)

    flits, lines = build_far_end()
    write_hex(os.path.join(arguments.output, "far_end.hex"), 544, [
        generated,
        "data 511:0, start 516:512, flush 517, last record 518",
    ], [flit_record(flit, i == len(flits) - 1) for i, flit in enumerate(flits)])
    write_hex(os.path.join(arguments.output, "far_end_lines.hex"), 640, [
        generated,
        "line 511:0, header 575:512, slice 578:576, last record 579; order holds within a slice",
    ], [line_record(*line, i == len(lines) - 1) for i, line in enumerate(lines)])

    print("encodings.hex: %d lines; far_end.hex: %d flits; far_end_lines.hex: %d lines"
          % (len(records), len(flits), len(lines)))


if __name__ == "__main__":
    main()
