.. ===========================================================================
.. specification.rst : Cavelo-SHP datasheet and design specification
.. ===========================================================================

=========================
Cavelo-SHP Specification
=========================

1 Design
========

Cavelo-SHP measures every object that one line-scan camera of a grain sorter
sees. Runs of object pixels arrive from the west, one 32-bit word a cycle. A
labeling unit links them into objects, a boundary unit and two hull engines
keep each object's edges and hull, and when an object closes a measurement
lane computes its shape. A 128-bit descriptor leaves on the east edge for the
ejector scheduler. APB on its own clock sets thresholds and reads status.

The block is one flat level, ``shp``, on sky130hd with 14 sky130 SRAM
macros, and closes setup on an aged slow library. The ports, the run word,
the descriptor, the registers and the resets are specified in the Cavelo-SHP
Interfaces document. The unit ports and schedules are in the Cavelo-SHP
Units document.

The figures that set the architecture are derived below.

=====================  ==================  ===========================================
Figure                 Value               Derivation
=====================  ==================  ===========================================
Core clock             100 MHz (10 ns)     requirement
Line time              2,000 cycles        100 MHz / 50,000 lines/s
Runs per line          256 at most         requirement
Open objects           64                  requirement, 6-bit slot
Lane period            159 cycles          result 156 cycles after start, handed over
                                           and seen free by dispatch 3 cycles later
Lanes, ``LANES``       2 (2 to 7)          nearest the planned 85,000 cells, 4.2
Row clear              5,090 cycles        31 lane periods and the 160 cycles of the
                                           measurement, measured for two lanes
Closure latency        167 cycles          from the edge that takes the end word,
                                           every closure with no other closure
                                           pending; from the first offer at most
                                           10,000, so the 180 cycles of the
                                           requirements are missed (section 4.1)
Line work              inside 2,000 (aim)  all that one line causes; some shapes
                                           take longer and hold the next end word
                                           (section 4.4)
=====================  ==================  ===========================================

The RTL was frozen at commit 5540043 for releases 1.0 and 1.1. The freeze
was lifted for one change only, because release 1.1 missed the closure
latency bound of 180 cycles of the requirements in some cases (cancelled
speculative candidates that held lanes, and end words that waited inside
the block). That change, the closure classes of section 3.3, the lanes
freed at a cancel of section 3.5 and the end-word gate of section 4.1,
makes release 1.2, and the RTL is frozen again at commit 5039ddb.

2 Function
==========

Each run word is checked, and a kept run is labelled against the runs of the
line above. Runs that touch (8-connected) belong to one object, and a run
that touches several objects joins them. An object closes at the end of the
first line that holds none of its runs. Its descriptor gives the bounding
box, first line, height, area and crack perimeter, and from its edge rows
and hull chains the squared minimum width, the area of the minimum-area
bounding rectangle, the deepest convexity defect and an 8-bin curvature
histogram. Objects below the area or height thresholds are counted instead
of sent. The exact rules, with every overflow and malformed input, are in
the Cavelo-SHP Interfaces document, sections 2 to 5.

3 Units and Pipeline
====================

The units, in data-flow order, are listed below with the plan's cell
estimates. The measured counts are in the run record of the first
synthesis.

=====================  =========================  ======  ======================================
Unit                   Module                     Copies  Function
=====================  =========================  ======  ======================================
Run input              ``shp_run_in``             1       skid buffer, word checks, line counter
Labeling               ``shp_label``              1       overlap test, label tables, merges,
                                                          slot life cycle, closures
Boundary               ``shp_boundary``           1       records, row edges, edge-row and record
                                                          writes, merge buffer
Hull engine            ``shp_hull``               2       left and right chains, grow and join
Dispatch               ``shp_dispatch``           1       closure queue, speculation, lane starts
Read fabric            ``shp_read_fabric``        1       read rotation, capture beside each macro,
                                                          broadcast
Measurement lane       ``shp_lane``               LANES   record, hull and row fetch, calipers,
                                                          defect, curvature, descriptor
Descriptor output      ``shp_desc_out``           1       ordering, thresholds, output register
APB and crossings      ``shp_apb``, ``shp_cdc``   1       registers, configuration and status
Top                    ``shp``                    1       instances, wrappers, gates, resets
=====================  =========================  ======  ======================================

3.1 Labeling
------------

The labeling loop takes runs in arrival order. The runs of the line above
are read from the line memory one word ahead of use. For each run the loop
skips runs of the line above that end left of the run, and takes every run
that touches it. The first touched object gives the run its slot, and each
further object is joined into the one whose opening run comes first in
raster order. Joins leave the loop as merge events ahead of the run's own
event, and each stalls the loop for a fixed number of cycles.

Stored runs carry a label of a generation bit and a slot. New objects of a
line cannot be joined in that line, so their labels always name their own
slot. Labels of objects that were open when the line began map to slots
through a 64-entry table and its copy for the line above. A join rewrites
every table entry of the absorbed slot in one cycle, so stored runs never
name a freed slot.

3.2 Slot Life Cycle
-------------------

A slot is free, open or held. A run that touches nothing opens an object in
the lowest free slot. A slot is held when its object is absorbed by a join
or closes, and returns to the free list only when every hold is released.
A join's hold is released once the boundary unit has folded the absorbed
rows into the survivor and both hull engines are idle with no command
waiting, which behind a queue of hull commands is after the last of them;
the boundary unit then frees every such slot, one a cycle. A join whose
result is oversize sends no hull command and does not wait for the
engines. A lane's hold is released when the lane's last read of the slot
has returned. A speculative closure that is cancelled keeps the slot open.

When 64 objects are open a new object is rejected. When fewer are open but
no slot is free, because closed slots wait for lanes, the loop waits and
the input stalls. A closed slot waits at most until its lane has read it.
With two lanes the last closure of a row of 64 starts 31 lane periods after
the first and has read its object about 116 cycles later, so the worst
input stall is about 31 x 159 + 116 = 5,045 cycles. It happens only when a
line opens a new object while fewer slots are free than new objects, that
is when a row of closures is followed at once by new objects (design review
finding R1). The stall holds ``run_ready`` low and loses nothing.

3.3 Closure and Speculation
---------------------------

At the end word of line N a candidate is a slot that was open when line N
began and that no earlier run of line N has touched. Every candidate holds
runs on line N-1, since an object closes at the end of the first line
without runs. Its extent [a, b] is the lowest ``start`` and the highest
``end`` of those runs. For an empty or flush line, or an end word whose run
was discarded by checks 4 to 6 of the Cavelo-SHP Interfaces, section 2.1,
every candidate closes for certain. A last run that check 7 rejects touches
no object, so it finds no candidate of class End inside, and every
candidate again closes (the speculative one after the scan). Otherwise let [s, e] be
the last run. It touches a run [p, q] of line N-1 exactly when [p, q] meets
its reach R = [s-1, e+1]. Each candidate falls in one of three classes.

