# Floorplan and scan check

set failures 0
set checks 0

# Print one verdict with its figure
proc result {name passed figure} {
    global failures checks
    incr checks
    if {$passed} {
        puts [format "PASS %-22s %s" $name $figure]
    } else {
        puts [format "FAIL %-22s %s" $name $figure]
        incr failures
    }
}

# Run one check, so that an error inside it fails that check alone
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "cannot judge: $message"
    }
}

# Take a setting of the flow from the environment
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

# Convert database units
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Read the database, or a DEF with its LEFs
if {![info exists ::env(FLOORPLAN_DB)] || ![file readable $::env(FLOORPLAN_DB)]} {
    puts "FAIL read                   no readable database in FLOORPLAN_DB"
    exit 1
}
set database $::env(FLOORPLAN_DB)
puts "check_floorplan: reading $database"
if {[catch {
    if {[file extension $database] eq ".def"} {
        foreach lef [setting LEF_FILES] {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
} message]} {
    puts "FAIL read                   $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL read                   the database holds no block"
    exit 1
}

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top

# Compare the outline with the flow's settings
# The floorplan snaps the core to whole sites and rows, so the core may lie
# up to one site inside its setting.
check outline_settings {
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [microns [$site getWidth]]
    set site_height [microns [$site getHeight]]
    set die_error 0.0
    set core_error 0.0
    foreach value [setting DIE_AREA] actual $die {
        set die_error [expr {max($die_error, abs($value - $actual))}]
    }
    foreach value [setting CORE_AREA] actual $core limit [list $site_width $site_height $site_width $site_height] {
        set core_error [expr {max($core_error, abs($value - $actual) / $limit)}]
    }
    result outline_settings [expr {$die_error <= 0.01 && $core_error < 1.0}] \
        [format "die {%s} core {%s}, die %.3f um and core %.2f sites from the settings" $die $core $die_error $core_error]
}

# Check the die aspect
check die_aspect {
    set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
    result die_aspect [expr {abs($aspect - 1.3) <= 0.005}] [format "%.4f : 1 (target 1.3 : 1)" $aspect]
}

# Sort the instances
# Buffers and inverters that the resizer or the tree builder added carry the
# source type TIMING or DIST, and are left out of the utilization as the
# floorplan counts it. Tie cells from the fanout repair carry TIMING too, but
# they stand in the floorplan's count.
proc signal_pins {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# A spare gate or flip-flop is in use once one of its outputs drives a load
proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return 1
            }
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                return 1
            }
        }
    }
    return 0
}

set macros {}
set logic_area 0.0
set added_cells 0
set spare_cells 0
set spare_area 0.0
set used_spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    # Spare cells are added after global placement, on top of the functional netlist
    # Spares that an ECO has put to use stay out of the count too, because a metal-only
    # change adds no cell area to the floorplan.
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        if {![string match sg13g2_tie* [$master getName]]} {
            incr used_spares [drives_load $inst]
        }
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[$inst getSourceType] in {TIMING DIST} && [llength [signal_pins $master INPUT]] == 1
            && [llength [signal_pins $master OUTPUT]] == 1} {
        incr added_cells
        continue
    }
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Measure utilization
check utilization {
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
    result utilization [expr {abs($utilization - 56.0) <= 0.3}] \
        [format "%.2f%% (target 56.0 +/- 0.3), cells %.0f um2, macros %.0f um2, core %.0f um2, %d added buffers and %d spare cells (%.0f um2, %d in use) left out" \
            $utilization $logic_area $macro_area $core_area $added_cells $spare_cells $spare_area $used_spares]
}

# Find the six macros by their wrapper instance
set strips {
    north {u_col1 u_row0 u_row1}
    south {u_col0 u_row2 u_grid}
}
set macro_of {}
foreach {strip names} $strips {
    foreach name $names {
        foreach inst $macros {
            if {[regexp "^\\\\?${name}(\[./\]|\$)" [$inst getName]]} {
                dict lappend macro_of $name $inst
            }
        }
    }
}
proc macro_box {name} {
    global macro_of
    if {![dict exists $macro_of $name] || [llength [dict get $macro_of $name]] != 1} {
        error "no single macro under $name"
    }
    return [box_microns [[dict get $macro_of $name] getBBox]]
}

check macro_count {
    set missing {}
    foreach {strip names} $strips {
        foreach name $names {
            if {![dict exists $macro_of $name] || [llength [dict get $macro_of $name]] != 1} {
                lappend missing $name
            }
        }
    }
    result macro_count [expr {[llength $macros] == 6 && [llength $missing] == 0}] \
        "[llength $macros] macros, unmatched wrappers: [expr {[llength $missing] ? $missing : {none}}]"
}

