.. ============================================================================
.. 14_finished_route.rst -- finished route, routed repair and sign-off
.. ============================================================================

==================================================
Run 14: Finished Route, Routed Repair and Sign-off
==================================================

1. Route
========

Run 14 routed run 12N's clock-tree database (commit 289b21a's flow up to
the tree, kept in the build folder) with the committed route stage,
``ROUTE_END_ITER=7`` and 12 router threads. Global routing had no overflow
(26.0% of the resources used, 410,901 um). Detailed routing took 3 h 4 min
and peaked at 26.5 GB:

=====  ========  =================
Pass   Markers   Time (12 threads)
=====  ========  =================
0      14,744    23 min 23 s
1      2,752     35 min 24 s
2      2,148     27 min 30 s
3      223       20 min 52 s
4      54        16 min 8 s
5      37        24 min 29 s
6      24        19 min 58 s
7      19        16 min 26 s
=====  ========  =================

The marker report after pass 7 was byte for byte trial 12H's, as run 13's
had been. Passes 0 to 2 were slower than run 13's (16 min 52 s, 27 min 35 s
and 25 min 24 s), while other OpenROAD runs of up to four threads shared
the machine. The routed database was written this time
(``build/fal/5_route.odb``), and no antenna violation was found.

2. Routed Repair Bounded in Time
================================

On a routed database the router's passes 0 to 2 run in its INCR mode: only
the nets without wires are routed, and every other wire stays fixed. Pass 0
visits every region of the die (26 min 38 s at 12 threads in trial 13D),
passes 1 and 2 only the regions with markers, and pass 3 is the first that
rips up kept wires, in the regions of the markers. The router's own late
passes took 15 to 29 minutes each in run 13. The stage as committed before
this run stopped its ECO route after pass 3 and gave markers left a
second call with the nets near them, in each of two rounds: up to four
calls, each with a pass 0 over the die, or about four hours.

The stage now makes one ECO call a round, stopped after pass 2. The call
routes the nets that repair changed, the nets named at the markers, and
the signal nets of every cell within 1 um of a marker, so that a marker
between two wires finds both free. Clock nets near a marker keep their
wires unless a marker names them: 120 of the 343 nets within 1 um of run
13's 19 markers were clock nets, and their new wiring would move the clock
arrivals that repair has just timed. A second round, hold repair alone and
the markers left, runs when hold is under 5 ps or any marker is left after
the first. The Tcl of both rounds, the DRT-1231 retry and a route that
leaves no report ran against stubbed OpenROAD commands on run 12N's
database before this run.

3. Routed Repair: the ECO Route Broke
=====================================

The routed repair loaded the route with the three corners and extracted it:

==============================  ==========
Figure (before repair)          Value
==============================  ==========
Worst setup slack (SS)          +12.8 ps
Worst hold slack (FF)           -4.0 ps
Hold TNS (FF)                   -6.1 ps
Worst clock slew at TT          61.0 ps
Router markers                  19
==============================  ==========

Round 1 moved the clock driver ``clkbuf_4_15_0_gclk_align_regs`` by
44.9 um and ``scan_en`` to the third M5 track from ``core_clk``;
``repair_design`` found one slew violation and inserted 2 buffers in its
net, and ``repair_timing`` found 257 hold endpoints under the 10 ps margin
and inserted 273 hold buffers (repair's own figure afterwards: +10.0 ps).
1,314 nets changed and 223 signal nets lay within 1 um of the markers.

The ECO route read the design and its pin access without ``DRT-1231`` this
time, but its pass 0 ended at 24 min 22 s with 1,472,220 violations (0
after 20% of the regions, 569,254 after 30%), where trial 13B's pass 0 on
run 12N's layout had added 336 to that layout's own 14,744. The router
then printed ``Error2: bp.y() >= ep.y()`` for zero-length segments and
``pin not visited`` for nets such as ``_39856_`` and
``clknet_1_0__leaf__40013_``, and stopped with ``checkConnectivity break,
net net5683``. The stage failed and wrote no database. The cause was not
found. Against trial 13B, this call differed in its input (a route at 19
markers after pass 7, not at 14,744 after pass 0), in the two slew buffers,
in the 223 signal nets near the markers whose wires were removed, and in
stopping after pass 2 rather than pass 0.

Trial 14B then ran the ECO route alone on run 14's route (no repair, no
moved cell or pin): only the wires of the 17 nets named at the 19 markers
were removed, with the stage's procedures (``route_again``, passes 0 to 2,
12 threads). It did not break, but it left 1,240 violations after pass 0
(521 M1 and 531 M2 metal spacing), 1,098 after pass 1 and 1,083 after
pass 2, where the route had 19. The first ones listed are M1 and M2
spacing between clock nets such as ``clknet_0__34520_`` and the VDD and
VSS rails, around x = 14 to 24 um. So the ECO route of this flow makes new
markers at the rails even for a few nets, and the repair's round of
about 1,500 nets routed again made many more; why is the next
question.

So that the finished route could be signed off as the router left it, the
repair stage takes ``REPAIR_ROUNDS``: with 0 it extracts and reports the
route and passes it through unchanged. The finish stage and the sign-off
then ran on the route with ``REPAIR_ROUNDS=0``: its 19 markers, the hold
miss and the TT clock slew stand.

