#!/usr/bin/env python3
# ===========================================================================
# utilization.py : cell and macro area over the core area
# ===========================================================================

import argparse
import glob
import os
import re
import sys

FLOP = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$")
PHYSICAL = re.compile(r"tapvpwrvgnd|__fill_|__decap_|__fakediode")
TAP = re.compile(r"tapvpwrvgnd")


class UtilizationError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                raise UtilizationError("LEF view of %s has no size" % name)
            sizes[name] = (float(size.group(1)), float(size.group(2)), bool(re.search(r"CLASS\s+BLOCK", body)))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes["SITE " + match.group(1)] = (float(size.group(1)), float(size.group(2)), False)
    return sizes


def read_def(path, sizes):
    units = None
    rows = []
    masters = {}
    in_components = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                    continue
            if line.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match or "SITE " + match.group(1) not in sizes:
                    raise UtilizationError("unread row: %s" % line.strip())
                site_width, site_height, _ = sizes["SITE " + match.group(1)]
                x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()[1:]]
                if units is None or count_y != 1:
                    raise UtilizationError("unread row: %s" % line.strip())
                rows.append((x / units, y / units, x / units + count_x * site_width, y / units + site_height))
                continue
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                in_components = True
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    if units is None or not rows or declared is None:
        raise UtilizationError("%s has no units, rows or components" % path)
    if sum(masters.values()) != declared:
        raise UtilizationError("read %d components of %d declared" % (sum(masters.values()), declared))
    return units, rows, masters


def main():
    parser = argparse.ArgumentParser(description="Utilization as the floorplan counts it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", required=True, choices=["floorplan", "end"])
    parser.add_argument("--lef", nargs="+", help="LEF files, default the platform's cells and the kit's SRAMs")
    parser.add_argument("--target", type=float, default=56.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=4.0, help="percentage points, floorplan only")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
        lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
        lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"],
                                              "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_*.lef")))

    try:
        sizes = read_lef_sizes(lefs)
        units, rows, masters = read_def(args.def_file, sizes)

        # Core from the rows
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        # Areas by kind, each flip-flop at its scan equivalent's area
        cells = macros = physical = taps = scan_extra = 0.0
        swapped = 0
        for master, count in masters.items():
            if master not in sizes:
                raise UtilizationError("no LEF view of %s" % master)
            width, height, block = sizes[master]
            area = width * height * count
            if block:
                macros += area
                continue
            if PHYSICAL.search(master):
                physical += area
                if TAP.search(master):
                    taps += area
                continue
            match = FLOP.match(master)
            if match:
                twin = match.group(1) + "s" + match.group(2)
                if twin in sizes:
                    twin_area = sizes[twin][0] * sizes[twin][1] * count
                    scan_extra += twin_area - area
                    area = twin_area
                    swapped += count
            cells += area

        utilization = 100.0 * (cells + macros) / core_area
        with_taps = 100.0 * (cells + macros + taps) / core_area
        print("UTIL stage              %s" % args.stage)
        print("UTIL core               %.2f x %.2f um, %.1f um2" % (core[2] - core[0], core[3] - core[1], core_area))
        print("UTIL cell area          %.1f um2 (%d flip-flops at scan area, %.1f um2 added)" % (cells, swapped, scan_extra))
        print("UTIL macro area         %.1f um2" % macros)
        print("UTIL taps, fill, decap  %.1f um2 (taps %.1f)" % (physical, taps))
        print("UTIL utilization        %.1f %%" % utilization)
        print("UTIL with taps          %.1f %%" % with_taps)

        if args.stage == "floorplan":
            low, high = args.target - args.tolerance, args.target + args.tolerance
            if not low <= utilization <= high:
                print("UTIL FAIL %.1f %% is outside %.1f to %.1f %%" % (utilization, low, high))
                return 1
            print("UTIL PASS %.1f %% within %.1f to %.1f %%" % (utilization, low, high))
        else:
            if not 0.0 < utilization < 100.0:
                print("UTIL FAIL %.1f %% cannot be a legal layout" % utilization)
                return 1
            print("UTIL PASS %.1f %% at the end, %.1f points over the %.0f %% target"
                  % (utilization, utilization - args.target, args.target))
    except (UtilizationError, OSError, ValueError, KeyError) as error:
        print("UTIL FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
