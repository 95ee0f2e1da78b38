.. ===========================================================================
.. units.rst : unit interfaces and schedules inside Cavelo-SHP
.. ===========================================================================

===================
Cavelo-SHP Units
===================

This document gives the ports, schedules and duties of every unit inside
``shp``. It binds the RTL, and together with the interface specification it
defines the block. All units run on ``clk`` and its gated branches, except
the APB side of ``shp_apb`` and ``shp_cdc``. Every unit takes ``clk`` and
``rst_n`` (the synchronized core reset, asynchronous assertion, active low).
The units with gates of their own (section 10) also take ``test_enable``.
``LANES`` is a parameter of the top, 2 to 7.

1 Common Rules
==============

* One module per file, file name equal to the module name, in ``rtl/``.
* Registers use ``always_ff @(posedge clk or negedge rst_n)`` where they need
  a reset, and ``always_ff @(posedge clk)`` for pure data registers, or the
  same on a gated clock of section 10. No
  latches, no ``initial`` blocks, no system tasks (assertions aside), no
  ``ifdef`` on a tool.
* Slots are 6 bits (64 objects). A slot vector is ``[63:0]`` with bit s for
  slot s.
* A stream uses ``*_valid`` and ``*_ready`` and moves on a rising edge where
  both are high. Data is stable while valid is high and ready is low.
* Memory ports are driven through the wrappers of section 9, instantiated in
  the top. A unit has plain ports for the memory signals it uses, active high
  enables, and receives the wrapper's registered read data.

2 Memory Timing
===============

A request that a unit drives in cycle t is registered by the macro at the
end of cycle t. The macro reads on the falling edge, so the data appears at
its output late in cycle t+1, and it must be captured, with no logic in
between, by a register of the reading unit at the end of cycle t+1. The data
is therefore usable from that register in cycle t+2. The capture register is
placed beside the macro. A write driven in cycle t is seen by a read driven
in cycle t+1 or later on either port. A read and a write of the same address
driven in the same cycle give an undefined read, and the design never uses
such a read.

3 ``shp_run_in``
================

Skid buffer of two words, the checks 1 to 6 of the interface specification,
and the line counter.

=====================  ====  ====  ==================================================
Port                   Dir   Bits  Function
=====================  ====  ====  ==================================================
``run_valid``          in    1     from the port
``run_ready``          out   1     to the port; low in reset, until ``config_ready``,
                                   while the skid buffer is full, and while an end
                                   word is offered and the gate is closed
``run_data``           in    32    from the port
``config_ready``       in    1     the first configuration copy has landed
``loop_idle``          in    1     from the labeling unit: the loop holds no word and
                                   the line before is finished (4.4)
``word_valid``         out   1     checked word to the labeling unit
``word_ready``         in    1
``word_has_run``       out   1     the word carries a kept run
``word_start``         out   12
``word_end``           out   12
``word_eol``           out   1     the line ends with this word
``word_flush``         out   1     the line is a flush line
``word_line``          out   16    line number of the word's line
``stat_malformed``     out   1     pulse per malformed word
``stat_rejected``      out   1     pulse per run discarded by rule 6
``stat_line``          out   1     pulse per line end
=====================  ====  ====  ==================================================

A word that carries neither a kept run nor an end of line is not passed on.
The checks use registered state only, so the port's input path ends in the
skid buffer's registers.

**End-word gate.** ``run_ready`` is the AND of two registers and one
combinational term:

``run_ready = ready_q & (gate_open_q | ~(run_valid & (run_data[24] | run_data[25])))``

``ready_q`` is the registered flag of the skid buffer above. ``gate_open_q``
is loaded at every edge with ``loop_idle & ~head_valid & ~spare_valid &
~word_valid & ~push``: the skid buffer and the checked-word register are
empty, no word is accepted at that edge, and the labeling loop is idle. An
end word accepted while ``gate_open_q`` is high therefore finds every
earlier word labelled and the loop idle when it arrives. Its closure pulse
comes 4 cycles after the edge that accepted it. The only combinational arc
of the block from an input to an output runs from ``run_valid``,
``run_data[24]`` and ``run_data[25]`` to ``run_ready``, through two gates.
Both registers are placed beside the west run pins.

