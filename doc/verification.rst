.. ===========================================================================
.. verification.rst : reference model, testbench and test cases
.. ===========================================================================

=======================
Cavelo-SHP Verification
=======================

The block is verified at its ports against a Python reference model that
follows the interface specification. The model computes every descriptor
and status count of a stimulus. A generator turns scenarios into case files,
and the self-checking testbench ``tb/shp_tb.sv`` plays them into ``shp`` and
compares what comes out. The testbench runs in Verilator (as the sign-off
command runs it) and in the event-driven simulator.

1 Case Files
============

Each testbench run reads two files from ``tests/cases/``, named after its
``+test=NAME`` plusarg: ``NAME.stim`` and ``NAME.exp``. Both begin with a
comment line that names the generator, hold one hexadecimal number a line,
without prefix, and end with a line of all ``f`` digits. They are generated
by ``tests/gen_cases.py`` from the model and committed with it.

1.1 Stimulus
------------

A stimulus line is 64 bits: ``[63:56]`` opcode, ``[55:32]`` count and
``[31:0]`` data. The opcodes are listed below. Commands run in file order.

======  ====================  ======================================================================
Code    Command               Action
======  ====================  ======================================================================
0x00    ``RUN``               wait ``count`` cycles with ``run_valid`` low, then present ``data`` on
                              the run port until it is accepted
0x01    ``DRAIN``             wait until every expected descriptor so far has arrived, at most
                              ``count`` cycles (a time-out fails the run)
0x02    ``APB_WRITE``         write ``data`` to register offset ``count``
0x03    ``APB_CHECK``         read register offset ``count`` and compare with ``data``
0x04    ``CORE_RESET``        hold ``rst_n`` low for ``count`` ``clk`` cycles; descriptors not yet
                              received are no longer expected
0x05    ``APB_RESET``         hold ``presetn`` low for ``count`` ``pclk`` cycles
0x06    ``BOTH_RESET``        hold both resets low, ``count`` cycles of the slower clock
0x07    ``MARK_LATENCY``      the next end word closes the descriptor at place ``count[15:0]`` of its
                              group, counted in the order of the expectation file, after exactly
                              ``data`` cycles; ``count[16]`` is set when the closure has another
                              closure pending (section 3); one mark for each marked descriptor
0x08    ``WAIT_CONFIG``       poll ``CONFIG_STATE`` until ``PENDING`` is 0, at most ``count`` cycles
0x09    ``BACKPRESSURE``      from now on ``desc_ready`` follows the pattern of ``data``: bit
                              ``(cycle mod 32)`` gives its value; all ones is no backpressure
0x0A    ``MARK_ROW``          the next closure group is a row whose clear time is measured
0x0B    ``IDLE``              wait ``count`` cycles
0x0C    ``MARK_ACCEPT``       the next ``RUN`` word is accepted exactly ``data`` edges after the edge
                              that accepted the end word before it, or with ``count[0]`` set, at the
                              first edge at which it is offered
0x0D    ``OFFER``             present the end word ``data`` for ``count`` edges, at none of which it
                              may be accepted, then drop ``run_valid``
======  ====================  ======================================================================

1.2 Expected Descriptors
------------------------

An expectation line is 144 bits: ``[143:128]`` the group number and
``[127:0]`` the descriptor. A group holds the descriptors of the objects
that close at the end of one line, numbered from 0 in closing order and
never reused in one file. Descriptors must arrive group by group, in any
order within a group. A reset command discards the groups that are not
complete.

2 Figures
=========

The testbench prints ``FIGURE closure_latency_cycles N``, the largest
latency over the marked closures with no other closure pending, counted in
``clk`` cycles from the edge that accepts the end word to the first edge at
which ``desc_valid`` is high with the marked descriptor. Sign-off takes the
largest over the runs as ``bench_max_closure_latency_cycles``, which the
limits hold to the 180 cycles of the requirements. It prints ``FIGURE
row_clear_cycles N``, the largest over the marked rows of the cycles from
the row's first descriptor to its last, plus 160.

3 Checks
========

Besides the descriptors, the testbench checks at every cycle that
``desc_valid`` and ``desc_data`` hold while ``desc_ready`` is low, that
``run_ready`` and ``desc_valid`` are low while ``rst_n`` is low and
``apb_pready`` low while ``presetn`` is low, that no control output is
unknown after the resets have been released, that ``apb_prdata`` and
``apb_pslverr`` are zero from the edge after ``apb_psel`` is sampled low,
and that ``apb_prdata`` is zero in writes. Each SRAM wrapper of the RTL adds
three checks of its own, on the cycle in which read data is taken, on the
chip select that the macro holds while its clock is stopped and on a port 1
read that meets a port 0 write of its address (section 6).

The latency of every marked closure is checked exactly. Each mark names
one descriptor of the group that its end word closes, and the run fails
when that descriptor is first seen with ``desc_valid`` at any other edge
than the mark gives, earlier or later, counted from the edge that accepts
the end word. Descriptors are found by content, since the order within a
line is free. The generator derives every mark from the specification,
sections 3.3, 3.5 and 4.1, and from the model's closure classes. The
closures of a line start one a cycle on the two lanes, the certain ones in
slot order and then the speculative one, and a lane starts again 159 cycles
after its previous start. A line with two or more candidates of class
Contains first spends the 7 cycles of the search for the innermost. The
start j (counted from 0) of such a line therefore leaves after
167 + s + 159 x floor(j / 2) + (j mod 2) cycles, with s = 7 after a search
and 0 otherwise. A closure has no other closure pending when every earlier
descriptor has been taken, and its line closes it alone, with no search and
no other candidate of class Contains. Its mark is 167 cycles and is held to
the bound. The generator follows each object's slot by the rule that a new
object takes the lowest free slot, and it refuses a mark whose figure would
depend on a slot it cannot know. A run also fails when a closure with no
other closure pending takes more than 180 cycles, and when a marked row of
n closures clears in more than 160 x ceil(n / ``LANES``) cycles. The
testbench cannot see the parameter, so it takes the lane count from
``+lanes=N``, 2 by default, which must match the build. A watchdog ends a
run that hangs.

The end-word gate of the interface specification, section 2.3, is checked
at the run port alone, in every run. Sign-off also runs the testbench on
the netlists, where names inside the design do not exist, so no check looks
inside ``dut``, and the netlist runs make every check below. The checks
are listed in the table below.

=====================  ===========================================================================
Check                  The run fails when
=====================  ===========================================================================
Gate after a word      an end word is accepted at the first or second edge after an edge that
                       accepted a word: the gate register loads low at that edge and at the next,
                       while the word is still in the input buffer
Input buffer           ``run_ready`` is low with no end word offered, after the first
                       configuration copy, while fewer than two words have been accepted since
                       the last end word; the gate takes an end word only when the input buffer
                       and the checked-word register are empty, so it leaves the buffer at the
                       next edge, and the buffer flag is low only while the buffer is full
Within the cycle       in the first cycle of every end word and in each cycle of an ``OFFER``,
                       the word is varied while ``clk`` is low and put back before the rising
                       edge; ``run_ready`` must be equal with ``run_valid`` low and with the
                       word's end bits cleared, equal for the word, for the word with its
                       reserved bits inverted and with both end bits set, never high for the end
                       word while low without it, and high with ``run_valid`` low when the input
                       buffer cannot be full
Acceptance edge        a word marked by ``MARK_ACCEPT`` is accepted at another edge
Held end word          a word of an ``OFFER`` command is accepted
=====================  ===========================================================================

The acceptance marks are derived as follows. Behind a line whose one run
continues one object, a held end word is accepted at edge 21 + G after
that line's end word, or at the first edge at which it is offered when
that is later (specification, section 4.4), with the hull grow G computed
from the model's chains and the grow schedule of the Cavelo-SHP Units,
section 6. An end word offered after an idle line period finds the gate
open and is accepted at once, and so is a run word offered while an end
word is held, since the gate holds only end words and the input buffer
cannot be full. An end word offered behind that run word is still accepted
at edge 21 + G, since the run is labelled a few cycles after it is
accepted, long before ``line_done`` rises. No word is lost or accepted
twice: the model counts every line, run and malformed word that the
stimulus sends, and the status registers and descriptors are compared with
it at the end of each run.

After every release of ``rst_n`` the testbench checks that ``run_ready``
does not rise before the earliest edge that the interface specification,
section 6.1, gives for the testbench clocks, which is edge 8 counted from
the later release where both resets were low, and edge 4 in test mode. A
rise one edge earlier fails. When ``presetn`` falls while the core waits
and ``run_ready`` is not high after the next ``clk`` edge, the first copy
counts as lost, and ``run_ready`` must then stay low through the reset and
up to edge 8 after the ``presetn`` release.

4 Runs
======

The twelve runs are listed below. ``design.json`` names them.

================  ==========================================================================
Run               Contents
================  ==========================================================================
``basic``         assorted shapes for every field, ragged outlines that pop both chains to
                  every depth
``latency``       single closures after a drain, each end word accepted at once; the comb
                  and spanning cases (R3); a spanning object touched at its extent end
                  beside a closing dot; a certain closure in slot 58 right of the last run
                  from column 2048; a speculative closure whose last run touches one dot,
                  or joins two dots, inside it in lower slots; the 256-run object with a
                  last run in its last gap (S4); a dense line of 256 runs offered at once
                  with four joins among its last runs; end words offered before, at and
                  after the gate opens behind a last row that pops one vertex from a left
                  chain of 4, 5 or 8 vertices, and empty lines offered at once behind it
                  and behind one that pops two from a chain of 5; a held end word
                  withdrawn and offered again, replaced by another end word and replaced
                  by a run word; a closure at a flush line; closures between objects that
                  stay open; five certain closures of one line; two certain closures with
                  a speculative one confirmed, and with the same object touched at its
                  extent end; chains of two, three and five nested objects whose last run
                  touches none of them, the innermost, or the innermost's extent end; three
                  lines at once, each with a candidate that its last run cancels, and the
                  closure of that object after them; a join of slot 9 into slot 8 followed
                  by a new object in the same line, which must take slot 11 (5.0.2)
``workload``      sustained 50,000 lines/s with rows of 64 closures, and 64 new objects in
                  the line after a row (R1)
