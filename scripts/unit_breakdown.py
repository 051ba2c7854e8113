#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# UNITS
# Row, instances of rtl/mfnr.sv. Cells are taken by their first name segment.
UNITS = [
    ("input stream", ["u_axis_in"]),
    ("window", ["u_window"]),
    ("FFT pipe A", ["u_pipe_a"]),
    ("pipe A block tags", ["u_tags_a"]),
    ("split (pipe A forward output)", ["u_split0", "u_split1"]),
    ("transpose control", ["u_transpose"]),
    ("FFT pipe B", ["u_pipe_b"]),
    ("pipe B block tags", ["u_tags_b"]),
    ("merge", ["u_merge"]),
    ("accumulators", ["u_accum"]),
    ("sequencer", ["u_sequencer"]),
    ("row pack (pipe B inverse output)", ["u_row_pack"]),
    ("overlap-add", ["u_ola"]),
    ("output stream", ["u_axis_out"]),
    ("APB registers and crossing", ["u_apb_regs"]),
    ("reset synchronizers", ["u_reset_sync_core", "u_reset_sync_apb"]),
    ("scan outputs, tied low until stitching", []),
]
CLOCK_GATES = "clock gates (ICG)"

# Macro wrappers and the unit that drives their pins.
MACROS = {
    "u_tr0": "transpose control",
    "u_tr1": "transpose control",
    "u_ref": "accumulators",
    "u_acc0": "accumulators",
    "u_acc1": "accumulators",
    "u_acc2": "accumulators",
    "u_acc3": "accumulators",
    "u_ola0": "overlap-add",
    "u_ola1": "overlap-add",
}

# Output ports and the unit that drives them.
PORTS = [
    ("s_axis_", "input stream"),
    ("m_axis_", "output stream"),
    ("apb_", "APB registers and crossing"),
    ("scan_out", "scan outputs, tied low until stitching"),
]

# Synthesis names the bank clock gates that it infers clockgate$_N; like the
# anonymous logic they go with the unit of the registers they clock.
ANONYMOUS = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^  (input|output|wire)\b")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$")


def fail(message):
    sys.exit(f"unit_breakdown: FAIL: {message}")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# LIBERTY
def read_liberty(paths):
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    pin_header = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        matches = list(header.finditer(text))
        if not matches:
            fail(f"no cells in {path}")
        for index, match in enumerate(matches):
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([-+\d.eE]+)", body)
            if not area:
                fail(f"cell {match.group(1)} in {path} has no area")
            pins = {}
            for pin in pin_header.finditer(body):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[pin.end():])
                if direction:
                    pins.setdefault(pin.group(2), direction.group(1))
            cells[match.group(1)] = {
                "area": float(area.group(1)),
                "pins": pins,
                "register": re.search(r"\bff\s*\(", body) is not None,
                "gate": "clock_gating_integrated_cell" in body,
                "macro": re.search(r"\bmemory\s*\(", body) is not None,
            }
    return cells


# NETLIST
def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed connection {expression[:60]}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        if not part or CONSTANT.match(part):
            continue
        nets.append(part.lstrip("\\").strip())
    return nets


def read_netlist(path, library):
    instances = {}
    outputs = set()
    current = None
    modules = 0
    in_header = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if current is not None:
            pin = PIN.match(line)
            if pin:
                current["pins"].append((pin.group(1), split_nets(pin.group(2))))
                continue
            if line.strip() == ");":
                current = None
                continue
            fail(f"{path}:{number}: unparsed line in an instance")
        if not line.strip() or line.startswith("/*") or line.strip() == "endmodule":
            continue
        if in_header or line.startswith("module "):
            modules += not in_header
            in_header = not line.rstrip().endswith(");")
            continue
        declaration = DECLARATION.match(line)
        if declaration:
            if declaration.group(1) == "output":
                name = line.rstrip(";").split()[-1]
                outputs.add(name)
            continue
        instance = INSTANCE.match(line)
        if instance:
            master, name = instance.group(1), instance.group(2).lstrip("\\").strip()
            if master not in library:
                fail(f"{path}:{number}: cell {master} is in no Liberty file")
            if name in instances:
                fail(f"{path}:{number}: instance {name} twice")
            current = {"master": master, "pins": []}
            instances[name] = current
            continue
        fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if modules != 1:
        fail(f"{path} holds {modules} modules, expected one flat module")
    if current is not None:
        fail(f"{path} ends inside an instance")
    return instances, outputs


def port_name(net):
    return net.split("[")[0]


