# Slice flow

export PLATFORM = asap7
export DESIGN_NAME = pb_slice
export DESIGN_NICKNAME = pb_slice
SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT := $(abspath $(SLICE_FLOW)/../..)

# Netlist and constraints. The flow reads its own constraints, which add to the functional ones what
# mode shift checks, and the repair after the clock trees reads them again under a name of its own.
SLICE_BUILD ?= $(SLICE_ROOT)/build/pb_slice
export SYNTH_NETLIST_FILES ?= $(SLICE_BUILD)/synth.v
export SLICE_SDC ?= $(SLICE_ROOT)/constraints/pb_slice_func.sdc
export SLICE_FLOW_SDC = $(SLICE_FLOW)/flow.sdc
export SDC_FILE = $(SLICE_FLOW_SDC)

# Cells, with the four-drive flop barred because it has no scan twin
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Bank views, one timing view for each corner
SLICE_BANK_VIEWS ?= $(SLICE_BUILD)/bank
export ADDITIONAL_LEFS = $(SLICE_BANK_VIEWS)/pb_bank.lef
export ADDITIONAL_LIBS = $(SLICE_BANK_VIEWS)/pb_bank_slow.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_BANK_VIEWS)/pb_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_BANK_VIEWS)/pb_bank_fast.lib

# Floorplan from the bank's size, with the strip, the channels between banks and a margin above the
# top banks
export SLICE_STRIP_HEIGHT = 54.0
export SLICE_ROW_CHANNEL = 5.4
export SLICE_COLUMN_CHANNEL = 5.4
export SLICE_NORTH_MARGIN = 2.7
SLICE_OUTLINE := $(if $(wildcard $(ADDITIONAL_LEFS)),$(shell tclsh $(SLICE_FLOW)/outline.tcl $(ADDITIONAL_LEFS) \
	$(SLICE_STRIP_HEIGHT) $(SLICE_ROW_CHANNEL) $(SLICE_COLUMN_CHANNEL) $(SLICE_NORTH_MARGIN)))
export DIE_AREA = $(wordlist 1,4,$(SLICE_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(SLICE_OUTLINE))
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl

# Scan flops, swapped in by the bank's script
export POST_FLOORPLAN_TCL = $(SLICE_ROOT)/flow/pb_bank/scan_swap.tcl

# Banks, taps and power grid
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pdn_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement, with halos that keep the global placer out of the channels between banks, and timing
# repair once the cells stand. The placement swells cells where the strip's global routes would fill
# more than 85% of their tracks, which leaves room for the clock trees, repeaters and hold buffers
# added after it, and packs the rest to 70%, which keeps the registers and their clock tree close.
# How many rounds of swelling a placement takes changes from draw to draw, so the build places
# several seeds and gives the least crowded as SLICE_PLACE_SEED (Strip placement in the plan).
export MACRO_PLACE_HALO = 3 3
export PLACE_DENSITY = 0.70
SLICE_PLACE_SEED ?= 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85 -random_seed $(SLICE_PLACE_SEED)
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/place_repair.tcl

# Scan chains, stitched by location once the global placement stands
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl

# Clock trees, with the budgets taken again once they stand and hold repaired at the fast corner. The
# tree builder makes the strip's own trees from SLVT cells, and the hooks add the trunks to the bank
# pins and balance the strip against the banks (Clocking in the plan). The setup margin covers what
# extraction takes from the global routes' estimate.
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -root_buf BUFx24_ASAP7_75t_SL \
	-sink_clustering_size 40 -sink_clustering_max_diameter 60 \
	-buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export SLICE_BANK_INSERTION = $(SLICE_BANK_VIEWS)/pb_bank_slow.insertion
# The bank's minimum input budgets, which the flow holds at the bank pins, and the view's insertion
# at the fast corner that they count from
export SLICE_BANK_SDCS = $(SLICE_ROOT)/constraints/pb_bank_func.sdc $(SLICE_ROOT)/constraints/pb_bank_shift.sdc
export SLICE_BANK_HOLD_INSERTION = $(SLICE_BANK_VIEWS)/pb_bank_fast.insertion
# How far each bank's cfg_clk pin trails its clk pin at the slow corner (ps): the centre of the -60 to
# +120 ps window of the bank's shift-mode constraints
export SLICE_CFG_CLK_LAG = 30
export SETUP_SLACK_MARGIN = 30
# Hold margin as the repair on the routed slice keeps it. At 15 ps the earlier stages buffered most
# scan shift links whose slack lay between 8 and 15 ps, and the routed repair corrects the few whose
# routes take more than the estimate.
export HOLD_SLACK_MARGIN = 8

# Final stage, with the bank's GDS merged in and the memories inside it left empty as in the bank
export ADDITIONAL_GDS = $(SLICE_BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_pre.tcl
