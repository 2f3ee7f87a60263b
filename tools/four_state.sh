#!/bin/bash
# ---------------------------------------------------------------------------
# four_state.sh - four-state simulation of the top RTL after reset
# ---------------------------------------------------------------------------
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
bad=0
[ "${1:-}" = "--bad" ] && bad=1
work=${CHECKS:-$root/build/checks}/four_state
[ $bad -eq 1 ] && work=$work.bad
seed=${SEED:-1}

rm -rf "$work"
mkdir -p "$work"
design=$root/rtl

# A register left without its reset, for the deliberate bad input
if [ $bad -eq 1 ]; then
  mkdir -p "$work/rtl"
  cp "$root"/rtl/*.sv "$work/rtl/"
  patch -d "$work" -p1 --batch --quiet < "$root/tests/cases/four_state_unreset.patch"
  design=$work/rtl
fi

files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
{
  for file in $files; do
    echo "$design/$(basename "$file")"
  done
  ls "$root"/sim/macros/*.v
  echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$root/tests/four_state/txs_four_state_tb.sv"
} > "$work/files.f"

start=$SECONDS
status=0
poppy sim -f "$work/files.f" --top txs_four_state_tb --seed "$seed" -nospecify > "$work/run.log" 2>&1 || status=$?
grep -E '^(FIGURE|FAIL|PASS)|Error' "$work/run.log" || true
echo "FIGURE four_state_seconds $((SECONDS - start))"

passed=0
[ $status -eq 0 ] && grep -q '^PASS four_state' "$work/run.log" && passed=1
[ $passed -eq 1 ] || { echo "FAIL four_state: see $work/run.log"; exit 1; }
echo "PASS four_state"
