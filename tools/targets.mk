# Clock arrivals for the target check, after tools.mk and slice.mk

# Final layouts and parasitics as the full sign-off of each level writes them, and the bank views that
# the slice was built with
TARGETS_BUILD ?= build/targets
TARGETS_SLICE_OUT ?= $(SIGNOFF_OUT)/pb_slice.full
TARGETS_BANK_OUT ?= $(SIGNOFF_OUT)/pb_bank.full
TARGETS_BANK_VIEWS ?= $(SLICE_BANK_VIEWS)
TARGETS_SLICE_DEF ?= $(TARGETS_SLICE_OUT)/layout/final.def
TARGETS_BANK_DEF ?= $(TARGETS_BANK_OUT)/layout/final.def
TARGETS_KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TARGETS_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
TARGETS_BANK_LEFS = $(TARGETS_KIT_LEFS) $(TARGETS_MACRO_LEFS)
TARGETS_SLICE_LEFS = $(TARGETS_KIT_LEFS) $(TARGETS_BANK_VIEWS)/pb_bank.lef

# One session for each level and corner, and one for the flat slice with its banks' netlists. The bank's
# follows the slice's, whose edges at the bank pins it takes. A session that fails leaves no result,
# which the check reports as not measured.
.PHONY: targets-clock
targets-clock:
	mkdir -p $(TARGETS_BUILD)
	rm -f $(foreach level,pb_bank pb_slice flat,$(foreach corner,slow fast,$(TARGETS_BUILD)/$(level)_$(corner).txt))
	status=0; for corner in slow fast; do spef=$$( [ $$corner = slow ] && echo SS || echo FF ); \
		TARGETS_LEVEL=pb_slice TARGETS_CORNER=$$corner TARGETS_OUT=$(TARGETS_BUILD)/pb_slice_$$corner.txt \
		TARGETS_DEF=$(TARGETS_SLICE_DEF) TARGETS_LEFS="$(TARGETS_SLICE_LEFS)" TARGETS_SDC=$(SLICE_SDC) \
		TARGETS_SPEF=$(TARGETS_SLICE_OUT)/parasitics/$$spef.spef TARGETS_BANK_VIEWS=$(TARGETS_BANK_VIEWS) \
		$(LAYPNR) -exit -threads 4 tools/targets_clock.tcl > $(TARGETS_BUILD)/pb_slice_$$corner.log 2>&1 || status=1; \
		TARGETS_LEVEL=pb_bank TARGETS_CORNER=$$corner TARGETS_OUT=$(TARGETS_BUILD)/pb_bank_$$corner.txt \
		TARGETS_DEF=$(TARGETS_BANK_DEF) TARGETS_LEFS="$(TARGETS_BANK_LEFS)" TARGETS_SDC=$(BANK_SDC) \
		TARGETS_SPEF=$(TARGETS_BANK_OUT)/parasitics/$$spef.spef TARGETS_PIN_SLEWS=$(TARGETS_BUILD)/pb_slice_$$corner.txt \
		$(LAYPNR) -exit -threads 4 tools/targets_clock.tcl > $(TARGETS_BUILD)/pb_bank_$$corner.log 2>&1 || status=1; \
		TARGETS_LEVEL=flat TARGETS_CORNER=$$corner TARGETS_OUT=$(TARGETS_BUILD)/flat_$$corner.txt TARGETS_SDC=$(SLICE_SDC) \
		TARGETS_SLICE_NETLIST=$(TARGETS_SLICE_OUT)/layout/final.v TARGETS_BANK_NETLIST=$(TARGETS_BANK_OUT)/layout/final.v \
		TARGETS_SPEF=$(TARGETS_SLICE_OUT)/parasitics/$$spef.spef TARGETS_BANK_SPEF=$(TARGETS_BANK_OUT)/parasitics/$$spef.spef \
		$(LAYPNR) -exit -threads 4 tools/targets_clock.tcl > $(TARGETS_BUILD)/flat_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h "^clock: " $(TARGETS_BUILD)/pb_bank_*.log $(TARGETS_BUILD)/pb_slice_*.log $(TARGETS_BUILD)/flat_*.log; exit $$status

# Bank arrivals at the slow corner with the wires of one leaf clock net made a hundred times more
# resistive, for a fault case of the check. The other three reports are the good run's.
TARGETS_FAULTS ?= $(TARGETS_BUILD)/faults
.PHONY: targets-clock-fault
targets-clock-fault:
	mkdir -p $(TARGETS_FAULTS)/clock
	rm -f $(TARGETS_FAULTS)/clock/*.txt
	python3 scripts/spef_slow_net.py $(TARGETS_BANK_OUT)/parasitics/SS.spef $(TARGETS_FAULTS)/slow_net.spef
	cp $(TARGETS_BUILD)/pb_bank_fast.txt $(TARGETS_BUILD)/pb_slice_slow.txt $(TARGETS_BUILD)/pb_slice_fast.txt $(TARGETS_FAULTS)/clock/
	TARGETS_LEVEL=pb_bank TARGETS_CORNER=slow TARGETS_OUT=$(TARGETS_FAULTS)/clock/pb_bank_slow.txt \
		TARGETS_DEF=$(TARGETS_BANK_DEF) TARGETS_LEFS="$(TARGETS_BANK_LEFS)" TARGETS_SDC=$(BANK_SDC) \
		TARGETS_SPEF=$(TARGETS_FAULTS)/slow_net.spef TARGETS_PIN_SLEWS=$(TARGETS_BUILD)/pb_slice_slow.txt \
		$(LAYPNR) -exit -threads 4 tools/targets_clock.tcl > $(TARGETS_FAULTS)/clock/pb_bank_slow.log 2>&1
	grep "^clock: clk " $(TARGETS_FAULTS)/clock/pb_bank_slow.log
	rm -f $(TARGETS_FAULTS)/slow_net.spef
