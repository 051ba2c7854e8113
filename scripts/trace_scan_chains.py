#!/usr/bin/env python3
import argparse
import re
import sys

# Cells that pass the chain on between two flops or to a port, and whether
# they invert it.
LINK_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
TIE_CELL = re.compile(r"^TIE")
MAX_LINK = 64

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class TraceError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, bus, high, low, name = found.groups()
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if head in ("wire", "assign", "module"):
            if head == "assign":
                raise TraceError(f"assign statement not handled: {statement[:80]}")
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            raise TraceError(f"statement not parsed: {statement[:80]}")
        master, name, pins = found.groups()
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins + " ") if net})
    return ports, instances


class Netlist:
    def __init__(self, ports, instances, outputs):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        for name, direction in ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        for name, (master, pins) in instances.items():
            if master not in outputs:
                raise TraceError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.drivers:
                        raise TraceError(f"net {net} has two drivers: {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def back_through_links(self, net, what):
        """Driver of net behind buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(MAX_LINK):
            if net is None:
                raise TraceError(f"{what}: open input")
            if net not in self.drivers:
                raise TraceError(f"{what}: net {net} has no driver")
            name, pin = self.drivers[net]
            if name == "port":
                return ("port", pin, inversions)
            master = self.master(name)
            if not LINK_CELLS.match(master):
                return (name, pin, inversions)
            if INVERTING.match(master):
                inversions += 1
            net = self.net(name, "A")
        raise TraceError(f"{what}: more than {MAX_LINK} buffers in a row")

    def clock_of(self, flop):
        net = self.net(flop, "CLK")
        for _ in range(MAX_LINK):
            if net is None or net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            if name == "port":
                return pin
            master = self.master(name)
            if not CLOCK_CELLS.match(master):
                return None
            net = self.net(name, "CLK" if master.startswith("ICG") else "A")
        return None


def cell_function(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


def trace_chain(netlist, index, gate_master):
    """Flops of chain index from scan_in to scan_out, and the inversions on its links."""
    port_out = f"scan_out[{index}]"
    what = f"chain {index}"
    driver, pin, inversions = netlist.back_through_links(port_out, f"{what} at {port_out}")
    # Repair may have resized the gate, so any drive strength will do.
    if driver == "port" or cell_function(netlist.master(driver)) != cell_function(gate_master):
        raise TraceError(f"{what}: {port_out} is not driven through a {cell_function(gate_master)} scan output gate")
    gate = driver
    driver, pin, links = netlist.back_through_links(netlist.net(gate, "A"), f"{what} at {gate}/A")
    inversions += links

    flops = []
    seen = set()
    while driver != "port":
        master = netlist.master(driver)
        if not SCAN_FLOP.match(master) or pin not in ("Q", "QN"):
            raise TraceError(f"{what} broken: {driver}/{pin} ({master}) drives the chain")
        if driver in seen:
            raise TraceError(f"{what} loops at {driver}")
        seen.add(driver)
        flops.append(driver)
        inversions += pin == "QN"
        source = f"{what} at {driver}/SI"
        driver, pin, links = netlist.back_through_links(netlist.net(driver, "SI"), source)
        inversions += links
        if driver != "port" and TIE_CELL.match(netlist.master(driver)):
            raise TraceError(f"{source}: scan input tied by {driver}")
    if pin != f"scan_in[{index}]":
        raise TraceError(f"{what} starts at port {pin}, not scan_in[{index}]")
    flops.reverse()
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", required=True, help="clock of each chain, in chain order")
    parser.add_argument("--gate", required=True, help="cell of the scan output gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", help="a chain file to print the lengths against")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(*read_netlist(arguments.netlist), read_lef_outputs(arguments.lef))
    except (OSError, ValueError, TraceError) as error:
        sys.exit(f"FAIL cannot read the design: {error}")

    before = {}
    if arguments.compare:
        with open(arguments.compare) as chains:
            for line in chains:
                words = line.split()
                if words and words[0] != "chain":
                    before[int(words[0])] = int(words[2])

    # CHAINS
    failures = []
    rows = []
    member = {}
    for index, clock in enumerate(arguments.clocks.split()):
        try:
            flops, inversions = trace_chain(netlist, index, arguments.gate)
        except TraceError as error:
            failures.append(str(error))
            continue
        for flop in flops:
            if flop in member:
                failures.append(f"{flop} is in chains {member[flop]} and {index}")
            member[flop] = index
        clocks = {}
        for flop in flops:
            clocks.setdefault(netlist.clock_of(flop), []).append(flop)
        if list(clocks) != [clock]:
            found = ", ".join(f"{len(names)} on {name or 'no clock'} ({names[0]})" for name, names in clocks.items())
            failures.append(f"chain {index}: flops on {found}, all expected on {clock}")
        # The shift simulation expects a chain of L flops to invert when L is odd.
        if inversions % 2 != len(flops) % 2:
            failures.append(f"chain {index}: {inversions} inversions on {len(flops)} flops, parity differs")
        if re.search(r"\.stage1_reg", flops[-1]):
            failures.append(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        change = ""
        if index in before:
            change = f" ({len(flops) - before[index]:+d} against {before[index]})"
        print(f"chain {index} on {clock}: {len(flops)} flops{change}, {inversions} inversions, "
              f"{flops[0]} to {flops[-1]}")
        rows.append(f"{index} {clock} {len(flops)} {flops[0]} {flops[-1]}")

    # FLOPS OUTSIDE THE CHAINS
    # A spare flop that is still unused has every input on a tie cell.
    unused_spares = 0
    outside = []
    for name, (master, pins) in netlist.instances.items():
        if not SCAN_FLOP.match(master) or name in member:
            continue
        tied = all(netlist.drivers.get(net, ("", ""))[0] in netlist.instances
                   and TIE_CELL.match(netlist.master(netlist.drivers[net][0]))
                   for pin, net in pins.items() if pin not in ("Q", "QN"))
        if tied and name.startswith("spare"):
            unused_spares += 1
        else:
            outside.append(name)
    if outside:
        failures.append(f"{len(outside)} scan flops in no chain: {', '.join(outside[:5])}")
    print(f"{len(member)} flops in {len(rows)} chains, {unused_spares} unused spare flops outside them")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    with open(arguments.out, "w") as chains:
        chains.write("chain clock length first last\n")
        chains.write("\n".join(rows) + "\n")
    print(f"pass {len(rows)} chains traced from scan_in to scan_out")


if __name__ == "__main__":
    main()
