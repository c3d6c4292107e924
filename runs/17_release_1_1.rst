.. ============================================================================
.. 17_release_1_1.rst -- SRAM clocks gated by access, release 1.1 trials
.. ============================================================================

=====================================================
Run 17: SRAM Clocks Gated by Access (Release 1.1)
=====================================================

Release 1.0 (run 16) drew 8.11 mW in idle at TT, 6.49 mW of it in the state
and seed SRAMs on the ungated tree, and its six SRAMs drew 17.96 mW in the
workload, each bank clocked in every cycle of its reader's fragment. The SRAM
views carry their whole power on the clock pin, so release 1.1 clocks each
macro through a gate of its own that opens only for an access. This record
holds the trials of that change. Its figures at the tree rest on placement
or global-route parasitics and are the flow's, not sign-off's.

1. The SRAM Gates
=================

Each SRAM wrapper clocks its macro through a fal_clock_gate enabled by its
request register ``ce_q``, so the macro gets one rising edge for each access
and none in other cycles (Specification, section 11.2). The rule is checked
in every bench run by ``checks/root_gates.py`` with a checker bound into both
wrappers, and the cases of the gate review by ``checks/sram_cases.py``. Both
were seen to fail on their mutations. Sign-off's function checks on the RTL
passed (lock, design, bench 15 of 15, coverage, mutants with the same two
control survivors as release 1.0).

=====================================  ========  ============  ================  =========
Check (RTL, 11 bench runs)             Runs      Accesses      Macro edges       Mismatch
=====================================  ========  ============  ================  =========
Bank gates u_buf0 and u_buf1           11        8,563-8,642   equal to access   0
State memory gate                      11        65            65                0
Seed memory gate                       11        239           239               0
=====================================  ========  ============  ================  =========

In the workload run each bank is accessed in 3,072 of 13,698 cycles (22%),
where release 1.0 clocked it in every cycle of a fragment.

2. The Gates in the Clock Tree
==============================

