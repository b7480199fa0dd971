# Constraints that the flow works to: the functional mode with scan_en free
source constraints/hopt_chip_func.sdc

# Scan enable
# Both modes hold scan_en by case analysis, which would hide its 14,000 loads from the repairs, so the flow frees it.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]
# scan_en changes only while the clocks stand still, so one core period is enough to size its buffer tree.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en]
# A static control needs no hold check.
set_false_path -hold -from [get_ports scan_en]

# Scan inputs
# In shift mode rx_data[13:0] feed the first flops of the clk chains and are timed to clk at the pin, behind the
# clk tree's latency; in function they are timed to rx_clk, whose tree is short. The flow works in function, so
# without these the hold repair never sees the shift paths (-1.19 ns at the slow corner, runs/signoff.rst). The
# -min budget is the shift mode's. Hold between clk and rx_clk is cut below, so this adds only the paths from
# these ports to clk flops, which are the scan inputs of the chains.
set scan_inputs [get_ports {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6]
    rx_data[7] rx_data[8] rx_data[9] rx_data[10] rx_data[11] rx_data[12] rx_data[13]}]
set_input_delay -clock clk -min 1.0 -add_delay $scan_inputs
# Each chain's scan input enters through an AND gate with scan_en (flow/scan_stitch.tcl), so in function, where
# scan_en is 0, no path runs from these pins to a scan input. With scan_en free here, the functional receive
# budget (5.8 ns after rx_clk) would still reach them, and the hold repair would not add the delay that shift
# mode needs without breaking that setup. Shift mode's own setup budget is 40 ns.
# Before scan insertion there are no scan inputs.
set scan_pins [get_pins -hierarchical -filter "direction == input" */SCD]
if {[llength $scan_pins]} {
    set_false_path -setup -from $scan_inputs -to $scan_pins
}
