.. ============================================================================
.. integration.rst -- hand-off views and integration notes of fal
.. ============================================================================

=================================
Brive-FAL Integration Notes
=================================

1. Views
========

``make handoff`` writes the views below into ``build/fal/handoff``, from the
final database of ``make final``. None of them is committed: each is built
again from the repository.

==================  ================================  ==================================================
File                Made by                           Content
==================  ================================  ==================================================
fal.lef             write_abstract_lef                outline 158.652 x 115.560 um, pins, supply pins on
                                                      M9, every used layer bloated to one blockage
fal_ss.lib          write_timing_model, SS alone      timing model at SS (0.63 V, 100 C)
fal_ff.lib          write_timing_model, FF alone      timing model at FF (0.77 V, 25 C)
fal.v               finish stage                      final netlist, fillers and taps left out
fal.spef            finish stage                      parasitics extracted from the final layout
fal.gds             finish stage                      layout; the six SRAMs are empty cells
fal.func.sdc        constraints/                      functional mode
fal.shift.sdc       constraints/                      scan shift mode
==================  ================================  ==================================================

2. Timing Models
================

Each corner's model is written by an OpenROAD run of its own
(``flow/fal/handoff.tcl``), with only that corner's libraries loaded, so the
fast model holds the fast clock-to-output and hold at the top is timed on
it. Both are timed from the functional SDC without its ``set_driving_cell``
line, so no arc includes the delay of the port driver that sign-off
assumes; the integrator's own drivers take its place. The SDC's derates were
loaded while the models were written; whether write_timing_model folds them
into the arcs has not been checked.

The six SRAMs have typical views only. Every arc that passes through an SRAM
is an estimate at both corners, as is every figure of the block that rests on
those views.

The models describe the functional mode. Scan shift is timed at the block
level only (``fal.shift.sdc``, 100 MHz).

3. Clocks, Resets and Modes
===========================

The clocks, resets and modes are those of Specification, section 11.1:
``core_clk`` at 941 ps and ``fabric_clk`` at 2.0 ns, asynchronous to each
other, each with a synchronous active-low reset. Every crossing between them
is inside the block (Interface, section 10). In functional mode ``scan_en``
is held at 0; in shift mode at 1, with both clocks at 10 ns.

4. Pins and Supplies
====================

The pin edges are those of Specification, section 12.3: samples on the
west edge, aligned samples on the east edge, descriptors, AHB, clocks,
resets and scan on the south edge, and no pins on the north edge, where the
SRAMs stand. Signal pins are on M4 and M5. The supply pins ``VDD`` and
``VSS`` are the M9 straps of the grid (Specification, section 13); the
block uses M1 to M9.
