kind = "block"
kit = "asap7"
cells = 100000    # twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
# The specification allows 3% at 1.25 times peak power, and static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# PEAK WORKLOAD POWER
[power]
corner = "SS"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.5 }    # estimates at full access

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["col_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Functional ports in shift and scan ports outside it are held to half their clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_page_cycles"
max = 1400

# PEAK-WINDOW POWER
# Release 1.5's goal, which the derivative keeps: 1.5 reads 61.17 mW, the 30.0 mW of memory
# estimates included
[[goal]]
figure = "power_mw"
max = 63.5

# OUTLINE
# The card's slot for the derivative is at most 80% of the 1.0 die (35,792.6 um2), 1.5 to 1: a core
# near 202.770 x 133.920 um and a die near 207.090 x 138.240 um
[[goal]]
figure = "die_area_um2"
min = 28000
max = 28634
