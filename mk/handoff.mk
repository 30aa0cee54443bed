handoff_default_goal := $(.DEFAULT_GOAL)

# Hand-off views of one routed run, built from its databases without running
# the flow: the top and slice variants after their ECO stages, the slice views
# that the top was built and signed off with, and that run's sign-off folder for
# the read-back comparison. Run names go into the manifest.
HANDOFF_TOP ?= $(TOP_ECO_RESULTS)
HANDOFF_SLICE ?= $(SLICE_ECO_RESULTS)
HANDOFF_SLICE_VIEWS ?= $(TOP_SLICE_VIEWS)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_TOP_RUN ?= top
HANDOFF_SLICE_RUN ?= slice
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_JOBS ?= 2
HANDOFF_CORNERS = slow typ fast
HANDOFF_TOP_MODES = func func_off shift shift_off
HANDOFF_SLICE_MODES = func shift
# The kit has abstracts of its SRAMs and no layout, so their cells stay empty
# in both GDS, as the flow allows (GDS_ALLOW_EMPTY).
HANDOFF_EMPTY = 'fakeram.*' 'fakeregfile.*'
# Worst slack from the views against sign-off's, in ps, at every corner. Each
# corner's SDC names that corner's reference registers, as sign-off's does, so
# the two read the same constraints everywhere (run t34 with s13: within 0.05 ps
# at every corner of both levels).
HANDOFF_TOLERANCE ?= 1.0

HANDOFF_PYTHON = $(PYTHON_EXE) -B
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_ORIGIN = $(HANDOFF_OUT)/logs/origins.tsv
HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SEQ = $(HANDOFF_OUT)/check/liberty

.PHONY: handoff handoff-views handoff-check handoff-cases upf-check ir-maps integration-floorplan

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