``flow/fal/clock.tcl`` takes the gates' clock pins off before the tree is
built and hangs each gate, placed at its macro's clock pin, on the branch
net that brings the macro pin nearest the mean register arrival, as it did
with the SRAM clock buffers of release 1.0. Three trials on one placement
(commit d860308's netlist, 41,057 cells placed) settled the details.

Trial 17A hung the bare gate on the branch. The gates came within 7 ps of the
mean at SS, but the ICGx1 drives the macro clock pin with 151 ps of slew at
TT, where sign-off allows 60, and one port register (``u_seq.desc_ready_reg``)
stayed 32.7 ps early after its one pad buffer. Trial 17B put a BUFx4 between
each gate and its macro pin, which brought the gate and buffer to 77 to 79 ps
and every SRAM within 5 ps of the mean, and gave early port registers a
second pad round. Trial 17C added the leaf round of section 3.

===================================  ===========  ===========  ===========  ===========
Figure (4_cts, placement RC, SS)     Run 16       Trial 17A    Trial 17B    Trial 17C
===================================  ===========  ===========  ===========  ===========
Core skew                            58.0 ps      59.9 ps      55.2 ps      32.6 ps
Core skew at FF                      37.5 ps      36.9 ps      35.5 ps      24.0 ps
Largest SRAM offset, SS / FF         11.2 / 8.3   5.9 / 17.1   5.3 / 6.4    5.0 / 7.5
Largest port register offset         14.5 ps      32.7 ps      14.4 ps      17.5 ps
Macro clock pin slew at TT           n/a          151 ps       n/a          n/a
Clock pad buffers                    291          302          313          366
Hold and setup buffers               3,009        2,078        2,602        2,491
Setup (SS) / hold (FF)               +1.5 / +8.7  +3.7 / +7.3  +3.6 / +8.1  +3.7 / +8.1
===================================  ===========  ===========  ===========  ===========

The run 16 column is the clean rebuild of release 1.0 at commit 1a4dc36,
which gave the same clock-tree report as run 16. The slew was read on trial
17A's database only. The SRAM lines of trials 17B and 17C:

.. code-block:: text

    SRAM u_buf0.u_bank0.u_macro   gate  77.1 ps, on delaynet_51_core_clk             -0.3 ps from the mean
    SRAM u_buf0.u_bank1.u_macro   gate  77.9 ps, on clknet_leaf_14_gclk_reader0      +2.5 ps from the mean
    SRAM u_buf1.u_bank0.u_macro   gate  79.4 ps, on delaynet_5_core_clk              -2.7 ps from the mean
    SRAM u_buf1.u_bank1.u_macro   gate  79.1 ps, on delaynet_5_core_clk              +4.3 ps from the mean
    SRAM u_seed_mem.u_macro       gate  77.6 ps, on delaynet_39_core_clk             +1.3 ps from the mean
    SRAM u_state_mem.u_macro      gate  77.1 ps, on delaynet_39_core_clk             +5.0 ps from the mean

3. Skew from the Tree to the Layout
===================================

Run 16's core skew grew from 58.0 ps after the tree (placement RC) to
70.9 ps on the extracted layout at SS. The clock arrival of every register
of the release 1.0 rebuild was read on its tree database with placement RC
and on its final database with its SPEF, and each group's arrival against
the mean is listed below (SS, ps).

===========================================  =======  ==============  ==============  ==========
Registers                                    Count    Tree            Extracted       Shift
===========================================  =======  ==============  ==============  ==========
Behind a register clock gate                 4,703    -14.0 to +16.4  -19.6 to +26.7  -12.5 to +14.7
Straight below ``u_gate_align``              173      -41.6 to -5.3   -44.2 to -8.7   -2.4 mean
Straight below ``u_gate_reader0``            93       -24.8 to -15.8  -30.0 to -23.0  -5.5 mean
Straight below ``u_gate_reader1``            93       -32.1 to -8.3   -36.6 to -15.1  -4.7 mean
Ungated                                      224      -13.9 to +8.4   -10.1 to +8.4   +2.3 mean
SRAM clock pins                              6        -1.9 to +11.2   -16.0 to +4.1   -8.5 mean
===========================================  =======  ==============  ==============  ==========

The mean arrival fell from 533.1 to 515.2 ps, since the routed clock wires
are faster on average than the M5 estimate, but not evenly. The registers
straight below a root gate, on short leaf nets with no gate of their own,
were the earliest after the tree, because the pad rounds of ``clock.tcl``
pad only the branches behind a gate, and on the wiring they came out 2 to
6 ps earlier still. The latest registers, behind register gates on the
longer gated leaves with their via stacks on M4 (``u_seq.slot_q``), came out
up to 15 ps later. The two ends are ``u_skew.F[2]_reg`` (-44.2 ps, below
``u_gate_align``) and ``u_seq.slot_q[18]_reg`` (+26.7 ps).

Global routing shows the same shift. On trial 17A's tree it read 66.5 ps of
skew against 59.9 ps on placement RC, with the same groups moving the same
way (leaf nets of ``gclk_align`` up to 11 ps later, the sequencer leaves up to
9 ps earlier). So the tree stage now routes globally once after the SRAM
gates and, on global-route parasitics, puts the registers of every leaf net
whose latest register is more than 20 ps early behind a BUFx4 of their own,
in two rounds with an incremental global route. Trial 17C: 63 leaf buffers,
and the skew on global-route parasitics fell from 65.1 ps (trial 17B) to
39.8 ps at SS and from 38.5 to 25.0 ps at FF. On placement RC after the
tree's repair it reads 32.6 ps (SS) and 24.0 ps (FF).

.. code-block:: text

    leaf round 1 on global-route parasitics: mean 550.4 ps, 57 of 695 leaves early
    leaf round 2 on global-route parasitics: mean 553.1 ps, 6 of 695 leaves early
    clock pad buffers with the leaves: 366

4. Hold in the Routed Repair
============================

The routed repair of run 16 read +9.1 ps of hold on its last extraction,
where sign-off read +3.157 ps at FF on the same wiring
(``desc_data[25]`` to ``u_seq.slot_q[25]_reg``). The repaired database of the
release 1.0 rebuild was read in OpenROAD in eight ways, and two things were
ruled out: the corners loaded (FF alone or SS, FF and TT gave +10.70 and
+10.32 ps on that path) and the flow's SDC with ``scan_en`` free against
sign-off's (equal). What decides it is the order of the reads. The SDC
counts every port budget from a reference register, the one nearest the mean
clock arrival, which ``at_mean_arrival`` picks when the SDC is read. The
repair read the SDC before the SPEF, so it picked ``u_addr.raddr0[11]_reg``
by arrivals without wire delays. Sign-off and the hand-off measurement read
the parasitics first and pick a register that is nearest the mean on the
wiring, about 7 ps earlier at FF.

=====================================  =================  ===========  ==========================
Session on run 16's repaired wiring    Reference          Worst hold   ``desc_data[25]`` path
=====================================  =================  ===========  ==========================
SDC first, SS FF TT (the repair)       raddr0[11]         +9.1         +10.3
SDC first, FF alone                    raddr0[15]         +9.1         +10.7
SPEF first, FF alone                   entry[78][3]       +3.157       +3.157
SPEF first, SS FF TT, flow SDC         entry[39][4]       +2.8         +2.8
Sign-off (run 16)                      n/a                +3.157       +3.157
=====================================  =================  ===========  ==========================

``load_routed_stage`` now takes the parasitics, a SPEF or the extraction,
ahead of the constraints, in every session of the repair stage. On the same
database ``route_extract.tcl`` then reads +2.8 ps, within 0.4 ps of sign-off.
The stages before routing still read the SDC before their parasitic
estimates, so their port budgets count from a register picked without wire
delays, as in release 1.0.

5. Release 1.0 Figures
======================

The figures that this release moves were taken from the release 1.0 rebuild
(commit 1a4dc36, the databases of run 16 stage for stage) with the scripts
that measure release 1.1: the power check (``checks/power.py``, the bench's
idle and workload runs simulated on the final netlist, TT, extracted
parasitics) and run 16's sign-off. The SRAM figures and block totals rest on
the SRAMs' typical views and are estimates. Each SRAM view carries 128.9 uW
of leakage besides its clock-pin power, 0.773 mW for the six, which no clock
gate removes.

===================================  ===========  ===========
Release 1.0 (mW at TT)               Idle         Workload
===================================  ===========  ===========
Standard cells                       1.624        17.872
Standard cells, internal             1.150        10.907
Standard cells, switching            0.395        6.902
Standard cells, leakage              0.079        0.063
Sequential                           0.344        4.429
Combinational                        0.180        8.519
Clock                                1.100        4.924
SRAMs                                6.491        17.962
Block                                8.115        35.834
===================================  ===========  ===========

Run 16's sign-off read +12.0 ps of setup at SS and +3.2 ps of hold at FF, and
49.8 mW of block power.

Idle clock power by branch, release 1.0 (mW): trunk 0.068, root gates 0.001,
gated branches 0.006, ungated shared 0.482, port registers 0.133,
sequencer and other ungated registers 0.327, padding 0.001, state and seed
SRAM clock buffers 0.031, register clock gates 0.010, fabric_clk tree 0.042.
Of the ungated part, 66 BUFx12 delay buffers of the latency balancer drew
0.49 mW.

6. Idle Power
=============

The power check was run on the tree database of each trial (placement RC,
the netlist written from that database, the bench's idle and workload runs
simulated on it). On release 1.0 this estimate read 1.631 mW of idle
standard-cell power against 1.624 mW on the final database, so the trials
are judged at the tree. The SRAMs' 0.773 mW of leakage stays in every idle
figure, which leaves 1.227 mW for the standard cells under the target of
2.0 mW. All figures are estimates (typical-only SRAM views), in mW at TT.

=========  ==========================================  ======  ======  =======  ========  ========
Trial      Change                                      Cells   Clock   Block    SRAMs,    Block,
           (idle unless named)                                                  workload  workload
=========  ==========================================  ======  ======  =======  ========  ========
Run 16     release 1.0 (final database)                1.624   1.100   8.115    17.962    35.834
17A        SRAM gates, bare ICG at the macro pin       1.674   1.179   2.447    3.577     21.393
17C        gate and buffer, leaf round                 1.769   1.275   2.542    3.577     21.576
17D        17C, delay chains' inner buffers BUFx2      1.353   0.867   2.126    3.577     20.960
17E        17D, every single-load short-net buffer     1.448   0.952   2.221    3.577     21.040
           BUFx2
17F        17D, configuration registers and counters   1.067   0.702   1.840    3.577     20.986
           gated (commit 64f61b7)
=========  ==========================================  ======  ======  =======  ========  ========

The SRAM gates take the state and seed memories' 5.72 mW of clock-pin power
out of idle and cut the workload's SRAM power from 17.96 to 3.58 mW, since
each bank is accessed in 22% of the workload's cycles. The leaf round of
trial 17C added 0.16 mW of idle padding on ungated leaves. The latency
balancer builds its delay chains of BUFx12, and 66 of them on ungated paths
drew 0.49 mW in release 1.0. Inside a chain each buffer drives only the next
one, so trial 17D made those 74 inner buffers BUFx2: the ungated clock fell
from 0.92 to 0.71 mW, the mean core arrival from 535.8 to 490.7 ps, and the
leaf round then found only 7 leaves early. Trial 17E also downsized every
other clock buffer with one buffer load on a net of 10 um or less (83 in
all). That left more branches early, the pad rounds added 121 buffers,
and their idle power outweighed the saving, so the flow keeps 17D's rule.

The rest of the ungated clock fed registers that held still in idle but had
no clock gate: the configuration registers of fal_regs (76 flops) and the two
fragment counters of fal_seq (32 flops), whose synchronous reset overrode
their load enable, so synthesis could not gate them by it. With the reset
made part of each enable (commit 64f61b7, the function unchanged) synthesis
gave them 10 clock gates, the gated flops rose from 95.4% to 97.4% (5,250 of
5,391), and trial 17F, on 17D's tree rules, read 1.840 mW of idle block
power, the first trial under the target. Its sequential idle power fell
from 0.344 to 0.200 mW and the ungated clock from 0.71 to 0.59 mW. Sign-off's
function checks passed on the new RTL (bench 15 of 15, coverage, mutants
with the same two control survivors). Trial 17F was judged at the tree only:
skew 38.4 ps at SS and 34.9 ps at FF (placement RC), 39.9 and 39.1 ps on
global-route parasitics, setup +3.0 ps and hold +8.3 ps in the flow's view,
2,952 hold and setup buffers.

Idle clock power by branch, trial 17F (mW), against release 1.0's in
section 5: trunk 0.052 (0.068), root gates 0.001 (0.001), gated branches
0.006 (0.006), ungated shared 0.343 (0.482), port registers 0.070 (0.133),
sequencer and other ungated registers 0.177 (0.327), padding 0.001 (0.001),
state and seed SRAM clock cells 0.001 (0.031), register clock gates 0.013
(0.010), fabric_clk tree 0.038 (0.042). The state and seed SRAMs' clock
buffers now sit behind their gates, so that branch no longer runs in idle.
Their gates' clock pins are all that is left of it on the ungated tree.

7. Routed Trial
===============

Trial 17G routed trial 17C's tree (the flow of commit 2aa6475, with the
repair stage of commit ad70f18, which reads the parasitics before the SDC)
with ``make final ROUTE_THREADS=12``. The router's passes left 15,530,
2,624, 2,029, 62, 9, 3, 3 and 0 markers, and the route took 2 h 11 min. The
routed repair read -6.0 ps of hold on the extracted route, ran round 1
(457 nets changed), read -1.4 ps after it, and ran round 2 for hold alone,
which left +10.0 ps and 0 markers, in 23 minutes. Sign-off's timing, clock
and power checks were run on the final database (``signoff run --only
corners,parasitics,slack,clocks,power``), and every one passed.

