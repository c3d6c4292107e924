.. ============================================================================
.. 21_release_1_2.rst -- layout of release 1.2 from its RTL
.. ============================================================================

===================================
Run 21: Release 1.2 from Its RTL
===================================

Release 1.2 holds the refused configuration writes of the ECO of runs 19
and 20 and three more changes: the step count follows the NCO and a running
start carries its offset (Specification, sections 5.1 and 5.3), ``aln_valid``
is low from the first cycle of a core reset (Interface, section 5), and
``scan_en`` is timed in shift mode (Integration Datasheet, section 7.2). The
step count needs new registers and logic in the address generator and two
flops move to the ungated clock, so the changes are laid out together from
the RTL in one run, and run 20, the ECO's release run, is not continued.

1. Timing of the Position Test
==============================

The position test decides in every cycle whether the next step lies inside
the stored samples, from P as it stands after the coming edge. Its first
forms were placed or synthesized and read before the run, as listed below.
Each unit is mapped alone, so a comparator fed by a sum of another unit is
mapped as if its inputs came at the clock edge, and the per-unit mapping
fills the period with it.

==========  ==================================  =========  ==========================================
Commit      Form of the test                    Read at    Worst setup at SS, path
==========  ==================================  =========  ==========================================
31cd4d6     next P of the timing loop           placement  -261.2 ps, ``u_timing.v_p8_reg`` to
            against the end, 16-bit compare                ``u_addr.draining_q_reg`` (ripple compare
                                                           after the NCO sum)
c0786f2     top bits of the NCO sum select one  placement  -73.0 ps, ``u_timing.v_p8_reg`` to
            of 16 tests of the address                     ``u_addr.adv_reg``
            generator
6a9fb7e     room E * 65536 - P against each     synthesis  -65.8 ps, ``u_addr.end_coord[2]_reg`` to
            increment                                      ``u_addr.adv_reg``
b46c59d     distance register, updated by the   synthesis  -66.7 ps, ``u_timing.v_p8_reg`` to
            carry of the masked correction                 ``u_addr.distance_q[4]_reg``
aa945d9     test and next distance formed per   synthesis  +121.0 ps through the address generator,
            carry, flags pick at the end                   +112.2 ps in the timing loop (worst)
==========  ==================================  =========  ==========================================

The synthesis readings are OpenSTA on the synthesized netlist with ideal
clocks and no wires, with the flow's libraries and constraints. Release
1.1's placement gave +22.7 ps, on timing loop paths. Every form gives the
same values, and each passed the whole bench bit-exact before its layout
or synthesis was read.

2. Bench Checks Seen to Fail
============================

The bench checks added for the new rule were each run once on a mutated
copy outside the tree:

======================================  ==========================================  ===========================================
Check                                   Bad input                                   Failure seen
======================================  ==========================================  ===========================================
Root gates around a fragment without    a fragment without steps holds the gates    root gate enable gate_align high in
steps (seeds with nco_ends)             open (tests/cases/root_gates,               cycles 19369 to 19512, want low
                                        zero_step_open.txt)
A fragment without steps counts as      COUNT skips such a fragment                 COUNT 0000000d, want aligned 15
aligned in COUNT                                                                    dropped 0
Step counts of the bench's own          own fragment of busy_writes with 12 pairs,  own fragment 4 (tag b7) has no known
fragments                               of ahb with a running start                 step count
======================================  ==========================================  ===========================================

checks/reset_x.py, which now judges the outputs from the first cycle of
each reset, failed on a placed netlist of the RTL before the change
(``aln_valid`` unknown in the first reset cycle behind ``u_gate_align``) and
on its mutation tests/cases/reset_x/late_port_resets.txt, and passes on a
netlist written from run 21's placed database (5,439 flops, 199 clock gates,
70 s).

The model's new self-tests (nco_ends, split positions, a fragment without
steps, FR of +-655 at L = 16,384, the offset range) each failed on a copy of
the model with n = L/2 and no carried offset.

3. The Run
==========

A fresh clone of commit aa945d9, with ``build`` linked to an empty folder,
runs ``make final ROUTE_THREADS=14`` on this machine (Yosys 0.69+post,
OpenROAD 26Q2). Sign-off and ``make release`` follow from a clone of the
release commit with the same build folder, as for release 1.0.

The stages are listed below. The run started at 01:30:49 and stopped in
the detailed route, since the machine was stopped. The same command then
ran again in the same folder at 04:03:22, make kept every stage up to the
tree, and the route started again from the tree's database.

==========================  ============  ======================================
Stage                       Time          Result
==========================  ============  ======================================
Synthesis                   6 min         44,101 cells (release 1.1: 42,663)
Floorplan                   2 min         the frozen outline, 47.14% starting
                                          utilization of the synthesized cells
Placement                   19 min        42,447 cells, 6,067.1 um2, -10.7 ps
                                          (TNS -42.3 ps), hold -20.8 ps before
                                          the tree; 46.66% by the floorplan
                                          check (46 +- 1)
Clock tree                  33 min        core skew 57.6 / 36.0 ps at SS / FF
                                          (placement RC), +2.2 ps setup, +9.0
                                          ps hold at FF, 2,905 hold and setup
                                          buffers, 97.4% of flops gated
