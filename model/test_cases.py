import os

from lce_model import Dictionary, Flit, Receiver, decode_line, parse_frame
from lce_model.encoding import NAMES

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def records(name):
    with open(os.path.join(CASES, name)) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def test_encodings_file_decodes():
    values = records("encodings.hex")
    assert values[-1] == (1 << 1280) - 1
    mirror = Dictionary()
    codes = set()
    for number, value in enumerate(values[:-1]):
        line, header = field(value, 0, 512), field(value, 512, 64)
        code, length, size = field(value, 576, 8), field(value, 584, 8), field(value, 592, 8)
        frame = [field(value, 600 + 32 * i, 32) for i in range(19)]
        assert frame[size:] == [0] * (19 - size)
        assert field(value, 1208, 72) == 0
        assert field(header, 46, 2) == number % 4
        frame_code, slice_number, frame_header, payload = parse_frame(frame[:size])
        assert (frame_code, slice_number, frame_header, len(payload)) == (code, 0, header, length)
        assert decode_line(code, payload, mirror) == line
        codes.add(code)
    assert codes == set(NAMES)


def test_far_end_stream_gives_the_listed_lines():
    flits = records("far_end.hex")
    expected = records("far_end_lines.hex")
    assert field(flits[0], 517, 1) and field(flits[0], 0, 32) == 0x400F
    assert [field(value, 518, 1) for value in flits].count(1) == 1 and field(flits[-1], 518, 1)
    assert [field(value, 579, 1) for value in expected].count(1) == 1 and field(expected[-1], 579, 1)

    receiver = Receiver()
    delivered = []
    for value in flits:
        words = [field(value, 32 * i, 32) for i in range(16)]
        delivered += receiver.receive(Flit(words, field(value, 512, 5), bool(field(value, 517, 1))))
    listed = [(field(value, 576, 3), field(value, 0, 512), field(value, 512, 64)) for value in expected]
    assert delivered == listed
    assert receiver.flush_back_requests == 2
    assert len({slice_number for slice_number, _, _ in listed}) == 8
