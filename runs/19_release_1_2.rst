.. ============================================================================
.. 19_release_1_2.rst -- ECO of release 1.2 on release 1.1's database
.. ============================================================================

=================================
Run 19: Release 1.2 ECO, Trials
=================================

Release 1.2 refuses a write to EQ0, EQ1, SLICER or GAINS while STATUS.busy
is high and sets the sticky flag STATUS.refused, enabled by IRQ_ENABLE bit 4
(Interface, section 7.8). The change is an ECO on release 1.1's final
database: rtl/, tb/, constraints/ and the base flow stay as release 1.1 has
them, the RTL and bench changes are patches in eco/, and the ECO stage adds
the new logic to the routed database with every start cell in place. This
record covers the patches, their checks, the base rebuilt on this machine
and signed off (run 19A), the first trials of the ECO stage (19B, 19C) and
the ECO on release 1.1's final database with its whole sign-off run and the
hand-off trial (19D). The release run of release 1.2, from an empty build
folder, is a run of its own.

1. Patches and Their Checks
===========================

eco/rtl.patch changes fal_regs only: the write enables of the four
registers take ``!busy``, a refused write sets ``refused_q`` (ungated, like
the other status bits), IRQ_ENABLE widens to five bits and the interrupt
and the STATUS read take bit 4. eco/tb.patch adds the run busy_writes to
the locked bench and moves the expectations of the other eleven runs that
the change moves (IRQ_ENABLE mask 0x1F, STATUS bit 4). The checks below ran
on commit 99b82af or later with the patched copies of ``make eco-src``.

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
signoff fal_eco1, lock, design,        PASS, bench 16 of 16 (12 runs, 0.95 s of simulation),
bench, coverage, mutants               coverage 3 of 3, mutants 2 of 2 in 270 s; the two
                                       linger survivors of release 1.1, caught by root_gates
patched bench on release 1.1's RTL     FAIL: busy_writes 4,072 misses (first at fragment 0
(tb patch only)                        step 18), ahb 2 misses (IRQ_ENABLE reads 0xF)
checks/refused_writes.py, patched      PASS, 47 cases, 20,742 checks over 3,326 cycles
fal_regs
refused_writes on release 1.1's RTL    FAIL, 2,693 checks in 27 cases
refused_writes on four mutants         each FAIL: busy one cycle late (21 cases), flag not
                                       cleared, flag set under reset, interrupt without bit 4
root_gates, sram_cases on the          PASS (12 runs, 8 of 8 mutations caught; 15 cases,
patched RTL                            2 of 2 mutations)
=====================================  =========================================================

The bench cannot catch a mutant that samples busy one cycle late: the
crossing's wait is not fixed, so no transfer can be placed on one core cycle
from the ports. The write taken at the first fabric edge after busy falls
executes 7 or 8 core cycles after the fall. refused_writes catches that
mutant on fal_regs alone. The review of the change (doc/design_review.rst,
findings W1 to W5) found two rows of Interface, section 7.8 wrong and the
bench part missing; the RTL was found safe in every case worked.

2. Run 19A: Release 1.1 Rebuilt on This Machine
===============================================

A fresh clone of release 1.1 (commit 6a7afcb) with an empty build folder ran
``make final`` on this machine (Yosys 0.69+post, OpenROAD 26Q2).
Synthesis reported 42,663 cells, placement 41,025 cells, 5,900.7 um2 and
+22.7 ps, as run 18, and the detailed route left 15,124, 2,560, 2,132, 121,
27, 20, 2 and 2 markers after passes 0 to 7, as run 18. The passes took
longer here: pass 2 about 35 minutes against 21.6 in run 18, with up to
three other jobs beside it. The synthesis of the patched RTL repeated byte
for byte.

The routed repair and the finish then ran on that route as in run 18: round
1 changed 217 nets and its ECO passes ended with no marker, setup went from
+5.1 to +11.5 ps and hold from -0.6 to +10.1 ps. ``make signoff-base`` on
the final database (sign-off with ``-j 5``, the own checks beside it) gave

