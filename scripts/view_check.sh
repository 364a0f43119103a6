#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/views}
work=${2:-build/checks/view_check}
failed=0

fail() {
  echo "FAIL  $*"
  failed=$((failed + 1))
}

# TOOLS AND VIEWS
for tool in tclsh sta timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL  $tool is not installed"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || { echo "FAIL  PDK_ROOT or FLOW_HOME is not set"; exit 1; }
[ -d "$views" ] || { echo "FAIL  no views in $views, run make views first"; exit 1; }
for view in kultarr_fcm.gds kultarr_fcm.lef kultarr_fcm.v kultarr_fcm_func.sdc kultarr_fcm_shift.sdc \
    kultarr_fcm_{slow,typ,fast}.lib kultarr_fcm_{slow,typ,fast}.spef; do
  [ -s "$views/$view" ] || fail "view $views/$view is missing or empty"
done
rm -rf "$work"
mkdir -p "$work"

# PINS
timeout 300 tclsh scripts/view_pins.tcl "$views" > "$work/pins.log" 2>&1
status=$?
cat "$work/pins.log"
grep -q '^FAIL' "$work/pins.log" && failed=$((failed + $(grep -c '^FAIL' "$work/pins.log")))
[ $status -eq 0 ] || grep -q '^FAIL' "$work/pins.log" || fail "pin comparison ended with status $status"

# TIMING
# A fresh session for each mode and corner, as an integrator would load the views.
for mode in func shift; do
  for corner in slow typ fast; do
    log=$work/timing_${mode}_$corner.log
    VIEWS=$views MODE=$mode CORNER=$corner timeout 1200 sta -no_init -no_splash -exit scripts/view_timing.tcl \
      > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|SLACK|      )' "$log"
    failed=$((failed + $(grep -c '^FAIL' "$log")))
    if ! grep -q '^VIEW TIMING END' "$log"; then
      fail "$mode $corner: the timing session stopped early with status $status, see $log"
    elif [ $status -ne 0 ] && ! grep -q '^FAIL' "$log"; then
      fail "$mode $corner: the timing session ended with status $status, see $log"
    fi
  done
done

if [ $failed -gt 0 ]; then
  echo "VIEW CHECK FAIL: $failed failures in $views"
  exit 1
fi
echo "VIEW CHECK PASS: $views"
