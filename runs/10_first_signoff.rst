.. ============================================================================
.. 10_first_signoff.rst -- first whole sign-off run of the fal block
.. ============================================================================

=====================================
Run 10: First Whole Sign-off Run
=====================================

1. Setting
==========

No detailed route finished in this pass (run 09), so the whole
``signoff run`` read the clock-tree database of run 08 (commit e31fb78)
after ``finish.tcl``: fill in every threshold flavour, the final netlist and
a GDS streamed by KLayout, but no signal wires. The configuration was
``signoff/fal.toml`` with its two layout files pointed at that database,
every check and both modes, at commit e6f4f99. It took 16.6 minutes. The
verdict was::

    SIGNOFF FAIL fal (not signed off): 12 passed; failed: gatesim, rtl,
    structure, crossings, routing, power, ir, lvs, corners, parasitics, slack,
    clocks, electrical, sdc, constrained, exceptions, record

2. Results by Check
===================

The checks are listed below with the tool's verdict and what follows from it.

============  ======  =====================================================
Check         Result  Tool's line and diagnosis
============  ======  =====================================================
lock          pass
design        pass
bench         pass    15 of 15 runs
coverage      pass
mutants       pass
size          pass    39,298 logic cells of the 96,000 planned
equiv         pass    synthesized and final netlists, scan held off
placement     pass    taps and legality
macros        pass
grid          pass
drc           pass    39 of 192 windows; 12,246 markers in rules that stock
                      blocks break too, not judged
goals         pass
structure     fail    ``1 unread inputs not listed``: ahb_htrans[0]. Listed
                      with its reason, and passed on a rerun of the check
                      (commit 9c12323).
crossings     fail    ``81 crossings with no [[crossing]] entry``. The
                      levels are listed as synchronizers and the transfer
                      fields as qualified data, and the check passed on a
                      rerun (commit 9c12323).
routing       fail    ``47617 of 47618 signal nets open``: no wires yet.
lvs           fail    the same open nets.
parasitics    error   ``extraction found no routed net``; slack, clocks,
                      electrical, sdc, constrained, exceptions and the
                      parasitic corner item stop at the same line.
gatesim       error   ``the synth netlist lacks the RTL's ports fe0_sample,
                      fe1_sample, desc_data ...``: synthesis runs
                      ``splitnets -ports``, so every bus bit is a scalar
                      port in both netlists. power and ir stop there too.
rtl           fail    ``128 of 5502 registers' next states differ from the
                      RTL: u_window0.entry[1][0] ...``, with 32 window
                      registers of the netlist and 6 of the RTL without a
                      partner.
record        error   ``runs/signoff.csv has no row for fal``.
============  ======  =====================================================

The rtl miss has not been diagnosed. The same netlist passed the whole
workload run of the bench at gate level in the project's power check, which
binds the scalar ports through a generated wrapper and compares every aligned
sample, so a wrong pairing of the window registers is suspected rather than
a wrong function. The gate-level bench of sign-off, once the ports are
vectors, will settle it.

3. Own Checks
=============

The project's own checks ran on the final netlist and database of the same
layout (placement parasitics, since there is no SPEF). Each was seen to fail
on a broken input when it was written.

=================================  ==================  ==========  ======
Check                              Measured            Limit       Result
=================================  ==================  ==========  ======
Scan shift, nine chains            0 mismatches        0           pass
Four-state reset, idle and after   no control output   none        pass
shift                              unknown
Skew, SS / FF / TT                 56.5 / 39.9 /       80 ps       pass
                                   45.0 ps
Port registers from the mean,      23.0 / 9.9 ps       30 ps       pass
SS / FF
Mean insertion, SS / FF / TT       534.0 / 306.7 /     none
                                   388.8 ps
Flops behind clock gates           95.4% (5,142 of     92%         pass
                                   5,391)
SLVT share of cells                0.03%               35%         pass
Starting utilization               45.56%              46 +- 1%    pass
Idle against sustained power, TT   8.71% (1.586 of     15%         pass
                                   18.203 mW)
=================================  ==================  ==========  ======

The power figures rest on the typical-only SRAM views and on placement
parasitics, so they are estimates. The state and seed SRAMs are clocked from
the ungated tree and draw 6.49 mW of macro power while idle, four times the
standard-cell idle power. That is outside the standard-cell target but
worth a gate.

4. Next Fixes
=============

* Keep bus ports as vectors in synthesis (drop ``-ports`` from
  ``splitnets``), which unblocks gatesim, power and ir. A trial synthesis
  without it went through the floorplan and placement with its chains
  stitched (setup +1.0 ps, hold -20.3 ps before repair, as on the committed
  flow), and the netlist written from that database kept every bus as a
  vector. The own checks, which bind scalar ports through a generated
  wrapper, have not been run on such a netlist.
* Route to zero markers (run 09), then run the whole sign-off again on the
  routed database, which unblocks every timing check.
* Diagnose the rtl register pairing in ``u_window0``.
* Record the figures with ``--record`` once a routed run exists.
