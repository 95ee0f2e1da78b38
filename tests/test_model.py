# ===========================================================================
# test_model.py : hand-worked checks of the reference model
# ===========================================================================

import multiprocessing
import random
import sys
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from shp_model import (  # noqa: E402
    CONTAINS_INNER,
    CONTAINS_OUTER,
    END_INSIDE,
    MISS,
    REG_STAT_DESCRIPTORS,
    REG_STAT_LINES,
    REG_STAT_MALFORMED,
    REG_STAT_REJECTED,
    REG_STAT_SUPPRESSED,
    REG_THRESHOLD,
    ShapeModel,
    closure_classes,
    empty_word,
    pack_descriptor,
    run_word,
    unpack_descriptor,
)


def feed_line(model, runs, flush=False):
    if not runs:
        return model.push(empty_word(flush))
    for position, (start, end) in enumerate(runs):
        result = model.push(run_word(start, end, last=position == len(runs) - 1))
    return result


def feed_image(model, lines):
    closed = []
    for runs in lines:
        closed.extend(feed_line(model, runs).descriptors)
    closed.extend(feed_line(model, []).descriptors)
    return closed


def only_descriptor(model, lines):
    closed = feed_image(model, lines)
    assert len(closed) == 1
    return unpack_descriptor(closed[0])


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------

def test_rectangle_four_by_three():
    model = ShapeModel()
    fields = only_descriptor(model, [[(10, 13)]] * 3)

    assert fields["x_min"] == 10
    assert fields["x_max"] == 13
    assert fields["first_line"] == 0
    assert fields["height"] == 3
    assert fields["area"] == 12
    assert fields["perimeter"] == 14
    assert fields["width_sq"] == 4
    assert fields["rect_area"] == 6
    assert fields["defect"] == 0
    assert fields["bins"] == [0, 0, 0, 0, 2, 0, 0, 0]
    assert fields["oversize"] == 0
    assert fields["flushed"] == 0


def test_rectangle_chains():
    model = ShapeModel()
    for runs in [[(10, 13)]] * 3:
        feed_line(model, runs)
    (shape,) = model.objects.values()

    assert shape.anchor == -118
    assert shape.left_chain == [(128, 0), (128, 2)]
    assert shape.right_chain == [(131, 0), (131, 2)]


def test_single_pixel():
    model = ShapeModel()
    fields = only_descriptor(model, [[(500, 500)]])

    assert (fields["x_min"], fields["x_max"]) == (500, 500)
    assert fields["height"] == 1
    assert fields["area"] == 1
    assert fields["perimeter"] == 4
    assert fields["width_sq"] == 0
    assert fields["rect_area"] == 0
    assert fields["defect"] == 0
    assert fields["curvature"] == 0


def test_one_row_has_no_width():
    model = ShapeModel()
    fields = only_descriptor(model, [[(7, 8)]])
    assert fields["area"] == 2
    assert fields["perimeter"] == 6
    assert fields["width_sq"] == 0
    assert fields["rect_area"] == 0


def test_two_row_l_shape():
    model = ShapeModel()
    for runs in [[(10, 10)], [(10, 13)]]:
        feed_line(model, runs)
    (shape,) = model.objects.values()
    assert shape.left_chain == [(128, 0), (128, 1)]
    assert shape.right_chain == [(128, 0), (131, 1)]

    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["area"] == 5
    assert fields["perimeter"] == 12
    assert fields["width_sq"] == 0
    assert fields["rect_area"] == 3
    assert fields["defect"] == 0
    assert fields["curvature"] == 0


def test_chevron_defect():
    model = ShapeModel()
    lines = [[(10, 11)], [(11, 12)], [(12, 13)], [(11, 12)], [(10, 11)]]
    for runs in lines:
        feed_line(model, runs)
    (shape,) = model.objects.values()
    assert shape.left_chain == [(128, 0), (128, 4)]
    assert shape.right_chain == [(129, 0), (131, 2), (129, 4)]

    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["area"] == 10
    assert fields["perimeter"] == 22
    assert fields["defect"] == 2
    assert fields["bins"] == [0, 0, 1, 0, 4, 0, 1, 0]
    assert fields["width_sq"] == 9
    assert fields["rect_area"] == 12


def test_notch_in_slanted_edge():
    model = ShapeModel()
    lefts = [0, 1, 2, 6, 4, 5, 6]
    for left in lefts:
        feed_line(model, [(100 + left, 110)])
    (shape,) = model.objects.values()
    assert shape.left_chain == [(128, 0), (134, 6)]
    assert shape.right_chain == [(138, 0), (138, 6)]

    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["defect"] == 3
    assert fields["bins"] == [1, 0, 0, 0, 7, 0, 0, 2]


