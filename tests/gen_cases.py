#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : testbench case files from the reference model
# ===========================================================================

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from shp_model import (  # noqa: E402
    ANCHOR_OFFSET,
    CONTAINS_INNER,
    CONTAINS_OUTER,
    EMPTY_BIT,
    FRAME_COLUMNS,
    FRAME_ROWS,
    LAST_BIT,
    LEFT,
    LINE_FIELD_MODULO,
    MAX_OPEN_OBJECTS,
    MISS,
    RIGHT,
    REG_CONFIG_STATE,
    REG_ID,
    REG_STAT_DESCRIPTORS,
    REG_STAT_LINES,
    REG_STAT_MALFORMED,
    REG_STAT_REJECTED,
    REG_STAT_SUPPRESSED,
    REG_THRESHOLD,
    ShapeModel,
    add_point,
    cross,
    empty_word,
    run_word,
    unpack_descriptor,
)

CASE_DIRECTORY = Path(__file__).resolve().parent / "cases"

# ---------------------------------------------------------------------------
# Stimulus opcodes
# ---------------------------------------------------------------------------

OP_RUN = 0x00
OP_DRAIN = 0x01
OP_APB_WRITE = 0x02
OP_APB_CHECK = 0x03
OP_CORE_RESET = 0x04
OP_APB_RESET = 0x05
OP_BOTH_RESET = 0x06
OP_MARK_LATENCY = 0x07
OP_WAIT_CONFIG = 0x08
OP_BACKPRESSURE = 0x09
OP_MARK_ROW = 0x0A
OP_IDLE = 0x0B
OP_MARK_ACCEPT = 0x0C
OP_OFFER = 0x0D

# MARK_LATENCY count field: the descriptor's place in its group, and a flag
# for a closure with another closure pending
MARK_PENDING = 1 << 16

STATUS_OFFSETS = (REG_STAT_MALFORMED, REG_STAT_REJECTED, REG_STAT_SUPPRESSED,
                  REG_STAT_DESCRIPTORS, REG_STAT_LINES)

DRAIN_LIMIT = 40000
CONFIG_LIMIT = 4000
LINE_PERIOD = 2000
QUIESCE_IDLE = 600
NO_BACKPRESSURE = 0xFFFFFFFF
MIN_RESET = 3

# Closure latency with no other closure pending, the lane period, the
# search for the innermost of two or more Contains candidates and the built
# lane count, from the specification (sections 4.1 and 4.2)
CLOSURE_LATENCY = 167
LANE_PERIOD = 159
INNERMOST_SEARCH = 7
BUILT_LANES = 2

# Behind a line whose one run continues one object, the next end word is
# taken at edge 21 + G after that line's end word, or at once when offered
# later (specification, section 4.4, G the longer hull grow)
GATE_OPEN_BASE = 21

# Rough cycle costs for the run length estimate
LANE_CYCLES = 160
LANE_START = 6
APB_CYCLES = 8
CONFIG_CYCLES = 24


def threshold_value(min_area=0, min_height=0):
    return (min_height << 16) | min_area


def suppressed_under(value, threshold):
    fields = unpack_descriptor(value)
    return fields["area"] < (threshold & 0xFFFF) or fields["height"] < ((threshold >> 16) & 0x7F)


# ---------------------------------------------------------------------------
# Cycle estimate
# ---------------------------------------------------------------------------

class TimeEstimate:
    def __init__(self, lanes):
        self.lanes = lanes
        self.clock = 0
        self.lane_free = [0] * lanes
        self.output_free = 0
        self.last_descriptor = 0
        self.ready_share = 1.0

    def advance(self, cycles):
        self.clock += cycles

    def closures(self, count):
        for _ in range(count):
            lane = min(range(self.lanes), key=lambda n: self.lane_free[n])
            start = max(self.clock + LANE_START, self.lane_free[lane])
            self.lane_free[lane] = start + LANE_CYCLES
            ready = start + LANE_CYCLES + 3
            self.output_free = max(ready, self.output_free) + math.ceil(1 / self.ready_share)
            self.last_descriptor = max(self.last_descriptor, self.output_free)

    def drain(self):
        self.clock = max(self.clock, self.last_descriptor)

    def reset(self):
        self.lane_free = [self.clock] * self.lanes
        self.output_free = self.clock
        self.last_descriptor = self.clock


# ---------------------------------------------------------------------------
# Line work behind an end word
# ---------------------------------------------------------------------------

def last_grow(points, side):
    chain = []
    for point in points[:-1]:
        add_point(chain, point, side)
    count = len(chain)
    pops = 0
    while len(chain) >= 2:
        turn = cross(chain[-2], chain[-1], points[-1])
        if not ((side == LEFT and turn >= 0) or (side == RIGHT and turn <= 0)):
            break
        chain.pop()
        pops += 1
    return count, pops


def grow_cycles(count, pops):
    # Hull grow schedule of the units document, section 6
    if count < 2 or pops > 2:
        raise ValueError(f"no grow schedule for {pops} pops from {count} vertices")
    if pops == 0:
        return 6
    if pops == 1:
        return {2: 7, 3: 8}.get(count, 11)
    return {3: 9, 4: 12}.get(count, 13)


def gate_opening(rows):
    """Edge, counted from the end word of the last row, at which a held end word is taken."""
    anchor = rows[0][0] - ANCHOR_OFFSET
    if len(rows) > FRAME_ROWS or any(start < anchor or end >= anchor + FRAME_COLUMNS
                                     for start, end in rows):
        raise ValueError("object outside its frame")
    if rows[-1][1] < rows[-2][1]:
        raise ValueError("last run ends left of the run above")
    grows = [grow_cycles(*last_grow([(row[side], y) for y, row in enumerate(rows)], side))
             for side in (LEFT, RIGHT)]
    return GATE_OPEN_BASE + max(grows)


# ---------------------------------------------------------------------------
# Pixel canvas
# ---------------------------------------------------------------------------

def polygon_holds(edges, x, y):
    inside = False
    for (ax, ay), (bx, by) in edges:
        # Pixel centres on an edge belong to the polygon
        if (bx - ax) * (y - ay) == (by - ay) * (x - ax) and \
                min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by):
            return True
        if (ay > y) != (by > y):
            crossing = ax + (y - ay) * (bx - ax) / (by - ay)
            if x < crossing:
                inside = not inside
    return inside


class Canvas:
    def __init__(self, height, width=4096):
        self.width = width
        self.rows = [bytearray(width) for _ in range(height)]

    @property
    def height(self):
        return len(self.rows)

    def paint(self, y, x0, x1, value=1):
        if 0 <= y < self.height:
            x0 = max(0, x0)
            x1 = min(self.width - 1, x1)
            if x0 <= x1:
                self.rows[y][x0:x1 + 1] = bytes([value]) * (x1 - x0 + 1)

    def erase(self, y, x0, x1):
        self.paint(y, x0, x1, 0)

    def rect(self, x, y, width, height):
        for row in range(y, y + height):
            self.paint(row, x, x + width - 1)

    def disc(self, cx, cy, radius):
        for row in range(cy - radius, cy + radius + 1):
            half = math.isqrt(radius * radius - (row - cy) ** 2)
            self.paint(row, cx - half, cx + half)

    def ellipse(self, cx, cy, rx, ry):
        for row in range(cy - ry, cy + ry + 1):
            t = (row - cy) / ry
            half = int(rx * math.sqrt(max(0.0, 1.0 - t * t)))
            self.paint(row, cx - half, cx + half)

    def ring(self, cx, cy, outer, inner):
        self.disc(cx, cy, outer)
        for row in range(cy - inner, cy + inner + 1):
            half = math.isqrt(inner * inner - (row - cy) ** 2)
            self.erase(row, cx - half, cx + half)

    def polygon(self, points):
        edges = list(zip(points, points[1:] + points[:1]))
        left = math.floor(min(p[0] for p in points))
        right = math.ceil(max(p[0] for p in points))
        top = math.floor(min(p[1] for p in points))
        bottom = math.ceil(max(p[1] for p in points))
        for row in range(top, bottom + 1):
            for x in range(left, right + 1):
                if polygon_holds(edges, x, row):
                    self.paint(row, x, x)

    def line(self, x0, y0, x1, y1, thickness=1):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            self.paint(y, x, x + thickness - 1)

    def runs(self, y):
        row = self.rows[y]
        found = []
        x = row.find(1)
        while x >= 0:
            end = row.find(0, x)
            if end < 0:
                end = self.width
            found.append((x, end - 1))
            x = row.find(1, end)
        return found


