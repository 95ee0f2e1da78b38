#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc_check.py : hand-off constraints against sign-off's slacks
# ===========================================================================
"""Time the hand-off netlist with its SPEF and each stand-alone SDC in the
timer, one mode and corner to a session, and compare the worst setup and
hold slack with the figures of the sign-off's report. Exit 1 if a figure
differs by more than the tolerance or is missing on either side."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")

# Hand-off corner, sign-off corner and standard-cell library
CORNERS = (
    ("slow", "ss_100C_1v60_aged", "{lib_dir}/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"),
    ("typical", "tt_025C_1v80", "{kit_dir}/sky130_fd_sc_hd__tt_025C_1v80.lib"),
    ("fast", "ff_n40C_1v95", "{kit_dir}/sky130_fd_sc_hd__ff_n40C_1v95.lib"),
)

SESSION = """\
{reads}
read_verilog {netlist}
link_design shp
read_spef {spef}
read_sdc {sdc}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
"""


def time_one(arguments, mode, corner, cell_lib, work):
    libs = [cell_lib] + sorted(glob.glob(os.path.join(arguments.lib_dir, "sky130_sram_*.lib")))
    script = os.path.join(work, "%s_%s.tcl" % (mode, corner))
    log = os.path.join(work, "%s_%s.log" % (mode, corner))
    with open(script, "w") as out:
        out.write(SESSION.format(
            reads="\n".join("read_liberty %s" % lib for lib in libs),
            netlist=os.path.join(arguments.handoff, "shp.v"),
            spef=os.path.join(arguments.handoff, "shp_%s.spef" % corner),
            sdc=os.path.join(arguments.sdc_dir, "shp_%s_%s.sdc" % (mode, corner))))
    with open(log, "w") as out:
        subprocess.run([arguments.sta, "-no_splash", "-threads", "1", "-exit", script],
                       stdout=out, stderr=subprocess.STDOUT, timeout=3600)
    text = open(log).read()
    found = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.M))
    slacks = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        try:
            slacks[check] = float(found[side])
        except (KeyError, ValueError):
            slacks[check] = None
    return slacks, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="folder of the netlist and SPEF views")
    parser.add_argument("--sdc-dir", help="folder of the SDC views; default HANDOFF/sdc")
    parser.add_argument("--report", default="build/signoff/slack/report.json", help="sign-off report")
    parser.add_argument("--lib-dir", default="build/lib")
    parser.add_argument("--kit-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--work", help="folder of the timing sessions; default HANDOFF/logs/sdc_check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    arguments = parser.parse_args()
    arguments.sdc_dir = arguments.sdc_dir or os.path.join(arguments.handoff, "sdc")

    try:
        figures = json.load(open(arguments.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print("SDC FAIL no sign-off figures: %s" % error)
        return 1

    # Timing sessions
    work = arguments.work or os.path.join(arguments.handoff, "logs", "sdc_check")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    jobs = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode in MODES:
            for corner, signoff_corner, cell_lib in CORNERS:
                cell_lib = cell_lib.format(lib_dir=arguments.lib_dir, kit_dir=arguments.kit_dir)
                jobs[(mode, corner, signoff_corner)] = pool.submit(time_one, arguments, mode, corner, cell_lib, work)

    # Comparison
    faults = 0
    print("%-6s %-8s %-6s %12s %12s %9s" % ("mode", "corner", "check", "handoff_ns", "signoff_ns", "diff_ps"))
    for (mode, corner, signoff_corner), job in jobs.items():
        slacks, log = job.result()
        for check in ("setup", "hold"):
            ours = slacks[check]
            theirs = figures.get("%s_slack_%s_%s_ns" % (check, mode, signoff_corner))
            if ours is None or theirs is None:
                faults += 1
                print("%-6s %-8s %-6s %12s %12s %9s  FAULT missing%s" % (
                    mode, corner, check, "-" if ours is None else "%.6f" % ours,
                    "-" if theirs is None else "%.6f" % theirs, "-",
                    ", see %s" % log if ours is None else " in the report"))
                continue
            difference = (ours - theirs) * 1000.0
            status = ""
            if abs(difference) > arguments.tolerance * 1000.0:
                faults += 1
                status = "FAULT"
            print("%-6s %-8s %-6s %12.6f %12.6f %9.1f  %s" % (mode, corner, check, ours, theirs, difference, status))

    if faults:
        print("SDC FAIL %d figures missing or more than %.0f ps apart; sessions in %s"
              % (faults, arguments.tolerance * 1000.0, work))
        return 1
    print("SDC PASS every worst slack within %.0f ps of sign-off's; sessions in %s"
          % (arguments.tolerance * 1000.0, work))
    return 0


if __name__ == "__main__":
    sys.exit(main())