def test_chain_is_capped_at_eight():
    model = ShapeModel()
    lefts = [45, 37, 30, 24, 19, 15, 12, 10, 9, 9]
    for left in lefts:
        feed_line(model, [(left, 60)])
    (shape,) = model.objects.values()
    assert shape.left_chain == [(128, 0), (120, 1), (113, 2), (107, 3), (102, 4),
                                (98, 5), (95, 6), (92, 9)]
    assert shape.right_chain == [(143, 0), (143, 9)]


def test_histogram_bins_saturate():
    model = ShapeModel()
    fields = only_descriptor(model, [[(10, 13)]] * 10)
    assert fields["bins"] == [0, 0, 0, 0, 7, 0, 0, 0]


def test_upright_v_two_runs_a_row():
    model = ShapeModel()
    lines = [[(100, 101), (106, 107)],
             [(101, 102), (105, 106)],
             [(102, 105)]]
    fields = only_descriptor(model, lines)

    assert fields["area"] == 12
    assert fields["perimeter"] == 6 + 6 + 4 + 4 + 6
    assert (fields["x_min"], fields["x_max"], fields["height"]) == (100, 107, 3)


def test_notch_gives_defect():
    model = ShapeModel()
    lines = [[(50, 60)], [(50, 60)], [(54, 60)], [(54, 60)], [(50, 60)], [(50, 60)]]
    fields = only_descriptor(model, lines)

    assert fields["defect"] == 4
    assert fields["area"] == 11 * 4 + 7 * 2


# ---------------------------------------------------------------------------
# Joins
# ---------------------------------------------------------------------------

def test_join_of_two_dots():
    model = ShapeModel()
    feed_line(model, [(10, 11), (20, 21)])
    assert model.open_count() == 2
    feed_line(model, [(10, 21)])
    assert model.open_count() == 1
    (shape,) = model.objects.values()
    assert shape.left_chain == [(128, 0), (128, 1)]
    assert shape.right_chain == [(139, 0), (139, 1)]

    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["area"] == 16
    assert fields["perimeter"] == 30
    assert fields["width_sq"] == 1
    assert fields["rect_area"] == 11


def test_join_keeps_earliest_opening_run():
    model = ShapeModel()
    feed_line(model, [(30, 30)])
    feed_line(model, [(10, 10), (30, 30)])
    feed_line(model, [(11, 29)])
    (shape,) = model.objects.values()

    assert shape.opening_start == 30
    assert shape.anchor == -98
    assert shape.left_chain == [(128, 0), (108, 1), (109, 2)]
    assert shape.right_chain == [(128, 0), (128, 1), (127, 2)]

    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["first_line"] == 0
    assert fields["height"] == 3
    assert fields["x_min"] == 10
    assert fields["area"] == 1 + 2 + 19


def test_split_stays_one_object():
    model = ShapeModel()
    lines = [[(10, 20)], [(10, 12), (18, 20)], [(10, 12), (18, 20)]]
    closed = feed_image(model, lines)
    assert len(closed) == 1
    assert unpack_descriptor(closed[0])["area"] == 11 + 12


# ---------------------------------------------------------------------------
# Checks of the run word
# ---------------------------------------------------------------------------

def test_rule1_reserved_bit_discards_whole_word():
    model = ShapeModel()
    assert model.push(run_word(5, 6, last=True) | (1 << 31)) is None
    assert model.status()["malformed"] == 1
    assert model.status()["lines"] == 0
    assert model.open_count() == 0


def test_rule2_empty_ignores_other_bits():
    model = ShapeModel()
    result = model.push(empty_word() | run_word(3, 1, last=True))
    assert result is not None
    assert result.status["malformed"] == 0
    assert result.status["lines"] == 1


def test_rule3_flush_on_run_word():
    model = ShapeModel()
    model.push(run_word(5, 9, last=True, flush=True))
    assert model.status()["malformed"] == 1
    assert model.open_count() == 1
    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["flushed"] == 0
    assert fields["area"] == 5


def test_rule4_start_above_end_still_ends_line():
    model = ShapeModel()
    result = model.push(run_word(9, 5, last=True))
    assert result is not None
    assert result.status["malformed"] == 1
    assert model.open_count() == 0


