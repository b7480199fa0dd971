# Clock-domain crossings and the asynchronous reset, alike in both modes, with the periods that the mode sets

# Receive FIFO, rx_clk to clk
# A word is read only after the synchronised write pointer covers it, and status crosses through hopt_sync, so one clk period bounds every path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
# The bound above stands in for hold, which has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]

# Receive FIFO read pointer and receive reset, clk to rx_clk
# Both cross through hopt_sync or hopt_reset_sync, so one rx_clk period bounds them.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
# The bound above stands in for hold between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# Transmit FIFO, clk to tx_clk
# A word is read only after the synchronised write pointer covers it, and control crosses through hopt_sync, so one tx_clk period bounds every path.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tx_clk]
# The bound above stands in for hold between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tx_clk]

# Transmit FIFO read pointer and status, tx_clk to clk
# Both cross through hopt_sync, so one clk period bounds them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk]
# The bound above stands in for hold between unrelated clocks.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk]

# Gray pointers
# A Gray pointer changes at most once a launch cycle, so all its bits must land within the shorter of the two
# periods less the launch tree's skew, or a synchroniser could take two changes at once. The bound is set from
# the launching clock to the pointer synchronisers' first stages, so that it holds whatever name synthesis keeps
# for a pointer bit (it merges each receive pointer's top Gray bit with the equal binary bit).
set launch_skew 0.3
set gray_bound [expr {min($clk_period, $line_period) - $launch_skew}]
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells u_core/u_rx_fifo/u_sync_wr_gray/stage1*]
# The receive read pointer, clk to rx_clk
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_core/u_rx_fifo/u_sync_rd_gray/stage1*]
# The transmit write pointer, clk to tx_clk
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_core/u_tx_fifo/u_sync_wr_gray/stage1*]
# The transmit read pointer, tx_clk to clk
set_max_delay $gray_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_cells u_core/u_tx_fifo/u_sync_rd_gray/stage1*]

# Reset
# rst_n asserts every domain's reset at once and is released through hopt_reset_sync, so its paths need a bound of the shortest period only.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The bound above stands in for removal, which the synchronous release covers.
set_false_path -hold -from [get_ports rst_n]
