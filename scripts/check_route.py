#!/usr/bin/env python3
# ===========================================================================
# check_route.py : routed-layout faults against the pending list
# ===========================================================================
"""Read the fault list of the routed-layout check and print every fault that
signoff/pending does not list, one line each. Exit 1 if any is left, or if
the check did not run to its end."""

import argparse
import fnmatch
import sys


def pending_keys(path):
    keys = []
    with open(path) as rows:
        for row in rows:
            row = row.strip()
            if row and not row.startswith("#"):
                keys.append(row.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True, help="fault list of the layout check")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="shp")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    try:
        with open(arguments.faults) as listing:
            lines = [line.split() for line in listing if line.strip()]
    except OSError as error:
        print("FAIL check_route: %s" % error)
        return 1
    complete = bool(lines) and lines[-1] == ["complete"]
    if complete:
        lines = lines[:-1]

    failed = 0
    listed = 0
    for check, item, figure in lines:
        key = "%s:%s:%s" % (arguments.name, check, item)
        if any(fnmatch.fnmatchcase(key, pattern) or pattern == "%s:%s" % (arguments.name, check)
               for pattern in keys):
            listed += 1
            continue
        print("FAIL %s %s" % (key, figure))
        failed += 1

    if not complete:
        print("FAIL check_route: the layout check ended early, see %s" % arguments.faults)
        failed += 1
    print("check_route: %d faults, %d of them pending" % (failed + listed, listed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
