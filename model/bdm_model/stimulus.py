import math

import numpy as np

from .formats import sat

SAMPLE_RATE = 8e6
SAMPLE_FULL_SCALE = 2047

# MODES
BR = 0
EDR2 = 1
EDR3 = 2
LE1M = 3
LE2M = 4

MODE_NAMES = {BR: "BR", EDR2: "EDR 2M", EDR3: "EDR 3M", LE1M: "LE 1M", LE2M: "LE 2M"}

# GFSK SETTINGS PER MODE: symbol rate, modulation index
GFSK_RATE = {BR: 1e6, EDR2: 1e6, EDR3: 1e6, LE1M: 1e6, LE2M: 2e6}
GFSK_INDEX = {BR: 0.32, EDR2: 0.32, EDR3: 0.32, LE1M: 0.5, LE2M: 0.5}
GFSK_BT = 0.5

# EDR FRAME
EDR_GUARD_US = 5.0
RRC_ROLLOFF = 0.4
RRC_SPAN = 4                                # symbols on each side of the peak

# Phase steps of the ten DPSK symbols after the reference symbol, in units of pi/4.
SYNC_STEPS = (3, -3, 3, -3, 3, -3, -1, 3, 3, 1)

# Gray maps from bits (first bit in time first) to phase step in units of pi/4
DQPSK_STEP = {(0, 0): 1, (0, 1): 3, (1, 1): -3, (1, 0): -1}
D8PSK_STEP = {(0, 0, 0): 0, (0, 0, 1): 1, (0, 1, 1): 2, (0, 1, 0): 3,
              (1, 1, 0): 4, (1, 1, 1): -3, (1, 0, 1): -2, (1, 0, 0): -1}

BR_TRAILER_BITS = 4
BR_HEADER_BITS = 54
EDR_TRAILER_SYMBOLS = 2


def word_bits(word, count):
    """Bits of an integer, least significant first, as sent on air."""
    return [(word >> i) & 1 for i in range(count)]


def alternating(first, count):
    return [(first + i) & 1 for i in range(count)]


def sync_steps_for(mode):
    return list(SYNC_STEPS)


def symbol_bits(mode, step):
    """Bits carried by a DPSK phase step (units of pi/4)."""
    table = DQPSK_STEP if mode == EDR2 else D8PSK_STEP
    for bits, value in table.items():
        if value == step or (value == 4 and step == -4):
            return bits
    raise ValueError(step)


# GFSK PHASE PULSE

def _q(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def _phase_pulse_table(points_per_symbol=1024, span=3):
    """Integral of the Gaussian frequency pulse (BT 0.5), 0 to 1/2, time in symbols."""
    alpha = 2.0 * math.pi * GFSK_BT / math.sqrt(math.log(2.0))
    inv_root = 1.0 / math.sqrt(2.0 * math.pi)

    def primitive(x):
        return x * _q(alpha * x) - inv_root * math.exp(-0.5 * (alpha * x) ** 2) / alpha

    times = np.arange(-span * points_per_symbol, span * points_per_symbol + 1) / points_per_symbol
    values = np.array([0.5 * (primitive(t - 0.5) - primitive(t + 0.5) + 1.0) for t in times])
    return times, values


_PULSE_TIMES, _PULSE_VALUES = _phase_pulse_table()


def gfsk_phase(bits, times, index):
    """Phase in radians at the given times (in symbols, symbol n spans [n, n+1))."""
    values = np.asarray(bits, dtype=float) * 2.0 - 1.0
    half_sums = np.concatenate(([0.0], np.cumsum(values) * 0.5))
    span = 3
    phase = np.zeros(len(times))
    centre = np.floor(times).astype(int)
    low = np.clip(centre - span - 1, 0, len(values))
    phase += half_sums[low]
    for offset in range(-span - 1, span + 2):
        n = centre - offset
        inside = (n >= 0) & (n < len(values)) & (n >= low)
        if not inside.any():
            continue
        relative = times - (n + 0.5)
        pulse = np.interp(relative, _PULSE_TIMES, _PULSE_VALUES)
        phase += np.where(inside, values[np.clip(n, 0, len(values) - 1)] * pulse, 0.0)
    return 2.0 * math.pi * index * phase


def rrc_pulse(t, rolloff=RRC_ROLLOFF):
    """Root-raised-cosine pulse, t in symbols, peak 1 at t = 0."""
    t = np.asarray(t, dtype=float)
    beta = rolloff
    out = np.empty_like(t)
    for i, x in enumerate(t):
        if abs(x) < 1e-9:
            out[i] = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(x) - 1.0 / (4.0 * beta)) < 1e-9:
            out[i] = (beta / math.sqrt(2.0)) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                                + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
        else:
            num = math.sin(math.pi * x * (1 - beta)) + 4 * beta * x * math.cos(math.pi * x * (1 + beta))
            den = math.pi * x * (1 - (4 * beta * x) ** 2)
            out[i] = num / den
    return out / (1.0 - beta + 4.0 * beta / math.pi)


