# Timer agreement: one flat path in the open timer and in laypnr's timer, with laypnr's inputs that
# carry one signal timed together and one by one, the whole flat slice and each level in laypnr both
# ways, and the circuit simulation of the cell. Reads the joined SPEF that flat-timing writes.
TIMER_OUT ?= build/timer_study
TIMER_FROM ?= u_bank_4/u_station.dn_out_rd_valid$$_SDFF_PP0_
TIMER_TO ?= u_egress.rd_data[76]$$_DFFE_PP_/D
timer_arc_env = ARC_SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v ARC_BANK_NETLIST=$(FLAT_BANK_OUT)/layout/final.v \
	ARC_SPEF=$(FLAT_OUT)/SS.spef ARC_SDC=constraints/pb_slice_func.sdc ARC_LIBRARIES="$(call flat_libraries,SS)" \
	ARC_FROM='$(TIMER_FROM)' ARC_TO='$(TIMER_TO)'
timer_corner_libs = $$(if [ $$corner = SS ]; then echo '$(call flat_libraries,SS)'; else echo '$(call flat_libraries,FF)'; fi)

.PHONY: timer-agreement
timer-agreement:
	mkdir -p $(TIMER_OUT)
	status=0; \
	$(timer_arc_env) sta -threads 4 -no_init -no_splash -exit scripts/timer_arc.tcl > $(TIMER_OUT)/arc_sta.log 2>&1 || status=1; \
	for joint in 0 1; do \
		$(timer_arc_env) ARC_SLEWS="45.7 100 160" JOINT_INPUTS=$$joint JOINT_SCRIPT=scripts/timer_arc.tcl \
		$(LAYPNR) -threads 4 -exit tools/timer_joint.tcl > $(TIMER_OUT)/arc_joint$$joint.log 2>&1 || status=1; \
	done; \
	grep -h "^timer arc: \(slack\|FAIL\)" $(TIMER_OUT)/arc_sta.log $(TIMER_OUT)/arc_joint0.log $(TIMER_OUT)/arc_joint1.log; \
	for corner in SS FF; do for mode in func shift; do for joint in 0 1; do \
		FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=constraints/pb_slice_$$mode.sdc \
		FLAT_SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v FLAT_BANK_NETLIST=$(FLAT_BANK_OUT)/layout/final.v \
		FLAT_SPEF=$(FLAT_OUT)/$$corner.spef FLAT_LIBRARIES="$(timer_corner_libs)" \
		FLAT_REPORT=$(TIMER_OUT)/flat_$${mode}_$${corner}_joint$$joint.txt JOINT_INPUTS=$$joint JOINT_SCRIPT=scripts/flat_timing.tcl \
		$(LAYPNR) -threads 4 -exit tools/timer_joint.tcl > $(TIMER_OUT)/flat_$${mode}_$${corner}_joint$$joint.log 2>&1 || status=1; \
		for level in pb_bank pb_slice; do \
			if [ $$level = pb_bank ]; then libs="$(timer_corner_libs)"; \
			else view=$$([ $$corner = SS ] && echo slow || echo fast); \
				libs="$$(echo $(timer_corner_libs) | tr ' ' '\n' | grep -v /fake) $(SLICE_BANK_VIEWS)/pb_bank_$$view.lib"; fi; \
			SLACK_NETLISTS=$(SIGNOFF_OUT)/$$level.full/layout/final.v SLACK_TOP=$$level \
			SLACK_SPEF=$(SIGNOFF_OUT)/$$level.full/parasitics/$$corner.spef SLACK_SDC=constraints/$${level}_$$mode.sdc \
			SLACK_LIBRARIES="$$libs" SLACK_REPORT=$(TIMER_OUT)/slack_$${level}_$${mode}_$${corner}_joint$$joint.txt \
			JOINT_INPUTS=$$joint JOINT_SCRIPT=scripts/timer_slack.tcl \
			$(LAYPNR) -threads 4 -exit tools/timer_joint.tcl > $(TIMER_OUT)/slack_$${level}_$${mode}_$${corner}_joint$$joint.log 2>&1 || status=1; \
		done; \
	done; done; done; \
	for joint in 0 1; do \
		SLACK_NETLISTS="$(FLAT_BANK_OUT)/layout/final.v $(FLAT_SLICE_OUT)/layout/final.v" SLACK_TOP=pb_slice \
		SLACK_SPEF=$(FLAT_OUT)/SS.spef SLACK_SDC=constraints/pb_slice_func.sdc SLACK_LIBRARIES="$(call flat_libraries,SS)" \
		SLACK_REPORT=$(TIMER_OUT)/slack_flat_func_SS_joint$$joint.txt JOINT_INPUTS=$$joint JOINT_SCRIPT=scripts/timer_slack.tcl \
		$(LAYPNR) -threads 4 -exit tools/timer_joint.tcl > $(TIMER_OUT)/slack_flat_func_SS_joint$$joint.log 2>&1 || status=1; \
	done; \
	python3 scripts/timer_slack_compare.py --label "flat func SS" --first $(TIMER_OUT)/slack_flat_func_SS_joint0.txt \
		--second $(TIMER_OUT)/slack_flat_func_SS_joint1.txt --moves 3 || status=1; \
	python3 scripts/tied_inputs.py $(FLAT_SLICE_OUT)/layout/final.v $(FLAT_BANK_OUT)/layout/final.v || status=1; \
	python3 scripts/timer_study_table.py --dir $(TIMER_OUT) --flat-reference $(FLAT_OUT) || status=1; \
	python3 scripts/joint_inputs_spice.py --out $(TIMER_OUT)/spice --slews 45.7 100 160 --loads 0.58 1.44 2.88 || status=1; \
	exit $$status
