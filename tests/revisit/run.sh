#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh - rate word revisit bound on the whole top level
# ---------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=revisit
scenarios="one_slot chase spread"
bound_line='^FAIL revisit: bound exceeded'

# With --slowed the test runs on a copy of rtl/ with slowed.patch applied
# and passes only if that copy fails the bound.
slowed=0
case "${1:-}" in
  --slowed) slowed=1 ;;
  "")       ;;
  *)        echo "usage: $0 [--slowed]" >&2; exit 2 ;;
esac

design=$root/rtl
build=$root/build/tests/$name
if [ $slowed -eq 1 ]; then
  copy=$root/build/tests/slow/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/*.sv "$copy/rtl/"
  patch -d "$copy" -p1 --batch --forward --quiet --no-backup-if-mismatch < "$here/slowed.patch" || {
    echo "FAIL $name: slowed.patch does not apply to rtl/"
    exit 1
  }
  design=$copy/rtl
  build=$copy/build
fi

kit_sequential=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module txs_revisit_tb -o bench --Mdir "$build/obj" \
  "$root"/sim/cells/*.vlt "$design"/txs_pkg.sv $(ls "$design"/*.sv | grep -v /txs_pkg.sv) "$root"/sim/macros/*.v "$kit_sequential" \
  "$here/txs_revisit_tb.sv" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "FAIL $name: build, see $build/build.log"
  exit 1
}

# Runs, one per scenario, side by side
for scenario in $scenarios; do
  ( "$build/obj/bench" +verilator+seed+1 +scenario=$scenario < /dev/null > "$build/run.$scenario.log" 2>&1
    echo "EXIT $?" >> "$build/run.$scenario.log" ) &
done
wait

failed=0
for scenario in $scenarios; do
  log=$build/run.$scenario.log
  grep -E '^(engine|scenario|FIGURE|FAIL|PASS)' "$log" | sed "s/^/$scenario: /" || true
  if ! grep -q '^EXIT 0$' "$log" || ! grep -q "^PASS $name $scenario" "$log"; then
    failed=1
  fi
done

# Figures over both scenarios: the longest gap and the lowest grant rate
cat "$build"/run.*.log | awk '
  $1 == "FIGURE" && $2 == "revisit_max_cycles" { if ($3 > revisit) revisit = $3; seen_revisit = 1 }
  $1 == "FIGURE" && $2 == "grants_per_kcycle"  { if (!seen_grants || $3 < grants) grants = $3; seen_grants = 1 }
  END {
    if (seen_revisit) printf "FIGURE revisit_max_cycles %d\n", revisit
    if (seen_grants)  printf "FIGURE grants_per_kcycle %d\n", grants
  }'

if [ $slowed -eq 0 ]; then
  if [ $failed -ne 0 ]; then
    echo "FAIL $name: see $build/run.*.log"
    exit 1
  fi
  echo "PASS $name"
  exit 0
fi

# Slowed copy
if [ $failed -ne 0 ] && cat "$build"/run.*.log | grep -q "$bound_line"; then
  echo "PASS $name --slowed: the slowed copy fails the bound"
  exit 0
fi
echo "FAIL $name --slowed: the slowed copy did not fail the bound"
exit 1
