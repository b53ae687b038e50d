# Firn-DDM reference model

import functools
from collections import namedtuple

BLOCK_LENGTH = 128
LABELS_PER_BEAT = 16
BEATS_PER_BLOCK = 8
PROFILE_COUNT = 32
SCHEDULE_SIZE = 32
K_LIMIT = 240
DATA_WORDS = 4
LATENCY = 550

HALF_RANGE = 1 << 15
FULL_RANGE = 1 << 16
RANGE_BITS = 16

WORD_MASK = (1 << 64) - 1
LABEL_MASK = (1 << 32) - 1
PROFILE_MASK = (1 << 46) - 1

HEADER_SYNC = 0xC35A
CHECK_SYNC = 0x3CA5
OP_PROFILE = 1
OP_SCHEDULE_ENTRY = 2
OP_SCHEDULE_LENGTH = 3
OP_SCHEDULE_RESTART = 4
PAYLOAD_LENGTH = {
    OP_PROFILE: 2,
    OP_SCHEDULE_ENTRY: 1,
    OP_SCHEDULE_LENGTH: 1,
    OP_SCHEDULE_RESTART: 0,
}

# Q(N) = ceil(2^23 / N), entry 0 unused
RECIPROCAL = (0,) + tuple(-(-(1 << 23) // total) for total in range(1, BLOCK_LENGTH + 1))


def boundary(count, total):
    return count * RECIPROCAL[total] >> 7


BOUNDARIES = tuple(tuple(boundary(count, total) for count in range(total + 1)) for total in range(BLOCK_LENGTH + 1))


# Profiles

class Profile(namedtuple("Profile", "counts k reserved")):

    @classmethod
    def from_word(cls, word):
        counts = tuple((word >> (8 * label)) & 0xFF for label in range(4))
        return cls(counts, (word >> 32) & 0xFF, (word >> 40) & 0x3F)

    @classmethod
    def make(cls, counts, k, reserved=0):
        return cls(tuple(counts), k, reserved)

    @property
    def word(self):
        word = self.k << 32 | self.reserved << 40
        for label, count in enumerate(self.counts):
            word |= count << (8 * label)
        return word

    @property
    def valid(self):
        return sum(self.counts) == BLOCK_LENGTH and self.k <= K_LIMIT

    @property
    def record_length(self):
        return -(-(self.k + BLOCK_LENGTH) // 64)


# Interval arithmetic

class Coder:

    def __init__(self, counts):
        self.counts = list(counts)
        self.range = HALF_RANGE
        self.low = 0
        self.shifts = 0

    def bounds(self, label):
        total = sum(self.counts)
        below = sum(self.counts[:label])
        lo = self.range * boundary(below, total) >> RANGE_BITS
        hi = self.range * boundary(below + self.counts[label], total) >> RANGE_BITS
        return lo, hi

    def step(self, label):
        lo, hi = self.bounds(label)
        self.low += lo
        self.range = hi - lo
        self.counts[label] -= 1
        while self.range < HALF_RANGE:
            self.range <<= 1
            self.low <<= 1
            self.shifts += 1


def final_value(low, range_, shifts, k):
    excess = 15 + shifts - k
    if excess <= 0:
        return low << -excess
    ceiling = -(-low >> excess)
    if ceiling < 1 << k and ceiling << excess < low + range_:
        return ceiling
    return low >> excess


def dematch(labels, profile):
    """Return (u, misfit) for one block of 128 labels."""
    assert len(labels) == BLOCK_LENGTH
    if not profile.valid:
        return 0, True
    coder = Coder(profile.counts)
    for label in labels:
        if coder.counts[label] == 0:
            return 0, True
        coder.step(label)
    return final_value(coder.low, coder.range, coder.shifts, profile.k), False


def match(value, profile):
    """Return the 128 labels that the transmit matcher sends for the k-bit input value."""
    assert profile.valid and 0 <= value < 1 << profile.k
    k = profile.k
    coder = Coder(profile.counts)
    labels = []
    for _ in range(BLOCK_LENGTH):
        target = value << (15 + coder.shifts)
        chosen = None
        for label in range(4):
            if coder.counts[label] == 0:
                continue
            lo, hi = coder.bounds(label)
            if target < (coder.low + hi) << k:
                chosen = label
                break
        assert chosen is not None
        coder.step(chosen)
        labels.append(chosen)
    return labels


@functools.lru_cache(maxsize=None)
def width_bound(counts):
    """Return B with every final interval of the composition narrower than B x 2^-2048."""
    # Each step gives hi - lo <= R x dF / 2^16 + 1 with R >= 2^15, so the step's
    # width ratio is at most (dF + 2) / 2^16, or dF / 2^16 when F(C_lo) = 0 makes
    # lo exact. The largest product over all orders is found on the lattice of
    # remaining counts.
    n0, n1, n2, n3 = counts
    stride2 = n3 + 1
    stride1 = stride2 * (n2 + 1)
    stride0 = stride1 * (n1 + 1)
    best = [1] * (stride0 * (n0 + 1))
    index = 0
    for m0 in range(n0 + 1):
        for m1 in range(n1 + 1):
            for m2 in range(n2 + 1):
                for m3 in range(n3 + 1):
                    total = m0 + m1 + m2 + m3
                    if total:
                        scale = BOUNDARIES[total]
                        edge1 = scale[m0]
                        edge2 = scale[m0 + m1]
                        edge3 = scale[m0 + m1 + m2]
                        largest = 0
                        if m0:
                            largest = edge1 * best[index - stride0]
                        if m1:
                            largest = max(largest, (edge2 - edge1 + (2 if edge1 else 0)) * best[index - stride1])
                        if m2:
                            largest = max(largest, (edge3 - edge2 + (2 if edge2 else 0)) * best[index - stride2])
                        if m3:
                            largest = max(largest, (FULL_RANGE - edge3 + (2 if edge3 else 0)) * best[index - 1])
                        best[index] = largest
                    index += 1
    return best[-1]


@functools.lru_cache(maxsize=None)
def max_k(counts):
    """Largest k, at most 240, for which every k-bit input is sure to give its own sequence."""
    if isinstance(counts, Profile):
        counts = counts.counts
    if sum(counts) != BLOCK_LENGTH:
        raise ValueError("composition does not add up to 128")
    # An interval no wider than 2^-k holds at most one multiple of 2^-k, so this
    # k is one to one. It can fall one short of the largest such k.
    bound = 2048 - (width_bound(counts) - 1).bit_length()
    return max(0, min(K_LIMIT, bound))


# Blocks and records

BlockResult = namedtuple("BlockResult", "value k misfit")


def dematch_block(labels, word):
    profile = Profile.from_word(word)
    value, misfit = dematch(labels, profile)
    return BlockResult(value, profile.k, misfit)


def data_field(value, k):
    """Data bits in record order (bit 0 is the most significant bit of u)."""
    if k == 0:
        return 0
    return int(format(value, "0%db" % k)[::-1], 2)


def data_words(value, k, count=DATA_WORDS):
    field = data_field(value, k)
    return [(field >> (64 * word)) & WORD_MASK for word in range(count)]


def sign_field(signs):
    field = 0
    for amplitude, sign in enumerate(signs):
        field |= (sign & 1) << amplitude
    return field


def record_words(value, k, signs):
    assert len(signs) == BLOCK_LENGTH
    field = data_field(value, k) | sign_field(signs) << k
    length = -(-(k + BLOCK_LENGTH) // 64)
    return [(field >> (64 * word)) & WORD_MASK for word in range(length)]


def label_words(labels):
    words = []
    for word in range(4):
        packed = 0
        for amplitude in range(32):
            packed |= labels[32 * word + amplitude] << (2 * amplitude)
        words.append(packed)
    return words


def labels_from_words(words):
    return [(words[amplitude // 32] >> (2 * (amplitude % 32))) & 3 for amplitude in range(BLOCK_LENGTH)]


# Beats and packets

Beat = namedtuple("Beat", "valid label sign")


def block_beats(labels, signs):
    beats = []
    for beat in range(BEATS_PER_BLOCK):
        label = 0
        sign = 0
        for amplitude in range(LABELS_PER_BEAT):
            label |= labels[16 * beat + amplitude] << (2 * amplitude)
            sign |= (signs[16 * beat + amplitude] & 1) << amplitude
        beats.append(Beat(1, label, sign))
    return beats


def check_label(labels):
    folded = 0
    for label in labels:
        folded ^= label
    return ~folded & LABEL_MASK


def packet(opcode, index=0, payload=(), length=None, payload_sign=0):
    if length is None:
        length = len(payload)
    header = opcode & 0xF | (length & 0xF) << 4 | (index & 0x1F) << 8
    beats = [Beat(0, header, HEADER_SYNC)]
    beats += [Beat(0, label & LABEL_MASK, payload_sign) for label in payload]
    beats.append(Beat(0, check_label([beat.label for beat in beats]), CHECK_SYNC))
    return beats


def profile_packet(index, word):
    return packet(OP_PROFILE, index, [word & LABEL_MASK, (word >> 32) & 0x3FFF])


def schedule_entry_packet(index, profile_index):
    return packet(OP_SCHEDULE_ENTRY, index, [profile_index & 0x1F])


def schedule_length_packet(length):
    return packet(OP_SCHEDULE_LENGTH, 0, [length & 0x3F])


def schedule_restart_packet():
    return packet(OP_SCHEDULE_RESTART)


# Slice stream

Record = namedtuple("Record", "block profile_index words misfit")


class Slice:
    """Accepted beats in, records out. The first word of a record is driven
    LATENCY edges after the edge that samples the block's last beat."""

    def __init__(self):
        self.table = [None] * PROFILE_COUNT
        self.reset()

    def reset(self):
        self.schedule = [0] * SCHEDULE_SIZE
        self.length = 1
        self.pointer = 0
        self.block = 0
        self.labels = []
        self.signs = []
        self.open_packet = None

    def bist(self):
        self.reset()
        self.table = [0] * PROFILE_COUNT

    def accept(self, beat):
        if beat.valid:
            self.open_packet = None
            return self._data(beat)
        if self.open_packet is None:
            if beat.sign == HEADER_SYNC:
                self.open_packet = [beat.label]
            return None
        self.open_packet.append(beat.label)
        header = self.open_packet[0]

        # The header's length field places the check beat, also for a packet that is dropped later
        if len(self.open_packet) == ((header >> 4) & 0xF) + 2:
            labels = self.open_packet
            self.open_packet = None
            if beat.sign == CHECK_SYNC and labels[-1] == check_label(labels[:-1]):
                self._apply(labels[0], labels[1:-1])
        return None

    def _apply(self, header, payload):
        opcode = header & 0xF
        index = (header >> 8) & 0x1F
        if header >> 13 or PAYLOAD_LENGTH.get(opcode) != (header >> 4) & 0xF:
            return
        if opcode == OP_PROFILE:
            self.table[index] = payload[0] | (payload[1] & 0x3FFF) << 32
        elif opcode == OP_SCHEDULE_ENTRY:
            self.schedule[index] = payload[0] & 0x1F
        elif opcode == OP_SCHEDULE_LENGTH:
            length = payload[0] & 0x3F
            if 1 <= length <= SCHEDULE_SIZE:
                self.length = length
        else:
            self.pointer = 0

    def _data(self, beat):
        self.labels += [(beat.label >> (2 * amplitude)) & 3 for amplitude in range(LABELS_PER_BEAT)]
        self.signs += [(beat.sign >> amplitude) & 1 for amplitude in range(LABELS_PER_BEAT)]
        if len(self.labels) < BLOCK_LENGTH:
            return None

        # Take the profile and step the schedule
        # A pointer left at or above a shortened length wraps to 0 at its next step.
        profile_index = self.schedule[self.pointer]
        self.pointer = self.pointer + 1 if self.pointer + 1 < self.length else 0
        word = self.table[profile_index]
        if word is None:
            raise ValueError("block %d uses profile %d, which was never written" % (self.block, profile_index))

        result = dematch_block(self.labels, word)
        value = 0 if result.misfit else result.value
        record = Record(self.block, profile_index, record_words(value, result.k, self.signs), result.misfit)
        self.block += 1
        self.labels = []
        self.signs = []
        return record
