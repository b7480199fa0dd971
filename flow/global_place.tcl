# Global placement, once the constraints and supplies have passed their checks
source flow/open.tcl

source flow/checks.tcl
check_constraints
check_supplies

# Placement
# The cells fill about a third of the free rows. A target density of 0.6 keeps related logic together instead of spreading it over the core.
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density 0.6 -timing_driven -routability_driven

write_db $::env(STAGE_OUTPUT)
