// Rate switching under traffic on every port

`timescale 1ns/1ps

module fhr_rate_switch_all_tb;

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime TIME_PERIOD = 8.138ns;
  localparam realtime PORT_25_PERIOD = 2.56ns;
  localparam realtime PORT_10_PERIOD = 6.4ns;
  localparam realtime SLACK = 0.002ns;
  localparam realtime SETTLE = 300ns;
  localparam realtime DRAIN = 40us;
  localparam int PORTS = 8;
  localparam int PRBS = 24;
  localparam int WIDTH = 9;
  localparam int FRAME_BYTES = 36 + PRBS * (1 + 3 * WIDTH);
  localparam int FRAME_BEATS = (FRAME_BYTES + 7) / 8;
  localparam int SEQUENCE_BEAT = 3;
  localparam int AHEAD = 20000;
  localparam realtime INGEST_LAUNCH = 0.265ns;
  localparam realtime TIME_LAUNCH = 1.628ns;
  localparam realtime READY_LAUNCH = 0.64ns;
  localparam int TO_SLOW = 0;
  localparam int TO_FAST = 1;
  localparam string DIRECTIONS [2] = '{"25to10", "10to25"};
  localparam string EGRESS_CLOCKS [PORTS] = '{"egress0_clk", "egress1_clk", "egress2_clk", "egress3_clk",
                                              "egress4_clk", "egress5_clk", "egress6_clk", "egress7_clk"};
  localparam string MUX_CLOCKS [PORTS] = '{"u_port0 rate mux", "u_port1 rate mux", "u_port2 rate mux",
                                           "u_port3 rate mux", "u_port4 rate mux", "u_port5 rate mux",
                                           "u_port6 rate mux", "u_port7 rate mux"};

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
`ifdef TIMED_INTERFACES
  logic [511:0] driver_tdata;
  logic [63:0]  driver_tkeep;
  logic [18:0]  driver_tuser;
  logic         driver_tlast;
  logic         driver_tvalid;
  logic         core_reference = 1'b0;
  int           core_arrival_ps;
`endif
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
  logic [7:0]   egress_tready = '1;

  int           seed;
  int           switches;
  logic         watching = 1'b0;
  bit           limit_apart;

  // Switch state of each port
  logic         slow [PORTS];
  logic         steady [PORTS];
  logic         window [PORTS];
  int           generation [PORTS];
  int           direction [PORTS];
  realtime      window_start [PORTS];
  bit           pause_seen [PORTS];
  bit           pause_in_frame [PORTS];
  int           settled_periods [PORTS];
  realtime      last_rise [PORTS];
  realtime      egress_shortest [PORTS];
  realtime      mux_shortest [PORTS];
  int           settle_errors [PORTS];

  // Results of each port and direction
  int           switch_count [PORTS][2];
  int           inside_count [PORTS][2];
  realtime      shortest [PORTS][2];
  int           paused_beats [PORTS][2];
  int           paused_lost [PORTS][2];
  int           paused_repeated [PORTS][2];

  // Frames of each port
  logic [71:0]  received [PORTS][$];
  logic [71:0]  reference [PORTS][$];
  bit           in_frame [PORTS];
  bit           frame_paused [PORTS][2];
  int           frames [PORTS];
  int           frames_started [PORTS];
  int           sections [PORTS];
  int           beats [PORTS];
  int           lost [PORTS];
  int           repeated [PORTS];
  int           frame_errors [PORTS];
  int           watch_failures [PORTS];

  // clocks with unrelated phases
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("switches=%d", switches)) begin
      switches = 16;
    end
`ifdef TIMED_INTERFACES
    if (!$value$plusargs("core_arrival_ps=%d", core_arrival_ps)) begin
      $fatal(1, "rate-switch: timed interfaces need +core_arrival_ps, the mean core_clk arrival");
    end
    limit_apart = 1'b1;
    $display("rate-switch: ingest launched %0.3f ns and the time reference %0.3f ns after their clock arrivals",
             INGEST_LAUNCH, TIME_LAUNCH);
    $display("rate-switch: core_clk arrival %0d ps, egress ready launched %0.3f ns after egressN_clk",
             core_arrival_ps, READY_LAUNCH);
