"""Line header and frame."""

from .encoding import FLUSH
from .line import HEADER_MASK, WORD_MASK


def frame_words(length):
    return (111 + 8 * length) // 32


def line_header(code, length, slice_number=0, flush_back=False):
    return (code & 0xF) | (slice_number & 7) << 4 | (length & 0x7F) << 7 | int(flush_back) << 14


def header_fields(header):
    """(code, slice, length, flush_back) of a 16-bit line header."""
    return header & 0xF, (header >> 4) & 7, (header >> 7) & 0x7F, (header >> 14) & 1


def build_frame(code, payload, message_header, slice_number=0):
    header = line_header(code, len(payload), slice_number)
    bits = header | (message_header & HEADER_MASK) << 16 | int.from_bytes(payload, "little") << 80
    return [(bits >> (32 * i)) & WORD_MASK for i in range(frame_words(len(payload)))]


def parse_frame(words):
    """(code, slice, message header, payload) of a whole frame."""
    bits = 0
    for i, word in enumerate(words):
        bits |= word << (32 * i)
    code, slice_number, length, _ = header_fields(bits & 0xFFFF)
    if len(words) != frame_words(length):
        raise ValueError("frame of %d words for a payload of %d bytes" % (len(words), length))
    message_header = (bits >> 16) & HEADER_MASK
    payload = ((bits >> 80) & ((1 << (8 * length)) - 1)).to_bytes(length, "little")
    return code, slice_number, message_header, payload


def set_frame_slice(words, slice_number):
    """Write the slice field of a frame's header, as the packer does."""
    return [(words[0] & ~0x70) | (slice_number & 7) << 4] + list(words[1:])


def flush_header(flush_back):
    return line_header(FLUSH, 0, 0, flush_back)
