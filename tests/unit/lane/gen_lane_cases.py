"""Writes the lane test's contexts, samples and expected beats from the reference model.

For each case NAME it writes NAME_cfg.hex (per context: mode, SYNC_THR, DPSK_THR,
PRE_THR, EOP_THR, MAXLEN, sync word, then the 18 coefficients), NAME_samples.hex
({context, I, Q} in arrival order) and NAME_beats.hex ({context, status, count,
bits, soft} in each context's own order) into the folder given.
"""
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from bdm_model import stimulus  # noqa: E402
from bdm_model.channel import Channel  # noqa: E402
from bdm_model.formats import wrap  # noqa: E402

BR, EDR2, EDR3, LE1M, LE2M = 0, 1, 2, 3, 4
ACCESS_ADDRESS = 0x8E89BED6


def lowpass(cutoff):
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


def settings(mode):
    le = mode in (LE1M, LE2M)
    word = ACCESS_ADDRESS if le else stimulus.make_sync_word(77)
    return {"mode": mode, "sync_thr": 30 if le else 58, "dpsk_thr": 64, "pre_thr": 20, "eop_thr": 24,
            "max_len": 0, "sync_word": word, "coef": COEF}


def context_stream(mode, seed, packets):
    cfg = settings(mode)
    samples = []
    for number in range(packets):
        word = None if mode in (LE1M, LE2M) else cfg["sync_word"]
        address = cfg["sync_word"] if mode in (LE1M, LE2M) else ACCESS_ADDRESS
        item = stimulus.generate(mode, payload_symbols=40, sync_word=word, access_address=address,
                                 carrier_offset=30e3, timing_offset=(seed % 7) / 7.0, phase=seed * 0.7,
                                 amplitude=900.0, snr_db=24.0, seed=seed + 11 * number,
                                 idle_before=96 if number == 0 else 32, idle_after=160)
        samples += item.samples
    beats = Channel(dict(cfg)).run(samples)
    return cfg, samples, beats


def write_case(folder, name, contexts, spacing):
    """contexts: list of (mode, seed, packets). Samples of the contexts are
    interleaved in turn, each context's stream padded with nothing."""
    cfg_lines = []
    sample_lines = []
    beat_lines = []
    streams = []
    for slot, (mode, seed, packets) in enumerate(contexts):
        cfg, samples, beats = context_stream(mode, seed, packets)
        streams.append(samples)
        cfg_lines += [f"{cfg[key]:016x}" for key in ("mode", "sync_thr", "dpsk_thr", "pre_thr", "eop_thr",
                                                    "max_len", "sync_word")]
        cfg_lines += [f"{c:016x}" for c in cfg["coef"][0] + cfg["coef"][1]]
        for beat in beats:
            soft = 0
            for i, value in enumerate(beat["soft"]):
                soft |= wrap(value, 8) << (8 * i)
            beat_lines.append(f"{slot:01x}{beat['status']:02x}{beat['count']:01x}{beat['bits']:01x}{soft:06x}")
        print(f"{name}: slot {slot} mode {mode}, {len(samples)} samples, {len(beats)} beats")
    position = [0] * len(streams)
    while any(p < len(s) for p, s in zip(position, streams)):
        for slot, samples in enumerate(streams):
            if position[slot] < len(samples):
                i, q = samples[position[slot]]
                sample_lines.append(f"{slot:01x}{wrap(i, 12):03x}{wrap(q, 12):03x}")
                position[slot] += 1
    Path(folder, f"{name}_cfg.hex").write_text("\n".join(cfg_lines) + "\n")
    Path(folder, f"{name}_samples.hex").write_text("\n".join(sample_lines) + "\n")
    Path(folder, f"{name}_beats.hex").write_text("\n".join(beat_lines) + "\n")
    Path(folder, f"{name}_counts.hex").write_text(f"{len(contexts):08x}\n{len(sample_lines):08x}\n"
                                                  f"{len(beat_lines):08x}\n{spacing:08x}\n")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write_case(folder, "lane_br", [(BR, 3, 2)], 1)
    write_case(folder, "lane_le", [(LE1M, 5, 2)], 1)
    write_case(folder, "lane_edr", [(EDR2, 7, 1)], 1)
    write_case(folder, "lane_br_slow", [(BR, 3, 2)], 12)
    write_case(folder, "lane_br_le", [(BR, 3, 2), (LE1M, 5, 2)], 20)
    write_case(folder, "lane_mixed", [(BR, 3, 2), (LE1M, 5, 2), (EDR2, 7, 1)], 40)


if __name__ == "__main__":
    main()
