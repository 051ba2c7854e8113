#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys


def fail(message):
    print(f"swap_leakage: FAIL: {message}")
    sys.exit(1)


def read_leakage(folder):
    leakage = {}
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not files:
        fail(f"no typical Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if 'leakage_power_unit : "1pW"' not in text:
            fail(f"{path} does not give leakage in pW")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            # The mean over the states that the Liberty file lists.
            values = [float(value) for value in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([0-9.eE+-]+)", text[start:end])]
            if values:
                leakage[cell] = sum(values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("swap_list", help="swapped.txt of the recover stage: instance, old cell, new cell")
    parser.add_argument("lib_dir")
    args = parser.parse_args()
    leakage = read_leakage(args.lib_dir)
    before = after = 0.0
    count = 0
    with open(args.swap_list) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{args.swap_list}:{number}: expected instance, old cell and new cell")
            _, old, new = fields
            for cell in (old, new):
                if cell not in leakage:
                    fail(f"{args.swap_list}:{number}: no typical leakage for {cell}")
            before += leakage[old]
            after += leakage[new]
            count += 1
    if not count:
        fail(f"{args.swap_list} lists no cell")
    print(f"{count} cells moved, typical leakage {before / 1e6:.1f} uW before, {after / 1e6:.1f} uW after")


if __name__ == "__main__":
    main()
