.. ============================================================================
.. 11_scan_order_route.rst -- scan order by clock net and the routed block
.. ============================================================================

=========================================
Run 11: Scan Order by Clock Net and Route
=========================================

1. Changes
==========

Three flow changes followed runs 09 and 10, and the RTL stayed frozen.

* Synthesis keeps bus ports as vectors (commit 8372719), so the netlists have
  the RTL's ports. The own checks bind the netlist directly and compare its
  ports with the RTL's.
* Within each chain strip the scan stitcher keeps the flops of one clock net
  together (a gate output or the free clock), in the order in which the
  serpentine first meets them. Every cell keeps one free site on its right
  from global placement on, at a density target of 0.55 (commit b28b1e5),
  which the placer raises to the 0.59 that the padded cells need.
* The two window arrays are mapped to word registers before generic
  synthesis (commit 81bdd13). Yosys's memory pass had joined their
  constant-address reads into 256-bit words and named the flops after those
  words, so the netlist's ``u_window0.entry[1][0]`` held entry 32 and the
  rtl check paired 32 flops of each window with the wrong entries.

2. Clock Tree
=============

The whole flow ran to the tree twice, once on each commit (11a on b28b1e5,
11b on 81bdd13), with ``clock_report.tcl`` on placement parasitics. Run 08
is the committed flow before these changes. A hold cell counts against the
shift paths when it drives an SI pin, directly or through other hold cells.

==================================  ==========  ==========  ==========
Figure                              Run 08      Run 11a     Run 11b
==================================  ==========  ==========  ==========
Cells after the tree                47,500      45,313      45,597
Hold cells in all                   4,369       2,208       2,627
Hold cells on shift paths           2,754       218         228
Worst setup slack, SS               +3.0 ps     +1.9 ps     -1.1 ps
Worst hold slack, FF                +7.7 ps     +8.5 ps     +8.3 ps
Core skew, SS                       56.5 ps     61.2 ps     71.0 ps
Core skew, FF                       39.9 ps     38.2 ps     42.6 ps
Port registers from the mean, SS    23.0 ps     18.2 ps     16.4 ps
==================================  ==========  ==========  ==========

Ordering by clock net removed nine tenths of the shift hold cells. The skew
at SS rose to 61.2 and 71.0 ps, still within the 80 ps limit. Its cause was
not analysed, and the two runs differ only in the register names of the
windows and the placement that follows from them. The -1.1 ps of run 11b
stands at the end of the tree stage and is repaired on global-route
parasitics in the route stage.

3. Route
========

Global routing of run 11b ended without overflow (M2 56.7%, M3 45.4%, M4
31.4% of the adjusted capacity used), and the repair on global-route
parasitics ended at +1.3 ps setup at SS and +10.1 ps hold at FF (37 hold
cells). The router then ran uncapped on fourteen threads. Each
line below is the marker count at the end of a pass.

====  ===========  =======  =====================================
Pass  Rip-up mode  Markers  Time
====  ===========  =======  =====================================
0     all          21,122   24 min
1     all           6,169   41 min
2     all           5,450   41 min
3     markers      4,500    stopped at 40% after 13 min
====  ===========  =======  =====================================

After pass 2 the markers were still mostly end-of-line rules on M2 to M4
(eolKeepOut 1,599 on M2, 571 on M4, 268 on M3; EOL 349 on M2) and
spacing on M3 (631). Wire length was 338,316 um and the design had 567,892
vias. At 20 to 40 minutes a pass and a few hundred markers fewer each
time, the route could not end within this pass, so it was stopped, and the
route stage was run again with ``ROUTE_END_ITER=0``: its layout stops after
pass 0 and carries the sign-off run below.

The first route of run 11a (commit b28b1e5, ten threads) ended pass 0 with
21,368 markers after 34 minutes, and was stopped during pass 1 with the
trial of the old placement, which had shown 9,755 markers at 70% of
pass 0. The padding and the lower density therefore did not change the
count after pass 0 (21,816 in run 09b), and the shorter passes come from
the thread count and an otherwise idle machine.

The markers after pass 0 gather where the two window register files stand.
Counted in 20 um squares of the die, the densest square (x 80 to 100 um,
y 40 to 60 um, over the flops of ``u_window1``) holds 2,448 markers and the
squares over ``u_window0`` 1,000 to 1,900 each, while the squares beside
the SRAMs hold under 200. Standard cells fill 50 to 58% of each square in
the lower 60 um of the core, where the logic lies, and 7 to 37% of the
channels between the SRAMs. 1,203 markers involve a supply net, mostly M3
spacing to the via stacks between the M2 rails and the M5 straps (639).

