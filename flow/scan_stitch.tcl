# Scan chain stitching

set block [ord::get_db_block]
set core_chains 7
set band_height 40.0

proc scan_flops { cells } {
  set flops {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { ![[$inst getMaster] isBlock] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flip-flops by location
# Bands run east to west and are walked in alternate directions, so that neighbours in a
# chain are neighbours on the die.
proc serpentine { insts band_height } {
  set band [ord::microns_to_dbu $band_height]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc find_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "The design has no port $name."
  }
  return $bterm
}

proc q_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Find the net that a scan input drives
# buffer_ports may have put a buffer behind the port, so step through buffers.
proc scan_input_net { block name } {
  set bterm [find_port $block $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $net
    }
    set load [[lindex $loads 0] getInst]
    if { ![string match sg13g2_buf_* [[$load getMaster] getName]] } {
      return $net
    }
    set net [[$load findITerm X] getNet]
  }
}

# Hand a scan output from its tie cell to the end of its chain
# The RTL ties scan_out low, and buffer_ports may have put a buffer in front of the port.
proc connect_scan_output { block name net } {
  set bterm [find_port $block $name]
  set sink $bterm
  set sink_net [$bterm getNet]
  while { 1 } {
    set driver "NULL"
    foreach iterm [$sink_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 922 "Port $name has no driver."
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if { [string match sg13g2_buf_* $driver_master] } {
      set sink [$driver_inst findITerm A]
      set sink_net [$sink getNet]
      continue
    }
    if { $driver_master != "sg13g2_tielo" } {
      utl::error FLW 923 "Port $name is driven by $driver_master, not by a tie cell."
    }
    break
  }
  $sink disconnect
  $sink connect $net
  if { [llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0 } {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $sink_net
  }
}

# Split the registers by clock
# No chain changes clock, so no lockup latch is needed.
set core_flops [scan_flops [all_registers -cells -rise_clock clk]]
set register_flops [scan_flops [all_registers -cells -rise_clock s_axil_aclk]]
set falling [scan_flops [all_registers -cells -fall_clock [all_clocks]]]
if { [llength $falling] > 0 } {
  utl::error FLW 924 "Falling-edge registers need a lockup latch: [[lindex $falling 0] getName]"
}

set scan_count 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_count
  }
}
set chained [expr { [llength $core_flops] + [llength $register_flops] }]
if { $chained != $scan_count || [llength [lsort -unique [concat $core_flops $register_flops]]] != $chained } {
  utl::error FLW 925 "$scan_count scan flip-flops, but $chained found on exactly one of clk and s_axil_aclk."
}

# Find the synchronizers' first stages
# A chain must not end on one, since its scan output would then be sampled from a flop
# that sees an asynchronous input.
set sync_flops {}
foreach inst [concat $core_flops $register_flops] {
  if { [regexp {^u_(core|reg)_reset[./]} [$inst getName]] } {
    lappend sync_flops $inst
  }
}
set first_stages {}
foreach inst $sync_flops {
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "D" && [lsearch -exact $sync_flops [$iterm getInst]] >= 0 } {
      lappend first_stages $inst
    }
  }
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages kept off the chain ends"

# Group the registers by clock gate
# Each gate's registers stay together in a chain, so that a chain changes clock branch
# only where one group ends. post_cts.tcl orders the groups of each chain once the
# tree's arrivals are known.
proc clock_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc grouped_order { flops band_height group_band } {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [clock_group $inst] $inst
  }
  set keyed {}
  dict for {group insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $insts]
    set row [expr { $sum_y / $count / $group_band }]
    set along [expr { $sum_x / $count }]
    lappend keyed [list $row [expr { $row % 2 ? -$along : $along }] $group]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $members [lindex $item 2]] $band_height]
  }
  puts "scan_stitch: [dict size $members] clock groups"
  return $ordered
}

# Cut the clk registers into equal chains
set ordered [grouped_order $core_flops $band_height [ord::microns_to_dbu 300.0]]
set chains {}
set total [llength $ordered]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine $register_flops $band_height]

# Move a first stage off each chain end
set fixed_chains {}
foreach flops $chains {
  set end [expr { [llength $flops] - 1 }]
  while { $end > 0 && [lsearch -exact $first_stages [lindex $flops $end]] >= 0 } {
    incr end -1
  }
  if { $end < 0 || [lsearch -exact $first_stages [lindex $flops $end]] >= 0 } {
    utl::error FLW 926 "A chain holds only synchronizer first stages."
  }
  set tail [lindex $flops $end]
  set flops [lreplace $flops $end $end]
  lappend flops $tail
  lappend fixed_chains $flops
}

# Stitch the chains from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $fixed_chains {
  set net [scan_input_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    puts $report "$chain $position [$inst getName]"
    set net [q_net $block $inst]
    incr position
  }
  connect_scan_output $block "scan_out\[$chain\]" $net
  lassign [location [lindex $flops 0]] x0 y0
  lassign [location [lindex $flops end]] x1 y1
  puts [format "scan_stitch: chain %d, %d flip-flops, from (%.0f, %.0f) to (%.0f, %.0f) um" $chain [llength $flops] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  incr chain
}
close $report

# Put a buffer behind each scan port
# buffer_ports runs before the chains exist, so it skips the scan inputs that nothing
# reads yet, and the chain ends now drive their scan outputs directly.
proc port_buffered { net input } {
  set cells {}
  foreach iterm [$net getITerms] {
    if { $input == [$iterm isInputSignal] } {
      lappend cells [[$iterm getInst] getMaster]
    }
  }
  return [expr { [llength $cells] == 1 && [string match sg13g2_buf_* [[lindex $cells 0] getName]] }]
}

set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^scan_(in|out)\[[0-9]+\]$} $name -> kind] } {
    continue
  }
  set net [$bterm getNet]
  set input [expr { $kind == "in" }]
  if { [port_buffered $net $input] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$buffered"]
  $buffer setLocation [$pin_box xMin] [expr { min([$pin_box yMin], [[$block getCoreArea] yMax] - [ord::microns_to_dbu 2.0]) }]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set port_net [odb::dbNet_create $block "${name}_port"]
  if { $input } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  incr buffered
}
puts "scan_stitch: $buffered scan ports buffered"

# Check that every scan input is driven
set open_inputs 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if { $scan_data != "NULL" && [$scan_data getNet] == "NULL" } {
    incr open_inputs
  }
}
if { $open_inputs > 0 } {
  utl::error FLW 927 "$open_inputs scan flip-flops have no scan input."
}
