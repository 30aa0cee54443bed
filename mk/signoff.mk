signoff_default_goal := $(.DEFAULT_GOAL)

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 2
OWN_WORK ?= build/own
OWN_THREADS ?= 2
OWN_CASES ?= build/own_cases
OWN_SIGNOFF_ENV = SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_JOBS=$(SIGNOFF_JOBS) OWN_WORK=$(OWN_WORK) \
  OWN_THREADS=$(OWN_THREADS) SLICE_RESULTS=$(SLICE_ECO_RESULTS) TOP_RESULTS=$(TOP_ECO_RESULTS) \
  TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) MAKE="$(MAKE)" \
  $(if $(OWN_SLICE_DB),OWN_SLICE_DB=$(OWN_SLICE_DB)) $(if $(OWN_TOP_DB),OWN_TOP_DB=$(OWN_TOP_DB))

.PHONY: signoff own-checks own-cases metal-cases route-check-case

# The top's levels check reads the slice's run under build/signoff, so SIGNOFF_OUT
# stays there for a run that is meant to sign off.
signoff:
	$(OWN_SIGNOFF_ENV) bash scripts/signoff.sh all

own-checks:
	$(OWN_SIGNOFF_ENV) bash scripts/signoff.sh own

# every bad case must fail its own check
OWN_CASE = $(PYTHON_EXE) -B sim/case.py

# the metal shape check passes a clean layout and fails one with each kind of
# fault that it measures (tests/cases/metal_shapes_case.py lists them)
metal-cases:
	mkdir -p $(OWN_CASES)
	$(PYTHON_EXE) tests/cases/metal_shapes_case.py good $(OWN_CASES)/metal_good.gds
	$(OWN_CASE) --expect pass -- scripts/metal_shapes.py --gds $(OWN_CASES)/metal_good.gds
	$(PYTHON_EXE) tests/cases/metal_shapes_case.py bad $(OWN_CASES)/metal_bad.gds
	$(OWN_CASE) --expect fail --match 'FAIL metal_shapes: 19 faults on M1 to M9 of metal_case \(bend 8, narrow 3, gap 8\)' -- \
	  scripts/metal_shapes.py --gds $(OWN_CASES)/metal_bad.gds

# the ECO stage's route check reports a real corner spacing marker that lies
# within the reach of an edge of the router checker's tiles
route-check-case:
	mkdir -p $(OWN_CASES)/route_check
	WQF_CASE_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef WQF_CASE_WORK=$(OWN_CASES)/route_check \
	  openroad -no_splash -exit -threads 1 tests/cases/route_check_case.tcl > $(OWN_CASES)/route_check/case.log 2>&1 \
	  || { tail -5 $(OWN_CASES)/route_check/case.log; exit 1; }
	grep '^route_check_case: PASS' $(OWN_CASES)/route_check/case.log

own-cases: metal-cases route-check-case
	mkdir -p $(OWN_CASES)
	$(OWN_CASE) --expect fail --match "clock_slew: .*over the SDC's 20.0 ps.*over 60 ps" -- scripts/flat_timing.py \
	  --top flat_case_top --slices 1 --top-netlist tests/cases/flat_case_top.v --top-spef tests/cases/flat_case_top.spef \
	  --slice-netlist tests/cases/flat_case_slice.v --slice-spef tests/cases/flat_case_slice.spef \
	  --sdc tests/cases/flat_case.sdc --modes func --threads $(OWN_THREADS) --build $(OWN_CASES)/flat \
	  > $(OWN_CASES)/flat.log || { cat $(OWN_CASES)/flat.log; exit 1; }
	grep -E '^(FAIL|CASE)' $(OWN_CASES)/flat.log
	grep -q '^FAIL flat_timing: setup .* in func at slow' $(OWN_CASES)/flat.log
	WQF_CASE_ODB=$(OWN_CASES)/check_routed_top.odb openroad -no_splash -exit -threads 1 tests/cases/check_routed_top.tcl \
	  > $(OWN_CASES)/check_routed_top.log 2>&1
	! openroad -python -exit -threads 1 scripts/check_routed.py --top-odb $(OWN_CASES)/check_routed_top.odb \
	  --slices 2 --utilization 54 --channel-max 12 --top-pins 'notch:hreq_*,hcpl_*' --top-pins 'left:wqe_*,ret_*' \
	  > $(OWN_CASES)/check_routed.log 2>&1
	grep '^FAIL' $(OWN_CASES)/check_routed.log
	grep -q '^FAIL channel u_slice0 u_slice1: 30.00 um' $(OWN_CASES)/check_routed.log
	grep -q "^FAIL top pins hreq_\*,hcpl_\*: .*hreq_valid on left" $(OWN_CASES)/check_routed.log
	$(OWN_CASE) --expect fail --match 'goals: bench_wqe_per_kcycle 871; bench_poll_to_request_cycles 14' -- \
	  scripts/goals.py --report tests/cases/goals_slow_bench.json --limits signoff/wqf_top.limits.toml

.DEFAULT_GOAL := $(signoff_default_goal)
