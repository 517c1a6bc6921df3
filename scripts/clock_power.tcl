# Clock network power split
#
# Splits the power of the clock network by kind of cell, by tree level and by clock
# group (each clock port and each clock gate output), and gives the registers' own
# clock-pin power and what the scan hops add to the data nets. Power is computed as
# sign-off computes it: typ_1p20V_25C Liberty, the workload's activity from sign-off's
# gate-level run, and sign-off's extracted parasitics (or, for a database before
# routing, the placement estimate, which the report then names).
#
# Settings (environment):
#   CP_ODB        database to read
#   CP_SPEF       typical-corner SPEF; empty for the placement estimate
#   CP_ACTIVITY   sign-off's activity/activity.tcl of the workload run
#   CP_PORTS      sign-off's power/ports.sdc (port loads and drivers), optional
#   CP_REPORT     report to write
#   CP_LABEL      name of the layout in the report's first line
#   CP_MIN_ANNOTATED  least share of pins with the workload's activity, in percent

set ::report_name clock-power
source [file join [file dirname [info script]] report_common.tcl]

set database [setting CP_ODB build/orfs/results/ihp-sg13g2/monreale_dmc/base/6_final.odb]
set spef [setting CP_SPEF ""]
set activity [setting CP_ACTIVITY build/signoff/monreale_dmc/activity/activity.tcl]
set ports [setting CP_PORTS ""]
set report [setting CP_REPORT runs/clock_power.txt]
set label [setting CP_LABEL [file tail $database]]
set sdc [setting CP_SDC constraints/func.sdc]
set min_annotated [setting CP_MIN_ANNOTATED 95]
set pdk [setting PDK_ROOT /opt/pdk]

set corner typ_1p20V_25C
set libraries [list $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib
}

set inputs [concat [list $database $activity $sdc] $libraries]
if {$spef ne ""} { lappend inputs $spef }
if {$ports ne ""} { lappend inputs $ports }
foreach file $inputs {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}

# Read the design
puts "clock-power: reading $database"
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]

# Name the tree's cells as sign-off's extraction and activity do
plain_tree_names $block

