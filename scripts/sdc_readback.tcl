# Hand-off constraint read-back

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set parasitics $::env(READBACK_PARASITICS)
set sdc $::env(READBACK_SDC)
set spef $::env(READBACK_SPEF)
set netlist $::env(READBACK_NETLIST)
set report $::env(READBACK_REPORT)
set tolerance $::env(READBACK_TOLERANCE)
set setup_tolerance $::env(READBACK_SETUP_TOLERANCE)
set run "$mode $corner, $parasitics parasitics"
puts "sdc-readback: $run, [file tail $sdc] on [file tail $netlist] and $spef"

proc fail { message } {
  global run
  puts "sdc-readback: $run: FAIL: $message"
  exit 1
}

foreach file [list $sdc $spef $netlist $report] {
  if { ![file isfile $file] } {
    fail "missing file $file"
  }
}

# Read the libraries that sign-off reads
# The SRAMs have no -40 C view, so their -55 C view stands in, as in sign-off.
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corners $corner] corner_name sram_suffix
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}

# Read the netlist and the parasitics
read_verilog $netlist
link_design monreale_dmc
read_spef $spef

# Count the loads of a driver's net
proc load_count { pin } {
  set net [expr { [$pin is_top_level_port] ? [sta::find_net [get_full_name $pin]] : [$pin net] }]
  if { $net == "NULL" } {
    return 0
  }
  set loads 0
  set pins [$net pin_iterator]
  while { [$pins has_next] } {
    if { [$pins next] != $pin } {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# Check the annotation
# A driver may go without parasitics only where nothing is connected behind it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "cannot read report_parasitic_annotation"
}
if { $partial > 0 } {
  fail "$partial drivers are partly annotated"
}
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name == "" || [string match Found* $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    fail "cannot find the unannotated driver $name"
  }
  if { [load_count $pin] > 0 } {
    fail "$name drives a net without parasitics"
  }
  incr listed
}
if { $listed != $unannotated } {
  fail "read $listed of $unannotated unannotated drivers"
}
puts "sdc-readback: $unannotated drivers without parasitics, none of them loaded"

# Read the constraints
# Every warning fails, above all a name that matches nothing.
sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^Warning.*$} $text]
if { [llength $warnings] } {
  foreach warning $warnings {
    puts "sdc-readback: $warning"
  }
  fail "[llength $warnings] warnings while reading $sdc"
}
if { $status } {
  fail "read_sdc stopped: $message"
}
puts "sdc-readback: read [file tail $sdc] without warnings"

# Set the checks that sign-off times beyond the SDC
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if { $setup_text != "" } {
  puts $setup_text
  fail "check_setup is not clean"
}
puts "sdc-readback: check_setup is clean"

# Compare the worst slacks with sign-off
# The figures of the whole design carry six decimals in the report, those of the
# output ports five digits in the check items.
set file [open $report]
set json [read $file]
close $file

proc signed_slack { check } {
  global json mode corner_name report
  if { [string match output_* $check] } {
    set item $check/$mode/$corner_name
    if { ![regexp "\"name\": \"$item\",\\s*\"status\": \"\[a-z\]+\",\\s*\"text\": \"(\[-0-9.eE+\]+) ns" $json -> value] } {
      fail "$report has no check item $item"
    }
  } else {
    set key ${check}_slack_${mode}_${corner_name}_ns
    if { ![regexp "\"$key\": (\[-0-9.eE+\]+)" $json -> value] } {
      fail "$report has no figure $key"
    }
  }
  return $value
}

proc output_slack { side } {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    fail "no $side path ends at an output port"
  }
  return $worst
}

set result PASS
foreach {side check} {max setup max output_setup min hold min output_hold} {
  set signed [signed_slack $check]
  if { [string match output_* $check] } {
    set slack [output_slack $side]
  } else {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  }
  set difference [expr { round(($slack - $signed) * 1e6) / 1e6 }]
  set bound [expr { $side == "max" ? $setup_tolerance : $tolerance }]
  set verdict [expr { abs($difference) <= $bound ? "within" : "beyond" }]
  puts [format "sdc-readback: %-12s %s %+.6f ns, sign-off %+.6f ns, difference %+.6f ns, %s %.3f ns" \
    $check $corner_name $slack $signed $difference $verdict $bound]
  if { $verdict == "beyond" } {
    set result FAIL
  }
}
if { $result != "PASS" } {
  fail "slack differs from sign-off by more than its tolerance"
}
puts "sdc-readback: $run: PASS"
