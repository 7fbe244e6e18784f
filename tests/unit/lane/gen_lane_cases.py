"""Writes the lane test's contexts, samples and expected beats from the reference model.

For each case NAME it writes NAME_cfg.hex (per context: mode, SYNC_THR, DPSK_THR,
PRE_THR, EOP_THR, MAXLEN, sync word, then the 18 coefficients), NAME_samples.hex
({context, I, Q} in arrival order), NAME_beats.hex ({context, status, count,
bits, soft} in each context's own order) and NAME_counts.hex (contexts, samples,
beats, cycles between samples on the lane port, percent of stalled output
intervals, stall interval in cycles) into the folder given, and the case names
in order into cases.txt.
"""
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from bdm_model import stimulus  # noqa: E402
from bdm_model.channel import Channel  # noqa: E402
from bdm_model.formats import wrap  # noqa: E402

BR, EDR2, EDR3, LE1M, LE2M = 0, 1, 2, 3, 4
MODE_NAMES = {BR: "br", EDR2: "edr2", EDR3: "edr3", LE1M: "le1m", LE2M: "le2m"}
ACCESS_ADDRESS = 0x8E89BED6
OTHER_ADDRESS = 0x5A3C96E1
SPACING_8MSPS = 106             # dsp_clk cycles per sample of one 8 Msps channel
PACKET_ENDS = {BR: 70, EDR2: 80, EDR3: 100, LE1M: 30, LE2M: 30}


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


def context(mode, seed, packets=1, max_len=0, first_address=ACCESS_ADDRESS, snr_db=24.0):
    """One context of a case. An LE context's first packet carries
    first_address, so another address gives a detection that times out
    ahead of the packets that follow."""
    return {"mode": mode, "seed": seed, "packets": packets, "max_len": max_len, "first_address": first_address,
            "snr_db": snr_db}


def settings(item):
    mode = item["mode"]
    le = mode in (LE1M, LE2M)
    word = ACCESS_ADDRESS if le else stimulus.make_sync_word(77)
    return {"mode": mode, "sync_thr": 30 if le else 58, "dpsk_thr": 64, "pre_thr": 20, "eop_thr": 24,
            "max_len": item["max_len"], "sync_word": word, "coef": COEF}


def context_stream(item):
    cfg = settings(item)
    mode = item["mode"]
    seed = item["seed"]
    samples = []
    for number in range(item["packets"]):
        word = None if mode in (LE1M, LE2M) else cfg["sync_word"]
        address = item["first_address"] if number == 0 else ACCESS_ADDRESS
        packet = stimulus.generate(mode, payload_symbols=40, sync_word=word, access_address=address,
                                   carrier_offset=30e3 - 20e3 * (seed % 4), timing_offset=(seed % 7) / 7.0,
                                   phase=seed * 0.7, amplitude=900.0, snr_db=item["snr_db"], seed=seed + 11 * number,
                                   idle_before=96 if number == 0 else 32, idle_after=160)
        samples += packet.samples
    beats = Channel(dict(cfg)).run(samples)
    return cfg, samples, beats


def write_case(folder, name, contexts, spacing, stall_percent=0, stall_interval=1):
    """The samples of the contexts arrive in turn on the lane port, one every
    spacing cycles. The output is stalled in stall_percent of the intervals of
    stall_interval cycles."""
    cfg_lines = []
    sample_lines = []
    beat_lines = []
    streams = []
    for slot, item in enumerate(contexts):
        cfg, samples, beats = context_stream(item)
        streams.append(samples)
        cfg_lines += [f"{cfg[key]:016x}" for key in ("mode", "sync_thr", "dpsk_thr", "pre_thr", "eop_thr",
                                                    "max_len", "sync_word")]
        cfg_lines += [f"{c:016x}" for c in cfg["coef"][0] + cfg["coef"][1]]
        for beat in beats:
            soft = 0
            for i, value in enumerate(beat["soft"]):
                soft |= wrap(value, 8) << (8 * i)
            beat_lines.append(f"{slot:01x}{beat['status']:02x}{beat['count']:01x}{beat['bits']:01x}{soft:06x}")
        packets = sum(1 for beat in beats if beat["status"] & 1)
        print(f"{name}: slot {slot} mode {item['mode']}, {len(samples)} samples, {len(beats)} beats, "
              f"{packets} packets")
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
    Path(folder, f"{name}_counts.hex").write_text(
        "".join(f"{value:08x}\n" for value in (len(contexts), len(sample_lines), len(beat_lines), spacing,
                                               stall_percent, stall_interval)))
    return name


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    names = []
    seeds = {BR: 3, EDR2: 7, EDR3: 9, LE1M: 5, LE2M: 6}

    # ONE CONTEXT ALONE
    for mode in (BR, EDR2, EDR3, LE1M, LE2M):
        tag = MODE_NAMES[mode]
        names.append(write_case(folder, f"{tag}_full", [context(mode, seeds[mode], 2)], 1))
        names.append(write_case(folder, f"{tag}_8msps", [context(mode, seeds[mode], 1)], SPACING_8MSPS))
        names.append(write_case(folder, f"{tag}_stall", [context(mode, seeds[mode], 2, PACKET_ENDS[mode])], 1,
                                92, 1))

    # CONTEXTS MIXED
    # Four contexts at 8 Msps each, then the same lane port at full rate, where
    # chan_ready falls and every switch runs against a backlog.
    quad = [context(BR, 13, 2), context(EDR2, 17, 1), context(LE1M, 15, 2), context(EDR3, 19, 1)]
    names.append(write_case(folder, "mixed_8msps", quad, SPACING_8MSPS // 4))
    names.append(write_case(folder, "mixed_full", quad, 1, 50, 1))
    ends = [context(LE2M, 16, 2), context(BR, 22, 2, PACKET_ENDS[BR]), context(EDR2, 27, 2, PACKET_ENDS[EDR2]),
            context(LE1M, 25, 3, 0, OTHER_ADDRESS)]
    names.append(write_case(folder, "mixed_ends", ends, SPACING_8MSPS // 4, 70, 400))
    names.append(write_case(folder, "mixed_ends_full", ends, 1, 92, 1))

    # LE searches that begin again while the buffer is nearly full, after late
    # ends, with the other context keeping the lane busy.
    searches = [context(LE1M, 41, 3, PACKET_ENDS[LE1M], OTHER_ADDRESS), context(LE2M, 43, 3, PACKET_ENDS[LE2M])]
    names.append(write_case(folder, "le_ends_full", searches, 1, 80, 300))

    # At 13 dB some decisions lie close to their thresholds, so a frequency or
    # timing taken from the wrong sample changes bits.
    noisy = [context(BR, 49, 3, 0, ACCESS_ADDRESS, 13.0), context(EDR2, 33, 2, 0, ACCESS_ADDRESS, 13.0),
             context(LE1M, 35, 2, 0, ACCESS_ADDRESS, 13.0), context(LE2M, 37, 2, 0, ACCESS_ADDRESS, 13.0)]
    names.append(write_case(folder, "br_noisy_full", noisy[:1], 1))
    names.append(write_case(folder, "mixed_noisy_full", noisy, 1, 50, 1))

    Path(folder, "cases.txt").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
