#!/bin/sh
# ---------------------------------------------------------------------------
# run_rate.sh - build and run the rate lane unit testbench
# ---------------------------------------------------------------------------
cd "$(dirname "$0")/../.." && mkdir -p build/rate && verilator --binary --timing -j 4 -Wno-fatal --top-module txs_eng_rate_tb -Mdir build/rate/obj rtl/txs_sram_1r1w_128x64.sv sim/macros/fakeregfile_128x64.v rtl/txs_eng_rate_update.sv rtl/txs_eng_rate_lane.sv rtl/txs_eng_rate.sv tests/unit/txs_eng_rate_tb.sv > build/rate/build.log 2>&1 && build/rate/obj/Vtxs_eng_rate_tb "$@"
