# Monreale-DMC sign-off, layout of revision 2 at 120 MHz

# The grade is laid out afresh from revision 2's synthesis, which its flow copies
# beside its layout.
[files]
synth = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/monreale_dmc/$variant/6_final.odb"
gds = "$gds"

# Scan capture at 25 MHz, as in release 1.5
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
