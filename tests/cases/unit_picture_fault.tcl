# Unit picture case without sequencer names

# Rename the sequencer's cells in a copy of the database as if its hierarchy had been dropped
read_db $::env(UNIT_PICTURE_DB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[string match "u_sequencer/*" [$inst getName]]} {
        $inst rename "sequencer_cell_$renamed"
        incr renamed
    }
}
puts "unit-picture-fault: renamed $renamed sequencer cells"
if {$renamed == 0} {
    puts "unit-picture-fault: found no sequencer cells to rename"
    exit 1
}
write_db $::env(UNIT_PICTURE_FAULT_DB)
