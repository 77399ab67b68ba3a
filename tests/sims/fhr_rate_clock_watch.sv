// Pulse and period watch on a switched port clock

`timescale 1ns/1ps

module fhr_rate_clock_watch #(
  parameter string NAME = "clock",
  parameter realtime SHORTEST = 1.28ns,
  parameter realtime FAST_PERIOD = 2.56ns,
  parameter realtime SLOW_PERIOD = 6.4ns
) (
  input logic clk,
  input logic enable,
  input logic steady,
  input logic slow,
  input logic window,
  output realtime window_shortest
);

  localparam realtime SLACK = 0.002ns;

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

  initial begin
    window_shortest = 1.0e9;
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
          if ($realtime - last_rise < SHORTEST - SLACK) begin
            short_pulse("high", $realtime - last_rise);
          end
        end
        last_fall = $realtime;
      end
    end
  end

  function automatic int report();
    $display("rate-switch: %s: shortest high %0.3f ns, shortest low %0.3f ns, longest low %0.3f ns",
             NAME, shortest_high, shortest_low, longest_low);
    $display("rate-switch: %s: %0d short pulses, %0d unknown edges, %0d of %0d steady periods wrong",
             NAME, short_pulses, unknown_edges, wrong_periods, steady_periods);
    return short_pulses + unknown_edges + wrong_periods;
  endfunction

endmodule
