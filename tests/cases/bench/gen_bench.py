# Generates the top-level bench's stimulus and expected beats from the reference model.
import argparse
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
MODEL = os.environ.get("BDM_MODEL", os.path.join(ROOT, "model"))
sys.path.insert(0, MODEL)

from bdm_model import channel as channel_model  # noqa: E402
from bdm_model import stimulus  # noqa: E402
from bdm_model.le_search import SEARCH, LeSearch  # noqa: E402

BR, EDR2, EDR3, LE1M, LE2M = 0, 1, 2, 3, 4
MODES = (BR, EDR2, EDR3, LE1M, LE2M)
MODE_NAMES = {BR: "BR", EDR2: "EDR 2M", EDR3: "EDR 3M", LE1M: "LE 1M", LE2M: "LE 2M"}

MAGIC = 0x42444D31
DESC_BASE = 32
DESC_WORDS = 8

ONE_PER_CYCLE = 4                      # quarter cycles between samples
RATE_8MSPS = 425                       # 106.25 cycles at 850 MHz

FLAG_PAIR = 1
FLAG_DROP = 2
FLAG_STALL = 4
FLAG_LOOSE = 8
FLAG_RUNS = 16

LANES = 2
DROP_TAG = 15
ACCESS_ADDRESS = 0x8E89BED6
TRAILER_HEADER_BEATS = 58              # GFSK beats of a BR or EDR packet before its payload
SNR_DB = 24.0
AMPLITUDE = 900.0


# COEFFICIENTS

def lowpass(cutoff):
    """Nine taps of a 17-tap Hamming-windowed sinc, centre tap last, sum 256."""
    taps = []
    for i in range(17):
        n = i - 8
        value = 2 * cutoff if n == 0 else math.sin(2 * math.pi * cutoff * n) / (math.pi * n)
        taps.append(value * (0.54 - 0.46 * math.cos(2 * math.pi * i / 16)))
    scale = 256.0 / sum(taps)
    half = [int(round(v * scale)) for v in taps[:9]]
    half[8] = 256 - 2 * sum(half[:8])
    return [v & 0x3FF for v in half]


COEF = [lowpass(0.08), lowpass(0.16)]


# SETTINGS

def settings(mode, sync_word=None, max_len=0, pre_thr=None, eop_thr=24, dpsk_thr=64, sync_thr=None):
    le = mode in (LE1M, LE2M)
    if sync_thr is None:
        sync_thr = 30 if le else 58
    if pre_thr is None:
        pre_thr = 20
    if sync_word is None:
        sync_word = ACCESS_ADDRESS if le else stimulus.make_sync_word(77)
    return {"mode": mode, "sync_thr": sync_thr, "dpsk_thr": dpsk_thr, "pre_thr": pre_thr, "eop_thr": eop_thr,
            "max_len": max_len, "sync_word": sync_word, "coef": COEF}


# STREAMS

def packet(mode, cfg, seed, payload, offset=30e3, idle_before=96, idle_after=160, amplitude=AMPLITUDE,
           snr_db=SNR_DB, **options):
    word = None if mode in (LE1M, LE2M) else cfg["sync_word"]
    address = cfg["sync_word"] if mode in (LE1M, LE2M) else ACCESS_ADDRESS
    return stimulus.generate(mode, payload_symbols=payload, sync_word=word, access_address=address,
                             carrier_offset=offset, timing_offset=(seed % 7) / 7.0, phase=seed * 0.7,
                             amplitude=amplitude, snr_db=snr_db, seed=seed, idle_before=idle_before,
                             idle_after=idle_after, **options)


def stream(mode, cfg, seed, payloads, offset=30e3, gap=160, lead=96, **options):
    """Packets back to back with idle gaps, and the symbols each must deliver."""
    samples = []
    delivered = []
    for number, payload in enumerate(payloads):
        item = packet(mode, cfg, seed + 11 * number, payload, offset, idle_before=lead if number == 0 else 32,
                      idle_after=gap, **options)
        samples += item.samples
        delivered.append(item.delivered)
    return samples, delivered


