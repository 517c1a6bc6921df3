# Monreale-DMC wire parasitics

# Layer values by corner
# Resistance in kohm/um and capacitance in pF/um. They were fitted to sign-off's
# nominal extraction of run 7 against the routed wires (Metal1 to Metal5: 0.689,
# 0.454, 0.447, 0.434, 0.442 ohm/um and 0.091, 0.140, 0.166, 0.135, 0.173 fF/um),
# with capacitance times 1.12 at the slow corner and 0.88 at the fast one, as
# sign-off scales it. Both are then divided by 1.08, because the global router's
# guides run about 15% longer than the routed wires.
set ::layer_values {
    slow {
        Metal1 {6.3769e-04 9.4657e-05}
        Metal2 {4.2074e-04 1.4469e-04}
        Metal3 {4.1352e-04 1.7225e-04}
        Metal4 {4.0222e-04 1.3959e-04}
        Metal5 {4.0917e-04 1.7969e-04}
    }
    fast {
        Metal1 {6.3769e-04 7.4380e-05}
        Metal2 {4.2074e-04 1.1369e-04}
        Metal3 {4.1352e-04 1.3533e-04}
        Metal4 {4.0222e-04 1.0969e-04}
        Metal5 {4.0917e-04 1.4119e-04}
    }
}

# Via resistance per cut, as sign-off sets it
set ::via_values {Via1 20.0e-03 Via2 20.0e-03 Via3 20.0e-03 Via4 20.0e-03 TopVia1 4.0e-03 TopVia2 2.2e-03}

# Placement wire values by corner
# These are the fitted layer values averaged over run 7's routed length, without
# the length correction. The placement estimate counts no vias, and folding them
# into the resistance read the failing scan hops 55 to 75 ps long.
set ::wire_values {
    slow {signal {4.497e-04 1.7173e-04} clock {4.480e-04 1.7509e-04}}
    fast {signal {4.497e-04 1.3493e-04} clock {4.480e-04 1.3757e-04}}
}

proc apply_layer_values {corner options} {
    dict for {layer values} [dict get $::layer_values $corner] {
        set_layer_rc -layer $layer {*}$options -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    dict for {via resistance} $::via_values {
        set_layer_rc -via $via {*}$options -resistance $resistance
    }
    dict for {kind values} [dict get $::wire_values $corner] {
        set_wire_rc -$kind {*}$options -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
}

# Apply slow values everywhere
# Without -corner they also go to the database layers and to a session that has
# one default corner.
apply_layer_values slow {}

# Apply fast values to the fast corner
if {[sta::find_scene fast] ne "NULL"} {
    apply_layer_values fast {-corner fast}
}