4. Sign-off
===========

``signoff run signoff/fal.toml -j 10 --record`` read the finished layout of
run 11b (router stopped after pass 0, fill, GDS by KLayout, extraction) at
commit 81bdd13 with ``finish.tcl`` of f902e6e. It took about 12 minutes. The
verdict was::

    SIGNOFF FAIL fal (not signed off): 15 passed; failed: power, drc,
    corners, parasitics, clocks, sdc, constrained, exceptions, record;
    open: routing, ir, lvs, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults

Power, corners, parasitics, clocks, sdc, constrained, exceptions and record
failed only on their pending rows (``nothing fails under the pending row``),
which were removed. The table below gives the items that miss.

============  ======================================================
Check         Tool's line
============  ======================================================
slack         ``hold/func/FF: -0.000486 ns (at least 0), scan_in[0]
              to u_seq.entry_coarse[3][1]_reg/SI; 1 of 11304
              endpoints miss``, and the same in shift mode
electrical    ``slew/func/FF: 19 pins over; worst _71184_/A2 0.3452
              ns (at most 0.32)``, 17 to 19 pins at each corner and
              mode, on net1837 (a BUFx10 driving 70 pins)
ir            ``drop/VDD: 4.501 % (at most 3), 31.5 mV at
              u_seed_mem.u_macro (149.212, 103.68)``; VSS 1.77%
routing       the router's markers, by rule and layer
drc           ``rule/M4.AUX.3: 156 of 'M4 may not bend'``, M4.S.1 116,
              M4.S.2 188, M5.S.2 38 and smaller counts, inside the
              window logic
lvs           ``777 shorts: VDD to VSS to _01260_ ...``
============  ======================================================

Setup was met in both modes at every corner, worst +22.9 ps at SS
(``u_addr.first_i3_reg`` to ``u_timing.sum_b_q[9]_reg``). Hold was met
everywhere but the one scan input path, with +6.4 ps at SS and TT on a
shift path. Every port register lies within 20.3 ps of the mean core
arrival at SS (the check's bar is 47.05 ps), and the clock slew is at most
56.2 ps at TT against 60. The workload draws 50.16 mW at TT with all pins
annotated. gatesim (22 items) and rtl (7 items) passed, the latter with
every window register paired.

5. Own Checks
=============

The project's own checks ran on the same final netlist, database and SPEF.

=================================  ==================  ==========  ======
Check                              Measured            Limit       Result
=================================  ==================  ==========  ======
Scan shift, nine chains            0 mismatches        0           pass
Four-state reset, idle and after   no control output   none        pass
shift                              unknown
Skew, SS / FF / TT                 75.7 / 50.7 /       80 ps       pass
                                   57.4 ps
Port registers from the mean,      17.5 / 14.5 ps      30 ps       pass
SS / FF
Mean insertion, SS / FF / TT       525.6 / 302.2 /     none
                                   382.8 ps
Flops behind clock gates           95.4% (5,142 of     92%         pass
                                   5,391)
SLVT share of cells                0.03% (15)          35%         pass
Starting utilization               45.52%              46 +- 1%    pass
Idle against sustained power, TT   8.99% (1.640 of     15%         pass
                                   18.232 mW)
=================================  ==================  ==========  ======

The power figures rest on the SRAMs' typical-only views and are estimates.
The SRAMs draw 6.49 mW while idle, as in run 10.

6. Next Fixes
=============

* Spread the window register files. Their select logic holds most markers
  at 50 to 58% local cell density, while the channels between the SRAMs
  stay under 40%. A lower density target cannot do it: with one free site
  beside each cell the cells need 59% of the core left beside the SRAMs,
  and the placer raised both 0.55 and a trial 0.45 to that uniform density
  (``GPL-0302``), giving the same placement square for square. Padding on
  the window select cells alone, in place of every cell, and keeping the
  channels open to logic are the next trials; judge them by the markers
  after pass 0 and by the count after pass 2.
* Then route to zero markers. At 20 to 40 minutes a pass on fourteen
  threads, a full route needs a pass of its own in the flow's time plan.
* On a clean route the routed repair closes the 0.5 ps hold miss on
  ``scan_in[0]`` and the slew of net1837 on extracted parasitics.
* Strengthen the grid at the seed SRAM in the north-east corner, where VDD
  drops 4.50%, for example with M7 and M8 straps over its channel or a
  denser macro grid.