proc read_parasitics {spef} {
    set channel [open $spef r]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        fail "no *DIVIDER line in the header of $spef"
    }
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design]} {
        fail "no *DESIGN line in the header of $spef"
    }
    if {$design ne [[ord::get_db_block] getName]} {
        fail "$spef is a SPEF of $design, and the database holds [[ord::get_db_block] getName]"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Wire values of the placement estimate at the typical corner
# flow/layer_rc.tcl fits the slow corner with capacitance times 1.12; divided by that
# here. Per um: resistance in kohm, capacitance in pF.
set estimate_values {signal {4.497e-04 1.5333e-04} clock {4.480e-04 1.5633e-04}}

if {$spef ne ""} {
    set parasitics "extracted ($spef)"
    read_parasitics $spef
} else {
    set parasitics "placement estimate"
    foreach {kind values} $estimate_values {
        set_wire_rc -$kind -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    estimate_parasitics -placement
}

# Constraints, as sign-off reads them in function mode
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
if {$ports ne ""} {
    source $ports
}
if {$spef ne ""} {
    read_parasitics $spef
}

# Activity of the workload
puts "clock-power: reading $activity"
namespace eval ::so {}
source $activity
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    fail "$activity sets no activity"
}

# Check the workload's clock rates against the constraints
# The activity counts transitions per second, so a workload simulated at another
# period would give the power of that other clock without any warning.
foreach port {clk s_axil_aclk} {
    if {![info exists ::so::activity($port)]} {
        fail "$activity gives no activity for the clock port $port"
    }
    set period [get_property [get_clocks $port] period]
    set workload_mhz [expr {[lindex $::so::activity($port) 0] / 2.0 / 1e6}]
    set sdc_mhz [expr {1e3 / $period}]
    if {abs($workload_mhz / $sdc_mhz - 1.0) > 0.005} {
        fail [format "the workload clocks %s at %.2f MHz, and %s at %.2f MHz" $port $workload_mhz $sdc $sdc_mhz]
    }
    puts [format "clock-power: %s at %.2f MHz in the workload and in %s" $port $workload_mhz $sdc]
}

set scene [sta::cmd_scene]
proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Count the pins that carry the workload's activity
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}
if {$pins == 0} {
    fail "no pins with a Liberty cell in $database"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
if {$annotated_pct < $min_annotated} {
    fail [format "only %.1f%% of %d pins carry the workload's activity, %s%% needed" $annotated_pct $pins $min_annotated]
}

# The timer's instances by their plain names
# Names that hold a slash or a bracket can't be looked up by pattern, so the leaf
# instances are listed once.
foreach inst [sta::network_leaf_instances] {
    set ::sta_inst([plain $inst]) $inst
}

proc sta_instance {name} {
    set key [string map {\\ {}} $name]
    if {![info exists ::sta_inst($key)]} {
        fail "the timer has no instance $key"
    }
    return $::sta_inst($key)
}

# Power of one instance in W: internal, switching, leakage, total
# Every instance is computed once here, before any capacitance is asked for: asking
# for a net's capacitance makes the timer propagate the activity again at the next
# power query.
proc instance_power {name} {
    set values [sta::instance_power [sta_instance $name] $::scene]
    if {[llength $values] != 4} {
        fail "no power for instance $name"
    }
    foreach value $values {
        if {![string is double -strict $value] || $value ne $value} {
            fail "power of $name is not a number: $values"
        }
    }
    return $values
}
foreach {key inst} [array get ::sta_inst] {
    set ::power_cache($key) [instance_power $key]
}
proc power_of {name} {
    set key [string map {\\ {}} $name]
    if {![info exists ::power_cache($key)]} {
        fail "no power for instance $key"
    }
    return $::power_cache($key)
}

# Wire and pin capacitance of a database net, in F, found through one of its pins
proc net_caps {dbnet} {
    foreach iterm [$dbnet getITerms] {
        set pin [[sta_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && $pin ne ""} {
            set net [$pin net]
            return [list [$net wire_capacitance $::scene max] [$net pin_capacitance $::scene max]]
        }
    }
    fail "the timer has no net [$dbnet getName]"
}

# Routed lengths of all nets, from the router's own report
if {$spef ne ""} {
    set lengths_file [file rootname $report].lengths
    file mkdir [file dirname $report]
    report_wire_length -net * -detailed_route -file $lengths_file
    set channel [open $lengths_file r]
    set lengths [read $channel]
    close $channel
    file delete $lengths_file
    foreach line [split $lengths \n] {
        if {[regexp {^drt: (\S+) ([0-9.]+) [0-9]+$} $line -> net_name length]} {
            set ::routed_length([string map {\\ {}} $net_name]) $length
        } elseif {$line ne "" && ![string match "tool net *" $line]} {
            fail "unparsed line in the output of report_wire_length: $line"
        }
    }
}

# Wire length of a net in um: routed length, or for the estimate its wire capacitance
# over the clock wire's capacitance per um
proc net_length {dbnet} {
    if {$::spef ne ""} {
        set name [string map {\\ {}} [$dbnet getName]]
        if {![info exists ::routed_length($name)]} {
            fail "net $name has no routed wire"
        }
        return $::routed_length($name)
    }
    lassign [net_caps $dbnet] wire pin
    return [expr {$wire * 1e12 / [lindex [dict get $::estimate_values clock] 1]}]
}

proc is_register {master} {
    return [regexp {^sg13g2_s?dfr} [$master getName]]
}
proc is_gate {master} {
    return [regexp {^sg13g2_s?lgcp} [$master getName]]
}
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Walk the clock network from each clock port
# Cells: buffers, inverters and clock gates whose input is on the network. Sinks:
# register clock pins and SRAM clock pins. Each cell is recorded with its level (cells
# from the port), its root (port or clock gate that heads its group) and its output net.
array set cell_level {}
array set cell_root {}
array set group_sinks {}
array set group_nets {}
array set net_sinks {}
array set net_loads {}
set registers {}
set macros {}
set other_loads {}
set ports_walked {}
foreach port {clk s_axil_aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    lappend ports_walked $port
    set group_sinks($port) 0
    set group_nets($port) {}
    set queue [list [list [$bterm getNet] 0 $port]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net level root
        set queue [lrange $queue 1 end]
        set name [$net getName]
        lappend group_nets($root) $net
        set net_sinks($name) 0
        set net_loads($name) 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr net_loads($name)
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend macros [$inst getName]
                incr net_sinks($name)
                incr group_sinks($root)
            } elseif {[is_register $master] && $pin eq "CLK"} {
                lappend registers [$inst getName]
                set register_root([$inst getName]) $root
                incr net_sinks($name)
                incr group_sinks($root)
            } elseif {[is_gate $master] && $pin eq "CLK"} {
                set gate [$inst getName]
                set cell_level($gate) [expr {$level + 1}]
                set cell_root($gate) $root
                set group_sinks($gate) 0
                set group_nets($gate) {}
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$level + 1}] $gate]
                }
            } elseif {[is_repeater $master]} {
                set cell [$inst getName]
                set cell_level($cell) [expr {$level + 1}]
                set cell_root($cell) $root
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$level + 1}] $root]
                }
            } else {
                lappend other_loads "[$inst getName]/$pin"
            }
        }
    }
}
if {[llength $registers] == 0} {
    fail "the clock network reaches no register"
}
foreach load $other_loads {
    puts "clock-power: other clock load $load"
}

