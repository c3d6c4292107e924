.. ============================================================================
.. 12_route_closure.rst -- power grid, router markers and routing trials
.. ============================================================================

===============================================
Run 12: Power Grid, Router Markers and Routing
===============================================

1. Static Drop at the SRAMs
===========================

The IR check of run 11 read 4.50% on VDD (31.5 mV at ``u_seed_mem``). The
same analysis was repeated with OpenROAD's ``analyze_power_grid`` on run
11b's final database, with the instance powers of that sign-off run and
sources along the M9 straps, and it gave the same 4.50%. Its resistor
currents showed the path. The seed and state SRAMs drew their current from
M8 through the only core M7 strap near them (x = 138 um), then east along
about 10 um of 0.288 um M6 straps, and down through a few V5 cuts to the
macros' M5 straps. The second worst spot was the rail at y = 70.47 um,
which lies on the bottom edge of the reader SRAMs' 2 um grid halo. The core
M5 straps ended at the halo, so that rail got no vias along the 37 um under
``u_buf0.u_bank1`` and ``u_buf1.u_bank0`` and dropped 21 mV.

Each change was tried on the same database before the floorplan was
changed. The table gives the worst VDD drop.

=====================================================  ===========
Grid                                                   Worst drop
=====================================================  ===========
Run 11 grid                                            4.50%
M7 straps over each SRAM (pairs 0.256 um apart)        3.05%
and the core grid ending 1.8 um below the SRAMs        1.36%
with the M7 pairs spread evenly (as committed)         1.58%
=====================================================  ===========

On run 12's placement, with the same instance powers where the names
matched, the worst drop was 1.56% with the core M5 straps at 5.4 um and
1.57% at 10.8 um. No 10 um square of the rows dropped more than 1 mV
further at the wider pitch. These figures are estimates, because the SRAM
powers rest on their typical-only views.

2. Router Markers of Run 11
===========================

The 21,122 markers that run 11b's router left after pass 0 were set against
the cells under them. Cells with many or wide M1 pins carried most of them,
in the window logic and elsewhere:

============  =======  ================
Cell          Count    Markers per cell
============  =======  ================
AO221x1       541      2.4
ICGx1         186      2.2
OA33x2        1,245    2.2
OA222x2       485      1.8
BUFx12        882      1.2
OA22x2        2,902    0.75
AO21x1        3,827    0.28
INVx1         3,730    0.02
============  =======  ================

The markers stood twice as densely within 0.3 um of the M5 straps as
elsewhere (2,028 against about 1,100 in each 0.3 um band of the 5.4 um
pitch), and four times as densely on M3. Each M5 strap stacks V2 to V4
down to every rail of its net, which takes an M4 track in every row. Nine
in ten markers were on M2, mostly end-of-line keep-outs between the pin
access wires of neighbouring nets (6,969).

3. Routing Trials
=================

Each trial is a full flow run of the same netlist, stopped or left running
in detailed routing. Every trial from E on has the new grid at the SRAMs.
The table gives the router's markers after pass 0, on seven threads (run
11b on fourteen), and the M2 wire and vias at that point.

=====  ===============================================  =======  ========  =======  ======
Trial  Change from the row above                        Markers  M2 wire   Vias     Pass 0
=====  ===============================================  =======  ========  =======  ======
11b    run 11, one free site right of every cell        21,122   82.3 mm   576,225  26 min
E      free sites on both sides of pin-heavy cells      20,377   81.2 mm   570,753  33 min
G      the windows spread before legalization           20,161   80.5 mm   562,036  32 min
J      global route adjustment M2 0.7, M3 0.5, M4 0.25  16,021   52.0 mm   542,124  28 min
H      core M5 straps at 10.8 um                        14,744   51.6 mm   535,920  27 min
K      M2 0.85, M4 0.3 (not taken)                      14,169   29.7 mm   541,431  27 min
=====  ===============================================  =======  ========  =======  ======

The global route adjustment gave most of the gain. It halved the M2 wire
and left a fifth fewer markers, with 2% fewer vias. K moved M2 further but
gained only 4%, so H's settings were kept. A few other steps did not act as
intended. The global placer does not read ``set_placement_padding``, so the
free sites of E act only from legalization on. A lower routability target
(``-routability_target_rc_metric 0.8``) inflated no cell, because no tile
of the placer's estimate exceeds its capacity (the top 0.5% stand at 0.94).
``global_placement -incremental`` does nothing once every cell is placed
(``GPL-0156``), so the second placement of the windows starts from the
first with ``-skip_initial_place``. The spreading took the density in the
middle of each window from 46% to 37% and barely moved the count after
pass 0. The markers after the later passes still gather over the windows.

