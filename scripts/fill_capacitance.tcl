# Net capacitance added by metal fill

set ::report_name fill-capacitance
source [file join [file dirname [info script]] report_common.tcl]

set database [setting FILL_CAP_DB build/orfs/results/ihp-sg13g2/monreale_dmc/rev3/6_final.odb]
set control [setting FILL_CAP_CONTROL ""]
set filled [setting FILL_CAP_FILL ""]
set report [setting FILL_CAP_REPORT build/fill/rev3/timing/reports/fill_capacitance.txt]
set label [setting FILL_CAP_LABEL "release 1.5"]
set target [setting FILL_CAP_TARGET fill-capacitance]

foreach file [list $database $control $filled] {
    if {$file eq "" || ![file isfile $file]} {
        fail "missing file '$file'"
    }
}

# Total capacitance of each net of a SPEF, in fF, by its name without escapes
proc read_totals {spef array_name} {
    upvar 1 $array_name total
    set units {PF 1e3 FF 1.0}
    set channel [open $spef r]
    set number 0
    set scale ""
    set in_map 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string index $line 0] ne "*"} {
            set in_map 0
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            if {![regexp {^\*D_NET (\S+) ([0-9.eE+-]+)$} $line -> reference value] || ![string is double -strict $value]} {
                close $channel
                fail "unparsed line $number of $spef: $line"
            }
            if {[info exists names($reference)]} {
                set reference $names($reference)
            } elseif {[regexp {^\*\d+$} $reference]} {
                close $channel
                fail "line $number of $spef names $reference, which the name map lacks"
            }
            if {$scale eq ""} {
                close $channel
                fail "$spef has no *C_UNIT line before its first net"
            }
            set key [string map {\\ {}} $reference]
            if {[info exists total($key)]} {
                close $channel
                fail "net $key appears twice in $spef"
            }
            set total($key) [expr {$value * $scale}]
        } elseif {$in_map} {
            if {![regexp {^(\*\d+) (\S+)$} $line -> reference name]} {
                close $channel
                fail "unparsed name map line $number of $spef: $line"
            }
            set names($reference) $name
        } elseif {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {[string match {\*C_UNIT *} $line]} {
            if {![regexp {^\*C_UNIT ([0-9.]+) (PF|FF)$} $line -> factor unit]} {
                close $channel
                fail "unparsed line $number of $spef: $line"
            }
            set scale [expr {$factor * [dict get $units $unit]}]
        }
    }
    close $channel
    if {[array size total] == 0} {
        fail "$spef holds no net"
    }
    puts "fill-capacitance: [array size total] nets in $spef"
}
read_totals $control before
read_totals $filled after
foreach {one other name} [list before after $filled after before $control] {
    foreach key [array names $one] {
        if {![info exists ${other}($key)]} {
            fail "net $key is missing in $name"
        }
    }
}

# Read the layout
puts "fill-capacitance: reading $database"
read_db $database
set block [ord::get_db_block]
proc key_of {net} {
    return [string map {\\ {}} [$net getName]]
}

# Walk the clock network from each clock port
# Its nets run from the port through buffers, inverters and clock gates to the
# register and SRAM clock pins, the SRAM branch included.
set clock_nets {}
set other_loads 0
foreach port {clk s_axil_aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $clock_nets [key_of $net]]} {
            continue
        }
        dict set clock_nets [key_of $net] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            set follow [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] ||
                ([regexp {^sg13g2_s?lgcp} [$master getName]] && $pin eq "CLK")}]
            if {!$follow} {
                if {!([$master isBlock] || ([$master isSequential] && $pin eq "CLK"))} {
                    incr other_loads
                }
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

# Compare with the nets that the database marks as clock nets
set marked 0
set marked_walked 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr marked
        if {[dict exists $clock_nets [key_of $net]]} {
            incr marked_walked
        }
    }
}
puts "fill-capacitance: [dict size $clock_nets] clock nets walked, $marked nets of type CLOCK, $marked_walked of them walked"

# Find the nets on the SRAM outputs
set macros 0
set sram_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set sram_nets [key_of [$iterm getNet]] 1
        }
    }
}
if {$macros != 6} {
    fail "the database holds $macros macros, 6 expected"
}
puts "fill-capacitance: [dict size $sram_nets] nets on the outputs of $macros SRAMs"

