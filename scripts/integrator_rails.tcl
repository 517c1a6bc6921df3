# Chip rails over the block abstract

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set block_lef $::env(RAILS_LEF)
set out $::env(RAILS_OUT)
set config signoff/monreale_dmc.common.toml
set pdn_script flow/pdn.tcl
file mkdir $out

proc fail {message} {
    puts "integrator-rails: FAIL: $message"
    exit 1
}

foreach file [list $tech_lef $block_lef $config $pdn_script] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

# Read the rail pitch that the block's grid assumes
set file [open $pdn_script]
set text [read $file]
close $file
if {![regexp -line {^\s*set\s+chip_rail_pitch\s+([0-9.]+)} $text -> rail_pitch]} {
    fail "no chip_rail_pitch in $pdn_script"
}

# Read the technology and the abstract
read_lef $tech_lef
read_lef $block_lef
set db [ord::get_db]
set master [$db findMaster monreale_dmc]
if {$master eq "NULL"} {
    fail "$block_lef holds no macro monreale_dmc"
}
puts "integrator-rails: read $block_lef, macro [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"

# Create the chip
set die_width 2400.0
set die_height 2000.0
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip chip]
set die [odb::Rect]
$die init 0 0 [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
$block setDieArea $die
$block setCoreArea $die

# Place the block in the middle of the die
set block_x [format %.2f [expr {($die_width - [ord::dbu_to_microns [$master getWidth]]) / 2.0}]]
set block_y [format %.2f [expr {($die_height - [ord::dbu_to_microns [$master getHeight]]) / 2.0}]]
set inst [odb::dbInst_create $block $master u_dmc]
$inst setOrient R0
$inst setLocation [ord::microns_to_dbu $block_x] [ord::microns_to_dbu $block_y]
# odb names the DEF status FIXED as FIRM.
$inst setPlacementStatus FIRM
puts "integrator-rails: die $die_width x $die_height um, u_dmc placed FIXED at ($block_x, $block_y)"

# Connect the supplies
foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -inst_pattern u_dmc -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_dmc -pin_pattern {^VSS$} -ground
global_connect
foreach net_name {VDD VSS} {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "u_dmc has no $net_name pin to connect"
    }
}

# Build the TopMetal2 rails
# Rails run east to west, a VDD rail every rail_pitch from the block's lower edge and a
# VSS rail halfway between. The rail width is the chip's choice and not given by the
# block, so 10 um is assumed here. pdngen measures the offset to the centre of the
# first rail.
set rail_width 10.0
set rail_offset [format %.2f [expr {fmod($block_y, $rail_pitch)}]]
set rail_spacing [expr {$rail_pitch / 2.0 - $rail_width}]
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width $rail_width -pitch $rail_pitch \
    -spacing $rail_spacing -offset $rail_offset -starts_with POWER -extend_to_boundary
define_pdn_grid -macro -name block -instances u_dmc -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
puts "integrator-rails: TopMetal2 rails $rail_width um wide, pitch $rail_pitch um, first VDD rail at y = $rail_offset um"