``merge``         merge and new object in one line with a continuation (R2), the 62-tooth
                  comb and 32 pairwise merges of 63-row objects (R4), 64 open objects with
                  a join and a 64th object on the next line and in the same line (S1);
                  a last run over 45 one-pixel runs that touches two of them only after
                  the lane of its speculative candidate has started its caliper, so that
                  the lane is cancelled mid-measurement and measures the object again at
                  its close (``width_sq`` 25 and ``rect_area`` 470); 20 lines of one run,
                  each two pixels shorter at both ends than the one above, whose lanes
                  are cancelled a few cycles after their start (check c of section 6)
``malformed``     every check rule at least twice, status registers at the end
``flush``         flush lines, the flush bit on a run word (R5, S3), line numbers after a
                  flush, a join 16,385 lines after a flush whose survivor the upper bits
                  of the line counter decide
``backpressure``  rows of closures under ``desc_ready`` patterns
``reset_core``    ``rst_n`` of 3 cycles in mid-line and mid-row, traffic and an APB write at
                  once after it (R6), the last reset in test mode
``reset_apb``     ``presetn`` alone and both resets with an APB write in the first cycle
                  after, ``rst_n`` or ``presetn`` alone at every ``clk`` offset of a
                  configuration copy, ``rst_n`` at every offset of the status and
                  configuration copies after a core reset, and ``presetn`` at every offset
                  of the first copy after one (R6, S2). Each core reset is followed at
                  once by a run word and an APB access, then a ``PENDING`` poll, objects
                  one step below and at ``MIN_AREA`` and ``MIN_HEIGHT``, and the status
                  registers.
``frame``         a 128-column diagonal and a 131-column one (R10), 64 and 65 lines, the
                  edges of the line, a join whose area saturates
``threshold``     ``MIN_AREA`` and ``MIN_HEIGHT`` below, at and above objects' values,
                  register map checks
``random``        several hundred random objects from fixed seeds
================  ==========================================================================

The twelve runs took 27 to 31 s together in Verilator on the RTL of
release 1.2, 7 to 10 s of them in ``flush``, which sends 16,528 lines after
its last flush so that the line counter passes 16,384, and 3 to 4.5 s in
``latency`` (5.3), on the machine of the release 1.2 change. On the
machine of the release bars (R12) each simulated cycle took about twice as
long: the sign-off's bench check reported 56 s for the twelve runs there
(18.5 s in ``flush``, 6.8 s in ``latency``), and 60 s for release 1.1's
twelve runs (commit aef9df3, ``signoff run --only design,bench``) on the
same machine. Later on that machine the twelve runs of commit 60f7c78
took 74.5 s run one after the other with nothing else running (22.6 s in
``flush``), and 82 s in the bench check twelve at a time, so the figure
there varies by a third from run to run. The bound of 40 s for the twelve
runs is therefore met on the first machine and missed on the second.
Release 1.1's runs took as long there, so the machine rather than the
release 1.2 cases accounts for most of the difference; the miss is listed
as open in the README. A sampled profile of
eight seconds of the ``flush`` run there spread its time over many of the
simulator's generated evaluation functions, none above 7%, so no single
hot spot was found to remove.

The cases that release 1.1 missed are part of the ``latency`` run (5.4).

The model's own unit tests (``tests/test_model.py``) check it against
values worked out by hand from the interface specification for small
shapes, every check rule and the join rules.

5 Mutants
=========

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the testbench must catch 26 and 14 of them. The draw depends only on
the RTL. Release 1.2 changed the RTL (specification, section 3.3 and
Cavelo-SHP Units, section 4.4), so it met a new draw, release 1.3
changed it again with its clock gates and met another, and release 1.4
changed it with the deselected edge of the SRAM ports and the scan rule of
the clock gates and met a third.

Release 1.5 changes only the layout, so its RTL (still commit e238277) met
the release 1.4 draw again in the release bars, and a second draw with
another seed (``signoff run signoff/shp.toml -j 4 --only
lock,design,bench,coverage,mutants --seed 15``, 18 min 45 s). That draw
failed the bar over all modules: 24 of 30 caught (80%, against at least
85%), with two mutants set aside by rule (13 and 16, SRAM port enables
stuck) and six survivors. In control logic it caught 16 of 20 (80%,
against at least 70%; mutant 92 hung ``reset_core``). The survivors are
listed below. The testbench is locked for this release, so no test was
added for them, and the failed draw is an open item of the README.

======  ==========  ==================================================================
Number  Draw        Change
======  ==========  ==================================================================
3       all         ``u_dispatch.confirmed[47]`` inverted (``shp_dispatch.sv``, 106)
4       all         bit 5 of ``chain_y[k]`` inverted in the pop differences of hull 1
                    (``shp_hull.sv``, 234)
8       all         ``!apb_penable`` stuck at 1 in ``u_apb.setup_phase``
                    (``shp_apb.sv``, 76)
10      all         the config acknowledge synchronizer's second stage stuck at 1 as
                    the condition that clears ``config_request`` (``shp_cdc.sv``, 78)
11      all         ``u_record_mem.p1_en_q`` never reset (``shp_sram_256x32.sv``, 39)
21      all         ``u_label.back_touch`` inverted in ``u_label.scan_touched``
                    (``shp_label.sv``, 681)
96      control     ``lane_cancel[1]`` stuck at 0 in lane 1's ``read_done``
                    (``shp_lane.sv``, 255)
99      control     the merge phase 1 condition stuck at 1 in ``u_boundary.join_area``
                    (``shp_boundary.sv``, 441)
106     control     ``!line_end_commit`` stuck at 1 in ``u_label.class_fresh``
                    (``shp_label.sv``, 1046)
108     control     the slot match stuck at 0 as the condition of
                    ``u_label.slot_generation`` (``shp_label.sv``, 905)
======  ==========  ==================================================================

5.0 Release 1.4 Draw
--------------------

Release 1.4 gives every SRAM port's gate a deselected edge after each
access, adds the takes and the two checks of the SRAM wrappers (section 6),
and puts ``scan_en`` on the test enable of every clock gate (Cavelo-SHP
Specification, sections 5.2 and 6), so its RTL (commit e238277) met a new
draw. The function run of the release 1.4 RTL (``make lib``, then
``signoff run signoff/shp.toml -j 4 --only
lock,design,bench,coverage,mutants``) passed all five of its groups in
26 min 49 s. It caught 27 of 30 over all modules (90%, against at least
85%) and 16 of 20 in control logic (80%, against at least 70%), that is
against the bars of 26 and 14. The command proved mutant 29 over all
modules and mutant 103 in control logic equivalent. Control mutant 98
(``current_valid`` of the labeling unit inverted) hung ``reset_core``,
which the command counts as caught. Coverage was 99.86% of lines (2,167 of
2,170) and 99.57% of branches (937 of 941). The twelve runs took 95 s in
all, with every marked closure at 167 cycles and a row clear of 5,090
cycles. The same run on a state of the change that differed from commit
e238277 in comments only gave the same verdicts, survivors and figures.

The command set four mutants aside by its rules, without proof, and drew
others in their place. Its note gives one reason for all of them: "Each
changes only a RAM's idle pins, unused reads or order of words, or scan
mode". They are listed below with the part of that reason that applies to
each.

======  ======================================  ==================================================
Number  Change                                  Reason
======  ======================================  ==================================================
8       ``shp``: the test enable stuck at 0 at  scan mode: the pin takes ``scan_en`` alone, which
        pin SCE of the gate of slot 45's right  the ``[[inserted]]`` table of the sign-off
        extent (``slot_max``) in ``shp_label``  configuration holds at 0
11      ``shp_sram_1024x8``, edge macro E1:     a RAM's idle pins: port 0's clock stops after an
        ``p0_en_q`` stuck at 0                  access with no deselected edge, and the gate is
                                                not held open through a reset
16      ``shp_sram_256x32``, record memory:     the same, on port 0 of the record memory
        ``p0_en_q`` stuck at 0 in ``p0_en ||
        p0_en_q``
90      ``shp_sram_512x32``, line memory:       unused reads: port 1 reads at every edge of its
        ``~p1_en`` stuck at 0 at port 1's chip  clock, also at the deselected edge and in reset,
        select                                  and the labeling unit takes its data only in the
                                                cycle after its own reads (control draw)
======  ======================================  ==================================================

The sign-off's mutant runs leave the assertions out, so the wrappers'
checks cannot catch a drawn mutant there. Check (b) of section 6 catches
the change of mutants 11 and 16 in the bench. A temporary copy of the RTL
of commit e238277 had ``p0_en_q`` removed from the gate enable of the
1024x8 wrapper, which all twelve hull and edge macros share (a superset of
mutant 11), and of the 256x32 wrapper (mutant 16). It was built in
Verilator as ``tests/test_latency_miss.py`` builds the testbench and run
as ``bench +verilator+seed+1 +test=NAME +period_ns=10``, the start of the
sign-off's bench. ``basic`` and ``workload`` failed at 135 ns, the first
checked edge after the core reset, with
``u_record_mem.p0_deselected_when_stopped``: without the set in reset the
gate stays closed through the reset, and the macro's registered chip select
keeps its start value. That run stops at the record memory, so a second
temporary copy stuck ``p0_en_q`` at 0 in the wrapper of edge macro E1
alone, as mutant 11 does, and was built and run in the same way.
``basic`` and ``workload`` failed with
``g_edge_mem[1].u_edge_mem.p0_deselected_when_stopped``: from zeros at
135 ns, and from ones (``+verilator+rand+reset+1``) at 8,555 ns and
160,445 ns, after the port's first access. The RTL of commit e238277,
built and run in the same way, passed the same four runs (``BENCH PASS``,
no assertion message).

Survivor 8 of release 1.3 (5.0.1) is drawn again as mutant 8, at the same
pin, and is now set aside. It can no longer be caught by any case: the
change shows only while ``scan_en`` is high, the testbench never raises
``scan_en``, and the RTL has no scan chains, which are stitched in the
layout. Under ``test_mode`` with ``scan_en`` low the gate follows its
enable with and without the mutant, so the test-mode part of
``reset_core`` no longer bears on it. Only the scan shift check on a
mutated final netlist could see it, since slot 45's 12 right-extent
flip-flops would not shift. That was not run.

