.. ============================================================================
.. 19_release_1_2.rst -- ECO of release 1.2 on release 1.1's database
.. ============================================================================

============================================
Run 19: Release 1.2 ECO, First Trials
============================================

Release 1.2 refuses a write to EQ0, EQ1, SLICER or GAINS while STATUS.busy
is high and sets the sticky flag STATUS.refused, enabled by IRQ_ENABLE bit 4
(Interface, section 7.8). The change is an ECO on release 1.1's final
database: rtl/, tb/, constraints/ and the base flow stay as release 1.1 has
them, the RTL and bench changes are patches in eco/, and the ECO stage adds
the new logic to the routed database with every start cell in place. This
record covers the patches, their checks, the base rebuilt on this machine
(run 19A) and the first trials of the ECO stage. No sign-off run of the ECO
has been made yet.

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

4. Open
=======

- The trials ran on run 19A's route, not on its final database, which was
  not ready in time. No ECO database has been signed off. The ECO on release 1.1's final
  database, its sign-off by signoff/fal_eco1.toml, the own checks on it and
  the release run are the next steps; the [frozen] table's ``except`` list
  waits for the first frozen check.
- The clean run, base and ECO from an empty build folder in one ``make
  signoff``, has not been made.
- Release 1.1's route took about 1.5 times as long on this machine as in
  run 18, so the clean run needs about five hours here.