# ---------------------------------------------------------------------------
# Case file writer
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name = name
        self.model = ShapeModel()
        self.stimulus = []
        self.groups = []
        self.estimates = [TimeEstimate(6), TimeEstimate(2)]
        self.line_start = None
        self.closed_since_drain = 0
        self.latency_marked = False
        self.row_marked = None
        self.latency_count = 0
        self.accept_count = 0
        self.row_count = 0
        self.suppressed_in_flight = []
        self.accept_mark = None

        # Slot of each open object by model label, None where it is not known
        self.slots = {}
        self.held = set()
        self.held_unknown = False
        self.joined = {}
        self.word_count = 0

        # Thresholds that may apply while a copy is in flight
        self.thresholds = [0]
        self.recent = []

    # -- commands ------------------------------------------------------------

    def command(self, opcode, count, data):
        if not 0 <= count < (1 << 24) or not 0 <= data < (1 << 32):
            raise ValueError(f"{self.name}: command field out of range")
        self.stimulus.append((opcode << 56) | (count << 32) | data)

    def advance(self, cycles):
        for estimate in self.estimates:
            estimate.advance(cycles)

    def word(self, value, gap=0):
        position = len(self.stimulus)
        self.command(OP_RUN, gap, value)
        self.advance(gap + 1)
        if self.accept_mark is not None:
            edges, at_once = self.accept_mark
            self.stimulus.insert(position, (OP_MARK_ACCEPT << 56) | (int(at_once) << 32) | edges)
            self.accept_mark = None
            self.accept_count += 1
            position += 1

        before = self._snapshot()
        result = self.model.push(value)
        figures = None
        if result is not None and self.latency_marked:
            figures = self._closure_figures(before, result)
        self._track_slots(before, ends_line=bool(value & (LAST_BIT | EMPTY_BIT)))
        self.word_count += 1
        if result is None:
            if self.latency_marked and value & (LAST_BIT | EMPTY_BIT):
                raise ValueError(f"{self.name}: marked word does not end the line")
            return None

        # Suppressed objects after the last descriptor may still be in a lane
        suppressed = result.suppressed
        if result.descriptors:
            self.suppressed_in_flight = list(suppressed)
        else:
            self.suppressed_in_flight.extend(suppressed)
        closures = len(result.descriptors) + len(suppressed)
        for estimate in self.estimates:
            estimate.closures(closures)
        self.recent.extend(result.descriptors)
        self._check_thresholds()

        if self.latency_marked:
            group = sorted(result.descriptors)
            if len(set(group)) != len(group):
                raise ValueError(f"{self.name}: a marked line closes two equal objects")
            marks = []
            for descriptor, (cycles, pending) in figures.items():
                count = group.index(descriptor) | (MARK_PENDING if pending else 0)
                marks.append((OP_MARK_LATENCY << 56) | (count << 32) | cycles)
            self.stimulus[position:position] = sorted(marks)
            self.latency_marked = False
            self.latency_count += len(marks)
        if self.row_marked is not None and result.descriptors:
            if len(result.descriptors) != self.row_marked:
                raise ValueError(f"{self.name}: marked row closes {len(result.descriptors)}")
            self.row_marked = None
            self.row_count += 1

        self.closed_since_drain += closures
        if result.descriptors:
            self.groups.append(sorted(result.descriptors))
        return result

    # -- slots and closure figures --------------------------------------------

    def _snapshot(self):
        return dict(self.model.objects)

    def _track_slots(self, before, ends_line=False):
        """Follow the slot of each object: the lowest free one when it opens."""
        after = self.model.objects
        for label in before:
            if label not in after:
                slot = self.slots.pop(label)
                if slot is None:
                    self.held_unknown = True
                else:
                    self.held.add(slot)
                    if not ends_line:
                        self.joined[slot] = self.word_count

        # A slot absorbed by a join is held until the boundary unit has read
        # both objects' rows (32 reads) and the hull engines have joined the
        # chains, so the next run of the line cannot open an object in it.
        surely_held = {slot for slot, word in self.joined.items() if word == self.word_count - 1}
        for label in after:
            if label in before:
                continue
            used = set(self.slots.values())
            free = [slot for slot in range(MAX_OPEN_OBJECTS)
                    if slot not in used and slot not in self.held]
            known = None not in used and not self.held_unknown and free
            if known and all(slot > free[0] or slot in surely_held for slot in self.held):
                self.slots[label] = free[0]
            else:
                self.slots[label] = None

    def _release_slots(self):
        self.held = set()
        self.held_unknown = False
        self.joined = {}

    def _closure_figures(self, before, result):
        """Exact latency of every closure of a marked line (specification, 3.3, 3.5 and 4.1)."""
        if result.suppressed:
            raise ValueError(f"{self.name}: a marked line closes a suppressed object")
        if self.closed_since_drain:
            raise ValueError(f"{self.name}: closures pending at a marked line")
        classes = result.classes
        touched = result.touched_by_last

        # Closing objects found by content
        closing = {}
        for descriptor in result.descriptors:
            fields = unpack_descriptor(descriptor)
            labels = [label for label, shape in before.items()
                      if (shape.x_min, shape.x_max, shape.first_number % LINE_FIELD_MODULO)
                      == (fields["x_min"], fields["x_max"], fields["first_line"])]
            if len(labels) != 1:
                raise ValueError(f"{self.name}: a closing object is not found by its descriptor")
            closing[before[labels[0]].raster_key()] = (descriptor, labels[0])

        inner = [key for key, kind in classes.items() if kind == CONTAINS_INNER]
        speculative = inner[0] if inner and inner[0] not in touched else None
        cancelled = bool(inner) and inner[0] in touched
        certain = {key for key, kind in classes.items() if kind in (MISS, CONTAINS_OUTER)}
        if set(closing) != certain | ({speculative} if speculative else set()):
            raise ValueError(f"{self.name}: the closures of a marked line differ from its classes")

        contains = sum(kind in (CONTAINS_OUTER, CONTAINS_INNER) for kind in classes.values())
        search = INNERMOST_SEARCH if contains >= 2 else 0
        slots = {key: self.slots[closing[key][1]] for key in certain}
        if len(certain) > 1 and None in slots.values():
            raise ValueError(f"{self.name}: the start order of a marked line depends on "
                             f"unknown slots")

        # Certain closures in slot order, then the speculative one
        order = sorted(certain, key=lambda key: slots[key])
        if speculative:
            order.append(speculative)
        pending = len(order) > 1 or cancelled or search != 0
        figures = {}
        for start, key in enumerate(order):
            cycles = (CLOSURE_LATENCY + search + LANE_PERIOD * (start // BUILT_LANES)
                      + start % BUILT_LANES)
            figures[closing[key][0]] = (cycles, pending)
        return figures

    def line(self, runs, gap=0, period=None, flush=False):
        if period is not None and self.line_start is not None:
            gap = max(gap, self.line_start + period - self.estimates[0].clock)
        self.line_start = self.estimates[0].clock + gap
        if not runs:
            return self.word(empty_word(flush), gap)
        for position, (start, end) in enumerate(runs):
            if position and start <= runs[position - 1][1] + 1:
                raise ValueError(f"{self.name}: runs {runs[position - 1]} and {start, end} meet")
            last = position == len(runs) - 1
            result = self.word(run_word(start, end, last=last), gap if position == 0 else 0)
        return result

    def image(self, canvas, period=None, gap=0, close=True):
        for y in range(canvas.height):
            self.line(canvas.runs(y), gap=gap, period=period)
        if close:
            self.line([], gap=gap, period=period)

    def drain(self, limit=DRAIN_LIMIT):
        # The data field carries the number of groups expected so far
        self.command(OP_DRAIN, limit, len(self.groups))
        for estimate in self.estimates:
            estimate.drain()
        self.closed_since_drain = 0
        self.recent = []

    def idle(self, cycles):
        self.command(OP_IDLE, cycles, 0)
        self.advance(cycles)

    def settle(self):
        # Suppressed objects still in a lane are not covered by a drain
        self.drain()
        if self.suppressed_in_flight:
            self.idle(200 + LANE_CYCLES * math.ceil(len(self.suppressed_in_flight) / 2))
            self.suppressed_in_flight = []

    def apb_write(self, offset, value):
        self.command(OP_APB_WRITE, offset, value)
        self.advance(APB_CYCLES)
        before = self.model.core_threshold
        self.model.apb_write(offset, value)
        if offset == REG_THRESHOLD:
            self._threshold_change(before, self.model.core_threshold)

    def apb_check(self, offset, expected=None):
        if expected is None:
            expected = self.model.read_register(offset)
        self.command(OP_APB_CHECK, offset, expected)
        self.advance(APB_CYCLES)

    def check_status(self):
        self.settle()
        self.idle(100)
        for offset in STATUS_OFFSETS:
            self.apb_check(offset)

    def wait_config(self):
        self.command(OP_WAIT_CONFIG, CONFIG_LIMIT, 0)
        self.advance(CONFIG_CYCLES)

    def quiet(self):
        self.wait_config()
        self.settle()
        self.thresholds = [self.model.core_threshold]
        self.recent = []

    def core_reset(self, cycles=MIN_RESET):
        self.command(OP_CORE_RESET, cycles, 0)
        self.advance(cycles + CONFIG_CYCLES)
        for estimate in self.estimates:
            estimate.reset()
        self.model.core_reset()
        self._after_reset()
        self.thresholds = [self.model.core_threshold]
        self.recent = []

    def apb_reset(self, cycles=MIN_RESET):
        self.command(OP_APB_RESET, cycles, 0)
        self.advance(2 * cycles + CONFIG_CYCLES)
        before = self.model.core_threshold
        self.model.apb_reset()
        self._threshold_change(before, 0)

    def both_reset(self, cycles=MIN_RESET):
        self.command(OP_BOTH_RESET, cycles, 0)
        self.advance(2 * cycles + CONFIG_CYCLES)
        for estimate in self.estimates:
            estimate.reset()
        self.model.apb_reset()
        self.model.core_reset()
        self._after_reset()
        self.thresholds = [0]
        self.recent = []

    def _after_reset(self):
        self.slots = {}
        self._release_slots()
        self.closed_since_drain = 0
        self.suppressed_in_flight = []
        self.latency_marked = False
        self.row_marked = None

    def mark(self):
        if self.closed_since_drain:
            raise ValueError(f"{self.name}: closures pending before a latency mark")
        self.latency_marked = True

    def mark_accept(self, edges=0, at_once=False):
        # The next word is taken exactly edges after the last end word, or
        # at the first edge at which it is offered
        self.accept_mark = (edges, at_once)

    def offer(self, value, cycles):
        # An end word offered while the gate holds it, and withdrawn untaken
        self.command(OP_OFFER, cycles, value)
        self.advance(cycles)

    def quiesce(self):
        # Every slot free again, so new objects take known slots. The merge
        # work of the small shapes before it ends well inside the idle time.
        self.settle()
        self.idle(QUIESCE_IDLE)
        self._release_slots()

    def mark_row(self, size=64):
        self.command(OP_MARK_ROW, 0, 0)
        self.row_marked = size

    def backpressure(self, pattern):
        self.command(OP_BACKPRESSURE, 0, pattern)
        share = max(bin(pattern).count("1"), 1) / 32
        for estimate in self.estimates:
            estimate.ready_share = share

    # -- threshold guard -----------------------------------------------------

    def _threshold_change(self, before, after):
        if after not in self.thresholds:
            self.thresholds.append(after)
        if before not in self.thresholds:
            self.thresholds.append(before)
        self._check_thresholds()

    def _check_thresholds(self):
        if len(self.thresholds) < 2:
            return
        for value in self.recent + self.suppressed_in_flight:
            outcomes = {suppressed_under(value, t) for t in self.thresholds}
            if len(outcomes) > 1:
                raise ValueError(f"{self.name}: an object near a threshold change "
                                 f"depends on which copy applies")

    # -- output --------------------------------------------------------------

    def write(self, directory):
        if self.model.ambiguities:
            raise ValueError(f"{self.name}: {self.model.ambiguities[0]}")
        directory.mkdir(parents=True, exist_ok=True)
        header = [f"// {self.name}: written by tests/gen_cases.py from the reference model, "
                  f"do not edit"]
        stimulus = header + [f"{value:016x}" for value in self.stimulus] + ["f" * 16]
        expected = list(header)
        for number, group in enumerate(self.groups):
            for value in group:
                expected.append(f"{(number << 128) | value:036x}")
        expected.append("f" * 36)
        (directory / f"{self.name}.stim").write_text("\n".join(stimulus) + "\n")
        (directory / f"{self.name}.exp").write_text("\n".join(expected) + "\n")

    def summary(self):
        count = sum(len(group) for group in self.groups)
        return (f"{self.name:<13} {len(self.stimulus):>5} commands {len(self.groups):>4} groups "
                f"{count:>4} descriptors {self.latency_count:>3} latency marks "
                f"{self.accept_count:>2} accept marks "
                f"{self.row_count:>2} rows  about {self.estimates[0].clock:>6} cycles "
                f"at 6 lanes, {self.estimates[1].clock:>6} at 2")


# ---------------------------------------------------------------------------
# Shared pieces
# ---------------------------------------------------------------------------

def ragged_blob(canvas, rng, x, y, height, width, jitter):
    left = x
    right = x + width
    for row in range(height):
        left = min(max(left + rng.randint(-jitter, jitter), x - jitter * 3), right - 2)
        right = max(min(right + rng.randint(-jitter, jitter), x + width + jitter * 3), left + 2)
        canvas.paint(y + row, left, right)


def chevron(canvas, x, y, height, width, pointing_right):
    middle = height // 2
    for row in range(height):
        offset = middle - abs(row - middle)
        if pointing_right:
            canvas.paint(y + row, x + offset, x + offset + width - 1)
        else:
            canvas.paint(y + row, x + middle - offset, x + middle - offset + width - 1)


def spiral(canvas, x, y, width, height, pitch=4, thickness=2):
    # Clockwise and inwards from the top left corner
    left, top, right, bottom = x, y, x + width, y + height
    points = [(left, top)]
    while right - left > 2 * pitch and bottom - top > 2 * pitch:
        points += [(right, top), (right, bottom), (left, bottom), (left, top + pitch)]
        left += pitch
        top += pitch
        right -= pitch
        bottom -= pitch
    for (ax, ay), (bx, by) in zip(points, points[1:]):
        canvas.rect(min(ax, bx), min(ay, by), abs(bx - ax) + thickness, abs(by - ay) + thickness)


def threshold_row(case, x, period=300):
    # Areas 1, 4, 9, 10, 11, 20, 30 and heights 1 to 5
    canvas = Canvas(5)
    canvas.rect(x, 0, 1, 1)
    canvas.rect(x + 10, 0, 1, 4)
    canvas.rect(x + 20, 0, 3, 3)
    canvas.rect(x + 30, 0, 5, 2)
    canvas.rect(x + 40, 0, 11, 1)
    canvas.rect(x + 60, 0, 4, 5)
    canvas.rect(x + 70, 0, 6, 5)
    case.image(canvas, period=period)


def threshold_pairs(case, x, period=100):
    # Objects of one pixel column with the rest of their area in the top row,
    # one step below and at MIN_AREA and MIN_HEIGHT
    threshold = case.model.threshold
    min_area = threshold & 0xFFFF
    min_height = max((threshold >> 16) & 0x7F, 1)
    shapes = {(max(min_area, min_height), min_height)}
    if min_area > min_height:
        shapes.add((min_area - 1, min_height))
    if min_height > 1:
        shapes.add((max(min_area, min_height - 1), min_height - 1))
    canvas = Canvas(max(height for _, height in shapes))
    for area, height in sorted(shapes):
        canvas.rect(x, 0, area - height + 1, 1)
        canvas.rect(x, 1, 1, height - 1)
        x += area + 8
    case.image(canvas, period=period)


def dot_row(count, x0=32, pitch=62):
    return [x0 + pitch * k for k in range(count)]


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def case_basic():
    case = Case("basic")
    rng = random.Random(101)

    band = Canvas(44)
    band.rect(20, 0, 1, 1)
    band.rect(40, 0, 4, 3)
    band.rect(70, 2, 20, 10)
    band.rect(110, 0, 1, 30)
    band.rect(130, 5, 40, 1)
    band.disc(200, 10, 3)
    band.disc(230, 10, 6)
    band.disc(275, 15, 12)
    band.disc(340, 21, 20)
    band.polygon([(400, 0), (440, 30), (380, 30)])
    band.polygon([(460, 0), (460, 25), (500, 25)])
    band.polygon([(520, 0), (570, 0), (545, 30)])
    band.line(600, 0, 620, 30, 3)
    band.line(640, 0, 622, 30, 3)
    band.rect(670, 0, 4, 25)
    band.rect(700, 0, 4, 25)
    band.rect(670, 22, 34, 4)
    band.rect(740, 0, 30, 24)
    for row in range(8, 15):
        band.erase(row, 740, 750)
    band.rect(790, 0, 30, 24)
    for row in range(6, 18):
        band.erase(row, 812, 819)
    ragged_blob(band, rng, 860, 0, 36, 30, 3)
    band.ring(960, 18, 15, 8)
    band.rect(1000, 0, 41, 1)
    for tooth in range(11):
        band.rect(1000 + 4 * tooth, 1, 1, 10)
    band.rect(1080, 0, 6, 10)
    band.line(1080, 10, 1065, 30, 3)
    band.line(1084, 10, 1100, 30, 3)
    chevron(band, 1120, 0, 31, 4, True)
    chevron(band, 1160, 0, 31, 4, False)
    band.polygon([(1230, 0), (1250, 20), (1230, 40), (1210, 20)])
    band.ellipse(1300, 20, 30, 8)
    band.line(1350, 0, 1420, 40, 2)
    band.rect(1440, 0, 3, 30)
    band.rect(1470, 0, 3, 30)
    band.rect(1440, 14, 33, 3)
    for step in range(6):
        band.rect(1500 + 3 * step, 6 * step, 12, 6)
    ragged_blob(band, rng, 1600, 2, 40, 20, 2)
    ragged_blob(band, rng, 1700, 0, 44, 50, 4)
    band.ring(1820, 20, 20, 16)
    band.polygon([(1900, 0), (1960, 10), (1920, 20), (1965, 30), (1900, 40)])
    for row in range(0, 42, 2):
        band.paint(row, 2000, 2030)
    band.rect(2000, 0, 2, 42)
    band.rect(2100, 0, 128, 2)
    band.rect(2300, 0, 2, 64 - 20)

    # Ragged edges whose points pop both chains back to every depth
    for x, seed in ((2500, 276), (2600, 77), (2700, 153)):
        ragged_blob(band, random.Random(seed), x, 0, 42, 24, 5)
    case.image(band, period=700)
    case.drain()

    band = Canvas(42)
    for index in range(40):
        x = 40 + 100 * index
        kind = index % 5
        size = 3 + (index * 7) % 17
        if kind == 0:
            band.disc(x + size, size, size)
        elif kind == 1:
            band.polygon([(x, 0), (x + 2 * size, size), (x + size // 2, 2 * size)])
        elif kind == 2:
            ragged_blob(band, rng, x, 0, 2 * size, size, 2)
        elif kind == 3:
            chevron(band, x, 0, 2 * size + 1, 3 + index % 4, index % 2 == 0)
        else:
            band.ring(x + size + 2, size + 2, size + 2, max(1, size // 2))
    case.image(band, period=700)
    case.check_status()
    return case


def case_latency():
    case = Case("latency")

    # The end word offered after an idle line finds the gate open
    def closing(runs=(), flush=False, before=()):
        case.drain()
        for start, end in before:
            case.word(run_word(start, end), gap=LINE_PERIOD)
        case.mark()
        if runs:
            *middle, last = runs
            for start, end in middle:
                case.word(run_word(start, end))
            if not before:
                case.mark_accept(at_once=True)
            case.word(run_word(*last, last=True), gap=0 if before else LINE_PERIOD)
        else:
            case.mark_accept(at_once=True)
            case.word(empty_word(flush), gap=LINE_PERIOD)

    # Plain objects
    case.line([(100, 100)], gap=200)
    closing()
    for _ in range(5):
        case.line([(200, 209)], period=600)
    closing()
    disc = Canvas(17)
    disc.disc(500, 8, 8)
    case.image(disc, period=600, close=False)
    closing()

    # Closed by the last run of another object
    case.line([(3000, 3002)], period=600)
    disc = Canvas(9)
    disc.disc(1500, 4, 4)
    disc.rect(3000, 0, 3, 9)
    case.image(disc, period=600, close=False)
    closing([(3000, 3002)])
    case.line([(3000, 3002)], period=600)
    closing()

    # Comb of 63 teeth and a dot at column 400
    case.line([(100, 224)], period=600)
    teeth = [(100 + 2 * k, 100 + 2 * k) for k in range(63)]
    case.line(teeth, period=600)
    case.line(teeth + [(400, 400)], period=600)
    closing([(100, 224)])
    closing()

    # Comb of 63 separate teeth, joined by the last run
    case.line([(100 + 2 * k, 100 + 2 * k) for k in range(63)] + [(400, 400)], period=600)
    closing([(100, 224)])
    closing()

    # Spanning object that the last run touches nowhere
    case.line([(500, 545)], period=600)
    case.line([(500, 505), (540, 545)], period=600)
    case.line([(500, 505), (540, 545)], period=600)
    closing([(520, 525)])
    closing()

    # Spanning object that the last run touches at its extent end, beside a
    # dot that closes
    case.line([(500, 545)], period=600)
    case.line([(500, 505), (540, 545)], period=600)
    case.line([(500, 505), (540, 545), (700, 700)], period=600)
    closing([(544, 549)])
    closing()

    # Certain closure in slot 58, right of the last run from column 2048,
    # beside the object that only the last run continues
    case.quiesce()
    dots = [(10 + 4 * k, 10 + 4 * k) for k in range(57)]
    case.line(dots + [(1000, 1010), (2050, 2060)], period=600)
    closing(dots + [(1000, 1010)])
    case.line([], period=600)
    case.drain()

    # Speculative closure of an object whose last run touches a dot inside
    # it in a lower slot (release 1.1: 168 cycles)
    case.quiesce()
    case.line([(10, 10), (100, 305)], period=600)
    case.line([(100, 105), (300, 305)], period=600)
    case.drain()
    case.line([(100, 105), (200, 200), (300, 305)], period=LINE_PERIOD)
    closing([(199, 201)])
    closing()

    # Speculative closure of an object whose last run joins two dots inside
    # it in lower slots (release 1.1: 326 cycles)
    case.quiesce()
    case.line([(10, 10), (14, 14)], period=600)
    case.line([(100, 305)], period=600)
    case.line([(100, 105), (300, 305)], period=600)
    case.drain()
    case.line([(100, 105), (200, 200), (203, 203), (300, 305)], period=LINE_PERIOD)
    case.drain()
    closing([(199, 204)])
    closing()

    # Ragged object of 256 runs, the last run in its last gap
    case.line([(0, 4095)], period=600)
    ragged = []
    for k in range(256):
        width = 1 + (k * 7) % 10
        if k == 254:
            width = 3
        ragged.append((16 * k, 16 * k + width - 1))
    case.line(ragged, period=LINE_PERIOD)
    closing([(4070, 4075)])
    closing()

    # Dense line offered at once: 252 runs over one wide object, then four
    # runs that each join two objects. The object right of them closes.
    case.quiesce()
    pairs = [3010 + 4 * k for k in range(8)]
    case.line([(0, 2999)] + [(x, x + 1) for x in pairs] + [(4000, 4005)], period=LINE_PERIOD)
    dense = [(11 * k, 11 * k + 5) for k in range(252)]
    dense += [(pairs[2 * k], pairs[2 * k + 1] + 1) for k in range(4)]
    case.drain()
    case.mark()
    case.line(dense, period=LINE_PERIOD)
    closing()

    # End words offered within the line work of a last row that pops one
    # vertex from a left chain of 4, 5 or 8 and one from a right chain of 2,
    # or two from a left chain of 5, the longest grow of the units document.
    # after counts the edges from the last row's end word to the first
    # offer. The gate holds each end word offered before it opens.
    def rows_of(lefts):
        return [(1000 + left, 1100) for left in lefts]

    def closing_behind(lefts, after, run=None):
        rows = rows_of(lefts)
        case.drain()
        for row in rows:
            case.line([row], period=200)
        case.mark()
        case.mark_accept(max(after, gate_opening(rows)))
        word = empty_word(False) if run is None else run_word(*run, last=True)
        case.word(word, gap=after - 1)

    popped_one = [20, 16, 13, 11, 9]
    popped_two = [26, 16, 12, 9, 8, 1]
    opening = gate_opening(rows_of(popped_one))
    closing_behind(popped_one, opening - 1)
    closing_behind(popped_one, opening)
    closing_behind(popped_one, opening + 1)
    closing_behind([25, 20, 16, 13, 11, 9], 20)
    closing_behind([56, 44, 34, 26, 20, 16, 13, 11, 9], 27)
    closing_behind(popped_one, 14, run=(3000, 3005))
    closing()

    # Empty lines offered at once after the last row (release 1.1: 205 and
    # 207 cycles)
    closing_behind(popped_one, 1)
    closing_behind(popped_two, 1)

    # A held end word withdrawn after 10 edges and offered again 5 edges
    # later, held through the last edge before the gate opens and replaced
    # by another end word, or replaced by a run word, which the gate does not
    # hold. The run is labelled long before the gate opens.
    rows = rows_of(popped_two)
    opening = gate_opening(rows)
    for replacement in ("same", "end", "run"):
        case.drain()
        for row in rows:
            case.line([row], period=200)
        if replacement == "same":
            case.offer(empty_word(False), 10)
            case.mark()
            case.mark_accept(opening)
            case.word(empty_word(False), gap=5)
        elif replacement == "end":
            case.offer(empty_word(False), opening - 1)
            case.mark()
            case.mark_accept(opening + 3)
            case.word(run_word(3000, 3005, last=True), gap=3)
            closing()
        else:
            case.offer(empty_word(False), 10)
            case.mark_accept(10 + 2 + 1)
            case.word(run_word(3000, 3005), gap=2)
            case.mark()
            case.mark_accept(opening)
            case.word(run_word(3010, 3012, last=True))
            case.drain()
            case.line([], period=600)
            case.drain()

    # Object closed by a flush word
    for _ in range(4):
        case.line([(1000, 1003)], period=600)
    closing(flush=True)

    # Object closed by a run between other objects that stay open
    case.line([(50, 60), (900, 905), (1800, 1810)], period=600)
    case.line([(50, 60), (900, 905), (1800, 1810)], period=600)
    closing([(50, 60), (1800, 1810)])
    case.line([(50, 60), (1800, 1810)], period=600)
    closing([(50, 60)])
    case.line([(50, 60)], period=600)
    closing()

    # Five certain closures of one line start one a cycle on the two lanes
    case.quiesce()
    case.line([(100 + 20 * k, 101 + 20 * k) for k in range(5)], period=600)
    case.mark()
    case.line([], period=600)

    # Two certain closures and a speculative one behind them, confirmed, and
    # the same object touched by the last run at its extent end
    for last in ((520, 525), (544, 549)):
        case.quiesce()
        case.line([(100, 100), (200, 200), (500, 545)], period=600)
        case.line([(100, 100), (200, 200), (500, 505), (540, 545)], period=600)
        case.mark()
        case.line([last], period=600)
        closing()

    # Chains of three and five nested objects around the last run, which
    # touches none of them, the innermost, or the innermost's extent end
    def nested(depth, touch):
        case.quiesce()
        left, right = 1000, 1060
        middle = (left + right) // 2
        for row in range(2 * depth):
            runs = []
            for level in range(depth):
                low, high = left + 4 * level, right - 4 * level
                if row == 2 * level:
                    runs.append((low, high))
                elif row > 2 * level:
                    runs += [(low, low + 1), (high - 1, high)]
            if touch == "inner" and row == 2 * depth - 1:
                runs.append((middle, middle + 1))
            case.line(sorted(runs), period=200)
        innermost = left + 4 * (depth - 1)
        case.mark()
        if touch == "end":
            case.line([(innermost - 1, innermost - 1)], period=600)
        else:
            case.line([(middle, middle + 1)], period=600)
        closing()

    nested(2, "inner")
    for depth in (3, 5):
        for touch in ("none", "inner", "end"):
            nested(depth, touch)

    # A new object opened by the run after a join, in the same line, skips
    # the absorbed slot 9, which the join still holds, and takes slot 11. It
    # then starts after the object in slot 10 when both close.
    case.quiesce()
    dots = [(100 + 40 * k, 100 + 40 * k) for k in range(11)]
    case.line(dots, period=600)
    case.line(dots[:8] + [(420, 460), (480, 480), (500, 500)], period=600)
    case.drain()
    case.mark()
    case.line(dots[:8] + [(420, 460)], period=600)
    closing()

    # Three lines at once, each with a candidate that its last run cancels,
    # then the empty line that closes that object (release 1.1: each
    # cancelled candidate held a lane for a lane period)
    case.quiesce()
    case.line([(100, 300)], period=600)
    for inset in (10, 20, 30):
        case.line([(100 + inset, 300 - inset)])
    case.mark()
    case.line([])

    case.check_status()
    return case


def comb_case(name, tops, left_edge, last_period):
    case = Case(name)
    teeth = len(tops)
    base = 300
    joining_line = 63

    def tooth(k, y):
        depth = min(y - tops[k], joining_line - 1 - y)
        return (base + 4 * k + left_edge(depth), base + 4 * k + 2)

    # Object B at the left
    for y in range(joining_line):
        runs = [(10, 15)] + [tooth(k, y) for k in range(teeth) if tops[k] <= y]
        if y == 0:
            case.line(runs, gap=200)
        else:
            case.line(runs, period=LINE_PERIOD)
    case.drain()

    # The joining run ends its line, and the next line, which closes B, is
    # offered at once. Its end word waits for all the joins.
    case.line([(10, 15), (base, base + 4 * (teeth - 1) + 2)], period=LINE_PERIOD)
    case.mark()
    case.line([(base, base + 2)])
    case.line([], period=last_period)

    case.check_status()
    return case


def case_latency_held():
    # Comb of 63 teeth, 62 merges
    # Five teeth near the middle open on the first line, and the leftmost
    # of them becomes the survivor. Every tooth but the two rightmost lies
    # in its frame, so the last two merges are oversize and send no join
    # (60 hull joins). Each tooth holds three columns and six vertices on
    # its left chain, and the tops follow a parabola, so the joined object
    # keeps full chains and the later joins merge 8 left vertices with 6.
    middle = 31
    tops = [round(54 * (k - middle) ** 2 / middle ** 2) for k in range(63)]
    return comb_case("latency_held", tops, lambda depth: 2 if depth == 0 else 1 if depth <= 2 else 0,
                     LINE_PERIOD)


def case_latency_held_flat():
    # The same comb with flatter tops and longer left steps, whose joins
    # take longer, and the last line offered at once
    tops = [round(48 * (abs(k - 33) / 33) ** 1.8) for k in range(63)]
    return comb_case("latency_held_flat", tops, lambda depth: 2 if depth <= 1 else 1 if depth <= 5 else 0,
                     None)


def chain_edge(vertices, first, last):
    # Left edge by row, rounded up from the chain between its vertices (x, row)
    edge = {}
    for (x0, y0), (x1, y1) in zip(vertices, vertices[1:]):
        for y in range(y0, y1 + 1):
            edge[y] = math.ceil(x0 + (x1 - x0) * (y - y0) / (y1 - y0) - 1e-9)
    return [edge[y] for y in range(first, last + 1)]


def case_latency_held_own():
    case = Case("latency_held_own")

    # Survivor S, 62 teeth and object B fill the 64 slots
    # S opens first at the middle of its frame, and a bar on its second row
    # takes it to the frame's left edge, where a one-column leg holds an
    # 8-vertex left chain. Each one-column tooth brings an 8-vertex left
    # chain of its own inside S's hull, so every join keeps S's chain and
    # removes all of the tooth's vertices. B is oversize: a bar over 192
    # one-column fingers and an inner run.
    frame = 500
    middle = frame + 128
    first_line = 2
    last_line = 62
    teeth = 62
    fingers = 192
    leg = chain_edge([(2, 1), (2, 25), (3, 35), (4, 42), (5, 47), (6, 50), (10, 60)], 1, 60)
    tooth_rows = range(3, 61)
    tooth = chain_edge([(6, 3), (5, 4), (4, 6), (3, 9), (2, 13), (1, 18), (0, 30), (0, 60)], 3, 60)
    last_tooth = frame + 16 + 3 * (teeth - 1) + max(tooth)
    finger_columns = [last_tooth + 4 + 2 * k for k in range(fingers)]
    inner = finger_columns[-1] + 2

    def tooth_runs(row):
        return [(frame + 16 + 3 * k + tooth[row - 3],) * 2 for k in range(teeth)]

    for line in range(last_line + 1):
        row = line - first_line
        if line == 0:
            runs = [(finger_columns[0], inner + 6)]
        else:
            runs = [(column, column) for column in finger_columns] + [(inner, inner + 6)]
        if row == 0:
            runs.append((middle, middle))
        elif row == 1:
            runs.append((frame + leg[0], middle))
        elif row > 1:
            runs.append((frame + leg[row - 1],) * 2)
        if row in tooth_rows:
            runs += tooth_runs(row)
        runs.sort()
        if line == 0:
            case.line(runs, gap=200)
        else:
            case.line(runs, period=LINE_PERIOD)
    case.drain()

    # The last run of the next line touches only B's inner run, inside B's
    # extent, so B is a speculative candidate that the scan cancels. S and
    # the teeth repeat their last row, and every slot grows at the end of
    # that line.
    row = last_line - first_line
    teeth_last = tooth_runs(row)
    case.line([(frame + leg[row - 1],) * 2] + teeth_last + [(inner, inner)], period=LINE_PERIOD)

    # The closing line is offered at once. Its first run joins S and the 62
    # teeth, four one-column runs then wait for free slots, which come only
    # once the hull engines are idle after the last join, and the end word
    # closes B.
    case.mark()
    joining = (frame + leg[row - 1], teeth_last[-1][1])
    waiting = [(teeth_last[-1][1] + 3 + 2 * k,) * 2 for k in range(4)]
    case.line([joining] + waiting + [(inner + 16, inner + 18)])
    case.line([], period=LINE_PERIOD)

    case.check_status()
    return case


def case_workload():
    case = Case("workload")
    heights = [1, 2, 3, 1, 4, 2, 1, 3]
    for row, height in enumerate(heights):
        canvas = Canvas(height)
        for k, x in enumerate(dot_row(64)):
            width = 1 + (k + row) % 12
            if height >= 3 and k % 3 == 0:
                canvas.polygon([(x + width // 2, 0), (x + width, height - 1), (x, height - 1)])
                canvas.paint(0, x + width // 2, x + width // 2)
            else:
                canvas.rect(x, 0, width, height)
        case.image(canvas, period=LINE_PERIOD, close=False)
        case.mark_row(64)
        case.line([], period=LINE_PERIOD)
    case.check_status()
    return case


def case_merge():
    case = Case("merge")

    # The end word joins a second object whose run reaches past it
    case.line([(95, 99), (104, 120)], period=600)
    case.line([(100, 103)], period=600)
    case.line([], period=600)
    case.drain()

    # Merge, then a new object in the same line and a continuation
    case.line([(10, 15), (100, 105), (120, 125)], period=600)
    case.line([(10, 15), (100, 105), (120, 125)], period=600)
    case.line([(10, 15), (100, 125), (200, 205)], period=600)
    case.line([(10, 15), (100, 103), (118, 125), (200, 205)], period=600)
    case.line([(10, 15), (110, 120), (200, 205)], period=600)
    case.line([(10, 15)], period=600)
    case.line([], period=600)
    case.drain()

    starts = [300, 320, 340, 360, 380]
    case.line([(x, x + 3) for x in starts], period=600)
    case.line([(x, x + 3) for x in starts], period=600)
    case.line([(300, 343), (350, 352), (360, 383), (400, 402), (410, 412)], period=600)
    case.line([(300, 302), (340, 343), (350, 352), (366, 370), (400, 412)], period=600)
    case.line([(300, 302), (344, 350), (366, 370), (410, 412)], period=600)
    case.line([], period=600)
    case.drain()

    # Comb of 62 teeth, 63 rows tall, joined by one run
    for _ in range(63):
        case.line([(1000 + 2 * k, 1000 + 2 * k) for k in range(62)], period=450)
    case.line([(1000, 1122)], period=600)
    case.line([], period=600)
    case.drain()

    # 32 pairwise merges of 63-row objects
    canvas = Canvas(64)
    for pair in range(32):
        base = 64 * pair + 8
        lowest = None
        highest = None
        for row in range(63):
            left = base + round(3 * math.sin(row / 10 + pair))
            right = base + 10 + round(3 * math.cos(row / 9 + pair))
            canvas.paint(row, left, left + 2)
            canvas.paint(row, right, right + 2)
            lowest = left if lowest is None else min(lowest, left)
            highest = right + 2 if highest is None else max(highest, right + 2)
        canvas.paint(63, base - 3, base + 15)
    case.image(canvas, period=450)
    case.drain()

    # U, W, spiral and an arm that joins from the left
    canvas = Canvas(48)
    canvas.rect(100, 0, 3, 30)
    canvas.rect(130, 0, 3, 30)
    canvas.polygon([(100, 28), (133, 28), (116, 40)])
    canvas.line(200, 0, 215, 40, 3)
    canvas.line(230, 0, 216, 40, 3)
    canvas.line(232, 0, 246, 40, 3)
    canvas.line(262, 0, 248, 40, 3)
    canvas.rect(214, 40, 36, 2)
    spiral(canvas, 400, 0, 70, 46)
    canvas.rect(620, 0, 3, 20)
    canvas.rect(600, 5, 3, 15)
    canvas.rect(600, 20, 23, 2)
    for arm in range(4):
        x = 700 + 30 * arm
        for row in range(arm, 43):
            wiggle = round(4 * math.sin(row / 5 + arm))
            canvas.paint(row, x + wiggle, x + wiggle + 3)
    canvas.rect(690, 43, 110, 2)
    canvas.disc(900, 20, 15)
    canvas.disc(928, 20, 15)
    case.image(canvas, period=600)
    case.drain()

    # A run of the line whose younger object is absorbed later in the line.
    # The younger objects take slots 32 to 63, then 0 to 31 behind dots.
    for dotted in (False, True):
        base = 1000 if dotted else 0
        pairs = [base + 40 * k for k in range(32)]
        older = [(x + 20, x + 23) for x in pairs]
        younger = [(x, x + 10) for x in pairs]
        if dotted:
            case.line([(4 * k, 4 * k + 1) for k in range(32)] + older, period=600)
            case.line(older, period=600)
            case.drain()
        else:
            case.line(older, period=600)
        case.line(sorted(older + younger), period=600)
        case.line([run for x in pairs for run in ((x, x + 2), (x + 6, x + 25))], period=600)
        case.line([run for x in pairs for run in ((x, x + 2), (x + 20, x + 25))], period=600)
        case.line([], period=600)
        case.drain()

    # 64 open objects, one join, and the 64th object on the next line
    dots = [(100 + 8 * k, 101 + 8 * k) for k in range(64)]
    case.line(dots, period=600)
    case.line(dots, period=600)
    case.line([(100, 109)] + dots[2:], period=600)
    case.line([(10, 12), (100, 109)] + dots[2:], period=600)
    case.line([(10, 12), (100, 109)] + dots[2:], period=600)
    case.line([], period=600)
    case.drain()

    # The same with the 64th object opening later in the joining line
    case.line(dots, period=600)
    case.line(dots, period=600)
    case.line([(100, 109)] + dots[2:32] + [(352, 353)] + dots[32:], period=600)
    case.line([(100, 109)] + dots[2:32] + [(351, 353)] + dots[32:], period=600)
    case.line([], period=600)
    case.drain()

    # Every word offered at once. The last run of the third line touches the
    # runs at 108 and 110 of the line above only after the lane of the
    # line's speculative candidate has started its caliper, so that lane is
    # cancelled mid-measurement and measures the object again at its close.
    case.line([(100, 194)])
    case.line([(x, x) for x in range(102, 191, 2)])
    case.line([(109, 109)])
    for start in (108, 111, 114):
        case.line([(start, start + 2)])
    case.line([])
    case.drain()

    # Each line's run lies inside the one above, so every line from the
    # second on cancels the lane of its speculative candidate a few cycles
    # after it starts, and the lane stays idle until the object closes
    for row in range(20):
        case.line([(960 + 2 * row, 1040 - 2 * row)])
    case.line([])
    case.check_status()
    return case


def case_malformed():
    case = Case("malformed")
    case.line([(100, 200)], period=300)

    # Rule 1: reserved bits, also on end words
    for bit in range(27, 32):
        case.word(run_word(300 + bit, 300 + bit) | (1 << bit))
    case.word(run_word(150, 160, last=True) | (1 << 27))
    case.word(empty_word() | (1 << 31))
    case.word(run_word(100, 200, last=True), gap=50)

    # Rule 2: empty words with other bits set
    case.word(empty_word() | run_word(100, 200, last=True), gap=300)
    case.word(empty_word() | run_word(4095, 7), gap=300)
    case.drain()

    # Rule 3: flush on run words
    case.word(run_word(500, 510, flush=True), gap=300)
    case.word(run_word(520, 530, last=True, flush=True))
    case.word(run_word(500, 530, last=True, flush=True), gap=300)
    case.line([], period=300)

    # Rule 4: start above end
    case.line([(600, 610)], period=300)
    case.word(run_word(700, 690), gap=300)
    case.word(run_word(600, 610))
    case.word(run_word(900, 800, last=True))
    case.word(run_word(30, 20, last=True), gap=300)

    # Rule 5: overlap, repeat and adjacency
    case.word(run_word(100, 120), gap=300)
    case.word(run_word(110, 130))
    case.word(run_word(100, 120))
    case.word(run_word(121, 125))
    case.word(run_word(122, 125))
    case.word(run_word(5, 6))
    case.word(run_word(126, 126, last=True))
    case.line([], period=300)

    # Rule 6: 257 and 260 runs under one wide object
    case.line([(0, 4095)], period=300)
    case.line([(2 * k, 2 * k) for k in range(257)], period=600)
    case.line([(0, 4095)], period=300)
    case.line([(8 * k, 8 * k + 3) for k in range(260)], period=600)
    case.line([], period=300)

    # Rule 5 after a run that rule 6 rejected
    case.line([(0, 1000)], period=300)
    for k in range(257):
        case.word(run_word(3 * k, 3 * k + 1), gap=300 if k == 0 else 0)
    case.word(run_word(3 * 256 + 2, 3 * 256 + 3, last=True))
    case.line([], period=300)

    # Rule 7: the 65th and 66th object, then the rejected pixels are background
    case.line([(4 * k, 4 * k + 1) for k in range(66)], period=600)
    case.line([(254, 265)], period=600)
    case.line([(254, 265), (300, 301)], period=600)
    case.line([], period=300)

    # Rule 7 counts objects that close in the line, and a join frees one place
    case.line([(4 * k, 4 * k + 1) for k in range(64)], period=600)
    case.line([(0, 5), (1000, 1001), (2000, 2001)], period=600)
    case.line([], period=300)
    case.line([(4 * k, 4 * k + 1) for k in range(64)], period=600)
    case.line([(4 * k, 4 * k + 1) for k in range(63)] + [(252, 253)], period=600)
    case.line([(0, 5), (1000, 1001), (2000, 2001)], period=600)
    case.line([], period=300)

    # Rule 5 after a run that rule 7 rejected
    case.line([(4 * k, 4 * k + 1) for k in range(64)], period=600)
    case.word(run_word(1000, 1005), gap=600)
    case.word(run_word(1006, 1010))
    case.word(run_word(1004, 1008, last=True))
    case.line([], period=300)

    # A discarded end word still ends the line
    case.line([(40, 50)], period=300)
    case.word(run_word(60, 50, last=True), gap=300)
    case.check_status()
    return case


def case_flush():
    case = Case("flush")

    # Open objects closed by a flush
    canvas = Canvas(20)
    canvas.disc(100, 10, 9)
    canvas.rect(200, 5, 10, 15)
    canvas.rect(300, 19, 5, 1)
    canvas.line(400, 0, 430, 19, 2)
    case.image(canvas, period=500, close=False)
    case.line([], period=500, flush=True)

    # Line numbers restart after the flush
    canvas = Canvas(6)
    for row in range(6):
        canvas.rect(100 + 20 * row, row, 3, 6 - row)
    case.image(canvas, period=500)

    # Flush bit on run words
    case.word(run_word(700, 710, flush=True), gap=500)
    case.word(run_word(720, 730, last=True))
    case.word(run_word(700, 730, last=True, flush=True), gap=500)
    case.line([], period=500)

    # Flushes with no object open, one after the other
    case.line([], period=500, flush=True)
    case.line([], period=500, flush=True)
    case.line([(50, 60)], period=500)
    case.line([], period=500, flush=True)
    case.line([(50, 60)], period=500)
    case.line([(50, 60)], period=500)
    case.line([], period=500, flush=True)

    # First line field modulo 2,048
    for _ in range(2044):
        case.line([], gap=8)
    for row in range(8):
        runs = [(100, 100 + row)]
        if row in (2, 3, 5):
            runs.append((300 + row * 10, 305 + row * 10))
        case.line(runs, period=400)
    case.line([], period=400, flush=True)
    case.line([(10, 20)], period=400)
    case.line([], period=400)
    case.check_status()

    # Join 16,385 lines after a flush
    # A bar opens on line 0 after a flush and a dot on line 16,385, left of
    # it. The joining run touches the dot first and the bar must survive,
    # which depends on the upper bits of the line counter.
    case.line([], period=400, flush=True)
    for _ in range(16385):
        case.line([(200, 201)])
    case.line([(150, 160), (200, 201)])
    case.line([(150, 201)])
    for _ in range(140):
        case.line([(200, 201)])
    case.line([])
    case.check_status()
    return case


def case_backpressure():
    case = Case("backpressure")
    for pattern in (0x0F0F0F0F, 0x00000001, 0x80000000, NO_BACKPRESSURE):
        case.backpressure(pattern)
        canvas = Canvas(2)
        for k, x in enumerate(dot_row(64)):
            canvas.rect(x, 0, 1 + k % 7, 2)
        case.image(canvas, period=1000)
        canvas = Canvas(3)
        for x in dot_row(32, x0=60, pitch=120):
            canvas.disc(x, 1, 1)
        case.image(canvas, period=1000)
        case.drain()

    case.backpressure(0x00000001)
    for x in range(0, 640, 20):
        case.line([(x, x + 5)], period=200)
    case.line([], period=200)
    case.backpressure(NO_BACKPRESSURE)
    case.check_status()
    return case


def case_reset_core():
    case = Case("reset_core")
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=8))
    case.quiet()
    threshold_row(case, 100)
    case.check_status()

    # Reset in the middle of a line, then runs and a write at once
    canvas = Canvas(4)
    for x in range(200, 1200, 50):
        canvas.rect(x, 0, 10, 4)
    case.image(canvas, period=600, close=False)
    for x in range(200, 700, 50):
        case.word(run_word(x, x + 9), gap=600 if x == 200 else 0)
    case.core_reset()
    case.word(run_word(500, 520), gap=0)
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=9))
    case.word(run_word(600, 620, last=True))
    case.line([(500, 520), (600, 620)], period=600)
    case.line([], period=600)
    case.quiet()
    case.check_status()
    case.apb_check(REG_THRESHOLD)
    threshold_row(case, 1000)
    case.check_status()

    # Reset in the middle of a row of closures, a write first
    canvas = Canvas(3)
    for x in dot_row(64):
        canvas.rect(x, 0, 12, 3)
    case.image(canvas, period=1000)
    case.idle(250)
    case.core_reset()
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=8))
    case.word(run_word(1000, 1050, last=True), gap=0)
    case.line([(1000, 1050)], period=600)
    case.line([], period=600)
    case.quiet()
    case.check_status()
    threshold_row(case, 2000)
    case.check_status()

    # Reset while descriptors are held back
    case.backpressure(0)
    canvas = Canvas(2)
    for x in dot_row(10, pitch=200):
        canvas.rect(x, 0, 5, 2)
    case.image(canvas, period=600)
    case.idle(500)
    case.core_reset()
    case.backpressure(NO_BACKPRESSURE)
    case.line([(3000, 3020)], gap=0)
    case.line([], period=600)
    case.check_status()

    # Reset just after a line of 32 joins
    case.line([(4 * k, 4 * k + 1) for k in range(64)], period=600)
    case.line([(8 * k, 8 * k + 5) for k in range(32)], period=600)
    case.idle(20)
    case.core_reset()
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=8))
    threshold_row(case, 3000, period=600)
    case.quiet()
    case.check_status()

    # A longer reset, and counters that read zero after it
    case.line([(100, 110)], period=600)
    case.core_reset(50)
    case.idle(100)
    for offset in STATUS_OFFSETS:
        case.apb_check(offset, 0)
    case.line([(100, 110)], gap=0)
    case.line([], period=600)
    case.check_status()
    case.apb_check(REG_THRESHOLD)
    return case


RESET_THRESHOLDS = [threshold_value(min_area=3), threshold_value(min_area=10),
                    threshold_value(min_height=3), threshold_value(min_area=5, min_height=2),
                    threshold_value(min_area=7, min_height=4)]


def next_threshold(case, index):
    value = RESET_THRESHOLDS[index % len(RESET_THRESHOLDS)]
    if value == case.model.threshold:
        value = RESET_THRESHOLDS[(index + 1) % len(RESET_THRESHOLDS)]
    return value


def after_core_reset(case, offset):
    # A run word and an APB access from the first cycle after the release,
    # in either order, then the core must hold THRESHOLD
    word = run_word(3000, 3000 + offset, last=True)
    if offset % 2:
        case.apb_check(REG_CONFIG_STATE, 1)
        case.word(word)
    else:
        case.word(word)
        case.apb_check(REG_THRESHOLD)
    case.quiet()
    threshold_pairs(case, 100 + 100 * offset)
    case.check_status()


def case_reset_apb():
    case = Case("reset_apb")
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=4))
    case.quiet()

    # Reset in mid-traffic, then a write at once
    canvas = Canvas(6)
    for x in range(100, 2100, 100):
        canvas.rect(x, 0, 4, 6)
    case.image(canvas, period=600, close=False)
    for x in range(100, 1100, 100):
        case.word(run_word(x, x + 3), gap=600 if x == 100 else 0)
    case.apb_reset()
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=6))
    case.apb_check(REG_THRESHOLD)
    for x in range(1100, 2100, 100):
        case.word(run_word(x, x + 3, last=x == 2000))
    case.line([], period=600)
    case.quiet()
    case.apb_check(REG_THRESHOLD)
    threshold_row(case, 300)
    case.check_status()

    # Both resets together in mid-traffic, then a write at once
    case.line([(100, 110), (200, 210)], period=600)
    case.word(run_word(100, 110), gap=600)
    case.both_reset()
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=10))
    case.line([(500, 520)], gap=0)
    case.line([(500, 520)], period=600)
    case.line([], period=600)
    case.quiet()
    case.apb_check(REG_THRESHOLD)
    threshold_row(case, 600)
    case.check_status()

    # A reset in every cycle of a configuration copy
    # The write command ends on a pclk fall, so offset 1 is the first clk fall
    # after it, and offset 13 comes after the acknowledge has fallen.
    for offset in range(1, 14):
        for kind in ("apb", "core"):
            case.apb_write(REG_THRESHOLD, next_threshold(case, 2 * offset + (kind == "core")))
            case.idle(offset)
            if kind == "apb":
                case.apb_reset()
                case.quiet()
                case.apb_check(REG_THRESHOLD)
                threshold_row(case, 100 + 200 * offset, period=250)
                case.settle()
            else:
                case.core_reset()
                after_core_reset(case, offset)
    case.check_status()

    # A core reset in every cycle of the copies that follow a core reset: the
    # status copy from the third clk edge and the configuration copy
    for offset in range(1, 21):
        case.core_reset()
        case.idle(offset)
        case.core_reset()
        after_core_reset(case, offset)

    # presetn in every cycle of the first configuration copy after a core
    # reset, and a write in the first cycle after it
    for offset in range(1, 13):
        case.core_reset()
        case.idle(offset)
        case.apb_reset()
        case.apb_write(REG_THRESHOLD, next_threshold(case, offset))
        case.word(run_word(3000, 3000 + offset, last=True))
        case.quiet()
        case.apb_check(REG_THRESHOLD)
        threshold_pairs(case, 100 + 100 * offset)
        case.check_status()
    return case


