#!/usr/bin/env python3
# ===========================================================================
# gate_faults.py : stuck-at sample of the clock gates' enable logic on a
#                  final netlist, simulated through the scan chains
# ===========================================================================
#
# Sites are the GATE pin of every clock gate cell and every net that feeds
# only gate enables. A seeded, stratified draw of sites is simulated with
# stuck-at-0 and stuck-at-1 against the fault-free netlist: random patterns
# are shifted into every chain, captured once with scan_en low and test_mode
# high, and shifted out while the next pattern shifts in. A fault is
# detected when any unloaded scan bit or strobed primary output differs.
# Anything that stops the sample from running or being read fails.
#
# One simulation build serves every fault: the bench forces the chosen site
# at run time (+fault=N). The simulation is two-state and zero-delay, with
# the kit's functional cell and macro models. Every register, latch and
# memory word starts at a random value from the seed, and each explicit
# unknown of the macro models is a seeded constant, so every run of one
# seed starts alike; the seed also gives the scan and input bits. The first
# run is fault-free and is the reference; a second fault-free run must agree
# with it bit for bit. A fault run stops after the pattern in which it first
# differs.

import argparse
import collections
import concurrent.futures
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

import scan_shift
from scan_shift import ChainError, clean

BENCH = Path(__file__).resolve().parent.parent / "tests/scan/gate_faults_tb.sv"
# Flip-flop primitives with nonblocking updates, in place of the library's
# (see the file), and the include guards that keep the library's out
FLOP_MODELS = Path(__file__).resolve().parent.parent / "tests/models/flop_primitives_nba.v"
FLOP_GUARDS = ["SKY130_FD_SC_HD__UDP_DFF_P_V", "SKY130_FD_SC_HD__UDP_DFF_PR_V", "SKY130_FD_SC_HD__UDP_DFF_PS_V"]
EXTRA_SHIFT = 16  # as in the bench
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")

# Strata of the draw and the original gates of each kind, by instance name.
# A gate that matches none of them and is no copy of one fails the run, so
# that a renamed gate is sorted by hand, never by default.
KINDS = [
    ("sram-port",      "sram-port",  r"(g_edge_mem\[\d+\]\.u_edge_mem|g_hull_mem\[\d+\]\.u_hull_mem|u_record_mem|u_line_mem)"
                                     r"\.u_p[01]_gate\.u_gate"),
    ("boundary-slot",  "boundary",   r"u_boundary\.g_slot\[\d+\]\.u_gate\.u_gate"),
    ("boundary-reset", "boundary",   r"u_boundary\.g_slot\[\d+\]\.u_reset_gate\.u_gate"),
    ("label-field",    "label",      r"u_label\.g_slot\[\d+\]\.u_(min|max|opening)_gate\.u_gate"),
    ("lane-store",     "lane-store", r"g_lane\[\d+\]\.u_lane\.(vertex|buffer)_store\[\d+\]\.u_gate\.u_gate"),
    ("descriptor",     "descriptor", r"u_desc_out\.entry_store\[\d+\]\.u_gate\.u_gate"),
    ("unit",           "unit",       r"(g_lane\[\d+\]\.u_gate|g_hull\[\d+\]\.u_gate|u_merge_gate|u_register_gate)\.u_gate"),
]
STRATA = ["sram-port", "boundary", "label", "lane-store", "descriptor", "unit"]

# Primary outputs in the order the bench packs them, most significant first
PO_FIELDS = [("pad", 28), ("run_ready", 1), ("desc_valid", 1), ("desc_data", 128), ("apb_prdata", 32),
             ("apb_pready", 1), ("apb_pslverr", 1)]


class FaultError(Exception):
    pass


# Simulations run in sessions of their own, so that a time-out stops all of
# a run; the ones running are stopped too when the script is stopped
RUNNING = set()
RUNNING_LOCK = threading.Lock()
STOPPING = threading.Event()


def run_group(command, log, timeout):
    with RUNNING_LOCK:
        if STOPPING.is_set():
            raise FaultError("stopped")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        RUNNING.add(process)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise
    finally:
        with RUNNING_LOCK:
            RUNNING.discard(process)
    return process


def stop_running(*_args):
    with RUNNING_LOCK:
        STOPPING.set()
        for process in list(RUNNING):
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
    if _args:
        sys.exit(1)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_sequential(liberty):
    """Cells of the library that hold state (flip-flops, latches, gates)."""
    sequential = set()
    cell = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                sequential.add(cell)
            if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                sequential.add(cell)
    return sequential


