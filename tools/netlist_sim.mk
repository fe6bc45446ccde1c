# Netlist simulations in poppy, after tools.mk and slice.mk

POPPY ?= poppy
NETSIM_BUILD ?= build/netlist_sim
NETSIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_MODELS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(NETSIM_KIT)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
	$(NETSIM_KIT)/empty.v
NETSIM_CELLS = $(NETSIM_BUILD)/cells.v
NETSIM = POPPY=$(POPPY) POPPY_THREADS=4 NETSIM_CELLS=$(NETSIM_CELLS) BANK_NETLIST=$(BANK_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	tools/netlist_sim.sh

# Netlists, written from the last layout database of each level unless given, such as
# BANK_NETLIST=OUT/layout/final.v from sign-off
BANK_NETLIST_DB ?= $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(BANK_RESULTS)/$(stage).odb)))
SLICE_NETLIST_DB ?= $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_route 6_final,$(SLICE_RESULTS)/$(stage).odb)))
BANK_NETLIST ?= $(NETSIM_BUILD)/pb_bank.v
SLICE_NETLIST ?= $(NETSIM_BUILD)/pb_slice.v

# Write them anew on every call, since the variables can name another database than the last call's
.PHONY: netsim-force
netsim-force:

$(NETSIM_BUILD)/pb_%.v: netsim-force
	@test -n "$(NETLIST_DB)" || { echo "no layout database for pb_$*: give $(NETLIST_VAR) or its _DB"; exit 1; }
	mkdir -p $(NETSIM_BUILD)
	printf '%s\n' "read_db $(abspath $(NETLIST_DB))" "write_verilog $(abspath $@).new" > $(NETSIM_BUILD)/pb_$*_netlist.tcl
	$(LAYPNR) -exit $(NETSIM_BUILD)/pb_$*_netlist.tcl > $(NETSIM_BUILD)/pb_$*_netlist.log 2>&1
	mv $@.new $@

$(NETSIM_BUILD)/pb_bank.v: NETLIST_DB = $(BANK_NETLIST_DB)
$(NETSIM_BUILD)/pb_bank.v: NETLIST_VAR = BANK_NETLIST
$(NETSIM_BUILD)/pb_bank.v: $(BANK_NETLIST_DB)
$(NETSIM_BUILD)/pb_slice.v: NETLIST_DB = $(SLICE_NETLIST_DB)
$(NETSIM_BUILD)/pb_slice.v: NETLIST_VAR = SLICE_NETLIST
$(NETSIM_BUILD)/pb_slice.v: $(SLICE_NETLIST_DB)

# Cell models of every threshold, from the kit's RVT models
$(NETSIM_CELLS): scripts/cell_models.py
	mkdir -p $(NETSIM_BUILD)
	python3 scripts/cell_models.py --out $@ $(NETSIM_KIT_MODELS)

.PHONY: scan-bank scan-slice reset-x-bank reset-x-slice latency-flat netlist-faults netlist-sim
scan-bank: $(NETSIM_CELLS) $(BANK_NETLIST)
	$(NETSIM) scan bank $(NETSIM_BUILD)/scan_bank

scan-slice: $(NETSIM_CELLS) $(BANK_NETLIST) $(SLICE_NETLIST)
	$(NETSIM) scan slice $(NETSIM_BUILD)/scan_slice

reset-x-bank: $(NETSIM_CELLS) $(BANK_NETLIST)
	$(NETSIM) reset bank $(NETSIM_BUILD)/reset_bank

reset-x-slice: $(NETSIM_CELLS) $(BANK_NETLIST) $(SLICE_NETLIST)
	$(NETSIM) reset slice $(NETSIM_BUILD)/reset_slice

latency-flat: $(NETSIM_CELLS) $(BANK_NETLIST) $(SLICE_NETLIST)
	$(NETSIM) latency $(NETSIM_BUILD)/latency

# Bad inputs, each of which must fail its check
netlist-faults: $(NETSIM_CELLS) $(BANK_NETLIST) $(SLICE_NETLIST)
	$(NETSIM) faults $(NETSIM_BUILD)/faults

# Every netlist simulation, going on past a failure
netlist-sim:
	$(MAKE) -k scan-bank scan-slice reset-x-bank reset-x-slice latency-flat netlist-faults
