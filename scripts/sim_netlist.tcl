# Netlist for simulation

# Leave out cells with no signal pin (fill, decap)
# They hold no logic and only lengthen the compile.
set label $::env(SIM_NETLIST_LABEL)
read_db $::env(SIM_NETLIST_DB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [lsearch {POWER GROUND} [$mterm getSigType]] < 0 } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical $master
  }
}
puts "$label: leaving out [llength $physical] physical masters: $physical"
write_verilog -remove_cells $physical $::env(SIM_NETLIST_OUT)
