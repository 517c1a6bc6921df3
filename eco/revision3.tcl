# Revision 3 on the spares of release 1.5

# Find the net that a pin's input buffer drives
proc pin_net { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" } {
    error "eco_spares: no pin $port"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { [llength $buffers] != 1 } {
    error "eco_spares: pin $port drives [llength $buffers] buffers"
  }
  return [[[[lindex $buffers 0] findITerm X] getNet] getName]
}

# Clear a valid output flip-flop from its pin
# The register keeps its revision-1 name, and revision 3's synthesis calls it reference.
proc pin_clear { register reference net } {
  puts "eco_spares: $register is $reference of revision 3"
  rewire $register RESET_B $net
}

# Carry rst_n to the output controls of lane 0, clusters 20, 18 and 9
# The pin lies 1.7 mm from the lane's output registers, so three spare buffers
# repeat it about every 530 um.
spare spare_20_buf_1_0 "rst_n toward lane 0" [list A [pin_net rst_n] X eco_core_clear_1]
spare spare_18_buf_1_0 "rst_n toward lane 0" {
  A eco_core_clear_1
  X eco_core_clear_2
}
spare spare_09_buf_1_0 "rst_n at lane 0" {
  A eco_core_clear_2
  X eco_core_clear
}
pin_clear {u_lane0/out_valid$_SDFF_PN0_} u_lane0/out_valid eco_core_clear
pin_clear {u_lane0/g_controls.user[12]$_SDFF_PN0_} u_lane0/out_user eco_core_clear
pin_clear {u_lane0/g_controls.last[12]$_SDFF_PN0_} u_lane0/out_last eco_core_clear

# Carry s_axil_aresetn to the response registers, cluster 20
# BVALID's register lies 600 um from the pin, and RVALID's 150 um.
spare spare_20_buf_1_1 "s_axil_aresetn toward BVALID" [list A [pin_net s_axil_aresetn] X eco_reg_clear]
pin_clear {u_axil/u_slave.s_axil_bvalid$_SDFFE_PP0P_} u_axil/u_slave.s_axil_bvalid eco_reg_clear
pin_clear {u_axil/u_slave.s_axil_rvalid$_SDFFE_PP0P_} u_axil/u_slave.s_axil_rvalid [pin_net s_axil_aresetn]
