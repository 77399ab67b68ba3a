// Checks bound into the design

// LATE_COUNT handshake. The request toggles once for each sample, and the
// port half must wait for the acknowledge of one toggle before the next.
module fhr_late_count_checks (
  input logic        port_clk,
  input logic        port_rst_n,
  input logic        request,
  input logic        acknowledge_seen,
  input logic [31:0] hold
);

  import fhr_scoreboard_pkg::*;

  logic        last_request;
  logic        last_acknowledge_seen;
  logic [31:0] last_hold;
  bit          running;

  always @(posedge port_clk) begin
    if (port_rst_n && running && board.judging) begin
      a_request_held: assert (request == last_request || last_request == last_acknowledge_seen)
        else board.fail($sformatf("%m: request changed to %0d before the acknowledge of %0d was seen", request,
                                  last_request));
      a_sample_held: assert (hold === last_hold || last_request == last_acknowledge_seen)
        else board.fail($sformatf("%m: sample changed from %08h to %08h while the request was up", last_hold, hold));
    end
    running = port_rst_n;
    last_request = request;
    last_acknowledge_seen = acknowledge_seen;
    last_hold = hold;
  end

endmodule

// Entries that the gate reads from the egress FIFO: a window entry opens a
// frame, the frame's beats follow and the beat with head_last closes it, and
// an entry offered and not taken stays as it is.
module fhr_gate_stream_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        head_valid,
  input logic        head_ready,
  input logic        head_desc,
  input logic [63:0] head_data,
  input logic [7:0]  head_keep,
  input logic        head_last,
  input logic        head_abort
);

  import fhr_scoreboard_pkg::*;

  bit          in_frame;
  bit          held;
  logic [74:0] held_entry;
  logic [74:0] entry;

  assign entry = {head_desc, head_data, head_keep, head_last, head_abort};

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame = 0;
      held = 0;
    end else begin
      if (board.judging) begin
        a_entry_held: assert (!held || (head_valid && entry === held_entry))
          else board.fail($sformatf("%m: a FIFO entry changed before the gate took it"));
        if (head_valid && head_ready) begin
          a_window_entry: assert (!head_desc || (!in_frame && !head_last))
            else board.fail($sformatf("%m: window entry %s", in_frame ? "inside a frame" : "with head_last"));
          a_frame_beat: assert (head_desc || in_frame)
            else board.fail($sformatf("%m: frame beat with no window entry before it"));
        end
      end
      if (head_valid && head_ready) in_frame = head_desc || (in_frame && !head_last);
      held = head_valid && !head_ready;
      held_entry = entry;
    end
  end

endmodule

// Every beat of a section carries the section's mantissa width, so the width
// changes only after an end beat. A PRB's beats run from the one with
// in_prb_first to the one with in_prb_last, at most as many as the collect
// stage holds.
module fhr_compressor_width_checks #(
  parameter int BEATS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_ready,
  input logic       in_end,
  input logic       in_prb_first,
  input logic       in_prb_last,
  input logic [3:0] in_width
);

  import fhr_scoreboard_pkg::*;

  bit         have_width;
  bit         in_prb;
  int         prb_beats;
  logic [3:0] width;

  always @(posedge clk) begin
    if (!rst_n) begin
      have_width = 0;
      in_prb = 0;
      prb_beats = 0;
    end else if (in_valid && in_ready) begin
      if (board.judging && !in_end) begin
        a_width_held: assert (!have_width || in_width == width)
          else board.fail($sformatf("%m: width %0d inside a section of width %0d", in_width, width));
        a_prb_first: assert (in_prb_first == !in_prb)
          else board.fail($sformatf("%m: in_prb_first is %0d %s a PRB", in_prb_first, in_prb ? "inside" : "outside"));
        a_prb_beats: assert (prb_beats < BEATS)
          else board.fail($sformatf("%m: a PRB of more than %0d beats", BEATS));
      end
      have_width = !in_end;
      width = in_width;
      in_prb = !in_end && !in_prb_last;
      prb_beats = (in_end || in_prb_last) ? 0 : prb_beats + 1;
    end
  end

endmodule

