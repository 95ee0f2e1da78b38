.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

=======================
Cavelo-SHP Plan Review
=======================

The plan was reviewed against the requirements before design work started.
Each finding below has a failing case, a fix that the specification carries,
and the test or run that covers it. Rows R1 to R11 come from the first
review, and rows S1 to S5 from a second review of the plan, which read the
plan and the requirements and ran nothing. Rows T1 to T12 come from a review
of the release 1.2 change (closure classes, lanes freed at a cancel, the
end-word gate), made on the plan as first written into the specification,
units and interface documents, against the requirements. That review read
the documents and the release 1.1 RTL, and ran its own class check over
every 4 x 5 image, 22,000 random and 40,000 nested images, and a small
timing estimate of the gate's arc. Rows C1 to C13 come from a review of the
release 1.3 clock and power plan (specification sections 6, 6.1, 6.2 and 9
at commit f8bc78d), made against the requirements, run record R14 and the
sign-off limits. That review read the documents, the release 1.2 RTL and the
Liberty tables, and ran no simulation or layout. Its fix column gives the
recommended fix and then the decision taken. The status column gives the
state at the commit named in the README's results table. Rows D1 to D13
come from a review of the release 1.4 plan (specification sections 5, 5.1,
5.2, 6 and 9 at commit fd543bd), made against the requirements, the
sign-off configuration and limits, run record R18 and the kit's views. That
review read the documents, the release 1.3 RTL and layout scripts and the
kit's Liberty, LEF and model files, computed slews and pin spacings from
them, and ran no simulation, layout or sign-off. Rows E1 to E10 come from a
review of the release 1.5 clock tree plan (specification sections 6, 6.1
and 6.2 at commit 36c3086, with the flow's clock scripts as they then
stood), made against the requirements, run records R18, R20 and R21, the
release 1.4 tree by level and the first trial figures. That review read the
documents and scripts, looked up the kit's Liberty and LEF and the aged
library, and ran no layout, simulation or sign-off; its figures marked
(est.) are table lookups.

1 Findings
==========

