# Scan chain order of the final layout

set out_file $::env(SCAN_CHAINS_FILE)
set chain_count 8
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
read_liberty $cell_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "scan-chains: tracing [$block getName] in $::env(VIEWS_ODB)"

proc fail { message } {
  puts "scan-chains: FAIL: $message"
  exit 1
}

# Name an instance as the netlist does
# The database escapes the brackets in flat names, and the netlist and the timer do not.
proc inst_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc master_name { inst } {
  return [[$inst getMaster] getName]
}

proc is_scan_flop { inst } {
  return [string match sg13g2_sdfrbp* [master_name $inst]]
}

# A repeater is a buffer or an inverter in Liberty.
# Hold repair puts delay cells (sg13g2_dlygate4sd3_1) on scan paths, and these count as buffers.
proc repeater_kind { inst } {
  global repeater_kinds
  set name [master_name $inst]
  if { ![info exists repeater_kinds($name)] } {
    set kind ""
    set cells [get_lib_cells -quiet $name]
    if { [llength $cells] == 1 } {
      set cell [lindex $cells 0]
      if { [$cell is_buffer] } {
        set kind buffer
      } elseif { [$cell is_inverter] } {
        set kind inverter
      }
    }
    set repeater_kinds($name) $kind
  }
  return $repeater_kinds($name)
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a scan path from a net to the next scan input or scan output
# Every repeater behind the net is followed. Loads on other cells and on functional ports
# are left behind. Exactly one scan input or scan output must be found.
proc next_stop { net } {
  set found {}
  set waiting [list [list $net 0 0]]
  while { [llength $waiting] } {
    lassign [lindex $waiting 0] net depth inverted
    set waiting [lrange $waiting 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend found [list port [$bterm getName] $depth $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_scan_flop $inst] && $pin == "SCD" } {
        lappend found [list flop $inst $depth $inverted]
        continue
      }
      set kind [repeater_kind $inst]
      if { $kind == "" } {
        continue
      }
      set next [[output_iterm $inst] getNet]
      if { $next == "NULL" } {
        continue
      }
      lappend waiting [list $next [expr { $depth + 1 }] [expr { $inverted ^ ($kind == "inverter") }]]
    }
  }
  return $found
}

proc stop_name { stop } {
  lassign $stop kind object
  return [expr { $kind == "port" ? "port $object" : "[inst_name $object]/SCD" }]
}

# Find the scan enable net
# Every scan flip-flop must take SCE from scan_en through repeaters only.
proc enable_source { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || [repeater_kind $driver] != "buffer" } {
      return [expr { $driver == "NULL" ? "nothing" : [inst_name $driver] }]
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

# A spare is in use once one of its outputs drives a load
proc drives_load { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        return 1
      }
    }
  }
  return 0
}

proc tie_master { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return ""
  }
  set master [master_name [[$net getFirstOutput] getInst]]
  return [expr { [string match sg13g2_tie* $master] ? $master : "" }]
}

# Collect the scan flip-flops
# Unused spare flip-flops stand outside the chains, with their scan pins tied low. A spare
# flip-flop in use must be on a chain like any other register.
set flops {}
set spares 0
set used_spares {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  if { [string match spare_* [inst_name $inst]] && [drives_load $inst] } {
    foreach pin {SCE SCD} {
      if { [tie_master $inst $pin] != "" } {
        fail "spare flip-flop [inst_name $inst] is in use but has $pin on [tie_master $inst $pin], off the chains"
      }
    }
    lappend used_spares $inst
    lappend flops $inst
    continue
  }
  if { [string match spare_* [inst_name $inst]] } {
    foreach pin {SCE SCD} {
      set net [[$inst findITerm $pin] getNet]
      if { $net == "NULL" || [$net getFirstOutput] == "NULL"
           || [[[[$net getFirstOutput] getInst] getMaster] getName] != "sg13g2_tielo" } {
        fail "spare flip-flop [inst_name $inst] has $pin not tied low"
      }
    }
    incr spares
    continue
  }
  lappend flops $inst
}
puts "scan-chains: [llength $flops] scan flip-flops, [llength $used_spares] of them spares in use, $spares spare flip-flops outside the chains"

