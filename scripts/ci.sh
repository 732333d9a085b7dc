#!/bin/bash
# Runs the landing checks, two groups side by side, and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${CI_THREADS:-4}
signoff_threads=${CI_SIGNOFF_THREADS:-8}

# check NAME COMMAND...: runs one check, its log in build/ci/NAME.log
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$out/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" > "$out/$name.result"
  fi
}

# signoff_check NAME CONFIG ARGS...: a sign-off run, failing on FAIL or ERROR
signoff_check() {
  local name=$1
  shift
  check "$name" signoff run "$@" -j "$signoff_threads" --out "$out/signoff_$name"
}

# FUNCTION
function_group() {
  signoff_check bank_function signoff/dedup_bank.toml --only lock,design,bench,coverage,mutants
  signoff_check top_function signoff/dedup_top.toml --only lock,design,bench,coverage,mutants
  check macro_models scripts/test_macro_models.sh
  check power_up env NUM_THREADS="$threads" CHECK_DIR="$out/power_up" scripts/power_up_sim.sh
}

# FLOW
flow_group() {
  check bank_flow make ci-flow NUM_THREADS="$threads"
  signoff_check bank_early signoff/dedup_bank.toml --early build/dedup_bank/3_1_gpl.odb
  check bank_floorplan env BLOCK=dedup_bank ODB=build/dedup_bank/3_1_gpl.odb \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
  check bank_floorplan_fault scripts/check_floorplan_fault.sh build/dedup_bank/3_1_gpl.odb
  check top_synth make top-rtl-synth NUM_THREADS="$threads"
  signoff_check top_early signoff/dedup_top.toml --early build/dedup_top/rtl_synth/dedup_top/1_synth.v
}

function_group &
flow_group &
wait

passed=0
failed=0
for result in "$out"/*.result; do
  cat "$result"
  case $(head -c 4 "$result") in
    PASS) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
for log in "$out"/*.log; do
  verdict=$(grep -h "^SIGNOFF " "$log" | tail -1)
  [ -n "$verdict" ] && echo "$(basename "$log" .log): $verdict"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
