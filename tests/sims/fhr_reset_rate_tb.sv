// RATE_SELECT through the core and port resets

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
  localparam string CLOCK_NAMES [PORTS] = '{"egress0_clk", "egress1_clk", "egress2_clk", "egress3_clk",
                                            "egress4_clk", "egress5_clk", "egress6_clk", "egress7_clk"};
  localparam realtime RULE_MEASURE = 200ns;
  localparam realtime ON_AIR = 5us;
  localparam realtime RULE_SETTLE = 250ns;
  localparam realtime RELEASE_SPACING = 200ns;
  localparam realtime WRITE_HOLD = 600ns;
  localparam int SWEEP_STEPS = 8;
  localparam int RULE_SECTIONS = 2;
  localparam int RULE_PRBS = 4;
  localparam int RULE_FRAME_BYTES = 36 + RULE_PRBS * (1 + 3 * WIDTH);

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

  // Pulses of every egress clock, through the resets as well, and the
  // frames of every port for the cases of the reset rule
  bit          reporting;
  int          watch_misses [PORTS];
  realtime     egress_last_rise [PORTS];
  bit          rule_measuring;
  int          rule_periods [PORTS];
  realtime     rule_shortest [PORTS];
  realtime     rule_longest [PORTS];
  logic [71:0] port_received [PORTS][$];
  logic [71:0] port_reference [PORTS][$];
  bit          port_in_frame [PORTS];
  int          port_beats [PORTS];
  int          port_frames [PORTS];
  int          port_bad_frames [PORTS];
  int          port_repeats [PORTS];
  int          port_aborts [PORTS];
  int          port_outstanding [PORTS];
  int          port_tag_count [PORTS];
  bit          port_arrived [PORTS][int];
  bit          port_traffic [PORTS];
  logic        rate_state [PORTS];
  int          rule_cases;
  int          rule_failures;
  bit          carried_failure;
  bit          rule_phase;

  for (genvar g = 0; g < PORTS; g++) begin : g_port
    fhr_rate_clock_watch #(
      .NAME(CLOCK_NAMES[g])
    ) u_watch (
      .clk(egress_clk[g]),
      .enable(watching),
      .steady(1'b0),
      .slow(1'b0),
      .window(1'b0),
      .window_shortest()
    );

    initial begin
      wait (reporting);
      watch_misses[g] = u_watch.report();
    end

    always @(posedge egress_clk[g]) begin
      if (rule_measuring && egress_last_rise[g] > 0.0) begin
        rule_periods[g]++;
        if ($realtime - egress_last_rise[g] < rule_shortest[g]) begin
          rule_shortest[g] = $realtime - egress_last_rise[g];
        end
        if ($realtime - egress_last_rise[g] > rule_longest[g]) begin
          rule_longest[g] = $realtime - egress_last_rise[g];
        end
      end
      egress_last_rise[g] = $realtime;
    end

    always @(negedge egress_clk[g]) begin
      take_beat(g);
    end

    // A frame cut by a port reset gets no abort beat, so its beats are dropped
    always @(port_rst_n[g]) begin
      port_received[g] = {};
      port_in_frame[g] = 1'b0;
      port_beats[g] = 0;
    end
  end

  function automatic logic [15:0] eaxc_id(int port);
    return EAXC_ID + 16'(port) - 16'(PORT);
  endfunction

  function automatic logic [31:0] port_register(int port, int offset);
    return 32'h1000 + 32'h100 * port + 32'(offset);
  endfunction

  function automatic bit port_matches(int port);
    logic [71:0] got;
    logic [71:0] want;
    if (port_received[port].size() != port_reference[port].size()) begin
      return 1'b0;
    end
    for (int index = 0; index < port_received[port].size(); index++) begin
      got = port_received[port][index];
      want = port_reference[port][index];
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

  // Sort a finished frame: whole, aborted, or bad
  function automatic void finish_port_frame(int port, logic abort);
    int bytes = 0;
    int tag;
    bit whole;
    for (int index = 0; index < port_received[port].size(); index++) begin
      bytes += $countones(port_received[port][index][71:64]);
    end
    tag = port_received[port].size() > TAG_BEAT ? int'(port_received[port][TAG_BEAT][63:56]) : -1;
    whole = abort === 1'b0 && bytes == RULE_FRAME_BYTES;
    if (whole && port_reference[port].size() == 0) begin
      port_reference[port] = port_received[port];
    end
    whole = whole && port_matches(port);
    port_frames[port]++;
    if (port_outstanding[port] > 0) begin
      port_outstanding[port]--;
    end
    if (abort === 1'b1) begin
      port_aborts[port]++;
      $display("reset-rate: %0.3f ns port %0d: frame of section %0d, %0d bytes in %0d beats, aborted", $realtime, port,
               tag, bytes, port_received[port].size());
    end else if (!whole) begin
      port_bad_frames[port]++;
      $display("reset-rate: %0.3f ns port %0d: frame of section %0d, %0d bytes in %0d beats%s, not the expected frame",
               $realtime, port, tag, bytes, port_received[port].size(), abort !== 1'b0 ? ", aborted" : "");
    end else if (port_arrived[port].exists(tag)) begin
      port_repeats[port]++;
      $display("reset-rate: %0.3f ns port %0d: section %0d arrived again", $realtime, port, tag);
    end else begin
      port_arrived[port][tag] = 1'b1;
    end
    port_received[port] = {};
  endfunction

  function automatic void take_beat(int port);
    if (!rule_phase || port_rst_n[port] !== 1'b1) begin
      return;
    end
    if (egress_tvalid[port] === 1'b1) begin
      port_in_frame[port] = 1'b1;
      port_beats[port]++;
      port_received[port].push_back({egress_tkeep[port], egress_tdata[port]});
      if (egress_tlast[port] !== 1'b0) begin
        finish_port_frame(port, egress_tuser[port][0]);
        port_in_frame[port] = 1'b0;
        port_beats[port] = 0;
      end
    end
  endfunction

  // Traffic of every port, one section queued behind the frame on air

  function automatic int next_port_tag(int port);
    port_tag_count[port] = port_tag_count[port] % 255 + 1;
    return port_tag_count[port];
  endfunction

  task automatic send_port(int port, int tag);
    logic [31:0] headers [4];
    headers[0] = 32'h0400_0010;
    headers[1] = {16'h0000, 8'(tag), 8'(port)};
    headers[2] = 32'h0080_0010;
    headers[3] = {8'(RULE_PRBS), 24'h00_0010};
    port_arrived[port].delete(tag);
    u_ingest.send_section(eaxc_id(port), ticks + AHEAD, headers, iq, RULE_PRBS);
    port_outstanding[port]++;
  endtask

  task automatic run_port_traffic();
    bit sent;
    forever begin
      sent = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (port_traffic[port] && port_outstanding[port] < 2) begin
          stream.get(1);
          if (port_traffic[port]) begin
            send_port(port, next_port_tag(port));
            sent = 1'b1;
          end
          stream.put(1);
        end
      end
      if (!sent) begin
        @(posedge core_clk);
      end
    end
  endtask

  // Register access beside the traffic of every port
  task automatic write_held(logic [31:0] address, logic [31:0] data);
    stream.get(1);
    u_ingest.write_register(address, data);
    stream.put(1);
  endtask

  task automatic read_held(logic [31:0] address, output logic [31:0] data);
    stream.get(1);
    u_ingest.read_register(address, data);
    stream.put(1);
  endtask

  function automatic logic [7:0] slow_ports();
    logic [7:0] mask;
    for (int port = 0; port < PORTS; port++) begin
      mask[port] = rate_state[port];
    end
    return mask;
  endfunction

  // Open the window wide and enable one eAxC on every port
  task automatic configure_ports();
    for (int port = 0; port < PORTS; port++) begin
      u_ingest.write_register(port_register(port, 'h10), 32'hFFFF);
      u_ingest.write_register(port_register(port, 'h18), 32'h0000);
      u_ingest.write_register(32'(8 * port), {15'd0, 1'b1, eaxc_id(port)});
    end
  endtask

  // Set RATE_SELECT of every port from a mask of 10G ports
  task automatic set_rates(logic [7:0] slow);
    bit changed = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (rate_state[port] !== slow[port]) begin
        write_held(port_register(port, 'h00), 32'(slow[port]));
        rate_state[port] = slow[port];
        changed = 1'b1;
      end
    end
    if (changed) begin
      #(SETTLE);
    end
  endtask

  // Wait until a port is in mid-frame, so that the reset cuts a transfer
  task automatic wait_on_air(int port);
    realtime deadline = $realtime + ON_AIR;
    while ($realtime < deadline && !(port_in_frame[port] && port_beats[port] >= 8)) begin
      @(posedge core_clk);
    end
    if (!port_in_frame[port]) begin
      u_ingest.errors++;
      $display("reset-rate: %0.3f ns port %0d: no frame on air within %0.0f ns", $realtime, port, ON_AIR);
    end
  endtask

  // Reset lines: -1 is core_rst_n, 0 to 7 port_rst_n_N. Times count from the
  // call, and a release is followed by the access of its case.
  typedef struct {
    realtime at;
    int      line;
    logic    level;
  } reset_event_t;

  reset_event_t reset_events [$];

  function automatic void add_reset(int line, realtime at, realtime length);
    reset_event_t low = '{at, line, 1'b0};
    reset_event_t high = '{at + length, line, 1'b1};
    reset_event_t both [2] = '{low, high};
    foreach (both[index]) begin
      int place = reset_events.size();
      for (int k = 0; k < reset_events.size(); k++) begin
        if (reset_events[k].at > both[index].at) begin
          place = k;
          break;
        end
      end
      reset_events.insert(place, both[index]);
    end
  endfunction

  // Access in the first cycle after a reset ends
  // mode 0: none, 2: a RATE_SELECT read, then a section for the port,
  // 3: a RATE_SELECT write of the value in access_value
  int   access_mode;
  logic access_value;
  bit   access_failed [PORTS];
  int   access_tags [PORTS][$];

  task automatic first_access(int line);
    int          tag;
    logic [31:0] value;
    if (access_mode == 0 || access_mode == 3) begin
      return;
    end
    if (line < 0) begin
      u_ingest.read_register(port_register(PORT, 'h00), value);
      check_read(PORT, value, "first read after the core reset");
      return;
    end
    tag = next_port_tag(line);
    u_ingest.read_register(port_register(line, 'h00), value);
    send_port(line, tag);
    access_tags[line].push_back(tag);
    check_read(line, value, "first read after the port reset");
  endtask

  function automatic void check_read(int port, logic [31:0] value, string what);
    if (value !== 32'(rate_state[port])) begin
      access_failed[port] = 1'b1;
      $display("reset-rate: %0.3f ns port %0d: %s gives RATE_SELECT %0d, expected %0d", $realtime, port, what,
               value, rate_state[port]);
    end
  endfunction

  task automatic drive_resets();
    realtime start = $realtime;
    foreach (reset_events[index]) begin
      if (start + reset_events[index].at > $realtime) begin
        #(start + reset_events[index].at - $realtime);
      end
      if (reset_events[index].line < 0) begin
        core_rst_n = reset_events[index].level;
      end else begin
        port_rst_n[reset_events[index].line] = reset_events[index].level;
      end
      if (reset_events[index].level && index == last_release(reset_events[index].line)) begin
        first_access(reset_events[index].line);
      end
    end

    // A write after every reset has ended
    if (access_mode == 3) begin
      u_ingest.write_register(port_register(PORT, 'h00), 32'(access_value));
      rate_state[PORT] = access_value;
    end
    reset_events = {};
  endtask

  function automatic int last_release(int line);
    int found = -1;
    foreach (reset_events[index]) begin
      if (reset_events[index].line == line && reset_events[index].level) begin
        found = index;
      end
    end
    return found;
  endfunction

  function automatic bit core_in_events();
    foreach (reset_events[index]) begin
      if (reset_events[index].line < 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One case of the rule: the resets listed, then RATE_SELECT, the rate and
  // the traffic of every port. cleared: ports whose RATE_SELECT must read 0;
  // either: ports that may read their old value or 0.
  // Sweeps: 1 port resets after a core_clk rise, 2 port resets after each
  // port's egress clock rise, 3 the core reset after a core_clk rise, 4 the
  // core reset after a rise of egress3_clk, each a fraction of that period on
  int  sweep_kind;
  real sweep_fraction;

  task automatic align_sweep();
    if (sweep_kind == 1 || sweep_kind == 3) begin
      @(posedge core_clk);
    end
    if (sweep_kind == 1) begin
      for (int port = 0; port < PORTS; port++) begin
        add_reset(port, CORE_PERIOD * sweep_fraction, RESET_LENGTH);
      end
    end else if (sweep_kind == 2) begin
      for (int port = 0; port < PORTS; port++) begin
        add_reset(port, egress_offset(port, sweep_fraction), RESET_LENGTH);
      end
    end else if (sweep_kind == 3) begin
      add_reset(-1, CORE_PERIOD * sweep_fraction, RESET_LENGTH);
    end else if (sweep_kind == 4) begin
      add_reset(-1, egress_offset(PORT, sweep_fraction), RESET_LENGTH);
    end
    sweep_kind = 0;
  endtask

  task automatic rule_case(string name, logic [7:0] cleared, logic [7:0] either, int on_air = PORT);
    logic [31:0] value;
    logic        old_rate [PORTS];
    int          bad [PORTS];
    int          repeats [PORTS];
    int          aborts [PORTS];
    int          tags [PORTS][$];
    bit          failed = 1'b0;
    bit          port_failed;
    bit          core_reset = core_in_events() || sweep_kind >= 3;
    realtime     deadline;
    bit          waiting;
    int          whole;
    realtime     period;
    string       line;

    rule_cases++;
    wait_on_air(on_air);
    $display("reset-rate: %0.3f ns %s: 10G ports %b", $realtime, name, slow_ports());
    stream.get(1);
    for (int port = 0; port < PORTS; port++) begin
      old_rate[port] = rate_state[port];
      if (cleared[port]) begin
        rate_state[port] = 1'b0;
      end
      access_failed[port] = 1'b0;
      access_tags[port] = {};
      bad[port] = port_bad_frames[port];
      repeats[port] = port_repeats[port];
      aborts[port] = port_aborts[port];
    end
    align_sweep();
    drive_resets();
    if (core_reset) begin
      configure_ports();
    end
    for (int port = 0; port < PORTS; port++) begin
      port_outstanding[port] = 0;
    end
    stream.put(1);
    #(RULE_SETTLE);

    // RATE_SELECT of every port
    for (int port = 0; port < PORTS; port++) begin
      read_held(port_register(port, 'h00), value);
      if (either[port] && (value === 32'(old_rate[port]) || value === 32'd0)) begin
        rate_state[port] = value[0];
      end
      if (value !== 32'(rate_state[port])) begin
        access_failed[port] = 1'b1;
        $display("reset-rate: %s: port %0d RATE_SELECT reads %0d, expected %s", name, port, value,
                 either[port] ? $sformatf("%0d or 0", old_rate[port]) : $sformatf("%0d", rate_state[port]));

        // Follow the value read, so that later cases start from the register
        if (!$isunknown(value)) begin
          rate_state[port] = value[0];
        end
      end
    end

    // Period of every egress clock
    for (int port = 0; port < PORTS; port++) begin
      rule_periods[port] = 0;
      rule_shortest[port] = 1.0e9;
      rule_longest[port] = 0.0;
    end
    rule_measuring = 1'b1;
    #(RULE_MEASURE);
    rule_measuring = 1'b0;

    // Sections written after the reset, on every port
    stream.get(1);
    for (int port = 0; port < PORTS; port++) begin
      tags[port] = access_tags[port];
      for (int index = 0; index < RULE_SECTIONS; index++) begin
        tags[port].push_back(next_port_tag(port));
        send_port(port, tags[port][$]);
      end
    end
    stream.put(1);
    deadline = $realtime + ARRIVAL;
    do begin
      @(posedge core_clk);
      waiting = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        waiting |= !port_arrived[port].exists(tags[port][$]);
      end
    end while (waiting && $realtime < deadline);

    for (int port = 0; port < PORTS; port++) begin
      period = rate_state[port] ? PORT_10_PERIOD : PORT_25_PERIOD;
      whole = 0;
      foreach (tags[port][index]) begin
        whole += port_arrived[port].exists(tags[port][index]);
        if (!port_arrived[port].exists(tags[port][index])) begin
          $display("reset-rate: %s: port %0d section %0d%s never arrived whole", name, port, tags[port][index],
                   index < access_tags[port].size() ? ", offered in the first cycle after the reset," : "");
        end
      end
      port_failed = access_failed[port] || rule_periods[port] == 0 || rule_shortest[port] < period - SLACK ||
                    rule_longest[port] > period + SLACK || whole != tags[port].size() ||
                    port_bad_frames[port] != bad[port] || port_repeats[port] != repeats[port];
      line = $sformatf("reset-rate: %s: port %0d RATE_SELECT %0d, period %0.3f to %0.3f ns over %0d (%s), ", name,
                       port, rate_state[port], rule_periods[port] == 0 ? 0.0 : rule_shortest[port],
                       rule_longest[port], rule_periods[port], rate_state[port] ? "10G" : "25G");
      $display("%s%0d of %0d sections whole, %0d bad, %0d repeated, %0d aborted: %s", line, whole, tags[port].size(),
               port_bad_frames[port] - bad[port], port_repeats[port] - repeats[port], port_aborts[port] - aborts[port],
               port_failed ? "FAIL" : "PASS");
      failed |= port_failed;
    end
    failed |= carried_failure;
    carried_failure = 1'b0;
    rule_failures += failed;
    $display("RESET RATE %s %s", name, failed ? "FAIL" : "PASS");
  endtask

  // Next rise of a port's egress clock, a fraction of its period on
  function automatic realtime egress_offset(int port, real fraction);
    realtime period = rate_state[port] ? PORT_10_PERIOD : PORT_25_PERIOD;
    realtime next = egress_last_rise[port] + period;
    while (next <= $realtime) begin
      next += period;
    end
    return next - $realtime + period * fraction;
  endfunction

  // Cases of the reset rule on every port
  task automatic run_rule(int other);
    logic [7:0] slow_a = 8'b0101_1010;
    logic [7:0] slow_b = ~slow_a | 8'b0000_1000;
    logic [7:0] pair = 8'(1 << PORT) | 8'(1 << other);
    realtime    gaps [3] = '{4.0ns, 0.6ns, 25.0ns};
    realtime    overlaps [4] = '{0.3ns, 0.8ns, 2.5ns, 3.4ns};
    realtime    base;
    string      name;

    for (int port = 0; port < PORTS; port++) begin
      port_traffic[port] = 1'b1;
    end

    // every port reset alone, released 200 ns apart, each with its access
    for (int round = 0; round < 2; round++) begin
      set_rates(round == 0 ? slow_a : slow_b);
      access_mode = 2;
      for (int port = 0; port < PORTS; port++) begin
        add_reset(port, port * RELEASE_SPACING, RESET_LENGTH);
      end
      rule_case($sformatf("port resets alone, round %0d", round + 1), 8'h00, 8'h00);
    end

    // the core reset alone, with RATE_SELECT of port 3 read first
    for (int round = 0; round < 2; round++) begin
      set_rates(round == 0 ? slow_a : slow_b);
      access_mode = 2;
      add_reset(-1, 0.0, RESET_LENGTH);
      rule_case($sformatf("core reset alone, round %0d", round + 1), 8'h00, 8'h00);
    end

    // both together: every port, then two ports beside a core reset
    set_rates(8'hFF);
    access_mode = 0;
    add_reset(-1, 0.0, RESET_LENGTH + 10.0ns);
    for (int port = 0; port < PORTS; port++) begin
      add_reset(port, 5.0ns, RESET_LENGTH);
    end
    rule_case("core and every port reset together", 8'hFF, 8'h00);
    set_rates(8'hFF);
    add_reset(-1, 0.0, RESET_LENGTH);
    add_reset(PORT, 0.0, RESET_LENGTH);
    add_reset(other, 0.0, RESET_LENGTH);
    rule_case($sformatf("core with ports %0d and %0d together", PORT, other), pair, 8'h00);

    // staggered pairs: the first reset released before the second is asserted
    set_rates(8'hFF);
    for (int round = 0; round < 3; round++) begin
      bit port_first = round != 1;
      access_mode = 0;
      add_reset(port_first ? PORT : -1, 0.0, RESET_LENGTH);
      add_reset(port_first ? other : -1, 0.0, RESET_LENGTH);
      add_reset(port_first ? -1 : PORT, RESET_LENGTH + gaps[round], RESET_LENGTH);
      add_reset(port_first ? -1 : other, RESET_LENGTH + gaps[round], RESET_LENGTH);
      name = $sformatf("staggered, %s first, %0.1f ns apart", port_first ? "ports" : "core", gaps[round] / 1ns);
      rule_case(name, 8'h00, 8'h00);
    end

    // Short overlaps, under 3.53 ns, may leave the old value or 0. Only an
    // overlap of under one core_clk period with the core reset first can keep
    // it, since the port reset is seen two cycles late.
    foreach (overlaps[round]) begin
      bit port_first = round == 2;
      set_rates(8'hFF);
      access_mode = 0;
      add_reset(port_first ? PORT : -1, 0.0, RESET_LENGTH);
      add_reset(port_first ? other : -1, 0.0, RESET_LENGTH);
      add_reset(port_first ? -1 : PORT, RESET_LENGTH - overlaps[round], RESET_LENGTH);
      add_reset(port_first ? -1 : other, RESET_LENGTH - overlaps[round], RESET_LENGTH);
      name = $sformatf("overlap of %0.1f ns, %s first", overlaps[round] / 1ns, port_first ? "ports" : "core");
      rule_case(name, 8'h00, pair);
    end

    // a RATE_SELECT write during a port reset alone, each way
    for (int round = 0; round < 2; round++) begin
      set_rates(round == 0 ? 8'h00 : 8'hFF);
      write_in_reset(round == 0 ? 1'b1 : 1'b0, other);
    end

    // a RATE_SELECT write in the first cycle after both resets end
    for (int round = 0; round < 3; round++) begin
      set_rates(8'h00);
      access_mode = 3;
      access_value = 1'b1;
      add_reset(-1, 0.0, RESET_LENGTH + (round == 1 ? 3.0ns : 0.0));
      add_reset(PORT, 0.0, RESET_LENGTH + (round == 0 ? 3.0ns : 0.0));
      name = $sformatf("write after both resets, %s", round == 0 ? "core released first" :
                       round == 1 ? "port released first" : "released together");
      rule_case(name, 8'h00, 8'h00);
    end

    // port resets at their minimum length across a core_clk period
    set_rates(slow_a);
    access_mode = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      sweep_kind = 1;
      sweep_fraction = real'(step) / SWEEP_STEPS;
      rule_case($sformatf("port resets %0.3f ns after core_clk", CORE_PERIOD * sweep_fraction / 1ns), 8'h00, 8'h00);
    end

    // and across the period of each port's egress clock
    set_rates(slow_b);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      sweep_kind = 2;
      sweep_fraction = real'(step) / SWEEP_STEPS;
      rule_case($sformatf("port resets %0d/%0d of an egress period after its rise", step, SWEEP_STEPS), 8'h00, 8'h00);
    end

    // the core reset across a core_clk period and the egress period of port 3
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      set_rates(step % 2 == 0 ? slow_a : slow_b);
      sweep_kind = step < SWEEP_STEPS / 2 ? 3 : 4;
      sweep_fraction = real'(step % (SWEEP_STEPS / 2)) * 2 / SWEEP_STEPS;
      if (sweep_kind == 3) begin
        name = $sformatf("core reset %0.3f ns after core_clk", CORE_PERIOD * sweep_fraction / 1ns);
      end else begin
        name = $sformatf("core reset %0d/%0d of a port 3 egress period after its rise", (step % (SWEEP_STEPS / 2)) * 2,
                         SWEEP_STEPS);
      end
      rule_case(name, 8'h00, 8'h00);
    end
  endtask

  // A port reset alone held while RATE_SELECT is written to a new rate
  task automatic write_in_reset(logic value, int other);
    logic [31:0] read_value;
    bit          failed = 1'b0;
    string       name = $sformatf("write of %0d during a port reset alone", value);
    access_mode = 0;
    wait_on_air(PORT);
    fork
      begin
        port_rst_n[PORT] = 1'b0;
        port_rst_n[other] = 1'b0;
        #(WRITE_HOLD);
        port_rst_n[PORT] = 1'b1;
        port_rst_n[other] = 1'b1;
        port_outstanding[PORT] = 0;
        port_outstanding[other] = 0;
      end
      begin
        #(RESET_LENGTH);
        write_held(port_register(PORT, 'h00), 32'(value));
        write_held(port_register(other, 'h00), 32'(value));
        read_held(port_register(PORT, 'h00), read_value);
        rate_state[PORT] = value;
        rate_state[other] = value;
        if (read_value !== 32'(value)) begin
          failed = 1'b1;
        end
        $display("reset-rate: %s: port %0d RATE_SELECT reads %0d in the reset, expected %0d: %s", name, PORT,
                 read_value, value, read_value !== 32'(value) ? "FAIL" : "PASS");
      end
    join
    carried_failure = failed;

    // the checks after the reset find the value written
    rule_case(name, 8'h00, 8'h00);
  endtask

  bit case_failed [2];
  int failures;
  int other;

  // RATE_SELECT of every port and the rate of its clock after the first reset
  task automatic power_up_check();
    logic [31:0] value;
    bit          failed = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      u_ingest.read_register(port_register(port, 'h00), value);
      rate_state[port] = 1'b0;
      if (value !== 32'd0) begin
        failed = 1'b1;
        $display("reset-rate: power-up: port %0d RATE_SELECT reads %0d, expected 0", port, value);
      end
      rule_periods[port] = 0;
      rule_shortest[port] = 1.0e9;
      rule_longest[port] = 0.0;
    end
    rule_measuring = 1'b1;
    #(RULE_MEASURE);
    rule_measuring = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (rule_periods[port] == 0 || rule_shortest[port] < PORT_25_PERIOD - SLACK ||
          rule_longest[port] > PORT_25_PERIOD + SLACK) begin
        failed = 1'b1;
        $display("reset-rate: power-up: egress%0d_clk period %0.3f to %0.3f ns over %0d, expected %0.3f ns", port,
                 rule_shortest[port], rule_longest[port], rule_periods[port], PORT_25_PERIOD);
      end
    end
    rule_failures += failed;
    $display("RESET RATE power-up %s", failed ? "FAIL" : "PASS");
  endtask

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

    power_up_check();
    for (int index = 0; index < 2; index++) begin
      run_case(index, case_failed[index]);
    end

    // cases of the reset rule on every port
    receiving = 1'b0;
    rule_phase = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      rate_state[port] = port == PORT;
    end
    configure_ports();
    fork
      run_port_traffic();
    join_none
    other = (PORT + 1 + $urandom_range(PORTS - 2)) % PORTS;
    $display("reset-rate: %0.3f ns rule cases on every port, ports %0d and %0d in the paired cases", $realtime, PORT,
             other);
    run_rule(other);

    watching = 1'b0;
    reporting = 1'b1;
    #1ns;
    failures = u_ingest.errors + rule_failures;
    for (int port = 0; port < PORTS; port++) begin
      failures += watch_misses[port];
    end
    for (int index = 0; index < 2; index++) begin
      failures += case_failed[index];
    end
    $display("reset-rate: %0d frames of %0d sections", frames, sections);
    for (int port = 0; port < PORTS; port++) begin
      $display("reset-rate: port %0d: %0d frames, %0d bad, %0d repeated, %0d aborted", port,
               port_frames[port], port_bad_frames[port], port_repeats[port], port_aborts[port]);
    end
    $display("reset-rate: %0d rule cases, %0d failed", rule_cases, rule_failures);
    if (failures != 0) begin
      $display("RESET RATE FAIL");
    end else begin
      $display("RESET RATE PASS");
    end
    $finish;
  end

endmodule
