.. ===========================================================================
.. interface.rst : ports, words and registers of Cavelo-SHP
.. ===========================================================================

=====================
Cavelo-SHP Interfaces
=====================

This document specifies everything that can be seen at the ports of ``shp``:
the run word, the descriptor, the APB register map, the handshakes, what
every malformed or overflowing input does, and the behaviour of each reset.
It is complete enough to verify the block from its ports alone.

1 Ports
=======

Every port belongs to one interface and its name begins with that
interface's prefix. The ports are listed below.

=================  =====  ===  ==========  =====  ==========================================
Port               Dir    Bit  Clock       Edge   Function
=================  =====  ===  ==========  =====  ==========================================
``clk``            in     1                south  core clock, 100 MHz
``rst_n``          in     1    async       west   core reset, active low
``run_valid``      in     1    ``clk``     west   run word valid
``run_ready``      out    1    ``clk``     west   run word accepted when both are high
``run_data``       in     32   ``clk``     west   run word
``desc_valid``     out    1    ``clk``     east   descriptor valid
``desc_ready``     in     1    ``clk``     east   descriptor taken when both are high
``desc_data``      out    128  ``clk``     east   descriptor
``pclk``           in     1                north  APB clock, 50 MHz, asynchronous to ``clk``
``presetn``        in     1    async       north  APB reset, active low
``apb_psel``       in     1    ``pclk``    north  APB select
``apb_penable``    in     1    ``pclk``    north  APB enable
``apb_pwrite``     in     1    ``pclk``    north  APB write
``apb_paddr``      in     12   ``pclk``    north  byte address
``apb_pwdata``     in     32   ``pclk``    north  write data
``apb_prdata``     out    32   ``pclk``    north  read data
``apb_pready``     out    1    ``pclk``    north  transfer complete
``apb_pslverr``    out    1    ``pclk``    north  transfer error
``test_mode``      in     1    static      south  test mode, 0 in operation
``scan_en``        in     1    static      south  scan shift enable, 0 in operation
``scan_in``        in     16   both        south  scan chain inputs (chain 15 on ``pclk``)
``scan_out``       out    16   both        south  scan chain outputs
=================  =====  ===  ==========  =====  ==========================================

``pclk`` may have any period of at least the ``clk`` period (10 ns), and the
figures of sections 5 and 6.1 hold over that range.

Both data ports use a valid/ready handshake. A word moves in every rising
``clk`` edge at which valid and ready are both high. ``desc_valid`` and
``desc_data`` stay unchanged while ``desc_valid`` is high and ``desc_ready``
is low. ``run_ready`` may change in any cycle, and the camera side may raise
or drop ``run_valid`` freely: a word that was not taken is not lost, and the
word offered next may be another one. ``run_ready`` depends within the cycle
on ``run_valid`` and ``run_data[25:24]`` (section 2.3), so ``run_valid`` and
``run_data`` must not depend within the cycle on ``run_ready``.

2 Run Word
==========

The camera front end sends one word for each run of object pixels, and one
word for a line without runs. The fields are given below.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
11:0     ``start``    first pixel of the run, 0 to 4,095
23:12    ``end``      last pixel of the run, inclusive
24       ``last``     this run is the last of its line
25       ``empty``    end of line without a run; bits 24:0 are ignored
26       ``flush``    with ``empty``: close every object (see 2.2)
31:27    reserved     must be zero
=======  ===========  =====================================================

Runs of one line arrive in increasing ``start`` order and must be separated
by at least one background pixel. A line ends with the word that carries
``last`` or ``empty``. A line holds at most 256 runs, and lines arrive at
50,000 lines/s or less (one line in 2,000 ``clk`` cycles on average over any
64 lines). Faster lines are held back by ``run_ready`` and lose nothing.

2.1 Checks
----------

Each accepted word is checked in the order of the table below. The first
rule that applies decides what happens. The malformed and rejected counts
are the status registers ``STAT_MALFORMED`` and ``STAT_REJECTED``.