# Check each strip's order and its edge
# The column macro sits at the west end and the two 1024x32 macros abut at
# the east end, every macro flush with its strip's core edge.
foreach {strip names} $strips {
    check ${strip}_strip {
        lassign $names column first second
        set problems {}
        set boxes {}
        foreach name $names {
            dict set boxes $name [macro_box $name]
        }
        foreach name $names {
            lassign [dict get $boxes $name] left bottom right top
            if {$strip eq "north" && abs($top - $core_top) > 0.5} {
                lappend problems "$name top [format %.2f $top] off the core edge"
            }
            if {$strip eq "south" && abs($bottom - $core_bottom) > 0.5} {
                lappend problems "$name bottom [format %.2f $bottom] off the core edge"
            }
        }
        set column_left [lindex [dict get $boxes $column] 0]
        if {abs($column_left - $core_left) > 0.5} {
            lappend problems "$column west edge [format %.2f $column_left] off the core edge"
        }
        set pair [lsort -real -index 1 [list \
            [list $first [lindex [dict get $boxes $first] 0]] [list $second [lindex [dict get $boxes $second] 0]]]]
        set west_row [lindex $pair 0 0]
        set east_row [lindex $pair 1 0]
        set pair_gap [expr {[lindex [dict get $boxes $east_row] 0] - [lindex [dict get $boxes $west_row] 2]}]
        set east_edge [lindex [dict get $boxes $east_row] 2]
        if {abs($east_edge - $core_right) > 0.5} {
            lappend problems "$east_row east edge [format %.2f $east_edge] off the core edge"
        }
        if {abs($pair_gap) > 0.01} {
            lappend problems "$west_row and $east_row [format %.2f $pair_gap] um apart"
        }
        result ${strip}_strip [expr {[llength $problems] == 0}] \
            [expr {[llength $problems] ? [join $problems "; "] : "$column west, $west_row and $east_row abutted east, flush"}]
    }
}

# Check that every macro faces its pins to the central channel
check macro_orientation {
    set problems {}
    set figures {}
    foreach {strip names} $strips {
        foreach name $names {
            lassign [macro_box $name] left bottom right top
            set inst [dict get $macro_of $name]
            set pin_bottom $top
            set pin_top $bottom
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
                set pin_bottom [expr {min($pin_bottom, $y0)}]
                set pin_top [expr {max($pin_top, $y1)}]
            }
            if {$strip eq "north"} {
                set facing [expr {$pin_top - $bottom < 5.0}]
            } else {
                set facing [expr {$top - $pin_bottom < 5.0}]
            }
            lappend figures "$name [$inst getOrient]"
            if {!$facing} {
                lappend problems "$name ([$inst getOrient]) pins span y [format %.1f-%.1f $pin_bottom $pin_top]"
            }
        }
    }
    result macro_orientation [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : [join $figures ", "]}]
}

# Check the channels between macros
# A channel under 40 um must be closed by a hard placement blockage.
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_blockages [box_microns [$blockage getBBox]]
    }
}
check channels {
    set problems {}
    set narrowest ""
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set first [lindex $macros $i]
            set second [lindex $macros $j]
            lassign [box_microns [$first getBBox]] ax0 ay0 ax1 ay1
            lassign [box_microns [$second getBBox]] bx0 by0 bx1 by1
            set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$dx < -0.001 && $dy < -0.001} {
                lappend problems "[$first getName] overlaps [$second getName]"
                continue
            }
            # Only facing edges form a channel
            if {$dx > 0.001 && $dy < 0} {
                set width $dx
                set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            } elseif {$dy > 0.001 && $dx < 0} {
                set width $dy
                set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            } else {
                continue
            }
            if {$narrowest eq "" || $width < $narrowest} {
                set narrowest $width
            }
            if {$width >= 40.0} {
                continue
            }
            lassign $channel cx0 cy0 cx1 cy1
            set closed 0
            foreach box $hard_blockages {
                lassign $box kx0 ky0 kx1 ky1
                if {$kx0 <= $cx0 + 0.01 && $ky0 <= $cy0 + 0.01 && $kx1 >= $cx1 - 0.01 && $ky1 >= $cy1 - 0.01} {
                    set closed 1
                }
            }
            if {!$closed} {
                lappend problems [format "%.2f um open between %s and %s" $width [$first getName] [$second getName]]
            }
        }
    }
    if {[llength $problems]} {
        set figure [join $problems "; "]
    } elseif {$narrowest eq ""} {
        set figure "no macros face each other"
    } else {
        set figure [format "narrowest channel %.2f um" $narrowest]
    }
    result channels [expr {[llength $problems] == 0}] $figure
}

