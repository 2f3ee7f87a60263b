#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh - build the testbench and run each of its runs
# ---------------------------------------------------------------------------
# Arguments, when given, replace the design files (every rtl/*.sv and
# sim/macros/*.v). The runs below are the plusargs of the bench in
# design.json, in the same order.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/rtl
period=1.111
parallel=4

runs="+test=workload +seed=1 +apb_load_period_ns=2.5
+test=resets +seed=2
+test=resets +seed=12 +sweep=0
+test=table +seed=3
+test=table +seed=13
+test=limits +seed=4
+test=backpressure +seed=5
+test=review_load +seed=6
+test=review_rate +seed=7
+test=review_rate +seed=17
+test=cases +seed=8 +apb_load_period_ns=2.5
+test=lanes +seed=9 +apb_load_period_ns=2.5"

if [ $# -gt 0 ]; then
  design="$*"
else
  design="rtl/txs_pkg.sv $(ls rtl/*.sv | grep -v '/txs_pkg.sv$') $(ls sim/macros/*.v)"
fi

# The clock gate instantiates a kit cell, so the kit's sequential models come in
kit_sequential=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module txs_top_tb -o bench --Mdir "$build/obj" \
  $(ls sim/cells/*.vlt 2>/dev/null || true) $design "$kit_sequential" \
  model/txs_model.sv tb/txs_top_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log"
  exit 1
}

# Runs, named as the sign-off names them
rm -f "$build"/run.*.log
run_one() {
  args=$1
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args +period_ns=$period < /dev/null > "$build/run.$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  echo "SECONDS $seconds" >> "$build/run.$name.log"
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/run.$name.log" | tail -n 1)
  printf '%-46s %5.1f s  %s\n' "$name" "$seconds" "${verdict:-NO VERDICT}"
}

while IFS= read -r args; do
  run_one "$args" &
  while [ "$(jobs -r | wc -l)" -ge $parallel ]; do sleep 0.2; done
done <<< "$runs"
wait

# Figures and time
for log in "$build"/run.*.log; do
  grep -h '^FIGURE ' "$log" | sed "s|^|$(basename "$log" .log | sed 's/^run\.//'): |"
done
awk '/^SECONDS/ { sum += $2 } END { printf "seconds in all runs: %.1f\n", sum }' "$build"/run.*.log
