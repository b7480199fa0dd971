# The previous stage's database with the constraints of a built clock tree
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Forwarded clock
# With both corners in one session, tx_clk_out's latency mixes them (slow data against a fast strobe), so repair
# would pad the transmit bus for hold misses that no single corner has. Its ports are timed one corner at a
# time by flow/forwarded_clock.tcl instead.
set_false_path -to [get_ports {tx_data[*] tx_spe[*] tx_j1[*]}]

source flow/report.tcl
