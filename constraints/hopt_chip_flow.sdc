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
