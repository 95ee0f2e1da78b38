#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : trace every scan chain and simulate its shift
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 16
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
CELL_MODELS = [KIT / "sky130_fd_sc_hd/verilog/primitives.v", KIT / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
SRAM_MODELS = sorted((KIT / "sky130_sram_macros/verilog").glob("sky130_sram_*kbyte_1rw1r_*.v"))
LIBERTY = KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
BENCH = Path(__file__).resolve().parent.parent / "tests/scan/scan_shift_tb.sv"

# Cells that pass a chain's data on unchanged or inverted
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


class ChainError(Exception):
    pass


# ---------------------------------------------------------------------------
# Pin directions
# ---------------------------------------------------------------------------

def read_outputs(liberty):
    outputs = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, outputs):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]

    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases[clean(target)] = clean(source)

    drivers = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = clean(name)
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            connections[pin] = net
        cells[name] = (master, connections)
        if master.startswith("sky130_sram_"):
            continue
        if master not in outputs:
            raise ChainError("cell %s (%s) has no Liberty view" % (name, master))
        for pin in outputs[master]:
            net = connections.get(pin, "")
            if net and not net.startswith("{"):
                drivers[clean(net)] = (name, pin)
    return cells, drivers, aliases


def trace_chain(chain, cells, drivers, aliases):
    """Walks back from scan_out[chain] to scan_in[chain] and returns the flops in shift order."""
    net = aliases.get("scan_out[%d]" % chain, "scan_out[%d]" % chain)
    flops = []
    inversions = 0
    buffers = 0
    for _ in range(1000000):
        net = aliases.get(net, net)
        if net == "scan_in[%d]" % chain:
            flops.reverse()
            return flops, inversions % 2, buffers
        if re.match(r"scan_in\[\d+\]$", net):
            raise ChainError("chain %d reaches %s" % (chain, net))
        if net not in drivers:
            raise ChainError("chain %d: net %s has no driver" % (chain, net))
        name, pin = drivers[net]
        master, connections = cells[name]
        if "SCD" in connections and pin in ("Q", "Q_N"):
            flops.append(name)
            if pin == "Q_N":
                inversions += 1
            net = clean(connections["SCD"])
        elif BUFFER.match(master):
            buffers += 1
            net = clean(connections["A"])
        elif INVERTER.match(master):
            buffers += 1
            inversions += 1
            net = clean(connections["A"])
        else:
            raise ChainError("chain %d passes through %s (%s), which is not a buffer" % (chain, name, master))
    raise ChainError("chain %d does not end" % chain)


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def run_group(command, log, timeout):
    """Runs a command in a session of its own, so that a time-out stops the
    compilers it starts too, and raises the time-out."""
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        raise
    return process


def build(netlist, work, threads, timeout):
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "scan_shift_tb",
               # The release 1.3 netlist, with its clock gate copies, gave a
               # C++ file of 7.6 MB that took over an hour to compile at the
               # default -Os: its large functions are split, and the short
               # shift run is compiled without optimization
               "--output-split-cfuncs", "5000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(work / "obj"), "-o", "scan_shift",
               *map(str, CELL_MODELS), *map(str, SRAM_MODELS), str(netlist), str(BENCH)]
    with open(work / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = run_group(command, log, timeout)
    if result.returncode != 0:
        raise ChainError("the simulator build failed, see %s" % (work / "build.log"))
    return work / "obj/scan_shift"


def simulate(binary, lengths, inverted, work, timeout):
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", "+inverted=%04x" % inverted]
    command += ["+length_%d=%d" % (chain, length) for chain, length in enumerate(lengths)]
    with open(work / "sim.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    lines = [line.rstrip() for line in open(work / "sim.log") if line.startswith("SCAN")]
    return result.returncode, lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    parser.add_argument("--lengths", help="file of the chain lengths the flow reports, to compare")
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    try:
        outputs = read_outputs(LIBERTY)
        cells, drivers, aliases = read_netlist(args.netlist, outputs)

        lengths = []
        inverted = 0
        chained = set()
        for chain in range(CHAINS):
            flops, inversion, buffers = trace_chain(chain, cells, drivers, aliases)
            if not flops:
                raise ChainError("chain %d holds no flip-flop" % chain)
            repeated = chained.intersection(flops)
            if repeated:
                raise ChainError("chain %d shares %d flip-flops with another chain" % (chain, len(repeated)))
            chained.update(flops)
            lengths.append(len(flops))
            inverted |= inversion << chain
            print("SCAN chain %2d  %5d flip-flops  %3d buffers  %s  last %s" % (
                chain, len(flops), buffers, "inverted" if inversion else "direct  ", flops[-1]))

        scan_flops = {name for name, (master, connections) in cells.items() if "SCD" in connections}
        unchained = scan_flops - chained
        print("SCAN %d scan flip-flops, %d in chains" % (len(scan_flops), len(chained)))
        if unchained:
            raise ChainError("%d scan flip-flops in no chain, such as %s" % (len(unchained), sorted(unchained)[0]))

        if args.lengths:
            reported = [int(value) for value in re.findall(r"chain\s+\d+\s+(\d+) flip-flops", open(args.lengths).read())]
            if reported != lengths:
                raise ChainError("traced lengths %s differ from the flow's report %s" % (lengths, reported))
            print("SCAN traced lengths equal the flow's report")

        if args.trace_only:
            return 0

        if shutil.which("verilator") is None:
            raise ChainError("verilator is not on PATH")
        binary = build(Path(args.netlist).resolve(), work, args.threads, args.timeout)
        code, lines = simulate(binary, lengths, inverted, work, args.timeout)
        for line in lines:
            print(line)
        verdicts = [line for line in lines if re.match(r"SCAN (PASS|FAIL)", line)]
        chain_lines = [line for line in lines if re.match(r"SCAN chain\s+\d+\s+length", line)]
        if code != 0 or verdicts != ["SCAN PASS %d chains" % CHAINS] or len(chain_lines) != CHAINS:
            raise ChainError("simulation failed (exit %d), see %s" % (code, work / "sim.log"))
    except (ChainError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print("SCAN FAIL %s" % error)
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
