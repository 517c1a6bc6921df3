# Metal-only change on the spares

set stage_start [clock seconds]
set step_start $stage_start
proc report_step { step } {
  set now [clock seconds]
  puts [format "eco_spares: %s took %d s" $step [expr { $now - $::step_start }]]
  set ::step_start $now
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]
set top_layer $::env(ECO_TOP_LAYER)
report_step "loading"

# Note every cell's master and place
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Route incrementally from here, below the grid's layer
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -start_incremental
report_step "incremental global route start"

proc db_name { name } {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_net { name } {
  set net [$::block findNet [db_name $name]]
  if { $net == "NULL" } {
    if { ![string match eco_* $name] } {
      error "eco_spares: net $name is not in the base database"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    puts "eco_spares: new net $name"
  }
  return $net
}

# Move one pin to another net
# Both nets are routed again: the old one would keep a wire to the pin.
set ::touched [dict create]
proc connect_pin { inst pin name reason } {
  connect_net $inst $pin [find_net $name] $reason
}

proc connect_net { inst pin net reason } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco_spares: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict lappend ::touched [$old getName] "$reason, pin removed"
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend ::touched [$net getName] "$reason, pin added"
}

# Wire one spare
set ::used {}
proc spare { name logic pins } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" || ![regexp {^spare_(\d+)_} $name -> cluster] } {
    error "eco_spares: $name is no spare cell"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      error "eco_spares: spare $name is already in use"
    }
  }
  $inst setDoNotTouch 0
  set wiring {}
  foreach { pin net } $pins {
    connect_pin $inst $pin $net "spare $name"
    lappend wiring "$pin=$net"
  }
  lappend ::used [list $name $cluster [[$inst getMaster] getName] $logic $wiring]
  puts "eco_spares: cluster $cluster [[$inst getMaster] getName] $name makes $logic: [join $wiring {, }]"
}

proc rewire { name pin net } {
  set inst [$::block findInst [db_name $name]]
  if { $inst == "NULL" } {
    error "eco_spares: cell $name is not in the base database"
  }
  puts "eco_spares: $name/$pin moves to $net"
  connect_pin $inst $pin $net "rewired $name/$pin"
}

# Apply the patch
puts "eco_spares: applying $::env(ECO_PATCH)"
source $::env(ECO_PATCH)
report_step "patch"

# Trace a clock pin back to its port
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc tied { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 1
  }
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] && [string match sg13g2_tie* [[[$candidate getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc distance { first second } {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr { abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin]) }]
}

# List a wire's segments by layer and its vias by name
proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set path_itr [odb::dbWirePathItr]
  $path_itr begin $wire
  while { [$path_itr getNextPath $path] } {
    while { [$path_itr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] [$point getX] [$point getY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
proc above_top { net } {
  set tech [ord::get_db_tech]
  foreach shape [wire_shapes $net] {
    set layer [$tech findLayer [lindex $shape 0]]
    if { $layer == "NULL" } {
      set via [$tech findVia [lindex $shape 0]]
      if { $via == "NULL" } {
        set via [$::block findVia [lindex $shape 0]]
      }
      set layer [$via getTopLayer]
    }
    if { [$layer getRoutingLevel] > $::top_level } {
      return 1
    }
  }
  return 0
}

# Put each used spare flip-flop on a chain
# The spare takes the place ahead of the nearest chain member of its clock domain, with
# that member's scan input and enable, and the member then shifts from the spare. A member
# on the same clock leaf is taken first, so that the new hop has no skew of its own, and
# one whose scan nets have no wire above the patch's top layer, so that those nets can be
# routed again without changing that layer, and whose enable can take one more load.
foreach entry $::used {
  lassign $entry name cluster master
  set spare [$block findInst $name]
  if { [$spare findITerm SCD] == "NULL" } {
    continue
  }
  set clock [$spare findITerm CLK]
  set domain [clock_root $clock]
  set best ""
  set best_key {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if { $scan_in == "NULL" || $inst == $spare || [string match spare_* [$inst getName]] || [tied $scan_in] } {
      continue
    }
    set inst_clock [$inst findITerm CLK]
    if { [clock_root $inst_clock] != $domain } {
      continue
    }
    set leaf [expr { [$inst_clock getNet] == [$clock getNet] ? 0 : 1 }]
    set key [list $leaf [distance $inst $spare]]
    if { $best != "" && ([lindex $key 0] > [lindex $best_key 0]
         || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] >= [lindex $best_key 1])) } {
      continue
    }
    set enable [[$inst findITerm SCE] getNet]
    if { [above_top [$scan_in getNet]] || [above_top $enable] || [$enable getITermCount] > 8 } {
      continue
    }
    set best $inst
    set best_key $key
  }
  if { $best == "" } {
    error "eco_spares: no chain member on $domain for $name"
  }
  set scan_in_net [[$best findITerm SCD] getNet]
  set enable_net [[$best findITerm SCE] getNet]
  set spare_out [[$spare findITerm Q] getNet]
  if { $spare_out == "NULL" } {
    error "eco_spares: spare flip-flop $name drives nothing"
  }
  connect_net $spare SCD $scan_in_net "chain through $name"
  connect_net $spare SCE $enable_net "chain through $name"
  connect_net $best SCD $spare_out "chain through $name"
  puts [format "eco_spares: %s joins the %s chain ahead of %s (%s clock leaf, %.1f um), scan input %s, enable %s" \
    $name $domain [$best getName] [expr { [lindex $best_key 0] ? "another" : "the same" }] \
    [ord::dbu_to_microns [lindex $best_key 1]] [$scan_in_net getName] [$enable_net getName]]
}
report_step "scan chains"

# Check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $old_cells $name] } {
    puts "eco_spares: cell $name was added"
    incr changed
  } elseif { [dict get $old_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    puts "eco_spares: cell $name was resized or moved"
    incr changed
  }
}
if { $changed > 0 || [dict size $old_cells] != [llength [$block getInsts]] } {
  error "eco_spares: the base layers changed ($changed cells, [llength [$block getInsts]] of [dict size $old_cells])"
}
puts "eco_spares: [llength $::used] spares used, [dict size $old_cells] cells unchanged in master and place"

# Check the fanout of the touched nets
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  set loads [expr { [$net getITermCount] - 1 }]
  if { $loads > 8 } {
    error "eco_spares: $name has $loads loads, over the Liberty fanout limit of 8"
  }
}

