kind = "block"
kit = "asap7"
cells = 98000  # ceiling, twice the specification's estimate of 49,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# CORE CLOCK
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pt_in*", "pt_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset and scan ports take the tightest functional budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
# Output pixels per 1000 cycles over the workload, per lane
[[goal]]
figure = "pixels_per_kcycle_per_lane"
value = "bench_pixels_per_kcycle / bench_lanes"
min = 970

# OUTLINE
# Frozen at RTL freeze: die 150.012 x 179.28 um at three lanes, from 48% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 26895