// The frame path takes a new Ethernet header only while no section lies
// between the read buffer and the egress FIFO.
module fhr_ethernet_load_checks (
  input logic clk,
  input logic rst_n,
  input logic eth_load,
  input logic collect_done,
  input logic collect_started,
  input logic emit_valid,
  input logic shift_valid,
  input logic round_valid,
  input logic out_valid
);

  import fhr_scoreboard_pkg::*;

  always @(posedge clk) begin
    if (rst_n && eth_load && board.judging)
      a_path_empty: assert (!collect_done && !collect_started && !emit_valid && !shift_valid && !round_valid && !out_valid)
        else board.fail($sformatf("%m: Ethernet header taken with the compressor holding data (collect %0d%0d, emit %0d)",
                                  collect_done, collect_started, emit_valid));
  end

endmodule

// Time in the port domain. A load of the time moves the Gray code by many
// bits at once, so after every fall of core_time_valid the port domain must
// see its time invalid before the port time moves by more than four ticks.
module fhr_time_valid_checks (
  input logic        core_clk,
  input logic        core_time_valid,
  input logic        port_clk,
  input logic [31:0] port_time,
  input logic        port_time_valid
);

  import fhr_scoreboard_pkg::*;

  // Ticks that the time may advance in the port cycle after a rate-switch pause
  localparam int MAX_STEP = 4;

  bit          last_valid;
  bit          waiting;
  logic [31:0] fall_time;
  realtime     fall_ns;

  // note a fall while the port time is valid
  always @(posedge core_clk) begin
    if (last_valid && !core_time_valid && port_time_valid === 1'b1 && !waiting) begin
      waiting = 1;
      fall_time = port_time;
      fall_ns = $realtime;
    end
    last_valid = core_time_valid;
  end

  // Judge at the falling edge, once the rising edge has moved the time, so
  // that a failure is reported before the crossing's own assertion of the
  // time step stops the simulation at the next rising edge.
  always @(negedge port_clk) begin
    if (port_time_valid !== 1'b1) begin
      waiting = 0;
    end else if (waiting) begin
      if (board.judging)
        a_loss_seen: assert (port_time - fall_time <= 32'(MAX_STEP))
          else board.fail($sformatf("%m: core_time_valid fell at %0t, and the port time moved from %08h to %08h before its valid was seen low",
                                    fall_ns, fall_time, port_time));
      if (port_time - fall_time > 32'(MAX_STEP)) waiting = 0;
    end
  end

endmodule

bind fhr_late_count_sync fhr_late_count_checks u_late_count_checks (
  .port_clk(port_clk),
  .port_rst_n(port_rst_n),
  .request(request),
  .acknowledge_seen(acknowledge_seen),
  .hold(hold)
);

bind fhr_gate fhr_gate_stream_checks u_stream_checks (
  .clk(clk),
  .rst_n(rst_n),
  .head_valid(head_valid),
  .head_ready(head_ready),
  .head_desc(head_desc),
  .head_data(head_data),
  .head_keep(head_keep),
  .head_last(head_last),
  .head_abort(head_abort)
);

bind fhr_compressor fhr_compressor_width_checks #(
  .BEATS(BEATS)
) u_width_checks (
  .clk(clk),
  .rst_n(rst_n),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .in_end(in_end),
  .in_prb_first(in_prb_first),
  .in_prb_last(in_prb_last),
  .in_width(in_width)
);

bind fhr_port_core fhr_ethernet_load_checks u_ethernet_load_checks (
  .clk(clk),
  .rst_n(rst_n),
  .eth_load(eth_load),
  .collect_done(u_compressor.collect_done),
  .collect_started(u_compressor.collect_beats != '0),
  .emit_valid(u_compressor.emit_valid),
  .shift_valid(u_compressor.shift_valid),
  .round_valid(u_compressor.round_valid),
  .out_valid(u_compressor.out_valid)
);

bind fhr_port fhr_time_valid_checks u_time_valid_checks (
  .core_clk(core_clock),
  .core_time_valid(core_time_valid),
  .port_clk(port_clock),
  .port_time(port_time),
  .port_time_valid(port_time_valid)
);
