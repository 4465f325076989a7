"""Dictionary banks: set hash and the two-way update rule."""

SETS = 128
HIT_WAY0 = 0
HIT_WAY1 = 1
MISS = 2


def set_index(word):
    return (word ^ (word >> 7) ^ (word >> 14) ^ (word >> 21) ^ (word >> 28)) & 0x7F


class Bank:
    """One lane's bank, a list of [way0, way1] rows."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.rows = [[0, 0] for _ in range(SETS)]

    def lookup(self, word):
        """Apply the rule to a word and return (outcome, set)."""
        row = self.rows[set_index(word)]
        if word == row[0]:
            return HIT_WAY0, set_index(word)
        if word == row[1]:
            row[0], row[1] = word, row[0]
            return HIT_WAY1, set_index(word)
        row[0], row[1] = word, row[0]
        return MISS, set_index(word)

    def take(self, set_number, way):
        """Return the word of a hit code and apply the rule to it."""
        row = self.rows[set_number]
        word = row[way]
        if way == 1:
            row[0], row[1] = row[1], row[0]
        return word

    def snapshot(self):
        return [tuple(row) for row in self.rows]


class Dictionary:
    """The banks of one slice in one direction, with hit and miss counters."""

    def __init__(self, lanes=4):
        if lanes not in (2, 4):
            raise ValueError("lanes must be 2 or 4")
        self.lanes = lanes
        self.banks = [Bank() for _ in range(lanes)]
        self.hits = 0
        self.misses = 0

    def clear(self):
        for bank in self.banks:
            bank.clear()

    def bank_of(self, word_number):
        return self.banks[word_number % self.lanes]

    def count(self, outcome):
        if outcome == MISS:
            self.misses += 1
        else:
            self.hits += 1

    def lookup_line(self, words):
        """Look up and apply every word of a line, in word order."""
        results = []
        for i, word in enumerate(words):
            outcome, set_number = self.bank_of(i).lookup(word)
            self.count(outcome)
            results.append((outcome, set_number))
        return results

    def snapshot(self):
        return [bank.snapshot() for bank in self.banks]