4 ``shp_label``
===============

Labeling links every kept run to the objects of the line above, applies rule
7 of the checks, merges objects, owns the slot life cycle and decides
closures. It drives both ports of the line memory (512 x 32).

4.1 Line Memory and Label Tables
--------------------------------

The line memory holds two halves of 256 words, for the current and the
previous line, chosen by bit 0 of the line number. Word k of a half is the
line's k-th kept run: ``{1'b0, label[6:0], end[11:0], start[11:0]}``. A label
is ``{generation, slot}``. Generation 0 names an object that was open when
the line began, and generation 1 an object opened in the line. Because an
object opened in a line cannot be joined in that line, a generation-1 label
always means its own slot. Generation-0 labels map to slots through a table
of 64 entries for the line being labelled and a copy for the line above,
taken at each line end. When slot a is absorbed into slot s, every entry of
both tables that names a is set to s in one cycle. An absorbed slot is
therefore no longer named by any stored run, and is freed when the
boundary unit releases it (``merge_release``, see 4.3 and the
specification, section 3.2).

4.2 Labeling Loop
-----------------

Runs are labelled in arrival order. The previous line's runs are read in
order through port 1, one word ahead of use. For each current run the loop
skips previous runs that end left of ``start - 1``, and takes every previous
run that touches the run. The first touched object gives the run its slot.
Each further touched object with another slot is merged: the survivor is the
object whose opening run comes first in raster order, and the other is
absorbed. A merge stalls the loop for a fixed number of cycles (stated in the
specification) and is sent as a merge event ahead of the run's own event. A
run that touches nothing opens a new object in the lowest free slot, or is
rejected under rule 7 when 64 objects are open, or waits while fewer than 64
objects are open but no slot is free. A merge stalls the loop for 4 cycles.
Survivors are chosen by opening line (a signed 16-bit difference, so two
objects must open within 32,768 lines of each other) and, within one line,
by a 6-bit opening sequence.

The loop also forms the perimeter term of each run, ``2n + 2 - 2*overlap``,
where overlap counts the columns that the run shares with the touched runs
of the line above.

4.3 Slot Life Cycle
-------------------

A slot is free, open, or held. It becomes open when a run opens an object
in it. It becomes held when it is absorbed by a merge or when its object
closes. A held slot returns to the free list when every hold on it has been
released: an absorbed slot when ``merge_release`` names it, and a closed or
speculatively closed slot when ``lane_release`` names it. A speculative
closure that is cancelled keeps the slot open, and its lane release only
removes the lane's hold.

4.4 Closure
-----------

At the end word of line N the candidates are every slot that was open at
the start of line N and has not been touched by a run of line N so far.
Each candidate keeps its previous-line extent (the lowest ``start`` and
highest ``end`` of its runs in line N-1) in flip-flops, and falls in one of
the classes of the specification, section 3.3: Miss, End inside and
Contains, against the reach of the last run. The classes are only safe
with exact extents, which three rules keep. The first run of a slot in a
line, or the run that opens it, sets both ends. A later run of the line
sets the high end, since runs come in column order. A merge gives the
survivor the lower of the two low ends (of those touched in the line), and
the merging run, which retires into the survivor after it, sets the high
end. Ends and reach are compared in 13-bit signed arithmetic, so a last run
at column 0 (low end of the reach -1) or 4,095 (high end 4,096) is classed
correctly.

The classes are computed in the cycle in which the end word is loaded into
the loop, from the word buffer, and registered with a flag ``classes_fresh``.
The flag is set only when no run retired, no slot opened, the loop
committed no merge and no line ended in that cycle (``merge_release`` from
the boundary unit changes only the free list, so it does not count), so that the registered classes hold for
the slot state of the next cycle. An end word that the gate lets in finds
the loop idle, so none of these happens in its load cycle and the flag is
set at once. Without the gate, a merge or retire that ends in the load
cycle would delay the closure pulse by a cycle. While the word waits in the loop the
classes are computed again every cycle from the loop word.