4. Hold Paths of Trial 13D
==========================

Trial 13D (runs/13) repaired hold with a 10 ps margin on a fresh
extraction, and the extraction after its ECO route gave +4.2 ps. Its paths
were read on 13D's database and extraction, and on 13C's (the trial's
input), each with the three corners loaded as the stage loads them:

* The worst endpoint after 13D was ``u_seed_mem.u_macro/wd_in[62]``, the
  seed SRAM's data input, at +4.2 ps (FF): ``u_seed_mem.wdata_q[62]_reg/QN``
  through one inverter, with the SRAM clock 27 ps after the launching
  flop's. Every other endpoint was at +8.9 ps or more.
* The same endpoint was already at +4.2 ps on 13C's extraction, before
  13D's repair, and 13D put no cell on its path. So the ECO route did not
  cost this margin: repair never made it.
* Repair on 13C's database reported 19 endpoints under the margin, 14 hold
  buffers and a final worst hold of +10.075 ps, and timed this endpoint at
  +12.0 ps. In its timer the flop's output net ``_18494_`` (an inverter
  beside it and a scan input 52 um away) had 9.46 fF of wire against 6.52
  fF extracted, with the same pins: repair had estimated the net again,
  perhaps after a change that it did not keep (not confirmed), and the
  higher estimate delayed the path by 8 ps.
* Reading the SPEF again after that repair gave +4.2 ps at ``wd_in[62]`` and
  +7.5 ps at ``u_seed_mem.u_macro/addr_in[6]``. A second
  ``repair_timing -hold -hold_margin 10`` on that found 2 endpoints, inserted
  nothing and again reported +10.075 ps.

So repair's own report can overstate hold: the figure to trust is the one
on the extraction after the ECO route, which the stage reports after each
round.

5. Hand-off Views
=================

``make handoff`` writes the abstract LEF, a Liberty timing model for SS and
one for FF, and copies of the netlist, SPEF, GDS and both SDCs
(doc/integration.rst). Each model comes from an OpenROAD run with only its
corner's libraries loaded, and from the functional SDC without
``set_driving_cell``. On run 12N's final database the three runs took 85 s
and gave 137.1 ps (SS) and 69.0 ps (FF) from ``fabric_clk`` to
``ahb_hresp`` at the smallest load of the table (1.44 fF).

6. Sign-off
===========

``signoff run signoff/fal.toml -j 10 --record`` on run 14's final database
(route passed through the repair stage, commit d53231a's flow) gave
SIGNOFF FAIL: 23 checks passed, drc failed only because nothing failed
any more under its pending row, and routing, lvs, slack and clocks were
open:

=============  ======  ==================================================================
Check          Result  Figure
=============  ======  ==================================================================
drc            fail    0 violations of the deck's 258 rules on 39 of the die's 192
                       windows (15,795 markers in 16 rules that stock blocks break too,
                       not judged); the check failed only on its stale pending row,
                       now removed
routing        open    0 of 45,435 nets open; 7 violations at two places: ``_29212_``
                       against ``net4748`` (M3 end-of-line and spacing) and ``_29415_``
                       (M2 short) at (18.1, 27.6) um, and ``_32034_`` against
                       ``_33083_`` (M3 short) at (25.5, 23.9) um
lvs            open    2 shorts, the two above; 0 of 45,437 nets open
slack          open    setup +12.8 ps (SS); hold -4.4 ps at FF, 8 endpoints, TNS
                       -8.5 ps, ``fe1_sample[12]`` to ``u_stitch1.sample_q[12]_reg/D``,
                       both modes; hold +8.3 ps SS, +2.9 ps TT
clocks         open    TT slew 61.0 ps against 60 at 5 pins (``u_skew.F[16]_reg/CLK``);
                       core skew 62.5 ps, port registers 22.1 ps at SS
=============  ======  ==================================================================

Sign-off's routing check found 7 violations, at two of the places of the
router's 19 markers; the router's other markers (spacing between clock
nets and the ``scan_en`` pin beside ``core_clk``) were not among them. The other figures
of the run: 45,304 placed cells (39,289 logic cells), wire length
320,827 um on M2 to M7, 527,894 vias, power 49.9 mW on the bench workload
(33.2 mW of it in the SRAMs, estimate: typical-only SRAM views), static IR
drop 1.59% (11.1 mV), 2.0 aligned samples per cycle. runs/signoff.csv
holds the recorded figures.

The project's own checks on the same netlist and database passed:
scan shift through all nine chains, the four-state reset, the measure
script and the power script.

7. Status
=========

The route is finished but for the two places above, and for the first
time the DRC deck passes on the routed GDS. What stands between the block
and SIGNOFF PASS is what the routed repair was to do: route the nets at
the two places again, repair hold by 4.4 ps at the FF corner, and move the
clock driver whose registers see 61.0 ps at TT. Its ECO route broke on
this route, so the next step is to find why before it runs again. The
hand-off views of run 14 were built with ``make handoff``: 135.5 ps (SS)
and 68.2 ps (FF) from ``fabric_clk`` to ``ahb_hresp`` at 1.44 fF.
