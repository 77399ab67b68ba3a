// Timing unit

module fhr_time_unit (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        time_clk,
  input  logic        time_rst_n,
  input  logic        time_ref_valid,
  input  logic [31:0] time_ref_symbol,
  output logic [31:0] core_time,
  output logic        core_time_valid
);

  logic crossing_rst_n;
  logic time_reset_n;
  logic core_reset_n;

  // Either reset clears both halves of the crossing, so the tick count and
  // its synchronized copy always restart together.
  assign crossing_rst_n = core_rst_n & time_rst_n;

  fhr_reset_sync u_time_reset (
    .clk(time_clk),
    .arst_n(crossing_rst_n),
    .rst_n(time_reset_n)
  );

  fhr_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(crossing_rst_n),
    .rst_n(core_reset_n)
  );

  // time domain
  logic        reference_valid;
  logic [31:0] reference_symbol;
  logic [31:0] count;
  logic [31:0] count_next;
  logic [31:0] count_gray;
  logic [31:0] offset;
  logic        offset_sent;
  logic        request;
  logic        acknowledge_seen;

  // register the reference inputs
  always_ff @(posedge time_clk) begin
    if (!time_reset_n) begin
      reference_valid <= 1'b0;
    end else begin
      reference_valid <= time_ref_valid;
    end
  end

  always_ff @(posedge time_clk) begin
    reference_symbol <= time_ref_symbol;
  end

  // count ticks and keep a Gray copy for the core
  assign count_next = count + 32'd1;

  always_ff @(posedge time_clk) begin
    if (!time_reset_n) begin
      count <= '0;
      count_gray <= '0;
    end else begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // Capture the offset once each time the reference becomes valid, and hold
  // it while the request is up.
  always_ff @(posedge time_clk) begin
    if (!time_reset_n) begin
      offset_sent <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!reference_valid) begin
        offset_sent <= 1'b0;
      end else if (!offset_sent && !request && !acknowledge_seen) begin
        offset_sent <= 1'b1;
        request <= 1'b1;
      end
      if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge time_clk) begin
    if (reference_valid && !offset_sent && !request && !acknowledge_seen) begin
      offset <= reference_symbol - count;
    end
  end

  // core domain
  logic [31:0] count_gray_core;
  logic [31:0] count_core;
  logic        reference_valid_core;
  logic        request_core;
  logic        acknowledge;
  logic [31:0] offset_core;
  logic        time_valid;

  fhr_sync_bit #(.WIDTH(32)) u_count_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(count_gray),
    .q(count_gray_core)
  );

  fhr_sync_bit u_valid_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(reference_valid),
    .q(reference_valid_core)
  );

  fhr_sync_bit u_request_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(request),
    .q(request_core)
  );

  fhr_sync_bit u_acknowledge_sync (
    .clk(time_clk),
    .rst_n(time_reset_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Convert the count back to binary in two steps. The five XOR levels do not
  // fit one 1 GHz cycle, so the shifts by 1, 2 and 4 are registered in
  // count_partial and the shifts by 8 and 16 follow it.
  logic [31:0] count_partial_next;
  logic [31:0] count_partial;
  logic [31:0] count_binary;

  always_comb begin
    count_partial_next = count_gray_core;
    for (int shift = 1; shift < 8; shift = shift * 2) begin
      count_partial_next = count_partial_next ^ (count_partial_next >> shift);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_partial <= '0;
    end else begin
      count_partial <= count_partial_next;
    end
  end

  always_comb begin
    count_binary = count_partial;
    for (int shift = 8; shift < 32; shift = shift * 2) begin
      count_binary = count_binary ^ (count_binary >> shift);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_core <= '0;
    end else begin
      count_core <= count_binary;
    end
  end

  // acknowledge, and mark the time valid
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      acknowledge <= request_core;
      if (!reference_valid_core) begin
        time_valid <= 1'b0;
      end else if (request_core && !acknowledge) begin
        time_valid <= 1'b1;
      end
    end
  end

  // The offset is steady for the whole request, so it is sampled directly
  // once the synchronized request is seen. The load and the valid flag wait
  // one cycle more, to match the count's extra decode stage.
  logic offset_load;
  logic time_valid_late;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      offset_load <= 1'b0;
      time_valid_late <= 1'b0;
    end else begin
      offset_load <= request_core && !acknowledge && !time_valid;
      time_valid_late <= time_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (offset_load) begin
      offset_core <= offset;
    end
  end

  // add the offset
  always_ff @(posedge core_clk) begin
    core_time <= count_core + offset_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_time_valid <= 1'b0;
    end else begin
      core_time_valid <= time_valid_late;
    end
  end

  // The raw reset also disables the check, because the synchronizer output
  // is only cleared by the first core_clk edge after a start in reset.
  count_step: assert property (
    @(posedge core_clk) disable iff (!crossing_rst_n || !core_reset_n)
    (count_core - $past(count_core)) inside {32'd0, 32'd1}
  );

endmodule
