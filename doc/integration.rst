.. ============================================================================
.. integration.rst -- integration datasheet of the fal block
.. ============================================================================

============================================
Brive-FAL Integration Datasheet, Release 1.2
============================================

``fal`` is the Brive-FAL fragment aligner hardened as one flat ASAP7 block of
158.652 x 115.560 um with six SRAM macros. It runs ``core_clk`` at 941 ps and
``fabric_clk`` at 2.0 ns in functional mode, and shifts nine scan chains at
100 MHz in shift mode. Each figure below names the run that produced it.
Figures that rest on the SRAMs' typical-only views are estimates.

Release 1.2 adds four changes to release 1.1 (Interface, sections 5 and 7.8,
and Specification, sections 5.1 and 5.3): configuration writes refused while
busy, a step count that follows the NCO with the running start's offset,
``aln_valid`` low from the first cycle of a core reset, and ``scan_en`` timed
in shift mode (section 7.2). It is laid out from its RTL in run 22, and every
figure below comes from run 22, from its sign-off and its hand-off views.

1. Views
========

1.1 Files
---------

``make handoff`` builds the views into ``build/fal/handoff`` from the final
database (``make final``). None of them is committed, because each one is
built again from the repository. The files are listed below.

================  ===============================  ==============================================
File              Made by                          Content
================  ===============================  ==============================================
fal.lef           flow/fal/handoff.tcl             abstract: outline, signal pins, supply pins on
                  (``VIEW=lef``)                   M9, every layer used by the block bloated to
                                                   one blockage
fal_ss.lib        flow/fal/handoff.tcl             functional mode timing model at SS (0.63 V,
                  (``VIEW=ss``)                    100 C)
fal_ff.lib        flow/fal/handoff.tcl             functional mode timing model at FF (0.77 V,
                  (``VIEW=ff``)                    25 C)
fal_shift_ss.lib  flow/fal/handoff.tcl             scan shift mode timing model at SS
                  (``VIEW=shift_ss``)
fal_shift_ff.lib  flow/fal/handoff.tcl             scan shift mode timing model at FF
                  (``VIEW=shift_ff``)
fal.v             flow/fal/finish.tcl              final netlist with the clock tree and the
                                                   stitched scan chains, fillers and taps left out
fal.spef          flow/fal/finish.tcl              parasitics extracted from the final layout
fal.gds           flow/fal/finish.tcl              layout with fillers, the six SRAMs as empty
                                                   cells
fal.func.sdc      flow/fal/handoff_sdc.tcl         functional mode constraints
                  (``MODE=func``)
fal.shift.sdc     flow/fal/handoff_sdc.tcl         scan shift mode constraints
                  (``MODE=shift``)
fal.chains.txt    flow/fal/scan.tcl                scan chains: for each chain its clock, length
                                                   and ports, then its flops from ``scan_in`` on
================  ===============================  ==============================================

A top that uses the netlist and parasitics also needs the kit's views of the
standard cells and of ``fakeram_256x64`` and ``fakeram7_128x64``.

1.2 Constraints
---------------

The block's own SDCs set every port delay against the mean clock arrival at
the block's registers, through a procedure of the sign-off tool. The hand-off
SDCs are written from them by ``flow/fal/handoff_sdc.tcl``, one per mode, and
source no file. Each port delay counts from the clock edge at the block's
clock port. It holds the arrival at the register that the block's SDC takes as
reference, the late arrival at SS in every ``-max`` delay and the early
arrival at FF in every ``-min`` delay, and the file header lists those
arrivals. The script reads the written file back in OpenSTA with the final
netlist and parasitics and requires the block's own worst setup and hold
slacks from it within 0.05 ps. Setup at FF or hold at SS is off by the
difference between the two corners' arrivals.

1.3 Timing Models
-----------------

Each mode has a model at SS and one at FF, and each model is written by an
OpenROAD run of its own, with only that corner's libraries loaded. The
functional models are timed from the functional SDC and the shift models
from the shift SDC, each without its ``set_driving_cell`` and ``set_load``
lines, so no arc includes the port driver or load that sign-off assumes, and
the SoC's own drivers and loads take their place. Every arc that passes
through an SRAM rests on the SRAM's typical view and is an estimate at both
corners. The clocks are propagated through the final tree, so every
clock-to-output and check arc includes the tree's insertion delay.

