# SRAM capture registers at their macro pins

# Find the registers that take each SRAM's read data straight from its pins
# These are the read captures of the sequencer and lanes and the table-read captures.
# Each is placed in the rows next to its macro's pin edge, under its own pin, so that
# the read path is the macro's access time and a few microns of wire. The wire to the
# logic behind it then lies in the next cycle, which has the slack for it.
set block [ord::get_db_block]
set pin_halo 4.0
set reach 40.0
# A gap of five sites after each register leaves room in the rows for the SRAM clock
# chain's last buffer and the tree's leaf buffers.
set gap 2.4
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Rows are shared by the abutting macros of a strip, so their fill is kept by row, and
# the macros are taken from west to east.
set placed 0
set moved_gates 0
set report {}
set cursors {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
foreach entry [lsort -integer -index 0 $macros] {
  set macro [lindex $entry 1]
  set box [$macro getBBox]
  set north_strip [expr { [$macro getOrient] == "R0" }]

  # Collect the captures, read captures first
  # A table-read capture of a 512x64 macro takes one half of the word through a
  # multiplexer, which goes beside it, midway between its two pins.
  set captures {}
  set selected {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { [[$inst getMaster] isSequential] && [[$load getMTerm] getName] == "D" } {
        set table [string match u_axil/* [$inst getName]]
        lappend captures [list $table [ord::dbu_to_microns $pin_x] $inst]
      } elseif { ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
        dict lappend selected [$inst getName] [ord::dbu_to_microns $pin_x]
      }
    }
  }
  dict for {name pins} $selected {
    set inst [$block findInst $name]
    if { [llength $pins] != 2 } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set output [$iterm getNet]
      }
    }
    if { $output == "" || [llength [$output getITerms]] != 2 } {
      continue
    }
    foreach load [$output getITerms] {
      set register [$load getInst]
      if { [[$register getMaster] isSequential] && [[$load getMTerm] getName] == "D" } {
        set middle [expr { ([lindex $pins 0] + [lindex $pins 1]) / 2.0 }]
        lappend captures [list 1 $middle $register $inst]
      }
    }
  }
  if { [llength $captures] == 0 } {
    utl::error FLW 952 "Macro [$macro getName] has no capture register on its read data."
  }

  # Fill the rows along the pin edge from the pins outward
  if { $north_strip } {
    set first_row [expr { floor(([ord::dbu_to_microns [$box yMin]] - $pin_halo - $core_bottom) / $row_height) - 1 }]
    set step -1
  } else {
    set first_row [expr { ceil(([ord::dbu_to_microns [$box yMax]] + $pin_halo - $core_bottom) / $row_height) }]
    set step 1
  }
  set farthest 0.0
  set rows_used {}
  set table_row 0
  foreach capture [lsort -integer -index 0 [lsort -real -index 1 $captures]] {
    lassign $capture table pin_x inst selector
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if { $selector ne "" } {
      set width [expr { $width + [ord::dbu_to_microns [[$selector getMaster] getWidth]] }]
    }
    set target [expr { min(max($pin_x - $width / 2.0, $core_left), $core_right - $width) }]
    set target [expr { $core_left + round(($target - $core_left) / $site_width) * $site_width }]

    # Take the nearest row with room within reach of the pin
    # The table-read captures start in the row after the last read capture.
    if { $table && $table_row == 0 } {
      set table_row [expr { [llength $rows_used] ? [tcl::mathfunc::max {*}$rows_used] + 1 : 0 }]
    }
    set row [expr { $table ? $table_row : 0 }]
    while { 1 } {
      set y [expr { [$core yMin] + round(($first_row + $step * $row) * [ord::microns_to_dbu $row_height]) }]
      set cursor [expr { [dict exists $cursors $y] ? [dict get $cursors $y] : -1e9 }]
      set x [expr { max($target, $cursor) }]
      if { $x - $target <= $reach && $x + $width <= $core_right } {
        break
      }
      incr row
      if { $row > 12 } {
        utl::error FLW 953 "No room for [$inst getName] within 12 rows of [$macro getName]."
      }
    }
    dict set cursors $y [expr { $x + $width + $gap }]
    lappend rows_used $row
    if { ![dict exists $row_orients $y] } {
      utl::error FLW 951 "No row starts at y = [ord::dbu_to_microns $y] um."
    }
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [ord::microns_to_dbu $x] $y
    $inst setPlacementStatus PLACED
    if { $selector ne "" } {
      $selector setOrient [dict get $row_orients $y]
      $selector setLocation [ord::microns_to_dbu [expr { $x + $width - [ord::dbu_to_microns [[$selector getMaster] getWidth]] }]] $y
      $selector setPlacementStatus PLACED
    }
    set farthest [expr { max($farthest, abs($x + $width / 2.0 - $pin_x)) }]
    incr placed
  }
  # Move each table-read bank's clock gate to the middle of its registers
  # The gate drives only its bank, so its enable wire is long instead of the gated clock.
  set banks {}
  foreach capture $captures {
    set clock_pin [[lindex $capture 2] findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    foreach driver [[$clock_pin getNet] getITerms] {
      if { [$driver isOutputSignal] && [string match *gcp* [[[$driver getInst] getMaster] getName]] } {
        dict lappend banks [[$driver getInst] getName] [lindex $capture 2]
      }
    }
  }
  dict for {name registers} $banks {
    set gate [$block findInst $name]
    set loads [llength [[[[lindex $registers 0] findITerm CLK] getNet] getITerms]]
    if { $loads != [llength $registers] + 1 } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [$register getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $registers] }]
    set y [expr { $sum_y / [llength $registers] }]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved_gates
  }

  lappend report [format "%s %d captures in %d rows, at most %.1f um along the edge from the pin" \
    [$macro getName] [llength $captures] [llength [lsort -unique $rows_used]] $farthest]
}
foreach line $report {
  puts "capture_place: $line"
}
puts "capture_place: $placed capture registers placed at their SRAM pins, $moved_gates clock gates moved to their banks"
