#!/bin/sh
# Scan shift through every chain of the hopt_chip netlist named by NETLIST, in Icarus at 25 MHz
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RUN_FOLDER:-$root/build/checks/scan_shift}
netlist=${NETLIST:-}
seconds=${SECONDS_LIMIT:-600}

fail() {
    echo "Scan shift: FAIL ($1)"
    exit 1
}

# Tools, kit and netlist
for tool in iverilog vvp timeout python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
    fail "PDK_ROOT does not hold the IHP kit"
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist: set NETLIST to the final netlist"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"
log=$build/scan_shift.log

# Chain lengths, traced in the netlist
python3 "$root/scripts/scan_chains.py" "$netlist" >"$build/chains.txt" 2>"$log" || fail "chains not traced: $(tail -n 1 "$log")"
lengths=$(awk '{printf " +length%d=%d", $1, $2}' "$build/chains.txt")

# Flip-flops and latches get 100 ps from clock to output in a copy of the cell models, because with none
# a register behind more clock buffers than its driver takes the new value in the same time step.
sed -e 's/^\(\s*\)buf (Q\(_N\)\{0,1\}, /\1buf #0.1 (Q\2, /' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$build/sg13g2_stdcell_delayed.v"
grep -q "buf #0.1 (Q, " "$build/sg13g2_stdcell_delayed.v" || fail "the flip-flop models were not found to delay"

# Build and run
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$build/scan_shift.vvp" "$root/scripts/scan_shift_tb.v" "$netlist" \
    "$build/sg13g2_stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/scripts/bondpad_70x70.v" >>"$log" 2>&1 ||
    fail "Icarus could not build it, see $log"
timeout "$seconds" vvp -n "$build/scan_shift.vvp" $lengths >>"$log" 2>&1
code=$?
[ $code -ne 124 ] || fail "no end within $seconds s, see $log"
verdict=$(grep "^SCAN " "$log" | tail -n 1)
[ -n "$verdict" ] || fail "the run printed no verdict (exit $code), see $log"
grep "^chain " "$log"
if [ $code -ne 0 ] || [ "${verdict#SCAN PASS}" = "$verdict" ]; then
    fail "${verdict#SCAN FAIL: }"
fi
echo "Scan shift: PASS (${verdict#SCAN PASS: }, in $netlist)"
