"""Carrier and timing loops with the DPSK slicers (EDR payload).

The unit runs on filtered samples z (12-bit I and Q) of one context. A linear
interpolator places one strobe and one mid sample per symbol (8 samples per
symbol), a Gardner detector on the strobe and mid samples moves the strobe,
and the derotator subtracts the NCO phase from the angle of each strobe. The
phase detector measures the distance of the derotated angle to the nearest
multiple of 45 degrees, and a PI filter turns it into a phase and a frequency
correction for the NCO.

Timing rules, all counted in samples of the context:

* A strobe or mid event happens on the sample k that completes the pair
  z[k-1], z[k]. The interpolation point is k - 1 + mu / 256.
* The timing step computed at strobe n moves strobe n + 1, which lies 7 to 9
  samples later.
* A carrier correction computed at the strobe of sample k is due at sample
  k + 12: the NCO update that produces the phase of sample k + 12 adds it.
  A pending correction counts the NCO updates it still has to wait for. Up to
  two are pending, they take the two slots in turn, and both are part of the
  state.
* The first strobe after seed() acquires the carrier phase: its derotated
  angle becomes the reference (zero), and the difference is added at once to
  the NCO phase of the following samples.

step(index, z) takes the context sample index and the filtered sample (i, q)
and returns None, or for each strobe after the first the differential symbol
as (bits, soft): lists of two or three values, first bit in time first, soft
values positive for a one. The ten symbols of the sync sequence come out as
well, and the lane drops them.
"""

from .formats import BitPacker, BitReader, round_shift, sat, to_signed, wrap

PHASE_W = 16
SAMPLES_PER_SYMBOL = 8
MID_COUNT = 4
CARRIER_DELAY = 12
KP_SHIFT = 2            # phase correction, error / 4
KI_SHIFT = 8            # frequency correction, error / 256 per sample
TED_SHIFT = 6           # Gardner product of 9-bit samples to timing step in 1/256 sample
STEP_LIMIT = 64         # timing step saturation, 1/4 sample
SOFT_SHIFT = 6          # angular distance to 8-bit soft value
DUE_SLOTS = 2

MODE_EDR2 = 1
MODE_EDR3 = 2

# atan(2^-i) in 1/65536 cycle
CORDIC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_ITERATIONS = 8
CORDIC_PRESCALE = 1


def vector_angle(i, q, iterations=CORDIC_ITERATIONS, prescale=CORDIC_PRESCALE):
    """Angle of (i, q) in 1/65536 cycle, by CORDIC vectoring.

    The left half plane is first turned by 90 degrees, then each iteration
    drives q towards zero with truncating shifts. The result wraps to 16 bits.
    """
    angle = 0
    if i < 0:
        if q >= 0:
            i, q, angle = q, -i, 16384
        else:
            i, q, angle = -q, i, -16384
    i <<= prescale
    q <<= prescale
    for n in range(iterations):
        if q >= 0:
            i, q, angle = i + (q >> n), q - (i >> n), angle + CORDIC_ATAN[n]
        else:
            i, q, angle = i - (q >> n), q + (i >> n), angle - CORDIC_ATAN[n]
    return wrap(angle, PHASE_W)


def triangle(x):
    """Signed distance of phase x to the nearer of 0 and one half cycle.

    Positive for x in the upper half cycle, range -16384 .. 16384.
    """
    s = to_signed(x, PHASE_W)
    if s > 16384:
        return 32768 - s
    if s < -16384:
        return -32768 - s
    return s


def slice_symbol(mode, diff):
    """Gray-mapped decisions and soft values of differential phase diff.

    Returns (bits, soft), first bit first. A bit is one when its distance is
    positive.
    """
    if mode == MODE_EDR3:
        distances = [
            (triangle(wrap(diff - 28672, PHASE_W)), SOFT_SHIFT),
            (triangle(wrap(diff - 12288, PHASE_W)), SOFT_SHIFT),
            (triangle(wrap(2 * (diff - 4096), PHASE_W)), SOFT_SHIFT + 1),
        ]
    else:
        distances = [
            (triangle(wrap(-diff, PHASE_W)), SOFT_SHIFT),
            (-triangle(wrap(diff + 16384, PHASE_W)), SOFT_SHIFT),
        ]
    bits = [int(distance > 0) for distance, _ in distances]
    soft = [sat(round_shift(distance, shift), 8) for distance, shift in distances]
    return bits, soft


def interpolate(previous, current, mu):
    """Linear interpolation at previous + mu / 256 of a sample step."""
    return tuple(p + round_shift(mu * (c - p), 8) for p, c in zip(previous, current))


def narrow(x):
    """A 12-bit sample pair rounded to 9 bits for the timing detector."""
    return tuple(round_shift(v, 4) for v in x)


