// Glitch-free rate clock mux

module fhr_clock_mux_rate (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic rst_n,
  input  logic select_slow,
  output logic clk_out
);

  logic fast_rst_n;
  logic slow_rst_n;
  logic fast_enable;
  logic slow_enable;
  logic fast_enable_next;
  logic slow_enable_next;
  logic fast_enable_seen;
  logic slow_enable_seen;
  logic fast_clk_gated;
  logic slow_clk_gated;

  fhr_reset_sync u_fast_reset (
    .clk(clk_fast),
    .arst_n(rst_n),
    .rst_n(fast_rst_n)
  );

  fhr_reset_sync u_slow_reset (
    .clk(clk_slow),
    .arst_n(rst_n),
    .rst_n(slow_rst_n)
  );

  // Each side enables itself only after the other side's enable has been
  // seen low in its own clock, so the output never carries both clocks.
  fhr_sync_bit u_slow_seen (
    .clk(clk_fast),
    .rst_n(fast_rst_n),
    .d(slow_enable),
    .q(slow_enable_seen)
  );

  fhr_sync_bit u_fast_seen (
    .clk(clk_slow),
    .rst_n(slow_rst_n),
    .d(fast_enable),
    .q(fast_enable_seen)
  );

  fhr_sync_bit #(.WIDTH(1), .STAGES(2)) u_fast_select (
    .clk(clk_fast),
    .rst_n(fast_rst_n),
    .d(~select_slow),
    .q(fast_enable_next)
  );

  fhr_sync_bit #(.WIDTH(1), .STAGES(2)) u_slow_select (
    .clk(clk_slow),
    .rst_n(slow_rst_n),
    .d(select_slow),
    .q(slow_enable_next)
  );

  // enable registers
  always_ff @(posedge clk_fast or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_enable <= 1'b0;
    end else begin
      fast_enable <= fast_enable_next & ~slow_enable_seen;
    end
  end

  always_ff @(posedge clk_slow or negedge slow_rst_n) begin
    if (!slow_rst_n) begin
      slow_enable <= 1'b0;
    end else begin
      slow_enable <= slow_enable_next & ~fast_enable_seen;
    end
  end

  // gate and merge
  fhr_clock_gate u_fast_gate (
    .clk_in(clk_fast),
    .enable(fast_enable),
    .test_enable(1'b0),
    .clk_out(fast_clk_gated)
  );

  fhr_clock_gate u_slow_gate (
    .clk_in(clk_slow),
    .enable(slow_enable),
    .test_enable(1'b0),
    .clk_out(slow_clk_gated)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A(fast_clk_gated),
    .B(slow_clk_gated),
    .Y(clk_out)
  );

endmodule
