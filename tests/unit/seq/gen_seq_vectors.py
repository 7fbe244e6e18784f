"""Generates the sequencer test vectors in tests/cases/unit/seq/ from the channel model.

Each case runs the channel model on one generated packet and records, for
every sample the model reads (regular reads, warm-up and the correlation
pass), what the lane units gave the sequencer for that sample. It also
records the beats and the sequencer's requests to the units, each kind in
its own order.

Files (hex, one word a line):
  seq_cases.hex   per case: mode, eop_thr, max_len, and the counts of reads,
                  beats, events, flushes and syncs, 16 bits each
  seq_reads.hex   one 288-bit word per read (layout in read_word)
  seq_beats.hex   {bits, count, soft, status} per beat
  seq_events.hex  {kind, a, b} per request, 4 + 16 + 16 bits
  seq_flush.hex   {bit, soft} per flushed decision, 14 per flush
  seq_syncs.hex   {index, bit, found} per sync word correlator step
"""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "model"))

from bdm_model import stimulus  # noqa: E402
from bdm_model.channel import Channel  # noqa: E402
from bdm_model.formats import wrap  # noqa: E402
from check_model import COEF  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit" / "seq"

# REQUEST KINDS
SEEK = 1
HOLD = 2
DISC_CLEAR = 3
TAU = 4
VIT_CLEAR = 5
SYNC_CLEAR = 6
LE_CLEAR = 7
DPSK_START = 8
SEED = 9
FLUSH = 10


def config(mode, packet, max_len=0, eop_thr=60):
    le = mode in (stimulus.LE1M, stimulus.LE2M)
    return {
        "mode": mode,
        "sync_thr": 28 if le else 54,
        "dpsk_thr": 40,
        "pre_thr": 24 if mode == stimulus.LE2M else 18,
        "eop_thr": eop_thr,
        "max_len": max_len,
        "sync_word": packet.access_address if le else packet.sync_word,
        "coef": COEF,
    }


