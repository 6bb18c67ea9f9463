# Adamello-IOTLB derivative iotlb_compact: the ECO revision's function on a smaller
# outline, signed off with the limits of the base revision
kind = "block"
kit = "asap7"
cells = 82000                  # ceiling, twice the synthesized estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 3.0, fakeram7_64x256 = 5.0 }

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ptw_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput with uniformly spread hits, uncontended hit latency
[[goal]]
figure = "bench_sustained_lookups_per_cycle"
min = 2.8

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

# outline: a 1.5:1 rectangle at a starting utilization of at least 65%; with
# the base's 2.16 um pin step, core 210.816 x 140.400 um and die
# 215.136 x 144.720 um (31,134.5 um2), about 28% smaller than the base's
[[goal]]
figure = "die_area_um2"
max = 31140
