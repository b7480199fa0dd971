#!/bin/sh
# Four-state start-up run of hopt_chip in Icarus, on the RTL and, with NETLIST=file, on that gate netlist
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RUN_FOLDER:-$root/build/checks/four_state}
rtl_root=${RTL_ROOT:-$root}
netlist=${NETLIST:-}
seconds=${SECONDS_LIMIT:-120}
status=0

fail() {
    echo "four-state $1: FAIL ($2)"
    status=1
}

# Tools and kit
for tool in iverilog vvp timeout python3; do
    if ! command -v $tool >/dev/null; then
        echo "four-state: FAIL ($tool is not installed)"
        exit 1
    fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
    echo "four-state: FAIL (PDK_ROOT does not hold the IHP kit)"
    exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/sg13g2_io/verilog/sg13g2_io.v"
mkdir -p "$build"

# One run: NAME, then the design's files
run() {
    name=$1
    shift
    log=$build/$name.log
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            fail "$name" "$file is missing"
            return
        fi
    done
    if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/$name.vvp" \
            "$root/scripts/four_state_tb.v" "$@" $macros >"$log" 2>&1; then
        fail "$name" "Icarus could not build it, see $log"
        return
    fi
    timeout "$seconds" vvp -n "$build/$name.vvp" >>"$log" 2>&1
    code=$?
    verdict=$(grep "^FOUR-STATE " "$log" | tail -n 1)
    if [ $code -eq 124 ]; then
        fail "$name" "no end within $seconds s, see $log"
    elif [ -z "$verdict" ]; then
        fail "$name" "the run printed no verdict (exit $code), see $log"
    elif [ $code -ne 0 ] || [ "${verdict#FOUR-STATE PASS}" = "$verdict" ]; then
        grep "^unknown at" "$log" | head -n 1
        fail "$name" "${verdict#FOUR-STATE FAIL: }"
    else
        echo "four-state $name: PASS (${verdict#FOUR-STATE PASS: })"
    fi
}

# RTL as design.json lists it, with the kit's SRAM and pad models and the unit tests' clock-gate model
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
if [ -z "$rtl_files" ]; then
    fail rtl "design.json lists no files"
else
    run rtl $(for file in $rtl_files; do echo "$rtl_root/$file"; done) "$root/tests/unit/sg13g2_slgcp_1.v"
fi

# Gate netlist with the kit's cells
# Flip-flops and latches get 100 ps from clock to output in a copy of the cell models, because with none
# a register behind more clock buffers than its driver takes the new value in the same time step.
if [ -n "$netlist" ]; then
    sed -e 's/^\(\s*\)buf (Q\(_N\)\{0,1\}, /\1buf #0.1 (Q\2, /' \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$build/sg13g2_stdcell_delayed.v"
    if ! grep -q "buf #0.1 (Q, " "$build/sg13g2_stdcell_delayed.v"; then
        fail netlist "the flip-flop models were not found to delay"
    else
        run netlist "$netlist" "$build/sg13g2_stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            "$root/scripts/bondpad_70x70.v"
    fi
fi

exit $status