# Kind of each clock cell
# The names of flow/post_cts.tcl come first; the tree builder's buffers are told apart
# by what they drive.
proc kind_of {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    set master [$inst getMaster]
    set out [output_net $inst]
    if {[string match sram_clk* $cell]} {
        return "SRAM branch"
    }
    if {[string match register_clkdly* $cell]} {
        return "s_axil_aclk delay buffers"
    }
    if {[string match clksplit* $cell]} {
        return "fanout splits"
    }
    if {[string match clkbal* $cell]} {
        return "balancing buffers"
    }
    if {[is_gate $master]} {
        return "clock gates"
    }
    if {$out eq "NULL" || [llength [$out getITerms]] <= 1} {
        return "dummy loads"
    }
    if {[string match *delaybuf* $cell]} {
        return "balancing buffers"
    }
    set name [$out getName]
    if {$::net_sinks($name) > 0} {
        return "leaf buffers"
    }
    if {$::net_loads($name) == 1} {
        return "repeaters"
    }
    return "root and trunk buffers"
}

set kinds {"root and trunk buffers" "repeaters" "leaf buffers" "balancing buffers" "dummy loads"
    "clock gates" "SRAM branch" "s_axil_aclk delay buffers" "fanout splits"}
foreach kind $kinds {
    set by_kind($kind) {0 0.0 0.0 0.0 0.0 0.0 0.0}
}
set masters_of_kind [dict create]

# Add a cell's figures to a row: count, wire um, net switching, pin switching, internal, leakage, total (W)
proc add_row {array_name key figures} {
    upvar 1 $array_name rows
    if {![info exists rows($key)]} {
        set rows($key) {0 0.0 0.0 0.0 0.0 0.0 0.0}
    }
    set sum {}
    foreach a $rows($key) b $figures {
        lappend sum [expr {$a + $b}]
    }
    set rows($key) $sum
}

proc cell_figures {cell} {
    lassign [power_of $cell] internal switching leakage total
    set inst [[ord::get_db_block] findInst $cell]
    set out [output_net $inst]
    set length 0.0
    set net_switching 0.0
    set pin_switching 0.0
    if {$out ne "NULL"} {
        set length [net_length $out]
        lassign [net_caps $out] wire pin
        if {$wire + $pin > 0} {
            set net_switching [expr {$switching * $wire / ($wire + $pin)}]
            set pin_switching [expr {$switching * $pin / ($wire + $pin)}]
        }
    }
    return [list 1 $length $net_switching $pin_switching $internal $leakage $total]
}

puts "clock-power: [array size cell_level] clock cells, [llength $registers] registers, [llength $macros] SRAM clock pins"
foreach cell [lsort [array names cell_level]] {
    set figures [cell_figures $cell]
    set kind [kind_of $cell]
    add_row by_kind $kind $figures
    add_row by_level $cell_level($cell) $figures
    set root $cell_root($cell)
    add_row by_group $root $figures
    dict incr masters_of_kind "$kind|[[[$block findInst $cell] getMaster] getName]"
}

# Wire of the nets that the ports drive (no cell of the block drives them)
set port_wire 0.0
foreach port $ports_walked {
    set port_wire [expr {$port_wire + [net_length [[$block findBTerm $port] getNet]]}]
}

# Worst slew at the clock pins of registers and SRAMs, this corner
set worst_slew 0.0
set worst_slew_pin none
foreach cell [concat $registers $macros] {
    foreach pin [get_pins -of_objects [sta_instance $cell]] {
        if {[get_property $pin lib_pin_name] in {CLK A_CLK}} {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [plain $pin]
            }
        }
    }
}
if {$worst_slew_pin eq "none"} {
    fail "no slew at any clock pin"
}

# Registers: their clock-pin internal power, found with every other pin held still
set register_total {0.0 0.0 0.0 0.0}
foreach cell $registers {
    set values [power_of $cell]
    set sum {}
    foreach a $register_total b $values {
        lappend sum [expr {$a + $b}]
    }
    set register_total $sum
}
set macro_total {0.0 0.0 0.0 0.0}
foreach cell $macros {
    set values [power_of $cell]
    set sum {}
    foreach a $macro_total b $values {
        lappend sum [expr {$a + $b}]
    }
    set macro_total $sum
}

