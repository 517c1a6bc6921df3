# Supply feed points for sign-off

# This script generates the [power] table at the end of
# signoff/monreale_dmc.common.toml and replaces the one there. The chip's TopMetal2
# rails feed the block where they cross its TopMetal1 straps, with a VDD rail
# every chip_rail_pitch um from the die's lower edge and a VSS rail halfway
# between, as flow/pdn.tcl assumes. The straps are read from a database that
# holds the grid, and every crossing becomes one feed point.

set pdn_script flow/pdn.tcl
set config signoff/monreale_dmc.common.toml
if {![info exists ::env(SOURCES_DB)]} {
    puts "power_sources: set SOURCES_DB to a database with the power grid"
    exit 1
}

# Read the rail pitch from the grid script
set file [open $pdn_script]
set text [read $file]
close $file
if {![regexp -line {^\s*set\s+chip_rail_pitch\s+([0-9.]+)} $text -> rail_pitch]} {
    puts "power_sources: no chip_rail_pitch in $pdn_script"
    exit 1
}
puts "power_sources: TopMetal2 rail pitch $rail_pitch um from $pdn_script"

read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die_bottom [ord::dbu_to_microns [[$block getDieArea] yMin]]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Intersect each strap with the rails of its net
set lines {}
foreach {net_name first_rail} [list VDD 0.0 VSS [expr {$rail_pitch / 2.0}]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "power_sources: no net $net_name"
        exit 1
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set x [expr {([ord::dbu_to_microns [$sbox xMin]] + [ord::dbu_to_microns [$sbox xMax]]) / 2.0}]
            set bottom [ord::dbu_to_microns [$sbox yMin]]
            set top [ord::dbu_to_microns [$sbox yMax]]
            for {set y [expr {$die_bottom + $first_rail}]} {$y <= $die_top} {set y [expr {$y + $rail_pitch}]} {
                if {$y >= $bottom && $y <= $top} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        puts "power_sources: no TopMetal1 strap of $net_name crosses a rail"
        exit 1
    }
    puts "power_sources: [llength $points] points on $net_name"
    lappend lines "sources.$net_name = \["
    foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
        lappend lines [format {    ["TopMetal1", %.2f, %.2f],} {*}$point]
    }
    lappend lines "\]"
}

# Replace the table at the end of the configuration
set file [open $config]
set text [read $file]
close $file
set start [string first "\n# Feed points at the TopMetal2 crossings" $text]
if {$start < 0} {
    set start [string length $text]
}
set kept [string trimright [string range $text 0 [expr {$start - 1}]]]
set table [join [concat [list "# Feed points at the TopMetal2 crossings, from scripts/power_sources.tcl" {[power]}] $lines] "\n"]
set file [open $config w]
puts $file "$kept\n\n$table"
close $file
puts "power_sources: wrote the feed points into $config"
