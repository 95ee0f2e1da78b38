#!/usr/bin/env python3
# ===========================================================================
# aged_lib.py : end-of-life slow library and SRAM timing copies
# ===========================================================================

import argparse
import os
import re
import sys
from decimal import ROUND_HALF_EVEN, Decimal, InvalidOperation
from pathlib import Path

AGEING = Decimal("1.07")
PLACES = Decimal("1e-10")
SOURCE_NAME = "sky130_fd_sc_hd__ss_100C_1v60"
SRAM_VIEWS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
    "sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib",
]
SRAM_LIMITED_BUSES = ("addr0", "addr1", "wmask0")
# The kit's 0.04 ns on address and mask is its typical corner's, and no
# cell meets it at aged slow. The layout holds every SRAM input to the
# specification's 0.080 ns at every corner instead (section 5). The limit
# stands in these copies because the timer takes set_max_transition on the
# design, ports and clocks only, not on a pin.
SRAM_PIN_SLEW = "0.080"
SRAM_INPUT_GROUPS = ("din0", "addr0", "wmask0", "csb0", "web0", "addr1", "csb1")

SCALED_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
TABLE_HEAD = re.compile(r"^\s*(%s)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$" % "|".join(SCALED_TABLES))
TEMPLATE_HEAD = re.compile(r"^\s*lu_table_template\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
INDEX = re.compile(r"^\s*index_([123])\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*$")
NUMBER = re.compile(r"[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r"\"([^\"]*)\"")


class LibertyError(Exception):
    pass


def count_numbers(text, where):
    items = [item.strip() for item in text.split(",")]
    for item in items:
        if not NUMBER.fullmatch(item):
            raise LibertyError(f"{where}: '{item}' is not a number")
    return len(items)


def scale_number(match):
    try:
        value = Decimal(match.group(0)) * AGEING
    except InvalidOperation as error:
        raise LibertyError(f"bad number {match.group(0)}") from error
    return str(value.quantize(PLACES, rounding=ROUND_HALF_EVEN))


def scale_values(lines, start, where):
    """Scale the values() attribute that starts at lines[start]; return the index after it."""
    end = start
    while not re.search(r"\)\s*;\s*$", lines[end]):
        if not lines[end].rstrip().endswith("\\"):
            raise LibertyError(f"{where}: values() line without continuation")
        end += 1
        if end >= len(lines):
            raise LibertyError(f"{where}: values() never closes")

    rows = []
    for number in range(start, end + 1):
        line = lines[number]
        head, _, body = line.partition("values(") if number == start else ("", "", line)
        strings = QUOTED.findall(body)
        if not strings:
            raise LibertyError(f"{where}: values() line holds no quoted row")
        for row in strings:
            rows.append(count_numbers(row, where))
        scaled = QUOTED.sub(lambda quoted: '"' + NUMBER.sub(scale_number, quoted.group(1)) + '"', body)
        lines[number] = head + ("values(" if number == start else "") + scaled
    return end + 1, rows


def age_table(lines, start, templates):
    """Scale one delay or transition table; lines[start] is its head line."""
    kind, template = TABLE_HEAD.match(lines[start]).groups()
    where = f"line {start + 1} ({kind} {template})"

    indexes = {}
    number = start + 1
    values_rows = None
    while number < len(lines):
        line = lines[number]
        if re.match(r"^\s*\}\s*$", line):
            break
        index = INDEX.match(line)
        if index:
            indexes[index.group(1)] = count_numbers(index.group(2), where)
            number += 1
        elif re.match(r"^\s*values\s*\(", line):
            if values_rows is not None:
                raise LibertyError(f"{where}: two values() attributes")
            number, values_rows = scale_values(lines, number, where)
        elif line.strip():
            raise LibertyError(f"{where}: unexpected line '{line.strip()}'")
        else:
            number += 1
    else:
        raise LibertyError(f"{where}: table never closes")

    if values_rows is None:
        raise LibertyError(f"{where}: no values()")

    if template == "scalar":
        expected_rows, expected_columns = 1, 1
    else:
        if template not in templates:
            raise LibertyError(f"{where}: unknown template")
        sizes = dict(templates[template])
        sizes.update(indexes)
        if set(sizes) != {"1", "2"}:
            raise LibertyError(f"{where}: only two-dimensional tables are expected")
        expected_rows, expected_columns = sizes["1"], sizes["2"]

    if len(values_rows) != expected_rows or any(columns != expected_columns for columns in values_rows):
        raise LibertyError(f"{where}: values() is not {expected_rows} x {expected_columns}")
    return number + 1


def read_templates(lines):
    templates = {}
    number = 0
    while number < len(lines):
        head = TEMPLATE_HEAD.match(lines[number])
        number += 1
        if not head:
            continue
        sizes = {}
        while not re.match(r"^\s*\}\s*$", lines[number]):
            index = INDEX.match(lines[number])
            if index:
                sizes[index.group(1)] = count_numbers(index.group(2), f"template {head.group(1)}")
            number += 1
        templates[head.group(1)] = sizes
    return templates


def age_library(source, target):
    lines = source.read_text().split("\n")
    templates = read_templates(lines)

    counts = dict.fromkeys(SCALED_TABLES, 0)
    number = 0
    while number < len(lines):
        head = TABLE_HEAD.match(lines[number])
        if head:
            number = age_table(lines, number, templates)
            counts[head.group(1)] += 1
        else:
            if re.search(r"\b(%s)\s*\(" % "|".join(SCALED_TABLES), lines[number]):
                raise LibertyError(f"line {number + 1}: table head not on a line of its own")
            number += 1

    total = sum(counts.values())
    if total == 0:
        raise LibertyError(f"{source}: no delay or transition table found")

    target.write_text("\n".join(lines))
    return counts


def limit_sram(source, target):
    """Copy an SRAM view with one slew limit on every input other than a clock."""
    group = None
    clock = False
    limited = []
    kept = []
    for line in source.read_text().split("\n"):
        opening = re.match(r"^\s*(bus|pin)\s*\(\s*([A-Za-z0-9_]+)(\[?)", line)
        if opening and (opening.group(1) == "bus" or not opening.group(3)):
            group = opening.group(2)
            clock = False
            direction = None
        if re.match(r"^\s*clock\s*:\s*true\s*;", line):
            clock = True
        found = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
        if found:
            direction = found.group(1)
        limit = re.match(r"^\s*max_transition\s*:\s*([0-9.]+)\s*;\s*$", line)
        if limit:
            if Decimal(limit.group(1)) != Decimal("0.04") or group not in SRAM_LIMITED_BUSES:
                raise LibertyError(f"{source.name}: unexpected limit {limit.group(1)} on {group}")
            continue
        kept.append(line)
        if re.match(r"^\s*capacitance\s*:", line) and group and direction == "input" and not clock:
            if group in limited:
                raise LibertyError(f"{source.name}: two capacitances on {group}")
            kept.append(f"        max_transition : {SRAM_PIN_SLEW} ;")
            limited.append(group)

    missing = [bus for bus in SRAM_INPUT_GROUPS if bus not in limited]
    if missing or len(limited) != len(SRAM_INPUT_GROUPS):
        raise LibertyError(f"{source.name}: limited {limited}, expected {list(SRAM_INPUT_GROUPS)}")
    target.write_text("\n".join(kept))
    return limited


def main():
    root = Path(__file__).resolve().parent.parent
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"

    parser = argparse.ArgumentParser(description="Write the aged slow library and the SRAM views with the layout's pin limit.")
    parser.add_argument("--out", type=Path, default=root / "build" / "lib")
    parser.add_argument("--kit", type=Path, default=kit)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)

    try:
        source = arguments.kit / "sky130_fd_sc_hd" / "lib" / f"{SOURCE_NAME}.lib"
        target = arguments.out / f"{SOURCE_NAME}_aged.lib"
        counts = age_library(source, target)
        detail = ", ".join(f"{kind} {count}" for kind, count in counts.items())
        print(f"aged_lib: {sum(counts.values())} tables scaled by {AGEING} ({detail})")
        print(f"aged_lib: wrote {target}")

        for name in SRAM_VIEWS:
            limited = arguments.out / name
            groups = limit_sram(arguments.kit / "sky130_sram_macros" / "lib" / name, limited)
            print(f"aged_lib: wrote {limited} with {SRAM_PIN_SLEW} ns on {', '.join(groups)}")
    except (LibertyError, OSError) as error:
        print(f"aged_lib: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
