from types import SimpleNamespace

from .discrim import frequency_at, reached
from .formats import BitPacker, BitReader, round_shift, sat, sat_unsigned, to_signed, wrap

# MODES
BR = 0
EDR2 = 1
EDR3 = 2
LE1M = 3
LE2M = 4

# STATUS BITS
SOP = 1 << 0
EOP = 1 << 1
DPSK = 1 << 2
RATE_SWITCH = 1 << 3
BASIC_RATE = 1 << 4
SYNC_LOSS = 1 << 5
LENGTH_END = 1 << 6
LE = 1 << 7

# PACKET STATES
SEARCH_GFSK = 0                 # BR/EDR sync word search
PACKET_GFSK = 1                 # GFSK symbols delivered
HOLD_EDR = 2                    # EDR guard and sync window, GFSK decisions dropped
PACKET_DPSK = 3                 # DPSK symbols delivered
SEARCH_LE = 4                   # LE preamble search
ACCESS_LE = 5                   # LE access-address check after the replay

INDEX_W = 16
WARMUP = 32
REPLAY_LIMIT = 224
POWER_BLOCK = 32
TRAILER_HEADER_BITS = 58        # BR/EDR trailer and header, delivered as GFSK
REFERENCE_DELAY = 44            # header end strobe to reference symbol peak, in samples
SYNC_SYMBOLS = 10               # DPSK sync steps dropped ahead of the payload
LE_PREAMBLE = {LE1M: 8, LE2M: 16}
VITERBI_DELAY = 14              # strobes from a symbol's observation to its decision
VITERBI_FLUSH = 14
BASIC_RATE_LEAD = 2             # symbols replayed ahead of a basic-rate payload
TRACK_DELAY = 4                 # strobe to the first sample that uses the tracker's new frequency
HOLD_LEAD = 16                  # match strobe to the first block end with the timing held
END_LEAD = 48                   # decision to the earliest return to the search after a late end


def samples_per_symbol(mode):
    return 4 if mode == LE2M else 8


def default_units():
    """Unit model classes of the lane, one constructor per unit taking cfg."""
    from . import agc, carrier, discrim, dpsk_sync, filter, le_search, sync_word, viterbi
    return SimpleNamespace(
        agc=agc.Agc,
        filter=filter.ChannelFilter,
        discrim=discrim.Discriminator,
        viterbi=viterbi.Viterbi,
        sync_word=sync_word.SyncWord,
        le_search=le_search.LeSearch,
        dpsk_sync=dpsk_sync.DpskSync,
        carrier=carrier.Carrier,
    )


class PowerMonitor:
    """Packet-end power level over 32-sample blocks of the context's own samples.

    The block sum of |zI| + |zQ| is shifted right by the block's gain code and
    by 8, so the level does not follow the AGC. The AGC blocks and these blocks
    both start at sample index 0, so one gain code holds for a whole block.
    Two consecutive blocks below EOP_THR end a packet.
    """

    SUM_W = 19

    def __init__(self, cfg):
        self.threshold = cfg["eop_thr"]
        self.init_state()

    def init_state(self):
        self.block_sum = 0
        self.low_blocks = 0

    def step(self, k, z, gain):
        self.block_sum += abs(z[0]) + abs(z[1])
        if k % POWER_BLOCK != POWER_BLOCK - 1:
            return False
        level = sat_unsigned(self.block_sum >> (gain + 8), 8)
        self.block_sum = 0
        if level < self.threshold:
            self.low_blocks = min(self.low_blocks + 1, 2)
        else:
            self.low_blocks = 0
        return self.low_blocks == 2

    def state_bits(self):
        packer = BitPacker()
        packer.add("block_sum", self.block_sum, self.SUM_W)
        packer.add("low_blocks", self.low_blocks, 2)
        return packer.result()

    def load_state(self, value):
        reader = BitReader(value)
        self.block_sum = reader.take(self.SUM_W)
        self.low_blocks = reader.take(2)


