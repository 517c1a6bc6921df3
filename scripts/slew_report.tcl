# Slew and net length report

set ::report_name slew-report
source [file join [file dirname [info script]] report_common.tcl]

set database [setting SLEW_ODB build/orfs/results/ihp-sg13g2/monreale_dmc/base/6_final.odb]
set spef [setting SLEW_SPEF build/signoff/monreale_dmc/parasitics/slow_1p08V_125C.spef]
set report [setting SLEW_REPORT runs/slew_report.txt]
set sdc [setting SLEW_SDC constraints/func.sdc]
set corner [setting SLEW_CORNER slow_1p08V_125C]
set pdk [setting PDK_ROOT /opt/pdk]

# Pick the Liberty of the corner
# The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner.
switch -- $corner {
    slow_1p08V_125C { set macro_corner slow_1p08V_125C }
    typ_1p20V_25C { set macro_corner typ_1p20V_25C }
    fast_1p32V_m40C { set macro_corner fast_1p32V_m55C }
    default { fail "unknown corner $corner" }
}
set libraries [list $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
set libraries [setting SLEW_LIBS $libraries]

# Check the inputs
foreach file [concat [list $database $spef $sdc] $libraries] {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}

# Read the SPEF header
set channel [open $spef r]
set header [read $channel 4096]
close $channel
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design]} {
    fail "no *DESIGN line in the header of $spef"
}
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    fail "no *DIVIDER line in the header of $spef"
}

# Read the design
puts "slew-report: reading $database at $corner"
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $spef_design} {
    fail "$spef is a SPEF of $spef_design, and the database holds [$block getName]"
}

# Name the tree's cells as sign-off's extraction does
plain_tree_names $block

# Read the parasitics and constraints
# As in sign-off, the SPEF is read again after the SDC, because the port budgets ask
# for clock arrivals and the timer then keeps the reduced nets of that first reading.
proc read_parasitics {spef divider} {
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

puts "slew-report: reading $spef"
read_parasitics $spef $divider
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
set ::env(CAPTURE_SCAN_ENABLE_FREE) 0
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef $divider

# Map pins to nets
# The timer prints names without escapes, so the keys are the database names
# with their backslashes removed.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    return "none"
}

set signal_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            set pin_net([plain "[$inst getName]/[[$iterm getMTerm] getName]"]) ""
        }
    }
}
set net_loads() 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set net_name [plain [$net getName]]
    set loads 0
    foreach iterm [$net getITerms] {
        set pin_name [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set pin_net($pin_name) $net_name
        if {[$iterm isInputSignal]} {
            set pin_load($pin_name) 1
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        set pin_name [plain [$bterm getName]]
        set pin_net($pin_name) $net_name
        if {[$bterm getIoType] eq "OUTPUT"} {
            set pin_load($pin_name) 1
            incr loads
        }
    }
    set net_loads($net_name) $loads
    set net_driver($net_name) [driver_cell $net]
    if {[$net getSigType] eq "SIGNAL" && $loads > 0} {
        lappend signal_nets $net_name
    }
}

# Check that every driven net is annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} {
    fail "cannot read the output of report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
    set pin_name [plain [string trim $line]]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
        continue
    }
    if {![info exists pin_net($pin_name)]} {
        fail "report_parasitic_annotation names an unknown pin: $line"
    }
    if {$net_loads($pin_net($pin_name)) > 0} {
        lappend unannotated $pin_net($pin_name)
    }
}
puts "slew-report: [llength $unannotated] driven nets without parasitics"

# Read every slew check
puts "slew-report: checking slews"
sta::redirect_string_begin
report_check_types -max_slew -max_count 100000000 -no_line_splits -digits 4
set checks [sta::redirect_string_end]
set checked {}
foreach line [split $checks \n] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
        continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> pin limit slew]} {
        fail "unparsed line in report_check_types: $line"
    }
    if {![info exists pin_net($pin)]} {
        fail "report_check_types names an unknown pin: $pin"
    }
    if {$limit <= 0.0} {
        fail "$pin has a slew limit of $limit ns"
    }
    set pin_limit($pin) $limit
    set pin_slew($pin) $slew
    lappend checked [list $pin [expr {$slew / $limit}]]
}
if {[llength $checked] == 0} {
    fail "report_check_types gave no slew check"
}

# Find the pins without a limit
# Every pin of a cell with a timing view on a driven net must have one.
set unlimited {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net_loads([plain [$net getName]]) == 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin_name [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[info exists pin_limit($pin_name)]} {
            continue
        }
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {$cell ne "NULL" && [$cell find_liberty_port [[$iterm getMTerm] getName]] ne "NULL"} {
            lappend unlimited $pin_name
        }
    }
}
puts "slew-report: [llength $checked] pins checked, [llength $unlimited] without a limit"

# Measure the routed nets
puts "slew-report: measuring routed lengths"
set lengths_file [file rootname $report].lengths
file mkdir [file dirname $report]
report_wire_length -net * -detailed_route -file $lengths_file
set channel [open $lengths_file r]
set lengths [read $channel]
close $channel
file delete $lengths_file
foreach line [split $lengths \n] {
    if {[regexp {^drt: (\S+) ([0-9.]+) [0-9]+$} $line -> net_name length]} {
        set net_length([plain $net_name]) $length
    } elseif {$line ne "" && ![string match "tool net *" $line]} {
        fail "unparsed line in the output of report_wire_length: $line"
    }
}
set unrouted {}
foreach net_name $signal_nets {
    if {![info exists net_length($net_name)]} {
        lappend unrouted $net_name
    }
}