====  ==========================================  ============================================  ============
No.   Condition                                   Action                                        Counted in
====  ==========================================  ============================================  ============
1     a reserved bit is set                       the whole word is discarded; the line goes    malformed
                                                  on
2     ``empty`` set                               the line ends; ``flush`` acts (see 2.2)       none
3     ``flush`` set without ``empty``             ``flush`` is ignored, the checks go on        malformed
4     ``start`` above ``end``                     the run is discarded; ``last`` still ends     malformed
                                                  the line
5     ``start`` at or below the end of the        the run is discarded; ``last`` still ends     malformed
      previous run in this line that passed       the line
      rules 1 to 5, plus one
6     the line already holds 256 runs that        the run is discarded; ``last`` still ends     rejected
      passed rules 1 to 5                         the line
7     the run would open a new object while 64    the run is discarded (its pixels are taken    rejected
      objects are open                            as background); ``last`` still ends the line
====  ==========================================  ============================================  ============

Rules 5 and 6 take a run that passed rules 1 to 5 whether or not rule 6
or 7 then discarded it. A word counts at most
once as malformed, so a run word with ``flush`` set that also breaks rule 4
or 5 adds one. Such a word that rule 6 or 7 discards counts both as
malformed and as rejected. An object is open from its first run until the end of
the line in which it closes, so objects that close at the end of the
current line still count under rule 7. Objects joined by a merge count as
one from the run that joins them.

2.2 Lines, Flush and Line Numbers
---------------------------------

The line counter is 16 bits wide and starts at 0 after ``rst_n``. It
advances at the end of every line. A flush word is an empty line with
``flush`` set. Because every open object has a run in the line before, an
empty line closes every open object, and the flush word adds two things:
the descriptors of the objects it closes carry the ``flushed`` flag, and the
line counter restarts at 0 for the next line.

An empty word after runs of its line ends the line as ``last`` does. A
flush word must follow a line that has ended, and after runs of its own
line it is forbidden.

2.3 End-Word Gate
-----------------

A word with ``last`` or ``empty`` set (``run_data[25:24]`` not 0) is an end
word. While ``run_valid`` is high with an end word, ``run_ready`` stays low
until the block has labelled every earlier word of the line and has finished
the work of the line before. Other words are not held by the gate. The rule
is exact:

``run_ready = R & (G | ~(run_valid & (run_data[24] | run_data[25])))``

where R and G are registers. R is low in reset, until the first
configuration copy has landed (section 6.1), and while the input buffer is
full. G is high in a cycle when, at the edge that began it, no word was
accepted, the input buffer held no word and the labeling loop was idle with
the line before finished (Cavelo-SHP Units, sections 3 and 4.4). The reserved
bits play no part: an end word with a reserved bit set is held like any
other end word, and then discarded by check 1.

An end word that the gate holds is taken in the first cycle in which G is
high and ``run_valid`` is still high. A sender that drops ``run_valid``
while it is held loses nothing, and may offer the word again later or offer
another word. The closure latency of the Cavelo-SHP Specification, section
4.1, is counted from the edge that takes the end word. Counted from the
first offer of the end word, a closure with no other closure pending leaves
at most 10,000 cycles later (specification, section 4.4). The worst shape
found leaves 5,907 cycles after the first offer, where the word waits for
the 62 hull joins of a run of its own line. The gate holds an end word behind the
labeling and merges of its own line and behind the work of the line
before, and a sender that offers the end word at once sees ``run_ready``
low for the difference.

The gate is combinational by choice. A registered ``run_ready`` cannot
see the word offered in its own cycle, so to keep end words out of a busy
loop it would have to hold every word whenever the loop is busy. Each word
would then wait until the one before it had passed the input buffer and
the loop, some six cycles, where the buffer now takes one word a cycle. A
line of 256 runs would need about 1,500 cycles for its words alone,
against the labeling bound of 1,045 cycles (specification, section 4.4),
so the registered scheme loses throughput and was not chosen. This was
reasoned from the unit schedules; no registered gate was built.

