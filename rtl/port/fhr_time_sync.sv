// Core time into the port domain

module fhr_time_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] time_q,
  input  logic        time_valid_q,
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        port_restart,
  output logic [31:0] port_time,
  output logic        port_time_valid
);

  // The time counts as invalid from every pause of the port clock until it
  // has been sampled again, so while it stays valid it steps by zero or one
  // in each port cycle.
  localparam int MAX_STEP = 1;

  logic [31:0] core_gray;
  logic        core_valid;
  logic [31:0] port_gray;
  logic        port_valid_seen;
  logic [31:0] port_binary;
  logic [2:0]  valid_history;

  // core half

  // The Gray register loads only while the time is valid and is never reset,
  // so a reset or a loss of time drops the valid bit without moving the code.
  always_ff @(posedge core_clk) begin
    if (time_valid_q) begin
      core_gray <= time_q ^ (time_q >> 1);
    end
  end

  // The valid bit that crosses stays low until the time has been valid for
  // HOLD_CYCLES core cycles after its last load. A port clock that is being
  // switched into 10G pauses for up to 24.32 ns and then runs at 6.4 ns, so a
  // low time of 24.32 + 3 x 6.4 = 43.52 ns always reaches the port domain on
  // at least three edges, however short the loss of time was and wherever
  // the pause falls. 50 cycles are 50 ns at 1 GHz and 58.8 ns at 850 MHz.
  localparam int HOLD_CYCLES = 50;

  logic [5:0] hold_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !time_valid_q) begin
      hold_count <= '0;
      core_valid <= 1'b0;
    end else begin
      if (hold_count != 6'(HOLD_CYCLES)) begin
        hold_count <= hold_count + 6'd1;
      end
      core_valid <= (hold_count == 6'(HOLD_CYCLES));
    end
  end

  // port half

  fhr_sync_bit #(.WIDTH(33)) u_time_seen (
    .clk(port_clk),
    .rst_n(1'b1),
    .d({core_valid, core_gray}),
    .q({port_valid_seen, port_gray})
  );

  // convert back to binary by a prefix XOR from the top bit down
  always_comb begin
    port_binary = port_gray;
    for (int span = 1; span < 32; span *= 2) begin
      for (int i = 0; i + span < 32; i++) begin
        port_binary[i] = port_binary[i] ^ port_binary[i + span];
      end
    end
  end

  always_ff @(posedge port_clk) begin
    port_time <= port_binary;
  end

  // A load moves many Gray bits at once, so the time counts as valid only
  // after the synchronized valid has been high for three port cycles.
  // While the port clock is stopped nothing is sampled, so on the first two
  // edges after a pause both synchronizer stages still hold what they took
  // before it. port_restart marks those two edges: the time counts as invalid
  // on them, and the history starts again from the first sample taken after
  // the pause, so a loss of time inside the pause is never missed.
  always_ff @(posedge port_clk) begin
    if (!port_rst_n || !port_valid_seen || port_restart) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[1:0], 1'b1};
    end
  end

  assign port_time_valid = valid_history[2] & ~port_restart;

  // check the step of the port time while it stays valid
  property time_steps_forward;
    @(posedge port_clk) disable iff (!port_rst_n)
      port_time_valid && $past(port_time_valid) |-> (port_time - $past(port_time)) <= 32'(MAX_STEP);
  endproperty

  assert property (time_steps_forward);

endmodule
