#!/bin/bash
# ---------------------------------------------------------------------------
# run_sublink_match.sh - builds and runs the sublink matching test
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/sublink_match}
source_file=${MATCH_SOURCE:-$root/rtl/txs_sublink_match.sv}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --top-module txs_sublink_match_tb -Mdir "$build/obj" \
  "$root/rtl/txs_pkg.sv" "$root/tests/unit/txs_sublink_match_tb.sv" "$source_file" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL run_sublink_match: build"
  exit 1
}

"$build/obj/Vtxs_sublink_match_tb" | tee "$build/run.log"
grep -q "^PASS txs_sublink_match_tb" "$build/run.log"