The arc from ``run_valid`` and ``run_data[25:24]`` to ``run_ready`` is the
block's only combinational path from an input to an output. It has
10 - 4.0 - 4.0 - 0.3 = 1.7 ns at the aged slow corner, from the run port's
input and output budgets and the clock uncertainty of the Cavelo-SHP
Integration Notes. The pins ``run_valid``, ``run_data[24]``,
``run_data[25]`` and ``run_ready`` stand side by side on the west edge.

3 Objects
=========

Object pixels are 8-connected. A run of line N touches a run of line N-1
when their pixel ranges, each widened by one pixel, overlap, that is when
``start(N-1) <= end(N) + 1`` and ``end(N-1) >= start(N) - 1``. Every run
that touches runs of several objects joins them into one. An object closes
at the end of the first line that holds none of its runs.

The opening run of an object is its first run in raster order (earliest
line, then lowest ``start``). When objects join, the joined object keeps the
opening run that comes first in raster order.

3.1 Frame and Oversize Objects
------------------------------

Shape measurements work in an object frame of 256 columns by 64 rows. The
frame's origin is the anchor column ``anchor = start(opening run) - 128`` and
the object's first line. A pixel at column x of line L has frame coordinates
``x - anchor`` and ``L - first_line``. An object is oversize when any of its
pixels falls outside the frame: a column outside ``anchor`` to
``anchor + 255``, or more than 64 lines. An object up to 128 columns wide
always fits, and a wider one fits while it stays within 128 columns of its
opening run. An oversize object keeps its area, perimeter, bounding box and
line fields, and its shape fields are zero. Oversize is final: an object
that joins an oversize object is oversize too, even if the joined pixels
would fit the survivor's frame.

3.2 Rows
--------

For frame row y of an object (0 to ``height - 1``) the row edges are the
frame columns ``left(y)`` of the first pixel and ``right(y)`` of the last
pixel of the object in that line. Every line from the first to the last
holds at least one run of the object.

4 Descriptor
============

One 128-bit descriptor leaves for every closed object that is not
suppressed by the thresholds (see 5). Its fields are given below. A
saturating field holds the true value or, where that does not fit, its
largest value.

=========  ==================  ===================================================================
Bits       Field               Value
=========  ==================  ===================================================================
11:0       ``x_min``           lowest column of the object
23:12      ``x_max``           highest column of the object
34:24      ``first_line``      line number of the first row, modulo 2,048
41:35      ``height``          number of lines, saturating at 127
57:42      ``area``            number of pixels, saturating at 65,535
69:58      ``perimeter``       crack perimeter (pixel edges between object and background),
                               saturating at 4,095
81:70      ``width_sq``        squared minimum width of the hull, rounded down, saturating at 4,095
95:82      ``rect_area``       area of the minimum-area bounding rectangle of the hull, rounded
                               down, saturating at 16,383
101:96     ``defect``          depth of the deepest convexity defect, rounded down, saturating at 63
125:102    ``curvature``       histogram of 8 bins of 3 bits, bin b in bits 102+3b+2:102+3b,
                               each saturating at 7
126        ``oversize``        the object left its frame; the shape fields (bits 125:70) are zero
127        ``flushed``         the object was closed by a flush word
=========  ==================  ===================================================================

The perimeter of one run of n pixels counts ``2n + 2``, less two for every
pixel pair that it shares vertically with the runs of the line above. The
shape fields are defined on pixel centres in frame coordinates in 4.1 to
4.4, with exact integer arithmetic.

4.1 Hull Chains
---------------

Every object keeps a left chain and a right chain of at most 8 vertices
``v[0]`` to ``v[n-1]`` in frame coordinates. At the end of each line in
which the object has runs, the point ``(left(y), y)`` of that row is added
to the left chain and ``(right(y), y)`` to the right chain. A point p is
added by two steps:

