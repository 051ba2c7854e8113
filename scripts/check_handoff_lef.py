#!/usr/bin/env python3
import re
import sys

# DEF orientations as (a, b, c, d) of x' = a*x + b*y, y' = c*x + d*y.
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


class Unparsed(Exception):
    pass


def read_lef(path, macro):
    pins = {}
    obstruction_layers = set()
    size = None
    database_units = 1000
    with open(path) as lef:
        lines = [line.split("#")[0].strip() for line in lef]
    inside = False
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            database_units = int(words[2])
        if words[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if words == ["END", macro]:
            inside = False
        elif pin is None and section is None:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": set(), "direction": None, "use": "SIGNAL"}
            elif words[0] == "OBS":
                section = "OBS"
            elif words[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                raise Unparsed(f"{path}:{number}: {line}")
        elif pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT" or words == ["END"]:
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                box = [round(float(value) * database_units) for value in words[1:5]]
                pin["shapes"].add((layer, *box))
            elif words == ["END", pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] != "SHAPE":
                raise Unparsed(f"{path}:{number}: {line}")
        else:
            if words[0] == "LAYER":
                obstruction_layers.add(words[1])
            elif words == ["END"]:
                section = None
            elif words[0] != "RECT":
                raise Unparsed(f"{path}:{number}: {line}")
    if size is None:
        raise Unparsed(f"{path}: no macro {macro} with a SIZE")
    return database_units, size, pins, obstruction_layers


def read_def(path):
    pins = {}
    die = None
    units = None
    inside = False
    statement = ""
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise Unparsed(f"{path}:{number}: a die that is no rectangle: {line}")
                die = values
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement += " " + line
                if statement.endswith(";"):
                    pin = parse_def_pin(statement.strip(), path, number)
                    pins[pin["name"]] = pin
                    statement = ""
    if units is None or die is None or not inside:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


def parse_def_pin(statement, path, number):
    header = re.match(r"- (\S+) \+ NET \S+( \+ SPECIAL)?( \+ DIRECTION (\w+))?( \+ USE (\w+))?", statement)
    if not header:
        raise Unparsed(f"{path}:{number}: {statement[:120]}")
    pin = {"name": header.group(1), "direction": header.group(4),
           "use": header.group(6) or "SIGNAL", "shapes": set()}
    for port in statement.split("+ PORT")[1:] or [statement]:
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not layers or not place or place.group(4) not in ORIENTATIONS:
            raise Unparsed(f"{path}:{number}: pin {pin['name']} without a shape or a placement")
        a, b, c, d = ORIENTATIONS[place.group(4)]
        x0, y0 = int(place.group(2)), int(place.group(3))
        for layer, *corners in layers:
            xl, yl, xh, yh = (int(value) for value in corners)
            xs = [x0 + a * x + b * y for x, y in ((xl, yl), (xh, yh))]
            ys = [y0 + c * x + d * y for x, y in ((xl, yl), (xh, yh))]
            pin["shapes"].add((layer, min(xs), min(ys), max(xs), max(ys)))
    return pin


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: check_handoff_lef.py LEF DEF MACRO SUPPLY_LAYER OBSTRUCTION_LAYER...")
    lef_path, def_path, macro, supply_layer = sys.argv[1:5]
    obstruction_layers = sys.argv[5:]
    failures = []
    try:
        lef_units, size, lef_pins, lef_obstructions = read_lef(lef_path, macro)
        def_units, die, def_pins = read_def(def_path)
    except (OSError, ValueError, IndexError, Unparsed) as error:
        print(f"FAIL {error}")
        return 1
    if lef_units != def_units:
        failures.append(f"units differ: LEF {lef_units}, DEF {def_units}")

    # DIE
    die_size = ((die[2] - die[0]) / def_units, (die[3] - die[1]) / def_units)
    if any(abs(a - b) > 0.5 / def_units for a, b in zip(size, die_size)):
        failures.append(f"LEF size {size[0]} x {size[1]} against DEF die {die_size[0]} x {die_size[1]}")

    # PINS
    # LEF shapes count from the die's lower left corner.
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            failures.append(f"pin {name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        placed = {(layer, xl - die[0], yl - die[1], xh - die[0], yh - die[1])
                  for layer, xl, yl, xh, yh in def_pin["shapes"]}
        if lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            failures.append(f"pin {name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        if lef_pin["shapes"] != placed:
            def_only = sorted(placed - lef_pin["shapes"])[:2]
            lef_only = sorted(lef_pin["shapes"] - placed)[:2]
            failures.append(f"pin {name}: shapes differ, DEF {def_only}, LEF {lef_only}")

    # SUPPLIES AND OBSTRUCTIONS
    for use in ("POWER", "GROUND"):
        supplies = [pin for pin in lef_pins.values() if pin["use"] == use]
        if not supplies:
            failures.append(f"no {use} pin in the LEF")
        for pin in supplies:
            if not any(shape[0] == supply_layer for shape in pin["shapes"]):
                failures.append(f"{use} pin {pin['name']} has no shape on {supply_layer}")
    for layer in obstruction_layers:
        if layer not in lef_obstructions:
            failures.append(f"no obstruction on {layer}")

    signals = sum(1 for pin in lef_pins.values() if pin["use"] == "SIGNAL")
    print(f"LEF {lef_path} against DEF {def_path}")
    print(f"die {die_size[0]} x {die_size[1]} um, {signals} signal pins, "
          f"{len(lef_pins) - signals} supply pins, obstructions on {' '.join(sorted(lef_obstructions))}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every pin, the die size, the supply pins and the obstructions match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
