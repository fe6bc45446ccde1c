# Tool calls

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Bank sources, as the design file lists them
BANK_DESIGN ?= designs/pb_bank.json
BANK_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN))
BANK_SDC = constraints/pb_bank_func.sdc
BANK_BUILD ?= build/pb_bank
BANK_RESULTS = $(BANK_BUILD)/results/asap7/pb_bank/base

# Bank synthesis, written under a new name first so that a failed run leaves no netlist
$(BANK_BUILD)/synth.v: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl
	mkdir -p $(BANK_BUILD)
	rm -rf $(BANK_BUILD)/stages
	set -o pipefail; $(GATESYN) --run-record $(BANK_BUILD)/synth.json tools/synth.tcl pb_bank $(BANK_SDC) $@.new $(BANK_BUILD)/stages $(BANK_RTL) 2>&1 | tee $(BANK_BUILD)/synth.log
	mv $@.new $@

.PHONY: pb_bank_synth
pb_bank_synth: $(BANK_BUILD)/synth.v

# Bank layout on the router's stock flow, which takes the netlist as it stands
BANK_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/pb_bank/config.mk \
	WORK_HOME=$(abspath $(BANK_BUILD)) SYNTH_NETLIST_FILES=$(abspath $(BANK_BUILD)/synth.v) \
	POST_DETAIL_ROUTE_TCL=$(abspath tools/bank_route_post.tcl) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4
BANK_KEEP = -o $(abspath $(BANK_RESULTS)/1_2_yosys.v) -o $(abspath $(BANK_RESULTS)/1_2_yosys.sdc)

$(BANK_RESULTS)/1_2_yosys.v: $(BANK_BUILD)/synth.v $(BANK_SDC) flow/pb_bank/flow.sdc
	rm -rf $(BANK_BUILD)/results $(BANK_BUILD)/logs $(BANK_BUILD)/reports $(BANK_BUILD)/objects
	$(BANK_FLOW) do-yosys
	touch $@

.PHONY: pb_bank_floorplan pb_bank_place pb_bank_placed
pb_bank_floorplan: $(BANK_RESULTS)/1_2_yosys.v
	$(BANK_FLOW) $(BANK_KEEP) floorplan

pb_bank_place: $(BANK_RESULTS)/1_2_yosys.v
	$(BANK_FLOW) $(BANK_KEEP) place

# Clock tree, global route, detailed route and the final stage with its GDS
.PHONY: pb_bank_cts pb_bank_grt pb_bank_route pb_bank_final
pb_bank_cts: $(BANK_RESULTS)/1_2_yosys.v
	$(BANK_FLOW) $(BANK_KEEP) cts

pb_bank_grt: $(BANK_RESULTS)/1_2_yosys.v
	$(BANK_FLOW) $(BANK_KEEP) grt

pb_bank_route: $(BANK_RESULTS)/1_2_yosys.v
	$(BANK_FLOW) $(BANK_KEEP) route

pb_bank_final: $(BANK_RESULTS)/1_2_yosys.v
	$(BANK_FLOW) $(BANK_KEEP) finish

# Cells and timing of one stage at the slow and fast corners, each corner in a session of its own
BANK_STAGE ?= 6_final
.PHONY: pb_bank_report
pb_bank_report:
	for corner in slow fast; do \
		BANK_REPORT_DB=$(BANK_RESULTS)/$(BANK_STAGE).odb BANK_REPORT_CORNER=$$corner BANK_REPORT_SPEF=$(BANK_BUILD)/$(BANK_STAGE)_$$corner.spef BANK_SDC=$(BANK_SDC) \
			$(LAYPNR) -exit -threads 4 flow/pb_bank/report_stage.tcl 2>&1 | tee $(BANK_BUILD)/$(BANK_STAGE)_$$corner.log || exit 1; \
	done

# Timing, area and picture of the placed bank
pb_bank_placed: pb_bank_place
	set -o pipefail; BANK_RESULTS=$(BANK_RESULTS) BANK_SDC=$(BANK_SDC) BANK_DEF=$(BANK_BUILD)/placed.def \
		$(LAYPNR) -exit flow/pb_bank/report_place.tcl 2>&1 | tee $(BANK_BUILD)/placed.log
	set -o pipefail; BANK_DEF=$(BANK_BUILD)/placed.def BANK_IMAGE=$(BANK_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/pb_bank/image.tcl 2>&1 | tee $(BANK_BUILD)/image.log

# Bank equivalence of the netlist against the sources, with macros compared at their pins. eqcheck
# refuses inputs in its working folder and paths through links, so it runs in the real folder.
BANK_EQUIV = $(BANK_BUILD)/equiv
BANK_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
BANK_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma = ,

.PHONY: pb_bank_equiv
pb_bank_equiv: $(BANK_BUILD)/synth.v
	rm -rf $(BANK_EQUIV)
	mkdir -p $(BANK_EQUIV)/in
	$(GATESYN) ref --top pb_bank $(addprefix --lib ,$(BANK_LIBS) $(BANK_MACRO_LIBS)) -o $(BANK_EQUIV)/in/ref.v $(BANK_RTL)
	cp $(BANK_BUILD)/synth.v $(BANK_EQUIV)/in/net.v
	cp -r $(BANK_BUILD)/stages $(BANK_EQUIV)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'pb_bank'" \
		"verilog_design2_top: 'pb_bank'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(BANK_LIBS) $(BANK_MACRO_LIBS)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 'cfg_clk']" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"budget_wall_s: 1800" \
		"threads: 4" \
		"report_json: report.json" \
		> $(BANK_EQUIV)/job.yaml
	cd $$(realpath $(BANK_EQUIV)) && $(EQCHECK) --config job.yaml

# Bank equivalence of the placed netlist, scan flops held in functional mode. The stitched chains drive
# the scan outputs, which the RTL ties low, so both sides leave those ports out.
BANK_EQUIV_PLACED = $(BANK_BUILD)/equiv_placed
.PHONY: pb_bank_equiv_placed
pb_bank_equiv_placed: pb_bank_equiv
	rm -rf $(BANK_EQUIV_PLACED)
	mkdir -p $(BANK_EQUIV_PLACED)/in
	BANK_NETLIST_DB=$(BANK_RESULTS)/3_place.odb BANK_NETLIST_OUT=$(BANK_EQUIV_PLACED)/in/net.v \
		$(LAYPNR) -exit tools/bank_netlist.tcl > $(BANK_EQUIV_PLACED)/netlist.log 2>&1
	$(GATESYN) ref --top pb_bank $(addprefix --lib ,$(BANK_LIBS) $(BANK_MACRO_LIBS)) --remove-port scan_out \
		-o $(BANK_EQUIV_PLACED)/in/ref.v $(BANK_RTL)
	sed -e '/^hints:/d' $(BANK_EQUIV)/job.yaml > $(BANK_EQUIV_PLACED)/job.yaml
	echo "constants: {scan_en: 0}" >> $(BANK_EQUIV_PLACED)/job.yaml
	cd $$(realpath $(BANK_EQUIV_PLACED)) && $(EQCHECK) --config job.yaml