def noise(count, seed):
    return stimulus.noise(count, amplitude=AMPLITUDE, snr_db=SNR_DB, seed=seed)


class Detection(LeSearch):
    """Preamble search that notes the sample index of each detection."""

    seen = []

    def step(self, h, phase, index):
        result = super().step(h, phase, index)
        if result and result.get("detect"):
            Detection.seen.append(index)
        return result


def run_model(cfg, samples):
    units = channel_model.default_units()
    units.le_search = Detection
    Detection.seen = []
    model = channel_model.Channel(dict(cfg), units)
    beats = model.run(samples)
    marks = []
    for event in model.events:
        if event["event"] == "dpsk_correlation" and event.get("found"):
            marks.append(event["sample"] + event["replayed"] - 1)
    return beats, marks, list(Detection.seen)


class SearchPower(LeSearch):
    """Preamble search that notes the largest power seen while still searching."""

    largest = 0

    def _filter(self, h):
        power = super()._filter(h)
        if self.state == SEARCH:
            SearchPower.largest = max(SearchPower.largest, power)
        return power


def search_power(cfg, samples):
    units = channel_model.default_units()
    units.le_search = SearchPower
    SearchPower.largest = 0
    channel_model.Channel(dict(cfg), units).run(samples)
    return SearchPower.largest


def delivered_bits(beats):
    packets = []
    current = None
    for beat in beats:
        if beat["status"] & channel_model.SOP:
            current = []
            packets.append(current)
        if current is None:
            continue
        for i in range(beat["count"]):
            current.append((beat["bits"] >> i) & 1)
        if beat["status"] & channel_model.EOP:
            current = None
    return packets


# RUN DATA

class Run:
    def __init__(self, name):
        self.name = name
        self.channels = []
        self.samples = []
        self.beats = []
        self.sample_bases = {}
        self.results = {}

    def add_samples(self, key, samples):
        if key not in self.sample_bases:
            self.sample_bases[key] = (len(self.samples), len(samples))
            self.samples += samples
        return self.sample_bases[key]

    def add(self, key, cfg, samples, lane, slot, tag, phase, interval=ONE_PER_CYCLE, delay=0, flags=0,
            send=0, param=0, want=None):
        """Places a channel. key names its samples, so a stream placed twice is stored once."""
        sample_base, sample_count = self.add_samples(key, samples)
        result_key = (key, tuple(sorted((k, str(v)) for k, v in cfg.items())))
        if flags & FLAG_DROP:
            beats, marks = [], []
        elif result_key in self.results:
            beats, marks = self.results[result_key][2:4]
        else:
            beats, marks, detections = run_model(cfg, samples)
            base = len(self.beats)
            self.beats += beats
            self.results[result_key] = (base, len(beats), beats, marks)
            check_delivery(self.name, key, cfg, beats, want)
            describe(self.name, key, cfg, beats, marks, detections)
        if flags & FLAG_DROP:
            beat_base, beat_count = 0, 0
        else:
            beat_base, beat_count = self.results[result_key][0:2]
        self.channels.append({
            "cfg": cfg, "sample_base": sample_base, "sample_count": sample_count, "beat_base": beat_base,
            "beat_count": beat_count, "marks": marks[:2], "param": param, "lane": lane, "slot": slot,
            "tag": tag, "phase": phase, "interval": interval, "delay": delay, "flags": flags, "send": send})
        return len(self.channels) - 1, marks

    def write(self, directory):
        words = [0] * (DESC_BASE + DESC_WORDS * len(self.channels))
        words[0] = (MAGIC << 32) | len(self.channels)
        for index, value in enumerate(COEF[0] + COEF[1]):
            words[1 + index] = value
        for number, item in enumerate(self.channels):
            cfg = item["cfg"]
            base = DESC_BASE + DESC_WORDS * number
            words[base] = ((cfg["mode"] << 56) | (cfg["sync_thr"] << 48) | (cfg["dpsk_thr"] << 40)
                           | (cfg["pre_thr"] << 32) | (cfg["eop_thr"] << 24) | (cfg["max_len"] & 0xFFFF))
            words[base + 1] = cfg["sync_word"] & (2 ** 64 - 1)
            words[base + 2] = (item["sample_base"] << 32) | item["sample_count"]
            words[base + 3] = (item["beat_base"] << 32) | item["beat_count"]
            marks = item["marks"] + [0xFFFFFFFF] * (2 - len(item["marks"]))
            words[base + 4] = (marks[1] << 32) | marks[0]
            words[base + 5] = item["param"]
            words[base + 6] = ((item["lane"] << 56) | (item["slot"] << 48) | (item["tag"] << 40)
                               | (item["phase"] << 32) | item["interval"])
            words[base + 7] = (item["delay"] << 32) | (item["flags"] << 24) | item["send"]
        note = "// Generated by tests/cases/bench/gen_bench.py from the reference model; do not edit.\n"
        with open(os.path.join(directory, f"{self.name}_chan.hex"), "w") as out:
            out.write(note)
            out.writelines(f"{w:016x}\n" for w in words)
        with open(os.path.join(directory, f"{self.name}_samples.hex"), "w") as out:
            out.write(note)
            out.writelines(f"{((i & 0xFFF) << 12) | (q & 0xFFF):06x}\n" for i, q in self.samples)
        with open(os.path.join(directory, f"{self.name}_beats.hex"), "w") as out:
            out.write(note)
            for beat in self.beats:
                soft = 0
                for position, value in enumerate(beat["soft"][:3]):
                    soft |= (value & 0xFF) << (8 * position)
                word = (beat["bits"] << 34) | (beat["count"] << 32) | (soft << 8) | beat["status"]
                out.write(f"{word:010x}\n")
        print(f"{self.name}: {len(self.channels)} channels, {len(self.samples)} samples, {len(self.beats)} beats")


