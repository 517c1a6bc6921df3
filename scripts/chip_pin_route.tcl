# Chip routes to the block's signal pins

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set block_lef $::env(PIN_ROUTE_LEF)
set out $::env(PIN_ROUTE_OUT)
set tracks_script flow/make_tracks.tcl
set expected_pins 270
file mkdir $out

proc fail {message} {
    puts "chip-pin-route: FAIL: $message"
    exit 1
}

foreach file [list $tech_lef $cell_lef $block_lef $tracks_script] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

# Run one tool step, keep its messages and note an error instead of stopping
proc run_step {name command} {
    global step_log step_failed
    puts "chip-pin-route: running $name"
    set start [clock seconds]
    set step_failed($name) [catch {tee -variable captured [list uplevel #0 $command]} message]
    set step_log($name) $captured
    if {$step_failed($name)} {
        puts "chip-pin-route: $name stopped with $message"
    }
    puts "chip-pin-route: $name took [expr {[clock seconds] - $start}] s"
}

# Read the technology, the cells and the abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
set db [ord::get_db]
set master [$db findMaster monreale_dmc]
if {$master eq "NULL"} {
    fail "$block_lef holds no macro monreale_dmc"
}
set block_width [$master getWidth]
set block_height [$master getHeight]
puts "chip-pin-route: read $block_lef, macro [ord::dbu_to_microns $block_width] x [ord::dbu_to_microns $block_height] um"

# Create the chip
set die_width [ord::microns_to_dbu 2400.0]
set die_height [ord::microns_to_dbu 2000.0]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip chip]
set die [odb::Rect]
$die init 0 0 $die_width $die_height
$block setDieArea $die
$block setCoreArea $die

# Place the block in the middle, on the track grid
# The chip takes the block's own tracks (0.48 um in x, 0.42 um in y from the origin),
# and the block is moved to a multiple of both pitches, so its pins stay on the tracks.
set step_x [ord::microns_to_dbu 0.48]
set step_y [ord::microns_to_dbu 0.42]
set block_x [expr {($die_width - $block_width) / 2 / $step_x * $step_x}]
set block_y [expr {($die_height - $block_height) / 2 / $step_y * $step_y}]
set inst [odb::dbInst_create $block $master u_dmc]
$inst setOrient R0
$inst setLocation $block_x $block_y
# odb names the DEF status FIXED as FIRM.
$inst setPlacementStatus FIRM
puts "chip-pin-route: die 2400 x 2000 um, u_dmc placed FIXED at ([ord::dbu_to_microns $block_x], [ord::dbu_to_microns $block_y])"

# Collect the signal pins
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins $mterm
    }
}
puts "chip-pin-route: [llength $signal_pins] signal pins on the block"

# Bring every signal pin out to a chip pin on the facing die edge
# The chip pin takes the layer, width and depth of the block pin and lines up with it,
# so that each route runs straight across the gap and enters the block pin from outside.
set block_x1 [expr {$block_x + $block_width}]
set block_y1 [expr {$block_y + $block_height}]
array set edge_count {north 0 south 0 east 0 west 0 none 0}
set pin_boxes {}
foreach mterm $signal_pins {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $block_x}] \
                    [expr {[$box yMin] + $block_y}] [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
            }
        }
    }
    if {[llength $boxes] != 1} {
        puts "chip-pin-route: pin $name has [llength $boxes] shapes, expected one"
        incr edge_count(none)
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    set depth_x [expr {$x1 - $x0}]
    set depth_y [expr {$y1 - $y0}]
    if {$y1 == $block_y1} {
        set edge north
        set chip_box [list $x0 [expr {$die_height - $depth_y}] $x1 $die_height]
    } elseif {$y0 == $block_y} {
        set edge south
        set chip_box [list $x0 0 $x1 $depth_y]
    } elseif {$x1 == $block_x1} {
        set edge east
        set chip_box [list [expr {$die_width - $depth_x}] $y0 $die_width $y1]
    } elseif {$x0 == $block_x} {
        set edge west
        set chip_box [list 0 $y0 $depth_x $y1]
    } else {
        puts "chip-pin-route: pin $name is not on the block edge"
        incr edge_count(none)
        continue
    }
    incr edge_count($edge)

    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] {*}$chip_box
    $bpin setPlacementStatus PLACED
    [$inst findITerm $name] connect $net
    dict set pin_boxes $name [list [list $layer $x0 $y0 $x1 $y1] [list $layer {*}$chip_box]]
}
puts "chip-pin-route: chip pins north $edge_count(north), east $edge_count(east), west $edge_count(west), south $edge_count(south), off the edge $edge_count(none)"

