# Clock insertion and leakage of one corner

set corner $::env(FIGURES_CORNER)
set spef $::env(FIGURES_SPEF)
set out $::env(FIGURES_OUT)
set sdc [expr {[info exists ::env(FIGURES_SDC)] ? $::env(FIGURES_SDC) : "constraints/func.sdc"}]
puts "integration-figures: $corner corner"

# Read the corner's libraries, the routed block and sign-off's parasitics
# The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner.
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [string map {m40C m55C} $corner]
read_liberty $cell_dir/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner.lib
}
read_db $::env(FIGURES_ODB)
read_spef $spef

set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $sdc

# Report insertion without the OCV derates, as sign-off's clock figures are
unset_timing_derate

set report [open $out w]
puts $report "corner $corner"

# Summarize the rising arrivals at a set of clock pins
proc arrivals {label pins} {
  if {[llength $pins] == 0} {
    puts "integration-figures: no clock pins for $label"
    exit 1
  }
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set line [format "insertion %-12s pins %5d  min %.3f  mean %.3f  max %.3f ns" $label [llength $values] \
    [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
  puts $::report $line
  puts "integration-figures: $line"
}

# Insertion delay of the register trees and of the SRAM branch
set macro_pins [get_pins u_*.u_macro/A_CLK]
set register_pins [lmap pin [all_registers -clock clk -clock_pins] {
  if {[string match *u_macro/A_CLK [get_full_name $pin]]} continue
  set pin
}]
arrivals clk $register_pins
arrivals s_axil_aclk [all_registers -clock s_axil_aclk -clock_pins]
arrivals sram $macro_pins

# Leakage by group, which needs no activity
set groups {}
set power_log [file rootname $out].power
report_power > $power_log
set power_file [open $power_log]
set power_text [read $power_file]
close $power_file
foreach line [split $power_text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
    dict set groups $group $leakage
  }
}
if {[dict size $groups] != 5} {
  puts "integration-figures: report_power was not read"
  exit 1
}
dict for {group leakage} $groups {
  set line [format "leakage %-14s %.2f uW" $group [expr {$leakage * 1e6}]]
  puts $report $line
  puts "integration-figures: $line"
}
close $report