def describe(run, key, cfg, beats, marks, detections):
    status = 0
    for beat in beats:
        status |= beat["status"]
    packets = sum(1 for beat in beats if beat["status"] & channel_model.SOP)
    print(f"  {run}/{key}: {MODE_NAMES[cfg['mode']]}, {len(beats)} beats, {packets} packets, status seen "
          f"{status:08b}, rate switches at {marks}, detections at {detections[:4]}")


def check_delivery(run, key, cfg, beats, want):
    """Holds the model's bits to the bits sent, where the case asks for it."""
    if want is None:
        return
    got = delivered_bits(beats)
    wanted = [[bit for symbol in packet_symbols for bit in symbol] for packet_symbols in want]
    if len(got) < len(wanted):
        raise SystemExit(f"{run}/{key}: {len(got)} packets found, {len(wanted)} sent")
    for number, bits in enumerate(wanted):
        if got[number][:len(bits)] != bits:
            wrong = sum(1 for a, b in zip(got[number], bits) if a != b)
            raise SystemExit(f"{run}/{key}: packet {number} delivered {wrong} wrong bits of {len(bits)}")


# RUNS

def run_workload():
    run = Run("workload")
    br = settings(BR)
    le1 = settings(LE1M)
    le2 = settings(LE2M)

    # One long packet per lane. Its start, and the LE replay, fall before the measuring window
    # (cycles 2,000 to 12,240 of the stream), and its end after it.
    samples, want = stream(BR, br, 100, [1450])
    run.add("br", br, samples, 0, 0, 1, 0, want=want)
    samples, want = stream(LE1M, le1, 200, [1500])
    run.add("le1", le1, samples, 1, 0, 2, 0, want=want)

    edr2 = settings(EDR2)
    edr3 = settings(EDR3)
    samples2, want2 = stream(EDR2, edr2, 400, [16], lead=64, gap=112)
    samples3, want3 = stream(EDR3, edr3, 500, [16], lead=64, gap=112)
    samples4, want4 = stream(LE2M, le2, 300, [200], lead=64, gap=112)
    tag = 4
    for lane in range(LANES):
        for slot, (key, cfg, samples, want) in enumerate((("edr2", edr2, samples2, want2),
                                                          ("edr3", edr3, samples3, want3),
                                                          ("le2", le2, samples4, want4))):
            run.add(key, cfg, samples, lane, 1 + slot, tag, 1, RATE_8MSPS, delay=13 * tag, want=want)
            tag += 1
    return run


