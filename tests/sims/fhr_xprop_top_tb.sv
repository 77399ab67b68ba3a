// Top four-state reset bench

`timescale 1ns/1ps

module fhr_xprop_top_tb;

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime TIME_PERIOD = 8.138ns;
  localparam realtime PORT_25_PERIOD = 2.56ns;
  localparam realtime PORT_10_PERIOD = 6.4ns;
  localparam realtime CORE_RESET_LOW = 50ns;
  localparam realtime TIME_RESET_LOW = 30ns;
  localparam realtime PORT_RESET_LOW = 50ns;
  localparam int CHECK_CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         time_clk = 1'b0;
  logic [7:0]   port_clk_25 = '0;
  logic [7:0]   port_clk_10 = '0;
  logic         core_rst_n;
  logic         time_rst_n;
  logic [7:0]   port_rst_n;
  logic [511:0] ingest_tdata;
  logic [63:0]  ingest_tkeep;
  logic [18:0]  ingest_tuser;
  logic         ingest_tlast;
  logic         ingest_tvalid;
  logic         ingest_tready;
  logic [31:0]  resp_tdata;
  logic [3:0]   resp_tkeep;
  logic         resp_tlast;
  logic         resp_tvalid;
  logic         resp_tready;
  logic         time_ref_valid = 1'b0;
  logic [31:0]  time_ref_symbol;
  logic [17:0]  scan_out;
  wire  [7:0]   egress_clk;
  wire  [7:0]   egress_tvalid;
  wire  [7:0]   egress_tlast;
  wire  [63:0]  egress_tdata [8];
  wire  [7:0]   egress_tkeep [8];
  wire  [0:0]   egress_tuser [8];

  int           seed;
  string        held;
  logic         checking = 1'b0;
  int           top_misses;
  int           top_samples;
  int           clock_errors;
  realtime      last_edge [8];
  realtime      egress_period [8];

  // clocks with unrelated phases
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fork
      begin
        #(CORE_PERIOD * ($urandom_range(999) / 1000.0));
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
      end
      begin
        #(TIME_PERIOD * ($urandom_range(999) / 1000.0));
        forever #(TIME_PERIOD / 2) time_clk = ~time_clk;
      end
    join_none
    for (int port = 0; port < 8; port++) begin
      automatic int p = port;
      automatic realtime phase_25 = PORT_25_PERIOD * ($urandom_range(999) / 1000.0);
      automatic realtime phase_10 = PORT_10_PERIOD * ($urandom_range(999) / 1000.0);
      fork
        begin
          #(phase_25);
          forever #(PORT_25_PERIOD / 2) port_clk_25[p] = ~port_clk_25[p];
        end
        begin
          #(phase_10);
          forever #(PORT_10_PERIOD / 2) port_clk_10[p] = ~port_clk_10[p];
        end
      join_none
    end
  end

  fhr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .resp_tdata(resp_tdata),
    .resp_tkeep(resp_tkeep),
    .resp_tlast(resp_tlast),
    .resp_tvalid(resp_tvalid),
    .resp_tready(resp_tready),
    .time_clk(time_clk),
    .time_rst_n(time_rst_n),
    .time_ref_valid(time_ref_valid),
    .time_ref_symbol(time_ref_symbol),
`define FHR_PORT_PINS(N) \
    .port_clk_25_``N``(port_clk_25[N]), \
    .port_clk_10_``N``(port_clk_10[N]), \
    .port_rst_n_``N``(port_rst_n[N]), \
    .egress``N``_clk(egress_clk[N]), \
    .egress``N``_tdata(egress_tdata[N]), \
    .egress``N``_tkeep(egress_tkeep[N]), \
    .egress``N``_tuser(egress_tuser[N]), \
    .egress``N``_tlast(egress_tlast[N]), \
    .egress``N``_tvalid(egress_tvalid[N]), \
    .egress``N``_tready(1'b1),
    `FHR_PORT_PINS(0)
    `FHR_PORT_PINS(1)
    `FHR_PORT_PINS(2)
    `FHR_PORT_PINS(3)
    `FHR_PORT_PINS(4)
    `FHR_PORT_PINS(5)
    `FHR_PORT_PINS(6)
    `FHR_PORT_PINS(7)
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  fhr_sim_ingest u_ingest (
    .core_clk(core_clk),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .resp_tdata(resp_tdata),
    .resp_tlast(resp_tlast),
    .resp_tvalid(resp_tvalid),
    .resp_tready(resp_tready)
  );

  // partition boundaries
`define FHR_PORT_WATCH(N) \
  fhr_xprop_port_watch #(.PORT(N)) u_watch``N ( \
    .checking(checking), \
    .core_clk(core_clk), \
    .egress_clk(egress_clk[N]), \
    .egress_tvalid(egress_tvalid[N]), \
    .egress_tlast(egress_tlast[N]), \
    .egress_tdata(egress_tdata[N]), \
    .egress_tkeep(egress_tkeep[N]), \
    .egress_tuser(egress_tuser[N]), \
    .ring_rd_valid(dut.u_port``N.ring_rd_valid), \
    .ring_rd_addr(dut.u_port``N.ring_rd_addr), \
    .ring_wr_valid(dut.u_port``N.ring_wr_valid), \
    .ring_wr_kind(dut.u_port``N.ring_wr_kind), \
    .ring_wr_eaxc(dut.u_port``N.ring_wr_eaxc), \
    .ring_wr_first(dut.u_port``N.ring_wr_first), \
    .ring_wr_last(dut.u_port``N.ring_wr_last), \
    .ring_wr_time(dut.u_port``N.ring_wr_time), \
    .ring_free_valid(dut.u_port``N.ring_free_valid), \
    .ring_free_eaxc(dut.u_port``N.ring_free_eaxc), \
    .ring_free_first(dut.u_port``N.ring_free_first), \
    .ring_free_reset(dut.u_port``N.ring_free_reset), \
    .cfg_valid(dut.u_port``N.cfg_valid), \
    .cfg_write(dut.u_port``N.cfg_write), \
    .cfg_addr(dut.u_port``N.cfg_addr), \
    .cfg_wdata(dut.u_port``N.cfg_wdata), \
    .cfg_rvalid(dut.u_port``N.cfg_rvalid), \
    .cfg_rdata(dut.u_port``N.cfg_rdata), \
    .cfg_rerror(dut.u_port``N.cfg_rerror), \
    .cfg_eaxc_enable(dut.u_port``N.cfg_eaxc_enable), \
    .core_time_valid(dut.u_port``N.core_time_valid), \
    .core_time(dut.u_port``N.core_time), \
    .port_active(dut.u_port``N.port_active) \
  );
  `FHR_PORT_WATCH(0)
  `FHR_PORT_WATCH(1)
  `FHR_PORT_WATCH(2)
  `FHR_PORT_WATCH(3)
  `FHR_PORT_WATCH(4)
  `FHR_PORT_WATCH(5)
  `FHR_PORT_WATCH(6)
  `FHR_PORT_WATCH(7)

  // top outputs on the core clock
  int unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void expect_known(string name, bit known);
    top_samples++;
    if (!known) begin
      top_misses++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        $display("xprop: %0.3f ns %s is unknown", $realtime, name);
      end
      unknown_count[name]++;
      last_unknown[name] = $realtime;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("ingest_tready", !$isunknown(ingest_tready));
      expect_known("resp_tvalid", !$isunknown(resp_tvalid));
      expect_known("resp_tlast", !$isunknown(resp_tlast));
      expect_known("scan_out", !$isunknown(scan_out));
      if (resp_tvalid === 1'b1) begin
        expect_known("resp_tdata", !$isunknown(resp_tdata));
        expect_known("resp_tkeep", !$isunknown(resp_tkeep));
      end
    end
  end

  // egress clock periods
  for (genvar port = 0; port < 8; port++) begin : g_period
    always @(posedge egress_clk[port]) begin
      egress_period[port] = $realtime - last_edge[port];
      last_edge[port] = $realtime;
    end
  end

  // Pulse a reset for its minimum time, or hold it off
  task automatic pulse_resets(bit core, bit time_domain, bit ports);
    fork
      if (core && held != "core") begin
        core_rst_n = 1'b0;
        #(CORE_RESET_LOW) core_rst_n = 1'b1;
      end
      if (time_domain && held != "time") begin
        time_rst_n = 1'b0;
        #(TIME_RESET_LOW) time_rst_n = 1'b1;
      end
      for (int port = 0; port < 8; port++) begin
        automatic int p = port;
        if (ports && held != $sformatf("port%0d", p)) begin
          fork
            begin
              port_rst_n[p] = 1'b0;
              #(PORT_RESET_LOW) port_rst_n[p] = 1'b1;
            end
          join_none
        end
      end
    join
    wait fork;
  endtask

  // Wait while checking, in cycles of a port clock
  task automatic hold_check(string mode, realtime period);
    realtime start = $realtime;
    #(period * CHECK_CYCLES);
    $display("xprop: %0.3f ns %s: %0d port cycles checked since %0.3f ns", $realtime, mode, CHECK_CYCLES, start);
  endtask

  task automatic expect_rates(realtime period);
    for (int port = 0; port < 8; port++) begin
      if (egress_period[port] < period - 0.01 || egress_period[port] > period + 0.01) begin
        clock_errors++;
        $error("xprop: egress%0d_clk period %0.3f ns, expected %0.3f ns", port, egress_period[port], period);
      end
    end
  endtask

  int failures;

  initial begin
    if (!$value$plusargs("hold_reset=%s", held)) begin
      held = "";
    end
    // The design's assertions see unknown resets before the first reset, so
    // they are held off until every reset has been released.
    $assertoff(0, dut);
    core_rst_n = 1'bx;
    time_rst_n = 1'bx;
    port_rst_n = 'x;
    time_ref_symbol = 'x;
    #20ns;

    // Power-up: every reset for its minimum time
    if (held != "") begin
      $display("xprop: %s reset held off", held);
    end
    if (held == "core") core_rst_n = 1'b1;
    if (held == "time") time_rst_n = 1'b1;
    for (int port = 0; port < 8; port++) begin
      if (held == $sformatf("port%0d", port)) port_rst_n[port] = 1'b1;
    end
    $display("xprop: %0.3f ns resets asserted from power-up", $realtime);
    pulse_resets(1, 1, 1);
    checking = 1'b1;
    $asserton(0, dut);
    $display("xprop: %0.3f ns resets released, func25", $realtime);
    hold_check("func25 after power-up reset", PORT_25_PERIOD);
    expect_rates(PORT_25_PERIOD);

    // func10
    for (int port = 0; port < 8; port++) begin
      u_ingest.write_register(32'h1000 + 32'h100 * port, 32'd1);
    end
    #(20 * PORT_10_PERIOD);
    expect_rates(PORT_10_PERIOD);
    $display("xprop: %0.3f ns every port at 10G", $realtime);
    pulse_resets(1, 1, 0);
    $display("xprop: %0.3f ns core and time resets released, func10", $realtime);
    hold_check("func10 after core and time reset", PORT_10_PERIOD);
    expect_rates(PORT_10_PERIOD);
    pulse_resets(0, 0, 1);
    $display("xprop: %0.3f ns port resets released at 10G", $realtime);
    hold_check("after port reset from 10G", PORT_10_PERIOD);
    expect_rates(PORT_10_PERIOD);

    // Report
    checking = 1'b0;
    failures = top_misses + u_ingest.errors + clock_errors;
    $display("xprop: top outputs: %0d samples, %0d unknown", top_samples, top_misses);
    foreach (unknown_count[name]) begin
      $display("xprop: %s unknown in %0d samples from %0.3f ns to %0.3f ns",
               name, unknown_count[name], first_unknown[name], last_unknown[name]);
    end
`define FHR_PORT_REPORT(N) \
    $display("xprop: port %0d: %0d samples, %0d unknown, %0d egress clock edges", \
             N, u_watch``N.samples, u_watch``N.misses, u_watch``N.egress_edges); \
    u_watch``N.report(); \
    failures += u_watch``N.misses; \
    if (u_watch``N.egress_edges < CHECK_CYCLES) begin \
      failures++; \
      $error("xprop: egress%0d_clk gave only %0d edges", N, u_watch``N.egress_edges); \
    end
    `FHR_PORT_REPORT(0)
    `FHR_PORT_REPORT(1)
    `FHR_PORT_REPORT(2)
    `FHR_PORT_REPORT(3)
    `FHR_PORT_REPORT(4)
    `FHR_PORT_REPORT(5)
    `FHR_PORT_REPORT(6)
    `FHR_PORT_REPORT(7)
    if (failures != 0) begin
      $error("xprop: %0d unknown samples and failed checks", failures);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
