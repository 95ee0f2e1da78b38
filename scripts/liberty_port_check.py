#!/usr/bin/env python3
# ===========================================================================
# liberty_port_check.py : Liberty views' port timing against sign-off's
# ===========================================================================
"""Check the hand-off Liberty view of each corner against the sign-off's
port figures. The view must hold the end-word gate's combinational arcs to
run_ready and no other arc from an input to an output. The view is then
timed alone in the timer under the corner's hand-off constraints of the
func mode, and its slack at every output port, and on the path into
run_ready that sign-off reports, must lie within the tolerance of the
sign-off's figure. An input may not show more slack in the view than the
sign-off gives for any of its paths. Exit 1 on any difference, on a missing
arc, file or figure, and on a view or report that cannot be read."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# Hand-off corner, sign-off corner and standard-cell library
CORNERS = (
    ("slow", "ss_100C_1v60_aged", "{lib_dir}/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"),
    ("typical", "tt_025C_1v80", "{kit_dir}/sky130_fd_sc_hd__tt_025C_1v80.lib"),
    ("fast", "ff_n40C_1v95", "{kit_dir}/sky130_fd_sc_hd__ff_n40C_1v95.lib"),
)

# End-word gate (Cavelo-SHP Interfaces, section 2.3)
GATE_OUTPUT = "run_ready"
GATE_INPUTS = ("run_valid", "run_data[24]", "run_data[25]")

COMBINATIONAL = ("combinational", "combinational_rise", "combinational_fall")
SHIFTED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
UNCONSTRAINED = 1e20


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError("unreadable text at offset %d" % position)
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n"):
            tokens.append((word, match.start(), match.end()))
        position = match.end()
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    """Return the library group. Complex attributes keep the text span of
    their arguments, so that a table can be rewritten in place."""
    tokens = tokenize(text)
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != word:
            found = tokens[index][0] if index < len(tokens) else "end of file"
            offset = tokens[index][1] if index < len(tokens) else len(text)
            raise LibertyError("expected '%s', found '%s' at offset %d" % (word, found, offset))
        index += 1

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name = tokens[index][0]
            index += 1
            if index >= len(tokens):
                raise LibertyError("statement '%s' cut off at end of file" % name)
            if tokens[index][0] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] not in (";", "}"):
                    value.append(unquote(tokens[index][0]))
                    index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes[name] = " ".join(value)
            elif tokens[index][0] == "(":
                index += 1
                start = tokens[index][1] if index < len(tokens) else len(text)
                arguments = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        arguments.append(unquote(tokens[index][0]))
                    index += 1
                end = tokens[index][1] if index < len(tokens) else len(text)
                expect(")")
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, arguments)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.complex.append((name, arguments, start, end))
            else:
                raise LibertyError("statement '%s' at offset %d is neither an attribute nor a group"
                                   % (name, tokens[index - 1][1]))

    if not tokens or tokens[0][0] != "library":
        raise LibertyError("no library group")
    root = Group("root", [])
    statements(root)
    if index != len(tokens):
        raise LibertyError("unmatched '}' at offset %d" % tokens[index][1])
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError("%d library groups" % len(libraries))
    return libraries[0]


def bus_bits(library, bus):
    kinds = {group.names[0]: group for group in library.find("type") if group.names}
    kind = kinds.get(bus.attributes.get("bus_type", ""))
    if kind is None:
        raise LibertyError("bus %s has no type" % bus.names[0])
    first, last = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
    step = 1 if last >= first else -1
    return ["%s[%d]" % (bus.names[0], bit) for bit in range(first, last + step, step)], first, last


def cell_pins(library, cell):
    """Every scalar pin and bus bit of the cell: name -> (direction, timing
    groups). Timing groups of a bus apply to each of its bits."""
    pins = {}
    buses = {}
    for pin in cell.find("pin"):
        for name in pin.names:
            pins[name] = (pin.attributes.get("direction"), pin.find("timing"))
    for bus in cell.find("bus"):
        bits, first, last = bus_bits(library, bus)
        buses[bus.names[0]] = (bus.attributes.get("direction"), first, last, bits)
        inner = {name: pin for pin in bus.find("pin") for name in pin.names}
        for bit in bits:
            pin = inner.get(bit)
            direction = (pin.attributes.get("direction") if pin else None) or bus.attributes.get("direction")
            pins[bit] = (direction, bus.find("timing") + (pin.find("timing") if pin else []))
    return pins, buses


def related_pins(timing, buses):
    names = []
    for name in timing.attributes.get("related_pin", "").split():
        names.extend(buses[name][3] if name in buses else [name])
    return names


def timing_type(timing):
    return timing.attributes.get("timing_type", "combinational")


# ---------------------------------------------------------------------------
# Arc check and shifted copy
# ---------------------------------------------------------------------------

def check_arcs(pins, buses):
    """Faults of the end-word gate's arcs, and the arcs found."""
    faults = []
    found = {}
    for name, (direction, timings) in pins.items():
        if direction != "output":
            continue
        for timing in timings:
            if timing_type(timing) not in COMBINATIONAL:
                continue
            tables = [kind for kind in ("cell_rise", "cell_fall") if timing.find(kind)]
            for related in related_pins(timing, buses):
                found.setdefault((related, name), []).append((timing_type(timing), tables))
    for source in GATE_INPUTS:
        arcs = found.get((source, GATE_OUTPUT))
        if not arcs:
            faults.append("no combinational arc %s -> %s" % (source, GATE_OUTPUT))
        elif not any("cell_rise" in tables for kind, tables in arcs) or \
                not any("cell_fall" in tables for kind, tables in arcs):
            faults.append("arc %s -> %s lacks a rise or fall delay table" % (source, GATE_OUTPUT))
    for (source, sink) in sorted(found):
        if sink != GATE_OUTPUT or source not in GATE_INPUTS:
            faults.append("combinational arc %s -> %s, which the interface does not have" % (source, sink))
    return faults, found


