#!/bin/bash
# Four-state check of the chip pins in Icarus, from reset through a few tiles, on the RTL or on a netlist given as
# the argument. XCHECK_ARGS=+no_reset and XCHECK_ARGS=+x_word must make it fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_BUILD:-$root/build/xcheck}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$root"

# Design: the RTL, elaborated by Yosys into plain Verilog, or the netlist
if [ $# -ge 1 ]; then
  design=$(realpath "$1")
else
  design=$out/rtl.v
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib $libs/sg13g2_io/verilog/sg13g2_io.v
    read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --top iru_chip --ignore-assertions $files
    hierarchy -check -top iru_chip
    proc
    bwmuxmap
    bmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $design"
fi

# The kit's flops and latches change Q in the same time step as their clock.
# Behind the buffers of a clock tree the next flop would then take the new
# value, so our copy of the models gives Q 0.1 ns of delay, as in the scan check.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"

# Kit models; the SRAMs need FUNCTIONAL for their behavioural cores
sram=$libs/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -s iru_chip_xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck/iru_chip_xcheck_tb.sv "$design" \
  "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell_q_delay.v" \
  "$libs/sg13g2_io/verilog/sg13g2_io.v" tests/xcheck/bondpad_70x70.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  > "$out/iverilog.log" 2>&1 || { grep -v "sorry: ifnone" "$out/iverilog.log" | head -20; exit 1; }

timeout 1200 vvp -n "$out/xcheck.vvp" ${XCHECK_ARGS:-} > "$out/xcheck.log" 2>&1 || true
grep "XCHECK" "$out/xcheck.log" || echo "XCHECK FAIL: the simulation printed no verdict, see $out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log" && ! grep -q "XCHECK FAIL" "$out/xcheck.log"