``write_timing_model`` sets the SDC's derates aside while it times the block,
together with the port delays and loads, so its arcs would carry neither the
5% cell and net derates nor the 10% derates of the SRAMs. The run therefore
writes every delay of the block to SDF, multiplies each min value by its
early factor and each max value by its late one, and reads the file back
before the model is written. Timing checks are annotated on the SRAMs only,
since no other check is derated.

Each model serves one check at the top. An output of the SS model carries
the latest arrival of its paths, for setup. The FF model serves hold, so each
of its clock-to-output tables is moved down to the earliest arrival at that
output, early derates included. The load dependence of each clock-to-output
table is that of the output's driving cell and is not derated.

The table below compares a few arcs of run 22's models with the flat block,
timed at the same corner with the same SDC, the input delay set to 0 and the
output unloaded (``make datasheet``, flow/fal/model_arcs.tcl). Figures are in
ps, rising data. A setup figure of -272.5 lets the data reach the port up to
272.5 ps after the clock edge at the clock port. The model equals the derated
block on every arc.

=============================  ======  =========  =======  =======
Arc                            Corner  Block,     Block,   Model
                                       underated  derated
=============================  ======  =========  =======  =======
fe0_sample[0] setup            SS      -298.0     -272.5   -272.5
fe0_sample[0] hold             SS      330.3      356.3    356.3
aln_sample0[0], latest         SS      656.1      688.9    688.9
ahb_hresp, latest              SS      236.5      248.4    248.4
fe0_sample[0] setup            FF      -179.3     -164.6   -164.6
fe0_sample[0] hold             FF      195.5      210.4    210.4
aln_sample0[0], earliest       FF      359.9      341.9    341.9
ahb_hresp, earliest            FF      126.1      119.8    119.8
=============================  ======  =========  =======  =======

Because one arc per output serves one check, the SS model is too kind for
hold at SS and the FF model for setup at FF. The SoC times setup on the SS
model and hold on the FF model, in each mode.

In the kit's clock gate (ICGx1) the arcs from CLK to GCLK carry conditions on
ENA and SE. With SE held at 1 by case analysis, OpenSTA keeps only the
conditional falling arc and disables the unconditional one beside it. No
rising edge then passes a gate, and every register behind one is left without
a clock. The shift models are therefore written with ``scan_en`` held at 1 on
the SE pins of the 5,439 scan flops and on the one logic input that it
reaches, the load enable of the advance and ``aln_valid`` flops of
``u_addr`` (run 22). The SE pins of the 201 clock gates stay free, so that
each gate passes both edges as it does with SE high, and the gates' checks
of SE against CLK are disabled. ``scan_en`` thus has no arc in the shift
models, as in the functional ones. Every shift model carries setup and hold
arcs at each ``scan_in`` and a clock-to-output arc at each ``scan_out``, on
the clock of the chain (section 7). In run 22's views no table value of a
shift model differs from the functional model of its corner by more than
0.002 ps, because the gates pass the clock in both modes and the kit's scan
flop checks D and SI whatever SE holds.


2. Outline and Placement
========================

2.1 Outline
-----------

The outline was fixed at the RTL freeze. The core holds every cell, and the
margin between core and outline holds only pins, their wires and the edges of
the supply grid. The figures are listed below (run 22).

==========================  ==========================================
Item                        Value
==========================  ==========================================
Outline (die)               158.652 x 115.560 um, 18,333.8 um2
Core                        156.492 x 111.780 um, from (1.080, 2.700)
                            to (157.572, 114.480)
Margin                      1.080 um west, east and north, 2.700 um
                            south
SRAMs                       six, along the north edge of the core
Signal wires                M2 to M7, with M8 and M9 for supply only
Class                       BLOCK, no SYMMETRY statement
==========================  ==========================================

2.2 Orientation and grid
------------------------

The block may be placed R0, mirrored (MY, MX) or turned by 180 degrees (R180).
Rotations by 90 degrees are not allowed, because they would turn the M4 pins
and the M9 straps across their layers' directions. The abstract states no
SYMMETRY, so the orientation is set in the SoC floorplan.

