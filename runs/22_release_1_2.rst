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
repair, which routes its nets again; the repair stage started at 20:48.

3. Open
=======

- The routed repair, which started at 20:48 and was still running when the
  record was written, the finish, sign-off, the own checks on the final
  netlist, ``make release`` (its views, datasheet records, pictures and
  integration trial ran without error on run 21's database from commit
  d6d22b0 with 9d5f831's change), and the datasheet figures (still run 19D's).