==================  ===========================================  ==============================
Class               Extent                                       Outcome
==================  ===========================================  ==============================
Miss                b < s-1 or a > e+1                           closes for certain
End inside          a or b lies in R                             not closed: the run that
                                                                 begins at a or ends at b meets
                                                                 R, so the last run touches it
Contains            a < s-1 and b > e+1                          innermost (highest a):
                                                                 speculative; every other one:
                                                                 closes for certain
==================  ===========================================  ==============================

**Lemma (no interleaving).** Two objects X and Y that are open when line N
begins have no runs x1, y1, x2, y2 on line N-1 in that column order. Each
object is 8-connected in the rows up to N-1, so an 8-path inside X joins
x1 to x2 and one inside Y joins y1 to y2, both in the rows up to N-1 with
their ends on row N-1. Ends that alternate along the boundary row force the
two paths to cross, and two crossing 8-paths always hold a pixel of each
that are equal or 8-adjacent (a diagonal step of one path has the other
path's pixel 4-adjacent to it). X and Y would then be one object. Runs
that the checks discard are background, so the lemma holds for the kept
pixels, which are what labeling joins.

It follows that two extents are disjoint or that one object lies inside a
single gap between two consecutive runs of the other: if the first run of
Y lies in a gap of X, a run of Y beyond the end of that gap would give
x1 < y1 < x2 < y2.

**At most one speculative closure a line.** Let X and Y be two candidates of
class Contains, with a_X < a_Y. Their extents both hold R, so they are not
disjoint, and Y lies inside one gap G of X. Then R lies strictly inside
[a_Y, b_Y], which lies inside G, so no run of X meets R, the last run does
not touch X, and X closes for certain. Hence every candidate of class
Contains except the one with the highest a closes for certain, and a line
has at most one speculative closure. A candidate of class End inside is
touched by the last run, as the table says, and one of class Miss is not.
The reference model's unit tests check these statements at every end word:
on every image of 4 rows and 5 columns at column 0 and of 3 rows and 5
columns at columns 4,091 to 4,095, on 100 images of the random run's
generator, and on 600 seeded images of nested cups, 40 rows by 200 columns.
Images of 5 columns cannot hold two candidates of class Contains, which need
at least 4 rows and 9 columns; the nested images hold 117 lines with two or
more, and chains of three and five are checked class by class (Cavelo-SHP
Verification, section 4).

The speculative candidate is decided by a scan of the remaining runs of the
line above, from both ends through both memory ports, within 140 cycles of
the end word reaching the loop. A speculative lane holds its result until
that decision. If the object stayed open, the lane is stopped at once and
is free in the second cycle after the decision (section 3.5). An empty line
closes every open object at once.

Where the line has two or more candidates of class Contains, the loop takes
7 more cycles to find the innermost before it sends the closures (Cavelo-SHP
Units, section 4.4). Every closure of such a line has another closure
pending, so the added cycles fall outside the bound of section 4.1.

3.4 Boundary and Hulls
----------------------

The boundary unit keeps every open object's record and the current line's
row edges in flip-flops. At each line end it writes the rows and records of
the touched slots and sends their row points to the hull engines, which add
them to the chains by the rules of the Cavelo-SHP Interfaces document,
section 4.1. A join folds the absorbed record, current row and stored rows
into the survivor through a 64 x 16 merge buffer, and the hull engines
rebuild the survivor's chains from both vertex lists into the other half of
its hull storage.

The end word of line N enters the loop only when the boundary unit has
finished the work of line N-1, so an object that closes at the end of line
N has its rows, chains and record complete.

3.5 Lanes and Read Rotation
---------------------------

Dispatch starts a free lane on the oldest queued closure in every cycle,
certain closures of a line before its speculative one, and each set in slot
order. A speculative closure confirmed in the queue joins the certain ones
of its line in slot order. A lane reads its object's four record words, eight hull reads of a
left and a right vertex, and 16 edge reads of four rows, only in its own
phase of a fixed rotation of ``LANES`` cycles over port 1 of the 13 shared
macros. No arbitration feeds back into a lane, so its schedule is fixed.
The lane's result is ready 156 cycles after its start. The descriptor
output unit takes results in start order, so descriptors leave in closure
order.

A lane that holds the speculative candidate of a line is told the outcome
by the resolve pulse. When the candidate stays open the lane is cancelled:
it stops reading, drops its reads in flight and the work of its pipelines,
and is free in the second cycle
after the resolve pulse, never a full lane period later. Three rules keep
the rest consistent.

* Sequence order. The speculative candidate is the last closure of its
  line, and no closure of a later line is queued before the resolve pulse
  (a second closure pulse never comes before the resolve of the first). A
  started speculative lane therefore always holds the highest sequence
  number given out. A cancel gives that number back: dispatch counts its
  sequence down in the cycle after the resolve pulse, and the next start
  takes the same number. That start comes later: the next closure pulse
  needs the last run labelled and its line ended after the resolve pulse
  (at least 6 cycles, section 4.4), and a start follows its pulse by 3. The descriptor
  output unit never sees a gap, and a cancelled lane never hands over a
  result, since the decision comes at most 140 cycles after the end word
  and a result at the earliest 156 cycles after its start.
* Slot holds. A started lane holds its slot until its last read has
  returned (``read_done``). A cancelled lane that has not yet sent
  ``read_done`` sends it in the cycle after the cancel, once. A cancel in
  the cycle in which the last read returns sends one release, not two. The
  cancelled slot stays open, so the release only removes the lane's hold.
* Queue. A speculative candidate that no lane has started when the resolve
  pulse comes is confirmed or removed in the queue, as before, and a
  removed one is released at once.

4 Derived Sizes and Margins
===========================

4.1 Closure Latency
-------------------

The latency of a closure is counted in ``clk`` cycles from the edge that
accepts the end word of its closing line to the first edge at which
``desc_valid`` is high, which is the first edge at which the ejector
scheduler can take the descriptor.

The run port holds an end word (a word with ``last`` or ``empty`` set)
until the labeling loop has labelled every earlier word of its line and the
boundary unit has finished the work of the line before (section 4.4 and
Cavelo-SHP Interfaces, section 2.3). An accepted end word therefore always
finds the loop idle, and its closure pulse comes exactly 4 cycles after the
edge that accepted it. The wait before the port counts in no latency: the
sender sees it as ``run_ready`` low. Counted from the first offer of the
end word, as the requirements count, the latency is longer by that wait.
It is at most 10,000 cycles by the bound of section 4.4, and 5,907 cycles
for the worst shape found, an end word that waits for the 62 hull joins of
a run of its own line, so the bound of 180 cycles is missed.

A closure has no other closure pending when, at the edge that accepts its
end word, every earlier closure has left its lane (its descriptor has been
taken or, for a suppressed object, its measurement has ended), no
speculative candidate is undecided, and its own line closes no other object
and has no speculative candidate besides itself. Such a closure takes the
steps below, each ending at an edge that loads the registers named.

=========================================  ======  ==========================================
Step                                       Cycles  Registers
=========================================  ======  ==========================================
Skid buffer and word checks                2       checked word, labeling word buffer
Closure vector                             2       loop word and closure classes, closure
                                                   pulse
Closure queue and lane start               3       queue, pick, lane start
Lane, record and object fetch included     156     lane result
Ordering and output register               3       result taken, collection buffer,
                                                   ``desc_valid``
Port                                       1       none, ``desc_valid`` is seen high
Total                                      167
=========================================  ======  ==========================================

Each step is fixed for such a closure, whatever its class:

* the gate makes the loop idle at the closure pulse, so no word of its own
  line and no work of the line before adds a cycle,
* its line has at most one candidate of class Contains (section 3.3), so no
  search for the innermost is needed,
* the queue is empty and both lanes are free: every earlier closure has
  left its lane, and a lane cancelled by the line before was freed two
  cycles after that line's resolve pulse, which comes before the end of
  that line's labeling and so before the gate opens,
* a speculative closure is decided at most 140 cycles after its end word,
  before its result is ready, so the decision adds nothing,
* every earlier result has been taken, so the result leaves at once.

The latency of every closure with no other closure pending is therefore
exactly 167 cycles. The table gives each class before this change (release
1.1) and after it.

==========================================================  ============  =====
Closure with no other closure pending                       Release 1.1   Now
==========================================================  ============  =====
Certain, end word finds the loop idle                       167           167
Certain or speculative, end word accepted while earlier     167 + wait    167
words of its line are labelled (a dense line)
Certain, empty line at once after a line whose work runs    167 + W - d   167
past it (section 4.4; 205 for its example shape, up to
207 for the worst single-run line, G = 13)
Speculative, no other candidate in a lower slot             167           167
Speculative, one candidate in a lower slot that the last    168           167
run touches
Speculative, two or more such candidates                    326           167
Any, end word soon after a line that started two such       up to 326     167
candidates
==========================================================  ============  =====

The candidates that the last run touches at an extent end are no longer
closed at all, and at most one candidate a line is speculative, so no
cancelled candidate holds a lane behind a closure. The figures of release
1.1 were derived in its specification and measured in its testbench.

Closures with other closures pending leave later, by the cycles that they
wait for a lane or behind an earlier result. Two cases have fixed figures,
which the testbench checks. A line with k certain closures, no speculative
candidate and no other work in progress starts them one a cycle on the two lanes, and a lane
starts again 159 cycles after its previous start, so the j-th start
(counting from 0) leaves at 167 + 159 x floor(j / 2) + (j mod 2). A line
whose last run lies inside two or more nested candidates first finds the
innermost (section 3.3), which adds 7 cycles to every closure of that line.
Such a line may close only one object: the outer of two nested candidates
whose innermost the last run touches. The innermost is pending until the
scan cancels it, and the outer one leaves at 174 cycles.
The ejector scheduler can rely on 167 cycles for a closure with no other
closure pending, and on these figures where the case is known.

4.2 Lanes and Row Clear
-----------------------

A lane takes about 13,200 cells and the rest of the design about 58,800
(first synthesis, run record R01). The planned size of 85,000 cells is
therefore nearest at two lanes (about 85,000), against 98,200 at three and
140,100 at six, so ``LANES`` is 2.

Lanes start one a cycle, and a lane starts again 159 cycles after its
previous start. With two lanes a row of 64 closures takes 32 rounds, and
its last descriptor leaves about 31 x 159 + 1 cycles after its first. Row
clear is counted from the first descriptor of the row to its last, plus the
160 cycles of one measurement. The testbench's workload run gives 5,090
cycles, inside the 5,120 cycles that the requirements give two lanes. Six
lanes would clear a row in 1,753 cycles by the same measurement, against
their 1,760.

4.3 Memory Organization
-----------------------

The line memory holds two halves of 256 runs. The record memory holds four
words for each of 64 slots. The hull macros hold two halves of 8 vertices
for each slot and side. The edge macros hold 64 rows of each slot in four
banks, row r of slot s in bank ``r mod 4`` at address ``{s, r[5:2]}``.

4.4 Line Work
-------------

All the work that one line causes should end inside the 2,000-cycle line,
so that at the specified line rate the end-word gate holds the next end
word only behind the labeling of its own line. The gate opens once
``line_done`` is high again (Cavelo-SHP Units, sections 3 and 4.4).

The work is exact for a line whose one run continues one object. The line
above holds one run, of the same object, and the run ends at or right of
the end of that run, so the object is of class End inside (section 3.3):
nothing closes and there is no scan. The object fits its frame, each chain
holds at least two vertices before the grow, and the grow removes at most
two vertices from each chain. Counted from the edge that accepts the end
word, the work takes the steps below, where G is the longer of the two hull
grows (Cavelo-SHP Units, section 6).

==================================================  ======  ============
Step                                                Cycles  Ends at edge
==================================================  ======  ============
Skid buffer, word checks, loop word, closure pulse  4       4
Resolve pulse, no speculative candidate             1       5
Run labelled against the run above, run retired     2       7
Run event stages, run event queued                  3       10
End-of-line event queued                            1       11
Events taken, run operation of the boundary unit    3       14
Merge walk drained, touched slot picked             2       16
End-of-line operation, grow command taken           2       18
Hull grow                                           G       18 + G
End of line taken, ``line_done`` high               1       19 + G
Loop idle seen, end-word gate open                  1       20 + G
Next end word accepted                              1       21 + G
==================================================  ======  ============

The run above was already read before the end word came, since the loop
reads the line above one word ahead, so labeling the run takes 2 cycles.
The next end word, offered from edge d on (d = 0 when the sender offers it
at once), is therefore accepted at edge max(d + 1, 21 + G), and
``run_ready`` is low for max(0, 20 + G - d) cycles while it is offered.
Its closures then take exactly the latency of section 4.1, 167 cycles
where no other closure is pending. For example, a grow that pops one
vertex from a left chain of four, beside a right chain of two that pops
one, gives G = 11: an empty line offered at once is accepted at edge 32 and
its closure leaves 167 cycles later, where release 1.1 took it at edge 1
and sent the descriptor 205 cycles later.

The worst cases are given below, from the unit schedules and measured in
the unit benches.

==============================================  ================  ========
Case                                            Bound             Measured
==============================================  ================  ========
Labeling: 256 runs over 256 previous runs with  1,045             838
63 merges and 63 new objects
Boundary and hulls: 64 touched slots, 8-vertex  64 x 26           839
chains
Boundary and hulls: 62-tooth comb merged into   1,024 and joins   1,124
one survivor
Boundary and hulls: 32 pairwise merges of       about 1,940       1,930
63-row objects
==============================================  ================  ========

The labeling bound counts one cycle for each run and each previous run,
five for each merge, one for each back-to-back new object, and 160 for the
line start, the closure, the two-ended scan and the restart. A merge into a
new survivor costs 48 cycles of each bank's port 0 (write back, read
survivor, read absorbed), and each further merge into the same survivor 16.

