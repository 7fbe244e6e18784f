import math

from .formats import BitPacker, BitReader, to_signed, wrap

STATES = 8
METRIC_WIDTH = 14                # modulo path metrics
BRANCH_SHIFT = 4
DEPTH = 16                       # register-exchange survivors
SAVED_SURVIVOR = DEPTH - 3       # the three newest bits equal the state
SOFT_SHIFT = 5
SOFT_MAX = 127
FLUSH_BITS = 14

# modulation index and BT per table: 0 serves BR and EDR, 1 serves LE
GFSK_PARAMETERS = ((0.32, 0.5), (0.5, 0.5))


def symbol_weights(bt):
    """Share of a symbol's frequency pulse seen in a one-symbol window.

    The pulse is a one-symbol rectangle filtered by a Gaussian of bandwidth
    bt. The window is aligned with symbol 0, so weights[j] (j = -2 .. 2)
    belongs to the symbol j symbols later. The weights sum to one.
    """
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bt)
    scale = sigma * math.sqrt(2)

    def integral(x):
        return x * math.erf(x / scale) + scale / math.sqrt(math.pi) * math.exp(-(x / scale) ** 2)

    return {j: 0.5 * (integral(1 - j) - 2 * integral(-j) + integral(-1 - j))
            for j in range(-2, 3)}


def expected_table(h, bt):
    """Expected phase change (16-bit signed, 2**16 = one cycle) per pattern.

    Pattern bit 3 is the newest bit b[n], bit 0 the oldest b[n-3]. The
    observation at strobe n spans symbol n-1, so b[n-1] carries weights[0],
    b[n] and b[n-2] the first neighbours, b[n-3] a second neighbour. A 1 bit
    is a positive frequency deviation of h/2 cycles per symbol.
    """
    weights = symbol_weights(bt)
    table = []
    for pattern in range(16):
        sign = [1 if (pattern >> bit) & 1 else -1 for bit in range(4)]
        cycles = 0.5 * h * (weights[0] * sign[2] + weights[1] * sign[3]
                            + weights[-1] * sign[1] + weights[-2] * sign[0])
        table.append(int(math.floor(cycles * 65536 + 0.5)))
    return table


EXPECTED = [expected_table(h, bt) for h, bt in GFSK_PARAMETERS]


def table_of(mode):
    return 1 if mode in (3, 4) else 0


def branch_metric(corr, expected):
    difference = to_signed(corr - expected, 16)
    if difference < 0:
        difference = ~difference
    return difference >> BRANCH_SHIFT


def metric_less(a, b):
    """a < b for modulo path metrics (their spread stays below 2**13)."""
    return wrap(a - b, METRIC_WIDTH) >> (METRIC_WIDTH - 1) == 1


def initial_survivor(state):
    return ((state >> 2) & 1) | (((state >> 1) & 1) << 1) | ((state & 1) << 2)


class Viterbi:
    """Eight-state GFSK detector at symbol rate.

    cfg: mode. step(corr) takes a'[k] at a strobe sample and returns
    (bit, soft) for the bit 15 symbols back, taken from the best state's
    survivor; soft is 8-bit signed, positive for 1, from the metric gap to
    the best state whose survivor holds the opposite bit (127 when none).
    A tie between the two groups decides 0.

    State s = (b[n-1], b[n-2], b[n-3]) with b[n-1] in bit 2. The branch into
    s' = (b[n], b[n-1], b[n-2]) from s = (b[n-1], b[n-2], b[n-3]) has the
    pattern {s', b[n-3]} and the metric (|d| >> 4) with d = a' - E wrapped to
    16 bits and |d| taken as the one's complement for negative d (0 to
    2047). Path metrics are 14-bit modulo values; the lower candidate wins,
    b[n-3] = 0 on a tie. Survivor bit 0 is the newest bit.

    flush() returns the 14 bits still held between the last output and the
    newest fully observed bit, oldest first, without changing the state.
    """

    def __init__(self, cfg):
        self.mode = cfg["mode"]
        self.expected = EXPECTED[table_of(self.mode)]
        self.init_state()

    def init_state(self):
        self.metric = [0] * STATES
        self.survivor = [initial_survivor(s) for s in range(STATES)]

    def warm(self, *args):
        return None

    def _decide(self, position):
        best = [None, None]
        for state in range(STATES):
            group = (self.survivor[state] >> position) & 1
            value = self.metric[state]
            if best[group] is None or metric_less(value, best[group]):
                best[group] = value
        if best[1] is not None and (best[0] is None or metric_less(best[1], best[0])):
            decision = 1
        else:
            decision = 0
        other = best[1 - decision]
        if other is None:
            magnitude = SOFT_MAX
        else:
            gap = wrap(other - best[decision], METRIC_WIDTH)
            magnitude = min(gap >> SOFT_SHIFT, SOFT_MAX)
        return decision, magnitude if decision else -magnitude

    def step(self, corr):
        branch = [branch_metric(corr, e) for e in self.expected]
        metric = [0] * STATES
        survivor = [0] * STATES
        for state in range(STATES):
            candidates = []
            for oldest in (0, 1):
                previous = ((state & 3) << 1) | oldest
                pattern = (state << 1) | oldest
                total = wrap(self.metric[previous] + branch[pattern], METRIC_WIDTH)
                candidates.append((total, previous))
            chosen = candidates[1] if metric_less(candidates[1][0], candidates[0][0]) else candidates[0]
            metric[state] = chosen[0]
            survivor[state] = wrap((self.survivor[chosen[1]] << 1) | (state >> 2), DEPTH)
        self.metric = metric
        self.survivor = survivor
        return self._decide(DEPTH - 1)

    def flush(self):
        return [self._decide(position) for position in range(FLUSH_BITS, 0, -1)]

    def state_bits(self):
        packer = BitPacker()
        packer.add_list("metric", self.metric, METRIC_WIDTH)
        packer.add_list("survivor", [s >> 3 for s in self.survivor], SAVED_SURVIVOR)
        return packer.result()

    def load_state(self, value):
        reader = BitReader(value)
        self.metric = reader.take_list(STATES, METRIC_WIDTH)
        high = reader.take_list(STATES, SAVED_SURVIVOR)
        self.survivor = [(high[s] << 3) | initial_survivor(s) for s in range(STATES)]