`endif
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
`ifdef TIMED_INTERFACES
  always @(posedge time_clk) begin
    ticks <= ticks + 1;
    time_ref_symbol <= #(TIME_LAUNCH) ticks + 1;
  end
`else
  always @(posedge time_clk) begin
    ticks <= ticks + 1;
    time_ref_symbol <= ticks + 1;
  end
`endif

  // Ingest and response at the constraints' clock arrival
  // The ingest budget counts from the mean core_clk arrival at the registers.
  // The driver therefore runs on a copy of core_clk delayed by that arrival,
  // so it samples ingest_tready and the response there, and every ingest
  // input reaches the pins INGEST_LAUNCH after it, inside the 530 ps budget.
`ifdef TIMED_INTERFACES
  always @(core_clk) begin
    core_reference <= #(core_arrival_ps * 1ps) core_clk;
  end

  always @(driver_tdata, driver_tkeep, driver_tuser, driver_tlast, driver_tvalid) begin
    {ingest_tdata, ingest_tkeep, ingest_tuser, ingest_tlast, ingest_tvalid} <= #(INGEST_LAUNCH)
      {driver_tdata, driver_tkeep, driver_tuser, driver_tlast, driver_tvalid};
  end

  `define FHR_DRIVER_CLOCK core_reference
  `define FHR_DRIVER(NAME) driver_``NAME
`else
  `define FHR_DRIVER_CLOCK core_clk
  `define FHR_DRIVER(NAME) ingest_``NAME
