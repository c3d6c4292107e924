.. ============================================================================
.. 18_release_1_1.rst -- clean rebuild and sign-off of release 1.1
.. ============================================================================

============================================
Run 18: Clean Rebuild of Release 1.1
============================================

Run 18 builds release 1.1, with the SRAM clocks gated by access (runs/17),
from a fresh clone with an empty build folder to the GDS, the whole sign-off
run, the project's own checks and the release run. Its first pass, run 18A,
met every target but setup, and run 18 repaired setup on the same route.

1. Run 18A: the Clean Rebuild
=============================

A fresh clone of commit 0880957 beside the locked limits, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS="-j 10 --record"``. Placement
and the clock tree came out byte for byte as in trial 17F (``cmp`` of
``3_place.odb`` and ``4_cts.odb``), so the tree figures of runs/17, section
6, are this run's. Stage times:

==================  ============  ==============================================
Stage               Time          Result
==================  ============  ==============================================
Synthesis           2 min         42,657 cells
Floorplan           1 min         frozen outline, 45.87% starting utilization
Placement           9 min         41,025 cells, 5,900.7 um2, +22.7 ps
                                  (placement RC)
Clock tree          21 min        core skew 38.1 / 33.8 ps at SS / FF, 391
                                  clock pad buffers
Route               1 h 56 min    0 overflow, 2 markers after pass 7
Routed repair       34 min        two rounds, 0 markers
Finish              2 min         fill, GDS, netlist and SPEF
Sign-off, checks    18 min        SIGNOFF PASS, every own check passing
==================  ============  ==============================================

The global route had no overflow (415,056 um). The detailed route left the
markers below after each pass, in 1 h 52 min at 12 threads:

======  ========  ========
Pass    Markers   Time
======  ========  ========
0       15,124    15.9 min
1       2,560     26.1 min
2       2,132     21.6 min
3       121       16.2 min
4       27        9.8 min
5       20        9.5 min
6       2         8.5 min
7       2         4.3 min
======  ========  ========

The two markers were M4 and M5 shorts between three root clock nets with
the tree's rule (``clknet_0__39690_`` and its neighbours). The routed repair
extracted the route and read setup +5.1 ps, hold -0.6 ps and 64.2 ps of
clock slew at TT, so it moved the driver of
``clknet_3_3__leaf_gclk_reader1_regs`` 32.8 um towards its registers
(55.0 ps after), repaired hold in two rounds and routed the three clock
nets again with their rule. The whole sign-off run passed:

.. code-block:: text

    SIGNOFF PASS fal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS came out at +4.9 ps, below the release's +10 ps. The worst path
runs from ``u_regs.eq0[3]_reg``, a configuration register, to the timing
loop's accumulator ``u_timing.sum_a_q[7]_reg``, and the clock costs it
102 ps: 558.0 ps of latency at the launch and 455.8 ps at the capture, the
derates included. Only three endpoints were below +10 ps, all of them
accumulators of ``u_timing``. The routed repair had repaired setup to 0 ps
only, since runs 15 and 16 had come out with 12 ps to spare.

2. Run 18: Setup Margin of the Routed Repair
============================================

Commit dd127eb gives the routed repair's first round a setup margin of 12
ps. Every input of the stages up to the route is unchanged, so a fresh clone
of commit d5299d5 (dd127eb with the datasheet scripts of section 7) was given a copy of run 18A's build folder up to the route
(``5_route.odb``, its stamps matching), and ``make signoff SIGNOFF_ARGS="-j
10 --record"`` ran the repair, the finish, the whole sign-off run and the
own checks. A build from an empty folder would repeat run 18A's stages up to
the route byte for byte, as run 18A repeated trial 17F's. The repair
resized three gates on the three paths below 12 ps and read +12.1 ps before
the ECO route.

=================================  ======================  ======================
Routed repair                      Run 18A                 Run 18
=================================  ======================  ======================
Before repair, setup / hold        +5.1 / -0.6 ps          +5.1 / -0.6 ps
Round 1, nets changed              211                     217
Round 1, ECO markers after passes  298 / 8 / 4 / 1 / 1 /   326 / 8 / 4 / 1 / 1 /
                                   0, rule nets 19 / 0     0, rule nets 19 / 0
After round 1, setup / hold        +4.9 / -3.1 ps          +11.5 / -3.1 ps
Round 2, nets changed              23                      23
After round 2, setup / hold        +4.9 / +10.1 ps         +11.5 / +10.1 ps
=================================  ======================  ======================

In run 18 the repair took 34 minutes, the finish 2 and the sign-off run
with the own checks beside it 15. The whole sign-off run passed:

.. code-block:: text

    SIGNOFF PASS fal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the project's copy with the locked limits, the
