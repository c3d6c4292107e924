.. ============================================================================
.. 22_release_1_2.rst -- release 1.2 laid out again with the reset mend
.. ============================================================================

=========================================
Run 22: Release 1.2 with the Reset Mend
=========================================

Run 21 gave SIGNOFF PASS, but checks/reset_fragment.py failed on its final
netlist (runs/21_release_1_2.rst, section 4). Its cause was traced after
that run and mended in the RTL at commit d60848d, which run 22 lays out.

1. Cause of the reset_fragment Failure
======================================

The check was run again on run 21's final netlist and on the RTL, with a
waveform of the first 60 cycles of case reset_start and of the first 400 of
case first_cycle, and the unknowns were followed back cycle by cycle. Three
causes were found.

**The entry index of the position test was signed.** ``ahead_at`` and
``moved_at`` in rtl/fal_addr_gen.sv read ``values[3'(whole + 4'sd1)]``.
A size cast keeps the sign of its operand, so a carry of 3, 4 or 5 gives an
index of -4 to -2, outside the array. Icarus follows the language and reads
X there: in case first_cycle the RTL's ``step_inside`` goes unknown at the
first carry of 3, near the end of fragment 1, after every kind of reset.
Yosys reads the bit pattern, so the netlists of runs 21 and 22 hold the
intended entries; a check of the old function alone in Yosys gave entry 4
for a carry of 3. The index is now formed unsigned (``entry_of``), and
``moved`` is a packed array, which Icarus accepts as a function argument,
so the check's ``--rtl`` mode compiles again.

**The distance register loaded an end that rested on unreset state.** At a
fragment start the distance register loads ``end_q``, which counts from the
staged start offset. The offset was staged only at that start, and a core
reset did not clear it, so after power-up the load took an unknown end. In
two-state logic the register follows the end's change one cycle later, and
a wrong load cancels out; in four states the register stays unknown to the
fragment's end, and no step is issued. The core reset now clears the start
offset, with the reset in its load enable.

**A synthesized form of the pair count read Q and QN of one flop.** On run
21's netlist the open fragment's pair count, which no reset cleared, loads 1
at the accept through ``u_seq.pairs_next[2] = OA21(QN(2), 0, B)`` with
``B = Q(2)``, which is 0 in two-state logic and unknown in four. The stored
pair count and ``end_q`` followed, and the distance register with them.
The core reset now clears the pair count of the open fragment, with the
reset in its load enable.

The check on the RTL, seed 1, with the causes mended one at a time:

==================================  ============================================
RTL                                 checks/reset_fragment.py --rtl
==================================  ============================================
commit d6d22b0                      does not compile (``moved_at``)
packed array only                   FAIL: after power-up no step in either
                                    case; in first_cycle aln_valid unknown
                                    after every later reset
unsigned index only                 FAIL: after power-up no step in either
                                    case
packed array and both resets        FAIL: first_cycle, aln_valid unknown
                                    from the first carry of 3 after every
                                    reset
commit d60848d                      PASS, 419 steps compared
==================================  ============================================

On netlists the check failed on run 21's final netlist and passed on the
synthesized netlist of d60848d (44,086 cells, 45 s), as did
checks/reset_x.py (36 s). ``make ci`` now runs the check on the RTL.

The bench, coverage, lock and design groups of sign-off passed on
d60848d (bench 16 of 16, coverage 3 of 3).

2. The Run
==========

``make final ROUTE_THREADS=14`` runs on commit d60848d's flow inputs in the
build folder of earlier runs on this machine. make starts from synthesis,
since the RTL changed; the flow and constraints are those of run 21.

==========================  ============  ======================================
Stage                       Time          Result
==========================  ============  ======================================
Synthesis                   6 min         44,086 cells, 9,173.1 um2 (run 21:
                                          44,101)
Floorplan                   1 min         the frozen outline, 47.10% starting
                                          utilization of the synthesized cells
Placement                   21 min        42,444 cells, 6,065.4 um2, -18.6 ps
                                          (TNS -216.9 ps), hold -21.0 ps before
                                          the tree; 46.65% by the floorplan
                                          check (46 +- 1), every rule met
Clock tree                  40 min        core skew 50.3 / 34.3 ps at SS / FF
                                          (placement RC), +9.4 ps setup, +8.7
                                          ps hold at FF, 2,587 hold and setup
                                          buffers, 97.4% of flops gated
Route                       3 h 50 min    0 overflow at global route; detailed
                                          route in 3 h 35 min at 14 threads, 1
                                          marker after pass 7