def run_br():
    run = Run("br")
    br = settings(BR)
    exact = settings(BR, sync_thr=64)
    exact_inverse = settings(BR, sync_thr=64, sync_word=exact["sync_word"] ^ ((1 << 64) - 1))
    short = settings(BR, max_len=40)
    basic2 = settings(EDR2)
    basic3 = settings(EDR3)
    samples, want = stream(BR, br, 1000, [60, 60])
    run.add("br_two", br, samples, 0, 0, 1, 0, want=want)
    samples, want = stream(BR, short, 1100, [80])
    run.add("br_length", short, samples, 1, 0, 2, 0, interval=8)
    samples, want = stream(EDR2, basic2, 1200, [40], basic_rate_in_edr=True)
    run.add("basic_rate2", basic2, samples, 0, 1, 3, 0)
    samples, want = stream(BR, exact_inverse, 1300, [50], offset=-45e3)
    run.add("br_low", exact_inverse, samples, 1, 1, 4, 0, interval=12, want=want)

    samples, want = stream(BR, br, 1400, [70])
    run.add("br_stall", br, samples, 0, 2, 5, 1)
    samples, want = stream(EDR3, basic3, 1500, [40], basic_rate_in_edr=True)
    run.add("basic_rate3", basic3, samples, 1, 2, 6, 1)
    samples, want = stream(BR, short, 1600, [60], offset=45e3)
    run.add("br_length2", short, samples, 0, 3, 7, 1)
    samples, want = stream(BR, exact, 1700, [50])
    run.add("br_exact", exact, samples, 1, 3, 8, 0, want=want)
    return run


WEAK_AMPLITUDE = 5.0                   # LSB, gain code 7 at the bottom of the AGC range
LATE_GUARD_US = 5.25                   # longest EDR guard time


def late_sync_stream(mode, cfg, seed, payload, offset):
    """A weak EDR packet with the longest guard time, so the sync sequence lands after the nominal start."""
    normal = stimulus.EDR_GUARD_US
    stimulus.EDR_GUARD_US = LATE_GUARD_US
    try:
        item = packet(mode, cfg, seed, payload, offset, amplitude=WEAK_AMPLITUDE, snr_db=30.0)
    finally:
        stimulus.EDR_GUARD_US = normal
    return item.samples, [item.delivered]


def run_edr():
    run = Run("edr")
    edr2 = settings(EDR2)
    edr3 = settings(EDR3)
    samples, want = stream(EDR2, edr2, 2000, [30])
    run.add("edr2", edr2, samples, 0, 0, 1, 0, want=want)
    samples, want = stream(EDR3, edr3, 2100, [30], offset=-40e3)
    run.add("edr3", edr3, samples, 1, 0, 2, 0, want=want)
    samples, want = stream(EDR3, edr3, 2200, [20, 20], gap=160)
    run.add("edr3_two", edr3, samples, 0, 1, 3, 0, want=want)
    samples, want = stream(EDR2, edr2, 2300, [24], offset=50e3)
    run.add("edr2_gaps", edr2, samples, 1, 1, 4, 0, interval=8, want=want)

    # Weak packets at +60 and -60 kHz whose sync sequence comes late. The packet-end power level cannot
    # follow a signal this weak, so the packets end at their length, and the correlator threshold is lowered.
    payload = 30
    tag = 1
    for lane in range(LANES):
        for slot in range(4):
            mode = (EDR2, EDR3)[slot % 2]
            cfg = settings(mode, eop_thr=0, dpsk_thr=16, max_len=TRAILER_HEADER_BEATS + payload + 2)
            for seed in range(2400 + 10 * tag, 2410 + 10 * tag):
                samples, want = late_sync_stream(mode, cfg, seed, payload, 60e3 if slot < 2 else -60e3)
                sent = [bit for symbol in want[0] for bit in symbol]
                got = delivered_bits(run_model(cfg, samples)[0])
                if got and got[0][:len(sent)] == sent:
                    break
            else:
                raise SystemExit(f"edr: no weak EDR packet delivered intact for tag {tag}")
            run.add(f"late{tag}", cfg, samples, lane, slot, tag, 1, want=want)
            tag += 1
    return run


