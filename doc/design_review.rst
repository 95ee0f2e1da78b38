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
timing estimate of the gate's arc. The status column gives the state
at the commit named in the README's results table.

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
     - Absorbed slots are freed when their merge work ends, within the
       line, through the label tables of R2. Only a true 65th object is
       rejected.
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
     - Kept as defined: the Cavelo-SHP Interfaces, section 2.3, and the
       specification, section 4.1, count from the accepting edge, where a
       line ends at the port. The figures from the first offer are stated
       in Cavelo-SHP Verification, section 5.4, as a disclosed weakness,
       with the shapes that give them.
     - ``run:latency``, exact acceptance edges of held end words and exact
       latencies from acceptance. Open: not a fix, a definition.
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
