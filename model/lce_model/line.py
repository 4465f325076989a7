"""Line, beat and header conventions."""

LINE_BYTES = 64
LINE_WORDS = 16
SLICES = 8
WORD_MASK = 0xFFFFFFFF
LINE_MASK = (1 << 512) - 1
HEADER_MASK = (1 << 64) - 1


def line_words(line):
    return [(line >> (32 * i)) & WORD_MASK for i in range(LINE_WORDS)]


def line_from_words(words):
    line = 0
    for i, word in enumerate(words):
        line |= (word & WORD_MASK) << (32 * i)
    return line


def line_bytes(line):
    return line.to_bytes(LINE_BYTES, "little")


def line_from_bytes(data):
    return int.from_bytes(data, "little")


def line_beats(line):
    beat_mask = (1 << 256) - 1
    return line & beat_mask, line >> 256


def line_address(header):
    return header & ((1 << 46) - 1)


def egress_port(header):
    return (header >> 46) & 3


def address_slice(header):
    # Bits 47:46 are the egress port and count as zero in the fold.
    address = line_address(header)
    folded = 0
    for group in range(16):
        folded ^= (address >> (3 * group)) & 7
    return folded


def route_slice(header, enables=0xFF):
    if enables & 0xFF == 0:
        raise ValueError("no slice enabled")
    slice_number = address_slice(header)
    while not (enables >> slice_number) & 1:
        slice_number = (slice_number + 1) % SLICES
    return slice_number
