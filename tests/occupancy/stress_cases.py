#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import make_vectors as vectors  # noqa: E402


# CASES
# A long strip at one frame gives the highest block rate, and a run of short
# strips at one and eight frames gives strip ends back to back.

def case_n1_long():
    noise = [vectors.noise_register(0.25, 8, w) for w in (1, 1.5, 2, 3)]
    frames = vectors.burst(801, 16, 120, 1, shot=0.25, read=8, patches=12)
    return [vectors.Strip(frames, 3, 15, 2, 0x10, noise)], []


def case_strip_ends():
    noise = [vectors.noise_register(0.25, 8, w) for w in (1, 1.5, 2, 3)]
    strips = []
    for s in range(6):
        count = 1 if s % 2 == 0 else 8
        frames = vectors.burst(810 + s, 8, 16, count, shot=0.25, read=8)
        strips.append(vectors.Strip(frames, s % 4, 2, 1, 0x10, noise))
    return strips, []


CASES = {"n1_long": case_n1_long, "strip_ends": case_strip_ends}


def main():
    parser = argparse.ArgumentParser(description="Write the stress cases of the occupancy runs.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    vectors.CASES.update(CASES)
    for name in CASES:
        inputs, outputs = vectors.build_case(name, args.out / "tests" / "cases" / name)
        print(f"{name:10s} {inputs:6d} input beats  {outputs:5d} output beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
