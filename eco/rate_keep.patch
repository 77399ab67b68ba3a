diff --git a/model/fhr_ref.py b/model/fhr_ref.py
index 5591379..5a78eca 100644
--- a/model/fhr_ref.py
+++ b/model/fhr_ref.py
@@ -269,6 +269,87 @@ def release_order(sections, lead_time=16, start=0):
     return sent, late
 
 
+# RATE_SELECT through the resets
+
+CORE_PERIOD_NS = 1.176
+OVERLAP_CLEARS_NS = 3.53
+
+
+def overlap_ns(first, second):
+    """Return how long two reset intervals (start, end) in ns are low together."""
+    return max(0.0, min(first[1], second[1]) - max(first[0], second[0]))
+
+
+def landing(time, core_resets):
+    """Return when a write offered at a time reaches the register.
+
+    The ingest takes no transfer while the core reset is low, so a write
+    offered then waits for the end of that reset.
+    """
+    for start, end in core_resets:
+        if start <= time < end:
+            return end
+    return time
+
+
+def rate_select_allowed(old, core_resets, port_resets, writes=()):
+    """Return the set of values that RATE_SELECT may hold after the resets.
+
+    Resets are intervals (start, end) in ns. Writes are (time, value) pairs,
+    and each one replaces the set of values held when it lands. A core and a port reset low together for at least 3.53 ns clear
+    the register, and a shorter overlap may clear it or not.
+    """
+    events = [(start, "reset", (core, port)) for core in core_resets for port in port_resets
+              if overlap_ns(core, port) > 0.0 for start in [max(core[0], port[0])]]
+    events += [(landing(time, core_resets), "write", value) for time, value in writes]
+    held = {old}
+    for _, kind, detail in sorted(events, key=lambda event: event[0]):
+        if kind == "write":
+            held = {detail}
+        elif overlap_ns(*detail) >= OVERLAP_CLEARS_NS:
+            held = {0}
+        else:
+            held = held | {0}
+    return held
+
+
+def rate_select_cycles(old, core_resets, port_resets, writes=(), phase=0.0, period=CORE_PERIOD_NS):
+    """Return RATE_SELECT after the resets, clocked as the partition clocks it.
+
+    The core reset reaches the register through a reset synchronizer, which
+    asserts at once and releases on the second core_clk edge. The port reset
+    passes a two-stage synchronizer. The register is cleared at an edge where
+    both are seen, and a write lands at the first edge after its time unless
+    the core reset is seen there, in which case it waits, as the ingest does.
+    """
+    def low(intervals, time):
+        return any(start <= time < end for start, end in intervals)
+
+    def low_between(intervals, after, until):
+        return any(start < until and end > after for start, end in intervals)
+
+    times = [end for _, end in list(core_resets) + list(port_resets)] + [time for time, _ in writes]
+    last = max(times, default=0.0) + 4 * period
+    value = old
+    core_stages = [1, 1]
+    port_stages = [1, 1]
+    pending = sorted(writes)
+    edge = phase
+    while edge <= last:
+        if low_between(core_resets, edge - period, edge):
+            core_stages = [0, 0]
+        core_seen = core_stages[1] == 0
+        port_seen = port_stages[1] == 0
+        if core_seen and port_seen:
+            value = 0
+        elif pending and pending[0][0] < edge and not core_seen:
+            value = pending.pop(0)[1]
+        core_stages = [0, 0] if low(core_resets, edge) else [1, core_stages[0]]
+        port_stages = [0 if low(port_resets, edge) else 1, port_stages[0]]
+        edge += period
+    return value
+
+
 # Self-test
 
 def check(label, got, expected):
@@ -385,6 +466,44 @@ def self_test():
                           start=0xFFFFFF00)
     results.append(check("windows compare modulo 2^32", order[0], ["wrap", "after"]))
 
+    print("RATE_SELECT and the resets")
+    phases = [CORE_PERIOD_NS * k / 16 for k in range(16)]
+
+    def outcomes(old, core, port, writes=()):
+        return {rate_select_cycles(old, core, port, writes, phase) for phase in phases}
+
+    cases = [
+        ("port reset alone keeps 10G", 1, [], [(100.0, 150.0)], (), {1}),
+        ("core reset alone keeps 10G", 1, [(100.0, 150.0)], [], (), {1}),
+        ("both together for 50 ns clear it", 1, [(100.0, 160.0)], [(105.0, 155.0)], (), {0}),
+        ("staggered, core first, 0.6 ns apart", 1, [(100.0, 150.0)], [(150.6, 200.6)], (), {1}),
+        ("staggered, ports first, 4 ns apart", 1, [(154.0, 204.0)], [(100.0, 150.0)], (), {1}),
+        ("overlap of exactly 3.53 ns clears it", 1, [(146.47, 196.47)], [(100.0, 150.0)], (), {0}),
+        ("write of 1 during a port reset alone is kept", 0, [], [(100.0, 600.0)], ((300.0, 1),), {1}),
+        ("write of 0 during a port reset alone is kept", 1, [], [(100.0, 600.0)], ((300.0, 0),), {0}),
+        ("write after both resets, core released first", 0, [(100.0, 150.0)], [(100.0, 153.0)], ((153.1, 1),),
+         {1}),
+        ("write after both resets, port released first", 0, [(100.0, 153.0)], [(100.0, 150.0)], ((153.1, 1),),
+         {1}),
+    ]
+    for label, old_value, core, port, writes, expected in cases:
+        results.append(check(label + ", every phase", outcomes(old_value, core, port, writes), expected))
+        results.append(check(label + ", within the rule", outcomes(old_value, core, port, writes) <=
+                             rate_select_allowed(old_value, core, port, writes), True))
+    results.append(check("a write offered during a core reset lands after it",
+                         outcomes(0, [(100.0, 150.0)], [], ((120.0, 1),)), {1}))
+
+    short = [outcomes(1, core, port) for overlap in (0.4, 1.3, 2.5, 3.4)
+             for core, port in (([(150.0 - overlap, 200.0 - overlap)], [(100.0, 150.0)]),
+                                ([(100.0, 150.0)], [(150.0 - overlap, 200.0 - overlap)]))]
+    results.append(check("overlaps under 3.53 ns keep 1 or clear it", all(held <= {0, 1} for held in short), True))
+    results.append(check("a 0.4 ns overlap, core first, clears it at some phases and not at others", short[1],
+                         {0, 1}))
+    results.append(check("the rule allows both after a 2.5 ns overlap",
+                         rate_select_allowed(1, [(147.5, 197.5)], [(100.0, 150.0)]), {0, 1}))
+    results.append(check("the rule keeps a staggered pair",
+                         rate_select_allowed(1, [(150.6, 200.6)], [(100.0, 150.0)]), {1}))
+
     passed = sum(results)
     failed = len(results) - passed
     print(f"{passed} passed, {failed} failed")