# each view in a session of its own, its log under logs/
handoff-views:
	for file in $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.spef \
	  $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_SLICE)/6_final.spef \
	  $(HANDOFF_SLICE_VIEWS)/wqf_slice.lef $(HANDOFF_SLICE_VIEWS)/wqf_slice.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/wqf_slice_$(corner).lib); do \
	  test -f $$file || { echo "FAIL handoff: $$file is missing"; exit 1; }; \
	done
	cmp -s $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE_VIEWS)/wqf_slice.odb \
	  || { echo "FAIL handoff: the slice views in $(HANDOFF_SLICE_VIEWS) were not written from $(HANDOFF_SLICE)/6_final.odb"; exit 1; }
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_LOGS)

	# layout and power intent
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_OUT)/wqf_top.gds
	cp $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_OUT)/wqf_slice.gds
	cp $(HANDOFF_SLICE_VIEWS)/wqf_slice.lef $(HANDOFF_OUT)/wqf_slice.lef
	cp upf/wqf_top.upf $(HANDOFF_OUT)/wqf_top.upf
	printf '%s\t%s\n' wqf_top.gds "$(HANDOFF_TOP)/6_final.gds" wqf_slice.gds "$(HANDOFF_SLICE)/6_final.gds" \
	  wqf_slice.lef "$(HANDOFF_SLICE_VIEWS)/wqf_slice.lef, the abstract the top was built with" \
	  wqf_top.upf upf/wqf_top.upf > $(HANDOFF_ORIGIN)

	# netlists and the top's abstract
	WQF_HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb WQF_HANDOFF_NAME=wqf_top WQF_HANDOFF_OUT=$(HANDOFF_OUT) WQF_HANDOFF_LEF=1 \
	  $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl > $(HANDOFF_LOGS)/layout_top.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/layout_top.log; exit 1; }
	WQF_HANDOFF_DB=$(HANDOFF_SLICE)/6_final.odb WQF_HANDOFF_NAME=wqf_slice WQF_HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl > $(HANDOFF_LOGS)/layout_slice.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/layout_slice.log; exit 1; }
	printf '%s\t%s\n' wqf_top.v "write_verilog of $(HANDOFF_TOP)/6_final.odb, physical-only cells left out" \
	  wqf_top.pg.v "write_verilog -include_pwr_gnd of $(HANDOFF_TOP)/6_final.odb" \
	  wqf_top.lef "write_abstract_lef of $(HANDOFF_TOP)/6_final.odb, obstructions on the die polygon" \
	  wqf_slice.v "write_verilog of $(HANDOFF_SLICE)/6_final.odb, physical-only cells left out" \
	  wqf_slice.pg.v "write_verilog -include_pwr_gnd of $(HANDOFF_SLICE)/6_final.odb" >> $(HANDOFF_ORIGIN)

	# Parasitics. The kit's extraction rules hold one process corner, so the
	# three corners share the flow's one extraction of each level.
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_OUT)/wqf_top_$$corner.spef; \
	  cp $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_OUT)/wqf_slice_$$corner.spef; \
	  printf '%s\t%s\n' wqf_top_$$corner.spef "$(HANDOFF_TOP)/6_final.spef (one extraction for every corner)" \
	    wqf_slice_$$corner.spef "$(HANDOFF_SLICE)/6_final.spef (one extraction for every corner)" >> $(HANDOFF_ORIGIN); \
	done

	# The kit's clock gates time CLK to GCLK under a when condition on ENA and SE,
	# and OpenSTA, with scan_en held at 1 in shift, then leaves the gated clocks
	# unpropagated: the registers behind a gate lose their shift checks and their
	# part of the mean clock arrival. Every session here reads copies of the
	# sequential Liberty without that condition.
	mkdir -p $(HANDOFF_SEQ)
	for flavour in SS TT FF; do for vt in RVT LVT SLVT; do \
	  name=asap7sc7p5t_SEQ_$${vt}_$${flavour}_nldm_220123.lib; \
	  zcat -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$name* | sed '/when : "(ENA) + (!ENA \* SE)";/d' > $(HANDOFF_SEQ)/$$name; \
	  ! grep -q 'when : "(ENA)' $(HANDOFF_SEQ)/$$name || { echo "FAIL handoff: clock gate condition left in $$name"; exit 1; }; \
	done; done

	# the slice views that the top was built with, read by the top's sessions below
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE_VIEWS)/wqf_slice_$$corner.lib $(HANDOFF_OUT)/; \
	  printf '%s\t%s\n' wqf_slice_$$corner.lib "$(HANDOFF_SLICE_VIEWS)/wqf_slice_$$corner.lib, the view the top was built with" \
	    >> $(HANDOFF_ORIGIN); \
	done

	# Constraints by mode and corner. The port budgets name the register nearest
	# the mean clock arrival at the loaded corner, so each file is written in a
	# session of its own corner, as sign-off times it.
	for mode in $(HANDOFF_TOP_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=wqf_top_$${mode}_$$corner; \
	  WQF_HANDOFF_MODE=$$mode WQF_HANDOFF_CORNER=$$corner WQF_HANDOFF_SDC=constraints/wqf_top.sdc \
	  WQF_HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb WQF_HANDOFF_SPEF=$(HANDOFF_OUT)/wqf_top_$$corner.spef \
	  WQF_HANDOFF_SEQ=$(HANDOFF_SEQ) WQF_HANDOFF_MACROS=fakeregfile_128x64 \
	  WQF_HANDOFF_SLICE_LIB=$(HANDOFF_OUT)/wqf_slice_$$corner.lib WQF_HANDOFF_OUT=$(HANDOFF_OUT)/$$name.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/sdc_$$name.log; exit 1; }; \
	  printf '%s\t%s\n' $$name.sdc "constraints/wqf_top.sdc in $$mode at $$corner, written by scripts/handoff_sdc.tcl" \
	    >> $(HANDOFF_ORIGIN); \
	done; done
	for mode in $(HANDOFF_SLICE_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=wqf_slice_$${mode}_$$corner; \
	  source=$$(if [ $$mode = func ]; then echo constraints/wqf_slice.sdc; else echo constraints/wqf_slice_shift.sdc; fi); \
	  WQF_HANDOFF_MODE=$$mode WQF_HANDOFF_CORNER=$$corner WQF_HANDOFF_SDC=$$source \
	  WQF_HANDOFF_DB=$(HANDOFF_SLICE)/6_final.odb WQF_HANDOFF_SPEF=$(HANDOFF_OUT)/wqf_slice_$$corner.spef \
	  WQF_HANDOFF_SEQ=$(HANDOFF_SEQ) WQF_HANDOFF_MACROS="fakeram_256x128 fakeram7_64x256" \
	  WQF_HANDOFF_OUT=$(HANDOFF_OUT)/$$name.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/sdc_$$name.log; exit 1; }; \
	  printf '%s\t%s\n' $$name.sdc "$$source at $$corner, written by scripts/handoff_sdc.tcl" >> $(HANDOFF_ORIGIN); \
	done; done

	# timing views of the top, one session a corner
	for corner in $(HANDOFF_CORNERS); do \
	  WQF_HANDOFF_CORNER=$$corner WQF_HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb WQF_HANDOFF_SPEF=$(HANDOFF_TOP)/6_final.spef \
	  WQF_HANDOFF_SDC=constraints/wqf_top.sdc WQF_HANDOFF_MODE=func WQF_HANDOFF_SEQ=$(HANDOFF_SEQ) \
	  WQF_HANDOFF_SLICE_LIB=$(HANDOFF_SLICE_VIEWS)/wqf_slice_$$corner.lib WQF_HANDOFF_OUT=$(HANDOFF_OUT)/wqf_top_$$corner.lib \
	  $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_top_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/liberty_top_$$corner.log; exit 1; }; \
	  printf '%s\t%s\n' wqf_top_$$corner.lib "write_timing_model of $(HANDOFF_TOP)/6_final.odb in func, without driving cells" \
	    >> $(HANDOFF_ORIGIN); \
	done

	$(HANDOFF_PYTHON) scripts/handoff_manifest.py write --folder $(HANDOFF_OUT) --origins $(HANDOFF_ORIGIN) \
	  --run wqf_top=$(HANDOFF_TOP_RUN) --run wqf_slice=$(HANDOFF_SLICE_RUN) \
	  --source $(HANDOFF_TOP)/6_final.odb --source $(HANDOFF_SLICE)/6_final.odb