def aligned_pair(cfg_a, cfg_b, seed):
    """Two EDR streams whose sync windows close at the same sample index."""
    samples_a, _ = stream(cfg_a["mode"], cfg_a, seed, [20])
    samples_b, _ = stream(cfg_b["mode"], cfg_b, seed + 50, [20])
    for _ in range(6):
        _, marks_a, _ = run_model(cfg_a, samples_a)
        _, marks_b, _ = run_model(cfg_b, samples_b)
        if not marks_a or not marks_b:
            raise SystemExit("aligned_pair: a packet made no rate switch")
        if marks_a[0] == marks_b[0]:
            return samples_a, samples_b
        if marks_a[0] < marks_b[0]:
            samples_a = noise(marks_b[0] - marks_a[0], seed + 7) + samples_a
        else:
            samples_b = noise(marks_a[0] - marks_b[0], seed + 8) + samples_b
    raise SystemExit("aligned_pair: the sync windows do not line up")


def run_dual_switch():
    run = Run("dual_switch")
    edr2 = settings(EDR2)
    edr3 = settings(EDR3)
    br = settings(BR)
    samples_a, samples_b = aligned_pair(edr2, edr3, 3000)
    busy, _ = stream(BR, br, 3100, [100, 100, 100])
    busy2, _ = stream(BR, br, 3200, [100, 100, 100], offset=-20e3)
    for lane in range(LANES):
        tag = 1 + 4 * lane
        run.add("a", edr2, samples_a, lane, 0, tag, 0, flags=FLAG_PAIR)
        run.add("b", edr3, samples_b, lane, 1, tag + 1, 0, flags=FLAG_PAIR)
        run.add("busy", br, busy, lane, 2, tag + 2, 0)
        run.add("busy2", br, busy2, lane, 3, tag + 3, 0)
    return run


def le_case(mode, offset, period, seed, payload):
    """An LE packet and the preamble threshold that detects it in the given preamble period.

    Periods are counted in microseconds from the first preamble sample (eight samples, one LE 1M symbol
    or two LE 2M symbols), so the same numbers serve both modes.
    """
    for attempt in range(4):
        for pre_thr in range(4, 120):
            cfg = settings(mode, pre_thr=pre_thr)
            item = packet(mode, cfg, seed + attempt, payload, offset)
            beats, _, detections = run_model(cfg, item.samples)
            if not detections:
                break
            first = detections[0] - item.marks["start_sample"]
            sent = [bit for symbol in item.delivered for bit in symbol]
            got = delivered_bits(beats)
            if first >= 0 and first // 8 == period and got and got[0][:len(sent)] == sent:
                return cfg, item
    raise SystemExit(f"no preamble threshold detects {MODE_NAMES[mode]} at {offset} Hz in period {period}")


