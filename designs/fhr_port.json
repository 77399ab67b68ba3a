{
  "top": "fhr_port",
  "files": [
    "rtl/common/fhr_pkg.sv",
    "rtl/common/fhr_clock_gate.sv",
    "rtl/common/fhr_clock_mux_rate.sv",
    "rtl/common/fhr_clock_mux_test.sv",
    "rtl/common/fhr_reset_sync.sv",
    "rtl/common/fhr_sync_bit.sv",
    "rtl/port/fhr_compressor.sv",
    "rtl/port/fhr_egress.sv",
    "rtl/port/fhr_egress_fifo.sv",
    "rtl/port/fhr_gate.sv",
    "rtl/port/fhr_header_builder.sv",
    "rtl/port/fhr_late_count_sync.sv",
    "rtl/port/fhr_packer.sv",
    "rtl/port/fhr_port_regs.sv",
    "rtl/port/fhr_read_buffer.sv",
    "rtl/port/fhr_scheduler.sv",
    "rtl/port/fhr_section_reader.sv",
    "rtl/port/fhr_section_tracker.sv",
    "rtl/port/fhr_sent_count_sync.sv",
    "rtl/port/fhr_time_sync.sv",
    "rtl/port/fhr_port_core.sv",
    "rtl/port/fhr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk_25",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "port_clk_10",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhr_tb",
    "files": [
      "rtl/top/fhr_config.sv",
      "rtl/top/fhr_ingest.sv",
      "rtl/top/fhr_ring_column.sv",
      "rtl/top/fhr_sram_pair.sv",
      "rtl/top/fhr_time_unit.sv",
      "rtl/top/fhr_top.sv",
      "sim/fakeram7_256x256.sv",
      "tb/fhr_frame_pkg.sv",
      "tb/fhr_scoreboard_pkg.sv",
      "tb/fhr_ingest_driver.sv",
      "tb/fhr_egress_monitor.sv",
      "tb/fhr_response_monitor.sv",
      "tb/fhr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=narrow +seed=2",
      "+test=config +seed=3",
      "+test=discard +seed=4",
      "+test=order +seed=5",
      "+test=ring_reset +seed=6",
      "+test=reset_alone +seed=7",
      "+test=reset_min +seed=8",
      "+test=time +seed=9",
      "+test=rate +seed=10",
      "+test=backpressure +seed=11",
      "+test=vectors +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhr_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhr_port/settings.tcl",
    "sdc": [
      "constraints/fhr_port/func25_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
