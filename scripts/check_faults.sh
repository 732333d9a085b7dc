#!/bin/bash
set -uo pipefail

name=check_faults
work=build/faults
openroad_run=(openroad -no_init -no_splash -exit -threads 3)
failures=0

if [ -z "${FAULT_BANK_NETLIST:-}" ]; then
  FAULT_BANK_NETLIST=build/dedup_bank/6_final.v
  [ -f "$FAULT_BANK_NETLIST" ] || FAULT_BANK_NETLIST=build/dedup_bank/3_place.v
fi
bank_odb=${FAULT_BANK_ODB:-build/dedup_bank/3_place.odb}
bank_report=${FAULT_BANK_REPORT:-build/signoff/dedup_bank/report.json}
top_report=${FAULT_TOP_REPORT:-build/signoff/dedup_top/report.json}

rm -rf "$work"
mkdir -p "$work"

# expect LABEL PATTERN LOG COMMAND...: the command must exit non-zero and print PATTERN
expect() {
  local label=$1 pattern=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "caught: $label ($(grep -m1 -- "$pattern" "$log"))"
  else
    echo "$name: $label was not caught (exit $status, no '$pattern'), see $log"
    failures=$((failures + 1))
  fi
}

# plant FILE SED_SCRIPT: applies a sed script that must change exactly one line
plant() {
  local file=$1 script=$2
  cp "$file" "$file.orig"
  sed -i "$script" "$file"
  local changed
  changed=$(diff "$file.orig" "$file" | grep -c '^>' || true)
  local removed
  removed=$(diff "$file.orig" "$file" | grep -c '^<' || true)
  rm "$file.orig"
  if [ "$changed" -gt 1 ] || [ "$removed" -ne 1 ]; then
    echo "$name: the fault in $file did not take (sed '$script')"
    return 1
  fi
}

# RESET SIMULATION
# The output queue's valid flop loses its reset, so out_valid of every bank is unknown in reset.
mkdir -p "$work/reset"
cp -r rtl "$work/reset/rtl"
if plant "$work/reset/rtl/dedup_output_queue.sv" '/^ *out_valid <= 1.b0;$/d'; then
  expect "reset_sim on RTL without the out_valid reset" "bank out_valid is" "$work/reset/damaged.log" \
    env RTL_DIR="$work/reset/rtl" CHECK_DIR="$work/reset/run" scripts/reset_sim.sh rtl
else
  failures=$((failures + 1))
fi

# POWER-UP RESET
# The read side's request flops keep shifting through a reset instead of clearing, so a request
# left over from power-up can end the read side's stop and let an unwritten word out.
mkdir -p "$work/power_up"
cp -r rtl "$work/power_up/rtl"
if plant "$work/power_up/rtl/dedup_clear_synchronizer.sv" \
    "s/^\( *\)stage <= '0;\$/\1stage <= {stage[STAGES-2:0], data_in};/"; then
  expect "power_up_sim on RTL whose request flops shift in reset" "fab_valid rose at" "$work/power_up/damaged.log" \
    env RTL_DIR="$work/power_up/rtl" CHECK_DIR="$work/power_up/run" scripts/power_up_sim.sh
else
  failures=$((failures + 1))
fi

# SCAN SHIFT
# One copy has the SI pin of a flop in the middle of the chain tied low, so the chain is cut.
# Another keeps every connection but ties one flop's SE low, which only the shift can see.
mkdir -p "$work/scan"
if [ ! -f "$FAULT_BANK_NETLIST" ]; then
  echo "$name: no bank netlist at $FAULT_BANK_NETLIST"
  failures=$((failures + 1))
else
  echo "scan faults planted in a copy of $FAULT_BANK_NETLIST"
  cut=$work/scan/cut.v
  cp "$FAULT_BANK_NETLIST" "$cut"
  count=$(grep -c '\.SI(' "$cut")
  line=$(grep -n '\.SI(' "$cut" | sed -n "$((count / 2))p" | cut -d: -f1)
  if [ -n "$line" ] && plant "$cut" "${line}s/\.SI([^)]*)/.SI(1'b0)/"; then
    expect "scan_shift_sim with one SI connection cut" "breaks after" "$work/scan/cut.log" \
      env BANK_NETLIST="$cut" CHECK_DIR="$work/scan/cut" scripts/scan_shift_sim.sh bank
  else
    failures=$((failures + 1))
  fi

  enable=$work/scan/enable.v
  cp "$FAULT_BANK_NETLIST" "$enable"
  line=$(grep -n '\.SE(' "$enable" | sed -n "$((count / 2))p" | cut -d: -f1)
  if [ -n "$line" ] && plant "$enable" "${line}s/\.SE([^)]*)/.SE(1'b0)/"; then
    expect "scan_shift_sim with one SE pin tied low" "did not shift its pattern" "$work/scan/enable.log" \
      env BANK_NETLIST="$enable" CHECK_DIR="$work/scan/enable" scripts/scan_shift_sim.sh bank
  else
    failures=$((failures + 1))
  fi
