# Fill keep-out shapes

foreach name {FILL_ODB FILL_KEEPOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fill-keepout: FAIL: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(FILL_ODB)]} {
    puts "fill-keepout: FAIL: missing file $::env(FILL_ODB)"
    exit 1
}
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "fill-keepout: read $::env(FILL_ODB)"

# Collect boxes by class and layer
set boxes [dict create]
proc add_box {class layer x0 y0 x1 y1} {
    global boxes
    dict lappend boxes $class [list $layer $x0 $y0 $x1 $y1]
}

# Transform a master box into the block
proc place_box {inst box} {
    lassign [$inst getOrigin] ox oy
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        MX { return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
        MY { return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
        R180 { return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
        default {
            puts "fill-keepout: FAIL: [$inst getName] has orientation [$inst getOrient], which is not handled"
            exit 1
        }
    }
}

# Add the pin shapes of one instance terminal
proc add_iterm {class iterm} {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                add_box $class [$layer getName] {*}[place_box $inst $box]
            }
        }
    }
}

# Add the routed shapes of one net, and return its wire length
proc add_net {class net} {
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set frame [$via getBBox]
                    set dx [expr {[$shape xMin] - [$frame xMin]}]
                    set dy [expr {[$shape yMin] - [$frame yMin]}]
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getType] eq "ROUTING"} {
                            add_box $class [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
                        }
                    }
                } else {
                    set x0 [$shape xMin]
                    set y0 [$shape yMin]
                    set x1 [$shape xMax]
                    set y1 [$shape yMax]
                    add_box $class [[$shape getTechLayer] getName] $x0 $y0 $x1 $y1
                    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        add_iterm $class $iterm
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_box $class [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $length
}

# Find the clock network
# Nets marked CLOCK by the tree builder are joined by a walk back from every clock pin
# of a register or macro through buffers, inverters and clock gates, which also catches
# the nets ahead of the first tree buffer and any net that the builder left unmarked.
set clock_nets [dict create]
set marked 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] $net
        incr marked
    }
}
set pending {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set seen [dict create]
set traced 0
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set seen [$net getName] 1
    incr traced
    dict set clock_nets [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inputs {}
    set clock_inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend clock_inputs [$iterm getNet]
            }
        }
    }
    if {[llength $clock_inputs]} {
        lappend pending {*}$clock_inputs
    } elseif {[llength $inputs] == 1} {
        lappend pending {*}$inputs
    }
}
puts "fill-keepout: clock nets: $marked marked CLOCK, $traced reached from clock pins, [dict size $clock_nets] in all"

# Collect the SRAM read nets and the listed nets
set macros {}
set read_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            dict set read_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
set critical_nets [dict create]
if {[info exists ::env(FILL_CRITICAL_NETS)] && $::env(FILL_CRITICAL_NETS) ne ""} {
    if {![file isfile $::env(FILL_CRITICAL_NETS)]} {
        puts "fill-keepout: FAIL: missing file $::env(FILL_CRITICAL_NETS)"
        exit 1
    }
    set stream [open $::env(FILL_CRITICAL_NETS)]
    foreach line [split [read $stream] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "fill-keepout: FAIL: no net $name (from $::env(FILL_CRITICAL_NETS))"
            exit 1
        }
        dict set critical_nets $name $net
    }
    close $stream
}
puts "fill-keepout: [llength $macros] macros, [dict size $read_nets] SRAM read nets, [dict size $critical_nets] listed nets"
if {[dict size $clock_nets] == 0 || [llength $macros] == 0 || [dict size $read_nets] == 0} {
    puts "fill-keepout: FAIL: no clock net, macro or SRAM read net found"
    exit 1
}

# Add the net shapes by class
# A clock net driven by a macro output stays in the clock class.
set lengths [dict create clock 0 sram_read 0 critical 0]
set counts [dict create clock 0 sram_read 0 critical 0]
foreach {class nets} [list clock $clock_nets sram_read $read_nets critical $critical_nets] {
    dict for {name net} $nets {
        if {$class ne "clock" && [dict exists $clock_nets $name]} {
            continue
        }
        dict incr lengths $class [add_net $class $net]
        dict incr counts $class
    }
}

# Add the signal pins of the block, macro outlines and macro signal pins
# The supply pins are the power straps themselves, which keep their drawn spacing.
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_box block_pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    incr pins
}
foreach inst $macros {
    set box [$inst getBBox]
    add_box macro ALL [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            add_iterm macro_pin $iterm
        }
    }
}

# Write the keep-out file
set die [$block getDieArea]
set stream [open $::env(FILL_KEEPOUT) w]
puts $stream "# Fill keep-out of [$block getName]"
puts $stream "# Written by scripts/fill_keepout.tcl (make fill, make grade-fill) from $::env(FILL_ODB)"
puts $stream "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach class {clock sram_read critical block_pin macro macro_pin} {
    set area 0.0
    set shapes 0
    if {[dict exists $boxes $class]} {
        foreach entry [dict get $boxes $class] {
            puts $stream "$class [join $entry { }]"
            lassign $entry layer x0 y0 x1 y1
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
            incr shapes
        }
    }
    set summary "$shapes shapes, [format %.0f [expr {$area / $dbu / $dbu}]] um2"
    if {[dict exists $counts $class]} {
        set summary "[dict get $counts $class] nets, [format %.1f [expr {[dict get $lengths $class] / double($dbu)}]] um of wire, $summary"
    }
    puts $stream "# $class: $summary"
    puts "fill-keepout: $class: $summary"
}
puts "fill-keepout: block pins: $pins signal ports"
close $stream
puts "fill-keepout: wrote $::env(FILL_KEEPOUT)"
