# Bowfin-FEX flow timeout and export slice, compact derivative: limits of the specification

kind = "block"
kit = "asap7"

# planned size, twice the estimate of 49,000 instances
cells = 98000

[limits]
ir_drop_pct = 2.5

# signal routing on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# longest bound on a crossing or an asynchronous input: one core period
[timing]
max_delay_ns = 1.111

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west: update ingress and handle release, classifier two slices away
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# east: export stream to the adjacent packetizer
[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# north: register port on the fabric clock, current time on the core clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "time_now*"
modes = ["func"]
input_ns = [0.0, 0.555]

# scan shift: every port at 30% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# IR analysis at the slow corner, with the estimated SRAM powers
[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 3.0

# throughput, from the bench's workload run
[[goal]]
figure = "bench_update_rate_pct"
min = 100

[[goal]]
figure = "bench_sweep_rate_pct"
min = 99

# outline of the compact part: 223.744 by 335.616 um, the largest 1.5:1 outline on the
# 0.512 um grid that is at least 10% smaller than the 900 MHz part's 83,566.7 um2
[[goal]]
figure = "die_area_um2"
min = 75085
max = 75100

[[goal]]
figure = "die_width_um"
min = 223.712
max = 223.776