Some shapes cause more work than the line holds, the longest found being
62 joins from one run, each of about 60 to 75 cycles. The gate then holds
the next end word and the input stalls, and every result stays correct.
The margin of the 32-pair case is 70 cycles.

The hold of an end word, from its first offer to the edge that takes it,
has the bound below for every legal input. Let the end word close line
N + 1. The gate took the end word of line N only once line N - 1 was
finished, and the end word of line N + 1 is offered after that edge, so
the hold is spent on the rest of the work of line N and on labelling the
earlier words of line N + 1. The port takes a word only while its buffer
has room, so at most six of those words are still between the port and
the loop when the end word is first offered: two in the input buffer, one
in the checked word register, two in the word buffer and one in the loop.

Every merge absorbs an object that was open when its line began, and the
absorbed slot stays held at least until its merge work has ended
(section 3.2). When the end word is first offered, each merge that it can
wait for therefore has a slot of its own among the 64, held by the object
it absorbed or open with the object it will absorb, and the survivor of
the last merge keeps one more slot open. So at most 63 merges fall in the
hold. An object that line N + 1 opens cannot be absorbed in that line, so
a slot can serve two of these merges only if it is freed during the hold
and opened again by the last run of line N. That run then has no merge,
and the closing object and the survivor of the merges of line N + 1 both
keep a slot, so the count stays at 63.