def shift_tables(text, library, cell, arc, amount):
    """Add amount (ns) to every delay and constraint table of the arc, given
    as RELATED:PIN, in a copy of the view's text."""
    source, sink = arc
    pins, buses = cell_pins(library, cell)
    if sink not in pins:
        raise LibertyError("shift: no pin %s" % sink)
    spans = []
    for timing in pins[sink][1]:
        if source not in related_pins(timing, buses):
            continue
        for kind in SHIFTED_TABLES:
            for table in timing.find(kind):
                for name, arguments, start, end in table.complex:
                    if name == "values":
                        spans.append((start, end, arguments))
    if not spans:
        raise LibertyError("shift: no delay or constraint table on %s -> %s" % (source, sink))
    pieces = []
    last = 0
    for start, end, arguments in sorted(spans):
        rows = ['"%s"' % ",".join(repr(round(float(value) + amount, 9)) for value in row.split(","))
                for row in arguments]
        pieces.append(text[last:start])
        pieces.append(", \\\n".join(rows))
        last = end
    pieces.append(text[last:])
    return "".join(pieces), len(spans)


def shift_view(text, shifts):
    """Apply each (arc, amount) of shifts in turn to a view's text, and give
    the new text and the number of tables shifted for each. Every shift
    changes the length of the text after it, so the view is read again
    before the next one."""
    counts = []
    for arc, amount in shifts:
        library = parse_liberty(text)
        cells = library.find("cell")
        if len(cells) != 1:
            raise LibertyError("%d cells in the view" % len(cells))
        text, count = shift_tables(text, library, cells[0], arc, amount)
        counts.append(count)
    return text, counts


# ---------------------------------------------------------------------------
# The view timed alone
# ---------------------------------------------------------------------------

SESSION = """\
read_liberty {cell_lib}
read_liberty {view}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
foreach port [get_ports *] {{
    puts "PORT [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}}
foreach source {{{sources}}} {{
    foreach side {{max min}} {{
        foreach path [find_timing_paths -from [get_ports $source] -to [get_ports {output}] -path_delay $side] {{
            puts "PATH $source {output} $side [get_property $path slack]"
        }}
    }}
}}
puts "SESSION DONE"
"""


