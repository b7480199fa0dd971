#!/bin/sh
# Core smoke test with Icarus and with Verilator
# usage: tests/unit/run_core_smoke.sh BUILD_DIR
set -u

build=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $root/tests/unit/sg13g2_slgcp_1.v"
rtl_dir=${RTL_DIR:-$root/rtl}
sources="$(ls $rtl_dir/*.v | grep -v hopt_chip.v) $root/tests/unit/hopt_core_smoke_tb.v"
status=0

mkdir -p "$build"

log=$build/core_smoke_icarus.log
if iverilog -g2012 -DFUNCTIONAL -o "$build/core_smoke.vvp" -s hopt_core_smoke_tb $sources $models >"$log" 2>&1 &&
   vvp -n "$build/core_smoke.vvp" >>"$log" 2>&1 && grep -q "^SMOKE PASS" "$log"; then
    echo "icarus    core smoke: PASS"
else
    echo "icarus    core smoke: FAIL (see $log)"
    status=1
fi

log=$build/core_smoke_verilator.log
if verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -DFUNCTIONAL --top-module hopt_core_smoke_tb -Mdir "$build/core_smoke_obj" \
       $sources $models >"$log" 2>&1 &&
   "$build/core_smoke_obj/Vhopt_core_smoke_tb" >>"$log" 2>&1 && grep -q "^SMOKE PASS" "$log"; then
    echo "verilator core smoke: PASS"
else
    echo "verilator core smoke: FAIL (see $log)"
    status=1
fi

exit $status