def test_rule5_overlap_and_adjacency():
    model = ShapeModel()
    model.push(run_word(10, 20))
    model.push(run_word(20, 25))
    model.push(run_word(21, 25))
    model.push(run_word(23, 30, last=True))
    assert model.status()["malformed"] == 2
    assert model.open_count() == 2
    areas = sorted(unpack_descriptor(d)["area"] for d in feed_line(model, []).descriptors)
    assert areas == [8, 11]


def test_rule5_compares_with_rejected_run():
    model = ShapeModel()
    feed_line(model, [(0, 600)])
    for column in range(0, 2 * 257, 2):
        model.push(run_word(column, column))
    assert model.status()["rejected"] == 1
    model.push(run_word(2 * 256 + 1, 2 * 256 + 1, last=True))
    assert model.status()["malformed"] == 1


def test_rule6_at_most_256_runs():
    model = ShapeModel()
    feed_line(model, [(0, 1100)])
    result = feed_line(model, [(4 * k, 4 * k + 1) for k in range(257)])
    assert result.status["rejected"] == 1
    assert result.status["malformed"] == 0
    assert model.open_count() == 1
    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["area"] == 1101 + 2 * 256


def test_rule7_sixty_fifth_object_is_background():
    model = ShapeModel()
    feed_line(model, [(4 * k, 4 * k + 1) for k in range(65)])
    assert model.status()["rejected"] == 1
    assert model.open_count() == 64

    # The run reaches under the rejected run, which must not count as overlap
    result = feed_line(model, [(254, 257)])
    assert len(result.descriptors) == 63
    assert model.status()["rejected"] == 1
    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert (fields["x_min"], fields["x_max"]) == (252, 257)
    assert fields["area"] == 6
    assert fields["perimeter"] == 16


def test_rule7_counts_objects_closing_this_line():
    model = ShapeModel()
    feed_line(model, [(4 * k, 4 * k + 1) for k in range(64)])
    result = feed_line(model, [(1000, 1001)])
    assert result.status["rejected"] == 1
    assert len(result.descriptors) == 64


def test_rule7_join_frees_a_place_for_the_next_line():
    model = ShapeModel()
    dots = [(100 + 8 * k, 101 + 8 * k) for k in range(64)]
    feed_line(model, dots)
    feed_line(model, [(100, 109)] + dots[2:])
    assert model.open_count() == 63
    feed_line(model, [(10, 12), (100, 109)] + dots[2:])
    assert model.open_count() == 64
    assert model.status()["rejected"] == 0
    assert len(feed_line(model, []).descriptors) == 64


def test_rule7_join_frees_a_place_in_its_own_line():
    model = ShapeModel()
    dots = [(100 + 8 * k, 101 + 8 * k) for k in range(64)]
    feed_line(model, dots)
    feed_line(model, [(100, 109)] + dots[2:32] + [(352, 353)] + dots[32:])
    assert model.open_count() == 64
    assert model.status()["rejected"] == 0


# ---------------------------------------------------------------------------
# Lines, flush, thresholds and saturation
# ---------------------------------------------------------------------------

def test_flush_restarts_line_numbers():
    model = ShapeModel()
    feed_line(model, [])
    feed_line(model, [(5, 6)])
    result = feed_line(model, [], flush=True)
    assert unpack_descriptor(result.descriptors[0])["flushed"] == 1
    assert unpack_descriptor(result.descriptors[0])["first_line"] == 1

    feed_line(model, [(5, 6)])
    fields = unpack_descriptor(feed_line(model, []).descriptors[0])
    assert fields["first_line"] == 0
    assert fields["flushed"] == 0
    assert model.status()["lines"] == 5


def test_threshold_suppresses_below_not_at():
    model = ShapeModel()
    model.apb_write(REG_THRESHOLD, 0xFF80_0006)
    assert model.read_register(REG_THRESHOLD) == 0x0000_0006

    closed = feed_image(model, [[(10, 14), (20, 25)]])
    assert [unpack_descriptor(d)["area"] for d in closed] == [6]
    assert model.read_register(REG_STAT_SUPPRESSED) == 1
    assert model.read_register(REG_STAT_DESCRIPTORS) == 1


def test_min_height():
    model = ShapeModel()
    model.apb_write(REG_THRESHOLD, 2 << 16)
    closed = feed_image(model, [[(10, 10), (20, 20)], [(10, 10)]])
    assert len(closed) == 1
    assert unpack_descriptor(closed[0])["height"] == 2