.. code-block:: text

    SIGNOFF PASS fal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check against run 18's rows in runs/signoff.csv passing
(21 of 21 figures within their bands): setup +11.5 ps, hold +10.1 ps,
45,995 placed cells, 324,719 um of wire, 35.551 mW, the figures of run 18.
Every own check passed, with the figures of run 18 (skew 64.6, 46.1 and
52.5 ps at SS, FF and TT; port registers 25.5 and 16.3 ps; 97.4% of the
flops gated; idle 6.08% of sustained).

3. The ECO Stage
================

No tool computes a functional patch, so flow/fal/eco_cones.py derives it from
the netlist of the patched RTL. Walking back from each changed point, it
copies a cell unless its output net is a register, macro or port output, or a
net that the start database already computes. A net counts as computed when
a database net with the same register outputs and ports in its cone has an
equal or inverted truth table over all their values (22 inputs at most). The
changed points are named in the Makefile: the D inputs of ``u_regs.irq_reg``
and ``u_regs.rdata[4]_reg``, the enables of the clock gates of EQ0, EQ1,
SLICER and GAINS, and the new registers ``u_regs.refused_q_reg`` and
``u_regs.irq_enable_q[4]_reg``. On the patched netlist against release
1.1's database:

==================================  ==========================================
Item                                Count
==================================  ==========================================
cells copied                        30 (98 without the search)
nets matched in the database        35, one of them inverted (one inverter)
new registers                       2 scan flops
endpoints                           8
cells removed as dead               17
cells added                         33
==================================  ==========================================

flow/fal/eco.tcl puts each new register on the clock branch of a register
that the patched netlist clocks with it, the nearest one (the IRQ_ENABLE gate
for ``irq_enable_q[4]``, the free clock beside ``status_q[0]`` for
``refused_q``), with its scan enable, and inserts it into that register's
scan chain right after it. It places the new cells at the middle of their
pins, legalizes with the 45,859 start cells locked (largest move 1.7 um on
the tree database) and routes the 87 changed nets in the router's ECO mode.
eco_finish.tcl fills, streams and extracts as finish.tcl does.

Trial 19B ran the stage on the clock tree database (edit and legalization
only): the paths through the new cells had over 340 ps of setup slack and
+16.1 ps of hold on ``u_regs.irq_reg`` at placement parasitics. Trial 19C
ran the whole stage on run 19A's route (``ECO_START``), before the routed
repair, at four threads beside the repair of run 19A. The 87 changed nets
(33 of them new, 54 with their wires removed) were routed in the router's
ECO mode, with no rule net among them, and the markers went to zero:

======  ========
Pass    Markers
======  ========
0       215
1       13
2       10
3       0
======  ========

check_antennas found no violation. eco_finish.tcl then filled, streamed and
extracted the trial database. Its own report read +4.8 ps of setup at SS and
-0.6 ps of hold at FF, where run 19A's route read +5.1 and -0.6 ps before
its repair, so the change cost at most 0.3 ps on a database that the routed
repair had not yet closed. The stage took 36 minutes, at four
threads on a machine that ran the routed repair beside it; the release's
bound is one hour from the final database to the GDS.


4. Trial 19D: the ECO on Release 1.1's Final Database
=====================================================

A clone of commit 8c74fce, whose build folder held a copy of run 19A's
release 1.1 stages (every stage's input checksums unchanged, so nothing of
the base was rebuilt), ran ``make eco`` at eight router threads:

=====================================  ==============================
Step                                   Time
=====================================  ==============================
patched copies and their synthesis     6 min (beside the base's
                                       sign-off run)
eco_cones.py                           11 s
eco.tcl: edit, placement, ECO route    24 min (router 18 min)
eco_finish.tcl: fill, GDS, extraction  2 min
whole stage, final database to GDS     34 min
=====================================  ==============================

