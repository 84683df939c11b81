#!/usr/bin/env bash
# Tile store unit testbench; arguments go to the simulation (for example +expect_latency=3)
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/store_tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# FUNCTIONAL selects the kit's zero-delay SRAM model
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN +define+FUNCTIONAL \
  --top-module iru_store_tb --Mdir "$build/obj" -o iru_store_tb \
  rtl/iru_pkg.sv rtl/iru_clock_gate.sv rtl/iru_bank.sv rtl/iru_store_request.sv rtl/iru_store_ctrl.sv \
  rtl/iru_write_xbar.sv rtl/iru_read_xbar.sv rtl/iru_store.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/iru_store_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/iru_store_tb" "$@" | tee "$build/run.log"

grep -q '^PASS$' "$build/run.log" && ! grep -q '^FAIL' "$build/run.log"
