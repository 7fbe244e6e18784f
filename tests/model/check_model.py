#!/usr/bin/env python3
import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from bdm_model import stimulus  # noqa: E402
from bdm_model.channel import (BASIC_RATE, DPSK, EOP, LE, LENGTH_END, RATE_SWITCH, SOP, Channel)  # noqa: E402

AMPLITUDE = 1000.0
MAX_OFFSET = {stimulus.BR: 75e3, stimulus.EDR2: 75e3, stimulus.EDR3: 75e3,
              stimulus.LE1M: 150e3, stimulus.LE2M: 150e3}


def lowpass(cutoff):
    """Nine coefficients of a 17-tap Hamming-windowed lowpass, 1.0 = 256, centre last."""
    taps = []
    for n in range(9):
        t = n - 8
        value = 2 * cutoff if t == 0 else math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        taps.append(value * (0.54 + 0.46 * math.cos(math.pi * t / 8.5)))
    total = 2 * sum(taps[:8]) + taps[8]
    return [int(round(256 * x / total)) for x in taps]


# Cutoffs of 0.72 and 1.36 MHz at 8 Msps for the 1 and 2 Msym/s sets
COEF = [lowpass(0.09), lowpass(0.17)]


def config(mode, packet):
    le = mode in (stimulus.LE1M, stimulus.LE2M)
    return {
        "mode": mode,
        "sync_thr": 28 if le else 54,
        "dpsk_thr": 40,
        "pre_thr": 24 if mode == stimulus.LE2M else 18,
        "eop_thr": 60,
        "max_len": 0,
        "sync_word": packet.access_address if le else packet.sync_word,
        "coef": COEF,
    }


def status_faults(mode, beats, basic_rate):
    faults = []
    if not beats[0]["status"] & SOP:
        faults.append("first beat without SOP")
    if not beats[-1]["status"] & EOP:
        faults.append("last beat without EOP")
    if sum(1 for beat in beats if beat["status"] & SOP) != 1:
        faults.append("SOP count")
    if mode in (stimulus.LE1M, stimulus.LE2M) and any(not beat["status"] & LE for beat in beats):
        faults.append("LE beat without the LE bit")
    if mode in (stimulus.EDR2, stimulus.EDR3) and not basic_rate:
        dpsk = [beat for beat in beats if beat["status"] & DPSK]
        if not dpsk or not dpsk[0]["status"] & RATE_SWITCH:
            faults.append("no RATE_SWITCH on the first DPSK beat")
    if basic_rate and sum(1 for beat in beats if beat["status"] & BASIC_RATE) != 1:
        faults.append("BASIC_RATE count")
    return faults


def run_case(case):
    mode, offset, timing, snr, seed, payload, basic_rate = case
    packet = stimulus.generate(mode, payload_symbols=payload, carrier_offset=offset, timing_offset=timing,
                               phase=0.3 + seed, amplitude=AMPLITUDE, snr_db=snr, seed=seed,
                               basic_rate_in_edr=basic_rate)
    beats = Channel(config(mode, packet)).run(packet.samples)
    packets = [n for n, beat in enumerate(beats) if beat["status"] & SOP]
    result = {"case": case, "found": bool(packets), "errors": 0, "bits": 0, "missing": 0, "faults": []}
    if not packets:
        return result
    first = packets[0]
    end = next(n for n in range(first, len(beats)) if beats[n]["status"] & EOP)
    symbols = [beat for beat in beats[first:end + 1] if beat["count"]]
    expected = packet.delivered
    for beat, sent in zip(symbols, expected):
        for position, bit in enumerate(sent):
            result["bits"] += 1
            result["errors"] += ((beat["bits"] >> position) & 1) != bit
    result["missing"] = max(0, len(expected) - len(symbols))
    result["faults"] = status_faults(mode, beats[first:end + 1], basic_rate)
    return result


