# Release 1.1: ECO 1 on the layout of release 1.0, as built by eco/eco1.mk
include = ["signoff/hopt_chip_eco1.limits.toml", "signoff/hopt_chip_common.toml"]
design = "eco/eco1_design.json"
patience = 4

[vars]
final = "build/eco1/backend/6_final"

# synth is the patched RTL synthesised by the released flow, which the final netlist must equal
[files]
synth = "build/eco1/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# The ECO starts from release 1.0's final database as make rebuilds it from the frozen files. Filler cells
# under the new gates go, which the check does not count as a change.
[frozen]
start = "build/backend/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "core_area_um2"
max = 4416000
