// Unknown-value watch on one partition

`timescale 1ns/1ps

module fhr_xprop_port_watch #(
  parameter int PORT = 0
) (
  input logic         checking,
  input logic         core_clk,
  input logic         egress_clk,
  input logic         egress_tvalid,
  input logic         egress_tlast,
  input logic [63:0]  egress_tdata,
  input logic [7:0]   egress_tkeep,
  input logic [0:0]   egress_tuser,
  input logic         ring_rd_valid,
  input logic [7:0]   ring_rd_addr,
  input logic         ring_wr_valid,
  input logic [1:0]   ring_wr_kind,
  input logic [2:0]   ring_wr_eaxc,
  input logic         ring_wr_first,
  input logic         ring_wr_last,
  input logic [31:0]  ring_wr_time,
  input logic         ring_free_valid,
  input logic [2:0]   ring_free_eaxc,
  input logic         ring_free_first,
  input logic         ring_free_reset,
  input logic         cfg_valid,
  input logic         cfg_write,
  input logic [7:0]   cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic         cfg_rvalid,
  input logic [31:0]  cfg_rdata,
  input logic         cfg_rerror,
  input logic [7:0]   cfg_eaxc_enable,
  input logic         core_time_valid,
  input logic [31:0]  core_time,
  input logic         port_active
);

  int misses;
  int samples;
  int egress_edges;
  int unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void expect_known(string name, bit known);
    samples++;
    if (!known) begin
      misses++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        $display("xprop: %0.3f ns port %0d %s is unknown", $realtime, PORT, name);
      end
      unknown_count[name]++;
      last_unknown[name] = $realtime;
    end
  endfunction

  function automatic void report();
    foreach (unknown_count[name]) begin
      $display("xprop: port %0d %s unknown in %0d samples from %0.3f ns to %0.3f ns",
               PORT, name, unknown_count[name], first_unknown[name], last_unknown[name]);
    end
  endfunction

  // count edges of the port clock while checking
  always @(posedge egress_clk) begin
    if (checking) begin
      egress_edges++;
    end
  end

  // egress side
  always @(negedge egress_clk) begin
    if (checking) begin
      expect_known("egress_tvalid", !$isunknown(egress_tvalid));
      expect_known("egress_tlast", !$isunknown(egress_tlast));
      if (egress_tvalid === 1'b1) begin
        expect_known("egress_tdata", !$isunknown(egress_tdata));
        expect_known("egress_tkeep", !$isunknown(egress_tkeep));
        expect_known("egress_tuser", !$isunknown(egress_tuser));
      end
    end
  end

  // core side of the partition boundary
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("egress_clk", !$isunknown(egress_clk));
      expect_known("egress_tvalid", !$isunknown(egress_tvalid));
      expect_known("egress_tlast", !$isunknown(egress_tlast));
      expect_known("port_active", !$isunknown(port_active));
      expect_known("ring_rd_valid", !$isunknown(ring_rd_valid));
      expect_known("ring_wr_valid", !$isunknown(ring_wr_valid));
      expect_known("ring_free_valid", !$isunknown(ring_free_valid));
      expect_known("cfg_valid", !$isunknown(cfg_valid));
      expect_known("cfg_rvalid", !$isunknown(cfg_rvalid));
      expect_known("cfg_eaxc_enable", !$isunknown(cfg_eaxc_enable));
      expect_known("core_time_valid", !$isunknown(core_time_valid));
      if (ring_rd_valid === 1'b1) begin
        expect_known("ring_rd_addr", !$isunknown(ring_rd_addr));
      end
      if (ring_wr_valid === 1'b1) begin
        expect_known("ring_wr_notice", !$isunknown({ring_wr_kind, ring_wr_eaxc, ring_wr_first, ring_wr_last, ring_wr_time}));
      end
      if (ring_free_valid === 1'b1) begin
        expect_known("ring_free_notice", !$isunknown({ring_free_eaxc, ring_free_first, ring_free_reset}));
      end
      if (cfg_valid === 1'b1) begin
        expect_known("cfg_request", !$isunknown({cfg_write, cfg_addr, cfg_wdata}));
      end
      if (cfg_rvalid === 1'b1) begin
        expect_known("cfg_response", !$isunknown({cfg_rerror, cfg_rdata}));
      end
      if (core_time_valid === 1'b1) begin
        expect_known("core_time", !$isunknown(core_time));
      end
    end
  end

endmodule
