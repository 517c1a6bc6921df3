# Small extraction case database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set def $::env(RCX_DEF)
set database $::env(RCX_ODB)

# Read the kit's views and the case
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_def $def
set block [ord::get_db_block]

# Count the fill shapes that the DEF gave
set fills [llength [$block getFills]]
puts "rcx-fill-case: $def gives [llength [$block getNets]] nets and $fills fill shapes"
if {[info exists ::env(RCX_FILLS)] && $fills != $::env(RCX_FILLS)} {
    puts "rcx-fill-case: FAIL: $def gives $fills fill shapes, $::env(RCX_FILLS) expected"
    exit 1
}
write_db $database