def build_graph(instances, outputs, library):
    drivers = {}
    loads = defaultdict(list)
    for name, instance in instances.items():
        pins = library[instance["master"]]["pins"]
        for pin, nets in instance["pins"]:
            direction = pins.get(pin)
            if direction is None:
                fail(f"pin {pin} of {name} ({instance['master']}) is not in its Liberty cell")
            for net in nets:
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = name
                elif direction == "input":
                    loads[net].append((name, pin))
                else:
                    fail(f"pin {pin} of {instance['master']} is {direction}")
    port_loads = defaultdict(list)
    for net in drivers:
        if port_name(net) in outputs:
            port_loads[net].append(port_name(net))
    return drivers, loads, port_loads


# ATTRIBUTION
def prefix(name):
    return name.split(".")[0]


def unit_of_prefix():
    table = {}
    for row, prefixes in UNITS:
        for first in prefixes:
            table[first] = row
    gate_units = {"u_gate_split0": "split (pipe A forward output)",
                  "u_gate_split1": "split (pipe A forward output)"}
    return table, gate_units


def port_unit(port):
    for start, row in PORTS:
        if port.startswith(start):
            return row
    fail(f"output port {port} is in no unit")


def attribute(instances, outputs, library):
    table, gate_units = unit_of_prefix()
    drivers, loads, port_loads = build_graph(instances, outputs, library)

    # Named cells: the unit of their instance, or the macro's unit for pins.
    row_of = {}
    sink_unit = {}
    for name, instance in instances.items():
        if ANONYMOUS.match(name):
            continue
        first = prefix(name)
        cell = library[instance["master"]]
        if first in MACROS:
            if not cell["macro"]:
                fail(f"{name} under macro wrapper {first} is no macro")
            row_of[name] = "macros"
            sink_unit[name] = MACROS[first]
        elif cell["gate"]:
            unit = table.get(first) or gate_units.get(first)
            if unit is None:
                fail(f"clock gate {name} is under no known instance")
            row_of[name] = CLOCK_GATES
            sink_unit[name] = unit
        elif first in table:
            row_of[name] = table[first]
            sink_unit[name] = table[first]
        else:
            fail(f"instance {name} is under no known instance")

    # Anonymous cells go with the unit of the nearest named cell or output port
    # they feed, since the flat netlist keeps names on registers and macros only.
    fanout = {}
    for name, instance in instances.items():
        if name in sink_unit:
            continue
        pins = library[instance["master"]]["pins"]
        targets = []
        for pin, nets in instance["pins"]:
            if pins[pin] != "output":
                continue
            for net in nets:
                targets.extend(load for load, _ in loads.get(net, []))
                targets.extend(("port", port) for port in port_loads.get(net, []))
        fanout[name] = targets

    depth = {}
    order = []
    state = {}
    for start in fanout:
        if start in state:
            continue
        stack = [(start, iter(fanout[start]))]
        state[start] = 1
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if isinstance(child, tuple) or child not in fanout:
                    continue
                if state.get(child) == 1:
                    fail(f"combinational loop through {child}")
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(fanout[child])))
                    advanced = True
                    break
            if not advanced:
                state[node] = 2
                order.append(node)
                stack.pop()

    rank = {row: index for index, (row, _) in enumerate(UNITS)}
    shared = []
    for name in order:
        reach = {}
        for child in fanout[name]:
            if isinstance(child, tuple):
                options = {port_unit(child[1]): 1}
            elif child in sink_unit:
                options = {sink_unit[child]: 1}
            else:
                options = {unit: steps + 1 for unit, steps in depth[child].items()}
            for unit, steps in options.items():
                if steps < reach.get(unit, 1 << 30):
                    reach[unit] = steps
        if not reach:
            fail(f"cell {name} ({instances[name]['master']}) feeds nothing")
        depth[name] = reach
        row_of[name] = min(reach, key=lambda unit: (reach[unit], rank[unit]))
        if len(reach) > 1:
            shared.append(name)
    unassigned = [name for name in instances if name not in row_of]
    if unassigned:
        fail(f"{len(unassigned)} cells unassigned, such as {unassigned[0]}")
    return row_of, shared


# SCAN SWAP
def scan_added_area(def_path, instances, library):
    placed = {}
    inside = False
    for line in read_text(def_path).splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            fields = line.split()
            placed[fields[1].replace("\\", "")] = fields[2]
    if not placed:
        fail(f"no components in {def_path}")

    swapped = 0
    added = 0.0
    extra = []
    for name, master in placed.items():
        if master.startswith("TAPCELL"):
            continue
        if master not in library:
            fail(f"{master} of {name} in {def_path} is in no Liberty file")
        original = instances.get(name)
        if original is None:
            extra.append(name)
            added += library[master]["area"]
            continue
        if master != original["master"]:
            # The flow moves every clock gate to SLVT, on the same footprint.
            flavor = re.compile(r"_ASAP7_75t_(L|SL|R)$")
            if library[original["master"]]["gate"] and \
                    flavor.sub("", master) == flavor.sub("", original["master"]):
                continue
            if not library[original["master"]]["register"]:
                fail(f"{name} changed from {original['master']} to {master}")
            swapped += 1
            added += library[master]["area"] - library[original["master"]]["area"]
    missing = [name for name in instances if name not in placed]
    if missing:
        fail(f"{len(missing)} netlist cells are not in {def_path}, such as {missing[0]}")
    return swapped, len(extra), added