# read-back checks, each in a fresh session; the last line counts them
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/handoff_check.py
handoff-check:
	status=0; \
	$(HANDOFF_CHECK) manifest --folder $(HANDOFF_OUT) || status=1; \
	$(HANDOFF_CHECK) gds --gds $(HANDOFF_OUT)/wqf_top.gds --top wqf_top --lef $(HANDOFF_OUT)/wqf_top.lef \
	  --layers M1 M2 M3 M4 M5 M6 M7 M8 M9 --children wqf_slice=4 fakeregfile_128x64=2 --empty $(HANDOFF_EMPTY) || status=1; \
	$(HANDOFF_CHECK) gds --gds $(HANDOFF_OUT)/wqf_slice.gds --top wqf_slice --lef $(HANDOFF_OUT)/wqf_slice.lef \
	  --layers M1 M2 M3 M4 M5 M6 --absent M7 M8 M9 --children fakeram_256x128=1 fakeram7_64x256=4 --empty $(HANDOFF_EMPTY) || status=1; \
	$(HANDOFF_CHECK) lef --lef $(HANDOFF_OUT)/wqf_top.lef --macro wqf_top --netlist $(HANDOFF_OUT)/wqf_top.v \
	  --supplies VDD VDDS VSS --obstructions M1 M2 M3 M4 M5 M6 M7 M8 M9 --gds $(HANDOFF_OUT)/wqf_top.gds || status=1; \
	$(HANDOFF_CHECK) lef --lef $(HANDOFF_OUT)/wqf_slice.lef --macro wqf_slice --netlist $(HANDOFF_OUT)/wqf_slice.v \
	  --supplies VDD VSS --obstructions M1 M2 M3 M4 M5 M6 || status=1; \
	$(HANDOFF_CHECK) liberty --cell wqf_top $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_OUT)/wqf_top_$(corner).lib) \
	  --netlist $(HANDOFF_OUT)/wqf_top.v || status=1; \
	$(HANDOFF_CHECK) liberty --cell wqf_slice $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF_OUT)/wqf_slice_$(corner).lib) \
	  --netlist $(HANDOFF_OUT)/wqf_slice.v || status=1; \
	$(HANDOFF_CHECK) upf --folder $(HANDOFF_OUT) --seq $(HANDOFF_SEQ) --build $(HANDOFF_OUT)/check/upf || status=1; \
	$(HANDOFF_CHECK) timing --folder $(HANDOFF_OUT) --level wqf_top --signoff $(HANDOFF_SIGNOFF)/wqf_top \
	  --modes $(HANDOFF_TOP_MODES) --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE) --jobs $(HANDOFF_JOBS) \
	  --seq $(HANDOFF_SEQ) --threads 1 --build $(HANDOFF_OUT)/check/timing_top \
	  || status=1; \
	$(HANDOFF_CHECK) timing --folder $(HANDOFF_OUT) --level wqf_slice --signoff $(HANDOFF_SIGNOFF)/wqf_slice \
	  --modes $(HANDOFF_SLICE_MODES) --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE) --jobs $(HANDOFF_JOBS) \
	  --seq $(HANDOFF_SEQ) --threads 1 --build $(HANDOFF_OUT)/check/timing_slice \
	  || status=1; \
	exit $$status

