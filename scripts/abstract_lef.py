#!/usr/bin/env python3
# ===========================================================================
# abstract_lef.py : supply pins and met5 straps in the abstract
# ===========================================================================
"""Check the block abstract that the router wrote and complete it from the
final DEF: every supply pin of the DEF must stand in the abstract, met1 to
met4 must be obstructed, and met5 is obstructed only along the supply
straps, between their pins, so that the chip may route met5 between them.
Exit 1 if the abstract or the DEF lacks what the chip needs."""

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
STRAP_LAYER = "met5"


class AbstractError(Exception):
    pass


# ---------------------------------------------------------------------------
# DEF: die, supply pins and met5 straps
# ---------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pins = {name: [] for name in SUPPLIES}
    straps = []
    section = None
    pin_name = None
    pin_layer = None
    pin_box = None
    net_name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and units is None:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) / units for word in re.findall(r"-?\d+", line)[:4]]
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "SPECIALNETS":
                    break
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                elif pin_name in pins and words[:2] == ["+", "LAYER"]:
                    pin_layer = words[2]
                    pin_box = [int(word) / units for word in re.findall(r"-?\d+", line.split("(", 1)[1])]
                elif pin_name in pins and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    x, y = (int(word) / units for word in re.findall(r"-?\d+", line.split("(", 1)[1])[:2])
                    orient = re.search(r"\)\s*(\w+)", line).group(1)
                    if orient != "N":
                        raise AbstractError("supply pin of %s is oriented %s" % (pin_name, orient))
                    pins[pin_name].append((pin_layer, x + pin_box[0], y + pin_box[1], x + pin_box[2], y + pin_box[3]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net_name = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)"
                                  % STRAP_LAYER, line)
                if match and net_name in SUPPLIES and int(match.group(1)) > 0:
                    width = int(match.group(1)) / units
                    x0, y0 = float(match.group(2)), float(match.group(3))
                    x1 = x0 if match.group(4) == "*" else float(match.group(4))
                    y1 = y0 if match.group(5) == "*" else float(match.group(5))
                    x0, y0, x1, y1 = (value / units for value in (x0, y0, x1, y1))
                    if y0 == y1:
                        straps.append((net_name, min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2))
                    else:
                        straps.append((net_name, x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)))
    if units is None or die is None:
        raise AbstractError("%s has no units or die area" % path)
    return die, pins, straps


def without_pins(strap, pins):
    """The strap's box, cut back so that it stops at each pin of its net."""
    net, x0, y0, x1, y1 = strap
    pieces = [(x0, x1)]
    for layer, px0, py0, px1, py1 in pins.get(net, []):
        if layer != STRAP_LAYER or py1 <= y0 or py0 >= y1:
            continue
        cut = []
        for left, right in pieces:
            if px1 <= left or px0 >= right:
                cut.append((left, right))
                continue
            if px0 > left:
                cut.append((left, px0))
            if px1 < right:
                cut.append((px1, right))
        pieces = cut
    return [(left, y0, right, y1) for left, right in pieces if right - left > 1e-6]


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

def supply_pin_text(name, ports):
    text = "  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n" % (name, SUPPLIES[name])
    for layer, x0, y0, x1, y1 in ports:
        text += "    PORT\n      LAYER %s ;\n        RECT  %.3f %.3f %.3f %.3f ;\n    END\n" % (layer, x0, y0, x1, y1)
    return text + "  END %s\n" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.lef).read()
        die, pins, straps = read_def(arguments.def_file)
        for name, ports in pins.items():
            if not ports:
                raise AbstractError("the DEF has no pin of %s" % name)
        if not straps:
            raise AbstractError("the DEF has no %s supply strap" % STRAP_LAYER)

        macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
        if not macro:
            raise AbstractError("%s holds no macro" % arguments.lef)
        body = macro.group(2)
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
        if not size or abs(float(size.group(1)) - (die[2] - die[0])) > 0.001 \
                or abs(float(size.group(2)) - (die[3] - die[1])) > 0.001:
            raise AbstractError("the abstract's size differs from the die")

        # Supply pins: kept where the abstract has every port, else written from the DEF
        added = []
        for name in SUPPLIES:
            block = re.search(r"^  PIN %s$.*?^  END %s$\n" % (name, name), body, re.S | re.M)
            ports = len(re.findall(r"^\s+PORT", block.group(0), re.M)) if block else 0
            use = re.search(r"USE\s+(\w+)", block.group(0)).group(1) if block else None
            if ports == len(pins[name]) and use == SUPPLIES[name]:
                continue
            new = supply_pin_text(name, pins[name])
            body = body.replace(block.group(0), new) if block else body.replace("  OBS\n", new + "  OBS\n", 1)
            added.append(name)

        # Obstructions: met1 to met4 as written, met5 along the straps only
        obstruction = re.search(r"^  OBS$(.*?)^  END$", body, re.S | re.M)
        if not obstruction:
            raise AbstractError("the abstract has no obstructions")
        layers = {}
        for match in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)*)", obstruction.group(1)):
            layers[match.group(1)] = match.group(2)
        missing = [layer for layer in BLOCKED_LAYERS if not layers.get(layer, "").strip()]
        if missing:
            raise AbstractError("no obstruction on %s" % ", ".join(missing))
        strap_boxes = [box for strap in straps for box in without_pins(strap, pins)]
        layers[STRAP_LAYER] = "".join("     RECT  %.3f %.3f %.3f %.3f ;\n" % box for box in strap_boxes)
        new_obstruction = "".join("    LAYER %s ;\n%s" % (layer, rects) for layer, rects in layers.items())
        body = body.replace(obstruction.group(1), "\n" + new_obstruction)
    except (AbstractError, OSError, ValueError) as error:
        print("ABSTRACT FAIL %s" % error)
        return 1

    with open(arguments.out, "w") as out:
        out.write(text[:macro.start(2)] + body + text[macro.end(2):])
    signals = len(re.findall(r"^  PIN ", body, re.M)) - len(SUPPLIES)
    print("ABSTRACT %s: %.2f x %.2f um, %d signal pins, %s" % (
        arguments.out, die[2] - die[0], die[3] - die[1], signals,
        ", ".join("%s %d met5 pins" % (name, len(pins[name])) for name in SUPPLIES)))
    print("ABSTRACT supply pins %s" % ("written from the DEF: " + " ".join(added) if added else "as the router wrote them"))
    print("ABSTRACT obstructions on %s, and on %s along %d straps in %d pieces" % (
        " ".join(layer for layer in layers if layer != STRAP_LAYER), STRAP_LAYER, len(straps), len(strap_boxes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
