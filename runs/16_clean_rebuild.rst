.. ============================================================================
.. 16_clean_rebuild.rst -- review findings fixed, and the clean rebuild
.. ============================================================================

=================================================
Run 16: Findings Fixed, Clean Rebuild to Sign-off
=================================================

Run 16 is the first run of the whole flow from a fresh clone with an empty
build folder, from synthesis to the GDS, the sign-off run and the project's
own checks. The findings of the review of runs 01 to 15 were fixed first and
judged in the trials below.

1. Frozen Outline and the Clock Pin
===================================

The floorplan (``flow/fal/floorplan.tcl``) no longer derives the outline from
the synthesized cell area. It takes the core frozen at the RTL freeze,
156.492 x 111.780 um, and the die of 158.652 x 115.560 um (18,333.8 um2,
inside the locked goal of 18,333.0 to 18,334.5 um2), and reports the starting
utilization against them: 46.07% for the netlist of run 16.

``place_pins`` does not keep its distance from a pin placed by hand, and had
put ``scan_en`` on the M5 track beside ``core_clk`` in every run so far, so
that the routed repair moved it. The floorplan now excludes 0.17 um on each
side of ``core_clk`` from the pin placer, and the floorplan check
(``make check``) has a rule ``clock_pin_gap`` that no other pin stands within
three M5 tracks (0.144 um) of it. The rule failed on run 15's placement and
passes on run 16's:

===========================  ==================================  =====================================
Placement                    Nearest pin to ``core_clk``         clock_pin_gap
===========================  ==================================  =====================================
Run 15                       ``scan_en``, 0.048 um (1 track)     FAIL
Trial 16A, run 16            ``scan_out[6]``, 0.576 um (12)      pass
===========================  ==================================  =====================================

