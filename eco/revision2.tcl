# Revision 2 on the spares of release 1.3

# Each line gives a spare, the logic that it makes, and the net on each pin. Net names
# are those of release 1.3's routed database; new nets start with eco_. The functions
# were read from the revision-2 netlist, whose cones of u_axil/u_slave.s_axil_rdata[0],
# [1] and [5] differ from revision 1 only in the terms below, and whose new register
# u_axil/u_status.status[5] has the cone of status[4] with its own event.

# Detect SHORT_LINE in u_sequencer, cluster 10
# The beat in R1 has index below 479 when it starts its line or when beat_count is
# below 478. beat_count is 478 or more when b8 b7 b6 (b5 | b4 b3 b2 b1), and
# u_sequencer/_0943_ already holds b8 b7 b6. _0780_ is r1_valid and r1_last, _0936_ is
# at_line_start or r1_user, and _0074_, the D input of the lock register, is locked_now
# outside the core reset. The reset term is the one that status[5] takes anyway.
spare spare_10_nand2_1_0 "!(b4 & b3)" {
  A u_sequencer/beat_count[4]
  B u_sequencer/beat_count[3]
  Y eco_beat_43_n
}
spare spare_10_nand2_1_1 "!(b2 & b1)" {
  A u_sequencer/beat_count[2]
  B u_sequencer/beat_count[1]
  Y eco_beat_21_n
}
spare spare_10_nor2_1_0 "b4 & b3 & b2 & b1" {
  A eco_beat_43_n
  B eco_beat_21_n
  Y eco_beat_4321
}
spare spare_10_o21ai_1_0 "beat_count < 478" {
  A1 u_sequencer/beat_count[5]
  A2 eco_beat_4321
  B1 u_sequencer/_0943_
  Y eco_beat_below_478
}
spare spare_10_and2_1_0 "TLAST beat while locked" {
  A u_sequencer/_0780_
  B u_sequencer/_0074_
  X eco_last_locked
}
spare spare_10_o21ai_1_1 "!ev_short_line" {
  A1 u_sequencer/_0936_
  A2 eco_beat_below_478
  B1 eco_last_locked
  Y eco_short_line_n
}

# Hold STATUS[5] in u_axil, cluster 15
# The bit copies status[4]: _0283_ is the inverse of wdata_q[5], _0926_ the inverse of a
# clear with byte 0 enabled, and _0930_ the core reset, active high. An event wins over
# a clear in the same cycle.
spare spare_15_o21ai_1_0 "!(status5 & !clear5)" {
  A1 u_axil/_0283_
  A2 u_axil/_0926_
  B1 eco_status5
  Y eco_status5_kept_n
}
spare spare_15_a21oi_1_0 "next status5" {
  A1 eco_short_line_n
  A2 eco_status5_kept_n
  B1 u_axil/_0930_
  Y eco_status5_next
}
spare spare_15_sdfrbpq_1_1 "u_axil/u_status.status[5]" {
  D eco_status5_next
  Q eco_status5
}

# Read STATUS[5] back, cluster 15
# _0815_ selects STATUS, and _0801_ is bit 5 of the other registers. u_axil/_1997_ takes
# their sum in place of _0801_.
spare spare_15_and2_1_0 "status5 & STATUS selected" {
  A eco_status5
  B u_axil/_0815_
  X eco_status5_read
}
spare spare_15_or2_1_0 "register bit 5" {
  A u_axil/_0801_
  B eco_status5_read
  X eco_rdata5_fields
}
rewire u_axil/_1997_ B eco_rdata5_fields

# Move ID[7:0] from 0x01 to 0x02, cluster 15
# _0718_ selects ID. It joins the fields of bit 1 ahead of u_axil/_2063_, and bit 0's
# u_axil/_2079_ takes a tie-low net in its place.
spare spare_15_or2_1_1 "register bit 1" {
  A u_axil/_0863_
  B u_axil/_0718_
  X eco_rdata1_fields
}
rewire u_axil/_2063_ B eco_rdata1_fields
rewire u_axil/_2079_ B1 spare_15_tielow_4_net
