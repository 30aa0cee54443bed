#!/usr/bin/env bash
# usage: signoff.sh all|own
set -uo pipefail
cd "$(dirname "$0")/.."

scope=${1:?usage: signoff.sh all|own}
work=${OWN_WORK:-build/own}
signoff_out=${SIGNOFF_OUT:-build/signoff}
jobs=${SIGNOFF_JOBS:-2}
threads=${OWN_THREADS:-2}
slice_results=${SLICE_RESULTS:?}
top_results=${TOP_RESULTS:?}
slice_views=${TOP_SLICE_VIEWS:?}
slice_db=${OWN_SLICE_DB:-$slice_results/6_final.odb}
top_db=${OWN_TOP_DB:-$top_results/6_final.odb}
make_command=${MAKE:-make}
# OWN_REQUIRE_ROUTED=0 lets the timing use placement estimates on databases that are not routed
require_routed=$([ "${OWN_REQUIRE_ROUTED:-1}" = 1 ] && echo 1)

mkdir -p "$work/logs"
rm -rf "$work/summary.d"
mkdir -p "$work/summary.d"
summary=$work/summary.txt

next=0

# Each step keeps its log and adds one summary line for each check it names:
# the check's own last verdict line, or a failure when there is none.
step() {
  local name=$1 checks=$2
  shift 2
  local log=$work/logs/$name.log start=$SECONDS status
  local lines=$work/summary.d/$((next++))_$name
  echo "=== $name: $*"
  "$@" >"$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  for check in $checks; do
    local verdict
    verdict=$(grep -E "^(PASS|FAIL) $check:" "$log" | tail -1)
    if [ -z "$verdict" ]; then
      verdict="FAIL $check: no verdict (exit $status), see $log"
    elif [ "$status" -ne 0 ] && [[ $verdict == PASS* ]]; then
      verdict="FAIL $check: exit $status after '${verdict}', see $log"
    fi
    echo "$verdict ($seconds s)" | tee -a "$lines"
  done
}

build() {
  local target=$1
  echo "=== $target"
  local log=$work/logs/$target.log start=$SECONDS lines=$work/summary.d/$((next++))_$target
  if $make_command --no-print-directory "$target" >"$log" 2>&1; then
    echo "PASS $target: built ($((SECONDS - start)) s)" | tee -a "$lines"
  else
    echo "FAIL $target: exit $?, see $log ($((SECONDS - start)) s)" | tee -a "$lines"
  fi
}

run_signoff() {
  local level=$1
  shift
  local log=$work/logs/signoff_$level.log start=$SECONDS lines=$work/summary.d/$((next++))_signoff_$level
  echo "=== signoff run signoff/$level.toml"
  signoff run "signoff/$level.toml" -j "$jobs" --out "$signoff_out/$level" "$@" >"$log" 2>&1
  local status=$? verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "SIGNOFF PASS" ]; then
    echo "PASS signoff $level: $verdict ($((SECONDS - start)) s)" | tee -a "$lines"
  else
    echo "FAIL signoff $level: ${verdict:-no verdict} (exit $status), see $log ($((SECONDS - start)) s)" | tee -a "$lines"
  fi
}

# every level to GDS, then the command on both levels. The slice's sign-off run
# goes beside the top's flow, and the top's beside the own checks; the top's
# run waits for the slice's, since its levels check reads that report, and the
# goals check waits for the top's report.
slice_signoff=
top_signoff=
if [ "$scope" = all ]; then
  build slice-eco
  run_signoff wqf_slice -D slice="$slice_results" &
  slice_signoff=$!
  next=$((next + 1))
  build top-slice-views
  build top-final
  build top-eco
  lines=$work/summary.d/$((next++))_built
  for file in "$slice_results/6_final.gds" "$slice_results/6_final.odb" "$slice_views/wqf_slice.lef" \
    "$slice_views/wqf_slice_slow.lib" "$slice_views/wqf_slice_fast.lib" "$top_results/6_final.gds" \
    "$top_results/6_final.odb"; do
    if [ -f "$file" ]; then
      echo "PASS built $file" | tee -a "$lines"
    else
      echo "FAIL built $file: missing" | tee -a "$lines"
    fi
  done
  wait "$slice_signoff"
  run_signoff wqf_top -D top="$top_results" -D slice_views="$slice_views" -D slice="$slice_results" &
  top_signoff=$!
  next=$((next + 1))
fi

# the project's own checks on the routed databases; the simulations are single
# threaded and run beside the timing sessions
netlist_of() {
  local db=$1 name=$2
  if [ -f "${db%.odb}.v" ]; then
    echo "${db%.odb}.v"
    return
  fi
  mkdir -p "$work/netlists"
  NETSIM_ODB=$db NETSIM_NETLIST=$work/netlists/$name.v openroad -no_splash -threads 1 -exit sim/odb_netlist.tcl \
    >"$work/netlists/$name.log" 2>&1
  echo "$work/netlists/$name.v"
}
(
  next=30
  top_netlist=$(netlist_of "$top_db" wqf_top)
  slice_netlist=$(netlist_of "$slice_db" wqf_slice)
  for check in reset-x power-x scan-shift; do
    step "$check" "${check/-/_}" \
      $make_command --no-print-directory "$check" NETSIM_FROM=final NETSIM_SCAN_FROM=final \
      NETSIM_WORK="${NETSIM_FINAL_WORK:-build/sims_final}" NETSIM_SCAN_SPLIT="${NETSIM_SCAN_SPLIT:-1}" \
      NETSIM_TOP_FINAL="$top_netlist" NETSIM_SLICE_FINAL="$slice_netlist"
  done
) &
simulations=$!
next=20
step routed "check_routed" \
  openroad -python -exit -threads "$threads" scripts/check_routed.py \
  --slice-odb "$slice_db" --top-odb "$top_db" \
  --utilization 54 --tolerance 2 --channel-max 12 --slvt-max 35 \
  --slice-pins 'right:0.25-1.0:cpl_*,req_*,cfg_*,stat_*' --slice-pins 'left:0.0-0.67:wqe_*,ret_*' \
  --top-pins 'notch:hreq_*,hcpl_*' --top-pins 'left:wqe_*,ret_*' --top-pins 'bottom:reg_*'
# bends, short shapes and gaps at short edges on M4 to M9, and line ends on
# M1 to M3, over the whole die (sign-off's deck runs on a sample of the
# top's windows)
step metal "metal_shapes" \
  "${PYTHON_EXE:-python3}" scripts/metal_shapes.py --gds "$top_results/6_final.gds" --top wqf_top
step flat "flat_timing clock_slew" \
  "${PYTHON_EXE:-python3}" scripts/flat_timing.py --top-odb "$top_db" --slice-odb "$slice_db" \
  --views "$slice_views" --sdc constraints/wqf_top.sdc --modes func func_off shift shift_off \
  --corners slow fast typ ${require_routed:+--require-routed} --threads "$threads" --build "$work/flat"
[ -n "$top_signoff" ] && wait "$top_signoff"
step goals "goals" \
  "${PYTHON_EXE:-python3}" scripts/goals.py --report "$signoff_out/wqf_top/report.json" \
  --limits signoff/wqf_top.limits.toml
wait "$simulations"
echo "=== summary ($summary)"
cat $(ls -d "$work"/summary.d/* | sort -V) >"$summary"
cat "$summary"
passed=$(grep -c '^PASS' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
