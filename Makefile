# Kelantan-PB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

include tools/tools.mk
include tools/slice.mk
include tools/netlist_sim.mk
include tools/targets.mk
include tools/timer.mk
include tools/handoff.mk

.PHONY: help
help:
	@echo "make function     lock, design, bench, coverage and mutant checks of both levels"
	@echo "make bank         bank synthesis, floorplan and placement, with its reports"
	@echo "make bank-equiv   equivalence of the placed bank netlist with the RTL"
	@echo "make bank-route   bank clock tree, routing, final stage and GDS, with the scan check"
	@echo "make bank-views   bank abstract and timing views from its final database"
	@echo "make bank-signoff full sign-off of the routed bank (about ten minutes)"
	@echo "make slice        bank views, slice synthesis, floorplan and placement"
	@echo "make slice-route  slice clock trees, routing and GDS with the bank's GDS merged in"
	@echo "make slice-signoff full sign-off of the routed slice, after bank-signoff"
	@echo "make early        early sign-off of both levels"
	@echo "make floorplan    floorplan and scan target check of the placed levels"
	@echo "make netlist-sim  scan shift, reset and read latency simulations of the netlists"
	@echo "make flat-timing  setup and hold across the bank boundary, from both levels' sign-off"
	@echo "make budgets      the bank's minimum budgets, clock pin window and hold margin, after flat-timing"
	@echo "make targets      the targets that sign-off does not measure, on both levels' final layouts"
	@echo "make timer-agreement  one flat path and the flat slice in both timers, after flat-timing"
	@echo "make bus-plan     bus plan page from the routed slice and bank, and its check on bad layouts"
	@echo "make handoff      every view of both levels into build/handoff, with its manifest and read-back"
	@echo "make signoff      both levels from the netlists to GDS, their sign-off and the project's own checks"
	@echo "make ci           what continuous integration runs"
	@echo "make model        protocol model checks (outside continuous integration)"

# Function checks on the RTL
.PHONY: function function-slice function-bank
function: function-slice function-bank

function-slice:
	$(SIGNOFF) run signoff/pb_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/pb_slice.function

function-bank:
	$(SIGNOFF) run signoff/pb_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/pb_bank.function

# Bank to placement
.PHONY: bank bank-equiv
bank: pb_bank_placed

bank-equiv: pb_bank_equiv_placed

# Bank from placement to GDS, its views and its sign-off
.PHONY: bank-route bank-views bank-signoff
bank-route: pb_bank_final
	CHECK_LEVEL=pb_bank CHECK_PORT_BUFFERS=required CHECK_DEF=$(BANK_RESULTS)/6_final.def $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl
	CHECK_CASES=routed BANK_ROUTED_DEF=$(BANK_RESULTS)/6_final.def scripts/check_floorplan_bad.sh

bank-views: pb_slice_bank_views

# Give SIGNOFF_RECORD=--record to renew runs/signoff.csv after a change that moves the figures, and
# SIGNOFF_RELEASE=--release for the release bars, which make signoff sets
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
bank-signoff:
	$(SIGNOFF) run signoff/pb_bank.toml -j 4 $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/pb_bank.full

# Slice to placement, and on to routing and GDS
.PHONY: slice slice-route slice-signoff
slice: pb_slice_placed