def case_frame():
    case = Case("frame")
    canvas = Canvas(66)

    # Diagonals right of the opening run
    for row in range(60):
        canvas.paint(row, 100 + 2 * row, 109 + 2 * row)
        canvas.paint(row, 400 + 2 * row, 412 + 2 * row)

    # Diagonals left of the opening run
    for row in range(64):
        canvas.paint(row, 900 - 2 * row, 903 - 2 * row)
        canvas.paint(row, 1200 - 2 * row, 1203 - 2 * row)
    canvas.paint(63, 900 - 128, 900 - 120)
    canvas.paint(63, 1200 - 129, 1200 - 120)

    # Heights 64 and 65
    for row in range(64):
        wiggle = abs(row % 4 - 2)
        canvas.paint(row, 1400 + wiggle, 1402 + wiggle)
    for row in range(65):
        canvas.paint(row, 1500 + row % 3, 1502 + row % 3)

    # Near both edges of the line
    canvas.polygon([(0, 0), (20, 30), (0, 40)])
    canvas.rect(4080, 5, 16, 20)
    canvas.rect(3968, 30, 128, 3)
    canvas.rect(3900, 40, 20, 5)

    # Joins that fit the survivor's frame or leave it
    canvas.rect(2000, 0, 4, 8)
    canvas.rect(1872, 1, 4, 7)
    canvas.rect(1872, 7, 132, 1)
    canvas.rect(2500, 0, 4, 8)
    canvas.rect(2371, 1, 4, 7)
    canvas.rect(2371, 7, 133, 1)

    # Opening run right of the later rows
    for row in range(20):
        canvas.paint(row, 3000 - 6 * row, 3010)
        canvas.paint(row, 3400 - 7 * row, 3410)
    case.image(canvas, period=600)
    case.drain()

    # Two objects of 33,000 pixels whose join saturates the area
    canvas = Canvas(31)
    canvas.rect(0, 0, 1100, 30)
    canvas.rect(1200, 0, 1100, 30)
    canvas.rect(0, 30, 2300, 1)
    case.image(canvas, period=600)
    case.check_status()
    return case


