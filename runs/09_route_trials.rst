.. ============================================================================
.. 09_route_trials.rst -- first detailed routes of the full block
.. ============================================================================

=====================================
Run 09: First Detailed Routes
=====================================

1. Setting
==========

Both routes started from the clock-tree database of run 08 (47,500 cells,
commit e31fb78) with signals on M2 to M7 and clocks on M4 to M7. Global
routing ended without overflow each time, and the repair on global-route
parasitics met setup at SS (worst +0.1 ps and +2.8 ps after a few threshold
swaps on ``u_timing.P``) and hold at FF with its 10 ps margin. Neither
detailed route finished within the time of this pass, so no routed database
exists yet.

2. Results
==========

The table below compares the stock global-route adjustment of 0.25 on every
layer with the one now in ``route.tcl`` (0.45 on M2, 0.35 on M3, 0.2 on M4,
0.1 above, and one free site to the right of each cell). Both lines are after
the router's first pass (iteration 0) on eight and six threads.

=============================  ===============  ===============
Figure                         0.25 everywhere  M2 0.45, padded
=============================  ===============  ===============
Global route usage, M2         48.0%            54.2%
Global route usage, M4         23.1%            30.5%
Wire on M2 after pass 0        91,544 um        78,603 um
Wire on M5 to M7 after pass 0  32,973 um        49,031 um
Vias after pass 0              590,100          576,597
Markers after pass 0           26,042           21,816
Time of pass 0                 67 min (8 thr.)  82 min (6 thr.)
=============================  ===============  ===============

The markers of the second route, by kind, are mostly on M2:

=============  ======  =====  =====  ====
Kind           M2      M3     M4     M5+
=============  ======  =====  =====  ====
eolKeepOut     7,494   752    1,002  261
Recheck        2,412   1,456  330    65
Short          1,314   368    504    256
Metal spacing  508     1,337  737    393
EOL            1,326   229    186    57
=============  ======  =====  =====  ====

The first route's second pass had reached 10% after 12 minutes when it was
stopped, so a full route at this rate would take several hours. In the
second route the setting ``-droute_end_iter 1``, meant to stop after the
first pass, started a second one, which had not reached 10% after ten
minutes and was stopped too. ``route.tcl`` now passes 0, which has not been
run yet.

3. Diagnosis and Next Fixes
===========================

Nine in ten markers stand at M2 end-of-line rules beside cell pins. The
placement density target of 0.60 packs the select logic of the window
register files and the interpolators, and the 4,369 hold buffers of run 08,
2,754 of them on shift paths, fill the gaps between them. The next pass
should:

* order the scan chains by clock branch, which removes most shift hold
  buffers (run 08),
* spread the standard cells with a lower global placement density and
  padding during placement rather than after the tree,
* and judge each change by the markers after the first pass, with
  ``-droute_end_iter 0``.

The outline is frozen, so these are flow changes only.
