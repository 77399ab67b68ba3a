// Egress stream monitor

module fhr_egress_monitor #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        port_clk_25,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fhr_scoreboard_pkg::*;

  byte unsigned frame[$];
  bit in_frame;
  bit offered;
  int frame_beats;
  bit held;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  logic held_last;
  longint beats;
  realtime last_edge;
  int reset_edges;

  initial begin
    in_frame = 0;
    offered = 0;
    frame_beats = 0;
    held = 0;
    beats = 0;
    last_edge = 0;
    reset_edges = 0;
    tready = 1'b1;
  end

  // Measure every pulse of the egress clock
  always @(clk) begin
    if (board.judging && last_edge > 0) begin
      if ($realtime - last_edge < board.shortest_pulse[PORT]) board.shortest_pulse[PORT] = $realtime - last_edge;
      if ($realtime - last_edge < 1.279)
        board.fail($sformatf("egress%0d_clk pulse of %0.3f ns", PORT, $realtime - last_edge));
    end
    last_edge = $realtime;
  end

  // Count egress clock cycles
  always @(posedge clk) board.egress_edges[PORT]++;

  // Check valid low in port reset
  always @(posedge port_clk_25) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 16 && tvalid && board.judging)
      board.fail($sformatf("egress%0d_tvalid is high during port reset", PORT));
  end

  // The MAC shares the port reset, so a frame cut by it is forgotten.
  always @(negedge rst_n) begin
    frame.delete();
    in_frame = 0;
    offered = 0;
    frame_beats = 0;
    held = 0;
    board.frame_open[PORT] = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      frame.delete();
      in_frame = 0;
      offered = 0;
      frame_beats = 0;
      held = 0;
      board.frame_open[PORT] = 0;
    end else if (board.judging) begin
      // Hold the beat while stalled
      if (held && (!tvalid || tdata != held_data || tkeep != held_keep || tlast != held_last))
        board.fail($sformatf("egress%0d changed a beat before it was taken", PORT));

      // Note the reference time at which a frame is first offered
      if (tvalid && !in_frame && !offered) begin
        board.frame_offer(PORT);
        offered = 1;
      end

      if (tvalid && tready) begin
        automatic int count;
        count = 0;
        while (count < 8 && tkeep[count]) count++;
        if (tkeep != 8'((16'h1 << count) - 1))
          board.fail($sformatf("egress%0d tkeep %02h is not contiguous from byte 0", PORT, tkeep));
        if (!tlast && tkeep != 8'hFF)
          board.fail($sformatf("egress%0d tkeep %02h before the last beat", PORT, tkeep));
        if (tlast && !tuser && count == 0)
          board.fail($sformatf("egress%0d ended a frame with no valid byte and no abort", PORT));
        if (!in_frame) begin
          board.frame_start(PORT);
          frame_beats = 0;
        end
        in_frame = 1;
        frame_beats++;
        board.frame_open[PORT] = 1;
        for (int k = 0; k < count; k++) frame.push_back(tdata[8*k +: 8]);
        board.egress_bytes[PORT] += count;
        if (board.vector_check) board.vector_beat(PORT, tdata, tkeep, tlast, tuser);
        beats++;
        if (tlast) begin
          board.frame_done(PORT, frame, tuser);
          frame.delete();
          in_frame = 0;
          offered = 0;
          board.frame_open[PORT] = 0;
        end
      end
      held = tvalid && !tready;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
    end

    // Stop taking beats once a frame has given the number asked for
    if (board.egress_hold_at[PORT] > 0 && in_frame && frame_beats == board.egress_hold_at[PORT]) begin
      board.egress_ready_percent[PORT] = 0;
      board.egress_hold_at[PORT] = 0;
    end
    tready <= ($urandom_range(99) < board.egress_ready_percent[PORT]);
  end

endmodule