class Carrier:
    """Interpolator, timing loop, NCO, phase detector, PI filter and slicers.

    cfg: mode selects the slicer (1 pi/4-DQPSK, 2 8DPSK). seed(result) starts
    a packet with the sync correlator's frequency estimate (freq): the next
    valid non-warm sample is the first sync symbol's sample ("start").
    """

    def __init__(self, cfg):
        self.mode = cfg["mode"]
        self.init_state()

    # STATE
    def init_state(self):
        self.phase = 0
        self.freq = 0
        self.due = [[0, 0, 0, 0] for _ in range(DUE_SLOTS)]  # valid, updates to wait, dphase, dfreq
        self.slot = 0
        self.mu = 0
        self.step_mu = 0
        self.count = SAMPLES_PER_SYMBOL - 2
        self.first = 1
        self.strobe = (0, 0)
        self.mid = (0, 0)
        self.reference = 0
        self.previous = (0, 0)

    def seed(self, result):
        self.init_state()
        self.freq = sat(result["freq"], PHASE_W)

    def state_bits(self):
        packer = BitPacker()
        packer.add("phase", self.phase, 16)
        packer.add("freq", self.freq, 16, signed=True)
        for slot, (valid, wait, dphase, dfreq) in enumerate(self.due):
            packer.add(f"due{slot}_valid", valid, 1)
            packer.add(f"due{slot}_wait", wait, 4)
            packer.add(f"due{slot}_phase", dphase, 12, signed=True)
            packer.add(f"due{slot}_freq", dfreq, 6, signed=True)
        packer.add("slot", self.slot, 1)
        packer.add("mu", self.mu, 8)
        packer.add("step_mu", self.step_mu, 8, signed=True)
        packer.add("count", self.count, 4)
        packer.add("first", self.first, 1)
        packer.add("strobe_i", self.strobe[0], 9, signed=True)
        packer.add("strobe_q", self.strobe[1], 9, signed=True)
        packer.add("mid_i", self.mid[0], 9, signed=True)
        packer.add("mid_q", self.mid[1], 9, signed=True)
        packer.add("reference", self.reference, 16)
        return packer.result()

    def load_state(self, value):
        reader = BitReader(value)
        self.phase = reader.take(16)
        self.freq = reader.take(16, signed=True)
        for slot in range(DUE_SLOTS):
            self.due[slot] = [reader.take(1), reader.take(4), reader.take(12, signed=True),
                              reader.take(6, signed=True)]
        self.slot = reader.take(1)
        self.mu = reader.take(8)
        self.step_mu = reader.take(8, signed=True)
        self.count = reader.take(4)
        self.first = reader.take(1)
        self.strobe = (reader.take(9, signed=True), reader.take(9, signed=True))
        self.mid = (reader.take(9, signed=True), reader.take(9, signed=True))
        self.reference = reader.take(16)

    # SAMPLES
    def warm(self, z):
        self.previous = tuple(z)

    def step(self, index, z):
        z = tuple(z)
        theta = self.phase
        freq = self.freq
        self.count = (self.count + 1) & 15

        position = self.mu + self.step_mu
        strobe = self.count == SAMPLES_PER_SYMBOL + (position >> 8)
        mid = self.count == MID_COUNT
        result = None

        if mid:
            self.mid = narrow(interpolate(self.previous, z, self.mu))

        if strobe:
            mu = wrap(position, 8)
            x = interpolate(self.previous, z, mu)
            timing = narrow(x)

            # timing detector
            step_mu = 0
            if not self.first:
                ted = sum((c - p) * m for c, p, m in zip(timing, self.strobe, self.mid))
                step_mu = max(-STEP_LIMIT, min(STEP_LIMIT, -round_shift(ted, TED_SHIFT)))
            self.mu = mu
            self.step_mu = step_mu
            self.strobe = timing
            self.count = 0

            # derotator and phase detector
            rotation = theta + round_shift((mu - 256) * freq, 8)
            phi = wrap(vector_angle(*x) - rotation, PHASE_W)
            if self.first:
                acquire = phi
                phi = 0
            else:
                error = to_signed(phi, 13)
                slot = self.slot
                assert not self.due[slot][0], "third pending correction"
                self.slot ^= 1
                self.due[slot] = [1, CARRIER_DELAY - 1, round_shift(error, KP_SHIFT),
                                  round_shift(error, KI_SHIFT)]
                result = slice_symbol(self.mode, wrap(phi - self.reference, PHASE_W))
            self.reference = phi

        self.previous = z

        # NCO update for the next sample
        dphase = 0
        dfreq = 0
        for entry in self.due:
            if not entry[0]:
                continue
            if entry[1] == 0:
                dphase += entry[2]
                dfreq += entry[3]
                entry[0] = 0
            else:
                entry[1] -= 1
        self.phase = wrap(theta + freq + dphase, PHASE_W)
        self.freq = sat(freq + dfreq, PHASE_W)
        if strobe and self.first:
            self.phase = wrap(self.phase + acquire, PHASE_W)
            self.first = 0
        return result