# every check and the IR map must fail on its bad input
HANDOFF_CASES ?= build/handoff_cases
HANDOFF_CASE = $(HANDOFF_PYTHON) sim/case.py
HANDOFF_CASE_CHECK = $(HANDOFF_CASE) --expect fail
handoff-cases:
	rm -rf $(HANDOFF_CASES)
	$(HANDOFF_PYTHON) tests/cases/handoff_cases.py $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)/liberty
	for vt in RVT LVT SLVT; do \
	  name=asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib; \
	  zcat -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$name* | sed '/when : "(ENA) + (!ENA \* SE)";/d' \
	    > $(HANDOFF_CASES)/liberty/$$name; \
	done
	$(HANDOFF_CASE_CHECK) --match 'checksum .* differs' -- scripts/handoff_check.py manifest --folder $(HANDOFF_CASES)/manifest
	$(HANDOFF_CASE_CHECK) --match "top cells \['wqf_top_old'\]" -- scripts/handoff_check.py gds \
	  --gds $(HANDOFF_CASES)/wrong_top.gds --top wqf_top --layers M1
	$(HANDOFF_CASE_CHECK) --match 'obstruction on M1 reaches outside the die polygon' -- scripts/handoff_check.py lef \
	  --lef $(HANDOFF_CASES)/wqf_top_notch.lef --macro wqf_top --netlist $(HANDOFF_CASES)/wqf_top_notch.v \
	  --supplies VDD VSS --obstructions M1 --gds $(HANDOFF_CASES)/l_die.gds
	$(HANDOFF_CASE_CHECK) --match 'not slowest at slow and fastest at fast' -- scripts/handoff_check.py liberty \
	  --cell wqf_slice --lib slow=$(HANDOFF_CASES)/wqf_slice_slow.lib --lib typ=$(HANDOFF_CASES)/wqf_slice_typ.lib \
	  --lib fast=$(HANDOFF_CASES)/wqf_slice_fast.lib --netlist $(HANDOFF_CASES)/wqf_slice_ports.v
	$(HANDOFF_CASE_CHECK) --match 'u_clamp0/enable is not in the design.*BUFx2_ASAP7_75t_R on 1' -- \
	  scripts/handoff_check.py upf --folder $(HANDOFF_CASES)/upf --seq $(HANDOFF_CASES)/liberty \
	  --build $(HANDOFF_CASES)/upf/check
	for variant in unmatched disagree; do \
	  match=$$([ $$variant = unmatched ] && echo 'wqf_slice_func_slow.sdc: .*missing_port' || echo 'in func at slow, sign-off 9900.0 ps'); \
	  $(HANDOFF_CASE_CHECK) --match "$$match" -- scripts/handoff_check.py timing \
	    --folder $(HANDOFF_CASES)/timing_$$variant --level wqf_slice --signoff $(HANDOFF_CASES)/timing_$$variant/signoff \
	    --modes func --corners slow --tolerance 1 --seq $(HANDOFF_CASES)/liberty --jobs 1 \
	    --build $(HANDOFF_CASES)/timing_$$variant/check || exit 1; \
	done
	$(HANDOFF_CASE_CHECK) --match 'wqf_slice_func_typ.sdc was written in func at slow; wqf_slice_func_fast.sdc is missing' -- \
	  scripts/handoff_check.py timing --folder $(HANDOFF_CASES)/timing_corners --level wqf_slice \
	  --signoff $(HANDOFF_CASES)/timing_corners/signoff --modes func --corners slow typ fast --tolerance 1 \
	  --seq $(HANDOFF_CASES)/liberty --jobs 1 --build $(HANDOFF_CASES)/timing_corners/check
	$(HANDOFF_CASE_CHECK) --match 'line 3: cannot read' -- scripts/ir_map.py --signoff $(HANDOFF_CASES)/ir/wqf_top \
	  --run case --out $(HANDOFF_CASES)/ir/maps