A join takes the hull engines at most 83 cycles, and they take the next
command at the edge after they are idle (Cavelo-SHP Units, section 6), so
each join holds them for at most 84 cycles. The merge walk of a merge
takes at most 48 cycles (the rows of the survivor before written back, the
new survivor's rows read, the absorbed rows folded in) and the slot stage
6, and both run beside the join. A merge that finds the engines idle adds
the 5 cycles of the loop's merge steps and the 7 from its commit to the
edge at which the engines take it. A grow takes at most 25 cycles (Units,
section 6), and each slot touched in line N has one at its end of line. A
new object that finds no free slot waits while lanes or merges hold every
slot. A busy lane releases a slot within its period of 159 cycles, a merge
releases its slot within 4 cycles of the engines falling idle, and the
loop sees a released slot 3 cycles later.

The table adds each piece at its longest, as if no piece overlapped
another.

=====================================================  =====  ======  ======
Piece                                                  Count  Cycles  Total
=====================================================  =====  ======  ======
Closure pulse, search for the innermost, scan and      1      154     154
fetch restart of the end word of line N
Joins, at 84 cycles                                    63     84      5,292
Loop steps and way to the engines of a merge that      63     12      756
finds them idle
Grows at the end of line N                             64     26      1,664
Runs of the line above walked by the loop, for the     512    1       512
last run of line N and for line N + 1
Wait for a free slot, for the last run of line N and   7      162     1,134
the six words of line N + 1
Other cycles of those seven words (word buffer,        7      6       42
retire, new object, run event)
Run events of line N still queued or in the retire     9      2       18
stages when its end word was taken
Retire stages, line end and fetch restart of line N    1      10      10
Walk drained and written back at the end of line N     1      67      67
Slot stage before the first grow and after the last    1      6       6
Absorbed slots released, one a cycle                   1      65      65
``line_done``, loop idle, gate open, word taken        1      3       3
Hold                                                                  9,723
=====================================================  =====  ======  ======

With the 167 cycles from the accepting edge (section 4.1), a closure with
no other closure pending leaves at most 9,890 cycles after the first offer
of its end word. The bound is stated as 10,000 cycles. It lies well above
the worst shape found, 5,907 cycles, because no shape found has every
piece at its longest at once: 63 joins of 8 vertices on each side that
each leave two or three, 64 grows that each remove seven vertices, lanes
that hold every free slot, and runs that walk all 256 runs of two lines
above. The worst shapes found and the search are in the Cavelo-SHP
Integration Notes, section 6.2.

5 Memories
==========

Every macro sits behind a wrapper, and port 0 (read-write) is the writer's
and port 1 (read only) the reader's in every macro. The macros are listed
below.

=================  =======================================  =====  =============  ===============
Use                Kit macro                                Count  Size (um)      Writer / reader
=================  =======================================  =====  =============  ===============
Line runs          ``sky130_sram_2kbyte_1rw1r_32x512_8``    1      683.1 x 416.5  labeling (both)
Object records     ``sky130_sram_1kbyte_1rw1r_32x256_8``    1      479.8 x 397.5  boundary / lanes
Hull vertices      ``sky130_sram_1kbyte_1rw1r_8x1024_8``    4      455.3 x 446.5  hulls / lanes
Edge rows          ``sky130_sram_1kbyte_1rw1r_8x1024_8``    8      455.3 x 446.5  boundary / lanes
=================  =======================================  =====  =============  ===============

The macros read on the falling edge. Their read data is captured with no
logic in between by a register beside the macro, and crosses the outline in
the following cycle. The kit has typical views only, so every SRAM timing
figure is an estimate.

5.1 Port Inputs
---------------

Every SRAM input pin other than the clocks has a driver of its own beside
it. The 14 macros have 496 such inputs: the address, mask, data, chip
select and write enable pins of both ports, 32 on each 1024x8 macro, 57 on
the 512x32 and 55 on the 256x32. The wrappers tie every mask pin high (20
pins), and each of those has its own tie cell beside it, so 476 pins switch
and get a driver. Every input is 6.89 fF in the kit's views, which limit the
address and mask pins to 0.04 ns of input slew at the typical corner, the
only one they are characterized at. Release 1.3 drove those pins from
registers and repair buffers up to several hundred microns away, with a
worst slew of 0.712 ns at the aged slow corner (0.384 ns at typical and
0.278 ns at fast, run record R18), so every SRAM setup and hold figure was
read far off the views' tables.

The driver is ``sky130_fd_sc_hd__buf_12``. The layout script finds the
macro pins by query, inserts one driver on each switching pin's net, puts it
on the nearest free site outside the macro and fixes it there before the
other cells are legalised, so that the legaliser cannot push it away. The
driver and its output net are kept from repair, so any hold or slew buffer
stands in front of the driver, never between it and the pin. No cycle of
any port or unit changes: the driver is a buffer on the existing net.

The kit's cells measure slew from 20% to 80% of the swing and the SRAM views
from 10% to 90%, and the timer gives the slew at an SRAM pin in the view's
measure, 4/3 of the cell's figure for a ramp. The table below gives the
driver's slew from the kit's tables into 10.8 fF (the pin and about 20 um of
wire) in both measures.

===========================  ===========  ===========================  =========================  ========
Corner                       Input slew   Cell's 20-80, rise (ns)      At the pin, 10-90 (ns)     Aim (ns)
===========================  ===========  ===========================  =========================  ========
typical, tt 1.80 V 25 C      0.08 ns      0.030                        0.040                      0.040
                             0.20 ns      0.033                        0.044
fast, ff 1.95 V -40 C        0.08 ns      0.023                        0.031                      0.040
                             0.20 ns      0.026                        0.035
aged slow (ss x 1.07)        0.08 ns      0.052                        0.070                      0.080
                             0.20 ns      0.053                        0.071
===========================  ===========  ===========================  =========================  ========

So 10.8 fF leaves no margin at typical, and the typical aim needs a load of
about 10.5 fF at most, a driver within about 20 um of routed wire. The
placement log names any driver more than 20 um from its pin. ``buf_8`` gives
0.033 ns (20-80) at typical and 0.057 ns at aged slow, and ``buf_16`` no
better below 30 fF, so ``buf_12`` is taken. A driver's input may have up
to 0.20 ns of slew at aged slow for these figures: the layout script puts a
``buf_4`` in front of every driver whose input is slower after each repair,
so in effect each pin has a two-stage driver.

Four macros stood flush with a core edge in release 1.3, with input pins on
that edge and no row beside them: the line and record memories on the west
edge, E3 and E7 on the east edge (section 8). Their drivers stood 89 to
218 um from those pins, and 30 pins missed 0.080 ns at aged slow. A channel
of rows 20.24 um wide (44 sites, above the 14 um under which a row gets no
tap cell) now lies between those macros and the core edge.

The aims are the views' own limit of 0.040 ns on the address and mask pins
at typical and at fast, and 0.080 ns on every SRAM input at aged slow, all
in the views' measure. The constraints cannot carry them: both timers take
``set_max_transition`` on the design, its ports and its clocks only, never
on a pin. The layout's run-time copies of the SRAM views therefore carry
0.080 ns on every input in place of the kit's 0.04 ns, so that placement and
repair see that limit, and the own SRAM slew check judges every aim on the
final layout at the three corners in both modes. At aged slow a cell at the
pin gives about 0.065 ns, beyond the views' 0.04 ns, so the sign-off's entry
for the address and mask pins stays (``[[timing.macro_pin]]``), with that
reason, and holds them to the design's 1.0 ns limit.

5.2 Deselected Edge
-------------------

Each SRAM port's clock stands behind a clock gate (section 9). The macro
registers its chip select at the rising edge, and in release 1.3 the gate's
enable was the port's enable register alone, so after an access the clock
stopped with the macro's registered chip select asserted, for as long as
the port stayed idle. The kit's views do not characterize that state. The
kit's model also sets the read data to x after every rising edge, and with
no edge in an idle cycle the read data kept the last word, so a read taken
in the wrong cycle read stale data that looked valid.

The gate's enable is therefore the port's enable register OR its value one
cycle earlier, held in a flip-flop of the wrapper on the free clock. After
every access the macro gets one rising edge with the port deselected, and
its registered chip select is deasserted whenever the port's clock is
stopped. An access in the cycle after an access is a normal access, so the
added edge costs one port cycle after the last access of each burst and
changes no cycle of any port or unit. The delayed copy is set while the
core is in reset, so the gates stay open through a reset and every edge of
it deselects the macro, whatever the macro held at power-up or after a scan
shift. On the workload run of release 1.3
the SRAMs' clock pins drew 1.107 mW in all (run record R18, the SRAM
Liberty power), and the added edges are at most one for each access, so
they cost at most about 1.1 mW there, under the 2 mW that design review C6
estimated. The measured burst counts and power are given in the release run
record.

