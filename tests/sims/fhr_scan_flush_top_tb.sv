// Top scan flush bench

`timescale 1ns/1ps

module fhr_scan_flush_top_tb;

  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic        core_clk = 1'b0;
  logic        time_clk = 1'b0;
  logic [7:0]  port_clk_25 = '0;
  logic [7:0]  port_clk_10 = '0;

  // Run the functional clocks, which the test muxes must hold off
  always #0.588 core_clk = ~core_clk;
  always #4.069 time_clk = ~time_clk;
  always #1.28 port_clk_25 = ~port_clk_25;
  always #3.2 port_clk_10 = ~port_clk_10;

  fhr_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ingest_tdata(512'd0),
    .ingest_tkeep(64'd0),
    .ingest_tuser(19'd0),
    .ingest_tlast(1'b0),
    .ingest_tvalid(1'b0),
    .resp_tready(1'b1),
    .time_clk(time_clk),
    .time_rst_n(1'b1),
    .time_ref_valid(1'b0),
    .time_ref_symbol(32'd0),
    .port_clk_25_0(port_clk_25[0]),
    .port_clk_10_0(port_clk_10[0]),
    .port_rst_n_0(1'b1),
    .egress0_tready(1'b1),
    .port_clk_25_1(port_clk_25[1]),
    .port_clk_10_1(port_clk_10[1]),
    .port_rst_n_1(1'b1),
    .egress1_tready(1'b1),
    .port_clk_25_2(port_clk_25[2]),
    .port_clk_10_2(port_clk_10[2]),
    .port_rst_n_2(1'b1),
    .egress2_tready(1'b1),
    .port_clk_25_3(port_clk_25[3]),
    .port_clk_10_3(port_clk_10[3]),
    .port_rst_n_3(1'b1),
    .egress3_tready(1'b1),
    .port_clk_25_4(port_clk_25[4]),
    .port_clk_10_4(port_clk_10[4]),
    .port_rst_n_4(1'b1),
    .egress4_tready(1'b1),
    .port_clk_25_5(port_clk_25[5]),
    .port_clk_10_5(port_clk_10[5]),
    .port_rst_n_5(1'b1),
    .egress5_tready(1'b1),
    .port_clk_25_6(port_clk_25[6]),
    .port_clk_10_6(port_clk_10[6]),
    .port_rst_n_6(1'b1),
    .egress6_tready(1'b1),
    .port_clk_25_7(port_clk_25[7]),
    .port_clk_10_7(port_clk_10[7]),
    .port_rst_n_7(1'b1),
    .egress7_tready(1'b1),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  fhr_scan_flush #(
    .WIDTH(18)
  ) u_flush (
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