The survivors are listed below with the result. Survivors 2, 26 and 27
over all modules and 93 in control logic are the same changes as in the
release 1.3 draw. Survivors 100, 102 and 111 are that draw's 99, 101 and
110 with the same changes. That draw's survivor 111 (divider 1's width
step in lane 0) is not in this draw, and its proof was run again all the
same.

======  ======================================  ==================================================  ============
Number  Change                                  Effect at the ports                                 State
======  ======================================  ==================================================  ============
2       ``shp_hull``, right side: bit 3 of      none (proof ``hull_pop_operand``), as in the        survives,
        ``chain_x[0]`` inverted in the second   release 1.2 and 1.3 draws                           proved
        vertex of ``differences_pop``
26      ``shp_boundary``: ``op_phase[2]``       none (proof ``boundary_op_go``): an end-of-line     survives,
        stuck at 0 in ``op_phase == 0`` of      operation never passes phase 3                      proved
        ``op_go``
27      ``shp_label``: ``slot_used`` set        none, by argument (5.0.2)                           survives
        instead of cleared at line end
93      ``shp_lane``, lane 1:                   none, by argument and measured margin (5.0.2)       survives
        ``start_speculative`` stuck at 0                                                            (control)
100     ``shp_hull``, right side:               none outside the join write (proof                  survives
        ``next_state == ST_IDLE`` stuck at 1    ``hull_join_count``), and by argument during it     (control),
        in the join write of ``count``          (5.0.2)                                             proved in
                                                                                                    part
102     ``shp_dispatch``: ``resolve_valid &     none, by argument (5.0.2)                           survives
        pick_valid`` stuck at 1 in the update                                                       (control)
        of ``pick_speculative``
111     ``shp_boundary``: the merge phase-2     none (proof ``boundary_join_edges``): the joined    survives
        condition of ``join_left`` stuck at 1   edges are used only when the merge leaves at        (control),
                                                phase 5, and their operands hold from phase 2 on    proved
======  ======================================  ==================================================  ============

Release 1.4 changed ``shp_label``, ``shp_boundary``, ``shp_hull`` and
``shp_lane`` only by the take outputs, which drive nothing but the
wrappers' checks, and ``shp_dispatch`` not at all, so the arguments for
survivors 27, 93, 100 and 102 in section 5.0.2 apply unchanged. They were
not measured again on this RTL. In the draw's mutated netlist, survivor 2
inverts bit 3 of vertex 0 under bit 0 of ``second_select``, which decodes
the chain length minus two, in the term that reaches only the turn
registers, through the pop difference, as in the earlier draws. The stuck
condition of survivor 111 selects the load of one 8-bit register,
``join_left`` by the command's change text, and ``join_right`` keeps the
design's condition. ``boundary_join_edges`` sticks the condition of both
registers, and ``join_left`` loads in the same way in both cases, so the
proof covers this mutant too. The stuck condition of survivor 100 selects
the loads of both ``count`` and ``half``, as in ``hull_join_count``.

The five proofs of ``scripts/mutant_proof.py`` (5.1) were run on the RTL
of commit e238277, with the script as changed for this draw. The edited
copies of ``shp_boundary``, ``shp_hull`` and ``shp_lane`` gained only the
new take outputs, which no assertion reads, and every text that the script
changes was found exactly once, so no edit of the proofs was needed. The script now stops a proof that has not finished
within its time-out (3,600 s by default) and counts it as not finished,
which fails the run as a failed proof does, and it prints each proof's
time. With ``--wrong`` it puts each proof's wrong mutant in place of the
drawn change, and passes only if every proof then fails on a failed
assertion. ``python3 scripts/mutant_proof.py`` and ``python3
scripts/mutant_proof.py --wrong --out build/mutant_proof_wrong`` ran side
by side, each proof on two solver processes, on a machine busy with other
jobs. Their results are given below.

=======================  ===========  ========================================  ========================================
Proof                    Drawn        Wrong mutant                              With ``--wrong``
=======================  ===========  ========================================  ========================================
``boundary_join_edges``  pass, 35 s   the joined edges loaded at phase 1        fails, 356 s: induction; the joined-edge
                                                                                assertion
``hull_join_count``      pass, 188 s  the count and half loaded in              fails, 7 s: a trace from reset, the
                                      ``ST_JOIN_READ``                          count and half assertion at step 3
``boundary_op_go``       pass, 5 s    ``op_phase[0]`` stuck at 0 in the         fails, 211 s: induction; the ``op_go``
                                      end-of-line test of ``op_go``, so that    assertion
                                      phase 1 also waits
``lane_width_steps``     pass, 2 s    divider 1 takes its last width step one   fails, 1,938 s: induction; the width
                                      cycle late, after the quotient is read    register and quotient assertions
``hull_pop_operand``     pass, 40 s   bit 3 of ``chain_x[1]`` inverted instead  fails, 85 s: induction; the turn
                                      of ``chain_x[0]``                         register assertion
=======================  ===========  ========================================  ========================================

Both runs passed: all five proofs hold on the release 1.4 RTL, in 271 s
together, and every wrong mutant made its proof fail on the assertion that
guards the drawn change, in 2,598 s together. A first run of the five
proofs with the script as it was before this draw, all five at once, gave
the same verdicts. Only the wrong mutant of
``hull_join_count`` gave a trace from reset. The other four failed only in
the induction step at depth 6, while the base case of six cycles from reset
passed: an induction counterexample may start in a state that no run
reaches, so those failures show that the assertions bind the changed
logic, not that the wrong mutant shows within six cycles of a reset. At
depth 1 ``lane_width_steps`` passed in 3 s and its wrong mutant failed in
4 s.

5.0.1 Release 1.3 Draw
----------------------

Release 1.3 added the clock gates of the SRAM ports and of the held register
banks (Cavelo-SHP Specification, section 6.1), so its RTL (commit 62e8d60)
met a new draw. ``signoff run signoff/shp.toml --only
lock,design,bench,coverage,mutants -j 6`` on a clean clone of commit
de66699 (the release 1.3 RTL and cases) caught 26 of 30 over all modules
(mutant 29 proved equivalent by the command) and 15 of 20 in control logic
(mutant 102 proved equivalent, mutant 90 set aside by the command's rules
and redrawn), against the bars of 26 and 14. Coverage was 99.86% of lines
and 99.57% of branches, and the twelve runs took 89 s in all.

Seven of the nine survivors are survivors of the release 1.2 draw (5.0.2),
and the merge phase-2 condition that was 109 there is 110 here. Survivors 8
and 111 are new. The survivors are listed below with the result.

======  ======================================  ==================================================  ============
Number  Change                                  Effect at the ports                                 State
======  ======================================  ==================================================  ============
2       ``shp_hull``, right side: bit 3 of      none (proof ``hull_pop_operand``), as in the        survives,
        ``chain_x[0]`` inverted in the second   release 1.2 draw                                    proved
        vertex of ``differences_pop``
8       ``shp``: the gate test enable           none in ``func``; in test mode slot 45's right      survives,
        (``scan_en`` or ``test_mode``) stuck    extent is written only under its own enable, as     argued
        at 0 at the gate of slot 45's right     in ``func`` (below)
        extent in ``shp_label``
26      ``shp_boundary``: ``op_phase[2]``       none (proof ``boundary_op_go``): an end-of-line     survives,
        stuck at 0 in ``op_phase == 0`` of      operation never passes phase 3                      proved
        ``op_go``
27      ``shp_label``: ``slot_used`` set        none, by argument (5.0.2)                           survives
        instead of cleared at line end
93      ``shp_lane``, lane 1:                   none, by argument and measured margin (5.0.2)       survives
        ``start_speculative`` stuck at 0                                                            (control)
99      ``shp_hull``, right side:               none outside the join write (proof                  survives
        ``next_state == ST_IDLE`` stuck at 1    ``hull_join_count``), and by argument during it     (control),
        in the join write of ``count``          (5.0.2)                                             proved in
                                                                                                    part
101     ``shp_dispatch``: ``resolve_valid &     none, by argument (5.0.2)                           survives
        pick_valid`` stuck at 1 in the update                                                       (control)
        of ``pick_speculative``
110     ``shp_boundary``: the merge phase-2     none (proof ``boundary_join_edges``): the joined    survives
        condition of ``join_left`` stuck at 1   edges are used only when the merge leaves at        (control),
                                                phase 5, and their operands hold from phase 2 on    proved
111     ``shp_lane``, lane 0: ``steps !=        none (proof ``lane_width_steps``): the extra step   survives
        3'd6`` stuck at 1 in the width step     comes after the quotient's only read, and the       (control),
        of divider 1                            next read follows a new load                        proved
======  ======================================  ==================================================  ============

Release 1.3 changed ``shp_label`` and ``shp_lane`` only by the gated banks,
and ``shp_hull`` and ``shp_dispatch`` not at all, so the arguments for
survivors 27, 93, 99 and 101 in section 5.0.2 apply unchanged. They were
not measured again on this RTL. In the draw's mutated netlist, survivor 2
inverts bit 3 of vertex 0 under bit 0 of ``second_select``, which decodes
the chain length minus two, in the term that feeds ``differences_pop``
alone, as in release 1.2. The stuck condition of survivor 110 selects only
the load of ``join_left``, and ``join_right`` keeps the design's
condition. ``boundary_join_edges`` sticks the condition of both registers.
``join_left`` loads in the same way in both cases, so the proof covers this
mutant too.

The proofs were run by ``python3 scripts/mutant_proof.py`` (5.1) on the
release 1.3 RTL. The two proofs on ``shp_hull`` ran unchanged. Each hull
engine sits behind its unit gate as a whole, so its proofs count the
engine's own clock cycles. The two proofs on ``shp_boundary`` did not
build at first, because the boundary unit now instantiates
``shp_clock_gate`` and writes each slot record and the merge buffer on a
gated clock. The proofs run on one clock, so the script now models every
gated bank as registers on ``clk`` that load only under their gate's
enable. While the test enable is low, that is the gated bank's behaviour in
every cycle. The merge buffer's gate, in ``shp``, opens under
``tag_valid[2]`` or the core reset, and the buffer loads only under
``tag_valid[2]``, which the reset clears, so it is clocked by ``clk`` in the
proof. The script keeps a model of the gate that no register reads, and it
stops with an error if a proof copy still holds a register on another
clock, as it did on the boundary unit's copy without the new edits. The
assertions are unchanged. The results of one run of all five, one after
another on a machine busy with other jobs, are given below. The run took
234 s in all.