# Sort the ports by edge
set side_of {}
set layers_of {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_microns $box] x0 y0 x1 y1
            set distances [list \
                west [expr {$x0 - $die_left}] east [expr {$die_right - $x1}] \
                south [expr {$y0 - $die_bottom}] north [expr {$die_top - $y1}]]
            set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
            dict set side_of $name $nearest
            dict lappend layers_of $name [[$box getTechLayer] getName]
            dict set place_of $name [list $x0 $x1]
        }
    }
}

# Check each port's edge
check pin_sides {
    set problems {}
    set counts {north 0 west 0 east 0 south 0}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[string match s_axis_* $name]} {
            set wanted west
        } elseif {[string match m_axis_* $name]} {
            set wanted east
        } elseif {[regexp {^(clk|rst_n|s_axil_.*|scan_en|test_mode|scan_in.*|scan_out.*)$} $name]} {
            set wanted north
        } else {
            lappend problems "$name has no edge in the plan"
            continue
        }
        if {![dict exists $side_of $name]} {
            lappend problems "$name is not placed"
            continue
        }
        set side [dict get $side_of $name]
        dict incr counts $side
        if {$side ne $wanted} {
            lappend problems "$name on the $side edge"
        }
    }
    result pin_sides [expr {[llength $problems] == 0}] \
        "[dict get $counts north] north, [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south[expr {[llength $problems] ? "; [join [lrange $problems 0 5] {; }]" : {}}]"
}

# Check the north pin gap and the pins inside it
check north_gap {
    lassign [macro_box u_col1] col_left col_bottom gap_left col_top
    set gap_right $core_right
    foreach name {u_row0 u_row1} {
        set gap_right [expr {min($gap_right, [lindex [macro_box $name] 0])}]
    }
    set gap [expr {$gap_right - $gap_left}]
    set outside {}
    set wrong_layer {}
    dict for {name side} $side_of {
        if {$side ne "north"} {
            continue
        }
        lassign [dict get $place_of $name] x0 x1
        if {$x0 < $gap_left || $x1 > $gap_right} {
            lappend outside $name
        }
        foreach layer [dict get $layers_of $name] {
            if {$layer ni {Metal2 Metal4}} {
                lappend wrong_layer "$name on $layer"
            }
        }
    }
    set passed [expr {$gap >= 160.0 && [llength $outside] == 0 && [llength $wrong_layer] == 0}]
    result north_gap $passed [format "%.2f um (at least 160), %d north pins outside it, %d off Metal2 and Metal4%s" \
        $gap [llength $outside] [llength $wrong_layer] [expr {[llength $outside] ? " ([lrange $outside 0 3])" : ""}]]
}

# Classify the cells by their pins
# A register has a clock pin and a Q output. A clock gate has GCLK and is
# no register.
proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        lappend names [$mterm getName]
    }
    return $names
}
set registers {}
set spare_registers 0
set used_spare_registers 0
set buffer_input {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set pins [pin_names $master]
    if {("CLK" in $pins || "GATE" in $pins || "GATE_N" in $pins) && ("Q" in $pins || "Q_N" in $pins) && "GCLK" ni $pins} {
        # Unused spare flip-flops stand outside the chains, and a spare in use is a register
        if {[string match spare_* [$inst getName]] && ![drives_load $inst]} {
            incr spare_registers
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr used_spare_registers
        }
        lappend registers $inst
        continue
    }
    set inputs [signal_pins $master INPUT]
    set outputs [signal_pins $master OUTPUT]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        dict set buffer_input [$inst getName] [lindex $inputs 0]
    }
}

