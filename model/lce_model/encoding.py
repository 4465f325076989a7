"""Line encoders, selection and decoders."""

from .dictionary import HIT_WAY0, HIT_WAY1, MISS, set_index
from .line import LINE_BYTES, LINE_WORDS, line_bytes, line_from_bytes, line_from_words, line_words

END = 0
ZERO = 1
REPEATED = 2
B8D1 = 3
B8D2 = 4
B8D4 = 5
B4D1 = 6
B4D2 = 7
B2D1 = 8
DICTIONARY = 9
RAW = 10
FLUSH = 15

NAMES = {
    ZERO: "zero",
    REPEATED: "repeated",
    B8D1: "B8D1",
    B8D2: "B8D2",
    B8D4: "B8D4",
    B4D1: "B4D1",
    B4D2: "B4D2",
    B2D1: "B2D1",
    DICTIONARY: "dictionary",
    RAW: "raw",
}

# base bytes and delta bytes
BASE_DELTA = {
    B8D1: (8, 1),
    B8D2: (8, 2),
    B8D4: (8, 4),
    B4D1: (4, 1),
    B4D2: (4, 2),
    B2D1: (2, 1),
}


def payload_length(code):
    """Fixed payload length of a base-plus-delta or raw encoding."""
    if code == ZERO:
        return 0
    if code == REPEATED:
        return 8
    if code == RAW:
        return LINE_BYTES
    base_bytes, delta_bytes = BASE_DELTA[code]
    return base_bytes + (LINE_BYTES // base_bytes - 1) * delta_bytes


def elements(data, size):
    return [int.from_bytes(data[i:i + size], "little") for i in range(0, LINE_BYTES, size)]


# BASE-PLUS-DELTA ENCODERS

def encode_zero(line):
    return b"" if line == 0 else None


def encode_repeated(line):
    values = elements(line_bytes(line), 8)
    if all(value == values[0] for value in values):
        return values[0].to_bytes(8, "little")
    return None


def encode_base_delta(line, code):
    base_bytes, delta_bytes = BASE_DELTA[code]
    modulus = 1 << (8 * base_bytes)
    limit = 1 << (8 * delta_bytes - 1)
    values = elements(line_bytes(line), base_bytes)
    base = values[0]
    payload = bytearray(base.to_bytes(base_bytes, "little"))
    for value in values[1:]:
        delta = (value - base) % modulus
        if delta >= modulus // 2:
            delta -= modulus
        if delta < -limit or delta >= limit:
            return None
        payload += (delta % (1 << (8 * delta_bytes))).to_bytes(delta_bytes, "little")
    return bytes(payload)


def base_delta_candidates(line):
    """Every base-plus-delta encoding that applies, as {code: payload}."""
    candidates = {}
    payload = encode_zero(line)
    if payload is not None:
        candidates[ZERO] = payload
    payload = encode_repeated(line)
    if payload is not None:
        candidates[REPEATED] = payload
    for code in BASE_DELTA:
        payload = encode_base_delta(line, code)
        if payload is not None:
            candidates[code] = payload
    return candidates


# DICTIONARY ENCODER

def dictionary_payload(words, results):
    mask = 0
    codes = bytearray()
    for i, (word, (outcome, set_number)) in enumerate(zip(words, results)):
        if outcome == MISS:
            codes += word.to_bytes(4, "little")
        else:
            mask |= 1 << i
            codes.append(set_number | (0x80 if outcome == HIT_WAY1 else 0))
    return mask.to_bytes(2, "little") + bytes(codes)


# SELECTION

class Encoded:
    def __init__(self, code, payload, candidates, dictionary_payload):
        self.code = code
        self.payload = payload
        self.candidates = candidates            # every applicable encoding with its payload
        self.dictionary_payload = dictionary_payload

    @property
    def length(self):
        return len(self.payload)

    @property
    def tie(self):
        """The dictionary payload was exactly as short as the chosen one."""
        return self.code != DICTIONARY and len(self.dictionary_payload) == self.length


def encode_line(line, dictionary):
    """Encode a line and apply its words to the transmit dictionary."""
    words = line_words(line)
    results = dictionary.lookup_line(words)
    candidates = base_delta_candidates(line)
    candidates[DICTIONARY] = dictionary_payload(words, results)

    # Shortest wins; codes run from base-plus-delta to dictionary, so the
    # lowest code breaks a tie.
    code = min(candidates, key=lambda c: (len(candidates[c]), c))
    payload = candidates[code]
    if len(payload) >= LINE_BYTES:
        code = RAW
        payload = line_bytes(line)
    return Encoded(code, payload, candidates, candidates[DICTIONARY])


# DECODERS

def decode_base_delta(code, payload):
    if code == ZERO:
        return 0
    if code == REPEATED:
        return line_from_bytes(payload * 8)
    base_bytes, delta_bytes = BASE_DELTA[code]
    modulus = 1 << (8 * base_bytes)
    sign = 1 << (8 * delta_bytes - 1)
    base = int.from_bytes(payload[:base_bytes], "little")
    data = bytearray(payload[:base_bytes])
    for offset in range(base_bytes, len(payload), delta_bytes):
        delta = int.from_bytes(payload[offset:offset + delta_bytes], "little")
        if delta & sign:
            delta -= 2 * sign
        data += ((base + delta) % modulus).to_bytes(base_bytes, "little")
    return line_from_bytes(bytes(data))


def rebuild_dictionary(payload):
    """Words that need no mirror, with (set, way) standing in for each hit."""
    mask = int.from_bytes(payload[:2], "little")
    position = 2
    rebuilt = []
    for i in range(LINE_WORDS):
        if (mask >> i) & 1:
            code = payload[position]
            rebuilt.append(("hit", code & 0x7F, code >> 7))
            position += 1
        else:
            rebuilt.append(("word", int.from_bytes(payload[position:position + 4], "little")))
            position += 4
    if position != len(payload):
        raise ValueError("dictionary payload length does not match its hit mask")
    return rebuilt


def decode_line(code, payload, mirror):
    """Decode a payload and apply its words to the receive mirror.

    Every word is rebuilt first, and only then does each word pass the
    mirror in word order, as the receive lanes do."""
    if code in (ZERO, REPEATED) or code in BASE_DELTA:
        rebuilt = [("word", word) for word in line_words(decode_base_delta(code, payload))]
    elif code == RAW:
        rebuilt = [("word", word) for word in line_words(line_from_bytes(payload))]
    elif code == DICTIONARY:
        rebuilt = rebuild_dictionary(payload)
    else:
        raise ValueError("no line encoding %d" % code)

    words = []
    for i, item in enumerate(rebuilt):
        bank = mirror.bank_of(i)
        if item[0] == "hit":
            _, set_number, way = item
            word = bank.take(set_number, way)
            if set_index(word) != set_number:
                raise ValueError("hit on set %d returned a word of another set" % set_number)
            mirror.count(HIT_WAY0 if way == 0 else HIT_WAY1)
        else:
            word = item[1]
            outcome, _ = bank.lookup(word)
            mirror.count(outcome)
        words.append(word)
    return line_from_words(words)
