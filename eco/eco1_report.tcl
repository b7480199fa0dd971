# Timing figures of a routed database on its extraction at the slow, typical and fast corners
source eco/eco1_timing.tcl
report_corners timing
report_electrical timing
report_plm timing
