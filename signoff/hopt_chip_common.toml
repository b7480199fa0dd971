# Settings of hopt_chip that every release shares: corners, modes, macros, port timing, crossings and scan

# pad cells' timing at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The IHP extra rules run on one core, and with them the deck took 2 h 51 min on the second pass's layout. A
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/hopt_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hopt_chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Pad-side drivers and board loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
load_ff = 5000

# The transmit pads drive 8 pF and spi_miso 5 pF of board, over the pads' own 2.1 pF limit but inside their
# delay tables, which reach 15 pF
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_spi_miso/pad"]
reason = "board loads of the transmit bus, its clock and spi_miso lie above the output pad's Liberty limit and inside its tables"

# Scan shift keeps the functional port budgets
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [1.0, 5.8]

[[timing.port]]
name = "rx_j0"
modes = ["shift"]
input_ns = [1.0, 5.8]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 6.4]
load_ff = 8000

[[timing.offset]]
name = ["u_core/u_spi/miso_reg*", "u_core/u_spi/miso_en_reg*"]
reason = "MISO data and enable take a short branch from the clock root beside the pad, so that spi_miso meets its pin budget"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.wr_gray", "u_core.u_rx_fifo.rd_gray", "u_core.u_tx_fifo.wr_gray", "u_core.u_tx_fifo.rd_gray",
        "u_core.u_rx_fifo.wr_binary[4]", "u_core.u_rx_fifo.rd_binary[4]"]
reason = "Gray-coded FIFO pointers, two flops on the other side; synthesis merges the top binary bit with the equal Gray bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.overflow_toggle", "u_core.u_tx_fifo.overflow_toggle", "u_core.u_tx_fifo.underflow_toggle",
        "u_core.u_rx_clock_monitor.activity_toggle", "u_core.u_tx_clock_monitor.activity_toggle",
        "u_core.u_tx_fifo.drained_toggle"]
reason = "event toggles, held until the next event, which comes many destination cycles later"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tx_fifo.running"]
reason = "level flag of the transmit FIFO's read side, read as status in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "SPI pins, asynchronous to clk, each through a two-flop synchroniser; SCK is sampled at more than 4 times its rate and MOSI and chip select are held across the sampled edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset_ctrl.rx_hold", "u_core.u_reset_ctrl.tx_hold"]
reason = "the chip reset and the clk-domain line resets are asserted at once and released through a reset synchroniser in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.memory"]
to = ["u_core.u_rx_fifo.rd_data", "u_core.u_rx_fifo.rd_j0"]
reason = "FIFO words are read only below the synchronised write pointer, so a word is stable for cycles before it is read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tx_fifo.memory"]
to = ["u_core.u_tx_fifo.tx_data", "u_core.u_tx_fifo.tx_j1", "u_core.u_tx_fifo.tx_spe"]
reason = "FIFO words are read only below the synchronised write pointer, so a word is stable for cycles before it is read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the functional ones after synthesis and the chains are stitched after global placement"