The pin change moved the global placement. Trial 16A placed 41,139 cells at a
setup slack of +32.6 ps (flow's report, placement parasitics), where run 15's
placement had read -22.7 ps.

2. SRAM Clock Buffers
=====================

The clock tree of trial 16A came out with 87.2 ps of core skew at SS after
the tree (90.9 ps after the tree's repair), against 52.1 ps in run 15. The
registers themselves spread over 495.8 to 544.8 ps after the padding rounds.
The skew came from two SRAMs: their clock buffers hang from a branch net
chosen for a latency estimate that assumes 30 ps for the buffer, and the
buffer at the SRAM pin, with the wire to it, took 62 to 79 ps. The one
correction by the delay of the first choice that run 15 used left
``u_buf1.u_bank1`` 49 ps and ``u_seed_mem`` 39 ps after the mean.

``flow/fal/clock.tcl`` now measures the buffer's delay on the first choice,
ranks the branch nets again with it, tries the buffer on each of the eight
best and keeps the one whose SRAM latency comes nearest to the mean
register arrival. Trial 16C, the same placement:

===========================  ============  ============
Figure (SS, placement RC)    Trial 16A     Trial 16C
===========================  ============  ============
Core skew after the tree     87.2 ps       56.4 ps
Core skew after its repair   90.9 ps       58.0 ps
Largest SRAM offset          49.3 ps       11.2 ps
Core skew at FF              55.5 ps       37.5 ps
Setup / hold (FF)            +3.9 / +8.9   +1.5 / +8.7
Hold and setup buffers       3,058         3,009
===========================  ============  ============

Each SRAM came within 1.3 ps of the mean before the repair:

.. code-block:: text

    SRAM u_buf0.u_bank0.u_macro   buffer  68.0 ps, on clknet_leaf_4_gclk_reader0     -0.4 ps from the mean
    SRAM u_buf0.u_bank1.u_macro   buffer  78.3 ps, on delaynet_54_core_clk           -1.2 ps from the mean
    SRAM u_buf1.u_bank0.u_macro   buffer  66.4 ps, on clknet_0_gclk_reader1_regs     +0.6 ps from the mean
    SRAM u_buf1.u_bank1.u_macro   buffer  69.2 ps, on delaynet_4_core_clk            +0.3 ps from the mean
    SRAM u_seed_mem.u_macro       buffer  62.0 ps, on clknet_1_1_0_core_clk_regs     -0.5 ps from the mean
    SRAM u_state_mem.u_macro      buffer  79.0 ps, on clknet_1_1_0_core_clk_regs     -1.3 ps from the mean

The search adds about 10 minutes to the clock tree stage on a loaded machine.

3. Clock Nets Keep Their Rule
=============================

The routed repair of run 15 lifted every non-default rule for its ECO route,
so that the 8 root clock nets it routed again lost their double spacing. The
ECO route (``route_again`` in ``flow/fal/route_common.tcl``) now runs in two
calls. The first routes the nets without a rule, with every rule lifted. The
second routes the clock nets that carry the tree's rule, with their own rule
kept and the rules of every other net lifted, since the router's ECO mode
reads kept pin access of a rule net against the rule (runs/14, trial 14B).

Trial 16B ran round 1 of the repair on a copy of run 14's route (the route
of run 15, 19 markers) at 7 threads, with ``scan_en`` still beside
``core_clk``:

=================================  ============  ============
Round 1 on run 14's route          Run 15        Trial 16B
=================================  ============  ============
Nets changed by repair             543           543
Clock nets routed again            8, no rule    8, with rule
First call, markers after passes   355 / 12 /    336 / 12 /
                                   13 / 0        13 / 0
Second call, markers after passes  n/a           25 / 0
Clock nets keeping the rule        410 of 418    418 of 418
=================================  ============  ============

The own check ``checks/clock_rules.tcl`` (an own check of ``make signoff``)
compares every net that the tree gave a rule in ``4_cts.odb`` with the final
database. It failed on run 15 (8 of 418 without the rule, listed by name) and
passed on trial 16B's database (418 of 418).

4. Fragments after a Reset and the Root Gate Rule
=================================================

``checks/reset_fragment.py`` runs two cases in four states (Icarus, final
netlist) through four resets each: at power-on, while idle, in mid-fragment
(8 steps into fragment 1's output) and straight after a 300-cycle scan shift.
After every reset fragments 0 and 1 of the case follow, in the first cycle
that the specification allows, and every ``aln_*`` output must be known and
equal to the model's expected words (the fragment cut by the reset as a
prefix). Case ``first_cycle`` repeats the configuration writes after each
reset. The new case ``reset_start`` (written by ``model/make_cases.py``) has
none and starts its fragment in the first cycle after the reset, inside the
gate linger of the finding.

On run 15's netlist both cases passed (418 steps compared). The finding is
real in the netlist but harmless: after the power-on reset
``u_addr.closed_q``, ``last_q`` and 4 of the 15 ``avail_q`` bits stay
unknown until the next start, which reloads ``avail_q`` and ``closed_q``
from known values, while ``adv_q`` is still low. No RTL change was needed.
The check failed as it should with ``u_addr.last_q_reg`` held
(``--cut-reset``: ``aln_last`` unknown in cycles 206 to 699) and with one
expected word changed.

The specification (section 11.2) now gives the exact rule of the three root
gate enables in cycles, with a table of the enable timing for single events.
The sign-off bench sees only the ports, and the two surviving linger mutants
change no port, so ``checks/root_gates.py`` checks the rule in every bench
run on the RTL with the enables tapped at the gate cells, outside the
sign-off bench. It caught both mutants (written by hand in
``tests/cases/root_gates``) and two changes of the align linger, and failed
as it should on a mutation that changed nothing.

5. Hand-off Views and the Integration Trial
===========================================

The timing models of runs 14 and 15 were written with ideal clocks, so every
arc lacked the tree's insertion delay (the FF hold arc of ``fe0_sample[0]``
was 307 ps too kind), and ``write_timing_model`` sets the SDC's derates
aside. ``flow/fal/handoff.tcl`` now propagates the clocks, annotates every
delay with its early or late derate through SDF before the model is written,
and moves the FF model's clock-to-output tables to the earliest arrival. The
integrator SDCs (``flow/fal/handoff_sdc.tcl``) write the port delays as plain
numbers and source no file; ``make handoff`` reads each back in OpenSTA and
fails unless it gives the block's own worst slacks within 0.05 ps. The
comparison of model arcs with the flat block is in the integration notes,
section 1.3.