goals check passed the die-area goal (18,333.8 um2), and tb/pending lists
no item. The sign-off figures are listed below.

==================================  ==========================================
Figure (sign-off, run 18)           Value
==================================  ==========================================
Setup, SS, func                     +11.5 ps (shift: +749.9 ps)
Hold, FF, both modes                +10.1 ps (SS +29.6 ps, TT +17.2 ps)
Clock slew at TT                    55.0 ps
Core skew / port registers (SS)     64.6 ps / 25.5 ps
Router violations, opens, shorts    0
DRC deck                            0 violations (16,319 markers in rules
                                    that stock blocks break too, not judged)
Wire length, vias                   324,719 um on M2 to M7, 531,162
Placed cells, logic cells           45,995, 39,096
Cell area                           6,448.3 um2
Power, bench workload               35.6 mW, 19.4 mW of it in the SRAMs
                                    (estimate: typical-only SRAM views)
Static IR drop                      1.12% (7.9 mV)
Coverage, mutants                   97.4% lines, 97.2% branches; 30 of 30,
                                    18 of 20 control
==================================  ==========================================

The project's own checks passed on the same netlist and database:

=====================  =========================================================
Check                  Result
=====================  =========================================================
scan_shift             9 chains (660, 661 x 3, 660, 661 x 3 and 105 flops), 0
                       mismatches
reset_x                no control output unknown, 5,391 flops, 199 clock gates
reset_fragment         2 cases, 4 resets each, 193 and 225 steps equal to the
                       model
measure                skew 64.6 / 46.1 / 52.5 ps (SS / FF / TT), port
                       registers 25.5 / 16.3 ps (SS / FF), 97.4% gated, 0.06%
                       SLVT, 45.34% starting utilization of the placed cells
power                  idle 6.08% of sustained standard-cell power at TT
                       (1.057 of 17.381 mW), block idle 1.830 mW (estimate)
clock_rules            446 of 446 clock nets keep the tree's rule
clock_gates            11 runs on the RTL, 67,731 cycles at the root gates and
                       at least 67,714 at each SRAM gate, 8 of 8 mutations
                       caught
sram_cases             15 cases on the RTL, 2 of 2 mutations fail as required
=====================  =========================================================

The worst setup path is now ``u_regs.eq1[13]_reg`` to
``u_timing.sum_a_q[10]_reg`` (+11.5 ps), with 98 ps of clock against it
(550.8 ps of latency at the launch, 452.8 ps at the capture), and the ten
worst endpoints are all accumulators of the timing loop but one
(``u_addr.aln_valid_reg``, +17.5 ps). The worst hold path is a scan link,
``u_seq.entry_zone[3][4]_reg`` to the SI pin of ``entry_zone[3][1]_reg``.

3. Release 1.0 against Release 1.1
==================================

The figures of the release 1.0 rebuild (runs/17, section 5) and of run 16's
sign-off are set against run 18 below. Power is at TT from the bench's idle
and workload runs on the final netlist with extracted parasitics (the
power check), or from sign-off where named. Figures that rest on the SRAMs'
typical views are estimates.

==========================================  ======================  ======================
Figure                                      Release 1.0 (run 16)    Release 1.1 (run 18)
==========================================  ======================  ======================
Block idle power (power check)              8.115 mW                1.830 mW
Standard cells, idle                        1.624 mW                1.057 mW
Idle, internal / switching / leakage        1.150 / 0.395 / 0.079   0.688 / 0.289 / 0.080
Idle, sequential / combin. / clock          0.344 / 0.180 / 1.100   0.200 / 0.165 / 0.691
SRAMs, idle                                 6.491 mW                0.773 mW (leakage)
Standard cells, workload                    17.872 mW               17.381 mW
SRAMs, workload                             17.962 mW               3.577 mW
Block, workload (power check)               35.834 mW               20.958 mW
Idle against sustained cell power           9.09%                   6.08%
Block, workload (sign-off)                  49.8 mW                 35.6 mW
Gated flops                                 95.4% (5,142)           97.4% (5,250 of 5,391)
Clock gates                                 186                     199
SLVT share                                  0.02%                   0.06%
Setup at SS, func / shift (sign-off)        +12.0 / +761.1 ps       +11.5 / +749.9 ps
Hold at FF (sign-off)                       +3.2 ps                 +10.1 ps
Hold at FF, repair's last extraction        +9.1 ps                 +10.1 ps
Core skew after the tree, SS / FF           58.0 / 37.5 ps          38.1 / 33.8 ps
Core skew extracted, SS / FF / TT           70.9 / 43.1 / 53.1 ps   64.6 / 46.1 / 52.5 ps
Port registers to the mean, SS / FF         26.7 / 19.0 ps          25.5 / 16.3 ps
Mean core arrival at SS (sign-off)          515.2 ps                513.1 ps
Clock slew at TT (sign-off)                 50.6 ps                 55.0 ps
Clock pad buffers                           291                     391
Synthesized cells                           42,953                  42,657
Placed cells, placement                     41,139                  41,025
Placed cells, logic cells (sign-off)        46,070, 39,289          45,995, 39,096
Cell area (sign-off)                        6,460.3 um2             6,448.3 um2
Starting utilization, floorplan / placed    46.07% / 45.43%         45.87% / 45.34%
Wire length, vias                           322,801 um, 533,799     324,719 um, 531,162
Static IR drop, worst rail                  1.59% (11.1 mV)         1.12% (7.9 mV)
Route, markers after pass 7                 2 h 41 min, 2           1 h 56 min, 2
==========================================  ======================  ======================

