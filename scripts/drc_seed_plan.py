#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from drc_windows import WINDOW_UM, window_of

STEP_MARKS = "123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ"


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Windows drawn by previewed DRC seeds, and the order in which to run the seeds.")
    parser.add_argument("die", help="DIE_WIDTH_UM,DIE_HEIGHT_UM")
    parser.add_argument("folders", nargs="*", type=Path,
                        help="run folders with drc/window*.gds, named after the draw: default, s1, s2, ...")
    parser.add_argument("--from-table", type=Path, help="read the draws from a table written by --table")
    parser.add_argument("--table", type=Path, help="write the windows of every draw to this TSV")
    parser.add_argument("--judged", type=Path,
                        help="map of windows already judged ('#') and never judged ('.'), north on top")
    parser.add_argument("--aim-rows", type=indices, default=[],
                        help="rows whose windows count twice, 0 at the south edge, e.g. 0,1,14,15")
    parser.add_argument("--aim-columns", type=indices, default=[],
                        help="columns whose windows count twice, 0 at the west edge, e.g. 18,19")
    parser.add_argument("--done", type=lambda text: [draw_name(name) for name in text.split(",")], default=[],
                        help="seeded draws already run, taken first in this order, e.g. s12,s7")
    parser.add_argument("--target", type=int, default=0, help="windows the plan must cover")
    parser.add_argument("--list-unjudged", action="store_true", help="list the windows that no draw judges")
    return parser.parse_intermixed_args()


def indices(text):
    return [int(value) for value in text.split(",")]


def draw_name(name):
    if name == "default":
        return name
    match = re.fullmatch(r"s(\d+)", name)
    if not match:
        raise SystemExit(f"FAIL draw name {name} is neither default nor s<seed>")
    return f"s{int(match.group(1))}"


def folder_windows(folder, grid):
    columns, rows, pitch_x, pitch_y = grid
    gds_files = sorted((folder / "drc").glob("window*.gds"))
    if not gds_files:
        raise SystemExit(f"FAIL no window layouts in {folder}")
    windows = set()
    for gds in gds_files:
        windows.add(window_of(gds, pitch_x, pitch_y, columns, rows))
    if len(windows) != len(gds_files):
        raise SystemExit(f"FAIL {folder}: {len(gds_files)} layouts fall on {len(windows)} windows")
    return windows


def read_table(path):
    draws = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if number == 1:
            if fields[:3] != ["draw", "count", "windows"]:
                raise SystemExit(f"FAIL {path}: unknown header {line!r}")
            continue
        if len(fields) != 3 or int(fields[1]) != len(fields[2].split()):
            raise SystemExit(f"FAIL {path}:{number}: cannot parse {line!r}")
        draws[draw_name(fields[0])] = {tuple(int(value) for value in item.split(",")) for item in fields[2].split()}
    return draws


def write_table(path, draws):
    lines = ["draw\tcount\twindows"]
    for name, windows in draws.items():
        items = " ".join(f"{x},{y}" for x, y in sorted(windows))
        lines.append(f"{name}\t{len(windows)}\t{items}")
    path.write_text("\n".join(lines) + "\n")


def read_judged(path, columns, rows):
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != rows or any(len(line) != columns or set(line) - set("#.") for line in lines):
        raise SystemExit(f"FAIL {path} is not a map of {columns} x {rows} windows")
    return {(x, rows - 1 - row) for row, line in enumerate(lines) for x, mark in enumerate(line) if mark == "."}


# An aimed window (never judged on an earlier release, or in an aimed row or
# column) counts twice, so the order leans to those without passing over a
# seed that adds many others. Ties go to the lower seed.
def gain(new, aimed, name):
    return (len(new) + len(new & aimed), len(new), -int(name[1:]))


def print_map(title, rows, columns, mark):
    print(title)
    for y in reversed(range(rows)):
        print("  " + "".join(mark((x, y)) for x in range(columns)))


