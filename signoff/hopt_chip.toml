# Dauphin-HOPT chip, flat, as built by the flow in flow/
include = "signoff/hopt_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/backend/6_final.odb"
gds = "build/backend/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the functional ones after synthesis and the chains are stitched after global placement"

# Outline fixed at RTL freeze (commit 71194e3): die 1,888 x 4,680 um, core 1,127.5 x 3,916.1 um at 52%
[[goal]]
figure = "die_area_um2"
max = 8836000

[[goal]]
figure = "core_area_um2"
max = 4416000
