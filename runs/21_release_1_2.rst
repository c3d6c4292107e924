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

The stages so far are listed below, started at 01:30:49.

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
Detailed route              running       14 threads, started 02:30
==========================  ============  ======================================

The worst path after placement runs from ``u_timing.P[17]_reg`` to
``u_addr.raddr1[27]_reg``, the window address of stage A, which release
1.1 placed with +22.7 ps. The position test is not among the failing paths.
The tree stage repaired it, and its +2.2 ps compares with release 1.1's
+3.0 ps after the tree (trial 17F), so the run goes on to the route. The
tree's skew on placement parasitics is 57.6 ps at SS against release 1.1's
38.4 ps, within the 80 ps limit; the extracted skew is read at sign-off.

4. Open
=======

- The rest of the run, the whole sign-off with the project's own checks,
  and ``make release``.
