// Response stream monitor

module fhr_response_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic [3:0]  tkeep,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fhr_scoreboard_pkg::*;

  logic [31:0] first_word;
  bit have_first;
  bit offered;
  bit held;
  logic [31:0] held_data;
  logic held_last;
  int reset_edges;

  initial begin
    have_first = 0;
    offered = 0;
    held = 0;
    reset_edges = 0;
    tready = 1'b1;
  end

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (!rst_n) begin
      if (reset_edges > 2 && tvalid && board.judging) board.fail("resp_tvalid is high during core reset");
      have_first = 0;
      offered = 0;
      held = 0;
    end else if (board.judging) begin
      if (tvalid && !have_first && !offered) begin
        board.response_offered_ns = $realtime;
        offered = 1;
      end
      if (held && (!tvalid || tdata != held_data || tlast != held_last))
        board.fail("response word changed before it was taken");
      if (tvalid && tready) begin
        if (tkeep != 4'hF) board.fail($sformatf("resp_tkeep is %h", tkeep));
        if (!have_first) begin
          if (tlast) board.fail($sformatf("response word 0 (%08h) has tlast set", tdata));
          first_word = tdata;
          have_first = 1;
        end else begin
          if (!tlast) board.fail($sformatf("response word 1 (%08h) has tlast clear", tdata));
          board.response(first_word, tdata);
          have_first = 0;
          offered = 0;
        end
      end
      held = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
    end
    tready <= ($urandom_range(99) < board.response_ready_percent);
  end

endmodule