`endif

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
    .egress``N``_tready(egress_tready[N]),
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
    .core_clk(`FHR_DRIVER_CLOCK),
    .ingest_tdata(`FHR_DRIVER(tdata)),
    .ingest_tkeep(`FHR_DRIVER(tkeep)),
    .ingest_tuser(`FHR_DRIVER(tuser)),
    .ingest_tlast(`FHR_DRIVER(tlast)),
    .ingest_tvalid(`FHR_DRIVER(tvalid)),
    .ingest_tready(ingest_tready),
    .resp_tdata(resp_tdata),
    .resp_tlast(resp_tlast),
    .resp_tvalid(resp_tvalid),
    .resp_tready(resp_tready)
  );

  // Mux outputs, which exist as nets in the RTL only
`ifdef RATE_MUX_WATCH
  wire [7:0] mux_clk = {dut.u_port7.u_rate_mux.clk_out, dut.u_port6.u_rate_mux.clk_out,
                        dut.u_port5.u_rate_mux.clk_out, dut.u_port4.u_rate_mux.clk_out,
                        dut.u_port3.u_rate_mux.clk_out, dut.u_port2.u_rate_mux.clk_out,
                        dut.u_port1.u_rate_mux.clk_out, dut.u_port0.u_rate_mux.clk_out};
`endif

  function automatic void frame_error(int p, string text);
    frame_errors[p]++;
    if (frame_errors[p] <= 5) begin
      $display("rate-switch: %0.3f ns port %0d frame %0d: %s", $realtime, p, frames[p], text);
    end
  endfunction

  // Beats of the longest common subsequence of two frames
  function automatic int common_beats(logic [71:0] got [$], logic [71:0] want [$]);
    int row [];
    int previous [];
    row = new[want.size() + 1];
    previous = new[want.size() + 1];
    foreach (previous[index]) begin
      previous[index] = 0;
    end
    for (int i = 0; i < got.size(); i++) begin
      row[0] = 0;
      for (int j = 0; j < want.size(); j++) begin
        if (got[i] === want[j]) begin
          row[j + 1] = previous[j] + 1;
        end else begin
          row[j + 1] = row[j] > previous[j + 1] ? row[j] : previous[j + 1];
        end
      end
      previous = row;
    end
    return previous[want.size()];
  endfunction

  // Compare a finished frame with the expected one and book its beats
  function automatic void finish_frame(int p, logic abort);
    logic [71:0] expected [$];
    int          matched;
    int          frame_lost;
    int          frame_repeated;
    int          bytes = 0;

    for (int index = 0; index < received[p].size(); index++) begin
      bytes += $countones(received[p][index][71:64]);
    end
    if (abort !== 1'b0) begin
      frame_error(p, "aborted");
    end
    if (bytes != FRAME_BYTES) begin
      frame_error(p, $sformatf("%0d bytes in %0d beats, expected %0d", bytes, received[p].size(), FRAME_BYTES));
    end

    // The first frame leaves before any switch and serves as the reference,
    // with ecpriSeqid counting up from it.
    if (frames[p] == 0) begin
      if (abort === 1'b0 && bytes == FRAME_BYTES) begin
        reference[p] = received[p];
      end
      frame_lost = 0;
      frame_repeated = 0;
    end else if (reference[p].size() == 0) begin
      frame_error(p, "no reference frame");
      frame_lost = FRAME_BEATS;
      frame_repeated = received[p].size();
    end else begin
      expected = reference[p];
      expected[SEQUENCE_BEAT][7:0] = reference[p][SEQUENCE_BEAT][7:0] + 8'(frames[p]);
      matched = common_beats(received[p], expected);
      frame_lost = expected.size() - matched;
      frame_repeated = received[p].size() - matched;
      if (frame_lost != 0 || frame_repeated != 0) begin
        frame_error(p, $sformatf("%0d beats lost, %0d repeated", frame_lost, frame_repeated));
      end
    end

    beats[p] += received[p].size();
    lost[p] += frame_lost;
    repeated[p] += frame_repeated;
    for (int d = 0; d < 2; d++) begin
      if (frame_paused[p][d]) begin
        paused_beats[p][d] += received[p].size();
        paused_lost[p][d] += frame_lost;
        paused_repeated[p][d] += frame_repeated;
      end
      frame_paused[p][d] = 1'b0;
    end
    frames[p]++;
    received[p] = {};
  endfunction

  // Book a switch once its clock runs at the new rate
  task automatic close_window(int p);
    int d = direction[p];
    realtime width;

    // Read the watches a step after the edge, which they also act on.
    #1ps;
    width = egress_shortest[p] < mux_shortest[p] ? egress_shortest[p] : mux_shortest[p];
    switch_count[p][d]++;
    if (pause_in_frame[p]) begin
      inside_count[p][d]++;
    end
    if (width < shortest[p][d]) begin
      shortest[p][d] = width;
    end
    $display("rate-switch: %0.3f ns port %0d %s settled after %0.3f ns, %s, shortest pulse %0.3f ns", $realtime,
             p, DIRECTIONS[d], $realtime - window_start[p], pause_in_frame[p] ? "inside a frame" : "between frames",
             width);
    window[p] = 1'b0;
  endtask

  // Clocks, backpressure and frames of each port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    realtime period;
    realtime new_period;
    realtime old_period;

    fhr_rate_clock_watch #(
      .NAME(EGRESS_CLOCKS[p]),
`ifdef TIMED_INTERFACES
      .LIMIT_APART(1'b1)
`else
      .LIMIT_APART(1'b0)
`endif
    ) u_egress_watch (
      .clk(egress_clk[p]),
      .enable(watching),
      .steady(steady[p]),
      .slow(slow[p]),
      .window(window[p]),
      .window_shortest(egress_shortest[p])
    );

`ifdef RATE_MUX_WATCH
    fhr_rate_clock_watch #(
      .NAME(MUX_CLOCKS[p])
    ) u_mux_watch (
      .clk(mux_clk[p]),
      .enable(watching),
      .steady(steady[p]),
      .slow(slow[p]),
      .window(window[p]),
      .window_shortest(mux_shortest[p])
    );
`else
    initial begin
      mux_shortest[p] = 1.0e9;
    end
`endif

    // Find the pause of a switch and the first periods at the new rate
    always @(posedge egress_clk[p]) begin
      if (window[p] && last_rise[p] >= 0.0) begin
        period = $realtime - last_rise[p];
        new_period = slow[p] ? PORT_10_PERIOD : PORT_25_PERIOD;
        old_period = slow[p] ? PORT_25_PERIOD : PORT_10_PERIOD;
        if (period >= new_period - SLACK && period <= new_period + SLACK) begin
          settled_periods[p]++;
          if (settled_periods[p] == 2) begin
            fork
              close_window(p);
            join_none
          end
        end else begin
          settled_periods[p] = 0;
          if (!pause_seen[p] && (period < old_period - SLACK || period > old_period + SLACK)) begin
            pause_seen[p] = 1'b1;
            pause_in_frame[p] = in_frame[p];
            if (in_frame[p]) begin
              frame_paused[p][direction[p]] = 1'b1;
            end
          end
        end
      end
      last_rise[p] = $realtime;
    end

    function automatic void take_beat();
      if (!in_frame[p]) begin
        frames_started[p]++;
      end
      in_frame[p] = 1'b1;
      received[p].push_back({egress_tkeep[p], egress_tdata[p]});
      if (egress_tlast[p] !== 1'b0) begin
        in_frame[p] = 1'b0;
        finish_frame(p, egress_tuser[p][0]);
      end
    endfunction

`ifdef TIMED_INTERFACES
    // The MAC samples the egress lines at the rising edge of egressN_clk,
    // where the outputs' budget ends, and drives ready for the next edge
    // READY_LAUNCH after it, inside the half period that its budget allows.
    always @(posedge egress_clk[p]) begin
      logic ready;
      if (watching && egress_tvalid[p] === 1'b1 && egress_tready[p] === 1'b1) begin
        take_beat();
      end
      ready = $urandom_range(7) != 0;
      egress_tready[p] <= #(READY_LAUNCH) ready;
    end
`else
    // The egress lines are stable at the falling edge, even in a netlist
    // without delays, so each transfer of the next rising edge is taken here
    // together with the ready that the MAC drives for it.
    always @(negedge egress_clk[p]) begin
      logic ready;
      ready = $urandom_range(7) != 0;
      if (watching && egress_tvalid[p] === 1'b1 && ready) begin
        take_beat();
      end
      egress_tready[p] <= ready;
    end
`endif
  end

  // I/Q of every section of a port, drawn once
  logic [31:0] iq [PORTS][];
  logic [31:0] headers [PORTS][4];
  semaphore    stream;
  bit          stopping;
  bit          traffic_done;
  bit          stalled;
  int          ports_done;
  int          failures;
  realtime     deadline;
  realtime     port_shortest;
  int          limit_misses [PORTS];
  int          limit_total;
  int          limit_clocks;

  function automatic bit drained();
    for (int p = 0; p < PORTS; p++) begin
      if (frames[p] != sections[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] eaxc_id(int p);
    return 16'h0151 + 16'(p) * 16'h0100;
  endfunction

  function automatic logic [31:0] port_register(int p, int offset);
    return 32'h1000 + 32'h100 * p + 32'(offset);
  endfunction

  // Keep one section queued behind the frame on air of every port. A ring
  // holds 32 words, under two sections, so a deeper queue would hold the
  // stream for all ports behind the slowest one.
  task automatic run_traffic();
    int first;
    bit sent;

    // The traffic starts on a time_clk edge, and the driver sends the first
    // beat of a section at once. Start from the driver's clock, or that beat
    // is launched at a random point of the core cycle.
`ifdef TIMED_INTERFACES
    @(posedge core_reference);
`endif
    while (!stopping) begin
      sent = 1'b0;
      first = $urandom_range(PORTS - 1);
      for (int offset = 0; offset < PORTS; offset++) begin
        automatic int p = (first + offset) % PORTS;
        if (sections[p] - frames_started[p] < 1) begin
          stream.get(1);
          u_ingest.send_section(eaxc_id(p), ticks + AHEAD, headers[p], iq[p], PRBS);
          sections[p]++;
          stream.put(1);
          sent = 1'b1;
        end
      end
      if (!sent) begin
        @(posedge `FHR_DRIVER_CLOCK);
      end
    end
    traffic_done = 1'b1;
  endtask

  task automatic arm_steady(int p, int mark);
    fork
      begin
        #(SETTLE);
        if (mark == generation[p]) begin
          if (window[p]) begin
            settle_errors[p]++;
            $display("rate-switch: %0.3f ns port %0d not settled at %s %0.3f ns after the switch", $realtime, p,
                     slow[p] ? "10G" : "25G", $realtime - window_start[p]);
            window[p] = 1'b0;
          end
          steady[p] = 1'b1;
        end
      end
    join_none
  endtask

  // Switch one port at random moments, most of them inside a frame
  task automatic run_switches(int p);
    wait (frames[p] >= 1);
    for (int step = 0; step < switches; step++) begin
      repeat ($urandom_range(40, 400)) @(posedge core_clk);
      if ($urandom_range(7) != 0) begin
        wait (in_frame[p]);
        repeat ($urandom_range(40)) @(posedge egress_clk[p]);
      end
      stream.get(1);
      generation[p]++;
      steady[p] = 1'b0;
      slow[p] = !slow[p];
      direction[p] = slow[p] ? TO_SLOW : TO_FAST;
      pause_seen[p] = 1'b0;
      pause_in_frame[p] = 1'b0;
      settled_periods[p] = 0;
      window_start[p] = $realtime;
      window[p] = 1'b1;
      u_ingest.write_register(port_register(p, 'h00), {31'd0, slow[p]});
      stream.put(1);
      $display("rate-switch: %0.3f ns port %0d switch %0d to %s written, %0d frames so far", $realtime, p,
               step + 1, slow[p] ? "10G" : "25G", frames[p]);
      arm_steady(p, generation[p]);
      wait (!window[p]);
    end
    ports_done++;
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      slow[p] = 1'b0;
      steady[p] = 1'b0;
      window[p] = 1'b0;
      last_rise[p] = -1.0;
      for (int d = 0; d < 2; d++) begin
        shortest[p][d] = 1.0e9;
      end
      iq[p] = new[12 * PRBS];
      for (int index = 0; index < 12 * PRBS; index++) begin
        iq[p][index] = {16'($urandom_range(16'hFFFF)), 16'($urandom_range(16'hFFFF))} >> $urandom_range(7);
      end
      headers[p][0] = 32'h0400_0010;
      headers[p][1] = {16'h0000, 8'h12, 8'(p)};
      headers[p][2] = 32'h0080_0010;
      headers[p][3] = {8'(PRBS), 24'h00_0010};
    end
    stream = new(1);

    // The design's assertions see unknown resets before the first reset, so
    // they are held off until the resets have been released.
    $assertoff(0, dut);

    // resets at their minimum length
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
`ifdef TIMED_INTERFACES
    time_ref_valid <= #(TIME_LAUNCH) 1'b1;
`else
    time_ref_valid <= 1'b1;
`endif
    watching = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      steady[p] = 1'b1;
    end
    $display("rate-switch: %0.3f ns out of reset, seed %0d, %0d ports at 25G, %0d switches a port", $realtime,
             seed, PORTS, switches);

    // open the windows wide and enable one eAxC a port
    for (int p = 0; p < PORTS; p++) begin
      u_ingest.write_register(port_register(p, 'h10), 32'hFFFF);
      u_ingest.write_register(port_register(p, 'h18), 32'h0000);
      u_ingest.write_register(32'h0000 + 8 * p, {15'd0, 1'b1, eaxc_id(p)});
    end
    repeat (50) @(posedge time_clk);

    // traffic, with every port switching on its own
    fork
      run_traffic();
    join_none
    for (int port = 0; port < PORTS; port++) begin
      automatic int p = port;
      fork
        run_switches(p);
      join_none
    end
    fork
      wait (ports_done == PORTS);
      #(switches * 2us + 10us);
    join_any
    if (ports_done != PORTS) begin
      $error("rate-switch: %0d of %0d ports finished their switches", ports_done, PORTS);
      stalled = 1'b1;
    end
    stopping = 1'b1;
    wait (traffic_done);

    // drain
    deadline = $realtime + DRAIN;
    while (!drained() && $realtime < deadline) begin
      @(posedge core_clk);
    end
    #(SETTLE);

    // report
    watching = 1'b0;
    failures = u_ingest.errors + stalled;
    for (int p = 0; p < PORTS; p++) begin
      port_shortest = shortest[p][TO_SLOW] < shortest[p][TO_FAST] ? shortest[p][TO_SLOW] : shortest[p][TO_FAST];
      case (p)
        0: watch_failures[p] = g_port[0].u_egress_watch.report();
        1: watch_failures[p] = g_port[1].u_egress_watch.report();
        2: watch_failures[p] = g_port[2].u_egress_watch.report();
        3: watch_failures[p] = g_port[3].u_egress_watch.report();
        4: watch_failures[p] = g_port[4].u_egress_watch.report();
        5: watch_failures[p] = g_port[5].u_egress_watch.report();
        6: watch_failures[p] = g_port[6].u_egress_watch.report();
        7: watch_failures[p] = g_port[7].u_egress_watch.report();
      endcase
`ifdef RATE_MUX_WATCH
      case (p)
        0: watch_failures[p] += g_port[0].u_mux_watch.report();
        1: watch_failures[p] += g_port[1].u_mux_watch.report();
        2: watch_failures[p] += g_port[2].u_mux_watch.report();
        3: watch_failures[p] += g_port[3].u_mux_watch.report();
        4: watch_failures[p] += g_port[4].u_mux_watch.report();
        5: watch_failures[p] += g_port[5].u_mux_watch.report();
        6: watch_failures[p] += g_port[6].u_mux_watch.report();
        7: watch_failures[p] += g_port[7].u_mux_watch.report();
      endcase
`endif
      $display("rate-switch: port %0d: %0d sections sent, %0d frames received in %0d beats, %0d frame errors", p,
               sections[p], frames[p], beats[p], frame_errors[p]);
      for (int d = 0; d < 2; d++) begin
        $display("rate-table: port %0d %s switches %0d inside %0d shortest_ns %s beats %0d lost %0d repeated %0d",
                 p, DIRECTIONS[d], switch_count[p][d], inside_count[p][d],
                 switch_count[p][d] == 0 ? "none" : $sformatf("%0.3f", shortest[p][d]), paused_beats[p][d],
                 paused_lost[p][d], paused_repeated[p][d]);
      end
      $display("rate-table: port %0d all switches %0d inside %0d shortest_ns %s beats %0d lost %0d repeated %0d",
               p, switch_count[p][TO_SLOW] + switch_count[p][TO_FAST],
               inside_count[p][TO_SLOW] + inside_count[p][TO_FAST],
               port_shortest > 1.0e8 ? "none" : $sformatf("%0.3f", port_shortest), beats[p], lost[p],
               repeated[p]);
      failures += watch_failures[p] + frame_errors[p] + settle_errors[p];
      case (p)
        0: limit_misses[p] = g_port[0].u_egress_watch.limit_misses();
        1: limit_misses[p] = g_port[1].u_egress_watch.limit_misses();
        2: limit_misses[p] = g_port[2].u_egress_watch.limit_misses();
        3: limit_misses[p] = g_port[3].u_egress_watch.limit_misses();
        4: limit_misses[p] = g_port[4].u_egress_watch.limit_misses();
        5: limit_misses[p] = g_port[5].u_egress_watch.limit_misses();
        6: limit_misses[p] = g_port[6].u_egress_watch.limit_misses();
        7: limit_misses[p] = g_port[7].u_egress_watch.limit_misses();
      endcase
      limit_total += limit_misses[p];
      limit_clocks += limit_misses[p] != 0;
      if (frames[p] != sections[p]) begin
        $error("rate-switch: port %0d: %0d frames for %0d sections", p, frames[p], sections[p]);
        failures++;
      end
      for (int d = 0; d < 2; d++) begin
        if (inside_count[p][d] == 0) begin
          $error("rate-switch: port %0d: no %s switch fell inside a frame", p, DIRECTIONS[d]);
          failures++;
        end
      end
    end

    // The pulse limit has its own verdict where the watches leave it out
    if (limit_apart) begin
      $display("PULSE LIMIT %s: %0d pulses shorter than 1.280 ns at %0d of %0d egress clocks",
               limit_total == 0 ? "PASS" : "FAIL", limit_total, limit_clocks, PORTS);
    end
    if (failures != 0) begin
      $error("rate-switch: %0d failed checks", failures);
      $display("RATE SWITCH FAIL");
    end else begin
      $display("RATE SWITCH PASS");
    end
    $finish;
  end

endmodule