Every target of the release is met. Idle power falls to 1.830 mW against
the limit of 2.0 mW, 0.773 mW of it the SRAMs' leakage, which no gate
removes. The SRAMs' workload power falls to a fifth, since each bank is
clocked only in the 22% of the workload's cycles in which it is accessed.
Sign-off's workload power falls by 14.2 mW, less than the power check's
14.9 mW, since sign-off adds the specification's fixed estimate of 16 mW
for the SRAMs to their views. Setup keeps +11.5 ps at SS against +10 ps,
and hold +10.1 ps at FF against +3 ps.

4. Idle Clock Power by Branch
=============================

The idle clock power of the standard cells is listed below by branch, in
mW at TT, as ``checks/power.py`` classes the tree's cells.

==================================  ==============  ==============
Branch                              Release 1.0     Release 1.1
==================================  ==============  ==============
Trunk, clock port to root gates     0.068           0.050
Root gates                          0.001           0.001
Gated branches                      0.006           0.006
Ungated, shared                     0.482           0.335
Ungated, port registers             0.133           0.070
Ungated, sequencer and other        0.327           0.177
Padding buffers                     0.001           0.001
State and seed SRAM clock cells     0.031           0.001
Register clock gates                0.010           0.013
fabric_clk tree                     0.042           0.037
All branches                        1.100           0.691
==================================  ==============  ==============

The state and seed memories' clock buffers now sit behind their gates, so
that branch is gone from idle but for the gates' own clock pins. The
ungated shared branch lost most of its power with the delay chains' inner
buffers (BUFx2 in place of BUFx12), and the sequencer branch with the
gated configuration registers and counters (runs/17, section 6). The port
registers stay on the ungated clock, since a fragment from idle must keep
its first pair (Specification, section 11.2).

5. Hold in the Repair against Sign-off
======================================

The repair now reads the parasitics before the SDC (runs/17, section 4).
Its last extraction after round 2 read +10.109 ps of hold at FF, with
``u_seq.entry_zone[3][1]_reg/SI`` as the worst endpoint of its last hold
repair, and sign-off read +10.109 ps at FF on the same path, from
``u_seq.entry_zone[3][4]_reg``. The two agree within 0.001 ps, where
release 1.0's read +9.1 against +3.157 ps. The repair's figure is in
``build/fal/reports/5_2_hold.txt``.

6. Skew from the Tree to the Layout
===================================

The clock arrival of every core register was read at SS on run 18's tree
database with placement RC and on its final database with its SPEF (the
measure check's arrivals, by group against each database's mean, in ps).

===========================================  =======  ==============  ==============  ==========
Registers                                    Count    Tree            Extracted       Shift
===========================================  =======  ==============  ==============  ==========
Behind a register clock gate                 4,811    -17.0 to +16.9  -28.0 to +27.8  +1.1 mean
Straight below ``u_gate_align``              173      -19.8 to +16.9  -36.0 to +2.2   -16.5 mean
Straight below ``u_gate_reader0``            93       -21.1 to -7.4   -36.8 to -26.7  -14.4 mean
Straight below ``u_gate_reader1``            93       -12.6 to +14.7  -19.9 to +4.5   -7.1 mean
Ungated                                      116      -19.1 to -2.1   -21.3 to -0.8   -2.1 mean
SRAM clock pins                              6        -11.5 to +17.4  -25.2 to +9.1   -7.1 mean
===========================================  =======  ==============  ==============  ==========

