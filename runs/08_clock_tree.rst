.. ============================================================================
.. 08_clock_tree.rst -- clock tree of the 46% floorplan
.. ============================================================================

===================================
Run 08: Clock Tree on the Frozen RTL
===================================

1. Change
=========

The clock tree trial (run 06) missed setup by 181.6 ps at the enables of the
three root clock gates, reached from the ``core_rst_n`` port. The gates now
open from the core reset registered on the ungated clock, and the gated units
reset from that register, so every gated control flop still sees an edge in
each cycle of a reset (commit e31fb78). The bench, coverage and mutants
passed again on that RTL (``signoff run --only
lock,design,bench,coverage,mutants``): 30 of 30 mutants and 18 of 20 in
control logic caught. The two survivors sit in the linger counters that hold
a root gate open three cycles after its busy term, and are listed in
section 4.

2. Result
=========

The whole flow ran from synthesis to the tree on commit e31fb78
(``make cts``, 36 minutes on four threads). The figures below are from
``clock_report.tcl`` on placement parasitics, at each corner in a session of
its own.

==============================================  ==========  ==========  ==========
Core clock after repair                         SS          FF          Target
==============================================  ==========  ==========  ==========
Mean insertion delay                            534.0 ps    306.7 ps
Skew over flops and SRAM clock pins             56.5 ps     39.9 ps     80 ps
Largest SRAM clock pin offset from the mean     40.0 ps     28.9 ps
Largest port register offset from the mean      23.0 ps     9.9 ps      30 ps
Worst setup slack                               +3.0 ps     +274.2 ps   0
Worst hold slack                                +15.7 ps    +7.7 ps     0
==============================================  ==========  ==========  ==========

The fabric tree has 12.0 ps of skew at SS. 5,142 of 5,391 flops (95.4%) are
behind clock gates. The pad rounds added 308 buffers to the early branches,
and hold repair added 4,369 buffers, of which 2,754 end on the SI pin of a
scan flop. The design then holds 47,500 cells and 6,568.3 um2 of cell area
(50.5% of the area left for cells), with no SLVT cell.

The tree builder put a string of thirteen BUFx12 delay buffers between the
clock port and the ungated register tree, about 335 ps at SS, to balance the
ungated registers against the gated branches below the root gates. Most of
the mean insertion delay comes from that string and the depth of the gated
branches.

3. Next Fixes
=============

Ordering each chain by clock branch before location should remove most of the
hold buffers on shift paths, which also load the functional Q nets. The delay
string lengthens the clock paths under the 5% derate, and a shallower gated
tree would shorten it. Both were left for a later pass.

4. Surviving Mutants
====================

Two mutants of ``fal_seq`` survived: the shift condition of
``reader0_linger_q`` inverted, and that of ``reader1_linger_q`` stuck at 0.
Either one closes a reader's root gate as soon as its busy term falls. No run
of the bench sees the difference, because the busy term of a reader includes
the sequencer's own busy state, which stays high until the buffer writes and
the SRAM wrapper registers behind them have completed. No test that reaches
them has been written yet.
