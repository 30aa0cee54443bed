NETSIM_FROM ?= rtl
NETSIM_WORK ?= $(if $(filter final,$(NETSIM_FROM)),build/sims_final,build/sims)
NETSIM_MODELS ?= tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

# the RTL mapped by sim/rtl_netlist.py, or the flow's final netlists with NETSIM_FROM=final
NETSIM_TOP_FINAL ?= $(TOP_RESULTS)/6_final.v
NETSIM_SLICE_FINAL ?= $(SLICE_ECO_RESULTS)/6_final.v
NETSIM_TOP_RTL = $(NETSIM_WORK)/wqf_top_rtl.v
NETSIM_SLICE_RTL = $(NETSIM_WORK)/wqf_slice_rtl.v
ifeq ($(NETSIM_FROM),final)
NETSIM_TOP_NETLISTS ?= $(NETSIM_TOP_FINAL) $(NETSIM_SLICE_FINAL)
NETSIM_SLICE_NETLISTS ?= $(NETSIM_SLICE_FINAL)
else
NETSIM_TOP_NETLISTS ?= $(NETSIM_TOP_RTL) $(NETSIM_SLICE_RTL)
NETSIM_SLICE_NETLISTS ?= $(NETSIM_SLICE_RTL)
endif

# Scan needs stitched netlists, which only the flow writes. The chains are
# stitched after global placement, so NETSIM_SCAN_FROM=place reads the placed
# databases before the final netlists exist.
NETSIM_SCAN_FROM ?= final
NETSIM_SCAN_CHAINS ?= 37
# NETSIM_SCAN_SPLIT=1 runs the two phases (clamps open, clamps closed) as two simulations at once
NETSIM_SCAN_SPLIT ?= 0
NETSIM_TOP_PLACED ?= build/wqf_top/results/asap7/wqf_top/base/3_place.odb
NETSIM_SLICE_PLACED ?= build/wqf_slice/results/asap7/wqf_slice/base/3_place.odb
ifeq ($(NETSIM_SCAN_FROM),place)
NETSIM_SCAN_NETLISTS ?= $(NETSIM_WORK)/placed/wqf_top.v $(NETSIM_WORK)/placed/wqf_slice.v
else
NETSIM_SCAN_NETLISTS ?= $(NETSIM_TOP_FINAL) $(NETSIM_SLICE_FINAL)
endif