The patch and the edit were those of trial 19C: 30 cells copied, 35 nets
reused, two new scan flops, 8 endpoints, 17 gates removed, 33 cells added,
87 nets changed, 45,978 start cells locked. The router's ECO passes left
206, 15, 8 and 0 markers, and no rule net and no antenna violation was
found. The flow's own report read +11.0 ps of setup at SS against +11.5 ps
before the change; its hold figure at FF in the flow view (``scan_en``
free) stayed +2.6 ps, the same ``scan_en`` path as release 1.1, which
sign-off holds by case.

The first sign-off run on this database, before the [frozen] table had
exceptions, failed two checks and passed the other 28:

.. code-block:: text

    fail placement: 17 changes: _56900_ (removed), _56901_ (removed), _56902_ (removed), _56903_ (removed), _56904_ (removed) and 12 more
    fail clock_tree: 2 changes: u_regs.irq_enable_q[4]_reg (added), u_regs.refused_q_reg (added)
    error run: runs/signoff.csv has no row for fal_eco1: run once with --record, and commit it

These are exactly the 17 gates that the stage's report lists as removed and
the two new registers. With them in ``except`` (commit d98ff6a) the
frozen check passed (``frozen.except allows 17 changes``, ``2 changes``),
and the whole run with ``--record`` gave

.. code-block:: text

    SIGNOFF PASS fal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote fal_eco1's rows of runs/signoff.csv. Equivalence proved the final
netlist against the patched RTL's synthesis (6 of 6 items), the rtl check
against the patched RTL (28 of 16,873 points on random cycles, as for
release 1.1), the bench passed 16 of 16 items on the patched copies and
gatesim 24 of 24 on the final netlist. ``make signoff-eco1`` ran the own
checks on the ECO's netlist, chain list and database: all passed.

=====================================  ===================  ===================
Figure (sign-off unless named)         Release 1.1 (19A)    Release 1.2 (19D)
=====================================  ===================  ===================
setup, func, SS                        +11.5 ps             +11.0 ps
setup, func, TT / FF                   +152.3 / +226.4 ps   +152.1 / +226.2 ps
setup, shift, SS                       +749.9 ps            +749.9 ps
hold, FF / TT / SS                     +10.1 / +17.2 /      +10.1 / +17.2 /
                                       +29.6 ps             +29.6 ps
timed endpoints                        22,972               22,980
core skew SS / FF / TT (own)           64.6 / 46.1 /        64.6 / 46.1 /
                                       52.5 ps              52.5 ps
port registers SS / FF (own)           25.5 / 16.3 ps       25.5 / 16.3 ps
clock nets with the tree's rule (own)  446 of 446           446 of 446
flops behind clock gates (own)         5,250 of 5,391       5,251 of 5,393
                                       (97.4%)              (97.4%)
SLVT cells (own)                       27 of 45,995         27 of 46,011
synthesis cells                        42,657               42,764
logic cells                            39,096               39,183
placed cells                           45,995               46,011
cell area                              6,448.3 um2          6,450.3 um2
wire, vias                             324,719 um, 531,162  325,098 um, 531,749
power, workload at TT                  35.551 mW            35.554 mW
idle / sustained, standard cells, TT   6.08%, block idle    6.09%, block idle
(own, estimate)                        1.830 mW             1.832 mW
static IR drop, worst rail             1.123% (7.86 mV)     1.124% (7.87 mV)
DRC deck, stock-rule markers           0, 16,319            0, 16,336
scan chains (flops)                    660, 661, 661, 661,  660, 661, 661, 661,
                                       660, 661, 661, 661,  660, 661, 662, 662,
                                       105                  105
=====================================  ===================  ===================

