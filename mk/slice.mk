slice_default_goal := $(.DEFAULT_GOAL)

SLICE_WORK ?= build/wqf_slice
SLICE_THREADS ?= 6
SLICE_UPTO ?= place
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/wqf_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/wqf_slice/base
SLICE_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/wqf_slice.json"))["files"]))')

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_STAGES = $(PYTHON_EXE) flow/common/stage.py \
  --config flow/wqf_slice/config.mk --work $(SLICE_WORK) --threads $(SLICE_THREADS) \
  --set PROJECT_ROOT=$(CURDIR) \
  --set PLATFORM_DIR=$(abspath $(SLICE_WORK))/platform/asap7 \
  --set "DONT_USE_CELLS=$(SLICE_DONT_USE)" \
  --set "SLICE_RTL=$(SLICE_RTL)" \
  --track floorplan=flow/common/scan_swap.tcl --track place=flow/common/scan_stitch.tcl --track place=flow/common/release_bands.tcl \
  --track cts=flow/common/macro_clocks.tcl --track cts=flow/common/balance_gates.tcl --track cts=flow/common/clock_far_sinks.tcl --track cts=flow/common/scan_reorder.tcl \
  --before "floorplan=openroad -python -exit -threads 1 $(CURDIR)/flow/wqf_slice/floorplan.py \
    --odb $(abspath $(SLICE_RESULTS))/1_synth.odb --out $(abspath $(SLICE_WORK))/floorplan" \
  --generated DIE_AREA --generated CORE_AREA --generated MACRO_PLACEMENT_TCL --generated IO_CONSTRAINTS \
  --generated MACRO_ROWS_HALO_X --generated MACRO_ROWS_HALO_Y

.PHONY: slice-platform slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-flow \
  slice-eco slice-check slice-early slice-power-sources slice-signoff slice-ir slice-image slice-route-images slice-clean

slice-platform:
	bash flow/common/platform.sh $(SLICE_WORK)/platform/asap7

slice-flow: slice-platform
	$(SLICE_STAGES) --upto $(SLICE_UPTO)

slice-synth:
	$(MAKE) --no-print-directory slice-flow SLICE_UPTO=synth
	$(PYTHON_EXE) scripts/cell_count.py $(SLICE_REPORTS)/synth_stat.txt

slice-floorplan:
	$(MAKE) --no-print-directory slice-flow SLICE_UPTO=floorplan

slice-place:
	$(MAKE) --no-print-directory slice-flow SLICE_UPTO=place

slice-cts:
	$(MAKE) --no-print-directory slice-flow SLICE_UPTO=cts

slice-grt:
	$(MAKE) --no-print-directory slice-flow SLICE_UPTO=grt

slice-route:
	$(MAKE) --no-print-directory slice-flow SLICE_UPTO=route

slice-final:
	$(MAKE) --no-print-directory slice-flow SLICE_UPTO=final

# Setup repair on the routed database by Vt swap alone, as a variant of its own:
# vt_swap.tcl writes its 6_1_fill.odb, and the flow's final report and GDS steps
# follow. The routing is not touched.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/wqf_slice/eco
SLICE_ORFS = make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wqf_slice/config.mk \
  WORK_HOME=$(abspath $(SLICE_WORK)) NUM_CORES=$(SLICE_THREADS) FLOW_VARIANT=eco PROJECT_ROOT=$(CURDIR) \
  PLATFORM_DIR=$(abspath $(SLICE_WORK))/platform/asap7 "DONT_USE_CELLS=$(SLICE_DONT_USE)" "SLICE_RTL=$(SLICE_RTL)"
slice-eco: slice-final
	rm -rf $(SLICE_ECO_RESULTS)
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_ECO_RESULTS)/6_eco_in.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_eco_in.sdc
	cd $(SLICE_WORK) && $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=6_eco
	cd $(SLICE_WORK) && $(SLICE_ORFS) do-6_report do-gds
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_ECO_RESULTS)/

# Targets: 54% utilization within 2 points, 2 um halos, a datapath channel of at
# least 20 um, signals on M6 and below, 8 chains, and each port group on its edge
# (spans are fractions of the edge from its lower or left end).
SLICE_SETTINGS ?= flow/wqf_slice/config.mk
slice-check:
	openroad -python -exit -threads $(SLICE_THREADS) scripts/check_floorplan.py \
	  --odb $(SLICE_RESULTS)/3_place.odb \
	  --settings $(SLICE_SETTINGS) --settings $(SLICE_WORK)/floorplan/floorplan.mk \
	  --bands $(SLICE_WORK)/floorplan/floorplan.json \
	  --utilization 54 --tolerance 2 --halo 2 --channel 20 --top-layer M6 --chains 8 \
	  --group 'right:0.25-1.0:cpl_*,req_*,cfg_*,stat_*' --group 'left:0.0-0.67:wqe_*,ret_*' \
	  --group 'top:0.25-0.75:clk,rst_n' --group 'bottom:0.0-1.0:scan_*'

slice-early:
	signoff run signoff/wqf_slice.toml --early $(SLICE_RESULTS)/3_place.odb

# feed points for the toml's [power.sources], where the top's M7 straps land
slice-power-sources:
	openroad -python -exit -threads 1 flow/wqf_slice/power_sources.py --odb $(SLICE_RESULTS)/2_floorplan.odb

SLICE_SIGNOFF ?= build/signoff/wqf_slice
# sign-off reads the slice after its Vt swap
slice-signoff: slice-eco
	signoff run signoff/wqf_slice.toml -j $(SLICE_THREADS) -D slice=$(SLICE_ECO_RESULTS) --out $(SLICE_SIGNOFF)

# static drop before routing, at a uniform activity (an estimate, see ir_estimate.tcl)
SLICE_ACTIVITY ?= 0.2
slice-ir:
	PLATFORM_DIR=$(abspath $(SLICE_WORK))/platform/asap7 WQF_IR_DB=$(SLICE_RESULTS)/3_place.odb \
	  WQF_IR_SDC=constraints/wqf_slice.sdc WQF_ACTIVITY=$(SLICE_ACTIVITY) \
	  openroad -no_splash -threads $(SLICE_THREADS) -exit flow/wqf_slice/ir_estimate.tcl

# views: placement, routing, or congestion (global routing run again on the database)
SLICE_IMAGE_DB ?= $(SLICE_RESULTS)/3_place.odb
SLICE_IMAGE_VIEW ?= placement
SLICE_IMAGE ?= runs/wqf_slice_place.png
slice-image:
	QT_QPA_PLATFORM=offscreen WQF_IMAGE_DB=$(SLICE_IMAGE_DB) WQF_IMAGE_VIEW=$(SLICE_IMAGE_VIEW) \
	  WQF_IMAGE=$(CURDIR)/$(SLICE_IMAGE) \
	  openroad -no_splash -threads $(SLICE_THREADS) -exit flow/wqf_slice/image.tcl

slice-route-images:
	$(MAKE) --no-print-directory slice-image SLICE_IMAGE_DB=$(SLICE_RESULTS)/6_final.odb \
	  SLICE_IMAGE_VIEW=routing SLICE_IMAGE=runs/wqf_slice_route.png
	$(MAKE) --no-print-directory slice-image SLICE_IMAGE_DB=$(SLICE_RESULTS)/5_1_grt.odb \
	  SLICE_IMAGE_VIEW=congestion SLICE_IMAGE=runs/wqf_slice_congestion.png

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects \
	  $(SLICE_WORK)/floorplan $(SLICE_WORK)/stamps $(SLICE_WORK)/runner $(SLICE_WORK)/platform

.DEFAULT_GOAL := $(slice_default_goal)
