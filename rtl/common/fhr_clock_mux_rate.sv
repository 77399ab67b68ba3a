// Glitch-free rate clock mux

module fhr_clock_mux_rate (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic select_slow,
  output logic clk_out,
  output logic restart
);

  // Fast cycles of a partition reset after which the slow clock has stopped
  localparam int SLOW_STOP_CYCLES = 12;

  logic fast_rst_n;
  logic fast_core_rst_n;
  logic fast_select_slow;
  logic slow_acknowledge_seen;
  logic want_slow;
  logic grant_slow;
  logic fast_enable;
  logic fast_reset_slow;
  logic [SLOW_STOP_CYCLES-1:0] partition_reset_cycles;
  logic slow_stopped;
  logic slow_rst_n;
  logic slow_granted;
  logic slow_hold;
  logic slow_enable;
  logic slow_acknowledge;
  logic fast_clk_gated;
  logic slow_clk_gated;
  logic [1:0] fast_enable_seen;
  logic [1:0] slow_enable_seen;
  logic fast_restart;
  logic slow_restart;

  // The resets reach the mux only through synchronizers, and no flop here has
  // an asynchronous reset, so a port running at 25G keeps its clock through a
  // reset.
  fhr_sync_bit u_fast_reset (
    .clk(clk_fast),
    .rst_n(1'b1),
    .d(rst_n),
    .q(fast_rst_n)
  );

  fhr_sync_bit u_fast_core_reset (
    .clk(clk_fast),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(fast_core_rst_n)
  );

  fhr_sync_bit u_slow_reset (
    .clk(clk_slow),
    .rst_n(1'b1),
    .d(rst_n),
    .q(slow_rst_n)
  );

  // fast side
  fhr_sync_bit u_fast_select (
    .clk(clk_fast),
    .rst_n(1'b1),
    .d(select_slow),
    .q(fast_select_slow)
  );

  fhr_sync_bit u_acknowledge_seen (
    .clk(clk_fast),
    .rst_n(1'b1),
    .d(slow_acknowledge),
    .q(slow_acknowledge_seen)
  );

  assign want_slow = fast_select_slow & fast_rst_n;

  // A grant is dropped only after the slow side has acknowledged it, so no
  // grant is in flight when the fast clock starts, however the select moves.
  // A running fast clock ignores the acknowledge because no grant has been
  // raised since it started. A reset at 10G stops the fast clock whatever
  // its state, since stopping it can never cut a pulse short.
  assign fast_reset_slow = ~fast_rst_n & fast_select_slow;

  // Count the cycles of a partition reset, port and core together
  always_ff @(posedge clk_fast) begin
    partition_reset_cycles <= {partition_reset_cycles[SLOW_STOP_CYCLES-2:0], ~fast_rst_n & ~fast_core_rst_n};
  end

  // A partition reset, port and core together as at power-up, selects the
  // fast clock from any start state without the handshake. The slow side
  // stops its clock at most 28.8 ns after the reset is asserted, even when
  // its synchronizer takes an extra edge, and the fast enable is set 35.8 to
  // 41 ns after it, inside the 50 ns minimum. A port reset alone keeps the
  // handshake, so a port at 10G stays stopped until that reset ends.
  assign slow_stopped = &partition_reset_cycles;

  always_ff @(posedge clk_fast) begin
    if (slow_stopped) begin
      grant_slow <= 1'b0;
      fast_enable <= 1'b1;
    end else begin
      if (grant_slow) begin
        grant_slow <= want_slow | ~slow_acknowledge_seen;
      end else begin
        grant_slow <= want_slow & ~slow_acknowledge_seen;
      end
      fast_enable <= ~want_slow & ~grant_slow & ~fast_reset_slow & (fast_enable | ~slow_acknowledge_seen);
    end
  end

  // slow side
  fhr_sync_bit u_grant_seen (
    .clk(clk_slow),
    .rst_n(1'b1),
    .d(grant_slow),
    .q(slow_granted)
  );

  // A reset stops the slow clock from the edge at which it is seen and holds
  // it off until the grant is seen low. The held side acknowledges as if
  // granted from that same edge: a grant that falls in that cycle must not
  // drop the acknowledge, or the fast side would start its clock inside a
  // port reset at 10G.
  always_ff @(posedge clk_slow) begin
    slow_hold <= ~slow_rst_n | (slow_hold & slow_granted);
    slow_enable <= slow_granted & ~slow_hold & slow_rst_n;
    slow_acknowledge <= slow_granted | slow_hold | ~slow_rst_n;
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

  // Restart mark
  // An enable that rises at an edge of its clock lets the next edge through,
  // so each half marks the first two output edges after its enable rises:
  // the first two edges after every pause of the output, whether a rate
  // switch or a reset stopped it. Each half's mark changes only at edges of
  // its own clock while the output runs that clock or is stopped, and stays
  // low while the other half drives the output.
  always_ff @(posedge clk_fast) begin
    fast_enable_seen <= {fast_enable_seen[0], fast_enable};
  end

  always_ff @(posedge clk_slow) begin
    slow_enable_seen <= {slow_enable_seen[0], slow_enable};
  end

  assign fast_restart = fast_enable & ~fast_enable_seen[1];
  assign slow_restart = slow_enable & ~slow_enable_seen[1];

  OR2x2_ASAP7_75t_R u_restart_merge (
    .A(fast_restart),
    .B(slow_restart),
    .Y(restart)
  );

  // check that a half's mark stays low while the other half drives the output
  property fast_mark_apart;
    @(posedge clk_slow) disable iff (!rst_n || !core_rst_n)
      slow_enable |-> !fast_restart;
  endproperty

  property slow_mark_apart;
    @(posedge clk_fast) disable iff (!rst_n || !core_rst_n)
      fast_enable |-> !slow_restart;
  endproperty

  assert property (fast_mark_apart);
  assert property (slow_mark_apart);

endmodule
