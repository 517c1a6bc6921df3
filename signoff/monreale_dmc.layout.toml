# Monreale-DMC sign-off, layout of revision 2 at 106 MHz

# Release 1.5 is the routed base of release 1.3 with revision 2's patch and the capture
# hold fix on the spares, proved against the synthesized revision-2 RTL, which the
# capture stage copies beside its layout.
[files]
synth = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/6_final.odb"
gds = "$gds"

# Scan capture, timed from release 1.5 on the layout of release 1.4
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CAPTURE_SCAN_ENABLE_FREE = "0" }

# In capture the tester drives both resets as synchronous test inputs
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["capture"]
reason = "in capture the test_mode bypass takes each reset pin to the synchronous reset of its logic (s_axil_aresetn also to the table engine and STATUS in the clk domain); the tester changes it in the input window like any data input, and capture.sdc times it from the port with the tester budget"

[frozen]
start = "build/orfs/results/ihp-sg13g2/monreale_dmc/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 and the capture hold fix are metal-only changes on release 1.3's base layers; Metal5 changes where u_sequencer/beat_count[2], which revision 2 reads, is routed again"

# Committed hand-off views, built again by make views
[[rebuilt]]
committed = "views/monreale_dmc.lef"
built = "build/views/monreale_dmc.lef"

[[rebuilt]]
committed = "views/monreale_dmc_slow.lib"
built = "build/views/monreale_dmc_slow.lib"

[[rebuilt]]
committed = "views/monreale_dmc_fast.lib"
built = "build/views/monreale_dmc_fast.lib"

[[rebuilt]]
committed = "views/monreale_dmc_func.sdc"
built = "build/views/monreale_dmc_func.sdc"

[[rebuilt]]
committed = "views/monreale_dmc_shift.sdc"
built = "build/views/monreale_dmc_shift.sdc"

[[rebuilt]]
committed = "views/monreale_dmc_capture.sdc"
built = "build/views/monreale_dmc_capture.sdc"

[[rebuilt]]
committed = "views/monreale_dmc_scan_chains.txt"
built = "build/views/monreale_dmc_scan_chains.txt"
