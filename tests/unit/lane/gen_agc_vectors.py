"""Writes the replay buffer test's stimulus with the gain codes of the AGC model.

Each line holds one sample in arrival order as hex: tag (4 bits), I and Q
(24 bits) and the expected gain code (3 bits), {tag, data, code}.
"""
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from bdm_model.agc import gain_codes  # noqa: E402
from bdm_model.formats import sat, wrap  # noqa: E402

TAGS = (3, 9, 12, 5)                        # slots 0 to 3
SAMPLES_PER_CONTEXT = 640


def context_samples(rng):
    samples = []
    while len(samples) < SAMPLES_PER_CONTEXT:
        amplitude = 2 ** rng.uniform(0, 11.2)
        phase = rng.uniform(0, 2 * math.pi)
        step = rng.uniform(-0.8, 0.8)
        for _ in range(rng.randint(8, 80)):
            phase += step
            i = sat(round(amplitude * math.cos(phase) + rng.gauss(0, 2)), 12)
            q = sat(round(amplitude * math.sin(phase) + rng.gauss(0, 2)), 12)
            samples.append(wrap(i, 12) << 12 | wrap(q, 12))
    samples[5] = 0x800800                   # -2048, -2048
    return samples[:SAMPLES_PER_CONTEXT]


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    streams = [context_samples(rng) for _ in TAGS]
    codes = [gain_codes(stream) for stream in streams]
    position = [0] * len(TAGS)
    lines = []
    while any(p < SAMPLES_PER_CONTEXT for p in position):
        slot = rng.randrange(len(TAGS))
        if position[slot] == SAMPLES_PER_CONTEXT:
            continue
        k = position[slot]
        lines.append(f"{TAGS[slot] << 27 | streams[slot][k] << 3 | codes[slot][k]:08x}")
        position[slot] += 1
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
