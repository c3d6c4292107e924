.. ============================================================================
.. 15_routed_repair.rst -- why the ECO route broke, and the routed repair
.. ============================================================================

===========================================
Run 15: the ECO Route Mended, Routed Repair
===========================================

Run 15 starts from run 14's route (``build/fal/5_route.odb``, 19 router
markers after pass 7, kept in the build folder) and runs the routed repair
again after two causes of the broken ECO route of runs/14 were found.

1. Extraction Drops the Router's Patches
========================================

Run 14's repair stage read the routed database, extracted it with
``extract_parasitics``, repaired timing on that extraction and then ran
the ECO route in the same OpenROAD session. A probe on run 14's route
counted the wire codes of every net before and after the extraction:

===========================  ==========  ==========
Wire codes (every net)       Before      After
===========================  ==========  ==========
All codes                    3,107,851   1,387,740
Rectangles (patches)         95,284      0
===========================  ==========  ==========

Extraction rewrites the wires in memory and drops every patch that the
router had added at the pin accesses, as the sign-off tool's layout help
warns (write the database before extraction). The ECO route then read a
database whose patched pin accesses were broken again: 1,472,220
violations after pass 0 in run 14, single-net markers of 18 nm on M2 and
M3 all over the die (``net263``, ``net5064``), and a pass 0 of 24 min
where the fresh database needs about 3.

So no session of the stage both extracts and routes any more: the stage
(``flow/fal/route_repair.tcl``) starts an OpenROAD session for each
extraction (``route_extract.tcl``, which writes the SPEF and the report)
and one for each round (``route_round.tcl``, which reads the database
fresh with the SPEF of the same wiring, repairs, routes and writes the
database).

2. Double Spacing of the Root Clock Nets at the Rails
=====================================================

Trial 14B (runs/14) routed only the 17 nets named at the 19 markers, on
a database that no extraction had touched, and still left 1,083 markers,
1,052 of them M1 and M2 spacing between root clock nets and the VDD and
VSS rails. The tree's 418 root nets carry a non-default rule of double
spacing, on M1 and M2 too (36 nm against 18). The markers' boxes are
18 nm gaps between those nets' pin-access shapes and the rails: legal by
the technology's rules (the DRC deck found no violation on run 14's GDS),
and none of them among the main route's 19 markers or sign-off's 7
violations on run 14, but counted by the ECO route.

``route_again`` (``flow/fal/route_common.tcl``) now lifts every
non-default rule for the ECO call and gives it back afterwards to each
net whose wires were kept. A root net that the call routes again keeps
the default spacing of its new wires; on run 14's route these were the 8
clock nets named at the markers, ``core_clk`` among them (its root net ran
beside ``scan_en``).

3. Legalization and the Round's Nets
====================================

Around the legalization after repair, every cell that repair left as it
was is locked, so that only new, resized and moved cells move and no kept
wire loses its pin (sign-off's closing advice for an ECO). Round 1 on run
14's route then changed 543 nets, where run 14's round with every cell
free had changed 1,314.

4. First Attempt: Passes 0 to 2, Nets near the Markers
======================================================

The stage as first restructured stopped the ECO route after pass 2 and
removed the wires of every signal net within 1 um of a marker, as in
runs/14 (12 router threads):

===============================  ============  ==============
Figure                           Round 1       Round 2
===============================  ============  ==============
Nets changed by repair           543           12
Signal nets near markers         223           1,836
Markers after passes 0, 1, 2     2,566 / 171   7,294 / 853
                                 / 108         / 459
ECO route                        7 min 9 s     9 min 4 s
Setup / hold after extraction    +12.2 /       +10.5 / +9.5 ps
                                 +1.6 ps
Worst clock slew at TT           46.4 ps       46.4 ps
===============================  ============  ==============

The ECO route no longer broke and its pass 0 took 3 min 19 s, but it
stopped with markers left, and the 1,836 nets around round 1's 108
markers made more of them in round 2. Timing and clock slew were met.

5. Trials 15A and 15B: Passes to 10
===================================

With passes as short as that, the ECO route may go on into the router's
own ripup passes (3 and later). Trials 15A and 15B ran the stage on
copies of run 14's route side by side at 7 threads each, both with
``REPAIR_END_ITER=10``, 15A with the nets within 1 um of the markers and
15B without (``REPAIR_NEAR`` 1 and 0):

===============================  ===============  ==============
Round 1                          15A (1 um)       15B (none)
===============================  ===============  ==============
Nets with wires removed          501              284
Markers after each pass          2,566 / 171 /    355 / 12 / 13
                                 108 / 4 / 0      / 0
ECO route (7 threads)            15 min 22 s      13 min 37 s
Setup / hold after extraction    +12.2 / +1.6 ps  +12.5 / +1.6 ps
Worst clock slew at TT           46.4 ps          46.4 ps
===============================  ===============  ==============

Both rounds ended at 0 markers, 15B with fewer nets routed again, so the
stage keeps no nets near the markers by default (``REPAIR_NEAR ?= 0``)
and routes to pass 10 (``REPAIR_END_ITER ?= 10``); the router stops
sooner once no marker is left. Hold at +1.6 ps called for round 2 in both.
Round 2 of 15B showed a fault of the stage: its 12 changed nets were all
new, none had a wire to remove, and ``route_again`` skipped the route
when no wire had been removed, so the hold buffers stayed unrouted (hold
-19.2 ps on the extraction). It now routes whenever a signal or clock
net is named. Trial 15A was stopped in its round 2.

6. Run 15: Repair, Finish and Sign-off
======================================

``make final ROUTE_THREADS=12`` with commit ab53646's flow ran the repair
stage on run 14's route (route and earlier stages kept in the build folder;
their stamps matched the committed inputs, so make ran none of them again)
and the finish:

