# ===========================================================================
# test_hull_schedule.py : hull engine command cycles against the schedule
# ===========================================================================

import os
import random
import shutil
import subprocess
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from shp_model import CHAIN_LENGTH, LEFT, RIGHT, add_point, rebuild_chain  # noqa: E402

SRAM_MODEL = "sky130_sram_1kbyte_1rw1r_8x1024_8"
RTL_SOURCES = ("shp_hull.sv", "shp_sram_1024x8.sv", "shp_clock_gate.sv")
SIDES = (LEFT, RIGHT)
SLOTS = 64
SEED = 41
RANDOM_JOINS = 300
LONGEST_GROW = 25
LONGEST_JOIN = 83

# Grow cycles by vertices removed, then by vertices before the grow. The
# last entry of a row holds for every longer chain.
GROW_CYCLES = {
    0: {2: 6},
    1: {2: 7, 3: 8, 4: 11},
    2: {3: 9, 4: 12, 5: 13},
    3: {4: 13, 5: 15, 6: 17},
    4: {5: 16, 6: 18, 7: 20},
    5: {6: 19, 7: 21, 8: 23},
    6: {7: 22, 8: 24},
    7: {8: 25},
}


def grow_cycles(count, removed, row):
    if row == 0 or count < 2:
        return 1
    cycles = GROW_CYCLES[removed]
    return cycles[min(count, max(cycles))]


def join_cycles(survivor, absorbed, points, removed, single, count):
    return survivor + absorbed + 6 + 2 * points + 2 * removed - single + count


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def turn(a, b, p):
    return (b[0] - a[0]) * (p[1] - a[1]) - (b[1] - a[1]) * (p[0] - a[0])


def removes(side, a, b, p):
    value = turn(a, b, p)
    return value >= 0 if side == LEFT else value <= 0


def grow(chain, point, side):
    removed = single = 0
    while len(chain) >= 2 and removes(side, chain[-2], chain[-1], point):
        chain.pop()
        removed += 1
        single += len(chain) == 1
    if len(chain) == CHAIN_LENGTH:
        chain[-1] = point
    else:
        chain.append(point)
    return removed, single


def join(survivor, absorbed, side):
    outer = {}
    for x, y in survivor + absorbed:
        if y not in outer or (x < outer[y] if side == LEFT else x > outer[y]):
            outer[y] = x
    chain = []
    removed = single = 0
    for y in sorted(outer):
        step = grow(chain, (outer[y], y), side)
        removed += step[0]
        single += step[1]
    return chain, len(outer), removed, single


def removed_by(chain, point, side):
    return grow(list(chain), point, side)[0]


def mirrored(points, side):
    return [(255 - x, y) for x, y in points] if side == RIGHT else list(points)


# Left chains keep every vertex while the edge slopes dx/dy rise strictly
def convex_chain(rng, count, rise, run):
    while True:
        slopes = {}
        while len(slopes) < count - 1:
            dy = rng.randint(*rise)
            dx = rng.randint(-run, run)
            slopes.setdefault(Fraction(dx, dy), (dx, dy))
        points = [(0, 0)]
        for slope in sorted(slopes):
            dx, dy = slopes[slope]
            points.append((points[-1][0] + dx, points[-1][1] + dy))
        low = min(x for x, _ in points)
        high = max(x for x, _ in points)
        if high - low <= 255 and points[-1][1] <= 63:
            start = rng.randint(-low, 255 - high)
            return [(x + start, y) for x, y in points]


def grow_case(rng, count, removed):
    for _ in range(20000):
        chain = convex_chain(rng, count, (1, 6), 40)
        row = chain[-1][1] + rng.randint(1, 6)
        if row > 63:
            continue
        columns = [x for x in range(256) if removed_by(chain, (x, row), LEFT) == removed]
        if columns:
            return chain, (rng.choice(columns), row)
    raise RuntimeError(f"no grow case for {count} vertices and {removed} removed")


# Two full chains on 16 rows whose rebuild removes 13 vertices and keeps 3,
# with no removal down to a single vertex. The absorbed chain is given in
# its own frame and moves by (20, 8).
LONGEST_SURVIVOR = [(138, 0), (122, 1), (117, 2), (122, 3), (129, 4), (148, 5), (168, 6), (199, 7)]
LONGEST_ABSORBED = [(116, 0), (92, 1), (72, 2), (60, 3), (49, 4), (41, 5), (34, 6), (28, 7)]
LONGEST_SHIFT = (20, 8)