class OffsetTracker:
    """BR/EDR carrier offset, decision directed on the raw phase at the strobes.

    centre is the offset as a phase change per symbol. Each strobe's phase a
    is taken as a one when a > centre, and the error is a - centre - D for a
    one and a - centre + D for a zero, with D the mean phase change of a
    symbol (1/8 cycle at index 0.32). centre moves by the error / 8, rounded
    half up, and is held to +-LIMIT (94 kHz at 1 Msym/s) so that noise
    between packets cannot leave it where the first symbols would be decided
    wrongly. A strobe whose product H has |HI| + |HQ| below FLOOR leaves the
    centre as it is, because the phase of a silent channel says nothing. The
    lane uses f = centre / S per sample, rounded half up. The tracker starts
    at zero with every search and runs on every GFSK strobe.
    """

    WIDTH = 16
    SHIFT = 3
    DEVIATION = 8192
    LIMIT = 6144
    FLOOR = 64

    def __init__(self, cfg):
        self.shift = samples_per_symbol(cfg["mode"]).bit_length() - 1
        self.init_state()

    def init_state(self):
        self.centre = 0

    def step(self, phase, h):
        """Returns the new frequency. The lane uses it from TRACK_DELAY
        samples after the strobe on."""
        if abs(h[0]) + abs(h[1]) < self.FLOOR:
            return round_shift(self.centre, self.shift)
        value = to_signed(phase, 16)
        error = value - self.centre
        error += -self.DEVIATION if error > 0 else self.DEVIATION
        self.centre += round_shift(error, self.SHIFT)
        self.centre = max(-self.LIMIT, min(self.LIMIT, self.centre))
        return round_shift(self.centre, self.shift)

    def state_bits(self):
        return BitPacker().add("centre", self.centre, self.WIDTH, signed=True).result()

    def load_state(self, value):
        self.centre = BitReader(value).take(self.WIDTH, True)


