#!/usr/bin/env bash
# Full sign-off from a clean checkout: both levels to GDS, the sign-off command at
# each level, then the project's own checks. A failing own check that stands in
# signoff/pending under its key is reported as open; the logs are in $BUILD/signoff_logs/.
set -u
BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-$THREADS}
LOGS=$BUILD/signoff_logs
mkdir -p "$LOGS"
results=()
failed=0

record() {
  local name=$1 key=$2 status=$3
  if [ "$status" -ne 0 ]; then
    if grep -qE "^$key[[:space:]]" signoff/pending; then
      results+=("OPEN  $name (pending: $key)")
    else
      results+=("FAIL  $name")
      failed=$((failed + 1))
    fi
  else
    results+=("PASS  $name")
  fi
  echo "${results[-1]}"
}

step() {
  local name=$1 key=$2
  shift 2
  local start=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  record "$name ($((SECONDS - start)) s)" "$key" "$status"
  [ "$status" -eq 0 ] || tail -n 12 "$LOGS/$name.log" | sed 's/^/      /'
}

# The command ends with SIGNOFF OPEN (exit 0) while every miss is pending: that level is
# not signed off, and the summary says OPEN. A run without a verdict line fails. Whole
# runs record their figures in runs/signoff.csv.
signoff_step() {
  local name=$1
  shift
  local start=$SECONDS
  signoff run "$@" --record -j "$SIGNOFF_JOBS" > "$LOGS/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL) $name([ :]|$)" "$LOGS/$name.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ $verdict == "SIGNOFF OPEN"* ]]; then
    results+=("OPEN  $name ($((SECONDS - start)) s) (not signed off: every miss is pending)")
    echo "${results[-1]}"
  elif [ "$status" -eq 0 ] && [[ $verdict != "SIGNOFF PASS"* ]]; then
    results+=("FAIL  $name ($((SECONDS - start)) s) (no verdict)")
    failed=$((failed + 1))
    echo "${results[-1]}"
  else
    record "$name ($((SECONDS - start)) s)" "$name:" "$status"
  fi
  grep -E '^(FAIL|OPEN) ' "$LOGS/$name.log" | sed 's/^/      /'
  tail -n 1 "$LOGS/$name.log" | sed 's/^/      /'
}

MAKE_ARGS=(--no-print-directory THREADS="$THREADS" BUILD="$BUILD")
step build build make "${MAKE_ARGS[@]}" route-slice slice-views route-top
if [ "$failed" -gt 0 ]; then
  echo "the layout did not build, so nothing can be signed off"
  exit 1
fi
step power_sources power_sources make "${MAKE_ARGS[@]}" top-power-sources-check
step handoff handoff make -j4 "${MAKE_ARGS[@]}" handoff

signoff_step twe_slice signoff/twe_slice.toml
signoff_step twe_top signoff/twe_top.toml

step scan_shift scan_shift make "${MAKE_ARGS[@]}" scan-shift
# The four runs with the layouts' delays go side by side, two threads each
step scan_shift_delays scan_shift_delays make -j4 --no-print-directory THREADS=2 BUILD="$BUILD" scan-shift-delays
step x_after_reset x_after_reset make "${MAKE_ARGS[@]}" x-after-reset
step wake_latency wake_latency make "${MAKE_ARGS[@]}" wake-latency
step interaction_latency interaction_latency make "${MAKE_ARGS[@]}" interaction-latency
step slvt_share slvt_share make "${MAKE_ARGS[@]}" slvt-share
step utilization utilization make "${MAKE_ARGS[@]}" utilization
step port_skew port_skew make "${MAKE_ARGS[@]}" port-skew
step budget_check budget_check make "${MAKE_ARGS[@]}" budget-check
step ir_split ir_split make "${MAKE_ARGS[@]}" ir-split
step flat_timing flat_timing make "${MAKE_ARGS[@]}" flat-timing
step floorplan_check floorplan_check make "${MAKE_ARGS[@]}" floorplan-check

echo
printf '%s\n' "${results[@]}"
echo "$failed failed outside the pending list"
[ "$failed" -eq 0 ]