# Make the chip tracks
source $tracks_script

# Route
set_routing_layers -signal Metal2-Metal5
run_step global_route {global_route -verbose}
set drc_report $out/drc.rpt
file delete $drc_report
run_step detailed_route [list detailed_route -output_drc $drc_report \
    -droute_end_iter 20 -verbose 1]
write_db $out/chip.odb

# Sort the router's messages
# Two warnings come with every run and are harmless here: DRT-0349 on the kit's
# LEF58_ENCLOSURE rules, and GRT-0300 because no timing is loaded. Any other warning
# fails, so that a new message gets read.
set harmless {DRT-0349 GRT-0300}
set tool_errors 0
set router_access 0
set other_warnings {}
foreach name {global_route detailed_route} {
    incr tool_errors $step_failed($name)
    foreach line [split $step_log($name) "\n"] {
        if {![regexp {^\[(WARNING|ERROR) (\w+-\d+)\]} $line -> severity id]} {
            continue
        }
        if {$severity eq "ERROR"} {
            incr tool_errors
        }
        if {[regexp -nocase {access} $line]} {
            incr router_access
            puts "chip-pin-route: FAIL: pin access: $line"
        } elseif {$severity eq "WARNING" && $id ni $harmless} {
            lappend other_warnings $line
        }
    }
}
if {![regexp {#macroNoAp\s*=\s*(\d+)} $step_log(detailed_route) -> pins_without_access]} {
    puts "chip-pin-route: the router reported no access point count"
    set pins_without_access unknown
    incr tool_errors
}

# Collect the block's obstructions by layer
set tech [$db getTech]
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [expr {[$box xMin] + $block_x}] \
        [expr {[$box yMin] + $block_y}] [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
}

# Give the spacing that two shapes need on one layer
proc needed_spacing {layer first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {![$layer hasV55SpacingRules]} {
        return [$layer getSpacing]
    }
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    set run [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0), min($ay1, $by1) - max($ay0, $by0))}]
    return [$layer findV55Spacing $width $run]
}

# Give the distance between two rectangles, 0 where they touch or overlap
proc distance {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set gap_x [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {sqrt(double($gap_x) * $gap_x + double($gap_y) * $gap_y)}]
}

# Check the clearance of every pin from its own layer's obstruction
# OpenROAD's router waives a short to an obstruction where the short lies on the net's
# own pin, so it routes an abstract whose obstruction covers the pins without a marker.
# A router that honours the obstruction needs the layer's spacing between the two, so
# that spacing is measured here.
set obstructed_pins 0
dict for {name boxes} $pin_boxes {
    lassign [lindex $boxes 0] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set pin [list $x0 $y0 $x1 $y1]
    set closest ""
    foreach rect [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
        set gap [distance $pin $rect]
        set needed [needed_spacing $layer $pin $rect]
        if {$gap < $needed && ($closest eq "" || $gap < [lindex $closest 0])} {
            set closest [list $gap $needed]
        }
    }
    if {$closest ne ""} {
        incr obstructed_pins
        lassign $closest gap needed
        if {$obstructed_pins <= 10} {
            puts [format "chip-pin-route: FAIL: pin access: %s lies %.3f um from the %s obstruction, %.3f um needed" \
                $name [ord::dbu_to_microns [expr {round($gap)}]] $layer_name [ord::dbu_to_microns $needed]]
        }
    }
}
if {$obstructed_pins > 10} {
    puts "chip-pin-route: [expr {$obstructed_pins - 10}] more pins too close to an obstruction"
}