# Walk forward through buffers and inverters to the loads of a net
proc loads_through_buffers {net} {
    global buffer_input
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $buffer_input [$inst getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# Walk back through buffers, inverters and clock gates to the source port
proc source_port {iterm} {
    global buffer_input
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {[dict exists $buffer_input [$inst getName]]} {
            set iterm [$inst findITerm [dict get $buffer_input [$inst getName]]]
        } elseif {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } else {
            return "logic [$inst getName]"
        }
    }
    return "too deep"
}

# Find the first stage of each reset synchronizer
set first_stages {}
foreach inst $registers {
    set data [$inst findITerm D]
    if {$data ne "NULL" && [source_port $data] in {rst_n s_axil_aresetn}} {
        lappend first_stages [$inst getName]
    }
}

# Trace the eight scan chains
set chained {}
set chains {}
for {set index 0} {$index < 8} {incr index} {
    set chain {}
    set end ""
    set problem ""
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        dict set chains $index [list {} "" "scan_in\[$index\] missing or unconnected"]
        continue
    }
    set net [$port getNet]
    while {$problem eq "" && $end eq ""} {
        set scan_loads {}
        set port_loads {}
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                lappend port_loads [$load getName]
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend scan_loads $load
            }
        }
        if {[llength $scan_loads] > 1} {
            set problem "forks after [llength $chain] flip-flops"
        } elseif {[llength $scan_loads] == 1} {
            set inst [[lindex $scan_loads 0] getInst]
            if {[dict exists $chained [$inst getName]]} {
                set problem "meets [$inst getName] a second time"
                break
            }
            dict set chained [$inst getName] $index
            lappend chain $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL" && [$inst findITerm Q_N] ne "NULL"} {
                set net [[$inst findITerm Q_N] getNet]
            }
            if {$net eq "NULL"} {
                set problem "[$inst getName] drives nothing"
            }
        } elseif {"scan_out\[$index\]" in $port_loads} {
            set end "scan_out\[$index\]"
        } else {
            set problem "ends after [llength $chain] flip-flops without reaching scan_out\[$index\]"
        }
    }
    dict set chains $index [list $chain $end $problem]
}

# Check the chains
check scan_chains {
    set problems {}
    set lengths {}
    set clock_counts {}
    dict for {index entry} $chains {
        lassign $entry chain end problem
        if {$problem ne ""} {
            lappend problems "chain $index $problem"
            continue
        }
        set roots {}
        foreach inst $chain {
            set root [source_port [$inst findITerm CLK]]
            if {$root ni $roots} {
                lappend roots $root
            }
        }
        if {[llength $roots] != 1} {
            lappend problems "chain $index on clocks {$roots}"
            continue
        }
        dict incr clock_counts [lindex $roots 0]
        lappend lengths [llength $chain]
        set last [lindex $chain end]
        if {[$last getName] in $first_stages} {
            lappend problems "chain $index ends on the synchronizer stage [$last getName]"
        }
    }
    set core_chains [expr {[dict exists $clock_counts clk] ? [dict get $clock_counts clk] : 0}]
    set register_chains [expr {[dict exists $clock_counts s_axil_aclk] ? [dict get $clock_counts s_axil_aclk] : 0}]
    if {$core_chains != 7 || $register_chains != 1} {
        lappend problems "$core_chains chains on clk and $register_chains on s_axil_aclk (7 and 1 wanted)"
    }
    result scan_chains [expr {[llength $problems] == 0}] \
        "lengths {$lengths}[expr {[llength $problems] ? "; [join [lrange $problems 0 5] {; }]" : {}}]"
}

# Check that every register is a scan flip-flop on a chain
check scan_coverage {
    set plain {}
    set unchained {}
    foreach inst $registers {
        if {"SCD" ni [pin_names [$inst getMaster]]} {
            lappend plain "[$inst getName] ([[$inst getMaster] getName])"
        } elseif {![dict exists $chained [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    }
    result scan_coverage [expr {[llength $registers] > 0 && [llength $plain] == 0 && [llength $unchained] == 0}] \
        [format "%d registers, %d without scan, %d on no chain, %d synchronizer first stages, %d spare flip-flops in use, %d unused left out%s" \
            [llength $registers] [llength $plain] [llength $unchained] [llength $first_stages] $used_spare_registers \
            $spare_registers [expr {[llength $plain] ? " ([lrange $plain 0 2])" : [llength $unchained] ? " (first [lindex $unchained 0])" : ""}]]
}

# Check the routing layers
check routing_layers {
    set lowest [setting MIN_ROUTING_LAYER]
    set highest [setting MAX_ROUTING_LAYER]
    set high_pins {}
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    dict for {name layers} $layers_of {
        foreach layer $layers {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                lappend high_pins "$name on $layer"
            }
        }
    }
    result routing_layers [expr {$lowest eq "Metal1" && $highest eq "Metal5" && [llength $high_pins] == 0}] \
        "$lowest to $highest (Metal1 to Metal5 wanted), [llength $high_pins] pins above Metal5"
}

# Check that nothing is drawn on TopMetal2
check top_metal2 {
    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set names [list [[$via getTopLayer] getName]]
                } else {
                    set names [list [[$sbox getTechLayer] getName]]
                }
                if {"TopMetal2" in $names} {
                    incr shapes
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    incr shapes
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
            incr shapes
        }
    }
    result top_metal2 [expr {$shapes == 0}] "$shapes shapes on TopMetal2"
}

puts "check_floorplan: [expr {$checks - $failures}] of $checks checks passed"
exit [expr {$failures > 0}]