# CHECKS
def read_results(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("cells", "registers", "area"):
            figures[fields[0]] = float(fields[1])
    if len(figures) != 3:
        fail(f"{path} lacks cells, registers or area")
    return figures


def check_stamp(stamp):
    text = read_text(stamp)
    for line in text.splitlines():
        match = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
        if not match or match.group(2).startswith("build/"):
            continue
        source = Path(match.group(2))
        if not source.is_file():
            fail(f"synthesis input {source} is missing")
        if hashlib.sha256(source.read_bytes()).hexdigest() != match.group(1):
            fail(f"{source} changed since the netlist was synthesized")
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", str(source)])
        if changed.returncode != 0:
            fail(f"{source} differs from HEAD, so the netlist has no commit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    check_stamp(args.stamp)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    library = read_liberty(args.libs)
    instances, outputs = read_netlist(args.netlist, library)
    row_of, shared = attribute(instances, outputs, library)

    rows = [row for row, _ in UNITS] + [CLOCK_GATES]
    names = {row: prefixes for row, prefixes in UNITS}
    names[CLOCK_GATES] = ["u_*.u_gate", "u_*.u_clock_gate", "u_gate_split0", "u_gate_split1"]
    names["scan outputs, tied low until stitching"] = ["top level"]
    totals = {row: [0, 0, 0.0] for row in rows + ["macros"]}
    for name, instance in instances.items():
        cell = library[instance["master"]]
        figures = totals[row_of[name]]
        figures[0] += 1
        figures[1] += cell["register"]
        figures[2] += cell["area"]

    standard = [sum(totals[row][index] for row in rows) for index in range(3)]
    macros = totals["macros"]
    netlist = [standard[index] + macros[index] for index in range(3)]
    results = read_results(args.results)
    whole = [sum(1 for _ in instances),
             sum(library[instance["master"]]["register"] for instance in instances.values()),
             sum(library[instance["master"]]["area"] for instance in instances.values())]
    if netlist[0] != whole[0] or netlist[1] != whole[1] or abs(netlist[2] - whole[2]) > 0.01:
        fail(f"unit rows sum to {netlist}, the netlist holds {whole}")
    if (netlist[0] != results["cells"] or netlist[1] != results["registers"]
            or abs(netlist[2] - results["area"]) > 0.01):
        fail(f"unit rows sum to {netlist}, {args.results} gives {results}")
    if macros[0] != len(MACROS):
        fail(f"{macros[0]} macros, expected {len(MACROS)}")

    swapped, extra, scan_area = scan_added_area(args.scan_def, instances, library)
    if swapped != netlist[1]:
        fail(f"{swapped} flops swapped for scan, the netlist holds {netlist[1]}")
    shared_area = sum(library[instances[name]["master"]]["area"] for name in shared)

    # REPORT
    lines = [
        ".. Generated by scripts/unit_breakdown.py from the synthesized netlist. Do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]

    def add(row, instances_text, cells, registers, area):
        lines.extend([f"   * - {row}", f"     - {instances_text}".rstrip(), f"     - {cells:,}",
                      f"     - {registers:,}", f"     - {area:,.1f}"])

    lines.extend(["   * - unit", "     - instances", "     - cells", "     - registers",
                  "     - area (um2)"])
    for row in rows:
        add(row, ", ".join(f"``{name}``" for name in names[row]), *totals[row])
    add("standard cells", "", *standard)
    add("macros", ", ".join(f"``{name}``" for name in MACROS), *macros)
    add("netlist total", "", *netlist)
    add("scan swap (added after the floorplan)", "every register", extra, swapped, scan_area)
    add("after the scan swap", "", netlist[0] + extra, netlist[1], netlist[2] + scan_area)
    lines.extend([
        "",
        f"The netlist is synthesized from commit {commit}. It keeps hierarchical",
        "names on registers, macros and clock gates only, so every other cell is",
        "counted with the unit of the nearest register, macro or output port that it",
        f"feeds. {len(shared):,} cells ({shared_area:,.1f} um2) feed more than one unit.",
        "The scan swap row gives the cells that the swap adds, the flops that it",
        "swaps and the area that it adds.",
        "",
    ])
    Path(args.out).write_text("\n".join(lines))
    print(f"unit_breakdown: wrote {args.out}: {netlist[0]} cells, {netlist[1]} registers, "
          f"{netlist[2]:.3f} um2, scan adds {scan_area:.3f} um2")


if __name__ == "__main__":
    main()