Trial H was left to run. Its passes on seven threads are listed below.

====  =======  ======
Pass  Markers  Time
====  =======  ======
0     14,744   27 min
1     2,752    41 min
2     2,148    30 min
3     223      28 min
4     54       18 min
5     37       26 min
6     24       18 min
7     19       15 min
====  =======  ======

Run 11b's router stood at 21,122, 6,169 and 5,450 after passes 0 to 2, on
fourteen threads. From pass 4 on only a
few regions hold markers, and the router works on about one thread. Route
12H was still running after pass 7, so it has no database yet and no
sign-off run read it.

4. Sign-off
===========

The flow of 12H was run a second time (12N, commit 289b21a) with the router
stopped after pass 0 (``ROUTE_END_ITER=0``), and with fill, GDS, netlist
and SPEF from ``finish.tcl``. Its pass 0 gave the same 14,744 markers on
twelve threads. ``signoff run signoff/fal.toml -j 10 --record`` read it::

    SIGNOFF FAIL fal (not signed off): 21 passed; failed: ir, clocks,
    electrical; open: routing, drc, lvs, slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

ir and electrical failed only on their pending rows (``nothing fails under
the pending row``), which were removed. clocks failed on the clock slew at
TT (``slew/func/TT: 61.421 ps (at most 60), u_skew.F[16]_reg/CLK; 5 of 5391
pins over``), which now stands in the pending list. The table gives the
figures that changed from run 11.

============================  ====================  ====================
Figure                        Run 11b (f902e6e)     Run 12N (289b21a)
============================  ====================  ====================
IR drop, VDD                  4.50% (31.5 mV)       1.59% (11.1 mV)
IR drop, VSS                  1.77%                 1.50%
Setup, SS                     +22.9 ps              +11.3 ps
Hold, FF                      -0.5 ps, 1 endpoint   -3.9 ps, 5 endpoints
Slew over 0.32 ns             17 to 19 pins         none
Clock slew, TT                56.2 ps               61.4 ps (5 pins)
Router markers                21,122                14,744
Sign-off DRC                  156 M4 bends and      215, of them 28 M4
                              more                  bends
LVS shorts                    777                   535
Wire length                   339 mm                322 mm
Power, workload at TT         50.16 mW              49.90 mW
============================  ====================  ====================

The hold misses (``fe1_sample[12]`` to ``u_stitch1.sample_q[12]_reg/D``)
and the clock slew stand on the unfinished route, whose repair the flow
leaves to a marker-free database. The flow's own view of the extracted
layout read -3.4 ps of hold at FF before that repair. The drop now peaks at
the state and seed SRAMs, as in the trials of section 1.

The project's own checks passed on 12N's netlist, database and SPEF:

=================================  ==================  ==========  ======
Check                              Measured            Limit       Result
=================================  ==================  ==========  ======
Scan shift, nine chains            0 mismatches        0           pass
Four-state reset, idle and after   no control output   none        pass
shift                              unknown
Skew, SS / FF / TT                 62.8 / 46.2 /       80 ps       pass
                                   50.8 ps
Port registers from the mean,      22.1 / 17.3 ps      30 ps       pass
SS / FF
Flops behind clock gates           95.4%               92%         pass
SLVT share of cells                0.03% (15)          35%         pass
Starting utilization               45.48%              46 +- 1%    pass
Idle against sustained power, TT   9.55% (1.714 of     15%         pass
                                   17.946 mW)
=================================  ==================  ==========  ======

The power figures rest on the SRAMs' typical-only views and are estimates.

5. Next Fixes
=============

* Let the router run to its end. Route 12H lost about a third of its
  markers a pass from pass 4 on, at 15 to 26 minutes a pass on about one
  thread, so a full route needs its own run of four to six hours.
* Then the routed repair closes the hold misses and the clock slew on the
  extracted wiring, and the whole sign-off run reads the finished layout.
* The markers that stay longest gather over the window select logic.
