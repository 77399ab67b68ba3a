// Rate of a 10G port through a reset of one domain

`timescale 1ns/1ps

module fhr_reset_rate_tb;

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime TIME_PERIOD = 8.138ns;
  localparam realtime PORT_25_PERIOD = 2.56ns;
  localparam realtime PORT_10_PERIOD = 6.4ns;
  localparam realtime SLACK = 0.002ns;
  localparam realtime RESET_LENGTH = 50ns;
  localparam realtime SETTLE = 300ns;
  localparam realtime MEASURE = 2us;
  localparam realtime IDLE = 200ns;
  localparam realtime ARRIVAL = 30us;
  localparam int PORTS = 8;
  localparam int PORT = 3;
  localparam int PRBS = 24;
  localparam int WIDTH = 9;
  localparam int FRAME_BYTES = 36 + PRBS * (1 + 3 * WIDTH);
  localparam int TAG_BEAT = 2;
  localparam int SEQUENCE_BEAT = 3;
  localparam int AFTER_SECTIONS = 3;
  localparam int AHEAD = 20000;
  localparam logic [15:0] EAXC_ID = 16'h0451;
  localparam logic [31:0] PORT_BASE = 32'h1000 + 32'h100 * PORT;
  localparam logic [31:0] RATE_SELECT = PORT_BASE + 32'h00;
  localparam logic [31:0] WINDOW_OPEN = PORT_BASE + 32'h10;
  localparam logic [31:0] WINDOW_CLOSE = PORT_BASE + 32'h18;
  localparam logic [31:0] EAXC_ENTRY = 32'h0000 + 8 * PORT;
  localparam string CASES [2] = '{"core_rst_n", "port_rst_n_3"};

  logic         core_clk = 1'b0;
  logic         time_clk = 1'b0;
  logic [7:0]   port_clk_25 = '0;
  logic [7:0]   port_clk_10 = '0;
  logic         core_rst_n = 1'b1;
  logic         time_rst_n = 1'b1;
  logic [7:0]   port_rst_n = '1;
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
  logic [31:0]  time_ref_symbol = '0;
  logic [31:0]  ticks = '0;
  wire  [7:0]   egress_clk;
  wire  [7:0]   egress_tvalid;
  wire  [7:0]   egress_tlast;
  wire  [63:0]  egress_tdata [PORTS];
  wire  [7:0]   egress_tkeep [PORTS];
  wire  [0:0]   egress_tuser [PORTS];

  int           seed;
  logic         watching = 1'b0;
  realtime      window_shortest;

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
    for (int port = 0; port < PORTS; port++) begin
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

  // timing reference: the symbol is the tick count
  always @(posedge time_clk) begin
    ticks <= ticks + 1;
    time_ref_symbol <= ticks + 1;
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
    .scan_out()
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

  // Pulses of egress3_clk, through the resets as well
  fhr_rate_clock_watch #(
    .NAME("egress3_clk")
  ) u_egress_watch (
    .clk(egress_clk[PORT]),
    .enable(watching),
    .steady(1'b0),
    .slow(1'b0),
    .window(1'b0),
    .window_shortest(window_shortest)
  );

  // Periods of egress3_clk over a measurement window
  bit      measuring;
  int      periods;
  realtime shortest_period;
  realtime longest_period;
  realtime last_rise = -1.0;

  always @(posedge egress_clk[PORT]) begin
    if (measuring && last_rise >= 0.0) begin
      periods++;
      if ($realtime - last_rise < shortest_period) begin
        shortest_period = $realtime - last_rise;
      end
      if ($realtime - last_rise > longest_period) begin
        longest_period = $realtime - last_rise;
      end
    end
    last_rise = $realtime;
  end

  // Sections of the port and their frames, each tagged by its section in
  // the high byte of ecpriPcid
  logic [31:0] iq [];
  semaphore    stream;
  bit          traffic_on;
  int          sections;
  int          outstanding;
  int          tag_count;
  logic [71:0] received [$];
  logic [71:0] reference [$];
  bit          receiving;
  bit          in_frame;
  int          beats_in_frame;
  int          frames;
  bit          arrived [int];
  bit          arrived_whole [int];

  function automatic bit matches_reference();
    logic [71:0] got;
    logic [71:0] want;
    if (received.size() != reference.size()) begin
      return 1'b0;
    end
    for (int index = 0; index < received.size(); index++) begin
      got = received[index];
      want = reference[index];
      if (index == TAG_BEAT) begin
        got[63:56] = '0;
        want[63:56] = '0;
      end
      if (index == SEQUENCE_BEAT) begin
        got[7:0] = '0;
        want[7:0] = '0;
      end
      if (got !== want) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void finish_frame(logic abort);
    int bytes = 0;
    int tag;
    bit whole;
    for (int index = 0; index < received.size(); index++) begin
      bytes += $countones(received[index][71:64]);
    end
    tag = received.size() > TAG_BEAT ? int'(received[TAG_BEAT][63:56]) : -1;
    whole = abort === 1'b0 && bytes == FRAME_BYTES;
    if (whole && reference.size() == 0) begin
      reference = received;
    end
    whole = whole && matches_reference();
    frames++;
    if (outstanding > 0) begin
      outstanding--;
    end
    arrived[tag] = 1'b1;
    arrived_whole[tag] = whole;
    $display("reset-rate: %0.3f ns frame of section %0d, %0d bytes in %0d beats%s%s", $realtime, tag, bytes,
             received.size(), abort !== 1'b0 ? ", aborted" : "", whole ? "" : ", not the expected frame");
    received = {};
  endfunction

  always @(negedge egress_clk[PORT]) begin
    if (!receiving) begin
      received = {};
      in_frame = 1'b0;
    end else if (egress_tvalid[PORT] === 1'b1) begin
      in_frame = 1'b1;
      beats_in_frame++;
      received.push_back({egress_tkeep[PORT], egress_tdata[PORT]});
      if (egress_tlast[PORT] !== 1'b0) begin
        finish_frame(egress_tuser[PORT][0]);
        in_frame = 1'b0;
        beats_in_frame = 0;
      end
    end
  end

  // Sections of the port, one queued behind the frame on air

  function automatic int next_tag();
    tag_count = tag_count % 255 + 1;
    return tag_count;
  endfunction

  task automatic send_tagged(int tag);
    logic [31:0] headers [4];
    headers[0] = 32'h0400_0010;
    headers[1] = {16'h0000, 8'(tag), 8'(PORT)};
    headers[2] = 32'h0080_0010;
    headers[3] = {8'(PRBS), 24'h00_0010};
    u_ingest.send_section(EAXC_ID, ticks + AHEAD, headers, iq, PRBS);
    sections++;
    outstanding++;
  endtask

  task automatic run_traffic();
    forever begin
      if (traffic_on && outstanding < 2) begin
        stream.get(1);
        if (traffic_on) begin
          send_tagged(next_tag());
        end
        stream.put(1);
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  // Open the window wide and enable one eAxC, without touching RATE_SELECT
  task automatic configure();
    u_ingest.write_register(WINDOW_OPEN, 32'hFFFF);
    u_ingest.write_register(WINDOW_CLOSE, 32'h0000);
    u_ingest.write_register(EAXC_ENTRY, {15'd0, 1'b1, EAXC_ID});
  endtask

  // Period of egress3_clk against 10G over the measurement window
  task automatic measure_rate(string name, output bit failed);
    periods = 0;
    shortest_period = 1.0e9;
    longest_period = 0.0;
    measuring = 1'b1;
    #(MEASURE);
    measuring = 1'b0;
    failed = periods == 0 || shortest_period < PORT_10_PERIOD - SLACK || longest_period > PORT_10_PERIOD + SLACK;
    $display("reset-rate: %s: egress3_clk period %0.3f to %0.3f ns over %0d periods, expected %0.3f ns (10G): %s",
             name, periods == 0 ? 0.0 : shortest_period, longest_period, periods, PORT_10_PERIOD,
             failed ? "FAIL" : "PASS");
  endtask

  // RATE_SELECT of the port against 10G
  task automatic check_rate_select(string name, output bit failed);
    logic [31:0] value;
    u_ingest.read_register(RATE_SELECT, value);
    failed = value !== 32'd1;
    $display("reset-rate: %s: RATE_SELECT reads %0d, expected 1 (10G): %s", name, value, failed ? "FAIL" : "PASS");
  endtask

  // Sections written after the reset must all arrive whole
  task automatic check_traffic(string name, output bit failed);
    int      tags [AFTER_SECTIONS];
    int      whole = 0;
    realtime deadline;
    stream.get(1);
    for (int index = 0; index < AFTER_SECTIONS; index++) begin
      tags[index] = next_tag();
      arrived.delete(tags[index]);
      arrived_whole.delete(tags[index]);
      send_tagged(tags[index]);
    end
    stream.put(1);
    deadline = $realtime + ARRIVAL;
    while ($realtime < deadline && !arrived.exists(tags[AFTER_SECTIONS - 1])) begin
      @(posedge core_clk);
    end
    for (int index = 0; index < AFTER_SECTIONS; index++) begin
      if (arrived.exists(tags[index]) && arrived_whole[tags[index]]) begin
        whole++;
      end
    end
    failed = whole != AFTER_SECTIONS;
    $display("reset-rate: %s: %0d of %0d sections written after the reset arrived whole: %s", name, whole,
             AFTER_SECTIONS, failed ? "FAIL" : "PASS");
  endtask

  // Wait until the port has sent what its rings held, so that the next frame
  // seen is a whole one
  task automatic wait_idle(string name);
    realtime busy_at = $realtime;
    realtime deadline = $realtime + ARRIVAL;
    while ($realtime - busy_at < IDLE && $realtime < deadline) begin
      @(posedge core_clk);
      if (egress_tvalid[PORT] !== 1'b0) begin
        busy_at = $realtime;
      end
    end
    if ($realtime - busy_at < IDLE) begin
      u_ingest.errors++;
      $display("reset-rate: %0.3f ns %s: egress3 never went idle after the reset", $realtime, name);
    end
  endtask

  // Bring the port to 10G with a frame on air
  task automatic start_case(string name, output bit started);
    logic [31:0] value;
    u_ingest.read_register(RATE_SELECT, value);
    if (value !== 32'd1) begin
      u_ingest.write_register(RATE_SELECT, 32'd1);
      #(SETTLE);
      $display("reset-rate: %0.3f ns %s: RATE_SELECT written to 1", $realtime, name);
    end
    traffic_on = 1'b1;
    fork
      begin
        fork
          wait (reference.size() != 0 && in_frame && beats_in_frame >= 20);
          #(ARRIVAL);
        join_any
        disable fork;
      end
    join
    started = reference.size() != 0 && in_frame;
    if (started) begin
      $display("reset-rate: %0.3f ns %s: port 3 at 10G, %0d frames so far, frame on air", $realtime, name, frames);
    end else begin
      $display("reset-rate: %0.3f ns %s: no frame on air within %0.0f ns, reset not applied", $realtime, name,
               ARRIVAL);
    end
  endtask

  // One reset alone at its minimum length in mid-frame, then the checks
  task automatic run_case(int index, output bit failed);
    string name = CASES[index];
    bit    started;
    bit    rate_failed;
    bit    select_failed;
    bit    traffic_failed;

    start_case(name, started);
    if (!started) begin
      failed = 1'b1;
      $display("RESET RATE %s FAIL", name);
      return;
    end
    traffic_on = 1'b0;
    stream.get(1);
    receiving = 1'b0;
    $display("reset-rate: %0.3f ns %s asserted for %0.1f ns", $realtime, name, RESET_LENGTH);
    if (index == 0) begin
      core_rst_n = 1'b0;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
    end else begin
      port_rst_n[PORT] = 1'b0;
      #(RESET_LENGTH);
      port_rst_n[PORT] = 1'b1;
    end
    stream.put(1);
    #(SETTLE);
    wait_idle(name);
    outstanding = 0;
    receiving = 1'b1;

    // The core reset clears the window tables and the eAxC table, so the
    // port gets its traffic configuration again, but never RATE_SELECT.
    // +no_reconfigure leaves it out, the planted fault of reset-rate-bad.
    if (index == 0 && !$test$plusargs("no_reconfigure")) begin
      configure();
    end
    check_rate_select(name, select_failed);
    measure_rate(name, rate_failed);
    check_traffic(name, traffic_failed);
    failed = select_failed || rate_failed || traffic_failed;
    $display("RESET RATE %s %s", name, failed ? "FAIL" : "PASS");
  endtask

  bit case_failed [2];
  int failures;

  initial begin
    iq = new[12 * PRBS];
    for (int index = 0; index < 12 * PRBS; index++) begin
      iq[index] = {16'($urandom_range(16'hFFFF)), 16'($urandom_range(16'hFFFF))} >> $urandom_range(7);
    end
    stream = new(1);
    fork
      run_traffic();
    join_none

    // The design's assertions see unknown resets before the first reset, so
    // they are held off until the resets have been released.
    $assertoff(0, dut);

    // resets together at their minimum length
    #10ns;
    core_rst_n = 1'b0;
    time_rst_n = 1'b0;
    port_rst_n = '0;
    #30ns time_rst_n = 1'b1;
    #20ns;
    core_rst_n = 1'b1;
    port_rst_n = '1;
    $asserton(0, dut);
    repeat (20) @(posedge time_clk);
    time_ref_valid <= 1'b1;
    watching = 1'b1;
    receiving = 1'b1;
    $display("reset-rate: %0.3f ns out of reset, seed %0d", $realtime, seed);
    configure();

    for (int index = 0; index < 2; index++) begin
      run_case(index, case_failed[index]);
    end

    watching = 1'b0;
    failures = u_ingest.errors + u_egress_watch.report();
    for (int index = 0; index < 2; index++) begin
      failures += case_failed[index];
    end
    $display("reset-rate: %0d frames of %0d sections", frames, sections);
    if (failures != 0) begin
      $display("RESET RATE FAIL");
    end else begin
      $display("RESET RATE PASS");
    end
    $finish;
  end

endmodule
