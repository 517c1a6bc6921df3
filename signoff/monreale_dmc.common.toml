# Monreale-DMC sign-off, both revisions

# The chip divides s_axil_aclk from the source of clk, with coinciding rising edges
related_clocks = [["clk", "s_axil_aclk"]]

# Flat block of about 31,000 cells and six macros
patience = 2

# Corners
# The standard-cell Liberty is the kit's own (revision 0.1.4), which the flow reads too;
# the SRAMs' views come from their [[macro]] entries.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
# The flow exports SCAN_ENABLE_FREE, which must not reach sign-off
vars = { SCAN_ENABLE_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in function
# They carry no data there, and the budgets keep them constrained.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Tester budgets in scan shift
[[timing.port]]
name = ["scan_in*", "s_axis_*", "s_axil_awaddr*", "s_axil_awvalid", "s_axil_wdata*", "s_axil_wstrb*",
        "s_axil_wvalid", "s_axil_bready", "s_axil_araddr*", "s_axil_arvalid", "s_axil_rready"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "m_axis_*", "s_axil_awready", "s_axil_wready", "s_axil_bresp*", "s_axil_bvalid",
        "s_axil_arready", "s_axil_rdata*", "s_axil_rresp*", "s_axil_rvalid"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Tester budgets in scan capture
# Only revision 2's configuration has mode capture, so the entries are optional.
[[timing.port]]
name = ["scan_in*", "s_axis_*", "s_axil_awaddr*", "s_axil_awvalid", "s_axil_wdata*", "s_axil_wstrb*",
        "s_axil_wvalid", "s_axil_bready", "s_axil_araddr*", "s_axil_arvalid", "s_axil_rready",
        "rst_n", "s_axil_aresetn"]
modes = ["capture"]
input_ns = [0.0, 10.0]
optional = true

[[timing.port]]
name = ["scan_out*", "m_axis_*", "s_axil_awready", "s_axil_wready", "s_axil_bresp*", "s_axil_bvalid",
        "s_axil_arready", "s_axil_rdata*", "s_axil_rresp*", "s_axil_rvalid"]
modes = ["capture"]
output_ns = [0.0, 10.0]
optional = true

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Unused pixel bits
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[31]", "s_axis_tdata[30]", "s_axis_tdata[63]", "s_axis_tdata[62]"]
reason = "bits 31:30 and 63:62 of each beat carry no pixel data, and the block ignores them"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[31]", "m_axis_tdata[30]", "m_axis_tdata[63]", "m_axis_tdata[62]"]
reason = "bits 31:30 and 63:62 of each output beat carry no pixel data and are driven low"

# Word-aligned AXI4-Lite port
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[1]", "s_axil_awaddr[0]", "s_axil_araddr[1]", "s_axil_araddr[0]"]
reason = "every register and table word is 32 bits at a word address, so the byte offset is ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always low"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by its scan twin after the floorplan and stitches the eight chains after global placement"

# Power on the workload: 10% below release 1.1's 23.55 mW (run 18), which the clock
# tree of release 1.2 is sized to reach (doc/plan.rst, Clocking)
[[goal]]
figure = "power_mw"
max = 21.2

# Feed points at the TopMetal2 crossings, from scripts/power_sources.tcl
[power]
sources.VDD = [
    ["TopMetal1", 85.68, 200.00],
    ["TopMetal1", 186.48, 200.00],
    ["TopMetal1", 287.28, 200.00],
    ["TopMetal1", 388.08, 200.00],
    ["TopMetal1", 488.88, 200.00],
    ["TopMetal1", 589.68, 200.00],
    ["TopMetal1", 690.48, 200.00],
    ["TopMetal1", 791.28, 200.00],
    ["TopMetal1", 892.08, 200.00],
    ["TopMetal1", 992.88, 200.00],
    ["TopMetal1", 1093.68, 200.00],
    ["TopMetal1", 1194.48, 200.00],
    ["TopMetal1", 1295.28, 200.00],
    ["TopMetal1", 1396.08, 200.00],
    ["TopMetal1", 1496.88, 200.00],
    ["TopMetal1", 1597.68, 200.00],
    ["TopMetal1", 1698.48, 200.00],
    ["TopMetal1", 1799.28, 200.00],
    ["TopMetal1", 85.68, 400.00],
    ["TopMetal1", 186.48, 400.00],
    ["TopMetal1", 287.28, 400.00],
    ["TopMetal1", 388.08, 400.00],
    ["TopMetal1", 488.88, 400.00],
    ["TopMetal1", 589.68, 400.00],
    ["TopMetal1", 690.48, 400.00],
    ["TopMetal1", 791.28, 400.00],
    ["TopMetal1", 892.08, 400.00],
    ["TopMetal1", 992.88, 400.00],
    ["TopMetal1", 1093.68, 400.00],
    ["TopMetal1", 1194.48, 400.00],
    ["TopMetal1", 1295.28, 400.00],
    ["TopMetal1", 1396.08, 400.00],
    ["TopMetal1", 1496.88, 400.00],
    ["TopMetal1", 1597.68, 400.00],
    ["TopMetal1", 1698.48, 400.00],
    ["TopMetal1", 1799.28, 400.00],
    ["TopMetal1", 85.68, 600.00],
    ["TopMetal1", 186.48, 600.00],
    ["TopMetal1", 287.28, 600.00],
    ["TopMetal1", 388.08, 600.00],
    ["TopMetal1", 488.88, 600.00],
    ["TopMetal1", 589.68, 600.00],
    ["TopMetal1", 690.48, 600.00],
    ["TopMetal1", 791.28, 600.00],
    ["TopMetal1", 892.08, 600.00],
    ["TopMetal1", 992.88, 600.00],
    ["TopMetal1", 1093.68, 600.00],
    ["TopMetal1", 1194.48, 600.00],
    ["TopMetal1", 1295.28, 600.00],
    ["TopMetal1", 1396.08, 600.00],
    ["TopMetal1", 1496.88, 600.00],
    ["TopMetal1", 1597.68, 600.00],
    ["TopMetal1", 1698.48, 600.00],
    ["TopMetal1", 1799.28, 600.00],
    ["TopMetal1", 85.68, 800.00],
    ["TopMetal1", 186.48, 800.00],
    ["TopMetal1", 287.28, 800.00],
    ["TopMetal1", 388.08, 800.00],
    ["TopMetal1", 488.88, 800.00],
    ["TopMetal1", 589.68, 800.00],
    ["TopMetal1", 690.48, 800.00],
    ["TopMetal1", 791.28, 800.00],
    ["TopMetal1", 892.08, 800.00],
    ["TopMetal1", 992.88, 800.00],
    ["TopMetal1", 1093.68, 800.00],
    ["TopMetal1", 1194.48, 800.00],
    ["TopMetal1", 1295.28, 800.00],
    ["TopMetal1", 1396.08, 800.00],
    ["TopMetal1", 1496.88, 800.00],
    ["TopMetal1", 1597.68, 800.00],
    ["TopMetal1", 1698.48, 800.00],
    ["TopMetal1", 1799.28, 800.00],
    ["TopMetal1", 85.68, 1000.00],
    ["TopMetal1", 186.48, 1000.00],
    ["TopMetal1", 287.28, 1000.00],
    ["TopMetal1", 388.08, 1000.00],
    ["TopMetal1", 488.88, 1000.00],
    ["TopMetal1", 589.68, 1000.00],
    ["TopMetal1", 690.48, 1000.00],
    ["TopMetal1", 791.28, 1000.00],
    ["TopMetal1", 892.08, 1000.00],
    ["TopMetal1", 992.88, 1000.00],
    ["TopMetal1", 1093.68, 1000.00],
    ["TopMetal1", 1194.48, 1000.00],
    ["TopMetal1", 1295.28, 1000.00],
    ["TopMetal1", 1396.08, 1000.00],
    ["TopMetal1", 1496.88, 1000.00],
    ["TopMetal1", 1597.68, 1000.00],
    ["TopMetal1", 1698.48, 1000.00],
    ["TopMetal1", 1799.28, 1000.00],
    ["TopMetal1", 85.68, 1200.00],
    ["TopMetal1", 186.48, 1200.00],
    ["TopMetal1", 287.28, 1200.00],
    ["TopMetal1", 388.08, 1200.00],
    ["TopMetal1", 488.88, 1200.00],
    ["TopMetal1", 589.68, 1200.00],
    ["TopMetal1", 690.48, 1200.00],
    ["TopMetal1", 791.28, 1200.00],
    ["TopMetal1", 892.08, 1200.00],
    ["TopMetal1", 992.88, 1200.00],
    ["TopMetal1", 1093.68, 1200.00],
    ["TopMetal1", 1194.48, 1200.00],
    ["TopMetal1", 1295.28, 1200.00],
    ["TopMetal1", 1396.08, 1200.00],
    ["TopMetal1", 1496.88, 1200.00],
    ["TopMetal1", 1597.68, 1200.00],
    ["TopMetal1", 1698.48, 1200.00],
    ["TopMetal1", 1799.28, 1200.00],
    ["TopMetal1", 85.68, 1400.00],
    ["TopMetal1", 186.48, 1400.00],
    ["TopMetal1", 287.28, 1400.00],
    ["TopMetal1", 388.08, 1400.00],
    ["TopMetal1", 488.88, 1400.00],
    ["TopMetal1", 589.68, 1400.00],
    ["TopMetal1", 690.48, 1400.00],
    ["TopMetal1", 791.28, 1400.00],
    ["TopMetal1", 892.08, 1400.00],
    ["TopMetal1", 992.88, 1400.00],
    ["TopMetal1", 1093.68, 1400.00],
    ["TopMetal1", 1194.48, 1400.00],
    ["TopMetal1", 1295.28, 1400.00],
    ["TopMetal1", 1396.08, 1400.00],
    ["TopMetal1", 1496.88, 1400.00],
    ["TopMetal1", 1597.68, 1400.00],
    ["TopMetal1", 1698.48, 1400.00],
    ["TopMetal1", 1799.28, 1400.00],
]
sources.VSS = [
    ["TopMetal1", 35.28, 100.00],
    ["TopMetal1", 136.08, 100.00],
    ["TopMetal1", 236.88, 100.00],
    ["TopMetal1", 337.68, 100.00],
    ["TopMetal1", 438.48, 100.00],
    ["TopMetal1", 539.28, 100.00],
    ["TopMetal1", 640.08, 100.00],
    ["TopMetal1", 740.88, 100.00],
    ["TopMetal1", 841.68, 100.00],
    ["TopMetal1", 942.48, 100.00],
    ["TopMetal1", 1043.28, 100.00],
    ["TopMetal1", 1144.08, 100.00],
    ["TopMetal1", 1244.88, 100.00],
    ["TopMetal1", 1345.68, 100.00],
    ["TopMetal1", 1446.48, 100.00],
    ["TopMetal1", 1547.28, 100.00],
    ["TopMetal1", 1648.08, 100.00],
    ["TopMetal1", 1748.88, 100.00],
    ["TopMetal1", 1849.68, 100.00],
    ["TopMetal1", 35.28, 300.00],
    ["TopMetal1", 136.08, 300.00],
    ["TopMetal1", 236.88, 300.00],
    ["TopMetal1", 337.68, 300.00],
    ["TopMetal1", 438.48, 300.00],
    ["TopMetal1", 539.28, 300.00],
    ["TopMetal1", 640.08, 300.00],
    ["TopMetal1", 740.88, 300.00],
    ["TopMetal1", 841.68, 300.00],
    ["TopMetal1", 942.48, 300.00],
    ["TopMetal1", 1043.28, 300.00],
    ["TopMetal1", 1144.08, 300.00],
    ["TopMetal1", 1244.88, 300.00],
    ["TopMetal1", 1345.68, 300.00],
    ["TopMetal1", 1446.48, 300.00],
    ["TopMetal1", 1547.28, 300.00],
    ["TopMetal1", 1648.08, 300.00],
    ["TopMetal1", 1748.88, 300.00],
    ["TopMetal1", 1849.68, 300.00],
    ["TopMetal1", 35.28, 500.00],
    ["TopMetal1", 136.08, 500.00],
    ["TopMetal1", 236.88, 500.00],
    ["TopMetal1", 337.68, 500.00],
    ["TopMetal1", 438.48, 500.00],
    ["TopMetal1", 539.28, 500.00],
    ["TopMetal1", 640.08, 500.00],
    ["TopMetal1", 740.88, 500.00],
    ["TopMetal1", 841.68, 500.00],
    ["TopMetal1", 942.48, 500.00],
    ["TopMetal1", 1043.28, 500.00],
    ["TopMetal1", 1144.08, 500.00],
    ["TopMetal1", 1244.88, 500.00],
    ["TopMetal1", 1345.68, 500.00],
    ["TopMetal1", 1446.48, 500.00],
    ["TopMetal1", 1547.28, 500.00],
    ["TopMetal1", 1648.08, 500.00],
    ["TopMetal1", 1748.88, 500.00],
    ["TopMetal1", 1849.68, 500.00],
    ["TopMetal1", 35.28, 700.00],
    ["TopMetal1", 136.08, 700.00],
    ["TopMetal1", 236.88, 700.00],
    ["TopMetal1", 337.68, 700.00],
    ["TopMetal1", 438.48, 700.00],
    ["TopMetal1", 539.28, 700.00],
    ["TopMetal1", 640.08, 700.00],
    ["TopMetal1", 740.88, 700.00],
    ["TopMetal1", 841.68, 700.00],
    ["TopMetal1", 942.48, 700.00],
    ["TopMetal1", 1043.28, 700.00],
    ["TopMetal1", 1144.08, 700.00],
    ["TopMetal1", 1244.88, 700.00],
    ["TopMetal1", 1345.68, 700.00],
    ["TopMetal1", 1446.48, 700.00],
    ["TopMetal1", 1547.28, 700.00],
    ["TopMetal1", 1648.08, 700.00],
    ["TopMetal1", 1748.88, 700.00],
    ["TopMetal1", 1849.68, 700.00],
    ["TopMetal1", 35.28, 900.00],
    ["TopMetal1", 136.08, 900.00],
    ["TopMetal1", 236.88, 900.00],
    ["TopMetal1", 337.68, 900.00],
    ["TopMetal1", 438.48, 900.00],
    ["TopMetal1", 539.28, 900.00],
    ["TopMetal1", 640.08, 900.00],
    ["TopMetal1", 740.88, 900.00],
    ["TopMetal1", 841.68, 900.00],
    ["TopMetal1", 942.48, 900.00],
    ["TopMetal1", 1043.28, 900.00],
    ["TopMetal1", 1144.08, 900.00],
    ["TopMetal1", 1244.88, 900.00],
    ["TopMetal1", 1345.68, 900.00],
    ["TopMetal1", 1446.48, 900.00],
    ["TopMetal1", 1547.28, 900.00],
    ["TopMetal1", 1648.08, 900.00],
    ["TopMetal1", 1748.88, 900.00],
    ["TopMetal1", 1849.68, 900.00],
    ["TopMetal1", 35.28, 1100.00],
    ["TopMetal1", 136.08, 1100.00],
    ["TopMetal1", 236.88, 1100.00],
    ["TopMetal1", 337.68, 1100.00],
    ["TopMetal1", 438.48, 1100.00],
    ["TopMetal1", 539.28, 1100.00],
    ["TopMetal1", 640.08, 1100.00],
    ["TopMetal1", 740.88, 1100.00],
    ["TopMetal1", 841.68, 1100.00],
    ["TopMetal1", 942.48, 1100.00],
    ["TopMetal1", 1043.28, 1100.00],
    ["TopMetal1", 1144.08, 1100.00],
    ["TopMetal1", 1244.88, 1100.00],
    ["TopMetal1", 1345.68, 1100.00],
    ["TopMetal1", 1446.48, 1100.00],
    ["TopMetal1", 1547.28, 1100.00],
    ["TopMetal1", 1648.08, 1100.00],
    ["TopMetal1", 1748.88, 1100.00],
    ["TopMetal1", 1849.68, 1100.00],
    ["TopMetal1", 35.28, 1300.00],
    ["TopMetal1", 136.08, 1300.00],
    ["TopMetal1", 236.88, 1300.00],
    ["TopMetal1", 337.68, 1300.00],
    ["TopMetal1", 438.48, 1300.00],
    ["TopMetal1", 539.28, 1300.00],
    ["TopMetal1", 640.08, 1300.00],
    ["TopMetal1", 740.88, 1300.00],
    ["TopMetal1", 841.68, 1300.00],
    ["TopMetal1", 942.48, 1300.00],
    ["TopMetal1", 1043.28, 1300.00],
    ["TopMetal1", 1144.08, 1300.00],
    ["TopMetal1", 1244.88, 1300.00],
    ["TopMetal1", 1345.68, 1300.00],
    ["TopMetal1", 1446.48, 1300.00],
    ["TopMetal1", 1547.28, 1300.00],
    ["TopMetal1", 1648.08, 1300.00],
    ["TopMetal1", 1748.88, 1300.00],
    ["TopMetal1", 1849.68, 1300.00],
]
