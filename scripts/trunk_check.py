#!/usr/bin/env python3
# ===========================================================================
# trunk_check.py : clock trunk layers, widths and spacing
# ===========================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk", "pclk")
TRUNK_LAYERS = ("met3", "met4")
TREE_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|bufbuf|bufinv|clkdlybuf4s\d*|dlygate\w*|dlymetal\w*)_\d+$")
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
# An antenna diode on a clock net makes no net a leaf
DIODE_CELL = re.compile(r"sky130_fd_sc_hd__diode_\d+$")
TREE_INPUTS = {"A"}
GATE_INPUTS = {"CLK"}
TREE_OUTPUTS = {"X", "Y", "GCLK"}
BIN = 20.0
FAULT_CLASSES = (
    ("spacing", "nearer than the rule's spacing to another wire"),
    ("layer", "off met3 and met4 beyond pin access"),
    ("width", "under twice minimum width beyond pin access"),
    ("rule", "rule spacing under twice minimum"),
    ("unrouted", "trunk net without wire"),
)


class TrunkError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF: layer widths and spacing, via layers, cell sizes
# ---------------------------------------------------------------------------

def read_lefs(paths):
    layers = {}
    vias = {}
    sizes = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"#[^\n]*", "", text)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            spacing = re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S)
            minimum_spacing = float(spacing[0]) if spacing else (float(table.group(1)) if table else None)
            layers[name] = {"width": float(width.group(1)) if width else None, "spacing": minimum_spacing}
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return layers, vias, sizes


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path, lef_vias):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise TrunkError("%s has no units" % path)
    units = float(units.group(1))

    vias = dict(lef_vias)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.S | re.M):
        name, body = match.groups()
        named = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if named:
            vias[name] = list(named.groups())
        else:
            vias[name] = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body)

    rules = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NONDEFAULTRULES"), re.S | re.M):
        name, body = match.groups()
        rule = {}
        for layer in re.finditer(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+DIAGWIDTH\s+\d+)?(?:\s+SPACING\s+(\d+))?", body):
            rule[layer.group(1)] = {"width": int(layer.group(2)) / units,
                                    "spacing": int(layer.group(3)) / units if layer.group(3) else None}
        rules[name] = rule

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[unescape(name)] = (master, int(place.group(1)) / units, int(place.group(2)) / units,
                                          place.group(3))
        else:
            components[unescape(name)] = (master, None, None, None)

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section(text, "PINS"), re.S | re.M):
        name, body = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if place:
            pins[unescape(name)] = (int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, body = match.groups()
        head = re.split(r"\+\s+", body, maxsplit=1)[0]
        members = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head)]
        nets[unescape(name)] = {"members": members, "body": body}

    special = section(text, "SPECIALNETS")
    return units, vias, rules, components, pins, nets, special


# ---------------------------------------------------------------------------
# Routing of a net
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wire_pieces(body, units, vias):
    """Yields (layer, width or None, taper, x0, y0, x1, y1) for each straight piece of wire."""
    tokens = TOKEN.findall(body)
    index = 0
    routing = False
    layer = None
    width = None
    taper = False
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if routing and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if routing:
                layer, width, taper, last, index = path_start(tokens, index, units)
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, width, taper, last, index = path_start(tokens, index + 1, units)
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if len(values) < 2:
                raise TrunkError("unread point %s" % values)
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None and (x, y) != last:
                yield (layer, width, taper, last[0], last[1], x, y)
            last = (x, y)
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            index = end + 1
            continue
        if token in ("VIRTUAL",):
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            last = (int(values[0]) / units, int(values[1]) / units)
            index = end + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token in vias:
            if layer in vias[token]:
                layer = pick_other(vias[token], layer)
            index += 1
            continue
        raise TrunkError("unread routing word %s" % token)


LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]


def pick_other(via_layers, layer):
    routing = [name for name in via_layers if name in LAYER_ORDER]
    others = [name for name in routing if name != layer]
    return others[0] if others else layer


def path_start(tokens, index, units):
    layer = tokens[index]
    index += 1
    width = None
    taper = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif token == "TAPER":
            taper = True
            index += 1
        elif token == "TAPERRULE":
            taper = True
            index += 2
        elif token == "STYLE" or token == "MASK":
            index += 2
        elif re.fullmatch(r"\d+", token):
            width = int(token) / units
            index += 1
        else:
            break
    return layer, width, taper, None, index


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

