#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

LIMIT=38
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=${BENCH_OUT:-build/ver}/terms64
mkdir -p "$OUT"

# BUILD
# The kit's pad models declare their pad pin inout, which Verilator reports as ASSIGNIN on
# an input port, so that one warning is waived.
verilator --binary --timing -j 3 --threads 1 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
  +define+FCM_TERMS=64 +define+FUNCTIONAL \
  --top-module kultarr_fcm_tb -Itb -Mdir "$OUT/obj" -o sim \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  rtl/fcm_pkg.sv $(ls rtl/*.sv | grep -v fcm_pkg.sv) \
  tb/kultarr_fcm_tb.sv > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

# RUNS
status=0
for test in workload runts errored; do
  log=$OUT/$test.log
  timeout 300 "$OUT/obj/sim" +test=$test +seed=1 +period_ns=8.3333 > "$log" 2>&1 || true
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "terms64 $test: FAIL"
    grep "BENCH FAIL" "$log" | head -10
    status=1
  else
    echo "terms64 $test: pass"
  fi
done

# COUNT LATENCY
latency=$(awk '$1 == "FIGURE" && $2 == "count_latency_cycles" { print $3 }' "$OUT/workload.log" 2>/dev/null || true)
if ! [[ "$latency" =~ ^[0-9]+$ ]]; then
  echo "terms64 count latency: no figure in $OUT/workload.log"
  exit 1
fi
if [ "$latency" -gt "$LIMIT" ]; then
  echo "terms64 count latency: $latency cycles, limit $LIMIT"
  exit 1
fi
echo "terms64 count latency: $latency cycles, limit $LIMIT"
exit $status
