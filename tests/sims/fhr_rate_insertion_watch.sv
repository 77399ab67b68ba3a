// Clock insertion of every egress clock

`timescale 1ns/1ps

module fhr_rate_insertion_watch;

  localparam int PORTS = 8;

  realtime source_rise [PORTS];
  realtime shortest [PORTS];
  realtime longest [PORTS];
  int      edges [PORTS];

  // Time each rise of egressN_clk from the last rise of port_clk_25_N, at a
  // steady 25G only, where the two are one clock apart by the tree.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    initial begin
      source_rise[p] = -1.0;
      shortest[p] = 1.0e9;
      longest[p] = 0.0;
    end

    always @(posedge fhr_rate_switch_all_tb.port_clk_25[p]) begin
      source_rise[p] = $realtime;
    end

    always @(posedge fhr_rate_switch_all_tb.egress_clk[p]) begin
      realtime delay;
      if (fhr_rate_switch_all_tb.watching && fhr_rate_switch_all_tb.steady[p] === 1'b1 &&
          fhr_rate_switch_all_tb.slow[p] === 1'b0 && source_rise[p] >= 0.0) begin
        delay = $realtime - source_rise[p];
        shortest[p] = delay < shortest[p] ? delay : shortest[p];
        longest[p] = delay > longest[p] ? delay : longest[p];
        edges[p]++;
      end
    end
  end

  // Report every port
  final begin
    for (int p = 0; p < PORTS; p++) begin
      $display("rate-insertion: port %0d port_clk_25_%0d to egress%0d_clk %0.3f to %0.3f ns over %0d edges",
               p, p, p, edges[p] == 0 ? 0.0 : shortest[p], longest[p], edges[p]);
    end
  end

endmodule
