#!/bin/sh
# Datapath unit tests in Verilator and Icarus; usage: tests/unit/run_datapath.sh [build folder] [test ...]
# Each run is a list of plusargs joined by commas, and "none" is a run without any.

out=${1:-build/rtl_dp}
if [ $# -gt 0 ]; then
    shift
fi
tests=${*:-"path_ctx slot_map fifo datapath"}

if [ -z "${PDK_ROOT:-}" ]; then
    echo "FAIL: PDK_ROOT is not set"
    exit 1
fi
for tool in verilator iverilog vvp; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
gate_model=tests/unit/sg13g2_slgcp_1.v
mkdir -p $out
failures=0

# one simulator run: the log must end in the test's PASS line, with no ERROR before it
check() {
    if grep -q "^ERROR" $2 || ! grep -q "^PASS $1" $2; then
        echo "FAIL: $1, see $2"
        failures=$((failures + 1))
    else
        echo "pass: $1 ($2)"
    fi
}

run() {
    name=$1
    plus_verilator=$2
    plus_icarus=$3
    shift 3
    files="tests/unit/${name}_tb.sv $*"
    if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module ${name}_tb \
        -Mdir $out/obj_$name $files > $out/${name}_verilator_build.log 2>&1; then
        for plusargs in $plus_verilator; do
            log=$out/${name}_verilator_$(echo $plusargs | tr -d '+').log
            $out/obj_$name/V${name}_tb $(echo $plusargs | tr ',' ' ' | sed 's/none//') > $log 2>&1
            check ${name}_tb $log
        done
    else
        echo "FAIL: $name does not build in Verilator, see $out/${name}_verilator_build.log"
        failures=$((failures + 1))
    fi
    if iverilog -g2012 -DFUNCTIONAL -o $out/${name}_tb.vvp $files > $out/${name}_icarus_build.log 2>&1; then
        for plusargs in $plus_icarus; do
            log=$out/${name}_icarus_$(echo $plusargs | tr -d '+').log
            vvp -n $out/${name}_tb.vvp $(echo $plusargs | tr ',' ' ' | sed 's/none//') > $log 2>&1
            check ${name}_tb $log
        done
    else
        echo "FAIL: $name does not build in Icarus, see $out/${name}_icarus_build.log"
        failures=$((failures + 1))
    fi
}

for test in $tests; do
    case $test in
        path_ctx)
            run path_ctx none "none +nosweep" \
                rtl/hopt_path_ctx.v rtl/hopt_ctx_rmw.v rtl/hopt_sram_2p_256x32.v $sram_models
            ;;
        slot_map)
            run slot_map none none rtl/hopt_slot_map.v rtl/hopt_clock_gate.v $gate_model
            ;;
        fifo)
            run fifo none none rtl/hopt_rx_fifo.v rtl/hopt_tx_fifo.v rtl/hopt_sync.v rtl/hopt_reset_sync.v
            ;;
        datapath)
            run datapath "none +rate" +short,+rate \
                rtl/hopt_rx_fifo.v rtl/hopt_frame.v rtl/hopt_slot_map.v rtl/hopt_ptr_interp.v \
                rtl/hopt_path_ctx.v rtl/hopt_ctx_rmw.v rtl/hopt_tx_fifo.v rtl/hopt_sync.v rtl/hopt_clock_gate.v \
                rtl/hopt_sram_2p_256x32.v $gate_model $sram_models
            ;;
        *)
            echo "FAIL: unknown test $test"
            failures=$((failures + 1))
            ;;
    esac
done

if [ $failures -ne 0 ]; then
    echo "FAIL: $failures unit test runs failed"
    exit 1
fi
echo "PASS: all unit test runs"
