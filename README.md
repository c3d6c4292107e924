# Brive-FAL

Brive-FAL is the dual-reader fragment aligner of a TDMR hard-disk-drive SoC. It takes two 8-bit
samples per cycle from each of the two readers of one actuator, buffers them in SRAM, interpolates
both streams at the instants set by a common timing loop and a skew loop, and delivers the aligned
samples to the joint equalizer. It is hardened as one flat ASAP7 block (level `fal`) at 1.0625 GHz
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst) and the plan review is in
[doc/design_review.rst](doc/design_review.rst).

![Placed layout](runs/layout.png)

## Targets and results

The table below sets each target of the specification against the latest measured figure. The
block is placed with its scan chains stitched. The clock tree has only been tried on an earlier
placement (runs/06) and the block is not routed, so timing figures are estimates, and none of
them is a sign-off figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS | +63.8 ps setup slack, TNS 0, placed with stitched chains | runs/07, 96152ab |
| Fabric clock | 2.0 ns at SS | +741.2 ps setup slack, placed | runs/03, 1218647 |
| Scan shift | 100 MHz | not timed yet (sign-off shift mode) | |
| Hold | 8 ps uncertainty, FF | -21.3 ps before repair; +7.1 ps after the trial tree | runs/07, 96152ab; runs/06 |
| Throughput | 2.0 aligned samples per cycle and reader | 2.0 (bench workload run) | signoff bench, b9307f4 |
| Timing loop latency | at most 11 cycles | 10 | model self-test, b9307f4 |
| Skew loop latency | at most 8 cycles | 6 | model self-test, b9307f4 |
| Window depth | 48 to 96, nearest 48,000 placed cells | 96 | runs/01, 3898250 |
| Placed cells | about 48,000 | 41,326 before the tree; 46,900 after the trial tree and hold repair | runs/07, 96152ab; runs/06 |
| Outline | 1.4:1, 46% starting utilization | 1.400, 46.09%; core 156.5 x 111.8 um, die 158.7 x 115.6 um | runs/03, 1218647 |
| Pin edges | samples west, aligned east, descriptors and AHB south, SRAMs north | held by the floorplan check | make check, 96152ab |
| Routing layers | signals M1 to M7, M8 and M9 for power | set in the flow; not routed yet | |
| Clock skew | 80 ps in the core domain | 71.1 ps SS, 38.6 ps FF (trial tree, single-row floorplan) | runs/06 |
| Gated flops | at least 92% | 95.4% (5,153 of 5,402) | runs/06 |
| Idle power | at most 15% of sustained at TT | not measured yet | |
| SLVT share | at most 35% of cells | 0% (SLVT is kept for repair after the tree) | runs/03, 1218647 |
| Static IR drop | 3% per rail | not run yet | |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | signoff mutants, b9307f4 |
| Coverage | 90% of lines and branches | 97.4% of lines, 97.1% of branches | signoff coverage, ad7ad9c |

Placement timing includes the 5% derates, 10% on the SRAMs, uncertainty, scan flops and clock gates.
Figures that rest on the SRAMs' typical-only views are estimates.

## RTL freeze

The RTL is frozen as of commit e31fb78, whose change opened the root clock gates from the
registered core reset (runs/08). The outline is fixed with it, from the 46% starting utilization
(cell area after scan insertion over the core less the SRAMs and their 2 um halos) at 1.4:1.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 158.652 | 115.560 | 18,333.8 |
| Core | 156.492 | 111.780 | 17,492.7 |

From here on an RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

## Tools

The build needs the machine's EDA tools: Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The installed `signoff` command is
the project's sign-off: only its SIGNOFF PASS counts as signed off, and the design is not signed
off yet: the clock tree, routing and the whole sign-off run are still to come. Flat timing across
a hierarchy does not apply, because the block is one flat level.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, `signoff run signoff/fal.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, `signoff run --early` on the placed database and the
floorplan check. `make signoff` builds every stage from synthesis to the GDS and then runs the whole
`signoff run signoff/fal.toml` and the project's own checks on the final netlist and database:

| Check | Script | Limit |
|---|---|---|
| Scan shift through all nine chains, parity included | checks/scan_shift.py | every bit out and in every flop as expected |
| Four-state reset, idle and straight after a shift | checks/reset_x.py | no control output unknown after reset |
| Clock skew, port registers, insertion delay | checks/measure.py | 80 ps at every corner, 30 ps at SS and FF |
| Flops behind clock gates | checks/measure.py | at least 92% |
| SLVT share of cells | checks/measure.py | at most 35% |
| Starting utilization | checks/measure.py | 46% within one point |
| Idle against sustained standard-cell power at TT | checks/power.py | at most 15% |

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make repair` (timing repair on the extracted routed design), `make final` (fill, GDS, netlist and
SPEF), `make check` (the floorplan and scan check), `make summary` (placed picture and timing
excerpt) and `make clean`. `python3 model/make_cases.py` writes the test vectors again.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (fal_coef_table.sv is generated by model/coef_table.py) |
| tb/ | top-level testbench and behavioural models of both SRAM macros |
| model/ | bit-exact Python reference model, coefficient table and vector generators |
| tests/cases/ | test vectors written by model/make_cases.py |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | Tcl flow library and the block's synthesis, floorplan, placement, clock, routing and finishing scripts |
| checks/ | the project's own checks of the final netlist and database |
| signoff/ | locked limits, sign-off configuration and the pending list |
| doc/ | specification, interface and design review |
| runs/ | table of runs, run records and the layout picture |
