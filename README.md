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
block has its clock trees, timing repair, fill and a GDS, but no detailed route has finished yet
(runs/09), so the first whole sign-off run (runs/10) read a layout without signal wires and its
timing checks did not run. Timing figures are therefore the flow's own, on placement or
global-route parasitics, and none of them is a sign-off figure. Open sign-off items are listed in
signoff/pending.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS | +3.0 ps after the tree; +2.8 ps after repair on global-route parasitics | runs/08, e31fb78; runs/09, e6f4f99 |
| Fabric clock | 2.0 ns at SS | +705.4 ps after the tree | runs/08, e31fb78 |
| Scan shift | 100 MHz | not timed yet (sign-off shift mode needs the routed layout) | |
| Hold | 8 ps uncertainty, FF | +7.7 ps after the tree; +10.0 ps after repair on global-route parasitics | runs/08, e31fb78; runs/09, e6f4f99 |
| Throughput | 2.0 aligned samples per cycle and reader | 2.0 (bench workload run) | runs/10, e6f4f99 |
| Timing loop latency | at most 11 cycles | 10 | model self-test, b9307f4 |
| Skew loop latency | at most 8 cycles | 6 | model self-test, b9307f4 |
| Window depth | 48 to 96, nearest 48,000 placed cells | 96 | runs/01, 3898250 |
| Cells | about 48,000 | 41,338 placed; 47,500 after the tree and hold repair | runs/08, e31fb78 |
| Outline | 1.4:1, 46% starting utilization | 1.400; 45.56% by the own script (46.07% in the floorplan report); die 158.652 x 115.560 um | runs/10, e6f4f99 |
| Pin edges | samples west, aligned east, descriptors and AHB south, SRAMs north | held by the floorplan check | make check, e6f4f99 |
| Routing layers | signals M1 to M7, M8 and M9 for power | set in the flow; 21,816 markers left after the router's first pass | runs/09, e6f4f99 |
| Clock skew | 80 ps in the core domain, every corner | 56.5 ps SS, 39.9 ps FF, 45.0 ps TT (placement parasitics) | runs/10, e6f4f99 |
| Port registers | within 30 ps of the mean core arrival, SS and FF | 23.0 ps SS, 9.9 ps FF | runs/10, e6f4f99 |
| Gated flops | at least 92% | 95.4% (5,142 of 5,391) | runs/10, e6f4f99 |
| Idle power | at most 15% of sustained at TT | 8.71% (estimate: placement parasitics, typical-only SRAM views) | runs/10, e6f4f99 |
| SLVT share | at most 35% of cells | 0.03% (13 of 47,500) | runs/10, e6f4f99 |
| Static IR drop | 3% per rail | not run yet (needs the workload power) | |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | runs/08, e31fb78 |
| Coverage | 90% of lines and branches | 97.4% of lines, 97.1% of branches, in CI | signoff coverage, ad7ad9c |

Timing includes the 5% derates, 10% on the SRAMs, uncertainty, scan flops and clock gates.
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
off yet: routing is unfinished, and the first whole sign-off run (runs/10) failed. Flat timing across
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
