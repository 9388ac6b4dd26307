# Satun-WF sign-off limits, from the specification's targets.
kind = "block"
kit = "sky130hd"

# planned size is about 40,000 cells; this is the ceiling
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# every SRAM is counted at 5 mW on top of its Liberty power
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 13.333

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# input stream, both directions of its handshake
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.1, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# output stream, both directions of its handshake
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# register bus, against s_axil_aclk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.1, 13.3]
output_ns = [0.0, 13.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# test ports while the block runs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# clocks, resets and the rest
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# sustained throughput of the workload run, output samples per 1000 core cycles
[[goal]]
figure = "bench_samples_per_kcycle"
min = 990

# outline fixed at RTL freeze: die 2018.24 x 1441.60 um, 1.4:1 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 2909000
max = 2910000