def case_threshold():
    case = Case("threshold")
    case.wait_config()
    case.apb_check(REG_ID)
    case.apb_check(REG_THRESHOLD)
    case.apb_check(REG_CONFIG_STATE, 0)
    for offset in (0x00C, 0x024, 0x100, 0xFFC):
        case.apb_check(offset, 0)

    # Read-only and unmapped writes change nothing
    case.apb_write(REG_ID, 0x12345678)
    case.apb_write(REG_STAT_LINES, 0xFFFF)
    case.apb_write(0x00C, 0xFFFFFFFF)
    case.apb_check(REG_ID)
    case.apb_check(REG_STAT_LINES)
    case.apb_check(0x00C, 0)

    settings = [
        threshold_value(),
        threshold_value(min_area=9),
        threshold_value(min_area=10),
        threshold_value(min_area=11),
        threshold_value(min_area=20),
        threshold_value(min_area=21),
        threshold_value(min_area=31),
        threshold_value(min_height=2),
        threshold_value(min_height=3),
        threshold_value(min_height=5),
        threshold_value(min_height=6),
        threshold_value(min_area=10, min_height=3),
        threshold_value(min_area=5, min_height=5),
    ]
    for value in settings:
        case.apb_write(REG_THRESHOLD, value)
        case.quiet()
        case.apb_check(REG_THRESHOLD)
        case.apb_check(REG_CONFIG_STATE, 0)
        threshold_row(case, 100 + (value & 0xFF) * 8)
        case.settle()

    # Upper bits read as zero, saturated area and height meet the maximum
    case.apb_write(REG_THRESHOLD, 0xFFFFFFFF)
    case.quiet()
    case.apb_check(REG_THRESHOLD, 0x007FFFFF)
    case.apb_write(REG_THRESHOLD, threshold_value(min_area=0xFFFF))
    case.quiet()
    canvas = Canvas(17)
    canvas.rect(0, 0, 4096, 17)
    case.image(canvas, period=600)
    canvas = Canvas(15)
    canvas.rect(0, 0, 4096, 15)
    case.image(canvas, period=600)
    case.settle()
    case.apb_write(REG_THRESHOLD, threshold_value(min_height=127))
    case.quiet()
    for height in (126, 127, 128):
        canvas = Canvas(height)
        canvas.rect(1000, 0, 1, height)
        case.image(canvas, period=60)
    case.settle()
    case.apb_write(REG_THRESHOLD, 0)
    case.quiet()
    case.check_status()
    return case


