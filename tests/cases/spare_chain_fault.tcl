# Used spare flip-flop off the chains

set block [ord::get_db_block]
set spare [$block findInst spare_15_sdfrbpq_1_1]
set unused [$block findInst spare_15_sdfrbpq_1_0]
if { $spare == "NULL" || $unused == "NULL" } {
  error "spare-fault: cluster 15 has no spare flip-flops"
}

# Find the chain member that shifts from the spare
set scan_in [[$spare findITerm SCD] getNet]
set next "NULL"
foreach iterm [[[$spare findITerm Q] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    set next $iterm
  }
}
if { $next == "NULL" || $scan_in == "NULL" } {
  error "spare-fault: spare_15_sdfrbpq_1_1 is on no chain, and the case needs the revision-2 layout"
}

# Close the chain around the spare
puts "spare-fault: [[$next getInst] getName]/SCD moves back to [$scan_in getName]"
$next disconnect
$next connect $scan_in

# Tie the spare's scan pins low as on an unused spare, while its Q keeps its loads
foreach pin {SCD SCE} {
  set low [[$unused findITerm $pin] getNet]
  puts "spare-fault: spare_15_sdfrbpq_1_1/$pin moves to [$low getName]"
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $low
}
