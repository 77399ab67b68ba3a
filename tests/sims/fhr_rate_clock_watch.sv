// Pulse and period watch on a switched port clock

`timescale 1ns/1ps

module fhr_rate_clock_watch #(
  parameter string NAME = "clock",
  parameter realtime SHORTEST = 1.28ns,
  parameter realtime FAST_PERIOD = 2.56ns,
  parameter realtime SLOW_PERIOD = 6.4ns,
  // With cell delays the SHORTEST limit is reported on its own verdict line
  // and left out of report(), since the clock path's rise and fall delays
  // narrow one phase of every period.
  parameter bit LIMIT_APART = 1'b0
) (
  input logic clk,
  input logic enable,
  input logic steady,
  input logic slow,
  input logic window,
  output realtime window_shortest
);

  localparam realtime SLACK = 0.002ns;
  localparam int HIGH = 1;
  localparam int LOW = 0;
  localparam string RATES [2] = '{"25G", "10G"};

  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_low = 0.0;
  int      short_pulses;
  int      unknown_edges;
  int      wrong_periods;
  int      steady_periods;
  realtime period;

  // Phases in steady state by rate and level, and pulses in switch windows by level
  realtime steady_shortest [2][2];
  realtime steady_longest [2][2];
  int      steady_pulses [2][2];
  realtime switch_shortest [2];
  int      switch_pulses [2];

  initial begin
    window_shortest = 1.0e9;
    for (int rate = 0; rate < 2; rate++) begin
      for (int level = 0; level < 2; level++) begin
        steady_shortest[rate][level] = 1.0e9;
        steady_longest[rate][level] = 0.0;
      end
    end
    switch_shortest = '{1.0e9, 1.0e9};
  end

  // Shortest pulse that ends while the window is open
  always @(posedge window) begin
    window_shortest = 1.0e9;
  end

  function automatic void window_pulse(realtime width);
    if (window === 1'b1 && width < window_shortest) begin
      window_shortest = width;
    end
  endfunction

  // Sort a pulse as steady or as part of a switch
  function automatic void phase(int level, realtime width);
    int rate = slow === 1'b1 ? 1 : 0;
    if (window === 1'b1) begin
      switch_pulses[level]++;
      if (width < switch_shortest[level]) begin
        switch_shortest[level] = width;
      end
    end else if (steady === 1'b1) begin
      steady_pulses[rate][level]++;
      if (width < steady_shortest[rate][level]) begin
        steady_shortest[rate][level] = width;
      end
      if (width > steady_longest[rate][level]) begin
        steady_longest[rate][level] = width;
      end
    end
  endfunction

  function automatic void short_pulse(string level, realtime width);
    short_pulses++;
    if (short_pulses <= 5) begin
      $display("rate-switch: %0.3f ns %s %s pulse of %0.3f ns, shorter than %0.3f ns",
               $realtime, NAME, level, width, SHORTEST);
    end
  endfunction

  always @(clk) begin
    if (enable) begin
      if ($isunknown(clk)) begin
        unknown_edges++;
        if (unknown_edges <= 5) begin
          $display("rate-switch: %0.3f ns %s is unknown", $realtime, NAME);
        end
      end else if (clk) begin
        if (last_fall >= 0.0) begin
          shortest_low = ($realtime - last_fall) < shortest_low ? $realtime - last_fall : shortest_low;
          longest_low = ($realtime - last_fall) > longest_low ? $realtime - last_fall : longest_low;
          window_pulse($realtime - last_fall);
          phase(LOW, $realtime - last_fall);
          if ($realtime - last_fall < SHORTEST - SLACK) begin
            short_pulse("low", $realtime - last_fall);
          end
        end
        if (steady && last_rise >= 0.0) begin
          period = slow ? SLOW_PERIOD : FAST_PERIOD;
          steady_periods++;
          if ($realtime - last_rise > period + SLACK || $realtime - last_rise < period - SLACK) begin
            wrong_periods++;
            if (wrong_periods <= 5) begin
              $display("rate-switch: %0.3f ns %s period %0.3f ns, expected %0.3f ns for %s",
                       $realtime, NAME, $realtime - last_rise, period, slow ? "10G" : "25G");
            end
          end
        end
        last_rise = $realtime;
      end else begin
        if (last_rise >= 0.0) begin
          shortest_high = ($realtime - last_rise) < shortest_high ? $realtime - last_rise : shortest_high;
          window_pulse($realtime - last_rise);
          phase(HIGH, $realtime - last_rise);
          if ($realtime - last_rise < SHORTEST - SLACK) begin
            short_pulse("high", $realtime - last_rise);
          end
        end
        last_fall = $realtime;
      end
    end
  end

  // Compare the pulses of the switch windows with the clock's own phases
  // A switch passes when no pulse in its window is shorter than the same
  // level's shortest steady phase at 25G, the faster rate, measured on this
  // clock in this run.
  function automatic int switch_misses();
    string levels [2] = '{"low", "high"};
    int    misses = 0;
    for (int level = 0; level < 2; level++) begin
      if (switch_pulses[level] == 0) begin
        continue;
      end
      if (steady_pulses[0][level] == 0) begin
        $display("rate-switch: %s: no steady %s phase at 25G to compare the switches with", NAME, levels[level]);
        misses++;
      end else if (switch_shortest[level] < steady_shortest[0][level] - SLACK) begin
        $display("rate-switch: %s: %s pulse of %0.3f ns in a switch, shorter than its steady phase of %0.3f ns",
                 NAME, levels[level], switch_shortest[level], steady_shortest[0][level]);
        misses++;
      end
    end
    return misses;
  endfunction

  function automatic int limit_misses();
    return short_pulses;
  endfunction

  function automatic int report();
    int misses;
    $display("rate-switch: %s: shortest high %0.3f ns, shortest low %0.3f ns, longest low %0.3f ns",
             NAME, shortest_high, shortest_low, longest_low);
    $display("rate-switch: %s: %0d short pulses, %0d unknown edges, %0d of %0d steady periods wrong",
             NAME, short_pulses, unknown_edges, wrong_periods, steady_periods);

    // Duty-cycle distortion of each rate, from the steady phases
    for (int rate = 0; rate < 2; rate++) begin
      if (steady_pulses[rate][HIGH] == 0 || steady_pulses[rate][LOW] == 0) begin
        $display("rate-duty: %s %s no steady phases", NAME, RATES[rate]);
        continue;
      end
      $display("rate-duty: %s %s high %0.3f to %0.3f ns low %0.3f to %0.3f ns difference %0.3f ns over %0d periods",
               NAME, RATES[rate], steady_shortest[rate][HIGH], steady_longest[rate][HIGH],
               steady_shortest[rate][LOW], steady_longest[rate][LOW],
               steady_shortest[rate][HIGH] - steady_shortest[rate][LOW], steady_pulses[rate][LOW]);
    end
    $display("rate-duty: %s switches shortest high %s low %s ns", NAME,
             switch_pulses[HIGH] == 0 ? "none" : $sformatf("%0.3f", switch_shortest[HIGH]),
             switch_pulses[LOW] == 0 ? "none" : $sformatf("%0.3f", switch_shortest[LOW]));

    misses = switch_misses() + unknown_edges + wrong_periods;
    return LIMIT_APART ? misses : misses + short_pulses;
  endfunction

endmodule