=======================  ===========  ======================================================
Proof                    Result       Change for release 1.3
=======================  ===========  ======================================================
``boundary_join_edges``  pass, 11 s   gated slot records and merge buffer on ``clk``
``hull_join_count``      pass, 172 s  none
``hull_pop_operand``     pass, 41 s   none
``boundary_op_go``       pass, 4 s    gated slot records and merge buffer on ``clk``
``lane_width_steps``     pass, 1 s    new (below)
=======================  ===========  ======================================================

Each changed or new proof was seen to fail on a wrong mutant, by an
induction counterexample at depth 6. The base case of six cycles from reset
passed for each. The wrong mutants were the joined edges loaded at phase 1
for ``boundary_join_edges`` (148 s), ``op_phase[0]`` stuck at 0 in the
end-of-line test of ``op_go``, so that phase 1 also waits, for
``boundary_op_go`` (461 s), and divider 1 taking its last width step one
cycle late, after the quotient is read, for ``lane_width_steps`` (1,434 s).
The last also failed at depth 1 in 3 s, where the proof itself passes,
since its assertions hold by induction over one cycle.

Survivor 111 is in the divider pair of lane 0, which divides two products
of each hull edge, one for the width and one for the rectangle, by the
edge's length, the two dividers taking edges in turn. A load starts a
divider at ``steps`` 0. It takes two restoring steps of the width quotient
in each cycle from ``steps`` 0 to 5 and two of the rectangle quotient from
0 to 6, and it goes idle after ``steps`` 6. ``width_ready`` is high in the
cycle with ``steps`` 6, and the descriptor takes the width quotient in that
cycle only. The mutant lets divider 1 take a seventh width step at the end
of that cycle. Its width registers are read again only after the next load,
which writes both of them, so no stimulus can show the change, and no case
was added. ``lane_width_steps`` proves it on a copy of ``shp_lane`` with
``LANES`` 2, ``INDEX`` 0 and the mutant in divider 1. For each divider it
asserts that the width registers equal copies loaded by the design's rule
in every active cycle, that ``width_ready`` is high only in an active
cycle, and that the quotient then equals the one from those copies. The
lane's vertex and edge-row stores, gated from the free clock, load under
enables that include the lane gate's enable, so the proof models them on
the lane clock under those enables.

Survivor 8 sticks at 0 the test enable of one gate, the gate of slot 45's
right extent (``slot_max``) in the labeling unit, whose test enable is
``scan_en`` or ``test_mode``. In ``func`` both are 0, and the gate follows
its enable as in the design. The testbench never raises ``scan_en``. It
raises ``test_mode`` only in the ``reset_core`` run, from the last core
reset (50 cycles) to the end of the run, and that part of the run holds one
object, in slot 0. In test mode the slot-bank gates are open (Cavelo-SHP
Specification, section 6.1), so every slot's extent and opening registers
load in every cycle. With the mutant, slot 45's right extent loads only
with a run of slot 45, as in ``func``. This could show at the ports only
while slot 45 is open in test mode, which needs 46 objects open at once,
since a new object takes the lowest free slot. The model describes
``func`` only, and in test mode the design departs from it with many
objects open, so no case with the model's expectations can hold slot 45
open there. A temporary copy of the generator added 48 objects of two rows, 40
of them continued by a third row, to the test-mode part of ``reset_core``.
The design without a mutant failed there with ``unexpected descriptor
4000...ed5020 while group 21 waits for 40 more`` (cycle 26124, command 668),
and the mutant failed in the same way. The same lines placed before the
last reset, in ``func``, passed with and without the mutant. These runs used
the sign-off command's mutant bench of the draw, from a directory holding
the copy's case files, as ``bench +verilator+seed+1 +verilator+rand+reset+1
+test=reset_core +period_ns=10 +signoff_mutant=N``, with 150 for the design
without a mutant.

The command sets aside a mutant that shows only when a gate's test pin
rises where the ``[[inserted]]`` table holds that input at 0. The table
holds ``scan_en``, but the pin here also takes ``test_mode``, which the
testbench drives, so survivor 8 counts. The scan shift check (Cavelo-SHP
Own Sign-Off Checks, section 3) would see the change on a netlist. In
shift, slot 45's right-extent gate would open only under its functional
enable, so its 12 flip-flops would not shift and their chain would compare
wrong bits. It was not run on a mutated netlist, because the chains are
stitched only in the layout flow.

5.0.2 Release 1.2 Draw
----------------------

``signoff run signoff/shp.toml --only lock,design,bench,coverage,mutants
-j 8`` on commit cfdc130 (the release 1.2 RTL and testbench) caught 26 of
30 over all modules (one more proved equivalent by the command) and 16 of
20 in control logic (two proved equivalent, one set aside by the command's
rules), against the bars of 26 and 14. Coverage was 99.86% of lines and
99.58% of branches. The release bars of R12 (commit 6e12bef, the same
RTL) caught 26 of 30 and 16 of 20, with the same survivors; there the
command's rules set control mutant 90 aside.

Each of the eight survivors of that draw was then examined at the ports.
One is caught by a new case of the ``latency`` run, four are proved to
change nothing that the block uses (one of them only in part), and three
are argued to change no output. The survivors are listed below with the
result.

======  ======================================  ==================================================  ============
Number  Change                                  Effect at the ports                                 State
======  ======================================  ==================================================  ============
2       ``shp_hull``, right side: bit 3 of      none (proof ``hull_pop_operand``): the pop test     survives,
        ``chain_x[0]`` inverted in the second   takes vertex 0 as its second vertex only with a     proved
        vertex of ``differences_pop``           chain of two, which appends the point instead of
                                                testing again
20      ``shp_label``: ``merge_commit`` stuck   absorbed slot 9 is free at once, so the next run    caught
        at 0 in the merge hold of slot 9        of the line opens a new object in that slot; when
                                                that object closes beside one in a higher slot, it
                                                starts first and both leave one cycle off their
                                                marks
26      ``shp_boundary``: ``op_phase[2]``       none (proof ``boundary_op_go``): an end-of-line     survives,
        stuck at 0 in ``op_phase == 0`` of      operation never passes phase 3                      proved
        ``op_go``
27      ``shp_label``: ``slot_used`` set        none, by argument (below)                           survives
        instead of cleared at line end
93      ``shp_lane``, lane 1:                   none, by argument and measured margin (below)       survives
        ``start_speculative`` stuck at 0                                                            (control)
99      ``shp_hull``, right side:               none outside the join write (proof                  survives
        ``next_state == ST_IDLE`` stuck at 1    ``hull_join_count``), and by argument during it     (control),
        in the join write of ``count``          (below)                                             proved in
                                                                                                    part
101     ``shp_dispatch``: ``resolve_valid &     none, by argument (below)                           survives
        pick_valid`` stuck at 1 in the update                                                       (control)
        of ``pick_speculative``
109     ``shp_boundary``: the merge phase-2     none (proof ``boundary_join_edges``): the joined    survives
        condition of ``join_left`` stuck at 1   edges are used only when the merge leaves at        (control),
                                                phase 5, and their operands hold from phase 2 on    proved
======  ======================================  ==================================================  ============

Survivor 20 is caught by a case added near the end of the ``latency`` run.
The draw changes the hold of one slot of the unrolled slot loop, slot 9,
as its mutated netlist shows. One line opens objects in slots 0 to 10. In
the next line one run joins slot 9 into slot 8, the following run opens a
new object, and slot 10 continues. A join holds the absorbed slot until the
merge walk has made its 32 reads and both hull engines are idle, so the new
object takes slot 11. The third line touches slots 0 to 8 only, so slots 10
and 11 close for certain and start in slot order, at 167 and 168 cycles.
With the mutant the new object took slot 9 and started first, and the run
failed with ``closure latency of 167 cycles, exactly 168 expected`` (cycle
161258, command 1552). This was seen with ``signoff run signoff/shp.toml
--only design,bench -j 2`` on a copy of the RTL that carried the mutant,
and the same runs passed on the RTL without it. The generator knows the new
object's slot because an object that opens in the run right after a join
cannot meet the release of the absorbed slot. The case holds the release
of slot 9 only, so the same change at another slot would not be caught.

The proofs are run by ``python3 scripts/mutant_proof.py`` as in section
5.1. Each was run on this RTL and passed, and each new proof was seen to
fail on a wrong mutant: ``boundary_join_edges`` with the joined edges
loaded at phase 1, and ``hull_join_count`` with the count and half loaded
in ``ST_JOIN_READ``. The proofs are listed below.

=======================  ===========  ======================================================
Proof                    Result       Assertions
=======================  ===========  ======================================================
``boundary_join_edges``  pass, 94 s   ``join_left`` and ``join_right`` equal the frozen ones
                                      whenever a merge leaves the slot stage
``hull_join_count``      pass, 330 s  every slot's ``count`` and ``half`` equal the frozen
                                      ones, except the survivor's in ``ST_JOIN_WRITE``
``hull_pop_operand``     pass, 82 s   as section 5.1
``boundary_op_go``       pass, 16 s   as section 5.1
=======================  ===========  ======================================================

The draw's change for survivor 2 is the vertex 0 term of the second
operand. In the draw's mutated netlist the inverted bit is masked by the
select of vertex chain length minus two, and it feeds only
``differences_pop``. A temporary copy of the proof script ran the same
proof for bit 3 of every other vertex in both operands. It passes for
vertex 7 of the second operand and vertices 6 and 7 of the third, which the
pop test never uses, and induction does not close for the other twelve,
which are other mutants.

The arguments for the other four survivors are given below.

* Survivor 27 gives a new object generation 1 where the design gives
  generation 0, that is when its slot holds no run earlier in the line.
  Only the label stored with the object's one run in that line and the
  slot's entry in the current table differ. In the next line the
  generation 1 entry of the table for the line above maps that run to its
  own slot, as the generation 0 entry would. The stale generation 0 entry
  is read only for runs of the line stored with that label, and there are
  none, since any earlier run in the slot would have set ``slot_used``.