* With at most one candidate of class Contains, the closure pulse comes in
  the first cycle with ``classes_fresh`` high (and ``line_done`` high, as
  below): Miss and every Contains candidate but the innermost close for
  certain, the innermost (the only one) closes speculatively, End inside
  stays open.
* With two or more, a search finds the innermost, the candidate of class
  Contains with the highest extent start. It loads every Contains candidate
  into a set and then takes two bits of the start a cycle, from the top:
  of the slots in the set, only those with the highest value of the two
  bits stay. After six steps one slot is left, since two candidates never
  share a start. Each slot looks only at its own start, and all slots share
  three signals, so the search adds little wiring across the unit (a tree
  of comparators, tried first, crowded the corner between the line memory
  and the north macro row). The closure pulse comes 7 cycles later than it
  would otherwise.

Both sets leave on the closure port. The loop then finds whether the last
run touches the speculative candidate, reading the remaining previous runs
from both ends through both memory ports, and reports the outcome on the
resolve port at most 140 cycles after the end word reached the loop (136
by construction). The end word counts as in the loop once ``line_done`` is
high and the previous end-of-line event has been taken. The merges of the
last run, and its run event, follow after that. For an empty line there is
no last run and every candidate is closed at once.

``loop_idle`` is high in a cycle in which the loop is in its run state and
holds no word, the word buffer is empty, no run is in the retire stage,
``line_done`` is high, and no end-of-line event is queued or was taken in
the cycle before. The run input turns it into the end-word gate
(section 3).

4.5 Ports
---------

======================  ====  ====  =============================================================
Port                    Dir   Bits  Function
======================  ====  ====  =============================================================
``test_enable``         in    1     holds the unit's clock gates open (section 10)
``word_*``              in          checked words from ``shp_run_in``
``stat_rejected``       out   1     pulse per run rejected by rule 7
``line_p0_*``           out         port 0 of the line memory: ``en``, ``we``, ``addr[8:0]``,
                                    ``wdata[31:0]``; ``line_p0_rdata[31:0]`` in
``line_p0_take``        out   1     capture cycle of a back-scan read through port 0
                                    (``back_stage[1]``), for the wrapper's check (section 9)
``line_p1_*``           out         port 1: ``en``, ``addr[8:0]``; ``line_p1_rdata[31:0]`` in
``line_p1_take``        out   1     capture cycle of a fetch of the line above through port 1
                                    (``fetch_stage[1]``), for the wrapper's check
``event_valid``         out   1     event to the boundary unit
``event_ready``         in    1
``event_kind``          out   2     0 run, 1 merge, 2 end of line
``event_slot``          out   6     run: the run's slot; merge: the survivor
``event_absorbed``      out   6     merge: the absorbed slot
``event_open``          out   1     run: the run opens a new object
``event_start``         out   12    run: first column
``event_end``           out   12    run: last column
``event_perimeter``     out   14    run: perimeter term
``event_line``          out   16    line number of the event's line
``event_flush``         out   1     end of line: the line is a flush line
``line_done``           in    1     the boundary unit has finished the previous line's end
                                    (see 5.3); an end word waits in the loop until it is high
``close_valid``         out   1     pulse: closures of one line end
``close_certain``       out   64    slots closed for certain
``close_spec``          out   64    slot closed speculatively, at most one bit set
``close_flush``         out   1     the closures come from a flush line
``resolve_valid``       out   1     pulse: outcome of the speculative closures of the last
                                    ``close_valid``; it follows that pulse, never with it
``resolve_closed``      out   64    speculative slots that really closed; the others stay open
``loop_idle``           out   1     the loop could take an end word at once (4.4)
``merge_release``       in    1     pulse: the absorbed slot ``merge_release_slot`` is freed (5.3)
``merge_release_slot``  in    6
``lane_release``        in    1     pulse: a lane has finished reading ``lane_release_slot``
``lane_release_slot``   in    6
======================  ====  ====  =============================================================

