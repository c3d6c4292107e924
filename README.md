# Brive-FAL

Brive-FAL is the dual-reader fragment aligner of a TDMR hard-disk-drive SoC. It takes two 8-bit
samples per cycle from each of the two readers of one actuator, buffers them in SRAM, interpolates
both streams at the instants set by a common timing loop and a skew loop, and delivers the aligned
samples to the joint equalizer. It is hardened as one flat ASAP7 block (level `fal`) at 1.0625 GHz
with six SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst) and the plan review is in
[doc/design_review.rst](doc/design_review.rst).

![Final layout of run 22 by RTL unit](runs/layout.png)

The picture is drawn from the final database by `make release` (flow/fal/picture_units.tcl and
picture_units.py): each standard cell takes the colour of its RTL unit, and the six SRAMs stand
along the north edge.

## Release 1.0

Release 1.0 is commit f87af17, signed off on run 16 (runs/16_clean_rebuild.rst). A fresh clone of
commit 3725a71 with an empty build folder ran `make final`, synthesis to the GDS. A fresh clone of
commit f87af17, with that build folder, then ran `make signoff SIGNOFF_ARGS="-j 10 --record"` and
`make release`; the two commits differ in no input of a flow stage, so make rebuilt nothing, only
checks, hand-off scripts and documents changed. The whole sign-off run gave **SIGNOFF PASS** (28
passed, the locked die-area goal among the goals), and `signoff run signoff/fal.toml --release`
gave **SIGNOFF PASS** as well (29 passed, the record check among them). signoff/pending is
empty. Every own check passed. The hand-off views (doc/integration.rst) are built by
`make release` from a clean checkout, and the integration trial placed two blocks, one mirrored,
from them alone.

Closed in this release:

- The outline is frozen at the RTL freeze and held by the locked die-area goal.
- No pin stands within three M5 tracks of `core_clk`, and every clock net keeps the tree's
  spacing rule to the end (417 of 417 on the final database of run 16).
- A fragment after each kind of core reset is simulated in four states on the final netlist and
  matches the model.
- The rule of the root clock gates is stated exactly and checked cycle by cycle; both linger
  mutants that survived sign-off's mutant run are caught by that check.
- The timing models carry the tree's insertion delay and the derates, and the integrator SDCs
  need no sign-off helper.

Open, each with its reason, in the list of known weaknesses below: the two linger mutants still
survive sign-off's own mutant run, whose bench sees only the ports; the integration trial checks
the supplies logically and exercises 15 of 241 pins per block; the models give one arc per
output, so each serves one check; every figure that rests on the SRAMs' typical-only views is an
estimate.

## Release 1.1

Release 1.1 gates each SRAM's clock by access to recover the idle and workload power of the
SRAMs (runs/17_release_1_1.rst for the trials, runs/18_release_1_1.rst for the release run). It
is signed off on run 18 and released as the commit that adds this section. A fresh clone of
commit 0880957 with an empty build folder ran `make signoff SIGNOFF_ARGS="-j 10 --record"`,
synthesis to the GDS (run 18A): SIGNOFF PASS and every own check passing, but setup at SS came out
at +4.9 ps, below the release's +10 ps. Commit dd127eb gives the routed repair a setup margin of
12 ps. A fresh clone of commit d5299d5, with run 18A's build folder up to the route (whose inputs
it does not change), then ran `make signoff SIGNOFF_ARGS="-j 10 --record"` and `make release`
(run 18). The whole sign-off run gave **SIGNOFF PASS** (28 passed, the locked die-area goal among
the goals), `signoff run signoff/fal.toml --release` gave **SIGNOFF PASS** as well (29 passed,
the record check among them), tb/pending lists no item, and every own check passed. The release
commit differs from d5299d5 only in documents and run records.

The targets of release 1.1 against release 1.0 are listed below. Power figures rest on the SRAMs'
typical-only views and are estimates.

