"""Bit-exact reference model of the compression engine."""

from .dictionary import Bank, Dictionary, set_index
from .encoding import decode_line, encode_line
from .engine import Receiver, Transmitter
from .frame import build_frame, frame_words, line_header, parse_frame
from .line import address_slice, egress_port, line_from_words, line_words, route_slice
from .link import Flit, Packer, Unpacker, flush_flit
