# Dauphin-HOPT chip, flat: pad ring, core logic and eleven SRAMs
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # ceiling: twice the planned 33,000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times the workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 12.86              # 77.76 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "tx_clk_out"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.35]

# Scan shift, 25 MHz on every clock pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Receive bus, timed to rx_clk at its pin
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [1.0, 5.8]

[[timing.port]]
name = "rx_j0"
modes = ["func"]
input_ns = [1.0, 5.8]

# Transmit bus, timed to tx_clk_out at its pin
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 6.4]
load_ff = 8000

[[timing.port]]
name = "tx_spe*"
modes = ["func"]
output_ns = [0.0, 6.4]
load_ff = 8000

[[timing.port]]
name = "tx_j1*"
modes = ["func"]
output_ns = [0.0, 6.4]
load_ff = 8000

[[timing.port]]
name = "tx_clk_out"
modes = ["func"]
load_ff = 8000

# SPI, sampled by clk
[[timing.port]]
name = "spi_sck"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 3.1]

[[goal]]
figure = "bench_peak_words_per_kcycle"
min = 1000

# Outline at RTL freeze: 52% utilization of cells and macros gives a core of 1,127.5 x 3,916.1 um and a die of 1,888 x 4,680 um
[[goal]]
figure = "die_area_um2"
max = 8836000
