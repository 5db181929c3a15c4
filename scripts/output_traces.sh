#!/usr/bin/env bash
# ============================================================================
# output_traces.sh - port traces of every bench run
# ============================================================================
# Usage: output_traces.sh BENCH TRACE_DIR BUILD_DIR SOURCE

set -u

bench=$1
trace_dir=$2
build_dir=$3
# The RTL's name for each trace's header line
source_text=$4

# The grades' clk periods in ns
periods=${TRACE_PERIODS:-8.695 7.692}

# Runs side by side, one thread each
jobs=${TRACE_JOBS:-4}

mkdir -p "$trace_dir" "$build_dir/runs"
rm -f "$trace_dir"/*.trace.gz "$build_dir"/runs/*

commit=$(git rev-parse HEAD)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run is named after its plusargs: +test=search +seed=1 at 8.695 ns
# becomes search_seed1_8.695
run_name() {
  local name=""
  local word
  for word in $1; do
    word=${word#+}
    case $word in
      test=*) word=${word#test=} ;;
      *) word=${word/=/} ;;
    esac
    name=${name:+${name}_}$word
  done
  echo "${name}_$2"
}

# Arguments: plusargs and period. The last line other than the simulator's
# own report must be BENCH PASS.
run_one() {
  local name
  name=$(run_name "$1" "$2")
  local log=$build_dir/runs/$name.log
  local raw=$build_dir/runs/$name.trace
  local begin
  begin=$(date +%s.%N)
  "$bench" $1 +period_ns=$2 +trace_file=$raw > "$log" 2>&1
  local status=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  local verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
  fi
  if [ -f "$raw" ]; then
    { echo "# output trace of sync_refiner by scripts/output_traces.sh from $source_text, generator commit $commit, simulator ${TRACE_SIMULATOR:-unnamed}, plusargs $1 +period_ns=$2"
      cat "$raw"; } | gzip -9 -n > "$trace_dir/$name.trace.gz"
  fi
  printf '%-30s %6.1f s  %s\n' "$name" "$seconds" "$last" > "$build_dir/runs/$name.status"
  echo "$verdict" >> "$build_dir/runs/$name.status"
}

plusargs_list=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

start=$(date +%s)
for period in $periods; do
  while read -r plusargs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$plusargs" "$period" &
  done <<< "$plusargs_list"
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
failed=0
for status in "$build_dir"/runs/*.status; do
  head -n 1 "$status"
  if [ "$(tail -n 1 "$status")" != PASS ]; then
    failed=$(( failed + 1 ))
  fi
done
count=$(ls "$trace_dir"/*.trace.gz 2>/dev/null | wc -l)
size=$(du -cb "$trace_dir"/*.trace.gz 2>/dev/null | tail -n 1 | cut -f 1)
echo "$count traces, $size bytes, runs in $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  echo "$failed runs did not end BENCH PASS"
  exit 1
fi