NETSIM_PYTHON = $(PYTHON_EXE) -B
NETSIM_RTL_FILES = $(wildcard rtl/*.sv)

.PHONY: reset-x power-x scan-shift scan-shift-slice reg-reset reg-reset-case own-sims sims-cases sims-clean

$(NETSIM_TOP_RTL): $(NETSIM_RTL_FILES) designs/wqf_top.json sim/rtl_netlist.py
	$(NETSIM_PYTHON) sim/rtl_netlist.py --top wqf_top --design designs/wqf_top.json --blackbox wqf_slice \
	  --models $(NETSIM_MODELS) --out $@

$(NETSIM_SLICE_RTL): $(NETSIM_RTL_FILES) designs/wqf_slice.json sim/rtl_netlist.py
	$(NETSIM_PYTHON) sim/rtl_netlist.py --top wqf_slice --design designs/wqf_slice.json --models $(NETSIM_MODELS) --out $@

reset-x: $(if $(filter rtl,$(NETSIM_FROM)),$(NETSIM_TOP_RTL) $(NETSIM_SLICE_RTL))
	status=0; \
	$(NETSIM_PYTHON) sim/reset_x.py --top wqf_slice --netlists $(NETSIM_SLICE_NETLISTS) --models $(NETSIM_MODELS) \
	  --build $(NETSIM_WORK)/reset_x_slice || status=1; \
	$(NETSIM_PYTHON) sim/reset_x.py --top wqf_top --netlists $(NETSIM_TOP_NETLISTS) --models $(NETSIM_MODELS) \
	  --build $(NETSIM_WORK)/reset_x_top || status=1; \
	exit $$status

power-x: $(if $(filter rtl,$(NETSIM_FROM)),$(NETSIM_TOP_RTL) $(NETSIM_SLICE_RTL))
	$(NETSIM_PYTHON) sim/power_x.py --netlists $(NETSIM_TOP_NETLISTS) --models $(NETSIM_MODELS) --build $(NETSIM_WORK)/power_x

scan-shift: $(if $(filter place,$(NETSIM_SCAN_FROM)),$(NETSIM_WORK)/placed/wqf_top.v $(NETSIM_WORK)/placed/wqf_slice.v)
	$(NETSIM_PYTHON) sim/scan_shift.py --netlists $(NETSIM_SCAN_NETLISTS) --models $(NETSIM_MODELS) \
	  --chains $(NETSIM_SCAN_CHAINS) $(if $(filter 1,$(NETSIM_SCAN_SPLIT)),--split) --build $(NETSIM_WORK)/scan_shift

# the slice's chains alone, before the top is built
scan-shift-slice: $(NETSIM_WORK)/placed/wqf_slice.v
	$(NETSIM_PYTHON) sim/scan_shift.py --top wqf_slice --chains 8 --netlists $< --models $(NETSIM_MODELS) \
	  --build $(NETSIM_WORK)/scan_shift_slice

# core reset at the register acknowledge, always on the RTL mapped to gates
reg-reset:
	$(NETSIM_PYTHON) sim/reg_reset.py --build $(NETSIM_WORK)/reg_reset

$(NETSIM_WORK)/placed/wqf_top.v: $(NETSIM_TOP_PLACED)
$(NETSIM_WORK)/placed/wqf_slice.v: $(NETSIM_SLICE_PLACED)
$(NETSIM_WORK)/placed/%.v:
	mkdir -p $(@D)
	NETSIM_ODB=$< NETSIM_NETLIST=$@ openroad -no_splash -threads 2 -exit sim/odb_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; echo "FAIL scan_shift: no netlist from $<"; exit 1; }

own-sims:
	status=0; \
	for check in reset-x power-x scan-shift; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# every bad case must fail its check, and the good scan case must pass
NETSIM_CASES = tests/cases
NETSIM_CASE = $(NETSIM_PYTHON) sim/case.py
sims-cases: $(NETSIM_TOP_RTL) $(NETSIM_SLICE_RTL) reg-reset-case
	$(NETSIM_CASE) --expect pass -- sim/scan_shift.py --netlists $(NETSIM_CASES)/scan_two_chains.v --chains 2 \
	  --build $(NETSIM_WORK)/case_scan_good
	$(NETSIM_CASE) --expect fail --match 'chains 0 do not shift' -- sim/scan_shift.py \
	  --netlists $(NETSIM_CASES)/scan_open_enable.v --chains 2 --build $(NETSIM_WORK)/case_scan_open_enable
	$(NETSIM_CASE) --expect fail --match 'chains 1 do not shift' -- sim/scan_shift.py \
	  --netlists $(NETSIM_CASES)/scan_unclamped.v --chains 2 --build $(NETSIM_WORK)/case_scan_unclamped
	$(NETSIM_CASE) --expect fail --match 'chains 1 do not shift' -- sim/scan_shift.py --split \
	  --netlists $(NETSIM_CASES)/scan_unclamped.v --chains 2 --build $(NETSIM_WORK)/case_scan_unclamped_split
	$(NETSIM_CASE) --expect fail --match 'unknown after reset: stat_qp_error$$' -- sim/reset_x.py --top wqf_slice \
	  --netlists $(NETSIM_CASES)/reset_x_slice_unreset.v --build $(NETSIM_WORK)/case_reset_x_slice
	$(NETSIM_CASE) --expect fail --match 'unknown after reset: ret_credit$$' -- sim/reset_x.py --top wqf_top \
	  --netlists $(NETSIM_CASES)/reset_x_top_unreset.v --build $(NETSIM_WORK)/case_reset_x_top
	mkdir -p $(NETSIM_WORK)/case_power_x
	$(NETSIM_PYTHON) $(NETSIM_CASES)/power_x_unclamped.py $(NETSIM_TOP_RTL) $(NETSIM_WORK)/case_power_x/wqf_top_unclamped.v
	$(NETSIM_CASE) --expect fail --match 'went unknown' -- sim/power_x.py \
	  --netlists $(NETSIM_WORK)/case_power_x/wqf_top_unclamped.v $(NETSIM_SLICE_RTL) --models $(NETSIM_MODELS) \
	  --build $(NETSIM_WORK)/case_power_x
	mkdir -p $(NETSIM_WORK)/case_power_x_unreset
	$(NETSIM_PYTHON) $(NETSIM_CASES)/power_x_unreset.py $(NETSIM_SLICE_RTL) $(NETSIM_WORK)/case_power_x_unreset/wqf_slice_unreset.v
	$(NETSIM_CASE) --expect fail --match 'and [1-9][0-9]* slice output bits at their open clamps went unknown' -- sim/power_x.py \
	  --netlists $(NETSIM_TOP_RTL) $(NETSIM_WORK)/case_power_x_unreset/wqf_slice_unreset.v --models $(NETSIM_MODELS) \
	  --build $(NETSIM_WORK)/case_power_x_unreset

# the register front end that takes core_ready as data at its acknowledge edge
reg-reset-case:
	$(NETSIM_CASE) --expect fail --match 'acknowledged write of SWEEP_GAP not made' -- sim/reg_reset.py \
	  --front $(NETSIM_CASES)/reg_front_unsynced.sv --build $(NETSIM_WORK)/case_reg_reset

sims-clean:
	rm -rf $(NETSIM_WORK)