def verilog_name(name):
    """The netlist's spelling of a net or instance name."""
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return "\\" + name + " "


def read_outputs_ports(path):
    text = open(path).read(200000)
    ports = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
    return ports


class Netlist:
    def __init__(self, path):
        self.outputs = scan_shift.read_outputs(scan_shift.LIBERTY)
        self.sequential = read_sequential(scan_shift.LIBERTY)
        self.cells, self.drivers, self.aliases = scan_shift.read_netlist(path, self.outputs)
        if self.aliases:
            raise FaultError("the netlist has assign statements, which this script does not follow")
        self.output_ports = read_outputs_ports(path)
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            outputs = self.outputs.get(master, set())
            for pin, net in connections.items():
                if pin not in outputs and net and not net.startswith("{"):
                    self.loads[clean(net)].append((name, pin))

    def net(self, inst, pin):
        return clean(self.cells[inst][1][pin])

    def is_combinational(self, inst):
        master = self.cells[inst][0]
        return master.startswith("sky130_fd_sc_hd__") and master not in self.sequential and \
            master in self.outputs and bool(self.outputs[master])

    def output_nets(self, inst):
        master, connections = self.cells[inst]
        return [clean(connections[pin]) for pin in self.outputs.get(master, ()) if connections.get(pin)]

    def input_nets(self, inst):
        master, connections = self.cells[inst]
        return [clean(net) for pin, net in connections.items()
                if pin not in self.outputs.get(master, ()) and net and not net.startswith("{")]

    def root(self, net):
        """Walks back through buffers and inverters; returns the net and the inversion."""
        inversion = 0
        for _ in range(1000):
            if net not in self.drivers:
                return net, inversion
            inst, _pin = self.drivers[net]
            master, connections = self.cells[inst]
            if scan_shift.BUFFER.match(master):
                net = clean(connections["A"])
            elif scan_shift.INVERTER.match(master):
                inversion ^= 1
                net = clean(connections["A"])
            else:
                return net, inversion
        raise FaultError("net %s: buffer loop" % net)

    def input_ports(self, net, depth=4):
        """Primary inputs that reach a net through buffers, inverters and at
        most depth other cells."""
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                item, _inversion = self.root(item)
                if item not in self.drivers:
                    found.add(item)
                    continue
                inst, _pin = self.drivers[item]
                if not self.is_combinational(inst):
                    found.add("(register)")
                    continue
                following.extend(self.input_nets(inst))
            frontier = following
        if frontier:
            found.add("(deeper logic)")
        return found


# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------

def classify_gates(netlist):
    gates = sorted(name for name, (master, _c) in netlist.cells.items() if GATE_CELL.match(master))
    if not gates:
        raise FaultError("the netlist holds no clock gate cell")
    kind_of = {}
    for gate in gates:
        for kind, _stratum, pattern in KINDS:
            if re.fullmatch(pattern, gate):
                kind_of[gate] = kind
                break
    originals = sorted(kind_of)
    by_root = collections.defaultdict(set)
    for gate in originals:
        by_root[netlist.root(netlist.net(gate, "GATE"))].add(gate)

    info = {}
    for gate in gates:
        root = netlist.root(netlist.net(gate, "GATE"))
        if gate in kind_of:
            original = gate
            kind = kind_of[gate]
        else:
            sources = by_root.get(root, set())
            kinds = {kind_of[source] for source in sources}
            if len(kinds) != 1:
                raise FaultError("gate %s is no copy of a known gate (enable %s, %d candidates)" % (
                    gate, root[0], len(sources)))
            kind = kinds.pop()
            original = sorted(sources)[0] if len(sources) == 1 else "%s (one of %d)" % (sorted(sources)[0], len(sources))
        sce = netlist.net(gate, "SCE")
        sce_root, sce_inversion = netlist.root(sce)
        if sce_root == "scan_en" and sce_inversion == 0:
            test_enable = "scan_en"
        else:
            ports = netlist.input_ports(sce)
            test_enable = "+".join(sorted(ports)) if ports else "none"
            if sce_root in netlist.drivers:
                test_enable = "%s of %s" % (netlist.cells[netlist.drivers[sce_root][0]][0].replace(
                    "sky130_fd_sc_hd__", ""), test_enable)
        stratum = next(s for k, s, _p in KINDS if k == kind)
        info[gate] = {"kind": kind, "stratum": stratum, "original": original,
                      "copy": gate not in kind_of, "test_enable": test_enable}
    return info


