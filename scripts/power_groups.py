#!/usr/bin/env python3
# ===========================================================================
# power_groups.py : sign-off power split by cell group
# ===========================================================================

import argparse
import bisect
import collections
import csv
import json
import re
import tomllib

FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?dfx|sdf|dfr|dfs|dfb|edf|sedf)")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sd|d)lclkp")
SRAM = re.compile(r"sky130_sram_")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)")
# Cells that pass a clock on, and their input and output pins
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkinv|inv|bufinv|clkinvlp|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_\d+$")
PASS_IN = {"A"}
PASS_OUT = {"X", "Y"}

UNITS = [
    ("lane 0", r"g_lane\[0\]\."),
    ("lane 1", r"g_lane\[1\]\."),
    ("hull 0", r"g_hull\[0\]\."),
    ("hull 1", r"g_hull\[1\]\."),
    ("label", r"u_label\."),
    ("boundary", r"u_boundary\."),
    ("dispatch", r"u_dispatch\."),
    ("desc_out", r"u_desc_out\."),
    ("read_fabric", r"u_read_fabric\."),
    ("cdc/apb", r"(u_cdc|u_apb)\."),
]


def unit_of(instance):
    for name, pattern in UNITS:
        if re.match(pattern, instance):
            return name
    return "others"


# ---------------------------------------------------------------------------
# Netlist: clock tree cells and the gate behind each register
# ---------------------------------------------------------------------------

def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    statement = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    sinks = collections.defaultdict(list)
    for chunk in body.split(";"):
        match = statement.match(chunk)
        if not match:
            continue
        cell, instance, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {p: clean(n) for p, n in pin.findall(pins)}
        cells[instance] = (cell, connections)
        for p, net in connections.items():
            sinks[net].append((instance, p))
    return cells, sinks


# Each root clock net is walked through buffers, inverters and clock gates
def trace_clocks(cells, sinks, roots):
    tree = {}        # clock tree cell -> (root, gate behind which it sits or None)
    registers = {}   # register -> (root, gate or None)
    macros = {}      # (macro, pin) -> root
    for root in roots:
        stack = [(root, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, p in sinks.get(net, []):
                cell, connections = cells[instance]
                if CLOCK_GATE.search(cell) and p == "CLK":
                    tree[instance] = (root, gate)
                    stack.append((connections["GCLK"], instance))
                elif PASS_CELL.search(cell) and p in PASS_IN:
                    tree[instance] = (root, gate)
                    for out in PASS_OUT & connections.keys():
                        stack.append((connections[out], gate))
                elif FLOP.search(cell) and p == "CLK":
                    registers[instance] = (root, gate)
                elif SRAM.search(cell):
                    macros[(instance, p)] = root
    return tree, registers, macros


# ---------------------------------------------------------------------------
# Liberty: clock pin energy of flip-flops, clock pin energy of macros
# ---------------------------------------------------------------------------

def cell_block(text, cell):
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        raise SystemExit("cell %s not in the Liberty" % cell)
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    raise SystemExit("unterminated cell %s" % cell)


def pin_block(block, pin):
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), block)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(block)):
        if block[position] == "{":
            depth += 1
        elif block[position] == "}":
            depth -= 1
            if depth == 0:
                return block[match.end():position]
    return None


def numbers(text):
    return [float(v) for v in re.findall(r"[-+0-9.eE]+", text)]


# (when, rise, fall) of each internal_power group, tables as (index, values)
def power_tables(pin_text):
    groups = []
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            depth += {"{": 1, "}": -1}.get(pin_text[position], 0)
            position += 1
        group = pin_text[start:position - 1]
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        tables = {}
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r'\s*\([^)]*\)\s*\{(.*?)\}', group, re.S)
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(1))
            values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(1))
            tables[kind] = (numbers(index.group(1)) if index else [0.0], numbers(values.group(1)))
        groups.append((when.group(1) if when else "", tables["rise_power"], tables["fall_power"]))
    return groups


def lookup(table, slew):
    index, values = table
    if len(values) == 1:
        return values[0]
    slot = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[slot - 1], index[slot]
    weight = (min(max(slew, index[0]), index[-1]) - low) / (high - low)
    return values[slot - 1] + weight * (values[slot] - values[slot - 1])


