#!/bin/sh
set -eu

model=$1
build=$2
threads=$3
limit=$4
name=$(basename "$model" .m)

command -v rumur >/dev/null || { echo "$name: rumur not found" >&2; exit 1; }
command -v cc >/dev/null || { echo "$name: cc not found" >&2; exit 1; }
mkdir -p "$build"

rumur --threads "$threads" --deadlock-detection stuck \
  --set-capacity 1000000000 -o "$build/$name.c" "$model"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, over $limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
  grep -A4 'error trace for\|violated' "$build/$name.log" | head -8 >&2 || true
  echo "$name: FAIL, exit status $status, see $build/$name.log" >&2
  exit 1
fi

states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build/$name.log" | awk '{print $1}')
[ -n "$states" ] || { echo "$name: FAIL, no state count in the log" >&2; exit 1; }
echo "$name: pass, $states states, $seconds s"