``checks/integration_trial.py`` (``make integration``) reads only the
hand-off LEF and both models with the kit, places two blocks in a small top,
one R0 and one MY, connects their supply pins, routes 15 pins of each block
(3 west, 3 east, 9 south) to top flops and times both models with its own
constraints. On run 15's views as first written it failed: 53 of 88 (SS) and
62 of 88 (FF) clock-to-output arcs were shorter than the clock's shortest
tree path, and the top's hold read -338.5 ps. It also failed, as it should,
on a LEF copy without ``fe0_start``, with ``fe0_start`` moved 2 um inside,
with ``VDD`` renamed, and on a truncated ``fal_ff.lib``. On the views of
run 16:

=================================  ======================================
Figure                             Run 16 views
=================================  ======================================
Views                              241 pins in ``fal.lef``, same in both
                                   models
Supply pins                        VDD and VSS of both blocks on the
                                   top's nets
Pins routed (R0 and MY)            west 3, east 3, south 9 of each, 0
                                   router markers
Worst setup / hold, SS model       +493.0 / +18.3 ps
Worst setup / hold, FF model       +557.7 / +16.3 ps
Unconstrained endpoints            0 at SS and FF
Verdict                            PASS, 54 s
=================================  ======================================

The worst slacks are those of the trial's own top paths, which sit in the
top and depend on its own budgets. Into the blocks the worst hold was
+116.3 ps (SS) and +53.9 ps (FF), out of them +183.9 and +65.4 ps. The
integrator SDCs of run 16 gave the block's own worst slacks exactly
(func: setup +12.0396 ps at SS, hold +3.1570 ps at FF; shift: +761.1351
and +8.1533 ps).

6. Run 16: Clean Rebuild
========================

A fresh clone of commit 3725a71 with an empty build folder ran ``make final``
at 12 router threads (``ROUTE_THREADS`` now 12 by default). Placement and
the clock tree came out byte for byte as in trials 16A and 16C (``cmp``),
and the synthesized netlist as in run 15. Stage times:

==================  ============  ==============================================
Stage               Time          Result
==================  ============  ==============================================
Synthesis           3 min         42,953 cells, as run 15's netlist
Floorplan           1 min         frozen outline, 46.07% starting utilization
Placement           14 min        41,139 cells, +32.6 ps (placement RC)
Clock tree          23 min        core skew 58.0 / 37.5 ps at SS / FF
Route               2 h 41 min    0 overflow, 2 markers after pass 7
Routed repair       21 min        one round, 0 markers
Finish              2 min         fill, GDS, netlist and SPEF
==================  ============  ==============================================

The times include a trial, a CI check and sign-off runs of the hand-off
scripts that shared the machine during the route.

The global route had no overflow (413,139 um), and its timing repair took
setup from -25.9 ps to +1.8 ps. The detailed route ran to pass 7 as set
(``ROUTE_END_ITER``), with the markers below after each pass:

======  ========  ========
Pass    Markers   Time
======  ========  ========
0       15,599    25.5 min
1       2,712     42.0 min
2       2,321     26.1 min
3       187       18.7 min
4       54        16.4 min
5       3         15.2 min
6       2         4.1 min
7       2         3.9 min
======  ========  ========

