.. ===========================================================================
.. release.rst : release 1.0 of the shp block
.. ===========================================================================

=======================
Cavelo-SHP Release 1.0
=======================

Release 1.0 is the ``shp`` block with two measurement lanes, routed to GDS
on sky130hd with 14 SRAM macros. Its design and layout are those of commit
f65b8db, whose layout was built from a clean clone by ``make signoff``. The
release commit adds only the records of that run, the documents and the
hand-off rule of commit 1b70aa6, so ``make signoff`` at the release commit
rebuilds the same layout, and ``make handoff`` writes the views from it.

1 Verdict
=========

The whole sign-off of the release layout (run record R08), run by
``make signoff`` from a clean clone, gave the verdict below, and every own
check of the project passed.

::

    SIGNOFF OPEN shp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The release bars, run on the same layout with ``--release`` (run record
R10), count the open item as a failure:

::

    SIGNOFF FAIL shp (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The block is therefore **not signed off**. Every timing, layout, deck and
equivalence check passes. Setup slack is +0.217 ns at the aged slow corner
and hold slack +0.072 ns at the fast corner, both estimates because the
SRAM views are typical only.

2 Open Items
============

The items that stay open are listed below, each with its best figure and
its cause. They stand in ``signoff/pending``.

=================  ==========================  ==============================================
Item               Best figure                 Cause
=================  ==========================  ==============================================
Mutants, all       23 of 30 caught, 26 needed  two survivors are proved to change no output
                   (R08)                       and one is argued to; three change only
                                               timing or the order of descriptors within a
                                               line, and one only whether a configuration
                                               copy cut short by a reset lands, which the
                                               specification leaves free
=================  ==========================  ==============================================

Three attempts were made: the tests of the first testbench (22 of 30), a
flush run 16,385 lines long for the line counter's upper bits (23 of 30),
and proofs by model checking that two survivors change no output, which the
sign-off command's own proof left undecided. The control-logic bar passes
at 15 of 20.

3 Known Limitations
===================

The limitations below hold for this release.

- Two lanes clear a row of 64 closures in 5,090 cycles, within the 5,120
  that the requirements give two lanes, but a line lasts 2,000 cycles. A
  line that closes more than about 25 objects therefore holds the run input
  (``run_ready`` low) until the lanes catch up, and the sorter must allow
  for that stall.
- The SRAM views are typical only, so every slack that touches an SRAM and
  the static IR drop are estimates. The sign-off command derates the SRAMs
  by 10% at every corner.
- The layout flow's own extraction reads different figures from the
  sign-off's: its clock latencies are about 0.4 ns longer at the aged
  corner. The flow balances the routed clock tree and repairs timing on its
  own figures, with margins, and the sign-off judges the result.
- Of the seven surviving mutants, two are proved to change no output, and
  the rest change only timing, order or outcomes that the specification
  leaves free (Cavelo-SHP Verification, section 5).
- The timing models of the block were compared with the sign-off's slacks
  through the stand-alone constraints, not with flat timing of a chip.

4 Views
=======

The views of the release are listed in the Cavelo-SHP Integration Notes,
section 1, and are rebuilt by ``make handoff`` from the layout that
``make signoff`` builds.
