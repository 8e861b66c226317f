# Wallflower-RRU A0: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_32x46 = 4.0

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Rename ports
[[timing.port]]
name = ["rn_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Retire, recovery and free-tag ports
[[timing.port]]
name = ["rt_*", "rc_*", "ft_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan and test ports, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Replay throughput and recovery latency
[[goal]]
figure = "bench_full_replay_cycles"
max = 32

[[goal]]
figure = "bench_latency_excess_cycles"
max = 0

# Outline fixed at RTL freeze: die 225.342 x 115.020 um (core 221.022 x 110.700 um, 2.0:1),
# from 48% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 25918.0
max = 25919.0