# Sort the extracted nets into classes
set classes {clock "SRAM read" "other signal"}
set clock_added {}
foreach class $classes {
    set count($class) 0
    set changed($class) 0
    set lower($class) 0
    set sum_before($class) 0.0
    set sum_added($class) 0.0
    set largest($class) {0.0 none}
}
foreach key [lsort [array names before]] {
    if {[dict exists $clock_nets $key]} {
        set class clock
    } elseif {[dict exists $sram_nets $key]} {
        set class "SRAM read"
    } else {
        set class "other signal"
    }
    set added [expr {$after($key) - $before($key)}]
    incr count($class)
    set sum_before($class) [expr {$sum_before($class) + $before($key)}]
    set sum_added($class) [expr {$sum_added($class) + $added}]
    if {$after($key) != $before($key)} {
        incr changed($class)
    }
    if {$added < 0} {
        incr lower($class)
    }
    if {$added > [lindex $largest($class) 0]} {
        set largest($class) [list $added $key]
    }
    if {$class eq "clock"} {
        lappend clock_added [list $added $key]
    }
}
foreach {class nets} [list clock $clock_nets "SRAM read" $sram_nets] {
    set missing 0
    foreach key [dict keys $nets] {
        if {![info exists before($key)]} {
            incr missing
        }
    }
    puts "fill-capacitance: $class: $count($class) nets extracted, $missing without parasitics"
    if {$count($class) == 0} {
        fail "no extracted net is in class $class"
    }
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "# Generated by make $target (scripts/fill_capacitance.tcl)"
puts $channel "Net capacitance added by metal fill, $label"
puts $channel ""
puts $channel "Database:  $database"
puts $channel "Control:   $control"
puts $channel "Fill:      $filled"
puts $channel ""
puts $channel "Each net's total capacitance (typ_1p20V_25C SPEF) with every metal fill shape extracted as"
puts $channel "grounded metal, against the same extraction without fill. Clock nets are those reached from"
puts $channel "clk and s_axil_aclk through buffers, inverters and clock gates ([dict size $clock_nets] nets, $other_loads other"
puts $channel "clock loads; $marked nets have signal type CLOCK in the database, $marked_walked of them among these)."
puts $channel "SRAM read nets are those on the outputs of the six SRAMs."
puts $channel ""
puts $channel [format "  %-13s %6s %8s %11s %11s %9s %8s %8s %9s  %s" Class Nets Changed "Control fF" "Added fF" \
    "Mean fF" Percent Lower "Max fF" "Net of the largest"]
set all_before 0.0
set all_added 0.0
foreach class $classes {
    lassign $largest($class) most net
    set all_before [expr {$all_before + $sum_before($class)}]
    set all_added [expr {$all_added + $sum_added($class)}]
    puts $channel [format "  %-13s %6d %8d %11.1f %11.2f %9.3f %7.2f%% %8d %9.3f  %s" $class $count($class) \
        $changed($class) $sum_before($class) $sum_added($class) [expr {$sum_added($class) / $count($class)}] \
        [expr {100.0 * $sum_added($class) / $sum_before($class)}] $lower($class) $most $net]
}
puts $channel [format "  %-13s %6d %8s %11.1f %11.2f %9.3f %7.2f%%" all [array size before] "" $all_before $all_added \
    [expr {$all_added / [array size before]}] [expr {100.0 * $all_added / $all_before}]]
puts $channel ""
puts $channel "Clock nets with the most added capacitance"
puts $channel [format "  %9s %11s  %s" "Added fF" "Control fF" Net]
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_added] 0 9] {
    lassign $entry added key
    puts $channel [format "  %9.3f %11.3f  %s" $added $before($key) $key]
}
puts $channel ""
puts $channel "Changed counts nets whose total differs in the SPEF's last digit (0.001 fF), and Lower"
puts $channel "those whose total fell. Grounded metal cannot lower a net's capacitance, so a fall comes"
puts $channel "from the extractor's pattern model and was not traced further."
close $channel
puts "fill-capacitance: report written to $report"