Every signal pin of run 22's abstract is centred on a routing track of its
layer, 0.012 um plus a whole number of 0.048 um pitches from the block's
origin, on M4 (y) and M5 (x) alike. The pins stay on the SoC's M4 and M5
tracks with the kit's track definition (0.048 um pitch, first track 0.012 um
from the SoC origin) and on its 0.054 x 0.270 um site grid when the lower-left
corner of the placed outline stands as listed below. The width (158.652 um) is
a quarter pitch off the 0.048 um grid, so the mirrored orientations in x need
an offset of 0.108 um.

===========  ========================  ==============================  ====================
Orientation  Pin edges (R0 west,       x of the lower-left corner      y of the lower-left
             east, south)              (um)                            corner (um)
===========  ========================  ==============================  ====================
R0           west, east, south         multiple of 0.432               multiple of 2.160
MY           east, west, south         0.108 plus a multiple of 0.432  multiple of 2.160
MX           west, east, north         multiple of 0.432               multiple of 2.160
R180         east, west, north         0.108 plus a multiple of 0.432  multiple of 2.160
===========  ========================  ==============================  ====================

2.3 Keep-outs and halo
----------------------

The abstract blocks every layer that the block uses, M1 to M9 and the
threshold implants, with one rectangle from (0, 0) to (158.652, 114.611) in
run 22's abstract. The SoC therefore routes nothing over the block on M1 to
M9. The kit's technology LEF defines V9 and a Pad layer above M9, which the
abstract leaves free, so supply bumps or Pad-layer straps may cross the block.
The blockage ends where the layout ends, at y = 114.611 um, and the strip of
0.949 um above it along the north edge holds no shape of the block (run 22's
abstract and GDS). It is still inside the outline, and the SoC should treat
it as occupied.

A halo of 2 um around the outline is recommended for the SoC's cells, as the
block keeps around its own SRAMs. It leaves room for the end caps and taps of
the SoC's rows and keeps cells out of the pin escapes on M4 and M5. The port
budgets of section 6.2 leave the SoC 40% to 50% of each period, so the SoC's
port registers and drivers should stand close to their pins.


3. Signal Pins
==============

The block has 239 signal pins, 151 inputs and 88 outputs (run 22's abstract).
Of them 36 stand on the west edge, 43 on the east edge and 160 on the south
edge, and none on the north edge, where the SRAMs stand. Each pin is a
rectangle 0.024 um wide that reaches 0.084 um into the block (``core_clk``
0.096 um), on M4 on the west and east edges and on M5 on the south edge. Pins
of a group stand 0.624 um apart (13 tracks). ``core_clk`` enters near the
centre of the south edge among the scan outputs, and no other pin stands
within three M5 tracks of it (the nearest, ``scan_out[6]``, 0.576 um away).

The pin groups of run 22's abstract are listed below, each edge in block
coordinates at R0. Order and span run from bottom to top on the west and east
edges and from west to east on the south edge. The order gives the bus bits in
that direction, and the span gives the centres of the first and last pin.

.. include:: integration_pins.rst


4. Supply Pins
==============

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid
(Specification, section 13). They run vertically over the whole core and
alternate between the two nets. The straps of run 22's abstract are listed
below, with x at the left edge of each strap.

=====  =====  ======  ======  ==============================  ==================
Net    Layer  Straps  Width   x (um)                          y (um)
=====  =====  ======  ======  ==============================  ==================
VDD    M9     7       1.6 um  13.08 + 21.6 k, k = 0 to 6      2.691 to 114.489
VSS    M9     8       1.6 um  2.28 + 21.6 k, k = 0 to 7       2.691 to 114.489
=====  =====  ======  ======  ==============================  ==================

Neighbouring straps of the two nets are 10.8 um apart from centre to centre.
In MY and R180 placements the straps mirror with the block, so that the left
edge of each lies at 157.052 um less its x at R0. Below M9 the grid has
horizontal M8 straps, 1.6 um wide at 21.6 um pitch for each net, and the
layers down to the rails listed in Specification, section 13.

M9 is the highest metal of the block, and the kit defines V9 and a Pad layer
above it. The layout's M9 holds nothing but the 15 straps (run 22's GDS), so
the SoC can join them in two ways:

* from above, with V9 vias from Pad-layer straps or bumps onto the strap
  shapes, since the abstract blocks neither V9 nor Pad,
