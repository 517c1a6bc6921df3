# Slack of the endpoints that a metal-only change touches

set ::report_name eco-slack
source [file join [file dirname [info script]] report_common.tcl]

set database [setting ECO_SLACK_DB ""]
set spef [setting ECO_SLACK_SPEF ""]
set corner [setting ECO_SLACK_CORNER slow_1p08V_125C]
set mode [setting ECO_SLACK_MODE func]
set net_list [setting ECO_SLACK_NETS ""]
set report_file [setting ECO_SLACK_REPORT ""]
set label [setting ECO_SLACK_LABEL ""]
set pdk [setting PDK_ROOT /opt/pdk]

# Check the inputs
set libraries [list $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
set sram_corner [string map {m40C m55C} $corner]
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
set sdc constraints/$mode.sdc
foreach file [concat [list $database $spef $net_list $sdc] $libraries] {
    if {$file eq "" || ![file isfile $file]} {
        fail "missing file '$file'"
    }
}
if {$report_file eq "" || $label eq ""} {
    fail "ECO_SLACK_REPORT and ECO_SLACK_LABEL must be set"
}

# Read the design at one corner, as sign-off does
puts "eco-slack: reading $database at $corner, mode $mode"
foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
plain_tree_names $block
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $sdc
read_spef $spef

# Find the endpoints behind the listed nets
# The cones are walked forward through the logic to register inputs and output ports.
# A net that the layout lacks (a new net, read on the base) is skipped and counted.
set listed 0
set absent 0
set queue {}
set file [open $net_list]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    incr listed
    set net [$block findNet [lindex [split $line "\t"] 0]]
    if {$net eq "NULL"} {
        incr absent
        continue
    }
    lappend queue $net
}
close $file
if {$listed == 0} {
    fail "$net_list lists no net"
}

proc cone_endpoints {queue} {
    set seen [dict create]
    set endpoints [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set endpoints [get_ports [$bterm getName]] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {[[$iterm getMTerm] getName] ni {CLK A_CLK}} {
                    dict set endpoints [sta::find_pin [$iterm getName]] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $endpoints]
}

# Take every listed net, and the new nets alone
set new_nets {}
foreach net $queue {
    if {[string match eco_* [$net getName]]} {
        lappend new_nets $net
    }
}
set groups [list "touched" [cone_endpoints $queue] "new" [cone_endpoints $new_nets]]
if {[llength [lindex $groups 1]] == 0} {
    fail "no endpoint behind the listed nets"
}
puts "eco-slack: $listed nets listed, $absent not in this layout, [llength [lindex $groups 1]] endpoints behind them, [llength [lindex $groups 3]] behind new nets"

# Report the worst setup and hold of each group
set lines {}
foreach {group endpoints} $groups {
    foreach {delay check} {max setup min hold} {
        set worst ""
        if {[llength $endpoints] > 0} {
            foreach path [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
        }
        if {$worst eq ""} {
            lappend lines [format "%-4s %-7s %-5s %-16s %-5s no path, %d endpoints" $label $group $mode $corner $check [llength $endpoints]]
            continue
        }
        lappend lines [format "%-4s %-7s %-5s %-16s %-5s %+.3f ns, %d endpoints, from %s to %s" $label $group $mode $corner $check \
            [get_property $worst slack] [llength $endpoints] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}
set file [open $report_file w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "eco-slack: done"
