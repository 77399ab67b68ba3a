# fhr_port crossings and port budgets, shared by every configuration of the partition

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# The register check pairs credits[0] of the scheduler with nothing, and finds
# the fan-out of that bit in the scheduler and the section tracker changed.
# The project's equivalence proof (synthesis against the RTL, then the placed
# netlist against synthesis) shows both modules equal, register by register.
[[retimed]]
registers = ["u_core.u_scheduler.*", "u_core.u_tracker.*"]
reason = "the register check leaves u_core.u_scheduler.credits[0] unmatched and lists its fan-out as changed; the two-step equivalence proof shows the netlist equal to the RTL"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
reason = "both resets are asserted asynchronously and released by a reset synchronizer, or seen through a bit synchronizer, in each clock that they reach"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded pointers of the egress FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_sync.core_gray", "u_time_sync.core_valid"]
reason = "core time as a Gray code that steps by at most one while valid, with its valid bit, which stays low for 50 core cycles after each load so that the port domain sees it low through a rate-switch pause"

[[crossing]]
scheme = "synchroniser"
from = ["u_sent_count_sync.gray"]
reason = "each eAxC's count of frames started on the egress, a two-bit Gray code that steps by one"

[[crossing]]
scheme = "synchroniser"
from = ["u_late_count_sync.request", "u_late_count_sync.acknowledge"]
reason = "request and acknowledge of the LATE_COUNT handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.rate_select", "u_rate_mux.grant_slow", "u_rate_mux.slow_acknowledge"]
reason = "rate select into the fast half of the glitch-free mux, its grant into the slow half, and the slow half's acknowledge back"

[[crossing]]
scheme = "static"
from = ["u_rate_mux.slow_enable", "u_rate_mux.slow_enable_seen*"]
modes = ["func25"]
reason = "the slow half's restart mark into the time crossing and the gate, low while the fast half drives the port clock, so static in func25; the mux's fast_mark_apart and slow_mark_apart assertions check it in every simulation of the RTL"

[[crossing]]
scheme = "static"
from = ["u_rate_mux.fast_enable", "u_rate_mux.fast_enable_seen*"]
modes = ["func10"]
reason = "the fast half's restart mark into the time crossing and the gate, low while the slow half drives the port clock, so static in func10; the mux's fast_mark_apart and slow_mark_apart assertions check it in every simulation of the RTL"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_row*"]
reason = "FIFO rows are read only after the write pointer has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_late_count_sync.hold"]
reason = "the LATE_COUNT sample holds still from request to acknowledge, and the core copy loads only in between"

# Core side of the boundary and the scan chains: the far side takes 60% of the period
[[timing.port]]
name = ["ring_*", "cfg_*", "core_time*", "port_active", "scan_in*", "scan_out*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# Egress stream against the forwarded egress_clk
[[timing.port]]
name = ["egress_t*"]
input_pct = [0, 50]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "pin"

# Clocks, resets and test controls
[[timing.port]]
name = ["core_clk", "port_clk_25", "port_clk_10", "scan_clk", "core_rst_n", "port_rst_n", "test_mode", "scan_en", "egress_clk"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The design's runs stop at twelve, so the runs of the four mended faults of
# release 1.4 and the two runs of the time crossing's re-lock in a
# rate-switch pause form a second bench of the same testbench
[[extra_bench]]
top = "fhr_tb"
files = ["rtl/top/fhr_config.sv", "rtl/top/fhr_ingest.sv", "rtl/top/fhr_ring_column.sv", "rtl/top/fhr_sram_pair.sv",
         "rtl/top/fhr_time_unit.sv", "rtl/top/fhr_top.sv", "sim/fakeram7_256x256.sv", "tb/fhr_frame_pkg.sv",
         "tb/fhr_scoreboard_pkg.sv", "tb/fhr_ingest_driver.sv", "tb/fhr_egress_monitor.sv", "tb/fhr_response_monitor.sv",
         "tb/fhr_tb.sv"]
plusargs = ["+test=stall_reset +seed=13", "+test=order_short +seed=14", "+test=late_tail +seed=15",
            "+test=sent_count +seed=16", "+test=relock_switch +seed=17", "+test=relock_pause +seed=18"]
