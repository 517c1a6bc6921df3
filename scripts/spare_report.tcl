# Spare cell report

set ::report_name spare-report
source [file dirname [info script]]/report_common.tcl

set odb [setting SPARE_ODB ""]
set report_file [setting SPARE_REPORT runs/spares.txt]
set reach [setting SPARE_REACH 400]
set case [setting SPARE_CASE ""]
if {![file exists $odb]} {
    fail "missing file $odb"
}
puts "spare-report: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Apply a fault case to the database
if {$case ne ""} {
    puts "spare-report: applying case $case"
    source $case
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_center {object} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A spare is in use once one of its outputs drives a load
proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

proc tie_master {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    return [expr {[string match sg13g2_tie* $master] ? $master : ""}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Collect the spares by cluster and kind
# An unused spare has every input tied and its outputs open. A used spare is judged as a
# functional cell, and its tied inputs are listed rather than failed, because a patch may
# tie an input on purpose. RESET_B tied high is not listed, since every register has it.
set clusters [dict create]
set kinds [dict create]
set areas [dict create]
set logic_spares [dict create]
set used_spares [dict create]
set used {}
set tied_inputs [dict create]
set tie_loads {}
set problems {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} {
        continue
    }
    set master [$inst getMaster]
    set kind [string map {sg13g2_ ""} [$master getName]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict lappend clusters $cluster [center $inst]
    dict incr kinds $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
    set tie [string match sg13g2_tie* [$master getName]]
    set in_use [expr {!$tie && [drives_load $inst]}]
    if {!$tie} {
        dict incr logic_spares "$cluster $kind"
        dict incr used_spares "$cluster $kind" $in_use
    }
    if {$in_use} {
        lappend used $inst
    }
    if {![$inst isPlaced]} {
        lappend problems "$name is not placed"
    }
    if {!$in_use && $flop && [$inst isDoNotTouch]} {
        lappend problems "$name is a flip-flop with dont_touch"
    }
    if {!$in_use && !$flop && ![$inst isDoNotTouch]} {
        lappend problems "$name has no dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {$net eq "NULL"} {
                lappend problems "$name/[[$iterm getMTerm] getName] has no supply"
            }
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$tie && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
                        lappend tie_loads "$name [plain_name [$load getInst]]/[[$load getMTerm] getName]"
                    }
                }
            }
            if {$tie || $in_use} {
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend problems "$name/$pin drives a load"
            }
            continue
        }
        if {$net eq "NULL"} {
            lappend problems "$name/$pin is open"
            continue
        }
        if {$flop && $pin eq "CLK"} {
            if {[$net getSigType] ne "CLOCK"} {
                lappend problems "$name/CLK is not on a clock net"
            }
            continue
        }
        set tie_cell [tie_master $net]
        if {!$in_use} {
            if {$tie_cell eq ""} {
                lappend problems "$name/$pin is not tied"
            }
            continue
        }
        if {$tie_cell eq ""} {
            if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
                lappend problems "$name/$pin is in use but undriven"
            }
            continue
        }
        if {$flop && $pin in {SCD SCE}} {
            lappend problems "$name is in use but has $pin on $tie_cell, off the scan chains"
        } elseif {!($flop && $pin eq "RESET_B" && $tie_cell eq "sg13g2_tiehi")} {
            dict lappend tied_inputs $name "$pin on [string map {sg13g2_ ""} $tie_cell]"
        }
    }
}
if {[dict size $clusters] == 0} {
    fail "no spare cells in $odb"
}
if {[llength $problems] > 0} {
    fail "[llength $problems] connection faults, [join [lrange $problems 0 4] {; }]"
}
set used_count [tcl::mathop::+ {*}[dict values $used_spares]]
set logic_count [tcl::mathop::+ {*}[dict values $logic_spares]]
puts "spare-report: $used_count of $logic_count spare gates and flip-flops in use, [dict size $tied_inputs] of them with tied inputs"