def enable_cone(netlist, gates):
    """Nets that feed only gate enables: every load is a GATE pin of a clock
    gate, or an input of a combinational cell whose outputs all feed only
    gate enables. A net with a port, a register, a macro or any other load
    ends the cone."""
    gate_set = set(gates)
    cone = set()

    def qualifies(net):
        if net in netlist.output_ports or net not in netlist.drivers:
            return False
        loads = netlist.loads.get(net, [])
        if not loads:
            return False
        for inst, pin in loads:
            if inst in gate_set:
                if pin != "GATE":
                    return False
            elif netlist.is_combinational(inst):
                if not all(out in cone for out in netlist.output_nets(inst)):
                    return False
            else:
                return False
        return True

    candidates = {netlist.net(gate, "GATE") for gate in gates}
    while True:
        added = [net for net in sorted(candidates - cone) if qualifies(net)]
        if not added:
            break
        cone.update(added)
        for net in added:
            inst, _pin = netlist.drivers[net]
            if netlist.is_combinational(inst):
                candidates.update(netlist.input_nets(inst))
    return cone


def cone_gates(netlist, cone, gates, net, memo):
    """The gates that a cone net reaches."""
    if net in memo:
        return memo[net]
    reached = set()
    for inst, pin in netlist.loads.get(net, []):
        if inst in gates:
            reached.add(inst)
        else:
            for out in netlist.output_nets(inst):
                if out in cone:
                    reached |= cone_gates(netlist, cone, gates, out, memo)
    memo[net] = frozenset(reached)
    return memo[net]


def find_sites(netlist, info):
    gates = info
    cone = enable_cone(netlist, sorted(gates))
    memo = {}
    sites = []
    for gate in sorted(gates):
        entry = gates[gate]
        sites.append({"site": "pin:%s/GATE" % gate, "type": "pin", "stratum": entry["stratum"],
                      "kind": entry["kind"] + (" copy" if entry["copy"] else ""),
                      "test_enable": entry["test_enable"], "gates": 1, "collapsed": "",
                      "target": "%s.GATE" % verilog_name(gate), "drive": verilog_name(netlist.net(gate, "GATE")),
                      "gate": gate, "reached": frozenset([gate])})
    for net in sorted(cone):
        reached = cone_gates(netlist, cone, gates, net, memo)
        strata = sorted({gates[g]["stratum"] for g in reached})
        kinds = sorted({gates[g]["kind"] for g in reached})
        tests = sorted({gates[g]["test_enable"] for g in reached})
        loads = netlist.loads[net]
        collapsed = ""
        if len(loads) == 1:
            inst, pin = loads[0]
            if inst in gates:
                collapsed = "pin:%s/GATE" % inst
            elif scan_shift.BUFFER.match(netlist.cells[inst][0]) or scan_shift.INVERTER.match(netlist.cells[inst][0]):
                collapsed = "net:%s" % netlist.output_nets(inst)[0]
        driver = netlist.drivers[net][0]
        sites.append({"site": "net:%s" % net, "type": "net",
                      "stratum": strata[0] if len(strata) == 1 else "mixed",
                      "kind": "+".join(kinds), "test_enable": " | ".join(tests), "gates": len(reached),
                      "collapsed": collapsed, "target": verilog_name(net), "drive": verilog_name(net),
                      "gate": "%s (%s)" % (driver, netlist.cells[driver][0].replace("sky130_fd_sc_hd__", "")),
                      "reached": reached})
    return sites, cone


