# Bank partition flow

export PLATFORM = asap7
export DESIGN_NAME = pb_bank
export DESIGN_NICKNAME = pb_bank
BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BANK_ROOT := $(abspath $(BANK_FLOW)/../..)

# Netlist and constraints. The flow reads the functional constraints with scan_en left free.
export SYNTH_NETLIST_FILES = $(BANK_ROOT)/build/pb_bank/synth.v
export BANK_SDC = $(BANK_ROOT)/constraints/pb_bank_func.sdc
export BANK_FLOW_SDC = $(BANK_FLOW)/flow.sdc
export SDC_FILE = $(BANK_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943

# Cells
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Bar the four-drive flop, which has no scan twin. The platform sets this list later with a plain
# assignment, which override keeps from replacing ours. The platform's *xp* pattern is spelled out
# without the HB delay cells, which hold repair needs on the scan shift paths.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* \
	INVxp*_ASAP7* MAJIxp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Memories, which have one timing view for both corners
BANK_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(LIB_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan, wide enough for three pin channels of 16 um beside the memories
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.84
export CORE_MARGIN = 1
export IO_CONSTRAINTS = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export TAPCELL_TCL = $(BANK_FLOW)/tapcell.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement, with the scan chains stitched once the cells have places
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl

# Clock tree and repair, with the budgets taken again once the tree stands. The skew bound keeps the
# builder from spending skew on timing, since the slice balances its tree against the bank's view.
# SLVT cells from 12 to 24 drives, clusters of 40 registers within 60 um, and the root at the pin
# (Clocking in the plan).
export PRE_CTS_TCL = $(BANK_FLOW)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -root_buf BUFx24_ASAP7_75t_SL \
	-sink_clustering_size 40 -sink_clustering_max_diameter 60 \
	-buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/cts.tcl

# Window for the memory clock pins' arrival at the slow corner, in ps from the registers' mean
# (Bank floorplan and clocks in the plan)
export BANK_MACRO_CLOCK_EARLIEST = -80
export BANK_MACRO_CLOCK_LATEST = -15
export SETUP_SLACK_MARGIN = 10

# Hold margin over the fast corner. Flat timing at the fast corner found no register-to-register
# hold path of one clock in the banks worse than alone (0.0 ps in both modes), since the port budgets
# and the clock pins' skew in mode shift are constrained. The margin is what fill and the final
# extraction took from the router's reading of hold on the slice, 3.7 ps (Bank port budgets).
export HOLD_SLACK_MARGIN = 3.7

# Margins of the repair on the routed bank
export BANK_ROUTE_SETUP_MARGIN = 10
export BANK_ROUTE_HOLD_MARGIN = 3.7

# Global routing, with design repair after the hold buffers
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/grt_post.tcl
