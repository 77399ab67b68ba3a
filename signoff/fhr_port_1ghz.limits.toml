# fhr_port, 1 GHz grade: the port partition, placed eight times in fhr_top
kind = "block"
kit = "asap7"

# twice the planned 23,000 cells
cells = 46000

# the partition's share of the 3% static drop a rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1 GHz grade, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk*"]
modes = ["func25", "func10", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# 390.625 MHz, also its mux output port_clk_25_mux
[[timing.clock]]
name = ["port_clk_25*"]
modes = ["func25", "func10", "shift"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# 156.25 MHz, also its mux output port_clk_10_mux
[[timing.clock]]
name = ["port_clk_10*"]
modes = ["func25", "func10", "shift"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

# 100 MHz shift clock
[[timing.clock]]
name = ["scan_clk*"]
modes = ["func25", "func10", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# the outline budget of the 850 MHz grade, since the faster grade fits the same slot;
# at RTL freeze the core holds the synthesized cells with scan at
# 58% utilization (5,906 um2 of cells, 10,190 um2 of core and a die of
# 10,640 um2 in run 15), with 2% for row and track snapping
[[goal]]
figure = "die_area_um2"
max = 10850.0
