#!/usr/bin/env bash
# Builds the bench on mutated copies of the RTL and runs one bench run on each.
#
#   tb/bench_mutants.sh OUT caught|passes MUTANT:RUN...
#
# MUTANT is a name of tests/equivalence/mutate.sh and RUN a bench test (seed 1). A run catches
# its mutant when it fails: a BENCH FAIL line, or no BENCH PASS line (a hang ends at the
# watchdog or the time-out). The script exits 0 only when every run ends as the second argument
# says. A mutant that cannot be written or built, or a run that leaves no log, is an error and
# fails either way. The builds run side by side, three threads each, one for each mutant named.
set -uo pipefail

out=$(realpath -m "$1")
want=$2
shift 2
cd "$(dirname "$0")/.."

if [ "$want" != caught ] && [ "$want" != passes ]; then
  echo "bench_mutants.sh: the second argument is caught or passes, not $want" >&2
  exit 2
fi
if [ $# -eq 0 ]; then
  echo "bench_mutants.sh: no MUTANT:RUN given" >&2
  exit 2
fi

one() {
  local mutant=$1 run=$2 folder=$out/$1
  local log=$folder/$run.1.log
  mkdir -p "$folder"
  # The mutated copy replaces the last one only when its content differs, so that make rebuilds
  # the bench when the RTL, the mutation or the bench has changed, and not otherwise.
  tests/equivalence/mutate.sh "$mutant" "$folder/rtl.new" > "$folder/mutation.diff" 2>&1 || {
    echo "error $mutant:$run: the mutation failed ($folder/mutation.diff)"; return; }
  if diff -r -q "$folder/rtl.new" "$folder/rtl" > /dev/null 2>&1; then
    rm -rf "$folder/rtl.new"
  else
    rm -rf "$folder/rtl"
    mv "$folder/rtl.new" "$folder/rtl"
  fi
  make --no-print-directory BENCH_OUT="$folder" BENCH_RTL_DIR="$folder/rtl" "$folder/obj/sim" \
    > "$folder/make.log" 2>&1 || { echo "error $mutant:$run: the bench did not build ($folder/build.log)"; return; }
  timeout 300 "$folder/obj/sim" +test="$run" +seed=1 +period_ns=8.3333 > "$log" 2>&1
  if [ ! -s "$log" ] || ! grep -q '^BENCH NOTE: test ' "$log"; then
    echo "error $mutant:$run: the run left no log ($log)"
  elif grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "passes $mutant:$run"
  else
    echo "caught $mutant:$run: $(grep -m1 'BENCH FAIL' "$log" || echo 'no BENCH PASS line')"
  fi
}

mkdir -p "$out"
results=$(mktemp)
for entry in "$@"; do
  case $entry in
    *:*) one "${entry%%:*}" "${entry#*:}" >> "$results" & ;;
    *) echo "error $entry: not MUTANT:RUN" >> "$results" ;;
  esac
done
wait

status=0
count=0
while read -r verdict rest; do
  count=$((count + 1))
  echo "$verdict $rest"
  [ "$verdict" = "$want" ] || status=1
done < "$results"
rm -f "$results"
if [ "$count" -ne $# ]; then
  echo "bench_mutants.sh: $count results for $# entries"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "bench-mutants: every run $want its mutant ($# of $#)"
else
  echo "bench-mutants: FAIL, not every run $want its mutant"
fi
exit $status
