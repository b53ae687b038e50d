# Window engine reference

from collections import Counter

from firn_model import BLOCK_LENGTH, FULL_RANGE, HALF_RANGE, RANGE_BITS, boundary

WINDOW_MASK = (1 << 16) - 1


class EngineStatistics:

    def __init__(self):
        self.blocks = 0
        self.most_block_shifts = 0
        self.longest_run = 0
        self.carries = 0
        self.carries_into_run = 0
        self.longest_run_at_carry = 0
        self.most_carries_between_shifts = 0
        self.most_step_shifts = 0
        self.ceilings = 0
        self.ceilings_into_group = 0
        self.tail_cases = Counter()

    def merge(self, other):
        self.blocks += other.blocks
        self.carries += other.carries
        self.carries_into_run += other.carries_into_run
        self.ceilings += other.ceilings
        self.ceilings_into_group += other.ceilings_into_group
        self.tail_cases.update(other.tail_cases)
        for name in ("most_block_shifts", "longest_run", "longest_run_at_carry",
                     "most_carries_between_shifts", "most_step_shifts"):
            setattr(self, name, max(getattr(self, name), getattr(other, name)))


class WindowEngine:
    """One block through a 16-bit window with one carry bit and an outstanding
    group (a lead bit followed by run copies of 1). Bit position p has weight
    2^-p, so the data bits are positions 1 to k."""

    def __init__(self, profile):
        self.k = profile.k
        self.counts = list(profile.counts)
        self.misfit = not profile.valid
        self.range = HALF_RANGE
        self.window = 0
        self.carry = 0
        self.lead = 0
        self.run = 0
        self.lead_position = -1
        self.shifts = 0
        self.bits = 0
        self.carries_since_shift = 0
        self.stats = EngineStatistics()
        self.stats.blocks = 1

    def _emit(self, position, bit):
        if position <= 0:
            assert bit == 0, "placeholder bit set at position %d" % position
        elif position <= self.k:
            self.bits |= bit << (self.k - position)

    def _flush(self):
        lead = self.lead + self.carry
        assert lead <= 1, "carry into a flushed bit"
        self._emit(self.lead_position, lead)
        for offset in range(1, self.run + 1):
            self._emit(self.lead_position + offset, 1 - self.carry)

    def _shift(self):
        top = self.window >> 15
        self.window = (self.window << 1) & WINDOW_MASK
        if top == 0 or self.carry:
            self._flush()
            self.lead_position += self.run + 1
            self.lead = top
            self.run = 0
            self.carry = 0
        else:
            self.run += 1
            self.stats.longest_run = max(self.stats.longest_run, self.run)
        self.range <<= 1
        self.shifts += 1
        self.carries_since_shift = 0
        assert self.lead_position + self.run + 1 == self.shifts

    def step(self, label):
        if self.misfit:
            return
        if self.counts[label] == 0:
            self.misfit = True
            return

        # Form the subinterval
        total = sum(self.counts)
        below = sum(self.counts[:label])
        lo = self.range * boundary(below, total) >> RANGE_BITS
        hi = self.range * boundary(below + self.counts[label], total) >> RANGE_BITS
        self.counts[label] -= 1
        self.range = hi - lo

        # Add into the window
        self.window += lo
        if self.window >> 16:
            assert self.carry == 0, "second carry before a shift"
            self.carry = 1
            self.window &= WINDOW_MASK
            self.carries_since_shift += 1
            self.stats.carries += 1
            if self.run:
                self.stats.carries_into_run += 1
            self.stats.longest_run_at_carry = max(self.stats.longest_run_at_carry, self.run)
            self.stats.most_carries_between_shifts = max(self.stats.most_carries_between_shifts,
                                                        self.carries_since_shift)

        # Renormalize
        count = 0
        while self.range < HALF_RANGE:
            self._shift()
            count += 1
        assert count <= 8, "%d shifts in one step" % count
        self.stats.most_step_shifts = max(self.stats.most_step_shifts, count)
        self.stats.most_block_shifts = max(self.stats.most_block_shifts, self.shifts)

    def finish(self):
        """Apply the tail and return (u, misfit)."""
        if self.misfit:
            return 0, True

        # The last step that narrows the interval always shifts, so its carry is spent
        assert self.carry == 0, "carry pending at the tail"
        excess = 15 + self.shifts - self.k
        lead = self.lead
        fill = 1
        window = self.window

        # Round the group and window to k bits
        if excess <= 0:
            self.stats.tail_cases["all bits"] += 1
        elif excess >= self.run + 17:
            self.stats.tail_cases["cut above the lead"] += 1
        else:
            if excess < 16:
                self.stats.tail_cases["cut in the window"] += 1
                round_up = window & ((1 << excess) - 1) != 0
                window = (window >> excess) << excess
            else:
                self.stats.tail_cases["cut in the group"] += 1
                round_up = window + self.range > FULL_RANGE
                window = 0
            if round_up:
                self.stats.ceilings += 1
                window += 1 << min(excess, 16)
                if window >> 16:
                    assert lead == 0, "final ceiling reaches a flushed bit"
                    self.stats.ceilings_into_group += 1
                    lead = 1
                    fill = 0
                    window &= WINDOW_MASK

        # Write what lies within k
        self._emit(self.lead_position, lead)
        for offset in range(1, self.run + 1):
            self._emit(self.lead_position + offset, fill)
        for bit in range(16):
            self._emit(self.shifts + bit, (window >> (15 - bit)) & 1)
        return self.bits, False


def engine_dematch(labels, profile):
    assert len(labels) == BLOCK_LENGTH
    engine = WindowEngine(profile)
    for label in labels:
        engine.step(label)
    value, misfit = engine.finish()
    return value, misfit, engine.stats
