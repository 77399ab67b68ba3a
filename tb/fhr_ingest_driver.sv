// Ingest stream driver

module fhr_ingest_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic [18:0]  tuser,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fhr_scoreboard_pkg::*;

  fhr_packet current;
  int beat;
  longint stall_cycles;
  longint busy_cycles;
  longint low_cycles;
  int reset_edges;
  int run_edges;
  int waiting;

  initial begin
    current = null;
    beat = 0;
    stall_cycles = 0;
    busy_cycles = 0;
    low_cycles = 0;
    reset_edges = 0;
    run_edges = 0;
    waiting = 0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tdata = '0;
    tkeep = '1;
    tuser = '0;
  end

  always @(posedge clk) begin
    automatic bit accepted;
    automatic bit holding;
    automatic int held_port;

    // Record the beat taken at this edge
    accepted = tvalid && tready && rst_n && current != null;
    if (accepted) begin
      board.ingest_beat(tdata, tuser, tlast, current);
      beat++;
      if (beat == current.beats.size()) current = null;
    end
    if (tvalid && !tready) stall_cycles++;
    if (tvalid) busy_cycles++;

    // Fail a stream that stops for good
    waiting = (tvalid && !tready && rst_n) ? waiting + 1 : 0;
    if (waiting == 20000 && board.judging)
      board.fail($sformatf("ingest_tready has been low for %0d cycles with a beat offered", waiting));

    // Check ready in reset
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 2 && tready && board.judging) board.fail("ingest_tready is high during core reset");

    // Check ready out of reset, where only a beat that may wait can hold it low
    run_edges = rst_n ? run_edges + 1 : 0;
    if (run_edges > 4 && !tready && board.judging) begin
      low_cycles++;
      if (!board.ingest_may_stall()) begin
        held_port = board.full_ring_in_reset();
        if (held_port >= 0)
          board.fail($sformatf("ingest_tready is low behind a full ring of port %0d, which is in reset", held_port));
        else
          board.fail("ingest_tready is low with no response owed and no beat that may wait");
      end
    end

    // Drop a packet cut by core reset
    if (!rst_n && current != null && beat > 0) current = null;

    // Drive the next beat unless one is still offered
    holding = tvalid && !accepted && current != null;
    if (!holding) begin
      if (current == null && ingest_queue.size() > 0) begin
        current = ingest_queue.pop_front();
        beat = 0;
      end
      if (current != null && $urandom_range(99) >= board.ingest_gap_percent) begin
        tvalid <= 1'b1;
        tdata <= current.beats[beat];
        tuser <= current.user;
        tlast <= (beat == current.beats.size() - 1);
      end else begin
        tvalid <= 1'b0;
        tlast <= 1'b0;
      end
    end
  end

endmodule
