.. ============================================================================
.. 13_routed_repair.rst -- capped route and the routed repair
.. ============================================================================

=========================================
Run 13: Capped Route and Routed Repair
=========================================

1. Route Stopped After Pass 7
=============================

Run 13 starts from run 12N's clock-tree database (same netlist, placement
and tree, commit 289b21a's flow up to the tree) and routes with
``ROUTE_END_ITER=7`` and 12 router threads. The router's markers after each
pass were the same as trial 12H's at 7 threads, so the passes repeat
exactly across thread counts:

=====  ========  =================
Pass   Markers   Time (12 threads)
=====  ========  =================
0      14,744    16 min 52 s
1      2,752     27 min 35 s
2      2,148     25 min 24 s
3      223       23 min 11 s
4      54        18 min 23 s
5      37        28 min 43 s
6      24        21 min 7 s
7      19        16 min 40 s
=====  ========  =================

Detailed routing took 2 h 58 min and peaked at 26.3 GB. From pass 4 on, the
router used about three of its twelve threads: each pass waits for a few
regions whose searches take minutes each. The 19 markers after pass 7 were
line for line those of trial 12H after pass 7.

The OpenROAD run then stopped with a Tcl error in the line after the router,
before the database was written: ``route.tcl`` had changed on disk while
the run went on, and OpenROAD reads its script as it goes, so the rest of
the file was read from a shifted offset. Run 13 has no routed database. The
Makefile now runs each stage from a copy of ``flow/``, ``constraints/`` and
``rtl/`` taken when the stage starts.

2. Clock Slew at TT
===================

Sign-off's clock item failed on run 12N at 5 pins: 61.4 ps against 60 ps at
TT, at ``u_skew.F[16]_reg/CLK``. The same figure came out of OpenSTA on run
12N's final database and SPEF with the TT libraries, and only one net was
over 52 ps: ``clknet_4_15_0_gclk_align_regs``, a BUFx12 at (91, 70) um
driving eleven registers of ``u_skew`` at x = 119 to 125 um and y = 95 to
110 um. Its output slew was 12.9 ps, and 9.8 fF of wire took it to 55 to
61 ps at the registers, so the slew is the wire's and a larger driver would
not cure it. The routed repair now moves the driver of any clock net whose
slowest pin reads over 57 ps at TT (5% under the limit) to the middle of its
pins, and the net and the driver's input net are routed again. The repair
stage loads the TT corner for this.

3. Clock Port Spacing
=====================

One of trial 12H's 19 markers after pass 7 was an M5 spacing marker between
``core_clk`` and ``scan_en`` at the bottom edge. The pin placer had put
``scan_en`` on the M5 track next to ``core_clk`` (79.344 against 79.296 um),
and the clock's root net carries the tree's double spacing, which the two
wires leaving the edge side by side break. The routed repair moves any pin
within two tracks of a clock port to the third track on its own side
(``scan_en`` to 79.440 um), and routes both nets again. The floorplan
should place it so in the next full run.

4. The ECO Route
================

The routed repair removes the wires of every net whose cells or pins
changed and of every net named at a marker, gives them new guides with the
incremental global route, and runs the router's ECO mode. Without a
finished route, it was tried on run 12N's layout (14,744 markers after
pass 0), with the 19 markers of 12H's pass 7 as its marker list. Two
trials at 3 threads beside the main route were stopped when memory ran
low. Trials 13B to 13D ran it alone at 12 threads, from a copy
of the stage whose ECO route stopped after its first pass and which left
out the widening round, since the layout's own thousands of markers would
have made every later pass as long as a full router pass.

* The ECO route reads the whole design and its pin access again (about 5
  minutes), and its first pass visits every region of the die even when
  few nets are open: about 15 minutes at 12 threads, with 16 GB at 3
  threads by 20%.
* It logged ``DRT-1231`` (a pin without access point) for
  ``u_seq.slot_q[31]_reg/SI`` at the start of the first pass, and stopped
  about 20% in with a second one for ``u_ahb.xfer_wdata[9]_reg/D``, on nets
  that repair had not touched. The stage caught the failure, removed both
  nets' wires and ran it again, and the second call went through. A
  separate ``pin_access`` run on the same database found an access point for
  the first pin, so the cause was not found.
* Repair on 12N's extraction found 249 hold endpoints under the 10 ps
  margin and inserted 169 hold buffers. With the moved clock driver, the
  moved pin and the legalization, 1,140 nets changed.

Trial 13B (one round), on the flow's own extraction after the ECO route:

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Worst setup slack (SS)          +11.3 ps    +10.7 ps
Worst hold slack (FF)           -3.4 ps     +0.6 ps
Worst clock slew at TT          61.4 ps     45.2 ps
==============================  ==========  ==========

The worst hold path after it ran from ``u_skew.IS[0]_reg``, one of the
registers of the moved clock driver, to ``u_seq.load_is[0]_reg``: the
launch clock arrived at 273.5 ps against 332.5 ps at the capture. Repair
had timed the moved driver's nets on their old extracted parasitics, which
stay until the wiring is extracted again, so it saw those registers
clocked about 9 ps later than they are. An attempt to estimate just those
nets again (``est::estimate_parasitic_net``) crashed OpenROAD. The stage
now runs a second round, hold repair alone on the fresh extraction, when
less than 5 ps of hold slack is left after the first.

Trial 13C ran the two-round stage on the same input. Its first round gave
13B's figures again, line for line, and the second round did not start,
because 12N's own markers (15,080 after the ECO route) are over the stage's
limit of 1,000. Trial 13D then ran the stage on 13C's repaired database as
its input, so that its first round repaired hold on the fresh extraction,
as the second round does:

==============================  ==========  ==========
Figure (13D)                    Before      After
==============================  ==========  ==========
Worst setup slack (SS)          +10.7 ps    +12.1 ps
Worst hold slack (FF)           +0.6 ps     +4.2 ps
Worst clock slew at TT          45.2 ps     46.2 ps
==============================  ==========  ==========

It found 19 endpoints under the 10 ps margin, inserted 14 hold buffers and
changed 58 nets. Its ECO route stopped again with ``DRT-1231`` on the same
two pins, although both nets had been routed again by 13C's ECO route, and
the retry went through again. Hold came out 4.2 ps rather than 10 ps, so
the margin that survives the ECO route is about 4 to 6 ps smaller than the
one repair works to; the paths were not read.

Since each ECO call costs a pass over the whole die, the stage puts every
change and every marker net into one call, stops it after pass 3, and gives
markers that are left one more round with the nets of the cells within
1 um of them.

5. Status
=========

Run 13 has no routed database, so no sign-off ran this time, and run 12N's
sign-off (runs/12) still stands for the README and ``signoff/pending``. The
next run routes from run 12N's clock-tree database with the committed flow
(about 3 hours to pass 7 at 12 threads), then the routed repair (about an
hour with two rounds), the finish, the whole sign-off and the own checks.
