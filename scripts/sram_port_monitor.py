#!/usr/bin/env python3
# ===========================================================================
# sram_port_monitor.py : SRAM port checks on a flat netlist, as a bench add-on
# ===========================================================================
#
# Writes a module, a second top beside the locked testbench, that watches the
# 14 SRAM macros of a flat netlist (found by their masters) and checks, in
# every cycle out of reset:
#
#   (a) read data is taken from a port only in the cycle after a selected read
#       of that port: where the consumer's take register is high, the port's
#       clock pin rose at the start of the cycle with the chip select low (and,
#       on port 0, the write enable high) as the pin registered them;
#   (b) where the port's clock pin did not rise at the start of the cycle (its
#       gate was closed), the chip select that the macro model registered
#       (csb0_reg / csb1_reg) is 1, deasserted;
#   (c) at every rise of a clock pin the model registered the chip select (and,
#       on port 0, the write enable) that the monitor read on the nets before
#       the edge, so the monitor reads the same nets as the model.
#
# The checks are made at the falling edge of clk, half a cycle after the
# rising edge they judge, when the cells of the zero-delay netlist have
# settled: a rising edge of a port's clock pin and the registers that feed the
# port fall in one time step, so a check taken at the rising edge itself would
# depend on the order of events within it. The chip select and write enable
# are read at the falling edge before the rising edge that registers them.
#
# The take registers keep their RTL names in the netlist, with a suffix of
# synthesis such as $_DFF_PP0_. The generation fails on any macro, net or
# register that it cannot find.

import argparse
import re
import sys
from collections import OrderedDict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
SIMPLE_NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__(s?e?dfx|sdf|dfr|dfs|dfb|edf|sedf|sdfr|sdfs)\w*$")

# The macros of the design, by instance name: master, count
MACROS = OrderedDict([
    ("line", (r"^u_line_mem\.u_macro$", "sky130_sram_2kbyte_1rw1r_32x512_8", 1)),
    ("record", (r"^u_record_mem\.u_macro$", "sky130_sram_1kbyte_1rw1r_32x256_8", 1)),
    ("hull", (r"^g_hull_mem\[(\d+)\]\.u_hull_mem\.u_macro$", "sky130_sram_1kbyte_1rw1r_8x1024_8", 4)),
    ("edge", (r"^g_edge_mem\[(\d+)\]\.u_edge_mem\.u_macro$", "sky130_sram_1kbyte_1rw1r_8x1024_8", 8)),
])


class MonitorError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def reference(scope, name):
    """A hierarchical reference to a netlist name, escaped where it needs it."""
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return "%s.%s" % (scope, name)
    return "%s.\\%s " % (scope, name)


