# Brive-FAL

Brive-FAL is the dual-reader fragment aligner of a TDMR hard-disk-drive SoC. It takes two 8-bit
samples per cycle from each of the two readers of one actuator, buffers them in SRAM, interpolates
both streams at the instants set by a common timing loop and a skew loop, and delivers the aligned
samples to the joint equalizer. It is hardened as one flat ASAP7 block (level `fal`) at 1.0625 GHz
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst) and the plan review is in
[doc/design_review.rst](doc/design_review.rst).

![Routed layout of run 14, router stopped after pass 7](runs/layout.png)

## Targets and results

The table below sets each target of the specification against the latest measured figure. The
block has been taken through every stage to a GDS, and the whole sign-off run on run 14's finished
route (runs/14, flow of commit d53231a) gave SIGNOFF FAIL: 23 checks passed, the DRC deck found
no violation, and drc failed only on a stale pending row, now removed. The router left 19 markers
after pass 7, which sign-off counts as 7 violations at two places, with 2 shorts in the layout
check; hold at FF misses by 4.4 ps, and the clock slew at TT is 61.0 ps against 60. The routed
repair, which was to clear all three, broke in its ECO route (1,472,220 violations after its first
pass), so run 14 went to the finish with the route as the router left it. The design is not
signed off. Open sign-off items are listed in signoff/pending.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS | +12.8 ps (sign-off, both modes, every corner) | runs/14, d53231a |
| Fabric clock | 2.0 ns at SS | +708.1 ps (flow's report on the extracted layout) | runs/14, d53231a |
| Scan shift | 100 MHz | +741.4 ps setup at SS (sign-off, shift mode) | runs/14, d53231a |
| Hold | 8 ps uncertainty, FF | -4.4 ps at 8 endpoints (fe1_sample[12] to u_stitch1.sample_q[12]_reg/D), both modes, on the finished route without routed repair | runs/14, d53231a |
| Throughput | 2.0 aligned samples per cycle and reader | 2.0 (bench workload run) | runs/14, d53231a |
| Timing loop latency | at most 11 cycles | 10 | model self-test, b9307f4 |
| Skew loop latency | at most 8 cycles | 6 | model self-test, b9307f4 |
| Window depth | 48 to 96, nearest 48,000 placed cells | 96 | runs/01, 3898250 |
| Cells | about 48,000 | 41,210 placed; 45,304 routed (39,289 logic cells by sign-off's count) | runs/14, d53231a |
| Outline | 1.4:1, 46% starting utilization | 1.400; 45.48% by the own script; die 158.652 x 115.560 um | runs/14, d53231a |
| Pin edges | samples west, aligned east, descriptors and AHB south, SRAMs north | held by the floorplan check | make check, 81bdd13 |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 320,827 um; 19 router markers after pass 7, 7 violations and 2 shorts at two places by sign-off; DRC deck clean | runs/14, d53231a |
| Clock skew | 80 ps in the core domain, every corner | 62.5 ps SS, 45.5 ps FF, 49.7 ps TT (extracted, own script) | runs/14, d53231a |
| Port registers | within 30 ps of the mean core arrival, SS and FF | 21.0 ps SS, 17.8 ps FF (own script); 22.1 ps SS by sign-off | runs/14, d53231a |
| Gated flops | at least 92% | 95.4% (5,142 of 5,391) | runs/14, d53231a |
| Idle power | at most 15% of sustained at TT | 9.55% (estimate: typical-only SRAM views) | runs/14, d53231a |
| SLVT share | at most 35% of cells | 0.03% (15 of 45,304) | runs/14, d53231a |
| Static IR drop | 3% per rail | 1.59% (11.1 mV) on the worst rail by sign-off (estimate: typical-only SRAM views) | runs/14, d53231a |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | runs/14, d53231a |
| Coverage | 90% of lines and branches | 97.4% of lines, 97.1% of branches | runs/14, d53231a |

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
- The routed repair (flow/fal/route_repair.tcl) broke on run 14's finished route: after its
  first round (a moved clock driver, a moved pin, 2 slew buffers, 273 hold buffers, 1,314 changed
  nets and 223 signal nets near the markers with their wires removed), the router's ECO route
  counted 1,472,220 violations after pass 0 and stopped on a connectivity break (runs/14). The
  cause is not known. Even with only the 17 marker nets routed again and no other edit (trial
  14B), the ECO route left 1,083 markers where the route had 19, mostly M1 and M2 spacing between
  clock nets and the supply rails. Run 14 was finished with REPAIR_ROUNDS=0, which passes the
  route through.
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
the project's sign-off: only its SIGNOFF PASS counts as signed off, and the design is not signed
off yet: the whole sign-off run on run 14's finished route (runs/14) failed on two router violations, a
4.4 ps hold miss and the TT clock slew. Flat timing across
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
registers where the TT clock slew needs it, and the changed nets, the nets at the router's last
markers and the signal nets around them routed again in its ECO mode, in at most two rounds),
`make final` (fill, GDS, netlist and SPEF), `make handoff` (the views for chip integration in
build/fal/handoff: abstract LEF, SS and FF timing models, netlist, SPEF, GDS and both SDCs; see
doc/integration.rst), `make check`
(the floorplan and scan check), `make summary` (placed picture and timing excerpt) and
`make clean`. `make route` and `make repair` take `ROUTE_THREADS` (8 by default); `make route`
takes `ROUTE_END_ITER` (7 by default), the router's last pass, which is an input of the stage.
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