Each SRAM wrapper holds three simulation-only checks, written as
assertions: read data is taken from a port only in the cycle after a
selected read of that port (each consumer marks the cycles in which it
takes a capture that it uses), the port's registered chip select, as the
macro model holds it, is deasserted whenever its gate is closed, and no
port 1 read meets a port 0 write of the same address. The checks run in
every run of the testbench on the RTL, in the sign-off's two-state
simulator and in the four-state one. A flat netlist has no wrappers, and a
consumer's mark drives only an assertion, so synthesis removes it. The own
SRAM port check therefore rebuilds the first two checks on the final netlist from the macro
instances, the model's registered chip select and the registers from which
the consumers' marks are taken, and runs the testbench on that netlist in
the four-state simulator, where the model's x after every edge also shows a
read taken in the wrong cycle in the descriptors.

6 Clocks, Resets and Modes
==========================

The clocks and modes are listed below.

=========  ========  ============================  ======
Clock      Port      func                          shift
=========  ========  ============================  ======
``clk``    ``clk``   10 ns                         40 ns
``pclk``   ``pclk``  20 ns, asynchronous to clk    40 ns
=========  ========  ============================  ======

The mode ``func`` has ``test_mode`` and ``scan_en`` at 0, and ``shift`` has
both at 1. Setup uncertainty is 0.3 ns on ``clk`` and 0.6 ns on ``pclk``,
and hold uncertainty 50 ps. Full scan uses 16 chains, chains 0 to 14 on
``clk`` and chain 15 on ``pclk``. Clock gates are ``sdlclkp`` cells.

Every clock gate takes ``scan_en`` on its test enable: the six unit gates
(each lane, each hull engine, the boundary unit's merge buffer and the APB
register bank), the gates of the SRAM ports and of the held register banks
(section 9), and every copy of a gate that the clock tree makes, which takes
its original's nets. A gate is then open in shift and follows its
functional enable in capture, so its enable logic (the 64-way slot decoders
among it) is observed through the registers behind the gate, and its
stuck-at faults can be tested under full scan. ``test_mode`` stays only on
the bypass multiplexers of the four reset synchronizers (section 6.3), so
that scan controls both resets directly. The layout's netlist check traces
every gate's test enable through the buffer tree of ``scan_en`` and fails on
a gate that takes anything else.

``scan_en`` is static in both modes, held by case analysis, so no timing
check sees its transition. In capture it must have fallen at every scan
flip-flop and every gate before the capture edge, as it must at the scan
flip-flops in release 1.3; the latest arrival of ``scan_en`` at those pins
on the final layout is given in the Cavelo-SHP Integration Notes, section 8.

6.1 Clock Tree
--------------

The ``clk`` tree is planned for the limits of the Cavelo-SHP requirements
(0.5 ns on clock nets at every corner and 0.6 ns of skew), for the sign-off
bar of 150 ps at every register clock pin at the typical corner, and for an
insertion delay of at most 5.0 ns at the aged slow corner in ``func``, taken
as the latest arrival at any register or SRAM clock pin. Release 1.5 adds
the power aim of at most 45 mW for the clock tree on the workload run at
typical, and tighter aims for the clock nets: 0.45 ns on ``clk`` and
0.40 ns on ``pclk`` at the aged slow corner, and 145 ps at the register
clock pins at typical. The tree is built to meet them at the aged slow
corner, where its delays are longest, and sized to its loads at that corner.