def write_netlist(path, top, cell, pins, buses):
    ports = []
    lines = []
    for name, (direction, timings) in sorted(pins.items()):
        if "[" in name and name.split("[")[0] in buses:
            continue
        if direction not in ("input", "output"):
            raise LibertyError("pin %s has direction %s" % (name, direction))
        ports.append(name)
        lines.append("  %s %s;" % (direction, name))
    for name, (direction, first, last, bits) in sorted(buses.items()):
        ports.append(name)
        lines.append("  %s [%d:%d] %s;" % (direction, first, last, name))
    connections = ", ".join(".%s(%s)" % (name, name) for name in ports)
    with open(path, "w") as out:
        out.write("module %s (%s);\n%s\n  %s u_view (%s);\nendmodule\n"
                  % (top, ", ".join(ports), "\n".join(lines), cell, connections))


def write_constraints(source, path):
    """The hand-off constraints, less the lines that name what the view
    replaces: the design's name and the SRAMs' derates. Returns the ports
    whose bound ignores clock latency."""
    try:
        text = open(source).read()
    except OSError as error:
        raise LibertyError("no constraints: %s" % error)
    text = re.sub(r"\\\n\s*", " ", text)
    kept = [line for line in text.split("\n")
            if not line.startswith("current_design") and "get_lib_cells" not in line]
    if not any(line.startswith("create_clock") for line in kept):
        raise LibertyError("no clock in %s" % source)
    with open(path, "w") as out:
        out.write("\n".join(kept) + "\n")
    unlatched = set()
    for line in kept:
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-from" in line:
            sources = line.split("-from", 1)[1].split("-to", 1)[0]
            unlatched.update(re.findall(r"get_ports \{?([^}\]\s]+)", sources))
    return unlatched


