// Section scheduler

module fhr_scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      core_time,
  input  logic             core_time_valid,
  input  logic [15:0]      lead_time,
  input  logic [7:0]       eaxc_enable,
  input  logic             header_hold,
  input  logic [7:0]       head_valid,
  input  logic [7:0][31:0] head_open,
  input  logic [7:0][16:0] head_length,
  input  logic [7:0][3:0]  head_width,
  input  logic [7:0][5:0]  head_rest,
  input  logic [7:0]       head_single,
  input  logic [7:0]       head_ended,
  input  logic [7:0]       head_aborted,
  input  logic [7:0]       head_changed,
  input  logic [7:0]       ring_clear,
  input  logic             lock_word,
  input  logic             lock_last,
  input  logic             lock_abort,
  input  logic             ring_writing,
  output logic [7:0]       header_grant,
  output logic [7:0]       lock_ring,
  output logic [7:0]       lock_open,
  input  logic             credit_return,
  output logic             credits_full,
  output logic             ring_rd_valid,
  output logic [7:0]       ring_rd_addr,
  output logic             issue_valid,
  output logic             issue_token,
  output logic             issue_first,
  output logic             issue_last,
  output logic [1:0]       issue_slot,
  output logic [31:0]      issue_open,
  output logic [16:0]      issue_length,
  output logic [3:0]       issue_width
);

  import fhr_pkg::*;

  localparam int RINGS = EAXC_PER_PORT;

  logic [31:0]      time_limit;
  logic             time_limit_valid;
  logic             limit_carry;
  logic [15:0]      limit_high;
  logic [RINGS-1:0] time_ok;
  logic [RINGS-1:0] margin_borrow;
  logic [RINGS-1:0] margin_negative;

  logic [RINGS-1:0] dirty;
  logic [RINGS-1:0] ready;
  logic [RINGS-1:0] pick;
  logic             compare_valid;
  logic [RINGS-1:0] compare_ring;
  logic [31:0]      compare_open;
  logic [31:0]      picked_open;
  logic [31:0]      difference [RINGS];
  logic [RINGS-1:0] opens_earlier;
  logic [RINGS-1:1] equal;
  logic [RINGS-1:0][RINGS-1:0] precedes;
  logic             earlier [RINGS][RINGS];

  logic             rebuild_pending;
  logic [RINGS-1:0] eligible;
  logic [RINGS-1:0] wins;
  logic [2:0]       credits;
  logic             credit_ok;
  logic             lock_active;
  logic [5:0]       lock_words;
  logic             lock_ended;
  logic             lock_aborted;
  logic             lock_has_word;
  logic             lock_final_word;
  logic             word_grant;
  logic             token_grant;
  logic             any_grant;
  logic [RINGS-1:0] issue_ring;
  logic [RINGS-1:0] advance;
  logic [4:0]       read_pointer [RINGS];
  logic [4:0]       issue_word;
  logic [2:0]       issue_eaxc;
  logic [1:0]       next_slot;

  logic [31:0]      granted_open;
  logic [16:0]      granted_length;
  logic [3:0]       granted_width;
  logic [5:0]       granted_rest;
  logic             granted_ended;
  logic             granted_aborted;
  logic             granted_single;

  // carry out of x + y over the low width bits
  // Build the carry as a prefix tree. Synthesis maps a plain add or compare of
  // this width as a ripple chain, which misses the 1 GHz grade.
  function automatic logic carry_out(input logic [31:0] x, input logic [31:0] y, input int width);
    logic [31:0] carry;
    logic [31:0] propagate;
    carry = x & y;
    propagate = x | y;
    for (int span = 1; span < width; span = span * 2) begin
      for (int low = 0; low + span < width; low = low + 2 * span) begin
        carry[low] = carry[low + span] | (propagate[low + span] & carry[low]);
        propagate[low] = propagate[low + span] & propagate[low];
      end
    end
    return carry[0];
  endfunction

  // Compare the head opening with core_time plus the lead, so that one
  // adder serves all eight rings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_limit_valid <= 1'b0;
    end else begin
      time_limit_valid <= core_time_valid;
    end
  end

  // add the lead, selecting the upper half by the carry
  always_comb begin
    limit_carry = carry_out({16'b0, core_time[15:0]}, {16'b0, lead_time}, 16);
    limit_high = limit_carry ? core_time[31:16] + 16'd1 : core_time[31:16];
  end

  always_ff @(posedge clk) begin
    time_limit <= {limit_high, core_time[15:0] + lead_time};
  end

  // A head is due when time_limit - head_open is not negative, modulo 2^32.
  // The borrow out of the low 31 bits is the carry of ~time_limit + head_open.
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      margin_borrow[r] = carry_out({1'b0, ~time_limit[30:0]}, {1'b0, head_open[r][30:0]}, 31);
      margin_negative[r] = time_limit[31] ^ head_open[r][31] ^ margin_borrow[r];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_ok <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        time_ok[r] <= time_limit_valid && !margin_negative[r];
      end
    end
  end

  // pick the lowest changed head
  assign pick = dirty & (~dirty + 8'd1);

  always_comb begin
    picked_open = '0;
    for (int r = 0; r < RINGS; r++) begin
      picked_open = picked_open | (head_open[r] & {32{pick[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
      compare_valid <= 1'b0;
      compare_ring <= '0;
    end else begin
      dirty <= (dirty & ~pick) | head_changed;
      compare_valid <= |dirty;
      compare_ring <= pick;
    end
  end

  always_ff @(posedge clk) begin
    compare_open <= picked_open;
  end

  // compare the picked head with every other head
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      difference[r] = compare_open - head_open[r];
      opens_earlier[r] = difference[r][31];
    end
    for (int r = 1; r < RINGS; r++) begin
      equal[r] = compare_open == head_open[r];
    end
  end

  // precedence matrix, one register for each pair
  for (genvar i = 0; i < RINGS; i++) begin : g_row
    for (genvar j = 0; j < RINGS; j++) begin : g_column
      if (i < j) begin : g_pair
        always_ff @(posedge clk) begin
          if (compare_valid && compare_ring[i]) begin
            earlier[i][j] <= opens_earlier[j] || equal[j];
          end else if (compare_valid && compare_ring[j]) begin
            earlier[i][j] <= !opens_earlier[i];
          end
        end

        assign precedes[i][j] = earlier[i][j];
      end else if (i > j) begin : g_mirror
        assign precedes[i][j] = !earlier[j][i];
      end else begin : g_self
        assign precedes[i][j] = 1'b1;
      end
    end
  end

  // A head may win only after its row of the matrix has been written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (head_changed[r]) begin
          ready[r] <= 1'b0;
        end else if (compare_valid && compare_ring[r] && !dirty[r]) begin
          ready[r] <= 1'b1;
        end
      end
    end
  end

  // grant
  assign eligible = head_valid & ready & time_ok & eaxc_enable & {RINGS{!header_hold}};

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      wins[r] = eligible[r];
      for (int j = 0; j < RINGS; j++) begin
        if (j != r) begin
          wins[r] = wins[r] && (!eligible[j] || precedes[r][j]);
        end
      end
    end
  end

  assign credit_ok = credits != 3'd0;
  assign lock_active = |lock_ring;
  assign lock_has_word = lock_words != 6'd0;
  assign lock_final_word = lock_ended && lock_words == 6'd1;
  assign lock_open = lock_ring & {RINGS{!lock_ended && !lock_aborted}};

  // Hold every header grant while a row of the matrix is being rebuilt.
  // Otherwise a short section can end its lock before the next head of its
  // ring is ready, and a head that opens later wins in its place.
  assign rebuild_pending = (|dirty) || compare_valid;
  assign header_grant = wins & {RINGS{credit_ok && !lock_active && !ring_writing && !rebuild_pending}};
  assign word_grant = credit_ok && lock_active && lock_has_word && !ring_writing;
  assign token_grant = credit_ok && lock_active && !lock_has_word && lock_aborted;
  assign any_grant = (|header_grant) || word_grant || token_grant;
  assign issue_ring = lock_active ? lock_ring : header_grant;
  assign advance = header_grant | (lock_ring & {RINGS{word_grant}});

  // granted head
  always_comb begin
    granted_open = '0;
    granted_length = '0;
    granted_width = '0;
    granted_rest = '0;
    granted_ended = 1'b0;
    granted_aborted = 1'b0;
    granted_single = 1'b0;
    for (int r = 0; r < RINGS; r++) begin
      granted_open = granted_open | (head_open[r] & {32{header_grant[r]}});
      granted_length = granted_length | (head_length[r] & {17{header_grant[r]}});
      granted_width = granted_width | (head_width[r] & {4{header_grant[r]}});
      granted_rest = granted_rest | (head_rest[r] & {6{header_grant[r]}});
      granted_ended = granted_ended | (head_ended[r] & header_grant[r]);
      granted_aborted = granted_aborted | (head_aborted[r] & header_grant[r]);
      granted_single = granted_single | (head_single[r] & header_grant[r]);
    end
  end

  // section lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_ring <= '0;
      lock_words <= '0;
      lock_ended <= 1'b0;
      lock_aborted <= 1'b0;
    end else if (!lock_active) begin
      lock_ring <= header_grant & ~head_single;
      lock_words <= granted_rest;
      lock_ended <= granted_ended;
      lock_aborted <= granted_aborted;
    end else begin
      lock_words <= lock_words - 6'(word_grant) + 6'(lock_word);
      if (lock_last) begin
        lock_ended <= 1'b1;
      end
      if (lock_abort) begin
        lock_aborted <= 1'b1;
      end
      if ((word_grant && lock_final_word) || token_grant) begin
        lock_ring <= '0;
      end
    end
  end

  // read pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RINGS; r++) begin
        read_pointer[r] <= '0;
      end
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (ring_clear[r]) begin
          read_pointer[r] <= '0;
        end else if (advance[r]) begin
          read_pointer[r] <= read_pointer[r] + 5'd1;
        end
      end
    end
  end

  always_comb begin
    issue_word = '0;
    issue_eaxc = '0;
    for (int r = 0; r < RINGS; r++) begin
      issue_word = issue_word | (read_pointer[r] & {5{issue_ring[r]}});
      if (issue_ring[r]) begin
        issue_eaxc = issue_eaxc | 3'(r);
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(READ_CREDITS);
    end else begin
      credits <= credits - 3'(any_grant) + 3'(credit_return);
    end
  end

  assign credits_full = credits == 3'(READ_CREDITS);

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rd_valid <= 1'b0;
      ring_rd_addr <= '0;
      issue_valid <= 1'b0;
      issue_token <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_slot <= '0;
      next_slot <= '0;
    end else begin
      ring_rd_valid <= (|header_grant) || word_grant;
      ring_rd_addr <= {issue_eaxc, issue_word};
      issue_valid <= any_grant;
      issue_token <= token_grant;
      issue_first <= |header_grant;
      issue_last <= (|header_grant) ? granted_single : (token_grant || lock_final_word);
      issue_slot <= next_slot;
      next_slot <= next_slot + 2'(any_grant);
    end
  end

  always_ff @(posedge clk) begin
    issue_open <= granted_open;
    issue_length <= granted_length;
    issue_width <= granted_width;
  end

endmodule