fi

# FLAT TIMING
# A missing SPEF must stop the run, and a core period cut to 400 ps must miss setup. Both run on
# the bank netlist alone, in the functional mode at SS.
mkdir -p "$work/flat"
expect "flat_timing without a SPEF" "no dedup_bank SPEF" "$work/flat/missing.log" \
  env FLAT_DESIGN=dedup_bank FLAT_NETLIST="$FAULT_BANK_NETLIST" FLAT_BANK_NETLIST= \
  FLAT_SPEF="$work/flat/missing/CORNER.spef" FLAT_MODES=func FLAT_CORNERS=SS \
  FLAT_WORK="$work/flat/missing" sta -no_init -exit scripts/flat_timing.tcl
cp -r constraints "$work/flat/constraints"
if plant "$work/flat/constraints/dedup_bank_func.sdc" 's/^set core_period 1111$/set core_period 400/'; then
  expect "flat_timing with a 400 ps core period" "misses setup" "$work/flat/period.log" \
    env FLAT_DESIGN=dedup_bank FLAT_NETLIST="$FAULT_BANK_NETLIST" FLAT_BANK_NETLIST= FLAT_PARASITICS=none \
    FLAT_CLOCKS=ideal FLAT_CONSTRAINTS="$work/flat/constraints" FLAT_MODES=func FLAT_CORNERS=SS \
    FLAT_WORK="$work/flat/period" sta -no_init -exit scripts/flat_timing.tcl
else
  failures=$((failures + 1))
fi

# VIEW AGREEMENT
# A bank timing view that is not there must stop the comparison.
mkdir -p "$work/agreement"
expect "view_agreement without the bank's timing view" "no bank timing view" "$work/agreement/missing.log" \
  env AGREE_BANK_LIB="$work/agreement/missing/dedup_bank_CORNER.lib" AGREE_WORK="$work/agreement/missing" \
  sta -no_init -exit scripts/view_agreement.tcl
# A comparison of neither setup nor hold must stop too.
expect "view_agreement with AGREE_DELAY=typ" "not max or min" "$work/agreement/delay.log" \
  env AGREE_DELAY=typ AGREE_WORK="$work/agreement/delay" sta -no_init -exit scripts/view_agreement.tcl

# LEVEL FIGURES
# Every RVT cell of a copy of the bank database becomes its SLVT twin.
mkdir -p "$work/levels"
cat > "$work/levels/slvt.tcl" <<'TCL'
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_SL twin] || [regexp {^(TAPCELL|FILLER|DECAP)} $twin]} {
    continue
  }
  set other [$db findMaster $twin]
  if {$other ne "NULL" && [$inst swapMaster $other]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(DAMAGED_ODB)
TCL
if [ ! -f "$bank_odb" ]; then
  echo "$name: no bank database at $bank_odb"
  failures=$((failures + 1))
elif SOURCE_ODB="$bank_odb" DAMAGED_ODB="$work/levels/slvt.odb" "${openroad_run[@]}" "$work/levels/slvt.tcl" \
    > "$work/levels/damage.log" 2>&1; then
  expect "level_figures on a bank turned to SLVT" "FAIL bank_placed SLVT" "$work/levels/slvt.log" \
    env BANK_PLACED_ODB="$work/levels/slvt.odb" BANK_ODB= TOP_ODB= LEVEL_WORK="$work/levels/run" \
    openroad -no_init -no_splash -exit scripts/level_figures.tcl
else
  echo "$name: could not damage a copy of $bank_odb, see $work/levels/damage.log"
  failures=$((failures + 1))
fi

# IR SUM
# The top's drop on VDD is raised until bank and top together are 0.1 points over 3%, with VSS
# set 0.1 points under it so that VDD is the only fault, and a missing report must fail.
mkdir -p "$work/ir"
python3 - "$bank_report" "$top_report" "$work/ir" <<'PYTHON' || failures=$((failures + 1))
import json
import os
import sys

bank_path, top_path, folder = sys.argv[1:]


def made_up(drop, limit):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{drop:.5g} % (at most {limit:.5g}), at a cell"}
             for net in ("VDD", "VSS")]
    return {"figures": {"ir_drop_pct": drop}, "checks": {"ir": {"status": "pass", "items": items}}}


