# Fill as grounded metal

# Add the metal fill of a fill_boxes.txt file to VSS as special wiring
# Fill floats, and OpenRCX ignores fill in the database and cannot model floating
# metal. Grounded, the fill gives an upper bound on every net's capacitance. Front-end
# fill (Activ, GatPoly) is counted and left out. Returns the special wire and a dict of
# boxes and area by layer.
proc fill_ground {block boxes_file} {
    set tech [$block getTech]
    set die [$block getDieArea]
    set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    set skipped_layers {Activ GatPoly}
    set counts [dict create]
    foreach name [concat $metal_layers $skipped_layers] {
        dict set counts $name boxes 0
        dict set counts $name area 0.0
    }
    set vss [$block findNet VSS]
    if {$vss eq "NULL"} {
        error "the database has no net VSS"
    }
    set wire [odb::dbSWire_create $vss ROUTED]
    set channel [open $boxes_file r]
    set number 0
    set lines 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} $line -> name x1 y1 x2 y2]} {
            close $channel
            error "malformed line $number of $boxes_file: $line"
        }
        if {$x1 >= $x2 || $y1 >= $y2} {
            close $channel
            error "empty rectangle on line $number of $boxes_file: $line"
        }
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            close $channel
            error "rectangle outside the die on line $number of $boxes_file: $line"
        }
        incr lines
        if {$name ni [concat $metal_layers $skipped_layers]} {
            close $channel
            error "unknown layer $name on line $number of $boxes_file"
        }
        dict set counts $name boxes [expr {[dict get $counts $name boxes] + 1}]
        dict set counts $name area [expr {[dict get $counts $name area] + ($x2 - $x1) * 1e-3 * ($y2 - $y1) * 1e-3}]
        if {$name in $skipped_layers} {
            continue
        }
        odb::dbSBox_create $wire [$tech findLayer $name] $x1 $y1 $x2 $y2 FILLWIRE
    }
    close $channel
    if {$lines == 0} {
        error "$boxes_file holds no rectangle"
    }
    return [list $wire $counts]
}
