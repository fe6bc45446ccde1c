# Slice tool calls, after tools.mk

SLICE_RTL ?= $(sort $(wildcard rtl/top/*.v) $(wildcard rtl/common/*.v))
SLICE_SDC ?= constraints/pb_slice_func.sdc
SLICE_FLOW_SDC = flow/pb_slice/flow.sdc
SLICE_BUILD ?= build/pb_slice
SLICE_BANK_VIEWS ?= $(SLICE_BUILD)/bank
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/pb_slice/base
SLICE_VIEW_FILES = $(SLICE_BANK_VIEWS)/pb_bank.lef \
	$(foreach corner,slow typical fast,$(SLICE_BANK_VIEWS)/pb_bank_$(corner).lib)

# Bank views from the bank's final database, its clock-tree one, or its placed one before these, each
# corner in a session of its own
SLICE_BANK_DB ?= $(firstword $(wildcard $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/4_cts.odb) $(BANK_RESULTS)/3_place.odb)
SLICE_BANK_GDS ?= $(dir $(SLICE_BANK_DB))6_final.gds
SLICE_VIEW = BANK_VIEW_DB=$(SLICE_BANK_DB) BANK_VIEW_SDC=$(BANK_SDC) $(LAYPNR) -exit -threads 4 flow/pb_slice/bank_views.tcl

$(SLICE_BANK_VIEWS)/pb_bank.lef: $(SLICE_BANK_DB) flow/pb_slice/bank_views.tcl
	mkdir -p $(SLICE_BANK_VIEWS)
	BANK_VIEW=lef BANK_VIEW_OUT=$@ $(SLICE_VIEW) 2>&1 | tee $(SLICE_BANK_VIEWS)/lef.log
	test -s $@

$(SLICE_BANK_VIEWS)/pb_bank_%.lib: $(SLICE_BANK_DB) $(BANK_SDC) flow/pb_slice/bank_views.tcl
	mkdir -p $(SLICE_BANK_VIEWS)
	BANK_VIEW=$* BANK_VIEW_OUT=$@ $(SLICE_VIEW) 2>&1 | tee $(SLICE_BANK_VIEWS)/$*.log
	test -s $@

.PHONY: pb_slice_bank_views
pb_slice_bank_views: $(SLICE_VIEW_FILES)

# Slice synthesis, with the banks as black boxes from their slow view
$(SLICE_BUILD)/synth.v: $(SLICE_RTL) $(SLICE_SDC) $(SLICE_BANK_VIEWS)/pb_bank_slow.lib tools/slice_synth.tcl tools/synth.tcl
	mkdir -p $(SLICE_BUILD)
	SLICE_BANK_LIB=$(SLICE_BANK_VIEWS)/pb_bank_slow.lib $(GATESYN) --run-record $(SLICE_BUILD)/synth.json \
		tools/slice_synth.tcl pb_slice $(SLICE_SDC) $@.new $(SLICE_BUILD)/stages $(SLICE_RTL) 2>&1 | tee $(SLICE_BUILD)/synth.log
	mv $@.new $@

.PHONY: pb_slice_synth
pb_slice_synth: $(SLICE_BUILD)/synth.v

# Slice layout on the router's stock flow, which takes the netlist as it stands. The flow copies the
# netlist with its date, which would leave the copy older than the bank views: date it anew.
SLICE_LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/pb_slice/config.mk \
	WORK_HOME=$(abspath $(SLICE_BUILD)) SYNTH_NETLIST_FILES=$(abspath $(SLICE_BUILD)/synth.v) \
	SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_BANK_VIEWS=$(abspath $(SLICE_BANK_VIEWS)) \
	PRE_GLOBAL_ROUTE_TCL=$(abspath tools/slice_grt_pre.tcl) \
	POST_DETAIL_ROUTE_TCL=$(abspath tools/slice_route_post.tcl) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4
SLICE_KEEP = -o $(abspath $(SLICE_RESULTS)/1_2_yosys.v) -o $(abspath $(SLICE_RESULTS)/1_2_yosys.sdc)

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/synth.v $(SLICE_SDC) $(SLICE_FLOW_SDC) $(SLICE_VIEW_FILES)
	rm -rf $(SLICE_BUILD)/results $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports $(SLICE_BUILD)/objects
	$(SLICE_LAYOUT) do-yosys
	touch $@

.PHONY: pb_slice_floorplan pb_slice_place pb_slice_placed
pb_slice_floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_LAYOUT) $(SLICE_KEEP) floorplan

# Global placement draws (Strip placement in the plan): each seed of SLICE_PLACE_DRAWS is placed from
# the same pin placement in a flow variant of its own, side by side, and its crowding read by
# tools/slice_draw.tcl. The seed with the fewest tracks past 115%, the first of equals, goes into
# SLICE_DRAWS/seed, and the flow's own placement then places that seed again from the same start.
# A draw that fails or gives no reading fails the step.
SLICE_PLACE_DRAWS ?= 1 2 3
SLICE_DRAWS = $(SLICE_BUILD)/draws
SLICE_DRAW_RESULTS = $(SLICE_BUILD)/results/asap7/pb_slice/draw_$$seed
SLICE_SEEDED = SLICE_PLACE_SEED=$$(cat $(SLICE_DRAWS)/seed)

$(SLICE_DRAWS)/seed: $(SLICE_RESULTS)/1_2_yosys.v tools/slice_draw.tcl flow/pb_slice/config.mk
	$(SLICE_LAYOUT) $(SLICE_KEEP) $(abspath $(SLICE_RESULTS)/3_2_place_iop.odb)
	rm -rf $(SLICE_DRAWS) $(SLICE_BUILD)/*/asap7/pb_slice/draw_*
	mkdir -p $(SLICE_DRAWS)
	pids=""; for seed in $(SLICE_PLACE_DRAWS); do \
		mkdir -p $(SLICE_DRAW_RESULTS); \
		cp -p $(SLICE_RESULTS)/3_2_place_iop.odb $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_DRAW_RESULTS)/; \
		( $(SLICE_LAYOUT) FLOW_VARIANT=draw_$$seed SLICE_PLACE_SEED=$$seed do-3_3_place_gp \
			> $(SLICE_DRAWS)/place_$$seed.log 2>&1 && \
		  SLICE_ROOT=$(CURDIR) SLICE_BANK_VIEWS=$(SLICE_BANK_VIEWS) SLICE_DRAW_SEED=$$seed \
			SLICE_DRAW_DB=$(SLICE_DRAW_RESULTS)/3_3_place_gp.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
			$(LAYPNR) -exit -threads 4 tools/slice_draw.tcl > $(SLICE_DRAWS)/crowding_$$seed.log 2>&1 ) & \
		pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SLICE_PLACE_DRAWS); do grep -h "^draw: seed $$seed," $(SLICE_DRAWS)/crowding_$$seed.log \
		|| { echo "draws: FAIL, no reading of seed $$seed, see $(SLICE_DRAWS)"; status=1; }; done; \
	[ $$status -eq 0 ] && cat $(SLICE_DRAWS)/crowding_*.log | awk '/^draw: seed / { \
		seed = $$3; sub(",", "", seed); if (best == "" || $$4 + 0 < least) { best = seed; least = $$4 + 0 } } \
		END { if (best == "") exit 1; print "draws: seed " best " placed, " least " tracks past 115%" > "/dev/stderr"; print best }' \
		> $(SLICE_DRAWS)/seed.new && mv $(SLICE_DRAWS)/seed.new $(SLICE_DRAWS)/seed
	rm -rf $(SLICE_BUILD)/*/asap7/pb_slice/draw_*
	test -s $(SLICE_DRAWS)/seed

pb_slice_place: $(SLICE_DRAWS)/seed
	$(SLICE_LAYOUT) $(SLICE_KEEP) $(SLICE_SEEDED) place

# Clock trees, global route, detailed route, and the final stage with the bank's GDS merged in
.PHONY: pb_slice_cts pb_slice_grt pb_slice_route pb_slice_final
pb_slice_cts: $(SLICE_DRAWS)/seed
	$(SLICE_LAYOUT) $(SLICE_KEEP) $(SLICE_SEEDED) cts

pb_slice_grt: $(SLICE_DRAWS)/seed
	$(SLICE_LAYOUT) $(SLICE_KEEP) $(SLICE_SEEDED) grt

pb_slice_route: $(SLICE_DRAWS)/seed
	$(SLICE_LAYOUT) $(SLICE_KEEP) $(SLICE_SEEDED) route

pb_slice_final: $(SLICE_DRAWS)/seed
	test -s $(SLICE_BANK_GDS)
	$(SLICE_LAYOUT) $(SLICE_KEEP) $(SLICE_SEEDED) SLICE_BANK_GDS=$(abspath $(SLICE_BANK_GDS)) finish

# Timing at both corners, clock trees, cell counts and picture of a later stage
SLICE_STAGE ?= 5_1_grt
.PHONY: pb_slice_report
pb_slice_report:
	set -o pipefail; SLICE_RESULTS=$(SLICE_RESULTS) SLICE_BANK_VIEWS=$(SLICE_BANK_VIEWS) SLICE_STAGE=$(SLICE_STAGE) \
		SLICE_DEF=$(SLICE_BUILD)/$(SLICE_STAGE).def \
		$(LAYPNR) -exit -threads 4 flow/pb_slice/report_stage.tcl 2>&1 | tee $(SLICE_BUILD)/$(SLICE_STAGE).log
	set -o pipefail; SLICE_DEF=$(SLICE_BUILD)/$(SLICE_STAGE).def SLICE_BANK_VIEWS=$(SLICE_BANK_VIEWS) \
		SLICE_IMAGE=$(SLICE_BUILD)/$(SLICE_STAGE).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/pb_slice/image.tcl 2>&1 | tee $(SLICE_BUILD)/$(SLICE_STAGE)_image.log

# Timing, area, channels and picture of the placed slice
pb_slice_placed: pb_slice_place
	SLICE_RESULTS=$(SLICE_RESULTS) SLICE_BANK_VIEWS=$(SLICE_BANK_VIEWS) SLICE_SDC=$(SLICE_SDC) \
		SLICE_DEF=$(SLICE_BUILD)/placed.def \
		$(LAYPNR) -exit -threads 4 flow/pb_slice/report_place.tcl 2>&1 | tee $(SLICE_BUILD)/placed.log
	SLICE_DEF=$(SLICE_BUILD)/placed.def SLICE_BANK_VIEWS=$(SLICE_BANK_VIEWS) SLICE_IMAGE=$(SLICE_BUILD)/placed.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/pb_slice/image.tcl 2>&1 | tee $(SLICE_BUILD)/image.log
