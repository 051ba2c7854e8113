#!/usr/bin/env python3
"""Writes random merged tiles and the expected output beats of the overlap-add unit bench."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from mfnr_model import StripModel, block_beats, tile_positions  # noqa: E402

# Strips as (COLS, ROWS, plane): a small square, a single block, the full width.
STRIPS = [(2, 2, 1), (1, 1, 2), (15, 1, 3)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Large samples make the running sums saturate at each of the four steps.
    tiles, beats = [], []
    for cols, rows, plane in STRIPS:
        strip = StripModel(cols, rows)
        for j, c in tile_positions(cols, rows):
            limit = rng.choice([300, 9000, 30000])
            u = [[rng.randint(-limit, limit) for _ in range(16)] for _ in range(16)]
            tiles.append((j, c, cols, rows, plane, u))
            block = strip.add_tile(j, c, u, plane)
            if block is not None:
                beats += block_beats(block)

    args.folder.mkdir(parents=True, exist_ok=True)
    with open(args.folder / "tiles.hex", "w") as out:
        for j, c, cols, rows, plane, u in tiles:
            out.write(f"{j << 24 | c << 20 | cols << 16 | rows << 8 | plane:08x}\n")
            for row in u:
                out.write("".join(f"{sample & 0xFFFF:04x}\n" for sample in row))
    with open(args.folder / "beats.hex", "w") as out:
        for last, user, data in beats:
            out.write(f"{user << 33 | last << 32 | data:09x}\n")
    with open(args.folder / "counts.hex", "w") as out:
        out.write(f"{len(tiles):08x}\n{len(beats):08x}\n")


if __name__ == "__main__":
    main()
