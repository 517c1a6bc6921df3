# Delay cells ahead of the reset synchronizers

# Put a delay cell in front of each reset pin's first synchronizer stage
# In capture the tester drives both reset pins as data inputs, changing them at the
# mean clock arrival, and the first stages are clocked after it. With only an input
# buffer in between, release 1.5's layout missed hold there by 16 ps at the fast
# corner. The delay cell holds it in every layout, and in func the path stays far
# inside its 4 ns bound. No other load of the pins is touched, so the test_mode
# bypass keeps its timing.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0
foreach port {rst_n s_axil_aresetn} {
  # Follow the port's input buffer
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set port_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set stages {}
  foreach iterm [$port_net getITerms] {
    if { [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] == "D" } {
      lappend stages $iterm
    }
  }
  if { [llength $stages] != 1 } {
    utl::error FLW 961 "Port $port drives [llength $stages] flip-flop D pins, 1 expected."
  }
  set d_pin [lindex $stages 0]
  set stage [$d_pin getInst]
  set name "reset_hold_$port"
  set delay [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  lassign [$stage getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $d_pin disconnect
  $d_pin connect $net
  [$delay findITerm A] connect $port_net
  [$delay findITerm X] connect $net
  puts "reset_hold: $name ahead of [$stage getName]"
  incr added
}
puts "reset_hold: $added delay cells added"