# Collect the rails, the vias and the block pins
set origin_x [lindex [$inst getOrigin] 0]
set origin_y [lindex [$inst getOrigin] 1]
set rails {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set via_points($net_name) {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {$layers eq {TopMetal1 TopMetal2}} {
                    lassign [$sbox getViaXY] x y
                    lappend via_points($net_name) [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
                }
                continue
            }
            if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend rails [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set pins($net_name) {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend pins($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {![llength $rails]} {
    fail "pdngen drew no TopMetal2 rail"
}

# Check the rail positions against the block's assumption
set pitch_dbu [ord::microns_to_dbu $rail_pitch]
array set rail_count {VDD 0 VSS 0}
foreach rail $rails {
    lassign $rail net_name x_min y_min x_max y_max
    set center [expr {($y_min + $y_max) / 2 - $origin_y}]
    set phase [expr {$net_name eq "VDD" ? 0 : $pitch_dbu / 2}]
    if {($center - $phase) % $pitch_dbu != 0} {
        fail "$net_name rail at y = [ord::dbu_to_microns [expr {$center + $origin_y}]] um is off the block's rail pitch"
    }
    incr rail_count($net_name)
}

# Measure the TopMetal2 spacing
# The kit's TM2.bR asks for 5 um where one line is wider than 5 um and the two run side
# by side for more than 50 um. The tech LEF does not carry it, so it is measured here
# between every pair of rails, which all run east to west.
set wide [ord::microns_to_dbu 5.0]
set run_limit [ord::microns_to_dbu 50.0]
set min_spacing {}
foreach first $rails {
    foreach second $rails {
        if {$first eq $second} {
            continue
        }
        lassign $first first_net ax0 ay0 ax1 ay1
        lassign $second second_net bx0 by0 bx1 by1
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set gap [expr {max($by0, $ay0) - min($by1, $ay1)}]
        if {$run <= 0 || $gap < 0} {
            continue
        }
        if {$min_spacing eq "" || $gap < $min_spacing} {
            set min_spacing $gap
        }
        set width [expr {max($ay1 - $ay0, $by1 - $by0)}]
        if {$width > $wide && $run > $run_limit && $gap < $wide} {
            fail "TopMetal2 rails at y = [ord::dbu_to_microns $ay0] and [ord::dbu_to_microns $by0] um are [ord::dbu_to_microns $gap] um apart (TM2.bR 5 um)"
        }
    }
}
puts "integrator-rails: [llength $rails] rails reach a strap, the others were removed by pdngen as floating"
puts "integrator-rails: closest TopMetal2 spacing [ord::dbu_to_microns $min_spacing] um (TM2.bR 5 um)"

# Read the sign-off feed points
array set sources {VDD {} VSS {}}
set table ""
set file [open $config]
foreach line [split [read $file] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> table]} {
        continue
    }
    if {[string match {\]*} $line]} {
        set table ""
    }
    if {[info exists sources($table)] && [regexp {\["TopMetal1",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y]} {
        lappend sources($table) [format "%.2f %.2f" $x $y]
    }
}
close $file

# Count the crossings and their vias
puts ""
puts [format "%-5s %6s %6s %10s %10s %12s" net rails straps crossings vias sign-off]
foreach net_name {VDD VSS} {
    set crossings 0
    foreach rail $rails {
        lassign $rail rail_net rx0 ry0 rx1 ry1
        if {$rail_net ne $net_name} {
            continue
        }
        foreach pin $pins($net_name) {
            lassign $pin px0 py0 px1 py1
            set px0 [expr {$px0 + $origin_x}]
            set px1 [expr {$px1 + $origin_x}]
            set py0 [expr {$py0 + $origin_y}]
            set py1 [expr {$py1 + $origin_y}]
            if {min($rx1, $px1) > max($rx0, $px0) && min($ry1, $py1) > max($ry0, $py0)} {
                incr crossings
            }
        }
    }

    # Sort the vias by the pin that they land on
    set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set on_pin {}
    set shorts 0
    foreach point $via_points($net_name) {
        lassign $point x y
        foreach pin $pins($net_name) {
            lassign $pin px0 py0 px1 py1
            if {$x > $px0 && $x < $px1 && $y > $py0 && $y < $py1} {
                lappend on_pin [format "%.2f %.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                break
            }
        }
        foreach pin $pins($other_net) {
            lassign $pin px0 py0 px1 py1
            if {$x > $px0 && $x < $px1 && $y > $py0 && $y < $py1} {
                incr shorts
            }
        }
    }

    puts [format "%-5s %6d %6d %10d %10d %12d" $net_name $rail_count($net_name) [llength $pins($net_name)] \
        $crossings [llength $on_pin] [llength $sources($net_name)]]
    set counts($net_name) [list $crossings [llength $on_pin] [lsort $on_pin] [lsort $sources($net_name)] $shorts]
}
puts ""

# Judge the session
set result 0
foreach net_name {VDD VSS} {
    lassign $counts($net_name) crossings vias on_pin feed_points shorts
    if {$shorts} {
        puts "integrator-rails: FAIL: $shorts $net_name vias land on a pin of the other net"
        set result 1
    }
    if {$vias == 0} {
        puts "integrator-rails: FAIL: $net_name gets no TopMetal2 via on the block"
        set result 1
        continue
    }
    if {$vias != $crossings} {
        puts "integrator-rails: FAIL: $net_name has $crossings crossings but $vias vias"
        set result 1
    }
    if {$on_pin ne $feed_points} {
        set missing 0
        foreach point $feed_points {
            if {$point ni $on_pin} {
                incr missing
            }
        }
        set extra 0
        foreach point $on_pin {
            if {$point ni $feed_points} {
                incr extra
            }
        }
        puts "integrator-rails: FAIL: $net_name vias differ from the sign-off feed points ($missing points without a via, $extra vias without a point)"
        set result 1
    } else {
        puts "integrator-rails: $net_name vias match the [llength $feed_points] sign-off feed points of $config"
    }
}

write_def $out/chip.def
puts "integrator-rails: wrote $out/chip.def"
if {$result} {
    exit 1
}
puts "integrator-rails: PASS"