# Check the scan enables
set enable_nets {}
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  if { $net == "NULL" } {
    fail "[inst_name $inst] has no scan enable"
  }
  dict set enable_nets $net 1
}
foreach net [dict keys $enable_nets] {
  set source [enable_source $net]
  if { $source != "scan_en" } {
    fail "scan enable net [$net getName] comes from $source, not from scan_en"
  }
}
puts "scan-chains: [dict size $enable_nets] scan enable nets, all from scan_en"

# Set the clocks for the chain table
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name s_axil_aclk -period 40.0 [get_ports s_axil_aclk]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

proc flop_clock { inst } {
  set clocks [lsort [lmap clock [get_property [get_pins [inst_name $inst]/CLK] clocks] { get_name $clock }]]
  return [expr { [llength $clocks] == 1 ? [lindex $clocks 0] : "none" }]
}

# Trace each chain from its scan input
set seen {}
set lines {}
set total 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "$port is missing or unconnected"
  }
  set net [$bterm getNet]
  set members {}
  set repeaters 0
  set inversions 0
  while { 1 } {
    set stops [next_stop $net]
    if { [llength $stops] != 1 } {
      set names [join [lmap stop $stops { stop_name $stop }] {, }]
      fail "chain $chain after [llength $members] flip-flops reaches [llength $stops] scan inputs or scan outputs $names"
    }
    lassign [lindex $stops 0] kind object depth inverted
    incr repeaters $depth
    incr inversions $inverted
    if { $kind == "port" } {
      break
    }
    if { [dict exists $seen $object] } {
      fail "chain $chain reaches [inst_name $object] a second time"
    }
    dict set seen $object $chain
    if { $object in $used_spares } {
      puts "scan-chains: spare flip-flop [inst_name $object] in use at chain $chain position [llength $members]"
    }
    lappend members [list $object [expr { $inversions % 2 }]]
    set net [[$object findITerm Q] getNet]
    if { $net == "NULL" } {
      fail "chain $chain ends at [inst_name $object], whose Q is open"
    }
  }
  if { $object != "scan_out\[$chain\]" } {
    fail "chain $chain from $port ends at $object"
  }
  if { [llength $members] == 0 } {
    fail "chain $chain holds no flip-flop"
  }

  set clocks [lsort -unique [lmap member $members { flop_clock [lindex $member 0] }]]
  if { [llength $clocks] != 1 || $clocks == "none" } {
    fail "chain $chain is clocked by [join $clocks { and }]"
  }
  lappend lines "chain $chain $port $object clock $clocks length [llength $members] repeaters $repeaters inversions $inversions"
  set position 0
  foreach member $members {
    lassign $member inst inverted
    lappend lines "  $position [inst_name $inst][expr { $inverted ? { inverted} : {} }]"
    incr position
  }
  puts "scan-chains: chain $chain, $port to $object, [llength $members] flip-flops on $clocks, $repeaters repeaters, $inversions inversions"
  incr total [llength $members]
}

if { $total != [llength $flops] } {
  set left [lmap inst $flops { if { [dict exists $seen $inst] } continue; inst_name $inst }]
  fail "[llength $left] scan flip-flops are on no chain, first [lindex [lsort $left] 0]"
}

# Write the chain table
set file [open $out_file w]
puts $file "# Monreale-DMC scan chains"
puts $file "# Generated by make views (flow/scan_chains.tcl), traced through the SCD and Q pins of the final layout."
puts $file "# Shift with scan_en, test_mode, rst_n and s_axil_aresetn at 1. Position 0 takes scan_in and the"
puts $file "# last position drives scan_out, so its bit leaves first. A flip-flop marked inverted holds the"
puts $file "# inverse of the bit shifted in."
puts $file [join $lines \n]
close $file
puts "scan-chains: wrote $out_file, $total flip-flops on $chain_count chains"