# ---------------------------------------------------------------------------
# Command lists
# ---------------------------------------------------------------------------

@dataclass
class Command:
    kind: int
    slot: int
    absorbed: int
    row: int
    left: int
    right: int
    shift_x: int
    shift_y: int
    gap: int
    chain: list
    cycles: int
    label: str
    detail: dict = field(default_factory=dict)

    def line(self):
        vertices = [value for point in self.chain for value in point]
        vertices += [0] * (2 * CHAIN_LENGTH - len(vertices))
        fields = [self.kind, self.slot, self.absorbed, self.row, self.left, self.right,
                  self.shift_x & 0x1FF, self.shift_y, self.gap, len(self.chain), *vertices]
        return " ".join(str(value) for value in fields)


class Plan:
    def __init__(self, side, rng):
        self.side = side
        self.rng = rng
        self.chains = [[] for _ in range(SLOTS)]
        self.commands = []

    def gap(self):
        return self.rng.choice((-1, -1, 0, 0, 1, 3))

    def grow(self, slot, point, label="build"):
        before = [] if point[1] == 0 else list(self.chains[slot])
        chain = list(before)
        model = list(before)
        removed, _ = grow(chain, point, self.side)
        add_point(model, point, self.side)
        assert chain == model
        self.chains[slot] = chain
        other = self.rng.randrange(256)
        left, right = (point[0], other) if self.side == LEFT else (other, point[0])
        self.commands.append(Command(0, slot, self.rng.randrange(SLOTS), point[1], left, right,
                                     self.rng.randrange(-255, 256), self.rng.randrange(64), self.gap(),
                                     list(chain), grow_cycles(len(before), removed, point[1]), label,
                                     {"before": before, "point": point, "count": len(before),
                                      "removed": removed}))
        return removed

    def build(self, slot, vertices):
        for point in vertices:
            assert self.grow(slot, point) == 0

    def join(self, survivor, absorbed, shift_x, shift_y, label="random"):
        kept = self.chains[survivor]
        moved = [(x + shift_x, y + shift_y) for x, y in self.chains[absorbed]]
        assert all(0 <= x <= 255 and 0 <= y <= 63 for x, y in moved)
        chain, points, removed, single = join(kept, moved, self.side)
        assert chain == rebuild_chain(kept + moved, self.side)
        cycles = join_cycles(len(kept), len(moved), points, removed, single, len(chain))
        self.commands.append(Command(1, survivor, absorbed, self.rng.randrange(64), self.rng.randrange(256),
                                     self.rng.randrange(256), shift_x, shift_y, self.gap(), list(chain),
                                     cycles, label,
                                     {"survivor": list(kept), "absorbed": moved, "points": points,
                                      "removed": removed, "single": single, "count": len(chain)}))
        self.chains[survivor] = chain

    def write(self, path):
        path.write_text("".join(command.line() + "\n" for command in self.commands))


def make_plan(side, rng):
    plan = Plan(side, rng)

    # Every grow case of the table, one slot each
    slot = 0
    for count in range(2, CHAIN_LENGTH + 1):
        for removed in range(count):
            chain, point = grow_case(rng, count, removed)
            plan.build(slot, mirrored(chain, side))
            assert plan.grow(slot, mirrored([point], side)[0], "case") == removed
            slot += 1

    # Longest join
    shift_x, shift_y = LONGEST_SHIFT
    plan.build(60, mirrored(LONGEST_SURVIVOR, side))
    plan.build(61, mirrored(LONGEST_ABSORBED, side))
    plan.join(60, 61, -shift_x if side == RIGHT else shift_x, shift_y, "longest")
    assert plan.commands[-1].cycles == LONGEST_JOIN

    # Random joins, on fresh chains or on chains that earlier joins left
    for _ in range(RANDOM_JOINS):
        survivor, absorbed = rng.sample(range(SLOTS), 2)
        for slot in (survivor, absorbed):
            if not plan.chains[slot] or rng.random() < 0.75:
                plan.build(slot, mirrored(convex_chain(rng, rng.randint(1, CHAIN_LENGTH), (1, 4), 12), side))
        kept = plan.chains[survivor]
        moved = plan.chains[absorbed]
        low = -min(x for x, _ in moved)
        high = 255 - max(x for x, _ in moved)
        if rng.random() < 0.8:
            centre = (sum(x for x, _ in kept) // len(kept)) - (sum(x for x, _ in moved) // len(moved))
            shift_x = min(max(centre + rng.randint(-16, 16), low), high)
        else:
            shift_x = rng.randint(low, high)
        rows = 63 - max(y for _, y in moved)
        shift_y = rng.randint(0, min(rows, kept[-1][1] + 2))
        plan.join(survivor, absorbed, shift_x, shift_y)
    return plan


# ---------------------------------------------------------------------------
# Bench build and run
# ---------------------------------------------------------------------------

@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise RuntimeError("verilator is not on PATH")
    models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    work = tmp_path_factory.mktemp("hull_bench")
    sources = [str(ROOT / "rtl" / name) for name in RTL_SOURCES]
    sources += [str(models / f"{SRAM_MODEL}.v"), str(ROOT / "tests/models/sdlclkp_model.sv"),
                str(ROOT / "tests/hull/hull_tb.sv")]
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "hull_tb",
               "-o", "bench", "--Mdir", str(work), "-j", "4", *sources]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        raise RuntimeError(f"the hull bench did not build:\n{built.stdout[-3000:]}{built.stderr[-3000:]}")
    return work / "bench"


