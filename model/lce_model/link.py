"""Packer and unpacker of the 512-bit flit stream."""

from .encoding import END, FLUSH
from .frame import flush_header, frame_words, header_fields

FLIT_WORDS = 16
NO_START = 16


class Flit:
    def __init__(self, words, start, flush=False):
        self.words = list(words)
        self.start = start
        self.flush = flush

    @property
    def data(self):
        value = 0
        for i, word in enumerate(self.words):
            value |= word << (32 * i)
        return value

    def __repr__(self):
        return "Flit(start=%d, flush=%d, %s)" % (
            self.start, self.flush, " ".join("%08x" % w for w in self.words))


def flush_flit(flush_back):
    return Flit([flush_header(flush_back)] + [0] * (FLIT_WORDS - 1), 0, True)


class Packer:
    """Packs frames back to back and hands out flits as they fill."""

    def __init__(self):
        self.flits = []
        self.reset()

    def reset(self):
        """Drop the flit being assembled, as a reset does."""
        self.words = []
        self.start = NO_START

    def add_frame(self, frame):
        for i, word in enumerate(frame):
            if i == 0 and self.start == NO_START:
                self.start = len(self.words)
            self.words.append(word)
            if len(self.words) == FLIT_WORDS:
                self.emit()

    def emit(self):
        words = self.words + [0] * (FLIT_WORDS - len(self.words))
        self.flits.append(Flit(words, self.start))
        self.reset()

    def close(self):
        """Send a partly filled flit; the zero word after its last frame ends it."""
        if self.words:
            self.emit()

    def flush(self, flush_back=False):
        self.close()
        self.flits.append(flush_flit(flush_back))

    def take(self):
        flits, self.flits = self.flits, []
        return flits


class UnexpectedFlit(Exception):
    pass


class Unpacker:
    """Splits a flit stream into whole frames and flush events."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.synchronized = False
        self.pending = []           # words of a frame still waiting for its tail
        self.pending_words = 0
        self.discarded = 0

    def receive(self, flit):
        """Return a list of ("frame", words) and ("flush", flush_back) events."""
        if flit.flush:
            code, _, length, flush_back = header_fields(flit.words[0] & 0xFFFF)
            if code != FLUSH or length != 0 or flit.start != 0 or any(flit.words[1:]):
                raise UnexpectedFlit("malformed flush flit %r" % flit)
            self.pending = []
            self.pending_words = 0
            self.synchronized = True
            return [("flush", bool(flush_back))]

        if not self.synchronized:
            self.discarded += 1
            return []

        events = []
        position = 0
        if self.pending:
            needed = self.pending_words - len(self.pending)
            taken = flit.words[:needed]
            self.pending += taken
            position = len(taken)
            if len(self.pending) == self.pending_words:
                events.append(("frame", self.pending))
                self.pending = []

        first_header = NO_START
        while position < FLIT_WORDS:
            code, _, length, _ = header_fields(flit.words[position] & 0xFFFF)
            if code == END:
                if any(flit.words[position:]):
                    raise UnexpectedFlit("data after the end of flit %r" % flit)
                break
            if code == FLUSH or code > 10:
                raise UnexpectedFlit("code %d in a data flit" % code)
            if first_header == NO_START:
                first_header = position
            size = frame_words(length)
            frame = flit.words[position:position + size]
            position += len(frame)
            if len(frame) == size:
                events.append(("frame", frame))
            else:
                self.pending = frame
                self.pending_words = size

        if flit.start != first_header:
            raise UnexpectedFlit("start %d where the first header is at %d" % (flit.start, first_header))
        return events