* on M9, with straps of the SoC laid over the block's straps at the same x
  and width. Such a strap is clean against the block's own M9, but the
  abstract does not show it, because its M9 blockage covers the whole
  outline, the pin shapes and the 2.691 um below them included.

Sign-off feeds each rail over the whole area of its pin shapes (section 5), so
the SoC must feed the straps along their length. A strap fed only at its ends
adds its own drop, which the block's figure does not contain.


5. Static IR Drop
=================

The static drop of each rail is at most 3% of the 0.7 V supply (21 mV) from
the SoC's supply to the block's cells. The block's own drop is computed by
sign-off at the power of the bench workload (36.1 mW at TT, run 22), with each
rail held at the ideal supply over its M9 pin shapes. The SRAMs count with
their typical views and the estimates of Specification, section 13, so the
block's drop is an estimate. The drops of the two levels add, so the SoC's
grid from its supply to the M9 pins may drop what remains of the 3%. The
figures are listed below (run 22, sign-off).

=====  ===============  ======================================  ================
Rail   Block drop       Worst point (block coordinates)         Left for the SoC
=====  ===============  ======================================  ================
VDD    1.24% (8.6 mV)   (157.329, 48.330), east edge            1.76% (12.4 mV)
VSS    0.83% (5.8 mV)   (105.084, 43.200)                       2.17% (15.2 mV)
=====  ===============  ======================================  ================

At that power the block draws about 52 mA (36.1 mW at 0.7 V, run 22).


6. Clocks, Resets and Modes
===========================

6.1 Clocks
----------

The two clocks are asynchronous to each other (Specification, section 11.1),
and every crossing between them is inside the block, through two-flop
synchronizers (Interface, section 10.4). The SoC needs no phase relation
between them. The crossing is specified at any periods no shorter than the
rated ones while the ``core_clk`` period is at most the ``fabric_clk`` period,
which keeps the round trip of rst_req within the settle time of the restart
handshake. ``fabric_clk`` may stop while no AHB transfer is pending
(``ahb_hreadyout`` high). The core domain runs on, and ``ahb_irq`` holds its
value until the clock runs again.

