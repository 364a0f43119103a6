#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# TOOLS AND KIT
for tool in iverilog vvp openroad timeout; do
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
# The stitched stage is 7 and every later one keeps the chains.
design=${1:-}
if [ -z "$design" ]; then
  design=$(ls build/flow/[0-9]*_*.odb 2>/dev/null | sort -V | awk -F/ '{split($NF, stage, "_")} stage[1] >= 7' | tail -n 1)
  [ -f build/flow/final.odb ] && design=build/flow/final.odb
  [ -n "$design" ] || fail "no stitched database under build/flow (7_stitched.odb or later)"
fi
chains=${2:-build/flow/scan_chains.txt}
[ -f "$design" ] || fail "$design is missing"
[ -f "$chains" ] || fail "chain list $chains is missing"
run=$(basename "${design%.*}")
work=${SCAN_SHIFT_WORK:-build/checks/scan_shift}/$run
rm -rf "$work"
mkdir -p "$work"

# NETLIST AND WIRED CHAINS
# From a database the chains are traced and compared with the list before the netlist is written.
if [[ "$design" == *.odb ]]; then
  netlist=$work/$run.v
  SCAN_DB=$design SCAN_CHAINS=$chains SCAN_NETLIST=$netlist \
    timeout 600 openroad -no_init -no_splash -threads 3 -exit scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { grep '^SCAN\|ERROR' "$work/netlist.log"; fail "the chains in $design differ from $chains"; }
  grep '^SCAN' "$work/netlist.log"
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
else
  netlist=$design
  echo "SCAN $design is a netlist, so only the simulation checks its chains"
fi

# CHAIN LENGTHS
lengths=()
for chain in 0 1 2 3; do
  count=$(awk -v chain=$chain '$1 == chain' "$chains" | wc -l)
  [ "$count" -gt 0 ] || fail "chain $chain has no registers in $chains"
  lengths+=("-Pfcm_scan_tb.LENGTH$chain=$count")
done

# CELL MODELS
# Storage primitives get a 10 ps clock-to-Q, or a register behind a deeper clock branch takes
# its neighbour's new bit in the same step.
sed -E 's/^(\s*ihp_(dff|latch)\w*) \(int_fwire_IQ,/\1 #(0.01) (int_fwire_IQ,/' "$cells" > "$work/sg13g2_stdcell.v"
grep -q 'ihp_dff\w* #(0.01) (int_fwire_IQ' "$work/sg13g2_stdcell.v" || fail "no storage primitive found in $cells"

# COMPILE AND RUN
iverilog -g2012 -DFUNCTIONAL -s fcm_scan_tb -o "$work/scan.vvp" "${lengths[@]}" \
  "$primitives" "$work/sg13g2_stdcell.v" "$pads" "${memories[@]}" tests/models/bondpad_70x70.v \
  "$netlist" tests/scan_shift/fcm_scan_tb.sv > "$work/compile.log" 2>&1 || {
    grep -E 'error|assert' "$work/compile.log" | sort -u | head -n 20
    fail "iverilog did not compile $netlist"
  }

status=0
timeout 600 vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1 || status=$?
grep '^SCAN' "$work/sim.log" || true
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q '^SCAN ERROR\|^SCAN FAIL' "$work/sim.log" && fail "a chain of $run does not shift as listed"
grep -qx 'SCAN PASS' "$work/sim.log" || fail "the bench did not finish"
echo "SCAN PASS: $run, chains of ${lengths[*]##*=} registers"
