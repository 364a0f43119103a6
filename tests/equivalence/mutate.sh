#!/usr/bin/env bash
set -euo pipefail

mutant=$1
out=$(realpath -m "$2")
cd "$(dirname "$0")/../.."
rm -rf "$out"
mkdir -p "$out"
cp rtl/*.sv "$out"/

# MUTATIONS
# The survivors of the sign-off draw, each rewriting the logic that Yosys reads for its register
# or pin, the bad inputs of the proofs, and the mutants of tb/bench_mutants.sh. Apostrophes are
# written \x27 so that the sed scripts stay inside single quotes.
case $mutant in
  opcode_toggle)
    # bit 1 of the opcode_q enable mux inverted, so the bit also flips on every edge that does not load it
    file=fcm_spi_slave.sv
    sed -i '/if (bit_count_q == OPCODE_END - 1\x27b1) begin/{N;N;s/^.*$/      opcode_q <= ((bit_count_q == OPCODE_END - 1\x27b1) ? opcode : opcode_q) ^ 8\x27h02;/}' \
      "$out/$file"
    ;;
  opcode_load)
    # bit 1 inverted at the load only, a mutant that changes the commands
    file=fcm_spi_slave.sv
    sed -i 's/^\( *\)opcode_q <= opcode;/\1opcode_q <= opcode ^ 8\x27h02;/' "$out/$file"
    ;;
  nand_input)
    # input C of the first NAND4 of every delay chain stuck at 1
    file=fcm_delay_chain.sv
    sed -i 's/^\( *\)\.C (edge_tap\[i\]),/\1.C ((i == 0) ? 1\x27b1 : edge_tap[i]),/' "$out/$file"
    ;;
  nand_input_low)
    # input C of the first NAND4 stuck at 0, a mutant that holds every lane high
    file=fcm_delay_chain.sv
    sed -i 's/^\( *\)\.C (edge_tap\[i\]),/\1.C ((i == 0) ? 1\x27b0 : edge_tap[i]),/' "$out/$file"
    ;;
  clear_value)
    # op_read_valid taken as 1 in the logic of clear_value_q
    file=fcm_spi_bridge.sv
    sed -i 's/^\( *\)if (op_read_valid) begin/\1if (kind_q == REQ_READ_CLEAR) clear_value_q <= op_read_data;\n&/' "$out/$file"
    ;;
  clear_value_offset)
    # the returned value plus one kept for the subtraction, a mutant that changes the counters
    file=fcm_spi_bridge.sv
    sed -i 's/^\( *\)clear_value_q <= op_read_data;/\1clear_value_q <= op_read_data + 1\x27b1;/' "$out/$file"
    ;;
  runt_bit29)
    # bit 29 of the class 3 runt counter (bit 125 of runt_count_q) held at 0 at the flop output
    file=fcm_counter_engine.sv
    sed -i -e 's/^\( *\)logic \[3:0\]\[31:0\] runt_count_q;/&\n\1logic [3:0][31:0] runt_count_seen;\n\1assign runt_count_seen = runt_count_q \& ~(128\x27(1) << 125);/' \
      -e 's/runt_count_q\[c\] <= runt_count_q\[c\] + 1\x27b1;/runt_count_q[c] <= runt_count_seen[c] + 1\x27b1;/' \
      -e 's/^\( *\)assign runt_count = runt_count_q;/\1assign runt_count = runt_count_seen;/' "$out/$file"
    ;;
  holding_reset)
    # the holding register's valid bit set by rst_n, so that it claims entry 0 after a chip reset
    file=fcm_flow_table.sv
    sed -i '/^ *if (!rst_n) begin$/{n;s/holding_valid_q <= 1\x27b0;/holding_valid_q <= 1\x27b1;/}' "$out/$file"
    ;;
  holding_monitor_reset)
    # the holding register's valid bit set by a monitor reset, so that it keeps its entry
    file=fcm_flow_table.sv
    sed -i '/^ *end else if (monitor_reset) begin$/{n;s/holding_valid_q <= 1\x27b0;/holding_valid_q <= 1\x27b1;/}' "$out/$file"
    ;;
  flow_latency)
    # a flow update's count latency taken as the stamp difference minus 2 in place of plus 2
    file=fcm_counter_engine.sv
    sed -i 's/timer_q - flow_retire_stamp + 8\x27d2/timer_q - flow_retire_stamp - 8\x27d2/' "$out/$file"
    ;;
  counter_latency)
    # a counter update's count latency taken as the stamp difference minus 2 in place of plus 2
    file=fcm_counter_engine.sv
    sed -i 's/timer_q - write_stamp_q + 8\x27d2/timer_q - write_stamp_q - 8\x27d2/' "$out/$file"
    ;;
  *)
    echo "mutate.sh: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

if cmp -s "rtl/$file" "$out/$file"; then
  echo "mutate.sh: $mutant left $file unchanged" >&2
  exit 1
fi
diff "rtl/$file" "$out/$file" || true
