.. ============================================================================
.. runs.rst -- table of flow runs of the fal block
.. ============================================================================

=========
Run Table
=========

Each row is one run of the flow on the full design. Timing is at the SS corner
in func mode with the 5% derates, the uncertainties, scan flops and clock
gates in, ideal clocks and placement parasitics, unless the row says
otherwise. Hold is at FF. Figures that rest on the typical-only SRAM views are
estimates. A record of each run that decided something is linked in the last
column.

====  ========  =========  ==========  =========  ==========  ========  ======  ============  ====================
Run   Commit    Stage      WNS (ps)    TNS (ps)   Hold (ps)   Overflow  DRC     Area (um2)    Record
====  ========  =========  ==========  =========  ==========  ========  ======  ============  ====================
01a   cd6f683   synthesis  -152        n/a        n/a         n/a       n/a     4,101         01_first_synthesis
01b   3898250   synthesis  +110        0          n/a         n/a       n/a     5,486         01_first_synthesis
02a   3898250   placement  -83.7       -1,029     not read    n/a       n/a     6,077         02_nco_select
02b   1a22dfc   placement  +61.8       0          -23.0       n/a       n/a     6,154         02_nco_select
03    1218647   placement  +75.6       0          -24.2       n/a       n/a     6,162         03_floorplan_46
06    (trial)   cts        -181.6      -528       +7.1        n/a       n/a     6,518         06_clock_tree_trial
07    96152ab   placement  +63.8       0          -21.3       n/a       n/a     5,927         06_clock_tree_trial
08    e31fb78   cts        +3.0        0          +7.7        n/a       n/a     6,568         08_clock_tree
09a   e31fb78   route      +0.1 (grt)  0          +10.0       0         26,042  6,575         09_route_trials
09b   e6f4f99   route      +2.8 (grt)  0          +10.0       0         21,816  6,575         09_route_trials
10    e6f4f99   sign-off   not timed   n/a        not timed   n/a       n/a     6,568         10_first_signoff
11a   b28b1e5   cts        +1.9        0          +8.5        n/a       n/a     6,407         11_scan_order_route
11b   81bdd13   route      +1.3 (grt)  0          +10.1       0         21,122  6,431         11_scan_order_route
11b   f902e6e   sign-off   +22.9       0          -0.5        0         21,122  6,431         11_scan_order_route
12E   (trial)   route      +2.6 (grt)  0          +10.0       0         20,377  6,407         12_route_closure
12G   (trial)   route      +1.2 (grt)  0          +10.1       0         20,161  6,404         12_route_closure
12J   (trial)   route      +1.1 (grt)  0          +10.1       0         16,021  6,404         12_route_closure
12K   (trial)   route      +1.3 (grt)  0          +10.0       0         14,169  6,404         12_route_closure
12H   289b21a   route      +0.2 (grt)  0          +10.0       0         19      6,404         12_route_closure
12N   289b21a   sign-off   +11.3       0          -3.9        0         14,744  6,406         12_route_closure
13    0e35ec8   route      not timed   n/a        not timed   0         19      n/a           13_routed_repair
13B   (trial)   repair     +10.7       0          +0.6        n/a       15,080  n/a           13_routed_repair
13C   (trial)   repair     +10.7       0          +0.6        n/a       15,080  n/a           13_routed_repair
13D   (trial)   repair     +12.1       0          +4.2        n/a       14,929  n/a           13_routed_repair
14    d53231a   sign-off   +12.8       0          -4.4        0         7       6,406         14_finished_route
15A   (trial)   repair     +12.2       0          +1.6        n/a       0       n/a           15_routed_repair
15B   (trial)   repair     +12.5       0          +1.6        n/a       0       n/a           15_routed_repair
15    ab53646   sign-off   +12.5       0          +9.9        0         0       6,427         15_routed_repair
16A   (trial)   cts        +3.9        0          +8.9        n/a       n/a     n/a           16_clean_rebuild
16B   (trial)   repair     n/a         n/a        n/a         n/a       0       n/a           16_clean_rebuild
16C   (trial)   cts        +1.5        0          +8.7        n/a       n/a     n/a           16_clean_rebuild
16    f87af17   sign-off   +12.0       0          +3.2        0         0       6,460         16_clean_rebuild
17A   (trial)   cts        +3.7        0          +7.3        n/a       n/a     6,320         17_release_1_1
17B   (trial)   cts        +3.6        0          +8.1        n/a       n/a     6,360         17_release_1_1
17C   (trial)   cts        +3.7        0          +8.1        n/a       n/a     6,357         17_release_1_1
17D   (trial)   cts        +6.6        0          +8.8        n/a       n/a     6,353         17_release_1_1
17E   (trial)   cts        +7.9        0          +8.0        n/a       n/a     6,348         17_release_1_1
17F   64f61b7   cts        +3.0        0          +8.3        n/a       n/a     6,437         17_release_1_1
17G   ad70f18   sign-off   +20.1       0          +10.0       0         0       n/a           17_release_1_1
18A   0880957   sign-off   +4.9        0          +10.1       0         0       6,448         18_release_1_1
18    d5299d5   sign-off   +11.5       0          +10.1       0         0       6,448         18_release_1_1
19A   6a7afcb   route      not read    n/a        not read    0         2       n/a           19_release_1_2
19A   6a7afcb   sign-off   +11.5       0          +10.1       0         0       6,448         19_release_1_2
19D   d98ff6a   sign-off   +11.0       0          +10.1       0         0       6,450         19_release_1_2
21a   e5ef14a   placement  -261.2      not read   -21.1       n/a       n/a     not read      21_release_1_2
21b   c0786f2   placement  -73.0       not read   -20.9       n/a       n/a     not read      21_release_1_2
21    aa945d9   placement  -10.7       -42.3      -20.8       n/a       n/a     6,067         21_release_1_2
21    aa945d9   cts        +2.2        0          +9.0        n/a       n/a     not read      21_release_1_2
21    aa945d9   route      +10.9       0          -1.4        0         0       n/a           21_release_1_2
21    b9907ac   sign-off   +16.5       0          +8.6        0         0       6,604         21_release_1_2
22    d60848d   placement  -18.6       -216.9     -21.0       n/a       n/a     6,065         22_release_1_2
22    d60848d   cts        +9.4        0          +8.7        n/a       n/a     not read      22_release_1_2
22    d60848d   route      -6.3        -6.3       -0.1        0         1       n/a           22_release_1_2
22A   f6af789   sign-off   +11.9       0          +9.6        0         0       6,598         22_release_1_2
22    31dc1af   sign-off   +11.8       0          +10.0       0         0       6,598         22_release_1_2
====  ========  =========  ==========  =========  ==========  ========  ======  ============  ====================

