# Cut scan chain

read_db $::env(SCAN_CHAINS_DB)
set block [ord::get_db_block]

# Find the first scan input behind a net, stepping through buffers
proc first_scan_input { net } {
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] == "SCD" } {
        return $iterm
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  utl::error FLW 941 "No scan input behind [$net getName]."
}

# Disconnect the scan input of the second flip-flop of chain 3
set first [[first_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]] getInst]
set second [first_scan_input [[$first findITerm Q] getNet]]
puts "scan-fault: disconnecting [[$second getInst] getName]/SCD, after [$first getName]"
$second disconnect
write_db $::env(SCAN_CHAINS_FAULT_DB)