The two markers left were an M2 spacing between two signal nets and an M2
short between ``clknet_0__39985_``, a root net with the tree's rule, and
``clock_pad_132_clock``. The routed repair extracted the route (setup
+11.9 ps, hold +1.1 ps, TT clock slew 50.5 ps, so no clock driver was
moved), repaired hold, and routed again 224 changed nets in the first call
(markers after each pass 115 / 2 / 1 / 0) and the 2 clock nets at the
short with their rule in the second (7 / 0). After the round the
extraction read setup +12.0 ps and hold +9.1 ps with no marker, so the
second round was not needed.

7. Sign-off and Own Checks
==========================

In a fresh clone of commit f87af17 beside the locked limits, with the same
build folder, ``make signoff SIGNOFF_ARGS="-j 10 --record"`` rebuilt no
stage (every stamp matched, since 3725a71 and f87af17 differ in no input of a
flow stage) and ran ``signoff run signoff/fal.toml -j 10 --record`` with
the own checks beside it (14 min in all):

.. code-block:: text

    SIGNOFF PASS fal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the project's copy with the locked limits, and the
goals check passed the die-area goal (18,333.8 um2). signoff/pending is
empty. The sign-off figures are listed below.

==================================  ==========================================
Figure (sign-off)                   Value
==================================  ==========================================
Setup, SS, func                     +12.0 ps (shift: +761.1 ps)
Hold, FF, both modes                +3.2 ps (SS +24.2 ps, TT +15.3 ps)
Clock slew at TT                    50.6 ps
Core skew / port registers (SS)     70.9 ps / 26.7 ps
Router violations, opens, shorts    0
DRC deck                            0 violations (16,706 markers in rules
                                    that stock blocks break too, not judged)
Wire length, vias                   322,801 um on M2 to M7, 533,799
Placed cells, logic cells           46,070, 39,289
Cell area                           6,460.3 um2
Power, bench workload               49.8 mW, 33.2 mW of it in the SRAMs
                                    (estimate: typical-only SRAM views)
Static IR drop                      1.59% (11.1 mV)
Coverage, mutants                   97.4% lines, 97.1% branches; 30 of 30,
                                    18 of 20 control
==================================  ==========================================

The project's own checks passed on the same netlist and database:

=====================  =========================================================
Check                  Result
=====================  =========================================================
scan_shift             9 chains (660, 661 x 6, 660 and 105 flops), 0 mismatches
reset_x                no control output unknown, 5,391 flops, 186 clock gates
reset_fragment         2 cases, 4 resets each, 193 and 225 steps equal to the
                       model
measure                skew 70.9 / 43.1 / 53.1 ps (SS / FF / TT), port
                       registers 26.7 / 19.0 ps (SS / FF), 95.4% gated, 0.02%
                       SLVT, 45.43% starting utilization of the placed cells
power                  idle 9.09% of sustained at TT (1.62 of 17.87 mW,
                       estimate: typical-only SRAM views)
clock_rules            417 of 417 clock nets keep the tree's rule
root_gates             11 runs on the RTL, 67,731 cycles, 4 of 4 mutations
                       caught
=====================  =========================================================

Hold came out at +3.2 ps in sign-off, where the repair's last extraction
had read +9.1 ps. The worst path runs from ``desc_data[25]`` to the port
register ``u_seq.slot_q[25]``, whose clock arrives 58 ps after the
reference register of the input delay at FF. The repair times every corner
in one session and sign-off one corner at a time, and the input delays
follow the reference register's arrival, but where the 6 ps come from was
not traced. Hold is met with the 8 ps uncertainty in.

``make release`` then ran the integration trial (section 5) and
``signoff run signoff/fal.toml --release -j 12``:

.. code-block:: text

    SIGNOFF PASS fal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the run's figures with runs/signoff.csv (record,
21 of 21 within 2%). Both runs passed every check that had something to
judge.

8. Worst Paths and the Next 20 ps
=================================

``checks/timing_record.py`` wrote this excerpt of sign-off's reports
(``build/checks/timing_record.txt``), shortened here:

