export DESIGN_NAME = wqf_top
export DESIGN_NICKNAME = wqf_top
export PLATFORM = asap7

export PROJECT_ROOT
TOP_FLOW = $(PROJECT_ROOT)/flow/wqf_top
export FLOW_COMMON_DIR = $(PROJECT_ROOT)/flow/common

# sources
# slang black-boxes the slice (its RTL stays in the list for sign-off) and every
# module named in ADDITIONAL_LIBS.
export VERILOG_FILES = $(foreach file,$(TOP_RTL),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/wqf_top.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export WQF_MODE = flow
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = wqf_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl

# macros: the slice's views and the tag RAMs
# The tag RAMs have a typical view only, used at both corners; the SDC derates it by 10%.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/wqf_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# slang elaborates the slice's RTL though it is a black box, so the slice's SRAMs
# must be known cells too
SLICE_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LIBS += $(SLICE_SRAM_LIBS)

# synthesis, at SS; the first Vt named gives the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners
export CORNERS = slow fast
TAG_RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TAG_RAM_LIB) $(SLICE_VIEWS)/wqf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TAG_RAM_LIB) $(SLICE_VIEWS)/wqf_slice_fast.lib

# floorplan, written by floorplan.py from the synthesized areas, the slice's LEF and the grid's straps
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/footprint.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place_clamps.tcl
export PLACE_DENSITY = 0.45
# Timing-driven global placement stops in its rebuffering (RSZ-2008, no wire step
# options on a completion net that spans the slices), so repair comes after it.
export GPL_TIMING_DRIVEN = 0
# Over the slices only M7 is free, so the placer's congestion estimate counts
# most of the die as overflowed and its routability passes end where they began;
# routability is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
# The one repair of slew and load runs on placement estimates, ahead of the
# tree's and the hold repair's changes and of the routed wires: it aims 20%
# inside the limits. Routed, run t21 had 480 pins over the slew limit, most
# within 20% of it, after a repair without margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/flow_checks.tcl

# clock tree and repair
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The tree builder lays buffers along its branches every 60 um. Without, the
# long branches from the hub to the left band came out as bare wires, and the
# builder's clock net repair after balancing put up to four BUFx16f on each
# (wire10320 to wire10323 in run t26): those leaves came 234 ps after the
# balance target (1,089 ps against 855 at SS), out of reach of the trim, which
# only delays early branches.
export CTS_BUF_DISTANCE = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Hold is repaired to 10 ps above zero. At 20 ps, 9,700 endpoints took 14,600
# hold cells, half of them on the completion inputs by their pins, where global
# routing then overflowed (run t15). The flow counts port budgets from the mean
# arrival at the top's own registers; sign-off counts them from all registers,
# the slices' included, whose mean lies later at FF, so the inputs keep more.
export HOLD_SLACK_MARGIN = 10
# The slice outputs' nets to their clamps are dont-touch (a buffer there would
# sit in the always-on domain behind a switched output). A repair move that
# joins a gate's pin to such a net stops the stage (ODB-0373): run t27's tree
# stage at raw_scan_out[4] with gate cloning, and run t28's at the same net,
# whose only load is the clamp's AND gate u_clamp0_status/g_group[0].g_bit[34].u_and,
# with gate cloning off, in the first moves of the setup repair. Of the moves
# left, pin swapping rejoins a gate's inputs; which move it was is not known.
# The repairs neither clone gates nor swap pins.
export SKIP_GATE_CLONING = 1
export SKIP_PIN_SWAP = 1
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# The repair after global routing put 53 slew buffers on nets that cross the
# slices over M7, where no row lies within the legalizer's reach, and detailed
# placement failed on 6 of them (DPL-0036, run t21), so runs t21 and t22
# skipped it; run t22 then had a 169 ps wire with 508 ps of slew on its worst
# path at global routing. pre_global_route.tcl gives that stage's detailed
# placement the reach to the rows beside a slice.
export SKIP_INCREMENTAL_REPAIR = 0
# Run t16's overflow fell from 16,788 congested cells at the fifth iteration to
# 6,630 at the twentieth, so the router gets twice the stock 30 iterations.
# Run t28 ended its 60 rounds with an overflow of 2 (one gcell one track over),
# after 285 congested gcells at round 45, 47 at round 50 and 29 at round 55,
# all in the left band beside slice 1's WQE pins (y 280 to 310 um), and the
# stage stopped (GRT-0116) after 50 minutes. Taken on with that remainder, the
# repair on the global route ran at about 300 nets a minute (53,452 to visit),
# against about 1,000 on run t26's congestion-free route, since every update
# routes again the nets through the congested gcells; it was stopped. The
# router gets 100 rounds instead, as the slice's does.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# detailed route
# The slice's router held its last 2 violations from the sixth iteration to the
# nineteenth (run s4); the top's route stops after 16.
export DETAILED_ROUTE_END_ITERATION = 16

# final
# The slice's own GDS is merged into the top's. A development run on views of a
# placed slice, which has no GDS yet, sets WQF_NO_SLICE_GDS = 1 and so streams
# an empty slice cell. The platform's SRAMs have no layout.
ifeq ($(WQF_NO_SLICE_GDS),1)
export GDS_ALLOW_EMPTY = fake.*|wqf_slice
else
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(SLICE_VIEWS)/wqf_slice.gds
endif

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
export SKIP_REPORT_METRICS ?= 0
