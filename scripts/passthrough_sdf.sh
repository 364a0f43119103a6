#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL  passthrough-sdf: $*"
  exit 1
}

# TOOLS AND KIT
for tool in openroad iverilog vvp python3 timeout sed; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
pads=$kit/sg13g2_io/verilog/sg13g2_io.v
sram=$kit/sg13g2_sram/verilog
macros=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
memories=(
  "${macros[@]}"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bondpad=tests/models/bondpad_70x70.v
bench=tb/passthrough_sdf_tb.sv
for file in "$cells" "$primitives" "$pads" "${memories[@]}" "$bondpad" "$bench" \
    scripts/write_sdf.tcl scripts/timing_setup.tcl scripts/passthrough_sdf_prepare.py; do
  [ -f "$file" ] || fail "$file is missing"
done

# DESIGN AND PARASITICS
database=${DATABASE:-build/flow/final.odb}
netlist=${NETLIST:-${database%.odb}.v}
[ -f "$database" ] || fail "database $database is missing"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
corners=(slow fast)
declare -A spef=([slow]=${SPEF_slow:-} [fast]=${SPEF_fast:-})
# The slow corner takes the late value of each SDF triple and the fast corner the early one.
declare -A select=([slow]=max [fast]=min)
for corner in "${corners[@]}"; do
  [ -n "${spef[$corner]}" ] || fail "no extracted parasitics for the $corner corner (SPEF_$corner)"
  [ -f "${spef[$corner]}" ] || fail "${spef[$corner]} is missing"
done
words=${PASSTHROUGH_WORDS:-750}
seed=${PASSTHROUGH_SEED:-1}
run=$(basename "$netlist" .v)
work=${PASSTHROUGH_OUT:-build/passthrough_sdf}/$run
rm -rf "$work"
mkdir -p "$work"
echo "passthrough-sdf: $netlist, SDF from $database"

# SDF PER CORNER
# One session a corner, as in the timing setup.
for corner in "${corners[@]}"; do
  started=$SECONDS
  CORNER=$corner DATABASE=$database SPEF=${spef[$corner]} SDF=$work/$corner.sdf \
    timeout 900 openroad -no_init -no_splash -threads 3 -exit scripts/write_sdf.tcl \
    > "$work/write_sdf_$corner.log" 2>&1 || {
      grep -E '^FAIL|ERROR' "$work/write_sdf_$corner.log" | head -n 5
      fail "write_sdf failed at the $corner corner"
    }
  grep -q '^write_sdf: ' "$work/write_sdf_$corner.log" || fail "write_sdf wrote nothing at the $corner corner"
  echo "SDF $corner: ${spef[$corner]}, $((SECONDS - started)) s"
done

# NETLIST AND SDF FOR ICARUS
sdf_arguments=()
for corner in "${corners[@]}"; do
  sdf_arguments+=(--sdf "$work/$corner.sdf" "$work/${corner}_icarus.sdf" "${select[$corner]}")
done
python3 scripts/passthrough_sdf_prepare.py --netlist "$netlist" --netlist-out "$work/netlist.v" \
  --passthrough-registers 'u_rx_capture\.capture_q|u_passthrough\.(middle|launch)_q' \
  "${sdf_arguments[@]}" --define FUNCTIONAL "$cells" "$pads" "${macros[@]}" "$bondpad" \
  > "$work/prepare.log" 2>&1 || {
    cat "$work/prepare.log"
    fail "the netlist or an SDF cannot be prepared for Icarus"
  }
cat "$work/prepare.log"

# CELL MODELS
# Icarus rejects ifnone on an edge-sensitive path, so the run-time copy makes those paths
# unconditional. The SDF gives every path of one pin pair the same delay, so nothing changes.
# The kit's 10 ps time precision would round each annotated delay, so the copy uses 1 ps.
for model in "$cells" "$pads"; do
  sed -E 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#; s/^(\s*)ifnone\s*$/\1/' "$model" > "$work/$(basename "$model")"
  grep -q 'ifnone' "$work/$(basename "$model")" && fail "an ifnone path is left in the copy of $model"
done

# COMPILE
iverilog -g2012 -gspecify -DFUNCTIONAL -s passthrough_sdf_tb -o "$work/passthrough.vvp" \
  "$primitives" "$work/sg13g2_stdcell.v" "$work/sg13g2_io.v" "${memories[@]}" "$bondpad" \
  "$work/netlist.v" "$bench" > "$work/compile.log" 2>&1 || {
    grep -E 'error|sorry' "$work/compile.log" | sort -u | head -n 20
    fail "iverilog did not compile $netlist"
  }
if grep -v 'Timing checks are not supported' "$work/compile.log" | grep -qiE 'error|sorry|warning'; then
  grep -v 'Timing checks are not supported' "$work/compile.log" | head -n 20
  fail "iverilog reported more than the unsupported timing checks"
fi

# RUNS
# One simulation a corner runs the four receive timings in turn. Annotation takes most of
# its time, since Icarus searches the flat top scope once for every cell.
for corner in "${corners[@]}"; do
  (
    started=$SECONDS
    timeout 7200 vvp -n "$work/passthrough.vvp" +sdf="$work/${corner}_icarus.sdf" +corner="$corner" \
      +words="$words" +seed="$seed" > "$work/sim_$corner.log" 2>&1 || echo "vvp exit status $?" >> "$work/sim_$corner.log"
    echo "PASSTHROUGH seconds $((SECONDS - started))" >> "$work/sim_$corner.log"
  ) &
done
wait

# RESULTS
status=0
declare -A latency
for corner in "${corners[@]}"; do
  log=$work/sim_$corner.log
  echo "RUN $corner corner"
  grep '^PASSTHROUGH \(lane\|words\|latency\|txclk\|margin\|seconds\)' "$log" | sed 's/^PASSTHROUGH /  /' || true
  grep '^PASSTHROUGH ERROR\|^PASSTHROUGH FAIL\|^vvp exit' "$log" | head -n 20 || true
  # Every entry left in the SDF must annotate, so any message from Icarus fails the run.
  messages=$(grep -c -v -e '^PASSTHROUGH ' -e '\$finish called at' "$log" || true)
  if [ "$messages" -gt 0 ]; then
    grep -v -e '^PASSTHROUGH ' -e '\$finish called at' "$log" | head -n 5
    echo "FAIL  $corner: $messages messages from the simulator, $(grep -c '^SDF ' "$log" || true) of them from the SDF annotation"
    status=1
  fi
  if ! grep -qx 'PASSTHROUGH PASS' "$log"; then
    echo "FAIL  $corner: the bench did not pass, see $log"
    status=1
  fi
  checked=$(sed -nE 's/^PASSTHROUGH words ([0-9]+)$/\1/p' "$log")
  if [ -z "$checked" ] || [ "$checked" -eq 0 ]; then
    echo "FAIL  $corner: no word checked"
    status=1
  fi
  latency[$corner]=$(sed -nE 's/^PASSTHROUGH latency ([0-9.]+) rxclk cycles.*/\1/p' "$log")
  if [ -z "${latency[$corner]}" ]; then
    echo "FAIL  $corner: no latency common to every lane"
    status=1
  fi
done

# VERDICT
if [ "${latency[slow]}" != "${latency[fast]}" ]; then
  echo "FAIL  latency differs between corners: ${latency[slow]:-none} slow, ${latency[fast]:-none} fast"
  status=1
fi
if [ "$status" -eq 0 ]; then
  echo "PASS  passthrough-sdf: latency ${latency[slow]} rxclk cycles on every lane, transmit window met at both corners"
else
  echo "FAIL  passthrough-sdf"
fi
exit $status