The core skew at SS grew from 38.1 ps after the tree to 64.6 ps on the
extracted layout, and it stays within 80 ps at every corner (46.1 ps at
FF, 52.5 ps at TT). The leaf round of the tree stage read 39.9 ps on
global-route parasitics (trial 17F), and trial 17G, on 17C's tree, came out
at 41.3 ps, but on this tree the same groups as in release 1.0 moved
further. The registers straight below ``u_gate_align`` and
``u_gate_reader0`` came out 14 to 17 ps earlier on average than on
placement RC, and the two ends of the skew are ``u_fill0.count_q[1]_reg``
(-36.8 ps, below ``u_gate_reader0``) and ``u_window1.entry[27][4]_reg``
(+27.8 ps, behind a register gate). These leaves hang straight from the
root gates, whose output nets keep the tree's double-spacing rule, and the
global route at the tree stage did not foresee the difference. Why it did
so on this tree and not on 17C's was not traced. The spread also costs the
worst setup path of section 2: its accumulator ``u_timing.sum_a_q[10]_reg``,
behind a register gate, came out 11 ps earlier against the mean than at the
tree (-26.7 ps), while its coefficient register ``u_regs.eq1[13]_reg``
stayed near the mean (+3.5 ps).

7. Hand-off Views and the Release Run
=====================================

``make release`` then built the hand-off views, the datasheet figures
(``make datasheet``), the pictures and the integration trial, and ran
``signoff run signoff/fal.toml --release -j 10``, in 19 minutes:

.. code-block:: text

    SIGNOFF PASS fal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the run's figures with runs/signoff.csv (record,
21 of 21). The integrator SDCs read back in OpenSTA gave the block's own
worst slacks within 0.0001 ps in both modes (func: setup +11.519 ps at SS,
hold +10.109 ps at FF; shift: +749.851 and +10.109 ps). The shift models
were written with ``scan_en`` held on 5,391 scan flops and free on 199 clock
gates, and no table value of a shift model differs from the functional
model of its corner by more than 0.001 ps. The integration trial passed in
51 s:

=================================  ======================================
Figure                             Run 18 views
=================================  ======================================
Views                              241 pins in ``fal.lef``, same in every
                                   model
Worst setup / hold, SS model       +493.0 / +18.3 ps
Worst setup / hold, FF model       +557.7 / +16.3 ps
Scan link, chain 0, SS / FF        setup +9,589.7 / +9,801.3 ps, hold
                                   +501.5 / +261.6 ps
Scan link, chain 8, SS / FF        setup +9,603.4 / +9,754.1 ps, hold
                                   +319.4 / +177.8 ps
Unconstrained endpoints            0 in every timing run
SS shift model without scan arcs   fails as required: no path on either
                                   link
=================================  ======================================

``make datasheet`` is new. ``flow/fal/model_arcs.tcl`` times the flat block
and each functional model at the same corner, with the input delay at 0 and
no load, and the models equal the derated block on every arc of the
datasheet's table (Integration Notes, section 1.3). It stops with an error
when an arc has no timed path, as it did on a copy of the SS model with the
timing groups of ``fe0_sample[0]`` removed. ``flow/fal/shift_port_case.tcl``
reads the shift SDC with ``scan_en`` held on the port. At FF it left 9,807
endpoints unconstrained, moved the references to registers whose clock does
not pass a gate, and a file written from those references gave hold
+5.26 ps where the integrator's SDC gives +10.11 ps (Integration Notes,
section 7.2). Release 1.0's datasheet had read that difference as kind
(+7.65 against +3.16 ps); on run 18 the ``fabric_clk`` and ``core_clk``
references both move earlier, so it is pessimistic. The datasheet takes
every figure from run 18 and its views.

8. What Failed or Went Unchecked
================================

* Run 18 reused run 18A's build folder up to the route, whose inputs are
  unchanged, and was not built from an empty folder itself. Run 18A's
  stages up to the route repeated trial 17F's byte for byte.
* Setup at SS keeps 1.5 ps over the release's +10 ps, after a repair to a
  12 ps margin on three paths. Run 18A, without the margin, missed it.
* Core skew grew by 26.5 ps from the tree to the layout at SS (section 6),
  which the tree stage's global-route reading did not show, and the cause
  was not traced. It meets 80 ps at every corner.
* Sign-off's mutant run lets the two linger mutants survive as in release
  1.0 (18 of 20 control). ``checks/root_gates.py`` catches them on the RTL.
* The SRAM gate rule is checked on the RTL only, with ``scan_en`` low in
  every bench run. Shift is checked at the wrappers by
  ``checks/sram_cases.py``.
* The stages before routing read the SDC before their parasitic estimates.
* Sign-off's equivalence of the RTL and the final netlist compared only with
  ``scan_en`` at 0, left the scan outputs out, and rests 28 of its 16,867
  compare points on 20,000 random cycles rather than a proof (its notes on
  run 18). The DRC deck ran on 39 of the 192 windows.
* Run 18A's sign-off and own checks shared the machine with run 18's
  repair, so both runs' times are longer than alone.
* Nothing else failed, and no check was skipped.