``core_clk`` drives a tree from the centre of the south edge to the root clock
gates at the centre of the logic area, and ``fabric_clk`` a small tree at the
south-east. The insertion delay is the mean clock arrival at the block's
registers, against which the port budgets count. The clocks are listed below
(run 22, sign-off, skew by the project's own measurement).

==============  ==========  ===================  =====================  =============
Clock           Period      Uncertainty (setup,  Insertion delay, SS /  Core skew
                            hold)                TT / FF                (SS / TT / FF)
==============  ==========  ===================  =====================  =============
core_clk        941 ps      28 ps, 8 ps          487.6 / 353.4 /        66.6 / 55.3 /
                                                 277.4 ps               50.9 ps
fabric_clk      2.0 ns      60 ps, 8 ps          168.9 / 120.1 /
                                                 93.2 ps
==============  ==========  ===================  =====================  =============

The core registers on port paths stand within 30 ps of the mean core arrival
at SS and FF (25.5 ps at SS and 18.1 ps at FF, run 22).

6.2 Port budgets
----------------

The budget of a port is the part of its clock period used outside the block in
functional mode (Interface, section 1). It counts from the mean clock arrival
at the block's registers, so with the SoC's registers balanced to that arrival
it is the time from the SoC's launching clock edge to the input pin, or from
the output pin to the SoC's capturing edge. Every ``-min`` delay is 0.
Sign-off drove every input, the clock ports included, from a BUFx4_ASAP7_75t_R
and loaded every output with 10 fF. The budgets are listed below.

==================  =======================================  ====  ======  ================  =====
Interface           Ports                                    Dir   Clock   Budget            Share
==================  =======================================  ====  ======  ================  =====
Reader front ends   fe0_sample, fe0_start, fe0_end, fe1\_     in    core    376 ps            40%
Descriptors         desc_valid, desc_data                    in    core    470 ps            50%
Descriptors         desc_ready                               out   core    470 ps            50%
Aligned samples     aln_valid, aln_sample0, aln_sample1,     out   core    424 ps            45%
                    aln_first, aln_last, aln_tag
Core reset          core_rst_n                               in    core    470 ps            50%
AHB-Lite            ahb_hsel, ahb_haddr, ahb_htrans,         in    fabric  1.0 ns            50%
                    ahb_hwrite, ahb_hsize, ahb_hwdata,
                    ahb_hready
AHB-Lite            ahb_hrdata, ahb_hreadyout, ahb_hresp,    out   fabric  1.0 ns            50%
                    ahb_irq
Fabric reset        fabric_rst_n                             in    fabric  1.0 ns            50%
Scan enable         scan_en                                  in    both    470.5 ps, 1.0 ns  50%
Scan chains 0 to 7  scan_in[7:0], scan_out[7:0]              both  core    470.5 ps          50%
Scan chain 8        scan_in[8], scan_out[8]                  both  fabric  1.0 ns            50%
==================  =======================================  ====  ======  ================  =====

Every output comes straight from a flip-flop, except ``ahb_hreadyout``, the
AND of two flip-flops, and ``scan_out``, which comes from the last flop of its
chain through a buffer. Every input is captured by a port register without
reset (Interface, section 2).

``scan_en`` is held at 0 in functional mode, so its budgets in the table
bound no path there. Its switch between shift and capture is timed in shift
mode, with a budget of 5.0 ns against each clock (section 7.2).

6.3 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are synchronous and active low, each to
its own clock, so the SoC asserts and releases each one within its budget. A
pulse of one cycle is a complete reset. A domain is in reset in every cycle
that follows an edge at which its reset port was sampled low (Interface,
section 10.1). A reset of one domain leaves the other running. Its effect at
the ports is listed below (Interface, sections 10.2, 10.3 and 10.5).

==================  ==========================================  ==========================================
Ports               Core reset alone                            Fabric reset alone
==================  ==========================================  ==========================================
fe0\_, fe1\_        Starts are ignored and an open fragment is  Unaffected.
                    abandoned while the port is low. A start
                    in the last cycle of reset is dropped with
                    no_desc. After reset, pairs without a
                    start are ignored.
desc\_              ``desc_ready`` is low in every cycle of     Unaffected.
                    reset and high in the first cycle after.
                    The slot is emptied, and the formatter
                    presents again the descriptor of every
                    fragment that had not started.
aln\_               ``aln_valid`` is low from the first cycle   Unaffected.
                    of reset. An interrupted fragment ends
                    without ``aln_last``. The held ports are
                    undefined until the first step after
                    reset.
ahb\_ transfers     Transfers end with ERROR while the core is  The port shows ready and OKAY in every
                    in reset and in the restart that follows    cycle of reset and ignores transfers. A
                    (Interface, section 10.2), then with OKAY.  transfer taken in the last cycle of reset
                    A transfer that the core had answered may   or after waits for the restart and is
                    still end with OKAY.                        executed. One that the core was executing
                                                                is abandoned, with undefined effect.
ahb_irq             Falls after synchronization, then follows   Low in reset, then follows STATUS after
                    STATUS.                                     synchronization.
==================  ==========================================  ==========================================

6.4 Modes
---------

In functional mode ``scan_en`` is held at 0, and both clocks run at speed. In
shift mode ``scan_en`` is 1, which selects the scan input of every flop and
opens every clock gate, and both clocks run at 10 ns (100 MHz). The block has
no other mode, and no capture mode of its own is constrained.


7. Scan
=======

The figures of this section come from run 22, its sign-off and its hand-off
views.

7.1 Chains
----------

Every flop is an SDFHx1, whose only output QN drives the next scan input, so
each stage of a chain inverts. After N shift cycles ``scan_out`` shows the bit
applied at ``scan_in`` N cycles earlier, inverted when N is odd. Chains 0 to 7
are on ``core_clk`` and chain 8 on ``fabric_clk``, so no chain crosses a clock
domain and none has a lockup latch. The chains are stitched by location after
global placement. The chains of run 22 are listed below, from the flow's
chain list after placement, which the hand-off carries as
``fal.chains.txt`` with each chain's flops in shift order. No later stage
changes them.

=====  ==========  ======  ==================  ================
Chain  Clock       Flops   Ports               scan_out against
                                               scan_in
=====  ==========  ======  ==================  ================
0      core_clk    666     scan_in[0],         same
                           scan_out[0]
1      core_clk    667     scan_in[1],         inverted
                           scan_out[1]
2      core_clk    667     scan_in[2],         inverted
                           scan_out[2]
3      core_clk    667     scan_in[3],         inverted
                           scan_out[3]
4      core_clk    666     scan_in[4],         same
                           scan_out[4]
5      core_clk    667     scan_in[5],         inverted
                           scan_out[5]
6      core_clk    667     scan_in[6],         inverted
                           scan_out[6]
7      core_clk    667     scan_in[7],         inverted
                           scan_out[7]
8      fabric_clk  105     scan_in[8],         inverted
                           scan_out[8]
=====  ==========  ======  ==================  ================

A flop at position k from ``scan_in`` holds the applied bit inverted when k is
even. A full load takes 667 cycles of ``core_clk`` and 105 cycles of
``fabric_clk``. The chains are stitched again from the placement of release
1.2, so no pattern of release 1.1 applies to them.


7.2 Shift Constraints
---------------------

``fal.shift.sdc`` runs both clocks at 10 ns with the functional uncertainties
and gives every port a budget of 50% of the period (5.0 ns) and a ``-min``
delay of 0, with the same driver and load as in functional mode. The
crossings keep their functional bound of 941 ps.

The block's shift SDC leaves ``scan_en`` free, so sign-off times its switch
between shift and capture into the SE pin of every scan flop and every clock
gate, and through the load enable of ``u_addr`` into the D pins of its
advance and ``aln_valid`` flops, with setup and hold at each corner. No
constant is needed for this. The kit's scan flop checks D and SI whatever SE
holds, and a clock gate whose SE pin is free passes both clock edges, so
every register keeps its clock and no endpoint is left unconstrained.
``scan_en`` carries an input delay against each clock, and each delay bounds
it against the registers of its own clock. A path from the delay of one
clock to the registers of the other is bounded by one shift period (10 ns)
from the launching clock pin and has no hold check, because the clocks have
no phase relation. No multicycle path is set. The checks are listed below.

=====================  ===========  ===============  ==========================
Sinks of ``scan_en``   Clock        Input delay      Checks
                                    (max, min)
=====================  ===========  ===============  ==========================
SE of the scan flops   core_clk,    5.0 ns, 0        setup and hold, every
of chains 0 to 7       own delay                     corner
SE of the scan flops   fabric_clk,  5.0 ns, 0        setup and hold, every
of chain 8             own delay                     corner
SE of the clock gates  clock of     5.0 ns, 0        setup and hold, every
                       the gate                      corner
D of the advance and   core_clk,    5.0 ns, 0        setup and hold, every
``aln_valid`` flops    own delay                     corner
of ``u_addr``
Any of the above       other clock  5.0 ns, 0        10 ns bound, no hold check
=====================  ===========  ===============  ==========================

In functional mode ``scan_en`` stays at 0, so these paths are timed in shift
mode only. The hold check does not depend on the period and is the same at
any shift or capture rate. Sign-off's shift figures, listed at the end of
this section, include these paths.

The integrator's shift SDC holds ``scan_en`` at 1 on the port, and
``flow/fal/handoff_sdc.tcl`` adds that case analysis, which the block's own
shift SDC does not carry. At the top the block is timed through its shift
models, which were written with every clock gate open (section 1.3), so the
constant reaches no gate of the block and states the mode to the SoC's own
logic on ``scan_en``. Read against the final netlist with the kit's views, the
same case analysis stops the clock at the kit's clock gates and leaves 9,888
endpoints unconstrained at FF (run 22). ``flow/fal/handoff_sdc.tcl``
therefore holds ``scan_en`` at 1 on the SE pins of the scan flops and on the
load enable of ``u_addr`` only, as the shift models do, both when it reads
the block's own shift SDC for the reference arrivals and when it reads the
written file back. A top that times the netlist in place of the models must
do the same. Either reading leaves out the ``scan_en`` paths that sign-off
times.

With the gates open, the reference register of each clock is chosen among all
the registers, as in sign-off, which passes the clock through the open gates.
The shift SDC then takes the same reference registers as the functional one.
They are listed below for run 22.

==========  =========  ==========  ===============================
Clock       Corner     Arrival     Register
==========  =========  ==========  ===============================
core_clk    SS, late   522.31 ps   ``u_fill1.queue_q[0][142]_reg``
core_clk    FF, early  259.00 ps   ``u_stitch1.wr_ptr[2]_reg``
fabric_clk  SS, late   180.81 ps   ``u_ahb.xfer_addr[1]_reg``
fabric_clk  FF, early  86.78 ps    ``u_ahb.xfer_addr[1]_reg``
==========  =========  ==========  ===============================

With ``scan_en`` held at 1 on the port instead, the registers behind the gates
have no clock when the reference is chosen and are left unconstrained. The
references at FF then move to ``u_seq.seed_owner_q[1]_reg`` for ``core_clk``
(251.82 ps) and ``u_ahb.req_reg`` for ``fabric_clk`` (82.79 ps), which moves
every ``-min`` input delay by -7.18 and -3.99 ps. Read back with the gates
open, a file written from such a reading gives hold +6.33 ps at FF in place
of +10.02 ps (``make datasheet``, flow/fal/shift_port_case.tcl). The script
takes no arrival from such a reading, because check_setup then reports the
unconstrained endpoints, and the read-back would reject the file.

The worst slacks of run 22's integrator SDC, read back in OpenSTA with the
kit's views and ``scan_en`` held as above, are listed below beside those of
sign-off, which leaves ``scan_en`` free. The read-back gives the worst slacks
of the block's own shift SDC, read with the same holding, overall, from the
inputs and to the outputs, within 0.001 ps. Figures of paths that end at an
SRAM rest on its typical view and are estimates.

=========================  ===============================  ==========================================
Check                      Integrator's SDC, kit's views,   Sign-off (run 22)
                           OpenSTA
=========================  ===============================  ==========================================
Setup, SS                  +783.6 ps                        +783.6 ps
Setup from the inputs, SS  +4,651.5 ps                      +3,193.2 ps, ``scan_en`` to the SE pin of
                                                            ``u_buf0.u_bank0.wdata_q[63]_reg``
Hold, FF                   +10.02 ps (estimate)             +10.02 ps (estimate),
                                                            ``u_seed_mem.wdata_q[40]_reg`` to
                                                            ``wd_in[40]`` of ``u_seed_mem.u_macro``
Hold from the inputs, FF   +10.49 ps                        +10.49 ps
Hold of ``scan_en``, FF    not timed                        +20.30 ps, ``scan_en`` to the SE pin of
                                                            ``u_ahb.xfer_addr[6]_reg``
Unconstrained endpoints    0 at SS and at FF                0
=========================  ===============================  ==========================================

The worst hold path in shift is also the worst functional hold path. It runs
inside the block from ``u_seed_mem.wdata_q[40]_reg`` to the write data of the
SRAM ``u_seed_mem.u_macro`` (``wd_in[40]``). Apart from the ``scan_en``
paths, the integrator's SDC gives sign-off's figures, so either may be quoted,
and a reading with ``scan_en`` held on the port (+6.33 ps above) is
pessimistic and does not bind.

7.3 Scan Links at the Top
-------------------------

The shift models let the SoC time the scan links between blocks, from
``scan_out`` of one to ``scan_in`` of the next. The project's integration
trial (``make integration``) places two blocks in a small top, one at R0 and
one mirrored (MY), from the abstract and the models alone, and routes chain 0
and chain 8 from ``scan_out`` of the first block to ``scan_in`` of the second.
It times the top at SS and at FF with the shift models and with the clocks,
uncertainties and ``scan_en`` value of the integrator's ``fal.shift.sdc``. The
trial fails unless every endpoint of the top is constrained and each link has
a setup and a hold path, captured by the chain's clock. It also requires each model's
library to be named after its file, since a functional model carries the same
scan arcs and would time the links alike. It then puts the SS shift model with
the timing groups of its scan pins taken out in place of the SS shift model,
and fails unless that run fails on the links. The figures of run 22's views
are listed below, in ps.

==============================  ============================  ============================
Figure                          SS                            FF
==============================  ============================  ============================
Chain 0 link, setup / hold      +9,647.7 / +443.8             +9,828.8 / +245.2
Chain 8 link, setup / hold      +9,595.9 / +316.1             +9,751.0 / +179.7
Unconstrained endpoints         0                             0
Model without scan arcs         fails: no path on either      not run
                                link, 2 endpoints
                                unconstrained by check_setup
==============================  ============================  ============================

The top's clocks are ideal and its wires are estimated from placement, while
each model's arcs include its block's clock tree. A link's hold slack is
therefore the margin between the two blocks with their clock ports driven at
the same instant.


8. Power
========

The figures below come from the bench's workload and idle runs on the final
netlist at TT, at 941 ps and 2.0 ns. The activity comes from a simulation
without cell delays, so glitch power is left out. Sign-off adds the
specification's estimate of 16 mW for the six SRAMs (3 mW for each
fakeram_256x64 and 2 mW for each fakeram7_128x64, Specification, section 13)
to what their typical views state, while the project's power check takes the
views alone. Every figure that includes the SRAMs is an estimate.

