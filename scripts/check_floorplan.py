#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed design against the floorplan and scan rules
# ===========================================================================

import argparse
import glob
import os
import re
import sys

FLOP = re.compile(r"^sky130_fd_sc_hd__e?df[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?df[a-z]+)_\d+$")
SKIPPED_CELLS = re.compile(r"tapvpwrvgnd|__fill_|__decap_|__fakediode")
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

faults = []


def fault(message):
    faults.append(message)
    print("FAULT " + message)


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        elif value.startswith("[") or "$" in value:
            continue
        try:
            value = float(value)
        except ValueError:
            pass
        settings[name] = value
    return settings


# ---------------------------------------------------------------------------
# LEF: sizes and pin directions
# ---------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": bool(re.search(r"CLASS\s+BLOCK", body)), "pins": pins}
    return masters


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(v) for v in match.groups()]
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        entry = {"master": master, "placed": bool(place)}
        if place:
            entry["x"] = int(place.group(2)) / units
            entry["y"] = int(place.group(3)) / units
            entry["orient"] = place.group(4)
            entry["raw"] = (int(place.group(2)), int(place.group(3)))
        components[name.replace("\\", "")] = entry
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, net, rest = match.groups()
        ports = []
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            layer = port.group(1)
            x0, y0, x1, y1, x, y = [int(v) / units for v in port.groups()[1:]]
            ports.append((layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2))
        pins[name.replace("\\", "")] = {"net": net, "special": "+ SPECIAL" in rest, "ports": ports}
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES"), re.S):
        soft = "+ SOFT" in match.group(1)
        box = [int(v) / units for v in match.groups()[1:]]
        blockages.append((soft, box))
    design["blockages"] = blockages

    nets = {}
    routed_layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, body = match.groups()
        name = name.replace("\\", "")
        members = []
        for member in re.finditer(r"\(\s+(\S+)\s+(\S+)\s+\)", body):
            owner, pin = member.groups()
            if owner == "PIN":
                members.append(("PIN", pin.replace("\\", "")))
            else:
                members.append((owner.replace("\\", ""), pin))
        nets[name] = members
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        if layers:
            routed_layers[name] = layers
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# ---------------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------------

def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def index_of(pattern, name):
    match = re.search(pattern, name, re.I)
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_utilization(design, masters, settings, core):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            fault("no LEF view of %s" % component["master"])
            continue
        area = master["width"] * master["height"]
        if master["block"]:
            macro_area += area
        elif not SKIPPED_CELLS.search(component["master"]):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    print("FIGURE die_um              %.2f x %.2f" % (design["die"][2] - design["die"][0],
                                                     design["die"][3] - design["die"][1]))
    print("FIGURE core_um             %.2f x %.2f" % (core[2] - core[0], core[3] - core[1]))
    print("FIGURE cell_area_um2       %.1f" % cell_area)
    print("FIGURE macro_area_um2      %.1f" % macro_area)
    print("FIGURE utilization_pct     %.1f" % (100 * utilization))
    target = settings["utilization"]
    tolerance = settings["utilization_tolerance"]
    if abs(utilization - target) > tolerance:
        fault("utilization %.1f%% is more than %.0f points from the target of %.0f%%"
              % (100 * utilization, 100 * tolerance, 100 * target))