class Trace:
    """Hooks on one channel's units that record what each read gave."""

    def __init__(self, channel):
        self.channel = channel
        self.reads = []
        self.events = []
        self.flushes = []
        self.syncs = []
        self.current = None
        self.warming = False
        self.after_seek = False
        self.hook()

    def entry(self, index):
        sample, gain = self.original_raw(index)
        self.current = {"index": index, "warm": self.warming, "gain": gain, "z": (0, 0), "disc": None,
                        "vit": None, "tracked": 0, "le": None, "symbol": None, "dpsk": None, "le_step": False,
                        "after_seek": self.warming and self.after_seek}
        self.after_seek = False
        self.reads.append(self.current)
        return sample, gain

    def hook(self):
        ch = self.channel
        self.original_raw = ch.raw
        ch.raw = self.entry

        warm_up = ch.warm_up

        def traced_warm_up(target):
            self.warming = True
            warm_up(target)
            self.warming = False
        ch.warm_up = traced_warm_up

        seek = ch.seek

        def traced_seek(target, reason):
            self.events.append((SEEK, wrap(target, 16), 0))
            self.after_seek = True
            seek(target, reason)
        ch.seek = traced_seek

        self.wrap_result(ch.filter, "step", lambda out: self.current.update(z=tuple(out)))
        self.wrap_result(ch.filter, "warm", lambda out: self.current.update(z=tuple(out)))
        self.wrap_result(ch.discrim, "step", lambda out: self.current.update(disc=out))
        self.wrap_result(ch.viterbi, "step", lambda out: self.current.update(vit=out))
        self.wrap_result(ch.offset, "step", lambda out: self.current.update(tracked=out))

        def after_sync(out, bit):
            self.syncs.append((wrap(self.current["index"], 16), bit & 1, int(out[0])))
        self.wrap_call(ch.sync, "step", after_sync)

        if ch.le_search is not None:
            def after_le(out):
                self.current["le_step"] = True
                if out and "done" in out:
                    self.current["le"] = out["done"]
            self.wrap_result(ch.le_search, "step", after_le)
            self.wrap_event(ch.le_search, "init_state", lambda: (LE_CLEAR, 0, 0))
        if ch.carrier is not None:
            self.wrap_result(ch.carrier, "step", lambda out: self.current.update(symbol=out))
            self.wrap_event(ch.carrier, "seed", lambda result: (SEED, result["phase"], wrap(result["freq"], 16)))
        if ch.dpsk is not None:
            def after_dpsk(out):
                if out is not None:
                    self.current["dpsk"] = out
            self.wrap_result(ch.dpsk, "step", after_dpsk)
            self.wrap_event(ch.dpsk, "start", lambda start: (DPSK_START, wrap(start, 16), 0))

        self.wrap_event(ch.discrim, "hold", lambda value, index: (HOLD, wrap(index, 16), value))
        self.wrap_event(ch.discrim, "init_state", lambda: (DISC_CLEAR, 0, 0))
        self.wrap_event(ch.discrim, "set_timing", lambda tau: (TAU, tau % ch.sps, 0))
        self.wrap_event(ch.viterbi, "init_state", lambda: (VIT_CLEAR, 0, 0))
        self.wrap_event(ch.sync, "init_state", lambda: (SYNC_CLEAR, 0, 0))

        flush = ch.viterbi.flush

        def traced_flush():
            held = flush()
            self.events.append((FLUSH, 0, 0))
            self.flushes.append(held)
            return held
        ch.viterbi.flush = traced_flush

    def wrap_result(self, unit, name, record):
        method = getattr(unit, name)

        def traced(*args):
            out = method(*args)
            record(out)
            return out
        setattr(unit, name, traced)

    def wrap_call(self, unit, name, record):
        method = getattr(unit, name)

        def traced(*args):
            out = method(*args)
            record(out, *args)
            return out
        setattr(unit, name, traced)

    def wrap_event(self, unit, name, make):
        method = getattr(unit, name)

        def traced(*args):
            self.events.append(make(*args))
            return method(*args)
        setattr(unit, name, traced)


def read_word(read):
    """288 bits, high to low:
    flags 16 (warm, disc, strobe, vit, le done, symbol, dpsk, after_seek, dpsk_found, vit_bit, le step),
    index 16, z_i 12, z_q 12, gain 4, h_i 16, h_q 16, phase 16, tracked 16, vit_soft 8,
    le_tau 4, le_freq 16, symbol bits 4, symbol count 4, symbol soft 24,
    dpsk start 16, dpsk freq 16, dpsk phase 16, spare 56."""
    disc = read["disc"]
    vit = read["vit"]
    le = read["le"]
    symbol = read["symbol"]
    dpsk = read["dpsk"]
    flags = [read["warm"], disc is not None, bool(disc and disc["strobe"]), vit is not None, le is not None,
             symbol is not None, dpsk is not None, read["after_seek"], bool(dpsk and dpsk["found"]),
             bool(vit and vit[0]), read["le_step"]]
    flag_word = 0
    for position, flag in enumerate(flags):
        flag_word |= int(flag) << (15 - position)
    fields = [
        (flag_word, 16),
        (wrap(read["index"], 16), 16),
        (wrap(read["z"][0], 12), 12),
        (wrap(read["z"][1], 12), 12),
        (read["gain"], 4),
        (wrap(disc["h"][0], 16) if disc else 0, 16),
        (wrap(disc["h"][1], 16) if disc else 0, 16),
        (disc["phase"] if disc else 0, 16),
        (wrap(read["tracked"], 16), 16),
        (wrap(vit[1], 8) if vit else 0, 8),
        (le[0] if le else 0, 4),
        (wrap(le[1], 16) if le else 0, 16),
    ]
    if symbol:
        bits = 0
        soft = 0
        for position, (bit, value) in enumerate(zip(*symbol)):
            bits |= bit << position
            soft |= wrap(value, 8) << (8 * position)
        fields += [(bits, 4), (len(symbol[0]), 4), (soft, 24)]
    else:
        fields += [(0, 4), (0, 4), (0, 24)]
    if dpsk:
        fields += [(wrap(dpsk["start"], 16), 16), (wrap(dpsk["freq"], 16), 16), (dpsk["phase"], 16)]
    else:
        fields += [(0, 16), (0, 16), (0, 16)]
    fields.append((0, 56))
    word = 0
    total = 0
    for value, width in fields:
        word = (word << width) | value
        total += width
    assert total == 288
    return word


