# fhr_top, 1 GHz grade: the shared top, with eight fhr_port partitions and sixteen ring SRAMs
kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

# the top's share of the 3% static drop a rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the specification's 3.5 mW for each ring SRAM at 850 MHz, scaled to 1 GHz
[power]
macro_mw = { fakeram7_256x256 = 4.12 }

# 1 GHz grade, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk*"]
modes = ["func25", "func10", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# 390.625 MHz, port_clk_25_0 to port_clk_25_7
[[timing.clock]]
name = ["port_clk_25*"]
modes = ["func25", "func10", "shift"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# 156.25 MHz, port_clk_10_0 to port_clk_10_7
[[timing.clock]]
name = ["port_clk_10*"]
modes = ["func25", "func10", "shift"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

# 122.88 MHz timing reference
[[timing.clock]]
name = ["time_clk*"]
modes = ["func25", "func10", "shift"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.2441]

# 100 MHz shift clock
[[timing.clock]]
name = ["scan_clk*"]
modes = ["func25", "func10", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingest inputs 530 ps
[[timing.port]]
name = ["ingest_t*"]
modes = ["func25", "func10"]
input_ns = [0.0, 0.53]

# ingest ready 590 ps
[[timing.port]]
name = ["ingest_tready"]
modes = ["func25", "func10"]
output_ns = [0.0, 0.59]

# response outputs 530 ps
[[timing.port]]
name = ["resp_t*"]
modes = ["func25", "func10"]
output_ns = [0.0, 0.53]

# response ready 590 ps
[[timing.port]]
name = ["resp_tready"]
modes = ["func25", "func10"]
input_ns = [0.0, 0.59]

# egress outputs 45% of the port period
[[timing.port]]
name = ["egress*_t*"]
modes = ["func25", "func10"]
output_pct = [0.0, 45.0]

# egress ready 50% of the port period
[[timing.port]]
name = ["egress*_tready"]
modes = ["func25", "func10"]
input_pct = [0.0, 50.0]

# The timing reference sends time_clk with its data, so its budget counts from the clock pin.
[[timing.port]]
name = ["time_ref*"]
modes = ["func25", "func10"]
input_pct = [0.0, 40.0]
against = "pin"

# every port at line rate: 95% of 8 x 25 Gb/s in the sustained workload
[[goal]]
figure = "bench_egress_gbps"
min = 190.0

# the outline budget of the 850 MHz grade, since the faster grade fits the same slot;
# at RTL freeze eight partitions at 58% utilization, sixteen ring
# SRAMs, the top's own cells at 58% and channels of at most 12 um; 172,409 um2
# in the run-17 build, with 2% for row and track snapping
[[goal]]
figure = "die_area_um2"
max = 176000.0
