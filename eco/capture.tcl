# Capture hold fix on the spares of release 1.4

# Delay each reset pin into its synchronizer, cluster 22
# In capture the tester changes the reset pins at the mean clock arrival, and the
# first stages, one buffer from their pins and clocked late, missed hold there. A
# spare buffer 240 um away lengthens only that branch; the bypass keeps its wire.
spare spare_22_buf_1_1 "rst_n into u_core_reset, delayed" {
  A net5246
  X eco_core_reset_pin
}
rewire {u_core_reset.stage1$_DFF_P_} D eco_core_reset_pin

spare spare_22_buf_1_0 "s_axil_aresetn into u_reg_reset, delayed" {
  A net5261
  X eco_reg_reset_pin
}
rewire {u_reg_reset.stage1$_DFF_P_} D eco_reg_reset_pin
