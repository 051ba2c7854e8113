#!/usr/bin/env python3
# Windows that each DRC draw judged, and the die's coverage over the draws.
# The die is cut into equal windows of about 10 um, and each window's layout
# is placed by the centre of its smallest layer extent.
import json
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_centre(gds):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty()]
    if not boxes:
        raise SystemExit(f"FAIL no shapes in {gds}")
    smallest = min(boxes, key=lambda box: box.area())
    return smallest.center()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drc_windows.py DIE_WIDTH_UM,DIE_HEIGHT_UM RUN_FOLDER...")
    width, height = (float(value) for value in sys.argv[1].split(","))
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    total = columns * rows
    covered = set()
    print(f"{'draw':<16} {'windows':>7} {'new':>5} {'covered':>8} {'judged':>7} {'stock':>7}  verdict")
    for folder in (Path(name) for name in sys.argv[2:]):
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
        figures = check["figures"]
        gds_files = sorted((folder / "drc").glob("window*.gds"))
        if not gds_files:
            raise SystemExit(f"FAIL no window layouts in {folder}")
        drawn = set()
        for gds in gds_files:
            centre = window_centre(gds)
            drawn.add((int(centre.x // (width / columns)), int(centre.y // (height / rows))))
        new = drawn - covered
        covered |= drawn
        judged = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
        print(f"{folder.name:<16} {len(drawn):>7} {len(new):>5} {len(covered):>8} {judged:>7} {stock:>7}  {check['status']}")
        for item in check["items"]:
            if item["name"].startswith("rule/"):
                print(f"  {item['name']} {item['status']} {item['text']}")
    print(f"covered {len(covered)} of {total} windows ({columns} x {rows} of {width / columns:.2f} x {height / rows:.2f} um)")
    missing = sorted(set((x, y) for x in range(columns) for y in range(rows)) - covered)
    print(f"not judged: {len(missing)}")
    # A map of the die, north at the top: '#' judged at least once, '.' not.
    for y in reversed(range(rows)):
        print("  " + "".join("#" if (x, y) in covered else "." for x in range(columns)))


if __name__ == "__main__":
    main()
