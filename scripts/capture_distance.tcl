# SRAM capture register distances

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "capture-distance: FAIL: $message"
    exit 1
}

set database [setting CAPTURE_DISTANCE_DB ""]
set label [setting CAPTURE_DISTANCE_LABEL layout]
set out [setting CAPTURE_DISTANCE_OUT build/checks/capture_distance/$label.tsv]
set limit [setting CAPTURE_DISTANCE_LIMIT ""]
set selected_limit [setting CAPTURE_DISTANCE_SELECTED_LIMIT ""]
if {![file isfile $database]} {
    fail "missing database $database"
}

# Capture register groups
# Each register is counted with the macro that its trace reaches.
set groups {
    {u_sequencer/grid_capture\[}
    {u_sequencer/row_capture\[}
    {u_lane[01]/r3_(profile|gain)\[}
    {u_axil/u_engine\.u_capture_(grid|row[0-2]|col[01])\.data_out\[}
}
set group_names {
    u_sequencer/grid_capture
    u_sequencer/row_capture
    "u_lane*/r3_profile, r3_gain"
    "u_axil/u_engine table captures"
}

puts "capture-distance: reading $database"
read_db $database
set block [ord::get_db_block]

# Trace a D pin back to the SRAM pins behind it
# The walk passes buffers and inverters, and at most one other cell, the
# table engine's half-word multiplexer.
proc sram_pins {iterm {logic 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[string match A_DOUT* [[$driver getMTerm] getName]]} {
                lappend found [list $driver $logic]
            }
            continue
        }
        if {[$master isSequential]} {
            continue
        }
        set repeater [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
        if {!$repeater && $logic} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && ![$input isClocked]} {
                set found [concat $found [sram_pins $input [expr {$logic || !$repeater}]]]
            }
        }
    }
    return $found
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        fail "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Measure each group
set names {}
set insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend names [string map {\\ {}} [$inst getName]]
        lappend insts $inst
    }
}
set errors {}
set distances [dict create]
set selected_groups [dict create]
foreach pattern $groups group $group_names {
    set matched 0
    foreach index [lsearch -all -regexp $names "^$pattern"] {
        incr matched
        set inst [lindex $insts $index]
        set d_pin [$inst findITerm D]
        lassign [location $d_pin] x y
        set nearest ""
        foreach pin [sram_pins $d_pin] {
            lassign $pin sram_pin through
            lassign [location $sram_pin] pin_x pin_y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set macro [lindex [split [[$sram_pin getInst] getName] .] 0]
                set selected $through
            }
        }
        if {$nearest eq ""} {
            lappend errors "[$inst getName] is not driven from an SRAM pin"
            continue
        }
        dict lappend distances [list $macro $group] $nearest
        if {$selected} {
            dict set selected_groups [list $macro $group] 1
        }
    }
    if {$matched == 0} {
        lappend errors "no register matches $pattern"
    }
}

# Write the results by macro
set channel [open $out w]
set total 0
foreach key [lsort [dict keys $distances]] {
    lassign $key macro group
    set values [lsort -real [dict get $distances $key]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [join [list $macro $group [llength $values] [format %.1f [lindex $values 0]] \
        [format %.1f $mean] [format %.1f [lindex $values end]]] \t]
    puts [format "capture-distance: %s %s: %d registers, %.1f to %.1f um, mean %.1f um" $macro $group \
        [llength $values] [lindex $values 0] [lindex $values end] $mean]
    incr total [llength $values]
    set group_limit [expr {[dict exists $selected_groups $key] ? $selected_limit : $limit}]
    if {$group_limit ne "" && [lindex $values end] > $group_limit} {
        lappend errors [format "%s %s lie up to %.1f um from their pins, over %s um" $macro $group [lindex $values end] $group_limit]
    }
}
puts $channel end
close $channel
if {[llength $errors]} {
    foreach error $errors {
        puts "capture-distance: FAIL: $error"
    }
    exit 1
}
puts "capture-distance: $total capture registers of $label, results in $out"