The frozen figures of sign-off: cells_added 33, cells_removed 17,
cells_resized 0, cells_moved 0 and nets_rerouted 107, where the stage's
report counts 87 nets whose connections it changed. The NETS sections of
run 19A's final DEF (46,126 nets) and the ECO's final DEF (46,142 nets)
were then compared net by net: each net's connections are the
``( instance pin )`` pairs before its first ``+``, its wiring is the rest
of its statement. 33 nets are new, 17 are gone (the outputs of the removed
gates), 54 kept their name with other connections (33 and 54 are the
stage's 87), and 3 kept their connections with other wiring: the clock
leaf ``clknet_1_0__leaf__18208_`` (6 pins), ``events[1]`` and ``net203``
(23 pins), wires that the ECO route moved aside. 33 + 17 + 54 + 3 = 107,
sign-off's count; the clock leaf still keeps the tree's spacing rule (446
of 446). ``u_regs.refused_q_reg``
went into chain 6 right after ``u_regs.status_q[0]_reg`` (position 351)
and ``u_regs.irq_enable_q[4]_reg`` into chain 7 right after
``u_regs.irq_enable_q[0]_reg`` (position 379), so those chains now have an
even length and
``scan_out`` of each equals its ``scan_in`` after a full load. The
refused flag is ungated by design (it must see a refused write in any
cycle), so the ungated flops grew by one; ``irq_enable_q[4]`` shares the
IRQ_ENABLE gate. The worst setup path now starts at ``u_regs.eq0[9]_reg``,
whose clock gate's enable the change drives, and ends at
``u_timing.sum_a_q[10]_reg`` as before. IR drop and power rest on the
SRAMs' typical-only views and are estimates.

5. Trial 19D: Hand-off and Release Check
========================================

``make release`` on the same database built the hand-off views from the
ECO's final database, the datasheet figures and both pictures, compared the
abstract's pin table with doc/integration_pins.rst (equal; the abstract is
byte for byte that of release 1.1 rebuilt in run 19A), ran the integration
trial (PASS, with the scan links of chains 0 and 8 as in run 18) and

.. code-block:: text

    SIGNOFF PASS fal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 20 minutes, with the record check against trial 19D's rows (21 of 21).
The views of release 1.1, built the same way from run 19A's database,
gave every figure that release 1.1's datasheet quotes from run 18's model
arcs, reference registers, shift-port reading and integration trial. Against them the ECO's views
differ only in these figures:

=====================================  ======================  ======================
Figure                                 Release 1.1 (19A)       Release 1.2 (19D)
=====================================  ======================  ======================
SS model, aln_sample0[0], latest       716.9 ps                717.0 ps
FF model, aln_sample0[0], earliest     355.7 ps                355.8 ps
core_clk reference register, SS late   u_window0.entry         u_stitch0.wr_data[6]
                                       [84][0], 547.43 ps      , 547.45 ps
core_clk reference register, FF early  u_interp1.coef_b_q      u_stitch0.wr_addr[2],
                                       [14], 273.87 ps         273.66 ps
endpoints unconstrained with scan_en   9,807                   9,808
held on the port (FF, kit's views)
=====================================  ======================  ======================

doc/integration.rst and doc/interface.rst give release 1.2 with the figures
of trial 19D, to be confirmed by the release run.

A last trial of the same build folder ran ``make -j2 signoff
SIGNOFF_ARGS="-j 7"``, the two sign-off runs and their own checks side by
side, in 46 minutes on a machine that also ran CI:

.. code-block:: text

    SIGNOFF PASS fal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both, fal_eco1's record check compared the run
with trial 19D's rows (21 of 21), and every sign-off figure of both runs
equalled that of the runs before, apart from the bench's simulation time.

6. Open
=======

- The release run: one ``make signoff`` from a fresh clone with an empty
  build folder, base and ECO together, then ``make release``. Trial 19D
  started from a copy of run 19A's build folder, so it is not that run. At
  the speeds of this machine the base takes about five hours to its final
  database (placement 20 minutes, clock tree 40, route about three hours,
  repair about one), and the ECO and the two sign-off runs about another
  hour and a half with ``make -j2``: about six and a half hours in all.
- The release run has begun: a fresh clone of commit b0196b4 with an empty
  build folder started ``make -j2 -Otarget signoff SIGNOFF_ARGS="-j 7"``.
  Synthesis, floorplan, placement and clock tree finished, each database
  byte for byte that of run 19A, as did the patched RTL's synthesis against
  trial 19D's. The route went on in the same clone and build folder through
  pass 3 (121 markers, as run 19A), and the folder was lost with its machine
  before the route had finished. The release run began again from an empty
  build folder as run 20 (runs/20_release_1_2.rst).
