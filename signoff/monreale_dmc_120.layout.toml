# Monreale-DMC sign-off, layout of revision 3 at 120 MHz

# The grade is laid out afresh from revision 2's synthesis, with revision 3's patch on
# its spares, and is proved against the synthesized revision-3 RTL, which the revision-3
# stage copies beside its layout.
[files]
synth = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/6_final.odb"
gds = "$gds"

# Scan capture at 25 MHz, as in release 1.5
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CAPTURE_SCAN_ENABLE_FREE = "0" }

# Reset crossings in function
# Each pin clears the valid flip-flops of its port at once and reaches its
# synchronizer, which retimes it for every other flip-flop.
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
to = ["u_lane0/out_valid$*", "u_lane0/g_controls.user[12]$*", "u_lane0/g_controls.last[12]$*",
      "u_axil/u_slave.s_axil_bvalid$*", "u_axil/u_slave.s_axil_rvalid$*"]
modes = ["func"]
reason = "each pin clears TVALID, TUSER and TLAST (rst_n) or BVALID and RVALID (s_axil_aresetn) at once, as AXI4-Stream and AXI ask during reset; the flip-flops keep the synchronized reset, which holds them at the first two edges after the pin rises, so the clear's release cannot meet an edge with D different from Q"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each retimed on both edges by the two flip-flops of dmc_reset_sync on its own clock"

# In capture the tester drives both resets as synchronous test inputs
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["capture"]
reason = "in capture the test_mode bypass takes each reset pin to the synchronous reset of its logic (s_axil_aresetn also to the table engine and STATUS in the clk domain); the tester changes it in the input window like any data input, and capture.sdc times it from the port with the tester budget"

[frozen]
start = "build/orfs/results/ihp-sg13g2/monreale_dmc/grade_120/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 3 is a metal-only change on the grade's routed layout, routed on Metal1 to Metal3"

# Committed hand-off views of the grade, built again by make grade-views
[[rebuilt]]
committed = "views/grade_120/monreale_dmc.lef"
built = "build/views_120/monreale_dmc.lef"

[[rebuilt]]
committed = "views/grade_120/monreale_dmc_slow.lib"
built = "build/views_120/monreale_dmc_slow.lib"

[[rebuilt]]
committed = "views/grade_120/monreale_dmc_fast.lib"
built = "build/views_120/monreale_dmc_fast.lib"

[[rebuilt]]
committed = "views/grade_120/monreale_dmc_func.sdc"
built = "build/views_120/monreale_dmc_func.sdc"

[[rebuilt]]
committed = "views/grade_120/monreale_dmc_shift.sdc"
built = "build/views_120/monreale_dmc_shift.sdc"

[[rebuilt]]
committed = "views/grade_120/monreale_dmc_capture.sdc"
built = "build/views_120/monreale_dmc_capture.sdc"

[[rebuilt]]
committed = "views/grade_120/monreale_dmc_scan_chains.txt"
built = "build/views_120/monreale_dmc_scan_chains.txt"
