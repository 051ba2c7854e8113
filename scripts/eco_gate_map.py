#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco_gate_map: FAIL: {message}")
    sys.exit(1)


# LIBERTY PINS
# A cell with state, or with an output that has no function, is a register
# (flop, latch, clock gate or macro).
def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = list(re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            outputs, inputs, functions = set(), set(), []
            for pin_index, pin in enumerate(pins):
                pin_body = body[pin.end():pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    functions.append(function.group(1).strip("() ") if function else None)
                elif direction and direction.group(1) == "input":
                    inputs.add(pin.group(1))
            sequential = None in functions or re.search(r"\b(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", body)
            kind = "register" if sequential else "gate"
            if not sequential and len(inputs) == 1 and functions == list(inputs):
                kind = "buffer"
            elif not sequential and not inputs:
                kind = "tie" + functions[0]
            cells.setdefault(cell, (kind, outputs))
    return cells


# NETLIST
def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire"):
            continue
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = net_name(bus.group(3))
            bits = [name] if bus.group(1) is None else [f"{name}[{bit}]" for bit in
                                                        range(min(int(bus.group(1)), int(bus.group(2))),
                                                              max(int(bus.group(1)), int(bus.group(2))) + 1)]
            for bit in bits:
                if words[0] == "input":
                    drivers[bit] = ("port", "in:" + bit)
                else:
                    loads[bit].append(("port", "out:" + bit))
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled")
        header = re.match(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\(", statement)
        if not header:
            fail(f"{path}: cannot read statement: {statement.strip()[:80]}")
        cell, name = header.group(1), net_name(header.group(2))
        if cell not in cells:
            fail(f"{path}: no Liberty view of {cell} ({name})")
        kind, outputs = cells[cell]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", statement[header.end():]):
            nets = [net_name(part) for part in expression.strip("{}").split(",") if part.strip()]
            for bit, net in enumerate(reversed(nets)):
                pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                pins[pin_name] = net
                if pin in outputs:
                    drivers[net] = (name, pin_name)
                else:
                    loads[net].append((name, pin_name))
        instances[name] = (cell, kind, pins, outputs)
    return instances, drivers, loads


# SIGNATURES
# A cone ends at a named register, a port or a tie cell. Buffers are passed
# at no cost, since repair adds and removes them, and a cone that reaches the
# depth bound ends in "...".
class Netlist:
    def __init__(self, path, cells, depth):
        self.instances, self.drivers, self.loads = read_netlist(path, cells)
        self.depth = depth
        self.memo = {}

    def anchor(self, name, pin):
        cell, kind, _, _ = self.instances[name]
        if kind.startswith("tie"):
            return {"const" + kind[3:]}
        if kind == "register":
            return {f"{cell.split('_')[0] if name.startswith('_') else name}/{pin}"}
        return None

    def backward(self, net, depth):
        key = ("back", net, depth)
        if key in self.memo:
            return self.memo[key]
        name, pin = self.drivers.get(net, (None, None))
        if name is None:
            found = {"open"}
        elif name == "port":
            found = {pin}
        else:
            found = self.anchor(name, pin)
            if found is None:
                _, kind, pins, outputs = self.instances[name]
                inputs = [pins[pin] for pin in pins if pin not in outputs]
                if kind == "buffer":
                    found = self.backward(inputs[0], depth)
                elif depth == 0:
                    found = {"..."}
                else:
                    found = set().union(*(self.backward(input_net, depth - 1) for input_net in inputs))
        self.memo[key] = frozenset(found)
        return self.memo[key]

    def forward(self, net, depth):
        key = ("fore", net, depth)
        if key in self.memo:
            return self.memo[key]
        found = set()
        for name, pin in self.loads.get(net, []):
            if name == "port":
                found.add(pin)
                continue
            anchor = self.anchor(name, pin)
            if anchor is not None:
                found |= anchor
                continue
            _, kind, pins, outputs = self.instances[name]
            if kind != "buffer" and depth == 0:
                found.add("...")
                continue
            for output in outputs:
                if output in pins:
                    found |= self.forward(pins[output], depth if kind == "buffer" else depth - 1)
        self.memo[key] = frozenset(found)
        return self.memo[key]

    # Inputs are compared as a sorted list, because repair may swap
    # equivalent pins.
    def signature(self, name):
        cell, _, pins, outputs = self.instances[name]
        inputs = sorted(sorted(self.backward(pins[pin], self.depth)) for pin in pins if pin not in outputs)
        forward = sorted(set().union(*(self.forward(pins[pin], self.depth) for pin in outputs if pin in pins)))
        return cell, tuple(map(tuple, inputs)), tuple(forward)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="old", required=True, help="netlist that the gate names belong to")
    parser.add_argument("--to", dest="new", required=True, help="netlist to find the same gates in")
    parser.add_argument("--gates", help="file whose lines begin with a gate name, # for comments")
    parser.add_argument("--gate", action="append", default=[], help="one more gate name")
    parser.add_argument("--depth", type=int, default=6, help="logic levels of each cone, buffers not counted")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    gates = [net_name(gate) for gate in args.gate]
    if args.gates:
        with open(args.gates) as handle:
            gates += [line.split("#")[0].split()[0] for line in handle if line.split("#")[0].split()]
    if not gates:
        fail("no gate given")

    cells = read_cells(args.libs)
    old = Netlist(args.old, cells, args.depth)
    new = Netlist(args.new, cells, args.depth)
    by_cell = defaultdict(list)
    for name, (cell, kind, _, _) in new.instances.items():
        if kind != "register" and name.startswith("_"):
            by_cell[cell].append(name)

    errors = []
    for gate in gates:
        if gate not in old.instances:
            errors.append(f"{gate}: no such instance in {args.old}")
            continue
        cell, kind, _, _ = old.instances[gate]
        if kind == "register":
            errors.append(f"{gate}: {cell} is a register, not a gate")
            continue
        signature = old.signature(gate)
        matches = [name for name in by_cell[cell] if new.signature(name) == signature]
        if len(matches) == 1:
            print(f"{gate:12} {matches[0]:12} {cell}")
            continue
        inputs = "; ".join(",".join(cone[:4]) + (",..." if len(cone) > 4 else "") for cone in signature[1])
        reach = ",".join(signature[2][:4]) + (",..." if len(signature[2]) > 4 else "")
        found = "no gate" if not matches else f"{len(matches)} gates ({', '.join(matches[:6])})"
        errors.append(f"{gate} ({cell}): {found} in {args.new} with its signature: inputs from {inputs}; reaches {reach}")

        # Gates with the same input cones help to judge a resynthesized gate
        # by hand.
        if not matches:
            near = [name for names in by_cell.values() for name in names if new.signature(name)[1] == signature[1]]
            for name in near[:4]:
                other = new.signature(name)
                lost = len(set(signature[2]) - set(other[2]))
                gained = len(set(other[2]) - set(signature[2]))
                errors.append(f"{gate}: near miss {name} ({other[0]}), same inputs, reaches {lost} fewer and {gained} more")
    for error in errors:
        print(f"eco_gate_map: FAIL: {error}")
    if errors:
        sys.exit(1)
    print(f"eco_gate_map: {len(gates)} gates mapped from {args.old} to {args.new}")


if __name__ == "__main__":
    main()