diff --git a/rtl/port/fhr_port_regs.sv b/rtl/port/fhr_port_regs.sv
index 4a78591..7f0b03e 100644
--- a/rtl/port/fhr_port_regs.sv
+++ b/rtl/port/fhr_port_regs.sv
@@ -135,9 +135,10 @@ module fhr_port_regs (
     end
   end
 
-  // rate select, cleared only by the port reset
+  // Rate select keeps its value through a port reset alone and a core reset
+  // alone, and returns to 25G only in a cycle in which both are seen
   always_ff @(posedge clk) begin
-    if (!port_rst_core_n) begin
+    if (!port_rst_core_n && !rst_n) begin
       rate_select <= 1'b0;
     end else if (write_enable && request_addr == OFFSET_RATE_SELECT) begin
       rate_select <= request_data[0];
diff --git a/tb/fhr_scoreboard_pkg.sv b/tb/fhr_scoreboard_pkg.sv
index f87674d..88edfe8 100644
--- a/tb/fhr_scoreboard_pkg.sv
+++ b/tb/fhr_scoreboard_pkg.sv
@@ -262,6 +262,10 @@ package fhr_scoreboard_pkg;
       foreach (pending[port][k]) begin
         if (pending[port][k].outcome != OUTCOME_NONE) pending[port][k].outcome = OUTCOME_MAYBE;
       end
+    endfunction
+
+    // RATE_SELECT returns to 25G only when the core and port resets are low together
+    function void resets_together(int port);
       config_value[port].rate = 1'b0;
     endfunction
 
diff --git a/tb/fhr_tb.sv b/tb/fhr_tb.sv
index 2ff5591..a23e28b 100644
--- a/tb/fhr_tb.sv
+++ b/tb/fhr_tb.sv
@@ -199,6 +199,11 @@ module fhr_tb;
       .tready(egress_tready[p])
     );
 