| Target (release 1.1) | Limit | Release 1.0 (run 16, f87af17) | Release 1.1 (run 18, d5299d5) |
|---|---|---|---|
| Idle block power at TT (power check) | at most 2.0 mW | 8.115 mW | 1.830 mW (cells 1.057, SRAMs 0.773, their leakage) |
| SRAM power, workload run | at most 8.98 mW | 17.962 mW | 3.577 mW |
| Block power, workload run (sign-off) | below 49.8 mW | 49.8 mW | 35.6 mW |
| Block power, workload run (power check) | below release 1.0 | 35.834 mW | 20.958 mW |
| Idle against sustained cell power | at most 15% | 9.09% | 6.08% |
| Gated flops | at least 92% | 95.4% | 97.4% (5,250 of 5,391) |
| SLVT share | at most 35% | 0.02% | 0.06% |
| Core skew, extracted, SS / FF / TT | 80 ps | 70.9 / 43.1 / 53.1 ps | 64.6 / 46.1 / 52.5 ps |
| Setup at SS (sign-off) | at least +10 ps | +12.0 ps | +11.5 ps |
| Hold at FF (sign-off) | at least +3 ps | +3.2 ps | +10.1 ps |
| Repair's hold against sign-off's, worst path | within 1 ps | +9.1 against +3.157 ps | +10.109 against +10.109 ps |
| Sign-off, own checks | SIGNOFF PASS, every check | pass | pass |

Closed in this release:

- Each SRAM wrapper clocks its macro through a clock gate of its own, enabled by its request
  register, with a BUFx4 to the macro pin (Specification, section 11.2). The rule is checked in
  every bench run by checks/root_gates.py, the cases of its review by checks/sram_cases.py, and
  both fail on their mutations (doc/design_review.rst, section 3).
- The configuration registers and fragment counters are gated, and the latency balancer's delay
  chains use small inner buffers, so the ungated clock draws 0.58 of the 0.69 mW of idle clock
  power (release 1.0: 0.94 of 1.10 mW).
- The routed repair reads the parasitics before the SDC and judges hold as sign-off does
  (finding V1), and it repairs setup to a 12 ps margin.
- The hand-off has SS and FF models of the shift mode, the integrator's shift SDC counts from the
  reference that sign-off uses, and the integration trial times scan links between two blocks
  (finding V2). The datasheet takes every figure from run 18 (finding V3).
- The tree stage balances the leaf nets on global-route parasitics (finding V4), and the extracted
  skew stays within 80 ps at every corner.

Open, each in the list of known weaknesses below: core skew still grows from 38.1 ps after the
tree to 64.6 ps on the extracted layout, for a reason not traced; setup keeps 1.5 ps over its
target; the two linger mutants still survive sign-off's own mutant run; the SRAM gate rule is
checked on the RTL only.

## Release 1.2

Release 1.2 is laid out from changed RTL in run 22 (runs/22_release_1_2.rst), signed off on it
and released as the commit that adds this section. It holds four changes, each with a test of
the project's own that fails without it:

| Change | Where | Test that fails without it |
|---|---|---|
| A write to EQ0, EQ1, SLICER or GAINS while STATUS.busy is high is refused and sets STATUS.refused (bit 4), whose interrupt IRQ_ENABLE bit 4 enables (Interface, section 7.8) | rtl/fal_regs.sv | bench run busy_writes; checks/refused_writes.py |
| A fragment issues steps while output a of reader 0 lies inside its stored samples, so its step count follows the NCO, and a running start carries the integer distance from the fragment's end as a start offset of both readers (Specification, sections 5.1 and 5.3) | rtl/fal_addr_gen.sv, fal_seq.sv, fal_fill.sv, fal.sv | bench run seeds with nco_ends; model/test_model.py |
| aln_valid and the advance flag are clocked by the free-running core clock with a load enable, so aln_valid is low from the first cycle of a core reset whatever the power-up or scan-loaded state (Interface, section 5) | rtl/fal_addr_gen.sv | checks/reset_x.py on the netlist |
| scan_en is free in shift mode, so sign-off times its paths into every SE pin, setup and hold at SS and FF (Integration Datasheet, section 7.2) | constraints/fal.shift.sdc | the sign-off timing of the shift mode |