When a line closes speculative slots, ``resolve_valid`` always follows,
also when ``close_spec`` is empty. A second ``close_valid`` never comes
before the resolve of the first.

5 ``shp_boundary``
==================

The boundary unit keeps each open object's record in flip-flops: bounding
box, first line, height, area, perimeter, anchor and the oversize flag. It
keeps the current line's row edges of every slot in flip-flops, and at each
end of line writes the rows of the touched slots to the edge memory, sends
their points to the hull engines and writes their records to the record
memory. Merges fold the absorbed slot's record, current row and stored rows
into the survivor through a 64 x 16 merge buffer, and send a join command to
the hull engines, which rebuild the survivor's chains from both vertex lists.

Events are taken in order. After an end-of-line event the rows of that line
are written before any later merge reads them. The oversize flag is set when
a run or a merged row falls outside the frame, or when the height passes 64.
No rows or points are written or sent for an oversize slot.

5.1 Edge Memory
---------------

Row r (the absolute line number modulo 64) of slot s lies in bank ``r mod 4``
at address ``{s, r[5:2]}``. Bank b is formed by macro ``E[b]`` holding the
left edge and ``E[b+4]`` holding the right edge, both as 8-bit frame columns.

5.2 Record Memory
-----------------

Slot s has four words at addresses ``{s, w}``, written after each end of
line in which the slot was touched, and after each merge into it.

======  =====================================================================
Word    Fields
======  =====================================================================
0       11:0 ``x_min``, 23:12 ``x_max``
1       10:0 ``first_line`` (low 11 bits), 17:11 ``height`` (saturating at
        127), 18 ``oversize``
