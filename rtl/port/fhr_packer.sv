// Frame packer

module fhr_packer #(
  parameter  int RE_PER_CYCLE = 2,
  localparam int LANE_UNIT = (RE_PER_CYCLE % 4 == 0) ? 4 : ((RE_PER_CYCLE % 2 == 0) ? 2 : 1),
  localparam int CHUNK_BITS = 8 + 32 * RE_PER_CYCLE,
  localparam int UNIT_BITS = (2 * LANE_UNIT < 8) ? 2 * LANE_UNIT : 8,
  localparam int LENGTH_BITS = $clog2(CHUNK_BITS / UNIT_BITS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   header_ready,
  input  logic [63:0]            window_entry,
  input  logic [2:0]             window_eaxc,
  output logic [1:0]             header_index,
  input  logic [63:0]            header_beat,
  input  logic [31:0]            header_tail,
  output logic                   header_done,
  output logic                   frame_start,
  input  logic                   chunk_valid,
  input  logic                   chunk_end,
  input  logic                   chunk_abort,
  input  logic [CHUNK_BITS-1:0]  chunk_bits,
  input  logic [LENGTH_BITS-1:0] chunk_length,
  output logic                   chunk_ready,
  output logic                   fifo_wr_valid,
  input  logic                   fifo_wr_ready,
  output logic                   fifo_wr_desc,
  output logic [63:0]            fifo_wr_data,
  output logic [7:0]             fifo_wr_keep,
  output logic                   fifo_wr_last,
  output logic                   fifo_wr_abort,
  output logic                   busy
);

  // The accumulator holds up to one chunk past two words, so a chunk can be
  // taken in the same cycle as a word leaves.
  localparam int ACC_BITS = 64 + CHUNK_BITS;
  localparam int WIDE_BITS = 128 + CHUNK_BITS;
  localparam int FILL_BITS = $clog2(ACC_BITS / UNIT_BITS + 1);
  localparam int WORD_UNITS = 64 / UNIT_BITS;
  localparam int APPEND_UNITS = 128 / UNIT_BITS;
  localparam int UNIT_SHIFT = $clog2(UNIT_BITS);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    DATA
  } state_t;

  state_t                 state;
  logic                   ending;
  logic [ACC_BITS-1:0]    accumulator;
  logic [FILL_BITS-1:0]   fill;
  logic [WIDE_BITS-1:0]   placed;
  logic [WIDE_BITS-1:0]   merged;

  logic [1:0]  queue_count;
  logic        space;
  logic        push;
  logic        pop;
  logic        push_desc;
  logic [63:0] push_data;
  logic [7:0]  push_keep;
  logic        push_last;
  logic        push_abort;
  logic        second_desc;
  logic [63:0] second_data;
  logic [7:0]  second_keep;
  logic        second_last;
  logic        second_abort;

  logic        word_fire;
  logic        final_word;
  logic        abort_fire;
  logic        append;
  logic [3:0]  final_bytes;
  logic [63:0] word_bits;

  assign space = queue_count != 2'd2;

  // place the chunk behind the bits already held
  assign placed = {chunk_bits, 128'b0} >> {fill, UNIT_SHIFT'(0)};
  assign merged = {accumulator, 64'b0} | (append ? placed : '0);

  assign final_word = ending && fill <= FILL_BITS'(WORD_UNITS);
  assign final_bytes = 4'(({fill, UNIT_SHIFT'(0)}) >> 3);
  assign word_bits = accumulator[ACC_BITS-1 -: 64];

  // frame sequence
  always_comb begin
    push = 1'b0;
    push_desc = 1'b0;
    push_data = '0;
    push_keep = '0;
    push_last = 1'b0;
    push_abort = 1'b0;
    chunk_ready = 1'b0;
    append = 1'b0;
    word_fire = 1'b0;
    abort_fire = 1'b0;
    frame_start = 1'b0;
    header_done = 1'b0;
    case (state)
      IDLE: begin
        if (header_ready && space) begin
          push = 1'b1;
          push_desc = 1'b1;
          push_data = window_entry;
          push_keep = {5'b0, window_eaxc};
          frame_start = 1'b1;
        end
      end
      HEADER: begin
        if (space) begin
          push = 1'b1;
          push_data = header_beat;
          push_keep = 8'hFF;
          header_done = header_index == 2'd3;
        end
      end
      DATA: begin
        if (chunk_valid && chunk_end && chunk_abort && !ending) begin
          abort_fire = space;
          chunk_ready = space;
          push = space;
          push_last = 1'b1;
          push_abort = 1'b1;
        end else begin
          word_fire = space && (fill > FILL_BITS'(WORD_UNITS) || (ending && fill != '0));
          if (word_fire) begin
            push = 1'b1;
            for (int k = 0; k < 8; k++) begin
              push_data[8*k +: 8] = word_bits[63-8*k -: 8];
            end
            push_last = final_word;
            push_keep = final_word ? 8'((9'd1 << final_bytes) - 9'd1) : 8'hFF;
          end
          if (chunk_valid && !ending) begin
            if (chunk_end) begin
              chunk_ready = 1'b1;
            end else begin
              chunk_ready = fill <= FILL_BITS'(WORD_UNITS) || (fill <= FILL_BITS'(APPEND_UNITS) && word_fire);
              append = chunk_ready;
            end
          end
        end
      end
      default: ;
    endcase
  end

  // accumulator and state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ending <= 1'b0;
      fill <= '0;
      header_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (push) begin
            state <= HEADER;
            header_index <= '0;
          end
        end
        HEADER: begin
          if (push) begin
            header_index <= header_index + 2'd1;
            if (header_done) begin
              state <= DATA;
              fill <= FILL_BITS'(32 / UNIT_BITS);
            end
          end
        end
        DATA: begin
          if (abort_fire || (word_fire && final_word)) begin
            state <= IDLE;
            ending <= 1'b0;
            fill <= '0;
          end else begin
            if (chunk_valid && chunk_ready && chunk_end) begin
              ending <= 1'b1;
            end
            fill <= fill + (append ? FILL_BITS'(chunk_length) : '0) - (word_fire ? FILL_BITS'(WORD_UNITS) : '0);
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && header_done) begin
      accumulator <= {header_tail, {(ACC_BITS - 32){1'b0}}};
    end else if (state == DATA) begin
      if (word_fire) begin
        accumulator <= merged[WIDE_BITS-65 -: ACC_BITS];
      end else begin
        accumulator <= merged[WIDE_BITS-1 -: ACC_BITS];
      end
    end
  end

  assign busy = state != IDLE;

  // Two-entry output queue. The FIFO's ready only picks between two values
  // prepared from the queue's own state, so it reaches no further than a mux.
  assign pop = fifo_wr_valid && fifo_wr_ready;

  logic        head_from_push;
  logic        second_from_push;
  logic [1:0]  count_held;
  logic [1:0]  count_popped;

  assign head_from_push = push && queue_count == 2'd0;
  assign second_from_push = push && queue_count == 2'd1;
  assign count_held = queue_count + 2'(push);
  assign count_popped = queue_count + 2'(push) - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      fifo_wr_valid <= 1'b0;
      fifo_wr_desc <= 1'b0;
      fifo_wr_keep <= '0;
      fifo_wr_last <= 1'b0;
      fifo_wr_abort <= 1'b0;
    end else if (pop) begin
      queue_count <= count_popped;
      fifo_wr_valid <= count_popped != 2'd0;
      fifo_wr_desc <= second_from_push ? push_desc : second_desc;
      fifo_wr_keep <= second_from_push ? push_keep : second_keep;
      fifo_wr_last <= second_from_push ? push_last : second_last;
      fifo_wr_abort <= second_from_push ? push_abort : second_abort;
    end else begin
      queue_count <= count_held;
      fifo_wr_valid <= count_held != 2'd0;
      if (head_from_push) begin
        fifo_wr_desc <= push_desc;
        fifo_wr_keep <= push_keep;
        fifo_wr_last <= push_last;
        fifo_wr_abort <= push_abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fifo_wr_data <= second_from_push ? push_data : second_data;
    end else if (head_from_push) begin
      fifo_wr_data <= push_data;
    end
    if (second_from_push && !pop) begin
      second_data <= push_data;
      second_desc <= push_desc;
      second_keep <= push_keep;
      second_last <= push_last;
      second_abort <= push_abort;
    end
  end

endmodule