.. code-block:: text

    Worst setup path, func, SS: +12.0 ps
      start   u_regs.eq0[10]_reg (core_clk), clock latency 548.5 ps (18 clock cells)
      end     u_timing.sum_b_q[12]_reg (core_clk), clock latency 481.9 ps (17 clock cells)
      clock-to-Q 69.2, _57045_ INVx1 75.4, _62146_ NOR2x1 111.9, _64703_ OA21x2 66.8,
      _64723_ OR2x2 44.4, then 10 adder stages (XNOR2x2 and others) of 34 to 44 ps
      arrival 1359.2, required 1371.2 (uncertainty 28.0, setup 23.7)

    Worst hold path, func, FF: +3.2 ps
      start   desc_data[25] (input delay at u_window0.entry[78][3]_reg, 277.2 ps)
      end     u_seq.slot_q[25]_reg, clock latency 335.0 ps (19 clock cells)
      5 hold buffers, arrival 350.9, required 347.7 (uncertainty 8.0, hold 4.7)

    Worst paths, shift
      setup SS  +761.1 ps  u_regs.ack_reg/QN -> u_ahb.u_sync.meta_q[0]_reg/D (path delay)
      hold  FF    +3.2 ps  desc_data[25] -> u_seq.slot_q[25]_reg/D (core_clk)

    Worst 10 setup endpoints, func, SS (all in u_timing, rtl/fal_timing_loop.sv)
      +12.0 sum_b_q[12]   +23.3 sum_b_q[15]   +24.1 sum_a_q[11]   +24.3 sum_a_q[10]
      +25.2 sum_b_q[13]   +25.6 sum_a_q[16]   +26.3 sum_b_q[9]    +29.2 sum_b_q[10]
      +32.8 sum_a_q[8]    +33.8 sum_a_q[14]

Every one of the ten worst endpoints is an accumulator register of the
timing loop, fed from the equalizer coefficient registers of ``u_regs``
through the loop's adder. The next 20 ps would come from two places, both
inside the limits of the specification:

* The clock. The launching coefficient register arrives 33 ps after the
  mean core arrival at SS (515.2 ps) and the capturing accumulator 33 ps
  before it, so the tree costs this path 66.6 ps. The coefficients are
  ungated registers written only by the fabric, and a buffer ahead of the
  accumulators' clock pins (``insert_buffer -load_pins`` after the tree),
  or moving the coefficient registers to an earlier leaf, gives back 20 ps
  of that while the core skew stays under 80 ps.
* The cells. The path's two slowest stages are an INVx1 and a NOR2x1 that
  take 187 ps between them, and the adder runs in LVT. Repair with a
  setup margin of 20 ps, with SLVT open to it (0.02% of the cells are SLVT
  against a cap of 35%), would size and swap the path and the nine others
  within 34 ps.

Run 15's worst path had the same shape (``u_regs.eq1[6]`` to
``u_timing.sum_a_q[14]``, +12.5 ps, 57 ps of clock against it).

9. What Failed or Went Unchecked
================================

* The repair's last extraction read hold 6 ps kinder than sign-off
  (+9.1 against +3.2 ps, section 7), and why was not traced. The repair
  keeps a 10 ps hold margin, and hold was met.
* Core skew grew from 58.0 ps after the tree (placement RC) to 70.9 ps on
  the extracted layout at SS (run 15: 52.1 to 62.6 ps). It meets 80 ps.
* Sign-off's mutant run still lets the two linger mutants survive (18 of 20
  control mutants), because its bench sees only the ports. The own check
  ``checks/root_gates.py`` catches them on the RTL; it was not run on the
  netlists.
* The integration trial joins the supply pins logically and builds no top
  grid, routes 15 of 241 pins per block, and times with ideal top clocks.
* The run's times include other jobs that shared the machine during the
  route (a CI check and a sign-off run of the hand-off scripts).
* Nothing in this run failed and no check was skipped.