Routed repair, 22A          73 min        two rounds: 3 slew, 187 and 13 hold
                                          buffers, 193 nets routed again, 0
                                          markers
Finish, 22A                 3 min         fill, GDS, netlist and SPEF
Routed repair and finish    67 min        after 22A's sign-off (section 3): 2
                                          clock drivers upsized, 3 slew, 188 and
                                          13 hold buffers, 0 markers
Sign-off and own checks     64 min        SIGNOFF PASS (28 passed) in 28 min,
                                          every own check passing (section 4)
Release                     40 min        views, integration trial, SIGNOFF
                                          PASS at release (29 passed)
==========================  ============  ======================================

The worst path after placement runs from ``u_timing.prop_valid_reg`` to
``u_timing.P[25]_reg`` in the timing loop, which neither change touches;
run 21 placed its worst path at -10.7 ps. The tree stage repaired it to
+9.4 ps, on ``u_timing.FR[0]_reg`` to ``u_addr.adv_reg``, against run 21's
+2.2 ps, so the route started at 16:59, 67 minutes after synthesis.

Global routing left no overflow (27.65% of the resources used) and repaired
32 setup endpoints from -29.0 ps, the worst at ``u_timing.sum_a_q[15]_reg``,
to +0.2 ps with 5 buffers, 19 resized cells and 2 pin swaps, and 113 hold
endpoints with 132 buffers. The detailed route left the markers below after
each pass.

=====  =======  ==============
Pass   Markers  Time
=====  =======  ==============
0      15,477   28.6 min
1      2,566    50.6 min
2      2,033    41.3 min
3      80       27.2 min
4      31       51.4 min
5      2        13.3 min
6      1        2.9 min
7      1        under 1 min
=====  =======  ==============

The detailed route took 3 h 35 min at 14 threads (run 21: 3 h 45 min), and
the route stage 3 h 50 min. The marker left after pass 7 goes to the routed
repair, which routes its nets again. The repair stage started at 20:48 and
was cut off when the machine stopped; ``make final ROUTE_THREADS=14`` then
ran again in the same folder at 21:43, kept the route and ran the repair
from its start.

The repair read the extracted wiring at -6.3 ps setup at SS, at
``u_fill1.count_q[0]_reg``, and -0.1 ps hold at FF, at a scan input of
``u_window1.entry[26][7]_reg``, in the flow's view. Its first round added 3
slew buffers, resized 2 cells for setup (+12.0 ps, at ``u_addr.adv_reg``)
and added 187 hold buffers; 381 nets changed, the router took the wires of
193 of them and routed them again, one clock net with its rule in a call
of its own, and left no marker. After the round the flow read +11.9 ps
setup and +3.8 ps hold. Hold below 5 ps starts the second round, which
added 13 hold buffers on 26 nets, routed them with no marker, and read
+11.9 ps and +9.6 ps. The finish stage's report gives +11.9 ps setup at
SS, on ``u_timing.P[10]_reg`` to ``u_addr.adv_reg``, +9.6 ps hold at FF,
340,083 um of wire, no router violation and no antenna violation.

3. First Sign-off (Run 22A)
===========================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran at commit f6af789 on the
final database of the first repair. The sign-off command gave SIGNOFF FAIL
with 27 passed and one failed check:

::

    FAIL  clocks       14 of 16 items passed, 1190 s
            fail slew/func/TT: 72.763 ps (at most 60), u_buf0.u_bank1.read_q_reg/CLK; 9 of 5439 pins over
            fail slew/shift/TT: 72.763 ps (at most 60), u_buf0.u_bank1.read_q_reg/CLK; 9 of 5439 pins over

Every other figure met its limit: setup +11.9 ps at SS, on
``u_timing.P[10]_reg`` to ``u_addr.adv_reg``, hold +9.56 ps at FF in both
modes, on ``u_buf0.u_bank1.we_q_reg`` to the SRAM's ``we_in``, and the
own checks that had finished (scan_shift, reset_x, reset_fragment, measure,
power, clock_rules) passed.

The nine pins are every load of ``clock_pad_264_clock``, the net of a
BUFx4 pad buffer that the tree stage put after the leaf
``clknet_3_3__leaf_gclk_reader0_regs``. Its registers spread over 11 by
16 um, with 22.5 fF of wire, and the buffer's own output slew at TT is
62.1 ps. The routed repair had found the net over its 57 ps threshold and
moved the buffer to the middle of its pins, but it stood there already
(0.3 um), so the slew stayed at 72.8 ps through both rounds. On the same
wires a BUFx8 gives 51.7 ps and a BUFx12 45.8 ps at the slowest pin
(OpenSTA on the final database and SPEF with the buffer replaced). The
repair now also gives each clock driver that it moves the next size of the
tree's buffers (flow/fal/route_round.tcl), commit 78b23ee. Only the repair
stage reads that script, so ``make final ROUTE_THREADS=14`` kept the route
and ran the repair (64 min) and the finish (3 min) again:

