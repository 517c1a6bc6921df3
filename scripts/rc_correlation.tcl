# Parasitics correlation against sign-off

set corner $::env(RC_CORNER)
set database $::env(RC_ODB)
set spef $::env(RC_SPEF)
set layer_file $::env(RC_LAYER_FILE)
set report $::env(RC_REPORT)
set sdc [expr {[info exists ::env(RC_SDC)] ? $::env(RC_SDC) : "constraints/func.sdc"}]
set estimate [expr {[info exists ::env(RC_ESTIMATE)] ? $::env(RC_ESTIMATE) : "global_routing"}]
set worst_count 2000

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $pdk/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
# The SRAMs have no -40 C view, so the fast corner reads their -55 C one, as the flow does.
set corner_files {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} { error "unknown corner $corner (slow or fast)" }
set libraries [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_files $corner stdcell].lib]
foreach macro $macros { lappend libraries $sram/${macro}_[dict get $corner_files $corner sram].lib }
foreach file [concat [list $database $spef $layer_file $sdc] $libraries] {
    if {![file readable $file]} { error "cannot read $file" }
}

set out [open $report w]
proc note {text} {
    puts "rc-correlation: $text"
    puts $::out "rc-correlation: $text"
    flush $::out
}

# Load one corner
puts "rc-correlation: loading $database at corner $corner"
suppress_message STA 1212
define_corners $corner
foreach library $libraries { read_liberty -corner $corner $library }
read_db $database
set block [ord::get_db_block]

# Unescape slashes in names
# Sign-off renames nets and instances so before it extracts, and its SPEF
# names them only in that form.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# Check the SPEF's design
set spef_design [lindex [exec grep -m1 {^\*DESIGN } $spef] 1]
set spef_design [string trim $spef_design \"]
if {$spef_design ne [$block getName]} { error "$spef is of design $spef_design, not [$block getName]" }

# Check the SPEF's nets against the routed ones
set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed } }
set spef_nets [exec grep -c {^\*D_NET } $spef]
if {$routed == 0 || $spef_nets != $routed} { error "$spef holds $spef_nets nets and $database routes $routed" }

# Read constraints as sign-off does
source $layer_file
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
set scene [sta::find_scene $corner]

proc endpoint_slacks {} {
    set found {}
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
            dict set found $side [sta::get_full_name [$end pin]] \
                [list [$end slack] [$end data_arrival_time] [$end data_required_time] [sta::get_full_name [get_property $end startpoint]]]
        }
    }
    if {![dict exists $found min] || ![dict exists $found max]} { error "no timed endpoints" }
    return $found
}

proc wire_caps {} {
    set caps {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set timed [sta::find_net [$net getName]]
        if {$timed eq "NULL"} continue
        dict set caps [$net getName] [$timed wire_capacitance $::scene max]
    }
    return $caps
}

# Time with the flow's estimate
puts "rc-correlation: estimate_parasitics -$estimate"
estimate_parasitics -$estimate
set estimated [endpoint_slacks]
set estimated_caps [wire_caps]

# Time with sign-off's SPEF
puts "rc-correlation: reading $spef"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# Count unannotated drivers of routed nets
# Drivers that load nothing, such as the tree's dummy loads, stay unannotated.
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $annotation -> unannotated listed]} {
    error "cannot read report_parasitic_annotation"
}
set missing 0
foreach name [split [string trim $listed] \n] {
    set name [string map {\\ {}} [string trim $name]]
    set term [$block findITerm $name]
    if {$term eq "NULL"} { set term [$block findBTerm $name] }
    if {$term eq "NULL"} { error "cannot find driver $name" }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr missing }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} { error "cannot read report_parasitic_annotation" }
if {$missing > 0 || $partial > 0} {
    error "$spef leaves $missing routed drivers unannotated and $partial partially annotated on $database"
}
puts "rc-correlation: every routed net annotated ($unannotated drivers without a load left out)"
set extracted [endpoint_slacks]
set extracted_caps [wire_caps]

proc statistics {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    set median [lindex $sorted [expr {$count / 2}]]
    set largest [tcl::mathfunc::max {*}[lmap value $sorted { expr {abs($value)} }]]
    return [list $count $mean $median $largest [lindex $sorted [expr {int($count * 0.05)}]] [lindex $sorted [expr {int($count * 0.95)}]]]
}

# Compare slack on sign-off's worst endpoints
note "design [$block getName] from $database, corner $corner, layer values $layer_file, SDC $sdc"
note "reference $spef, estimate -$estimate"
foreach {side check} {min hold max setup} {
    set ends [lsort -real -index {1 0} -stride 2 [dict get $extracted $side]]
    set ends [lrange $ends 0 [expr {2 * $worst_count - 1}]]
    set differences {}
    foreach {pin values} $ends {
        if {![dict exists $estimated $side $pin]} continue
        lappend differences [expr {([lindex [dict get $estimated $side $pin] 0] - [lindex $values 0]) * 1e12}]
    }
    lassign [statistics $differences] count mean median largest low high
    note [format "%s %s worst %d endpoints: estimate minus sign-off slack mean %.1f ps median %.1f ps max |%.1f| ps (5%% %.1f, 95%% %.1f)" \
        $corner $check $count $mean $median $largest $low $high]
    set estimate_worst [tcl::mathfunc::min {*}[lmap {pin values} [dict get $estimated $side] { lindex $values 0 }]]
    note [format "%s %s worst slack: sign-off %.1f ps, estimate %.1f ps" $corner $check \
        [expr {[lindex $ends 1 0] * 1e12}] [expr {$estimate_worst * 1e12}]]
}

# Compare net wire capacitance
set ratios {}
set differences {}
dict for {net cap} $extracted_caps {
    if {$cap <= 1e-16 || ![dict exists $estimated_caps $net]} continue
    lappend ratios [expr {[dict get $estimated_caps $net] / $cap}]
    lappend differences [expr {([dict get $estimated_caps $net] - $cap) * 1e15}]
}
lassign [statistics $ratios] count mean median
lassign [statistics $differences] count difference_mean difference_median largest
note [format "%s wire capacitance over %d nets: estimate over sign-off mean %.3f median %.3f, difference mean %.2f fF median %.2f fF max |%.1f| fF" \
    $corner $count $mean $median $difference_mean $difference_median $largest]

# List failing and short scan hops
set scan_hops {}
dict for {pin values} [dict get $extracted min] {
    if {[string match */SCD $pin] && [dict exists $estimated min $pin]} { lappend scan_hops $pin [lindex $values 0] }
}
set scan_hops [lsort -real -index 1 -stride 2 $scan_hops]
foreach {pin slack} [lrange $scan_hops 0 19] {
    set estimate_values [dict get $estimated min $pin]
    set extract_values [dict get $extracted min $pin]
    note [format "%s hold hop %s -> %s: sign-off slack %.1f ps arrival %.1f ps, estimate slack %.1f ps arrival %.1f ps" \
        $corner [lindex $extract_values 3] $pin [expr {$slack * 1e12}] [expr {[lindex $extract_values 1] * 1e12}] \
        [expr {[lindex $estimate_values 0] * 1e12}] [expr {[lindex $estimate_values 1] * 1e12}]]
}
note "done"
close $out
