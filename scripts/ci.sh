#!/bin/bash
# Checks of every landing, run by `make ci`. Each step runs even if one before it failed, except
# where it needs that step's result.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL, $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -25 "$out/$name.log" | sed 's/^/   | /'
  fi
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

# Bench and mutants at both levels
step bank_bench signoff_partial "$out/bank_bench.signoff" signoff/l15_bank.toml \
  --only lock,design,bench,mutants --out "$out/signoff_bank_bench" -j 8
step top_bench signoff_partial "$out/top_bench.signoff" signoff/l15_top.toml \
  --only lock,design,bench,mutants --out "$out/signoff_top_bench" -j 8

# Four-state reset check
step xcheck tests/xcheck/run.sh

# Bank flow through global placement, with its constraint, macro and supply checks
step bank_flow make bank-ci

# Placed bank against the floorplan and scan targets, then the early sign-off of both levels
if [ -f build/l15_bank/global_place.odb ]; then
  step bank_early signoff_partial "$out/bank_early.signoff" signoff/l15_bank.toml \
    --early build/l15_bank/global_place.odb --out "$out/signoff_bank_early" -j 8
  step bank_place make bank-check
  # The routed bank's abstract takes the whole bank flow, so CI writes one from the placed bank.
  placed=build/l15_bank/abstract_placed
  step bank_abstract make bank-abstract-placed
  step top_synth make top-synth TOP_BANK_LEF=$placed/l15_bank.lef TOP_BANK_LIB=$placed/l15_bank_SS.lib
  if [ -f build/l15_top/synth.v ]; then
    step top_early signoff_partial "$out/top_early.signoff" signoff/l15_top.toml -D bank_abstract=$placed \
      --early build/l15_top/synth.v --out "$out/signoff_top_early" -j 8
  fi
fi

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "failed:$failures"; exit 1; }