def le_edge(mode, seed, payload):
    """One LE packet at two amplitudes a hair apart, whose preamble power falls just below and just above
    the detection threshold.

    Over 830 to 1,580 LSB the AGC keeps gain code 0, so the search power grows with the amplitude. The
    threshold goes between the largest search powers at the two ends, and the amplitude is bisected until
    the largest power crosses it. Returns (cfg, below, above), or None when the seed gives no crossing or
    the packet above the threshold is not delivered intact.
    """
    offset = (seed % 5 - 2) * 40e3

    def make(amplitude, pre_thr):
        cfg = settings(mode, pre_thr=pre_thr)
        return cfg, packet(mode, cfg, seed, payload, offset, amplitude=amplitude)

    def peak(amplitude):
        cfg, item = make(amplitude, 255)
        return search_power(cfg, item.samples[:item.marks["start_sample"] + 200])

    low, high = 830.0, 1580.0
    low_peak, high_peak = peak(low), peak(high)
    pre_thr = int(math.sqrt((low_peak + high_peak) / 32.0))
    threshold = 16 * pre_thr * pre_thr
    if not low_peak < threshold <= high_peak or pre_thr > 255:
        return None
    for _ in range(24):
        middle = (low + high) / 2.0
        if peak(middle) >= threshold:
            high = middle
        else:
            low = middle
    cfg, below = make(low, pre_thr)
    _, above = make(high, pre_thr)
    beats, _, _ = run_model(cfg, above.samples)
    sent = [bit for symbol in above.delivered for bit in symbol]
    got = delivered_bits(beats)
    if not got or got[0][:len(sent)] != sent:
        return None
    return cfg, below, above


def le_edges(mode, count, seed):
    found = []
    while len(found) < count:
        edge = le_edge(mode, seed, 32)
        if edge is not None:
            found.append(edge)
        seed += 1
    return found


def run_le():
    run = Run("le")
    cases = []
    for mode in (LE1M, LE2M):
        for offset in (150e3, -150e3):
            for period in (1, 3):
                cases.append((mode, offset, period))
    for number, (mode, offset, period) in enumerate(cases):
        cfg, item = le_case(mode, offset, period, 4000 + 37 * number, 48)
        lane = 0 if mode == LE1M else 1
        slot = number % 4
        run.add(f"le{number}", cfg, item.samples, lane, slot, 1 + number, 0, param=period, want=[item.delivered])
        if number in (1, 6):
            run.add(f"le{number}", cfg, item.samples, lane, 0, 9 + number // 6, 1, interval=RATE_8MSPS,
                    param=period)

    # Detection on the threshold: each packet once just below and once just above it.
    edges = {LE1M: le_edges(LE1M, 4, 12100), LE2M: le_edges(LE2M, 4, 12100)}
    for phase in (2, 3):
        tag = 1
        for lane in range(LANES):
            for number, mode in enumerate((LE1M, LE2M)):
                cfg, below, above = edges[mode][2 * (phase - 2) + lane]
                name = f"edge{mode}_{phase}_{lane}"
                run.add(f"{name}_below", cfg, below.samples, lane, 2 * number, tag, phase)
                run.add(f"{name}_above", cfg, above.samples, lane, 2 * number + 1, tag + 1, phase,
                        want=[above.delivered])
                tag += 2
    return run


def run_four_ctx():
    run = Run("four_ctx")
    modes = [(LE1M, 24), (LE2M, 48), (LE1M, 16), (LE2M, 32)]
    tag = 1
    for lane in range(LANES):
        for slot, (mode, payload) in enumerate(modes):
            cfg = settings(mode, max_len=payload if mode == BR else 0)
            samples, want = stream(mode, cfg, 5000 + 10 * tag, [payload], offset=(tag - 6) * 8e3, lead=64, gap=96)
            run.add(f"c{tag}", cfg, samples, lane, slot, tag, 0, interval=RATE_8MSPS, delay=27 * tag)
            tag += 1

    # A BR context at one sample per cycle beside a slow one that always waits: the busy one never runs
    # dry and gives way after 256 samples, so its beats come in runs of 32.
    br = settings(BR)
    for lane in range(LANES):
        busy, _ = stream(BR, br, 5200 + lane, [600], lead=64)
        slow, _ = stream(BR, br, 5300 + lane, [20], lead=32)
        run.add(f"busy{lane}", br, busy, lane, 0, 1 + 2 * lane, 1, flags=FLAG_RUNS)
        run.add(f"slow{lane}", br, slow, lane, 1, 2 + 2 * lane, 1, interval=20)
    return run


def run_interleave():
    run = Run("interleave")
    br = settings(BR)
    tag = 1
    for lane in range(LANES):
        for slot in range(4):
            samples, want = stream(BR, br, 6000 + 10 * slot, [90])
            run.add(f"s{slot}", br, samples, lane, slot, tag, 0)
            tag += 1
    return run


