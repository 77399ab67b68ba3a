// Section tracker

module fhr_section_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             ring_wr_valid,
  input  logic [1:0]       ring_wr_kind,
  input  logic [2:0]       ring_wr_eaxc,
  input  logic             ring_wr_first,
  input  logic             ring_wr_last,
  input  logic [31:0]      ring_wr_time,
  input  logic [7:0][15:0] window_open,
  input  logic [7:0][15:0] window_close,
  input  logic [7:0][3:0]  mantissa_width,
  input  logic [7:0]       eaxc_enable,
  input  logic [7:0]       header_grant,
  input  logic [7:0]       lock_ring,
  input  logic [7:0]       lock_open,
  input  logic [7:0]       outstanding,
  output logic [7:0]       head_valid,
  output logic [7:0][31:0] head_open,
  output logic [7:0][16:0] head_length,
  output logic [7:0][3:0]  head_width,
  output logic [7:0][5:0]  head_rest,
  output logic [7:0]       head_single,
  output logic [7:0]       head_ended,
  output logic [7:0]       head_aborted,
  output logic [7:0]       head_changed,
  output logic [7:0]       ring_clear,
  output logic             lock_word,
  output logic             lock_last,
  output logic             lock_abort,
  input  logic             word_freed,
  input  logic [2:0]       word_freed_eaxc,
  input  logic             word_freed_first,
  output logic             ring_free_valid,
  output logic [2:0]       ring_free_eaxc,
  output logic             ring_free_first,
  output logic             ring_free_reset,
  output logic             ring_writing
);

  import fhr_pkg::*;

  localparam int RINGS = EAXC_PER_PORT;
  localparam int DEPTH = SECTIONS_PER_RING;

  logic        notice_valid;
  logic [1:0]  notice_kind;
  logic [2:0]  notice_eaxc;
  logic        notice_first;
  logic        notice_last;
  logic [31:0] notice_time;

  logic        apply_valid;
  logic [1:0]  apply_kind;
  logic [2:0]  apply_eaxc;
  logic        apply_first;
  logic        apply_last;
  logic [31:0] apply_time;
  logic [15:0] apply_window_open;
  logic [15:0] apply_window_close;
  logic [3:0]  apply_width;

  logic [31:0] new_open;
  logic [16:0] new_length;
  logic [RINGS-1:0] apply_ring;
  logic [RINGS-1:0] push_section;
  logic [RINGS-1:0] add_word;
  logic [RINGS-1:0] cut_section;
  logic [RINGS-1:0] end_section;
  logic [RINGS-1:0] section_open;
  logic [RINGS-1:0] reset_pending;
  logic [RINGS-1:0] clear_ready;

  logic [RINGS-1:0][DEPTH-1:0]      entry_valid;
  logic [RINGS-1:0][DEPTH-1:0][5:0] entry_words;
  logic [RINGS-1:0][DEPTH-1:0]      entry_ended;
  logic [RINGS-1:0][DEPTH-1:0]      entry_aborted;
  logic [31:0] entry_open   [RINGS][DEPTH];
  logic [16:0] entry_length [RINGS][DEPTH];
  logic [3:0]  entry_width  [RINGS][DEPTH];

  // notice input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= ring_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_kind <= ring_wr_kind;
    notice_eaxc <= ring_wr_eaxc;
    notice_first <= ring_wr_first;
    notice_last <= ring_wr_last;
    notice_time <= ring_wr_time;
  end

  // A word notice shows that the column is writing a fragment. The scheduler
  // holds its reads meanwhile, because a read that meets a write pushes the
  // write back and stalls the whole ingest stream.
  assign ring_writing = notice_valid && notice_kind == NOTICE_WORD;

  // Look up the window table one cycle after the notice. A configuration
  // write in the same cycle as a notice therefore counts as the later one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= notice_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_kind <= notice_kind;
    apply_eaxc <= notice_eaxc;
    apply_first <= notice_first;
    apply_last <= notice_last;
    apply_time <= notice_time;
    apply_window_open <= window_open[notice_eaxc];
    apply_window_close <= window_close[notice_eaxc];
    apply_width <= mantissa_width[notice_eaxc];
  end

  // window of a new section
  assign new_open = apply_time - {16'b0, apply_window_open};
  assign new_length = {1'b0, apply_window_open} - {1'b0, apply_window_close};

  // classify the notice
  always_comb begin
    apply_ring = '0;
    if (apply_valid) begin
      apply_ring[apply_eaxc] = 1'b1;
    end
    for (int r = 0; r < RINGS; r++) begin
      push_section[r] = apply_ring[r] && apply_kind == NOTICE_WORD && apply_first;
      add_word[r] = apply_ring[r] && apply_kind == NOTICE_WORD && !apply_first && section_open[r];
      cut_section[r] = apply_ring[r] && section_open[r] && (apply_kind == NOTICE_ABORT || apply_kind == NOTICE_RING_RESET);
      end_section[r] = cut_section[r] || (add_word[r] && apply_last);
    end
  end

  // The section being read takes the notices of its own ring.
  assign lock_word = |(add_word & lock_open);
  assign lock_last = lock_word && apply_last;
  assign lock_abort = |(cut_section & lock_open);

  // open section and pending reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_open <= '0;
      reset_pending <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (ring_clear[r]) begin
          section_open[r] <= 1'b0;
          reset_pending[r] <= 1'b0;
        end else begin
          if (push_section[r]) begin
            section_open[r] <= !apply_last;
          end else if (end_section[r]) begin
            section_open[r] <= 1'b0;
          end
          if (apply_ring[r] && apply_kind == NOTICE_RING_RESET) begin
            reset_pending[r] <= 1'b1;
          end
        end
      end
    end
  end

  // Clear one ring at a time, in a cycle without a word notice on the free
  // channel. An open section of that ring was cut by the reset notice, so
  // the scheduler is never left waiting on it.
  always_comb begin
    clear_ready = reset_pending & ~eaxc_enable & ~outstanding & ~lock_ring;
    ring_clear = '0;
    if (!word_freed) begin
      for (int r = RINGS - 1; r >= 0; r--) begin
        if (clear_ready[r]) begin
          ring_clear = '0;
          ring_clear[r] = 1'b1;
        end
      end
    end
  end

  // free notices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free_valid <= 1'b0;
      ring_free_eaxc <= '0;
      ring_free_first <= 1'b0;
      ring_free_reset <= 1'b0;
    end else begin
      ring_free_valid <= word_freed || (|ring_clear);
      ring_free_first <= word_freed && word_freed_first;
      ring_free_reset <= !word_freed && (|ring_clear);
      if (word_freed) begin
        ring_free_eaxc <= word_freed_eaxc;
      end else begin
        ring_free_eaxc <= '0;
        for (int r = 0; r < RINGS; r++) begin
          if (ring_clear[r]) begin
            ring_free_eaxc <= 3'(r);
          end
        end
      end
    end
  end

  // Section queues, head in entry 0. A notice is applied first and the queue
  // shifts after it, so a ring keeps its turn while its words are noticed.
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic [DEPTH-1:0]      earlier_valid;
    logic [DEPTH-1:0]      later_valid;
    logic [DEPTH:0]        push_here;
    logic [DEPTH-1:0]      tail_here;
    logic [DEPTH-1:0]      updated_valid;
    logic [DEPTH-1:0][5:0] updated_words;
    logic [DEPTH-1:0]      updated_ended;
    logic [DEPTH-1:0]      updated_aborted;

    assign earlier_valid = {entry_valid[r][DEPTH-2:0], 1'b1};
    assign later_valid = {1'b0, entry_valid[r][DEPTH-1:1]};

    // apply the notice
    always_comb begin
      push_here[DEPTH] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        push_here[i] = push_section[r] && !entry_valid[r][i] && earlier_valid[i];
        tail_here[i] = entry_valid[r][i] && !later_valid[i];
        updated_valid[i] = entry_valid[r][i] || push_here[i];
        updated_words[i] = entry_words[r][i];
        updated_ended[i] = entry_ended[r][i];
        updated_aborted[i] = entry_aborted[r][i];
        if (push_here[i]) begin
          updated_words[i] = 6'd1;
          updated_ended[i] = apply_last;
          updated_aborted[i] = 1'b0;
        end else if (tail_here[i] && !lock_open[r]) begin
          if (add_word[r]) begin
            updated_words[i] = entry_words[r][i] + 6'd1;
            updated_ended[i] = apply_last;
          end
          if (cut_section[r]) begin
            updated_aborted[i] = 1'b1;
          end
        end
      end
    end

    // shift when the head is granted
    always_ff @(posedge clk) begin
      if (!rst_n || ring_clear[r]) begin
        entry_valid[r] <= '0;
        entry_words[r] <= '0;
        entry_ended[r] <= '0;
        entry_aborted[r] <= '0;
      end else if (header_grant[r]) begin
        entry_valid[r] <= {1'b0, updated_valid[DEPTH-1:1]};
        entry_words[r] <= {6'd0, updated_words[DEPTH-1:1]};
        entry_ended[r] <= {1'b0, updated_ended[DEPTH-1:1]};
        entry_aborted[r] <= {1'b0, updated_aborted[DEPTH-1:1]};
      end else begin
        entry_valid[r] <= updated_valid;
        entry_words[r] <= updated_words;
        entry_ended[r] <= updated_ended;
        entry_aborted[r] <= updated_aborted;
      end
    end

    // window and width, loaded on a new section or a shift
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        load;
      logic        entry_clk;
      logic [31:0] open_q;
      logic [16:0] length_q;
      logic [3:0]  width_q;

      fhr_clock_gate u_gate (
        .clk_in(clk),
        .enable(load),
        .test_enable(test_mode),
        .clk_out(entry_clk)
      );

      if (i == DEPTH - 1) begin : g_last
        assign load = push_here[i] && !header_grant[r];

        always_ff @(posedge entry_clk) begin
          open_q <= new_open;
          length_q <= new_length;
          width_q <= apply_width;
        end
      end else begin : g_inner
        logic take_new;

        assign load = header_grant[r] ? (later_valid[i] || push_here[i+1]) : push_here[i];
        assign take_new = header_grant[r] ? push_here[i+1] : 1'b1;

        always_ff @(posedge entry_clk) begin
          if (take_new) begin
            open_q <= new_open;
            length_q <= new_length;
            width_q <= apply_width;
          end else begin
            open_q <= entry_open[r][i+1];
            length_q <= entry_length[r][i+1];
            width_q <= entry_width[r][i+1];
          end
        end
      end

      assign entry_open[r][i] = open_q;
      assign entry_length[r][i] = length_q;
      assign entry_width[r][i] = width_q;
    end

    // Give the head with this cycle's notice applied. A push reaches entry 0
    // only in an empty ring, which cannot be granted in that cycle.
    assign head_valid[r] = entry_valid[r][0];
    assign head_open[r] = entry_open[r][0];
    assign head_length[r] = entry_length[r][0];
    assign head_width[r] = entry_width[r][0];
    assign head_rest[r] = (tail_here[0] && add_word[r] && !lock_open[r]) ? entry_words[r][0] : entry_words[r][0] - 6'd1;
    assign head_single[r] = updated_ended[0] && updated_words[0] == 6'd1;
    assign head_ended[r] = updated_ended[0];
    assign head_aborted[r] = updated_aborted[0];
    assign head_changed[r] = header_grant[r] || ring_clear[r] || push_here[0];
  end

endmodule