slice-route: pb_slice_final
	$(MAKE) pb_slice_report SLICE_STAGE=6_final
	CHECK_LEVEL=pb_slice CHECK_CHAINS=required CHECK_DEF=build/pb_slice/6_final.def \
		$(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl

slice-signoff:
	$(SIGNOFF) run signoff/pb_slice.toml -j 6 $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/pb_slice.full

# Bump feed points of the slice's supplies, from its final layout
.PHONY: bumps
bumps:
	python3 scripts/bump_sources.py build/pb_slice/6_final.def --out signoff/pb_slice_bumps.toml

# Early sign-off: the bank on its placed layout, the slice on its netlist
.PHONY: early early-bank early-slice
early: early-bank early-slice

early-bank:
	$(SIGNOFF) run signoff/pb_bank.toml --early build/pb_bank/placed.def --out $(SIGNOFF_OUT)/pb_bank.early

early-slice: pb_slice_bank_views
	$(SIGNOFF) run signoff/pb_slice.toml --early build/pb_slice/synth.v --out $(SIGNOFF_OUT)/pb_slice.early

# Floorplan and scan targets of both placed levels, and the check's own fault cases. The slice's flow
# stitches its chains, so they must be there.
.PHONY: floorplan
floorplan:
	CHECK_LEVEL=pb_bank $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl
	CHECK_LEVEL=pb_slice CHECK_CHAINS=required $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl
	CHECK_CASES="bank slice" scripts/check_floorplan_bad.sh

# Flat timing of the slice with its eight banks, from the netlists and parasitics that the full
# sign-off of each level writes
FLAT_SLICE_OUT ?= $(SIGNOFF_OUT)/pb_slice.full
FLAT_BANK_OUT ?= $(SIGNOFF_OUT)/pb_bank.full
FLAT_OUT ?= build/flat_timing
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_BANKS = $(foreach i,0 1 2 3 4 5 6 7,u_bank_$(i))
# The earliest release of each family, as the flow and sign-off read them; the kit holds two of some
flat_libraries = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Memory clock skew of the bank and the slack of its memory paths, from the bank's sign-off, each
# corner in a session of its own
MEMORY_OUT ?= build/memory_clock
.PHONY: memory-clock
memory-clock:
	mkdir -p $(MEMORY_OUT)
	for corner in $(FLAT_CORNERS); do \
		MEMORY_CORNER=$$corner MEMORY_NETLIST=$(FLAT_BANK_OUT)/layout/final.v MEMORY_SPEF=$(FLAT_BANK_OUT)/parasitics/$$corner.spef \
		MEMORY_SDC=$(BANK_SDC) MEMORY_LIBRARIES="$$(if [ $$corner = SS ]; then echo '$(call flat_libraries,SS)'; else echo '$(call flat_libraries,FF)'; fi)" \
		sta -exit -threads 2 scripts/memory_clock.tcl > $(MEMORY_OUT)/$$corner.log 2>&1; status=$$?; \
		grep "^memory clock:" $(MEMORY_OUT)/$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# Up-bus feedthrough of each bank in the flat slice at the slow corner, after flat-timing
.PHONY: feedthrough
feedthrough:
	mkdir -p $(FLAT_OUT)
	FEED_CORNER=SS FEED_SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v FEED_BANK_NETLIST=$(FLAT_BANK_OUT)/layout/final.v \
		FEED_SPEF=$(FLAT_OUT)/SS.spef FEED_SDC=constraints/pb_slice_func.sdc FEED_LIBRARIES="$(call flat_libraries,SS)" \
		sta -exit -threads 4 scripts/feedthrough.tcl > $(FLAT_OUT)/feedthrough.log 2>&1; status=$$?; \
		grep "^feedthrough:" $(FLAT_OUT)/feedthrough.log; exit $$status

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_OUT)
	failed=""; for corner in $(FLAT_CORNERS); do \
		rm -f $(FLAT_OUT)/$$corner.spef; \
		python3 scripts/flat_spef.py --top $(FLAT_SLICE_OUT)/parasitics/$$corner.spef \
			--block $(FLAT_BANK_OUT)/parasitics/$$corner.spef --instances $(FLAT_BANKS) \
			--out $(FLAT_OUT)/$$corner.spef || failed="$$failed $$corner"; \
		for mode in $(FLAT_MODES); do \
		FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/pb_slice_$$mode.sdc \
		FLAT_SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v FLAT_BANK_NETLIST=$(FLAT_BANK_OUT)/layout/final.v \
		FLAT_SPEF=$(FLAT_OUT)/$$corner.spef \
		FLAT_LIBRARIES="$$(if [ $$corner = SS ]; then echo '$(call flat_libraries,SS)'; else echo '$(call flat_libraries,FF)'; fi)" \
		FLAT_REPORT=$(FLAT_OUT)/$$mode.$$corner.txt \
		sta -threads 4 -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.$$corner.log 2>&1; \
		status=$$?; grep '^flat timing:' $(FLAT_OUT)/$$mode.$$corner.log; \
		if [ $$status -ne 0 ]; then \
			echo "flat timing: FAIL, $$mode mode at the $$corner corner, exit status $$status, log $(FLAT_OUT)/$$mode.$$corner.log"; \
			failed="$$failed $$mode.$$corner"; \
		fi; done; done; \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat timing: pass in both modes at both corners"

