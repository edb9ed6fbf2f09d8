# Stockerau-AVG averaging block, ASAP7: the specification's limits.
# Modes are "func" and "shift". SDC clocks are core_clk (port clk) and
# axi_clk (port s_axi_aclk, divided by two from core_clk outside the block).
kind = "block"
kit = "asap7"

# about 50,000 placed standard cells are planned; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power is judged over the workload's sustained input, from the first
# A-scan to the last output beat, as the testbench prints them
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# SRAM figures for IR analysis
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 3.0

# clocks: 1.0 GHz core and 500 MHz AXI4-Lite at SS in the functional mode,
# 100 MHz on every clock in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, from the transform partition beside it
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# east edge, to the volume writer across the die
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# north edge, AXI4-Lite on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# any other port in the functional mode (scan ports held idle)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# every port in scan shift, from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["out_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the sustained workload of the testbench
[[goal]]
figure = "bench_ascan_cycles"
max = 1040

[[goal]]
figure = "bench_max_latency_cycles"
max = 1100

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline: the 2:1 die on whole rows that gives 54% utilization of the
# frozen design's cells and macros (338.58 x 169.29 um); it may not grow
[[goal]]
figure = "die_area_um2"
min = 56800
max = 57320

# power on the testbench's sustained workload, SRAM allowances included
[[goal]]
figure = "power_mw"
max = 120
