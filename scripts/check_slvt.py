#!/usr/bin/env python3
import re
import sys
from collections import Counter

# Cells without logic do not count: taps, fillers, decaps and the SRAMs.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_slvt.py DEF LIMIT_PCT")
    def_path, limit = sys.argv[1], float(sys.argv[2])
    try:
        text = open(def_path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {def_path}: {error}")

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL {def_path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)

    flavors = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        found = FLAVOR.search(master)
        if found:
            flavors[found.group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        sys.exit(f"FAIL cells of no known threshold voltage: {dict(unknown.most_common(5))}")

    cells = sum(flavors.values())
    if not cells:
        sys.exit(f"FAIL no logic cells in {def_path}")
    share = 100.0 * flavors["SL"] / cells
    print(f"cells {cells}: " + ", ".join(f"{name} {count}" for name, count in sorted(flavors.items())))
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > limit:
        print(f"FAIL SLVT is {share:.2f}% of cells, over {limit:g}%")
        sys.exit(1)
    print(f"pass SLVT is {share:.2f}% of cells, within {limit:g}%")


if __name__ == "__main__":
    main()