def clocked_registers(netlist, gate):
    """Registers and macros whose clock comes from a gate's output through
    buffers and inverters."""
    found = set()
    frontier = [netlist.net(gate, "GCLK")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, _pin in netlist.loads.get(net, []):
            master = netlist.cells[inst][0]
            if scan_shift.BUFFER.match(master) or scan_shift.INVERTER.match(master):
                frontier.extend(netlist.output_nets(inst))
            else:
                found.add(inst)
    return found


def draw(sites, count, seed):
    """Stratified draw: the same number of sites from each stratum, half of
    them cone nets where the stratum has enough, each stratum from a
    generator of its own seed."""
    per = count // len(STRATA)
    if per < 1:
        raise FaultError("%d sites cannot cover %d strata" % (count, len(STRATA)))
    sample = []
    for stratum in STRATA:
        pins = sorted(s["site"] for s in sites if s["stratum"] == stratum and s["type"] == "pin")
        nets = sorted(s["site"] for s in sites if s["stratum"] == stratum and s["type"] == "net" and not s["collapsed"])
        rng = random.Random("%d:%s" % (seed, stratum))
        take_nets = min(per // 2, len(nets))
        take_pins = per - take_nets
        if take_pins > len(pins):
            raise FaultError("stratum %s has %d pins, %d wanted" % (stratum, len(pins), take_pins))
        sample += rng.sample(pins, take_pins) + rng.sample(nets, take_nets)
    return sample


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def write_includes(work, chosen):
    lines = ["// written by gate_faults.py", "`define SITE_COUNT %d" % len(chosen), ""]
    (work / "gate_faults_sites.svh").write_text("\n".join(lines) + "\n")
    force = ["// written by gate_faults.py: fault 2i+1 is site i stuck at 0, 2i+2 stuck at 1",
             "case (fault_id)"]
    for index, site in enumerate(chosen):
        force.append("  %d: force dut.%s = 1'b0;  // %s" % (2 * index + 1, site["target"], site["site"]))
        force.append("  %d: force dut.%s = 1'b1;" % (2 * index + 2, site["target"]))
    force += ["  default: ;", "endcase", ""]
    (work / "gate_faults_force.svh").write_text("\n".join(force))
    probe = ["// written by gate_faults.py: two bits a site, the site and the net that drives it",
             "probes = {"]
    for index, site in enumerate(chosen):
        probe.append("  dut.%s, dut.%s%s" % (site["target"], site["drive"], "," if index < len(chosen) - 1 else ""))
    probe += ["};", ""]
    (work / "gate_faults_probe.svh").write_text("\n".join(probe))


def copy_netlist(netlist, work):
    """The macros' models print every access unless VERBOSE is 0: the copy
    that is simulated sets it on each macro instance, and nothing else."""
    text = open(netlist).read()
    edited, count = re.subn(r"^(\s*sky130_sram_\w+)(\s+)(?=(\\\S+\s|[A-Za-z_][\w$]*)\s*\()",
                            r"\1 #(.VERBOSE(0))\2", text, flags=re.M)
    if count == 0:
        raise FaultError("no SRAM macro instance found in %s" % netlist)
    target = work / "netlist.v"
    target.write_text(edited)
    return target, count


def build(netlist_copy, work, threads, timeout, opt, kit_flops):
    obj = work / "obj"
    models = [] if kit_flops else ["-D%s" % guard for guard in FLOP_GUARDS] + [str(FLOP_MODELS)]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "gate_faults_tb", "+incdir+%s" % work.resolve(),
               # As in the scan shift check, large functions are split; the
               # run code is compiled at opt, the start-up code without
               # optimization
               "--output-split-cfuncs", "5000",
               "-MAKEFLAGS", "OPT_FAST=%s OPT_SLOW=-O0 OPT_GLOBAL=%s" % (opt, opt),
               "--Mdir", str(obj), "-o", "gate_faults",
               *models, *map(str, scan_shift.CELL_MODELS), *map(str, scan_shift.SRAM_MODELS), str(netlist_copy),
               str(BENCH)]
    digest = hashlib.sha256()
    digest.update(" ".join(command).encode())
    for path in [netlist_copy, BENCH, FLOP_MODELS, work / "gate_faults_sites.svh", work / "gate_faults_force.svh",
                 work / "gate_faults_probe.svh", *scan_shift.CELL_MODELS, *scan_shift.SRAM_MODELS]:
        digest.update(Path(path).read_bytes())
    stamp = obj / "gate_faults.stamp"
    binary = obj / "gate_faults"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        print("FAULTS build reused (%s)" % stamp)
        return binary
    if obj.exists():
        shutil.rmtree(obj)
    start = time.time()
    with open(work / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = run_group(command, log, timeout)
    if result.returncode != 0 or not binary.exists():
        raise FaultError("the simulator build failed (exit %d), see %s" % (result.returncode, work / "build.log"))
    stamp.write_text(digest.hexdigest() + "\n")
    print("FAULTS build took %.0f s" % (time.time() - start))
    return binary


def run(binary, work, name, fault, args, lengths, reference=None):
    trace = work / "runs" / ("%s.trace" % name)
    log_path = work / "runs" / ("%s.log" % name)
    command = [str(binary.resolve()), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed,
               "+patterns=%d" % args.patterns, "+pattern_seed=%d" % args.seed, "+fault=%d" % fault,
               "+trace=%s" % trace.resolve()]
    command += ["+length_%d=%d" % (chain, length) for chain, length in enumerate(lengths)]
    if reference:
        command += ["+ref_unload=%s" % reference[0].resolve(), "+ref_po=%s" % reference[1].resolve()]
    start = time.time()
    status = "ok"
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = run_group(command, log, args.run_timeout)
            if result.returncode != 0:
                status = "exit %d" % result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % args.run_timeout
    if status == "ok" and not any(line.startswith("FAULTSIM END") for line in open(log_path)):
        status = "no end line"
    return {"name": name, "fault": fault, "status": status, "trace": trace, "log": log_path,
            "seconds": time.time() - start}


def read_trace(path, patterns, shift, lengths):
    """Returns the strobed outputs, unloads, probes and the bench's verdict,
    and fails where a chain did not shift by exactly its length."""
    if not path.exists():
        raise FaultError("%s was not written" % path)
    po = {}
    unload = {}
    probes = {}
    bench_difference = None
    end = None
    header = None
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "H":
                header = line.strip()
            elif fields[0] == "P":
                po[int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "U":
                unload[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif fields[0] == "S":
                probes[int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "D":
                bench_difference = (fields[1], int(fields[2]), int(fields[3]) if fields[1] == "U" else None,
                                    int(fields[-1], 16))
            elif fields[0] == "C":
                chains[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "E":
                end = fields[1]
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            raise FaultError("%s line %d cannot be read (%s): %s" % (path, number, error, line.strip()))
    if header is None or end is None:
        raise FaultError("%s has no header or no end record" % path)
    if " shift %d " % shift not in header:
        raise FaultError("%s: the bench shifted other than %d cycles a load (%s)" % (path, shift, header))
    broken = ["chain %d: %d of %d bits" % (chain, chains.get(chain, (0, 0))[1], chains.get(chain, (0, 0))[0])
              for chain in range(len(lengths)) if chains.get(chain, (0, 1))[1] != 0 or chains.get(chain, (0, 0))[0] == 0]
    if broken:
        raise FaultError("%s: the chains did not shift by their lengths (%s)" % (path, "; ".join(broken)))
    if end == "complete":
        if bench_difference is not None:
            raise FaultError("%s ends complete after a difference" % path)
        missing = [p for p in range(patterns) if p not in po or p not in probes] + \
                  [(p, k) for p in range(patterns) for k in range(shift) if (p, k) not in unload]
        if missing:
            raise FaultError("%s is complete but misses %d records, such as %s" % (path, len(missing), missing[0]))
    elif end != "differs" or bench_difference is None:
        raise FaultError("%s ends %s" % (path, end))
        expected = [(patterns + 1) * (shift - length) for length in lengths]
        if [chains[chain][0] for chain in range(len(lengths))] != expected:
            raise FaultError("%s: chain bits compared %s, not %s" % (
                path, [chains[chain][0] for chain in range(len(lengths))], expected))
    return {"po": po, "unload": unload, "probes": probes, "bench": bench_difference, "end": end,
            "chains": chains}


def first_difference(reference, trace, patterns, shift, masks):
    """The first compared bit, in tester order, that differs: the outputs
    strobed before capture p, then the unload of p."""
    for p in range(patterns):
        if p not in trace["po"]:
            return None
        if trace["po"][p] != reference["po"][p]:
            return ("P", p, None, trace["po"][p] ^ reference["po"][p])
        for k in range(shift):
            if (p, k) not in trace["unload"]:
                return None
            difference = (trace["unload"][(p, k)] ^ reference["unload"][(p, k)]) & masks[k]
            if difference:
                return ("U", p, k, difference)
    return None


def po_bit_name(difference):
    position = 0
    for name, width in reversed(PO_FIELDS):
        for bit in range(width):
            if difference >> (position + bit) & 1:
                return name if width == 1 else "%s[%d]" % (name, bit)
        position += width
    return "?"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    signal.signal(signal.SIGTERM, stop_running)
    parser = argparse.ArgumentParser(description="Stuck-at sample of the clock gates' enable logic")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lengths", help="chain report of the flow, whose lengths the traced chains must equal")
    parser.add_argument("--work", default="build/checks/gate_faults")
    parser.add_argument("--seed", type=int, default=14, help="seed of the draw, the patterns and the start state")
    parser.add_argument("--sites", type=int, default=48, help="sites drawn, the same number from each stratum")
    parser.add_argument("--sample", help="file of site names to simulate instead of a draw")
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--opt", default="-O1", help="C++ optimization of the simulation code")
    parser.add_argument("--min-share", type=float, default=None,
                        help="fail when the share detected is below this fraction (no bar unless given)")
    parser.add_argument("--sites-only", action="store_true", help="find, list and draw the sites, and stop")
    parser.add_argument("--kit-flop-primitives", action="store_true",
                        help="simulate with the library's own flip-flop primitives (to show the chain check fail)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.seed <= 0:
            raise FaultError("the seed must be positive")
        netlist = Netlist(args.netlist)

        # Chains, as the scan shift check traces them
        chains = []
        for chain in range(scan_shift.CHAINS):
            flops, inversion, _buffers = scan_shift.trace_chain(chain, netlist.cells, netlist.drivers, netlist.aliases)
            if not flops or inversion:
                raise FaultError("chain %d is empty or inverted, which the bench does not handle" % chain)
            chains.append(flops)
        lengths = [len(flops) for flops in chains]
        if args.lengths:
            reported = [int(v) for v in re.findall(r"chain\s+\d+\s+(\d+) flip-flops", open(args.lengths).read())]
            if reported != lengths:
                raise FaultError("traced lengths %s differ from the flow's report %s" % (lengths, reported))
        longest = max(lengths)
        shift = longest + EXTRA_SHIFT
        masks = [sum(1 << chain for chain in range(scan_shift.CHAINS) if k < lengths[chain]) for k in range(shift)]
        print("FAULTS chains %s" % " ".join(map(str, lengths)))

        # Sites
        info = classify_gates(netlist)
        sites, cone = find_sites(netlist, info)
        by_name = {site["site"]: site for site in sites}
        with open(work / "sites.tsv", "w") as handle:
            handle.write("site\ttype\tstratum\tkind\ttest_enable\tgates_reached\tcollapsed_into\tdriver_or_gate\n")
            for site in sites:
                handle.write("\t".join([site["site"], site["type"], site["stratum"], site["kind"], site["test_enable"],
                                        str(site["gates"]), site["collapsed"] or "-", site["gate"]]) + "\n")
        gate_count = collections.Counter((info[g]["kind"], info[g]["copy"]) for g in info)
        tests = collections.Counter((info[g]["kind"], info[g]["test_enable"]) for g in info)
        print("FAULTS %d clock gate cells, %d nets that feed only gate enables (%d not collapsed)" % (
            len(info), len(cone), sum(1 for s in sites if s["type"] == "net" and not s["collapsed"])))
        for kind, _stratum, _pattern in KINDS:
            print("FAULTS gates %-15s %4d original %5d copies; test enable %s" % (
                kind, gate_count[(kind, False)], gate_count[(kind, True)],
                ", ".join("%s: %d" % (t, n) for (k, t), n in sorted(tests.items()) if k == kind)))
        for stratum in STRATA + ["mixed"]:
            print("FAULTS stratum %-11s %5d pins %4d cone nets (%d not collapsed)" % (
                stratum, sum(1 for s in sites if s["stratum"] == stratum and s["type"] == "pin"),
                sum(1 for s in sites if s["stratum"] == stratum and s["type"] == "net"),
                sum(1 for s in sites if s["stratum"] == stratum and s["type"] == "net" and not s["collapsed"])))

        if args.sample:
            names = [line.split("#")[0].strip() for line in open(args.sample)]
            names = [name for name in names if name]
            missing = [name for name in names if name not in by_name]
            if missing:
                raise FaultError("%d fault sites not found in the netlist, such as %s" % (len(missing), missing[0]))
            if not names:
                raise FaultError("the sample file names no site")
            chosen_names = names
        else:
            chosen_names = draw(sites, args.sites, args.seed)
        chosen = [by_name[name] for name in chosen_names]
        with open(work / "sample.txt", "w") as handle:
            handle.write("# seed %d, %d sites\n" % (args.seed, len(chosen)))
            for site in chosen:
                handle.write("%s\n" % site["site"])
        print("FAULTS %d sites drawn with seed %d, %d faults" % (len(chosen), args.seed, 2 * len(chosen)))
        if args.sites_only:
            return 0

        # Simulation
        if shutil.which("verilator") is None:
            raise FaultError("verilator is not on PATH")
        if args.patterns < 1 or args.patterns > 64:
            raise FaultError("patterns must be 1 to 64")
        write_includes(work, chosen)
        netlist_copy, macros = copy_netlist(args.netlist, work)
        print("FAULTS simulated copy of the netlist: VERBOSE 0 on %d macro instances" % macros)
        binary = build(netlist_copy, work, args.threads, args.build_timeout, args.opt, args.kit_flop_primitives)
        runs_dir = work / "runs"
        if runs_dir.exists():
            shutil.rmtree(runs_dir)
        runs_dir.mkdir()

        reference_run = run(binary, work, "reference", 0, args, lengths)
        if reference_run["status"] != "ok":
            raise FaultError("the fault-free run failed (%s), see %s" % (reference_run["status"], reference_run["log"]))
        reference = read_trace(reference_run["trace"], args.patterns, shift, lengths)
        if reference["end"] != "complete":
            raise FaultError("the fault-free run did not complete")
        print("FAULTS fault-free run: %d patterns, %.0f s" % (args.patterns, reference_run["seconds"]))
        ref_unload = work / "runs/reference_unload.hex"
        ref_po = work / "runs/reference_po.hex"
        with open(ref_unload, "w") as handle:
            for p in range(args.patterns):
                for k in range(shift):
                    handle.write("%04x\n" % reference["unload"][(p, k)])
        with open(ref_po, "w") as handle:
            for p in range(args.patterns):
                handle.write("%048x\n" % reference["po"][p])

        jobs = [("control", 0)] + [("fault_%03d" % f, f) for f in range(1, 2 * len(chosen) + 1)]
        # The first failed simulation stops the sample: those not started
        # are cancelled, and those running finish
        results = {}
        failures = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run, binary, work, name, fault, args, lengths, (ref_unload, ref_po)): name
                       for name, fault in jobs}
            for future in concurrent.futures.as_completed(futures):
                if future.cancelled():
                    continue
                result = future.result()
                results[result["name"]] = result
                if result["status"] != "ok":
                    failures.append("%s: %s (see %s)" % (result["name"], result["status"], result["log"]))
                    for other in futures:
                        other.cancel()
        if failures:
            raise FaultError("%d simulations failed, %s; %d of %d runs were made" % (
                len(failures), failures[0], len(results), len(jobs)))
        if len(results) != len(jobs):
            raise FaultError("%d of %d runs were made" % (len(results), len(jobs)))

        # The fault-free run made again with the reference loaded must agree
        # with it bit for bit
        control = read_trace(results["control"]["trace"], args.patterns, shift, lengths)
        if control["end"] != "complete" or control["po"] != reference["po"] or \
                control["unload"] != reference["unload"] or control["probes"] != reference["probes"]:
            raise FaultError("the two fault-free runs differ")
        compared = args.patterns * (sum(lengths) + sum(width for name, width in PO_FIELDS if name != "pad"))
        print("FAULTS the two fault-free runs agree bit for bit: %d patterns, %d compared bits each" % (
            args.patterns, compared))
        print("FAULTS every chain shifted by exactly its length in both: %d bits of the next pattern checked" % (
            sum(count for count, _m in reference["chains"].values())))

        rows = []
        width = 2 * len(chosen)
        for index, site in enumerate(chosen):
            for value in (0, 1):
                fault = 2 * index + value + 1
                result = results["fault_%03d" % fault]
                trace = read_trace(result["trace"], args.patterns, shift, lengths)
                difference = first_difference(reference, trace, args.patterns, shift, masks)
                bench = trace["bench"]
                if (difference is None) != (bench is None) or (
                        difference and bench and (difference[0], difference[1], difference[2]) != bench[:3]):
                    raise FaultError("fault %d: the bench's first difference %s and the script's %s disagree" % (
                        fault, bench, difference))
                # The fault is in place at the first capture, and a pin's
                # force did not reach its net (the state before the first
                # capture is the fault-free one)
                if 0 not in trace["probes"]:
                    raise FaultError("fault %d: no probe at the first capture" % fault)
                site_bit = trace["probes"][0] >> (width - 1 - 2 * index) & 1
                net_bit = trace["probes"][0] >> (width - 2 - 2 * index) & 1
                ref_net_bit = reference["probes"][0] >> (width - 2 - 2 * index) & 1
                if site_bit != value or (site["type"] == "pin" and net_bit != ref_net_bit):
                    raise FaultError("fault %d: not in place at the first capture (site %d, net %d, fault-free net %d)"
                                     % (fault, site_bit, net_bit, ref_net_bit))
                # The first capture is the only edge at which the fault can
                # act on the registers before the first unload: every
                # register that differs there must be clocked by a gate the
                # site reaches, or the simulation is not race-free
                allowed = set()
                for gate in site["reached"]:
                    allowed |= clocked_registers(netlist, gate)
                for k in range(shift):
                    if (0, k) not in trace["unload"]:
                        break
                    bits = (trace["unload"][(0, k)] ^ reference["unload"][(0, k)]) & masks[k]
                    for chain in range(scan_shift.CHAINS):
                        if bits >> chain & 1:
                            flop = chains[chain][lengths[chain] - 1 - k]
                            if flop not in allowed:
                                raise FaultError("fault %d: the first unload differs at %s (chain %d bit %d), which "
                                                 "no gate of the site clocks" % (fault, flop, chain, k))
                excited = sum(1 for p in range(args.patterns)
                              if (reference["probes"][p] >> (width - 1 - 2 * index) & 1) != value)
                if difference is None:
                    where = "-"
                elif difference[0] == "P":
                    where = "pattern %d, output %s" % (difference[1], po_bit_name(difference[3]))
                else:
                    chain = (difference[3] & -difference[3]).bit_length() - 1
                    flop = chains[chain][lengths[chain] - 1 - difference[2]]
                    where = "pattern %d, chain %d bit %d (%s)" % (difference[1], chain, difference[2], flop)
                rows.append({"fault": fault, "site": site, "value": value, "detected": difference is not None,
                             "where": where, "excited": excited, "seconds": result["seconds"]})

        # Report
        with open(work / "faults.tsv", "w") as handle:
            handle.write("fault\tsite\tstuck_at\tstratum\tkind\ttest_enable\tcaptures_excited\tdetected\t"
                         "first_difference\tseconds\n")
            for row in rows:
                site = row["site"]
                handle.write("%d\t%s\t%d\t%s\t%s\t%s\t%d/%d\t%s\t%s\t%.0f\n" % (
                    row["fault"], site["site"], row["value"], site["stratum"], site["kind"], site["test_enable"],
                    row["excited"], args.patterns, "yes" if row["detected"] else "no", row["where"], row["seconds"]))
        lines = ["netlist %s" % args.netlist, "seed %d, %d sites, %d faults, %d patterns" % (
            args.seed, len(chosen), len(rows), args.patterns)]

        def share(selected, label):
            detected = sum(1 for row in selected if row["detected"])
            excited = sum(1 for row in selected if row["excited"])
            lines.append("%-46s %3d / %3d detected  (%5.1f%%)   %3d excited" % (
                label, detected, len(selected), 100.0 * detected / len(selected) if selected else 0.0, excited))
            return detected

        total = share(rows, "all")
        for stratum in STRATA:
            share([r for r in rows if r["site"]["stratum"] == stratum], "stratum " + stratum)
        for test in sorted({r["site"]["test_enable"] for r in rows}):
            share([r for r in rows if r["site"]["test_enable"] == test], "test enable " + test)
        for site_type in ("pin", "net"):
            share([r for r in rows if r["site"]["type"] == site_type], "sites on " + site_type + "s")
        for value in (0, 1):
            share([r for r in rows if r["value"] == value], "stuck-at-%d" % value)
        (work / "summary.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            print("FAULTS " + line)
        print("FAULTS table in %s" % (work / "faults.tsv"))
        fraction = total / len(rows)
        if args.min_share is not None and fraction < args.min_share:
            print("FAULTS FAIL share %.3f below the bar %.3f" % (fraction, args.min_share))
            return 1
    except (FaultError, ChainError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print("FAULTS FAIL %s" % error)
        return 1
    print("FAULTS DONE %d of %d faults detected (%.1f%%)" % (total, len(rows), 100.0 * fraction))
    return 0


if __name__ == "__main__":
    try:
        code = main()
    finally:
        stop_running()
    sys.exit(code)
