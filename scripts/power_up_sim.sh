#!/bin/bash
set -uo pipefail

name=power_up_sim
rtl_dir=${RTL_DIR:-rtl}
work=${CHECK_DIR:-build/checks/power_up}
threads=${NUM_THREADS:-3}
time_limit=${POWER_UP_TIME_LIMIT:-60}
most_listed=8

fail() {
  echo "$name: $*"
  echo "$name: FAIL"
  exit 1
}

for tool in verilator python3 yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# DESIGN FILES
listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list of design.json"
design=()
for file in $listed; do
  design+=("$rtl_dir/${file#rtl/}")
done
for file in "${design[@]}" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv tb/power_up_tb.sv; do
  [ -f "$file" ] || fail "no design file at $file"
done
rm -rf "$work"
mkdir -p "$work/runs"

# BUILD
# Every flop and memory word starts from a value drawn from the run's seed, as at power-up.
models=$(scripts/cell_models.sh verilator "$work/cells") || fail "no cell models for verilator"
verilator --binary --timing --x-initial unique -j "$threads" --top-module power_up_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Mdir "$work/obj" \
  "$models" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv "${design[@]}" tb/power_up_tb.sv \
  > "$work/build.log" 2>&1 || fail "verilator stopped, see $work/build.log"
[ -x "$work/obj/Vpower_up_tb" ] || fail "no simulator at $work/obj/Vpower_up_tb"

# RUNS
# The rated core clock and a slow one, at which the core domain often sees no edge until well
# after the pulse.
runs=()
for seed in $(seq 1 1000); do
  runs+=("1111 $seed")
done
for seed in $(seq 1 200); do
  runs+=("4321 $seed")
done

run_one() {
  local period=$1 seed=$2
  local log=$work/runs/core${period}_seed$seed.log
  timeout "$time_limit" "$work/obj/Vpower_up_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +seed="$seed" +core_period_ps="$period" > "$log" 2>&1
  echo $? > "$log.status"
}

for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  run_one $run &
done
wait

# VERDICTS
failed=0
broken=0
for period in 1111 4321; do
  count=0
  period_failed=0
  for run in "${runs[@]}"; do
    read -r run_period seed <<< "$run"
    [ "$run_period" = "$period" ] || continue
    count=$((count + 1))
    log=$work/runs/core${period}_seed$seed.log
    status=$(cat "$log.status" 2> /dev/null || echo missing)
    verdict=$(grep '^power_up_tb: \(PASS\|FAIL\)$' "$log" 2> /dev/null | tail -1)
    if [ "$status" != 0 ] || [ -z "$verdict" ]; then
      broken=$((broken + 1))
      if [ $broken -le $most_listed ]; then
        case $status in
          124) echo "$name: seed $seed at clk_core $period ps ran past $time_limit s" ;;
          0) echo "$name: seed $seed at clk_core $period ps gave no verdict, see $log" ;;
          *) echo "$name: seed $seed at clk_core $period ps stopped with exit $status, see $log" ;;
        esac
      fi
    elif [ "$verdict" != "power_up_tb: PASS" ]; then
      period_failed=$((period_failed + 1))
      failed=$((failed + 1))
      if [ $failed -le $most_listed ]; then
        grep '^power_up_tb:' "$log" | grep -v ' watched, \|: FAIL$'
      fi
    fi
  done
  echo "$name: clk_core $period ps, $count seeds, $period_failed failed"
done

[ $broken -eq 0 ] || fail "$broken runs ended without a verdict"
[ $failed -eq 0 ] || fail "$failed seeds failed the power-up reset"
echo "$name: PASS"