def random_canvas(rng, height, shapes):
    canvas = Canvas(height)
    for _ in range(shapes):
        kind = rng.randrange(7)
        x = rng.randrange(0, 4096)
        y = rng.randrange(0, height - 4)
        room = height - y
        if kind == 0:
            radius = rng.randint(1, min(12, (room - 1) // 2 or 1))
            canvas.disc(x, y + radius, radius)
        elif kind == 1:
            canvas.rect(x, y, rng.randint(1, 25), rng.randint(1, min(room, 30)))
        elif kind == 2:
            ry = rng.randint(1, max(1, min(14, (room - 1) // 2)))
            canvas.ellipse(x, y + ry, rng.randint(1, 30), ry)
        elif kind == 3:
            points = [(x + rng.randint(-20, 20), y + rng.randint(0, min(room - 1, 30)))
                      for _ in range(rng.randint(3, 6))]
            canvas.polygon(points)
        elif kind == 4:
            ragged_blob(canvas, rng, x, y, rng.randint(2, min(room, 40)),
                        rng.randint(2, 20), rng.randint(1, 3))
        elif kind == 5:
            length = rng.randint(3, min(room - 1, 40)) if room > 4 else 1
            canvas.line(x, y, x + rng.randint(-30, 30), y + length, rng.randint(1, 3))
        else:
            outer = rng.randint(3, max(3, min(12, (room - 1) // 2)))
            canvas.ring(x, y + outer, outer, rng.randint(1, outer - 2))
    return canvas


def case_random():
    for seed in range(1200, 1300):
        case = Case("random")
        rng = random.Random(seed)
        case.apb_write(REG_THRESHOLD, threshold_value(min_area=3))
        case.quiet()
        case.image(random_canvas(rng, 90, 260), period=500)
        case.drain()
        case.apb_write(REG_THRESHOLD, 0)
        case.quiet()
        case.image(random_canvas(rng, 80, 230), period=500)
        case.check_status()
        if not case.model.ambiguities:
            return case
    raise ValueError("random: no seed without an ambiguous join")



CASES = {
    "basic": case_basic,
    "latency": case_latency,
    "latency_held": case_latency_held,
    "latency_held_flat": case_latency_held_flat,
    "latency_held_own": case_latency_held_own,
    "workload": case_workload,
    "merge": case_merge,
    "malformed": case_malformed,
    "flush": case_flush,
    "backpressure": case_backpressure,
    "reset_core": case_reset_core,
    "reset_apb": case_reset_apb,
    "frame": case_frame,
    "threshold": case_threshold,
    "random": case_random,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    for name in arguments.names or CASES:
        case = CASES[name]()
        case.write(arguments.out)
        print(case.summary())


if __name__ == "__main__":
    main()