puts "clock-power: [clock format [clock seconds] -format %T] clock cells done"

# Scan hops
# Each register's SCD pin is driven by the previous register of its chain, directly or
# through buffers. A hop's share of a shared net is its pin's capacitance and, for the
# wire, the net's wire capacitance times the hop's Manhattan distance over the net's
# half-perimeter plus that distance (an estimate, named as such in the report). A
# buffer that drives only scan pins counts to the hops whole.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}
set hop_count 0
set hop_distance 0.0
set hop_share_switching 0.0
set hop_nets_switching 0.0
set hop_dedicated_nets 0
set hop_buffers {}
array set hop_net_done {}
foreach cell $registers {
    set inst [$block findInst $cell]
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
        continue
    }
    set net [$scd getNet]
    incr hop_count
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set name [$net getName]
    if {$driver eq "NULL"} {
        # Driven by a scan input port
        lassign [net_caps $net] wire pin
        continue
    }
    lassign [pin_xy $driver] dx dy
    lassign [pin_xy $scd] sx sy
    set distance [expr {(abs($dx - $sx) + abs($dy - $sy)) / $::dbu}]
    set hop_distance [expr {$hop_distance + $distance}]
    set driver_inst [[$driver getInst] getName]
    set switching [lindex [power_of $driver_inst] 1]
    lassign [net_caps $net] wire pin
    if {$loads == 1} {
        # The net carries the hop alone
        incr hop_dedicated_nets
        set share $switching
        if {[is_repeater [[$driver getInst] getMaster]] && ![info exists hop_net_done($driver_inst)]} {
            lappend hop_buffers $driver_inst
            set hop_net_done($driver_inst) 1
        }
    } else {
        set bbox [$net getTermBBox]
        set half_perimeter [expr {([$bbox dx] + [$bbox dy]) / $::dbu}]
        set scd_pin [[[$scd getMTerm] getMaster] getName]
        set pin_cap [[get_lib_pins */$scd_pin/SCD] capacitance $scene max]
        set hop_wire [expr {$half_perimeter > 0 ? $wire * $distance / ($half_perimeter + $distance) : 0.0}]
        set share [expr {($wire + $pin) > 0 ? $switching * ($pin_cap + $hop_wire) / ($wire + $pin) : 0.0}]
    }
    set hop_share_switching [expr {$hop_share_switching + $share}]
    if {![info exists hop_net_done(net:$name)]} {
        set hop_net_done(net:$name) 1
        set hop_nets_switching [expr {$hop_nets_switching + $switching}]
    }
}
puts "clock-power: [clock format [clock seconds] -format %T] scan hops done"

# Buffers that drive only scan pins, whole, beyond the switching already counted
set hop_buffer_internal 0.0
set hop_buffer_leakage 0.0
foreach cell $hop_buffers {
    lassign [power_of $cell] internal switching leakage total
    set hop_buffer_internal [expr {$hop_buffer_internal + $internal}]
    set hop_buffer_leakage [expr {$hop_buffer_leakage + $leakage}]
}

# Registers' clock-pin internal power: every other pin of the registers held still
# The duties are read first: a read after a change makes the timer propagate again.
set held {}
foreach cell $registers {
    foreach pin [get_pins -of_objects [sta_instance $cell]] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set pin_activity [get_property $pin activity]
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "Q"} {
            set q_density($cell) [lindex $pin_activity 0]
        }
        if {$pin_name eq "CLK"} {
            set clock_density($cell) [lindex $pin_activity 0]
        } else {
            set duty [lindex $pin_activity 1]
            lappend held $pin [expr {$duty eq "" ? 0.5 : $duty}]
        }
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set register_clock_internal 0.0
set idle_count 0
set idle_ungated 0
set idle_internal 0.0
foreach cell $registers {
    set clock_internal [lindex [instance_power $cell] 0]
    set register_clock_internal [expr {$register_clock_internal + $clock_internal}]
    # Registers whose output changes on fewer than one in ten of the clock edges that reach them
    if {[info exists q_density($cell)] && [info exists clock_density($cell)] && $clock_density($cell) > 0} {
        if {$q_density($cell) < 0.1 * $clock_density($cell) / 2.0} {
            incr idle_count
            set idle_internal [expr {$idle_internal + $clock_internal}]
            if {$register_root($cell) in {clk s_axil_aclk}} {
                incr idle_ungated
            }
        }
    }
}

# Write the report
proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}
proc row_line {key figures} {
    lassign $figures count length net_sw pin_sw internal leakage total
    return [format "%-28s %6d %10.0f %9s %9s %9s %9s %9s" $key $count $length \
        [mw $net_sw] [mw $pin_sw] [mw $internal] [mw $leakage] [mw $total]]
}
set heading [format "%-28s %6s %10s %9s %9s %9s %9s %9s" kind count wire_um net_sw_mW pin_sw_mW internal_mW leakage_mW total_mW]