The findings and their coverage are listed below. A test named ``run:NAME``
is the testbench run ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Line N-1 holds 64 one-pixel dots, line N is empty and line N+1 opens
       64 new objects. With six lanes the last lane reads its slot about
       1,700 cycles after line N ends, so new objects overwrite unread
       records, hulls and rows.
     - high
     - A slot returns to the free list only after its lane's last read. An
       empty free list stalls the input.
     - ``run:workload``, a row of 64 closures followed at once by 64 new
       objects
   * - R2
     - Slot 2 merges into slot 1 in line N, a new run in line N takes slot 2,
       and in line N+1 a run under the old slot 2 joins the wrong object.
     - high
     - Stored runs carry per-line labels that two label tables map to slots,
       and a merge redirects every label of the absorbed slot, so no stored
       run names a freed slot.
     - ``run:merge``, merge then a new object in the same line and a
       continuation in the next
   * - R3
     - Line N-1 holds 63 teeth of a comb and one dot at column 400. Line N is
       one run over the comb. The dot closes only after 63 walk steps.
     - high
     - Per-slot previous-line extents decide closures at the end word.
       Objects whose extent spans the last run close speculatively and are
       resolved by a two-ended scan.
     - ``run:latency``, comb and spanning cases with the exact latency of
       each marked closure. The fix leaves a residual: speculative
       candidates that the scan cancels hold both lanes for a lane period,
       so a closure behind two of them leaves after 326 cycles. That case
       is a listed miss, ``tests/test_latency_miss.py`` (Cavelo-SHP
       Verification, section 5.4)
   * - R4
     - A comb of 62 teeth, each 63 rows tall, joined by one run needs
       2,976 port-0 cycles per bank when each merge rewrites its rows.
     - high
     - One merge buffer folds a chain of k merges in 16(k + 2) cycles per
       bank. Hull engines rebuild from both vertex lists. The end word waits
       for the previous line's work.
     - ``run:merge``, the comb merge and 32 pairwise merges, each followed by
       a closure
   * - R5
     - An object with a run in the flush line closed before its last row was
       written.
     - medium
     - The flush bit acts only on an empty-line word (see S3).
     - ``run:flush``, the flush bit on a run word and flush lines after
       objects
   * - R6
     - After a reset of one domain alone the core's configuration and the
       APB view disagreed, and a write between the two releases was lost.
     - high
     - A pending flag set by every write and by the end of either reset,
       cleared when the snapshot loads. ``run_ready`` stays low until the
       first copy lands.
     - ``run:reset_core`` and ``run:reset_apb``, each reset alone in
       mid-traffic with an APB write in the first cycle after it, ``rst_n``
       at every offset of a configuration and a status copy and
       ``presetn`` at every offset of the first copy after a core reset,
       with the earliest ``run_ready`` of the interface specification,
       section 6.1, checked after each release
   * - R7
     - The ``clk`` trunk from the west pin to the root buffer, driven by the
       port's ``buf_4``, reached 0.79 ns of slew at the aged corner.
     - medium
     - A ``clkbuf_16`` beside the pin and a repeater at mid-trunk.
     - clock-slew script on the routed layout at every corner and mode (not
       yet run: the layout is placed, not routed)
   * - R8
     - The row-clear bound of 160 x ceil(64/LANES) + 20 relaxed the
       requirement, and serialized record fetches missed even that.
     - medium
     - Lanes fetch their records in their own read slots. A lane starts
       its next object 159 cycles after the previous start.
     - ``run:workload``, which fails a row of 64 above 160 x ceil(64 /
       ``LANES``) cycles, and ``row_clear_cycles`` against the goal
   * - R9
     - The trunk rule failed on every clock net, because buffer pins are on
       li1 and reach met3 through met1 and met2.
     - low
     - The trunk check exempts pin-access via stacks and short stubs.
     - trunk script on the routed layout (not yet written: the layout is not
       routed)
   * - R10
     - A diagonal object 131 columns wide that grows away from its first run
       was flagged oversize although narrower than 256 columns.
     - low
     - The frame is guaranteed up to 128 columns, and the joined object keeps
       the frame of its first opening run.
     - ``run:frame``, a 128-column diagonal and a 131-column one
   * - R11
     - The half-cycle SRAM read leaves 0.8 to 1.0 ns at the aged corner,
       which 0.6 ns of skew could consume.
     - medium
     - Each macro's read data goes straight into a capture register placed
       beside it, on the macro's clock leaf.
     - slow-corner timing of the capture paths in each run record
   * - S1
     - All 64 slots are open, a merge on line N leaves 63 objects and line
       N+1 opens the 64th. The absorbed slot, held until line N+1 ends,
       leaves no free slot, and the input hangs behind its own end word.
     - high
     - Absorbed slots are freed within the line, through the label tables
       of R2, once their rows are folded in and both hull engines are idle
       with no command waiting (specification, section 3.2). Only a true
       65th object is rejected.
     - ``run:merge``, 64 open objects, a merge and a new object on the next
       line
   * - S2
     - A configuration write during a copy set a flag that was already set,
       and the acknowledge of the first copy cleared it, so the second
       write was never copied. A write at the capture edge could give a mix.
     - high
     - The copy is taken from a snapshot that loads only while no copy is in
       flight and clears the pending flag as it loads. ``presetn`` does not
       reset the snapshot.
     - ``run:reset_apb`` and ``run:threshold``, a write during a copy and
       resets at every cycle offset of a copy
   * - S3
     - Objects present in a flush line missed the 180-cycle bound, because
       the internal empty line came after the flush row and its merges.
     - medium
     - The flush bit acts only on an empty-line word, which closes the
       objects of the line before as usual. The internal empty line is gone.
     - ``run:flush`` and ``run:latency``, a closure at a flush line
   * - S4
     - A single last run in the gap between the last two of 256 runs of one
       object made the overlap walk pass about 255 runs before the closure.
     - high
     - The remaining previous runs are scanned from both ends through both
       memory ports after the end word, and the closure is speculative
       meanwhile.
     - ``run:latency``, the 256-run object with a last run in its gap
   * - S5
     - Six lanes of exactly 160 cycles clear a row of 64 in 1,763 cycles,
       over the limit of 1,760.
     - medium
     - A lane delivers its result 156 cycles after its start and starts
       again 159 cycles after its previous start, so six lanes would clear a
       row in 1,753 cycles. The block is built with two lanes (run record
       R01), whose row takes 5,090 cycles against their 5,120.
     - ``run:workload``, ``row_clear_cycles``
   * - T1
     - The gate holds an end word at the port, and latency counts from the
       edge that accepts it. Counted from the first cycle in which the end
       word is offered, an empty line offered at once after a single-run
       row whose work runs past it leaves later than 180 cycles, as does an
       end word behind a dense line's own labeling.
     - high
     - Not fixed, and listed as a miss of the requirements: counted from
       the first offer, the ``latency`` run gives 200 cycles, the worst
       shape found 5,907 cycles (Cavelo-SHP Integration Notes, section
       6.2), and the bound derived from the unit schedules is 10,000
       cycles (Cavelo-SHP Specification, section 4.4). The specification,
       section 4.1, still gives the exact 167 cycles from the accepting
       edge that the ejector scheduler can rely on once the word is taken.
     - ``run:latency``, exact acceptance edges of held end words and exact
       latencies from acceptance, its ``closure_latency_cycles`` from the
       first offer (pending goal); ``latency_held``,
       ``latency_held_flat`` and ``latency_held_own`` in
       ``tests/test_latency_miss.py``, each within the bound; the join and grow schedules in
       ``tests/test_hull_schedule.py``. Open: missed.
   * - T2
     - The specification's line work (section 4.4) still gave the internal
       wait of release 1.1, against sections 4.1 and the interface's 2.3.
     - medium
     - Section 4.4 rewritten for the gate: the next end word is accepted at
       edge max(d + 1, 21 + G).
     - ``run:latency``, held end words after single-run rows with G from
       the model's chains
   * - T3
     - A merge that ends in the cycle that loads the end word would delay
       the classes by a cycle.
     - medium
     - The class flag ignores the boundary unit's merge releases; a merge
       committed by the loop cannot meet an accepted end word, since the
       gate lets it in only with the loop idle (Cavelo-SHP Units, 4.4).
     - ``run:latency``, exact 167 for every closure with no other closure
       pending; ``run:merge``
   * - T4
     - The search for the innermost had three lengths in the documents, and
       a line whose innermost is cancelled closes only its outer candidate,
       which then leaves later than 167 cycles.
     - medium
     - One figure everywhere: the search adds 7 cycles (serial search,
       Cavelo-SHP Units, 4.4), and the outer closure leaves at 174
       (specification, 4.1).
     - ``run:latency``, nested chains of three and five with the last run
       touching the innermost, none, or an extent end
   * - T5
     - The verification plan, the listed-miss test and the release records
       still gave release 1.1's figures.
     - medium
     - Verification plan sections 3 to 5.4, the test, the README, the
       release notes and the integration notes updated for release 1.2.
     - ``make test``
   * - T6
     - The exhaustive check of 4 x 5 images can never hold two Contains
       candidates, so it cannot test the claim of one speculative closure.
     - medium
     - The model's tests add seeded nested images (117 lines with two or
       more Contains candidates) and chains of three and five, checked class
       by class.
     - ``tests/test_model.py``
   * - T7
     - The End inside class is not scanned, so it needs exact extents: a
       merge in line N-1 must combine them, and a reach at column 0 or
       4,095 must not wrap.
     - medium
     - The extent rules and the 13-bit signed comparison are stated in
       Cavelo-SHP Units, 4.4; the RTL keeps them from release 1.1.
     - ``run:latency`` and ``run:random``; the model's edge images at
       columns 0 and 4,091 to 4,095 check the class rules, not the RTL's
       extent registers
   * - T8
     - The worst single-run line of release 1.1 was quoted at 205 cycles,
       the figure of one shape.
     - low
     - 205 for that shape, 207 for G = 13 (specification, 4.1).
     - documents only
   * - T9
     - The gate's pins were not side by side, and the arc's timing was not
       reported.
     - low
     - ``run_ready`` stands between ``run_valid``, ``run_data[24]`` and
       ``run_data[25]``; the arc is timed by the run port budgets
       (1.7 ns) and its slack is given in the run record.
     - sign-off timing; the hand-off Liberty check of the arc
   * - T10
     - A last run rejected by check 7 cannot be known as rejected when the
       closures are decided.
     - low
     - Specification 3.3 limits "discarded" to checks 4 to 6 and describes
       the check 7 case, which still closes every candidate.
     - the model's test of a rejected last run
   * - T11
     - The sequence count-down after a cancel had no stated margin against a
       lane start.
     - low
     - Specification 3.5 states it: the next start comes at least 9 cycles
       after the count-down. No assertion was added, because the bench also
       runs on netlists, where internal signals are not visible.
     - argued only
   * - T12
     - The units document let dispatch start several lanes a cycle, against
       the specification's one.
     - low
     - One start a cycle.
     - ``run:workload``, row clear
   * - C1
     - A gate copy standing in for a leaf is an ``sdlclkp_4``, and the
       leaf rule lets it drive 24 clock pins and 0.10 pF. The leaf aim
       was derived for ``clkbuf_16``, and the gate is much weaker. At
       0.10 pF the aged ``sdlclkp_4`` gives 0.74 ns of delay and 0.50 ns
       of transition before the 5% derate, which is at the 0.5 ns clock
       net limit. At typical it gives 0.30 ns, twice the 150 ps bar at
       the clock pin. A ``clkbuf_16`` leaf at the same load gives
       0.43 ns and 0.19 ns. Gated and ungated leaves in one region
       therefore differ by about 0.3 ns at the aged corner. After gating,
       most leaves are copies, so half of the 0.6 ns skew is spent before
       routing.
     - high
     - Give gate copies a leaf rule of their own: at most about 0.045 pF
       (about 10 clock pins within 40 um), which is 0.15 ns at typical and
       about 0.27 ns and 0.54 ns at the aged corner. Or put a
       ``clkbuf_16`` behind the copy and count the extra stage in C2.
       Load ungated leaves so that their delay matches the copies within
       0.1 ns at the aged corner. Count copies, middle cells and enable
       loads again with the new rule (C3, C8).

       Taken: a gate copy drives either at most 0.05 pF of clock pins as
       a leaf, or at most 4 ``clkbuf_16`` leaves as a middle cell
       (section 6.1). Clock-pin slew at typical was 142 ps on the
       routed layout of R16, trial B.
     - the clock check's slew at every tree pin, at each corner and mode
       on the routed layout; sign-off ``clock_slew_ps`` and
       ``clock_skew_ns``; the clock-levels run on the placed tree, with
       each leaf's load, delay and slew by master
   * - C2
     - The insertion aim of 5.0 ns cannot be met by the ten stages of
       section 6.1 at their own loads. The stages are the entry, a fork
       cell and a branch cell at each of the first two forks, two later
       forks, a tap, a middle cell and a leaf. Each stage's input slew
       comes from the stage before, and the aged tables then give
       4.45 ns of cells with a ``clkbuf_16`` leaf and 4.73 ns with a
       gate copy. The late derate of 5% and about 0.2 ns of wire bring
       this to about 4.9 and 5.2 ns (est.). Section 6.2 then adds 0.1 to
       0.5 ns of routing. The latest sinks are gated (all 28 SRAM pins
       stand behind port gates, and R14's latest sink was an SRAM pin), so
       the gated figure sets the insertion delay. The two fork cells at
       the first two forks drive only the two branch cells beside them
       (about 0.02 pF), and they cost 0.41 to 0.43 ns each.
     - high
     - Remove the lone fork cells, so that a branch's wire ends at its
       two child branch cells (eight stages, about 4.2 to 4.4 ns est.
       with a gate-copy leaf). Section 6.1 should carry a budget per stage
       with the aged delay, the derate, the wire and the allowance for
       routing, and state the margin of the aim after routing.

       Taken: every fork branch has a cell of its own, a node reaches
       four short quarters directly, and every pin lies three cells
       below its tap. Section 6.1 gives the stages of the latest routed
       path. The first trees missed the aim (5.38 ns in R16, trial B);
       the release layout meets it, with 4.508 ns at aged slow in the
       own clock check (R17, the layout of R18).
     - the clock check's insertion delay in func at the aged slow corner,
       on the placed and on the routed layout; the clock-levels run by
       stage, compared with the budget
   * - C3
     - The tap rule (at most 12 cells and 0.18 pF) and the middle rule
       (12 leaves and 0.15 pF) leave out the wire that reaches those
       cells, and every such net is a twice-width trunk at about 0.19
       fF/um. Twelve middle cells spread over a region of 480 x 500 um
       need about 1,200 um of Steiner wire (0.7 x sqrt(n x area)). That
       is 0.23 pF, and with the pins 0.32 pF, which gives about 0.5 ns of
       slew at the aged corner. Twelve leaves of 24 pins each (about
       45,000 um2 at the band's pin density) need about 510 um, so
       0.19 pF. The labeling unit (6,385 flip-flops between x 193 and
       1,417 um) puts more pins in a region than 12 x 12 x 24 = 3,456,
       and more than 1,440 with the 10-pin gate leaves of C1.
     - medium
     - Size the tap and middle fan-out from the wire of the region (for
       example at most 5 middle cells on a tap and 6 to 8 leaves on a
       middle cell). Count pins per region on the placement of release
       1.2 before the tree script is written. Where a region needs
       another level, add that level to the budget of C2.

       Taken: the rules count each pin's capacitance and the group's
       wire, and a tap that cannot drive its region gets copies of
       its cell beside it. In R16, trial B, the copies stood at their
       groups and loaded the H-tree net with 0.634 ns of transition.
       The release layout passes the own clock check at every corner,
       with 0.424 ns of tree slew at aged slow (R17, the layout of
       R18).
     - the clock-levels run on the placed tree, giving each cell's load
       and slew at the aged corner against its rule; the clock check's
       slew on the routed layout
   * - C4
     - The H-tree covers only the band between the macro rows. Yet R14
       finds clock pins in the edge channels at y 58.5 to 61.2 um and up
       to 1,921.7 um: the registers of ``u_boundary`` and
       ``u_read_fabric`` beside the macro ports, and the clock pins of
       ``g_edge_mem[6]`` and ``[7]``, which carry balance cells there.
       These pins lie 450 to 700 um from the nearest tap, which is about
       0.1 to 0.13 pF of trunk. The tap's 0.18 pF has no room for that,
       so the farthest, latest pins need one more stage that the plan
       does not count.
     - medium
     - Give the north and south channels their own branches. Either
       extend the y split into the channels, or add branch cells from the
       third-level forks sized for the distance. Put them in the stage
       budget of C2, and list the channel sinks in the clock-levels
       report.

       Not taken: channel pins belong to the nearest region. In R16,
       trial B, the latest clock pin was an SRAM port pin in the south
       channel (5.38 ns). In the release layout the latest is a hull
       capture register, ``g_hull[1].u_hull.capture[13]``, at 4.508 ns,
       within the aim (R17).
     - the clock-levels run (arrival and stage count of the channel
       sinks); the clock check's insertion delay and skew
   * - C5
     - Row R11 puts each capture register "on the macro's clock leaf",
       but in the plan a port gate copy replaces that leaf. Section 9
       does not say where the capture registers go. ``capture_*`` in
       ``shp_read_fabric`` loads on every edge, and data read in cycle N
       is taken at the rising edge of N+1. Behind the port gate (enable
       high in N only) every read would be lost. On an ungated leaf of
       its own, the half-cycle read (0.8 to 1.0 ns at the aged corner,
       R11) loses the difference between the copy's delay and the
       capture leaf's delay, up to 0.3 ns by C1.
     - medium
     - Keep the capture registers ungated, on a leaf whose arrival is
       held within 0.1 ns of the gated macro pin at the aged corner.
       Rewrite the fix of R11 for the new tree, and state in section 9
       that no register that samples SRAM read data stands behind a port
       gate.

       The capture registers stay ungated in the RTL. Their leaf
       is not tied to the macro's gated pin; the read paths are
       judged by sign-off setup, which passed at +0.221 ns on the
       release layout (R18), with the SRAM paths as estimates from
       the typical-only views. The 0.1 ns window is not held by the
       flow. Closed in release 1.4 with measured figures (row D12): the
       own SRAM slew check reports, for every macro, the worst setup and
       hold of its read path to the capture registers at aged slow and
       at fast, from the typical-only views. On the release 1.3 layout
       the worst read setup at aged slow was 3.575 ns, so the capture
       leaf's offset from the gated macro pin is far inside the margin;
       on the release 1.4 layout it is 3.537 ns (run records R20 and
       R21).
     - ``run:workload`` and every other run on the RTL and the netlists;
       setup of the capture paths at the aged slow corner in the release
       1.3 run record
   * - C6
     - The kit's SRAM model sets ``dout`` to x at ``T_HOLD`` after every
       rising clock edge, whether the port is selected or not. In release
       1.2, read data used after an idle port cycle is therefore x and
       shows in the bench. With the port clock gated, an idle cycle has no
       edge, so ``dout`` keeps the last word, and the same mistake becomes
       stale data that looks valid. The bench loses that check on every
       gated port. Also, the macro registers ``csb`` at the rising edge,
       and a clock stopped after an access leaves the macro's registered
       chip select asserted for the whole idle time. The kit's views do
       not characterize that state. This is a risk, not shown.
     - medium
     - Add a simulation-only check in each SRAM wrapper that data is
       taken from a port only one cycle after a selected read, so the x
       check is not lost. For the silicon risk, consider an enable of
       the port's enable register OR its value one cycle earlier, which
       gives the macro one deselected edge before the clock stops. That
       costs at most one extra port cycle per access, at most about 2 mW of the
       53 mW estimated at the duties of R14.

       Taken in release 1.4 (specification, section 5.2): each port's
       gate enable is the port's enable OR its value one cycle earlier,
       set in reset, so the macro gets one deselected edge after every
       access and through every reset. Each wrapper asserts that read
       data is taken only in the cycle after a selected read and that
       the registered chip select is deasserted whenever the gate is
       closed. On the release 1.3 RTL the second check failed in all 12
       runs; the first did not fail there, since release 1.3 takes its
       data in the right cycle, and failed with every take delayed by a
       cycle. The own SRAM port check runs both on the final netlist in
       the four-state simulator, where the model's x after the
       deselected edge also reaches the descriptors.
     - the wrapper checks in every run on the RTL; the own SRAM port
       check (``run:workload``, ``run:random`` and ``run:merge`` on the
       final netlist), seen to fail on the release 1.3 netlist
   * - C7
     - "A gate's enable is exactly the write condition" does not hold for
       banks with more than one condition. In ``shp_boundary``,
       ``slot_touched`` is written for ``op_slot`` at ``op_done`` (not
       end of line), cleared for ``op_absorbed`` at a merge's
       ``op_done``, and cleared for ``pick_slot`` at ``eol_pick``. With a
       per-slot enable of "slot written" (``op_done`` and ``op_slot`` =
       s), the clear of ``pick_slot`` is dropped. Slot 5, touched in line
       N, then stays touched, and ``pick_next`` picks it again at every
       end of line, so the end-of-line walk never ends. After a merge of
       slot 5 into slot 2, slot 5 also stays touched. In ``shp_label``,
       ``slot_min`` is written on a run (``r1_new`` or untouched) and on
       ``merge_commit`` for ``merge_survivor``. Section 9 also counts
       6,912 boundary flip-flops, but the RTL holds 101 bits per slot,
       which is 6,464.
     - high
     - Section 9 should list each gated bank with its enable as the OR of
       every condition under which the RTL assigns it. Leave the one-bit
       vectors ``slot_touched`` and ``slot_over`` ungated (128
       flip-flops, about 0.6 mW). Prove for each gated bank on the release
       1.2 RTL that the next state differs from the present state only
       when the enable is high. Run the gated RTL in lockstep with the
       release 1.2 RTL on every bench run, comparing every bank in every
       cycle. Correct the count.

       The RTL gates neither ``slot_touched`` nor ``slot_over``, and the
       labeling unit's ``slot_min`` gate takes the merge-commit
       term. Section 9 counts 6,464 boundary flip-flops. The
       lockstep comparison with the release 1.2 RTL (four-state,
       every output, every gated bank and the SRAM words at each
       edge) ran the bench's 12 cases on the RTL of commit
       282c1fb: no mismatch in 11. In ``reset_core`` every gated
       bank diverges once ``test_mode`` is 1, since the new gates
       are transparent under ``test_mode`` by the release's scan
       rule, with no output or SRAM word mismatched. A
       ``slot_min`` enable without its merge term was caught in
       ``merge`` and ``basic``, where the locked testbench passed.
       A proof per bank is not made.
     - the proof per bank (new make target); the lockstep comparison on
       every bench run; ``run:merge`` and ``run:latency`` (167 cycles
       exactly)
   * - C8
     - Section 6.1 gives enable setup 0.4 ns less than a register path.
       The loss is the copy's whole leaf delay (0.43 to 0.74 ns at the
       aged corner, C1). Add to it the gate's GATE-to-CLK setup (about
       0.26 ns at sharp slews in the aged table), less the DE setup of the removed enable flip-flops.
       The enable also fans out to every copy. A lane's enable reaches
       about 120 copies over x 1,488 to 3,629 um (R14), and a slot gate's
       enable reaches wherever that slot's flip-flops are placed. A
       buffer tree over 2 mm at the aged corner is about 1 ns. Release
       1.2 closed setup at +0.186 ns (R12). The labeling unit's
       ``slot_min`` enable comes from ``merge_commit`` on the merge loop,
       which the requirements name as a timing risk.
     - medium
     - State the enable budget per gate in section 6.1: period, less
       uncertainty, gate setup, the copy's leaf delay and the fan-out
       tree. Time every enable on a trial netlist with the copies'
       estimated load before the RTL lands. Where the budget fails,
       register the enable a cycle earlier (for example from the
       ``r1`` stage), or keep that unit's gate uncopied at the middle
       level.

       Measured: the sign-off's setup slack at aged slow was +0.174 ns on
       the routed layout of R16, trial B, with 2,280 gate copies.
       Every gate check passed there. Trial D (R16) missed setup by
       1.06 ns into the gate copies: every unit gate's enable joins the
       synchronized core reset, whose synchronizer stood by the west
       pin, 4 mm of buffered wire from the far copies. The synchronizer
       now stands at the die centre (specification, section 6.3), and
       the release layout closes setup at +0.221 ns with 2,300 gate
       copies (R17, R18).
     - sign-off setup and gating checks in func at the aged slow corner,
       and hold at the fast corner; the trial timing in the release 1.3
       run record
   * - C9
     - Section 6 lets the new gates take "``scan_en`` or ``test_mode``"
       without saying which gate takes which. A gate whose test enable
       is ``test_mode`` is forced open in capture, and section 9 removes
       the enable multiplexers, so the write-condition logic of that gate
       then drives only its GATE pin. That logic (the 64-way slot decoders
       among it) can no longer be observed, and its stuck-at faults become
       untestable under full scan. Section 9 also claims that the capture
       cycle sees every register clocked. That is false for registers
       behind the six unit gates, which take ``scan_en`` only and follow
       their functional enable in capture (Cavelo-SHP Integration Notes,
       section 8).
     - medium
     - Give every gate ``scan_en`` on its test enable: open in shift and
       functional in capture, as the unit gates and integration section 8
       already are. State it once, drop the claim about the capture cycle,
       and tie the test enable of each copy to the same net as its
       original.

       Not taken in release 1.3, whose scan rule made every new gate
       transparent under ``test_mode`` as well as in shift. Taken in
       release 1.4 (specification, section 6): every gate and every copy
       takes ``scan_en``, and ``test_mode`` stays only on the reset
       synchronizers' bypass. The routed-layout check traces every
       gate's test enable to ``scan_en`` and failed on the release 1.3
       netlist (2,411 of 2,692 gates on ``scan_en || test_mode``). The
       lockstep run against the release 1.2 RTL has no bank departure
       under ``test_mode`` any more (row C7), and a stuck-at sample on
       the gate enables is simulated on the final netlist.
     - the scan shift simulation through every chain on the final
       netlist; sign-off timing in shift; a count of gate test-enable
       nets in the netlist check of the flow
   * - C10
     - The equivalence check compares the last netlist of the flow with
       the RTL. The RTL instantiates one ``shp_clock_gate`` (an
       ``sdlclkp_1``) per group, about 389 in all. The layout script will
       place about 1,000 to 2,000 ``sdlclkp_4`` copies (est., from C1 and
       C7), each a latch with no RTL counterpart, and the register clock
       pins will be driven by other instances. CI fails if the check
       cannot map the copies. Synthesis keeps the wrapper gates
       untouched, and the layout script must clone and resize them as the
       same kind of cell.
     - medium
     - Before the release's RTL lands, clone the merge-buffer gate of the
       release 1.2 layout into two copies and run the CI equivalence
       check on the result. If the copies cannot be mapped, name the
       copies by a rule that the check's hints map, or check the
       netlist before copying for equivalence and each copy's
       ``CLK``/``GATE``/``SCE`` nets against its original in the flow's
       own netlist check.

       Measured: the sign-off's equivalence check passed on the routed
       netlist of R16, trial B, with 2,669 clock gates (2,280 of
       them copies), and in the release bars (R18) on the release
       layout, whose local trees hold 2,300 gate copies.
     - the CI equivalence check of the last netlist; the trial on release
       1.2 in the release 1.3 run record
   * - C11
     - Moving ``clk`` to the south edge at x about 1,820 um changes
       deliverables that the plan does not list. The west pin order
       (``clk`` sits between ``run_data[15:0]`` and ``rst_n``) changes,
       and so do the CI floorplan check's pin sides. The chip must route
       its clock trunk into the middle of the south macro row, between H3
       and E4. The hand-off views change too: the clock tree path arcs,
       and the arrivals of integration section 6 (7.113 ns late at the
       slow corner). The entry segment runs about 490 um up a 60 um
       channel beside the met4 straps and must keep the trunk spacing to
       them (integration section 5.2). Its ``clkbuf_16`` sits in the
       south channel mouth, which soft blockages keep free and where the
       port-0 registers of the south row stand (C4).
     - medium
     - List the changes in the Cavelo-SHP Integration Notes, sections 3,
       5 and 6, and in the pin order file. Place the entry cell and
       reserve the channel's track for the entry segment in the floorplan
       script by query. Rebuild and check the hand-off views.

       Taken: the floorplan and the CI pin check carry the move, and
       the integration notes (sections 3, 5 and 6), the pin order file
       and the hand-off views were renewed on the release layout
       (R19), with the new clock tree path arcs and port arrivals
       (``clk`` late 4.280 ns at slow against 7.113 ns).
     - the CI floorplan check (pin sides); the trunk check on the routed
       layout; the hand-off view checks and the port budgets in sign-off
   * - C12
     - Part of the saving estimate is optimistic or missing. Section 9
       counts 6,912 boundary flip-flops, 448 more than the RTL (2.2 mW,
       C7). The estimate leaves out the copies' own clock power, about
       0.03 to 0.04 pJ a cycle at the ``sdlclkp_4`` clock pin (typical
       Liberty), or 3 to 8 mW for 1,000 to 2,000 copies with their input
       nets, and it leaves out larger leaves. The lane rows take "up to
       6 mW" from 1,472 flip-flops that already stand behind a lane gate
       open about half the time (R14: 6.6 mW for 2,788 flip-flops), which
       is about 3.5 mW. More than half of the total (53 of about 100 mW)
       is the SRAMs' Liberty clock-pin energy, from typical-only views.
       The locked limits' note says the cut comes from the clock tree and
       the registers, and quotes 78 mW and 14%, which R14 shows do not
       agree.
     - low
     - Recompute the estimate with these terms. The register and tree
       share alone still exceeds 26.6 mW (about 35 mW est.). Record the
       measured saving by source (SRAM pins, registers, tree, gates), mark
       the SRAM share as an estimate, and keep the workload, the 10 ns
       period and the fixed 76 mW unchanged. State the difference from
       the limits' note in the run record.

       Taken in section 9: the lane share is about 3.5 mW, the
       copies' own clock power is counted against the saving. The
       split measured on the release layout (R18) is 192.9 mW against
       271.6 mW: registers 40.6 mW (91.9), SRAM Liberty power 1.1 mW
       (54.6), clock tree 73.4 mW (47.2), of which the gates and their
       copies draw 8.6 mW and the upper cells with the balance cells
       40.8 mW.
     - sign-off ``power_mw`` (at most 245), ``clock_power_mw`` and
       ``sequential_power_mw`` on the workload run; the power-groups and
       bank-loads runs on the release 1.3 layout
   * - C13
     - Section 9 has a gate "open in reset" for registers that reset
       synchronously. The reset fields behind the boundary gates
       (``slot_first``, ``slot_hgt``, ``slot_over``, ``slot_touched``)
       reset asynchronously, and the labeling slot fields have no reset,
       so the reset term is not needed. If it were taken from ``rst_n``
       before its synchronizer, it would enter the gate's latch as an
       untimed input. A release near a rising edge could then give a runt
       pulse to the whole group. An enable whose sources are not reset
       leaves the gate's output x after reset in the four-state
       simulation.
     - low
     - Drop the reset term where the registers reset asynchronously.
       Where a reset term is needed, take it from the synchronized reset
       only. Every enable source must be reset.

       Not taken: the reset term is the synchronized core reset, timed as
       a data path into the gate, and it lets the reset fields take the
       reset on a clock edge in a simulation that starts with the reset
       already low.
     - the four-state simulation after reset, extended to every gate
       output; ``run:reset_core`` with an access in the first cycle
       after the reset
   * - D1
     - Section 5.1 puts each driver beside its pin, but four macros stood
       flush with a core edge that carries input pins, with no row beyond
       it: the line and record memories on the west edge (``csb0``,
       ``web0`` and seven address pins each) and E3 and E7 on the east
       edge (``csb1`` and ``addr1[3]`` to ``addr1[9]``). Their drivers can
       stand no nearer than the first row past a macro corner, 48 to
       192 um away, and 28 address pins then miss 0.040 ns at typical and
       18 miss 0.080 ns at aged slow (est.).
     - high
     - Keep a strip of rows at least 12 um wide between every macro edge
       with input pins and the core edge; the die stays about 7.54 mm2.

       Taken: a channel of 20.24 um (44 sites, wider than the 14 um
       under which a row gets no tap) lies west of the west memories and
       east of the bank rows (section 8). The first trial, without it,
       had drivers 89 to 218 um from those pins and 30 pins over
       0.080 ns at aged slow.
     - the own SRAM slew check on the final layout at every corner; the
       CI floorplan check; the die and utilization in the release run
       record
   * - D2
     - Section 5.1 says the constraints hold every SRAM input to
       0.080 ns. Both timers take ``set_max_transition`` on the design,
       its ports and clocks only: given pins, the command stops every
       timing session (STA-0100). The sign-off therefore cannot judge the
       pins' aims, and the kit's SRAM setup and hold tables are flat, so
       no timing figure shows the drivers either.
     - high
     - Let the own SRAM slew check judge every aim on the final layout,
       and keep the driver's input bound in the layout script.

       Taken: the layout's run-time SRAM views carry 0.080 ns on every
       input, so placement and repair see it; the layout script puts a
       ``buf_4`` in front of any driver whose input is over 0.20 ns at
       aged slow after each repair; the own SRAM slew check judges
       0.040 ns on address and mask pins at typical and fast and 0.080 ns
       on every input at aged slow, in both modes. The sign-off's
       ``macro_pin`` reason was rewritten. The check does not judge the
       drivers' input bound, which only the layout script holds.
     - the own SRAM slew check, seen to fail on the release 1.3 layout
       (476, 274 and 274 pins over at aged slow, typical and fast) and on
       an unrouted layout
   * - D3
     - The SRAM port gates stay closed through reset, so the macro's
       registered chip select keeps its power-up or last-shift value
       until the port's first access. The check of the registered chip
       select then fails from time 0 in a run that starts it selected,
       and in silicon the uncharacterized state follows every power-up
       and scan test. A delayed enable that resets to 0 also stops the
       clock with the chip select asserted if the reset lands in the
       cycle after an access.
     - high
     - Give every SRAM port gate the core reset term, or state the
       delayed enable's reset.

       Taken: the delayed enable is set while the core is in reset, so
       the gates stay open through a reset and every edge of it
       deselects the macro (section 5.2). The four-state reset bench
       with a port monitor found no unknown gate enable or registered
       chip select in 17,976 port samples.
     - every testbench run with the wrapper checks (zero, ones and random
       starts); the four-state reset check
   * - D4
     - Section 5.1 counted 484 inputs. The 1024x8 has 32, ``wmask0``
       included, so the 14 macros have 496, and the 20 mask pins are tied
       high, each by its own tie cell. A driver on a tied pin has no
       function, and a check that wants a figure on every aimed pin fails
       on them.
     - medium
     - Count 476 driven inputs and 20 constant ones, and list the constant
       pins in the check.

       Taken: the layout script skips pins whose net a tie cell drives,
       and the own check lists them with their slew.
     - the placement log's driver counts; the own SRAM slew check's table
   * - D5
     - A ``buf_12`` input (9.19 fF) is heavier than the SRAM pin, so the
       old nets give at least their old slews at the driver, and the new
       stage adds 0.19 to 0.54 ns at aged slow to every SRAM input path.
       The plan gives no setup slack for those paths.
     - medium
     - Give the SRAM input setup slack at aged slow before and after, and
       bound the driver's input.

       Taken: the driver's input is bounded as in D2, and the release run
       record gives the input and read-path slacks by macro at aged slow
       and fast, before and after.
     - the own SRAM slew check's slack table; sign-off setup at aged slow
   * - D6
     - The netlist is flat, so the wrapper checks are gone from it; the
       consumers' take marks drive only an assertion and synthesis removes
       them; the sign-off's bench may not reach inside the design and runs
       two-state, where the model's x is a plain value. Neither check is
       shown to fail.
     - medium
     - Run the checks on the RTL and say so, or make an own four-state run
       of the final netlist. Show each check failing once.

       Taken: the checks are assertions in the wrappers and run in every
       bench run on the RTL, in both simulators. The own SRAM port check
       rebuilds both on the final netlist from the macro instances, the
       model's registered chip select and the consumers' take registers,
       and runs the testbench there in the four-state simulator. On the
       release 1.3 RTL the chip-select check failed in all 12 runs; the
       take check did not fail there, since release 1.3 takes its data in
       the right cycle, and failed with every take delayed by one cycle
       (Cavelo-SHP Verification).
     - every bench run on the RTL; the own SRAM port check on the final
       netlist
   * - D7
     - With every gate's test enable on ``scan_en``, capture is right only
       if ``scan_en`` has fallen at about 2,600 gate pins as well as
       24,700 scan flip-flops before the capture edge, and both modes hold
       ``scan_en`` by case analysis, so no timing check sees its
       transition.
     - medium
     - Add a capture mode to the sign-off, or time ``scan_en`` in shift
       without the case, and record its arrival against the capture edge.

       Partly taken: the modes stay ``func`` and ``shift``, as the
       sign-off limits name them. A measurement on the final layout takes
       the case off in shift and times ``scan_en`` from the port with its
       input budget, and the integration notes (section 8) give its
       latest arrival at the gates and scan flip-flops, which the tester
       must allow before a capture edge.
     - the ``scan_en`` arrival measurement on the final layout (run
       record R20, on the layout that R21 built again byte for byte)
   * - D8
     - The stuck-at sample has no size, pattern source or bar. With one
       capture edge the SRAM port gates cannot be observed (read data
       leave the macro after the falling edge), capture registers fed by
       SRAM outputs hold model values, and random patterns reach a 64-way
       slot decoder's output about once in 64 patterns.
     - medium
     - Define the sample, patterns and masking, list the SRAM port gates
       apart, and show the sample failing on a bad netlist.

       Taken: the sample is drawn with a fixed seed over the gate enable
       pins and the nets that feed only enables, with its size, patterns
       and masking in Cavelo-SHP Verification; the share is reported by
       gate kind, with the SRAM port gates apart. It has no bar: it
       reports the share on the release 1.3 and 1.4 netlists.
     - the stuck-at sample on the final netlist (run record R21;
       Cavelo-SHP Verification, section 8)
   * - D9
     - The plan has no rule that removes the four unloaded tap cells of
       release 1.3, and the trunk check only reports a clock net that
       drives nothing, so the goal can be missed with every check
       passing.
     - medium
     - Build no tap for a region without a clock pin, and fail the own
       clock check on a tree cell without a sink.

       Taken: the tree script removes every tree cell that drives
       nothing, from the taps upward (eight cells in the release 1.3
       tree: four taps and the branch cell above each), and the own
       clock check fails on one. On the release 1.3 layout it failed,
       naming the four taps.
     - the own clock check, seen to fail on the release 1.3 layout
   * - D10
     - After repair the ``SCE`` pins hang on a buffer tree of ``scan_en``,
       so a check by net name fails on every gate and one that accepts
       any net cannot fail.
     - low
     - Trace each ``SCE`` pin through buffers and inverter pairs to
       ``scan_en``.

       Taken: the routed-layout check traces every gate's ``SCE`` through
       buffers and inverters to a port, with even inversion, and counts
       the gates by source. On the release 1.3 netlist it failed with
       2,411 of 2,692 gates on ``scan_en || test_mode``.
     - the routed-layout check in CI, seen to fail on the release 1.3
       netlist, on one gate moved to ``test_mode`` and on an odd inversion
   * - D11
     - Input pins on the bottom edges stand closer than a ``buf_12`` is
       wide (down to 0.68 um), so one row outside the edge cannot hold
       their drivers.
     - low
     - Pack two rows per horizontal edge, keep the taps' sites, and
       report the longest driver-to-pin wire.

       Taken: each driver goes to the nearest free site, found over the
       rows around the macro, before the other cells are legalised.
     - the placement log's longest driver distance; the own SRAM slew
       check
   * - D12
     - Design review C5 (capture registers on a leaf not tied to the
       gated macro pin) is left without an answer, while the sign-off's
       read window is about 4 ns (est.).
     - low
     - Close C5 with the capture paths' slack at aged slow from the
       release layout, marked as resting on a typical-only view.

       Taken in row C5.
     - setup of the capture paths at aged slow in run record R21
   * - D13
     - The integration notes (sections 8 and 9), the sign-off's
       ``macro_pin`` reason and rows C6 and C9 still describe release 1.3.
     - low
     - Rewrite them with the release 1.4 decisions.

       Taken.
     - documents; the sign-off's ``lock`` and ``sdc`` checks
   * - E1
     - Leaves sized to 0.21 ns at aged slow on placement estimates give 0.117
       to 0.129 ns at typical at their limit load (est.). At ``clkbuf_1``,
       ``clkbuf_2``, ``sdlclkp_1`` and ``sdlclkp_2`` the typical slew rises
       by 11.4, 5.2, 9.4 and 4.7 ps per fF, against 1.0 for ``clkbuf_16``,
       so 2.4 to 5.9 fF of routed load more than estimated takes such a
       leaf over 145 ps.
     - high
     - Size the leaves again after global routing, or hold them to about
       0.17 ns and keep the smallest masters off the leaf level.

       Not taken: the leaves keep 0.21 ns. The worst register clock pin at
       typical was measured on the routed trials (139 ps on trial C) and is
       judged on the release layout.
     - the sign-off's clock-pin slew bar at typical and its figure against
       the 145 ps aim in run record R24
   * - E2
     - The first trial's estimate with every gate enabled fell by 33%,
       which applied to release 1.4's 72.1 mW gives about 48.5 mW, over the
       45 mW aim. The gates' internal power and the wire switching do not
       shrink with sizing.
     - high
     - Derive the aim by row and state what closes the gap, for example
       fewer and larger leaf groups or a narrower use of gate copies.

       Taken as trials: nine structures were built and measured on the
       workload's activity (run record R23). The release tree gives
       45.79 mW (R24), and the one trial that cut the gate copies (H,
       36.05 mW at the tree stage) could not be routed within the trunk
       rule. The miss is listed
       in the README and the release notes.
     - ``make clock-levels`` on each trial; the power groups of the release
       sign-off (R24)
   * - E3
     - Section 6.1 moved the ``clk`` pin to the south edge and counted a
       stage off, but the pin has been there since release 1.3. Only the
       tap stage goes, and the first trial's latest arrival at global route
       was 4.934 ns, 66 ps under the aim.
     - medium
     - Remove the pin paragraph and set the insertion budget from the
       trials.

       Taken: the paragraph is gone. The insertion delay is measured after
       the tree stage, at global route and on the final layout of every
       trial (R23).
     - the own clock check's insertion delay at aged slow in ``func``
   * - E4
     - The sizing keeps the largest master without a message where none
       meets the limit, and the tap rule of 0.20 pF and the gate leaf rule
       of 0.05 pF are past what ``clkbuf_16`` and ``sdlclkp_4`` drive within
       their limits (0.279 ns at aged slow for a gate leaf at 0.05 pF, est.).
     - medium
     - Derive the group rules from the sizing table, check the slew after
       the stage step, and fail on a cell over its limit.

       In part: the sizing prints the count of cells over their limit at
       the largest master (93 on the release tree), and the group rules
       stay. The own clock check bounds every clock net at every corner,
       and the clock-pin bar at typical bounds the leaves.
     - the clock tree stage's log; the own clock check
   * - E5
     - The window study shifted fast arrivals by one ratio of 0.35, where
       the ratio runs from 0.29 to 0.36 by master (est.), moved pins and not
       branches, and looked at one mode. Hold between branches, the scan
       shift hops among them, can lose 0.1 to 0.17 ns at fast.
     - medium
     - Repeat the study on extracted fast arrivals in both modes and hold
       +0.050 ns.

       Not taken as a study: the ECO repairs hold after the balance as
       before, and the sign-off's hold at fast in both modes on the
       release layout judges it. The study's limits are written in R23.
     - the sign-off's hold slack at fast in ``func`` and ``shift`` (R24);
       the scan shift check
   * - E6
     - With a 0.45 ns window the skew is about 0.5 ns, and port branches can
       end up to 0.45 ns from the mean that the port budgets count from.
       The hand-off models' insertion delays change.
     - medium
     - Balance port branches into 0.30 ns, or run the port step again after
       the balance.

       Not taken: the sign-off's clock check of the port registers' arrival
       against their mean and the port budgets judge it, and the hand-off
       models are written again from the release layout.
     - the sign-off's ``clocks`` and ``slack`` checks (R24); ``make
       handoff`` and its checks (R25)
   * - E7
     - Smaller masters put less gate area at the end of long trunk nets
       (0.213 um2 for ``clkbuf_4`` and ``clkbuf_2`` against 0.852 um2 for
       ``clkbuf_16``), about four times release 1.4's antenna ratio on nets
       of 460 to 960 um.
     - medium
     - Keep at least ``clkbuf_8`` on cells at the end of long nets.

       Taken after trial C, whose antenna repair put load cells on three
       clock nets: H-tree cells and taps keep ``clkbuf_8`` at least, and no
       delay cell stands alone at the end of a tap's net.
     - the own clock check's count of tree cells without a load; the
       sign-off's antenna check
   * - E8
     - Sections 6.1 and 6.2 cite run record R23, which did not exist.
     - medium
     - Write R23 with each trial and the window study.

       Taken.
     - run record R23
   * - E9
     - The stage step's 90th percentile is the slowest cell in a group of
       ten or fewer, so it never acts on the H-tree, and below it it speeds
       up cells in early branches that the balance then slows again.
     - low
     - Step up only cells that arrive within the window of the latest
       arrival.

       Not taken: the step took 0.14 ns off the latest arrival for 1.2 mW,
       and the trial without it needed more balance cells (R23).
     - the clock tree stage's log
   * - E10
     - The sizing also sizes the ``pclk`` gate copies and the APB register
       gate before the tree builder has buffered ``pclk``.
     - low
     - Leave the ``pclk`` cells out of the sizing, or size them after the
       ``pclk`` tree is built.

       Not taken: the ``pclk`` tree's worst slew is 0.239 ns at aged slow on
       the kept tree, under its 0.40 ns aim.
     - the own clock check on ``pclk``