def check_macros(design, masters, settings, core):
    macros = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["block"]:
            if not component["placed"]:
                fault("macro %s is not placed" % name)
                continue
            macros[name] = component
    grid = round(settings["mfg_grid"] * design["units"])
    spacing = settings["macro_spacing"]
    channel = settings["edge_channel"]
    min_row = settings["min_row_width"]
    boxes = {}

    for name, component in macros.items():
        orient = ORIENT.get(component["orient"], component["orient"])
        if orient not in ("R0", "MX"):
            fault("macro %s is in %s, not R0 or MX" % (name, orient))
        if component["raw"][0] % grid or component["raw"][1] % grid:
            fault("macro %s is off the manufacturing grid" % name)
        box = box_of(component, masters)
        boxes[name] = box
        # Database units summed as floats; a macro flush with the core edge is inside
        if (box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6
                or box[3] > core[3] + 1e-6):
            fault("macro %s lies outside the core" % name)
        for side, distance in (("west", box[0] - core[0]), ("east", core[2] - box[2]),
                               ("south", box[1] - core[1]), ("north", core[3] - box[3])):
            if 1e-3 < distance < min_row:
                fault("macro %s leaves a %.2f um row on its %s side, under %.0f um" % (name, distance, side, min_row))

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            distance = gap(boxes[first], boxes[second])
            if distance < spacing - 1e-3:
                fault("macros %s and %s are %.2f um apart, under %.0f um" % (first, second, distance, spacing))

    # Rows of the plan
    by_master = {}
    for name, component in macros.items():
        by_master.setdefault(component["master"], []).append(name)
    lines = by_master.get(settings["master_line"], [])
    records = by_master.get(settings["master_record"], [])
    banks = by_master.get(settings["master_bank"], [])
    if len(lines) != 1 or len(records) != 1 or len(banks) != 12:
        fault("expected 1 line, 1 record and 12 bank macros, found %d, %d and %d"
              % (len(lines), len(records), len(banks)))
        return boxes
    hull = {index_of(settings["hull_pattern"], n): n for n in banks if index_of(settings["hull_pattern"], n) is not None}
    edge = {index_of(settings["edge_pattern"], n): n for n in banks if index_of(settings["edge_pattern"], n) is not None}
    if sorted(hull) != [0, 1, 2, 3] or sorted(edge) != list(range(8)):
        fault("bank macros are not H0 to H3 and E0 to E7 by name: hull %s, edge %s" % (sorted(hull), sorted(edge)))
        return boxes

    middle = (core[1] + core[3]) / 2
    west_limit = core[0] + settings["row_start_x"]
    line, record = boxes[lines[0]], boxes[records[0]]
    if line[2] > west_limit or record[2] > west_limit:
        fault("line and record memories are not both in the west zone, west of x = %.0f um" % west_limit)
    if line[1] < record[3]:
        fault("line memory is not above the record memory")
    if not (record[3] <= middle <= line[1]):
        fault("the gap between line and record memories does not hold mid-height")
    for name, pin in design["pins"].items():
        if re.search(EDGE_RULES[0][0], name) and pin["ports"]:
            y = pin["ports"][0][2]
            if not (record[3] <= y <= line[1]):
                fault("west port %s is not between the line and record memories" % name)

    # Rows routed better with each top edge just above a multiple of the SRAM step
    for name, box in sorted(boxes.items()):
        offset = box[3] % settings["sram_step"]
        if not (settings["sram_top_low"] - 1e-3 <= offset <= settings["sram_top_high"] + 1e-3):
            print("NOTE macro %s top edge is %.2f um above a multiple of %.1f um" % (name, offset, settings["sram_step"]))

    north = [hull[0], hull[1], edge[0], edge[1], edge[2], edge[3]]
    south = [hull[2], hull[3], edge[4], edge[5], edge[6], edge[7]]
    for row_name, row, orient in (("north", north, "MX"), ("south", south, "R0")):
        for name in row:
            if ORIENT.get(macros[name]["orient"]) != orient:
                fault("%s row macro %s is not %s" % (row_name, name, orient))
        xs = [boxes[name][0] for name in row]
        if xs != sorted(xs):
            fault("%s row is not in the order %s" % (row_name, " ".join(row)))
        if len({round(boxes[name][1], 3) for name in row}) != 1:
            fault("%s row macros are not level" % row_name)
        if abs(min(xs) - west_limit) > 50:
            fault("%s row starts at x = %.1f um, not near %.0f um" % (row_name, min(xs) - core[0], settings["row_start_x"]))
        if row_name == "north":
            if boxes[row[0]][1] < middle:
                fault("north row lies below mid-height")
            space = core[3] - max(boxes[name][3] for name in row)
        else:
            if boxes[row[0]][3] > middle:
                fault("south row lies above mid-height")
            space = min(boxes[name][1] for name in row) - core[1]
        if space < channel - 1e-3:
            fault("%s row leaves a %.2f um channel to the core edge, under %.0f um" % (row_name, space, channel))
    return boxes, north, south