proc length_of {net_name} {
    if {[info exists ::net_length($net_name)]} {
        return [format %.1f $::net_length($net_name)]
    }
    return "none"
}

# Find the worst pin and the worst load of each net
# A pin on no net, such as the open output of a tree's dummy load, stands alone.
foreach item $checked {
    lassign $item pin ratio
    set net_name $pin_net($pin)
    set key [expr {$net_name eq "" ? $pin : $net_name}]
    if {![info exists worst_pin($key)] || $ratio > [lindex $worst_pin($key) 1]} {
        set worst_pin($key) $item
    }
    if {[info exists pin_load($pin)] && (![info exists worst_load($net_name)] || $ratio > $worst_load($net_name))} {
        set worst_load($net_name) $ratio
    }
}

# Rank the nets
set ranked_pins [lsort -real -decreasing -index 1 [lsort -index 0 [lmap key [array names worst_pin] { set worst_pin($key) }]]]
set measured {}
foreach net_name $signal_nets {
    if {[info exists net_length($net_name)]} {
        lappend measured [list $net_name $net_length($net_name)]
    }
}
set ranked_nets [lsort -real -decreasing -index 1 [lsort -index 0 $measured]]
set violations {}
foreach item [lsort -real -decreasing -index 1 $checked] {
    if {[lindex $item 1] > 1.0} {
        lappend violations [lindex $item 0]
    }
}

# Write the report
set out [open $report w]
puts $out "Slew and net length report"
puts $out ""
puts $out "Generated by scripts/slew_report.tcl."
puts $out ""
puts $out "Database:    $database"
puts $out "Parasitics:  $spef"
puts $out "Corner:      $corner"
puts $out "Liberty:     [join $libraries "\n             "]"
puts $out "Constraints: $sdc, mode [setting SLEW_MODE func] ([setting SLEW_MODE_CASES {scan_en held low}]), clocks propagated"
puts $out ""
puts $out "The ratio is the slew over its limit at one pin, the worst of rise and fall, as"
puts $out "report_check_types -max_slew gives them. The first table has one row a net, at its"
puts $out "worst pin, and the second gives the worst ratio at a net's loads. Net length is the"
puts $out "wire of the detailed route. Clock nets are left out of the second table."
puts $out ""
puts $out [format "Pins with a slew limit:     %d" [llength $checked]]
puts $out [format "Pins without a limit:       %d" [llength $unlimited]]
puts $out [format "Driven nets unannotated:    %d" [llength $unannotated]]
puts $out [format "Signal nets without route:  %d" [llength $unrouted]]
puts $out [format "Pins over their limit:      %d" [llength $violations]]
puts $out ""
puts $out "Highest slew ratios"
puts $out ""
puts $out [format "%-56s %-48s %-20s %8s %8s %6s %9s" pin net "driver cell" "slew ns" "limit ns" ratio "length um"]
foreach item [lrange $ranked_pins 0 9] {
    lassign $item pin ratio
    set net_name $pin_net($pin)
    set driver [expr {$net_name eq "" ? "none" : $net_driver($net_name)}]
    puts $out [format "%-56s %-48s %-20s %8.4f %8.4f %6.3f %9s" $pin [expr {$net_name eq "" ? "none" : $net_name}] $driver \
        $pin_slew($pin) $pin_limit($pin) $ratio [length_of $net_name]]
}
puts $out ""
puts $out "Longest signal nets"
puts $out ""
puts $out [format "%-56s %9s %-20s %6s %13s" net "length um" "driver cell" fanout "worst ratio"]
foreach item [lrange $ranked_nets 0 9] {
    lassign $item net_name length
    set ratio none
    if {[info exists worst_load($net_name)]} {
        set ratio [format %.3f $worst_load($net_name)]
    }
    puts $out [format "%-56s %9.1f %-20s %6d %13s" $net_name $length $net_driver($net_name) $net_loads($net_name) $ratio]
}
foreach {title names} [list "Pins without a slew limit" $unlimited "Driven nets without parasitics" $unannotated \
                           "Signal nets without a detailed route" $unrouted "Pins over their slew limit" $violations] {
    if {[llength $names] == 0} {
        continue
    }
    puts $out ""
    puts $out "$title (first 20 of [llength $names])"
    puts $out ""
    foreach name [lrange $names 0 19] {
        puts $out "  $name"
    }
}
close $out

set channel [open $report r]
puts [read $channel]
close $channel

# Judge the result
set failures {}
if {[llength $unlimited] > 0} {
    lappend failures "pins without a slew limit: [llength $unlimited], first [lindex $unlimited 0]"
}
if {[llength $unannotated] > 0} {
    lappend failures "driven nets without parasitics in $spef: [llength $unannotated], first [lindex $unannotated 0]"
}
if {[llength $unrouted] > 0} {
    lappend failures "signal nets without a detailed route: [llength $unrouted], first [lindex $unrouted 0]"
}
if {[llength $violations] > 0} {
    set worst [lindex $ranked_pins 0]
    lappend failures [format "pins over their slew limit: %d, worst %s at %.3f" [llength $violations] {*}$worst]
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "slew-report: FAIL: $failure"
    }
    exit 1
}
puts [format "slew-report: PASS, highest ratio %.3f at %s, report in %s" [lindex $ranked_pins 0 1] [lindex $ranked_pins 0 0] $report]
