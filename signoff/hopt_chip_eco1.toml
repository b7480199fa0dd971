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

# ECO 1's own targets
# Two compares of an 8-bit label with 0x01 take three gates each (the bits that must be 0 into 4-input and
# 3-input NOR or AND gates, and a gate that joins them), and one OR puts them in front of the PLM term's buffer
# tree. Repair adds or resizes a cell only where an endpoint misses, and no cell of release 1.0 moves.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 7 new nets and the 17 that gain a pin (the PLM term, 8 bits of accepted_c2 and 8 of the expected C2) are
# routed again, the 11 nets of the clock trunk are routed whole again, and the router may move about one
# neighbouring wire for each of the 24 nets that it routes.
[[goal]]
figure = "nets_rerouted"
max = 59