# The bank's minimum budgets, the window of its clock pins in mode shift and its hold margin, measured
# on the flat slice that flat-timing joined and on the bank alone, both from the same sign-off outputs,
# checked against the bank's constraints and flow configuration, and written into the page on the
# bank's port budgets. Four sessions of one thread run side by side (about 15 GB); the bank alone
# runs its two modes in turn. Each step runs past a failure, and the target fails if any step did.
BUDGETS_OUT ?= build/budgets
BUDGETS_BANK_OUT ?= $(FLAT_BANK_OUT)
BUDGETS_SLICE_OUT ?= $(FLAT_SLICE_OUT)
BUDGETS_FLAT_SPEF ?= $(FLAT_OUT)
BUDGETS_PAGE ?= doc/budgets.rst
BUDGETS_INPUTS = $(BUDGETS_SLICE_OUT)/layout/final.v $(BUDGETS_BANK_OUT)/layout/final.v \
	$(BUDGETS_BANK_OUT)/parasitics/FF.spef $(BUDGETS_FLAT_SPEF)/FF.spef $(BUDGETS_FLAT_SPEF)/SS.spef
# LEVEL MODE CORNER MEASURE: one measurement session, its log and its result
budgets_session = BUDGET_LEVEL=$(1) BUDGET_MODE=$(2) BUDGET_MEASURE=$(4) \
	BUDGET_SLACK_MAX=$(if $(filter bank,$(1)),400,200) \
	BUDGET_BANK_NETLIST=$(BUDGETS_BANK_OUT)/layout/final.v BUDGET_SLICE_NETLIST=$(BUDGETS_SLICE_OUT)/layout/final.v \
	BUDGET_SPEF=$(if $(filter bank,$(1)),$(BUDGETS_BANK_OUT)/parasitics/$(3).spef,$(BUDGETS_FLAT_SPEF)/$(3).spef) \
	BUDGET_SDC=constraints/$(if $(filter bank,$(1)),pb_bank,pb_slice)_$(2).sdc \
	BUDGET_LIBRARIES="$(call flat_libraries,$(3))" BUDGET_OUT=$(BUDGETS_OUT)/$(1).$(2).$(3).txt \
	sta -threads 1 -no_init -no_splash -exit scripts/bank_budgets.tcl > $(BUDGETS_OUT)/$(1).$(2).$(3).log 2>&1
BUDGETS_CHECK = --flat func=$(BUDGETS_OUT)/flat.func.FF.txt shift=$(BUDGETS_OUT)/flat.shift.FF.txt \
	--alone func=$(BUDGETS_OUT)/bank.func.FF.txt shift=$(BUDGETS_OUT)/bank.shift.FF.txt \
	--clocks FF=$(BUDGETS_OUT)/flat.shift.FF.txt SS=$(BUDGETS_OUT)/flat.shift.SS.txt \
	--bank-sdc constraints/pb_bank_func.sdc --shift-sdc constraints/pb_bank_shift.sdc --config flow/pb_bank/config.mk