def main():
    arguments = parse_arguments()
    width, height = (float(value) for value in arguments.die.split(","))
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    grid = (columns, rows, width / columns, height / rows)
    every_window = {(x, y) for x in range(columns) for y in range(rows)}

    # DRAWS
    draws = read_table(arguments.from_table) if arguments.from_table else {}
    for folder in arguments.folders:
        name = draw_name(folder.name)
        if name in draws:
            raise SystemExit(f"FAIL draw {name} given twice")
        draws[name] = folder_windows(folder, grid)
    if "default" not in draws:
        raise SystemExit("FAIL the default draw is missing")
    sizes = {len(windows) for windows in draws.values()}
    if len(sizes) != 1:
        raise SystemExit(f"FAIL draws judge different numbers of windows: {sorted(sizes)}")
    if arguments.table:
        write_table(arguments.table, draws)
    base = draws["default"]
    seeds = {name: windows for name, windows in draws.items() if name != "default"}
    if not seeds:
        raise SystemExit("FAIL no seeded draw")
    never_judged = read_judged(arguments.judged, columns, rows) if arguments.judged else set()
    for index in arguments.aim_rows:
        if not 0 <= index < rows:
            raise SystemExit(f"FAIL aimed row {index} is off the die's {rows} rows")
    for index in arguments.aim_columns:
        if not 0 <= index < columns:
            raise SystemExit(f"FAIL aimed column {index} is off the die's {columns} columns")
    lines = {(x, y) for x, y in every_window if y in arguments.aim_rows or x in arguments.aim_columns}
    aimed = never_judged | lines
    for name in arguments.done:
        if name not in seeds:
            raise SystemExit(f"FAIL draw {name} given as run is not among the previewed draws")

    # COVERAGE OF ALL DRAWS
    drawn = set().union(*draws.values())
    counts = {window: sum(window in windows for windows in seeds.values()) for window in every_window}
    print(f"{len(draws)} draws ({len(seeds)} seeded) of {sizes.pop()} windows each, "
          f"die of {columns} x {rows} windows")
    print(f"drawn by at least one: {len(drawn)} of {len(every_window)}")
    if never_judged:
        print(f"never judged before: {len(never_judged)}, of which drawn now: {len(never_judged & drawn)}")
    if lines:
        print(f"in aimed rows {arguments.aim_rows} and columns {arguments.aim_columns}: {len(lines)}, "
              f"of which drawn now: {len(lines & drawn)}")
    print_map("seeded draws that judge each window ('.' none, '0' under 10%, '9' 90% or more)", rows, columns,
              lambda window: "." if not counts[window] else str(min(9, 10 * counts[window] // len(seeds))))

    # GREEDY ORDER
    covered = set(base)
    order = []
    remaining = dict(seeds)
    print(f"{'step':>4} {'draw':>6} {'new':>4} {'aimed':>5} {'covered':>7} {'aimed covered':>13}")
    print(f"{0:>4} {'default':>6} {len(base):>4} {len(base & aimed):>5} {len(covered):>7} "
          f"{len(covered & aimed):>13}")
    done = list(arguments.done)
    while remaining:
        if done:
            name = done.pop(0)
        else:
            name = max(remaining, key=lambda name: gain(remaining[name] - covered, aimed, name))
        new = remaining.pop(name) - covered
        if not new and name not in arguments.done:
            break
        covered |= new
        order.append((name, new))
        reached = " target" if arguments.target and len(covered) >= arguments.target > len(covered - new) else ""
        status = " run" if name in arguments.done else ""
        print(f"{len(order):>4} {name:>6} {len(new):>4} {len(new & aimed):>5} {len(covered):>7} "
              f"{len(covered & aimed):>13}{reached}{status}")
    marks = {window: "o" for window in base}
    for step, (name, new) in enumerate(order):
        for window in new:
            marks[window] = STEP_MARKS[step] if step < len(STEP_MARKS) else "+"
    print_map("window covered by step ('o' default draw, '+' after step 61, '.' no draw)", rows, columns,
              lambda window: marks.get(window, "."))
    print("seeds in order: " + " ".join(name[1:] for name, _ in order))
    print(f"covered {len(covered)} of {len(every_window)}; no draw judges {len(every_window - covered)}")
    if arguments.list_unjudged:
        left = sorted(every_window - covered, key=lambda window: (window[1], window[0]))
        print("never judged (column,row; row 0 at the south edge): " + " ".join(f"{x},{y}" for x, y in left))
    if arguments.target and len(covered) < arguments.target:
        print(f"FAIL the previewed seeds cover {len(covered)} windows, short of {arguments.target}")
        sys.exit(1)


if __name__ == "__main__":
    main()
