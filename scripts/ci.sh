#!/bin/bash
# Checks of every landing, run by `make ci`. Each step runs even if one before it failed, except
# where it needs that step's result. Steps that need nothing from each other run side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result "$out"/*.result.new
start_all=$SECONDS

# A step leaves its report in NAME.result, verdict on the first line. The failing report is written
# before the step starts, so that a step whose job is killed still counts as failed.
step() {
  local name=$1
  shift
  local result=$out/$name.result
  printf 'FAIL\n== %s: %s\n   FAIL, ended without a result\n' "$name" "$*" > "$result"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    printf 'pass\n== %s: %s\n   pass, %d s\n' "$name" "$*" $((SECONDS - start)) > "$result.new"
  else
    {
      printf 'FAIL\n== %s: %s\n   FAIL, %d s, last lines of %s:\n' "$name" "$*" $((SECONDS - start)) "$out/$name.log"
      tail -25 "$out/$name.log" | sed 's/^/   | /'
    } > "$result.new"
  fi
  mv "$result.new" "$result"
}

# A signoff run passes here only with a PARTIAL verdict on its last line
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

# Background jobs ignore SIGINT in a script, so an interrupted run stops them and all below them itself.
jobs_started=""
declare -A job_name
start_job() {
  job_name[$!]=$1
  jobs_started="$jobs_started $!"
}
descendants() {
  local child
  for child in $(ps -o pid= --ppid "$1"); do
    descendants "$child"
    echo "$child"
  done
}
# signoff can outlive a TERM, so whatever is left after a few seconds is killed.
stop_jobs() {
  trap - INT TERM
  local processes
  processes=$(for job in $jobs_started; do descendants "$job"; echo "$job"; done)
  kill $processes 2> /dev/null
  sleep 3
  kill -KILL $processes 2> /dev/null
  exit 130
}
trap stop_jobs INT TERM

# Bank flow through global placement, with its constraint, macro and supply checks, then the placed
# bank against the floorplan and scan targets and the early sign-off of both levels. The early bank
# run needs only the global placement, so it runs beside the rest of this chain on fewer cores.
# CI's bank stages run at six threads, for time: they are checked against their targets, not signed off.
bank_chain() {
  step bank_flow make bank-ci BANK_THREADS=6
  [ -f build/l15_bank/global_place.odb ] || return 0

  step bank_early signoff_partial "$out/bank_early.signoff" signoff/l15_bank.toml \
    --early build/l15_bank/global_place.odb --out "$out/signoff_bank_early" -j 4 &
  local early=$!
  step bank_place make bank-check BANK_THREADS=6

  # The routed bank's abstract takes the whole bank flow, so CI writes one from the placed bank.
  local placed=build/l15_bank/abstract_placed
  step bank_abstract make bank-abstract-placed BANK_THREADS=6
  step top_synth make top-synth TOP_BANK_LEF=$placed/l15_bank.lef TOP_BANK_LIB=$placed/l15_bank_SS.lib
  if [ -f build/l15_top/synth.v ]; then
    step top_early signoff_partial "$out/top_early.signoff" signoff/l15_top.toml -D bank_abstract=$placed \
      --early build/l15_top/synth.v --out "$out/signoff_top_early" -j 8
  fi
  wait $early
}

# Bench and mutants at both levels, on six cores each while they share the machine with the bank chain.
# The bank chain takes longest, so the benches run at a lower priority to leave it the cores it needs.
low_priority() {
  # renice -n is absolute in newer util-linux and relative in older ones, so the full level is given.
  renice $(($(nice) + 5)) -p $BASHPID > /dev/null || true
  "$@"
}
low_priority step bank_bench signoff_partial "$out/bank_bench.signoff" signoff/l15_bank.toml \
  --only lock,design,bench,mutants --out "$out/signoff_bank_bench" -j 6 < /dev/null &
start_job bank_bench
low_priority step top_bench signoff_partial "$out/top_bench.signoff" signoff/l15_top.toml \
  --only lock,design,bench,mutants --out "$out/signoff_top_bench" -j 6 < /dev/null &
start_job top_bench

# Coverage at both levels, one after the other on two cores
coverage_chain() {
  step top_coverage signoff_partial "$out/top_coverage.signoff" signoff/l15_top.toml \
    --only coverage --out "$out/signoff_top_coverage" -j 2
  step bank_coverage signoff_partial "$out/bank_coverage.signoff" signoff/l15_bank.toml \
    --only coverage --out "$out/signoff_bank_coverage" -j 2
}
low_priority coverage_chain < /dev/null &
start_job coverage

# Four-state reset check
step xcheck tests/xcheck/run.sh < /dev/null &
start_job xcheck

bank_chain < /dev/null &
start_job bank_chain

echo "ci: bench, coverage, xcheck and the bank chain run side by side, logs in $out"
passed=0
failed=0
failures=""
for job in $jobs_started; do
  wait "$job" || { failed=$((failed + 1)); failures="$failures ${job_name[$job]}_job"; }
done

# Reports in a fixed order
for name in bank_bench top_bench top_coverage bank_coverage xcheck bank_flow bank_early bank_place bank_abstract top_synth top_early; do
  result=$out/$name.result
  [ -f "$result" ] || continue
  tail -n +2 "$result"
  if [ "$(head -1 "$result")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

echo "ci: $((SECONDS - start_all)) s in all"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "failed:$failures"; exit 1; }
