"""Writes the output formatter test's beats, taken from the channel model.

The first line is the number of beats. Each further line is one beat in
hex, {tag, bits, count, soft, status} (4 + 3 + 2 + 24 + 8 bits), from
packets of every mode in turn.
"""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "model"))

from bdm_model import stimulus  # noqa: E402
from bdm_model.channel import Channel  # noqa: E402
from check_model import config  # noqa: E402


def beat_word(tag, beat):
    soft = 0
    for position, value in enumerate(beat["soft"]):
        soft |= (value & 0xFF) << (8 * position)
    word = tag
    word = (word << 3) | beat["bits"]
    word = (word << 2) | beat["count"]
    word = (word << 24) | soft
    word = (word << 8) | beat["status"]
    return word


def main(path):
    lines = []
    for tag, mode in enumerate((stimulus.BR, stimulus.EDR2, stimulus.EDR3, stimulus.LE1M, stimulus.LE2M)):
        packet = stimulus.generate(mode, payload_symbols=40, seed=20 + mode, carrier_offset=30e3, snr_db=20.0)
        beats = Channel(config(mode, packet)).run(packet.samples)
        if not beats:
            raise SystemExit(f"mode {mode} gave no beats")
        lines += [f"{beat_word(tag + 3, beat):011x}" for beat in beats]
    Path(path).write_text("\n".join([f"{len(lines):011x}"] + lines) + "\n")
    print(f"{len(lines)} beats")


if __name__ == "__main__":
    main(sys.argv[1])
