"""DPSK sync correlator of an EDR packet.

The lane re-reads the samples around the nominal start s0 of the sync
sequence (the sample of its reference symbol). For every timing offset tau in
-8 .. 8 the correlator sums the differential products H[k] = z[k] * conj(z[k-8])
of the ten sync symbols, k = s0 + tau + 8 m (m = 1 .. 10), each turned back by
the known phase step of its symbol. The phase steps are all odd multiples of
45 degrees, so each product is multiplied by sqrt(2) exp(-j step), which needs
only sums and differences of its I and Q parts.

The largest correlation, by the magnitude estimate max + min / 2 (first one on
a tie), gives the timing. Its angle is eight times the carrier frequency per
sample. A peak below dpsk_thr * 8 means basic rate. The carrier phase is
acquired by the carrier loop on the first sync symbol itself (see carrier.py).

window(s0) gives the first and last sample of the window, s0 - 8 and s0 + 88.
step(index, hi, hq, z) takes the context sample index and the differential
product of the sample; z, the filtered sample, is not used. It returns None
until the last sample of the window, and then a dict: found, start (the first
sync symbol's sample, s0 + tau), offset (tau), peak and freq (16-bit signed,
1/65536 cycle per sample).

The correlator keeps nothing across a context switch, so its record is empty.
The lane must deliver the window s0 .. s0 + 88 in one run without gaps.
"""

from .carrier import vector_angle
from .formats import round_shift, sat, to_signed, wrap

SYNC_STEPS = (3, -3, 3, -3, 3, -3, -1, 3, 3, 1)   # phase step of sync symbol m = 1 .. 10, 1/8 cycle
WINDOW = 8                                    # timing offsets -8 .. 8
SYMBOL = 8
LAST = SYMBOL * len(SYNC_STEPS) + WINDOW      # 88
H_SHIFT = 7
ACC_W = 14
THRESHOLD_SHIFT = 3
FREQ_SHIFT = 3
ITERATIONS = 12


def weighted(h, step):
    """h * sqrt(2) exp(-j step 45 degrees) for an odd step."""
    hi = round_shift(h[0], H_SHIFT)
    hq = round_shift(h[1], H_SHIFT)
    total = hi + hq
    difference = hi - hq
    return {
        1: (total, -difference),
        3: (-difference, -total),
        5: (-total, difference),
        7: (difference, total),
    }[step & 7]


def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    return max(a, b) + round_shift(min(a, b), 1)


class DpskSync:
    """Sync sequence correlator. cfg: dpsk_thr (8 bits)."""

    def __init__(self, cfg):
        self.threshold = cfg["dpsk_thr"]
        self.init_state()

    def init_state(self):
        self.start_index = 0
        self.accumulators = [[0, 0] for _ in range(2 * WINDOW + 1)]

    def window(self, sync_start):
        return wrap(sync_start, 16), wrap(sync_start + LAST, 16)

    def start(self, sync_start):
        self.init_state()
        self.start_index = wrap(sync_start, 16)

    def state_bits(self):
        return 0, 0

    def load_state(self, value):
        self.init_state()

    def warm(self, z):
        pass

    def step(self, index, hi, hq, z):
        h = (hi, hq)
        offset = to_signed(index - self.start_index, 16)

        if 0 <= offset <= LAST:
            for m, step in enumerate(SYNC_STEPS, start=1):
                tau = offset - SYMBOL * m
                if -WINDOW <= tau <= WINDOW:
                    term = weighted(h, step)
                    accumulator = self.accumulators[tau + WINDOW]
                    accumulator[0] += term[0]
                    accumulator[1] += term[1]

        if offset != LAST:
            return None
        return self.result()

    def result(self):
        best = 0
        peak = -1
        for position, value in enumerate(self.accumulators):
            assert value[0] == sat(value[0], ACC_W) and value[1] == sat(value[1], ACC_W)
            size = magnitude(value)
            if size > peak:
                best = position
                peak = size
        angle = vector_angle(*self.accumulators[best], iterations=ITERATIONS, prescale=0)
        return {
            "found": int(peak >= self.threshold << THRESHOLD_SHIFT),
            "start": wrap(self.start_index + best - WINDOW, 16),
            "offset": best - WINDOW,
            "peak": peak,
            "freq": round_shift(to_signed(angle, 16), FREQ_SHIFT),
        }
