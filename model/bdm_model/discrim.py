from .formats import BitPacker, BitReader, round_shift, sat, to_signed, wrap

PRODUCT_WIDTH = 16
PHASE_WIDTH = 16
CORDIC_ITERATIONS = 16
CORDIC_GUARD = 3                 # extra low bits of x and y
ANGLE_GUARD = 2                  # extra low bits of the angle
TIMING_BLOCK = 64
TIMING_SHIFT = 7                 # |a'| >> 7 is summed per phase
TIMING_WIDTH = 11
TIMING_PHASES = 8
ANGLE_WIDTH = PHASE_WIDTH + ANGLE_GUARD
STROBE_GAP_MAX = 4               # samples since the last strobe, saturating


def symbol_samples(mode):
    return 4 if mode == 4 else 8


def is_le(mode):
    return mode in (3, 4)


def _atan_table():
    import math
    scale = 1 << (PHASE_WIDTH + ANGLE_GUARD)
    return [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * scale + 0.5))
            for i in range(CORDIC_ITERATIONS)]


ATAN = _atan_table()


def conjugate_product(zi, zq, wi, wq):
    """H = z * conj(w), rounded by 8 bits and saturated to 16-bit I and Q."""
    real = zi * wi + zq * wq
    imag = zq * wi - zi * wq
    return (sat(round_shift(real, 8), PRODUCT_WIDTH),
            sat(round_shift(imag, 8), PRODUCT_WIDTH))


def cordic_angle(hi, hq):
    """Vectoring CORDIC: angle of (hi, hq) as an 18-bit fraction of a cycle.

    A quarter-turn pre-rotation brings the vector into the right half plane,
    then 16 micro-rotations with 3 guard bits on x and y drive y to zero.
    Shifts are arithmetic (floor). The angle register wraps at 18 bits.
    """
    x = hi << CORDIC_GUARD
    y = hq << CORDIC_GUARD
    quarter = 1 << (ANGLE_WIDTH - 2)
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, quarter
        else:
            x, y, angle = -y, x, -quarter
    else:
        angle = 0
    for i in range(CORDIC_ITERATIONS):
        if y < 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
    return wrap(angle, ANGLE_WIDTH)


def reached(index, start):
    """Sample index is at or after start, with 16-bit wrapping indices."""
    return wrap(index - start, 16) < (1 << 15)


def frequency_at(index, f_nco, f_next, f_from, pending):
    """NCO frequency that the offset removal uses for sample index.

    A new frequency f_next takes effect from sample f_from on. Until then
    the sample gets f_nco. The lane commits f_next once a sample at or after
    f_from has left the unit, so the choice never depends on when the new
    value arrived.
    """
    if pending and reached(index, f_from):
        return f_next
    return f_nco


def phase_of(angle):
    """Round the 18-bit angle to the 16-bit phase (round half up, wrap)."""
    return wrap(round_shift(angle, ANGLE_GUARD), PHASE_WIDTH)


class Discriminator:
    """Delayed conjugate product, CORDIC phase, offset removal and GFSK timing.

    cfg: mode. The symbol delay S is 8 samples, 4 in LE 2M.
    step(zi, zq, index, f_nco) returns a dict for one valid, non-warm sample:
      h      (hi, hq), 16-bit signed, H[k] = z[k] * conj(z[k-S])
      phase  a[k], 16-bit unsigned fraction of a cycle
      corr   a'[k] = a[k] - S * f_nco, wrapped to 16 bits (f_nco signed 16-bit)
      strobe True where (index - tau) mod S == 0 and at least S/2 samples
             have passed since the last strobe, so that a change of tau
             never makes a symbol shorter than S/2
    index is the context sample index (16 bits, wrapping).

    Timing (BR and EDR only): |a'| >> 7 is summed per phase p = index mod 8
    over blocks of 64 samples (the first sample of each phase in a block
    restarts its sum). At the block's last sample (index mod 64 == 63)
    tau_next becomes the phase with the largest sum, the lowest phase on a
    tie, unless the timing is held. tau takes the value of tau_next right
    after each strobe, so a change never skips or repeats a symbol.

    hold(value, index) makes the timing held (1) or free (0) for every block
    end at or after sample index; the sample must not have reached the unit.
    set_timing(tau) loads the strobe phase directly (LE seeding).
    The z delay line is refilled by warm() and not saved.
    """

    def __init__(self, cfg):
        self.mode = cfg["mode"]
        self.delay = symbol_samples(self.mode)
        self.init_state()

    def init_state(self):
        self.line = [(0, 0)] * 8
        self.sums = [0] * TIMING_PHASES
        self.tau = 0
        self.tau_next = 0
        self.held = 0
        self.pending = 0
        self.pending_value = 0
        self.pending_index = 0
        self.since = STROBE_GAP_MAX

    def warm(self, zi, zq):
        self.line = [(zi, zq)] + self.line[:-1]

    def hold(self, value, index):
        self.pending = 1
        self.pending_value = value & 1
        self.pending_index = wrap(index, 16)

    def set_timing(self, tau):
        self.tau = tau % self.delay
        self.tau_next = self.tau

    def _timing(self, corr, index):
        magnitude = -to_signed(corr, PHASE_WIDTH) if corr >> 15 else corr
        magnitude = min(magnitude, (1 << 15) - 1) >> TIMING_SHIFT
        phase = index % TIMING_PHASES
        if index % TIMING_BLOCK < TIMING_PHASES:
            self.sums[phase] = magnitude
        else:
            self.sums[phase] = self.sums[phase] + magnitude
        if index % TIMING_BLOCK != TIMING_BLOCK - 1:
            return
        if self.pending and reached(index, self.pending_index):
            self.held = self.pending_value
            self.pending = 0
        if self.held:
            return
        best = 0
        for p in range(1, TIMING_PHASES):
            if self.sums[p] > self.sums[best]:
                best = p
        self.tau_next = best

    def step(self, zi, zq, index, f_nco):
        wi, wq = self.line[self.delay - 1]
        self.line = [(zi, zq)] + self.line[:-1]
        h = conjugate_product(zi, zq, wi, wq)
        phase = phase_of(cordic_angle(*h))
        corr = wrap(phase - self.delay * f_nco, PHASE_WIDTH)
        distance = min(self.since + 1, STROBE_GAP_MAX)
        strobe = (index - self.tau) % self.delay == 0 and distance >= self.delay // 2
        self.since = 0 if strobe else distance
        if strobe:
            self.tau = self.tau_next
        if not is_le(self.mode):
            self._timing(corr, index)
        return {"h": h, "phase": phase, "corr": corr, "strobe": strobe}

    def state_bits(self):
        packer = BitPacker()
        packer.add_list("sums", self.sums, TIMING_WIDTH)
        packer.add("tau", self.tau, 3)
        packer.add("tau_next", self.tau_next, 3)
        packer.add("held", self.held, 1)
        packer.add("pending", self.pending, 1)
        packer.add("pending_value", self.pending_value, 1)
        packer.add("pending_index", self.pending_index, 16)
        packer.add("since", self.since, 3)
        return packer.result()

    def load_state(self, value):
        reader = BitReader(value)
        self.line = [(0, 0)] * 8
        self.sums = reader.take_list(TIMING_PHASES, TIMING_WIDTH)
        self.tau = reader.take(3)
        self.tau_next = reader.take(3)
        self.held = reader.take(1)
        self.pending = reader.take(1)
        self.pending_value = reader.take(1)
        self.pending_index = reader.take(16)
        self.since = reader.take(3)