======================================  ==========================  ======================
Figure                                  Value                       Source
======================================  ==========================  ======================
Block, workload                         36.1 mW, 19.4 mW of it in   run 22, sign-off
                                        the SRAMs (estimate)
Block, workload, typical views          21.64 mW (estimate)         run 22, power check
Block, idle, typical views              1.89 mW (estimate)          run 22, power check
Standard cells, workload (sustained)    18.05 mW                    run 22, power check
Standard cells, idle                    1.12 mW, 6.18% of           run 22, power check
                                        sustained (at most 15%)
SRAMs, workload, typical views          3.58 mW (estimate)          run 22, power check
SRAMs, idle, typical views              0.77 mW, leakage only       run 22, power check
                                        (estimate)
Flops behind clock gates                97.4% (5,295 of 5,439,      run 22, measure
                                        at least 92%)
======================================  ==========================  ======================

Each SRAM is clocked through a gate of its own only in the cycles in which
it is accessed (Specification, section 11.2), so in idle the SRAMs draw only
the 128.9 uW of leakage that each view states. In the workload each buffer
bank is accessed in 22% of the cycles.


9. Omissions, Estimates and Known Weaknesses
============================================

The views leave out or estimate the following:

* The SRAMs have typical views only. Every timing arc through an SRAM, the
  hold margin at its inputs (10% derate at every corner), the block's power
  and its IR drop rest on those views and are estimates.