2       15:0 ``area`` (saturating), 27:16 ``perimeter`` (saturating)
3       12:0 ``anchor`` (two's complement)
======  =====================================================================

Unused bits are zero. Internal counters may be wider than the fields, and
saturate where they meet the field's limit.

5.3 Ports
---------

=======================  ====  ====  ============================================================
Port                     Dir   Bits  Function
=======================  ====  ====  ============================================================
``test_enable``          in    1     holds the unit's clock gates open (section 10)
``event_*``              in          events from the labeling unit
``line_done``            out   1     every end-of-line event taken so far, and every event
                                     before it, is complete: rows and records written, hull
                                     commands taken and finished (``hull_idle``), merges done
``edge_en``              out   4     port 0 of bank b: enable
``edge_we``              out   4     write
``edge_addr``            out   40    10 bits a bank
``edge_wdata``           out   64    16 bits a bank, ``{right, left}``
``edge_rdata``           in    64    16 bits a bank, ``{right, left}``
``edge_take``            out   1     capture cycle of a walk read of the edge banks
                                     (``tag_valid[1]``), for the wrappers' check (section 9)
``record_en``            out   1     port 0 of the record memory
``record_we``            out   1
``record_addr``          out   8
``record_wdata``         out   32
``hull_valid``           out   1     command to both hull engines, taken when both are ready
``hull_ready``           in    2     one a hull engine (0 left, 1 right)
``hull_kind``            out   1     0 grow, 1 join
``hull_slot``            out   6     grow: the slot; join: the survivor
``hull_absorbed``        out   6     join: the absorbed slot
``hull_y``               out   6     grow: frame row of the point
``hull_left``            out   8     grow: frame column of the left edge
``hull_right``           out   8     grow: frame column of the right edge
``hull_shift_x``         out   9     join: ``anchor(absorbed) - anchor(survivor)``, signed
``hull_shift_y``         out   6     join: ``first_line(absorbed) - first_line(survivor)``
``hull_idle``            in    2     the hull engines have no work
``merge_release``        out   1     pulse: an absorbed slot is freed, once its rows are folded
                                     into the survivor and both hull engines are idle with no
                                     command waiting (specification, section 3.2)
``merge_release_slot``   out   6
``slot_first_row``       out   384   per slot: ``first_line`` modulo 64
``slot_height``          out   448   per slot: ``height``, saturating at 127
``slot_oversize``        out   64    per slot
``merge_clock_enable``   out   1     the merge buffer's gated clock may run
``merge_clk``            in    1     gated clock of the merge buffer
=======================  ====  ====  ============================================================

A grow command is sent for every row written, and a join command for every
merge whose result is not oversize, in event order. A grow with y = 0 starts
a new chain.

6 ``shp_hull``
==============

Two copies, ``SIDE`` 0 for the left chain (``hull_left``) and 1 for the
right chain (``hull_right``). Each keeps the chains of every slot by the
rules of the interface specification, 4.1, in two macros forming one 16-bit
word ``{2'b0, y[5:0], x[7:0]}`` at address ``{slot, half, index[2:0]}``. A
grow with y = 0 starts a new chain in the live half. A join reads both
chains, builds the joined chain in the survivor's other half and makes that
half live at the end.

=======================  ====  ====  ============================================================
Port                     Dir   Bits  Function
=======================  ====  ====  ============================================================
``hull_*``                in          commands from the boundary unit
``hull_ready``           out   1
``hull_idle``            out   1     no command pending or in work
``mem_en``               out   1     port 0 of the macro pair: enable
``mem_we``               out   1
``mem_addr``             out   10
``mem_wdata``            out   16
``mem_rdata``            in    16
``mem_take``             out   1     capture cycle of a read (``tag_valid[1]``), for the
                                     wrappers' check (section 9)
``slot_count``           out   256   per slot: vertex count, 1 to 8
``slot_half``            out   64    per slot: live half
``clock_enable``         out   1     the engine's gated clock may run
=======================  ====  ====  ============================================================

The engine's registers run on the gated clock given as its ``clk``; see 10.

A grow of a chain of two or more vertices reads the top vertex in the cycle
that takes the command and the next two in the two cycles after. A read
reaches the capture register three cycles after its request, and the chain
registers one cycle later. The first turn test starts when the second
vertex is in the capture register (``lower_arriving``) and takes two cycles,
products and decision. A kept point is written in the decision cycle when
no read is outstanding. A pop tests again at once when the vertex below is
loaded, and otherwise waits for it to reach the capture register. Each pop
requests the next vertex down, if the chain has one, so that the top three
vertices are always read or on their way, and a kept point is written only
after every read has returned. A pop that leaves one vertex appends the
point and writes it in the next cycle. A grow of a chain of fewer than two
vertices, or with y = 0, appends at once and takes 1 cycle. The cycles from
the edge that takes the command to the edge at which ``hull_idle`` rises
are given below, by vertices removed and vertices before the grow. The
longest grow takes 25 cycles.

=======  ===  ===  ===  ===  ===  ===  ===
Removed  2    3    4    5    6    7    8
=======  ===  ===  ===  ===  ===  ===  ===
0        6    6    6    6    6    6    6
1        7    8    11   11   11   11   11
2             9    12   13   13   13   13
3                  13   15   17   17   17
4                       16   18   20   20
5                            19   21   23
6                                 22   24
7                                      25
=======  ===  ===  ===  ===  ===  ===  ===

A join reads the survivor's nS vertices and the absorbed slot's nA
vertices, one a cycle, and waits until the last has reached its register.
It then takes the merged points in row order, each choice registered for a
cycle. The first two points are appended in two cycles each. Every later
point takes a turn test of two cycles, and two more for each vertex the
test removes, and the next point is chosen in the decision cycle. A removal
that leaves a single vertex appends the point at once, and the next point
is then chosen in a cycle of its own, which saves one cycle. The chain is
written last, one vertex a cycle, into the survivor's other half. From the
edge that takes the command to the edge at which ``hull_idle`` rises, a
join takes

    T = nS + nA + 6 + 2P + 2Q - K + n

cycles, with P points after equal rows are merged, Q vertices removed, K
removals that leave a single vertex and n vertices left. With at most 8
vertices a side, P is at most 16 and Q at most P - n. Two vertices left
need a removal that leaves a single vertex (K of 1 or more), so the longest
join takes 83 cycles, with 16 points that leave two or three vertices. Both
engines take the next command at the edge after the slower one is idle.
``tests/test_hull_schedule.py`` checks both schedules on the engine with
its macros (Cavelo-SHP Verification, section 5.5).

7 ``shp_dispatch``, ``shp_lane`` and ``shp_desc_out``
=====================================================

7.1 Dispatch
------------

Dispatch queues closed slots (certain and speculative) in closure order and
starts a lane on the head of the queue whenever one is free, one lane a
cycle. It gives each started lane the slot, a
sequence number (8 bits, counting starts), the flush flag, whether the
closure is speculative, and from the per-slot ports the first row, height,
oversize flag, vertex counts and live halves. When the resolve pulse comes
it tells each lane that holds a speculative slot whether to keep its result
(``lane_confirm``) or stop (``lane_cancel``), in the cycle after the pulse.
A lane cancel also counts the sequence number down by one, so that the next
start takes the cancelled number (specification, section 3.5). A slot that
the queue still holds is confirmed or cancelled there. A cancelled slot that
no lane has started is released at once. Dispatch forwards every lane's read
release to the labeling unit, one a cycle, in a small queue.

7.2 Lane
--------

A lane measures one object. Its start is a one-cycle pulse with the fields
above. It reads the object's four record words, its hull vertices (one left
and one right vertex a read, eight reads) and its 64 edge rows (four rows a
read, 16 reads), only in its own cycles of the read rotation. It computes the
shape fields of the interface specification, 4.2 to 4.4, and builds the
descriptor. An oversize object has zero shape fields. The result is ready
exactly ``LANE_CYCLES`` = 156 cycles after the start pulse, and the lane can
take a new start in the cycle after it hands over its result. A result that
is speculative and not yet confirmed waits. A cancel stops the lane: it
presents no read in the cycle of the cancel, and at its edge it clears its
read requests, its reads in flight and the valid flags of the caliper
pipeline, the dividers and the row walk, so that nothing that arrives later
is captured and no port-1 read is made while it is idle. It is free in the
next cycle. The lane's gate stops its clock once it is idle, so a flag left
set at the cancel would be resumed by the next start and merged into that
object's result. The lane pulses ``read_done`` once all its
reads of the slot have returned, or in the cycle after a cancel if it had
not yet done so; it never pulses twice for one start.

Each lane tells dispatch when it is free. A lane holds its result until
``result_ready``.

Besides its read request (section 8), each lane drives ``record_take``,
``hull_take`` and ``edge_take``, bits 8, 7 and 6 of its read tag at stage
2. Each is high in the cycle at whose end the read fabric captures the
macros' data for one of the lane's reads of that group, and drives only
the wrappers' check (section 9). The top ORs each over the lanes into the
take of port 1 of the record, hull and edge memories, since the lanes share
those ports in rotation.

7.3 Descriptor Output
---------------------

The descriptor output unit takes lane results strictly in sequence order
(a cancelled lane hands over nothing and its number is given out again),
applies the thresholds (``MIN_AREA``, ``MIN_HEIGHT``
from the shadow registers), counts suppressed and sent descriptors, and
drives ``desc_valid`` and ``desc_data`` from registers.

8 ``shp_read_fabric``
=====================

The read fabric owns port 1 of the record memory, the four hull macros and
the eight edge macros. A rotation counter gives phase ``p`` (0 to
``LANES - 1``), the same in every cycle for every lane, from the
``read_phase`` output. In a cycle of phase p the fabric takes lane p's read
request (enable and addresses), registers it and drives it to the macros in
the next cycle. The macros' data is captured in a register beside each macro
and then registered once more into the broadcast bus, which every lane sees.
A request that lane p presents in cycle t therefore arrives on the broadcast
bus in cycle t + ``READ_LATENCY`` = t + 4. The broadcast bus carries the
record word (32 bits), the left and right hull vertices (16 bits each) and
the four edge rows (``{right, left}`` for banks 0 to 3, 64 bits).

Each lane's request carries ``record_addr[7:0]``, ``hull_left_addr[9:0]``,
``hull_right_addr[9:0]``, ``edge_addr[9:0]`` and one enable for each of the
three groups.

9 Wrappers
==========

=====================  =====================================  =============================
Wrapper                Kit cell                               Use
=====================  =====================================  =============================
``shp_sram_512x32``    ``sky130_sram_2kbyte_1rw1r_32x512_8``  line memory
``shp_sram_256x32``    ``sky130_sram_1kbyte_1rw1r_32x256_8``  record memory
``shp_sram_1024x8``    ``sky130_sram_1kbyte_1rw1r_8x1024_8``  hull H0 to H3, edge E0 to E7
``shp_clock_gate``     ``sky130_fd_sc_hd__sdlclkp_1``         gated clocks, test enable on SCE
``shp_sync``           two flip-flops                         synchronizer, parameter WIDTH
``shp_reset_sync``     two flip-flops                         reset release, bypassed by
                                                              ``test_mode``
=====================  =====================================  =============================

A memory wrapper has ports ``clk``, ``rst_n`` (the synchronized core
reset), ``test_enable``, ``p0_en``, ``p0_we``, ``p0_addr``, ``p0_wdata``,
``p0_rdata``, ``p0_take``, ``p1_en``, ``p1_addr``, ``p1_rdata`` and
``p1_take``, with active high controls, write mask all ones, and
``p*_rdata`` driven straight from the macro (the capture registers are in the
unit that reads, placed beside the macro). Each port's clock pin is driven
through a gate of its own, because the macro draws its clock-pin energy on
every edge whether it is selected or not.

The gate of port N (0 or 1) is enabled by ``pN_en`` OR ``pN_en_q``, a
flip-flop of the wrapper on the free clock that holds the port's enable of
the cycle before and is set while ``rst_n`` is low (Cavelo-SHP Specification, section 5.2).
The port's clock therefore runs in every cycle of an access, in the cycle
after it and through a core reset, and its last edge before it stops finds
the port deselected: the chip select that the macro registered is
deasserted whenever the port's clock is stopped. No cycle of a port or of
a unit's schedule changes. The kit's model turns a port's read data unknown
after every rising edge and drives it on the falling edge of a selected
cycle. After the deselected edge the read data is therefore unknown, and it
stays unknown while the port is idle. No unit uses read data except in the
cycle tagged by the read that it issued.

``pN_take`` is high in the cycle at whose end a unit takes the port's read
data into its capture register. Each take is the register of the reading
unit that marks that cycle, as listed below. The take ports feed only the
wrapper's checks, so synthesis drops them, and the registers stay for the
units' own use.

========================  ==============================================================
Wrapper port              Take
========================  ==============================================================
line memory, port 0       labeling unit ``back_stage[1]`` (back-scan reads)
line memory, port 1       labeling unit ``fetch_stage[1]`` (fetch of the line above)
record memory, port 0     tied low: the port only writes, so its data is never taken
record memory, port 1     OR over the lanes of ``read_tag[2][8]``
hull H0 and H1, port 0    ``tag_valid[1]`` of the left hull engine
hull H2 and H3, port 0    ``tag_valid[1]`` of the right hull engine
hull H0 to H3, port 1     OR over the lanes of ``read_tag[2][7]``
edge E0 to E7, port 0     boundary unit ``tag_valid[1]``: a walk read enables all four
                          banks
edge E0 to E7, port 1     OR over the lanes of ``read_tag[2][6]``
========================  ==============================================================

Each memory wrapper holds three simulation-only checks, written as named
assertions on the free clock and judged only while ``rst_n`` is 1
(Cavelo-SHP Verification, section 6):

* ``pN_take_after_read``: a take is high only in the cycle after a
  selected read of that port (``p1_en``; ``p0_en`` with ``p0_we`` low).
* ``pN_deselected_when_stopped``: in every cycle in which the port's gate
  is closed (gate enable and ``test_enable`` low), ``pN_csb_q`` is high.
  ``pN_csb_q`` loads the inverted port enable at every edge of the port's
  gated clock, as the macro registers its chip select. It drives only the
  check, and synthesis removes it.
* ``p1_read_meets_write``: no cycle holds a port 1 read (``p1_en``) and a
  port 0 write (``p0_en`` with ``p0_we``) of the same address, the meeting
  that section 2 leaves undefined.

10 Clock Gates
==============

Every gate is an ``sdlclkp_1`` cell behind ``shp_clock_gate``. The gate
latches the enable while the clock is low, so a register behind it sees an
edge only in cycles where the enable was high before that edge. The enable
must be high in every cycle in which a register behind the gate has to
change, including the cycle of a start pulse. The slot, vertex, edge-row
and entry gates are enabled by exactly the write condition of the registers
behind them, and those registers are written without a condition of their
own, so they need no enable multiplexer. A macro port's gate is enabled by
the port's enable and, for one cycle more, by its delayed copy, which also
holds the gate open through a core reset (section 9). Registers with an
asynchronous reset keep it, and their gate also opens while the core is in
reset, so that they see the reset on a clock edge in simulators that never
see ``rst_n`` fall. The gates are listed below.

=============================  =====  ========================================  ===========================================
Gate                           Count  Enable                                    Registers behind each gate
=============================  =====  ========================================  ===========================================
lane (top)                     1 a    ``clock_enable`` of the lane, or reset    every register of the lane
                               lane
hull engine (top)              2      ``clock_enable`` of the engine, or reset  every register of the engine
merge buffer (top)             1      ``merge_clock_enable``, or reset          64 x 16 merge buffer
APB registers (top)            1      ``clock_enable`` of ``shp_apb``, or       the APB register bank, on ``pclk``
                                      APB reset
macro port 0 (wrapper)         14     ``p0_en`` or ``p0_en_q`` (``p0_en`` one     port 0 of the macro
                                      cycle earlier, set in reset)
macro port 1 (wrapper)         14     ``p1_en`` or ``p1_en_q``, the same        port 1 of the macro
slot record (boundary)         64     slot s written (``op_done``, ``op_slot``  ``x_min``, ``x_max``, area, perimeter,
                                      = s)                                      anchor, left, right: 90 flip-flops
slot record reset (boundary)   64     the same, or reset                        ``first_line`` and height, 18 flip-flops
slot minimum (labeling)        64     run of slot s that opens it or is its     ``slot_min``, 12 flip-flops
                                      first in the line, or merge survivor s
slot maximum (labeling)        64     run of slot s                             ``slot_max``, 12 flip-flops
slot opening (labeling)        64     run that opens slot s                     opening line and order, 22 flip-flops
vertex pair (lane)             8 a    arriving hull read of index i             left and right vertex i, 28 flip-flops
                               lane
edge-row slot (lane)           8 a    arriving edge read for buffer slot i      four edge rows, 64 flip-flops
                               lane
descriptor entry (output)      3      result pushed into entry i                one entry, 129 flip-flops
=============================  =====  ========================================  ===========================================

Every gate takes ``scan_en`` on its test enable, so it is open in shift and
follows its own enable in scan capture, where its enable logic is observed
through the registers behind it. ``test_mode`` reaches only the bypass of
the reset synchronizers (section 9). The vertex and edge-row gates of a
lane take the free clock, and their enable joins the lane gate's enable
(``clock_enable`` or reset) to their own, so that no gate stands behind
another. The enable of a macro gate is the OR of two registers, the port's
enable and its delayed copy. Those of the slot, vertex, edge-row and entry
gates decode registers through at most about four gates (the slot number
and the stage's valid and phase), because a gate's clock arrives earlier
than its registers' clocks and leaves its enable less of the cycle.

11 Top ``shp``
==============

The top instantiates every unit, the 14 wrappers, the clock gates and the
reset synchronizers, and ties ``scan_out`` low. It drives the test enable
of every unit and wrapper from ``scan_en``, each memory wrapper's ``rst_n``
from the synchronized core reset, and each wrapper's takes as in section 9.
The scan chains are stitched after placement and the scan ports then drive
them.
