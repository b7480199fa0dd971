# Wire and via parasitics for the flow's estimates, in place of the platform's
# The platform's values (setRC.tcl) give Metal5 0.086 fF/um, Metal2 2.5 ohm/um and 2 ohm a via. A least-squares
# fit of each net's extracted capacitance and resistance (sign-off's typical SPEF of the second-pass layout)
# against its routed length on each layer and its via count gives the figures below, within 1.2% of the
# extracted total (scripts/fit_layer_rc.py, runs/layer_rc.rst). With the platform's values, global routing saw
# the long nets of the register block at half their capacitance and the repairs left them to small drivers: -0.065 ns
# at global route and -3.20 ns at sign-off. Sign-off's slow and fast corners take the capacitance
# times 1.12 and 0.88, and so do these.
set layer_capacitance {Metal2 1.538e-4 Metal3 1.781e-4 Metal4 1.785e-4 Metal5 1.969e-4}
set layer_resistance {Metal2 4.383e-4 Metal3 4.412e-4 Metal4 4.385e-4 Metal5 4.407e-4}
# Each cut as the technology LEF gives it
set cut_resistance {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
# Before global routing a net is its Steiner tree: 0.188 fF/um and 2.69 ohm/um take in the fit's via every 8.9 um.
set wire_capacitance 1.88e-4
set wire_resistance 2.69e-3
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

foreach corner $::env(CORNERS) {
    set scale [dict get $capacitance_scale $corner]
    dict for {layer capacitance} $layer_capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_resistance $layer] \
            -capacitance [expr {$capacitance * $scale}]
    }
    dict for {via resistance} $cut_resistance {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
    set_wire_rc -corner $corner -clock -resistance $wire_resistance -capacitance [expr {$wire_capacitance * $scale}]
}
