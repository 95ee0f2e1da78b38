#!/usr/bin/env python3
# ===========================================================================
# gate_enables.py : what drives the test enable of every clock gate
# ===========================================================================
"""Read a flat gate-level netlist and trace the test enable (SCE) of every
clock gate (sdlclkp and dlclkp cells) back through buffers and inverters to
the first other driver. Print the gates counted by that source, and fail
unless every gate has a test enable pin that scan_en drives, directly or
through buffers and an even number of inverters of its buffer tree.

The gates are also grouped by the source of their enable (GATE), so that a
gate and the copies the clock tree makes of it, which share the enable, fall
in one group, and the groups whose gates take test enables from more than one
source are listed: a copy whose test enable differs from its original's. Such
a group holds a gate whose test enable is not scan_en, which fails already.

Exit 1 on a gate whose test enable is not scan_en, on a netlist with no
clock gate, and on a netlist or view that cannot be read."""

import argparse
import collections
import re
import sys

SCAN_ENABLE = "scan_en"

# Cells that pass a signal unchanged from A to their output, and those that
# invert it, by their names without the library prefix and drive strength
BUFFERS = re.compile(r"^(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)$")
INVERTERS = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
GATES = re.compile(r"^(s?dlclkp)$")
CELL_NAME = re.compile(r"^(?:sky130_fd_sc_hd__)?(.*?)(?:_[0-9]+)?$")


def base_name(master):
    return CELL_NAME.match(master).group(1)


# ---------------------------------------------------------------------------
# Views and netlist
# ---------------------------------------------------------------------------

def read_directions(paths):
    """Pin directions of every macro of the LEF files, by cell and pin."""
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][re.sub(r"\[[0-9]+\]$", "", pin)] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        raise ValueError("no pin direction in %s" % " ".join(paths))
    return directions


IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[[0-9]+\])?"