At that corner a clock buffer stage costs 0.3 to 0.5 ns, while a millimetre
of twice-width met3 or met4 adds only about 7 ps of wire delay (0.078
ohm/um, 0.15 to 0.22 fF/um as extracted). The insertion delay is therefore
set by the number of stages between the pin and a register, and the tree
covers the die and the fan-out with as few stages as the slew limits allow.
The release 1.2 tree took 15 to 19 stages (run record R14), releases 1.3 and
1.4 took nine, and this one takes eight.

=============  ===========================================  ==============================================
Level          Cells and place                              Sizing rule
=============  ===========================================  ==============================================
Entry          ``clkbuf_16`` 8 um inside the south edge,    one segment of about 1,080 um to the die
               in the macro channel nearest the die centre  centre, kept at ``clkbuf_16``
H-tree         a cell for every branch of each fork,        sized to its load, 0.28 ns, ``clkbuf_8`` at
               splitting the register band in x three       least
               times and then in y, x, y and x
Taps           the last H-tree cell of each branch, at the  sized to its load, 0.28 ns, ``clkbuf_8`` at
               node it starts from, with copies beside it   least; at most 8 cells and 0.20 pF, with up
               where one cell is not enough                 to three copies where one is not enough
Middle level   a clock buffer, or for a large gated group   sized to its load, 0.28 ns; at most 8 leaves
               a copy of its gate                           and 0.14 pF, a gate copy at most 4 leaves
                                                            and 0.05 pF
Leaves         a clock buffer, or for a small gated group   sized to its load, 0.21 ns; at most 24 clock
               (24 pins or fewer in a region) a copy of     pins and 0.08 pF
               its gate
Balance cells  ``clkbuf_2`` and delay cells in front of a   added on the routed wires (section 6.2)
               branch
=============  ===========================================  ==============================================

Every cell but the entry is sized to its load once the tree is placed and
legalized. It takes the smallest master of its family, the clock buffers
``clkbuf_1`` to ``clkbuf_16`` or the gates ``sdlclkp_1`` to ``sdlclkp_4``
(both found by name pattern and ordered by area), whose worst transition at
the aged slow corner, at its output and at every pin that it drives, is
within the limit of the table: 0.21 ns where the net reaches register or
SRAM clock pins, and 0.28 ns where it reaches only other tree cells. The
H-tree cells and the taps take ``clkbuf_8`` at least. Cells
are sized from the leaves up, so that each sees the input capacitance of the
sized cells below it, and a second pass steps up any cell that a smaller
cell above it pushed over its limit. Both limits follow from the aims and
from what routing adds. At typical the transitions of these cells are 0.55
to 0.6 of those at the aged slow corner, so 0.21 ns gives about 0.12 ns at
the clock pins before routing, under the 145 ps aim. On the nets between
tree cells the routed wires of a trial with a 0.32 ns limit raised the
placed transition by up to 0.11 ns, to 0.494 ns at a ``clkbuf_2`` tap, and
another trial that kept 0.32 ns on the nets inside a region reached
0.532 ns at a leaf after the balance, so the limit is 0.28 ns on every net
between tree cells. The H-tree cells and taps sit at the end of the
longest nets, 60 to 1,000 um of twice-width met3 and met4, and a trial gave
three of them an antenna load cell from the router's antenna repair where
they had been sized to ``clkbuf_2`` (0.213 um2 of gate on A, against
0.852 um2 for ``clkbuf_16``), so they keep the input of ``clkbuf_8`` at
least (run record R23).

The kit's tables fix what each size can drive. At the aged slow corner with
a 0.2 ns input transition, the largest loads within 0.21 and 0.32 ns are
given below with the cells' delays, and the typical corner's internal
energy per rise and fall at a small load.

==============  ==========  ===========  ===========  ====================  ==================
Cell            Input pin   Load within  Load within  Delay at 10 / 30 /    Internal energy,
                                0.21 ns      0.32 ns      60 fF, aged slow      typical
==============  ==========  ===========  ===========  ====================  ==================
``clkbuf_1``    2.1 fF      9 fF         15 fF        0.32 / 0.60 / 1.01    0.015 pJ
``clkbuf_2``    2.2 fF      22 fF        34 fF        0.29 / 0.42 / 0.60    0.024 pJ
``clkbuf_4``    2.1 fF      37 fF        61 fF        0.32 / 0.40 / 0.51    0.042 pJ
``clkbuf_8``    3.9 fF      65 fF        108 fF       0.29 / 0.34 / 0.40    0.081 pJ
``clkbuf_16``   7.5 fF      111 fF       185 fF       0.29 / 0.32 / 0.36    0.164 pJ
``sdlclkp_1``   3.5 fF      11 fF        18 fF        0.39 / 0.61 / 0.95    about 0.028 pJ at CLK
``sdlclkp_2``   3.4 fF      21 fF        35 fF        0.39 / 0.52 / 0.70    about 0.028 pJ at CLK
``sdlclkp_4``   4.0 fF      35 fF        59 fF        0.38 / 0.47 / 0.57    about 0.028 pJ at CLK
==============  ==========  ===========  ===========  ====================  ==================

A cell that is sized to the slew limit alone runs near that limit, and its
stage is slower than a lightly loaded ``clkbuf_16``. Sizing the tree of
release 1.4 that way added 0.5 ns to the latest arrival after the tree
stage and 1.0 ns after global routing (run record R23). The last cell of
each H-tree branch is therefore the tap of its region, at the node it
starts from, so the separate tap cell of releases 1.3 and 1.4 and its
stage are gone. Its net runs from the node to the region's middle cells,
at most 500 um of wire more than the tap net had, which the sizing gives a
larger cell where needed. Cells whose stage delay, from their input to the
farthest pin they drive, exceeds the 90th percentile of their level and
family then step up, one size a pass for at most three passes, so that the
slowest stages of each level, which set the latest arrival and the spread,
are evened out. That step took 0.14 ns off the latest arrival at the clock
tree stage for about 1.2 mW, and a trial without it, which also kept
0.32 ns on the nets inside a region, needed 815 balance cells against 531 for the same trial with it (run record R23).