def run_backpressure():
    run = Run("backpressure")
    br = settings(BR)
    le1 = settings(LE1M)
    le2 = settings(LE2M)
    edr2 = settings(EDR2)
    edr3 = settings(EDR3)
    samples, want = stream(BR, br, 7000, [200])
    run.add("br", br, samples, 0, 0, 1, 0, want=want)
    samples, want = stream(LE1M, le1, 7100, [200])
    run.add("le1", le1, samples, 1, 0, 2, 0, want=want)
    samples, want = stream(EDR3, edr3, 7200, [40])
    run.add("edr3", edr3, samples, 0, 1, 3, 0, want=want)

    samples, want = stream(EDR2, edr2, 7300, [40])
    _, marks, _ = run_model(edr2, samples)
    run.add("edr2_stall", edr2, samples, 0, 1, 4, 1, flags=FLAG_STALL, param=marks[0] - 40, want=want)
    samples, want = stream(BR, br, 7400, [150])
    run.add("br2", br, samples, 1, 1, 5, 1)

    samples, want = stream(LE2M, le2, 7500, [300])
    run.add("le2", le2, samples, 0, 2, 6, 2)
    samples, want = stream(EDR2, edr2, 7600, [30])
    run.add("edr2", edr2, samples, 1, 2, 7, 2)
    samples, want = stream(BR, br, 7700, [150])
    run.add("br3", br, samples, 0, 3, 8, 2)

    # EDR at two samples every three cycles, one lane at a time, into a port that is ready in 8% of cycles.
    # Reading then stops and restarts at the port's pace while samples keep arriving, and the backlog drains
    # in the gaps. The gaps differ by a sample, so the packets' symbols sit differently on the buffer's
    # sample pairs.
    for lane in range(LANES):
        samples = []
        want = []
        for number, gap in enumerate((600, 601, 602)):
            for seed in range(7800 + 100 * lane + 10 * number, 7810 + 100 * lane + 10 * number):
                part, sent = stream(EDR2, edr2, seed, [100], gap=gap, lead=96 if number == 0 else 32)
                bits = [bit for symbol in sent[0] for bit in symbol]
                got = delivered_bits(run_model(edr2, samples + part)[0])
                if len(got) > number and got[number][:len(bits)] == bits:
                    break
            else:
                raise SystemExit(f"backpressure: no EDR packet {number} delivered intact on lane {lane}")
            samples += part
            want += sent
        run.add(f"edr2_beats{lane}", edr2, samples, lane, 0, 9 + lane, 3 + lane, interval=6, want=want)
    return run


def run_resets():
    run = Run("resets")
    br = settings(BR)
    le1 = settings(LE1M)
    edr2 = settings(EDR2)
    cut, _ = stream(BR, br, 8000, [300, 300])
    fresh, want = stream(BR, br, 8100, [60])
    cut_le, _ = stream(LE1M, le1, 8200, [400])
    cut_edr, _ = stream(EDR2, edr2, 8300, [60, 60])
    fresh_le, want_le = stream(LE1M, le1, 8400, [50])
    fresh_edr, want_edr = stream(EDR2, edr2, 8500, [20])
    for lane in range(LANES):
        run.add("cut", br, cut[:5000], lane, 0, 1 + lane, 0, flags=FLAG_LOOSE)
        run.add("fresh", br, fresh, lane, 0, 1 + lane, 1, want=want)
    run.add("cut_le", le1, cut_le[:4000], 0, 1, 4, 2, flags=FLAG_LOOSE)
    run.add("cut_edr", edr2, cut_edr[:4000], 1, 1, 5, 2, flags=FLAG_LOOSE)
    run.add("cut", br, cut[:4000], 0, 2, 6, 2, flags=FLAG_LOOSE)
    run.add("fresh_le", le1, fresh_le, 0, 3, 7, 3, want=want_le)
    run.add("fresh_edr", edr2, fresh_edr, 1, 3, 8, 3, want=want_edr)
    run.add("fresh", br, fresh, 1, 2, 9, 3, want=want)
    return run


