# Monreale-DMC sign-off limits of the 120 MHz grade

# register clock, 60 MHz, divided by two from the core clock outside the block
[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.28]

# core clock, 120 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.28]

# two pixels per cycle at 120 MHz, 5% above the 222.75 Mpixel/s of a 90 Hz panel's quarter
[[goal]]
figure = "bench_mpixels_per_s"
min = 234

# power on release 1.5's workload at 120 MHz: 1.5's 18.215 mW scaled by 120/106, plus 5%
[[goal]]
figure = "power_mw"
max = 21.6