def net_names(expression):
    """The nets of a connection, a single net or a concatenation."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    names = []
    for part in expression.split(","):
        part = part.strip()
        if part:
            names.append(normal(part))
    return names


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Input ports, and each instance as (master, name, {pin: [nets]})."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise ValueError("%s holds %d modules, a flat netlist has one" % (path, len(modules)))
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    inputs = set()
    instances = []
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = re.sub(r"\[[0-9]+:[0-9]+\]", "", words[1])
            bus = re.search(r"\[([0-9]+):([0-9]+)\]", words[1])
            for name in rest.split(","):
                name = normal(name)
                if keyword != "input":
                    continue
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add("%s[%d]" % (name, bit))
                else:
                    inputs.add(name)
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((normal(left), normal(right)))
        else:
            match = re.match(r"(\S+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("cannot read the statement: %s" % statement[:200])
            master, name, connections = match.group(1), normal(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                if expression.strip():
                    pins[pin] = net_names(expression)
            instances.append((master, name, pins))
    return inputs, instances, assigns


def split_statements(body):
    """Statements ending in ';', with escaped names kept whole."""
    statements = []
    current = []
    for token in re.finditer(r"\\\S+|[^;\\]+|;|\\", body):
        text = token.group(0)
        if text == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(text)
    if "".join(current).strip():
        raise ValueError("the netlist ends inside a statement")
    return statements


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, inputs, instances, assigns, directions):
        self.inputs = inputs
        self.directions = directions
        self.instances = {name: (master, pins) for master, name, pins in instances}
        self.drivers = {}
        self.aliases = {left: right for left, right in assigns}
        unknown = set()
        for master, name, pins in instances:
            if master not in directions:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError("pin %s of %s (%s) is not in the views" % (pin, name, master))
                if direction.startswith("OUTPUT") or direction == "INOUT":
                    for net in nets:
                        self.drivers[net] = (name, master, pin)
        if unknown:
            raise ValueError("cells without a view: %s" % ", ".join(sorted(unknown)))

    def source(self, net):
        """The first driver of net that is no buffer or inverter, as a
        description, with the number of inverters on the way."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return "loop at %s" % net, inversions
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            constant = re.match(r"^[0-9]*'b([01])$", net)
            if constant:
                return "constant %s" % constant.group(1), inversions
            if net in self.inputs:
                return "port %s" % net, inversions
            if net not in self.drivers:
                return "undriven net %s" % net, inversions
            name, master, pin = self.drivers[net]
            base = base_name(master)
            if base == "conb":
                return "constant %s" % ("1" if pin == "HI" else "0"), inversions
            if BUFFERS.match(base) or INVERTERS.match(base):
                if INVERTERS.match(base):
                    inversions += 1
                inputs = self.instances[name][1].get("A")
                if not inputs:
                    return "undriven input of %s" % name, inversions
                net = inputs[0]
                continue
            return "%s %s" % (base, name), inversions

    def describe(self, net):
        """The source of net, and for a logic cell the sources of its inputs."""
        source, inversions = self.source(net)
        if source == "port %s" % SCAN_ENABLE and inversions % 2 == 0:
            return SCAN_ENABLE, source
        text = source + (" through %d inverters" % inversions if inversions % 2 else "")
        words = source.split()
        if len(words) == 2 and words[1] in self.instances:
            master, pins = self.instances[words[1]]
            fed = []
            for pin in sorted(pins):
                if self.directions.get(master, {}).get(pin, "").startswith("INPUT"):
                    fed.append("%s from %s" % (pin, self.source(pins[pin][0])[0]))
            if fed:
                text += " (" + ", ".join(fed) + ")"
        return text, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro views, for pin directions")
    parser.add_argument("--report", help="file for the list of gates and their test enable sources")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        netlist = Netlist(*read_netlist(arguments.netlist), directions)
    except (OSError, ValueError) as error:
        print("GATES FAIL cannot read: %s" % error)
        return 1

    gates = sorted((name, master, pins) for name, (master, pins) in netlist.instances.items()
                   if GATES.match(base_name(master)))
    by_source = collections.Counter()
    by_kind = collections.Counter()
    groups = collections.defaultdict(set)
    faults = 0
    lines = []
    for name, master, pins in gates:
        kind = "copy" if re.match(r"^(clk_tree_.*_gate(_leaf)?[0-9]+|pclk_gate_leaf[0-9]+)$", name) else "design"
        if "SCE" not in pins and "SCE" not in directions.get(master, {}):
            text, source = "no test enable pin (%s)" % base_name(master), "none"
        elif "SCE" not in pins:
            text, source = "test enable unconnected", "none"
        else:
            text, source = netlist.describe(pins["SCE"][0])
        by_source[text] += 1
        by_kind[(kind, text == SCAN_ENABLE)] += 1
        if text != SCAN_ENABLE:
            faults += 1
        enable, inversions = netlist.source(pins["GATE"][0]) if "GATE" in pins else ("no enable", 0)
        groups[(enable, inversions % 2)].add(text)
        lines.append("%s %s %s: %s" % (kind, base_name(master), name, text))

    print("GATES %s: %d clock gates, %d of the design and %d copies" % (
        arguments.netlist, len(gates), sum(by_kind[("design", ok)] for ok in (True, False)),
        sum(by_kind[("copy", ok)] for ok in (True, False))))
    for text, count in by_source.most_common():
        print("GATES %6d test enable from %s" % (count, text))
    for kind in ("design", "copy"):
        print("GATES %-6s gates: %d on scan_en, %d not" % (kind, by_kind[(kind, True)], by_kind[(kind, False)]))
    mixed = {enable: texts for enable, texts in groups.items() if len(texts) > 1}
    for (enable, inversions), texts in sorted(mixed.items()):
        print("GATES gates with the enable of %s take test enables from %s" % (enable, "; ".join(sorted(texts))))
    print("GATES %d enable groups, %d of them with test enables from more than one source" % (len(groups), len(mixed)))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    if not gates:
        print("GATES FAIL no clock gate in %s" % arguments.netlist)
        return 1
    if faults:
        print("GATES FAIL %d of %d clock gates have a test enable that is not %s" % (faults, len(gates), SCAN_ENABLE))
        return 1
    print("GATES PASS %d clock gates, every test enable from %s" % (len(gates), SCAN_ENABLE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