def trunk_nets(nets, components):
    """Nets of the clock networks that reach no register or macro clock pin."""
    driven_by = {}
    for name, net in nets.items():
        for owner, pin in net["members"]:
            driven_by[(owner, pin)] = name

    found = {}
    for port in CLOCK_PORTS:
        start = [name for name, net in nets.items() if ("PIN", port) in net["members"]]
        if len(start) != 1:
            raise TrunkError("clock port %s is on %d nets" % (port, len(start)))
        queue = start
        while queue:
            name = queue.pop()
            if name in found:
                continue
            leaf = False
            loads = 0
            for owner, pin in nets[name]["members"]:
                if owner == "PIN":
                    loads += pin != port
                    continue
                if owner not in components:
                    raise TrunkError("net %s names an unknown instance %s" % (name, owner))
                master = components[owner][0]
                if TREE_CELL.match(master) and pin in TREE_OUTPUTS or GATE_CELL.match(master) and pin == "GCLK":
                    continue
                loads += 1
                if TREE_CELL.match(master) and pin in TREE_INPUTS or GATE_CELL.match(master) and pin in GATE_INPUTS:
                    for output in TREE_OUTPUTS:
                        if (owner, output) in driven_by:
                            queue.append(driven_by[(owner, output)])
                elif GATE_CELL.match(master) or DIODE_CELL.match(master):
                    continue
                else:
                    leaf = True
            found[name] = (port, "leaf" if leaf else "trunk" if loads else "unloaded")
    return [{name: port for name, (port, kind) in found.items() if kind == wanted}
            for wanted in ("trunk", "leaf", "unloaded")]


def member_boxes(net, components, sizes, pins):
    boxes = []
    for owner, pin in net["members"]:
        if owner == "PIN":
            if pin in pins:
                x, y = pins[pin]
                boxes.append((x, y, x, y))
            continue
        master, x, y, orient = components[owner]
        if x is None or master not in sizes:
            raise TrunkError("instance %s is not placed or has no LEF view" % owner)
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return boxes


def distance_to(box, x, y):
    return max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)


# ---------------------------------------------------------------------------
# Spacing to other wires
# ---------------------------------------------------------------------------