def test_area_and_perimeter_saturate():
    model = ShapeModel()
    fields = only_descriptor(model, [[(0, 4095)]] * 17)
    assert fields["area"] == 65535
    assert fields["perimeter"] == 4095
    assert fields["oversize"] == 1
    assert fields["width_sq"] == 0


def test_joined_area_saturates():
    model = ShapeModel()
    lines = [[(0, 1099), (1200, 2299)]] * 30 + [[(0, 2299)]]
    fields = only_descriptor(model, lines)
    assert fields["area"] == 65535
    assert (fields["x_min"], fields["x_max"], fields["height"]) == (0, 2299, 31)


def test_height_saturates_and_is_oversize():
    model = ShapeModel()
    fields = only_descriptor(model, [[(100, 100)]] * 130)
    assert fields["height"] == 127
    assert fields["area"] == 130
    assert fields["oversize"] == 1


def test_frame_limits():
    model = ShapeModel()
    fits = only_descriptor(model, [[(1000, 1127)]])
    wide = only_descriptor(model, [[(1000, 1128)]])
    tall = only_descriptor(model, [[(10, 10)]] * 64)
    taller = only_descriptor(model, [[(10, 10)]] * 65)
    assert (fits["oversize"], wide["oversize"]) == (0, 1)
    assert (tall["oversize"], taller["oversize"]) == (0, 1)


def test_resets():
    model = ShapeModel()
    model.apb_write(REG_THRESHOLD, 3)
    feed_line(model, [(5, 6)])
    model.push(run_word(1, 0))
    model.core_reset()
    assert model.open_count() == 0
    assert model.read_register(REG_STAT_LINES) == 0
    assert model.read_register(REG_STAT_MALFORMED) == 0
    assert model.read_register(REG_STAT_REJECTED) == 0
    assert model.core_threshold == 3

    model.apb_reset()
    assert model.read_register(REG_THRESHOLD) == 0
    assert model.core_threshold == 0


def test_pack_rejects_overflow():
    with pytest.raises(ValueError):
        pack_descriptor({"defect": 64})


# ---------------------------------------------------------------------------
# Random images against a flood fill
# ---------------------------------------------------------------------------

def random_image(seed, height, width, blobs):
    rng = random.Random(seed)
    pixels = [[0] * width for _ in range(height)]
    for _ in range(blobs):
        x = rng.randrange(width)
        y = rng.randrange(height)
        for _ in range(rng.randint(1, 25)):
            if 0 <= x < width and 0 <= y < height:
                pixels[y][x] = 1
            x += rng.randint(-1, 1)
            y += rng.randint(-1, 1)
    return pixels


def image_runs(row):
    runs = []
    x = 0
    while x < len(row):
        if row[x]:
            start = x
            while x < len(row) and row[x]:
                x += 1
            runs.append((start, x - 1))
        x += 1
    return runs


def components(pixels):
    height = len(pixels)
    width = len(pixels[0])
    seen = set()
    found = []
    for y in range(height):
        for x in range(width):
            if not pixels[y][x] or (x, y) in seen:
                continue
            members = []
            stack = [(x, y)]
            seen.add((x, y))
            while stack:
                px, py = stack.pop()
                members.append((px, py))
                for nx in (px - 1, px, px + 1):
                    for ny in (py - 1, py, py + 1):
                        if 0 <= nx < width and 0 <= ny < height and pixels[ny][nx] \
                                and (nx, ny) not in seen:
                            seen.add((nx, ny))
                            stack.append((nx, ny))
            found.append(set(members))
    return found


def expected_fields(members):
    area = len(members)
    pairs = sum((x + 1, y) in members for x, y in members)
    pairs += sum((x, y + 1) in members for x, y in members)
    first = min(y for _, y in members)
    last = max(y for _, y in members)
    left = [min(x for x, y in members if y == row) for row in range(first, last + 1)]
    right = [max(x for x, y in members if y == row) for row in range(first, last + 1)]
    anchor = left[0] - 128
    oversize = last - first >= 64 or min(left) < anchor or max(right) > anchor + 255
    fields = {
        "x_min": min(left),
        "x_max": max(right),
        "first_line": first,
        "height": last - first + 1,
        "area": area,
        "perimeter": min(4 * area - 2 * pairs, 4095),
        "oversize": int(oversize),
    }
    if not oversize:
        bins = [0] * 8
        for y in range(1, len(left) - 1):
            for k in (left[y + 1] - 2 * left[y] + left[y - 1],
                      -(right[y + 1] - 2 * right[y] + right[y - 1])):
                k = max(-4, min(3, k))
                bins[k + 4] = min(bins[k + 4] + 1, 7)
        fields["bins"] = bins
    return fields


