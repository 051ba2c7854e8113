#!/usr/bin/env python3
# Windows that each DRC draw judged, and the die's coverage over the draws.
# The die is cut into equal windows of about 10 um, and each window's layout
# is placed on the window whose edges hold its vias.
import argparse
import json
import math
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}  # V1 to V9, datatype 0
HALO_UM = 1.0


# A window's layout holds every shape that touches the window, so wires and
# cells reach up to a few microns into its neighbours. Vias from V1 up reach
# at most 0.66 um past the window's edge, except the power grid's V5 cuts
# (0.29 um long) on release 1.3, which reach 0.87 um, so their extent names the window.
def window_of(gds, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    vias = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in VIA_LAYERS and info.datatype == 0:
            vias += top.dbbox_per_layer(index)
    if vias.empty():
        raise SystemExit(f"FAIL no vias in {gds}")
    xs = [x for x in range(columns) if x * pitch_x - HALO_UM <= vias.left and vias.right <= (x + 1) * pitch_x + HALO_UM]
    ys = [y for y in range(rows) if y * pitch_y - HALO_UM <= vias.bottom and vias.top <= (y + 1) * pitch_y + HALO_UM]
    if len(xs) != 1 or len(ys) != 1:
        raise SystemExit(f"FAIL vias of {gds} span {vias}, which fits columns {xs} and rows {ys}")
    return xs[0], ys[0]


def main():
    parser = argparse.ArgumentParser(description="Windows judged by DRC draws, and the die's coverage over them.")
    parser.add_argument("die", help="DIE_WIDTH_UM,DIE_HEIGHT_UM")
    parser.add_argument("folders", nargs="+", type=Path, help="run folders with report.json and drc/window*.gds")
    parser.add_argument("--list", action="store_true",
                        help="also list the windows not judged, by row, as column indices (0 at the west edge)")
    arguments = parser.parse_intermixed_args()
    width, height = (float(value) for value in arguments.die.split(","))
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    total = columns * rows
    covered = set()
    print(f"{'draw':<16} {'windows':>7} {'new':>5} {'covered':>8} {'judged':>7} {'stock':>7}  verdict")
    for folder in arguments.folders:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
        figures = check["figures"]
        gds_files = sorted((folder / "drc").glob("window*.gds"))
        if not gds_files:
            raise SystemExit(f"FAIL no window layouts in {folder}")
        drawn = set()
        for gds in gds_files:
            drawn.add(window_of(gds, width / columns, height / rows, columns, rows))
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
    if arguments.list:
        print("not judged, by row (0 at the south edge): columns")
        for y in reversed(range(rows)):
            row = [x for x, other in missing if other == y]
            if row:
                print(f"  row {y:>2} ({y * height / rows:6.2f} to {(y + 1) * height / rows:6.2f} um): "
                      + " ".join(str(x) for x in row))


if __name__ == "__main__":
    main()