def check_blockages(design, settings, core, boxes, north, south):
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    for row_name, row in (("north", north), ("south", south)):
        row_boxes = sorted((boxes[name] for name in row), key=lambda box: box[0])
        if row_name == "north":
            channel_y = (row_boxes[0][3] + core[3]) / 2
            inner_y = row_boxes[0][1] - 1.0
        else:
            channel_y = (row_boxes[0][1] + core[1]) / 2
            inner_y = row_boxes[0][3] + 1.0
        mouths = [("west end of the %s channel" % row_name, (row_boxes[0][0] - 1.0, channel_y))]
        if core[2] - row_boxes[-1][2] > 1e-3:
            mouths.append(("east end of the %s channel" % row_name, (row_boxes[-1][2] + 1.0, channel_y)))
        for left, right in zip(row_boxes, row_boxes[1:]):
            mouths.append(("%s gap at x = %.0f um" % (row_name, left[2] - core[0]),
                           ((left[2] + right[0]) / 2, inner_y)))
        for label, point in mouths:
            if not any(inside(point, box) for box in soft):
                fault("no soft blockage at the %s" % label)


GATE_INPUTS = ("run_valid", "run_data[24]", "run_data[25]")
GATE_OUTPUT = "run_ready"

EDGE_RULES = [
    (r"^(run_|rst_n$)", "west"),
    (r"^desc_", "east"),
    (r"^(apb_|pclk$|presetn$)", "north"),
    (r"^(test_mode$|scan_|clk$)", "south"),
]


def pin_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, settings):
    die = design["die"]
    top = LAYERS.index(settings["signal_layers"].split("-")[1])
    buses = {}
    for name, pin in design["pins"].items():
        if not pin["ports"]:
            fault("port %s is not placed" % name)
            continue
        if pin["special"]:
            for layer, x, y in pin["ports"]:
                if layer != "met5" or pin_edge(x, y, die) not in ("west", "east"):
                    fault("supply pin %s has a shape on %s at the %s edge" % (name, layer, pin_edge(x, y, die)))
            continue
        layer, x, y = pin["ports"][0]
        if LAYERS.index(layer) > top:
            fault("port %s is on %s, above %s" % (name, layer, LAYERS[top]))
        edge = pin_edge(x, y, die)
        wanted = [side for pattern, side in EDGE_RULES if re.search(pattern, name)]
        if not wanted:
            fault("port %s has no edge rule" % name)
        elif edge != wanted[0]:
            fault("port %s is on the %s edge, not the %s edge" % (name, edge, wanted[0]))
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit:
            position = y if edge in ("west", "east") else x
            buses.setdefault(bit.group(1), []).append((int(bit.group(2)), position))
    # The end-word gate's inputs stand beside run_ready (Cavelo-SHP
    # Interfaces, section 2.3), out of their bus's order: the four pins
    # must be neighbours, within three pin pitches from first to last, and
    # the rest of the bus stays in order.
    pitch = settings["pin_pitch_h"]
    gate = []
    for name in GATE_INPUTS + (GATE_OUTPUT,):
        pin = design["pins"].get(name)
        if not pin or not pin["ports"]:
            fault("gate pin %s is not placed" % name)
        else:
            gate.append(pin["ports"][0][2])
    if len(gate) == len(GATE_INPUTS) + 1 and max(gate) - min(gate) > 3 * pitch + 1e-3:
        fault("the end-word gate's pins span %.2f um, over three pin pitches (%.2f um)"
              % (max(gate) - min(gate), 3 * pitch))
    for bus, bits in buses.items():
        positions = [position for bit, position in sorted(bits) if "%s[%d]" % (bus, bit) not in GATE_INPUTS]
        if positions != sorted(positions):
            fault("bus %s is out of bit order along its edge" % bus)


def check_layers(design, settings):
    top = LAYERS.index(settings["signal_layers"].split("-")[1])
    if top > LAYERS.index("met4"):
        fault("signal routing reaches %s, above met4" % LAYERS[top])
    for net, layers in design["routed_layers"].items():
        high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > top]
        if high:
            fault("net %s is routed on %s" % (net, " ".join(sorted(high))))


