import random

import pytest

from lce_model import Receiver, Transmitter, build_frame, frame_words, line_from_words, parse_frame
from lce_model.encoding import RAW, ZERO
from lce_model.frame import header_fields, line_header, set_frame_slice
from lce_model.link import Flit, Packer, Unpacker, UnexpectedFlit, flush_flit

HEADER = 0x1122334455667788


# FRAME

def test_frame_words():
    assert frame_words(0) == 3
    assert frame_words(15) == 7
    assert frame_words(18) == 7
    assert frame_words(64) == 19
    assert [frame_words(n) for n in (6, 7, 10, 11)] == [4, 5, 5, 6]


def test_zero_frame_by_hand():
    assert build_frame(ZERO, b"", HEADER) == [0x77880001, 0x33445566, 0x00001122]


def test_header_fields_by_hand():
    assert line_header(3, 15, 5) == 0x07D3
    assert line_header(15, 0, 0, True) == 0x400F
    assert header_fields(0x2053) == (3, 5, 64, 0)


def test_frame_round_trip_and_padding():
    payload = bytes(range(1, 16))
    frame = build_frame(3, payload, HEADER)
    assert len(frame) == 7
    assert frame[2] == 0x02011122
    assert frame[3] == 0x06050403
    assert frame[6] == 0x0000000F
    assert parse_frame(set_frame_slice(frame, 6)) == (3, 6, HEADER, payload)


# PACKER

def test_packer_straddles_and_marks_ends():
    packer = Packer()
    raw = build_frame(RAW, bytes(64), HEADER)
    zero = build_frame(ZERO, b"", HEADER)
    packer.add_frame(zero)          # words 0 to 2
    packer.add_frame(raw)           # words 3 to 15 and 0 to 5 of the next flit
    packer.add_frame(zero)          # words 6 to 8
    packer.close()
    first, second = packer.take()
    assert first.start == 0
    assert first.words[:3] == zero and first.words[3:] == raw[:13]
    assert second.start == 6
    assert second.words[:6] == raw[13:]
    assert second.words[6:9] == zero
    assert second.words[9:] == [0] * 7


def test_packer_flit_of_tail_only():
    packer = Packer()
    raw = build_frame(RAW, bytes(64), HEADER)
    packer.add_frame(build_frame(ZERO, b"", HEADER) * 5)   # 15 words as one block
    packer.add_frame(raw)                                  # 1 + 16 + 2 words
    packer.close()
    flits = packer.take()
    assert [flit.start for flit in flits] == [0, 16, 16]
    assert flits[2].words[2:] == [0] * 14


def test_flush_flit():
    packer = Packer()
    packer.add_frame(build_frame(ZERO, b"", HEADER))
    packer.flush(flush_back=True)
    data, flush = packer.take()
    assert not data.flush and flush.flush
    assert flush.start == 0
    assert flush.words == [0x400F] + [0] * 15


# UNPACKER

def test_unpacker_rejects_bad_start():
    unpacker = Unpacker()
    unpacker.receive(flush_flit(False))
    words = build_frame(ZERO, b"", HEADER) + [0] * 13
    with pytest.raises(UnexpectedFlit):
        unpacker.receive(Flit(words, 16))
    with pytest.raises(UnexpectedFlit):
        unpacker.receive(Flit(words, 1))


def test_unpacker_rejects_code_after_end():
    unpacker = Unpacker()
    unpacker.receive(flush_flit(False))
    words = build_frame(ZERO, b"", HEADER) + [0, 1] + [0] * 11
    with pytest.raises(UnexpectedFlit):
        unpacker.receive(Flit(words, 0))


def test_unpacker_rejects_malformed_flush():
    unpacker = Unpacker()
    with pytest.raises(UnexpectedFlit):
        unpacker.receive(Flit([0x400F, 1] + [0] * 14, 0, True))


def test_receiver_discards_until_first_flush():
    transmitter, receiver = Transmitter(), Receiver()
    transmitter.take()
    transmitter.send(0, HEADER)
    transmitter.close()
    for flit in transmitter.take():
        assert receiver.receive(flit) == []
    assert receiver.discarded == 1


# WHOLE LINK

def random_line(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return rng.getrandbits(512)
    if kind == 1:
        return line_from_words([rng.choice([0, 7, 0x80, 0x4000]) for _ in range(16)])
    base = rng.getrandbits(32)
    return line_from_words([(base + rng.randrange(-50, 50)) & 0xFFFFFFFF for _ in range(16)])


def test_stream_round_trip_with_flushes():
    rng = random.Random(11)
    transmitter, receiver = Transmitter(), Receiver()
    sent, delivered = [], []
    for step in range(400):
        line, header = random_line(rng), rng.getrandbits(64)
        slice_number, _ = transmitter.send(line, header)
        sent.append((slice_number, line, header))
        if step % 37 == 36:
            transmitter.close()
        if step % 101 == 100:
            transmitter.flush()
        for flit in transmitter.take():
            delivered += receiver.receive(flit)
    transmitter.close()
    for flit in transmitter.take():
        delivered += receiver.receive(flit)
    assert delivered == sent
    for slice_number in range(8):
        assert receiver.mirrors[slice_number].snapshot() == \
            transmitter.dictionaries[slice_number].snapshot()


def test_far_end_reset_between_flits_of_raw_frame():
    rng = random.Random(5)
    transmitter, receiver = Transmitter(), Receiver()
    for flit in transmitter.take():
        receiver.receive(flit)

    # Fill eleven words, then start a raw frame that the reset cuts.
    transmitter.send(0, 0x00)
    transmitter.send(0, 0x08)
    transmitter.send(line_from_words([0x80, 0x90] * 8), 0x10)
    raw_line = rng.getrandbits(512)
    slice_number, encoded = transmitter.send(raw_line, 0x18)
    assert encoded.code == RAW
    flits = transmitter.take()
    assert len(flits) == 1 and flits[0].start == 0
    delivered = receiver.receive(flits[0])
    assert len(delivered) == 3

    transmitter.reset()
    transmitter.send(line_from_words([0x80] * 16), 0x20)
    transmitter.close()
    flits = transmitter.take()
    assert flits[0].flush and header_fields(flits[0].words[0])[3] == 1
    delivered = []
    for flit in flits:
        delivered += receiver.receive(flit)
    assert [line for _, line, _ in delivered] == [line_from_words([0x80] * 16)]
    assert receiver.flush_back_requests == 2
