#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# TOOLS AND KIT
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
pads=$kit/sg13g2_io/verilog/sg13g2_io.v
sram=$kit/sg13g2_sram/verilog
memories=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$cells" "$primitives" "$pads" "${memories[@]}"; do
  [ -f "$file" ] || fail "kit model $file is missing"
done

# DESIGN
bench=tests/xcheck/fcm_xcheck_tb.sv
[ -f "$bench" ] || fail "$bench is missing"
if [ $# -ge 1 ]; then
  [ -f "$1" ] || fail "netlist $1 is missing"
  design=("$1")
  run=$(basename "$1" .v)
else
  description=${DESIGN_JSON:-design.json}
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description")
  [ ${#design[@]} -gt 0 ] || fail "$description lists no RTL"
  for file in "${design[@]}"; do
    [ -f "$file" ] || fail "RTL file $file is missing"
  done
  run=rtl
fi
work=${XCHECK_WORK:-build/checks/xcheck}/$run
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# The kit's flops and latches switch Q with no delay. A register behind a deeper clock path
# (a clock gate, later the clock tree) would then take its neighbour's new value in the same
# step. A run-time copy gives the storage primitives a 10 ps delay to avoid that race.
sed -E 's/^(\s*ihp_(dff|latch)\w*) \(int_fwire_IQ,/\1 #(0.01) (int_fwire_IQ,/' "$cells" > "$work/sg13g2_stdcell.v"
delayed=$(grep -c 'ihp_\(dff\|latch\)\w* #(0.01) (int_fwire_IQ' "$work/sg13g2_stdcell.v" || true)
[ "$delayed" -gt 0 ] || fail "no storage primitive found in $cells"

# COMPILE AND RUN
# FUNCTIONAL selects the SRAM models without timing checks.
iverilog -g2012 -DFUNCTIONAL -s fcm_xcheck_tb -o "$work/xcheck.vvp" \
  "$primitives" "$work/sg13g2_stdcell.v" "$pads" "${memories[@]}" tests/models/bondpad_70x70.v "${design[@]}" "$bench" \
  > "$work/compile.log" 2>&1 || {
    grep -E 'error|assert' "$work/compile.log" | sort -u | head -n 20
    fail "iverilog did not compile the $run design"
  }

status=0
timeout 300 vvp -n "$work/xcheck.vvp" +chip_id=${CHIP_ID:-46434D01} > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q '^XCHECK ERROR\|^XCHECK FAIL' "$work/sim.log" && fail "unknown or undriven values on the $run design"
grep -qx 'XCHECK PASS' "$work/sim.log" || fail "the bench did not finish"
echo "XCHECK PASS: $run"