Route                       3 h 59 min    0 overflow at global route; detailed
                                          route in 3 h 45 min at 14 threads, 0
                                          markers after pass 7, 337,285 um
Routed repair               34 min        one round: 8 slew and 90 hold buffers,
                                          194 nets routed again, 0 markers
Finish                      4 min         fill, GDS, netlist and SPEF
Sign-off and own checks     65 min        SIGNOFF PASS (28 passed), 8 of 9
                                          own checks passing; reset_fragment
                                          fails
==========================  ============  ======================================

The worst path after placement runs from ``u_timing.P[17]_reg`` to
``u_addr.raddr1[27]_reg``, the window address of stage A, which release
1.1 placed with +22.7 ps. The position test is not among the failing paths.
The tree stage repaired it, and its +2.2 ps compares with release 1.1's
+3.0 ps after the tree (trial 17F), so the run goes on to the route. The
tree's skew on placement parasitics is 57.6 ps at SS against release 1.1's
38.4 ps, within the 80 ps limit; the extracted skew is read at sign-off.

Global routing left no overflow (27.4% of the resources used) and repaired
25 setup endpoints from -45.6 ps, the worst at ``u_addr.adv_reg``, with 9
buffers and 33 resized cells, and 71 hold endpoints with 57 buffers. The
detailed route left the markers below after each pass.

=====  =======  ==============
Pass   Markers  Time
=====  =======  ==============
0      15,343   35.8 min
1      2,632    53.1 min
2      2,057    39.1 min
3      62       28.8 min
4      17       39.7 min
5      1        15.2 min
6      1        under 1 min
7      0        13.2 min
=====  =======  ==============

Passes 4 to 7 kept only a few of the 14 threads busy, and the route took
3 h 45 min against release 1.1's 1 h 56 min at 12 threads (run 18), with
a third fewer markers after pass 0. The routed repair read the extracted
wiring at +10.9 ps setup at SS and -1.4 ps hold at FF in the flow's view,
added 8 slew and 90 hold buffers, routed 194 nets again, and read +16.5 ps
and +8.6 ps after its first round with no marker. The second round runs only
below 5 ps of hold or with markers left, so it was not run. The finish
stage's report gives +16.5 ps setup at SS, on ``u_addr.first_i3_reg`` to
``u_timing.sum_a_q[12]_reg``, and +6.6 ps hold at FF, with its reference
registers picked before the parasitics are read.

4. Sign-off
===========

A fresh clone of commit b9907ac, whose flow inputs equal those of aa945d9,
ran ``make signoff SIGNOFF_ARGS="-j 10 --record"`` on run 21's build folder,
and make rebuilt no stage. The sign-off command gave SIGNOFF PASS, 28 passed,
and wrote its figures into runs/signoff.csv:

======================================  ==========================================
Figure                                  Run 21, sign-off
======================================  ==========================================
Setup, func, SS                         +16.5 ps, ``u_addr.first_i3_reg`` to
                                        ``u_timing.sum_a_q[12]_reg``
Hold, FF, func and shift                +8.55 ps, a scan link into
                                        ``u_fill0.queue_q[0][118]_reg``
Setup, shift, SS                        +756.5 ps
Static IR drop, VDD / VSS               1.12% / 0.76% (estimate)
Block power, workload                   35.9 mW (estimate)
Cell area, wire length                  6,603.6 um2, 337,390 um
Core skew, extracted, SS / FF / TT      62.7 / 43.0 / 48.8 ps (own check)
Port registers to mean, SS / FF         28.3 / 23.0 ps (own check)
======================================  ==========================================

The shift mode now leaves ``scan_en`` free, so the hold figure covers its
paths into every SE pin. Its worst hold path is a scan link, so every
``scan_en`` path holds at least +8.55 ps at FF, over the +3 ps goal.

Eight of the nine own checks passed. checks/reset_fragment.py failed on the
final netlist: in every reset kind of both cases ``aln_valid`` is unknown
through the first fragment after the reset, and no step is received (power
on, first_cycle: unknown in cycles 160 to 3634, 0 of 56 steps). The check
traces the unknown back six cycles through ``u_addr.adv_reg``, the window
bases ``u_addr.base0_a`` and ``base1_a``, ``u_addr.closed_q`` and
``end_q`` to ``u_addr.carry``, and names as sources the unwritten outputs of
the seed and state SRAMs and sequencer entries behind clock gates that have
not opened since power-up. The causes were traced after the run
(runs/22_release_1_2.rst, section 1). The check passed on
release 1.1 and on trial 19D, which had no carried start offset. Its
``--rtl`` mode did not compile this RTL in Icarus, which rejects the
unpacked array argument of ``moved_at`` in rtl/fal_addr_gen.sv.

The hand-off scripts stopped on ``scan_en``'s new logic load (the OR of
the load enable of ``adv_q`` and ``aln_valid``). handoff.tcl and
handoff_sdc.tcl now hold that input at 1 in shift mode, and the SS shift
model was then written. flow/fal/shift_port_case.tcl stops on the same
load; commit 9d5f831 changes it in the same way. ``make release`` was not
run.

5. Open
=======

- The reset_fragment failure: its causes are mended in the RTL at commit
  d60848d, which run 22 lays out.
- The rest of the hand-off views, ``make release`` and the datasheet
  figures (still run 19D's) follow run 22's sign-off.
