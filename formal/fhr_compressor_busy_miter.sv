// Compressor against its busy mutant where busy is read

module fhr_compressor_busy_miter #(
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
  input logic                       out_ready,
  input logic                       consulted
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

  fhr_compressor #(
    .RE_PER_CYCLE(RE_PER_CYCLE)
  ) u_design (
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

  fhr_compressor_mutant #(
    .RE_PER_CYCLE(RE_PER_CYCLE)
  ) u_mutant (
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

  fhr_compressor_input_rules #(
    .RE_PER_CYCLE(RE_PER_CYCLE),
    .PROVE(1'b0)
  ) u_input_rules (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(design_in_ready),
    .in_end(in_end),
    .in_prb_first(in_prb_first),
    .in_prb_last(in_prb_last),
    .in_width(in_width)
  );

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // The port core reads busy only in its Ethernet header load, where the
  // other terms of the load are consulted, and the collect and emit stages
  // are then empty (task empty). The reader's rules above are proven in task
  // stream. The planted task drops the empty stages.
  always @(*) begin
    if (!started) assume (!rst_n);
    assume (!test_mode);
`ifndef FHR_BUSY_ANYWHERE
    if (started && consulted) assume (!u_design.collect_done && u_design.collect_beats == '0 && !u_design.emit_valid);
`endif
  end

  // Flags are compared while a chunk is valid and bits and length for a data
  // chunk, as the packer reads them, and busy where the load reads it.
  always @(*) begin
    if (started) begin
      assert (design_in_ready == mutant_in_ready);
      assert (design_valid == mutant_valid);
      assert (!consulted || design_busy == mutant_busy);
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