The core reset also clears the staged start offset and the pair count of the open fragment,
which the end of the stored samples reads, so the four-state fragments after every core reset
(checks/reset_fragment.py) give every aligned output known; the check fails on the RTL without
either reset and without the unsigned entry index of the position test (runs/22, section 1).

Release 1.2 was first made as an ECO on release 1.1's final database (trial 19D, signed off by
signoff/fal_eco1.toml, runs/19_release_1_2.rst). The step count and the reset change need new
registers and logic in the address generator and a new clock for two flops, so the changes are
laid out from the RTL instead. The ECO's patches (eco/), scripts (flow/fal/eco.tcl,
eco_cones.py, eco_finish.tcl) and configuration (signoff/fal_eco1.toml) stay in the tree,
outside the build and CI. They run at commit b0196b4, whose Makefile applies them to release
1.1's RTL and database (`make eco`, `make signoff`).

Run 22 laid out the flow inputs of commit d60848d with `make final ROUTE_THREADS=14`, from
synthesis to the GDS. Its first sign-off (run 22A) failed one item: the clock slew at TT reached
72.8 ps, against 60 ps, at nine registers behind one BUFx4 pad buffer of the tree, which the
routed repair had moved to the middle of its pins without mending the slew. Its mutant run also
left mutant 23 (bit 0 of the skew integrator lost at a running start) surviving, since every
case seeded an even integrator. Commit 78b23ee lets the routed repair give such a buffer the next
size of the tree's buffers, and the repair and finish stages ran again on the same route. Commit
c6c2583 adds case split_skew, which carries an odd integrator across a split and catches the
mutant. Commit 31dc1af, whose flow inputs equal 78b23ee's, then ran
`make signoff SIGNOFF_ARGS="-j 8 --record"` and `make release` on that build folder. The whole
sign-off run gave **SIGNOFF PASS** (28 passed, the locked die-area goal among the goals),
`signoff run signoff/fal.toml --release` gave **SIGNOFF PASS** as well (29 passed, the record
check among them), tb/pending lists no item, and every own check passed.

The targets of release 1.2 against release 1.1 are listed below. Power figures rest on the SRAMs'
typical-only views and are estimates.

| Target | Limit | Release 1.1 (run 18, d5299d5) | Release 1.2 (run 22, 31dc1af) |
|---|---|---|---|
| Setup at SS (sign-off) | at least +10 ps | +11.5 ps | +11.8 ps |
| Hold at FF (sign-off) | at least +3 ps | +10.1 ps, scan_en not timed | +10.0 ps, scan_en timed in shift mode |
| Clock slew at TT (sign-off) | at most 60 ps | 55.0 ps | 51.7 ps |
| Core skew, extracted, SS / FF / TT | 80 ps | 64.6 / 46.1 / 52.5 ps | 66.6 / 50.9 / 55.3 ps |
| Idle block power at TT (power check) | at most 2.0 mW | 1.830 mW | 1.890 mW (cells 1.116, SRAMs 0.773, their leakage) |
| Block power, workload run (sign-off) | below 49.8 mW | 35.6 mW | 36.1 mW |
| Gated flops | at least 92% | 97.4% (5,250 of 5,391) | 97.4% (5,295 of 5,439) |
| Sign-off, own checks | SIGNOFF PASS, every check | pass | pass |

Closed in this release:

- A fragment's step count follows the NCO, and a running start continues from the position
  reached, so every stored sample of an accepted fragment reaches the aligned output and no step
  is made of padding past its end (Specification, sections 5.1 and 5.3; design review, section 5).
- aln_valid is low from the first cycle of a core reset, whatever the power-up or scan-loaded
  state, and checks/reset_x.py judges every output that the documents fix in reset from that
  cycle.