# Route the touched nets again
set file [open $::env(REPORTS_DIR)/5_4_eco_nets.rpt w]
set lost {}
dict for {name reasons} $::touched {
  set net [$block findNet $name]
  if { [above_top $net] } {
    lappend reasons "base wire above $top_layer removed"
    lappend lost $name
  }
  puts $file "$name\t[join [lsort -unique $reasons] {; }]"
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco_spares: [llength $lost] touched nets had wires above $top_layer: $lost"
close $file
puts "eco_spares: [dict size $::touched] nets to route again, listed in $::env(REPORTS_DIR)/5_4_eco_nets.rpt"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
report_step "incremental global route"

# Keep a copy of every other net's wire
# The detailed router writes back the wires that it reads, and it may move a
# neighbour to make room. Wires that come back with the same shapes are put back exactly
# as they were, and the others are listed.
set kept [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] || [dict exists $::touched [$net getName]] } {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set kept $net [list $copy [wire_shapes $net]]
}
puts "eco_spares: [dict size $kept] other wires kept"

# Take the spacing rule off the clock nets for the router
# Read back in a new session, the tree's wires under the rule break their own double
# spacing at cell pins and rails, and the router would route them all again.
set rule_nets {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" && ![dict exists $::touched [$net getName]] } {
    lappend rule_nets [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
puts "eco_spares: spacing rule held off [llength $rule_nets] clock nets"
report_step "keeping the other wires"

# Give the detailed router the whole range
# It checks every net's guides against it, and the other nets keep theirs on Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The patch routes clean in a few iterations, so a run that has not converged by the
# 24th is stopped to show its markers.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1 \
  -droute_end_iter 24
report_step "detailed route"

# Stop on routing violations and antennas
# A diode would be a new cell, so an antenna stops the stage.
set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco_spares: $violations routing violations"
if { $violations > 0 } {
  error "eco_spares: detailed routing left $violations violations"
}
set antennas [check_antennas]
puts "eco_spares: $antennas antenna violations"
if { $antennas > 0 } {
  error "eco_spares: $antennas nets break the antenna rule"
}

# Put back the other wires, and list those that the router moved
foreach item $rule_nets {
  lassign $item net rule
  $net setNonDefaultRule $rule
}
set file [open $::env(REPORTS_DIR)/5_4_eco_nets.rpt a]
set moved {}
dict for {net item} $kept {
  lassign $item copy shapes
  if { [wire_shapes $net] == $shapes } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
  } else {
    lappend moved [$net getName]
    puts $file "[$net getName]\tmoved by the detailed router"
  }
}
close $file
puts "eco_spares: [llength $moved] other nets moved by the detailed router: $moved"
report_step "restoring"

global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
report_step "writing"
puts "eco_spares: stage took [expr { [clock seconds] - $stage_start }] s"
