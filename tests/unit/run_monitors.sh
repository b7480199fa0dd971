#!/bin/sh
# Unit benches of the monitor units, each with Icarus and with Verilator
# usage: tests/unit/run_monitors.sh BUILD_DIR [bench ...]
set -u

build=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
wrappers="$root/rtl/hopt_sram_256x32.v $root/rtl/hopt_sram_512x32.v"
benches=${*:-hopt_poh hopt_trace hopt_delay_track hopt_counters}
rtl_dir=${RTL_DIR:-$root/rtl}
status=0

mkdir -p "$build"

for bench in $benches; do
    sources="$rtl_dir/$bench.v $wrappers $root/tests/unit/${bench}_tb.sv"

    log=$build/${bench}_icarus.log
    if iverilog -g2012 -DFUNCTIONAL -o "$build/${bench}_tb.vvp" -s ${bench}_tb $sources $models >"$log" 2>&1 &&
       vvp -n "$build/${bench}_tb.vvp" >>"$log" 2>&1 && grep -q "^PASS" "$log"; then
        echo "icarus    $bench: $(grep '^PASS' "$log")"
    else
        echo "icarus    $bench: FAIL (see $log)"
        status=1
    fi

    log=$build/${bench}_verilator.log
    if verilator --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL --top-module ${bench}_tb -Mdir "$build/${bench}_obj" \
           $sources $models >"$log" 2>&1 &&
       "$build/${bench}_obj/V${bench}_tb" >>"$log" 2>&1 && grep -q "^PASS" "$log"; then
        echo "verilator $bench: $(grep '^PASS' "$log")"
    else
        echo "verilator $bench: FAIL (see $log)"
        status=1
    fi
done

exit $status