# Power intent against a netlist of the RTL, before any layout. The slice is a
# block with ports only. The committed UPF must be the one that upf/write_upf.py
# writes from the RTL, and the check must fail on strategies that name the CLAMP
# register bit.
UPF_CHECK ?= build/upf_check
UPF_CHECK_RTL = $(UPF_CHECK)/rtl
UPF_CHECK_ARGS = --folder $(UPF_CHECK_RTL) --rtl --seq $(FLOW_HOME)/platforms/asap7/lib/NLDM
upf-check:
	rm -rf $(UPF_CHECK)
	$(HANDOFF_PYTHON) upf/write_upf.py --build $(UPF_CHECK_RTL) --out $(UPF_CHECK)/wqf_top.upf
	cmp -s $(UPF_CHECK)/wqf_top.upf upf/wqf_top.upf \
	  || { echo "FAIL upf-check: upf/wqf_top.upf differs from $(UPF_CHECK)/wqf_top.upf, written by upf/write_upf.py"; exit 1; }
	$(HANDOFF_CHECK) upf $(UPF_CHECK_ARGS) --upf upf/wqf_top.upf --build $(UPF_CHECK)/check
	$(HANDOFF_CASE_CHECK) --match 'iso_slice0: [0-9]+ isolation cells are not enabled by its signal' -- \
	  scripts/handoff_check.py upf $(UPF_CHECK_ARGS) --upf tests/cases/upf_clamp_register.upf \
	  --build $(UPF_CHECK)/case_clamp_register

# outline, pin map and bump map of the integration notes, from the run's DEF
HANDOFF_DEF ?= $(HANDOFF_TOP)/6_final.def
integration-floorplan:
	$(HANDOFF_PYTHON) scripts/handoff_floorplan.py --def $(HANDOFF_DEF) --power signoff/wqf_top.power.toml \
	  --run $(HANDOFF_TOP_RUN) --doc doc/integration.rst

# IR maps of a sign-off folder with both levels, named for the run
IR_SIGNOFF ?= $(SIGNOFF_OUT)
IR_RUN ?= run
IR_OUT ?= build/ir_maps
IR_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/wqf_slice.lef
ir-maps:
	$(HANDOFF_PYTHON) scripts/ir_map.py --signoff $(IR_SIGNOFF)/wqf_top --run $(IR_RUN) --out $(IR_OUT) \
	  --limits signoff/wqf_top.limits.toml --power signoff/wqf_top.power.toml \
	  --lef $(IR_SLICE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	$(HANDOFF_PYTHON) scripts/ir_map.py --signoff $(IR_SIGNOFF)/wqf_slice --run $(IR_RUN) --out $(IR_OUT) \
	  --limits signoff/wqf_slice.limits.toml \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

.DEFAULT_GOAL := $(handoff_default_goal)
