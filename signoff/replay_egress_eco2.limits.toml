# ----------------------------------------------------------------------
# replay_egress_eco2.limits.toml
# Sign-off limits of release 1.3, the metal-only ECO on release 1.2's layout: 1.0's limits and outline
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 160000                     # ceiling at twice the planned 80,000

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
macro_mw.fakeram7_256x256 = 6.0    # replay buffer macro at full access
macro_mw.fakeregfile_64x64 = 1.5   # crossing macro at full access

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Uncertainty is [hold, setup], with setup at 3% of the period.

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name = ["clk_nrx"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ltx"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["tclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["tclk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
# Delays are [min, max] from the mean clock arrival at the port registers.

[[timing.port]]
name = ["nrx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["ltx_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["sib_*"]
modes = ["func"]
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Figures come from the workload run of the testbench.

[[goal]]
figure = "bench_line_busy_pct"
min = 100.0

[[goal]]
figure = "bench_native_accept_pct"
min = 100.0

# Outline fixed at RTL freeze: core 272.27 x 369.90 um at 66 % utilization
# with a 1.08 um core margin, a die of about 274.4 x 372.1 um.

[[goal]]
figure = "die_area_um2"
max = 102200.0
