// Partition scan flush bench

`timescale 1ns/1ps

module fhr_scan_flush_port_tb;

  logic       scan_clk;
  logic       scan_en;
  logic       test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic       core_clk = 1'b0;
  logic       port_clk_25 = 1'b0;
  logic       port_clk_10 = 1'b0;

  // Run the functional clocks, which the test muxes must hold off
  always #0.588 core_clk = ~core_clk;
  always #1.28 port_clk_25 = ~port_clk_25;
  always #3.2 port_clk_10 = ~port_clk_10;

  fhr_port dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .port_clk_25(port_clk_25),
    .port_clk_10(port_clk_10),
    .port_rst_n(1'b1),
    .egress_tready(1'b1),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_eaxc_enable(8'd0),
    .core_time(32'd0),
    .core_time_valid(1'b0),
    .ring_rd_data(512'd0),
    .ring_wr_valid(1'b0),
    .ring_wr_kind(2'd0),
    .ring_wr_eaxc(3'd0),
    .ring_wr_first(1'b0),
    .ring_wr_last(1'b0),
    .ring_wr_time(32'd0),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  fhr_scan_flush #(
    .WIDTH(2)
  ) u_flush (
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
