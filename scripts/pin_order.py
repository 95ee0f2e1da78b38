#!/usr/bin/env python3
# ===========================================================================
# pin_order.py : west and east pin order of the layout
# ===========================================================================

import argparse
import re
import sys

# Edge of every port, by interface
EDGE_OF = [
    (re.compile(r"^(run_\w+|rst_n)$"), "west"),
    (re.compile(r"^clk$"), "south"),
    (re.compile(r"^desc_\w+$"), "east"),
]
GRID_TOLERANCE = 0.001

# The end-word gate's inputs and output, placed side by side
GATE_PINS = ("run_valid", "run_data[24]", "run_ready", "run_data[25]")


class PinError(Exception):
    pass


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise PinError("%s has no units, die area or pins" % path)
    units = float(units.group(1))
    die = [int(value) / units for value in die.groups()]

    pins = {}
    entries = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section.group(2), re.S | re.M)
    if len(entries) != int(section.group(1)):
        raise PinError("read %d pins of %s declared" % (len(entries), section.group(1)))
    for name, body in entries:
        if "+ SPECIAL" in body:
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r"\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not shape:
            raise PinError("pin %s has no placed shape" % name)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        layer = shape.group(1)
        x0, y0, x1, y1, x, y = [int(value) / units for value in shape.groups()[1:7]]
        if shape.group(8) not in ("N", "S", "FN", "FS"):
            raise PinError("pin %s is rotated (%s), which this script does not read" % (name, shape.group(8)))
        pins[name.replace("\\", "")] = {
            "layer": layer, "x": x + (x0 + x1) / 2, "y": y + (y0 + y1) / 2,
            "direction": direction.group(1).lower() if direction else "inout"}
    return die, pins


def edge_of_location(pin, die):
    if abs(pin["x"] - die[0]) < 1.0:
        return "west"
    if abs(pin["x"] - die[2]) < 1.0:
        return "east"
    if abs(pin["y"] - die[1]) < 1.0:
        return "south"
    if abs(pin["y"] - die[3]) < 1.0:
        return "north"
    return "inside"


def read_intended(path):
    intended = {"west": [], "east": []}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "edge":
            continue
        if len(fields) != 4 or fields[0] not in intended:
            raise PinError("unread line of %s: %s" % (path, line.strip()))
        edge, index, name, y = fields
        if int(index) != len(intended[edge]):
            raise PinError("%s lists %s out of order" % (path, name))
        intended[edge].append((name, float(y)))
    return intended


def main():
    parser = argparse.ArgumentParser(description="Pin order of the west and east edges")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--intended", required=True, help="the floorplan's pin order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    try:
        die, pins = read_pins(args.def_file)
        intended = read_intended(args.intended)
    except (PinError, OSError, ValueError) as error:
        print("PINS FAIL %s" % error)
        return 1

    # Edges from the layout
    edges = {"west": [], "east": []}
    for name, pin in pins.items():
        edge = edge_of_location(pin, die)
        for pattern, wanted in EDGE_OF:
            if pattern.match(name) and edge != wanted:
                faults.append("%s is on the %s edge, not the %s" % (name, edge, wanted))
        if edge in edges:
            edges[edge].append(name)
    for edge in edges:
        edges[edge].sort(key=lambda name: pins[name]["y"])

    # Against the floorplan's order and places
    for edge in ("west", "east"):
        names = [name for name, _ in intended[edge]]
        if edges[edge] != names:
            for index, (seen, wanted) in enumerate(zip(edges[edge], names)):
                if seen != wanted:
                    faults.append("%s edge, place %d: %s, the floorplan has %s" % (edge, index, seen, wanted))
                    break
            if len(edges[edge]) != len(names):
                faults.append("%s edge holds %d pins, the floorplan %d" % (edge, len(edges[edge]), len(names)))
        for name, y in intended[edge]:
            if name in pins and abs(pins[name]["y"] - y) > GRID_TOLERANCE:
                faults.append("%s lies at y %.3f, the floorplan has %.3f" % (name, pins[name]["y"], y))

    # Every bus rises with its bit index from south to north, but for the
    # end-word gate's inputs, which stand beside run_ready (Cavelo-SHP
    # Interfaces, section 2.3): the gate's four pins must be neighbours.
    west = edges["west"]
    places = [west.index(name) for name in GATE_PINS if name in west]
    if len(places) != len(GATE_PINS):
        faults.append("the end-word gate's pins %s are not all on the west edge" % ", ".join(GATE_PINS))
    elif max(places) - min(places) != len(GATE_PINS) - 1:
        faults.append("the end-word gate's pins %s are not neighbours on the west edge (places %s)"
                      % (", ".join(GATE_PINS), ", ".join(str(place) for place in sorted(places))))
    for edge in ("west", "east"):
        last = {}
        for name in edges[edge]:
            match = re.match(r"^(\w+)\[(\d+)\]$", name)
            if match and name not in GATE_PINS:
                bus, bit = match.group(1), int(match.group(2))
                following = last.get(bus, -1) + 1
                while "%s[%d]" % (bus, following) in GATE_PINS:
                    following += 1
                if bus in last and bit != following:
                    faults.append("%s follows %s[%d] on the %s edge" % (name, bus, last[bus], edge))
                last[bus] = bit

    try:
        out = open(args.out, "w")
    except OSError as error:
        print("PINS FAIL %s" % error)
        return 1
    with out:
        out.write("Cavelo-SHP pin order of the west and east edges\n")
        out.write("From %s, die %.2f x %.2f um. Pins are listed from south to north.\n\n"
                  % (args.def_file, die[2] - die[0], die[3] - die[1]))
        for edge in ("west", "east"):
            out.write("%s edge, %d pins\n\n" % (edge.capitalize(), len(edges[edge])))
            out.write("%5s  %-16s %-6s %-5s %10s %9s\n" % ("order", "pin", "dir", "layer", "y_um", "pitch_um"))
            previous = None
            for index, name in enumerate(edges[edge]):
                pin = pins[name]
                pitch = "" if previous is None else "%.3f" % (pin["y"] - previous)
                out.write("%5d  %-16s %-6s %-5s %10.3f %9s\n" % (index, name, pin["direction"], pin["layer"],
                                                                pin["y"], pitch))
                previous = pin["y"]
            out.write("\n")
        out.write("Check: %s\n" % ("%d faults" % len(faults) if faults else "the order and places equal the floorplan's"))

    print("PINS west %d, east %d, written to %s" % (len(edges["west"]), len(edges["east"]), args.out))
    for fault in faults:
        print("PINS FAULT %s" % fault)
    if faults:
        print("PINS FAIL %d faults" % len(faults))
        return 1
    print("PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
