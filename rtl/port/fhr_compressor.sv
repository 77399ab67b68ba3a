// Block floating point compressor

module fhr_compressor #(
  parameter  int RE_PER_CYCLE = 2,
  localparam int LANE_UNIT = (RE_PER_CYCLE % 4 == 0) ? 4 : ((RE_PER_CYCLE % 2 == 0) ? 2 : 1),
  localparam int COUNT_BITS = $clog2(RE_PER_CYCLE + 1),
  localparam int CHUNK_BITS = 8 + 32 * RE_PER_CYCLE,
  localparam int UNIT_BITS = (2 * LANE_UNIT < 8) ? 2 * LANE_UNIT : 8,
  localparam int LENGTH_BITS = $clog2(CHUNK_BITS / UNIT_BITS + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       in_valid,
  input  logic                       in_end,
  input  logic                       in_abort,
  input  logic [32*RE_PER_CYCLE-1:0] in_data,
  input  logic [COUNT_BITS-1:0]      in_count,
  input  logic                       in_prb_first,
  input  logic                       in_prb_last,
  input  logic [3:0]                 in_width,
  output logic                       in_ready,
  output logic                       out_valid,
  output logic                       out_end,
  output logic                       out_abort,
  output logic [CHUNK_BITS-1:0]      out_bits,
  output logic [LENGTH_BITS-1:0]     out_length,
  input  logic                       out_ready,
  output logic                       busy
);

  localparam int VALUES = 2 * RE_PER_CYCLE;
  localparam int BEAT_BITS = 32 * RE_PER_CYCLE;
  localparam bit SPLIT_BEATS = (RE_PER_CYCLE / LANE_UNIT) != 1;
  localparam int BEATS = SPLIT_BEATS ? (12 + RE_PER_CYCLE - 1) / RE_PER_CYCLE + 1 : 12 / RE_PER_CYCLE;
  localparam int INDEX_BITS = $clog2(BEATS + 1);
  localparam int UNIT_SHIFT = $clog2(UNIT_BITS);

  logic stall;
  logic move;

  // collect stage
  logic                  collect_done;
  logic                  collect_end;
  logic                  collect_abort;
  logic [INDEX_BITS-1:0] collect_beats;
  logic [14:0]           collect_or;
  logic [3:0]            collect_width;
  logic [BEAT_BITS-1:0]  collect_data  [BEATS];
  logic [COUNT_BITS-1:0] collect_count [BEATS];
  logic [14:0]           beat_or;
  logic                  accept;
  logic [INDEX_BITS-1:0] write_index;
  logic [4:0]            bit_length;
  logic [4:0]            width_value;
  logic [4:0]            exponent_raw;
  logic [3:0]            exponent;

  // emit stage
  logic                  emit_valid;
  logic                  emit_end;
  logic                  emit_abort;
  logic [INDEX_BITS-1:0] emit_beats;
  logic [INDEX_BITS-1:0] emit_index;
  logic [3:0]            emit_exponent;
  logic [3:0]            emit_width;
  logic [BEAT_BITS-1:0]  emit_data  [BEATS];
  logic [COUNT_BITS-1:0] emit_count [BEATS];
  logic                  emit_final;
  logic                  emit_free;
  logic                  emit_take;
  logic [BEAT_BITS-1:0]  emit_beat;

  // shift stage
  logic                  shift_valid;
  logic                  shift_end;
  logic                  shift_abort;
  logic                  shift_first;
  logic [COUNT_BITS-1:0] shift_count;
  logic [3:0]            shift_exponent;
  logic [3:0]            shift_width;
  logic [16:0]           shift_value [VALUES];
  logic [16:0]           shift_low;
  logic [15:0]           shift_top;

  // rounding stage
  logic                  round_valid;
  logic                  round_end;
  logic                  round_abort;
  logic                  round_first;
  logic [COUNT_BITS-1:0] round_count;
  logic [3:0]            round_exponent;
  logic [3:0]            round_width;
  logic [15:0]           round_select;
  logic [15:0]           mantissa [VALUES];
  logic [16:0]           rounded [VALUES];
  logic [VALUES-1:0]     overflow;
  logic [15:0]           saturated [VALUES];

  // pack stage
  logic [BEAT_BITS-1:0]  packed_bits;
  logic [4:0]            round_width_value;
  logic [7:0]            mantissa_bits;

  assign stall = out_valid && !out_ready;
  assign move = !stall;

  // The OR of the magnitudes has the bit length of their largest, so the
  // exponent needs no compare.
  always_comb begin
    beat_or = '0;
    for (int j = 0; j < VALUES; j++) begin
      if (in_data[16*j+15]) begin
        beat_or = beat_or | ~in_data[16*j +: 15];
      end else begin
        beat_or = beat_or | in_data[16*j +: 15];
      end
    end
  end

  // A PRB waits in the collect stage until its last beat has been seen. It
  // then moves as a whole to the emit stage, which may still hold the PRB
  // before it.
  assign emit_final = emit_end || emit_index == emit_beats - INDEX_BITS'(1);
  assign emit_free = !emit_valid || (emit_final && move);
  assign emit_take = collect_done && emit_free;
  assign in_ready = !collect_done || emit_take;
  assign accept = in_valid && in_ready;
  assign write_index = in_prb_first ? '0 : collect_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_done <= 1'b0;
      collect_end <= 1'b0;
      collect_abort <= 1'b0;
      collect_beats <= '0;
    end else begin
      if (emit_take) begin
        collect_done <= 1'b0;
        collect_end <= 1'b0;
        collect_abort <= 1'b0;
        collect_beats <= '0;
      end
      if (accept && in_end) begin
        collect_done <= 1'b1;
        collect_end <= 1'b1;
        collect_abort <= in_abort;
        collect_beats <= '0;
      end else if (accept) begin
        collect_beats <= write_index + INDEX_BITS'(1);
        if (in_prb_last) begin
          collect_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !in_end) begin
      collect_or <= in_prb_first ? beat_or : (collect_or | beat_or);
      collect_width <= in_width;
    end
  end

  for (genvar b = 0; b < BEATS; b++) begin : g_collect
    logic                  collect_enable;
    logic                  collect_clk;
    logic [BEAT_BITS-1:0]  data_q;
    logic [COUNT_BITS-1:0] count_q;

    assign collect_enable = accept && !in_end && write_index == INDEX_BITS'(b);

    fhr_clock_gate u_gate (
      .clk_in(clk),
      .enable(collect_enable),
      .test_enable(test_mode),
      .clk_out(collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      data_q <= in_data;
      count_q <= in_count;
    end

    assign collect_data[b] = data_q;
    assign collect_count[b] = count_q;
  end

  // exponent of the collected PRB
  always_comb begin
    bit_length = '0;
    for (int i = 0; i < 15; i++) begin
      if (collect_or[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  end

  assign width_value = (collect_width == 4'd0) ? 5'd16 : {1'b0, collect_width};
  assign exponent_raw = bit_length + 5'd1 - width_value;
  assign exponent = exponent_raw[4] ? 4'd0 : exponent_raw[3:0];

  // emit stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_index <= '0;
    end else if (emit_take) begin
      emit_valid <= 1'b1;
      emit_index <= '0;
    end else if (emit_valid && move) begin
      if (emit_final) begin
        emit_valid <= 1'b0;
      end
      emit_index <= emit_index + INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (emit_take) begin
      emit_end <= collect_end;
      emit_abort <= collect_abort;
      emit_beats <= collect_beats;
      emit_exponent <= exponent;
      emit_width <= collect_width;
    end
  end

  logic emit_clk;

  fhr_clock_gate u_emit_gate (
    .clk_in(clk),
    .enable(emit_take),
    .test_enable(test_mode),
    .clk_out(emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    for (int b = 0; b < BEATS; b++) begin
      emit_data[b] <= collect_data[b];
      emit_count[b] <= collect_count[b];
    end
  end

  // beat of the emitted PRB
  always_comb begin
    emit_beat = '0;
    for (int b = 0; b < BEATS; b++) begin
      emit_beat = emit_beat | (emit_data[b] & {BEAT_BITS{emit_index == INDEX_BITS'(b)}});
    end
  end

  // Shift first and round after: ((2v >>> e) + 1) >>> 1 equals
  // (v + 2^(e-1)) >>> e for e > 0 and gives v for e = 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else if (move) begin
      shift_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      shift_end <= emit_end;
      shift_abort <= emit_abort;
      shift_first <= emit_index == '0;
      shift_count <= emit_count[0];
      for (int b = 0; b < BEATS; b++) begin
        if (emit_index == INDEX_BITS'(b)) begin
          shift_count <= emit_count[b];
        end
      end
      shift_exponent <= emit_exponent;
      shift_width <= emit_width;
      for (int i = 0; i < 17; i++) begin
        shift_low[i] <= (emit_width == 4'd0) ? (i < 16) : (i < int'(emit_width));
      end
      for (int i = 0; i < 16; i++) begin
        shift_top[i] <= (emit_width == 4'd0) ? (i == 15) : (i == int'(emit_width) - 1);
      end
      for (int j = 0; j < VALUES; j++) begin
        shift_value[j] <= 17'($signed({emit_beat[16*j +: 16], 1'b0}) >>> emit_exponent);
      end
    end
  end

  // Round and saturate. The exponent comes from the PRB's own largest
  // magnitude, so a value can only overflow upwards, and only to exactly
  // 2^(W-1). The shifted value is then exactly 2^W - 1, with all its low W
  // bits set, which is checked beside the increment.
  always_comb begin
    for (int j = 0; j < VALUES; j++) begin
      rounded[j] = 17'($signed(shift_value[j] + 17'd1) >>> 1);
      overflow[j] = !shift_value[j][16] && ((shift_value[j] | ~shift_low) == '1);
      for (int i = 0; i < 16; i++) begin
        if (shift_top[i]) begin
          saturated[j][i] = rounded[j][i] && !overflow[j];
        end else begin
          saturated[j][i] = rounded[j][i] || overflow[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (move) begin
      round_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      round_end <= shift_end;
      round_abort <= shift_abort;
      round_first <= shift_first;
      round_count <= shift_count;
      round_exponent <= shift_exponent;
      round_width <= shift_width;
      for (int w = 1; w <= 16; w++) begin
        round_select[w-1] <= shift_width == 4'(w);
      end
      for (int j = 0; j < VALUES; j++) begin
        mantissa[j] <= saturated[j];
      end
    end
  end

  // Pack the mantissas MSB first. Every width has its own fixed wiring, so
  // the packing is one AND-OR over the sixteen widths.
  always_comb begin
    packed_bits = '0;
    for (int w = 1; w <= 16; w++) begin
      for (int j = 0; j < VALUES; j++) begin
        for (int b = 0; b < w; b++) begin
          packed_bits[BEAT_BITS-1-(j*w+b)] = packed_bits[BEAT_BITS-1-(j*w+b)] | (round_select[w-1] & mantissa[j][w-1-b]);
        end
      end
    end
  end

  assign round_width_value = (round_width == 4'd0) ? 5'd16 : {1'b0, round_width};
  assign mantissa_bits = 8'(2 * round_count * round_width_value);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_end <= round_end;
      out_abort <= round_abort;
      if (round_first) begin
        out_bits <= {4'd0, round_exponent, packed_bits};
        out_length <= LENGTH_BITS'((mantissa_bits + 8'd8) >> UNIT_SHIFT);
      end else begin
        out_bits <= {packed_bits, 8'd0};
        out_length <= LENGTH_BITS'(mantissa_bits >> UNIT_SHIFT);
      end
    end
  end

  assign busy = collect_done || (collect_beats != '0) || emit_valid || shift_valid || round_valid || out_valid;

endmodule