* Survivor 93 lets lane 1 hand over a speculative result without waiting
  for the decision. A lane composes its result at age 155, and the resolve
  pulse comes at most 140 cycles after the end word, which precedes the
  lane start (specification, section 3.5). A cancel still stops the lane.
  A temporary copy of the RTL with display statements was run through the
  twelve runs: lane 1 started 6 speculative closures, each decided at age 5
  to 7, and lane 0 started 13, decided at age 6 or 7 and once at 133 (the
  256-run object of the ``latency`` run). No speculative lane reached
  composition undecided.
* Survivor 99 loads the survivor's ``count`` and ``half`` in every cycle
  of the join write instead of the last, with the same values at its end,
  which ``hull_join_count`` proves for every other cycle and slot. During
  the join write the survivor is open and touched in the current line, so
  it is no closure candidate and no lane reads its count or half, and the
  engine's next command waits for ``ST_IDLE``.
* Survivor 101 clears the pick's speculative flag whenever
  ``resolve_closed`` is set for the picked slot, also without a resolve
  pulse. ``resolve_closed`` is cleared with every close pulse and loaded
  only with the resolve pulse, with at most the line's speculative
  candidate, whose flag that pulse clears in the design too. So a held
  speculative pick never meets a set bit outside a resolve pulse. The same
  instrumented copy saw a speculative pick held without a resolve pulse in
  37 cycles, and never with ``resolve_closed`` set for it. A proof on
  ``shp_dispatch`` alone, with these input rules as assumptions, did not
  finish within 25 minutes and was stopped.

The mutant draw with the added cases was run twice with ``signoff run
signoff/shp.toml --only lock,design,bench,coverage,mutants``, and passed
both times against the bars of 26 and 14:

* on a working copy with the added cases, at ``-j 4`` on a machine busy
  with other jobs: 26 of 30 over all modules and 16 of 20 in control logic
  (two proved equivalent by the command, one set aside by its rules).
  Survivor 20 was caught by the ``latency`` run. Mutant 29
  (``!walk_queue_valid`` stuck at 1 in ``walk_idle``), which the command
  had proved equivalent in the earlier draw, was left undecided by its
  proof there and counted as a survivor. The bench check reported 76 s
  for the twelve runs.
* on a clean clone of commit 60f7c78, at ``-j 12`` on an otherwise idle
  machine: 27 of 30 over all modules (mutant 29 set aside by the command's
  rules) and 16 of 20 in control logic (two proved equivalent, mutant 90
  set aside). Survivor 20 was caught by the ``latency`` run. The survivors
  were 2, 26 and 27 over all modules and 93, 99, 101 and 109 in control
  logic. Coverage was 99.86% of lines and 99.58% of branches, and the
  bench check reported 82 s for the twelve runs, twelve at a time.

The added case takes 4,830 cycles of the ``latency`` run (166,077 against
161,247), about 0.3 s. The release bars of R12 ran before the case was
added, so their draw still counts survivor 20.

5.0.3 Release 1.1 Attempts
--------------------------

The RTL of release 1.1 was frozen, so every attempt below met the same
draw. Each figure is from ``signoff run signoff/shp.toml --only
lock,design,bench,coverage,mutants`` on the commit named.

=======  ================================================  ========  ==========  ============
Attempt  Tests added                                       Commit    All (26)    Control (14)
=======  ================================================  ========  ==========  ============
1        the first testbench's runs                        before    22 of 30    15 of 20
                                                           0f103bd
2        a join 16,385 lines after a flush                 0f103bd   23 of 30    15 of 20
3        proofs that two survivors change no output        0f103bd   23 of 30    15 of 20
4        the earliest ``run_ready`` after a core release,  93341fd   25 of 30    15 of 20
         the exact latency of every marked closure
4        closures that wait for the line work              6da3458   26 of 30    15 of 20
=======  ================================================  ========  ==========  ============

