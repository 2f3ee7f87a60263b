#!/bin/bash
# ---------------------------------------------------------------------------
# run_top_smoke.sh - builds and runs the top-level smoke test
# ---------------------------------------------------------------------------

# ENGINE_SOURCES replaces the engine's own files, TOP_SOURCES the top's.
# NUM_CLASSES and ENQ_CREDITS build the design with other sizing constants,
# from a copy of the package in the build folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
num_classes=${NUM_CLASSES:-4}
enq_credits=${ENQ_CREDITS:-12}
build=${BUILD_DIR:-$root/build/top/smoke_${num_classes}_$enq_credits}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sizing package
package_source=$root/rtl/txs_pkg.sv
if [ "$num_classes" != 4 ] || [ "$enq_credits" != 12 ]; then
  mkdir -p "$build"
  package_source=$build/txs_pkg.sv
  sed -e "s/\(NUM_CLASSES = \)[0-9]*/\1$num_classes/" -e "s/\(ENQ_CREDITS = \)[0-9]*/\1$enq_credits/" \
    "$root/rtl/txs_pkg.sv" > "$package_source"
  grep -q "NUM_CLASSES = $num_classes;" "$package_source" && grep -q "ENQ_CREDITS = $enq_credits;" "$package_source" || {
    echo "FAIL run_top_smoke: the package copy does not hold the requested sizing"
    exit 1
  }
fi

# Sources
shared_sources=$(ls "$root"/rtl/txs_sync.sv "$root"/rtl/txs_reset_sync.sv "$root"/rtl/txs_clock_gate.sv \
                    "$root"/rtl/txs_sram_*.sv)
top_sources=${TOP_SOURCES:-$(ls "$root"/rtl/txs_top.sv "$root"/rtl/txs_intake.sv "$root"/rtl/txs_mark_intake.sv \
                                "$root"/rtl/txs_dest_table.sv "$root"/rtl/txs_offer_reg.sv \
                                "$root"/rtl/txs_sublink_match.sv "$root"/rtl/txs_grant_arb.sv \
                                "$root"/rtl/txs_credit.sv "$root"/rtl/txs_apb_bridge.sv "$root"/rtl/txs_regs.sv)}
if [ -z "${ENGINE_SOURCES:-}" ]; then
  if [ ! -f "$root/rtl/txs_engine.sv" ]; then
    echo "FAIL run_top_smoke: rtl/txs_engine.sv not found and ENGINE_SOURCES not set"
    exit 1
  fi
  ENGINE_SOURCES=$(ls "$root"/rtl/txs_engine.sv "$root"/rtl/txs_eng_*.sv)
fi

# Build
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
  --top-module txs_top_smoke_tb -Mdir "$build/obj" \
  "$root/sim/cells/kit_cells.vlt" "$package_source" \
  "$root/tests/unit/txs_top_smoke_tb.sv" \
  $top_sources $shared_sources $ENGINE_SOURCES \
  "$root"/sim/macros/*.v "$cell_models" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL run_top_smoke: build"
  exit 1
}

# Run
"$build/obj/Vtxs_top_smoke_tb" | tee "$build/run.log"
grep -q "^PASS txs_top_smoke_tb" "$build/run.log"