1. While ``n >= 2`` and the turn ``c = cross(v[n-2], v[n-1], p)`` is
   ``c >= 0`` for the left chain or ``c <= 0`` for the right chain, the last
   vertex is removed.
2. If ``n = 8``, p replaces ``v[7]``. Otherwise p is appended.

Here ``cross(a, b, p) = (b.x - a.x)(p.y - a.y) - (b.y - a.y)(p.x - a.x)``.

When two objects join, each chain of the joined object is rebuilt from the
vertices of both objects' chains as they stand at that moment (rows up to
the line before the joining run). The absorbed object's vertices are first
moved into the survivor's frame. The vertices are sorted by y, of two with
the same y only the outer one is kept (the lower x on the left chain, the
higher x on the right chain), and the points are added in that order to an
empty chain by the two steps above. Joins are applied in the order in which
labeling finds them: runs in arrival order, and within one run the touched
runs of the line above from left to right. A join whose result is oversize
needs no rebuild.

The first point of a chain is never removed and the last point added is
always its last vertex, so the vertices have rising y and span every row of
the object. Note that step 2, and rebuilds from capped chains, can leave a
chain that is not the convex hull of the rows once eight places are used.

The hull polygon V is the left chain in order followed by the right chain
in reverse, ``V = L[0..nL-1], R[nR-1..0]``, with ``m = nL + nR`` vertices.
Vertices may repeat (a one-pixel row gives the same point on both chains).

4.2 Minimum Width and Bounding Rectangle
----------------------------------------

Edge i runs from ``V[i]`` to ``V[(i+1) mod m]`` with ``dx``, ``dy`` and
``q = dx*dx + dy*dy``. Edges with ``q = 0`` are skipped. For every vertex j
the cross term ``cr = dx*(V[j].y - V[i].y) - dy*(V[j].x - V[i].x)`` and the
dot term ``dt = dx*(V[j].x - V[i].x) + dy*(V[j].y - V[i].y)`` are formed, and
the edge keeps ``C = max |cr|``, ``Dmin = min dt`` and ``Dmax = max dt`` over
all m vertices.

The width edge is the edge with the least ``C*C / q``, and the rectangle
edge the one with the least ``(Dmax - Dmin) * C / q``. Both are compared by
cross-multiplication, and on equal values the lower edge index is kept. The
descriptor holds ``width_sq = floor(C*C / q)`` of the width edge and
``rect_area = floor((Dmax - Dmin) * C / q)`` of the rectangle edge. Where no
edge has ``q > 0`` both are 0.

4.3 Convexity Defect
--------------------

For each chain with at least two vertices and each row y, segment k is the
one with the largest k below ``n - 1`` for which ``v[k].y <= y``. With
``(x0, y0) = v[k]``, ``(x1, y1) = v[k+1]`` and ``d = y1 - y0`` the depth of the
row times d is ``num = (left(y) - x0)*d - (x1 - x0)*(y - y0)`` on the left
chain and ``num = (x1 - x0)*(y - y0) - (right(y) - x0)*d`` on the right chain.
The deepest defect is the largest ``num / d`` over both chains and all rows,
starting from 0, compared by cross-multiplication, and ``defect`` is
``floor(num / d)`` of it. A chain of one vertex adds nothing.

4.4 Curvature Histogram
-----------------------

For y from 1 to ``height - 2`` the left edge gives
``k = left(y+1) - 2*left(y) + left(y-1)`` and the right edge gives
``k = -(right(y+1) - 2*right(y) + right(y-1))``. Each k is limited to the
range -4 to 3 and counts in bin ``k + 4``. A convex outline gives bins 4 and
up, and concave parts give bins below 4.

4.5 Order
---------

Descriptors leave in the order in which their objects closed. Objects that
close at the end of the same line leave in an order that is not specified,
and a receiver must not rely on it.

5 Registers
===========

