#!/usr/bin/env python3
import argparse
import math
import re
import sys

WINDOW_UM = 10.0


# WIRES OF THE NETS
# The routed paths of the named nets in the DEF's NETS section, each a list of
# points in um; a path starts at ROUTED, FIXED, COVER or NEW.
def net_points(def_path, names):
    points = {name: [] for name in names}
    units = None
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    current = current if current in points else None
                if current is None:
                    continue
                for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", stripped)[1:]:
                    path = []
                    last = None
                    for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", part):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        path.append((x / units, y / units))
                        last = (x, y)
                    if path:
                        points[current].append(path)
    return points


def main():
    parser = argparse.ArgumentParser(description="DRC windows that hold the wires of an ECO's touched nets, "
                                                 "and the previewed draws that judge them")
    parser.add_argument("die", help="DIE_WIDTH_UM,DIE_HEIGHT_UM")
    parser.add_argument("def_file")
    parser.add_argument("touched", help="touched_nets.txt of the ECO stage (first column: net)")
    parser.add_argument("--draws", help="TSV of previewed draws: draw, count, windows as column,row")
    parser.add_argument("--done", default="", help="draws judged anyway, taken first, e.g. default")
    parser.add_argument("--margin", type=float, default=0.1, help="um around a wire's centre line that counts as its own")
    arguments = parser.parse_args()

    width, height = (float(value) for value in arguments.die.split(","))
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    names = [line.split()[0] for line in open(arguments.touched)
             if line.strip() and not line.startswith("#") and not line.startswith("net ")]
    if not names:
        sys.exit(f"FAIL {arguments.touched} names no net")
    points = net_points(arguments.def_file, names)
    windows = set()
    for name, found in points.items():
        if not found:
            continue
        # A wire runs between consecutive points of a path, so each segment's
        # box is taken, widened by the margin.
        segments = [pair for path in found for pair in zip(path, path[1:] + path[-1:])]
        for (x1, y1), (x2, y2) in segments:
            left, right = min(x1, x2) - arguments.margin, max(x1, x2) + arguments.margin
            bottom, top = min(y1, y2) - arguments.margin, max(y1, y2) + arguments.margin
            for column in range(max(0, int(left // pitch_x)), min(columns - 1, int(right // pitch_x)) + 1):
                for row in range(max(0, int(bottom // pitch_y)), min(rows - 1, int(top // pitch_y)) + 1):
                    windows.add((column, row))
    routed = [name for name in names if points[name]]
    print(f"{len(routed)} of {len(names)} touched nets have wires in {arguments.def_file}")
    print(f"windows holding their wires: {len(windows)}")
    print("  " + " ".join(f"{c},{r}" for c, r in sorted(windows)))
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in windows else "." for column in range(columns)))

    if arguments.draws:
        draws = {}
        for line in open(arguments.draws):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "draw":
                continue
            draws[fields[0]] = {tuple(int(v) for v in pair.split(",")) for pair in fields[2].split()}
        left = set(windows)
        print("draws that judge them, the ones done anyway first, then greedily:")
        for draw in [name for name in arguments.done.split(",") if name]:
            if draw not in draws:
                sys.exit(f"FAIL no draw {draw} in {arguments.draws}")
            gain = draws[draw] & left
            left -= gain
            print(f"  {draw:8s} {len(gain):3d} windows: {' '.join(f'{c},{r}' for c, r in sorted(gain))} (done anyway)")
        while left:
            best = max(draws, key=lambda draw: (len(draws[draw] & left), draw == "default"))
            gain = draws[best] & left
            if not gain:
                print(f"FAIL no previewed draw judges {' '.join(f'{c},{r}' for c, r in sorted(left))}")
                sys.exit(1)
            left -= gain
            print(f"  {best:8s} {len(gain):3d} windows: {' '.join(f'{c},{r}' for c, r in sorted(gain))}")


if __name__ == "__main__":
    main()