- Sign-off times scan_en in shift mode, setup and hold at SS and FF, against the budgets of the
  Integration Datasheet, and its hold figure includes those paths.
- Configuration writes while busy are refused and reported.
- Every mutant of the whole draw is caught (30 of 30), after case split_skew.

Open, each in the list of known weaknesses below: core skew still grows from the tree to the
extracted layout; the two linger mutants still survive sign-off's own mutant run; the SRAM gate
rule is checked on the RTL only.

## Targets and results

The table below sets each target of the specification against the figure of run 22, the release
1.2 run (flow of commit 78b23ee, the route of run 22 at commit d60848d, sign-off of commit
31dc1af). The figures of releases 1.0 and 1.1 are in runs/16_clean_rebuild.rst and
runs/18_release_1_1.rst.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) at SS | +11.8 ps (sign-off, both modes, every corner) | runs/22, 31dc1af |
| Fabric clock | 2.0 ns at SS | +700.0 ps (flow's final report, SS, fabric_clk paths) | runs/22, 78b23ee |
| Scan shift | 100 MHz | +783.6 ps setup at SS (sign-off, shift mode, scan_en paths included) | runs/22, 31dc1af |
| Hold | 8 ps uncertainty, FF | +10.0 ps at FF (sign-off, both modes, scan_en paths included; +23.1 ps SS, +16.1 ps TT) | runs/22, 31dc1af |
| Throughput | 2.0 aligned samples per cycle and reader | 2.0 (bench workload run) | runs/22, 31dc1af |
| Timing loop latency | at most 11 cycles | 10 | model self-test, b9307f4 |
| Skew loop latency | at most 8 cycles | 6 | model self-test, b9307f4 |
| Window depth | 48 to 96, nearest 48,000 placed cells | 96, the largest legal value | runs/01, 3898250 |
| Cells | about 48,000 | 42,444 placed; 47,188 routed (40,418 logic cells by sign-off's count) | runs/22, 31dc1af |
| Outline | 1.4:1, 46% starting utilization, die 18,333.0 to 18,334.5 um2 | 1.400; 47.10% (floorplan), 46.61% of the placed cells (own script); die 158.652 x 115.560 um, 18,333.8 um2 | runs/22, 31dc1af |
| Pin edges | samples west, aligned east, descriptors and AHB south, SRAMs north | held by the floorplan check; no pin within three M5 tracks of core_clk (nearest 12 tracks) | runs/22, 31dc1af |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 340,134 um, 549,972 vias; 0 router violations, opens and shorts by sign-off; DRC deck clean | runs/22, 31dc1af |
| Clock skew | 80 ps in the core domain, every corner | 66.6 ps SS, 50.9 ps FF, 55.3 ps TT (extracted, own script); TT clock slew 51.7 ps (sign-off) | runs/22, 31dc1af |
| Clock spacing rule | every clock net of the tree keeps its rule | 440 of 440 (own script) | runs/22, 31dc1af |
| Port registers | within 30 ps of the mean core arrival, SS and FF | 25.5 ps SS, 18.1 ps FF (own script) | runs/22, 31dc1af |
| Gated flops | at least 92% | 97.4% (5,295 of 5,439) | runs/22, 31dc1af |
| Idle power | at most 15% of sustained at TT | 6.18% (estimate: typical-only SRAM views) | runs/22, 31dc1af |
| SLVT share | at most 35% of cells | 0.07% (34 of 47,188) | runs/22, 31dc1af |
| Static IR drop | 3% per rail | 1.24% (8.6 mV) on the worst rail by sign-off (estimate: typical-only SRAM views) | runs/22, 31dc1af |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 by sign-off; both survivors caught by the root gate check | runs/22, 31dc1af |
| Coverage | 90% of lines and branches | 97.4% of lines, 97.2% of branches | runs/22, 31dc1af |

Timing includes the 5% derates, 10% on the SRAMs, uncertainty, scan flops and clock gates.
Figures that rest on the SRAMs' typical-only views are estimates.

## RTL freeze

The RTL is frozen as of commit e31fb78, whose change opened the root clock gates from the
registered core reset (runs/08). The outline is fixed with it, from the 46% starting utilization
(cell area after scan insertion over the core less the SRAMs and their 2 um halos) at 1.4:1. The
floorplan takes this die and core and reports the starting utilization against them (46.07% in
run 16), and the locked limits hold the die area as a goal.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 158.652 | 115.560 | 18,333.8 |
| Core | 156.492 | 111.780 | 17,492.7 |

From here on an RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

## Known weaknesses

- The four-state checks (checks/reset_x.py, checks/reset_fragment.py) read a net as unknown
  wherever it depends on an unknown flop through logic that two-state values resolve, such as
  Q and QN of one flop meeting in one gate (run 21's pair count). They do not tell such a case
  from a real power-up dependence, so each failure is traced by hand.
- Two control mutants survive sign-off's mutant run: the enables of the reader linger counters
  in rtl/fal_seq.sv (line 641 inverted, line 644 stuck at 0). They only keep one reader's root
  gate open longer and change no port, and sign-off's bench may not reach inside the design.
  checks/root_gates.py checks the root gate rule of Specification, section 11.2, with the enables
  tapped at the gate cells, and catches both (tests/cases/root_gates). That check runs the bench
  on the RTL only, and its timing constants (busy from the second cycle after the start flags to
  the sixth after the last step) were measured on the RTL before they were written down.
- After the power-on reset the registers that a descriptor or a fragment start loads stay
  unknown until then. In u_addr these are the end, distance and closed registers of the position
  test (end_q, end_step_q, distance_q, closed_q, closed_lag_q), the modulo tracker and the read
  address and phase pipeline; in u_seq the current fragment's fields (cur_*), the descriptor
  entries not yet written (entry_*), the pair counts (stored_pairs, pairs_left_q), at_limit_q,
  closed, the staged loop seeds (load_*), slot_q, frag_base and aln_tag. The later kinds of core
  reset leave only unwritten descriptor entries unknown. checks/reset_fragment.py lists them
  eight cycles after each reset and shows them harmless on run 22's final netlist in cases
  first_cycle and reset_start, with seed 1 and the front end already closed when the
  mid-fragment reset falls: every aligned output of the fragments after each kind of core reset
  is known and equal to the model's.
- checks/reset_fragment.py clocks the flops behind a clock gate with an unknown enable as if the
  gate were open, so its check of aln_valid in reset cycles passes a flop that misses the first
  edge of a reset. checks/reset_x.py takes such an edge as unknown and judges the reset cycles.
- Each SRAM view carries 128.9 uW of leakage, 0.773 mW of release 1.1's idle figure of 1.830 mW,
  which no gate removes (runs/18).
- The SRAM gate rule is checked on the RTL only (checks/root_gates.py in every bench run), with
  scan_en low; shift is checked at the wrappers by checks/sram_cases.py, not in the whole design.
- The router's ECO mode reads the kept pin access of a rule net against its double spacing where
  the main route and sign-off do not (trial 14B). The routed repair therefore routes rule nets in
  a call of their own with only their own rules in force (runs/16); why the two modes differ was
  not found.
- The stages before routing read the SDC before their parasitic estimates, so their port budgets
  count from a reference register picked without wire delays (runs/17, section 4). The routed
  repair reads the parasitics first and agrees with sign-off (runs/18, section 5).
- Core skew grows from the tree to the extracted layout, mostly at the registers straight below
  the root gates: 58.0 to 70.9 ps at SS in run 16, 38.1 to 64.6 ps in run 18, where the tree
  stage's reading on global-route parasitics was 39.9 ps (runs/18, section 6), and 50.3 to
  66.6 ps in run 22. Why the global
  route does not foresee it was not traced. The skew meets 80 ps at every corner.
- Setup at SS keeps +11.8 ps against the release's +10 ps, after the routed repair's 12 ps margin
  (run 22); the worst paths run from the timing loop into the address generator's advance flag.
- The own measure check holds the starting utilization at 46% within one point in the frozen
  outline; trial 17C's netlist placed at 44.98% and failed it, release 1.1's at 45.34%.
- The router's ECO mode stopped with DRT-1231 (a pin without access point) on untouched nets in
  the trials on run 12N's layout (runs/13). The stage removes those nets' wires and runs it
  again; the cause is not known.
- Each timing model gives one arc per output: the SS model serves setup and the FF model hold,
  and each is too kind for the other check. In shift mode the kit's clock gate Liberty disables
  the CLK to GCLK arc under a constant scan enable, so plain OpenSTA with the kit's views and
  scan_en held on the port leaves 9,888 endpoints unconstrained at FF in run 22. The shift models
  and the integrator shift SDC are written with scan_en held on the scan flops and its logic
  inputs only, so neither carries a scan_en arc or path, and their figures equal sign-off's
  except on the scan_en paths (doc/integration.rst, section 7.2).
- scan_en is timed in shift mode only, where the shift SDC leaves it free and sign-off times its
  paths into every SE pin against both clocks, setup and hold at every corner, so its hold
  figure at FF (run 22: +10.0 ps over all paths of both modes) covers them. In functional mode it
  stays at 0, so its functional budgets bound no path, and no capture mode is constrained.
- The integration trial joins the supply pins logically and builds no top grid, exercises 15 of
  241 pins per block and times with ideal top clocks and placement parasitics.
- Spreading the window select logic before legalization (flow/fal/place.tcl) took the density
  there from 46% to 37% but changed the markers after the router's first pass by 1% (runs/12).
- A running start continues from the position that the timing loop reached after the nine
  corrections of the drain. Far from lock (KP = 0 and FR at a limit) they move it by up to nine
  samples, so the second part of a split sector starts up to nine samples behind the last step of
  the first or up to eleven past it (design review, finding N2). The bench cases carry offsets of
  0 to 2.
- While a fragment without steps is in its free window, the bench's root gate check accepts
  gate_align open or closed, so a gate that closes early or never opens for such a fragment is not
  caught, only one held open past the window.
- A fragment that may be cut and gives no step is counted in either field of COUNT, because an
  accepted fragment and one dropped by an overrun look the same at the aligned port. No case holds
  such a fragment, so no run exercises that path.
- The busy_writes run takes a fragment without steps as possibly busy until 256 cycles past its
  pairs and checks no transfer in that time. Its case has no such fragment.
- Release 1.2: the bench cannot place a write on one core cycle from the ports, since the
  crossing's wait is not fixed, so a change that samples busy one cycle late passes it;
  checks/refused_writes.py catches it on fal_regs alone (runs/19, section 1).

## Tools

The build needs the machine's EDA tools: Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The installed `signoff` command is
the project's sign-off: only its SIGNOFF PASS counts as signed off. Flat timing across a
hierarchy does not apply, because the block is one flat level.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the cycle-exact check of refused writes
(checks/refused_writes.py), the four-state fragments after core resets on the RTL
(`checks/reset_fragment.py --rtl`), `signoff run signoff/fal.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks, `signoff run --early` on the placed database, the
floorplan check and the two clock gate checks. `make signoff` builds every stage from synthesis
to the GDS and runs the whole `signoff run signoff/fal.toml`, with the project's own checks on
the final netlist and database beside it:

| Check | Script | Limit |
|---|---|---|
| Scan shift through all nine chains, parity included | checks/scan_shift.py | every bit out and in every flop as expected |
| Four-state reset from power-up and after a shift, edges behind unknown gate enables taken as unknown | checks/reset_x.py | desc_ready, aln_valid and the AHB response and interrupt at their reset values from the first cycle of each reset, no control output unknown after it, no flop that takes a reset port behind a clock gate, and the mutation of tests/cases/reset_x fails it |
| Four-state fragments after core resets (power-up, idle, mid-fragment, after a shift) | checks/reset_fragment.py | every aln_ output known and equal to the model's, on the final netlist and, in `make ci`, on the RTL |
| Clock skew, port registers, insertion delay | checks/measure.py | 80 ps at every corner, 30 ps at SS and FF |
| Flops behind clock gates | checks/measure.py | at least 92% |
| SLVT share of cells | checks/measure.py | at most 35% |
| Starting utilization | checks/measure.py | 46% within one point |
| Idle against sustained standard-cell power at TT, with the power by kind, group, SRAM and clock branch (breakdown.txt) | checks/power.py | at most 15% |
| Clock nets with the tree's spacing rule | checks/clock_rules.tcl | every one in the final database |
| Root and SRAM gate enables against Specification, section 11.2 | checks/root_gates.py | every bench run on the RTL, and each mutation of tests/cases/root_gates and tests/cases/sram_gates caught |
| SRAM gate cases: resets, adjacent accesses, save against restore, AHB during a fetch, shift | checks/sram_cases.py | every case passes, and each mutation of tests/cases/sram_cases fails it |

After sign-off, checks/timing_record.py writes an excerpt of its worst paths and endpoints into
build/checks/timing_record.txt. `make signoff SIGNOFF_ARGS="-j 10 --record"` also writes the run's
figures into runs/signoff.csv. `make release` builds, from the final database, the hand-off views and the datasheet figures
(`make datasheet`: the model arcs against the flat block by flow/fal/model_arcs.tcl, and the shift
reading with scan_en held on the port by flow/fal/shift_port_case.tcl), runs the integration trial
(checks/integration_trial.py), compares the abstract's pin table with doc/integration_pins.rst,
draws both pictures and runs `signoff run signoff/fal.toml --release`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make repair` (timing repair on the extracted routed design, clock drivers moved to their
registers where the TT clock slew needs it, and the changed nets and the nets at the router's last
markers routed again in its ECO mode, the rule nets in a call of their own, in at most two
rounds; each extraction and each round is an OpenROAD session of its own, since extraction drops
the router's patches), `make final` (fill, GDS, netlist and SPEF), `make handoff` (the views for
chip integration, from the final database: build/fal/handoff holds the
abstract LEF, SS and FF timing models of each mode, netlist, SPEF, GDS, the integrator SDC of
each mode and the scan chain list; see doc/integration.rst), `make integration`,
`make check` (the floorplan and scan check), `make summary` (placed picture and timing excerpt)
and `make clean`. `make route` and `make repair` take `ROUTE_THREADS` (12 by default, as in runs
15, 16 and 18); `make route` takes `ROUTE_END_ITER` (7 by default), the router's last pass, which is
an input of the stage; `make repair` takes `REPAIR_ROUNDS` (2, or 0 to pass the route through),
`REPAIR_END_ITER` (10, the ECO route's last pass) and `REPAIR_NEAR` (0 um: no nets near the
markers cleared), inputs of the stage.
Each stage runs from a copy of `flow/`, `constraints/` and `rtl/` taken when it starts
(`build/fal/scripts/STAGE`), since OpenROAD reads a script as it runs it, so the working tree
can change while a stage runs. `python3 model/make_cases.py` writes the test vectors again.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (fal_coef_table.sv is generated by model/coef_table.py) |
| eco/ | the ECO of release 1.2 on release 1.1's database (patches of rtl/ and tb/ and its design list), outside the build; it runs at commit b0196b4 |
| tb/ | sign-off testbench, locked behavioural models of both SRAM macros and the clock gate, and the list of open items (tb/pending) |
| model/ | bit-exact Python reference model, coefficient table and vector generators |
| tests/cases/ | test vectors written by model/make_cases.py |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | Tcl flow library and the block's synthesis, floorplan, placement, clock, routing and finishing scripts |
| checks/ | the project's own checks of the final netlist and database |
| signoff/ | locked limits and sign-off configuration |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs, run records and the layout picture |
