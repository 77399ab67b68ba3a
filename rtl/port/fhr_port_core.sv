// Port partition, core side

module fhr_port_core #(
  parameter int RE_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         ring_rd_valid,
  output logic [7:0]   ring_rd_addr,
  input  logic [511:0] ring_rd_data,
  input  logic         ring_wr_valid,
  input  logic [1:0]   ring_wr_kind,
  input  logic [2:0]   ring_wr_eaxc,
  input  logic         ring_wr_first,
  input  logic         ring_wr_last,
  input  logic [31:0]  ring_wr_time,
  output logic         ring_free_valid,
  output logic [2:0]   ring_free_eaxc,
  output logic         ring_free_first,
  output logic         ring_free_reset,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rerror,
  input  logic [7:0]   cfg_eaxc_enable,
  input  logic [31:0]  core_time,
  input  logic         core_time_valid,
  input  logic         port_rst_core_n,
  input  logic [31:0]  late_count,
  input  logic         sent_valid,
  input  logic [2:0]   sent_eaxc,
  output logic         rate_select,
  output logic [31:0]  time_q,
  output logic         time_valid_q,
  output logic         fifo_wr_valid,
  input  logic         fifo_wr_ready,
  output logic         fifo_wr_desc,
  output logic [63:0]  fifo_wr_data,
  output logic [7:0]   fifo_wr_keep,
  output logic         fifo_wr_last,
  output logic         fifo_wr_abort
);

  localparam int LANE_UNIT = (RE_PER_CYCLE % 4 == 0) ? 4 : ((RE_PER_CYCLE % 2 == 0) ? 2 : 1);
  localparam int LANE_STEPS = fhr_pkg::RE_PER_WORD / LANE_UNIT;
  localparam int COUNT_BITS = $clog2(RE_PER_CYCLE + 1);
  localparam int CHUNK_BITS = 8 + 32 * RE_PER_CYCLE;
  localparam int UNIT_BITS = (2 * LANE_UNIT < 8) ? 2 * LANE_UNIT : 8;
  localparam int LENGTH_BITS = $clog2(CHUNK_BITS / UNIT_BITS + 1);

  // boundary registers
  logic [7:0] eaxc_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eaxc_enable <= '0;
      time_valid_q <= 1'b0;
      time_q <= '0;
    end else begin
      eaxc_enable <= cfg_eaxc_enable;
      time_valid_q <= core_time_valid;
      time_q <= core_time;
    end
  end

  // registers
  logic            frame_start;
  logic [2:0]      frame_eaxc;
  logic            eth_load;
  logic            eth_changed;
  logic [47:0]     eth_dst;
  logic [47:0]     eth_src;
  logic [15:0]     vlan_tci;
  logic [15:0]     lead_time;
  logic [7:0][3:0] mantissa_width;
  logic [7:0][15:0] window_open;
  logic [7:0][15:0] window_close;
  logic [7:0][7:0] sequence_id;

  fhr_port_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_core_n(port_rst_core_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .cfg_rerror(cfg_rerror),
    .late_count(late_count),
    .sent_valid(sent_valid),
    .sent_eaxc(sent_eaxc),
    .frame_start(frame_start),
    .frame_eaxc(frame_eaxc),
    .eth_taken(eth_load),
    .eth_changed(eth_changed),
    .rate_select(rate_select),
    .eth_dst(eth_dst),
    .eth_src(eth_src),
    .vlan_tci(vlan_tci),
    .lead_time(lead_time),
    .mantissa_width(mantissa_width),
    .window_open(window_open),
    .window_close(window_close),
    .sequence_id(sequence_id)
  );

  // sections
  logic [7:0]       header_grant;
  logic [7:0]       lock_ring;
  logic [7:0]       lock_open;
  logic [7:0]       outstanding;
  logic [7:0]       buffer_outstanding;
  logic [7:0]       issue_outstanding;
  logic [7:0]       head_valid;
  logic [7:0][31:0] head_open;
  logic [7:0][16:0] head_length;
  logic [7:0][3:0]  head_width;
  logic [7:0][5:0]  head_rest;
  logic [7:0]       head_single;
  logic [7:0]       head_ended;
  logic [7:0]       head_aborted;
  logic [7:0]       head_changed;
  logic [7:0]       ring_clear;
  logic             lock_word;
  logic             lock_last;
  logic             lock_abort;
  logic             word_freed;
  logic [2:0]       word_freed_eaxc;
  logic             word_freed_first;
  logic             ring_writing;

  fhr_section_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_kind(ring_wr_kind),
    .ring_wr_eaxc(ring_wr_eaxc),
    .ring_wr_first(ring_wr_first),
    .ring_wr_last(ring_wr_last),
    .ring_wr_time(ring_wr_time),
    .window_open(window_open),
    .window_close(window_close),
    .mantissa_width(mantissa_width),
    .eaxc_enable(eaxc_enable),
    .header_grant(header_grant),
    .lock_ring(lock_ring),
    .lock_open(lock_open),
    .outstanding(outstanding),
    .head_valid(head_valid),
    .head_open(head_open),
    .head_length(head_length),
    .head_width(head_width),
    .head_rest(head_rest),
    .head_single(head_single),
    .head_ended(head_ended),
    .head_aborted(head_aborted),
    .head_changed(head_changed),
    .ring_clear(ring_clear),
    .lock_word(lock_word),
    .lock_last(lock_last),
    .lock_abort(lock_abort),
    .word_freed(word_freed),
    .word_freed_eaxc(word_freed_eaxc),
    .word_freed_first(word_freed_first),
    .ring_free_valid(ring_free_valid),
    .ring_free_eaxc(ring_free_eaxc),
    .ring_free_first(ring_free_first),
    .ring_free_reset(ring_free_reset),
    .ring_writing(ring_writing)
  );

  // scheduler
  logic        credit_return;
  logic        credits_full;
  logic        issue_valid;
  logic        issue_token;
  logic        issue_first;
  logic        issue_last;
  logic [1:0]  issue_slot;
  logic [31:0] issue_open;
  logic [16:0] issue_length;
  logic [3:0]  issue_width;

  fhr_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .core_time(time_q),
    .core_time_valid(time_valid_q),
    .lead_time(lead_time),
    .eaxc_enable(eaxc_enable),
    .header_hold(eth_changed),
    .head_valid(head_valid),
    .head_open(head_open),
    .head_length(head_length),
    .head_width(head_width),
    .head_rest(head_rest),
    .head_single(head_single),
    .head_ended(head_ended),
    .head_aborted(head_aborted),
    .head_changed(head_changed),
    .ring_clear(ring_clear),
    .lock_word(lock_word),
    .lock_last(lock_last),
    .lock_abort(lock_abort),
    .ring_writing(ring_writing),
    .header_grant(header_grant),
    .lock_ring(lock_ring),
    .lock_open(lock_open),
    .credit_return(credit_return),
    .credits_full(credits_full),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_addr(ring_rd_addr),
    .issue_valid(issue_valid),
    .issue_token(issue_token),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_slot(issue_slot),
    .issue_open(issue_open),
    .issue_length(issue_length),
    .issue_width(issue_width)
  );

  // reads in flight, per ring
  always_comb begin
    issue_outstanding = '0;
    if (ring_rd_valid) begin
      issue_outstanding[ring_rd_addr[7:5]] = 1'b1;
    end
  end

  assign outstanding = issue_outstanding | buffer_outstanding;

  // read buffer
  logic                       head_entry_valid;
  logic                       head_entry_first;
  logic                       head_entry_token;
  logic                       head_entry_last;
  logic [2:0]                 head_entry_eaxc;
  logic [31:0]                head_entry_open;
  logic [16:0]                head_entry_length;
  logic [3:0]                 head_entry_width;
  logic [15:0]                head_entry_pcid;
  logic [63:0]                head_entry_headers;
  logic [LANE_STEPS-1:0]      lane_select;
  logic [32*RE_PER_CYCLE-1:0] head_lanes;

  fhr_read_buffer #(
    .RE_PER_CYCLE(RE_PER_CYCLE)
  ) u_read_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .issue_valid(issue_valid),
    .issue_token(issue_token),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_eaxc(ring_rd_addr[7:5]),
    .issue_slot(issue_slot),
    .issue_open(issue_open),
    .issue_length(issue_length),
    .issue_width(issue_width),
    .ring_rd_data(ring_rd_data),
    .outstanding(buffer_outstanding),
    .word_freed(word_freed),
    .word_freed_eaxc(word_freed_eaxc),
    .word_freed_first(word_freed_first),
    .head_valid(head_entry_valid),
    .head_first(head_entry_first),
    .head_token(head_entry_token),
    .head_last(head_entry_last),
    .head_eaxc(head_entry_eaxc),
    .head_open(head_entry_open),
    .head_length(head_entry_length),
    .head_width(head_entry_width),
    .head_pcid(head_entry_pcid),
    .head_headers(head_entry_headers),
    .lane_select(lane_select),
    .head_lanes(head_lanes),
    .pop(credit_return)
  );

  // section reader
  logic                       header_free;
  logic                       header_load;
  logic [8:0]                 header_prbs;
  logic                       beat_valid;
  logic                       beat_end;
  logic                       beat_abort;
  logic [32*RE_PER_CYCLE-1:0] beat_data;
  logic [COUNT_BITS-1:0]      beat_count;
  logic                       beat_prb_first;
  logic                       beat_prb_last;
  logic [3:0]                 beat_width;
  logic                       beat_ready;
  logic                       reader_busy;

  fhr_section_reader #(
    .RE_PER_CYCLE(RE_PER_CYCLE)
  ) u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_entry_valid),
    .head_first(head_entry_first),
    .head_token(head_entry_token),
    .head_last(head_entry_last),
    .head_width(head_entry_width),
    .head_prb_count(head_entry_headers[63:56]),
    .head_lanes(head_lanes),
    .lane_select(lane_select),
    .pop(credit_return),
    .header_free(header_free),
    .header_load(header_load),
    .header_prbs(header_prbs),
    .beat_valid(beat_valid),
    .beat_end(beat_end),
    .beat_abort(beat_abort),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_prb_first(beat_prb_first),
    .beat_prb_last(beat_prb_last),
    .beat_width(beat_width),
    .beat_ready(beat_ready),
    .busy(reader_busy)
  );

  // header builder
  logic        header_ready;
  logic [63:0] window_entry;
  logic [1:0]  header_index;
  logic [63:0] header_beat;
  logic [31:0] header_tail;
  logic        header_done;

  fhr_header_builder u_header (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(header_load),
    .header_pcid(head_entry_pcid),
    .header_fields(head_entry_headers),
    .header_open(head_entry_open),
    .header_length(head_entry_length),
    .header_width(head_entry_width),
    .header_eaxc(head_entry_eaxc),
    .header_prbs(header_prbs),
    .sequence_id(sequence_id),
    .eth_load(eth_load),
    .eth_dst(eth_dst),
    .eth_src(eth_src),
    .vlan_tci(vlan_tci),
    .free(header_free),
    .ready(header_ready),
    .window_entry(window_entry),
    .beat_index(header_index),
    .beat(header_beat),
    .tail(header_tail),
    .frame_eaxc(frame_eaxc),
    .done(header_done)
  );

  // compressor
  logic                   chunk_valid;
  logic                   chunk_end;
  logic                   chunk_abort;
  logic [CHUNK_BITS-1:0]  chunk_bits;
  logic [LENGTH_BITS-1:0] chunk_length;
  logic                   chunk_ready;
  logic                   compressor_busy;

  fhr_compressor #(
    .RE_PER_CYCLE(RE_PER_CYCLE)
  ) u_compressor (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(beat_valid),
    .in_end(beat_end),
    .in_abort(beat_abort),
    .in_data(beat_data),
    .in_count(beat_count),
    .in_prb_first(beat_prb_first),
    .in_prb_last(beat_prb_last),
    .in_width(beat_width),
    .in_ready(beat_ready),
    .out_valid(chunk_valid),
    .out_end(chunk_end),
    .out_abort(chunk_abort),
    .out_bits(chunk_bits),
    .out_length(chunk_length),
    .out_ready(chunk_ready),
    .busy(compressor_busy)
  );

  // packer
  logic packer_busy;

  fhr_packer #(
    .RE_PER_CYCLE(RE_PER_CYCLE)
  ) u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .header_ready(header_ready),
    .window_entry(window_entry),
    .window_eaxc(frame_eaxc),
    .header_index(header_index),
    .header_beat(header_beat),
    .header_tail(header_tail),
    .header_done(header_done),
    .frame_start(frame_start),
    .chunk_valid(chunk_valid),
    .chunk_end(chunk_end),
    .chunk_abort(chunk_abort),
    .chunk_bits(chunk_bits),
    .chunk_length(chunk_length),
    .chunk_ready(chunk_ready),
    .fifo_wr_valid(fifo_wr_valid),
    .fifo_wr_ready(fifo_wr_ready),
    .fifo_wr_desc(fifo_wr_desc),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_keep(fifo_wr_keep),
    .fifo_wr_last(fifo_wr_last),
    .fifo_wr_abort(fifo_wr_abort),
    .busy(packer_busy)
  );

  // Take a new Ethernet header only when no section is between the rings and
  // the FIFO. The scheduler holds back new sections until then.
  assign eth_load = eth_changed && credits_full && !reader_busy && header_free && !compressor_busy && !packer_busy;

endmodule
