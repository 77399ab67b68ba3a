# fhr_top macros, crossings and port budgets, shared by every configuration of the top

# Board drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The tester's budget in shift, 40% of the scan_clk period on every data port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The kit's model ORs each write into the old word, so the project's own
# model with plain overwrite stands in for it.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after placement, and its scan outputs are tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["resp_tkeep"]
reason = "the interface specification fixes resp_tkeep at 4'hF"

[[allow]]
what = "unread_input"
names = ["ingest_tkeep"]
reason = "the interface specification checks ingest_tkeep only on configuration packets, whose payload lies in the low twelve bytes"

# The partitions synchronize the core reset in each of their clocks.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "the core reset passes straight to each partition, which releases it through its own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
reason = "scan inputs pass straight to the chains and are captured only in shift, where the tester drives them on scan_clk; in the functional modes scan_en holds every scan flop on its data input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "time_rst_n"]
reason = "outside pins, asserted asynchronously and released through a reset synchronizer in each clock"

[[crossing]]
scheme = "other"
from = ["port_rst_n_*"]
reason = "outside pins that pass straight to the partition, which synchronizes them in each of its clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_unit.count_gray", "u_time_unit.reference_valid", "u_time_unit.request"]
reason = "the tick count crosses as a Gray code that steps by one; the reference valid level and the offset request are single bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_unit.acknowledge"]
reason = "the offset acknowledge returns to the time domain as a single bit"

[[crossing]]
scheme = "qualified"
from = ["u_time_unit.offset"]
reason = "the offset is held while the request is up and is loaded only once the synchronized request is seen"

# Paths between the top's core registers and the partitions' pins
# In the functional modes test_mode is held low, so every register behind
# these partition pins runs on core_clk, and the paths are core_clk paths that
# the slack check times through the partitions' views. The views also carry
# the arcs of scan_clk for shift, and a view cannot show that test_mode picks
# one clock, so the search puts the pins in a domain core_clk+scan_clk.
[[crossing]]
scheme = "other"
modes = ["func25", "func10"]
from = ["u_column*.ring_wr_valid", "u_column*.ring_wr_last", "u_column*.ring_wr_kind", "u_column*.ring_wr_first",
  "u_column*.write_held_address", "u_column*.u_pair.u_sram_a.rd_out", "u_column*.u_pair.u_sram_b.rd_out",
  "u_time_unit.core_time_valid", "u_time_unit.core_time", "u_column*.cfg_write", "u_column*.cfg_valid",
  "u_config.g_entry[*].entry_value", "u_column*.write_data"]
to = ["u_port*.ring_wr_valid", "u_port*.ring_wr_last", "u_port*.ring_wr_kind", "u_port*.ring_wr_first",
  "u_port*.ring_wr_eaxc", "u_port*.ring_rd_data", "u_port*.core_time_valid", "u_port*.core_time",
  "u_port*.cfg_write", "u_port*.cfg_valid", "u_port*.cfg_eaxc_enable", "u_port*.cfg_addr", "u_port*.cfg_wdata",
  "u_port*.ring_wr_time"]
reason = "core_clk paths into the partitions: in the functional modes test_mode holds each partition's registers on core_clk, and the slack check times these paths through the partitions' views"

[[crossing]]
scheme = "other"
modes = ["func25", "func10"]
from = ["u_port*.ring_free_first", "u_port*.ring_rd_addr", "u_port*.cfg_rvalid", "u_port*.cfg_rerror",
  "u_port*.cfg_rdata", "u_port*.ring_free_valid", "u_port*.ring_free_reset", "u_port*.ring_free_eaxc",
  "u_port*.port_active", "u_port*.ring_rd_valid"]
reason = "core_clk paths out of the partitions: in the functional modes test_mode holds each partition's registers on core_clk, and the slack check times these paths through the partitions' views"

# The design's runs stop at twelve, so the runs of the four mended faults of
# release 1.4 and the two runs of the time crossing's re-lock in a
# rate-switch pause form a second bench of the same testbench
[[extra_bench]]
top = "fhr_tb"
files = ["tb/fhr_frame_pkg.sv", "tb/fhr_scoreboard_pkg.sv", "tb/fhr_ingest_driver.sv", "tb/fhr_egress_monitor.sv",
         "tb/fhr_response_monitor.sv", "tb/fhr_tb.sv"]
plusargs = ["+test=stall_reset +seed=13", "+test=order_short +seed=14", "+test=late_tail +seed=15",
            "+test=sent_count +seed=16", "+test=relock_switch +seed=17", "+test=relock_pause +seed=18"]
