#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh - mark-to-rate bound on the whole top level
# ---------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=mark_to_rate
bound_line='^FAIL mark_to_rate: bound exceeded'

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
  --top-module txs_mark_to_rate_tb -o bench --Mdir "$build/obj" \
  "$root"/sim/cells/*.vlt "$design"/txs_pkg.sv $(ls "$design"/*.sv | grep -v /txs_pkg.sv) "$root"/sim/macros/*.v "$kit_sequential" \
  "$here/txs_mark_to_rate_tb.sv" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "FAIL $name: build, see $build/build.log"
  exit 1
}

# Run
status=0
"$build/obj/bench" +verilator+seed+1 < /dev/null > "$build/run.log" 2>&1 || status=$?
grep -E '^(TRIAL|FIGURE|FAIL|PASS|marks)' "$build/run.log" || true

if [ $slowed -eq 0 ]; then
  if [ $status -ne 0 ] || ! grep -q "^PASS $name" "$build/run.log"; then
    echo "FAIL $name: see $build/run.log"
    exit 1
  fi
  exit 0
fi

# Slowed copy
if [ $status -ne 0 ] && grep -q "$bound_line" "$build/run.log"; then
  echo "PASS $name --slowed: the slowed copy fails the bound"
  exit 0
fi
echo "FAIL $name --slowed: the slowed copy did not fail the bound"
exit 1
