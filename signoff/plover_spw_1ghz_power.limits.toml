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
# The specification's full-access estimates (3, 2 and 1.5 mW at 900 MHz) times 10/9, rounded up,
# since each access costs the same energy and the 1 GHz grade makes a ninth more of them
[power]
corner = "SS"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram_256x128 = 3.34, fakeram_256x64 = 2.23, fakeregfile_128x64 = 1.67 }    # estimates at full access

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 1.0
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
# The specification states the column and AXI budgets in time, and the filter and the fabric get
# no less of it at the faster clock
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
# 1.4 reads 73.90 mW, the 33.4 mW of memory estimates included; 1.5's memory clock gating at 1 GHz
# brings it to about 68.2 mW
[[goal]]
figure = "power_mw"
max = 70.0

# OUTLINE
# The 1.0 outline, so that release 1.7 takes the grade's place on the card: a core of
# 225.828 x 151.200 um and a die of 230.148 x 155.520 um
[[goal]]
figure = "die_area_um2"
min = 35780
max = 35800
