# Brive-FAL

Brive-FAL is the dual-reader fragment aligner of a TDMR hard-disk-drive SoC. It takes two 8-bit
samples per cycle from each of the two readers of one actuator, buffers them in SRAM, interpolates
both streams at the instants set by a common timing loop and a skew loop, and delivers the aligned
samples to the joint equalizer. It is hardened as one flat ASAP7 block (level `fal`) at 1.0625 GHz
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst) and the plan review is in
[doc/design_review.rst](doc/design_review.rst).

![Routed layout of run 15, after the routed repair](runs/layout.png)

## Targets and results

The table below sets each target of the specification against the latest measured figure. The
block has been taken through every stage to a GDS, and the whole sign-off run on run 15 (runs/15,
flow of commit ab53646: run 14's route, then the routed repair in two rounds and the finish) gave
**SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). signoff/pending is empty. The project's own checks passed on the same netlist and
database.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS | +12.5 ps (sign-off, both modes, every corner) | runs/15, ab53646 |
| Fabric clock | 2.0 ns at SS | +708.1 ps (flow's report on the extracted layout) | runs/15, ab53646 |
| Scan shift | 100 MHz | +741.4 ps setup at SS (sign-off, shift mode) | runs/15, ab53646 |
| Hold | 8 ps uncertainty, FF | +9.9 ps at FF (sign-off, both modes; +24.0 ps SS, +15.6 ps TT) | runs/15, ab53646 |
| Throughput | 2.0 aligned samples per cycle and reader | 2.0 (bench workload run) | runs/15, ab53646 |
| Timing loop latency | at most 11 cycles | 10 | model self-test, b9307f4 |
| Skew loop latency | at most 8 cycles | 6 | model self-test, b9307f4 |
| Window depth | 48 to 96, nearest 48,000 placed cells | 96 | runs/01, 3898250 |
| Cells | about 48,000 | 41,210 placed; 45,585 routed (39,289 logic cells by sign-off's count) | runs/15, ab53646 |
| Outline | 1.4:1, 46% starting utilization | 1.400; 45.48% by the own script; die 158.652 x 115.560 um | runs/15, ab53646 |
| Pin edges | samples west, aligned east, descriptors and AHB south, SRAMs north | held by the floorplan check | make check, 81bdd13 |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 321,070 um, 529,330 vias; 0 router violations, opens and shorts by sign-off; DRC deck clean | runs/15, ab53646 |
| Clock skew | 80 ps in the core domain, every corner | 62.6 ps SS, 45.7 ps FF, 49.9 ps TT (extracted, own script); TT clock slew 46.4 ps (sign-off) | runs/15, ab53646 |
| Port registers | within 30 ps of the mean core arrival, SS and FF | 20.9 ps SS, 17.7 ps FF (own script); 22.0 ps SS by sign-off | runs/15, ab53646 |
| Gated flops | at least 92% | 95.4% (5,142 of 5,391) | runs/15, ab53646 |
| Idle power | at most 15% of sustained at TT | 9.65% (estimate: typical-only SRAM views) | runs/15, ab53646 |
| SLVT share | at most 35% of cells | 0.04% (17 of 45,585) | runs/15, ab53646 |
| Static IR drop | 3% per rail | 1.59% (11.1 mV) on the worst rail by sign-off (estimate: typical-only SRAM views) | runs/15, ab53646 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | runs/15, ab53646 |
| Coverage | 90% of lines and branches | 97.4% of lines, 97.1% of branches | runs/15, ab53646 |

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

## Known weaknesses

- Two control mutants survive every mutant run: the enables of the reader linger counters in
  rtl/fal_seq.sv (line 641 inverted, line 644 stuck at 0). After a core reset each mutant only
  keeps one reader's root gate open longer. The RTL and both mutants were simulated side by side
  on all 11 bench runs with the mutant check's seed and random start: the port outputs and the
  reader pointers agreed in every cycle, while the gate enables differed in 965 to 7,070 cycles
  a run. The check's prover starts from all zeros without a reset and did not decide either
  mutant in its 20 s. They are taken as equivalent after reset on that argument and simulation,
  which is not a proof. The condition itself adds nothing to the counter's next state, so no test
  can kill these two.
- After a reset, u_addr's closed_q, avail_q and last_q are loaded with unknown values from unreset
  u_seq registers during the linger cycles. They are loaded again at every fragment start, and no
  fragment after a reset has been simulated at gate level.
- The state and seed SRAMs are clocked from the ungated tree and draw most of the idle power
  (runs/10, runs/11).
- The router's ECO mode counts the root clock nets' pin access at 18 nm from the supply rails
  against their double-spacing rule, where the main route and sign-off do not (trial 14B: 1,052
  such markers). The routed repair lifts every such rule for its ECO call and gives it back to the
  nets whose wires were kept; the 8 root nets that run 15's repair routed again, `core_clk` among
  them, keep the default spacing (runs/15). Why the two modes of the router differ was not found.
- Run 15's result comes from the build folder for synthesis to the route (their stamps match the
  committed inputs); `make signoff` was not run from a clean checkout to the end for it. A clean
  checkout of commit 1caa931 rebuilt synthesis, floorplan, placement and the clock tree byte for
  byte as the build folder holds them (1_synth.v, 2_floorplan.odb, 3_place.odb, 4_cts.odb,
  chains.txt), and the route repeats: runs 13 and 14 left marker reports byte for byte trial 12H's.
- Repair's own hold figure can overstate the result: in trial 13D it reported +10.075 ps while
  the seed SRAM input u_seed_mem.u_macro/wd_in[62] stayed at +4.2 ps on the extraction, because
  repair had estimated a net with unchanged pins again, at 9.46 fF against 6.52 fF extracted
  (runs/14). Why it did so was not found. Only the figure on a fresh extraction counts.
- The router's ECO mode stopped with DRT-1231 (a pin without access point) on nets that the
  repair had not touched (u_seq.slot_q[31]_reg/SI, u_ahb.xfer_wdata[9]_reg/D) in the trials on
  run 12N's layout (runs/13), but not on run 14's route. The stage removes those nets' wires and
  runs it again; the cause is not known.
- The pin placer puts scan_en on the M5 track next to core_clk, whose root net has double
  spacing; the routed repair moves it, but the floorplan does not yet.
- Spreading the window select logic before legalization (flow/fal/place.tcl) took the density
  there from 46% to 37% but changed the markers after the router's first pass by 1% (runs/12).

## Tools

The build needs the machine's EDA tools: Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The installed `signoff` command is
the project's sign-off: only its SIGNOFF PASS counts as signed off. The whole sign-off run on run
15 (runs/15) gave SIGNOFF PASS. Flat timing across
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
`make repair` (timing repair on the extracted routed design, clock drivers moved to their
registers where the TT clock slew needs it, and the changed nets and the nets at the router's last
markers routed again in its ECO mode, in at most two rounds; each extraction and each round is an
OpenROAD session of its own, since extraction drops the router's patches),
`make final` (fill, GDS, netlist and SPEF), `make handoff` (the views for chip integration in
build/fal/handoff: abstract LEF, SS and FF timing models, netlist, SPEF, GDS and both SDCs; see
doc/integration.rst), `make check`
(the floorplan and scan check), `make summary` (placed picture and timing excerpt) and
`make clean`. `make route` and `make repair` take `ROUTE_THREADS` (8 by default); `make route`
takes `ROUTE_END_ITER` (7 by default), the router's last pass, which is an input of the stage;
`make repair` takes `REPAIR_ROUNDS` (2, or 0 to pass the route through), `REPAIR_END_ITER` (10,
the ECO route's last pass) and `REPAIR_NEAR` (0 um: no nets near the markers cleared), inputs of
the stage.
Each stage runs from a copy of `flow/`, `constraints/` and `rtl/` taken when it starts
(`build/fal/scripts/STAGE`), since OpenROAD reads a script as it runs it, so the working tree
can change while a stage runs. `python3 model/make_cases.py` writes the test vectors again.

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
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs, run records and the layout picture |
