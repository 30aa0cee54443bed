export DESIGN_NAME = wqf_slice
export DESIGN_NICKNAME = wqf_slice
export PLATFORM = asap7

SLICE_FLOW = $(PROJECT_ROOT)/flow/wqf_slice
export FLOW_COMMON_DIR = $(PROJECT_ROOT)/flow/common
SLICE_SRAMS = fakeram_256x128 fakeram7_64x256

# sources
export VERILOG_FILES = $(foreach file,$(SLICE_RTL),$(PROJECT_ROOT)/$(file))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wqf_slice.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_EN_FREE = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA ?= 0
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners and macro views
export ADDITIONAL_LEFS = $(foreach sram,$(SLICE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SLICE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, written by floorplan.py from the synthesized area
-include $(WORK_HOME)/floorplan/floorplan.mk
export TAPCELL_TCL = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/post_floorplan.tcl
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_FLOW)/pre_detail_place.tcl
# The WQE pins lie over bank 0, so their port buffers are legalized up to 50 um
# away, into the datapath channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 20}
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/flow_checks.tcl

# clock tree and repair
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Leaves of runs s5 to s7 spread up to 56 um, and the widest reached 81 ps of
# clock slew at TT against 60 (u_ctx/stage_clk).
export CTS_CLUSTER_DIAMETER = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Routed, run s5 lost 52 ps of setup against the tree's placement estimate.
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# global route
# At the default 30 rounds, runs s6 and s8 kept one to three overflowed gcells
# beside the WQE pins at the slice's left edge; 100 rounds cleared them (run
# s8, build/wqf_slice8).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
# Timing is repaired again on the global route's parasitics. Run s9's routed
# clock reached the input registers of cpl_data 86 ps later than the tree's
# placement estimate, where the wire from clkbuf_leaf_10_clk to the completion
# gate crossed cache bank 1 on a 80 um detour (45 um estimated): hold at SS
# -98.6 ps, 694 hold misses, and setup -88.7 ps before the Vt swap.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/post_global_route.tcl

# detailed route
# The development route held 2 violations from its sixth iteration to its
# nineteenth, about ten minutes each; what is left after twelve goes to the
# routed ECO stage.
export DETAILED_ROUTE_END_ITERATION = 12

# final
export GDS_ALLOW_EMPTY = fakeram.*

export SKIP_REPORT_METRICS ?= 0
