.. ===========================================================================
.. r10_release.rst : release bars on the release layout
.. ===========================================================================

==========================
R10 Release Bars, f65b8db
==========================

The sign-off command was run with ``--release`` on the layout that R08
built from a clean clone of commit f65b8db, in the same build folder and
with its own output folder. It took 3,676 s at ``-j 10``. Its verdict line
was:

::

    SIGNOFF FAIL shp (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release bars count an open item as a failure, so the mutant bar (23 of
30 caught against 26) that R08 left open fails here. Every other check
passed, and the record check now compared the run's 17 main figures with
``runs/signoff.csv`` from R08 and found them within 2%. Setup (+0.217 ns)
and hold (+0.072 ns) are those of R08.

The new user's path was tried on the same clone as the README gives it.
``make signoff`` passed in 88 minutes (R08). ``make test`` passed in a
separate clean clone in 1,404 s with ``CORES=4``. ``make handoff`` at
commit f65b8db stopped after 829 s at the trunk report, because its rule
looked for a fault count that the trunk report no longer writes. That rule
was mended in commit 1b70aa6, and ``make handoff`` at commit c6d3a61 then
finished the remaining views in 496 s, with every worst slack of the
stand-alone constraints equal to the sign-off's and no layout stage redone.
