# ============================================================================
# Makefile -- build of the fal block
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

BUILD    := build/fal
LOGS     := $(BUILD)/logs
STAMPS   := $(BUILD)/stamps
OPENROAD := openroad -no_init -threads 4 -exit
YOSYS    := yosys
SIGNOFF  := signoff run signoff/fal.toml

RTL      := $(sort $(wildcard rtl/*.sv))
LIBRARY  := flow/fal/setup.tcl $(wildcard flow/lib/*.tcl)
SDC      := constraints/fal.func.sdc constraints/fal.shift.sdc

# Window depth for trial synthesis; empty takes the RTL default
DEPTH    ?=
export DEPTH

# Run a tool with its log in $(LOGS) and show the log's end on failure
run = mkdir -p $(LOGS) && ( $(1) > $(LOGS)/$(2).log 2>&1 || ( tail -40 $(LOGS)/$(2).log; exit 1 ) )

# A stage runs from a copy of the scripts, constraints and RTL taken when it
# starts, in $(BUILD)/scripts/STAGE, since OpenROAD reads a script as it runs
# it: a route script changed on disk during run 13's route broke that run
# after three hours of routing. The copy's scripts find the build folder
# through BUILD.
copy = $(BUILD)/scripts/$(1)
stage = rm -rf $(call copy,$(1)) && mkdir -p $(call copy,$(1)) && cp -r flow constraints rtl $(call copy,$(1))/ && \
	$(call run,BUILD=$(abspath $(BUILD)) $(2),$(1))

# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds their checksums and is written only when one of them
# differs, so a fresh checkout over a kept build folder rebuilds nothing.
inputs = $(filter-out FORCE,$^)
stamp  = @mkdir -p $(@D) && sha256sum $(inputs) | cmp -s - $@ || sha256sum $(inputs) > $@

.PHONY: flow synth floorplan place cts route repair final handoff datasheet integration summary picture check ci signoff release clean FORCE

flow: place

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb
repair:    $(BUILD)/5_2_repair.odb
final:     $(BUILD)/6_final.odb
summary:   $(BUILD)/reports/3_place.png $(BUILD)/reports/3_place_timing.txt

# ============================================================================
# Stages
# ============================================================================

# The parameter file changes only when DEPTH does
$(BUILD)/parameters: FORCE
	@mkdir -p $(BUILD)
	@echo "DEPTH=$(DEPTH)" | cmp -s - $@ || echo "DEPTH=$(DEPTH)" > $@

$(STAMPS)/synth: $(RTL) flow/fal/synth.tcl flow/fal/setup.tcl $(BUILD)/parameters FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call stage,1_synth,$(YOSYS) -c $(call copy,1_synth)/flow/fal/synth.tcl)
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt

$(STAMPS)/floorplan: $(BUILD)/1_synth.v flow/fal/floorplan.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call stage,2_floorplan,$(OPENROAD) $(call copy,2_floorplan)/flow/fal/floorplan.tcl)
	@cat $(BUILD)/reports/2_outline.txt

$(STAMPS)/place: $(BUILD)/2_floorplan.odb flow/fal/place.tcl flow/fal/scan.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call stage,3_place,$(OPENROAD) $(call copy,3_place)/flow/fal/place.tcl)
	@grep -E "^  cells|^Setup|^Hold|^worst slack" $(BUILD)/reports/3_place.rpt

# The tree is built in one session and repaired in a second one, which
# clock.tcl starts, because reading the constraints again after the tree
# edits stopped the timer. Its global route takes the route stages' layer
# settings from route_common.tcl.
CLOCK    := flow/fal/clock.tcl flow/fal/clock_repair.tcl flow/fal/clock_report.tcl flow/fal/route_common.tcl

$(STAMPS)/cts: $(BUILD)/3_place.odb $(CLOCK) $(LIBRARY) $(SDC) FORCE
	$(stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call stage,4_cts,$(OPENROAD) $(call copy,4_cts)/flow/fal/clock.tcl)

# Detailed routing takes twelve threads of its own, in routing and in the
# repair that routes the changed nets again (runs 15 and 16)
ROUTE_THREADS ?= 12

# The router stops after pass 7 (its passes count from 0). Its late passes
# took 15 to 26 minutes each on one thread for a few dozen markers
# (runs/12, trial 12H), so the markers left after pass 7 go to the repair
# stage, which routes only their nets again. The count is an input of the
# route stage, like DEPTH of synthesis.
ROUTE_END_ITER ?= 7

$(BUILD)/route_parameters: FORCE
	@mkdir -p $(BUILD)
	@echo "ROUTE_END_ITER=$(ROUTE_END_ITER)" | cmp -s - $@ || echo "ROUTE_END_ITER=$(ROUTE_END_ITER)" > $@

$(STAMPS)/route: $(BUILD)/4_cts.odb flow/fal/route.tcl $(BUILD)/route_parameters $(LIBRARY) $(SDC) FORCE
	$(stamp)

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call stage,5_route,ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) $(call copy,5_route)/flow/fal/route.tcl)

# REPAIR_ROUNDS=0 passes the route through the repair stage unchanged, after
# its extraction and report, so that the finish and sign-off can run on the
# route as the router left it (run 14). The counts are inputs of the stage.
REPAIR_ROUNDS ?= 2

# The ECO route of each round stops after pass REPAIR_END_ITER, and the
# signal nets within REPAIR_NEAR um of a marker lose their wires with the
# nets named at it (0: none); see flow/fal/route_round.tcl
REPAIR_END_ITER ?= 10
REPAIR_NEAR     ?= 0
REPAIR_SET      := REPAIR_ROUNDS=$(REPAIR_ROUNDS) REPAIR_END_ITER=$(REPAIR_END_ITER) REPAIR_NEAR=$(REPAIR_NEAR)

$(BUILD)/repair_parameters: FORCE
	@mkdir -p $(BUILD)
	@echo "$(REPAIR_SET)" | cmp -s - $@ || echo "$(REPAIR_SET)" > $@

$(STAMPS)/repair: $(BUILD)/5_route.odb flow/fal/route_repair.tcl flow/fal/route_round.tcl flow/fal/route_extract.tcl flow/fal/route_common.tcl $(BUILD)/repair_parameters $(LIBRARY) $(SDC) FORCE
	$(stamp)

$(BUILD)/5_2_repair.odb: $(STAMPS)/repair
	$(call stage,5_2_repair,ROUTE_THREADS=$(ROUTE_THREADS) $(REPAIR_SET) $(OPENROAD) $(call copy,5_2_repair)/flow/fal/route_repair.tcl)

$(STAMPS)/finish: $(BUILD)/5_2_repair.odb flow/fal/finish.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/finish
	$(call stage,6_final,$(OPENROAD) $(call copy,6_final)/flow/fal/finish.tcl)

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract, the SS and FF timing models of each mode (each corner in an
# OpenROAD run of its own, flow/fal/handoff.tcl), the netlist, parasitics,
# layout and constraints by mode, for chip integration
RELEASED := $(BUILD)
HANDOFF  := $(RELEASED)/handoff
VIEWS    := $(HANDOFF)/fal.lef $(HANDOFF)/fal_ss.lib $(HANDOFF)/fal_ff.lib \
	$(HANDOFF)/fal_shift_ss.lib $(HANDOFF)/fal_shift_ff.lib \
	$(HANDOFF)/fal.v $(HANDOFF)/fal.spef $(HANDOFF)/fal.gds \
	$(HANDOFF)/fal.func.sdc $(HANDOFF)/fal.shift.sdc $(HANDOFF)/fal.chains.txt

handoff: $(VIEWS)

$(RELEASED)/stamps/handoff: $(RELEASED)/6_final.odb flow/fal/handoff.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)

$(HANDOFF)/fal.lef: $(RELEASED)/stamps/handoff
	$(call stage,handoff_lef,BUILD=$(abspath $(RELEASED)) VIEW=lef $(OPENROAD) $(call copy,handoff_lef)/flow/fal/handoff.tcl)

$(HANDOFF)/fal_%.lib: $(RELEASED)/stamps/handoff
	$(call stage,handoff_$*,BUILD=$(abspath $(RELEASED)) VIEW=$* $(OPENROAD) $(call copy,handoff_$*)/flow/fal/handoff.tcl)

$(HANDOFF)/fal.v $(HANDOFF)/fal.spef $(HANDOFF)/fal.gds: $(HANDOFF)/fal.%: $(RELEASED)/6_final.odb
	@mkdir -p $(@D)
	cp $(RELEASED)/6_final.$* $@

# The scan chains in shift order, as the flow stitched them, for the SoC's
# pattern generation
$(HANDOFF)/fal.chains.txt: $(RELEASED)/6_final.odb
	@mkdir -p $(@D)
	cp $(RELEASED)/chains.txt $@

# Integrator constraints by mode (flow/fal/handoff_sdc.tcl). The block's own
# SDC is read at SS and at FF, each corner in an OpenROAD run of its own,
# which records the reference registers' clock arrivals and the worst
# slacks. The SDC is then written with plain port delays and read back in
# plain OpenSTA, and the target fails unless it gives the same slacks.
STA      := sta -no_init -no_splash -threads 4 -exit
RECORDS  := $(RELEASED)/reports/handoff

$(RELEASED)/stamps/handoff_sdc: $(RELEASED)/6_final.odb flow/fal/handoff_sdc.tcl $(LIBRARY) $(SDC) FORCE
	$(stamp)

# The records stay beside the SDCs that they produced
.SECONDARY: $(foreach mode,func shift,$(foreach corner,ss ff,$(RECORDS)/$(mode).$(corner).txt))

$(RECORDS)/%.txt: $(RELEASED)/stamps/handoff_sdc
	$(call stage,handoff_sdc_$*,BUILD=$(abspath $(RELEASED)) MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) STEP=measure $(OPENROAD) $(call copy,handoff_sdc_$*)/flow/fal/handoff_sdc.tcl)

$(HANDOFF)/fal.%.sdc: $(RECORDS)/%.ss.txt $(RECORDS)/%.ff.txt
	$(call stage,handoff_sdc_$*,BUILD=$(abspath $(RELEASED)) MODE=$* STEP=write $(STA) $(call copy,handoff_sdc_$*)/flow/fal/handoff_sdc.tcl)
	@grep -E "^(corner|ss|ff) " $(LOGS)/handoff_sdc_$*.log

# Integration trial: two blocks in a small top, one mirrored, from the
# hand-off abstract, models and constraints alone
integration: $(VIEWS)
	python3 checks/integration_trial.py --threads 3 $(HANDOFF) $(CHECKS)/integration

# Datasheet figures of the views: model arcs against the flat block, and
# the shift reading with scan_en held on the port
DATASHEET := $(RECORDS)/model_arcs_ss.txt $(RECORDS)/model_arcs_ff.txt \
	$(RECORDS)/shift_port_case_ff.txt

datasheet: $(DATASHEET)

$(RECORDS)/model_arcs_ss.txt $(RECORDS)/model_arcs_ff.txt: $(RECORDS)/model_arcs_%.txt: $(HANDOFF)/fal_%.lib flow/fal/model_arcs.tcl
	BUILD=$(abspath $(RELEASED)) CORNER=$* $(STA) flow/fal/model_arcs.tcl

$(RECORDS)/shift_port_case_ff.txt: $(RECORDS)/shift_port_case_%.txt: $(RECORDS)/shift.%.txt flow/fal/shift_port_case.tcl
	BUILD=$(abspath $(RELEASED)) CORNER=$* $(OPENROAD) flow/fal/shift_port_case.tcl

# Pin table of the integration notes, from the hand-off abstract
doc/integration_pins.rst: $(HANDOFF)/fal.lef flow/fal/pin_table.py
	python3 flow/fal/pin_table.py $< $@

# ============================================================================
# Reports
# ============================================================================

# Layout picture and timing excerpt of the placed design
$(STAMPS)/picture: $(BUILD)/3_place.odb flow/fal/picture.tcl flow/fal/picture.py FORCE
	$(stamp)

$(BUILD)/reports/3_place.png: $(STAMPS)/picture
	$(call stage,3_picture,$(OPENROAD) $(call copy,3_picture)/flow/fal/picture.tcl)
	klayout -zz -rd boxes=$(BUILD)/reports/3_place.boxes -rd image=$@ -r flow/fal/picture.py

$(BUILD)/reports/3_place_timing.txt: $(BUILD)/3_place.odb
	grep -E "^  cells|cell area|^Setup|^Hold|^worst slack|^tns|^Startpoint|^Endpoint|data arrival|data required|slack \(" \
	    $(BUILD)/reports/3_place.rpt | grep -v -- "-[0-9.]* *data arrival" | uniq > $@

# Picture of the final cells by RTL unit, for the README
$(RELEASED)/stamps/units: $(RELEASED)/6_final.odb flow/fal/picture_units.tcl flow/fal/picture_units.py FORCE
	$(stamp)

$(RELEASED)/reports/6_units.png: $(RELEASED)/stamps/units
	$(call stage,6_units,BUILD=$(abspath $(RELEASED)) $(OPENROAD) $(call copy,6_units)/flow/fal/picture_units.tcl)
	klayout -zz -rd boxes=$(RELEASED)/reports/6_units.boxes -rd image=$@ \
	    -rd title="fal, final layout of commit $$(git rev-parse --short HEAD)" -r flow/fal/picture_units.py

# Picture of the routed layout from its GDS
$(RELEASED)/reports/6_final.png: $(RELEASED)/6_final.odb flow/fal/picture_routed.py
	klayout -zz -rd gds=$(RELEASED)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    -rd image=$@ -r flow/fal/picture_routed.py

picture: $(RELEASED)/reports/6_final.png $(RELEASED)/reports/6_units.png

check: $(BUILD)/3_place.odb
	$(OPENROAD) flow/fal/check_floorplan.tcl

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off command and the project's own checks of the final netlist and
# database. The own checks run while sign-off does, and the timing excerpt of
# sign-off's reports after it.
# Every check runs even when an earlier one fails, and the target fails when
# any of them did. SIGNOFF OPEN (every miss on the pending list) exits 0.
CHECKS   := build/checks
FINAL    := $(BUILD)/6_final

# $(1) final database and netlist without suffix, $(2) scan chains, $(3)
# folder of the checks, $(4) RTL folder, $(5) design list
own_checks = \
	scan_shift     "python3 checks/scan_shift.py $(1).v $(2) --build $(3)/scan_shift" \
	reset_x        "python3 checks/reset_x.py $(1).v $(2) --build $(3)/reset_x" \
	reset_fragment "python3 checks/reset_fragment.py $(1).v $(2) --build $(3)/reset_fragment" \
	measure        "python3 checks/measure.py --odb $(1).odb --spef $(1).spef --placed $(BUILD)/3_place.odb --out $(3)/measure" \
	power          "python3 checks/power.py --netlist $(1).v --odb $(1).odb --spef $(1).spef --out $(3)/power" \
	clock_rules    "TREE=$(BUILD)/4_cts.odb FINAL=$(1).odb openroad -no_init -exit checks/clock_rules.tcl" \
	clock_gates    "python3 checks/root_gates.py --jobs 3 --rtl $(4) --design $(5) --build $(3)/clock_gates" \
	sram_cases     "python3 checks/sram_cases.py --jobs 2 --rtl $(4) --build $(3)/sram_cases"

# Sign-off's own thread count; SIGNOFF_ARGS="-j 10 --record" writes the
# run's figures into runs/signoff.csv
SIGNOFF_ARGS ?= -j 10

# $(1) configuration name, then the arguments of own_checks
define signoff_run
	@mkdir -p $(4)
	@rm -f $(4)/signoff.rc; \
	( signoff run signoff/$(1).toml $(SIGNOFF_ARGS) > $(4)/signoff.log 2>&1; echo $$? > $(4)/signoff.rc ) & \
	failed=0; \
	set -- $(call own_checks,$(2),$(3),$(4),$(5),$(6)); \
	while [ $$# -gt 0 ]; do \
	    echo "== $(1) $$1"; \
	    bash -c "$$2" > $(4)/$$1.log 2>&1 || failed=1; \
	    tail -1 $(4)/$$1.log; \
	    shift 2; \
	done; \
	wait; \
	echo "== $(1) signoff"; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SKIP)|^SIGNOFF" $(4)/signoff.log; \
	[ "$$(cat $(4)/signoff.rc 2>/dev/null)" = 0 ] || failed=1; \
	echo "== $(1) timing_record"; \
	python3 checks/timing_record.py build/signoff/$(1) --rtl $(5) > $(4)/timing_record.txt 2>&1 || failed=1; \
	head -12 $(4)/timing_record.txt; \
	exit $$failed
endef

signoff: $(BUILD)/6_final.odb
	$(call signoff_run,fal,$(FINAL),$(BUILD)/chains.txt,$(CHECKS),rtl,design.json)

# Release: the views, the integration trial, the pictures, and sign-off's
# release run, in which nothing may be open. The pins of the released
# abstract must give the committed pin table unchanged.
release: $(VIEWS) $(DATASHEET) $(RELEASED)/reports/6_units.png $(RELEASED)/reports/6_final.png
	@mkdir -p $(CHECKS)
	python3 flow/fal/pin_table.py $(HANDOFF)/fal.lef $(CHECKS)/integration_pins.rst
	cmp doc/integration_pins.rst $(CHECKS)/integration_pins.rst
	$(MAKE) --no-print-directory integration
	signoff run signoff/fal.toml --release $(SIGNOFF_ARGS) --out build/signoff/release > $(CHECKS)/release.log 2>&1; \
	    status=$$?; tail -3 $(CHECKS)/release.log; exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the flow share no files, so they run side by side
# and CI stays near 20 minutes. Each part prints its own time.
FUNCTION := lock,design,bench,coverage,mutants

ci:
	time python3 model/test_model.py
	time python3 checks/refused_writes.py --build $(CHECKS)/refused_writes
	time python3 checks/reset_fragment.py --rtl --build $(CHECKS)/reset_fragment_rtl
	mkdir -p build/signoff
	( time $(SIGNOFF) --only $(FUNCTION) --out build/signoff/ci-function ) \
	    > build/signoff/ci-function.log 2>&1 & function=$$!; \
	mkdir -p $(CHECKS); \
	( time python3 checks/root_gates.py --jobs 3 --build $(CHECKS)/clock_gates ) \
	    > $(CHECKS)/ci-clock_gates.log 2>&1 & gates=$$!; \
	( time python3 checks/sram_cases.py --jobs 2 --build $(CHECKS)/sram_cases ) \
	    > $(CHECKS)/ci-sram_cases.log 2>&1 & cases=$$!; \
	time $(MAKE) --no-print-directory place; flow=$$?; \
	wait $$function; checks=$$?; \
	wait $$gates; gate_checks=$$?; \
	wait $$cases; case_checks=$$?; \
	tail -8 build/signoff/ci-function.log; \
	grep -E "PASS|FAIL|ERROR|^real" $(CHECKS)/ci-clock_gates.log; \
	grep -E "PASS|FAIL|ERROR|^real" $(CHECKS)/ci-sram_cases.log; \
	exit $$(( flow || checks || gate_checks || case_checks ))
	time $(SIGNOFF) --early $(BUILD)/3_place.odb --out build/signoff/ci-early
	time $(MAKE) --no-print-directory check

clean:
	rm -rf $(BUILD)