if os.path.exists(bank_path) and os.path.exists(top_path):
    bank, top = (json.load(open(path)) for path in (bank_path, top_path))
    print(f"ir fault planted in copies of {bank_path} and {top_path}")
else:
    bank, top = made_up(0.6, 0.8), made_up(1.9, 2.2)
    print("ir fault planted in a made-up pair of reports (no sign-off reports yet)")
bank_drop = {item["name"]: float(item["text"].split()[0]) for item in bank["checks"]["ir"]["items"]}
for item in top["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = f"{3.1 - bank_drop['drop/VDD']:.5g} % (at most 2.2), raised"
    elif item["name"] == "drop/VSS":
        item["text"] = f"{2.9 - bank_drop['drop/VSS']:.5g} % (at most 2.2), set under the sum's limit"
top["figures"]["ir_drop_pct"] = max(float(item["text"].split()[0]) for item in top["checks"]["ir"]["items"]
                                    if item["name"].startswith("drop/"))
json.dump(bank, open(f"{folder}/bank.json", "w"))
json.dump(top, open(f"{folder}/top.json", "w"))
PYTHON
expect "ir_sum with the top's VDD drop raised" "VDD over 3.0%" "$work/ir/raised.log" \
  scripts/ir_sum.py "$work/ir/bank.json" "$work/ir/top.json"
expect "ir_sum without the top's report" "cannot read" "$work/ir/missing.log" \
  scripts/ir_sum.py "$work/ir/bank.json" "$work/ir/missing.json"

# KIT UPDATE RULES
# One copy of the kit's extraction rules ends before the first M5 section, and in another one
# capacitance of an M3 table is no longer a number.
mkdir -p "$work/kit_rules"
kit_rules=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/rcx_patterns.rules
sed '/^Metal 5 RESOVER$/,$d' "$kit_rules" > "$work/kit_rules/short.rules"
expect "kit_update_rules on rules without M5-M7" "no capacitance table for M5, M6, M7" \
  "$work/kit_rules/short.log" scripts/kit_update_rules.py "$work/kit_rules/short.rules" "$work/kit_rules/short.out"
cp "$kit_rules" "$work/kit_rules/damaged.rules"
if plant "$work/kit_rules/damaged.rules" '/^Metal 3 OVER 1$/,/^END DIST$/{/^0\.036 /s/e-0/e-O/}'; then
  expect "kit_update_rules on a damaged M3 table" "cannot parse as a table row of Metal 3" \
    "$work/kit_rules/damaged.log" \
    scripts/kit_update_rules.py "$work/kit_rules/damaged.rules" "$work/kit_rules/damaged.out"
else
  failures=$((failures + 1))
fi

# EARLY SCALING OF THE BANK VIEWS' OUTPUTS
# A copy of the top's constraints scales the bank instances' early cell delays by 0.93, above
# what a bank whose lowest early-to-late output ratio is 0.952 allows at the early derate of 0.95
# (0.904); and a ratio file without figures.
mkdir -p "$work/scaling/constraints"
cp constraints/dedup_top_clocks.sdc "$work/scaling/constraints/"
echo "188 0.9518 out_key\[124\] 0.9669 scan_out" > "$work/scaling/ratio.txt"
: > "$work/scaling/empty.txt"
cat > "$work/scaling/check.tcl" <<'TCL'
source flow/timing_model.tcl
check_early_scaling $env(RATIO) $env(REPORT) 0.95
TCL
if plant "$work/scaling/constraints/dedup_top_clocks.sdc" 's/set_timing_derate -cell_delay -early 0\.90 \$derated_views/set_timing_derate -cell_delay -early 0.93 $derated_views/'; then
  expect "check_early_scaling with the top's scaling raised to 0.93" "is above the bank's" "$work/scaling/raised.log" \
    env SDC_DIR="$work/scaling/constraints" RATIO="$work/scaling/ratio.txt" REPORT="$work/scaling/raised.rpt" \
    sta -no_init -exit "$work/scaling/check.tcl"
else
  failures=$((failures + 1))
fi
expect "check_early_scaling on an empty ratio file" "no early-to-late ratio" "$work/scaling/empty.log" \
  env SDC_DIR=constraints RATIO="$work/scaling/empty.txt" REPORT="$work/scaling/empty.rpt" \
  sta -no_init -exit "$work/scaling/check.tcl"

if [ $failures -ne 0 ]; then
  echo "$name: $failures faults not caught"
  echo "$name: FAIL"
  exit 1
fi
echo "$name: PASS"
