#!/usr/bin/env python3
# ===========================================================================
# bank_loads.py : register bank and SRAM port load shares
# ===========================================================================

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?dfx|sdf|dfr|dfs|dfb|edf|sedf)")
ENABLE_FLOP = re.compile(r"sky130_fd_sc_hd__(sedf|edf)")
SRAM = re.compile(r"sky130_sram_")
NAME = re.compile(r"^(?P<path>.*?[A-Za-z_][A-Za-z0-9_]*)(?P<index>(\[\d+\])*)$")


# ---------------------------------------------------------------------------
# Banks from the instance table
# ---------------------------------------------------------------------------

class Bank:
    def __init__(self, path):
        self.path = path
        self.cells = collections.Counter()
        self.watts = 0.0
        self.words = collections.defaultdict(list)     # word key -> [bit index tuples]

    @property
    def unit(self):
        return self.path.rsplit(".", 1)[0] if "." in self.path else "(top)"

    @property
    def flops(self):
        return sum(self.cells.values())

    @property
    def slotted(self):
        return any(key != () for key in self.words)

    @property
    def flop_type(self):
        enable = sum(n for cell, n in self.cells.items() if ENABLE_FLOP.search(cell))
        if enable == self.flops:
            return "enable"
        if enable == 0:
            return "plain"
        return "mixed %d enable" % enable


