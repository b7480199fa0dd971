#!/bin/sh
# A netlist in which the first scan flop listed has its scan enable tied low, for the scan shift to reject
# Usage: tests/cases/bad_scan_netlist.sh NETLIST BAD_NETLIST
set -eu
sed -e "0,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'b0)/" "$1" >"$2"
test "$(grep -c "\.SCE(1'b0)" "$2")" -eq 1
