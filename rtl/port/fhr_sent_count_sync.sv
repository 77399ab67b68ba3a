// Sent frame counts into the core domain

module fhr_sent_count_sync (
  input  logic       port_clk,
  input  logic       port_rst_n,
  input  logic       frame_started,
  input  logic [2:0] frame_eaxc,
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       sent_valid,
  output logic [2:0] sent_eaxc
);

  logic [7:0][1:0] gray;
  logic [7:0][1:0] gray_seen;
  logic [7:0][1:0] gray_late;
  logic [7:0][1:0] gray_taken;
  logic [7:0]      pending;
  logic [7:0]      pick;
  logic [2:0]      pick_index;

  // next value of a two-bit Gray count
  function automatic logic [1:0] gray_next(input logic [1:0] value);
    return {value[0], ~value[1]};
  endfunction

  // port half

  // Each eAxC counts the frames that start on the egress in a Gray code of
  // two bits. Frames start at least five port cycles apart, so the core half
  // never falls more than one step behind.
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      gray <= '0;
    end else if (frame_started) begin
      gray[frame_eaxc] <= gray_next(gray[frame_eaxc]);
    end
  end

  // core half

  fhr_sync_bit #(.WIDTH(16)) u_gray_seen (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(gray),
    .q(gray_seen)
  );

  // One more stage, so that a count cleared by a port reset arrives after the
  // reset itself has reached core_rst_n.
  always_ff @(posedge core_clk) begin
    gray_late <= gray_seen;
  end

  // take one step of one eAxC a cycle, the lowest first
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      pending[e] = gray_late[e] != gray_taken[e];
    end
    pick = pending & (~pending + 8'd1);
    pick_index = '0;
    for (int e = 0; e < 8; e++) begin
      if (pick[e]) begin
        pick_index = 3'(e);
      end
    end
  end

  // Follow the port half without counting while either side is in reset,
  // because a reset clears the port half's counts.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gray_taken <= gray_late;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (pick[e]) begin
          gray_taken[e] <= gray_next(gray_taken[e]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= |pending;
    end
  end

  always_ff @(posedge core_clk) begin
    sent_eaxc <= pick_index;
  end

endmodule
