// Port partition

module fhr_port #(
  parameter int RE_PER_CYCLE = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ring_rd_valid,
  output logic [7:0]   ring_rd_addr,
  input  logic [511:0] ring_rd_data,
  input  logic         ring_wr_valid,
  input  logic [1:0]   ring_wr_kind,
  input  logic [2:0]   ring_wr_eaxc,
  input  logic         ring_wr_first,
  input  logic         ring_wr_last,
  input  logic [31:0]  ring_wr_time,
  output logic         ring_free_valid,
  output logic [2:0]   ring_free_eaxc,
  output logic         ring_free_first,
  output logic         ring_free_reset,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rerror,
  input  logic [7:0]   cfg_eaxc_enable,
  input  logic [31:0]  core_time,
  input  logic         core_time_valid,
  output logic         port_active,
  input  logic         port_clk_25,
  input  logic         port_clk_10,
  input  logic         port_rst_n,
  output logic         egress_clk,
  output logic [63:0]  egress_tdata,
  output logic [7:0]   egress_tkeep,
  output logic [0:0]   egress_tuser,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic        core_clock;
  logic        rate_clock;
  logic        rate_restart;
  logic        port_restart;
  logic        port_clock;
  logic        core_reset_n;
  logic        port_reset_core_n;
  logic        core_side_reset_n;
  logic        port_reset_n;
  logic        core_reset_port_n;
  logic        port_side_reset_n;
  logic        rate_select;
  logic [31:0] time_q;
  logic        time_valid_q;
  logic [31:0] late_count_core;
  logic        fifo_wr_valid;
  logic        fifo_wr_ready;
  logic        fifo_wr_desc;
  logic [63:0] fifo_wr_data;
  logic [7:0]  fifo_wr_keep;
  logic        fifo_wr_last;
  logic        fifo_wr_abort;
  logic        head_valid;
  logic        head_ready;
  logic        head_desc;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic        head_abort;
  logic [31:0] port_time;
  logic        port_time_valid;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_abort;
  logic [31:0] late_count_port;
  logic        egress_idle;
  logic        frame_started;
  logic [2:0]  frame_eaxc;
  logic        sent_valid;
  logic [2:0]  sent_eaxc;
  logic        unused_scan;

  // scan_in and scan_en are kept for the scan chains that the flow stitches,
  // and scan_out is tied low until then.
  assign scan_out = '0;
  assign unused_scan = ^{scan_in, scan_en};

  // clocks

  fhr_clock_mux_test u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  fhr_clock_mux_rate u_rate_mux (
    .clk_fast(port_clk_25),
    .clk_slow(port_clk_10),
    .rst_n(port_rst_n),
    .core_rst_n(core_rst_n),
    .select_slow(rate_select),
    .clk_out(rate_clock),
    .restart(rate_restart)
  );

  // The rate mux marks the first two port edges after each pause of its
  // output. Scan shift clocks the port domain from scan_clk, so test_mode
  // holds the mark low there.
  assign port_restart = rate_restart & ~test_mode;

  fhr_clock_mux_test u_port_clock_mux (
    .clk_func(rate_clock),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(port_clock)
  );

  assign egress_clk = port_clock;

  // Each domain takes its own reset through a reset synchronizer and sees the
  // other reset through a plain synchronizer, so that reset arrives cleanly
  // on a clock edge. The crossings are held while either reset is seen.
  fhr_reset_sync u_core_reset (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  fhr_sync_bit u_port_reset_seen (
    .clk(core_clock),
    .rst_n(1'b1),
    .d(port_rst_n),
    .q(port_reset_core_n)
  );

  assign core_side_reset_n = core_reset_n & port_reset_core_n;

  fhr_reset_sync u_port_reset (
    .clk(port_clock),
    .arst_n(port_rst_n),
    .rst_n(port_reset_n)
  );

  fhr_sync_bit u_core_reset_seen (
    .clk(port_clock),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_reset_port_n)
  );

  assign port_side_reset_n = port_reset_n & core_reset_port_n;

  always_ff @(posedge core_clock) begin
    port_active <= port_reset_core_n;
  end

  // core side

  fhr_port_core #(
    .RE_PER_CYCLE(RE_PER_CYCLE)
  ) u_core (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_addr(ring_rd_addr),
    .ring_rd_data(ring_rd_data),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_kind(ring_wr_kind),
    .ring_wr_eaxc(ring_wr_eaxc),
    .ring_wr_first(ring_wr_first),
    .ring_wr_last(ring_wr_last),
    .ring_wr_time(ring_wr_time),
    .ring_free_valid(ring_free_valid),
    .ring_free_eaxc(ring_free_eaxc),
    .ring_free_first(ring_free_first),
    .ring_free_reset(ring_free_reset),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_rerror(cfg_rerror),
    .cfg_eaxc_enable(cfg_eaxc_enable),
    .core_time(core_time),
    .core_time_valid(core_time_valid),
    .port_rst_core_n(port_reset_core_n),
    .late_count(late_count_core),
    .sent_valid(sent_valid),
    .sent_eaxc(sent_eaxc),
    .rate_select(rate_select),
    .time_q(time_q),
    .time_valid_q(time_valid_q),
    .fifo_wr_valid(fifo_wr_valid),
    .fifo_wr_ready(fifo_wr_ready),
    .fifo_wr_desc(fifo_wr_desc),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_keep(fifo_wr_keep),
    .fifo_wr_last(fifo_wr_last),
    .fifo_wr_abort(fifo_wr_abort)
  );

  // crossings

  fhr_egress_fifo u_fifo (
    .write_clk(core_clock),
    .write_rst_n(core_side_reset_n),
    .test_mode(test_mode),
    .write_valid(fifo_wr_valid),
    .write_ready(fifo_wr_ready),
    .write_desc(fifo_wr_desc),
    .write_data(fifo_wr_data),
    .write_keep(fifo_wr_keep),
    .write_last(fifo_wr_last),
    .write_abort(fifo_wr_abort),
    .read_clk(port_clock),
    .read_rst_n(port_side_reset_n),
    .read_sync_rst_n(port_reset_n),
    .read_valid(head_valid),
    .read_ready(head_ready),
    .read_desc(head_desc),
    .read_data(head_data),
    .read_keep(head_keep),
    .read_last(head_last),
    .read_abort(head_abort)
  );

  fhr_time_sync u_time_sync (
    .core_clk(core_clock),
    .core_rst_n(core_side_reset_n),
    .time_q(time_q),
    .time_valid_q(time_valid_q),
    .port_clk(port_clock),
    .port_rst_n(port_side_reset_n),
    .port_restart(port_restart),
    .port_time(port_time),
    .port_time_valid(port_time_valid)
  );

  fhr_late_count_sync u_late_count_sync (
    .port_clk(port_clock),
    .port_rst_n(port_side_reset_n),
    .count(late_count_port),
    .core_clk(core_clock),
    .core_rst_n(core_side_reset_n),
    .copy_rst_n(port_reset_core_n),
    .copy(late_count_core)
  );

  fhr_sent_count_sync u_sent_count_sync (
    .port_clk(port_clock),
    .port_rst_n(port_side_reset_n),
    .frame_started(frame_started),
    .frame_eaxc(frame_eaxc),
    .core_clk(core_clock),
    .core_rst_n(core_side_reset_n),
    .sent_valid(sent_valid),
    .sent_eaxc(sent_eaxc)
  );

  // port side

  fhr_gate u_gate (
    .clk(port_clock),
    .rst_n(port_side_reset_n),
    .count_rst_n(port_reset_n),
    .time_value(port_time),
    .time_valid(port_time_valid),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_desc(head_desc),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_abort(head_abort),
    .out_idle(egress_idle),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data(beat_data),
    .out_keep(beat_keep),
    .out_last(beat_last),
    .out_abort(beat_abort),
    .frame_eaxc(frame_eaxc),
    .late_count(late_count_port)
  );

  fhr_egress u_egress (
    .clk(port_clock),
    .rst_n(port_reset_n),
    .upstream_rst_n(core_reset_port_n),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data(beat_data),
    .in_keep(beat_keep),
    .in_last(beat_last),
    .in_abort(beat_abort),
    .idle(egress_idle),
    .frame_started(frame_started),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tuser(egress_tuser[0]),
    .egress_tlast(egress_tlast),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready)
  );

endmodule
