#!/usr/bin/env python3
# ===========================================================================
# sram_lef.py : run-time SRAM LEF copies with antenna gate areas
# ===========================================================================
"""Copy the kit's SRAM LEF views, giving every input pin a gate area for the
antenna rules, which the kit's views leave out."""

import argparse
import os
import re
import sys

GATE_AREA = 0.06


def add_gate_areas(text):
    lines = []
    pins = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append("%sANTENNAGATEAREA %.2f ;\n" % (indent, GATE_AREA))
            pins += 1
    return "".join(lines), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.lefs:
        with open(path) as source:
            text, pins = add_gate_areas(source.read())
        if pins == 0:
            sys.exit("sram_lef: no input pins in %s" % path)
        target = os.path.join(arguments.out, os.path.basename(path))
        with open(target, "w") as copy:
            copy.write(text)
        print("sram_lef: %s, %d input pins" % (target, pins))


if __name__ == "__main__":
    main()