============================================  ======================  ======================
Figure                                        Run 16 (release 1.0)    Trial 17G
============================================  ======================  ======================
Setup at SS, sign-off                         +12.0 ps                +20.1 ps
Hold at FF, sign-off                          +3.2 ps                 +10.0 ps
Hold at FF, repair's last extraction          +9.1 ps                 +10.0 ps
Core skew SS / FF / TT (extracted, measure)   70.9 / 43.1 / 53.1 ps   41.3 / 30.1 / 33.6 ps
Port registers to the mean, SS / FF           26.7 / 19.0 ps          20.5 / 12.4 ps
TT clock slew, sign-off                       50.6 ps                 47.4 ps
Block power in the workload, sign-off         49.8 mW                 36.1 mW
Router markers after pass 7                   2                       0
============================================  ======================  ======================

The repair's last extraction and sign-off now agree: +10.0 ps against
+10.003 ps, sign-off's worst hold path being ``u_seq.slot_q[17]_reg`` to
``u_seq.entry_zone[0][6]_reg``. Setup is bound by ``u_regs.eq0[8]_reg`` to
``u_timing.sum_b_q[7]_reg``. The skew on the extracted layout stayed close to
the 39.8 ps that the tree stage read on global-route parasitics, where run
16 grew by 12.9 ps. Sign-off's power of the workload falls from 49.8 to
36.1 mW; it takes the SRAMs from their views and its own activity, so it is
an estimate. The project's measure check failed on this trial on one item:
the starting utilization of trial 17C's netlist is 44.98%, against 46% within
one point, because its placed cell area (5,853.1 um2) is 59 um2 below
release 1.0's in the frozen outline. Trial 17F's netlist places 5,900.7 um2
(45.34%).

The project's other own checks of the final netlist and database passed on
trial 17G: scan shift, four-state reset, fragments after core resets, and
the clock rule (414 of 414 clock nets). The power check on the extracted
final database read 2.549 mW of idle block power (cells 1.775, SRAMs 0.773)
and 3.577 mW of SRAM power in the workload, against 2.542 and 3.577 mW on
trial 17C's tree database, which bears out judging the power at the tree.

8. Open and Not Checked
=======================

* Trial 17F, whose tree rules and RTL are those of main, was judged at the
  tree only, not routed. Its idle figure (1.840 mW) is the only one under
  the target of 2.0 mW, and it rests on placement parasitics.
* Trial 17G (17C's tree, without the delay chain downsizing and the gated
  configuration registers) is the only routed database of this release, and
  only sign-off's timing, clock and power checks ran on it.
* The clean rebuild of the release commit, the whole sign-off run with
  ``--record``, ``--release`` and every own check on it are still to come.
* The SRAM gate rule is checked on the RTL, not on the final netlist.
* The stages before routing read the SDC before their parasitic estimates.

The clean rebuild, the whole sign-off run, the own checks and the release
run followed as run 18 (runs/18), on trial 17F's tree, which the rebuild
repeated byte for byte.
