.. ===========================================================================
.. r22_handoff_views.rst : hand-off views of the release 1.4 layout
.. ===========================================================================

=========================
R22 Hand-Off Views of 1.4
=========================

The hand-off views of release 1.4 were written by ``make handoff CORES=4``
in the working copy in which R20 built and signed off the layout of commit
a0786f4. That layout is the release layout: the release bars (R21) built it
again from a clean clone of commit c4e66dc, and their final DEF, final
netlist and synthesized netlist are byte for byte those of the working copy
(compared by md5). The merged GDS of the two builds differs only in the
dates of its 716 library and structure records. No layout stage was run for
the views.

The target ran twice, beside the release bars. The first run, from 06:40:05
to 07:19:30 (39 min 25 s), wrote every view, ran the sign-off's slack run
(789 s), passed the constraint check and the Liberty port check, and then
failed the refusal check at the slow corner, with rc 2 (section 3). The
fault lay in the check script, not in the views. The second run, in the same
working copy with the corrected script applied on top of commit a0786f4,
found every view and the slack run up to date, ran the four checks from
07:26:00 to 07:28:20 (2 min 20 s), and ended with rc 0. The figures below
are the second run's unless the first is named. The constraint check and the
Liberty port check gave the same lines in both runs.

1 Views
=======

Every view was written by the first run between 06:40 and 07:03, and the
second run left them in place. The release 1.3 sizes are those of R19.

=============================  ============  ============  ==========================================
View                           Size (bytes)  Release 1.3   Check
=============================  ============  ============  ==========================================
``shp.gds``                    224,989,572   230,009,508   the layout's merged GDS, copied
``shp.lef``                    119,051       115,072       3,922.88 x 1,923.04 um, 283 signal pins,
                                                           42 ``VDD`` and 42 ``VSS`` pins on met5
``shp.v``                      22,412,183    22,225,633
``shp_pg.v``                   53,946,790    53,831,837
``shp_slow.lib``               640,092       615,440       each model holds the end-word gate's three
``shp_typical.lib``            720,927       719,550       combinational arcs to ``run_ready`` and the
``shp_fast.lib``               736,408       732,770       clock tree path arcs of ``clk`` and ``pclk``
``shp_slow.spef``              188,916,358   195,159,905
``shp_typical.spef``           186,685,254   192,906,950
``shp_fast.spef``              185,064,856   191,259,089
``sdc/shp_MODE_CORNER.sdc``    82,140 to     82,153 to
                               82,205 each   82,202 each
``pin_order.txt``              9,919         9,919         west 35 and east 130 pins in the
                                                           floorplan's order and places
``trunk_segments.txt``         4,026,742     4,124,306     2,699 trunk nets, 31,519 pieces (20,023
                                                           wide on met3 or met4, 11,496 pin-access
                                                           stubs), 0 outside the rule, 820,069
                                                           spacing pairs measured; TRUNK PASS
=============================  ============  ============  ==========================================

The abstract was checked as it was written:

::

    ABSTRACT build/handoff/shp.lef: 3922.88 x 1923.04 um, 283 signal pins, VDD 42 met5 pins, VSS 42 met5 pins
    ABSTRACT supply pins as the router wrote them
    ABSTRACT obstructions on nwell pwell li1 met1 met2 met3 met4, and on met5 along 44 straps in 44 pieces

The outline is 40.48 um wider and 19.04 um lower than that of release 1.3
(3,882.40 x 1,942.08 um). The pin check printed ``PINS west 35, east 130``
and ``PINS PASS``, and the trunk check ``TRUNK pieces checked 31519: 20023
at twice minimum width on met3 or met4, 11496 pin-access stubs, 0 outside
the rule`` and ``TRUNK PASS``, with no unloaded trunk net left out (four in
R19). The trunk report equals byte for byte the one that the own trunk
check of R20 wrote from the same DEF.

The clock tree path arcs of ``clk`` in the slow model run from 3.81 to
4.21 ns (``min_clock_tree_path``, rise) and from 4.14 to 4.54 ns
(``max_clock_tree_path``, rise) over the model's input slews, against 3.83
to 4.23 ns and 4.22 to 4.62 ns in release 1.3. Each model was written in a
session with only its own corner loaded. The clock-to-output of
``apb_pready`` from ``pclk`` at the smallest input slew and load (the
first value of its ``cell_rise`` table) reads 3.332 ns in the slow model,
1.658 ns in the typical model and 1.083 ns in the fast model.

2 Checks
========

The sign-off's slack run (``signoff run signoff/shp.toml --only slack -j
4``) ended with ``PASS slack 45 of 45 items passed, 789 s`` and the figures
``setup_slack_ns=0.21535 hold_slack_ns=0.050082``, those of the sign-off of
R20 on the same layout.

The check of the stand-alone constraints (``handoff-sdc-check``) ended
with ``SDC PASS every worst slack within 10 ps of sign-off's``. Every one
of the twelve figures equalled the slack run's to within 0.1 ps:

=====  ========  ============  ============  ==========  ==========
Mode   Corner    Setup (ns)    Hold (ns)     R19 setup   R19 hold
=====  ========  ============  ============  ==========  ==========
func   slow      0.215348      0.403176      0.221       0.360
func   typical   1.064506      0.141902      1.138       0.194
func   fast      1.280478      0.050082      1.333       0.102
shift  slow      0.701467      0.429135      0.981       0.360
shift  typical   5.224875      0.141902      5.446       0.194
shift  fast      6.834167      0.050082      6.996       0.102
=====  ========  ============  ============  ==========  ==========

