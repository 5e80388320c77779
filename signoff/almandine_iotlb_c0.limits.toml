kind = "block"
kit = "asap7"
cells = 114000

[limits]
ir_drop_pct = 2.5

# The SRAM power of the specification, 4 mW per macro at 1.2 GHz, scaled to 1.4 GHz.
[power]
macro_mw.fakeram_256x128 = 4.67

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Revision C0 is built to the block's margins after the B0 change: 10 ps of hold
# uncertainty and 90 ps of transition.
[timing]
max_slew_ns = 0.090

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS
[[timing.port]]
name = "lk*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "wf_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# PERFORMANCE
# Counted in core cycles, as in A0.
[[goal]]
figure = "bench_lookup_rate"
min = 2.0

[[goal]]
figure = "bench_hit_latency_max"
max = 7

[[goal]]
figure = "bench_sweep_cycles"
max = 600

# OUTLINE
# A0's outline, so that C0 takes A0's place in the processor: 211.464 x 317.25 um.
[[goal]]
figure = "die_area_um2"
min = 67080
max = 67095

[[goal]]
figure = "die_width_um"
min = 211.46
max = 211.47

[[goal]]
figure = "die_height_um"
min = 317.24
max = 317.26
