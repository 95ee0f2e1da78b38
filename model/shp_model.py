# ===========================================================================
# shp_model.py : descriptor-exact reference model of Cavelo-SHP
# ===========================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Run word
# ---------------------------------------------------------------------------

COLUMN_MASK = 0xFFF
LAST_BIT = 1 << 24
EMPTY_BIT = 1 << 25
FLUSH_BIT = 1 << 26
RESERVED_MASK = 0x1F << 27

MAX_RUNS_PER_LINE = 256
MAX_OPEN_OBJECTS = 64

# ---------------------------------------------------------------------------
# Object frame and hull chains
# ---------------------------------------------------------------------------

FRAME_COLUMNS = 256
FRAME_ROWS = 64
ANCHOR_OFFSET = 128
CHAIN_LENGTH = 8
LEFT = 0
RIGHT = 1

# ---------------------------------------------------------------------------
# Descriptor field limits
# ---------------------------------------------------------------------------

LINE_FIELD_MODULO = 2048
HEIGHT_LIMIT = 127
AREA_LIMIT = 65535
PERIMETER_LIMIT = 4095
WIDTH_SQ_LIMIT = 4095
RECT_AREA_LIMIT = 16383
DEFECT_LIMIT = 63
BIN_LIMIT = 7
BIN_COUNT = 8

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

REG_ID = 0x000
REG_THRESHOLD = 0x004
REG_CONFIG_STATE = 0x008
REG_STAT_MALFORMED = 0x010
REG_STAT_REJECTED = 0x014
REG_STAT_SUPPRESSED = 0x018
REG_STAT_DESCRIPTORS = 0x01C
REG_STAT_LINES = 0x020

ID_VALUE = 0x53480100
THRESHOLD_MASK = 0x007FFFFF
COUNTER_MASK = 0xFFFF
LINE_COUNTER_MASK = 0xFFFF

STATUS_REGISTERS = {
    REG_STAT_MALFORMED: "malformed",
    REG_STAT_REJECTED: "rejected",
    REG_STAT_SUPPRESSED: "suppressed",
    REG_STAT_DESCRIPTORS: "descriptors",
    REG_STAT_LINES: "lines",
}


def run_word(start, end, last=False, flush=False):
    word = (start & COLUMN_MASK) | ((end & COLUMN_MASK) << 12)
    if last:
        word |= LAST_BIT
    if flush:
        word |= FLUSH_BIT
    return word


def empty_word(flush=False):
    return EMPTY_BIT | (FLUSH_BIT if flush else 0)


# ---------------------------------------------------------------------------
# Hull chains
# ---------------------------------------------------------------------------

def cross(a, b, p):
    return (b[0] - a[0]) * (p[1] - a[1]) - (b[1] - a[1]) * (p[0] - a[0])


def add_point(chain, point, side):
    while len(chain) >= 2:
        turn = cross(chain[-2], chain[-1], point)
        if (side == LEFT and turn >= 0) or (side == RIGHT and turn <= 0):
            chain.pop()
        else:
            break

    if len(chain) == CHAIN_LENGTH:
        chain[CHAIN_LENGTH - 1] = point
    else:
        chain.append(point)


def rebuild_chain(vertices, side):
    outer = {}
    for x, y in vertices:
        if y not in outer:
            outer[y] = x
        elif side == LEFT:
            outer[y] = min(outer[y], x)
        else:
            outer[y] = max(outer[y], x)

    chain = []
    for y in sorted(outer):
        add_point(chain, (outer[y], y), side)
    return chain


# ---------------------------------------------------------------------------
# Shape measurements
# ---------------------------------------------------------------------------