def run_ring():
    run = Run("ring")
    br = settings(BR)
    le1 = settings(LE1M)
    samples, want = stream(BR, br, 9000, [80])
    run.add("br", br, samples, 0, 0, 3, 0, want=want)
    run.add("spare", le1, noise(64, 9100), 1, 1, 7, 9)
    return run


def run_mixing():
    run = Run("mixing")
    cfgs = {mode: settings(mode) for mode in MODES}
    streams = {}
    for mode in MODES:
        payload = {BR: 24, EDR2: 16, EDR3: 16, LE1M: 32, LE2M: 48}[mode]
        streams[mode] = stream(mode, cfgs[mode], 10000 + 100 * mode, [payload], offset=35e3 - 20e3 * mode,
                               lead=64, gap=112)

    def place(mode, lane, slot, tag, phase, interval, delay=0):
        samples, want = streams[mode]
        run.add(MODE_NAMES[mode], cfgs[mode], samples, lane, slot, tag, phase, interval, delay=delay, want=want)

    drop = noise(400, 10900)
    for base, interval in ((0, RATE_8MSPS), (3, ONE_PER_CYCLE)):
        place(BR, 0, 0, 1, base, interval)
        place(EDR2, 1, 0, 2, base, interval)
        place(EDR3, 0, 1, 3, base + 1, interval)
        place(LE1M, 1, 1, 4, base + 1, interval)
        place(LE2M, 0, 2, 5, base + 2, interval)
    run.add("drop", cfgs[BR], drop, 1, 0, DROP_TAG, 2, ONE_PER_CYCLE, flags=FLAG_DROP, send=300)
    run.add("drop", cfgs[BR], drop, 1, 0, DROP_TAG, 5, 12, flags=FLAG_DROP, send=20)

    mixed = [[BR, EDR2, LE1M, LE2M], [EDR2, EDR3, BR, LE1M]]
    intervals = [ONE_PER_CYCLE, 8, 12, 40]
    for phase in (6, 7):
        tag = 1
        for lane in range(LANES):
            for slot, mode in enumerate(mixed[lane]):
                place(mode, lane, slot, tag, phase, intervals[(slot + lane) % 4], delay=7 * slot)
                tag += 1
    run.add("drop", cfgs[BR], drop, 0, 0, DROP_TAG, 6, 16, flags=FLAG_DROP, send=30)
    return run


def run_eop():
    run = Run("eop")
    br = settings(BR)
    le1 = settings(LE1M, max_len=40)
    edr2 = settings(EDR2)
    le2 = settings(LE2M)
    samples, want = stream(BR, br, 11000, [50, 50], gap=96)
    run.add("br", br, samples, 0, 0, 1, 0, want=want)
    samples, want = stream(LE1M, le1, 11100, [80, 80], gap=64)
    run.add("le1", le1, samples, 1, 0, 2, 0)
    samples, want = stream(EDR2, edr2, 11200, [16, 16], gap=96)
    run.add("edr2", edr2, samples, 0, 1, 3, 0, want=want)
    samples, want = stream(LE2M, le2, 11300, [60, 60], gap=64)
    run.add("le2", le2, samples, 1, 1, 4, 0, interval=8, want=want)
    return run


RUNS = {
    "workload": run_workload, "br": run_br, "edr": run_edr, "dual_switch": run_dual_switch, "le": run_le,
    "four_ctx": run_four_ctx, "interleave": run_interleave, "backpressure": run_backpressure,
    "resets": run_resets, "ring": run_ring, "mixing": run_mixing, "eop": run_eop,
}


def main():
    parser = argparse.ArgumentParser(description="bench stimulus and expected beats")
    parser.add_argument("runs", nargs="*", help="runs to generate (default all)")
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()
    for name in args.runs or RUNS:
        RUNS[name]().write(args.out)


if __name__ == "__main__":
    main()