def time_view(arguments, corner, cell_lib, view, cell, pins, buses, work):
    netlist = os.path.join(work, "view_%s.v" % corner)
    sdc = os.path.join(work, "view_%s.sdc" % corner)
    script = os.path.join(work, "view_%s.tcl" % corner)
    log = os.path.join(work, "view_%s.log" % corner)
    top = "%s_view" % cell
    write_netlist(netlist, top, cell, pins, buses)
    unlatched = write_constraints(os.path.join(arguments.sdc_dir, "shp_func_%s.sdc" % corner), sdc)
    with open(script, "w") as out:
        out.write(SESSION.format(cell_lib=cell_lib, view=view, netlist=netlist, top=top, sdc=sdc,
                                 sources=" ".join("{%s}" % name for name in GATE_INPUTS),
                                 output=GATE_OUTPUT))
    with open(log, "w") as out:
        subprocess.run([arguments.sta, "-no_splash", "-threads", "1", "-exit", script],
                       stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    if "SESSION DONE" not in text:
        raise LibertyError("timing session did not finish, see %s" % log)
    if re.search(r"^Error", text, re.M):
        raise LibertyError("timing session reported an error, see %s" % log)
    ports = {}
    for name, direction, setup, hold in re.findall(r"^PORT (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        ports[name] = (direction, slack_value(setup), slack_value(hold))
    paths = {}
    for source, side, slack in re.findall(r"^PATH (\S+) \S+ (max|min) (\S+)$", text, re.M):
        paths[(source, side)] = slack_value(slack)
    return ports, paths, unlatched, log


def slack_value(word):
    try:
        value = float(word)
    except ValueError:
        return None
    return None if abs(value) >= UNCONSTRAINED else value


# ---------------------------------------------------------------------------
# Sign-off's figures
# ---------------------------------------------------------------------------

def read_signoff(path):
    """Port directions and clock ports; per output port the worst slack and
    its startpoint; per input port the least slack over the endpoints whose
    worst path starts there."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise LibertyError("no sign-off timing: %s" % error)
    if "end" not in lines:
        raise LibertyError("sign-off timing %s is incomplete" % path)
    directions = {}
    clocks = set()
    outputs = {}
    inputs = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 6:
                raise LibertyError("unreadable port record in %s: %s" % (path, line))
            directions[fields[1]] = fields[2]
            if fields[5] == "1":
                clocks.add(fields[1])
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise LibertyError("unreadable slack record in %s: %s" % (path, line))
        side, role, on_port, slack, end, start = fields[1:]
        slack = float(slack)
        if on_port == "1" and role.startswith("output"):
            outputs[(end, side)] = (slack, start)
        if directions.get(start) == "input":
            if (start, side) not in inputs or slack < inputs[(start, side)][0]:
                inputs[(start, side)] = (slack, end)
    if not directions or not outputs:
        raise LibertyError("no port records in %s" % path)
    return directions, clocks, outputs, inputs


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def check_corner(arguments, corner, signoff_corner, cell_lib, shifts, work):
    faults = []
    rows = []
    view = os.path.join(arguments.liberty_dir, "shp_%s.lib" % corner)
    try:
        text = open(view).read()
    except OSError as error:
        return ["no view: %s" % error], rows, None
    try:
        library = parse_liberty(text)
        cells = library.find("cell")
        if len(cells) != 1:
            raise LibertyError("%d cells in %s" % (len(cells), view))
        cell = cells[0]
        try:
            text, counts = shift_view(text, shifts)
        except LibertyError as error:
            return ["view %s: %s" % (view, error)], rows, None
        for (arc, amount), count in zip(shifts, counts):
            print("%-8s shifted %d tables of %s -> %s by %+.3f ns" % (corner, count, arc[0], arc[1], amount))
        if shifts:
            view = os.path.join(work, "shifted_shp_%s.lib" % corner)
            with open(view, "w") as out:
                out.write(text)
            library = parse_liberty(text)
            cell = library.find("cell")[0]
        pins, buses = cell_pins(library, cell)
    except (LibertyError, KeyError, ValueError, IndexError) as error:
        return ["view %s cannot be read: %s" % (view, error)], rows, None

    # Arcs of the end-word gate
    arc_faults, found = check_arcs(pins, buses)
    faults.extend(arc_faults)
    for source in GATE_INPUTS:
        kinds = sorted({kind for kind, tables in found.get((source, GATE_OUTPUT), [])})
        print("%-8s arc %s -> %s: %s" % (corner, source, GATE_OUTPUT, ", ".join(kinds) or "missing"))

    # Timing of the view and sign-off's figures
    try:
        ports, paths, unlatched, log = time_view(arguments, corner, cell_lib, view, cell.names[0], pins, buses, work)
        directions, clocks, outputs, inputs = read_signoff(
            os.path.join(arguments.timing, "func", signoff_corner, "sta.tsv"))
    except (LibertyError, OSError, subprocess.TimeoutExpired) as error:
        return faults + [str(error)], rows, None

    for name, direction in sorted(directions.items()):
        if name not in ports:
            faults.append("port %s of the layout is not on the view" % name)
    for name, (direction, setup, hold) in sorted(ports.items()):
        if name not in directions:
            faults.append("port %s of the view is not on the layout" % name)
        elif directions[name] != direction:
            faults.append("port %s is an %s of the view and an %s of the layout" % (name, direction, directions[name]))

    # The path into run_ready that sign-off reports
    for side in ("max", "min"):
        theirs = outputs.get((GATE_OUTPUT, side))
        if theirs is None:
            faults.append("sign-off has no %s figure at %s" % (side, GATE_OUTPUT))
            continue
        slack, start = theirs
        if start not in GATE_INPUTS:
            # The gate's minimum delay may exceed the hold figure of the
            # register path, and then only the port's worst hold is compared.
            if side == "max":
                faults.append("sign-off's worst max path to %s starts at %s, not at %s"
                              % (GATE_OUTPUT, start, " or ".join(GATE_INPUTS)))
            else:
                print("%-8s sign-off's worst min path to %s starts at %s, so the gate's hold is compared "
                      "only as the port's" % (corner, GATE_OUTPUT, start))
            continue
        rows.append(compare("gate", "%s->%s" % (start, GATE_OUTPUT), side, paths.get((start, side)), slack,
                            arguments.tolerance, both_ways=True, faults=faults))
        for source in GATE_INPUTS:
            if source != start and (source, side) in paths:
                rows.append(("gate", "%s->%s" % (source, GATE_OUTPUT), side, paths[(source, side)], None,
                             None, "no sign-off figure"))

    # Every output, both ways; every input, the view no more optimistic
    for name, (direction, setup, hold) in sorted(ports.items()):
        if directions.get(name) != direction or name in clocks:
            continue
        for side, ours in (("max", setup), ("min", hold)):
            theirs = (outputs if direction == "output" else inputs).get((name, side))
            if theirs is None and ours is None:
                continue
            if direction == "output":
                rows.append(compare("output", name, side, ours, theirs and theirs[0], arguments.tolerance,
                                    both_ways=True, faults=faults))
            elif name in unlatched:
                rows.append(("input", name, side, ours, None, None, "bound ignores clock latency"))
            elif theirs is None:
                rows.append(("input", name, side, ours, None, None, "no sign-off figure"))
            else:
                rows.append(compare("input", name, side, ours, theirs[0], arguments.tolerance,
                                    both_ways=False, faults=faults))
    return faults, rows, log


def compare(kind, name, side, ours, theirs, tolerance, both_ways, faults):
    if ours is None or theirs is None:
        faults.append("%s %s %s: %s figure missing" % (kind, name, side, "view's" if ours is None else "sign-off's"))
        return (kind, name, side, ours, theirs, None, "FAULT missing")
    difference = ours - theirs
    wrong = abs(difference) > tolerance if both_ways else difference > tolerance
    if wrong:
        faults.append("%s %s %s: view %.4f ns, sign-off %.4f ns" % (kind, name, side, ours, theirs))
    return (kind, name, side, ours, theirs, difference, "FAULT" if wrong else "")


def parse_shift(word):
    match = re.match(r"^([^:=]+):([^:=]+)=([-+0-9.eE]+)$", word)
    if not match:
        raise argparse.ArgumentTypeError("expected RELATED:PIN=NS, such as run_valid:run_ready=0.1")
    return (match.group(1), match.group(2)), float(match.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--liberty-dir", help="folder of the Liberty views; default HANDOFF")
    parser.add_argument("--sdc-dir", help="folder of the hand-off constraints; default HANDOFF/sdc")
    parser.add_argument("--timing", default="build/signoff/slack/timing", help="sign-off's timing folder")
    parser.add_argument("--lib-dir", default="build/lib")
    parser.add_argument("--kit-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--work", help="folder of the timing sessions; default HANDOFF/logs/liberty_check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tolerance", type=float, default=0.025, help="ns")
    parser.add_argument("--shift", type=parse_shift, action="append", default=[], metavar="RELATED:PIN=NS",
                        help="add NS to the arc's delay and constraint tables in a copy of each view")
    parser.add_argument("--list", action="store_true", help="print every compared figure")
    arguments = parser.parse_args()
    arguments.liberty_dir = arguments.liberty_dir or arguments.handoff
    arguments.sdc_dir = arguments.sdc_dir or os.path.join(arguments.handoff, "sdc")

    work = arguments.work or os.path.join(arguments.handoff, "logs", "liberty_check")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    faults = 0
    for corner, signoff_corner, cell_lib in CORNERS:
        cell_lib = cell_lib.format(lib_dir=arguments.lib_dir, kit_dir=arguments.kit_dir)
        found, rows, log = check_corner(arguments, corner, signoff_corner, cell_lib, arguments.shift, work)
        compared = [row for row in rows if row[5] is not None]
        both_ways = max((abs(row[5]) for row in compared if row[0] != "input"), default=None)
        above = max((row[5] for row in compared if row[0] == "input"), default=None)
        print("%-8s %d figures compared, %d not compared; largest difference %s at outputs, %s above "
              "sign-off at inputs" % (corner, len(compared), len(rows) - len(compared),
                                      "-" if both_ways is None else "%.1f ps" % (both_ways * 1000.0),
                                      "-" if above is None else "%.1f ps" % (above * 1000.0)))
        for row in rows:
            if arguments.list or row[6].startswith("FAULT") or row[0] == "gate":
                kind, name, side, ours, theirs, difference, status = row
                print("%-8s %-6s %-24s %-3s %10s %10s %8s  %s" % (
                    corner, kind, name, side, "-" if ours is None else "%.4f" % ours,
                    "-" if theirs is None else "%.4f" % theirs,
                    "-" if difference is None else "%.1f" % (difference * 1000.0), status))
        for fault in found:
            print("%-8s FAULT %s" % (corner, fault))
        faults += len(found)

    if faults:
        print("LIBERTY FAIL %d faults at a tolerance of %.0f ps; sessions in %s"
              % (faults, arguments.tolerance * 1000.0, work))
        return 1
    print("LIBERTY PASS arcs present, port slacks within %.0f ps of sign-off's; sessions in %s"
          % (arguments.tolerance * 1000.0, work))
    return 0


if __name__ == "__main__":
    sys.exit(main())