def rectangle(piece, width):
    layer, _, _, x0, y0, x1, y1 = piece
    half = width / 2.0
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def gap(a, b):
    """Spacing of two boxes as a design rule measures it: the gap along x or
    y where they face each other, and the distance between the nearest
    corners where they lie apart in both x and y. Negative where they
    overlap."""
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def bins_of(box):
    for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
        for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
            yield (bx, by)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock trunk routing rule on the routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", help="default: the platform's technology and cell LEF and the SRAMs'")
    parser.add_argument("--stub", type=float, default=5.0, help="longest exempt pin-access stub, um")
    parser.add_argument("--report", required=True, help="summary, faults by class and every trunk segment")
    parser.add_argument("--no-spacing", action="store_true", help="skip the measured spacing")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
        lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
        lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"],
                                              "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_*.lef")))
    faults = []
    try:
        layers, lef_vias, sizes = read_lefs(lefs)
        for layer in TRUNK_LAYERS:
            if layers.get(layer, {}).get("width") is None or layers[layer]["spacing"] is None:
                raise TrunkError("no width or spacing of %s in the LEF" % layer)
        units, vias, rules, components, pins, nets, special = read_def(args.def_file, lef_vias)
        trunks, leaves, unloaded = trunk_nets(nets, components)
        if not trunks:
            raise TrunkError("no clock net above the leaves")

        rows = []
        lengths = defaultdict(float)
        counts = defaultdict(int)
        trunk_boxes = []
        rule_names = defaultdict(int)
        for name in sorted(trunks):
            net = nets[name]
            rule_match = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", net["body"])
            rule = rules.get(rule_match.group(1), {}) if rule_match else {}
            rule_names[rule_match.group(1) if rule_match else "none"] += 1
            pieces = list(wire_pieces(net["body"], units, vias))
            if not pieces:
                faults.append(("unrouted", "%s is not routed" % name))
                rows.append((name, trunks[name], "-", "-", "-", "-", "-", "FAULT not routed"))
                continue

            # The rule's spacing where it names the trunk layers
            for layer in TRUNK_LAYERS:
                if layer in rule and rule[layer]["spacing"] is not None:
                    if rule[layer]["spacing"] < 2 * layers[layer]["spacing"] - 1e-6:
                        faults.append(("rule", "%s: rule %s spaces %s at %.3f um"
                                       % (name, rule_match.group(1), layer, rule[layer]["spacing"])))

            boxes = member_boxes(net, components, sizes, pins)
            for piece in pieces:
                layer, width, taper, x0, y0, x1, y1 = piece
                if width is None:
                    if not taper and layer in rule:
                        width = rule[layer]["width"]
                    else:
                        width = layers.get(layer, {}).get("width") or 0.0
                length = abs(x1 - x0) + abs(y1 - y0)
                wide = layer in TRUNK_LAYERS and width >= 2 * layers[layer]["width"] - 1e-6
                near = min(min(distance_to(box, x0, y0), distance_to(box, x1, y1)) for box in boxes) if boxes else 1e9
                if wide:
                    status = "ok"
                    if rule.get(layer, {}).get("spacing"):
                        trunk_boxes.append((layer, rectangle(piece, width), name, rule[layer]["spacing"]))
                elif length <= args.stub and near <= args.stub:
                    status = "stub"
                else:
                    kind = "layer" if layer not in TRUNK_LAYERS else "width"
                    status = "FAULT %s" % ("layer %s" % layer if kind == "layer" else "width %.3f" % width)
                    faults.append((kind, "%s: %s wire %.3f um wide and %.2f um long from (%.2f, %.2f) to (%.2f, %.2f)"
                                   % (name, layer, width, length, x0, y0, x1, y1)))
                lengths[(layer, status.split()[0])] += length
                counts[status.split()[0]] += 1
                rows.append((name, trunks[name], layer, "%.3f" % width, "%.2f" % length, "(%.2f, %.2f)" % (x0, y0),
                             "(%.2f, %.2f)" % (x1, y1), status))

        # Measured spacing of the wide trunk wires to every other wire
        spacing_checked = 0
        if not args.no_spacing and trunk_boxes:
            index = defaultdict(list)
            for layer, box, name, spacing in trunk_boxes:
                # Indexed over the box grown by the spacing, so that a wire
                # across a bin edge from it is still measured
                grown = (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
                for key in bins_of(grown):
                    index[(layer, key)].append((box, name, spacing))
            others = [(name, net["body"]) for name, net in nets.items()]
            others += [(match.group(1), match.group(2))
                       for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", special, re.S | re.M)]
            for other, body in others:
                other = unescape(other)
                if not re.search(r"met[34]", body):
                    continue
                for piece in wire_pieces(body, units, vias):
                    layer, width, taper, x0, y0, x1, y1 = piece
                    if layer not in TRUNK_LAYERS:
                        continue
                    box = rectangle(piece, width if width is not None else layers[layer]["width"])
                    seen = set()
                    for key in bins_of(box):
                        for trunk_box, trunk_name, spacing in index.get((layer, key), ()):
                            if trunk_name == other or id(trunk_box) in seen:
                                continue
                            seen.add(id(trunk_box))
                            spacing_checked += 1
                            distance = gap(box, trunk_box)
                            if distance < spacing - 1e-6:
                                faults.append(("spacing", "%s: %s wire of %s is %.3f um from it, under %.3f, "
                                               "trunk piece (%.2f, %.2f)-(%.2f, %.2f), other (%.2f, %.2f)-(%.2f, %.2f)"
                                               % (trunk_name, layer, other, max(distance, 0.0), spacing,
                                                  *trunk_box, *box)))
    except (TrunkError, OSError, ValueError, KeyError, IndexError) as error:
        print("TRUNK FAIL %s" % error)
        try:
            with open(args.report, "w") as report:
                report.write("result            FAIL %s\n" % error)
        except OSError:
            pass
        return 1

    # Summary first, then the faults, then every segment
    by_class = defaultdict(int)
    for kind, _ in faults:
        by_class[kind] += 1
    summary = [
        "def               %s" % args.def_file,
        "trunk nets        %d (%s)" % (len(trunks), ", ".join("%d with rule %s" % (count, rule)
                                                            for rule, count in sorted(rule_names.items()))),
        "leaf nets         %d" % len(leaves),
        "unloaded nets     %d, left out%s" % (len(unloaded), ", such as %s" % sorted(unloaded)[0] if unloaded else ""),
        "pieces checked    %d: %d at twice minimum width on met3 or met4, %d pin-access stubs, %d outside the rule"
        % (sum(counts.values()), counts["ok"], counts["stub"], counts["FAULT"]),
        "spacing pairs     %s" % ("not measured, as asked" if args.no_spacing else
                                  "%d near the wide trunk wires measured" % spacing_checked if trunk_boxes else
                                  "not measured, since no wide trunk wire has a rule that spaces it"),
        "faults            %d" % len(faults),
    ]
    for kind, title in FAULT_CLASSES:
        summary.append("  %-15s %d" % (kind, by_class[kind]))
    summary.append("result            %s" % ("FAIL" if faults else "PASS"))

    with open(args.report, "w") as report:
        for line in summary:
            report.write(line + "\n")
        report.write("\n")
        for kind, title in FAULT_CLASSES:
            report.write("%s (%s): %d\n" % (kind, title, by_class[kind]))
            for fault_kind, message in faults:
                if fault_kind == kind:
                    report.write("  %s\n" % message)
        report.write("\n%-40s %-5s %-5s %7s %9s  %-25s %-25s %s\n"
                     % ("net", "clock", "layer", "width", "length", "from", "to", "status"))
        for row in rows:
            report.write("%-40s %-5s %-5s %7s %9s  %-25s %-25s %s\n" % row)

    for line in summary[1:-1]:
        print("TRUNK %s" % line)
    for (layer, status), length in sorted(lengths.items()):
        print("TRUNK %-5s %-5s %10.1f um" % (layer, status, length))
    print("TRUNK report: %s" % args.report)
    for kind, message in faults[:40]:
        print("TRUNK FAULT %s %s" % (kind, message))
    if len(faults) > 40:
        print("TRUNK and %d more faults" % (len(faults) - 40))
    if faults:
        print("TRUNK FAIL %d faults" % len(faults))
        return 1
    print("TRUNK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
