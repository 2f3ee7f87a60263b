#!/bin/bash
# ---------------------------------------------------------------------------
# one_bank.sh - enqueue rate into one backlog bank
# ---------------------------------------------------------------------------
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
name=one_bank
bound=1000
bad=0
while [ $# -gt 0 ]; do
  case "$1" in
    --bound) bound=${2:?usage: one_bank.sh [--bound N] [--bad]}; shift 2 ;;
    --bad)   bad=1; shift ;;
    *)       echo "usage: $0 [--bound N] [--bad]" >&2; exit 2 ;;
  esac
done
work=${CHECKS:-$root/build/checks}/$name
[ $bad -eq 1 ] && work=$work.bad
mkdir -p "$work"
design=$root/rtl

# Enqueues in every other cycle only, for the deliberate bad input
if [ $bad -eq 1 ]; then
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/*.sv "$work/rtl/"
  patch -d "$work" -p1 --batch --forward --quiet --no-backup-if-mismatch < "$root/tests/cases/one_bank_half_rate.patch" || {
    echo "FAIL $name: one_bank_half_rate.patch does not apply to rtl/"
    exit 1
  }
  design=$work/rtl
fi

kit_sequential=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module txs_top_tb -o bench --Mdir "$work/obj" \
  "$root"/sim/cells/*.vlt "$design"/txs_pkg.sv $(ls "$design"/*.sv | grep -v /txs_pkg.sv) "$root"/sim/macros/*.v \
  "$kit_sequential" "$root/model/txs_model.sv" "$root/tb/txs_top_tb.sv" > "$work/build.log" 2>&1 || {
  grep -m 5 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
  echo "FAIL $name: build, see $work/build.log"
  exit 1
}

# The bench's cases run, with the one-bank bound
status=0
"$work/obj/bench" +verilator+seed+1 +test=cases +seed=8 +apb_load_period_ns=2.5 +period_ns=1.111 \
  +one_bank_check=$bound < /dev/null > "$work/run.log" 2>&1 || status=$?
grep -E '^FIGURE engine_[0-9]_one_bank' "$work/run.log" || true
echo "FIGURE one_bank_bound_per_kcycle $bound"
grep -E '^(ERROR|BENCH)' "$work/run.log" || true

if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/run.log"; then
  echo "FAIL $name: see $work/run.log"
  exit 1
fi
echo "PASS $name"