# Give the shapes of a routed wire
proc wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set half [expr {[$layer getWidth] / 2}]
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint_ext]
            } else {
                set point [concat [$decoder getPoint] $half]
            }
            if {[llength $previous]} {
                lassign $previous xa ya ea
                lassign $point xb yb eb
                if {$xa > $xb || $ya > $yb} {
                    lassign [list $xb $yb $eb $xa $ya $ea] xa ya ea xb yb eb
                }
                if {$ya == $yb} {
                    lappend shapes [list [$layer getName] [expr {$xa - $ea}] [expr {$ya - $half}] \
                        [expr {$xb + $eb}] [expr {$yb + $half}] {}]
                } else {
                    lappend shapes [list [$layer getName] [expr {$xa - $half}] [expr {$ya - $ea}] \
                        [expr {$xb + $half}] [expr {$yb + $eb}] {}]
                }
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $previous x y
            set group [llength $shapes]
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "ROUTING"} {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $group]
                }
            }
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign $previous x y
            lassign [$decoder getRect] dx0 dy0 dx1 dy1
            lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] {}]
        }
    }
    return $shapes
}

# Check that each route joins its chip pin to its block pin
# Shapes on one layer join where they touch, and the boxes of one via join each other.
set unrouted 0
dict for {name boxes} $pin_boxes {
    set net [$block findNet $name]
    set wire [$net getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    lappend shapes [concat [lindex $boxes 0] block] [concat [lindex $boxes 1] chip]
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] layer_a ax0 ay0 ax1 ay1 group_a
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] layer_b bx0 by0 bx1 by1 group_b
            set joined [expr {$group_a ne "" && $group_a eq $group_b}]
            if {!$joined && $layer_a eq $layer_b} {
                set joined [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
            }
            if {$joined} {
                set root_a $i
                while {$parent($root_a) != $root_a} {
                    set root_a $parent($root_a)
                }
                set root_b $j
                while {$parent($root_b) != $root_b} {
                    set root_b $parent($root_b)
                }
                set parent($root_a) $root_b
            }
        }
    }
    set roots {}
    foreach index [list [expr {$count - 2}] [expr {$count - 1}]] {
        while {$parent($index) != $index} {
            set index $parent($index)
        }
        lappend roots $index
    }
    array unset parent
    if {[lindex $roots 0] != [lindex $roots 1]} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "chip-pin-route: FAIL: unrouted: $name ([expr {$count - 2}] wire shapes do not join the chip pin to the block pin)"
        }
    }
}

# Count the markers
set markers unknown
if {[file isfile $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
} else {
    puts "chip-pin-route: the router wrote no DRC report $drc_report"
    incr tool_errors
}
if {!$step_failed(detailed_route) && $markers ne "unknown" && [detailed_route_num_drvs] != $markers} {
    puts "chip-pin-route: $drc_report holds $markers markers, the router counted [detailed_route_num_drvs]"
    incr tool_errors
}

# Report
set pin_count [llength $signal_pins]
set access_failures [expr {$router_access + $obstructed_pins + ($pins_without_access eq "unknown" ? 0 : $pins_without_access)}]
set lines [list \
    "signal pins $pin_count, expected $expected_pins" \
    "pins off the block edge $edge_count(none)" \
    "unrouted nets $unrouted" \
    "pin access failures $access_failures (router messages $router_access, pins without access point $pins_without_access, pins too close to an obstruction $obstructed_pins)" \
    "DRC markers $markers ($drc_report)" \
    "tool errors $tool_errors, other warnings [llength $other_warnings]"]
foreach line $other_warnings {
    puts "chip-pin-route: FAIL: warning: $line"
}
set file [open $out/report.txt w]
puts $file "# Generated by scripts/chip_pin_route.tcl from $block_lef"
foreach line $lines {
    puts "chip-pin-route: $line"
    puts $file $line
}
close $file
puts "chip-pin-route: wrote $out/report.txt"

# Judge the session
set result 0
if {$pin_count != $expected_pins || $edge_count(none)} {
    puts "chip-pin-route: FAIL: $pin_count signal pins, $edge_count(none) off the edge, expected $expected_pins on the edge"
    set result 1
}
if {$unrouted} {
    puts "chip-pin-route: FAIL: $unrouted unrouted nets"
    set result 1
}
if {$access_failures || $pins_without_access eq "unknown"} {
    puts "chip-pin-route: FAIL: $access_failures pin access failures"
    set result 1
}
if {$markers ne "0"} {
    puts "chip-pin-route: FAIL: $markers DRC markers"
    set result 1
}
if {$tool_errors || [llength $other_warnings]} {
    puts "chip-pin-route: FAIL: $tool_errors tool errors, [llength $other_warnings] other warnings"
    set result 1
}
if {$result} {
    exit 1
}
puts "chip-pin-route: PASS, $pin_count pins routed from the die edge"
