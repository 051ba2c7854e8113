#!/usr/bin/env python3
import argparse
import sys

from eco_gate_map import read_cells, read_netlist


# CONES
# Each register's D input is followed back through gates to registers, ports
# and tie cells; a gate reached twice is printed once.
def cone(net, drivers, instances, seen, depth, lines):
    name, pin = drivers.get(net, (None, None))
    indent = "  " * depth
    if name is None:
        lines.append(f"{indent}{net}: no driver")
        return
    if name == "port":
        lines.append(f"{indent}{net} <- port {pin[3:]}")
        return
    cell, kind, pins, outputs = instances[name]
    inputs = {pin: pins[pin] for pin in sorted(pins) if pin not in outputs}
    if kind == "register" or kind.startswith("tie"):
        lines.append(f"{indent}{net} <- {name} ({cell}) {pin}")
        return
    if name in seen:
        lines.append(f"{indent}{net} <- {name} (above)")
        return
    seen.add(name)
    lines.append(f"{indent}{net} <- {name} ({cell}) " + " ".join(f"{p}={n}" for p, n in inputs.items()))
    for input_net in inputs.values():
        cone(input_net, drivers, instances, seen, depth + 1, lines)


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of registers in a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--register", action="append", required=True,
                        help="a register instance name, or a prefix of several")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    instances, drivers, _ = read_netlist(arguments.netlist, read_cells(arguments.liberty))
    lines = []
    for prefix in arguments.register:
        found = sorted(name for name, (cell, kind, pins, outputs) in instances.items()
                       if name.startswith(prefix) and kind == "register")
        if not found:
            print(f"eco_cones: FAIL: no register {prefix} in {arguments.netlist}")
            sys.exit(1)
        for name in found:
            cell, kind, pins, outputs = instances[name]
            lines.append(f"{name} ({cell})")
            for pin in sorted(pins):
                if pin not in outputs and pin not in ("CLK", "SE", "SI"):
                    cone(pins[pin], drivers, instances, set(), 1, lines)
            lines.append("")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
