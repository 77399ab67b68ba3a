// Section reader

module fhr_section_reader #(
  parameter  int RE_PER_CYCLE = 2,
  localparam int LANE_UNIT = (RE_PER_CYCLE % 4 == 0) ? 4 : ((RE_PER_CYCLE % 2 == 0) ? 2 : 1),
  localparam int LANE_STEPS = fhr_pkg::RE_PER_WORD / LANE_UNIT,
  localparam int COUNT_BITS = $clog2(RE_PER_CYCLE + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       head_valid,
  input  logic                       head_first,
  input  logic                       head_token,
  input  logic                       head_last,
  input  logic [3:0]                 head_width,
  input  logic [7:0]                 head_prb_count,
  input  logic [32*RE_PER_CYCLE-1:0] head_lanes,
  output logic [LANE_STEPS-1:0]      lane_select,
  output logic                       pop,
  input  logic                       header_free,
  output logic                       header_load,
  output logic [8:0]                 header_prbs,
  output logic                       beat_valid,
  output logic                       beat_end,
  output logic                       beat_abort,
  output logic [32*RE_PER_CYCLE-1:0] beat_data,
  output logic [COUNT_BITS-1:0]      beat_count,
  output logic                       beat_prb_first,
  output logic                       beat_prb_last,
  output logic [3:0]                 beat_width,
  input  logic                       beat_ready,
  output logic                       busy
);

  import fhr_pkg::*;

  localparam int STEP_UNITS = RE_PER_CYCLE / LANE_UNIT;
  localparam int WORD_UNITS = LANE_STEPS;
  localparam int PRB_UNITS = 12 / LANE_UNIT;
  localparam int LANE_BITS = $clog2(WORD_UNITS);
  localparam int PRB_BITS = $clog2(PRB_UNITS);

  logic                 frame_active;
  logic                 skipping;
  logic                 end_pending;
  logic                 end_abort;
  logic [3:0]           width;
  logic [8:0]           final_prb;
  logic [8:0]           prbs_done;
  logic [LANE_BITS-1:0] lane_unit;
  logic [PRB_BITS-1:0]  prb_unit;

  logic                 advance;
  logic                 take_header;
  logic                 take_token;
  logic                 take_word;
  logic                 emit_beat;
  logic [LANE_BITS:0]   lanes_left;
  logic [PRB_BITS:0]    prb_left;
  logic [LANE_BITS:0]   step_units;
  logic                 prb_first;
  logic                 prb_last;
  logic                 word_end;
  logic                 section_done;
  logic [32*RE_PER_CYCLE-1:0] lanes_kept;

  // PRB count of the new section, 273 for numPrbu 0
  assign header_prbs = (head_prb_count == 8'd0) ? 9'd273 : {1'b0, head_prb_count};

  assign advance = !beat_valid || beat_ready;
  assign take_header = advance && !end_pending && head_valid && head_first && header_free;
  assign take_token = advance && !end_pending && head_valid && !head_first && head_token;
  assign take_word = advance && !end_pending && head_valid && !head_first && !head_token;
  assign emit_beat = take_word && frame_active && !skipping;

  // beat size, cut at the end of a word or a PRB
  assign lanes_left = (LANE_BITS + 1)'(WORD_UNITS) - {1'b0, lane_unit};
  assign prb_left = (PRB_BITS + 1)'(PRB_UNITS) - {1'b0, prb_unit};

  if (STEP_UNITS == 1) begin : g_even
    assign step_units = 1;
  end else begin : g_split
    always_comb begin
      step_units = (LANE_BITS + 1)'(STEP_UNITS);
      if (lanes_left < step_units) begin
        step_units = lanes_left;
      end
      if ((LANE_BITS + 1)'(prb_left) < step_units) begin
        step_units = (LANE_BITS + 1)'(prb_left);
      end
    end
  end

  assign prb_first = prb_unit == '0;
  assign prb_last = prb_left == (PRB_BITS + 1)'(step_units);
  assign word_end = lanes_left == step_units;
  assign section_done = prb_last && prbs_done == final_prb;

  always_comb begin
    lane_select = '0;
    lane_select[lane_unit] = 1'b1;
  end

  // clear the lanes past a short beat
  always_comb begin
    lanes_kept = head_lanes;
    for (int lane = 0; lane < RE_PER_CYCLE; lane++) begin
      if (lane >= LANE_UNIT * int'(step_units)) begin
        lanes_kept[32*lane +: 32] = '0;
      end
    end
  end

  assign pop = take_header || take_token || (take_word && (!frame_active || skipping || word_end || section_done));
  assign header_load = take_header;
  assign busy = frame_active || end_pending || beat_valid;

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      skipping <= 1'b0;
      end_pending <= 1'b0;
      end_abort <= 1'b0;
      lane_unit <= '0;
      prb_unit <= '0;
      prbs_done <= '0;
    end else if (advance) begin
      if (end_pending) begin
        end_pending <= 1'b0;
        frame_active <= 1'b0;
      end else if (take_header) begin
        frame_active <= 1'b1;
        skipping <= 1'b0;
        lane_unit <= '0;
        prb_unit <= '0;
        prbs_done <= '0;
        if (head_last) begin
          end_pending <= 1'b1;
          end_abort <= 1'b1;
        end
      end else if (take_token) begin
        frame_active <= 1'b0;
      end else if (take_word && skipping && head_last) begin
        frame_active <= 1'b0;
      end else if (emit_beat) begin
        lane_unit <= word_end ? '0 : lane_unit + LANE_BITS'(step_units);
        prb_unit <= prb_last ? '0 : prb_unit + PRB_BITS'(step_units);
        if (prb_last) begin
          prbs_done <= prbs_done + 9'd1;
        end
        if (section_done) begin
          skipping <= 1'b1;
          lane_unit <= '0;
        end
        if ((word_end || section_done) && head_last) begin
          end_pending <= 1'b1;
          end_abort <= !section_done;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      width <= head_width;
      final_prb <= header_prbs - 9'd1;
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_end <= 1'b0;
      beat_abort <= 1'b0;
    end else if (advance) begin
      beat_valid <= end_pending || take_token || (take_word && skipping && head_last) || emit_beat;
      beat_end <= end_pending || take_token || (take_word && skipping && head_last);
      beat_abort <= end_pending ? end_abort : take_token;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_data <= lanes_kept;
      beat_count <= COUNT_BITS'(LANE_UNIT * int'(step_units));
      beat_prb_first <= prb_first;
      beat_prb_last <= prb_last;
      beat_width <= width;
    end
  end

endmodule
