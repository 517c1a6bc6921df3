# Hold repair on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unrepaired.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_margin $::env(ECO_HOLD_MARGIN)

# Extract both corners as sign-off does
# The kit's rules give nominal RC. The wire capacitance is scaled up 12% for the slow
# corner and down 12% for the fast one, and each cut gets the technology LEF's resistance.
proc extract_corners { stem } {
  set tech [ord::get_db_tech]
  set file [open $::env(TECH_LEF)]
  set text [read $file]
  close $file
  set layer ""
  foreach line [split $text "\n"] {
    if { [regexp {^LAYER\s+(\S+)} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { [regexp {^\s+TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $layer != "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] } {
      [$tech findLayer $layer] setResistance $ohms
      puts "eco_hold: $layer $ohms ohm per cut"
    } elseif { [regexp {^END\s+(\S+)} $line -> name] && $name == $layer } {
      set layer ""
    }
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $stem.slow.spef
  adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
  write_spef $stem.fast.spef
  read_spef -corner slow $stem.slow.spef
  read_spef -corner fast $stem.fast.spef
}

proc report_corners { label } {
  foreach scene {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] 0]
      puts [format "eco_hold: %s, %s %s slack %.3f ns at %s" $label $scene [expr { $delay == "max" ? "setup" : "hold" }] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

proc hold_misses { margin } {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
    lappend misses [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $misses]
}

extract_corners $::env(RESULTS_DIR)/eco_before
report_corners "routed"
set misses [hold_misses $eco_margin]
puts "eco_hold: [llength $misses] endpoints under $eco_margin ns of hold slack"

if { [llength $misses] == 0 } {
  puts "eco_hold: nothing to repair"
  exit 0
}

# Take the fillers out and start incremental routing
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    odb::dbInst_destroy $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Add delay at the failing endpoints
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $eco_margin -verbose

# Place the new and resized cells, and hold the others
set added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $old_masters $name] } {
    incr added
  } elseif { [dict get $old_masters $name] != [[$inst getMaster] getName] } {
    incr resized
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco_hold: $added cells added, $resized resized"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the repaired layout again
# Rerouting only the changed nets leaves the detailed router reading its own off-grid
# entries into SRAM and port pins (DRT-1010) and pins that it no longer visits
# (DRT-0206). Every signal wire is therefore routed again along the new guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_hold: $rerouted nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# Repair antennas
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  incr rounds
}

# Fill and write the repaired layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result again
extract_corners $::env(RESULTS_DIR)/eco_after
report_corners "repaired"
puts "eco_hold: [llength [hold_misses 0.0]] endpoints with negative hold slack after repair"
