# Placement gate

set failures 0

proc fail { message } {
  global failures
  puts "check_place: FAIL $message"
  incr failures
}

# Read the placed design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "check_place: [$block getName], [llength [$block getInsts]] instances"

# Read the constraints and keep the timer's warnings
# A warning while the SDC is read means that a name matched nothing.
utl::teeStringBegin
read_sdc $::env(MONREALE_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [string match "*WARNING STA-*" $line] || [string match "*Warning:*" $line] } {
    fail "constraint: [string trim $line]"
  }
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Find unconstrained endpoints and unclocked registers
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if { [regexp {unconstrained endpoint|no clock} $line] } {
    fail "timing: [string trim $line]"
  }
}

# Check the macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 6 } {
  fail "macros: [llength $macros] found, 6 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  fail "placement: $message"
}

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_supplies > 10 } {
  fail "supply: [expr { $open_supplies - 10 }] more supply pins are open"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
    fail "supply: $net_name has no block pin"
    continue
  }
  if { [catch { check_power_grid -net $net_name } message] } {
    fail "supply: $net_name grid check: $message"
  }
}

if { $failures > 0 } {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: PASS"