# Mean rise and fall energy (pJ) over the pin's internal power groups
def clock_pin_energy(liberty_text, cell, pin, slew):
    groups = power_tables(pin_block(cell_block(liberty_text, cell), pin))
    rise = [lookup(g[1], slew) for g in groups]
    fall = [lookup(g[2], slew) for g in groups]
    return sum(rise) / len(rise), sum(fall) / len(fall), groups


# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

def read_activity(path, pins):
    wanted = set(pins)
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    rates[name] = float(match.group(2))
    return rates


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def mw(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off instance power table")
    parser.add_argument("--report", required=True, help="sign-off report with power_mw")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--activity", required=True, help="activity that the power run read")
    parser.add_argument("--liberty", required=True, help="typical standard cell Liberty")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="typical SRAM Liberty files")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--clock-slew", type=float, default=0.1, help="register clock pin slew (ns) for the estimate")
    args = parser.parse_args()

    rows = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                     float(row["leakage_w"]), float(row["total_w"]))
    power_mw = json.load(open(args.report))["figures"]["power_mw"]
    macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]

    cells, sinks = read_netlist(args.netlist)
    tree, registers, macro_clocks = trace_clocks(cells, sinks, args.clocks)
    missing = [name for name in list(tree) + list(registers) if name not in rows]
    if missing:
        raise SystemExit("%d clock cells of the netlist are not in the table, first %s" % (len(missing), missing[0]))

    groups = collections.OrderedDict()

    def add(group, name):
        cell, internal, switching, leakage, total = rows[name]
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total

    # Grouping. A net's switching power stands in the row of the cell that
    # drives it, so the clock nets' load is counted in the clock cells.
    register_units = collections.defaultdict(lambda: [0, 0.0, 0.0])   # (unit, gated) -> count, total, clock pin
    placed = set()
    for name, (root, gate) in sorted(tree.items()):
        cell, connections = cells[name]
        if CLOCK_GATE.search(cell):
            add("clock gates (sdlclkp), %s" % root, name)
        else:
            outputs = [connections[p] for p in PASS_OUT & connections.keys()]
            leaf = any(instance in registers or SRAM.search(cells[instance][0])
                       for net in outputs for instance, _ in sinks.get(net, []))
            add("clock %s, %s, %s" % ("leaf buffers" if leaf else "upper buffers and inverters", root,
                                      "behind a gate" if gate else "ungated"), name)
        placed.add(name)
    flops = [name for name, row in rows.items() if FLOP.search(row[0])]
    unclocked = [name for name in flops if name not in registers]
    if unclocked:
        raise SystemExit("%d registers have no traced clock, first %s" % (len(unclocked), unclocked[0]))
    for name in flops:
        root, gate = registers[name]
        add("registers, %s" % ("behind a clock gate" if gate else "ungated"), name)
        placed.add(name)
    for name, row in rows.items():
        if name in placed:
            continue
        if SRAM.search(row[0]):
            add("SRAM Liberty power", name)
        elif PHYSICAL.search(row[0]):
            add("physical cells (decap, fill, tap, diode)", name)
        else:
            add("combinational logic and hold buffers", name)

    # Register clock pin estimate
    liberty_text = open(args.liberty).read()
    energy = {}
    spread = {}
    rates = read_activity(args.activity, [name + ".CLK" for name in flops]
                          + ["%s.%s" % key for key in macro_clocks])
    clock_pin_w = 0.0
    for name in flops:
        cell = rows[name][0]
        if cell not in energy:
            energy[cell] = clock_pin_energy(liberty_text, cell, "CLK", args.clock_slew)[:2]
            groups_clk = clock_pin_energy(liberty_text, cell, "CLK", args.clock_slew)[2]
            points = sorted({x for g in groups_clk for x in g[1][0] + g[2][0]})
            each = [sum(clock_pin_energy(liberty_text, cell, "CLK", x)[:2]) for x in points]
            spread[cell] = (min(each), max(each), points[0], points[-1])
        rate = rates.get(name + ".CLK")
        if rate is None:
            raise SystemExit("no activity on %s.CLK" % name)
        watts = rate / 2 * sum(energy[cell]) * 1e-12
        clock_pin_w += watts
        root, gate = registers[name]
        key = (unit_of(name), "gated" if gate else "ungated")
        register_units[key][0] += 1
        register_units[key][1] += rows[name][4]
        register_units[key][2] += watts

    # SRAM ports
    macro_texts = [open(path).read() for path in args.macro_liberty]
    sram_rows = []
    for name, row in sorted(rows.items()):
        if not SRAM.search(row[0]):
            continue
        text = next(t for t in macro_texts if re.search(r"cell\s*\(\s*%s\s*\)" % row[0], t))
        ports = []
        for pin in ("clk0", "clk1"):
            rise, fall, power_groups = clock_pin_energy(text, row[0], pin, 0.0)
            conditional = sorted({(lookup(g[1], 0), lookup(g[2], 0)) for g in power_groups})
            rate = rates["%s.%s" % (name, pin)]
            ports.append((pin, rate / 2 * (rise + fall) * 1e-12, len(power_groups), len(conditional) == 1))
        sram_rows.append((name, row, ports))

    # Print-out
    print("Power by group, typical corner, workload activity (mW)")
    print()
    print("%-56s %7s %10s %10s %10s %10s" % ("group", "cells", "internal", "switching", "leakage", "total"))
    total = 0.0
    for group, (count, internal, switching, leakage, group_total) in groups.items():
        print("%-56s %7d %10.3f %10.3f %10.4f %10.3f" % (group, count, mw(internal), mw(switching), mw(leakage),
                                                         mw(group_total)))
        total += group_total
    fixed = 0.0
    for name, row in rows.items():
        if SRAM.search(row[0]):
            fixed += macro_mw[row[0]]
    print("%-56s %7d %10s %10s %10s %10.3f" % ("SRAM fixed figure of [power.macro_mw]",
                                               len(sram_rows), "", "", "", fixed))
    print("%-56s %7s %10s %10s %10s %10.3f" % ("sum", "", "", "", "", mw(total) + fixed))
    print("%-56s %7s %10s %10s %10s %10.3f" % ("power_mw of the sign-off report", "", "", "", "", power_mw))
    print("%-56s %7s %10s %10s %10s %10.4f" % ("residual", "", "", "", "", power_mw - mw(total) - fixed))
    print()

    print("Registers by unit and clock (mW); clock pin is an estimate from the Liberty CLK internal power")
    print("tables at %.3f ns slew and each register's CLK activity" % args.clock_slew)
    print()
    print("%-14s %-8s %7s %10s %12s" % ("unit", "clock", "flops", "total", "clock pin"))
    for (unit, gated) in sorted(register_units, key=lambda k: ([u for u, _ in UNITS] + ["others"]).index(k[0])):
        count, unit_total, pin_w = register_units[(unit, gated)]
        print("%-14s %-8s %7d %10.3f %12.3f" % (unit, gated, count, mw(unit_total), mw(pin_w)))
    register_total = sum(v[1] for v in register_units.values())
    print("%-14s %-8s %7d %10.3f %12.3f" % ("all", "", len(flops), mw(register_total), mw(clock_pin_w)))
    print()
    print("CLK pin energy per cycle (rise + fall, pJ), and its range over the table's slews:")
    for cell in sorted(spread):
        print("  %-30s %.4f at %.3f ns, %.4f to %.4f from %.2f to %.2f ns"
              % (cell, sum(energy[cell]), args.clock_slew, *spread[cell]))
    print()

    print("SRAM Liberty power by macro and port (mW); every clock edge is charged, chip select high or low")
    print()
    print("%-36s %-34s %8s %8s %9s %9s %9s" % ("macro", "cell", "clk0", "clk1", "other", "leakage", "total"))
    for name, row, ports in sram_rows:
        cell, internal, switching, leakage, row_total = row
        clock_w = sum(p[1] for p in ports)
        print("%-36s %-34s %8.3f %8.3f %9.4f %9.4f %9.3f" % (name, cell, mw(ports[0][1]), mw(ports[1][1]),
                                                          mw(internal - clock_w + switching), mw(leakage),
                                                          mw(row_total)))
    same = all(p[3] for _, _, ports in sram_rows for p in ports)
    print("clock pin groups with one energy whatever the when condition (csb, web): %s" % ("all" if same else "NOT all"))


if __name__ == "__main__":
    main()
