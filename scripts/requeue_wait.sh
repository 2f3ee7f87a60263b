#!/bin/bash
# ---------------------------------------------------------------------------
# requeue_wait.sh - deep queues beside a rate-limited one of their class
# ---------------------------------------------------------------------------
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
name=requeue_wait
work=${CHECKS:-$root/build/checks}/$name
mkdir -p "$work"
kit_sequential=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module txs_top_tb -o bench --Mdir "$work/obj" \
  "$root"/sim/cells/*.vlt "$root"/rtl/txs_pkg.sv $(ls "$root"/rtl/*.sv | grep -v /txs_pkg.sv) "$root"/sim/macros/*.v \
  "$kit_sequential" "$root/model/txs_model.sv" "$root/tb/txs_top_tb.sv" > "$work/build.log" 2>&1 || {
  grep -m 5 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
  echo "FAIL $name: build, see $work/build.log"
  exit 1
}

# The bench's limits run with the requeue case after its own
status=0
"$work/obj/bench" +verilator+seed+1 +test=limits +seed=4 +period_ns=1.111 +requeue_check \
  < /dev/null > "$work/run.log" 2>&1 || status=$?
grep -E '^FIGURE requeued_' "$work/run.log" || true
grep -E '^(ERROR|BENCH)' "$work/run.log" || true

if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/run.log"; then
  echo "FAIL $name: see $work/run.log"
  exit 1
fi
echo "PASS $name"