# PACKETS

class Packet:
    """A generated packet: raw samples and what the demodulator must deliver.

    delivered is the list of symbols after the access code or access address,
    each a tuple of bits (first bit in time first). start_sample is the index
    of the first packet sample in the returned sample list.
    """

    def __init__(self):
        self.samples = []
        self.delivered = []
        self.gfsk_symbols = 0
        self.dpsk_symbols = 0
        self.marks = {}


def _bits(rng, count):
    return [int(b) for b in rng.integers(0, 2, count)]


def make_sync_word(seed):
    """A test sync word with balanced ones and a low correlation at every shift."""
    rng = np.random.default_rng(seed)
    best = None
    for _ in range(200):
        bits = _bits(rng, 64)
        if abs(sum(bits) - 32) > 2:
            continue
        signs = np.array(bits) * 2 - 1
        side = max(abs(int(np.dot(signs[s:], signs[:-s]))) for s in range(1, 40))
        if best is None or side < best[0]:
            best = (side, bits)
    return sum(b << i for i, b in enumerate(best[1]))


def generate(mode, payload_symbols=40, sync_word=None, access_address=0x8E89BED6,
             carrier_offset=0.0, timing_offset=0.0, phase=0.0, amplitude=1000.0,
             snr_db=None, seed=1, idle_before=400, idle_after=400, header_bits=None,
             basic_rate_in_edr=False):
    """Baseband samples of one packet, 12-bit I and Q at 8 Msps.

    carrier_offset in Hz, timing_offset as a fraction of a sample (delays the
    packet), phase in radians, amplitude in LSB of the 12-bit samples (peak of
    a GFSK symbol), snr_db as Es/N0 (noise measured in the symbol-rate band).
    basic_rate_in_edr sends a GFSK payload in place of the EDR part.
    """
    rng = np.random.default_rng(seed)
    packet = Packet()
    rate = GFSK_RATE[mode]
    samples_per_symbol = SAMPLE_RATE / rate

    # GFSK BITS
    if mode in (LE1M, LE2M):
        if access_address is None:
            access_address = int(rng.integers(0, 2 ** 32))
        address_bits = word_bits(access_address, 32)
        preamble = alternating(address_bits[0], 8 if mode == LE1M else 16)
        payload = _bits(rng, payload_symbols)
        gfsk_bits = preamble + address_bits + payload
        packet.delivered = [(b,) for b in payload]
        packet.marks["access_end_symbol"] = len(preamble) + 32
    else:
        if sync_word is None:
            sync_word = make_sync_word(seed + 1000)
        sync_bits = word_bits(sync_word, 64)
        preamble = alternating(sync_bits[0], 4)
        trailer = alternating(1 - sync_bits[63], BR_TRAILER_BITS)
        if header_bits is None:
            header = []
            for bit in _bits(rng, 18):
                header += [bit, bit, bit]
        else:
            header = list(header_bits)
        gfsk_bits = preamble + sync_bits + trailer + header
        packet.marks["access_end_symbol"] = 68
        packet.marks["header_end_symbol"] = len(gfsk_bits)
        packet.delivered = [(b,) for b in trailer + header]
        if mode == BR or basic_rate_in_edr:
            payload = _bits(rng, payload_symbols)
            gfsk_bits += payload
            packet.delivered += [(b,) for b in payload]
    packet.gfsk_symbols = len(gfsk_bits)

    # TIME AXIS
    edr = mode in (EDR2, EDR3) and not basic_rate_in_edr
    gfsk_samples = int(math.ceil(len(gfsk_bits) * samples_per_symbol))
    tail_samples = 16
    if edr:
        dpsk_count = 1 + len(SYNC_STEPS) + payload_symbols + EDR_TRAILER_SYMBOLS
        reference_time = len(gfsk_bits) + EDR_GUARD_US + 0.5
        packet_samples = int(math.ceil((reference_time + dpsk_count + RRC_SPAN) * samples_per_symbol))
    else:
        packet_samples = gfsk_samples + tail_samples
    total = idle_before + packet_samples + idle_after
    sample_times = (np.arange(total) - idle_before - timing_offset) / SAMPLE_RATE
    symbol_times = sample_times * rate

    # GFSK PART
    gfsk = np.exp(1j * gfsk_phase(gfsk_bits, symbol_times, GFSK_INDEX[mode]))
    active = (symbol_times >= 0.0) & (symbol_times < len(gfsk_bits) + 0.5)
    envelope = active.astype(float)

    if edr:
        # Hold the last GFSK phase through the guard, then ramp it out ahead of the DPSK pulses.
        header_end = float(len(gfsk_bits))
        hold_phase = gfsk_phase(gfsk_bits, np.array([header_end + 4.0]), GFSK_INDEX[mode])[0]
        gfsk = np.where(symbol_times > header_end, np.exp(1j * hold_phase), gfsk)
        ramp = np.clip((header_end + 2.5 - symbol_times), 0.0, 1.0)
        envelope = np.where(symbol_times >= header_end, ramp, envelope)
        envelope = np.where(symbol_times < 0.0, 0.0, envelope)

        # DPSK SYMBOLS
        steps = list(SYNC_STEPS)
        payload_bits = []
        bits_per_symbol = 2 if mode == EDR2 else 3
        table = DQPSK_STEP if mode == EDR2 else D8PSK_STEP
        for _ in range(payload_symbols):
            bits = tuple(int(b) for b in rng.integers(0, 2, bits_per_symbol))
            payload_bits.append(bits)
            steps.append(table[bits])
        zero = (0,) * bits_per_symbol
        steps += [table[zero]] * EDR_TRAILER_SYMBOLS
        packet.delivered += payload_bits
        packet.dpsk_symbols = len(payload_bits)
        symbol_phase = [hold_phase]
        for step in steps:
            symbol_phase.append(symbol_phase[-1] + step * math.pi / 4.0)
        dpsk = np.zeros(total, dtype=complex)
        for n, value in enumerate(symbol_phase):
            centre = reference_time + n
            near = np.abs(symbol_times - centre) <= RRC_SPAN
            if near.any():
                dpsk[near] += np.exp(1j * value) * rrc_pulse(symbol_times[near] - centre)
        # Match the DPSK mean power to the GFSK power.
        used = np.abs(dpsk) > 0
        dpsk *= 1.0 / math.sqrt(np.mean(np.abs(dpsk[used]) ** 2))
        signal = gfsk * envelope + dpsk
        packet.marks["reference_time_symbols"] = reference_time
    else:
        signal = gfsk * envelope

    # CHANNEL
    signal = signal * np.exp(1j * (2.0 * math.pi * carrier_offset * sample_times + phase))
    signal *= amplitude
    if snr_db is not None:
        noise_power = amplitude ** 2 * samples_per_symbol / 10.0 ** (snr_db / 10.0)
        sigma = math.sqrt(noise_power / 2.0)
        signal = signal + sigma * (rng.standard_normal(total) + 1j * rng.standard_normal(total))

    packet.samples = [(sat(int(math.floor(v.real + 0.5)), 12), sat(int(math.floor(v.imag + 0.5)), 12))
                      for v in signal]
    packet.marks["start_sample"] = idle_before
    packet.marks["samples_per_symbol"] = samples_per_symbol
    packet.sync_word = sync_word
    packet.access_address = access_address
    packet.mode = mode
    return packet


def noise(count, amplitude=1000.0, snr_db=20.0, seed=1, samples_per_symbol=8):
    """Idle channel: AWGN at the level a packet of this amplitude would carry."""
    rng = np.random.default_rng(seed)
    noise_power = amplitude ** 2 * samples_per_symbol / 10.0 ** (snr_db / 10.0)
    sigma = math.sqrt(noise_power / 2.0)
    values = sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return [(sat(int(math.floor(v.real + 0.5)), 12), sat(int(math.floor(v.imag + 0.5)), 12)) for v in values]
