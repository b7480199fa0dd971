#!/bin/sh
# Memory BIST of the hopt_chip netlist named by NETLIST, in Icarus, started over SPI; PLUSARGS go to the bench
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RUN_FOLDER:-$root/build/handoff/bist}
netlist=${NETLIST:-}
seconds=${SECONDS_LIMIT:-3600}

fail() {
    echo "BIST netlist: FAIL ($1)"
    exit 1
}

# Tools, kit and netlist
for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
    fail "PDK_ROOT does not hold the IHP kit"
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist: set NETLIST to the final netlist"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"
log=$build/bist.log

# Flip-flops and latches get 100 ps from clock to output in a copy of the cell models, because with none
# a register behind more clock buffers than its driver takes the new value in the same time step.
sed -e 's/^\(\s*\)buf (Q\(_N\)\{0,1\}, /\1buf #0.1 (Q\2, /' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$build/sg13g2_stdcell_delayed.v"
grep -q "buf #0.1 (Q, " "$build/sg13g2_stdcell_delayed.v" || fail "the flip-flop models were not found to delay"

# Build and run
iverilog -g2012 -DFUNCTIONAL -s bist_netlist_tb -o "$build/bist.vvp" "$root/scripts/bist_netlist_tb.v" "$netlist" \
    "$build/sg13g2_stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/scripts/bondpad_70x70.v" >"$log" 2>&1 ||
    fail "Icarus could not build it, see $log"
timeout "$seconds" vvp -n "$build/bist.vvp" ${PLUSARGS:-} >>"$log" 2>&1
code=$?
[ $code -ne 124 ] || fail "no end within $seconds s, see $log"
verdict=$(grep "^BIST " "$log" | tail -n 1)
[ -n "$verdict" ] || fail "the run printed no verdict (exit $code), see $log"
grep -E "^(memory|error|fault|[0-9.]+ us:)" "$log"
if [ $code -ne 0 ] || [ "${verdict#BIST PASS}" = "$verdict" ]; then
    fail "${verdict#BIST FAIL: }"
fi
echo "BIST netlist: PASS (${verdict#BIST PASS: }, in $netlist)"
