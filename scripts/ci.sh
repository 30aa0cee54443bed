#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/ci

# the CI flow skips the per-stage metric reports, about half a minute a stage
export SKIP_REPORT_METRICS=1
slice_results=$work/wqf_slice/results/asap7/wqf_slice/base
passed=0
failed=0
skipped=0

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

fails_as() {
  local expected=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "expected a failure: $expected"
    return 1
  fi
  echo "$output"
  grep -q -- "$expected" <<<"$output"
}

# sources
step "slice lock, design, bench, coverage and mutants" \
  signoff run signoff/wqf_slice.toml --only lock,design,bench,coverage,mutants --out $work/signoff/wqf_slice.function
if [ -f signoff/wqf_top.toml ]; then
  step "top lock, design, bench, coverage and mutants" \
    signoff run signoff/wqf_top.toml --only lock,design,bench,coverage,mutants --out $work/signoff/wqf_top.function
else
  echo "SKIP top lock, design and bench: signoff/wqf_top.toml is not written yet"
  skipped=$((skipped + 1))
fi

# register port at a core reset, on the RTL mapped to gates
step "register port at a core reset" make --no-print-directory reg-reset NETSIM_WORK=$work/sims
step "register port check fails on the front end that takes core_ready as data" \
  make --no-print-directory reg-reset-case NETSIM_WORK=$work/sims

# power intent against the RTL netlist, and its check on the register bit's strategies
step "power intent on the RTL netlist" make --no-print-directory upf-check UPF_CHECK=$work/upf_check

# slice to placement, with its own checks
step "slice flow to placement" make --no-print-directory slice-place SLICE_WORK=$work/wqf_slice
step "slice floorplan check" make --no-print-directory slice-check SLICE_WORK=$work/wqf_slice
step "floorplan check fails on a settings file with M7" \
  fails_as "FAIL setting MAX_ROUTING_LAYER" \
  make --no-print-directory slice-check SLICE_WORK=$work/wqf_slice SLICE_SETTINGS=tests/cases/check_floorplan_m7.mk
step "slice early sign-off on the placed database" \
  signoff run signoff/wqf_slice.toml --early $slice_results/3_place.odb --out $work/signoff/wqf_slice.early

# top on its synthesized netlist
if [ -f signoff/wqf_top.toml ]; then
  step "top synthesis with the slice's placed views" \
    make --no-print-directory top-slice-views top-synth TOP_WORK=$work/wqf_top \
    WQF_SLICE_DB=$slice_results/3_place.odb WQF_SLICE_SDC=$slice_results/3_place.sdc \
    WQF_SLICE_PLATFORM=$work/wqf_slice/platform/asap7
  step "top early sign-off on the synthesized netlist" \
    signoff run signoff/wqf_top.toml --early $work/wqf_top/wqf_top_synth.v \
    -D slice_views=$work/wqf_top/slice --out $work/signoff/wqf_top.early
else
  echo "SKIP top early sign-off: signoff/wqf_top.toml is not written yet"
  skipped=$((skipped + 1))
fi

# top floorplan and its check
# Targets: an L whose notch sides are 45 to 55% of the box's sides and whose
# notch is 23 to 27% of the box, height over width 1.5 within 0.05, channels
# between slices of at most 12 um, slices upright or mirrored top to bottom,
# host ports on the notch edges, WQE and retire ports on the long edge opposite
# the notch, the register port on a short edge, signals on M7 and below.
top_floorplan_check() {
  openroad -python -exit -threads 2 scripts/check_floorplan.py \
    --odb $work/wqf_top/results/asap7/wqf_top/base/2_floorplan.odb \
    --settings flow/wqf_top/config.mk --settings $work/wqf_top/floorplan/floorplan.mk "$@" \
    --stage floorplan --top-layer M7 --layer-settings MAX_ROUTING_LAYER --halo 1 --chains 0 \
    --pin-edge-masters 'fake*' --orientations wqf_slice:R0,MX --channel-max 12 --channel-master wqf_slice \
    --notch-side 45-55 --notch-area 23-27 --aspect 1.5 --aspect-tolerance 0.05 \
    --group 'notch:0-1:hcpl_*,hreq_*' --group 'opposite:0-1:wqe_*,ret_*' --group 'short:0-1:reg_*'
}
if [ -f signoff/wqf_top.toml ]; then
  step "top flow to the floorplan" make --no-print-directory top-flow TOP_UPTO=floorplan TOP_WORK=$work/wqf_top
  step "top floorplan check" top_floorplan_check
  step "floorplan check fails on the top's outline of run t23 (notch 17%)" \
    fails_as "FAIL notch area setting: 17.1% of the box" \
    top_floorplan_check --settings tests/cases/check_floorplan_notch17.mk
  step "top floorplan's metal shapes, M1 to M9 (bends, short shapes, gaps at short edges)" \
    "${PYTHON_EXE:-python3}" scripts/metal_shapes.py --odb $work/wqf_top/results/asap7/wqf_top/base/2_floorplan.odb
else
  echo "SKIP top floorplan: signoff/wqf_top.toml is not written yet"
  skipped=$((skipped + 1))
fi

# the metal shape check on its clean and bad layouts
step "metal shape check passes its clean case and fails its bad one" \
  make --no-print-directory metal-cases OWN_CASES=$work/own_cases

# the ECO stage's route check on a real marker at the edge of the checker's tiles
step "ECO route check reports a corner spacing marker at a tile's edge" \
  make --no-print-directory route-check-case OWN_CASES=$work/own_cases

# hand-off and IR map checks on their bad inputs
step "hand-off checks fail on their bad inputs" \
  make --no-print-directory handoff-cases HANDOFF_CASES=$work/handoff_cases

echo "$passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]