set out [open $report w]
puts $out "# clock-power: $label"
puts $out "# written by scripts/clock_power.tcl (make clock-power); do not edit"
puts $out "database: $database"
puts $out "parasitics: $parasitics"
puts $out "activity: $activity"
puts $out "corner: $corner"
puts $out [format "annotated: %d of %d pins (%.1f%%)" $annotated $pins $annotated_pct]
puts $out ""
puts $out "## clock network by kind"
puts $out $heading
set network {0 0.0 0.0 0.0 0.0 0.0 0.0}
foreach kind $kinds {
    set figures $by_kind($kind)
    puts $out [row_line $kind $figures]
    set sum {}
    foreach a $network b $figures {
        lappend sum [expr {$a + $b}]
    }
    set network $sum
}
puts $out [row_line "clock network" $network]
puts $out [format "port nets wire_um %.0f" $port_wire]
puts $out ""
puts $out "## cells by kind"
foreach key [lsort [dict keys $masters_of_kind]] {
    lassign [split $key |] kind master
    puts $out [format "%-28s %-22s %6d" $kind $master [dict get $masters_of_kind $key]]
}
puts $out ""
puts $out "## clock network by level"
puts $out [string map {"kind " "level"} $heading]
foreach level [lsort -integer [array names by_level]] {
    puts $out [row_line "level $level" $by_level($level)]
}
puts $out ""
puts $out "## clock groups"
puts $out [format "%-52s %6s %6s %10s %9s %9s" group sinks cells wire_um total_mW box_um]
foreach root [lsort [array names group_sinks]] {
    if {[info exists by_group($root)]} {
        lassign $by_group($root) count length net_sw pin_sw internal leakage total
    } else {
        lassign {0 0.0 0.0 0.0 0.0 0.0 0.0} count length net_sw pin_sw internal leakage total
    }
    # Box around the group's sinks
    set xs {}
    set ys {}
    foreach net $group_nets($root) {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set master [[$iterm getInst] getMaster]
                if {[is_register $master] || [$master isBlock]} {
                    lassign [pin_xy $iterm] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    set box "0x0"
    if {[llength $xs] > 0} {
        set box [format "%.0fx%.0f" [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $::dbu}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]]
    }
    puts $out [format "%-52s %6d %6d %10.0f %9s %9s" $root $group_sinks($root) $count $length [mw $total] $box]
}
puts $out ""
puts $out "## registers"
lassign $register_total internal switching leakage total
puts $out [format "registers %d internal_mW %s clock_pin_internal_mW %s data_internal_mW %s switching_mW %s leakage_mW %s total_mW %s" \
    [llength $registers] [mw $internal] [mw $register_clock_internal] [mw [expr {$internal - $register_clock_internal}]] \
    [mw $switching] [mw $leakage] [mw $total]]
lassign $macro_total internal switching leakage total
puts $out [format "SRAMs %d internal_mW %s switching_mW %s leakage_mW %s total_mW %s" \
    [llength $macros] [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
puts $out [format "other clock loads %d" [llength $other_loads]]
puts $out [format "registers changing on under 10%% of their clock edges %d of them on ungated clocks %d clock_pin_internal_mW %s" \
    $idle_count $idle_ungated [mw $idle_internal]]
puts $out [format "worst clock-pin slew_ps %.1f at %s" [expr {$worst_slew * 1e3}] $worst_slew_pin]
puts $out ""
puts $out "## scan hops"
puts $out [format "hops %d distance_um %.0f dedicated_nets %d hop_buffers %d" $hop_count $hop_distance $hop_dedicated_nets [llength $hop_buffers]]
puts $out [format "hop share of switching_mW %s of nets carrying hops_mW %s (share estimated from pin and distance)" \
    [mw $hop_share_switching] [mw $hop_nets_switching]]
puts $out [format "hop buffers internal_mW %s leakage_mW %s" [mw $hop_buffer_internal] [mw $hop_buffer_leakage]]
puts $out [format "hops total_mW %s" [mw [expr {$hop_share_switching + $hop_buffer_internal + $hop_buffer_leakage}]]]
puts $out ""
puts $out "## totals"
puts $out [format "clock network total_mW %s" [mw [lindex $network 6]]]
puts $out [format "clock network and register clock pins_mW %s" [mw [expr {[lindex $network 6] + $register_clock_internal}]]]
close $out
puts "clock-power: wrote $report"
