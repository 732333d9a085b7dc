#!/usr/bin/env bash
# Splits the flat clock skew of clk_core at one corner (default SS, func mode) into its parts, by
# running scripts/flat_timing.tcl four times on the sign-off outputs under build/signoff:
#   as built       the kit's Liberty and the project's constraints (the figure that is judged)
#   no derate      the constraints' set_timing_derate lines commented out
#   one cap        each input pin's capacitance range narrowed to its upper value, so that early
#                  and late analysis load the tree with the same pin capacitances
#   neither        both of the above: the spread of the arrivals themselves
# The copies of the Liberty and of the constraints are run-time copies under build/ and are never
# committed. This is a diagnosis, not a check: it judges nothing, and prints the four skew and
# insertion figures. It stops with an error when a session fails to give its figures.
# Usage: scripts/skew_decomposition.sh [CORNER] [MODE]   (FLAT_DESIGN and the other FLAT_ settings
# of flat_timing.tcl pass through, e.g. FLAT_DESIGN=dedup_top_eco with its bank's files)
set -euo pipefail

corner=${1:-SS}
mode=${2:-func}
work=${SKEW_WORK:-build/checks/skew_decomposition}/${mode}_$corner
flow_home=${FLAT_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM
design=${FLAT_DESIGN:-dedup_top}

[ -d "$nldm" ] || { echo "skew_decomposition: no Liberty folder at $nldm"; exit 1; }
[ -f "constraints/${design}_$mode.sdc" ] || { echo "skew_decomposition: no constraints/${design}_$mode.sdc"; exit 1; }
rm -rf "$work"
mkdir -p "$work/onecap/platforms/asap7/lib/NLDM"

# One capacitance: 'rise_capacitance_range (LOW, HIGH)' becomes '(HIGH, HIGH)', the same for fall.
narrow='s/_capacitance_range \(([0-9.eE+-]+), *([0-9.eE+-]+)\)/_capacitance_range (\2, \2)/'
copied=0
for f in "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_"${corner}"_nldm_*.lib.gz; do
  [ -f "$f" ] || { echo "skew_decomposition: no Liberty matches $f"; exit 1; }
  zcat "$f" | sed -E "$narrow" | gzip -1 > "$work/onecap/platforms/asap7/lib/NLDM/$(basename "$f")"
  copied=$((copied + 1))
done
for f in "$nldm"/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_"${corner}"_nldm_*.lib; do
  [ -f "$f" ] || { echo "skew_decomposition: no Liberty matches $f"; exit 1; }
  sed -E "$narrow" "$f" > "$work/onecap/platforms/asap7/lib/NLDM/$(basename "$f")"
  copied=$((copied + 1))
done
cp "$nldm"/fakeram_256x128.lib "$nldm"/fakeram7_256x34.lib "$work/onecap/platforms/asap7/lib/NLDM/"
ranges=$(zcat "$work"/onecap/platforms/asap7/lib/NLDM/*.lib.gz | grep -c '_capacitance_range' || true)
[ "$ranges" -gt 0 ] || { echo "skew_decomposition: the Liberty copies hold no capacitance range"; exit 1; }
if zcat "$work"/onecap/platforms/asap7/lib/NLDM/*.lib.gz | grep -E '_capacitance_range \(([0-9.eE+-]+), *([0-9.eE+-]+)\)' \
    | awk -F'[(,)]' '{ if ($2 + 0 != $3 + 0) bad = 1 } END { exit !bad }'; then
  echo "skew_decomposition: a capacitance range was left open in the copies"; exit 1
fi

# No derate: the constraints copied with every set_timing_derate line commented out.
cp -r constraints "$work/noderate"
derates=$( (grep -l 'set_timing_derate' "$work"/noderate/*.sdc || true) | wc -l)
[ "$derates" -gt 0 ] || { echo "skew_decomposition: no set_timing_derate line in the constraints"; exit 1; }
sed -i -E 's/^(\s*)set_timing_derate/\1# skew_decomposition: set_timing_derate/' "$work"/noderate/*.sdc

run() {
  local label=$1; shift
  env FLAT_MODES="$mode" FLAT_CORNERS="$corner" FLAT_WORK="$work/$label" "$@" \
    sta -no_init -exit scripts/flat_timing.tcl > "$work/$label.out" 2>&1 || true
}
run as_built &
run no_derate FLAT_CONSTRAINTS="$work/noderate" &
run one_cap FLAT_HOME="$work/onecap" &
run neither FLAT_HOME="$work/onecap" FLAT_CONSTRAINTS="$work/noderate" &
wait

printf '%-10s %12s %12s  %s\n' case skew_ps insertion_ps "pair (late, early)"
for label in as_built no_derate one_cap neither; do
  skew=$(sed -n "s/^FIGURE flat_clk_core_skew_ps_${mode}_$corner //p" "$work/$label.out")
  insertion=$(sed -n "s/^FIGURE flat_clk_core_insertion_ps_${mode}_$corner //p" "$work/$label.out")
  if [ -z "$skew" ] || [ -z "$insertion" ]; then
    echo "skew_decomposition: the $label session gave no skew or insertion figure, see $work/$label.out"
    exit 1
  fi
  pair=$(sed -n 's/^note: [0-9]* sinks, skew from \(.*\) (late) to \(.*\) (early)$/\1, \2/p' "$work/$label/${mode}_$corner.log")
  printf '%-10s %12s %12s  %s\n' "$label" "$skew" "$insertion" "$pair"
done
echo "skew_decomposition: $copied Liberty files narrowed to one capacitance, $derates constraint files without derate"