@pytest.mark.parametrize("seed", [11, 12, 13, 14, 15])
def test_random_image_matches_flood_fill(seed):
    pixels = random_image(seed, 48, 400, 90)
    model = ShapeModel()
    closed = feed_image(model, [image_runs(row) for row in pixels])
    assert model.status()["rejected"] == 0
    assert model.ambiguities == []

    expected = sorted((expected_fields(members) for members in components(pixels)),
                      key=lambda f: (f["first_line"], f["x_min"], f["area"]))
    got = []
    for value in closed:
        fields = unpack_descriptor(value)
        keep = {name: fields[name] for name in expected[0] if name != "bins"}
        if not fields["oversize"]:
            keep["bins"] = fields["bins"]
        got.append(keep)
    got.sort(key=lambda f: (f["first_line"], f["x_min"], f["area"]))
    assert len(expected) > 40
    assert got == expected


def convex_hull(points):
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def half(sequence):
        chain = []
        for p in sequence:
            while len(chain) >= 2 and (
                    (chain[-1][0] - chain[-2][0]) * (p[1] - chain[-2][1])
                    - (chain[-1][1] - chain[-2][1]) * (p[0] - chain[-2][0])) <= 0:
                chain.pop()
            chain.append(p)
        return chain

    lower = half(points)
    upper = half(reversed(points))
    return lower[:-1] + upper[:-1]


@pytest.mark.parametrize("seed", range(20))
def test_uncapped_chains_form_the_hull(seed):
    rng = random.Random(seed)
    checked = 0
    for _ in range(30):
        height = rng.randint(2, 14)
        left, right = 200, 200 + rng.randint(0, 12)
        lines = []
        for _ in range(height):
            new_left = min(max(100, left + rng.randint(-3, 3)), right + 1)
            new_right = max(new_left, left - 1, right + rng.randint(-3, 3))
            left, right = new_left, new_right
            lines.append([(left, right)])

        model = ShapeModel()
        for runs in lines:
            feed_line(model, runs)
        (shape,) = model.objects.values()
        if len(shape.left_chain) >= 8 or len(shape.right_chain) >= 8:
            continue
        ends = [(x - shape.anchor, y) for y, ((start, end),) in enumerate(lines)
                for x in (start, end)]
        polygon = shape.left_chain + shape.right_chain[::-1]
        assert set(polygon) == set(convex_hull(ends))
        checked += 1
    assert checked > 10


# ---------------------------------------------------------------------------
# Closure classes
# ---------------------------------------------------------------------------

CLASS_WORKERS = 4
EXHAUSTIVE_ROWS = 4
EXHAUSTIVE_COLUMNS = 5
RIGHT_EDGE_ROWS = 3


def class_misses(result):
    found = []
    touched = result.touched_by_last
    for key, kind in result.classes.items():
        if kind == END_INSIDE and key not in touched:
            found.append(f"End inside {key} is not touched by {result.last_run}")
        if kind in (MISS, CONTAINS_OUTER) and key in touched:
            found.append(f"{kind} {key} is touched by {result.last_run}")

    inner = [key for key, kind in result.classes.items() if kind == CONTAINS_INNER]
    if len(inner) > 1:
        found.append(f"speculative closures {inner}")

    # Candidates that the last run misses are exactly the closures of the line
    if not touched <= set(result.classes):
        found.append(f"touched {touched - set(result.classes)} are not candidates")
    closures = len(result.descriptors) + len(result.suppressed)
    if closures != len(result.classes) - len(touched):
        found.append(f"{closures} closures for {len(result.classes)} candidates, "
                     f"{len(touched)} touched")
    if result.classes != closure_classes(result.extents, result.last_run):
        found.append("classes differ from the extents")
    return found


class ClassTally:
    def __init__(self):
        self.seen = Counter()
        self.misses = []

    def end_word(self, result, where):
        for problem in class_misses(result):
            if len(self.misses) < 10:
                self.misses.append(f"{where}: {problem}")

        contains = 0
        for key, kind in result.classes.items():
            self.seen[kind, key in result.touched_by_last] += 1
            contains += kind in (CONTAINS_OUTER, CONTAINS_INNER)
            if result.last_run is None:
                continue

            # Position of each extent end against each reach end
            low, high = result.extents[key]
            start, end = result.last_run
            for name, offset in (("a-(s-1)", low - start + 1), ("a-(e+1)", low - end - 1),
                                 ("b-(s-1)", high - start + 1), ("b-(e+1)", high - end - 1)):
                self.seen[name, max(-2, min(2, offset))] += 1
        if contains >= 2:
            self.seen["lines with two or more Contains"] += 1
        if result.last_run is not None and result.classes:
            self.seen["last run from", result.last_run[0]] += 1
            self.seen["last run to", result.last_run[1]] += 1

    def merge(self, other):
        self.seen.update(other.seen)
        self.misses.extend(other.misses[:10 - len(self.misses)])