The sizing sees estimated wires, and the router detours some nets. On the
routed database, before the balance of section 6.2, every tree cell or gate
of the RTL whose net reaches register or SRAM clock pins and whose worst
transition at the aged slow corner passes 0.25 ns therefore steps up one
size, and a gate that is already ``sdlclkp_4`` gets a copy, which takes
the half of its clock pins beyond the median of their spread. On the first
layout of release 1.6 one gate copy (``sdlclkp_2``, two registers) gave
0.361 ns there and 0.193 ns at typical, over the bar of 150 ps, and the
ratio of 0.535 between the two puts 0.25 ns at about 134 ps at typical.
Stepping up alone left ``sdlclkp_4`` gates of six or seven registers at
150.12 ps in the sign-off's clock check. On the release 1.6 layout the step
changed 15 cells and split 19 gates.

The H-tree is centred on the die and covers the band in which 90% of the
register clock pins lie, between the two macro rows. Its forks split the
band at x into 2, 4 and 8 columns of about 480 um, and then into 128 regions
of about 240 x 230 um. Every branch of a fork has a cell of its own at the
node, so that no cell drives two long wires, and where the two levels below
a node are short (each of the four quarters within half a segment of it),
the node has a cell for each quarter that reaches it directly, which saves
a stage. The wire lengths from the centre to each region are equal by
construction, so the regions differ only by their loads and their local
wire. Clock pins outside the band (the macros' port registers in the edge
channels and the SRAM clock pins) belong to the nearest region.

Below each tap every clock pin lies exactly two cells down, a leaf and a
middle cell, so that regions of different density give the same number of
stages. The region's pins are split at the median of the longer side of
their spread until each group meets the leaf rule, and the leaves are
grouped the same way for the middle level, so that the groups of a level
have loads within a factor of two of each other and their cells come out
of the sizing one or two sizes apart. A tap whose cells exceed its rule
gets copies of itself beside it, driven from the same H-tree net, in place
of another level. The loads are estimated from each pin's capacitance in
the aged library and a Steiner estimate of the group's wire, ``w + h + 0.6
* sqrt(n * w * h)`` um at 0.18 fF/um. Three regions hold no clock pin, and
their taps and the H-tree cells that lead only to them are removed.

Every clock gate whose input is on the ``clk`` root is copied into the
levels below the taps, and every copy takes the gate's enable and test
enable. Where a region holds 24 or fewer of a gate's registers, copies of
the gate stand in for their leaves, each driving at most 0.05 pF. Larger
groups get clock buffer leaves behind copies of the gate that stand in for
middle cells. A gated register is therefore reached through the same number
of stages as an ungated one, and the wires behind a closed gate carry no
clock. The copies stay in release 1.5. At typical the clock pin of every
``sdlclkp`` size takes about 0.028 pJ a cycle, whatever its enable, so a
copy costs about 2.8 uW and the net above it about 1.3 uW. The copies are
sized like the buffers, which makes most of them ``sdlclkp_1`` or
``sdlclkp_2``. Two other uses of the copies were tried (run record R23).
Copies standing in for middle cells for every gated group, each serving
clock buffer leaves of several regions behind it, took the copies from
2,245 to 1,008 and the tree's power at the clock tree stage from 42.9 to
36.0 mW, but put 846 more nets under the trunk rule, and the router's
repair of their trunk faults did not converge (309 faults after routing,
646 after four rounds). Copies standing in for leaves, with each gate's
small groups pooled over all regions, gave 2,256 copies, since each copy's
0.05 pF of load binds before a region's edge does. A gate behind another
gate would add a stage, so no gate is placed behind another (section 9).

The tree builder of the layout flow builds only the ``pclk`` tree, from
the pin, after the APB register gate has been copied into leaves of at most
24 registers, so that it balances the gated and ungated registers as one
tree. The pclk side of the clock domain crossing (its status synchronizers
and the malformed, line and rejected counters) is placed in the west side
channel beside the run port, 870 um from the rest of the ``pclk``
registers, and in release 1.4 one ``clkbuf_16`` of the builder drove that
wire unbuffered, which raised the ``pclk`` transition to 0.469 ns at the
aged slow corner. The builder is therefore given a longest wire of 400 um
between two of its cells, and it places a repeater on that wire. The
``clk`` cells are placed by the flow's script, legalized, sized as above,
and kept from resizing. Registers on port paths whose clock arrives more
than 0.25 ns from the mean of all port registers get a delay buffer of
their own, since the port budgets count from that mean. The trunk rule
gives every net above the leaves twice the minimum width and spacing on
met3 and met4.

The gate enables are timed against the gate's own clock, which arrives one
leaf stage (about 0.4 ns at the aged corner) before the clock of the
registers that launch the enable. Setup of an enable therefore has about
0.4 ns less than a register-to-register path of the same logic, less the
gate's own setup and the enable's wire to every copy, and the
deepest enables (the boundary unit's slot write and the labeling unit's
minimum write, four to five levels from registers) must close with that.
Hold of an enable at the fast corner gains the same 0.4 ns, since the
launching register is clocked after the gate.

6.2 Balance on the Routed Wires
-------------------------------

Routing adds 0.1 to 0.5 ns to the placed insertion delay at the aged
corner, unevenly across the die, so the placed balance does not hold after
routing. The ECO stage therefore reads the extracted arrival at every
register and macro clock pin, takes the latest as the target, and walks the
tree from the root. A branch whose pins all arrive more than the balance
window before the target gets one delay cell in front of it, the longest of
``clkbuf_2``, ``clkdlybuf4s15_2``, ``clkdlybuf4s25_2`` and
``clkdlybuf4s50_2`` that keeps its latest pin under the target. No delay
cell goes in front of the entry, the H-tree, a tap, or a middle cell that
is the only load of its tap's net, since those nets are long and a small
cell alone at their end breaks the antenna rule once the net is routed
again. Two rounds are run, each followed by incremental routing and a new
extraction. The latest arrival, and with it the insertion delay of the
whole tree, is unchanged by the balance.

The balance window is chosen from the paths between branches, not kept from
the earlier releases. On the routed database of the trial before the balance
(run record R23), every setup path at the aged slow corner with under 0.6 ns
of slack (730 paths) and every hold path at the fast corner with under
0.6 ns (20,621) was given the shift that a balance to each window would
give its launch and capture clock pins: each pin was brought up to the
window below the latest arrival, and at the fast corner by 0.35 of that,
the ratio of the tree's delays at the two corners. The worst setup slack
after the balance is given below.

======  =====================  ==========================
Window  Worst setup slack      Setup paths under 0.05 ns
======  =====================  ==========================
0.30    -0.038 ns              5
0.35    -0.012 ns              3
0.40    +0.038 ns              1
0.45    +0.057 ns              0
0.50    +0.039 ns              1
0.55    +0.032 ns              2
======  =====================  ==========================

The worst hold slack stayed at +0.101 ns for every window. A narrow window
costs setup because the early branches that the balance delays launch more
of the critical paths between branches than they capture, so the window is
0.45 ns. The skew after the balance is then about 0.5 ns at the aged slow
corner, under the 0.6 ns limit, and the ECO's setup and hold repair follow
the balance as before.

6.3 Resets
----------

