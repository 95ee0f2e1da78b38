.. ===========================================================================
.. r28_end_word_hold.rst : bound and worst shapes of the end-word hold
.. ===========================================================================

================================
R28 End-Word Hold of Release 1.6
================================

Release 1.6 listed its closure latency miss, counted from the first offer
of the end word, as up to 3,838 cycles (``latency_held``), while the
integration notes proved no bound below about 5,600 cycles. A comb with
flatter tops gave 4,038 cycles, so 3,838 was the worst shape known, not a
bound. This record covers the bound now derived in the specification,
section 4.4, the unit test of the hull schedules it rests on, a search for
worse shapes and the three cases kept in the testbench. The RTL, the locked
testbench, the constraints and the layout are those of release 1.6.

1 Cases
=======

The chip testbench was built as ``tests/test_latency_miss.py`` builds it
(Verilator 5.046, ``-j 4``) and run from the repository root with
``+verilator+seed+1 +verilator+rand+reset+1 +test=NAME +period_ns=10``.
Each run printed ``BENCH PASS`` and ``1 marked closures, 1 with no other
closure pending``.

======================  ========  ==========  ===============================
Case                    Figure    Held        Commit of the case
======================  ========  ==========  ===============================
``latency_held``        3,838     3,671       unchanged, files byte for byte
``latency_held_flat``   4,038     3,871       fe45143
``latency_held_own``    5,907     5,740       81772b9
======================  ========  ==========  ===============================

The figure is ``closure_latency_cycles``, from the first offer, and the
hold is the figure less the 167 cycles from the accepting edge. In
``latency_held_flat`` a probe bound into a scratch copy of the testbench
saw the first join taken 16 cycles after the first offer, 62 joins 47 to
65 cycles apart, then the two grows of the end of line, and the 62
absorbed slots released one a cycle from the 15th cycle after the last
grow was taken. The end word was taken one cycle after ``line_done`` rose.
The same probe counted the merges that sent no join because the joined
object would be oversize: none in ``latency_held_flat`` and
``latency_held_own``, and 2 of 62 in ``latency_held``, whose two rightmost
teeth reach past the frame of the first tooth to open. The generator's
comment for ``latency_held`` said that no join was oversize and now gives
the 60 joins.

2 Search
========

26 shapes were run in a scratch copy of commit d402d46, whose RTL, model
and testbench equal those of the cases' commits. All passed with a well
formed mark. The main ones are given below.

===================================================================  ======
Shape                                                                Figure
===================================================================  ======
survivor with an 8-vertex leg, 62 one-column teeth joined by the     5,907
first run of the closing line, four runs waiting for slots
(``latency_held_own``)
the same with one waiting run, or 191 fingers on B                   5,904,
                                                                     5,902
the same with no waiting run: the gate opens with about 7 joins      5,304
still queued
the same teeth joined by the last run of the line before, the        5,230
closing line empty and offered at once
63 joins of such teeth with no object B                              4,987
combs of 3-column teeth, tops of power 1.5 to 2.5 and other left     1,994
steps                                                                to
                                                                     4,038
===================================================================  ======

The longest join the probe saw was 75 cycles, the left engine on 8 + 8
vertices that share one row. Every object of such a shape ends on the
same line, so 15 points is the most that a join in a chain of joins
reached. The longest grow seen was 25 cycles, a point at the frame's edge
that removed 7 vertices. No shape came near the derived bound of 10,000
cycles, and none combined long joins with long grows, since a grow that
removes many vertices leaves short chains for the joins after it.

3 Hull Schedule
===============

``tests/test_hull_schedule.py`` passed 5 of 5 tests in 7.4 s. Every grow
of the table in Cavelo-SHP Units, section 6, matched on both sides, and so
did all 2,204 grows of the left side and 2,338 of the right. 300 random
joins a side matched the join formula, with the longest at 76 cycles on
the left and 71 on the right. The constructed join measured 83 cycles on
both sides, with 16 points, 13 removed, none leaving a single vertex, and
3 left.

It was seen to fail twice, on scratch copies outside the repository:

=================================================  ================================================
Change                                             Output
=================================================  ================================================
every pop waits a cycle in the point state         3 failed, 2 passed; ``measured 96, expected 83``
(``shp_hull.sv``)                                  for the constructed join
grow table entry for 3 removed from 5 vertices     1 failed, 4 passed; ``measured 15, expected 16``
set to 16 (test)
=================================================  ================================================

4 Bound Test
============

``tests/test_latency_miss.py`` passed 8 tests with the expected failure of
``test_latency_bound`` (the listed miss). With ``HOLD_BOUND`` set to 4,000
in a scratch copy, ``test_held_within_bound`` failed with ``assert 4038 <=
4000`` on ``latency_held_flat`` (run before ``latency_held_own`` was
added).

5 Sign-Off
==========

The design is unchanged, so the whole sign-off was not run again. The
groups that judge the goals ran on the release 1.6 layout in a working
copy:

::

    signoff run signoff/shp.toml --only bench,placement,power,goals -j 8

It ran for 14 min 5 s in the working copy of commit 63ab238, and
the bench, placement and power groups passed. The goals group found the
closure latency goal open on the pending list, with the figures of R26:

::

    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_max_closure_latency_cycles: 200 (at most 180) [open: ...]
    figures: bench_closure_latency_cycles=200 bench_row_clear_cycles=5090
    die_area_um2=7.5439e+06 core_area_um2=7.297e+06 cell_area_um2=1.3851e+06
    power_mw=165.77
    SIGNOFF PARTIAL shp (not signed off): 3 passed; open: goals; not run: ...

A first run of the same groups, started before the pending rows named
``latency_held_own``, gave the same verdict. Not run: every other group of
the sign-off, the release bars and the hand-off views.