# Measure the wires of the used spares
# Each net on a used spare's pin is measured from that pin to its farthest other pin.
set wires {}
foreach inst $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_center $iterm] x y
        set farthest -1.0
        set far_pin ""
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            lassign [pin_center $other] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance > $farthest} {
                set farthest $distance
                set far_pin "[plain_name [$other getInst]]/[[$other getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [pin_center $bterm] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance > $farthest} {
                set farthest $distance
                set far_pin "port [$bterm getName]"
            }
        }
        if {$farthest < 0} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is alone on net [plain_name $net]"
        }
        lappend wires [list $farthest "[$inst getName]/[[$iterm getMTerm] getName]" [plain_name $net] $far_pin]
    }
}
set wires [lsort -real -decreasing -index 0 $wires]
if {[llength $wires]} {
    lassign [lindex $wires 0] longest longest_pin longest_net longest_far
    puts [format "spare-report: longest wire to a spare %.0f um, %s on %s to %s" $longest $longest_pin $longest_net $longest_far]
}

# Measure each flip-flop's distance to the nearest cluster
set centers [dict create]
dict for {cluster points} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set centers $cluster [list $x $y]
}
set distances {}
set unit_worst [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![string match sg13g2_sdf* [$master getName]]} {
        continue
    }
    lassign [center $inst] x y
    set nearest -1
    dict for {cluster point} $centers {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend distances $nearest
    set unit [lindex [split [$inst getName] /.] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    if {![dict exists $unit_worst $unit] || [dict get $unit_worst $unit] < $nearest} {
        dict set unit_worst $unit $nearest
    }
}
set sorted [lsort -real $distances]
set count [llength $sorted]
set worst [lindex $sorted end]

# Write the report
set spare_area [tcl::mathop::+ {*}[dict values $areas]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $report_file w]
puts $report "# Generated by make spare-report from $odb"
puts $report [format "clusters %d, spare cells %d, area %.0f um2" [dict size $clusters] \
    [tcl::mathop::+ {*}[dict values $kinds]] $spare_area]
puts $report [format "share of standard-cell area %.2f%% (%.0f um2), of core %.2f points" \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {100.0 * $spare_area / $core_area}]]
foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "kind %-12s %4d  %8.1f um2" $kind [dict get $kinds $kind] [dict get $areas $kind]]
}
puts $report [format "distance flip-flops %d  mean %.0f  95%% %.0f  max %.0f um (reach %s um)" $count \
    [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted [expr {int(0.95 * ($count - 1))}]] $worst $reach]
foreach unit [lsort [dict keys $unit_worst]] {
    puts $report [format "distance unit %-12s max %.0f um" $unit [dict get $unit_worst $unit]]
}
foreach cluster [lsort [dict keys $centers]] {
    lassign [dict get $centers $cluster] x y
    puts $report [format "cluster %s at (%.0f, %.0f) um, %d cells" $cluster $x $y [llength [dict get $clusters $cluster]]]
}
puts $report [format "used spare gates and flip-flops %d of %d, %d left" $used_count $logic_count [expr {$logic_count - $used_count}]]
set used_clusters {}
dict for {key taken} $used_spares {
    if {$taken > 0} {
        lappend used_clusters [lindex $key 0]
    }
}
foreach key [lsort [dict keys $logic_spares]] {
    lassign $key cluster kind
    if {$cluster ni $used_clusters} {
        continue
    }
    set total [dict get $logic_spares $key]
    set taken [dict get $used_spares $key]
    puts $report [format "used cluster %s %-12s %2d of %2d, %2d left" $cluster $kind $taken $total [expr {$total - $taken}]]
}
foreach name [lsort [lmap inst $used {$inst getName}]] {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend pins "[[$iterm getMTerm] getName] [plain_name [$iterm getNet]]"
        }
    }
    puts $report "used cell $name [string map {sg13g2_ ""} [[$inst getMaster] getName]]: [join [lsort $pins] {, }]"
}
if {[llength $used]} {
    puts $report "used cells with tied inputs [dict size $tied_inputs]"
}
dict for {name pins} $tied_inputs {
    puts $report "used tied $name [join $pins {, }]"
}
foreach entry $tie_loads {
    puts $report "used tie [lindex $entry 0] drives [lindex $entry 1]"
}
foreach wire $wires {
    lassign $wire distance pin net far_pin
    puts $report [format "wire %-26s %7.1f um on %s to %s" $pin $distance $net $far_pin]
}
if {[llength $wires]} {
    puts $report [format "wire longest %.1f um, %s on %s to %s" $longest $longest_pin $longest_net $longest_far]
}
close $report
puts "spare-report: wrote $report_file"
if {$worst > $reach} {
    fail [format "a flip-flop lies %.0f um from the nearest cluster, beyond the reach of %s um" $worst $reach]
}
puts [format "spare-report: %d clusters, every flip-flop within %.0f um of one" [dict size $clusters] $worst]