def feed_checked(model, lines, tally, where):
    for number, runs in enumerate(list(lines) + [[]]):
        tally.end_word(feed_line(model, runs), f"{where} line {number}")


def in_workers(job, shares):
    tally = ClassTally()
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(max_workers=CLASS_WORKERS, mp_context=context) as pool:
        for part in pool.map(job, shares):
            tally.merge(part)
    return tally


def row_words(columns, offset):
    table = []
    for value in range(1 << columns):
        runs = image_runs([value >> x & 1 for x in range(columns)])
        runs = [(start + offset, end + offset) for start, end in runs]
        words = [run_word(start, end, last=position == len(runs) - 1)
                 for position, (start, end) in enumerate(runs)]
        table.append(words or [empty_word()])
    return table


def every_image(share):
    rows, columns, offset, first, stop = share
    table = row_words(columns, offset)
    mask = (1 << columns) - 1
    tally = ClassTally()
    for image in range(first, stop):
        model = ShapeModel()
        for row in range(rows):
            for word in table[image >> (row * columns) & mask]:
                result = model.push(word)
            tally.end_word(result, f"image {image:#x} at column {offset} line {row}")
        tally.end_word(model.push(empty_word()), f"image {image:#x} at column {offset} end")
    return tally


def exhaustive_shares(rows, columns, offset, count=64):
    total = 1 << (rows * columns)
    step = -(-total // count)
    return [(rows, columns, offset, first, min(first + step, total))
            for first in range(0, total, step)]


def test_closure_classes_of_every_image():
    # Images at column 0 and at the right edge of the line. Two Contains
    # candidates need 4 rows by 9 columns, so the outer class is left to the
    # random and nested images.
    tally = in_workers(every_image, exhaustive_shares(EXHAUSTIVE_ROWS, EXHAUSTIVE_COLUMNS, 0)
                       + exhaustive_shares(RIGHT_EDGE_ROWS, EXHAUSTIVE_COLUMNS,
                                           4096 - EXHAUSTIVE_COLUMNS))
    assert tally.misses == []

    seen = tally.seen
    for outcome in ((MISS, False), (END_INSIDE, True),
                    (CONTAINS_INNER, False), (CONTAINS_INNER, True)):
        assert seen[outcome] > 0, outcome
    for name in ("a-(s-1)", "a-(e+1)", "b-(s-1)", "b-(e+1)"):
        for offset in (-1, 0, 1):
            assert seen[name, offset] > 0, (name, offset)

    # Reach ends beyond the line at both edges
    assert seen["last run from", 0] > 0
    assert seen["last run to", 4095] > 0


def canvas_stream(seed):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases

    # The same draws as the random run of the case generator
    rng = random.Random(seed)
    tally = ClassTally()
    for height, shapes in ((90, 260), (80, 230)):
        canvas = gen_cases.random_canvas(rng, height, shapes)
        lines = [canvas.runs(y) for y in range(canvas.height)]
        feed_checked(ShapeModel(), lines, tally, f"canvas seed {seed} height {height}")
    return tally


def nested_image(seed, height=40, width=200):
    rng = random.Random(seed)
    pixels = [[0] * width for _ in range(height)]

    def paint(y, x0, x1):
        if 0 <= y < height:
            for x in range(max(0, x0), min(width - 1, x1) + 1):
                pixels[y][x] = 1

    # Groups of nested cups with a probe run below or inside
    for _ in range(rng.randint(4, 12)):
        depth = rng.randint(1, 6)
        left = rng.randrange(width - 8)
        right = left + rng.randint(4 * depth + 4, 4 * depth + 24)
        top = rng.randrange(height - 4)
        bottom = min(height - 2, top + rng.randint(2 * depth + 1, 2 * depth + 16))
        for _ in range(depth):
            if right - left < 4 or bottom <= top:
                break
            paint(top, left, right)
            leg_bottom = bottom if rng.random() < 0.8 else bottom - rng.randint(1, 3)
            for y in range(top + 1, leg_bottom + 1):
                paint(y, left, left + rng.randint(0, 1))
                paint(y, right - rng.randint(0, 1), right)
            left += rng.randint(2, 4)
            right -= rng.randint(2, 4)
            top += 2
        x = rng.randint(min(left, right) - 2, max(left, right) + 2)
        y = bottom + 1 if rng.random() < 0.7 else rng.randint(min(top, bottom), bottom)
        paint(y, x, x + rng.randint(0, 3))

    for _ in range(rng.randint(0, 40)):
        x = rng.randrange(width)
        paint(rng.randrange(height), x, x + rng.randint(0, 3))
    return pixels


def nested_stream(seeds):
    tally = ClassTally()
    for seed in seeds:
        lines = [image_runs(row) for row in nested_image(seed)]
        feed_checked(ShapeModel(), lines, tally, f"nested seed {seed}")
    return tally


def test_closure_classes_of_random_canvases():
    tally = in_workers(canvas_stream, range(1200, 1250))
    assert tally.misses == []
    assert tally.seen[MISS, False] > 1000
    assert tally.seen[END_INSIDE, True] > 1000
    assert tally.seen[CONTAINS_INNER, True] > 100


def test_closure_classes_of_nested_images():
    shares = [range(first, first + 25) for first in range(0, 600, 25)]
    tally = in_workers(nested_stream, shares)
    assert tally.misses == []
    for outcome in ((MISS, False), (END_INSIDE, True), (CONTAINS_OUTER, False),
                    (CONTAINS_INNER, False), (CONTAINS_INNER, True)):
        assert tally.seen[outcome] > 50, outcome
    assert tally.seen["lines with two or more Contains"] > 50


def nested_cups(depth, x0, probe):
    # Cup i spans columns 2i to width-1-2i from row 2i down to the last row
    width = 4 * depth + 3
    height = 2 * depth + 1
    pixels = [[0] * (width + 12) for _ in range(height)]
    for cup in range(depth):
        left = 2 * cup
        right = width - 1 - 2 * cup
        pixels[2 * cup][left + 4:right + 5] = [1] * (right - left + 1)
        for y in range(2 * cup + 1, height):
            pixels[y][left + 4] = 1
            pixels[y][right + 4] = 1

    # Innermost cup closed below, or a dot under its top
    inner = 2 * depth - 2
    if probe == "closed":
        pixels[height - 1][inner + 4:inner + 11] = [1] * 7
    else:
        pixels[height - 1][inner + 6] = 1

    # A post on the left that an earlier run touches, and a dot on the right
    pixels[height - 1][0] = 1
    pixels[height - 1][width + 8] = 1

    lines = [[(x0 + start, x0 + end) for start, end in image_runs(row)] for row in pixels]
    center = x0 + 4 + width // 2
    lines.append([(x0, x0), (center, center)])
    return lines, height


@pytest.mark.parametrize("depth", [3, 5])
@pytest.mark.parametrize("probe", ["dot", "closed"])
def test_nested_candidates(depth, probe):
    x0 = 1000
    lines, height = nested_cups(depth, x0, probe)
    model = ShapeModel()
    for runs in lines[:-1]:
        feed_line(model, runs)
    result = feed_line(model, lines[-1])
    assert class_misses(result) == []

    # Cups open at row 2i and column x0 + 4 + 2i
    width = 4 * depth + 3
    inner = (2 * depth - 2, x0 + 2 * depth + 2)
    dot = (height - 1, x0 + 2 * depth + 4)
    far = (height - 1, x0 + width + 8)
    expected = {(2 * cup, x0 + 4 + 2 * cup): CONTAINS_OUTER for cup in range(depth - 1)}
    expected[inner] = CONTAINS_INNER
    expected[far] = MISS
    if probe == "dot":
        expected[dot] = END_INSIDE
    assert result.classes == expected
    assert result.touched_by_last == ({dot} if probe == "dot" else {inner})
    assert result.extents[inner] == (x0 + 2 * depth + 2, x0 + 2 * depth + 8)
    assert result.last_run == (x0 + 2 * depth + 5, x0 + 2 * depth + 5)

    counts = Counter(result.classes.values())
    assert counts[CONTAINS_OUTER] == depth - 1
    assert counts[CONTAINS_INNER] == 1
    assert len(result.descriptors) == depth + (1 if probe == "dot" else 0)


def test_closure_class_table():
    extents = {"left": (0, 7), "left touch": (0, 9), "right touch": (13, 20),
               "right": (14, 20), "inner": (8, 14), "outer": (5, 20), "left edge": (0, 8)}
    assert closure_classes(extents, (10, 12)) == {
        "left": MISS, "left edge": MISS, "left touch": END_INSIDE, "right touch": END_INSIDE,
        "right": MISS, "inner": CONTAINS_INNER, "outer": CONTAINS_OUTER}
    assert set(closure_classes(extents, None).values()) == {MISS}


def test_closure_classes_after_joins_and_discarded_end_word():
    model = ShapeModel()
    feed_line(model, [(10, 10), (12, 12), (20, 20), (24, 24), (40, 40)])

    # The first run joins two objects, the last run joins two candidates
    result = feed_line(model, [(10, 12), (21, 23)])
    assert result.classes == {(0, 20): END_INSIDE, (0, 24): END_INSIDE, (0, 40): MISS}
    assert result.touched_by_last == {(0, 20), (0, 24)}
    assert len(result.descriptors) == 1

    # A malformed end word leaves no last run, so every candidate closes
    model.push(run_word(10, 12))
    result = model.push(run_word(11, 30, last=True))
    assert result.last_run is None
    assert result.classes == {(0, 20): MISS}
    assert len(result.descriptors) == 1


def test_closure_classes_of_rejected_last_run():
    # A cup and 63 dots fill every object place
    model = ShapeModel()
    feed_line(model, [(0, 6)])
    feed_line(model, [(0, 0), (6, 6)] + [(10 + 4 * k, 10 + 4 * k) for k in range(63)])

    # Rule 7 rejects a last run inside the cup, which is classed but touches nothing
    result = feed_line(model, [(3, 3)])
    assert model.status()["rejected"] == 1
    assert result.last_run == (3, 3)
    assert result.classes[(0, 0)] == CONTAINS_INNER
    assert Counter(result.classes.values()) == {MISS: 63, CONTAINS_INNER: 1}
    assert result.touched_by_last == set()
    assert class_misses(result) == []
    assert len(result.descriptors) == 64

    # Rule 6 discards a last run inside a cup, so the cup is a Miss
    model = ShapeModel()
    feed_line(model, [(2000, 2006)])
    feed_line(model, [(2000, 2000), (2006, 2006)])
    result = feed_line(model, [(4 * k, 4 * k) for k in range(256)] + [(2003, 2003)])
    assert model.status()["rejected"] == 193 + 1
    assert result.last_run is None
    assert result.classes == {(0, 2000): MISS}
    assert class_misses(result) == []
    assert len(result.descriptors) == 1


# ---------------------------------------------------------------------------
# Committed case files
# ---------------------------------------------------------------------------

CASE_DIRECTORY = Path(__file__).resolve().parent / "cases"


def test_case_files_are_current(tmp_path):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases

    for name, build in gen_cases.CASES.items():
        build().write(tmp_path)
        for suffix in (".stim", ".exp"):
            fresh = (tmp_path / f"{name}{suffix}").read_text()
            committed = (CASE_DIRECTORY / f"{name}{suffix}").read_text()
            assert fresh == committed, f"{name}{suffix} differs from the generator"


def case_file_lines(path):
    lines = path.read_text().splitlines()

    # An optional title line names the generator
    if lines and lines[0].startswith("//"):
        assert lines[0].startswith(f"// {path.stem}: written by tests/gen_cases.py")
        lines = lines[1:]
    return "\n".join(lines).split()


def highest_opcode():
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases

    return max(value for name, value in vars(gen_cases).items() if name.startswith("OP_"))


@pytest.mark.parametrize("path", sorted(CASE_DIRECTORY.glob("*.exp")), ids=lambda p: p.stem)
def test_expected_file_format(path):
    lines = case_file_lines(path)
    assert lines[-1] == "f" * 36
    groups = [int(line, 16) >> 128 for line in lines[:-1]]
    assert all(len(line) == 36 for line in lines)
    assert groups == sorted(groups)
    assert sorted(set(groups)) == list(range(len(set(groups))))


@pytest.mark.parametrize("path", sorted(CASE_DIRECTORY.glob("*.stim")), ids=lambda p: p.stem)
def test_stimulus_file_format(path):
    lines = case_file_lines(path)
    assert lines[-1] == "f" * 16
    assert all(len(line) == 16 for line in lines)
    highest = highest_opcode()
    assert all(int(line, 16) >> 56 <= highest for line in lines[:-1])