+    // Follow the reset pins for RATE_SELECT
+    always @(negedge port_rst_n[p]) begin
+      if (core_rst_n === 1'b0) board.resets_together(p);
+    end
+
     // Run the port clocks
     initial begin
       port_clk_25[p] = 1'b0;
@@ -219,6 +224,12 @@ module fhr_tb;
     end
   end
 
+  always @(negedge core_rst_n) begin
+    for (int p = 0; p < 8; p++) begin
+      if (port_rst_n[p] === 1'b0) board.resets_together(p);
+    end
+  end
+
   // Run the shared clocks
   initial begin
     wait (clocks_started);
@@ -1793,7 +1804,7 @@ module fhr_tb;
     #(100.0);
     check_clock_rates(rate);
 
-    $display("[%t] every port at 10G, then reset back to 25G", $realtime);
+    $display("[%t] every port at 10G, then a reset of each domain alone and of both together", $realtime);
     for (int p = 0; p < 8; p++) begin
       rate[p] = 1'b1;
       cfg_write(port_register(p, 'h00), 32'h1);
@@ -1801,8 +1812,9 @@ module fhr_tb;
     cfg_sync();
     #(100.0);
     check_clock_rates(rate);
-    // Reset every port for 200 ns, in line, because a reset forked from this
-    // loop was never released in the simulator
+
+    // Reset every port alone, in line, because a reset forked from this loop
+    // was never released in the simulator
     for (int p = 0; p < 8; p++) begin
       port_rst_n[p] = 1'b0;
       board.port_state[p] = STATE_UNSURE;
@@ -1810,24 +1822,65 @@ module fhr_tb;
     end
 
     // Allow three slow edges after the reset is asserted, then the clock must stay stopped.
-    #(40.0);
     for (int p = 0; p < 8; p++) edges[p] = board.egress_edges[p];
+    #(40.0);
+    for (int p = 0; p < 8; p++) begin
+      if (board.egress_edges[p] - edges[p] > 3)
+        board.fail($sformatf("egress%0d_clk gave %0d edges in the first 40 ns of a port reset at 10G, expected at most 3",
+                             p, board.egress_edges[p] - edges[p]));
+      edges[p] = board.egress_edges[p];
+    end
     #(150.0);
     for (int p = 0; p < 8; p++) begin
       if (board.egress_edges[p] != edges[p])
         board.fail($sformatf("egress%0d_clk ran %0d cycles in a port reset at 10G", p, board.egress_edges[p] - edges[p]));
+    end
+
+    // Write ports 0 to 3 back to 25G while their resets are held
+    for (int p = 0; p < 4; p++) begin
       rate[p] = 1'b0;
+      cfg_write(port_register(p, 'h00), 32'h0);
     end
-    #(10.0);
+    cfg_sync();
     for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b1;
     #(150.0);
     for (int p = 0; p < 8; p++) board.port_state[p] = STATE_RUNNING;
     #(50.0);
-    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'h0);
+    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'(rate[p]));
 
-    // Check that every clock restarts at 25G after the reset
+    // Ports 4 to 7 restart at 10G with no write, and ports 0 to 3 at 25G
     #(100.0);
     check_clock_rates(rate);
+
+    $display("[%t] core reset alone with ports 4 to 7 at 10G", $realtime);
+    @(negedge core_clk);
+    begin_core_reset();
+    #(60.0);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    cfg_sync();
+    configure_all(8'hFF, 2, 4'd9);
+    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'(rate[p]));
+    check_clock_rates(rate);
+
+    $display("[%t] core and port resets together, every port back to 25G", $realtime);
+    @(negedge core_clk);
+    begin_core_reset();
+    for (int p = 0; p < 8; p++) begin
+      port_rst_n[p] = 1'b0;
+      board.port_state[p] = STATE_UNSURE;
+      board.port_reset(p);
+      rate[p] = 1'b0;
+    end
+    #(60.0);
+    core_rst_n = 1'b1;
+    for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b1;
+    #(150.0);
+    for (int p = 0; p < 8; p++) board.port_state[p] = STATE_RUNNING;
+    cfg_sync();
+    configure_all(8'hFF, 2, 4'd9);
+    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'h0);
+    check_clock_rates(rate);
     drain();
     for (int p = 0; p < 8; p++) begin
       $display("port %0d: %0d switches, shortest egress clock pulse %0.3f ns", p, switches[p],
diff --git a/tests/sims/fhr_reset_rate_tb.sv b/tests/sims/fhr_reset_rate_tb.sv
index 955a45c..b974055 100644
--- a/tests/sims/fhr_reset_rate_tb.sv
+++ b/tests/sims/fhr_reset_rate_tb.sv
@@ -1,4 +1,4 @@
-// Rate of a 10G port through a reset of one domain
+// RATE_SELECT through the core and port resets
 
 `timescale 1ns/1ps
 
@@ -30,6 +30,17 @@ module fhr_reset_rate_tb;
   localparam logic [31:0] WINDOW_CLOSE = PORT_BASE + 32'h18;
   localparam logic [31:0] EAXC_ENTRY = 32'h0000 + 8 * PORT;
   localparam string CASES [2] = '{"core_rst_n", "port_rst_n_3"};
+  localparam string CLOCK_NAMES [PORTS] = '{"egress0_clk", "egress1_clk", "egress2_clk", "egress3_clk",
+                                            "egress4_clk", "egress5_clk", "egress6_clk", "egress7_clk"};
+  localparam realtime RULE_MEASURE = 200ns;
+  localparam realtime ON_AIR = 5us;
+  localparam realtime RULE_SETTLE = 250ns;
+  localparam realtime RELEASE_SPACING = 200ns;
+  localparam realtime WRITE_HOLD = 600ns;
+  localparam int SWEEP_STEPS = 8;
+  localparam int RULE_SECTIONS = 2;
+  localparam int RULE_PRBS = 4;
+  localparam int RULE_FRAME_BYTES = 36 + RULE_PRBS * (1 + 3 * WIDTH);
 
   logic         core_clk = 1'b0;
   logic         time_clk = 1'b0;
@@ -61,7 +72,6 @@ module fhr_reset_rate_tb;
 
   int           seed;
   logic         watching = 1'b0;
-  realtime      window_shortest;
 
   // clocks with unrelated phases
   initial begin
@@ -160,17 +170,6 @@ module fhr_reset_rate_tb;
     .resp_tready(resp_tready)
   );
 
-  // Pulses of egress3_clk, through the resets as well
-  fhr_rate_clock_watch #(
-    .NAME("egress3_clk")
-  ) u_egress_watch (
-    .clk(egress_clk[PORT]),
-    .enable(watching),
-    .steady(1'b0),
-    .slow(1'b0),
-    .window(1'b0),
-    .window_shortest(window_shortest)
-  );
 
   // Periods of egress3_clk over a measurement window
   bit      measuring;
@@ -452,8 +451,705 @@ module fhr_reset_rate_tb;
     $display("RESET RATE %s %s", name, failed ? "FAIL" : "PASS");
   endtask
 
+  // Pulses of every egress clock, through the resets as well, and the
+  // frames of every port for the cases of the reset rule
+  bit          reporting;
+  int          watch_misses [PORTS];
+  realtime     egress_last_rise [PORTS];
+  bit          rule_measuring;
+  int          rule_periods [PORTS];
+  realtime     rule_shortest [PORTS];
+  realtime     rule_longest [PORTS];
+  logic [71:0] port_received [PORTS][$];
+  logic [71:0] port_reference [PORTS][$];
+  bit          port_in_frame [PORTS];
+  int          port_beats [PORTS];
+  int          port_frames [PORTS];
+  int          port_bad_frames [PORTS];
+  int          port_repeats [PORTS];
+  int          port_aborts [PORTS];
+  int          port_outstanding [PORTS];
+  int          port_tag_count [PORTS];
+  bit          port_arrived [PORTS][int];
+  bit          port_traffic [PORTS];
+  logic        rate_state [PORTS];
+  int          rule_cases;
+  int          rule_failures;
+  bit          carried_failure;
+  bit          rule_phase;
+
+  for (genvar g = 0; g < PORTS; g++) begin : g_port
+    fhr_rate_clock_watch #(
+      .NAME(CLOCK_NAMES[g])
+    ) u_watch (
+      .clk(egress_clk[g]),
+      .enable(watching),
+      .steady(1'b0),
+      .slow(1'b0),
+      .window(1'b0),
+      .window_shortest()
+    );
+
+    initial begin
+      wait (reporting);
+      watch_misses[g] = u_watch.report();
+    end
+
+    always @(posedge egress_clk[g]) begin
+      if (rule_measuring && egress_last_rise[g] > 0.0) begin
+        rule_periods[g]++;
+        if ($realtime - egress_last_rise[g] < rule_shortest[g]) begin
+          rule_shortest[g] = $realtime - egress_last_rise[g];
+        end
+        if ($realtime - egress_last_rise[g] > rule_longest[g]) begin
+          rule_longest[g] = $realtime - egress_last_rise[g];
+        end
+      end
+      egress_last_rise[g] = $realtime;
+    end
+
+    always @(negedge egress_clk[g]) begin
+      take_beat(g);
+    end
+
+    // A frame cut by a port reset gets no abort beat, so its beats are dropped
+    always @(port_rst_n[g]) begin
+      port_received[g] = {};
+      port_in_frame[g] = 1'b0;
+      port_beats[g] = 0;
+    end
+  end
+
+  function automatic logic [15:0] eaxc_id(int port);
+    return EAXC_ID + 16'(port) - 16'(PORT);
+  endfunction
+
+  function automatic logic [31:0] port_register(int port, int offset);
+    return 32'h1000 + 32'h100 * port + 32'(offset);
+  endfunction
+
+  function automatic bit port_matches(int port);
+    logic [71:0] got;
+    logic [71:0] want;
+    if (port_received[port].size() != port_reference[port].size()) begin
+      return 1'b0;
+    end
+    for (int index = 0; index < port_received[port].size(); index++) begin
+      got = port_received[port][index];
+      want = port_reference[port][index];
+      if (index == TAG_BEAT) begin
+        got[63:56] = '0;
+        want[63:56] = '0;
+      end
+      if (index == SEQUENCE_BEAT) begin
+        got[7:0] = '0;
+        want[7:0] = '0;
+      end
+      if (got !== want) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Sort a finished frame: whole, aborted, or bad
+  function automatic void finish_port_frame(int port, logic abort);
+    int bytes = 0;
+    int tag;
+    bit whole;
+    for (int index = 0; index < port_received[port].size(); index++) begin
+      bytes += $countones(port_received[port][index][71:64]);
+    end
+    tag = port_received[port].size() > TAG_BEAT ? int'(port_received[port][TAG_BEAT][63:56]) : -1;
+    whole = abort === 1'b0 && bytes == RULE_FRAME_BYTES;
+    if (whole && port_reference[port].size() == 0) begin
+      port_reference[port] = port_received[port];
+    end
+    whole = whole && port_matches(port);
+    port_frames[port]++;
+    if (port_outstanding[port] > 0) begin
+      port_outstanding[port]--;
+    end
+    if (abort === 1'b1) begin
+      port_aborts[port]++;
+      $display("reset-rate: %0.3f ns port %0d: frame of section %0d, %0d bytes in %0d beats, aborted", $realtime, port,
+               tag, bytes, port_received[port].size());
+    end else if (!whole) begin
+      port_bad_frames[port]++;
+      $display("reset-rate: %0.3f ns port %0d: frame of section %0d, %0d bytes in %0d beats%s, not the expected frame",
+               $realtime, port, tag, bytes, port_received[port].size(), abort !== 1'b0 ? ", aborted" : "");
+    end else if (port_arrived[port].exists(tag)) begin
+      port_repeats[port]++;
+      $display("reset-rate: %0.3f ns port %0d: section %0d arrived again", $realtime, port, tag);
+    end else begin
+      port_arrived[port][tag] = 1'b1;
+    end
+    port_received[port] = {};
+  endfunction
+
+  function automatic void take_beat(int port);
+    if (!rule_phase || port_rst_n[port] !== 1'b1) begin
+      return;
+    end
+    if (egress_tvalid[port] === 1'b1) begin
+      port_in_frame[port] = 1'b1;
+      port_beats[port]++;
+      port_received[port].push_back({egress_tkeep[port], egress_tdata[port]});
+      if (egress_tlast[port] !== 1'b0) begin
+        finish_port_frame(port, egress_tuser[port][0]);
+        port_in_frame[port] = 1'b0;
+        port_beats[port] = 0;
+      end
+    end
+  endfunction
+
+  // Traffic of every port, one section queued behind the frame on air
+
+  function automatic int next_port_tag(int port);
+    port_tag_count[port] = port_tag_count[port] % 255 + 1;
+    return port_tag_count[port];
+  endfunction
+
+  task automatic send_port(int port, int tag);
+    logic [31:0] headers [4];
+    headers[0] = 32'h0400_0010;
+    headers[1] = {16'h0000, 8'(tag), 8'(port)};
+    headers[2] = 32'h0080_0010;
+    headers[3] = {8'(RULE_PRBS), 24'h00_0010};
+    port_arrived[port].delete(tag);
+    u_ingest.send_section(eaxc_id(port), ticks + AHEAD, headers, iq, RULE_PRBS);
+    port_outstanding[port]++;
+  endtask
+
+  task automatic run_port_traffic();
+    bit sent;
+    forever begin
+      sent = 1'b0;
+      for (int port = 0; port < PORTS; port++) begin
+        if (port_traffic[port] && port_outstanding[port] < 2) begin
+          stream.get(1);
+          if (port_traffic[port]) begin
+            send_port(port, next_port_tag(port));
+            sent = 1'b1;
+          end
+          stream.put(1);
+        end
+      end
+      if (!sent) begin
+        @(posedge core_clk);
+      end
+    end
+  endtask
+
+  // Register access beside the traffic of every port
+  task automatic write_held(logic [31:0] address, logic [31:0] data);
+    stream.get(1);
+    u_ingest.write_register(address, data);
+    stream.put(1);
+  endtask
+
+  task automatic read_held(logic [31:0] address, output logic [31:0] data);
+    stream.get(1);
+    u_ingest.read_register(address, data);
+    stream.put(1);
+  endtask
+
+  function automatic logic [7:0] slow_ports();
+    logic [7:0] mask;
+    for (int port = 0; port < PORTS; port++) begin
+      mask[port] = rate_state[port];
+    end
+    return mask;
+  endfunction
+
+  // Open the window wide and enable one eAxC on every port
+  task automatic configure_ports();
+    for (int port = 0; port < PORTS; port++) begin
+      u_ingest.write_register(port_register(port, 'h10), 32'hFFFF);
+      u_ingest.write_register(port_register(port, 'h18), 32'h0000);
+      u_ingest.write_register(32'(8 * port), {15'd0, 1'b1, eaxc_id(port)});
+    end
+  endtask
+
+  // Set RATE_SELECT of every port from a mask of 10G ports
+  task automatic set_rates(logic [7:0] slow);
+    bit changed = 1'b0;
+    for (int port = 0; port < PORTS; port++) begin
+      if (rate_state[port] !== slow[port]) begin
+        write_held(port_register(port, 'h00), 32'(slow[port]));
+        rate_state[port] = slow[port];
+        changed = 1'b1;
+      end
+    end
+    if (changed) begin
+      #(SETTLE);
+    end
+  endtask
+
+  // Wait until a port is in mid-frame, so that the reset cuts a transfer
+  task automatic wait_on_air(int port);
+    realtime deadline = $realtime + ON_AIR;
+    while ($realtime < deadline && !(port_in_frame[port] && port_beats[port] >= 8)) begin
+      @(posedge core_clk);
+    end
+    if (!port_in_frame[port]) begin
+      u_ingest.errors++;
+      $display("reset-rate: %0.3f ns port %0d: no frame on air within %0.0f ns", $realtime, port, ON_AIR);
+    end
+  endtask
+
+  // Reset lines: -1 is core_rst_n, 0 to 7 port_rst_n_N. Times count from the
+  // call, and a release is followed by the access of its case.
+  typedef struct {
+    realtime at;
+    int      line;
+    logic    level;
+  } reset_event_t;
+
+  reset_event_t reset_events [$];
+
+  function automatic void add_reset(int line, realtime at, realtime length);
+    reset_event_t low = '{at, line, 1'b0};
+    reset_event_t high = '{at + length, line, 1'b1};
+    reset_event_t both [2] = '{low, high};
+    foreach (both[index]) begin
+      int place = reset_events.size();
+      for (int k = 0; k < reset_events.size(); k++) begin
+        if (reset_events[k].at > both[index].at) begin
+          place = k;
+          break;
+        end
+      end
+      reset_events.insert(place, both[index]);
+    end
+  endfunction
+
+  // Access in the first cycle after a reset ends
+  // mode 0: none, 2: a RATE_SELECT read, then a section for the port,
+  // 3: a RATE_SELECT write of the value in access_value
+  int   access_mode;
+  logic access_value;
+  bit   access_failed [PORTS];
+  int   access_tags [PORTS][$];
+
+  task automatic first_access(int line);
+    int          tag;
+    logic [31:0] value;
+    if (access_mode == 0 || access_mode == 3) begin
+      return;
+    end
+    if (line < 0) begin
+      u_ingest.read_register(port_register(PORT, 'h00), value);
+      check_read(PORT, value, "first read after the core reset");
+      return;
+    end
+    tag = next_port_tag(line);
+    u_ingest.read_register(port_register(line, 'h00), value);
+    send_port(line, tag);
+    access_tags[line].push_back(tag);
+    check_read(line, value, "first read after the port reset");
+  endtask
+
+  function automatic void check_read(int port, logic [31:0] value, string what);
+    if (value !== 32'(rate_state[port])) begin
+      access_failed[port] = 1'b1;
+      $display("reset-rate: %0.3f ns port %0d: %s gives RATE_SELECT %0d, expected %0d", $realtime, port, what,
+               value, rate_state[port]);
+    end
+  endfunction
+
+  task automatic drive_resets();
+    realtime start = $realtime;
+    foreach (reset_events[index]) begin
+      if (start + reset_events[index].at > $realtime) begin
+        #(start + reset_events[index].at - $realtime);
+      end
+      if (reset_events[index].line < 0) begin
+        core_rst_n = reset_events[index].level;
+      end else begin
+        port_rst_n[reset_events[index].line] = reset_events[index].level;
+      end
+      if (reset_events[index].level && index == last_release(reset_events[index].line)) begin
+        first_access(reset_events[index].line);
+      end
+    end
+
+    // A write after every reset has ended
+    if (access_mode == 3) begin
+      u_ingest.write_register(port_register(PORT, 'h00), 32'(access_value));
+      rate_state[PORT] = access_value;
+    end
+    reset_events = {};
+  endtask
+
+  function automatic int last_release(int line);
+    int found = -1;
+    foreach (reset_events[index]) begin
+      if (reset_events[index].line == line && reset_events[index].level) begin
+        found = index;
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic bit core_in_events();
+    foreach (reset_events[index]) begin
+      if (reset_events[index].line < 0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // One case of the rule: the resets listed, then RATE_SELECT, the rate and
+  // the traffic of every port. cleared: ports whose RATE_SELECT must read 0;
+  // either: ports that may read their old value or 0.
+  // Sweeps: 1 port resets after a core_clk rise, 2 port resets after each
+  // port's egress clock rise, 3 the core reset after a core_clk rise, 4 the
+  // core reset after a rise of egress3_clk, each a fraction of that period on
+  int  sweep_kind;
+  real sweep_fraction;
+
+  task automatic align_sweep();
+    if (sweep_kind == 1 || sweep_kind == 3) begin
+      @(posedge core_clk);
+    end
+    if (sweep_kind == 1) begin
+      for (int port = 0; port < PORTS; port++) begin
+        add_reset(port, CORE_PERIOD * sweep_fraction, RESET_LENGTH);
+      end
+    end else if (sweep_kind == 2) begin
+      for (int port = 0; port < PORTS; port++) begin
+        add_reset(port, egress_offset(port, sweep_fraction), RESET_LENGTH);
+      end
+    end else if (sweep_kind == 3) begin
+      add_reset(-1, CORE_PERIOD * sweep_fraction, RESET_LENGTH);
+    end else if (sweep_kind == 4) begin
+      add_reset(-1, egress_offset(PORT, sweep_fraction), RESET_LENGTH);
+    end
+    sweep_kind = 0;
+  endtask
+
+  task automatic rule_case(string name, logic [7:0] cleared, logic [7:0] either, int on_air = PORT);
+    logic [31:0] value;
+    logic        old_rate [PORTS];
+    int          bad [PORTS];
+    int          repeats [PORTS];
+    int          aborts [PORTS];
+    int          tags [PORTS][$];
+    bit          failed = 1'b0;
+    bit          port_failed;
+    bit          core_reset = core_in_events() || sweep_kind >= 3;
+    realtime     deadline;
+    bit          waiting;
+    int          whole;
+    realtime     period;
+    string       line;
+
+    rule_cases++;
+    wait_on_air(on_air);
+    $display("reset-rate: %0.3f ns %s: 10G ports %b", $realtime, name, slow_ports());
+    stream.get(1);
+    for (int port = 0; port < PORTS; port++) begin
+      old_rate[port] = rate_state[port];
+      if (cleared[port]) begin
+        rate_state[port] = 1'b0;
+      end
+      access_failed[port] = 1'b0;
+      access_tags[port] = {};
+      bad[port] = port_bad_frames[port];
+      repeats[port] = port_repeats[port];
+      aborts[port] = port_aborts[port];
+    end
+    align_sweep();
+    drive_resets();
+    if (core_reset) begin
+      configure_ports();
+    end
+    for (int port = 0; port < PORTS; port++) begin
+      port_outstanding[port] = 0;
+    end
+    stream.put(1);
+    #(RULE_SETTLE);
+
+    // RATE_SELECT of every port
+    for (int port = 0; port < PORTS; port++) begin
+      read_held(port_register(port, 'h00), value);
+      if (either[port] && (value === 32'(old_rate[port]) || value === 32'd0)) begin
+        rate_state[port] = value[0];
+      end
+      if (value !== 32'(rate_state[port])) begin
+        access_failed[port] = 1'b1;
+        $display("reset-rate: %s: port %0d RATE_SELECT reads %0d, expected %s", name, port, value,
+                 either[port] ? $sformatf("%0d or 0", old_rate[port]) : $sformatf("%0d", rate_state[port]));
+
+        // Follow the value read, so that later cases start from the register
+        if (!$isunknown(value)) begin
+          rate_state[port] = value[0];
+        end
+      end
+    end
+
+    // Period of every egress clock
+    for (int port = 0; port < PORTS; port++) begin
+      rule_periods[port] = 0;
+      rule_shortest[port] = 1.0e9;
+      rule_longest[port] = 0.0;
+    end
+    rule_measuring = 1'b1;
+    #(RULE_MEASURE);
+    rule_measuring = 1'b0;
+
+    // Sections written after the reset, on every port
+    stream.get(1);
+    for (int port = 0; port < PORTS; port++) begin
+      tags[port] = access_tags[port];
+      for (int index = 0; index < RULE_SECTIONS; index++) begin
+        tags[port].push_back(next_port_tag(port));
+        send_port(port, tags[port][$]);
+      end
+    end
+    stream.put(1);
+    deadline = $realtime + ARRIVAL;
+    do begin
+      @(posedge core_clk);
+      waiting = 1'b0;
+      for (int port = 0; port < PORTS; port++) begin
+        waiting |= !port_arrived[port].exists(tags[port][$]);
+      end
+    end while (waiting && $realtime < deadline);
+
+    for (int port = 0; port < PORTS; port++) begin
+      period = rate_state[port] ? PORT_10_PERIOD : PORT_25_PERIOD;
+      whole = 0;
+      foreach (tags[port][index]) begin
+        whole += port_arrived[port].exists(tags[port][index]);
+        if (!port_arrived[port].exists(tags[port][index])) begin
+          $display("reset-rate: %s: port %0d section %0d%s never arrived whole", name, port, tags[port][index],
+                   index < access_tags[port].size() ? ", offered in the first cycle after the reset," : "");
+        end
+      end
+      port_failed = access_failed[port] || rule_periods[port] == 0 || rule_shortest[port] < period - SLACK ||
+                    rule_longest[port] > period + SLACK || whole != tags[port].size() ||
+                    port_bad_frames[port] != bad[port] || port_repeats[port] != repeats[port];
+      line = $sformatf("reset-rate: %s: port %0d RATE_SELECT %0d, period %0.3f to %0.3f ns over %0d (%s), ", name,
+                       port, rate_state[port], rule_periods[port] == 0 ? 0.0 : rule_shortest[port],
+                       rule_longest[port], rule_periods[port], rate_state[port] ? "10G" : "25G");
+      $display("%s%0d of %0d sections whole, %0d bad, %0d repeated, %0d aborted: %s", line, whole, tags[port].size(),
+               port_bad_frames[port] - bad[port], port_repeats[port] - repeats[port], port_aborts[port] - aborts[port],
+               port_failed ? "FAIL" : "PASS");
+      failed |= port_failed;
+    end
+    failed |= carried_failure;
+    carried_failure = 1'b0;
+    rule_failures += failed;
+    $display("RESET RATE %s %s", name, failed ? "FAIL" : "PASS");
+  endtask
+
+  // Next rise of a port's egress clock, a fraction of its period on
+  function automatic realtime egress_offset(int port, real fraction);
+    realtime period = rate_state[port] ? PORT_10_PERIOD : PORT_25_PERIOD;
+    realtime next = egress_last_rise[port] + period;
+    while (next <= $realtime) begin
+      next += period;
+    end
+    return next - $realtime + period * fraction;
+  endfunction
+
+  // Cases of the reset rule on every port
+  task automatic run_rule(int other);
+    logic [7:0] slow_a = 8'b0101_1010;
+    logic [7:0] slow_b = ~slow_a | 8'b0000_1000;
+    logic [7:0] pair = 8'(1 << PORT) | 8'(1 << other);
+    realtime    gaps [3] = '{4.0ns, 0.6ns, 25.0ns};
+    realtime    overlaps [4] = '{0.3ns, 0.8ns, 2.5ns, 3.4ns};
+    realtime    base;
+    string      name;
+
+    for (int port = 0; port < PORTS; port++) begin
+      port_traffic[port] = 1'b1;
+    end
+
+    // every port reset alone, released 200 ns apart, each with its access
+    for (int round = 0; round < 2; round++) begin
+      set_rates(round == 0 ? slow_a : slow_b);
+      access_mode = 2;
+      for (int port = 0; port < PORTS; port++) begin
+        add_reset(port, port * RELEASE_SPACING, RESET_LENGTH);
+      end
+      rule_case($sformatf("port resets alone, round %0d", round + 1), 8'h00, 8'h00);
+    end
+
+    // the core reset alone, with RATE_SELECT of port 3 read first
+    for (int round = 0; round < 2; round++) begin
+      set_rates(round == 0 ? slow_a : slow_b);
+      access_mode = 2;
+      add_reset(-1, 0.0, RESET_LENGTH);
+      rule_case($sformatf("core reset alone, round %0d", round + 1), 8'h00, 8'h00);
+    end
+
+    // both together: every port, then two ports beside a core reset
+    set_rates(8'hFF);
+    access_mode = 0;
+    add_reset(-1, 0.0, RESET_LENGTH + 10.0ns);
+    for (int port = 0; port < PORTS; port++) begin
+      add_reset(port, 5.0ns, RESET_LENGTH);
+    end
+    rule_case("core and every port reset together", 8'hFF, 8'h00);
+    set_rates(8'hFF);
+    add_reset(-1, 0.0, RESET_LENGTH);
+    add_reset(PORT, 0.0, RESET_LENGTH);
+    add_reset(other, 0.0, RESET_LENGTH);
+    rule_case($sformatf("core with ports %0d and %0d together", PORT, other), pair, 8'h00);
+
+    // staggered pairs: the first reset released before the second is asserted
+    set_rates(8'hFF);
+    for (int round = 0; round < 3; round++) begin
+      bit port_first = round != 1;
+      access_mode = 0;
+      add_reset(port_first ? PORT : -1, 0.0, RESET_LENGTH);
+      add_reset(port_first ? other : -1, 0.0, RESET_LENGTH);
+      add_reset(port_first ? -1 : PORT, RESET_LENGTH + gaps[round], RESET_LENGTH);
+      add_reset(port_first ? -1 : other, RESET_LENGTH + gaps[round], RESET_LENGTH);
+      name = $sformatf("staggered, %s first, %0.1f ns apart", port_first ? "ports" : "core", gaps[round] / 1ns);
+      rule_case(name, 8'h00, 8'h00);
+    end
+
+    // Short overlaps, under 3.53 ns, may leave the old value or 0. Only an
+    // overlap of under one core_clk period with the core reset first can keep
+    // it, since the port reset is seen two cycles late.
+    foreach (overlaps[round]) begin
+      bit port_first = round == 2;
+      set_rates(8'hFF);
+      access_mode = 0;
+      add_reset(port_first ? PORT : -1, 0.0, RESET_LENGTH);
+      add_reset(port_first ? other : -1, 0.0, RESET_LENGTH);
+      add_reset(port_first ? -1 : PORT, RESET_LENGTH - overlaps[round], RESET_LENGTH);
+      add_reset(port_first ? -1 : other, RESET_LENGTH - overlaps[round], RESET_LENGTH);
+      name = $sformatf("overlap of %0.1f ns, %s first", overlaps[round] / 1ns, port_first ? "ports" : "core");
+      rule_case(name, 8'h00, pair);
+    end
+
+    // a RATE_SELECT write during a port reset alone, each way
+    for (int round = 0; round < 2; round++) begin
+      set_rates(round == 0 ? 8'h00 : 8'hFF);
+      write_in_reset(round == 0 ? 1'b1 : 1'b0, other);
+    end
+
+    // a RATE_SELECT write in the first cycle after both resets end
+    for (int round = 0; round < 3; round++) begin
+      set_rates(8'h00);
+      access_mode = 3;
+      access_value = 1'b1;
+      add_reset(-1, 0.0, RESET_LENGTH + (round == 1 ? 3.0ns : 0.0));
+      add_reset(PORT, 0.0, RESET_LENGTH + (round == 0 ? 3.0ns : 0.0));
+      name = $sformatf("write after both resets, %s", round == 0 ? "core released first" :
+                       round == 1 ? "port released first" : "released together");
+      rule_case(name, 8'h00, 8'h00);
+    end
+
+    // port resets at their minimum length across a core_clk period
+    set_rates(slow_a);
+    access_mode = 0;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      sweep_kind = 1;
+      sweep_fraction = real'(step) / SWEEP_STEPS;
+      rule_case($sformatf("port resets %0.3f ns after core_clk", CORE_PERIOD * sweep_fraction / 1ns), 8'h00, 8'h00);
+    end
+
+    // and across the period of each port's egress clock
+    set_rates(slow_b);
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      sweep_kind = 2;
+      sweep_fraction = real'(step) / SWEEP_STEPS;
+      rule_case($sformatf("port resets %0d/%0d of an egress period after its rise", step, SWEEP_STEPS), 8'h00, 8'h00);
+    end
+
+    // the core reset across a core_clk period and the egress period of port 3
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      set_rates(step % 2 == 0 ? slow_a : slow_b);
+      sweep_kind = step < SWEEP_STEPS / 2 ? 3 : 4;
+      sweep_fraction = real'(step % (SWEEP_STEPS / 2)) * 2 / SWEEP_STEPS;
+      if (sweep_kind == 3) begin
+        name = $sformatf("core reset %0.3f ns after core_clk", CORE_PERIOD * sweep_fraction / 1ns);
+      end else begin
+        name = $sformatf("core reset %0d/%0d of a port 3 egress period after its rise", (step % (SWEEP_STEPS / 2)) * 2,
+                         SWEEP_STEPS);
+      end
+      rule_case(name, 8'h00, 8'h00);
+    end
+  endtask
+
+  // A port reset alone held while RATE_SELECT is written to a new rate
+  task automatic write_in_reset(logic value, int other);
+    logic [31:0] read_value;
+    bit          failed = 1'b0;
+    string       name = $sformatf("write of %0d during a port reset alone", value);
+    access_mode = 0;
+    wait_on_air(PORT);
+    fork
+      begin
+        port_rst_n[PORT] = 1'b0;
+        port_rst_n[other] = 1'b0;
+        #(WRITE_HOLD);
+        port_rst_n[PORT] = 1'b1;
+        port_rst_n[other] = 1'b1;
+        port_outstanding[PORT] = 0;
+        port_outstanding[other] = 0;
+      end
+      begin
+        #(RESET_LENGTH);
+        write_held(port_register(PORT, 'h00), 32'(value));
+        write_held(port_register(other, 'h00), 32'(value));
+        read_held(port_register(PORT, 'h00), read_value);
+        rate_state[PORT] = value;
+        rate_state[other] = value;
+        if (read_value !== 32'(value)) begin
+          failed = 1'b1;
+        end
+        $display("reset-rate: %s: port %0d RATE_SELECT reads %0d in the reset, expected %0d: %s", name, PORT,
+                 read_value, value, read_value !== 32'(value) ? "FAIL" : "PASS");
+      end
+    join
+    carried_failure = failed;
+
+    // the checks after the reset find the value written
+    rule_case(name, 8'h00, 8'h00);
+  endtask
+
   bit case_failed [2];
   int failures;
+  int other;
+
+  // RATE_SELECT of every port and the rate of its clock after the first reset
+  task automatic power_up_check();
+    logic [31:0] value;
+    bit          failed = 1'b0;
+    for (int port = 0; port < PORTS; port++) begin
+      u_ingest.read_register(port_register(port, 'h00), value);
+      rate_state[port] = 1'b0;
+      if (value !== 32'd0) begin
+        failed = 1'b1;
+        $display("reset-rate: power-up: port %0d RATE_SELECT reads %0d, expected 0", port, value);
+      end
+      rule_periods[port] = 0;
+      rule_shortest[port] = 1.0e9;
+      rule_longest[port] = 0.0;
+    end
+    rule_measuring = 1'b1;
+    #(RULE_MEASURE);
+    rule_measuring = 1'b0;
+    for (int port = 0; port < PORTS; port++) begin
+      if (rule_periods[port] == 0 || rule_shortest[port] < PORT_25_PERIOD - SLACK ||
+          rule_longest[port] > PORT_25_PERIOD + SLACK) begin
+        failed = 1'b1;
+        $display("reset-rate: power-up: egress%0d_clk period %0.3f to %0.3f ns over %0d, expected %0.3f ns", port,
+                 rule_shortest[port], rule_longest[port], rule_periods[port], PORT_25_PERIOD);
+      end
+    end
+    rule_failures += failed;
+    $display("RESET RATE power-up %s", failed ? "FAIL" : "PASS");
+  endtask
 
   initial begin
     iq = new[12 * PRBS];
@@ -486,16 +1182,42 @@ module fhr_reset_rate_tb;
     $display("reset-rate: %0.3f ns out of reset, seed %0d", $realtime, seed);
     configure();
 
+    power_up_check();
     for (int index = 0; index < 2; index++) begin
       run_case(index, case_failed[index]);
     end
 
+    // cases of the reset rule on every port
+    receiving = 1'b0;
+    rule_phase = 1'b1;
+    for (int port = 0; port < PORTS; port++) begin
+      rate_state[port] = port == PORT;
+    end
+    configure_ports();
+    fork
+      run_port_traffic();
+    join_none
+    other = (PORT + 1 + $urandom_range(PORTS - 2)) % PORTS;
+    $display("reset-rate: %0.3f ns rule cases on every port, ports %0d and %0d in the paired cases", $realtime, PORT,
+             other);
+    run_rule(other);
+
     watching = 1'b0;
-    failures = u_ingest.errors + u_egress_watch.report();
+    reporting = 1'b1;
+    #1ns;
+    failures = u_ingest.errors + rule_failures;
+    for (int port = 0; port < PORTS; port++) begin
+      failures += watch_misses[port];
+    end
     for (int index = 0; index < 2; index++) begin
       failures += case_failed[index];
     end
     $display("reset-rate: %0d frames of %0d sections", frames, sections);
+    for (int port = 0; port < PORTS; port++) begin
+      $display("reset-rate: port %0d: %0d frames, %0d bad, %0d repeated, %0d aborted", port,
+               port_frames[port], port_bad_frames[port], port_repeats[port], port_aborts[port]);
+    end
+    $display("reset-rate: %0d rule cases, %0d failed", rule_cases, rule_failures);
     if (failures != 0) begin
       $display("RESET RATE FAIL");
     end else begin
diff --git a/tests/sims/fhr_xprop_top_tb.sv b/tests/sims/fhr_xprop_top_tb.sv
index 943f822..5d54943 100644
--- a/tests/sims/fhr_xprop_top_tb.sv
+++ b/tests/sims/fhr_xprop_top_tb.sv
@@ -313,7 +313,7 @@ module fhr_xprop_top_tb;
     pulse_resets(0, 0, 1);
     $display("xprop: %0.3f ns port resets released at 10G", $realtime);
     hold_check("after port reset from 10G", PORT_10_PERIOD);
-    expect_rates(PORT_25_PERIOD);
+    expect_rates(PORT_10_PERIOD);
 
     // Report
     checking = 1'b0;
