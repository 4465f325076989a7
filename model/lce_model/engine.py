"""One end of the link: slices, packer and unpacker."""

from .dictionary import Dictionary
from .encoding import decode_line, encode_line
from .frame import build_frame, parse_frame, set_frame_slice
from .line import SLICES, route_slice
from .link import Packer, Unpacker


class Transmitter:
    """The transmit half of an engine, from mesh lines to flits."""

    def __init__(self, lanes=4, enables=0xFF):
        self.lanes = lanes
        self.enables = enables
        self.dictionaries = [Dictionary(lanes) for _ in range(SLICES)]
        self.packer = Packer()
        self.reset()

    def reset(self):
        """A reset of clk: lose the partial flit, clear, and owe a flush-back."""
        self.packer.reset()
        for dictionary in self.dictionaries:
            dictionary.clear()
        self.packer.flush(flush_back=True)

    def encode(self, line, message_header, slice_number=None):
        """Encode one line in its slice and return (slice, encoded, frame)."""
        if slice_number is None:
            slice_number = route_slice(message_header, self.enables)
        encoded = encode_line(line, self.dictionaries[slice_number])
        frame = build_frame(encoded.code, encoded.payload, message_header)
        return slice_number, encoded, frame

    def send(self, line, message_header, slice_number=None):
        slice_number, encoded, frame = self.encode(line, message_header, slice_number)
        self.packer.add_frame(set_frame_slice(frame, slice_number))
        return slice_number, encoded

    def close(self):
        self.packer.close()

    def flush(self):
        self.packer.flush(flush_back=False)
        for dictionary in self.dictionaries:
            dictionary.clear()

    def take(self):
        return self.packer.take()


class Receiver:
    """The receive half of an engine, from flits to delivered lines."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.mirrors = [Dictionary(lanes) for _ in range(SLICES)]
        self.unpacker = Unpacker()
        self.flush_back_requests = 0

    def reset(self):
        self.unpacker.reset()
        for mirror in self.mirrors:
            mirror.clear()

    def receive(self, flit):
        """Return the lines that the flit completes, as (slice, line, header)."""
        delivered = []
        for event in self.unpacker.receive(flit):
            if event[0] == "flush":
                for mirror in self.mirrors:
                    mirror.clear()
                if event[1]:
                    self.flush_back_requests += 1
                continue
            code, slice_number, message_header, payload = parse_frame(event[1])
            line = decode_line(code, payload, self.mirrors[slice_number])
            delivered.append((slice_number, line, message_header))
        return delivered

    @property
    def discarded(self):
        return self.unpacker.discarded