def beat_word(beat):
    soft = 0
    for position, value in enumerate(beat["soft"]):
        soft |= wrap(value, 8) << (8 * position)
    return (((beat["bits"] << 2) | beat["count"]) << 32) | (soft << 8) | beat["status"]


CASES = [
    # mode, payload, offset, timing, snr, seed, basic rate, max_len, eop_thr
    (stimulus.BR, 60, 40e3, 0.37, 20.0, 11, False, 0, 60),
    (stimulus.EDR2, 60, -40e3, 0.0, 20.0, 12, False, 0, 60),
    (stimulus.EDR3, 60, 30e3, 0.75, 20.0, 13, False, 0, 60),
    (stimulus.LE1M, 60, 120e3, 0.37, 20.0, 14, False, 0, 60),
    (stimulus.LE2M, 60, -120e3, 0.0, 20.0, 15, False, 0, 60),
    (stimulus.EDR2, 60, 20e3, 0.37, 20.0, 16, True, 0, 60),
    (stimulus.BR, 60, 0.0, 0.0, 20.0, 17, False, 70, 60),
    (stimulus.EDR3, 60, 0.0, 0.37, 20.0, 18, False, 120, 60),
    (stimulus.LE1M, 60, 60e3, 0.75, 20.0, 19, False, 30, 60),
]


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    case_lines = []
    read_lines = []
    beat_lines = []
    event_lines = []
    flush_lines = []
    sync_lines = []
    for number, (mode, payload, offset, timing, snr, seed, basic, max_len, eop_thr) in enumerate(CASES):
        packet = stimulus.generate(mode, payload_symbols=payload, carrier_offset=offset, timing_offset=timing,
                                   phase=0.7 * seed, amplitude=1000.0, snr_db=snr, seed=seed,
                                   basic_rate_in_edr=basic)
        channel = Channel(config(mode, packet, max_len, eop_thr))
        trace = Trace(channel)
        beats = channel.run(packet.samples)
        if not any(beat["status"] & 1 for beat in beats):
            raise SystemExit(f"case {number}: no packet found")
        counts = [mode, eop_thr, max_len, len(trace.reads), len(beats), len(trace.events), len(trace.flushes),
                  len(trace.syncs)]
        word = 0
        for value in counts:
            word = (word << 16) | value
        case_lines.append(f"{word:032x}")
        read_lines += [f"{read_word(read):072x}" for read in trace.reads]
        beat_lines += [f"{beat_word(beat):010x}" for beat in beats]
        event_lines += [f"{(kind << 32) | (a << 16) | b:09x}" for kind, a, b in trace.events]
        for held in trace.flushes:
            flush_lines += [f"{(bit << 8) | wrap(soft, 8):03x}" for bit, soft in held]
        sync_lines += [f"{(index << 2) | (bit << 1) | found:05x}" for index, bit, found in trace.syncs]
        print(f"case {number}: {stimulus.MODE_NAMES[mode]}, {len(trace.reads)} reads, {len(beats)} beats, "
              f"{len(trace.events)} requests")
    for name, lines in (("seq_cases", case_lines), ("seq_reads", read_lines), ("seq_beats", beat_lines),
                        ("seq_events", event_lines), ("seq_flush", flush_lines), ("seq_syncs", sync_lines)):
        (OUT / f"{name}.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
