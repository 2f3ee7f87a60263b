#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_engine.sh - build and run the engine partition testbench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/engine/sim}
seed=${SEED:-1}

mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module txs_engine_tb \
  -Mdir "$out/obj" -o txs_engine_tb \
  "$root/tests/unit/txs_engine_tb.sv" \
  "$rtl"/txs_pkg.sv "$rtl"/txs_engine.sv "$rtl"/txs_eng_*.sv \
  "$rtl"/txs_sram_1r1w_128x64.sv "$rtl"/txs_sram_1r1w_64x64.sv \
  "$root"/sim/macros/fakeregfile_128x64.v "$root"/sim/macros/fakeregfile_64x64.v \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/txs_engine_tb" +seed="$seed" "$@" | tee "$out/run_$seed.log"
grep -q "^ENGINE TEST PASS" "$out/run_$seed.log"
