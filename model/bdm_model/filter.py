from .formats import round_shift, sat, to_signed

TAPS = 17
COEF_SETS = 2
SAMPLE_WIDTH = 12
GAIN_MAX = 7


def coefficient_set(mode):
    """Set 1 serves LE 2M (2 Msym/s), set 0 every 1 Msym/s mode."""
    return 1 if mode == 4 else 0


class ChannelFilter:
    """17-tap symmetric FIR on raw I and Q, followed by the AGC shift.

    cfg: mode, coef (two lists of nine 10-bit values, tap 8 is the centre,
    1.0 = 256). Coefficient c[i] weights x[k-i] and x[k-16+i], c[8] weights
    x[k-8]. The sample's gain code g (left shift 0 to 7) is folded into the
    rounding point: z = sat12(round_shift(acc, 8 - g)), so a weak signal
    keeps the fraction bits of the filter sum.

    The delay line is refilled from warm-up samples and never saved, so
    state_bits() is empty. warm() returns z as well, because the
    discriminator's delay line is refilled from the warm-up output.
    """

    def __init__(self, cfg):
        self.mode = cfg["mode"]
        coef = cfg["coef"][coefficient_set(self.mode)]
        self.coef = [to_signed(c, 10) for c in coef]
        self.init_state()

    def init_state(self):
        self.line = [(0, 0)] * TAPS

    def _shift(self, i, q):
        self.line = [(i, q)] + self.line[:-1]

    def _output(self, gain):
        result = []
        for part in (0, 1):
            acc = self.coef[8] * self.line[8][part]
            for tap in range(8):
                pair = self.line[tap][part] + self.line[16 - tap][part]
                acc += self.coef[tap] * pair
            result.append(sat(round_shift(acc, 8 - gain), SAMPLE_WIDTH))
        return tuple(result)

    def step(self, i, q, gain):
        """One sample (signed 12-bit I and Q, gain 0 to 7); returns (zi, zq)."""
        self._shift(i, q)
        return self._output(gain)

    def warm(self, i, q, gain):
        self._shift(i, q)
        return self._output(gain)

    def state_bits(self):
        return 0, 0

    def load_state(self, value):
        self.init_state()
