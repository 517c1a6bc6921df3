# Register file read-port report

set results build/orfs/results/ihp-sg13g2/monreale_dmc/base
set database [expr {[info exists ::env(READ_PORTS_DB)] ? $::env(READ_PORTS_DB) : "$results/6_final.odb"}]
set report [expr {[info exists ::env(READ_PORTS_REPORT)] ? $::env(READ_PORTS_REPORT) : "build/checks/read_ports/read_ports.txt"}]
set spef [expr {[info exists ::env(READ_PORTS_SPEF)] ? $::env(READ_PORTS_SPEF) : ""}]
set sdc [expr {[info exists ::env(READ_PORTS_SDC)] ? $::env(READ_PORTS_SDC) : "constraints/func.sdc"}]
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

proc fail {message} {
    puts "read-ports: FAIL: $message"
    exit 1
}

# Check the inputs
set libraries [list \
    $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
    $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
foreach file [concat [list $database $sdc flow/layer_rc.tcl] $libraries] {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}
if {$spef ne "" && ![file isfile $spef]} {
    fail "missing SPEF $spef"
}

# Read the design at the slow corner
puts "read-ports: reading $database"
foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "monreale_dmc"} {
    fail "the database holds [$block getName], not monreale_dmc"
}

# The tree builder names its buffers clkbuf_*, so their presence tells
# whether the clocks can be propagated.
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match "clkbuf_*" [$inst getName]]} {
        incr tree_buffers
    }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]

# Sign-off times scan_en held low in function
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $sdc

# Parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    source flow/layer_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF given)"
}
puts "read-ports: parasitics $parasitics"

# Find the read-port registers
# Synthesis names them u_regfile/g_port[p].index[b] and
# u_regfile/g_port[p].data[b], with a cell suffix and escaped brackets. The
# tie cells of their reset pins carry the same names, so only flip-flops
# are taken.
set port_pattern {^u_regfile/g_port\\?\[([0-7])\\?\]\.(index|data)\\?\[([0-9]+)\\?\]}
for {set port 0} {$port < 8} {incr port} {
    set registers($port,index) {}
    set registers($port,data) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $port_pattern [$inst getName] -> port kind bit]} {
        lappend registers($port,$kind) [sta::find_instance [$inst getName]]
    }
}

# Expect KNOTS x grid field width data bits, 20 for the released KNOTS = 5
set width 20
if {[info exists ::env(READ_PORT_WIDTH)]} {
    set width $::env(READ_PORT_WIDTH)
}

set missing {}
for {set port 0} {$port < 8} {incr port} {
    set index_count [llength $registers($port,index)]
    set data_count [llength $registers($port,data)]
    if {$index_count != 5 || $data_count != $width} {
        lappend missing "port $port has $index_count index and $data_count data registers"
    }
}
if {[llength $missing] > 0} {
    foreach line $missing {
        puts "read-ports: $line, expected 5 and $width"
    }
    fail "read-port registers not found in u_regfile"
}

# Worst setup slack and its far end
proc worst_path {direction objects} {
    set paths [find_timing_paths $direction $objects -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    if {$direction eq "-to"} {
        set far [get_full_name [get_property $path startpoint]]
    } else {
        set far [get_full_name [get_property $path endpoint]]
    }
    return [list [format "%.3f" [get_property $path slack]] $far]
}

set rows {}
set unconstrained {}
for {set port 0} {$port < 8} {incr port} {
    lassign [worst_path -to $registers($port,index)] index_slack index_from
    lassign [worst_path -to $registers($port,data)] read_slack read_from
    lassign [worst_path -from $registers($port,data)] lane_slack lane_to
    foreach {name value} [list "into index" $index_slack "read" $read_slack "into lane" $lane_slack] {
        if {$value eq ""} {
            lappend unconstrained "port $port $name"
        }
    }
    lappend rows [list $port [expr {$port / 4}] $index_slack $read_slack $read_from $lane_slack $lane_to]
}

# Cell area of the register file and of the block
# Fill, decap, tap and antenna cells carry no logic and are left out, and so
# are the macros.
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set dbu [$block getDbUnitsPerMicron]
set block_area 0.0
set block_cells 0
set regfile_area 0.0
set regfile_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical_only [$master getType]] >= 0} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set block_area [expr {$block_area + $area}]
    incr block_cells
    if {[string match "u_regfile/*" [$inst getName]]} {
        set regfile_area [expr {$regfile_area + $area}]
        incr regfile_cells
    }
}
if {$regfile_cells == 0 || $block_area == 0.0} {
    fail "no u_regfile cells or no standard cells in $database"
}

# Write the report
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Register file read ports"
puts $out ""
puts $out "Database:    $database"
puts $out "Corner:      slow_1p08V_125C, constraints $sdc, mode func"
puts $out "Clocks:      [expr {$::clock_tree_built ? "propagated through the built tree ($tree_buffers tree buffers)" : "ideal, no tree in the database"}]"
puts $out "Parasitics:  $parasitics"
puts $out ""
puts $out [format "%-4s %-4s %12s %12s %12s  %-s" port lane "index ns" "read ns" "lane ns" "worst read start / worst lane end"]
foreach row $rows {
    lassign $row port lane index_slack read_slack read_from lane_slack lane_to
    foreach name {index_slack read_slack lane_slack} {
        if {[set $name] eq ""} {
            set $name "none"
        }
    }
    puts $out [format "%-4s %-4s %12s %12s %12s  %s / %s" $port $lane $index_slack $read_slack $lane_slack $read_from $lane_to]
}
puts $out ""
puts $out "Slack is the worst setup slack of paths ending at the port's index registers (index),"
puts $out "ending at its data registers (read, the 32-to-1 read) and starting at its data registers (lane)."
puts $out ""
puts $out [format "Register file cells:  %d, %.1f um2" $regfile_cells $regfile_area]
puts $out [format "Block logic cells:    %d, %.1f um2 (no fill, decap, tap, antenna or macro)" $block_cells $block_area]
puts $out [format "Register file share:  %.2f %%" [expr {100.0 * $regfile_area / $block_area}]]
close $out

set text [open $report r]
puts [read $text]
close $text

if {[llength $unconstrained] > 0} {
    fail "no constrained path for [join $unconstrained {, }]"
}
puts "read-ports: report written to $report"
