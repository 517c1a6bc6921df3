# Extraction with metal fill

set ::report_name fill-parasitics
source [file join [file dirname [info script]] report_common.tcl]

set database [setting FILL_ODB ""]
set boxes [setting FILL_BOXES none]
set out [setting FILL_SPEF_OUT ""]
set pdk [setting PDK_ROOT /opt/pdk]
set rules $pdk/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Check the inputs
if {$database eq ""} {
    fail "FILL_ODB names no database"
}
if {$out eq ""} {
    fail "FILL_SPEF_OUT names no folder"
}
foreach file [list $database $rules] {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}
if {$boxes ne "none" && ![file isfile $boxes]} {
    fail "missing fill file $boxes"
}

puts "fill-parasitics: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
if {[$block getDbUnitsPerMicron] != 1000} {
    fail "the database counts [$block getDbUnitsPerMicron] units per um, and the fill list 1000"
}

# Ground the fill rectangles
source [file join [file dirname [info script]] fill_ground.tcl]
if {$boxes ne "none"} {
    puts "fill-parasitics: reading $boxes"
    if {[catch {fill_ground $block $boxes} result]} {
        fail $result
    }
    set counts [lindex $result 1]
    set fill_lines 0
    dict for {name figures} $counts {
        incr fill_lines [dict get $figures boxes]
    }
    set core [expr {[$die dx] * 1e-3 * [$die dy] * 1e-3}]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        puts [format "fill-parasitics: %-9s %8d boxes grounded, %5.1f%% of the die" $name \
            [dict get $counts $name boxes] [expr {100.0 * [dict get $counts $name area] / $core}]]
    }
    foreach name {Activ GatPoly} {
        puts [format "fill-parasitics: %-9s %8d boxes not extracted" $name [dict get $counts $name boxes]]
    }
} else {
    set fill_lines 0
    puts "fill-parasitics: no fill, the control extraction"
}

# Extract as sign-off does
foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir $out
set raw $out/raw.spef
write_spef $raw
puts "fill-parasitics: [clock format [clock seconds] -format %T] extraction written to $raw"

# Write one SPEF per corner
# Sign-off's SPEFs differ from the raw one in the capacitance unit, which scales
# the slow and fast corners, and in the divider. With | as the divider, the
# escaped slashes of the tree's names are written plain.
set channel [open $raw r]
set text [read $channel]
close $channel
if {[regsub -all -line {^\*C_UNIT 1 PF$} $text "@C_UNIT@" text] != 1} {
    fail "$raw has no single *C_UNIT 1 PF line"
}
if {[regsub -all -line {^\*DIVIDER /$} $text "*DIVIDER |" text] != 1} {
    fail "$raw has no single *DIVIDER / line"
}
set text [string map [list "\\/" "/"] $text]
foreach {corner unit} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    set channel [open $out/$corner.spef w]
    puts -nonewline $channel [string map [list "@C_UNIT@" "*C_UNIT $unit PF"] $text]
    close $channel
    puts "fill-parasitics: wrote $out/$corner.spef"
}
file delete $raw
puts "fill-parasitics: done, $fill_lines fill lines read"