class Channel:
    """Packet sequencer of one context over its raw samples.

    run() takes the context's samples in arrival order, as (I, Q) tuples, and
    returns the beats the lane delivers for it: dicts with bits (bit 0 first
    in time), count, soft (three values, unused ones zero) and status.

    A replay is a seek of the read position to an earlier sample. It is
    preceded by a warm-up of WARMUP samples that only refills the recomputable
    delay lines (channel filter, discriminator delay, interpolator history),
    exactly as a context switch does. Samples before the first one of the
    context read as zero with gain code 0. The packet-end power and the AGC
    see every sample once, on its first read.

    Every rule whose decision the lane can only take some samples after the
    sample it belongs to acts from a fixed later sample index:

    * the offset tracker's new frequency from TRACK_DELAY samples after the
      strobe,
    * the timing hold at a sync-word or access-address match from HOLD_LEAD
      samples after the matching strobe,
    * the return to the search after a packet end at MAXLEN and after an LE
      access-address timeout from the first sample of the first power block
      that starts at least END_LEAD samples after the deciding sample. Until
      then the context stays in its state, and its decisions, symbols and
      power blocks are dropped.
    """

    def __init__(self, cfg, units=None):
        self.cfg = cfg
        self.mode = cfg["mode"]
        self.sps = samples_per_symbol(self.mode)
        self.le = self.mode in (LE1M, LE2M)
        self.edr = self.mode in (EDR2, EDR3)
        self.max_len = cfg["max_len"]
        units = units or default_units()
        self.agc = units.agc(cfg)
        self.filter = units.filter(cfg)
        self.discrim = units.discrim(cfg)
        self.viterbi = units.viterbi(cfg)
        self.sync = units.sync_word(cfg)
        self.power = PowerMonitor(cfg)
        self.offset = OffsetTracker(cfg)
        self.le_search = units.le_search(cfg) if self.le else None
        self.dpsk = units.dpsk_sync(cfg) if self.edr else None
        self.carrier = units.carrier(cfg) if self.edr else None
        self.events = []
        self.frontier = 0
        self.init_state()

    # STATE

    def init_state(self):
        for unit in self.units():
            unit.init_state()
        self.state = SEARCH_LE if self.le else SEARCH_GFSK
        self.f_nco = 0
        self.f_next = 0
        self.f_from = 0
        self.f_pending = 0
        self.ending = 0
        self.resume = 0
        self.anchor = 0
        self.window_last = 0
        self.decisions = 0
        self.drop = 0
        self.delivered = 0
        self.dpsk_count = 0
        self.basic = 0
        self.flags = 0

    def units(self):
        return [unit for unit in (self.filter, self.discrim, self.viterbi, self.sync, self.power, self.offset,
                                  self.le_search, self.dpsk, self.carrier) if unit is not None]

    SEQUENCER_FIELDS = (("state", 3, False), ("f_nco", 16, True), ("anchor", INDEX_W, False),
                        ("window_last", INDEX_W, False), ("decisions", 4, False), ("drop", 2, False),
                        ("delivered", 16, False), ("dpsk_count", 4, False), ("basic", 1, False),
                        ("flags", 8, False), ("f_next", 16, True), ("f_from", INDEX_W, False),
                        ("f_pending", 1, False), ("ending", 1, False), ("resume", INDEX_W, False))

    def state_bits(self):
        packer = BitPacker()
        for name, width, signed in self.SEQUENCER_FIELDS:
            packer.add(name, getattr(self, name), width, signed)
        return packer.result()

    def load_state(self, value):
        reader = BitReader(value)
        for name, width, signed in self.SEQUENCER_FIELDS:
            setattr(self, name, reader.take(width, signed))

    # MAIN LOOP

    def run(self, samples, switch_every=None):
        """Beats of the context. switch_every = n saves the record, clears
        every unit and restores it after every n-th read, as a context switch
        does, to show that the record holds the whole state."""
        from .record import switch
        self.samples = list(samples)
        self.gains = [self.agc.step(i, q) for i, q in self.samples]
        self.beats = []
        self.position = 0
        self.frontier = 0
        reads = 0
        while self.position < len(self.samples):
            self.read(self.position)
            self.position += 1
            reads += 1
            if switch_every and reads % switch_every == 0:
                switch(self)
        return self.beats

    def warm_up(self, target):
        for index in range(target - WARMUP, target):
            sample, gain = self.raw(index)
            z = self.filter.warm(sample[0], sample[1], gain)
            self.discrim.warm(*z)
            if self.carrier is not None:
                self.carrier.warm(z)

    def raw(self, index):
        if index < 0:
            return (0, 0), 0
        return self.samples[index], self.gains[index]

    def seek(self, target, reason):
        distance = self.frontier - target
        if distance > REPLAY_LIMIT:
            raise RuntimeError(f"{reason} replay of {distance} samples exceeds {REPLAY_LIMIT}")
        self.warm_up(target)
        self.position = target - 1
        self.events.append({"event": reason, "sample": target, "replayed": distance})

    def read(self, index):
        sample, gain = self.raw(index)
        k = wrap(index, INDEX_W)
        z = self.filter.step(sample[0], sample[1], gain)
        first = index == self.frontier
        if first:
            self.frontier += 1

        if self.state == PACKET_DPSK:
            symbol = self.carrier.step(k, z)
            if symbol is not None:
                self.dpsk_symbol(symbol, k)
        elif self.state == SEARCH_LE:
            out = self.discrim.step(z[0], z[1], k, 0)
            found = self.le_search.step(out["h"], out["phase"], k)
            if found and "done" in found:
                self.le_replay(index, k, found["done"])
        else:
            self.gfsk(index, k, z)

        if first and self.power.step(k, z, gain) and self.state in (PACKET_GFSK, HOLD_EDR, PACKET_DPSK) \
                and not self.ending:
            self.end_packet(SYNC_LOSS, k)
        if self.ending and wrap(k + 1, INDEX_W) == self.resume:
            self.search_again(k)

    # GFSK PATH

    def gfsk(self, index, k, z):
        if self.f_pending and reached(k, self.f_from):
            self.f_nco = self.f_next
            self.f_pending = 0
        f_nco = frequency_at(k, self.f_nco, self.f_next, self.f_from, self.f_pending)
        out = self.discrim.step(z[0], z[1], k, f_nco)
        if out["strobe"]:
            if not self.le:
                self.f_next = self.offset.step(out["phase"], out["h"])
                self.f_from = wrap(k + TRACK_DELAY, INDEX_W)
                self.f_pending = 1
            decision = self.viterbi.step(out["corr"])
            self.decisions = min(self.decisions + 1, VITERBI_DELAY + 1)
            if self.decisions > VITERBI_DELAY and not self.ending:
                self.gfsk_decision(k, decision)
        if self.state == HOLD_EDR and k == self.window_last:
            self.rate_switch(index)

    def gfsk_decision(self, k, decision):
        bit, soft = decision
        if self.state == SEARCH_GFSK:
            found, _ = self.sync.step(bit)
            if found:
                self.start_packet(k)
                self.anchor = wrap(k + (TRAILER_HEADER_BITS - VITERBI_DELAY) * self.sps, INDEX_W)
        elif self.state == ACCESS_LE:
            found, _ = self.sync.step(bit)
            self.anchor += 1
            if found:
                self.start_packet(k)
            elif self.anchor >= LE_PREAMBLE[self.mode] + 32:
                self.end_late(k)
        elif self.state == PACKET_GFSK:
            if self.drop:
                self.drop -= 1
                return
            self.emit(bit, 1, [soft], k)
            if self.state == PACKET_GFSK and self.edr and not self.basic and not self.ending \
                    and self.delivered == TRAILER_HEADER_BITS:
                self.state = HOLD_EDR
                _, last = self.dpsk.window(wrap(self.anchor + REFERENCE_DELAY, INDEX_W))
                self.window_last = wrap(last, INDEX_W)

    def start_packet(self, k):
        self.state = PACKET_GFSK
        self.delivered = 0
        self.drop = 0
        self.basic = 0
        self.flags = SOP
        self.discrim.hold(1, wrap(k + HOLD_LEAD, INDEX_W))

    def emit(self, bits, count, soft, k, extra=0, settled=False):
        """settled: the packet end is decided with no later sample read, so
        the search starts again from the next sample."""
        status = self.flags | extra | (LE if self.le else 0)
        self.flags = 0
        if count:
            self.delivered = wrap(self.delivered + 1, 16)
            if self.max_len and self.delivered == self.max_len:
                status |= EOP | LENGTH_END
        self.beats.append({"bits": bits, "count": count, "soft": (list(soft) + [0, 0, 0])[:3], "status": status})
        if status & EOP and settled:
            self.search_again(k)
        elif status & EOP:
            self.end_late(k)

    # END OF PACKET

    def end_packet(self, reason, k):
        if self.state == PACKET_GFSK:
            held = self.viterbi.flush()
            remaining = held[len(held) - min(self.decisions, VITERBI_FLUSH):]
            remaining = remaining[self.drop:]
            for position, (bit, soft) in enumerate(remaining):
                last = position == len(remaining) - 1
                self.emit(bit, 1, [soft], k, (EOP | reason) if last else 0, settled=True)
                if self.state != PACKET_GFSK:
                    return
            if remaining:
                return
        self.emit(0, 0, [], k, EOP | reason, settled=True)

    def end_late(self, k):
        """Packet end at MAXLEN or LE access timeout, decided at sample k."""
        self.ending = 1
        self.resume = wrap(((k + END_LEAD - 1) | (POWER_BLOCK - 1)) + 1, INDEX_W)

    def search_again(self, k):
        self.viterbi.init_state()
        self.sync.init_state()
        self.offset.init_state()
        self.f_nco = 0
        self.f_next = 0
        self.f_from = 0
        self.f_pending = 0
        self.ending = 0
        self.resume = 0
        self.decisions = 0
        self.drop = 0
        self.flags = 0
        self.anchor = 0
        if self.le:
            self.le_search.init_state()
            self.state = SEARCH_LE
        else:
            self.discrim.hold(0, wrap(k + 1, INDEX_W))
            self.state = SEARCH_GFSK

    # LE REPLAY

    def absolute(self, index, k):
        return index + to_signed(k - wrap(index, INDEX_W), INDEX_W)

    def le_replay(self, index, k, done):
        tau, frequency = done
        peak = index - (k - tau) % self.sps
        self.f_nco = sat(frequency, 16)
        self.f_pending = 0
        self.discrim.init_state()
        self.discrim.set_timing(tau)
        self.viterbi.init_state()
        self.sync.init_state()
        self.decisions = 0
        self.anchor = 0
        self.state = ACCESS_LE
        self.seek(peak, "le_replay")

    # EDR RATE SWITCH

    def rate_switch(self, index):
        nominal = wrap(self.anchor + REFERENCE_DELAY, INDEX_W)
        first, last = self.dpsk.window(nominal)
        first = self.absolute(index, first)
        last = self.absolute(index, last)
        self.dpsk.start(nominal)
        self.seek(first, "dpsk_correlation")
        result = None
        for position in range(first, last + 1):
            sample, gain = self.raw(position)
            z = self.filter.step(sample[0], sample[1], gain)
            out = self.discrim.step(z[0], z[1], wrap(position, INDEX_W), 0)
            result = self.dpsk.step(wrap(position, INDEX_W), out["h"][0], out["h"][1], z)
        if result is None:
            raise RuntimeError("sync correlator gave no result at the window end")
        self.events[-1].update(result)
        if result["found"]:
            self.carrier.seed(result)
            self.state = PACKET_DPSK
            self.dpsk_count = 0
            self.seek(self.absolute(index, result["start"]), "dpsk_replay")
        else:
            self.state = PACKET_GFSK
            self.basic = 1
            self.flags = BASIC_RATE
            self.viterbi.init_state()
            self.decisions = 0
            self.drop = BASIC_RATE_LEAD
            header_end = self.absolute(index, self.anchor)
            self.seek(header_end - (BASIC_RATE_LEAD - 1) * self.sps, "basic_rate_replay")

    def dpsk_symbol(self, symbol, k):
        if self.ending:
            return
        bits, soft = symbol
        extra = DPSK
        if self.dpsk_count <= SYNC_SYMBOLS:
            self.dpsk_count += 1
            if self.dpsk_count <= SYNC_SYMBOLS:
                return
            extra |= RATE_SWITCH
        value = 0
        for position, bit in enumerate(bits):
            value |= bit << position
        self.emit(value, len(bits), soft, k, extra)
