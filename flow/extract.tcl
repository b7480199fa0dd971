# Parasitics of a routed database for the ECO stage, in a session that writes no database
source flow/backend_open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUTPUT)

# One copy for each corner, with the capacitance scaled as sign-off scales it (1.12 slow, 0.88 fast)
set scale {slow 1.12 typ 1 fast 0.88}
foreach corner $::env(CORNERS) {
    set input [open $::env(SPEF_OUTPUT)]
    set output [open [string map [list CORNER $corner] $::env(ECO_SPEF)] w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * [dict get $scale $corner]}] $unit"
            set found 1
            break
        }
        puts $output $line
    }
    if {!$found} {
        error "no *C_UNIT line in $::env(SPEF_OUTPUT)"
    }
    fcopy $input $output
    close $input
    close $output
}
