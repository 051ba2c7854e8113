#!/usr/bin/env python3
"""Fails unless a grade's limits file differs from the locked limits only in the clk period."""

import argparse
import sys
import tomllib


def differences(base, grade, path=""):
    if isinstance(base, dict) and isinstance(grade, dict):
        for key in sorted(set(base) | set(grade)):
            where = f"{path}.{key}" if path else key
            if key not in base:
                yield where, "<absent>", grade[key]
            elif key not in grade:
                yield where, base[key], "<absent>"
            else:
                yield from differences(base[key], grade[key], where)
    elif isinstance(base, list) and isinstance(grade, list):
        if len(base) != len(grade):
            yield f"{path} (length)", len(base), len(grade)
        for index, (left, right) in enumerate(zip(base, grade)):
            yield from differences(left, right, f"{path}[{index}]")
    elif type(base) is not type(grade) or base != grade:
        yield path, base, grade


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the locked limits file")
    parser.add_argument("grade", help="the grade's limits file")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's clk period")
    args = parser.parse_args()

    with open(args.base, "rb") as handle:
        base = tomllib.load(handle)
    with open(args.grade, "rb") as handle:
        grade = tomllib.load(handle)

    clocks = base.get("timing", {}).get("clock", [])
    matches = [index for index, clock in enumerate(clocks) if clock.get("name") == args.clock]
    if len(matches) != 1:
        print(f"FAIL {args.base} has {len(matches)} entries for clock {args.clock}, not one")
        return 1
    allowed = f"timing.clock[{matches[0]}].period_ns"

    failures = 0
    found = False
    for where, left, right in differences(base, grade):
        if where == allowed and isinstance(right, float) and abs(right - args.period_ns) < 1e-9:
            found = True
            print(f"allowed {where}: {left} -> {right}")
            continue
        failures += 1
        print(f"FAIL {where}: {left!r} in {args.base}, {right!r} in {args.grade}")
    if not found:
        failures += 1
        print(f"FAIL {args.grade} does not set the {args.clock} period to {args.period_ns} ns")
    if failures:
        print(f"FAIL {failures} difference(s) beyond the {args.clock} period")
        return 1
    print(f"PASS {args.grade} equals {args.base} but for the {args.clock} period of {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