@dataclass
class Run:
    plans: dict
    output: str
    cycles: dict
    chains: dict
    slots: dict


def parse(output):
    cycles = {side: {} for side in SIDES}
    chains = {side: {} for side in SIDES}
    slots = {}
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "HULL" and fields[1] != "ERROR":
            cycles[int(fields[1])][int(fields[2])] = int(fields[4])
        elif fields[0] == "CHAIN":
            points = [tuple(int(value) for value in pair.split(",")) for pair in fields[5:]]
            chains[int(fields[1])][int(fields[2])] = points
        elif fields[0] == "SLOTS":
            slots[int(fields[1])] = [int(value) for value in fields[2:]]
    return cycles, chains, slots


@pytest.fixture(scope="module")
def run(bench, tmp_path_factory):
    rng = random.Random(SEED)
    plans = {side: make_plan(side, rng) for side in SIDES}
    folder = tmp_path_factory.mktemp("hull_lists")
    for side, name in ((LEFT, "left"), (RIGHT, "right")):
        plans[side].write(folder / f"{name}.txt")
    result = subprocess.run([str(bench), "+verilator+seed+1", "+verilator+rand+reset+2",
                             f"+left={folder / 'left.txt'}", f"+right={folder / 'right.txt'}"],
                            cwd=folder, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    return Run(plans, output, *parse(output))


def mismatches(run, kind):
    found = []
    for side in SIDES:
        for index, command in enumerate(run.plans[side].commands):
            if command.kind != kind:
                continue
            measured = run.cycles[side].get(index)
            if measured != command.cycles:
                found.append(f"side {side} command {index} ({command.label}) {command.detail}: "
                             f"measured {measured}, expected {command.cycles}")
    return found


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def test_bench_passes(run):
    assert "BENCH PASS" in run.output, run.output[-3000:]
    assert "HULL ERROR" not in run.output
    for side in SIDES:
        assert len(run.cycles[side]) == len(run.plans[side].commands)


def test_grow_schedule(run):
    for side in SIDES:
        cases = {(command.detail["count"], command.detail["removed"])
                 for command in run.plans[side].commands if command.label == "case"}
        table = {(count, removed) for count in range(2, CHAIN_LENGTH + 1) for removed in range(count)}
        assert cases == table
    found = mismatches(run, 0)
    assert not found, "\n".join(found[:40])


def test_join_schedule(run):
    for side in SIDES:
        joins = [command for command in run.plans[side].commands if command.label == "random"]
        assert len(joins) >= RANDOM_JOINS
    found = mismatches(run, 1)
    assert not found, "\n".join(found[:40])


def test_written_chains(run):
    for side in SIDES:
        plan = run.plans[side]
        for index, command in enumerate(plan.commands):
            assert run.chains[side].get(index) == command.chain, f"side {side} command {index}"
        assert run.slots.get(side) == [len(chain) for chain in plan.chains]


def test_longest_commands(run):
    for side in SIDES:
        commands = run.plans[side].commands
        longest = [index for index, command in enumerate(commands) if command.label == "longest"]
        assert len(longest) == 1
        assert run.cycles[side][longest[0]] == LONGEST_JOIN
        grows = [run.cycles[side][index] for index, command in enumerate(commands) if command.kind == 0]
        joins = [run.cycles[side][index] for index, command in enumerate(commands) if command.kind == 1]
        assert max(grows) <= LONGEST_GROW
        assert max(joins) <= LONGEST_JOIN