Outside the release of ``presetn`` (section 6) the APB slave has no wait
states and answers every transfer in its access phase. ``apb_prdata`` and ``apb_pslverr`` come from registers. From the
first ``pclk`` edge at which ``apb_psel`` is sampled low, ``apb_prdata`` is
zero and ``apb_pslverr`` low, and ``apb_prdata`` is zero in write transfers. The register map is given below. Addresses not listed read as zero
and answer with ``apb_pslverr`` high, and so does a write to a read-only
register, which changes nothing.

=======  ====================  ====  ==========  ==================================================
Offset   Name                  Type  Reset       Fields
=======  ====================  ====  ==========  ==================================================
0x000    ``ID``                RO    0x53480100  block code and version
0x004    ``THRESHOLD``         RW    0x00000000  15:0 ``MIN_AREA``, 22:16 ``MIN_HEIGHT``
0x008    ``CONFIG_STATE``      RO    0x00000001  0 ``PENDING``: the core's copy differs or may
                                                   differ from ``THRESHOLD``
0x010    ``STAT_MALFORMED``    RO    0           15:0 count of malformed words
0x014    ``STAT_REJECTED``     RO    0           15:0 count of rejected runs
0x018    ``STAT_SUPPRESSED``   RO    0           15:0 count of suppressed objects
0x01C    ``STAT_DESCRIPTORS``  RO    0           15:0 count of descriptors sent
0x020    ``STAT_LINES``        RO    0           15:0 count of lines ended
=======  ====================  ====  ==========  ==================================================

Bits of ``THRESHOLD`` above bit 22 are written as zero and read as zero. A
closed object is suppressed, and counted in ``STAT_SUPPRESSED`` instead of
sent, when its saturated ``area`` is below ``MIN_AREA`` or its saturated
``height`` is below ``MIN_HEIGHT``. The status counters are 16 bits wide and
wrap. They count in the ``clk`` domain, are reset by ``rst_n`` and reach the
APB view through the status crossing, so in steady operation a read returns
a value that is at most 16 ``pclk`` cycles old. They read 0 after
``presetn`` until the first status copy has landed, which lands within 8
``pclk`` cycles of the release.

The ``clk`` domain counts each event at the point given below.

* A word is counted when it leaves the input buffer, and a run that check 7
  rejects when the loop labels it.
* Every word accepted before an end word is counted by 2 cycles after that
  end word is accepted.
* A descriptor is counted by 2 cycles after the edge that takes it.
* A suppressed object is counted when its measurement ends.

``PENDING`` reads 1 while a write or a reset end waits to be copied, while a
copy is in flight, and from the fall of ``rst_n`` until the first copy
after its release has landed. A poll that reads 0 therefore means that the core holds the value
of ``THRESHOLD``.

5.1 Configuration Copy
----------------------

``THRESHOLD`` lives in the ``pclk`` domain and is copied into shadow
registers of the core. Every write of ``THRESHOLD`` and the end of either
reset sets ``PENDING``. While no copy is in flight and ``PENDING`` is set,
the register value is loaded into a snapshot register, ``PENDING`` is
cleared in the same cycle, and the snapshot is sent to the core. A write
during a copy therefore sets ``PENDING`` again and is sent by the next copy,
so the core always ends equal to the APB view. The snapshot does not change
while a copy is in flight, and ``presetn`` does not reset it. A threshold
applies to the objects whose measurement ends after its copy has landed.
Objects measured during a copy see either value.

6 Resets
========

Both resets are asynchronous in assertion and released synchronously in
their own domain by two flip-flops. ``test_mode`` bypasses the release
synchronizers so that scan controls the resets. The effect of each reset is
given below.

==========================  =================================================================
Event                       Outcome
==========================  =================================================================
``rst_n`` low               the core stops at once, ``run_ready`` and ``desc_valid`` go low,
                            every open object and descriptor in flight is lost, the status
                            counters and the line counter clear; the APB side keeps its
                            registers and goes on answering
``rst_n`` released          the core waits for a full configuration copy, which the APB side
                            starts by itself; ``run_ready`` rises once it has landed
``presetn`` low             ``apb_pready`` stays low and no transfer completes; ``THRESHOLD``
                            returns to 0 on the APB side; the core keeps running on its
                            shadow copy