Run 22 lays out release 1.2 from the RTL of commit d60848d. Its route row
is the routed repair's reading of the extracted route before any repair,
with the router's markers after pass 7. Row 22A is the whole sign-off run
on its first final database (SIGNOFF FAIL on the clock slew at TT); row 22
is the repair of commit 78b23ee on the same route, with the whole sign-off
run, the own checks and the release run of commit 31dc1af (SIGNOFF PASS).
Their DRC column counts sign-off's routing violations and their area is
sign-off's cell area.
Run 21 lays out release 1.2 from its RTL. Rows 21a and 21b are placements
of earlier forms of the position test, stopped after placement; run 21 is
the run of commit aa945d9 (runs/21, section 1).
Rows 19A are release 1.1 rebuilt on this machine from a fresh clone, at the
route (router markers after the last pass) and through the whole sign-off
run on its final database (runs/19, section 2), as the start of the release
1.2 ECO trials. Row 19D is the ECO of commit 8c74fce on 19A's final
database with the whole sign-off run of fal_eco1 at commit d98ff6a (SIGNOFF
PASS, runs/19, section 4); its DRC column counts sign-off's routing
violations and its area is sign-off's cell area.
Run 18 is the clean rebuild of release 1.1. Row 18A is the flow of commit
0880957 from a fresh clone with an empty build folder, through the whole
sign-off run (SIGNOFF PASS, setup below the release's +10 ps). Row 18 is
the routed repair of commit dd127eb, with a setup margin, on 18A's route,
with the whole sign-off run, the own checks and the release run of commit
d5299d5 (SIGNOFF PASS). Their DRC column counts sign-off's routing
violations and their area is sign-off's cell area.
Rows 17A to 17F are clock-tree trials of release 1.1 with the SRAM clock
gates, each timed by the flow on placement parasitics after the tree's
repair, with the tree stage's cell area; 17A to 17E share commit d860308's
placement and 17F places the netlist with the configuration registers gated.
Row 17G routes 17C's tree, repairs it with the repair stage of commit
ad70f18 and gives sign-off's timing, clock and power checks on its final
database (the rest of sign-off was not run); its DRC column is the router's
and the repair's markers.
Run 16 is the clean rebuild of release 1.0: the flow of commit 3725a71
from a fresh clone with an empty build folder, and the sign-off run and own
checks of commit f87af17 (SIGNOFF PASS); its DRC column counts sign-off's
routing violations and its area is sign-off's cell area. Rows 16A and 16C
are the clock tree of the same placement before and after the SRAM clock
buffers were chosen by measured latency, and 16B is round 1 of the routed
repair with the rule nets routed in a call of their own, on a copy of run
14's route (its DRC column the router's markers).
Run 15 is the routed repair of run 14's route in two rounds, with the
finish and the whole sign-off run (SIGNOFF PASS); its DRC column counts
sign-off's routing violations (the DRC deck found none) and its area is
sign-off's cell area. Rows 15A and 15B are trials of the repair's first
round on copies of the same route, with and without the nets near the
markers routed again; their timing is the flow's on its extraction after
round 1 and their DRC column the router's markers.
Run 14 routed run 12N's clock-tree database to pass 7 (19 markers), and
its routed repair broke in the ECO route, so its row is the whole sign-off
run on the route as the router left it: DRC counts sign-off's routing
violations (the DRC deck found none), area is sign-off's cell area.
Run 13 routed run 12N's clock-tree database to pass 7 with 12 threads and
left no database (runs/13). Rows 13B to 13D are trials of the routed
repair on run 12N's layout, with its ECO route stopped after the first
pass; their DRC column counts the router's markers, most of them 12N's
own, and their timing is the flow's on its own extraction.
Runs 08 to 12 time propagated clocks. The rows of run 12 are trials of the
placement, grid and global-route settings on one netlist, with markers after
the router's first pass (12H after pass 7, and still running). Row 12N is
the whole sign-off run on 12H's flow with the router stopped after its first
pass. Their area is the cell area after the clock tree, and 12N's the sign-off count. Row 11b's sign-off line is the
whole sign-off run on the layout whose router stopped after its first pass
(hold at FF on one scan input path). Rows 09a and 09b give the slack of
the repair on global-route parasitics and the markers after the router's
first pass, and neither route finished. Their area is run 08's with the 0.1%
that the repair reported (174 and 180 hold buffers). Run 10 is the
whole sign-off run on the clock-tree layout without wires, so its timing
checks did not run.
Run 06 was a trial of the clock-tree scripts on a copy of run 02b's database,
with propagated clocks. Run 07 is the 46% floorplan with the scan chains
stitched during placement. Area is the
standard-cell area of the stage (synthesis without scan flops,
placement with them, taps and SRAMs apart). Overflow and DRC counts start
with global and detailed routing. Run 01a used flat ABC mapping at DEPTH 64;
every later run is at DEPTH 96 with per-unit mapping.