def read_banks(instances):
    banks = {}
    srams = []
    with open(instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if SRAM.search(cell):
                srams.append(row["instance"])
                continue
            if not FLOP.search(cell):
                continue
            base = row["instance"].split("$", 1)[0]
            match = NAME.match(base)
            if not match:
                continue
            path = match.group("path")
            index = tuple(int(i) for i in re.findall(r"\[(\d+)\]", match.group("index")))
            bank = banks.setdefault(path, Bank(path))
            bank.cells[cell] += 1
            bank.watts += float(row["total_w"])
            bank.words[index[:-1]].append(index)
    return banks, srams


def reference(scope, path, index):
    return scope + "." + path + "".join("[%d]" % i for i in index)


# ---------------------------------------------------------------------------
# Bench add-on
# ---------------------------------------------------------------------------

def write_monitor(banks, srams, out, scope, clock, reset):
    lines = ["module bank_monitor;", "",
             "  longint cycles = 0;"]
    body = []
    finals = []
    for number, bank in enumerate(sorted(banks.values(), key=lambda b: b.path)):
        lines.append("  longint any_%d = 0;" % number)
        body.append("    changed = 0;")
        for word_number, (key, bits) in enumerate(sorted(bank.words.items())):
            bits = sorted(bits, reverse=True)
            width = len(bits)
            name = "w_%d_%d" % (number, word_number)
            lines.append("  logic [%d:0] %s_q;" % (width - 1, name))
            lines.append("  longint %s_n = 0;" % name)
            concat = ", ".join(reference(scope, bank.path, bit) for bit in bits)
            body.append("    if (counting && {%s} !== %s_q) begin %s_n++; changed = 1; end" % (concat, name, name))
            body.append("    %s_q = {%s};" % (name, concat))
            finals.append('    $display("BANKWORD %s %s %%0d", %s_n);'
                          % (bank.path, "".join("[%d]" % i for i in key) or "-", name))
        body.append("    if (counting && changed) any_%d++;" % number)
        finals.append('    $display("BANKANY %s %%0d", any_%d);' % (bank.path, number))
    for number, path in enumerate(sorted(srams)):
        for port in ("csb0", "csb1"):
            lines.append("  longint port_%d_%s = 0;" % (number, port))
            body.append("    if (counting && %s.%s.%s === 1'b0) port_%d_%s++;" % (scope, path, port, number, port))
            finals.append('    $display("PORT %s %s %%0d", port_%d_%s);' % (path, port, number, port))
    lines += ["  bit changed;", "  bit counting;", "",
              "  // Words count only in cycles out of reset; the first sample sets the reference",
              "  always @(negedge %s) begin" % clock,
              "    counting = %s === 1'b1;" % reset,
              "    if (counting) cycles++;"]
    lines += body
    lines += ["  end", "", "  final begin",
              '    $display("BANKCYCLES %0d", cycles);']
    lines += finals
    lines += ["  end", "", "endmodule", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def read_log(log):
    cycles = None
    any_change = {}
    words = collections.defaultdict(dict)
    ports = {}
    with open(log) as handle:
        for line in handle:
            field = line.split()
            if not field:
                continue
            if field[0] == "BANKCYCLES":
                cycles = int(field[1])
            elif field[0] == "BANKANY":
                any_change[field[1]] = int(field[2])
            elif field[0] == "BANKWORD":
                words[field[1]][field[2]] = int(field[3])
            elif field[0] == "PORT":
                ports[(field[1], field[2])] = int(field[3])
    if not cycles:
        sys.exit("no BANKCYCLES line in %s: the run did not finish" % log)
    return cycles, any_change, words, ports


def read_activity(activity):
    toggles = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(activity) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            toggles[pin] = (float(match.group(2)), float(match.group(3)))
    return toggles


# Mean Q changes per bit and cycle, and the share of cycles with DE high
def gate_figures(banks, activity, period_ns):
    toggles = read_activity(activity)
    base = {}
    for name, figure in toggles.items():
        instance, _, pin = name.rpartition(".")
        if pin in ("Q", "DE"):
            base.setdefault(instance.split("$", 1)[0], {})[pin] = figure
    figures = {}
    for bank in banks.values():
        changes = []
        enables = []
        for bits in bank.words.values():
            for index in bits:
                pins = base.get(bank.path + "".join("[%d]" % i for i in index), {})
                if "Q" in pins:
                    changes.append(pins["Q"][0] * period_ns * 1e-9)
                if "DE" in pins:
                    enables.append(pins["DE"][1])
        figures[bank.path] = (
            "%.5f" % (sum(changes) / len(changes)) if changes else "",
            "%.5f" % (sum(enables) / len(enables)) if enables else "",
            "%.5f" % max(enables) if enables else "")
    return figures


def write_table(banks, srams, args):
    cycles, any_change, words, ports = read_log(args.log)
    gate = gate_figures(banks, args.activity, args.period_ns) if args.activity else {}
    lost = [bank.path for bank in banks.values()
            if bank.path not in any_change or len(words[bank.path]) != len(bank.words)]
    lost += [path for path in srams for port in ("csb0", "csb1") if (path, port) not in ports]
    if lost:
        sys.exit("%d banks or macros have no complete count in %s, first %s" % (len(lost), args.log, lost[0]))
    with open(args.out, "w") as handle:
        handle.write("# any_bit_change_share, mean_slot_share, sram enabled_share: RTL simulation of the "
                     "workload run, per core cycle out of reset (%d cycles)\n" % cycles)
        handle.write("# gate_*: gate-level activity of the workload run on the final netlist "
                     "(Q changes per bit and cycle, DE high share of enable flops, mean and highest bit)\n")
        handle.write("# register_mw: the bank's flip-flops in the sign-off instance power table (typical)\n")
        handle.write("bank\tunit\tflops\tflop_type\tany_bit_change_share\tmean_slot_share\tslots"
                     "\tgate_q_change_per_bit\tgate_enable_mean\tgate_enable_max\tregister_mw\n")
        for bank in sorted(banks.values(), key=lambda b: (-b.flops, b.path)):
            slot_share = ""
            if bank.slotted:
                counts = list(words[bank.path].values())
                slot_share = "%.5f" % (sum(counts) / len(counts) / cycles)
            row = [bank.path, bank.unit, bank.flops, bank.flop_type,
                   "%.5f" % (any_change[bank.path] / cycles), slot_share,
                   len(bank.words) if bank.slotted else 1]
            row += list(gate.get(bank.path, ("", "", "")))
            row.append("%.4f" % (bank.watts * 1e3))
            handle.write("\t".join(str(v) for v in row) + "\n")
        handle.write("#\n# SRAM port enabled share (chip select low)\n")
        handle.write("# macro\tport\tenabled_share\n")
        for path in sorted(srams):
            for port in ("csb0", "csb1"):
                handle.write("# %s\t%s\t%.5f\n" % (path, port, ports[(path, port)] / cycles))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["monitor", "table"])
    parser.add_argument("--instances", required=True, help="instance power table of the final layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="shp_tb.dut")
    parser.add_argument("--clock", default="shp_tb.dut.clk")
    parser.add_argument("--reset", default="shp_tb.dut.rst_n")
    parser.add_argument("--log", help="simulation print-out with the monitor's lines (table)")
    parser.add_argument("--activity", help="gate-level activity of the same run, for the gate_* columns")
    parser.add_argument("--period-ns", type=float, default=10.0)
    args = parser.parse_args()
    banks, srams = read_banks(args.instances)
    if args.mode == "monitor":
        write_monitor(banks, srams, args.out, args.scope, args.clock, args.reset)
    else:
        write_table(banks, srams, args)


if __name__ == "__main__":
    main()