``presetn`` released        the APB side sends the reset value of ``THRESHOLD`` to the core;
                            ``apb_pready`` is low until the release has passed the two
                            synchronizer stages and the ready register, so a transfer whose
                            access phase falls in the first three ``pclk`` cycles after the
                            release waits for it
both together               as each alone
==========================  =================================================================

The crossing logic of both directions returns to idle on either reset. A
minimum reset length is needed for the reset to reach every register
through its synchronizer. ``rst_n`` must stay low for at least 3 ``clk``
cycles, and ``presetn`` for at least 3 ``pclk`` cycles. Neither needs the
other clock to run during the reset. ``pclk`` may also stop in operation.
The core then runs on its shadow copy, and copies and status updates wait
until ``pclk`` runs again. The first transfer after either reset
may start in the first cycle after the release, and it waits for ``run_ready``
or completes normally as the table says.

6.1 Run Port after rst_n
------------------------

After the release of ``rst_n`` the run port stays closed until a
configuration copy that started after the release has loaded the shadow
registers. Because the synchronized ready flag of the core is low, the APB
side starts this copy by itself, whether or not ``PENDING`` is set. The
path from the release to ``run_ready`` is given below in rising edges of
each clock, counted from the release.

====  ==========================================================  =============
Step  Register                                                    Earliest edge
====  ==========================================================  =============
1     release synchronizer of the crossing, ``clk`` side          ``clk`` 2
2     release synchronizer of the crossing, ``pclk`` side         ``pclk`` 2
3     configuration request and snapshot                          ``pclk`` 3
4     first request synchronizer stage                            ``clk`` 5
5     second request synchronizer stage                           ``clk`` 6
6     shadow registers and their ready flag                       ``clk`` 7
7     ``run_ready``                                               ``clk`` 8
====  ==========================================================  =============

The core's own release synchronizer lets go at ``clk`` edge 2 and is not on
this path. The figure for step 4 assumes that the first ``pclk`` edge comes
just after the release and that no edge of one clock meets an edge of the
other. ``pclk`` edge 3 then falls just over two ``pclk`` periods (40 ns)
after the release, while ``clk`` edge 4 falls at most four ``clk`` periods
(40 ns) after it, so edge 5 is the first that can take the request. With
other periods ``Tpclk`` and ``Tclk`` the request is taken at the earliest at
``clk`` edge ``floor(2 * Tpclk / Tclk) + 1``, and ``run_ready`` rises three
edges later.

``run_ready`` therefore rises at the earliest at ``clk`` edge 8 after the
release. Where both resets are released, the edges are counted from the
later release, since the crossing is held by either pin. If ``presetn``
falls while the core waits, a copy that has not loaded by then is lost, and
``run_ready`` is either high after the first ``clk`` edge that follows the
fall of ``presetn`` or rises at the earliest at edge 8 after the ``presetn``
release. In test mode the release synchronizers are bypassed and the
request is raised at the first ``pclk`` edge after the release, so
``run_ready`` rises at the earliest at ``clk`` edge 4.

7 Shared Resources
==================

The table below lists every place where two requests can meet on one address
or resource, and the outcome.

=================================  ==================================================================
Meeting                            Outcome
=================================  ==================================================================
``THRESHOLD`` write during a copy  the write is copied next (5.1)
APB read during a status update    returns the old or the new 16-bit count, never a mix
objects closing on one line        descriptor order among them is free (4.5)
run port and full free list        ``run_ready`` is low until a slot returns (see the specification)
line memory write and read         the current line is written through port 0 and the previous line
                                   read through port 1, in different halves
edge-row write and lane read       rows of a slot are written only while it is open; lanes read only
                                   closed slots, so the two never meet on one address
record write and lane read         as for the edge rows
hull write and lane read           as for the edge rows
speculative lane and merge         a lane that read an object which then stays open is cancelled
                                   and its result dropped
=================================  ==================================================================