def width_and_rectangle(polygon):
    count = len(polygon)
    width_best = None
    rect_best = None

    for i in range(count):
        ax, ay = polygon[i]
        bx, by = polygon[(i + 1) % count]
        dx = bx - ax
        dy = by - ay
        q = dx * dx + dy * dy
        if q == 0:
            continue

        extent = 0
        dot_min = None
        dot_max = None
        for vx, vy in polygon:
            rx = vx - ax
            ry = vy - ay
            cr = dx * ry - dy * rx
            dt = dx * rx + dy * ry
            extent = max(extent, abs(cr))
            dot_min = dt if dot_min is None else min(dot_min, dt)
            dot_max = dt if dot_max is None else max(dot_max, dt)

        # Ratios compare by cross-multiplication, and a tie keeps the lower edge
        width_num = extent * extent
        if width_best is None or width_num * width_best[1] < width_best[0] * q:
            width_best = (width_num, q)
        rect_num = (dot_max - dot_min) * extent
        if rect_best is None or rect_num * rect_best[1] < rect_best[0] * q:
            rect_best = (rect_num, q)

    if width_best is None:
        return 0, 0
    width_sq = min(width_best[0] // width_best[1], WIDTH_SQ_LIMIT)
    rect_area = min(rect_best[0] // rect_best[1], RECT_AREA_LIMIT)
    return width_sq, rect_area


def deepest_defect(left_chain, right_chain, left_edges, right_edges):
    best_num = 0
    best_den = 1

    for side, chain, edges in ((LEFT, left_chain, left_edges),
                               (RIGHT, right_chain, right_edges)):
        if len(chain) < 2:
            continue
        for y, edge in enumerate(edges):
            k = 0
            while k + 1 < len(chain) - 1 and chain[k + 1][1] <= y:
                k += 1
            x0, y0 = chain[k]
            x1, y1 = chain[k + 1]
            d = y1 - y0
            if side == LEFT:
                num = (edge - x0) * d - (x1 - x0) * (y - y0)
            else:
                num = (x1 - x0) * (y - y0) - (edge - x0) * d
            if num * best_den > best_num * d:
                best_num = num
                best_den = d

    return min(best_num // best_den, DEFECT_LIMIT)


def curvature_histogram(left_edges, right_edges):
    bins = [0] * BIN_COUNT
    for y in range(1, len(left_edges) - 1):
        left_k = left_edges[y + 1] - 2 * left_edges[y] + left_edges[y - 1]
        right_k = -(right_edges[y + 1] - 2 * right_edges[y] + right_edges[y - 1])
        for k in (left_k, right_k):
            k = max(-4, min(3, k))
            bins[k + 4] = min(bins[k + 4] + 1, BIN_LIMIT)
    return bins


# ---------------------------------------------------------------------------
# Closure classes
# ---------------------------------------------------------------------------

MISS = "miss"
END_INSIDE = "end_inside"
CONTAINS_OUTER = "contains_outer"
CONTAINS_INNER = "contains_inner"


# The extents map each candidate's key to the lowest start and highest end of
# its runs on the line above. Without a last run (an empty line, or a last run
# discarded by rules 4 to 6) every candidate is a Miss.
def closure_classes(extents, last_run):
    if last_run is None:
        return {key: MISS for key in extents}

    start, end = last_run
    classes = {}
    contains = []
    for key, (low, high) in extents.items():
        if high < start - 1 or low > end + 1:
            classes[key] = MISS
        elif start - 1 <= low <= end + 1 or start - 1 <= high <= end + 1:
            classes[key] = END_INSIDE
        else:
            classes[key] = CONTAINS_OUTER
            contains.append(key)

    # Extents of two objects never start on one column, so the highest is unique
    if contains:
        inner = max(contains, key=lambda key: extents[key][0])
        classes[inner] = CONTAINS_INNER
    return classes


# ---------------------------------------------------------------------------
# Descriptor packing
# ---------------------------------------------------------------------------

DESCRIPTOR_FIELDS = (
    ("x_min", 0, 12),
    ("x_max", 12, 12),
    ("first_line", 24, 11),
    ("height", 35, 7),
    ("area", 42, 16),
    ("perimeter", 58, 12),
    ("width_sq", 70, 12),
    ("rect_area", 82, 14),
    ("defect", 96, 6),
    ("curvature", 102, 24),
    ("oversize", 126, 1),
    ("flushed", 127, 1),
)


def pack_descriptor(fields):
    value = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        part = fields.get(name, 0)
        if part < 0 or part >> width:
            raise ValueError(f"{name} = {part} does not fit {width} bits")
        value |= part << low
    return value


def unpack_descriptor(value):
    fields = {}
    for name, low, width in DESCRIPTOR_FIELDS:
        fields[name] = (value >> low) & ((1 << width) - 1)
    fields["bins"] = [(fields["curvature"] >> (3 * b)) & 7 for b in range(BIN_COUNT)]
    return fields


# ---------------------------------------------------------------------------
# Objects and runs
# ---------------------------------------------------------------------------

@dataclass
class Run:
    start: int
    end: int
    label: int


@dataclass
class ShapeObject:
    label: int
    first_index: int
    first_number: int
    opening_start: int
    anchor: int
    x_min: int
    x_max: int
    area: int = 0
    perimeter: int = 0
    oversize: bool = False
    last_index: int = -1
    rows: dict = field(default_factory=dict)
    left_chain: list = field(default_factory=list)
    right_chain: list = field(default_factory=list)

    def raster_key(self):
        return (self.first_index, self.opening_start)

    def frame_holds(self, x_low, x_high):
        return x_low >= self.anchor and x_high <= self.anchor + FRAME_COLUMNS - 1


@dataclass
class LineEnd:
    descriptors: list
    suppressed: list
    status: dict
    flushed: bool
    classes: dict = field(default_factory=dict)
    touched_by_last: set = field(default_factory=set)
    extents: dict = field(default_factory=dict)
    last_run: tuple = None


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

class ShapeModel:
    def __init__(self):
        self.threshold = 0
        self.core_threshold = 0
        self.line_index = 0
        self.ambiguities = []
        self.core_reset()

    # -- resets and configuration --------------------------------------------

    def core_reset(self):
        self.core_threshold = self.threshold
        self.line_number = 0
        self.counters = {name: 0 for name in STATUS_REGISTERS.values()}
        self.objects = {}
        self.next_label = 0
        self.previous_runs = []
        self.current_runs = []
        self._start_line()

    def apb_reset(self):
        self.threshold = 0
        self.core_threshold = 0

    def apb_write(self, offset, value):
        if offset == REG_THRESHOLD:
            self.threshold = value & THRESHOLD_MASK
            self.core_threshold = self.threshold

    def read_register(self, offset):
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_THRESHOLD:
            return self.threshold
        # The model is read at quiet points, after every copy has landed
        if offset == REG_CONFIG_STATE:
            return 0
        if offset in STATUS_REGISTERS:
            return self.counters[STATUS_REGISTERS[offset]]
        return 0

    def status(self):
        return dict(self.counters)

    def open_count(self):
        return len(self.objects)

    # -- run words -----------------------------------------------------------

    def push(self, word):
        if word & RESERVED_MASK:
            self._count("malformed")
            return None

        if word & EMPTY_BIT:
            return self._end_line(flush=bool(word & FLUSH_BIT), last_run=None, last_kept=False)

        # A word counts once as malformed, whichever rules it breaks
        flush_misplaced = bool(word & FLUSH_BIT)
        start = word & COLUMN_MASK
        end = (word >> 12) & COLUMN_MASK
        kept_before = len(self.current_runs)
        last_run = None

        run_malformed = False
        if start > end:
            run_malformed = True
        elif self.previous_end is not None and start <= self.previous_end + 1:
            run_malformed = True
        else:
            self.previous_end = end
            rejected_before = self.counters["rejected"]
            if self.kept_runs >= MAX_RUNS_PER_LINE:
                self._count("rejected")
            else:
                self.kept_runs += 1
                self._label(start, end)
                last_run = (start, end)
            if flush_misplaced and self.counters["rejected"] != rejected_before:
                self.ambiguities.append("a word breaks rule 3 and rule 6 or 7")

        if flush_misplaced and run_malformed:
            self.ambiguities.append("a word breaks rule 3 and rule 4 or 5")
        if flush_misplaced or run_malformed:
            self._count("malformed")

        if word & LAST_BIT:
            return self._end_line(flush=False, last_run=last_run,
                                  last_kept=len(self.current_runs) > kept_before)
        return None

    # -- labeling ------------------------------------------------------------

    def _label(self, start, end):
        touched = []
        reached = set()
        for index, run in enumerate(self.previous_runs):
            if run.start <= end + 1 and run.end >= start - 1:
                touched.append(run)
                reached.add(self.line_start_labels[index])

        if not touched:
            if len(self.objects) >= MAX_OPEN_OBJECTS:
                self._count("rejected")
                return
            target = self._open(start, end)
        else:
            target = None
            for run in touched:
                other = self.objects[run.label]
                if target is None:
                    target = other
                elif other is not target:
                    target = self._join(target, other)

        overlap = sum(max(0, min(end, run.end) - max(start, run.start) + 1)
                      for run in touched)
        length = end - start + 1
        target.area += length
        target.perimeter += 2 * length + 2 - 2 * overlap
        target.x_min = min(target.x_min, start)
        target.x_max = max(target.x_max, end)
        if not target.frame_holds(start, end):
            target.oversize = True
        self.current_runs.append(Run(start, end, target.label))
        self.run_reaches.append(reached)

    def _open(self, start, end):
        label = self.next_label
        self.next_label += 1
        shape = ShapeObject(label=label,
                            first_index=self.line_index,
                            first_number=self.line_number,
                            opening_start=start,
                            anchor=start - ANCHOR_OFFSET,
                            x_min=start,
                            x_max=end)
        self.objects[label] = shape
        return shape

    def _join(self, first, second):
        if first.raster_key() <= second.raster_key():
            survivor, absorbed = first, second
        else:
            survivor, absorbed = second, first

        survivor.area += absorbed.area
        survivor.perimeter += absorbed.perimeter
        survivor.x_min = min(survivor.x_min, absorbed.x_min)
        survivor.x_max = max(survivor.x_max, absorbed.x_max)

        # An absorbed object that left its own frame keeps the flag
        holds = survivor.frame_holds(absorbed.x_min, absorbed.x_max)
        if absorbed.oversize and holds and not survivor.oversize:
            self.ambiguities.append("an oversize object is absorbed into a frame that holds it")
        if absorbed.oversize or not holds:
            survivor.oversize = True

        for index, (left, right) in absorbed.rows.items():
            if index in survivor.rows:
                old_left, old_right = survivor.rows[index]
                survivor.rows[index] = (min(old_left, left), max(old_right, right))
            else:
                survivor.rows[index] = (left, right)

        if not survivor.oversize:
            shift_x = absorbed.anchor - survivor.anchor
            shift_y = absorbed.first_index - survivor.first_index
            for side in (LEFT, RIGHT):
                own = survivor.left_chain if side == LEFT else survivor.right_chain
                theirs = absorbed.left_chain if side == LEFT else absorbed.right_chain
                moved = [(x + shift_x, y + shift_y) for x, y in theirs]
                chain = rebuild_chain(own + moved, side)
                if side == LEFT:
                    survivor.left_chain = chain
                else:
                    survivor.right_chain = chain

        for run in self.previous_runs + self.current_runs:
            if run.label == absorbed.label:
                run.label = survivor.label
        del self.objects[absorbed.label]
        return survivor

    # -- line end ------------------------------------------------------------

    def _start_line(self):
        self.kept_runs = 0
        self.previous_end = None

        # Joins rewrite labels during the line, so the classes use these copies
        self.line_start_labels = [run.label for run in self.previous_runs]
        self.line_start_keys = {label: shape.raster_key()
                                for label, shape in self.objects.items()}
        self.run_reaches = []

    # A last run that rule 7 rejects is still classed, and touches nothing
    def _closure_classes(self, last_run, last_kept):
        # Objects reached by an earlier run of the line are not candidates
        reaches = self.run_reaches[:-1] if last_kept else self.run_reaches
        earlier = set().union(*reaches)
        candidates = set(self.line_start_keys) - earlier

        extents = {}
        for run, label in zip(self.previous_runs, self.line_start_labels):
            if label not in candidates:
                continue
            key = self.line_start_keys[label]
            if key in extents:
                low, high = extents[key]
                extents[key] = (min(low, run.start), max(high, run.end))
            else:
                extents[key] = (run.start, run.end)

        touched = set()
        if last_kept:
            touched = {self.line_start_keys[label]
                       for label in self.run_reaches[-1] & candidates}
        return closure_classes(extents, last_run), touched, extents

    def _end_line(self, flush, last_run, last_kept):
        index = self.line_index
        classes, touched_by_last, candidates = self._closure_classes(last_run, last_kept)

        # Rows and hull points
        extents = {}
        for run in self.current_runs:
            if run.label in extents:
                left, right = extents[run.label]
                extents[run.label] = (min(left, run.start), max(right, run.end))
            else:
                extents[run.label] = (run.start, run.end)

        for label, (left, right) in extents.items():
            shape = self.objects[label]
            shape.rows[index] = (left, right)
            shape.last_index = index
            y = index - shape.first_index
            if y >= FRAME_ROWS:
                shape.oversize = True
            if not shape.oversize:
                add_point(shape.left_chain, (left - shape.anchor, y), LEFT)
                add_point(shape.right_chain, (right - shape.anchor, y), RIGHT)

        # Closures
        closing = [shape for shape in self.objects.values() if shape.last_index != index]
        closing.sort(key=ShapeObject.raster_key)
        descriptors = []
        suppressed = []
        for shape in closing:
            del self.objects[shape.label]
            value = self._describe(shape, flush)
            if self._suppressed(value):
                self._count("suppressed")
                suppressed.append(value)
            else:
                self._count("descriptors")
                descriptors.append(value)

        self._count("lines")
        if flush:
            self.line_number = 0
        else:
            self.line_number = (self.line_number + 1) & LINE_COUNTER_MASK
        self.line_index += 1
        self.previous_runs = self.current_runs
        self.current_runs = []
        self._start_line()
        return LineEnd(descriptors, suppressed, self.status(), flush,
                       classes, touched_by_last, candidates, last_run)

    def _suppressed(self, value):
        fields = unpack_descriptor(value)
        min_area = self.core_threshold & 0xFFFF
        min_height = (self.core_threshold >> 16) & 0x7F
        return fields["area"] < min_area or fields["height"] < min_height

    def _describe(self, shape, flush):
        height = shape.last_index - shape.first_index + 1
        fields = {
            "x_min": shape.x_min,
            "x_max": shape.x_max,
            "first_line": shape.first_number % LINE_FIELD_MODULO,
            "height": min(height, HEIGHT_LIMIT),
            "area": min(shape.area, AREA_LIMIT),
            "perimeter": min(shape.perimeter, PERIMETER_LIMIT),
            "oversize": int(shape.oversize),
            "flushed": int(flush),
        }
        if not shape.oversize:
            fields.update(self._shape_fields(shape, height))
        return pack_descriptor(fields)

    def _shape_fields(self, shape, height):
        left_edges = []
        right_edges = []
        for y in range(height):
            left, right = shape.rows[shape.first_index + y]
            left_edges.append(left - shape.anchor)
            right_edges.append(right - shape.anchor)

        polygon = shape.left_chain + shape.right_chain[::-1]
        width_sq, rect_area = width_and_rectangle(polygon)
        defect = deepest_defect(shape.left_chain, shape.right_chain,
                                left_edges, right_edges)
        bins = curvature_histogram(left_edges, right_edges)
        curvature = 0
        for b, count in enumerate(bins):
            curvature |= count << (3 * b)
        return {
            "width_sq": width_sq,
            "rect_area": rect_area,
            "defect": defect,
            "curvature": curvature,
        }

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK
