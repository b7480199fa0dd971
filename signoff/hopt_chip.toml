# Dauphin-HOPT chip, flat, as built by the flow in flow/
include = ["signoff/hopt_chip.limits.toml", "signoff/hopt_chip_common.toml"]
design = "design.json"
patience = 4

# The final views; -D final=build/flow/3_3_placed reads a placed database for the netlist checks
[vars]
final = "build/backend/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Core outline fixed at RTL freeze (commit 71194e3): 1,127.5 x 3,916.1 um at 52%; the die's goal is in the limits
[[goal]]
figure = "core_area_um2"
max = 4416000