def driver_of(net, design, masters):
    for owner, pin in design["nets"].get(net, []):
        if owner == "PIN":
            if design["pins"].get(pin, {}).get("net") == net:
                return ("PIN", pin)
            continue
        master = masters[design["components"][owner]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return (owner, pin)
    return None


def check_scan(design, masters, settings):
    components = design["components"]
    plain = sorted(name for name, component in components.items() if FLOP.match(component["master"]))
    if plain:
        fault("%d flip-flops are not scan cells, such as %s" % (len(plain), plain[0]))
    scan = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}

    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net

    scan_en = design["pins"].get("scan_en", {}).get("net")
    direct = [member for member in design["nets"].get(scan_en, []) if member[0] != "PIN"]
    print("FIGURE scan_en_fanout      %d" % len(direct))
    if len(direct) > settings["scan_enable_fanout"]:
        fault("scan_en drives %d pins directly, with no buffer tree" % len(direct))

    def clock_port(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            driver = driver_of(net, design, masters)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            pins = masters[components[owner]["master"]]["pins"]
            source = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if source is None:
                return None
            net = pin_net.get((owner, source))
        return None

    def next_flops(net, seen):
        # Follows one net, and buffers or inverters on it, to the SCD pins it feeds
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" or (owner, pin) in seen:
                continue
            seen.add((owner, pin))
            if pin == "SCD" and owner in scan:
                found.append(owner)
            elif pin == "A" and owner not in scan:
                pins = masters[components[owner]["master"]]["pins"]
                outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
                if len(pins) and len(outputs) == 1 and sum(1 for d in pins.values() if d == "INPUT") == 1:
                    found += next_flops(pin_net.get((owner, outputs[0])), seen)
        return found

    def reaches_port(net, port, seen):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin == port:
                    return True
                continue
            if (owner, pin) in seen or pin != "A" or owner in scan:
                continue
            seen.add((owner, pin))
            pins = masters[components[owner]["master"]]["pins"]
            outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
            if len(outputs) == 1 and reaches_port(pin_net.get((owner, outputs[0])), port, seen):
                return True
        return False

    stitched = [chain for chain in range(int(settings["scan_chains"]))
                if next_flops(design["pins"].get("scan_in[%d]" % chain, {}).get("net"), set())]
    if not stitched:
        fault("no scan input reaches a flip-flop: the %d chains are not stitched" % int(settings["scan_chains"]))
        return

    chained = set()
    complete = 0
    for chain in range(int(settings["scan_chains"])):
        port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        net = design["pins"].get(port_in, {}).get("net")
        flops = []
        while True:
            following = next_flops(net, set())
            if len(following) != 1:
                if following:
                    fault("chain %d forks after %d flip-flops" % (chain, len(flops)))
                break
            flop = following[0]
            if flop in chained:
                fault("chain %d runs into %s twice" % (chain, flop))
                break
            chained.add(flop)
            flops.append(flop)
            net = pin_net.get((flop, "Q"))
        if not flops or not reaches_port(net, port_out, set()):
            fault("chain %d does not run from %s to %s" % (chain, port_in, port_out))
            continue
        complete += 1
        clocks = {clock_port(flop) for flop in flops}
        if len(clocks) != 1:
            fault("chain %d mixes clocks %s" % (chain, " ".join(sorted(str(c) for c in clocks))))
        if re.search(settings["sync_first_stage"], flops[-1]):
            fault("chain %d ends on the synchronizer first stage %s" % (chain, flops[-1]))
        print("CHAIN %2d  %6d flip-flops  clock %-5s ends on %s" % (chain, len(flops), " ".join(sorted(str(c) for c in clocks)), flops[-1]))
    if complete != settings["scan_chains"]:
        fault("%d complete scan chains, not %d" % (complete, settings["scan_chains"]))
    outside = scan - chained
    if outside:
        fault("%d scan flip-flops are in no chain, such as %s" % (len(outside), sorted(outside)[0]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = arguments.lef or (
        [os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef")]
        + sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros",
                                        "lef", "sky130_sram_*kbyte_1rw1r_*.lef"))))
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + settings["row_height"]]

    check_utilization(design, masters, settings, core)
    result = check_macros(design, masters, settings, core)
    if isinstance(result, tuple):
        check_blockages(design, settings, core, *result)
    check_pins(design, settings)
    check_layers(design, settings)
    check_scan(design, masters, settings)

    if faults:
        print("check_floorplan: %d faults in %s" % (len(faults), arguments.def_file))
        return 1
    print("check_floorplan: no faults in %s" % arguments.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