def run_switch_case(case):
    mode, every, seed, max_len = case
    packet = stimulus.generate(mode, payload_symbols=80, carrier_offset=MAX_OFFSET[mode], timing_offset=0.37,
                               phase=1.3, amplitude=AMPLITUDE, seed=seed)
    settings = dict(config(mode, packet), max_len=max_len)
    plain = Channel(settings).run(packet.samples)
    switched = Channel(dict(settings)).run(packet.samples, switch_every=every)
    ended = not max_len or any(beat["status"] & LENGTH_END for beat in plain)
    return bool(plain) and ended and plain == switched


def cases(seeds, payload):
    table = []
    for mode in (stimulus.BR, stimulus.EDR2, stimulus.EDR3, stimulus.LE1M, stimulus.LE2M):
        table.append(("clean", (mode, 0.0, 0.0, None, 1, payload, False)))
        for seed in range(seeds):
            for offset in (-MAX_OFFSET[mode], 0.0, MAX_OFFSET[mode]):
                timing = (0.0, 0.37, 0.75)[seed % 3]
                table.append(("clean", (mode, offset, timing, None, 100 + seed, payload, False)))
                table.append(("20 dB", (mode, offset, timing, 20.0, 200 + seed, payload, False)))
                table.append(("14 dB", (mode, offset, timing, 14.0, 300 + seed, payload, False)))
    for mode in (stimulus.EDR2, stimulus.EDR3):
        table.append(("basic rate", (mode, 0.0, 0.0, None, 7, payload, True)))
        table.append(("basic rate 20 dB", (mode, MAX_OFFSET[mode], 0.37, 20.0, 8, payload, True)))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--payload", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    table = cases(args.seeds, args.payload)
    # The MAXLEN runs end the packet inside its payload, so the late end and
    # its return to the search are saved and restored too.
    switch_table = [(mode, every, 5, max_len) for mode in MAX_OFFSET for every in (7, 37)
                    for max_len in (0, 60 if mode in (stimulus.LE1M, stimulus.LE2M) else 100)]
    with Pool(min(args.jobs, 2)) as pool:
        results = pool.map(run_case, [case for _, case in table])
        switch_results = pool.map(run_switch_case, switch_table)

    totals = {}
    failed = []
    for (scenario, case), result in zip(table, results):
        mode, offset = case[0], case[1]
        key = (stimulus.MODE_NAMES[mode], scenario, offset)
        entry = totals.setdefault(key, [0, 0, 0, 0])
        entry[0] += 1
        entry[1] += result["found"]
        entry[2] += result["errors"] + result["missing"]
        entry[3] += result["bits"] + result["missing"]
        clean = scenario.startswith("clean") or scenario == "basic rate"
        if clean and (not result["found"] or result["errors"] or result["missing"] or result["faults"]):
            failed.append((key, case, result))
        elif result["faults"]:
            failed.append((key, case, result))

    print(f"{'mode':8} {'scenario':18} {'offset kHz':>10} {'found':>7} {'errors':>7} {'bits':>7} {'BER':>9}")
    for (name, scenario, offset), (count, found, errors, bits) in totals.items():
        ber = errors / bits if bits else float("nan")
        print(f"{name:8} {scenario:18} {offset / 1e3:10.0f} {found:>3}/{count:<3} {errors:7} {bits:7} {ber:9.2e}")

    for (mode, every, seed, max_len), same in zip(switch_table, switch_results):
        print(f"{stimulus.MODE_NAMES[mode]:8} record save and restore every {every:3} reads, MAXLEN {max_len:3}: "
              f"{'same beats' if same else 'DIFFERENT beats'}")
        if not same:
            failed.append(((stimulus.MODE_NAMES[mode], "switch", every), (mode, every, seed, max_len), {
                "found": True, "errors": 0, "missing": 0, "faults": ["beats change with context switches"]}))

    for key, case, result in failed:
        print(f"FAIL {key} case {case}: found {result['found']} errors {result['errors']} "
              f"missing {result['missing']} faults {result['faults']}")
    print(f"{len(table) + len(switch_table) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