* The GDS holds the six SRAMs as empty cells, since the kit has no layout for
  them. Sign-off's DRC and LVS took them as black boxes with their LEF pins.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins (no opens, no shorts in run 22) and extracted no device.
* One set of extraction rules serves the slow and the fast corner, in the
  SPEF and in every timing model.
* No TT model is written.
* ``scan_en`` has no arc in the models of either mode, so the views do not
  time its switch between shift and functional mode, and no capture mode is
  constrained (section 6.4).
* The abstract carries no antenna values, and the kit has no antenna rules,
  so no antenna check covers the nets that cross the block's edge.
* Glitch power is not counted (section 8).

The known weaknesses that matter at the top are these:

* The DRC deck ran on 39 of the 192 windows of the layout in run 22 and found
  no violation in the rules it judges. A further 16,926 markers lie in 17
  rules that stock blocks break too and were not judged, and a full-chip DRC
  will meet them.
* The logic equivalence check compared the netlists with ``scan_en`` at 0
  only, and the scan outputs not at all. The chains are covered by the
  project's own shift simulation of the final netlist (section 7).
* Sign-off checked the clock-domain crossings for structure only and did not
  search shift mode.
* After the power-on reset, registers of ``u_addr`` and ``u_seq`` that a
  descriptor or a fragment start loads stay unknown until then. They are the
  end, distance and closed flags of the position test, the address and phase
  pipeline, the current fragment's fields, unwritten descriptor entries, pair
  counts, staged loop seeds and ``aln_tag``. The project's four-state
  simulation of fragments after every kind of core reset gives every
  ``aln_`` output known and equal to the model's on run 22's final netlist
  (cases first_cycle and reset_start, seed 1).
* The input hold paths at FF have +10.5 ps of slack (run 22, with the 8 ps
  uncertainty in). A SoC that drives the block's inputs from registers
  balanced to the block's mean clock arrival keeps that margin.
* The abstract leaves the 0.949 um strip along the north edge unblocked
  (section 2.3).