Each reset is asserted asynchronously and released through two flip-flops
of its own clock. The minimum lengths (3 cycles of the reset's own clock)
cover the release synchronizer's two stages and one cycle in which every
register behind it sees the reset, and need no edge of the other clock,
because the crossing logic of each side returns to idle on its own reset.
The behaviour of each reset is given in the Cavelo-SHP Interfaces document,
section 6.

The core reset synchronizer and its test bypass multiplexer stand at the die
centre, 40 um east and 20 um south of it, fixed there before the scan
chains are stitched. Its output resets every ``clk`` register and, as
``core_in_reset``, joins the enable of every unit clock gate and so reaches
every copy of those gates (section 6.1). Beside the west reset pin, where the
placer first put it, its farthest loads lay about 4 mm of buffered wire
away, and with every register clocked at one latency from the die centre
that wire missed setup into the gate copies by 1.06 ns and recovery at the
east registers by 0.44 ns (run record R16, trial D). From the centre its
farthest load lies about 2.9 mm away (run record R17).

7 Timing
========

Setup is signed off on the aged library, which a project script derives
from ``sky130_fd_sc_hd__ss_100C_1v60`` by raising every cell delay and
output transition table by 7%. It is the corner ``ss_100C_1v60_aged`` with
maximum RC. Hold is signed off at ``ff_n40C_1v95`` with minimum RC, and
``tt_025C_1v80`` is the typical corner. Every corner carries 5% OCV on cells
and nets and 10% on the SRAMs.

The port budgets count from the mean clock arrival at the registers and are
given below.

==========  ===========  ==================  ==================
Ports       Modes        Input delay         Output delay
==========  ===========  ==================  ==================
``run_*``   func, shift  4.0 ns              4.0 ns
``desc_*``  func, shift  5.0 ns              5.0 ns
``apb_*``   func, shift  9.0 ns              9.0 ns
``scan_*``  func, shift  25% of the period   25% of the period
==========  ===========  ==================  ==================

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output loaded
with 10 fF. Every crossing between the clocks is bounded by
``set_max_delay`` of 10 ns with the hold check cut.

8 Floorplan
===========

The outline is a rectangle of about 2:1, long axis west to east, sized for
56% starting utilization (standard-cell area after scan insertion plus macro
area, over the core area). The floorplan follows the data flow from west to
east, as placed below.

================================  ==================================================================
Region                            Contents
================================  ==================================================================
West zone, x below about 760 um   line and record memories one above the other around mid-height,
                                  labeling and run input east of them, APB in the north-west corner
North row, from x about 760 um    H0, H1, E0 to E3, flipped (MX) so that port 1 faces south
South row, from x about 760 um    H2, H3, E4 to E7, unflipped (R0) so that port 1 faces north
Middle band, west part            boundary unit, hull engines beside their macros, dispatch
Middle band, centre and east      lanes 0 to ``LANES``-1 from west to east
East edge, mid-height             descriptor output under the ``desc_*`` pins
================================  ==================================================================

Macros sit 60 um apart, with a channel of 40 um or more between each row and
the core edge, and soft blockages keep the channel mouths free of logic.
The west memories and the east end of the two rows keep a channel of
20.24 um from the west and east core edges, for the drivers of the SRAM
pins on those edges (section 5.1).
Signals use met1 to met4, and the power grid met4 and met5.

9 Power
=======

The block is judged on the workload run of the testbench, at the typical
corner with the parasitics of the final layout, against 245 mW. Release 1.2
drew 271.6 mW, of which 76 mW is the fixed figure of the 14 SRAMs and
195.6 mW the cells' own power (run record R14). Of the latter, 54.6 mW is
the SRAMs' clock pins, which the Liberty views charge at every edge whether
the port is selected or not, 91.9 mW the register clock pins, and 47.2 mW
the clock tree. Logic is 1.9 mW.

The power is cut at those causes by clock gates, listed below with their
enables and the savings estimated from the load shares of R14 (18.8 pJ for
a cycle of a 1024x8 port, about 4 uW for a ``sdfxtp_1`` clocked while it
holds).

=========================  =====  ==================================  ======  ====================
Gated group                Gates  Enable                              Flops   Estimated saving
=========================  =====  ==================================  ======  ====================
SRAM ports                 28     the port's enable register OR its   (pins)  53 mW
                                  value one cycle earlier (5.2)
Boundary slot records      128    the slot's write at ``op_done``,    6,464   28 mW
                                  and reset for the reset fields
Labeling slot fields       192    each field's own write condition,   2,944   12 mW
                                  merge commit included for
                                  ``slot_min``
Lane vertices and edge     32     arriving read tag and slot, joined  1,472   about 3.5 mW
rows                              with the lane's enable
Descriptor entries         3      entry pushed                        387     1.5 mW
=========================  =====  ==================================  ======  ====================

The leaf buffers behind these gates stop with them, since the gate copies
stand at the middle level (section 6.1). The total estimate is about 98 mW.
The copies' own clock pins take back about 0.03 pJ a cycle each (typical
Liberty of ``sdlclkp_4``), 3 to 8 mW for 1,000 to 2,000 copies. More than
half of the estimate is the SRAMs' clock-pin energy from views that exist at
typical only, and the registers and tree alone give about 35 mW against the
26.6 mW needed. The split is measured again by source on the final layout of
the release and recorded with it.

Every gate goes through the ``shp_clock_gate`` wrapper. A gate's enable is
the OR of every condition under which the RTL writes the registers behind
it, which are then written without a condition of their own, so the enable
is high in every cycle in which one of them changes, and their enable
multiplexers are removed. One-bit vectors with several writers, such as the
boundary unit's ``slot_touched`` and ``slot_over``, stay ungated. The
boundary unit's fields with an asynchronous reset have a gate of their own
that also opens while the synchronized core reset is asserted, so that they
take the reset on a clock edge in a simulation that starts with the reset
already low. Every
gate takes ``scan_en`` on its test enable (section 6), so it is transparent
in ``shift`` and follows its enable in capture; release 1.3 also opened the
new gates under ``test_mode``, which left their enable logic unobservable in
capture. A sample of stuck-at faults on the gate enables is simulated on the
final netlist in shift, capture and shift, and its share detected is given in
the release run record. Lane registers that
sit behind the lane's gate take one gate whose enable joins the lane's
enable and their own, so that no gate stands behind another.

The grid uses met4 vertical and met5 horizontal straps over the met1 rails,
and the block's supply pins are the met5 strap ends on the west and east
edges. Static IR drop is judged fed from those pins only, using 8 mW for
each 512x32 or 256x32 macro and 5 mW for each 1024x8, against 3% per rail.

10 Verification and Sign-Off
============================

The reference model and the testbench are described in the Cavelo-SHP
Verification document. Sign-off is the installed ``signoff`` command with
the project's configuration, which includes the specification's limits.