==============================  ============  ============  ============
Figure                          Before        Round 1       Round 2
==============================  ============  ============  ============
Setup (SS), extracted           +12.8 ps      +12.5 ps      +12.5 ps
Hold (worst corner), extracted  -4.0 ps       +1.6 ps       +9.9 ps
Worst clock slew at TT          61.0 ps       46.4 ps       46.4 ps
Router markers                  19            0             0
Nets changed by repair          n/a           543           12
Nets with wires removed         n/a           284           0
Markers after each pass         n/a           355 / 12 /    18 / 0
                                              13 / 0
==============================  ============  ============  ============

Round 1 moved the clock driver ``clkbuf_4_15_0_gclk_align_regs`` by 44.9 um
to its registers and ``scan_en`` to the third M5 track from ``core_clk``,
added 2 slew buffers and 273 hold buffers, and locked the 45,303 cells that
it left as they were during legalization. Round 2 ran because hold was
under 5 ps: 12 nets, all new. Whole stage, with its four extraction and
round sessions: 27 min at 12 router threads.

``signoff run signoff/fal.toml -j 10 --record`` on the final database gave
**SIGNOFF PASS fal: 28 passed** (not applicable: frozen, antenna, rebuilt,
levels, faults, record). A first run had failed only on the four pending
rows (routing, lvs, slack, clocks) under which nothing failed any more;
they were removed and the sign-off ran again.

==================================  ==========================================
Figure (sign-off)                   Value
==================================  ==========================================
Setup, SS, func                     +12.5 ps (shift: +741.4 ps)
Hold, FF, both modes                +9.9 ps (SS +24.0 ps, TT +15.6 ps)
Clock slew at TT                    46.4 ps
Core skew / port registers (SS)     62.6 ps / 22.0 ps
Router violations, opens, shorts    0
DRC deck                            0 violations (39 of 192 windows; 15,629
                                    markers in 16 rules that stock blocks
                                    break too, not judged)
Wire length, vias                   321,070 um on M2 to M7, 529,330
Placed cells, logic cells           45,585, 39,289
Power, bench workload               49.9 mW, 33.2 mW of it in the SRAMs
                                    (estimate: typical-only SRAM views)
Static IR drop                      1.59% (11.1 mV)
==================================  ==========================================

Sign-off's routing check noted that nets with a non-default rule were held
to the LEF's spacing, not to that rule's: it judges the technology's
rules, as section 2 found. The project's own checks on the same netlist
and database passed: scan shift through all nine chains, the four-state
reset (idle, and straight after a shift), measure (skew 62.6 / 45.7 /
49.9 ps at SS / FF / TT, port registers 20.9 ps SS and 17.7 ps FF, 95.4%
gated flops, 0.04% SLVT, 45.48% starting utilization) and power (idle
9.65% of sustained at TT, estimate: typical-only SRAM views).

``make handoff`` on run 15: 135.5 ps (SS) and 68.2 ps (FF) from
``fabric_clk`` to ``ahb_hresp`` at 1.44 fF, as on run 14 (the fabric tree
did not change).

7. What Stays Open
==================

* Why the main route accepts the root clock nets' pin access at 18 nm from
  the rails and its ECO mode does not is not known; the stage works around
  it by lifting the rules for the ECO call. The 8 root nets that round 1
  routed again (``core_clk``, ``_34494_``, ``_34501_``, ``clknet_0__01467_``,
  ``clknet_0__40002_``, ``clknet_0__40005_``, ``clknet_0__20637_``,
  ``clknet_0__39988_``) keep the default spacing.
* The whole flow was not run from a clean checkout to the end for this
  run: synthesis to the route come from the build folder, whose stamps
  match the committed inputs. ``make signoff`` in a clean checkout of
  commit 1caa931 rebuilt ``1_synth.v``, ``2_floorplan.odb``,
  ``3_place.odb``, ``4_cts.odb`` and ``chains.txt`` byte for byte as the
  build folder holds them (compared with ``cmp``), and the route is
  repeatable: runs 13 and 14 left marker reports byte for byte trial
  12H's.