The check of the timing models against the sign-off's port figures
(``handoff-liberty-check``) ended with ``LIBERTY PASS arcs present, port
slacks within 25 ps of sign-off's``. Every model holds exactly the three
combinational arcs of the gate. The largest differences are below.

=========  ========  ==================================  =================================
Corner     Figures   Largest at an output                Largest above sign-off at an input
=========  ========  ==================================  =================================
slow       513       11.9 ps, setup at ``scan_out[9]``    2.8 ps, hold at ``scan_in[2]``
typical    513       4.2 ps, setup at ``scan_out[9]``     1.2 ps, hold at ``scan_in[7]``
fast       512       2.1 ps, setup at ``desc_data[54]``   0.8 ps, setup at ``apb_pwdata[1]``
=========  ========  ==================================  =================================

At every output named above the model is on the pessimistic side. In R19 the
largest differences were 11.0, 4.0 and 2.3 ps at outputs and 12.1 ps at an
input. Left out were 35 figures at the slow and typical corners and 36 at
fast: the two gate arcs that the sign-off does not report, the bounds on
``rst_n`` and ``presetn``, which ignore clock latency, and inputs whose
paths the sign-off reports as worst at no endpoint. The port names come from
the same check run again with ``--list`` on the same views, outside
``make``, which gave the same summary lines. The gate paths read as follows,
in ns of slack.

==========  ====================================  ===========  ==========  ==========
Corner      Path                                  Model        Sign-off    R19 model
==========  ====================================  ===========  ==========  ==========
slow        ``run_data[24]`` to ``run_ready``,    0.4629       0.4645      0.5734
            setup
slow        ``run_valid`` to ``run_ready``, hold  0.8836       0.8828      0.8418
typical     ``run_data[24]``, setup               1.0638       1.0645
typical     ``run_valid``, hold                   0.4274       0.4270
fast        ``run_data[24]``, setup               1.2802       1.2805
fast        ``run_valid``, hold                   0.2700       0.2696
==========  ====================================  ===========  ==========  ==========

The refusal (``handoff-liberty-refusal``) slowed the three gate arcs by 0.1
ns in a copy of each model and ended with ``LIBERTY REFUSAL PASS the slowed
gate was refused at every corner``. The check under it found 15 faults, five
at each corner, the slowed gate path among them:

::

    slow     FAULT gate run_data[24]->run_ready max: view 0.3579 ns, sign-off 0.4645 ns
    typical  FAULT gate run_data[24]->run_ready max: view 0.9588 ns, sign-off 1.0645 ns
    fast     FAULT gate run_data[24]->run_ready max: view 1.1752 ns, sign-off 1.2805 ns

The corner refusal (``handoff-liberty-corner-refusal``) copied the slow
model in as the fast one and ended with ``LIBERTY FAIL 429 faults``,
``faults at the fast corner 429, at slow and typical 0`` and ``LIBERTY
CORNER REFUSAL PASS a fast view with the slow corner's delays was
refused``. The 429 faults are 180 output setup, 180 output hold, 67 input
and both gate paths (421 in R19). With the slow model in its place, the
hold slack at ``apb_pready`` read 2.651 ns against the sign-off's 0.430 ns,
and at ``desc_valid`` 3.832 ns against 0.392 ns.

A timing session on the slow model alone, with the constraints' derates
taken out of the check's constraint file, read 3.402 ns of setup slack at
``desc_valid`` against the sign-off's 3.130 ns, and the check's own
session, with the derates, 3.124 ns (R19: 2.201, 1.873 and 1.862 ns). The
model's delay arcs carry no on-chip variation, so the chip must apply its
own. That session was run with the open timer on a copy of the check's
files, outside ``make``.

3 Refusal of the First Run
==========================

In the first run the refusal check wrote a slowed copy of the slow model
that could not be read, and so found no gate path to refuse there:

::

    slow     shifted 4 tables of run_data[25] -> run_ready by +0.100 ns
    slow     0 figures compared, 0 not compared; largest difference - at outputs, - above sign-off at inputs
    slow     FAULT view build/handoff/logs/liberty_refusal/shifted_shp_slow.lib cannot be read: expected '}', found 'end of file' at offset 640066
    LIBERTY REFUSAL FAIL the slowed gate was not refused at every corner
    make: *** [tools/handoff.mk:137: handoff-liberty-refusal] Error 1

The typical and fast copies were read and refused, with the same faults
and figures as in the second run. The corner refusal did not run.

The check read the model once and then shifted the three arcs in turn at
the text positions of that first reading. Each shift wrote its values with
six significant digits, and the gate arcs of the slow model hold values of
10 ns and more with seven (such as 10.21146), which lost a digit. After the
first shift the text behind it had moved, so the second and third shifts
cut the copy at stale positions. The copy came out 640,066 bytes long, 26
bytes shorter than the model, and ended inside a group. The release 1.3
models and the typical and fast models of release 1.4 have no such values,
so the fault had not shown before.

The corrected check reads the copy again before each shift and writes the
shifted values with all their digits. ``tests/test_liberty_shift.py`` shifts
the three arcs in a small model whose values grow and shrink in length; with
the former loop that model came out unreadable. In the second run the slowed
slow copy is 640,092 bytes, the length of the model, and the typical and
fast copies are byte for byte those of the first run.

4 Not Run
=========

* The copy with the typical model as the fast one, and the sound fast
  model that the corner refusal must not refuse, were run in R19 and not
  here.
* The raised ``desc_ready`` input delay of R09 was not repeated on these
  views.
* The models were not compared with flat timing, since the chip has no
  level yet.
* The views were written in the working copy of R20, not in the release
  bars' clone. They rest on the same final DEF and netlists, checked by
  md5, and the GDS was compared with its dates left out.
