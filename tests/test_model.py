# ===========================================================================
# test_model.py : hand-worked checks of the reference model
# ===========================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from shp_model import (  # noqa: E402
    REG_STAT_DESCRIPTORS,
    REG_STAT_LINES,
    REG_STAT_MALFORMED,
    REG_STAT_REJECTED,
    REG_STAT_SUPPRESSED,
    REG_THRESHOLD,
    ShapeModel,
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


@pytest.mark.parametrize("path", sorted(CASE_DIRECTORY.glob("*.exp")), ids=lambda p: p.stem)
def test_expected_file_format(path):
    lines = path.read_text().split()
    assert lines[-1] == "f" * 36
    groups = [int(line, 16) >> 128 for line in lines[:-1]]
    assert all(len(line) == 36 for line in lines)
    assert groups == sorted(groups)
    assert sorted(set(groups)) == list(range(len(set(groups))))


@pytest.mark.parametrize("path", sorted(CASE_DIRECTORY.glob("*.stim")), ids=lambda p: p.stem)
def test_stimulus_file_format(path):
    lines = path.read_text().split()
    assert lines[-1] == "f" * 16
    assert all(len(line) == 16 for line in lines)
    assert all(int(line, 16) >> 56 <= 0x0B for line in lines[:-1])
