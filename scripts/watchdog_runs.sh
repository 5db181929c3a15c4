#!/usr/bin/env bash
# ============================================================================
# watchdog_runs.sh - runs with the record watchdog bound in
# ============================================================================
# Usage: watchdog_runs.sh BENCH BUILD_DIR RUN...
# A run is a plusargs set with commas for spaces, as in BENCH_RUNS.

set -u

bench=$1
build_dir=$2
shift 2

# The grades' clk periods in ns
periods=${WATCHDOG_PERIODS:-8.695 7.692}

# Runs side by side, one thread each
jobs=${WATCHDOG_JOBS:-4}

# Runs on which the watchdog must fire
fires=" ${WATCHDOG_FIRES:-} "

mkdir -p "$build_dir/runs"
rm -f "$build_dir"/runs/*

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run is named after its plusargs: test=search,seed=1 at 8.695 ns becomes
# search_seed1_8.695. Its own verdict is the last BENCH, OFFSET or CASE
# line, and a run that must fire is judged by the watchdog alone.
run_name() {
  local name=""
  local word
  for word in ${1//,/ }; do
    case $word in
      test=*) word=${word#test=} ;;
      mode=*) word=${word#mode=} ;;
      watchdog_limit=*) word=limit${word#watchdog_limit=} ;;
      watchdog_settle=*) word=settle${word#watchdog_settle=} ;;
      *) word=${word/=/} ;;
    esac
    name=${name:+${name}_}$word
  done
  echo "${name}_$2"
}

run_one() {
  local name
  name=$(run_name "$1" "$2")
  local log=$build_dir/runs/$name.log
  local summary=$build_dir/runs/$name.watchdog
  local args="+${1//,/ +}"
  "$bench" $args +period_ns=$2 +watchdog_file=$summary > "$log" 2>&1
  local status=$?

  local own
  own=$(grep -E '^(BENCH|OFFSET|CASE)' "$log" | tail -n 1)
  local own_pass=0
  if [ $status -eq 0 ] && [ "${own% PASS}" != "$own" ] && ! grep -q '^BENCH FAIL' "$log"; then
    own_pass=1
  fi
  local watchdog
  watchdog=$(cat "$summary" 2>/dev/null)

  local expected=QUIET
  case "$fires" in *" $1 "*) expected=FIRED ;; esac
  local verdict=FAIL
  if [ "$expected" = QUIET ] && [ $own_pass -eq 1 ] && [ "${watchdog%QUIET}" != "$watchdog" ]; then
    verdict=PASS
  elif [ "$expected" = FIRED ] && [ "${watchdog#*FIRED}" != "$watchdog" ]; then
    verdict=PASS
  fi

  local largest
  largest=$(echo "$watchdog" | sed -n 's/.*largest \([0-9]*\).*/\1/p')
  local state
  state=$(echo "$watchdog" | sed -n 's/.*\(QUIET\|FIRED at [0-9]*\)$/\1/p')
  printf '%-4s  %-40s  %-6s  largest %-6s  %-16s  %s\n' "$verdict" "$name" "$expected" "${largest:--}" \
    "${state:-no summary}" "${own:-no verdict}" > "$build_dir/runs/$name.status"
}

start=$(date +%s)
for period in $periods; do
  for run in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$run" "$period" &
  done
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
failed=0
count=0
for status in "$build_dir"/runs/*.status; do
  cat "$status"
  count=$(( count + 1 ))
  case "$(head -c 4 "$status")" in PASS) ;; *) failed=$(( failed + 1 )) ;; esac
done
echo "$count runs, $failed failed, in $(( $(date +%s) - start )) s"
test $failed -eq 0 && test $count -gt 0