.PHONY: budgets
budgets:
	mkdir -p $(BUDGETS_OUT)
	rm -f $(BUDGETS_OUT)/*.txt $(BUDGETS_OUT)/*.log $(BUDGETS_OUT)/budgets.json
	@missing=""; for file in $(BUDGETS_INPUTS); do [ -r $$file ] || missing="$$missing $$file"; done; \
	for out in $(BUDGETS_SLICE_OUT) $(BUDGETS_BANK_OUT); do \
		[ -r $$out/report.json ] && [ ! $$out/report.json -ot $$out/layout/final.v ] || \
			missing="$$missing $$out/report.json (a sign-off that has not finished)"; done; \
	if [ -n "$$missing" ]; then echo "bank budgets: FAIL, cannot read$$missing"; exit 1; fi; \
	for corner in FF SS; do for source in $(BUDGETS_SLICE_OUT) $(BUDGETS_BANK_OUT); do \
		if [ $(BUDGETS_FLAT_SPEF)/$$corner.spef -ot $$source/parasitics/$$corner.spef ]; then \
			echo "bank budgets: FAIL, $(BUDGETS_FLAT_SPEF)/$$corner.spef is older than $$source/parasitics/$$corner.spef; run make flat-timing"; \
			exit 1; fi; done; done
	status=0; \
	( $(call budgets_session,flat,func,FF,all) ) & flat_func=$$!; \
	( $(call budgets_session,flat,shift,FF,all) ) & flat_shift=$$!; \
	( $(call budgets_session,flat,shift,SS,clocks) ) & flat_slow=$$!; \
	( status=0; $(call budgets_session,bank,func,FF,all) || status=1; \
		$(call budgets_session,bank,shift,FF,all) || status=1; exit $$status ) & alone=$$!; \
	for job in $$flat_func $$flat_shift $$flat_slow $$alone; do wait $$job || status=1; done; \
	grep -h '^bank budgets:' $(BUDGETS_OUT)/*.log; \
	python3 scripts/bank_budgets.py $(BUDGETS_CHECK) --json $(BUDGETS_OUT)/budgets.json | tee $(BUDGETS_OUT)/check.txt \
		|| status=1; \
	if [ -r $(BUDGETS_OUT)/budgets.json ]; then \
		python3 scripts/budgets_doc.py $(BUDGETS_OUT)/budgets.json --template doc/budgets.rst.in --out $(BUDGETS_PAGE) \
			--slice-out $(BUDGETS_SLICE_OUT) --bank-out $(BUDGETS_BANK_OUT) \
			--flat-spef $(BUDGETS_FLAT_SPEF)/FF.spef $(BUDGETS_FLAT_SPEF)/SS.spef \
			--command "$(strip make budgets $(MAKEOVERRIDES))" || status=1; \
	else echo "bank budgets: FAIL, no measurements to write $(BUDGETS_PAGE) from"; status=1; fi; \
	BUDGETS_SCRATCH=$(BUDGETS_OUT)/cases scripts/bank_budgets_bad.sh $(BUDGETS_CHECK) || status=1; \
	exit $$status

# Targets that sign-off does not measure, on the final layouts that the full sign-off of each level
# writes, with the bank's insertion from its slow timing view and the read latency from the log of
# latency-flat. Every step runs past a failure, so that the table shows each figure, and a figure that
# could not be measured fails.
TARGETS_LATENCY_LOG ?= $(NETSIM_BUILD)/latency/latency.log
TARGETS_BANK_INSERTION ?= $(TARGETS_BANK_VIEWS)/pb_bank_slow.insertion
TARGETS_CHECK = --limits signoff/pb_slice.limits.toml --bank-def $(TARGETS_BANK_DEF) --slice-def $(TARGETS_SLICE_DEF) \
	$(addprefix --lef ,$(TARGETS_BANK_LEFS) $(TARGETS_BANK_VIEWS)/pb_bank.lef) --floorplan-log $(TARGETS_BUILD)/floorplan.log \
	--clock-dir $(TARGETS_BUILD) --bank-insertion $(TARGETS_BANK_INSERTION) --latency-log $(TARGETS_LATENCY_LOG) \
	--slice-report $(TARGETS_SLICE_OUT)/report.json \
	--pending signoff/pending

# Placed cells of both levels by role, beside their synthesized netlists, as a Markdown table
TARGETS_BANK_SYNTH ?= $(BANK_BUILD)/synth.v
TARGETS_SLICE_SYNTH ?= $(SLICE_BUILD)/synth.v
TARGETS_CELLS_RUN ?= the final layouts of $(TARGETS_BANK_OUT) and $(TARGETS_SLICE_OUT), counted on $(shell git rev-parse --short HEAD 2>/dev/null)
TARGETS_CELLS = $(addprefix --lef ,$(TARGETS_BANK_LEFS) $(TARGETS_BANK_VIEWS)/pb_bank.lef) --bank-def $(TARGETS_BANK_DEF) \
	--slice-def $(TARGETS_SLICE_DEF) --bank-synth $(TARGETS_BANK_SYNTH) --slice-synth $(TARGETS_SLICE_SYNTH) \
	--markdown $(TARGETS_BUILD)/cells.md --run "$(TARGETS_CELLS_RUN)"

.PHONY: targets
targets:
	mkdir -p $(TARGETS_BUILD)
	rm -f $(TARGETS_BUILD)/floorplan.log $(TARGETS_BUILD)/targets.txt $(TARGETS_BUILD)/cells.txt
	-CHECK_LEVEL=pb_slice CHECK_DEF=$(TARGETS_SLICE_DEF) CHECK_LEFS="$(TARGETS_SLICE_LEFS)" \
		$(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl > $(TARGETS_BUILD)/floorplan.log 2>&1
	-$(MAKE) --no-print-directory targets-clock
	-$(MAKE) --no-print-directory targets-clock-fault
	status=0; python3 scripts/check_targets.py $(TARGETS_CHECK) | tee $(TARGETS_BUILD)/targets.txt || status=1; \
		TARGETS_GOOD=$(TARGETS_BUILD)/targets.txt TARGETS_SCRATCH=$(TARGETS_FAULTS) \
		scripts/check_targets_bad.sh $(TARGETS_CHECK) || status=1; \
		python3 scripts/cells_by_role.py $(TARGETS_CELLS) | tee $(TARGETS_BUILD)/cells.txt || status=1; \
		CELLS_GOOD=$(TARGETS_BUILD)/cells.txt CELLS_SCRATCH=$(TARGETS_FAULTS)/cells \
		scripts/cells_by_role_bad.sh $(TARGETS_CELLS) || status=1; exit $$status
# Bus plan from the routed layouts of both levels, as sign-off exported them
BUS_SLICE_DEF ?= $(SIGNOFF_OUT)/pb_slice.full/layout/final.def
BUS_BANK_DEF ?= $(SIGNOFF_OUT)/pb_bank.full/layout/final.def
BUS_BANK_LEF ?= $(SLICE_BANK_VIEWS)/pb_bank.lef
BUS_CELL_LEFS ?= $(foreach vt,R L SL SRAM,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
BUS_PLAN_RUN ?= layouts of the build folders, measured on $(shell git rev-parse --short HEAD 2>/dev/null)
BUS_PLAN_OUT ?= build/bus_plan
bus_measure = python3 scripts/bus_measure.py --bank-lef $(BUS_BANK_LEF) $(addprefix --cell-lef ,$(BUS_CELL_LEFS))

.PHONY: bus-plan bus-plan-bad
bus-plan: bus-plan-bad
	mkdir -p $(BUS_PLAN_OUT)
	$(bus_measure) --slice-def $(BUS_SLICE_DEF) --bank-def $(BUS_BANK_DEF) --run "$(BUS_PLAN_RUN)" \
		--out $(BUS_PLAN_OUT)/measurements.json 2>&1 | tee $(BUS_PLAN_OUT)/measure.log
	python3 scripts/bus_plan_doc.py $(BUS_PLAN_OUT)/measurements.json --out doc/bus_plan.rst

bus-plan-bad:
	BUS_MEASURE="$(bus_measure)" BUS_SLICE_DEF=$(BUS_SLICE_DEF) BUS_BANK_DEF=$(BUS_BANK_DEF) \
		BUS_SCRATCH=$(BUS_PLAN_OUT)/cases scripts/bus_measure_bad.sh

# Every level from a clean checkout to GDS, the sign-off of each at the release bars, the hand-off
# views with their read-back, and the project's own checks of the final layouts. Each step runs even
# after a failure, and the target fails if any step did.
.PHONY: signoff bumps-check
signoff:
	status=0; for step in bank-route bank-signoff slice-route bumps-check slice-signoff handoff netlist-sim \
		flat-timing budgets memory-clock feedthrough targets bus-plan; do \
		echo "signoff: step $$step $$(date -u +%H:%M:%S)"; \
		$(MAKE) $$step SIGNOFF_RELEASE=--release || { echo "signoff: step $$step FAILED"; status=1; }; \
	done; echo "signoff: end $$(date -u +%H:%M:%S)"; exit $$status

# The committed bump feed points must follow the final layout
bumps-check:
	python3 scripts/bump_sources.py build/pb_slice/6_final.def --out build/pb_slice/bumps.toml
	diff -u signoff/pb_slice_bumps.toml build/pb_slice/bumps.toml

# Continuous integration
.PHONY: ci
ci:
	$(SIGNOFF) lock
	$(MAKE) function
	$(MAKE) bank
	$(MAKE) bank-equiv
	$(MAKE) slice
	$(MAKE) early
	$(MAKE) floorplan

# Protocol models
.PHONY: model
model:
	model/protocol/run.sh