def net_reference(scope, expression):
    """A reference to the net that a pin connects, a bit of a bus or a constant."""
    expression = expression.strip()
    if CONSTANT.match(expression):
        return expression
    match = SIMPLE_NET.match(expression)
    if not match:
        raise MonitorError("connection %r is not a single net" % expression)
    index = (match.group(2) or "").strip()
    return reference(scope, clean(match.group(1))) + index


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise MonitorError("%s holds %d modules, a flat netlist holds one" % (path, len(modules)))
    body = text[text.index(";") + 1:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            connections[pin] = " ".join(net.split())
        cells[clean(name)] = (master, connections)
    if not cells:
        raise MonitorError("no cell instances found in %s" % path)
    return cells


def find_macros(cells):
    """The SRAM macros, found by master, and sorted into the design's roles."""
    found = {role: {} for role in MACROS}
    for name, (master, connections) in cells.items():
        if not master.startswith("sky130_sram_"):
            continue
        for role, (pattern, want_master, _) in MACROS.items():
            match = re.match(pattern, name)
            if match:
                if master != want_master:
                    raise MonitorError("%s is a %s, the design has a %s there" % (name, master, want_master))
                index = int(match.group(1)) if match.groups() else 0
                found[role][index] = name
                break
        else:
            raise MonitorError("SRAM macro %s (%s) is not one of the design's" % (name, master))
    for role, (_, master, count) in MACROS.items():
        if sorted(found[role]) != list(range(count)):
            raise MonitorError("%d %s macros expected (%s), found %s" % (count, role, master, sorted(found[role])))
    return found


def find_register(cells, rtl_name):
    """The flip-flop that keeps an RTL register's name, and its output net."""
    matches = [name for name in cells
               if (name == rtl_name or name.startswith(rtl_name + "$")) and FLOP.match(cells[name][0])]
    if not matches:
        raise MonitorError("no flip-flop named %s in the netlist" % rtl_name)
    if len(matches) > 1:
        raise MonitorError("%d flip-flops named %s: %s" % (len(matches), rtl_name, ", ".join(sorted(matches))))
    name = matches[0]
    master, connections = cells[name]
    if connections.get("Q"):
        return name, connections["Q"], False
    if connections.get("Q_N"):
        return name, connections["Q_N"], True
    raise MonitorError("flip-flop %s (%s) has no output connected" % (name, master))


def pin(cells, macro, name):
    connections = cells[macro][1]
    if not connections.get(name):
        raise MonitorError("%s has no net on %s" % (macro, name))
    return connections[name]


# ---------------------------------------------------------------------------
# Ports and their consumers
# ---------------------------------------------------------------------------

def ports(cells, lanes):
    """Every port of every macro with its nets and its take registers. A port
    with no take registers is never read by the design."""
    macros = find_macros(cells)
    lane_names = sorted({int(m.group(1)) for name in cells
                         for m in [re.match(r"^g_lane\[(\d+)\]\.u_lane\.", name)] if m})
    if lane_names != list(range(lanes)):
        raise MonitorError("lanes %s in the netlist, %d expected" % (lane_names, lanes))

    def lanes_bit(bit):
        return ["g_lane[%d].u_lane.read_tag[2][%d]" % (lane, bit) for lane in range(lanes)]

    takes = {
        ("line", 0): ["u_label.back_stage[1]"],
        ("line", 1): ["u_label.fetch_stage[1]"],
        ("record", 0): [],
        ("record", 1): lanes_bit(8),
        ("hull", 1): lanes_bit(7),
        ("edge", 0): ["u_boundary.tag_valid[1]"],
        ("edge", 1): lanes_bit(6),
    }
    result = []
    for role in MACROS:
        for index, macro in sorted(macros[role].items()):
            for port in (0, 1):
                if role == "hull" and port == 0:
                    registers = ["g_hull[%d].u_hull.tag_valid[1]" % (index // 2)]
                else:
                    registers = takes[(role, port)]
                entry = {
                    "macro": macro,
                    "port": port,
                    "clock": pin(cells, macro, "clk%d" % port),
                    "csb": pin(cells, macro, "csb%d" % port),
                    "web": pin(cells, macro, "web0") if port == 0 else None,
                    "takes": [find_register(cells, name) for name in registers],
                }
                result.append(entry)
    return result


# ---------------------------------------------------------------------------
# Monitor
# ---------------------------------------------------------------------------

def write_monitor(entries, out, scope, clock, reset, late, module):
    lines = [
        "// Written by scripts/sram_port_monitor.py from the netlist; a second top",
        "// beside the testbench. Checks (a), (b) and (c) are described there.",
        "",
        "module %s;" % module,
        "",
        "  longint cycles = 0;",
        "  bit     active;",
        "  bit     was_active = 0;",
        "  bit     failed_a = 0;",
        "  bit     failed_b = 0;",
        "  bit     failed_c = 0;",
        "",
    ]
    at_fall = []
    finals = []
    for number, entry in enumerate(entries):
        k = "p%d" % number
        macro_ref = reference(scope, entry["macro"])
        clock_ref = net_reference(scope, entry["clock"])
        csb_ref = net_reference(scope, entry["csb"])
        reg_ref = "%s.csb%d_reg" % (macro_ref, entry["port"])
        label = "%s port %d" % (entry["macro"], entry["port"])
        lines.append("  // %s: clock %s, chip select %s%s, take %s" % (
            label, entry["clock"], entry["csb"],
            ", write enable %s" % entry["web"] if entry["web"] else "",
            " | ".join(("~" if inverted else "") + name for name, _, inverted in entry["takes"]) or "none"))
        lines += [
            "  int unsigned %s_rises = 0;" % k,
            "  logic        %s_csb = 1'bx;" % k,
            "  logic        %s_web = 1'bx;" % k,
            "  logic        %s_sel = 1'b0;" % k,
            "  logic        %s_take;" % k,
            "  logic [%d:0]  %s_late = '0;" % (max(late, 1) - 1, k),
            "  longint      %s_edges = 0, %s_reads = 0, %s_takes = 0, %s_stopped = 0;" % (k, k, k, k),
            "  longint      %s_fail_a = 0, %s_fail_b = 0, %s_fail_bx = 0, %s_fail_c = 0;" % (k, k, k, k),
            "  always @(posedge %s) if (%s === 1'b1) %s_rises++;" % (clock_ref, clock_ref, k),
            "",
        ]
        if entry["takes"]:
            terms = ["%s%s" % ("~" if inverted else "", net_reference(scope, net))
                     for _, net, inverted in entry["takes"]]
            take_now = "((%s) !== 1'b0)" % " | ".join(terms)
        else:
            take_now = "1'b0"
        if entry["web"]:
            web_ref = net_reference(scope, entry["web"])
            selected = "(%s === 1'b0 && %s === 1'b1)" % (csb_ref, web_ref)
            registered = "{%s, %s.web0_reg}" % (reg_ref, macro_ref)
            sampled = "{%s_csb, %s_web}" % (k, k)
            what = "chip select and write enable"
        else:
            web_ref = "1'bx"
            selected = "(%s === 1'b0)" % csb_ref
            registered = reg_ref
            sampled = "%s_csb" % k
            what = "chip select"
        if late:
            # A deliberately wrong monitor: the take mark is read late
            take_expr = "%s_late[%d]" % (k, late - 1)
            shift = ["      %s_late = {%s_late, %s};" % (k, k, take_now)] if late > 1 else \
                    ["      %s_late = %s;" % (k, take_now)]
        else:
            take_expr = take_now
            shift = []
        at_fall += [
            "    // %s" % label,
            "    if (active) begin",
            "      %s_take = %s;" % (k, take_expr),
        ] + shift + [
            "      if (%s_rises != 0) begin" % k,
            "        %s_edges++;" % k,
            "        if (%s_sel) %s_reads++;" % (k, k),
            "        if (%s !== %s) begin" % (registered, sampled),
            "          if (%s_fail_c == 0)" % k,
            "            $error(\"SRAM ports (c): %s registered %s %%b, the nets read %%b before the edge, at %%0t\", %s, %s, $time);"
            % (label, what, registered, sampled),
            "          %s_fail_c++; failed_c = 1;" % k,
            "        end",
            "      end else begin",
            "        %s_stopped++;" % k,
            "        if (%s === 1'b0) begin" % reg_ref,
            "          if (%s_fail_b == 0)" % k,
            "            $error(\"SRAM ports (b): %s clock stopped with its chip select registered asserted, at %%0t\", $time);"
            % label,
            "          %s_fail_b++; failed_b = 1;" % k,
            "        end else if (%s !== 1'b1) begin" % reg_ref,
            "          if (%s_fail_bx == 0)" % k,
            "            $error(\"SRAM ports (b): %s clock stopped with its chip select registered %%b, not deasserted, at %%0t\", %s, $time);"
            % (label, reg_ref),
            "          %s_fail_bx++; failed_b = 1;" % k,
            "        end",
            "      end",
            "      if (%s_take) begin" % k,
            "        %s_takes++;" % k,
            "        if (!(%s_rises != 0 && %s_sel)) begin" % (k, k),
            "          if (%s_fail_a == 0)" % k,
            "            $error(\"SRAM ports (a): %s read data taken without a selected read at the edge before "
            "(clock pin rises %%0d, selected %%b), at %%0t\", %s_rises, %s_sel, $time);"
            % (label, k, k),
            "          %s_fail_a++; failed_a = 1;" % k,
            "        end",
            "      end",
            "    end",
            "    %s_rises = 0;" % k,
            "    %s_csb = %s;" % (k, csb_ref),
            "    %s_web = %s;" % (k, web_ref),
            "    %s_sel = %s;" % (k, selected),
            "",
        ]
        finals.append(
            "    $display(\"PORTS %s port %d: %%0d edges, %%0d reads, %%0d takes, %%0d stopped cycles, "
            "fails (a) %%0d (b) %%0d asserted %%0d unknown (c) %%0d\", "
            "%s_edges, %s_reads, %s_takes, %s_stopped, %s_fail_a, %s_fail_b, %s_fail_bx, %s_fail_c);"
            % (entry["macro"], entry["port"], k, k, k, k, k, k, k, k))
    lines += [
        "  // A cycle is checked when the reset was released at this falling edge",
        "  // and the one before, so the inputs read before its edge are meaningful",
        "  always @(negedge %s) begin" % clock,
        "    active = was_active && %s === 1'b1;" % reset,
        "    was_active = %s === 1'b1;" % reset,
        "    if (active) cycles++;",
        "",
    ]
    lines += at_fall
    lines += ["  end", "",
              "  // The kit's model prints every access unless VERBOSE is 0, as the",
              "  // memory wrappers set it in the RTL; it changes nothing else"]
    for macro in sorted({entry["macro"] for entry in entries}):
        lines.append("  defparam %s.VERBOSE = 0;" % reference(scope, macro))
    lines += ["", "  final begin"]
    lines += finals
    def total(kind):
        return " + ".join("p%d_%s" % (number, kind) for number in range(len(entries)))

    def ports_with(kind):
        return " + ".join("int'(p%d_%s != 0)" % (number, kind) for number in range(len(entries)))

    lines += [
        "    $display(\"PORTS totals: %%0d takes, fails (a) %%0d on %%0d ports, (b) asserted %%0d on %%0d ports, "
        "(b) unknown %%0d on %%0d ports, (c) %%0d on %%0d ports\", %s, %s, %s, %s, %s, %s, %s, %s, %s);" % (
            total("takes"), total("fail_a"), ports_with("fail_a"), total("fail_b"), ports_with("fail_b"),
            total("fail_bx"), ports_with("fail_bx"), total("fail_c"), ports_with("fail_c")),
        "    $display(\"PORTS %%0d cycles checked on %d ports%s\", cycles);" % (
            len(entries), ", take marks read %d cycle(s) late" % late if late else ""),
        "    if (cycles == 0)",
        "      $error(\"SRAM ports: no cycle out of reset was checked\");",
        "    if (failed_a || failed_b || failed_c || cycles == 0)",
        "      $display(\"PORTS FAIL\");",
        "    else",
        "      $display(\"PORTS PASS\");",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="SRAM port monitor for a flat netlist under the testbench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--scope", default="shp_tb.dut", help="instance path of the design in the bench")
    parser.add_argument("--clock", default="shp_tb.clk")
    parser.add_argument("--reset", default="shp_tb.rst_n")
    parser.add_argument("--module", default="sram_port_monitor")
    parser.add_argument("--late-take", type=int, default=0,
                        help="read every take mark this many cycles late (a wrong monitor, for the check's own test)")
    args = parser.parse_args()
    try:
        cells = read_netlist(args.netlist)
        entries = ports(cells, args.lanes)
        write_monitor(entries, args.out, args.scope, args.clock, args.reset, args.late_take, args.module)
    except (MonitorError, OSError) as error:
        print("SRAM PORTS: %s" % error, file=sys.stderr)
        return 1
    takes = sum(len(entry["takes"]) for entry in entries)
    print("SRAM PORTS monitor: %d ports of %d macros, %d take registers, %s" % (
        len(entries), len({entry["macro"] for entry in entries}), takes, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
