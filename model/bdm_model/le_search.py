from .formats import BitPacker, BitReader, round_shift, sat, to_signed, wrap

INPUT_WIDTH = 11                 # H rounded by 5 bits
FILTER_WIDTH = 15
FILTER_TAPS = 8                  # history kept for S = 8; LE 2M feeds back tap 3
MAGNITUDE_WIDTH = 12
POWER_WIDTH = 23
INDEX_WIDTH = 8
SUM_WIDTH = 22
RECIPROCAL_THREE = 21845         # 2**16 / 3, rounded

SEARCH = 0
DETECTED = 1
DONE = 2


def symbol_samples(mode):
    return 4 if mode == 4 else 8


class LeSearch:
    """LE preamble search, symbol timing and preamble-aided offset estimate.

    Follows the UCLouvain thesis on a low-power software-defined BLE
    transceiver, Sections 5.4 to 5.6, in fixed point. cfg: mode, pre_thr.
    S is 8 (LE 1M) or 4 (LE 2M).

    x[k] = sat11(round_shift(H[k], 5)), for I and Q
    y[k] = sat15(x[k] - round_shift(7 * y[k-S], 3))
    m[k] = sat12(round_shift(y[k], 3)), P[k] = mI^2 + mQ^2
    In SEARCH the first sample with P >= 16 * pre_thr^2 is the detection
    sample d. With o = (k - d) mod 256:
      o in [6S, 7S): peak search, the first sample is taken and a later one
        replaces it only when its P is larger; tau = peak index mod S
      o in [S, 7S): the signed raw phase a[k] is summed
      o = 7S - 1: done, f = round_shift(sum * 21845, 23) for S = 8 and
        round_shift(sum * 21845, 21) for S = 4, that is sum / (6 * S * S)
    step(h, phase, index) returns None or a dict with 'detect' and/or
    'done' = (tau, f). After done the unit stays in DONE until
    init_state(); y keeps running in every state.
    """

    def __init__(self, cfg):
        self.mode = cfg["mode"]
        self.delay = symbol_samples(self.mode)
        self.threshold = 16 * cfg["pre_thr"] * cfg["pre_thr"]
        self.init_state()

    def init_state(self):
        self.line = [(0, 0)] * FILTER_TAPS
        self.state = SEARCH
        self.detect_index = 0
        self.peak = 0
        self.tau = 0
        self.sum = 0

    def warm(self, *args):
        return None

    def _filter(self, h):
        feedback = self.line[self.delay - 1]
        y = []
        for part in (0, 1):
            x = sat(round_shift(h[part], 5), INPUT_WIDTH)
            y.append(sat(x - round_shift(7 * feedback[part], 3), FILTER_WIDTH))
        self.line = [tuple(y)] + self.line[:-1]
        m = [sat(round_shift(v, 3), MAGNITUDE_WIDTH) for v in y]
        return m[0] * m[0] + m[1] * m[1]

    def step(self, h, phase, index):
        power = self._filter(h)
        events = {}
        if self.state == SEARCH:
            if power >= self.threshold:
                self.state = DETECTED
                self.detect_index = wrap(index, INDEX_WIDTH)
                events["detect"] = True
            return events or None
        if self.state != DETECTED:
            return None
        offset = wrap(index - self.detect_index, INDEX_WIDTH)
        s = self.delay
        if offset == 6 * s or (6 * s < offset < 7 * s and power > self.peak):
            self.peak = power
            self.tau = index % s
        if s <= offset < 7 * s:
            self.sum += to_signed(phase, 16)
        if offset == 7 * s - 1:
            shift = 23 if s == 8 else 21
            frequency = round_shift(self.sum * RECIPROCAL_THREE, shift)
            self.state = DONE
            events["done"] = (self.tau, frequency)
        return events or None

    def state_bits(self):
        packer = BitPacker()
        for tap in self.line:
            packer.add("y_i", tap[0], FILTER_WIDTH, signed=True)
            packer.add("y_q", tap[1], FILTER_WIDTH, signed=True)
        packer.add("state", self.state, 2)
        packer.add("detect_index", self.detect_index, INDEX_WIDTH)
        packer.add("peak", self.peak, POWER_WIDTH)
        packer.add("tau", self.tau, 3)
        packer.add("sum", self.sum, SUM_WIDTH, signed=True)
        return packer.result()

    def load_state(self, value):
        reader = BitReader(value)
        self.line = [(reader.take(FILTER_WIDTH, True), reader.take(FILTER_WIDTH, True))
                     for _ in range(FILTER_TAPS)]
        self.state = reader.take(2)
        self.detect_index = reader.take(INDEX_WIDTH)
        self.peak = reader.take(POWER_WIDTH)
        self.tau = reader.take(3)
        self.sum = reader.take(SUM_WIDTH, True)