::

    Round 1
    clock driver clock_pad_264 of clock_pad_264_clock moved 0.3 um
    clock driver clock_pad_265 of clock_pad_265_clock moved 0.7 um
    clock driver clock_pad_264 now BUFx8_ASAP7_75t_L
    clock driver clock_pad_265 now BUFx8_ASAP7_75t_L
    ...
    After round 1
    worst slack max 11.8
    worst slack min 4.6
    worst clock slew at TT               51.7 ps
    ...
    After round 2
    worst slack max 11.8
    worst slack min 10.0
    worst clock slew at TT               51.7 ps

The first round added 3 slew and 188 hold buffers, resized one cell for
setup and routed 196 nets again with no marker; the second added 13 hold
buffers. The finish stage's report gives +11.8 ps setup at SS, again on
``u_timing.P[10]_reg`` to ``u_addr.adv_reg``, +10.0 ps hold at FF and
340,084 um of wire.

The mutant check passed (29 of 30 in the whole draw, 18 of 20 in control)
but left a survivor besides the two linger mutants: mutant 23, bit 0 of the
skew integrator IS stuck at 0 where a running start stages the loop state
(rtl/fal_seq.sv, the staging block that this release rewrote, so the draw
moved). Each skew update adds the even ``s << SKI``, so IS keeps the
parity of its seed, and every seed and slot of the cases was even. Case
split_skew seeds IS = 7 and splits one sector by a servo gap of 160
cycles, with IS = -13 at the split, and runs after skew_ends. The mutant
fails it, at reader 1's step 15 after the running start:

::

    MISS skew_ends core cycle 10165 (9565.044 ns): fragment 13 step 15: got first 0 last 0 tag e2 s1 442d s0 4c46, want first 0 last 0 tag e2 s1 442e s0 4c46

and the mutant run then caught 30 of 30 and 18 of 20.

4. Sign-off and Release
=======================

Commit 31dc1af, whose flow inputs equal 78b23ee's, ran
``make signoff SIGNOFF_ARGS="-j 8 --record"`` on the rebuilt final
database; make rebuilt no stage. The sign-off command gave SIGNOFF PASS, 28
passed, in 28 minutes, and wrote its figures into runs/signoff.csv:

======================================  ==========================================
Figure                                  Run 22, sign-off
======================================  ==========================================
Setup, func, SS                         +11.8 ps, ``u_timing.P[10]_reg`` to
                                        ``u_addr.adv_reg``
Hold, FF, func and shift                +10.0 ps, ``u_seed_mem.wdata_q[40]_reg``
                                        to the SRAM's ``wd_in[40]``
Setup, shift, SS                        +783.6 ps
Clock slew, TT                          51.7 ps (run 22A: 72.8 ps)
Static IR drop, VDD / VSS               1.24% / 0.83% (estimate)
Block power, workload                   36.1 mW (estimate)
Cell area, wire length                  6,598.3 um2, 340,134 um
Mutants, whole draw / control           30 of 30 / 18 of 20
Core skew, extracted, SS / FF / TT      66.6 / 50.9 / 55.3 ps (own check)
Port registers to mean, SS / FF         25.5 / 18.1 ps (own check)
======================================  ==========================================

The shift mode leaves ``scan_en`` free, so the hold figure covers its paths
into every SE pin and its logic input, and every ``scan_en`` path holds at
least +10.0 ps at FF, over the +3 ps goal.

Every own check passed on the final netlist and database: scan_shift,
reset_x, reset_fragment (225 and 194 steps compared in cases reset_start
and first_cycle), measure, power (idle 6.18% of sustained, block idle 1.890
mW, estimate), clock_rules (440 of 440), clock_gates (12 runs, 9 of 9
mutations caught) and sram_cases. checks/timing_record.py wrote its
excerpt.

``make release`` then built the hand-off views, the datasheet records and
both pictures from the same database, found the abstract's pin table equal
to doc/integration_pins.rst, passed the integration trial (104 s), and ran
``signoff run signoff/fal.toml --release -j 6``:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The Integration Datasheet takes every figure from this database and its
views.

5. Open
=======

- Nothing of release 1.2. The known weaknesses stay in the README.