The third attempt changed no score, because the sign-off command's own
proof left both survivors undecided (5.1). The fourth added checks on when
outputs change, where the earlier tests judged only what the descriptors
and registers hold. Its runs were made with ``-j 8 --out
build/signoff/mut-93341fd`` and ``-j 10 --out build/signoff/mut-6da3458``.
The second reported 26 of 30 caught and 15 of 20 in control logic (one
proved equivalent and one set aside by the command's rules), and failed
only because the pending list still held the mutant row, which commit
b0860a3 removed.

The join across 16,385 lines in the ``flush`` run catches the line counter
with bit 13 of its next value stuck at 1. The seven survivors of the third
attempt are listed below with what each changes at the ports and its state
after the fourth.

======  ======================================  ==================================================  ========
Number  Change                                  Effect at the ports                                 State
======  ======================================  ==================================================  ========
2       ``shp_hull``, right side: bit 3 of      none (proof ``hull_pop_operand``): the pop test     survives
        ``chain_x[0]`` inverted in the second   takes vertex 0 as its second vertex only with a
        vertex of the pop test                  chain of two, which appends the point instead of
                                                testing again
13      ``shp_sync``: the second stage of the   ``run_ready`` rises after a copy that ``presetn``   caught
        configuration request synchronizer      cut short (5.2)
        has no reset
18      ``shp_hull``, left side: bit 1 of       a grow from a chain of 4, 5 or 8 vertices waits     caught
        ``tag_index[2] + 2`` stuck at 1 in      one cycle for a vertex still in the capture
        ``lower_arriving``                      register, so an end word that waits for the work
                                                of such a line leaves one cycle late (5.3)
20      ``shp_label``: ``merge_commit`` stuck   an absorbed slot is free at once instead of at its  survives
        at 0 in the merge hold                  release (specification, section 3.2), so a new
                                                object may take another slot number; this changes
                                                only descriptor order within a closing line and
                                                input stalls, both free
24      ``shp_label``: bit 11 of ``slot_min``   slot 58 only: a certain closure right of the last   caught
        stuck at 0 in ``close_reach``           run is made speculative, so a candidate in a lower
                                                slot starts first and the descriptor leaves at 168
                                                cycles instead of 167 (5.3)
27      ``shp_boundary``: ``op_phase[2]``       none (proof ``boundary_op_go``): an end-of-line     survives
        stuck at 0 in the end-of-line test of   operation never passes phase 3
        ``op_go``
28      ``shp_label``: ``slot_used`` set        none, by argument only: the opening run of a new    survives
        instead of cleared at line end          object is stored with generation 1, and in the
                                                next line its runs map to its own slot through the
                                                table's generation 1 entry, as the generation 0
                                                entry would; no proof was run, since it needs the
                                                line memory's contents
======  ======================================  ==================================================  ========

Survivors 2 and 27 are proved to change no output (5.1), so no test can
catch them. Survivor 28 is argued, not proved, to change none. The control
survivors (93, 98, 100, 107 and 108) are left, since that bar passes.

5.1 Equivalence Proofs
----------------------

``python3 scripts/mutant_proof.py`` copies the frozen module, applies the
mutant and adds assertions that the mutated logic equals the frozen logic
wherever the module uses it. The copy then behaves as the frozen module in
every cycle. Each proof is run by SBY with smtbmc z3, by induction of depth
6 from a start of zeros. A proof passes only when the prover returns a
proof; a counterexample, an error, or a proof still running after
``--timeout`` seconds (3,600 by default, then stopped) fails the run. Each
proof also holds a wrong mutant, a change that does alter what the module
uses, and ``--wrong`` runs every proof with it in place of the drawn change
and passes only if each proof then fails on a failed assertion. The first
results, on the RTL of release 1.1, are given below.

====================  ==========  ============================================================
Proof                 Result      Assertions
====================  ==========  ============================================================
``boundary_op_go``    pass, 7 s   ``op_go`` equals the frozen ``op_go`` while ``op_valid`` is
                                  high
``hull_pop_operand``  pass, 28 s  the turn registers equal the frozen ones in ``ST_PRODUCT``,
                                  and no chain holds more than 8 vertices
====================  ==========  ============================================================

The two survivors still count in the mutant score. The later proofs,
``boundary_join_edges``, ``hull_join_count`` and ``lane_width_steps``, and
the results of all five on the RTL of each later release are given in
sections 5.0 to 5.0.2.

5.2 First Copy after a Core Reset
---------------------------------

Mutant 13 removes the reset of the second stage of the configuration
request synchronizer. Any reset clears the first stage at once, and the
second stage follows it at the first ``clk`` edge of the reset, so a reset
of ``rst_n`` alone never shows the mutant, at whatever cycle of a copy it
falls. The mutant shows when ``presetn`` falls in the ``clk`` cycle in which
the second stage holds the request of the first copy after a core reset
and the shadow registers have not yet loaded it. The copy then loads,
although the reset cut it short, and ``run_ready`` rises at the second
``clk`` edge after the fall. The ``reset_apb`` run applies ``presetn`` at
every offset of that copy, and the check of section 3 catches the mutant
there. The sign-off command was not run again, so the table above still
holds the earlier score.

The check was seen to fail on the three inputs below. Each run used the
sign-off command's mutant bench built with this testbench, from the
repository root, as ``bench +verilator+seed+1 +verilator+rand+reset+1
+test=NAME +period_ns=10 +signoff_mutant=N``, with 150 for the design
without a mutant. Seeds 2 and 3 gave the same result for mutant 13.

==========================  ===============  ===================================================
Input                       Run              Printed by the testbench
==========================  ===============  ===================================================
mutant 13                   ``reset_apb``    run_ready rose while presetn held back the first
                                             configuration copy (cycle 60117, command 1401)
``READY_EDGES`` set to 9    ``reset_apb``    run_ready rose at clk edge 8 after the release,
                                             edge 9 is the earliest (cycle 15461, command 302)
lost copy one edge early    ``reset_apb``    run_ready rose while presetn held back the first
                                             configuration copy (cycle 60771, command 1422)
==========================  ===============  ===================================================

Each of the three ended with ``BENCH FAIL``. The second and third inputs
were temporary edits of the testbench on the design without a mutant: the
earliest edge one later than derived, and a copy that counts as loaded
only if ``run_ready`` is already high when ``presetn`` falls. With the
second, ``reset_core`` failed in the same way (cycle 4631). Over the
twelve runs ``run_ready`` rose exactly at edge 8 after 17 releases and at
edge 9 after the other 56, depending on the ``pclk`` phase. The one release
in test mode rose at edge 5, so the test-mode figure is checked but not
reached. Setting it to 6 made ``reset_core`` fail at that release.

Without these edits and mutants all twelve runs pass with seeds 1, 2 and
3, in 28 to 30 s together.

5.3 Exact Latency and Gate Checks
----------------------------------

In release 1.1 the exact latency check caught mutant 24 in the ``latency``
run, where the certain closure in slot 58 left one cycle late, and mutant
18, which delays a left grow from 4, 5 or 8 vertices by one cycle, through
closures whose end words waited in the labeling loop for that grow (runs of
commits 93341fd and 6da3458). Both mutants belong to the RTL of release
1.1. From release 1.2 the gate holds such an end word at the port, so a
longer line work moves its acceptance edge, 21 + G, which the acceptance
marks hold exactly, and the closure still leaves 167 cycles after that
edge.

Every check of section 3 that is new in release 1.2 was seen to fail on
the RTL of release 1.1 (commit aef9df3) and on a wrong expectation with the
RTL of commit 35902ab. The testbench was built as
``tests/test_latency_miss.py`` builds it, and each run was started from the
repository root as ``bench +verilator+seed+1 +verilator+rand+reset+1
+test=NAME +period_ns=10``. A run stops at its first failure, so on
release 1.1 the later checks were reached by switching the earlier ones off
in a temporary copy of the testbench. The results on release 1.1 are given
below.

==========================  ===========================================  ================================================
Check                       Run, and checks switched off                 Output
==========================  ===========================================  ================================================
Gate after a word           each of the twelve runs                      ``end word taken at edge 1 after the word
                                                                         before, while the gate is closed`` in
                                                                         ``latency`` (cycle 2215, command 6), at edge 1
                                                                         or 2 in the other eleven
Input buffer                ``latency``, gate after a word               ``run_ready low with no end word offered and
                                                                         the input buffer not full`` (cycle 28503,
                                                                         command 128): release 1.1 took end words into
                                                                         a buffer that was not empty
Exact latency               ``latency``, both above                      ``no descriptor 4000...3c131064 167 cycles
                                                                         after the marked end word`` (cycle 61888,
                                                                         command 437), the speculative closure behind a
                                                                         dot in a lower slot, which left at 168
Acceptance edge             ``latency``, the three above                 ``word 02000000 taken 31 edges after the end
                                                                         word before, exactly 32 expected`` (cycle
                                                                         85634, command 1013)
Held end word               ``latency``, the four above                  ``end word 02000000 taken at edge 1 of its
                                                                         offer, the gate must hold it for 10`` (cycle
                                                                         97297, command 1094)
Bound on the former misses  ``latency`` without its ``OFFER`` section,   ``closure latency of 339 cycles, above 180``
                            the five above                               (cycle 154335, command 1489)
Within the cycle            ``latency``, the five above                  no failure: the ``run_ready`` of release 1.1 is
                                                                         a register, which the rule allows with the
                                                                         gate always open
==========================  ===========================================  ================================================

The wrong expectations were made in a copy of the generator or of the
testbench, with the cases written outside the repository, and run on the
RTL of release 1.2. Each changes one figure by one cycle, or one rule where
no cycle is involved, and the results are given below.

=============================================  ============  =================================================
Wrong expectation                              Run           Output
=============================================  ============  =================================================
Closure latency 168 instead of 167             ``latency``   ``closure latency of 167 cycles, exactly 168
                                                             expected`` (cycle 2381, command 7)
Search for the innermost 8 cycles, not 7       ``latency``   ``closure latency of 174 cycles, exactly 175
                                                             expected`` (cycle 126218, command 1220)
Search of 6 cycles                             ``latency``   ``no descriptor ... 173 cycles after the marked
                                                             end word`` (cycle 126217, command 1220)
Lane period 160 cycles, not 159                ``latency``   ``closure latency of 326 cycles, exactly 327
                                                             expected`` (cycle 84738, command 1005)
Lane period 158 cycles                         ``latency``   ``no descriptor ... 325 cycles after the marked
                                                             end word`` (cycle 84737, command 1005)
Gate opening at 22 + G, not 21 + G             ``latency``   ``word 02000000 taken 32 edges after the end
                                                             word before, exactly 33 expected`` (cycle 85730,
                                                             command 1013)
Gate opening at 20 + G                         ``latency``   the same word, ``exactly 31 expected``
Offer held through edge 21 + G, not 20 + G     ``latency``   ``end word 02000000 taken at edge 34 of its
                                                             offer, the gate must hold it for 34`` (cycle
                                                             98585, command 1105)
Run word accepted one edge later               ``latency``   ``word 00bbdbb8 taken 13 edges after the end
                                                             word before, exactly 14 expected`` (cycle 101937,
                                                             command 1122)
Bound of 166 cycles instead of 180             ``latency``   ``closure latency of 167 cycles, above 166``
                                                             (cycle 161247, command 1531)
Gate closed for 3 edges after a word, not 2    all twelve    ``malformed``: ``end word taken at edge 3 after
                                                             the word before`` (cycle 46, command 8), after a
                                                             word that the checks discard; the other eleven
                                                             pass
Input buffer full after 3 words, not 2         all twelve    all pass: ``run_ready`` falls without an end word
                                                             only after 5 or more words in these runs, so this
                                                             check is not reached at its limit
End bits cleared, word still held              ``latency``   ``run_ready 1 with run_valid low but 1 for word
                                                             010d10c8 without its end bits`` (cycle 2215,
                                                             command 6)
=============================================  ============  =================================================

Three faulty copies of ``shp_run_in`` were run in the same way, each with
the rest of the RTL of release 1.2, and each was caught in every run that
was tried (``basic``, ``latency`` and ``malformed``), as listed below.

========================================================  ===================================================
Fault                                                     First output in ``latency``
========================================================  ===================================================
the gate holds every word, not only end words             ``run_ready low with no end word offered and the
                                                          input buffer not full`` (cycle 214, command 5)
an end word with a reserved bit set is not held           ``run_ready 0 for end word 010d10c8, 1 with its
                                                          reserved bits inverted`` (cycle 2215, command 6)
the gate register ignores the word accepted at its edge   ``end word taken at edge 1 after the word before``
                                                          (cycle 2215, command 6)
========================================================  ===================================================

Without these edits all twelve runs pass on the RTL of commit 35902ab with
``+verilator+seed+N``, N = 1 and 2 with ``+verilator+rand+reset+N``, and
N = 3 with ``+verilator+rand+reset+2``, in 27.5, 26.8 and 30.3 s for the
twelve, run one after the other. The sign-off command's bench check
(``signoff run signoff/shp.toml --only design,bench,goals -j 4``) passed
all twelve runs, four at a time, with ``rtl_simulation_s`` = 33.4 (the sum
of the twelve), and gave ``bench_max_closure_latency_cycles`` = 167, which
met its goal of 180.

5.4 Former Listed Misses
------------------------

Release 1.1 missed the closure latency bound of 180 cycles in the cases
below, which its specification derived and its testbench measured. Release
1.2 removes them (specification, section 4.1), and each case is now a set
of marked closures in the ``latency`` run, held to the exact figures of
release 1.2 and to the bound. The measured figures of release 1.1 come from
the same cases run on its RTL, with the exact latency, acceptance and
offer checks switched off and the ``OFFER`` section left out, in a
temporary copy. Those of release 1.2 are the marks that the ``latency`` run
of commit 35902ab passed.

==================================================  ============  ==========  ===============  ===============
Case                                                Release 1.1   Release     Release 1.2      Release 1.2
                                                    specified     1.1 run     specified        run
==================================================  ============  ==========  ===============  ===============
Speculative closure behind two candidates in        326           326         167              167
lower slots that its last run touches
Speculative closure behind one such candidate       168           168         167              167
Empty line offered at once after a last row whose   205           205         167 (edge 32)    167 (edge 32)
grow takes 11 cycles (G = 11)
The same with G = 13, the longest grow              207           207         167 (edge 34)    167 (edge 34)
End word first offered at edge a = 14 to 33 after   167 + 39 - a  173 to 192  167              167
such a row (G = 11)
Dense line of 256 runs offered at once, one         167 + wait    190         167              167
closure
Three lines at once, each with a candidate that     not derived   339         167              167
its last run cancels, then the closure of that
object
==================================================  ============  ==========  ===============  ===============

The acceptance edge of each end word is given in brackets, counted from
the end word of the last row. An end word first offered at edge a after
such a row is accepted at edge max(a, 21 + G), and the runs saw exactly
that.

The last case goes beyond the 326 cycles that release 1.1 gave for an end
word soon after a line that started two candidates, because three
cancelled candidates held lanes in turn. The chains of nested candidates,
whose closures have other closures pending and are not held to the bound,
leave 7 cycles later than in release 1.1 (174 and 175 cycles for the first
two starts, against 167 and 168), by the search for the innermost.
``tests/test_latency_miss.py`` in ``make test`` builds the testbench with
the RTL in Verilator, runs ``latency``, and checks that it passes, that the
testbench judged every mark of the stimulus file and that the worst
closure with no other closure pending meets 180 cycles. On the RTL of
release 1.1 all three of its tests failed.


Latency from the first offer. The figures above count from the edge that
takes the end word, as the specification, section 4.1, and the Cavelo-SHP
Interfaces, section 2.3, define it. The end-word gate may hold an end word
for some cycles first, and the sender sees that wait as ``run_ready`` low.
Counted from the first cycle in which the end word is offered, as the
requirements count, a closure with no other closure pending leaves 167
cycles plus that wait. The locked testbench reports that figure as
``closure_latency_cycles``: 200 cycles in the ``latency`` run, behind the
single-run row with G = 13 (held 20 + G = 33 cycles when offered at once).
The ``latency_held`` and ``latency_held_flat`` cases each offer an end
word at once after a line whose last run joins a comb of 63 teeth, and
their closures leave 3,838 and 4,038 cycles after the first offer. In
``latency_held_own`` the end word waits for the 62 joins of a run of its
own line, and its closure leaves 5,907 cycles after the first offer, the
worst shape found (Cavelo-SHP Integration Notes, section 6.2).
``tests/test_latency_miss.py`` runs all three and checks that each passes,
that its marked closure has no other closure pending, that its figure
stays within the bound of 10,000 cycles derived in the specification,
section 4.4, and that its figure is the one given here. With the bound set
to 4,000 cycles in a scratch copy of the test, the check failed on
``latency_held_flat`` (run record R28). The join and grow schedules that
the bound rests on are checked in ``tests/test_hull_schedule.py``
(section 5.5). The bound of 180 cycles is missed: the goal
``bench_max_closure_latency_cycles`` and the test of the bound are listed
as pending in ``signoff/pending``, and the plan review gives the decision
(row T1). Three changes
would shorten it, none of them made: opening the gate a few cycles before
the loop is idle, by the cycles that an accepted word takes to reach it
(about 4 of the wait); letting the closure pulse of an end word go ahead
while the boundary unit still writes the line before, for the slots whose
rows are complete; or an interface condition on the spacing of end words,
agreed with the requirements' owner.

5.5 Hull Engine Schedule
------------------------

The bound on the end-word hold (specification, section 4.4) rests on the
longest join and the longest grow of the hull engines (Cavelo-SHP Units,
section 6). ``tests/test_hull_schedule.py`` in ``make test`` builds the
unit testbench ``tests/hull/hull_tb.sv``, which holds both engines, each
on its gated clock with its two 1,024 x 8 macros as in the block, and runs
a command list on each side. The testbench counts each command from the
edge that takes it to the edge at which ``hull_idle`` rises, and reads
every written chain back from the macro models. The test builds its chains
in Python, counts the points, removals and vertices left of each command
itself, and compares every chain with the reference model. Its tests are
listed below.

=========================  ==================================================================
Test                       Checks
=========================  ==================================================================
``test_bench_passes``      the testbench ends with ``BENCH PASS``, no chain read back differs
                           from the expected one, and every command was measured
``test_grow_schedule``     every entry of the grow table on both sides, each on a slot of its
                           own, and every other grow of the run against the table (2,204 on
                           the left and 2,338 on the right in the first run)
``test_join_schedule``     300 random joins a side and one constructed join against the join
                           formula
``test_written_chains``    each slot's vertex count after the run equals the model's
``test_longest_commands``  the constructed join, 8 vertices a side on 16 rows that leave 3,
                           takes exactly 83 cycles, no join takes more and no grow more than
                           25
=========================  ==================================================================

On a scratch copy of ``shp_hull.sv`` in which every pop waits a cycle in
the point state, three of the five tests failed, with the constructed join
measured at 96 cycles against 83. With the entry for three vertices removed
from five changed from 15 to 16 in a scratch copy of the test,
``test_grow_schedule`` failed on the measured 15 (run record R28).

6 SRAM Wrapper Checks
=====================

Each SRAM wrapper holds three simulation-only checks, written as named
assertions (Cavelo-SHP Units, section 9, and Cavelo-SHP Specification,
section 5.2), for design review C6. All three sample at the rising edge of
the free clock, and all are judged only while the wrapper's core reset is 1
(``disable iff (rst_n !== 1'b1)``). Without that condition the first edge
of a two-state run that starts at zero, and the edges before the first
reset of the four-state reset bench, whose inputs are unknown by design,
were judged before any reset had acted.

=====  ===============================  ==============================================================
Check  Assertions                       The run fails when
=====  ===============================  ==============================================================
a      ``p0_take_after_read``,          a port's take is high at an edge and the port was not enabled
       ``p1_take_after_read``           for a read at the edge before (``p1_en``; ``p0_en`` with
                                        ``p0_we`` low)
b      ``p0_deselected_when_stopped``,  the port's gate is closed (its enable and ``test_enable`` low)
       ``p1_deselected_when_stopped``   and the chip select that the macro registered at the port's
                                        last clock edge, kept in the wrapper as ``pN_csb_q``, is
                                        asserted
c      ``p1_read_meets_write``          port 1 is enabled for a read (``p1_en``) in a cycle in which
                                        port 0 is enabled for a write (``p0_en`` and ``p0_we``) and
                                        both ports carry the same address
=====  ===============================  ==============================================================

A port's take is the register of the reading unit that marks its capture
cycle, the cycle at whose end the capture register beside the macro
samples the read data. They are listed below.

==============================  ============================================================  =============
Port                            Take                                                          Registers
==============================  ============================================================  =============
line memory, port 0             ``u_label.back_stage[1]`` (back-scan reads)                   1
line memory, port 1             ``u_label.fetch_stage[1]`` (fetch of the line above)          1
record memory, port 0           tied low: the port only writes (``record_we`` loads with the  0
                                same condition as ``record_en``), so its data is never taken
record memory, port 1           ``g_lane[l].u_lane.read_tag[2][8]``, ORed over the lanes      ``LANES``
hull H0 and H1, port 0          ``g_hull[0].u_hull.tag_valid[1]``                             1
hull H2 and H3, port 0          ``g_hull[1].u_hull.tag_valid[1]``                             1
hull H0 to H3, port 1           ``g_lane[l].u_lane.read_tag[2][7]``, ORed over the lanes      ``LANES``
edge E0 to E7, port 0           ``u_boundary.tag_valid[1]``: a walk read enables all four     1
                                banks
edge E0 to E7, port 1           ``g_lane[l].u_lane.read_tag[2][6]``, ORed over the lanes      ``LANES``
==============================  ============================================================  =============

The lanes share port 1 of the record, hull and edge memories in rotation,
so one register per port is not possible there without added logic. The
lane and hull registers sit behind their unit gates, whose enables include
these tag bits. ``make synth`` on the RTL of commit e238277 kept every
take register under its own name in its register record, removed all 28
``pN_csb_q`` as unused, and kept all 28 ``pN_en_q`` as flip-flops that
the reset sets. The takes and ``pN_csb_q`` drive only the assertions, so
the checks exist in RTL runs only. The flat netlist's runs do not hold
them, and rebuilding them there (Cavelo-SHP Specification, section 5.2) is
not covered by this section.

Runs on the RTL of commit e238277. Verilator compiles the assertions by
default, and a failure stops the run with an error. The four-state
simulator prints an error for each failure and ends with a non-zero exit
code.

* The function run of the release 1.4 RTL: the bench check's twelve runs
  (``+verilator+seed+1``, from zeros) passed, and their logs hold no
  assertion message.
* The twelve runs built as ``tests/test_latency_miss.py`` builds the
  testbench and run as ``bench +verilator+seed+3 +verilator+rand+reset+R
  +test=NAME +period_ns=10`` with R = 0, 1 and 2 (zeros, ones and random
  start values): 36 of 36 ``BENCH PASS``, no assertion message.
* The 24 lockstep runs of section 7, in the four-state simulator: no
  failure of either check. Every error line was a lockstep mismatch of
  ``reset_core`` against release 1.3.
* ``make check-xcheck-rtl CHECK_THREADS=4``: ``XCHECK PASS``, no error line.

Both checks were seen to fail on the release 1.3 RTL. A temporary copy of
the RTL of commit e238277 was given the gate enable of release 1.3
(``pN_en`` alone, the delayed copy left unread) and the test enable of
release 1.3 (``scan_en`` or ``test_mode``) on the units and wrappers.
Against the release 1.3 RTL (commit e8cc7d8) it differs only in the
takes and the wrappers' checks. It was built as above, and each run
stopped at its first failure.

Check (b) failed in every run of that copy, as listed below.

==========================================  ===============================  =============================================
Start                                       Runs                             First failure
==========================================  ===============================  =============================================
zeros (``+verilator+seed+1``)               all twelve                       135 ns (clk edge 14, the first checked edge
                                                                             after the core reset),
                                                                             ``u_line_mem.p0_deselected_when_stopped``:
                                                                             the macro's registered chip select was never
                                                                             clocked; the sign-off's bench starts so
ones (``+verilator+rand+reset+1``)          ``basic``, ``workload``,         285 ns (edge 29), the same check, after the
                                            ``merge``, ``frame``,            port's first access
                                            ``backpressure``
ones                                        ``flush``, ``malformed``         305 ns (edge 31), the same check
ones                                        ``random``, ``reset_core``,      605 ns (edge 61), the same check
                                            ``reset_apb``
ones                                        ``threshold``                    1,305 ns (edge 131), the same check
ones                                        ``latency``                      2,225 ns (edge 223), the same check
==========================================  ===============================  =============================================

Built so that a failure does not stop the run, and run with a raised
error limit, ``basic`` failed check (b) on every one of the 28 ports,
33,048 to 38,241 times each before the limit. In the four-state simulator
``basic`` failed first at 125 ns (``u_line_mem``, port 0), with 1,702,786
error lines over all 28 ports. The reset bench on the same copy failed
from 15 ns, before the first reset, where its unknown inputs take the
release branch of the synchronizer, and then in every sample after the
release at 140 ns.

Check (a) does not fail on the release 1.3 RTL, because release 1.3 takes
read data in the right cycle: the same copy without check (b) passed all
twelve runs at R = 0, 1 and 2 (36 of 36 ``BENCH PASS``) with no assertion
message. To see it fail, a second copy delayed every take by one cycle
(``back_stage[2]``, ``fetch_stage[2]``, ``tag_valid[2]``,
``read_tag[3]``), with the data path unchanged. ``basic`` failed first at
1,055 ns on ``u_line_mem.p1_take_after_read``, and every read port
failed: line memory port 0 4 times and port 1 1,539, record memory port 1
122, hull port 0 2,443 and 2,491, hull port 1 214 each, edge port 0 3 each
and edge port 1 159 each. The four-state simulator gave the same counts
(exit code 1). ``workload``, ``merge`` and ``random`` failed too
(``workload`` first at 1,715 ns). The testbench itself printed ``BENCH
PASS`` in those runs, since only the check's input was moved. Port 0 of
the record memory cannot fail, since its take is tied low.

Check (c) holds the shared-resource rule of the Cavelo-SHP Interfaces,
section 7, at the pins of each macro, where the Cavelo-SHP Units, section 2,
leaves the read undefined. On the line memory the labeling unit writes the
current line through port 0 and reads the line above through port 1, in the
other half, so the two ports never carry the same address. On the record,
hull and edge memories the writer is the boundary unit or a hull engine and
the reader is a lane, which reads only closed slots and only while it is
busy.

Check (c) was seen to fail on the RTL of commit f191e1c with the check
added and the lanes unchanged. Built as ``tests/test_latency_miss.py``
builds the testbench and run as ``bench +verilator+seed+1 +test=NAME
+period_ns=10``, ``basic``, ``latency`` and ``random`` stopped on the check
of the record memory, at addresses 122, 2 and 214. ``merge`` stopped at
the cancelled lane's object, whose descriptor came out with ``width_sq`` 1
and ``rect_area`` 94, before it reached its last segment. That segment,
run alone as a case of its own, stopped at 745 ns (``clk`` edge 74) with
``u_record_mem.p1_read_meets_write: port 1 read in the cycle of a port 0
write to address 2``. A diagnostic build outside the project, which let a
run go on after a failure, counted 21 failures in that segment, 12 in
``basic``, 7 in ``latency`` and 1 in ``random``, on the record memory, hull
H0 and H1 and edge E2 and E6, and none in the other runs. The kit's model
printed its warning of a simultaneous write and read at each of them.
Every one was a read requested by a lane that a cancel had left idle, and
none was on the line memory.

On the RTL whose lanes clear their work and read requests at a cancel
(Cavelo-SHP Units, section 7.2), built and run in the same way, all twelve
runs printed ``BENCH PASS`` with no message of any check and no warning of
the kit's model. Check (c) is written as an implication from the two
enables, like checks (a) and (b), since the four-state reset check judges
the edges before the first reset with unknown addresses, and a negated
form failed it there. The twelve runs on both RTLs gave the same results
with that form, and the segment run alone was not repeated.

The checks have these limits, listed as weaknesses:

* Check (a) is one-directional. It requires a read before each take, but
  does not judge a read that no take follows, nor that the register the
  unit uses is aligned with its take: the take is a tag of the same
  pipeline that drives the use (``fetch_stage[2]``, ``tag_valid[2]``,
  ``read_tag[4]``), not the use itself, so a capture moved one stage with
  its tag left in place would pass it. The four-state runs would then see
  unknown data, since the model turns the read data unknown at the
  deselected edge.
* On port 1 of the record, hull and edge memories the take is an OR over
  the lanes, so check (a) does not tell which lane's read is taken.
* Check (b) reads the gate's enable nets (``pN_gate_enable`` or
  ``test_enable``), not the gated clock, so a gate wired to another net
  would not be seen.
* The sign-off's mutant runs leave the assertions out, so no check
  counts in the mutant score (5.0).

7 Lockstep against Earlier Releases
===================================

``make lockstep`` runs a reference RTL (``LOCKSTEP_REF``, a revision)
renamed beside the RTL under the unchanged testbench, in the four-state
simulator, on every case. At each rising ``clk`` edge after both copies'
core resets are released, it compares every output, every register bank
that the clock gating put behind gates (the slot banks of the labeling and
boundary units, the descriptor entries and each lane's vertices and edge
rows) and the SRAM macros (the read data of each access, the word of each
write one edge later, and the whole arrays at intervals). Equal means equal
in all four states, and compares with x in both copies are counted. A
port-1 read of a word written in the same cycle is counted as a collision,
not as a mismatch, since the macro leaves that read undefined and the
design never uses it (Cavelo-SHP Units, section 2). A case fails on a
mismatch or when the testbench fails.

The RTL of commit e238277 was run against the RTL of releases 1.2 and 1.3
with ``CHECK_THREADS=4``, and the release 1.3 RTL against release 1.2 for
comparison. The results are given below.

=======  ============  ======================================  ==============================================
RTL      Reference     Command                                 Result
=======  ============  ======================================  ==============================================
e238277  1.2, ce33ff7  ``make lockstep LOCKSTEP_REF=ce33ff7``  ``LOCKSTEP PASSED``: 0 mismatches in all 12
                       (the target's default reference)        cases, ``reset_core`` included (1 min 17 s)
e238277  1.3, e8cc7d8  ``make lockstep LOCKSTEP_REF=e8cc7d8``  ``LOCKSTEP FAILED: reset_core``, 1,400,670
                                                               bank mismatches; 0 in the other 11 cases
e8cc7d8  1.2, ce33ff7  ``make lockstep LOCKSTEP_REF=ce33ff7    ``LOCKSTEP FAILED: reset_core``, the same
                       LOCKSTEP_RTL_DIR=DIR``, with DIR a      1,400,670 mismatches in the same banks, with
                       copy of the release 1.3 ``rtl/``        the same count in each bank
=======  ============  ======================================  ==============================================

Every mismatch of ``reset_core`` against release 1.3 has ``test_mode`` at
1 and ``scan_en`` at 0. The first is at core cycle 23,996 (clk edge
24,079, 240.785 us), ``u_label.slot_min[0]`` old fc, new bb8. They lie in
the labeling unit's ``slot_min``, ``slot_max``, ``slot_open_line`` and
``slot_open_order``, the boundary unit's ``slot_xmin``, ``slot_xmax``,
``slot_area``, ``slot_perim``, ``slot_anchor``, ``slot_right`` and
``slot_hgt``, the descriptor entries and each lane's ``left_vertex``,
``right_vertex`` and ``edge_buffer``. No output, SRAM word or read data
differs in any case. The departures are on the reference side: release 1.3
opens every ``scan_en || test_mode`` gate under ``test_mode``, so its banks
load in every cycle, while release 1.4 follows its enables, as release 1.2
does. The release 1.3 RTL against release 1.2 gives exactly these
mismatches, and the release 1.4 RTL against release 1.2 none. The
test-mode departures of design review C7 are therefore gone, and the
target against commit e8cc7d8 fails by construction and will keep failing
while release 1.3 is the reference.

Against release 1.2, port-1 collision reads whose data differs number 9
in ``basic``, 2 in ``latency`` and 1 in ``random`` (of 12, 7 and 1
collision reads), the same for the release 1.3 RTL against release 1.2,
and 0 for release 1.4 against release 1.3. The change of release 1.4 does
not cause them, and no compared bank or output differs with them.

Open items of the verification: mutant survivors 27, 93 and 102 argued
without proof, and 100 proved only outside the join write (section 5.0);
mutant 8, set aside by the sign-off command, caught by no run (5.0); the
wrapper checks not rebuilt on the netlist and their limits (section 6);
the bench's run time over its bound of 40 s, 95 s in the function run of
the release 1.4 RTL (sections 4 and 5.0).

8 Stuck-at Sample of the Gate Enables
=====================================

``make gate-faults`` (``scripts/gate_faults.py`` with the bench
``tests/scan/gate_faults_tb.sv``) simulates a sample of stuck-at faults on
the clock gates' enable logic of a final netlist through the scan chains
(design review C9 and D8). It is a measurement, not one of the own checks,
and sets no bar unless ``GATE_FAULT_MIN_SHARE`` is given.

Sites. A site is the ``GATE`` pin of a clock gate cell or a net whose
every load is a gate's ``GATE`` pin or a combinational cell whose outputs
are all such nets (computed to a fixed point). A net with one load that is
a ``GATE`` pin, a buffer or an inverter is collapsed into that load and not
drawn. Each gate is sorted by instance name into one of six strata (SRAM
ports, boundary slots, labeling fields, lane stores, descriptor entries,
unit gates), and each copy that the layout made into the stratum of the
gate whose enable it shares; a gate that fits no stratum fails the run.
Nets that feed gates of two strata are not drawn.

Draw. Eight sites a stratum, four nets and four pins where the stratum
has nets (the SRAM port stratum has none), from a generator seeded by the
seed and the stratum's name: with seed 14, 48 sites and 96 faults, each
site stuck at 0 and at 1. The draw is made on each netlist, so two
netlists' samples hold different sites of the same strata.

Patterns. Eight patterns, each loaded by ``scan_en`` high for the longest
chain plus 16 cycles with seeded random scan bits, then one capture with
``scan_en`` low, ``test_mode`` high, random primary inputs and both resets
held inactive, then unloaded while the next pattern loads. Every captured
scan bit and 164 primary output bits (strobed before the capture edge) are
compared with the fault-free run. The simulation is two-state and zero
delay, with the kit's functional cell and SRAM models and seeded start
values, and flip-flop primitives with non-blocking updates
(``tests/models/flop_primitives_nba.v``): with the library's primitives,
13 of the 16 chains of the release 1.3 netlist did not shift by their
length in this bench.

Guards. A second fault-free run must agree with the first bit for bit;
every chain must pass the next pattern's bits after exactly its length; in
each fault run the site holds its stuck value at the first capture, and
every register that differs at the first unload is clocked by a gate that
the site reaches. A site not found, a failed build, a crash, a time-out, a
run without its end line or a trace that cannot be read fails the target.

Results. The two netlists below were sampled with seed 14, 48 sites and
8 patterns, with ``CHECK_THREADS=4``.

=====================  ======================  ======================
Stratum                Release 1.3 netlist     Release 1.4 netlist
=====================  ======================  ======================
SRAM port gates        0 of 16                 0 of 16
Boundary slot gates    0 of 16                 8 of 16
Labeling field gates   0 of 16                 6 of 16
Lane stores            0 of 16                 11 of 16
Descriptor entries     0 of 16                 11 of 16
Unit gates             7 of 16                 8 of 16
All                    7 of 96 (7.3%)          44 of 96 (45.8%)
Excited at a capture   70 of 96                67 of 96
=====================  ======================  ======================

The release 1.3 netlist is the final netlist of run record R18. Its 80
faults behind gates whose test enable is ``scan_en`` or ``test_mode``
went undetected, 62 of them excited: those gates are open in capture. The
release 1.4 netlist is the final netlist of the release bars (run record
R21), byte for byte that of R20. The sample ran on R20's netlist (30 min
12 s) and again, with ``CHECK_NETLIST`` naming the release bars' final
netlist, beside the release bars (34 min 26 s); the two runs gave the same
sites, excitation, verdict and first difference for every fault. With
``GATE_FAULT_MIN_SHARE`` set, the target fails below that share.

Limits. The sample is no ATPG: eight random patterns reach a 64-way slot
decoder's output about once in eight runs, so most undetected stuck-at-0
faults on slot and field enables were never excited (29 of the 96 faults
on the release 1.4 netlist were excited at no capture). The SRAM port
gates cannot be observed with one capture edge: a macro's read data leave
after the falling edge and are taken at the next rising edge, which is a
shift edge, so those 16 faults stay undetected though all of them are
excited. No bar is set.
