// Rules and checks of the compressor's busy proof

// Head of the read buffer as the section reader takes it. A header entry is
// taken only between sections, a word or an abort token only inside one,
// and the token is always the last entry of its section. An entry that is
// offered and not taken stays as it is. PROVE asserts these rules on the
// scheduler and read buffer, and otherwise assumes them for the reader.
module fhr_head_stream_rules #(
  parameter bit PROVE = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic head_valid,
  input logic head_first,
  input logic head_token,
  input logic head_last,
  input logic pop
);

  logic       started = 1'b0;
  logic       in_section;
  logic       held;
  logic [2:0] held_flags;
  logic       rules_met;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      in_section <= 1'b0;
      held <= 1'b0;
    end else begin
      if (pop) begin
        in_section <= head_first ? !head_last : (in_section && !head_last);
      end
      held <= head_valid && !pop;
      held_flags <= {head_first, head_token, head_last};
    end
  end

  always @(*) begin
    rules_met = 1'b1;
    if (held && !(head_valid && {head_first, head_token, head_last} == held_flags)) begin
      rules_met = 1'b0;
    end
    if (pop && head_first == in_section) begin
      rules_met = 1'b0;
    end
    if (pop && !head_first && head_token && !head_last) begin
      rules_met = 1'b0;
    end
  end

  always @(*) begin
    if (!started) assume (!rst_n);
    assume (!test_mode);
    if (started && rst_n) begin
      if (PROVE) begin
        assert (rules_met);
      end else begin
        assume (rules_met);
      end
    end
  end

endmodule

// Beats that the section reader offers the compressor: every beat of a
// section carries the section's width, and a PRB's beats run from the one
// with in_prb_first to the one with in_prb_last, at most as many as the
// collect stage holds. These are the rules of the compressor's miters.
module fhr_compressor_input_rules #(
  parameter  int RE_PER_CYCLE = 2,
  parameter  bit PROVE = 1'b1,
  localparam int LANE_UNIT = (RE_PER_CYCLE % 4 == 0) ? 4 : ((RE_PER_CYCLE % 2 == 0) ? 2 : 1),
  localparam bit SPLIT_BEATS = (RE_PER_CYCLE / LANE_UNIT) != 1,
  localparam int BEATS = SPLIT_BEATS ? (12 + RE_PER_CYCLE - 1) / RE_PER_CYCLE + 1 : 12 / RE_PER_CYCLE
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

  logic       started = 1'b0;
  logic       have_width;
  logic [3:0] width;
  logic       in_prb;
  logic [4:0] prb_beats;
  logic       rules_met;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      have_width <= 1'b0;
      in_prb <= 1'b0;
      prb_beats <= '0;
    end else if (in_valid && in_ready) begin
      have_width <= !in_end;
      width <= in_width;
      in_prb <= !in_end && !in_prb_last;
      prb_beats <= (in_end || in_prb_last) ? 5'd0 : prb_beats + 5'd1;
    end
  end

  always @(*) begin
    rules_met = 1'b1;
    if (in_valid && !in_end) begin
      if (have_width && in_width != width) begin
        rules_met = 1'b0;
      end
      if (in_prb_first == in_prb) begin
        rules_met = 1'b0;
      end
      if (prb_beats >= 5'(BEATS)) begin
        rules_met = 1'b0;
      end
    end
  end

  always @(*) begin
    if (started && rst_n) begin
      if (PROVE) begin
        assert (rules_met);
      end else begin
        assume (rules_met);
      end
    end
  end

endmodule

// The port core consults the compressor's busy only in its Ethernet header
// load, together with the other terms of that load.
module fhr_compressor_empty_checks (
  input logic clk,
  input logic consulted,
  input logic collect_done,
  input logic collect_started,
  input logic emit_valid
);

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (started && consulted) assert (!collect_done && !collect_started && !emit_valid);
  end

endmodule

`ifdef FHR_COMPRESSOR_EMPTY
bind fhr_port_core fhr_head_stream_rules #(
  .PROVE(1'b0)
) u_stream_rules (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .head_valid(head_entry_valid),
  .head_first(head_entry_first),
  .head_token(head_entry_token),
  .head_last(head_entry_last),
  .pop(credit_return)
);

bind fhr_port_core fhr_compressor_empty_checks u_empty_checks (
  .clk(clk),
  .consulted(eth_changed && credits_full && !reader_busy && header_free && !packer_busy),
  .collect_done(u_compressor.collect_done),
  .collect_started(u_compressor.collect_beats != '0),
  .emit_valid(u_compressor.emit_valid)
);
`elsif FHR_HEAD_STREAM
bind fhr_port_core fhr_head_stream_rules #(
  .PROVE(1'b1)
) u_stream_rules (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .head_valid(head_entry_valid),
  .head_first(head_entry_first),
  .head_token(head_entry_token),
  .head_last(head_entry_last),
  .pop(credit_return)
);

bind fhr_port_core fhr_compressor_input_rules #(
  .RE_PER_CYCLE(RE_PER_CYCLE),
  .PROVE(1'b1)
) u_input_rules (
  .clk(clk),
  .rst_n(rst_n),
  .in_valid(beat_valid),
  .in_ready(beat_ready),
  .in_end(beat_end),
  .in_prb_first(beat_prb_first),
  .in_prb_last(beat_prb_last),
  .in_width(beat_width)
);
`endif
