// Compressor against a mutant of its width registers

// Both compressors are elaborated at RE_PER_CYCLE when they are read, so the
// instances below take no parameter.

module fhr_compressor_miter #(
  parameter int RE_PER_CYCLE = 4,
  localparam int COUNT_BITS = $clog2(RE_PER_CYCLE + 1),
  localparam int CHUNK_BITS = 8 + 32 * RE_PER_CYCLE,
  localparam int LANE_UNIT = (RE_PER_CYCLE % 4 == 0) ? 4 : ((RE_PER_CYCLE % 2 == 0) ? 2 : 1),
  localparam int UNIT_BITS = (2 * LANE_UNIT < 8) ? 2 * LANE_UNIT : 8,
  localparam int LENGTH_BITS = $clog2(CHUNK_BITS / UNIT_BITS + 1)
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic                       in_valid,
  input logic                       in_end,
  input logic                       in_abort,
  input logic [32*RE_PER_CYCLE-1:0] in_data,
  input logic [COUNT_BITS-1:0]      in_count,
  input logic                       in_prb_first,
  input logic                       in_prb_last,
  input logic [3:0]                 in_width,
  input logic                       out_ready
);

  logic                   design_in_ready;
  logic                   design_valid;
  logic                   design_end;
  logic                   design_abort;
  logic [CHUNK_BITS-1:0]  design_bits;
  logic [LENGTH_BITS-1:0] design_length;
  logic                   design_busy;
  logic                   mutant_in_ready;
  logic                   mutant_valid;
  logic                   mutant_end;
  logic                   mutant_abort;
  logic [CHUNK_BITS-1:0]  mutant_bits;
  logic [LENGTH_BITS-1:0] mutant_length;
  logic                   mutant_busy;

  fhr_compressor u_design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_end(in_end),
    .in_abort(in_abort),
    .in_data(in_data),
    .in_count(in_count),
    .in_prb_first(in_prb_first),
    .in_prb_last(in_prb_last),
    .in_width(in_width),
    .in_ready(design_in_ready),
    .out_valid(design_valid),
    .out_end(design_end),
    .out_abort(design_abort),
    .out_bits(design_bits),
    .out_length(design_length),
    .out_ready(out_ready),
    .busy(design_busy)
  );

  fhr_compressor_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_end(in_end),
    .in_abort(in_abort),
    .in_data(in_data),
    .in_count(in_count),
    .in_prb_first(in_prb_first),
    .in_prb_last(in_prb_last),
    .in_width(in_width),
    .in_ready(mutant_in_ready),
    .out_valid(mutant_valid),
    .out_end(mutant_end),
    .out_abort(mutant_abort),
    .out_bits(mutant_bits),
    .out_length(mutant_length),
    .out_ready(out_ready),
    .busy(mutant_busy)
  );

  // Section reader as the bench checks it: every beat of a section carries
  // the section's width, which changes only after an end beat, and a PRB's
  // beats run from the one with in_prb_first to the one with in_prb_last,
  // at most BEATS of them.
  localparam bit SPLIT_BEATS = (RE_PER_CYCLE / LANE_UNIT) != 1;
  localparam int BEATS = SPLIT_BEATS ? (12 + RE_PER_CYCLE - 1) / RE_PER_CYCLE + 1 : 12 / RE_PER_CYCLE;

  logic       started = 1'b0;
  logic       have_width;
  logic [3:0] width;
  logic       in_prb;
  logic [4:0] prb_beats;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      have_width <= 1'b0;
      in_prb <= 1'b0;
      prb_beats <= '0;
    end else if (in_valid && design_in_ready) begin
      have_width <= !in_end;
      width <= in_width;
      in_prb <= !in_end && !in_prb_last;
      prb_beats <= (in_end || in_prb_last) ? 5'd0 : prb_beats + 5'd1;
    end
  end

  always @(*) begin
    if (!started) assume (!rst_n);
    assume (!test_mode);
    if (started && rst_n && in_valid && !in_end) begin
      if (have_width) assume (in_width == width);
      assume (in_prb_first == !in_prb);
      assume (prb_beats < BEATS);
    end
  end

  // The packer reads a chunk's flags only while it is valid, and its bits
  // and length only for a data chunk, never for an end chunk.
  always @(*) begin
    if (started) begin
      assert (design_in_ready == mutant_in_ready);
      assert (design_valid == mutant_valid);
      assert (design_busy == mutant_busy);
      if (design_valid) begin
        assert (design_end == mutant_end);
        assert (design_abort == mutant_abort);
      end
      if (design_valid && !design_end) begin
        assert (design_bits == mutant_bits);
        assert (design_length == mutant_length);
      end
    end
  end

endmodule
