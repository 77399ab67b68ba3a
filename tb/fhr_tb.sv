// Lucerne-FHR top-level testbench

module fhr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fhr_frame_pkg::*;
  import fhr_scoreboard_pkg::*;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic time_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic port_clk_25[8];
  logic port_clk_10[8];
  logic core_rst_n = 1'b1;
  logic time_rst_n = 1'b1;
  logic port_rst_n[8];
  bit clocks_started = 0;
  realtime core_period = 1.176;
  realtime phase_core;
  realtime phase_time;
  realtime phase_scan;
  realtime phase_25[8];
  realtime phase_10[8];

  // Ingest and response
  logic [511:0] ingest_tdata;
  logic [63:0] ingest_tkeep;
  logic [18:0] ingest_tuser;
  logic ingest_tlast;
  logic ingest_tvalid;
  logic ingest_tready;
  logic [31:0] resp_tdata;
  logic [3:0] resp_tkeep;
  logic resp_tlast;
  logic resp_tvalid;
  logic resp_tready;

  // Time reference
  logic time_ref_valid = 1'b0;
  logic [31:0] time_ref_symbol = '0;
  logic [31:0] ref_count = '0;

  // Egress
  logic egress_clk[8];
  realtime egress_fall_ns[8];
  realtime pause_fall_ns[8];
  realtime pause_ns[8];
  logic [63:0] egress_tdata[8];
  logic [7:0] egress_tkeep[8];
  logic egress_tuser[8];
  logic egress_tlast[8];
  logic egress_tvalid[8];
  logic egress_tready[8];
  bit mac_ready_now[8];

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  fhr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .resp_tdata(resp_tdata),
    .resp_tkeep(resp_tkeep),
    .resp_tlast(resp_tlast),
    .resp_tvalid(resp_tvalid),
    .resp_tready(resp_tready),
    .time_clk(time_clk),
    .time_rst_n(time_rst_n),
    .time_ref_valid(time_ref_valid),
    .time_ref_symbol(time_ref_symbol),
    .port_clk_25_0(port_clk_25[0]),
    .port_clk_10_0(port_clk_10[0]),
    .port_rst_n_0(port_rst_n[0]),
    .egress0_clk(egress_clk[0]),
    .egress0_tdata(egress_tdata[0]),
    .egress0_tkeep(egress_tkeep[0]),
    .egress0_tuser(egress_tuser[0]),
    .egress0_tlast(egress_tlast[0]),
    .egress0_tvalid(egress_tvalid[0]),
    .egress0_tready(egress_tready[0]),
    .port_clk_25_1(port_clk_25[1]),
    .port_clk_10_1(port_clk_10[1]),
    .port_rst_n_1(port_rst_n[1]),
    .egress1_clk(egress_clk[1]),
    .egress1_tdata(egress_tdata[1]),
    .egress1_tkeep(egress_tkeep[1]),
    .egress1_tuser(egress_tuser[1]),
    .egress1_tlast(egress_tlast[1]),
    .egress1_tvalid(egress_tvalid[1]),
    .egress1_tready(egress_tready[1]),
    .port_clk_25_2(port_clk_25[2]),
    .port_clk_10_2(port_clk_10[2]),
    .port_rst_n_2(port_rst_n[2]),
    .egress2_clk(egress_clk[2]),
    .egress2_tdata(egress_tdata[2]),
    .egress2_tkeep(egress_tkeep[2]),
    .egress2_tuser(egress_tuser[2]),
    .egress2_tlast(egress_tlast[2]),
    .egress2_tvalid(egress_tvalid[2]),
    .egress2_tready(egress_tready[2]),
    .port_clk_25_3(port_clk_25[3]),
    .port_clk_10_3(port_clk_10[3]),
    .port_rst_n_3(port_rst_n[3]),
    .egress3_clk(egress_clk[3]),
    .egress3_tdata(egress_tdata[3]),
    .egress3_tkeep(egress_tkeep[3]),
    .egress3_tuser(egress_tuser[3]),
    .egress3_tlast(egress_tlast[3]),
    .egress3_tvalid(egress_tvalid[3]),
    .egress3_tready(egress_tready[3]),
    .port_clk_25_4(port_clk_25[4]),
    .port_clk_10_4(port_clk_10[4]),
    .port_rst_n_4(port_rst_n[4]),
    .egress4_clk(egress_clk[4]),
    .egress4_tdata(egress_tdata[4]),
    .egress4_tkeep(egress_tkeep[4]),
    .egress4_tuser(egress_tuser[4]),
    .egress4_tlast(egress_tlast[4]),
    .egress4_tvalid(egress_tvalid[4]),
    .egress4_tready(egress_tready[4]),
    .port_clk_25_5(port_clk_25[5]),
    .port_clk_10_5(port_clk_10[5]),
    .port_rst_n_5(port_rst_n[5]),
    .egress5_clk(egress_clk[5]),
    .egress5_tdata(egress_tdata[5]),
    .egress5_tkeep(egress_tkeep[5]),
    .egress5_tuser(egress_tuser[5]),
    .egress5_tlast(egress_tlast[5]),
    .egress5_tvalid(egress_tvalid[5]),
    .egress5_tready(egress_tready[5]),
    .port_clk_25_6(port_clk_25[6]),
    .port_clk_10_6(port_clk_10[6]),
    .port_rst_n_6(port_rst_n[6]),
    .egress6_clk(egress_clk[6]),
    .egress6_tdata(egress_tdata[6]),
    .egress6_tkeep(egress_tkeep[6]),
    .egress6_tuser(egress_tuser[6]),
    .egress6_tlast(egress_tlast[6]),
    .egress6_tvalid(egress_tvalid[6]),
    .egress6_tready(egress_tready[6]),
    .port_clk_25_7(port_clk_25[7]),
    .port_clk_10_7(port_clk_10[7]),
    .port_rst_n_7(port_rst_n[7]),
    .egress7_clk(egress_clk[7]),
    .egress7_tdata(egress_tdata[7]),
    .egress7_tkeep(egress_tkeep[7]),
    .egress7_tuser(egress_tuser[7]),
    .egress7_tlast(egress_tlast[7]),
    .egress7_tvalid(egress_tvalid[7]),
    .egress7_tready(egress_tready[7]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  fhr_ingest_driver u_ingest (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .tdata(ingest_tdata),
    .tkeep(ingest_tkeep),
    .tuser(ingest_tuser),
    .tlast(ingest_tlast),
    .tvalid(ingest_tvalid),
    .tready(ingest_tready)
  );

  fhr_response_monitor u_response (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .tdata(resp_tdata),
    .tkeep(resp_tkeep),
    .tlast(resp_tlast),
    .tvalid(resp_tvalid),
    .tready(resp_tready)
  );

  for (genvar p = 0; p < 8; p++) begin : gen_port
    fhr_egress_monitor #(
      .PORT(p)
    ) u_egress (
      .clk(egress_clk[p]),
      .port_clk_25(port_clk_25[p]),
      .rst_n(port_rst_n[p]),
      .tdata(egress_tdata[p]),
      .tkeep(egress_tkeep[p]),
      .tuser(egress_tuser[p]),
      .tlast(egress_tlast[p]),
      .tvalid(egress_tvalid[p]),
      .tready(egress_tready[p])
    );

    // Note the last fall before each long low phase of the egress clock
    always @(negedge egress_clk[p]) egress_fall_ns[p] = $realtime;

    always @(posedge egress_clk[p]) begin
      if ($realtime - egress_fall_ns[p] > 10.0) begin
        pause_fall_ns[p] = egress_fall_ns[p];
        pause_ns[p] = $realtime - egress_fall_ns[p];
      end
    end

    // Raise the MAC's ready at once when a run asks for it. The monitor
    // changes ready only at rising edges, so a beat held over a pause can
    // otherwise not be taken on the first edge after it.
    always @(posedge mac_ready_now[p]) u_egress.tready = 1'b1;

    // Follow the reset pins for RATE_SELECT
    always @(negedge port_rst_n[p]) begin
      if (core_rst_n === 1'b0) board.resets_together(p);
    end

    // Run the port clocks
    initial begin
      port_clk_25[p] = 1'b0;
      port_clk_10[p] = 1'b0;
      port_rst_n[p] = 1'b1;
    end

    initial begin
      wait (clocks_started);
      #(phase_25[p]);
      forever #(1.28) port_clk_25[p] = ~port_clk_25[p];
    end

    initial begin
      wait (clocks_started);
      #(phase_10[p]);
      forever #(3.2) port_clk_10[p] = ~port_clk_10[p];
    end
  end

  always @(negedge core_rst_n) begin
    for (int p = 0; p < 8; p++) begin
      if (port_rst_n[p] === 1'b0) board.resets_together(p);
    end
  end

  // Run the shared clocks
  initial begin
    wait (clocks_started);
    #(phase_core);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_started);
    #(phase_time);
    forever #(4.069) time_clk = ~time_clk;
  end

  initial begin
    wait (clocks_started);
    #(phase_scan);
    forever #(5.0) scan_clk = ~scan_clk;
  end

  // Count reference ticks
  always @(posedge time_clk) begin
    ref_count = ref_count + 32'd1;
    board.ref_time = ref_count;
    time_ref_symbol <= ref_count + 32'd1;
  end

  // Run state
  string test_name;
  int seed;
  realtime watchdog_ns;
  int tag_count;
  int section_serial;
  int last_serial;

  // Background traffic
  bit traffic_on = 0;
  logic [7:0] traffic_ports = '0;
  int traffic_prbs[$];
  int traffic_eaxc = 2;
  int traffic_frag_max = 16;
  bit traffic_frag_random = 0;
  int traffic_backlog = 3;
  logic [31:0] traffic_ahead = 32'h4000;
  int traffic_turn = 0;
  int port_eaxc_turn[8];
  fhr_packet port_fragments[8][$];
  bit traffic_paced = 0;
  longint fed_words[8];
  real port_bytes_per_word[8];

  function automatic logic [15:0] entry_id(int entry);
    return 16'h0100 + 16'(entry * 7);
  endfunction

  function automatic logic [31:0] port_register(int port, int offset);
    return 32'h1000 + 32'(port * 'h100 + offset);
  endfunction

  // Configuration packets

  function automatic fhr_packet config_packet(logic [7:0] opcode, logic [31:0] address, logic [31:0] data);
    fhr_packet packet;
    logic [511:0] beat;
    packet = new(19'h1);
    packet.tag = tag_count;
    tag_count = (tag_count + 1) % 65536;
    board.response_status.delete(packet.tag);
    beat = '0;
    beat[7:0] = opcode;
    beat[31:16] = 16'(packet.tag);
    beat[63:32] = address;
    beat[95:64] = data;
    packet.beats.push_back(beat);
    return packet;
  endfunction

  task automatic cfg_write(logic [31:0] address, logic [31:0] data);
    ingest_queue.push_back(config_packet(8'h01, address, data));
  endtask

  task automatic cfg_expect(logic [7:0] opcode, logic [31:0] address, logic [31:0] data, int status,
                            logic [31:0] expect_data = '0, logic [31:0] expect_mask = '0);
    fhr_packet packet;
    packet = config_packet(opcode, address, data);
    packet.override = 1;
    packet.expect_status = status;
    packet.expect_data = expect_data;
    packet.expect_mask = expect_mask;
    ingest_queue.push_back(packet);
  endtask

  task automatic wait_tag(int tag, output logic [31:0] data);
    int cycles;
    cycles = 0;
    while (!board.response_status.exists(tag)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles == 60000) begin
        board.fail($sformatf("no response for tag %04h", tag));
        data = '0;
        return;
      end
    end
    data = board.response_data[tag];
    board.response_status.delete(tag);
  endtask

  task automatic cfg_read(logic [31:0] address, output logic [31:0] data);
    fhr_packet packet;
    packet = config_packet(8'h02, address, '0);
    ingest_queue.push_back(packet);
    wait_tag(packet.tag, data);
  endtask

  task automatic cfg_read_nowait(logic [31:0] address);
    ingest_queue.push_back(config_packet(8'h02, address, '0));
  endtask

  task automatic cfg_read_expect(logic [31:0] address, logic [31:0] value, logic [31:0] mask = '1);
    fhr_packet packet;
    logic [31:0] data;
    packet = config_packet(8'h02, address, '0);
    packet.override = 1;
    packet.expect_status = STATUS_OK;
    packet.expect_data = value;
    packet.expect_mask = mask;
    ingest_queue.push_back(packet);
    wait_tag(packet.tag, data);
  endtask

  // Wait until every configuration packet handed to the ingest has its response
  task automatic cfg_sync(int limit = 100000);
    int cycles;
    bit waiting;
    cycles = 0;
    do begin
      @(posedge core_clk);
      waiting = board.expected.size() > 0 || (u_ingest.current != null && u_ingest.current.user[0]);
      foreach (ingest_queue[k]) waiting |= ingest_queue[k].user[0];
      cycles++;
      if (cycles == limit) begin
        board.fail($sformatf("configuration did not complete, %0d responses owed", board.expected.size()));
        return;
      end
    end while (waiting);
  endtask

  // Sections

  function automatic int iq_sample(int style);
    int scale;
    case (style)
      0: return 0;
      1: return $signed(16'($urandom));
      2: return ($urandom_range(1)) ? 32767 : -32768;
      default: begin
        scale = style - 3;
        return $signed(16'($urandom)) >>> (15 - scale);
      end
    endcase
  endfunction

  // Build a section and split it into fragments, cut short or padded with noise to word_limit if given
  function automatic int build_section(logic [15:0] id, int prbs, logic [31:0] symbol, int word_limit,
                                       output fhr_packet out[$]);
    logic [511:0] words[$];
    logic [511:0] word;
    logic [31:0] section_field;
    int serial;
    int count;
    int style;
    int re;
    int first;
    int size;

    serial = section_serial++;
    word = '0;
    word[31:0] = symbol;
    word[39:32] = 8'h10;
    word[47:40] = 8'h00;
    word[63:48] = 16'($urandom);
    word[71:64] = id[15:8];
    word[79:72] = id[7:0];
    word[95:80] = 16'($urandom);
    word[103:96] = 8'h10;
    word[111:104] = 8'(serial);
    word[119:112] = 8'(serial >> 8);
    word[127:120] = 8'(serial >> 16);
    section_field = {12'(serial), 1'b0, 1'b0, 10'($urandom), (prbs == 273) ? 8'd0 : 8'(prbs)};
    for (int b = 0; b < 4; b++) word[8*(16+b) +: 8] = section_field[8*(3-b) +: 8];
    words.push_back(word);

    count = section_words(prbs);
    for (int w = 1; w < count; w++) begin
      for (int k = 0; k < 16; k++) word[32*k +: 32] = $urandom;
      words.push_back(word);
    end

    // Give each PRB its own scale and leave noise in unused lanes
    for (int prb = 0; prb < prbs; prb++) begin
      style = (prb % 7 == 0) ? $urandom_range(2) : $urandom_range(19);
      for (int k = 0; k < 24; k++) begin
        re = 12 * prb + k / 2;
        words[1 + re / 16][32*(re % 16) + 16*(k % 2) +: 16] = 16'(iq_sample(style));
      end
    end

    while (words.size() < word_limit) begin
      for (int k = 0; k < 16; k++) word[32*k +: 32] = $urandom;
      words.push_back(word);
    end
    if (word_limit > 0) count = word_limit;
    first = 0;
    while (first < count) begin
      fhr_packet packet;
      size = traffic_frag_random ? $urandom_range(1, traffic_frag_max) : traffic_frag_max;
      if (first + size > count) size = count - first;
      packet = new({id, 1'(first + size == count), 1'(first == 0), 1'b0});
      for (int w = first; w < first + size; w++) packet.beats.push_back(words[w]);
      out.push_back(packet);
      first += size;
    end
    last_serial = serial;
    return serial;
  endfunction

  task automatic send_section(int entry, int prbs, logic [31:0] ahead, int word_limit = 0);
    fhr_packet fragments[$];
    void'(build_section(entry_id(entry), prbs, board.ref_time + ahead, word_limit, fragments));
    foreach (fragments[k]) ingest_queue.push_back(fragments[k]);
  endtask

  // Pick the next port to feed
  function automatic int next_port();
    int best;
    real best_owed;
    real owed;
    best = -1;
    best_owed = 0.0;
    for (int tries = 0; tries < 8; tries++) begin
      automatic int p = (traffic_turn + tries) % 8;
      if (port_fragments[p].size() == 0) begin
        if (!traffic_on || !traffic_ports[p] || !core_rst_n) continue;
        if (board.port_state[p] != STATE_RUNNING || board.port_outstanding(p) >= traffic_backlog) continue;
      end
      if (!traffic_paced) return p;

      // Feed the port with the fewest words ahead of its egress, and none beyond its ring.
      owed = real'(fed_words[p]) - real'(board.egress_bytes[p]) / port_bytes_per_word[p];
      if (owed > 40.0) continue;
      if (best < 0 || owed < best_owed) begin
        best = p;
        best_owed = owed;
      end
    end
    return best;
  endfunction

  always @(posedge core_clk) begin
    if (ingest_queue.size() < 2) begin
      automatic int p = next_port();
      if (p >= 0) begin
        traffic_turn = (p + 1) % 8;
        if (port_fragments[p].size() == 0) begin
          automatic int entry = 8 * p + port_eaxc_turn[p];
          automatic int prbs = traffic_prbs[$urandom_range(traffic_prbs.size() - 1)];
          port_eaxc_turn[p] = (port_eaxc_turn[p] + 1) % traffic_eaxc;
          port_bytes_per_word[p] = real'(frame_length(prbs, width_of(board.config_value[p].width[entry % 8]))) /
                                   real'(section_words(prbs));
          void'(build_section(entry_id(entry), prbs, board.ref_time + traffic_ahead, 0, port_fragments[p]));
        end
        fed_words[p] += port_fragments[p][0].beats.size();
        ingest_queue.push_back(port_fragments[p].pop_front());
      end
    end
  end

  function automatic bit ingest_busy();
    bit busy;
    busy = ingest_queue.size() > 0 || u_ingest.current != null;
    for (int p = 0; p < 8; p++) busy |= port_fragments[p].size() > 0;
    return busy;
  endfunction

  task automatic wait_ingest_idle();
    do @(posedge core_clk);
    while (ingest_busy());
  endtask

  // Wait for the stream and every owed frame, at most limit_ns in all
  task automatic drain(realtime limit_ns = 60000.0);
    realtime start;
    traffic_on = 0;
    start = $realtime;
    do @(posedge core_clk);
    while (ingest_busy() && $realtime < start + limit_ns);
    while (board.outstanding() > 0 && $realtime < start + limit_ns) #(100.0);
    #(200.0);
    board.report_missing();
  endtask

  task automatic wait_port_idle(int port);
    while (board.port_outstanding(port) > 0) #(100.0);
  endtask

  task automatic wait_port_busy(int port);
    longint start;
    start = board.egress_bytes[port];
    while (board.egress_bytes[port] == start) @(posedge core_clk);
  endtask

  // Wait until a port has sent count frames in all, for at most limit_ns
  task automatic wait_frames(int port, int count, realtime limit_ns, output bit arrived);
    realtime start;
    start = $realtime;
    while (board.port_log[port].size() < count && $realtime < start + limit_ns) @(posedge core_clk);
    arrived = board.port_log[port].size() >= count;
  endtask

  // Cut a section again into a first fragment of first_size beats and the rest of size beats each
  function automatic void refragment(ref fhr_packet fragments[$], input int first_size, input int size);
    logic [511:0] words[$];
    logic [15:0] id;
    int first;
    int count;
    id = fragments[0].user[18:3];
    foreach (fragments[f]) words = {words, fragments[f].beats};
    fragments.delete();
    first = 0;
    while (first < words.size()) begin
      fhr_packet packet;
      count = (first == 0) ? first_size : size;
      if (first + count > words.size()) count = words.size() - first;
      packet = new({id, 1'(first + count == words.size()), 1'(first == 0), 1'b0});
      for (int w = first; w < first + count; w++) packet.beats.push_back(words[w]);
      fragments.push_back(packet);
      first += count;
    end
  endfunction

  // Resets and time

  task automatic time_valid_on();
    logic [31:0] status;
    int polls;
    @(negedge time_clk);
    time_ref_valid = 1'b1;
    board.time_state = STATE_UNSURE;
    board.time_back_ns = $realtime;
    polls = 0;
    do begin
      #(50.0);
      cfg_read(32'h0401, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1) board.fail("TIME_STATUS never showed valid time");
    board.time_state = STATE_RUNNING;
  endtask

  task automatic time_lost();
    board.time_state = STATE_UNSURE;
    board.time_lost_ns = $realtime;
    fork
      begin
        #(200.0);
        if (board.time_lost_ns > board.time_back_ns) board.time_state = STATE_RESET;
      end
    join_none
  endtask

  task automatic hold_port_reset(int port, realtime length);
    port_rst_n[port] = 1'b0;
    board.port_state[port] = STATE_UNSURE;
    board.port_reset(port);
    // Mark a long reset as settled after 100 ns, without a nested fork,
    // which left a forked reset held for good in the simulator
    if (length >= 200.0) begin
      #(100.0);
      board.port_state[port] = STATE_RESET;
      #(length - 100.0);
    end else begin
      #(length);
    end
    port_rst_n[port] = 1'b1;
    board.port_state[port] = STATE_UNSURE;
    fork
      begin
        #(150.0);
        if (port_rst_n[port]) board.port_state[port] = STATE_RUNNING;
      end
    join_none
  endtask

  task automatic begin_core_reset();
    core_rst_n = 1'b0;
    ingest_queue.delete();
    for (int p = 0; p < 8; p++) port_fragments[p].delete();
    board.core_reset();
  endtask

  // Program Ethernet, windows, widths and entries
  task automatic configure_all(logic [7:0] ports, int eaxc_count, logic [3:0] width, bit full_header = 0);
    for (int p = 0; p < 8; p++) begin
      if (!ports[p]) continue;
      if (full_header) begin
        cfg_write(port_register(p, 'h01), {16'h0, 8'h02, 8'(p)});
        cfg_write(port_register(p, 'h03), {16'h0, 8'h02, 8'($urandom)});
        cfg_write(port_register(p, 'h04), $urandom);
      end
      cfg_write(port_register(p, 'h02), $urandom);
      cfg_write(port_register(p, 'h05), {16'h0, 3'($urandom), 1'b0, 12'(p + 1)});
      for (int e = 0; e < eaxc_count; e++) begin
        cfg_write(port_register(p, 'h10 + e), 32'hFFFF);
        cfg_write(port_register(p, 'h18 + e), 32'h0);
        if (width != 4'd9) cfg_write(port_register(p, 'h08 + e), 32'(width));
      end
      for (int e = 0; e < eaxc_count; e++) cfg_write(32'(8 * p + e), {15'h0, 1'b1, entry_id(8 * p + e)});
    end
    cfg_sync();
  endtask

  // Every clock runs by 10 ns, and the reset length counts from there.
  task automatic bring_up(realtime reset_ns = 60.0, logic [31:0] ref_start = 32'hFFFF_F000, int spread_ps = 20000);
    ref_count = ref_start;
    time_ref_symbol = ref_start;
    clocks_started = 1;

    // Assert every reset with an edge before the first clock edge, since a
    // start value of 0 gives the asynchronous clear no edge
    #(0.1);
    core_rst_n = 1'b0;
    time_rst_n = 1'b0;
    for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b0;
    #(reset_ns);
    board.judging = 1;
    fork
      begin
        #($urandom_range(0, spread_ps) * 1ps);
        core_rst_n = 1'b1;
      end
      begin
        #($urandom_range(0, spread_ps) * 1ps);
        time_rst_n = 1'b1;
      end
      for (int p = 0; p < 8; p++) begin
        automatic int q = p;
        fork
          begin
            #($urandom_range(0, spread_ps) * 1ps);
            port_rst_n[q] = 1'b1;
          end
        join_none
      end
    join
    #(25.0);
    for (int p = 0; p < 8; p++) board.port_state[p] = STATE_UNSURE;
    #(150.0);
    for (int p = 0; p < 8; p++) board.port_state[p] = STATE_RUNNING;
    time_valid_on();
    $display("[%t] out of reset, time valid", $realtime);
  endtask

  // Verdict
  task automatic finish_bench();
    $display("frames checked %0d, responses checked %0d, sections dropped %0d", board.frames_checked,
             board.responses_checked, board.sections_dropped[0] + board.sections_dropped[1] +
             board.sections_dropped[2] + board.sections_dropped[3] + board.sections_dropped[4] +
             board.sections_dropped[5] + board.sections_dropped[6] + board.sections_dropped[7]);
    $display("ingest_tready low in %0d core cycles, each while a response was owed or a beat could wait",
             u_ingest.low_cycles);
    if (board.eth_answers > 0)
      $display("%0d Ethernet writes answered in %0d to %0d core cycles", board.eth_answers, board.eth_answer_min,
               board.eth_answer_max);
    if (board.frames_checked == 0 && test_name != "config") board.fail("no frame was checked");
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in %s", board.errors, test_name);
    $finish;
  endtask

  // Stop on too many failures or at the watchdog
  initial begin
    forever begin
      #(100.0);
      if (board.errors >= board.max_errors) begin
        $display("stopping after %0d failed checks", board.errors);
        $display("BENCH FAIL: %0d checks failed in %s", board.errors, test_name);
        $finish;
      end
      if ($realtime > watchdog_ns) begin
        $display("watchdog expired at %0t in %s", $realtime, test_name);
        board.report_missing();
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // Tests

  logic [543:0] ingest_records[4096];
  logic [79:0] frame_records[16384];

  task automatic measure(logic [7:0] ports, realtime window, output real total_gbps, output real port_gbps[8]);
    longint start_bytes[8];
    realtime start;
    longint total;
    for (int p = 0; p < 8; p++) start_bytes[p] = board.egress_bytes[p];
    start = $realtime;
    #(window);
    total = 0;
    for (int p = 0; p < 8; p++) begin
      port_gbps[p] = real'(board.egress_bytes[p] - start_bytes[p]) * 8.0 / ($realtime - start);
      if (ports[p]) total += board.egress_bytes[p] - start_bytes[p];
    end
    total_gbps = real'(total) * 8.0 / ($realtime - start);
  endtask

  task automatic test_workload();
    longint stalls;
    longint busy;
    real warmup;
    real window;
    real total;
    real per_port[8];
    watchdog_ns = 30000.0;
    bring_up();
    configure_all(8'hFF, 2, 4'd9, 1);
    $display("[%t] sustained workload: 8 ports at 25G, W=9, 24/106/273 PRBs", $realtime);
    traffic_ports = 8'hFF;
    traffic_prbs = '{24, 106, 273};
    traffic_backlog = 3;
    traffic_paced = 1;
    traffic_on = 1;
    warmup = 1000.0;
    window = 3000.0;
    #(warmup);
    $display("[%t] measuring", $realtime);
    stalls = u_ingest.stall_cycles;
    busy = u_ingest.busy_cycles;
    measure(8'hFF, window, total, per_port);
    $display("ingest offered a beat in %0.1f%% of core cycles and was stalled in %0.1f%%",
             100.0 * real'(u_ingest.busy_cycles - busy) * core_period / window,
             100.0 * real'(u_ingest.stall_cycles - stalls) * core_period / window);
    for (int p = 0; p < 8; p++) $display("port %0d: %0.2f Gb/s", p, per_port[p]);
    $display("FIGURE egress_gbps %0.2f", total);
    $display("[%t] draining", $realtime);
    drain();
  endtask

  task automatic test_narrow();
    real total;
    real per_port[8];
    watchdog_ns = 30000.0;
    bring_up();
    configure_all(8'h81, 2, 4'd8);
    $display("[%t] ports 0 and 7 at W=8", $realtime);
    traffic_ports = 8'h81;
    traffic_prbs = '{106, 273};
    traffic_backlog = 2;
    traffic_paced = 1;
    traffic_on = 1;
    #(800.0);
    measure(8'h81, 2000.0, total, per_port);
    for (int p = 0; p < 8; p += 7) begin
      $display("port %0d: %0.2f Gb/s at W=8", p, per_port[p]);
      if (per_port[p] < 23.75) board.fail($sformatf("port %0d reached %0.2f Gb/s at W=8, below 95%% of 25G", p,
                                                     per_port[p]));
    end
    drain();
  endtask

  task automatic test_config();
    int port;
    logic [31:0] data;
    logic [31:0] address;
    fhr_packet packet;
    logic [31:0] bad_addresses[16] = '{32'h0040, 32'h0100, 32'h01FF, 32'h0240, 32'h0340, 32'h0404, 32'h0FFF,
                                       32'h2000, 32'h1800, 32'h1F00, 32'h1007, 32'h1028, 32'h102F, 32'h1031,
                                       32'h10FF, 32'hF000};
    logic [31:0] read_only[10] = '{32'h0300, 32'h0321, 32'h0400, 32'h0401, 32'h0402, 32'h0403, 32'h1020,
                                   32'h1427, 32'h1030, 32'h1730};
    logic [7:0] bad_opcodes[4] = '{8'h00, 8'h03, 8'h81, 8'hFF};
    watchdog_ns = 30000.0;
    bring_up();

    $display("[%t] reset values", $realtime);
    cfg_read_expect(32'h0000, 32'h0);
    cfg_read_expect(32'h003F, 32'h0);
    cfg_read_expect(32'h0300, 32'h0);
    cfg_read_expect(32'h033F, 32'h0);
    cfg_read_expect(32'h0400, 32'h0);
    cfg_read_expect(32'h0401, 32'h1);
    cfg_read_expect(32'h0403, 32'h4648_0001);
    port = $urandom_range(7);
    for (int p = 0; p < 8; p++) begin
      for (int offset = 0; offset < 'h20; offset++) begin
        if (offset != 'h07 && (p == port || offset % 8 == p)) cfg_read_nowait(port_register(p, offset));
      end
      for (int e = 0; e < 8; e++) cfg_expect(8'h02, port_register(p, 'h20 + e), 32'h0, STATUS_OK, 32'h0, '1);
      cfg_read_expect(port_register(p, 'h30), 32'h0);
    end

    $display("[%t] write and read back every kind", $realtime);
    for (int i = 0; i < 64; i += 9) begin
      cfg_write(32'(i), $urandom);
      cfg_read_nowait(32'(i));
      cfg_write(32'(i), 32'h0);
    end
    for (int p = 0; p < 8; p++) begin
      for (int offset = 0; offset < 'h20; offset++) begin
        if (offset == 'h07 || (p != port && offset % 8 != (p + 3) % 8)) continue;
        address = port_register(p, offset);
        cfg_write(address, $urandom);
        cfg_read_nowait(address);
      end
      cfg_write(port_register(p, 'h00), 32'h0);
    end
    data = $urandom;
    cfg_read(32'h0402, data);
    $display("CORE_TIME %08h at reference %08h", data, ref_count);
    if (!time_before(data, ref_count + 32'd1) || time_before(data, ref_count - 32'd64))
      board.fail($sformatf("CORE_TIME %08h is far from the reference %08h", data, ref_count));

    $display("[%t] bad addresses and read-only writes", $realtime);
    foreach (bad_addresses[k]) begin
      cfg_write(bad_addresses[k], $urandom);
      cfg_read_nowait(bad_addresses[k]);
    end
    foreach (read_only[k]) cfg_write(read_only[k], $urandom);
    cfg_read_expect(32'h0403, 32'h4648_0001);

    $display("[%t] refused writes", $realtime);
    cfg_write(32'd9, {15'h0, 1'b1, entry_id(9)});
    cfg_write(32'h0209, 32'h0);
    cfg_write(port_register(1, 'h01), 32'h1234);
    cfg_write(port_register(1, 'h05), 32'h0ABC);
    cfg_read(port_register(1, 'h01), data);
    cfg_write(32'd9, 32'h0);
    cfg_write(port_register(1, 'h01), 32'h1234);
    cfg_write(32'h0209, 32'h0);
    cfg_read_expect(32'h0309, 32'h0);
    cfg_read(port_register(1, 'h01), data);

    $display("[%t] malformed packets", $realtime);
    packet = config_packet(8'h01, 32'h0005, 32'h1_0055);
    packet.beats.push_back(packet.beats[0]);
    ingest_queue.push_back(packet);
    packet = config_packet(8'h02, 32'h0403, 32'h0);
    packet.beats.push_back('0);
    packet.beats.push_back('0);
    ingest_queue.push_back(packet);
    foreach (bad_opcodes[k]) begin
      packet = config_packet(bad_opcodes[k], 32'h0006, 32'h1_0066);
      ingest_queue.push_back(packet);
    end
    cfg_read_expect(32'h0005, 32'h0);
    cfg_read_expect(32'h0006, 32'h0);

    $display("[%t] response backpressure", $realtime);
    board.response_ready_percent = 0;
    for (int k = 0; k < 16; k++) cfg_write(port_register(k % 8, 'h06), 32'(k));
    #(500.0);
    if (board.expected.size() == 0) board.fail("responses completed while resp_tready was low");
    if (u_ingest.stall_cycles == 0) board.fail("the ingest never stalled behind held responses");
    $display("ingest stalled for %0d cycles behind held responses", u_ingest.stall_cycles);
    board.response_ready_percent = 30;
    for (int k = 0; k < 16; k++) cfg_read_nowait(port_register(k % 8, 'h06));
    board.response_ready_percent = 100;
    cfg_sync();

    $display("[%t] frames after the register checks, one with words beyond its PRBs", $realtime);
    configure_all(8'h01, 1, 4'd9);
    send_section(0, 24, 32'h4000);
    send_section(0, 1, 32'h4000, 4);
    drain();
    cfg_read_expect(port_register(0, 'h20), 32'h2);

    // Nothing is left in flight, so the write must be answered at once.
    $display("[%t] Ethernet write on the idle port", $realtime);
    cfg_write(32'd0, {15'h0, 1'b0, entry_id(0)});
    cfg_sync();
    cfg_write(port_register(0, 'h03), 32'h02A5);
    cfg_sync(1000);
    cfg_write(32'd0, {15'h0, 1'b1, entry_id(0)});
    send_section(0, 24, 32'h4000);
    drain(5000.0);
    cfg_read_expect(port_register(0, 'h20), 32'h3);
    ethernet_write_in_flight();
    cfg_read_expect(port_register(0, 'h20), 32'h8);
  endtask

  // Hold three frames of port 0 in the egress until its ring is empty, then
  // write all five Ethernet registers. Each write must be accepted and
  // answered at once. The held frames keep the old header, and the two
  // sections sent after the writes take the new one.
  task automatic ethernet_write_in_flight();
    logic [31:0] status;
    logic [31:0] value[5];
    int log_size;
    int polls;
    $display("[%t] Ethernet writes with three frames of port 0 in flight", $realtime);
    log_size = board.port_log[0].size();
    board.egress_ready_percent[0] = 0;
    for (int k = 0; k < 3; k++) send_section(0, 1, 32'h4000);
    wait_ingest_idle();
    polls = 0;
    do begin
      #(50.0);
      cfg_read(32'h0300, status);
      polls++;
    end while (status != 32'h0 && polls < 40);
    if (status != 32'h0) board.fail($sformatf("entry 0 holds %0d words with its frames held", status[5:0]));

    cfg_write(32'd0, {15'h0, 1'b0, entry_id(0)});
    cfg_sync();
    value = '{32'h0000_02C3, $urandom, 32'h0000_02D4, $urandom, 32'($urandom_range(16'hFFFF))};
    for (int k = 0; k < 5; k++) begin
      cfg_expect(8'h01, port_register(0, 'h01 + k), value[k], STATUS_OK);
      cfg_sync(1000);
    end
    if (board.port_log[0].size() != log_size || board.frame_open[0])
      board.fail("port 0 sent a held frame before its Ethernet writes were answered");
    for (int k = 0; k < 5; k++) cfg_read_expect(port_register(0, 'h01 + k), value[k]);

    cfg_write(32'd0, {15'h0, 1'b1, entry_id(0)});
    send_section(0, 1, 32'h4000);
    send_section(0, 2, 32'h4000);
    #(300.0);
    board.egress_ready_percent[0] = 100;
    drain(5000.0);
    if (board.port_log[0].size() != log_size + 5)
      board.fail($sformatf("port 0 sent %0d frames around its Ethernet writes, expected 5",
                           board.port_log[0].size() - log_size));
  endtask

  // Disable each port's open section once its words have all been read, then enable it again
  task automatic disable_after_read(int rounds);
    fhr_packet partial[8][$];
    int entry[8];
    int aborted[8];
    int cycles;
    bit waiting;
    wait_ingest_idle();
    for (int p = 0; p < 8; p++) begin
      aborted[p] = board.frames_aborted[p];
      for (int e = 0; e < 8; e++) begin
        cfg_write(port_register(p, 'h10 + e), 32'hFFFF);
        cfg_write(port_register(p, 'h18 + e), 32'h0);
      end
    end

    for (int round = 0; round < rounds; round++) begin
      $display("[%t] every port: eAxC disabled after its open section was read, round %0d", $realtime, round);
      for (int p = 0; p < 8; p++) wait_port_idle(p);

      // Open one section on each port with its first fragment only
      for (int p = 0; p < 8; p++) begin
        entry[p] = 8 * p + (p + 3 * round + 2) % 8;
        cfg_write(32'(entry[p]), {15'h0, 1'b1, entry_id(entry[p])});
        void'(build_section(entry_id(entry[p]), 24, board.ref_time + 32'h4000, 0, partial[p]));
        ingest_queue.push_back(partial[p].pop_front());
      end

      // Wait for every frame to start, and then for its words to run out
      cycles = 0;
      do begin
        @(posedge core_clk);
        waiting = 0;
        for (int p = 0; p < 8; p++) waiting |= !board.frame_open[p];
        cycles++;
      end while (waiting && cycles < 20000);
      if (waiting) board.fail("an open section did not start on every port");
      #(300.0);

      // The rest of each section is discarded although the entry is enabled again.
      for (int p = 0; p < 8; p++) begin
        cfg_write(32'(entry[p]), {15'h0, 1'b0, entry_id(entry[p])});
        cfg_write(32'(entry[p]), {15'h0, 1'b1, entry_id(entry[p])});
        while (partial[p].size() > 0) ingest_queue.push_back(partial[p].pop_front());
        send_section(entry[p], 24, 32'h4000);
      end
    end
    for (int p = 0; p < 8; p++) wait_port_idle(p);
    for (int p = 0; p < 8; p++) begin
      if (board.frames_aborted[p] < aborted[p] + rounds)
        board.fail($sformatf("port %0d sent %0d aborted frames for %0d disabled sections", p,
                             board.frames_aborted[p] - aborted[p], rounds));
    end
  endtask

  // Cut an open section on every entry of every port with a disable, and
  // enable the entries again, so that each ring is read to its abort mark.
  // Once the aborted frames are out, every port takes a new Ethernet header,
  // and every entry then sends a whole section while the rest of its cut
  // section is discarded.
  task automatic disable_every_entry();
    fhr_packet rest[64][$];
    int aborted[8];
    logic [31:0] source[8];
    wait_ingest_idle();
    for (int p = 0; p < 8; p++) wait_port_idle(p);
    $display("[%t] every entry of every port cut by a disable", $realtime);
    for (int p = 0; p < 8; p++) aborted[p] = board.frames_aborted[p];
    for (int i = 0; i < 64; i++) begin
      cfg_write(32'(i), {15'h0, 1'b1, entry_id(i)});
      void'(build_section(entry_id(i), 24, board.ref_time + 32'h4000, 0, rest[i]));
      ingest_queue.push_back(rest[i].pop_front());
    end
    wait_ingest_idle();
    #(300.0);
    for (int i = 0; i < 64; i++) cfg_write(32'(i), {15'h0, 1'b0, entry_id(i)});
    for (int i = 0; i < 64; i++) cfg_write(32'(i), {15'h0, 1'b1, entry_id(i)});
    cfg_sync();
    for (int p = 0; p < 8; p++) wait_port_idle(p);
    for (int p = 0; p < 8; p++) begin
      if (board.frames_aborted[p] < aborted[p] + 8)
        board.fail($sformatf("port %0d sent %0d aborted frames for 8 cut sections", p,
                             board.frames_aborted[p] - aborted[p]));
    end

    // Each port's last frame ended on an abort token, and its header must still change.
    $display("[%t] Ethernet header of every port changed after its aborted frames", $realtime);
    for (int i = 0; i < 64; i++) cfg_write(32'(i), {15'h0, 1'b0, entry_id(i)});
    for (int p = 0; p < 8; p++) begin
      source[p] = $urandom;
      cfg_write(port_register(p, 'h04), source[p]);
    end
    cfg_sync(2000);
    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h04), source[p]);
    for (int i = 0; i < 64; i++) begin
      cfg_write(32'(i), {15'h0, 1'b1, entry_id(i)});
      while (rest[i].size() > 0) ingest_queue.push_back(rest[i].pop_front());
      send_section(i, 2, 32'h4000);
    end
  endtask

  task automatic test_discard();
    logic [31:0] data;
    fhr_packet fragments[$];
    int words;
    watchdog_ns = 30000.0;
    bring_up();
    configure_all(8'h0F, 2, 4'd9);

    $display("[%t] unknown and disabled eAxC", $realtime);
    traffic_frag_max = 8;
    void'(build_section(16'hBEEF, 30, board.ref_time + 32'h4000, 0, fragments));
    foreach (fragments[k]) ingest_queue.push_back(fragments[k]);
    fragments.delete();
    cfg_write(32'd2, {15'h0, 1'b0, entry_id(2)});
    send_section(2, 24, 32'h4000);
    send_section(1, 24, 32'h4000);
    cfg_sync();
    wait_ingest_idle();
    cfg_read(32'h0400, data);

    $display("[%t] fragment with no open section", $realtime);
    void'(build_section(entry_id(1), 24, board.ref_time + 32'h4000, 0, fragments));
    ingest_queue.push_back(fragments[fragments.size() - 1]);
    fragments.delete();
    cfg_read(32'h0400, data);

    $display("[%t] sections held in a disabled eAxC", $realtime);
    cfg_write(port_register(2, 'h10 + 5), 32'h0000);
    cfg_write(32'd21, {15'h0, 1'b1, entry_id(21)});
    cfg_write(32'd16, 32'h0);
    cfg_write(32'd17, 32'h0);
    send_section(21, 24, 32'h7000);
    send_section(21, 14, 32'h7000);
    cfg_write(32'd21, {15'h0, 1'b0, entry_id(21)});
    send_section(21, 24, 32'h7000);
    send_section(21, 14, 32'h7000);
    send_section(21, 24, 32'h7000);
    cfg_write(port_register(2, 'h02), 32'h5555_AAAA);
    cfg_read_expect(32'h0315, 32'h0000_0200 | 32'd31);
    cfg_write(32'h0215, 32'h0);
    cfg_read_expect(32'h0315, 32'h0);
    cfg_write(port_register(2, 'h02), 32'h5555_AAAA);
    cfg_write(port_register(2, 'h10 + 5), 32'hFFFF);
    cfg_write(32'd21, {15'h0, 1'b1, entry_id(21)});
    send_section(21, 24, 32'h4000);
    cfg_read(32'h0400, data);
    cfg_sync();

    $display("[%t] eAxC disabled in the middle of a section", $realtime);
    wait_port_idle(0);
    void'(build_section(entry_id(0), 273, board.ref_time + 32'h4000, 0, fragments));
    for (int k = 0; k < 5; k++) ingest_queue.push_back(fragments.pop_front());
    wait_port_busy(0);
    #(200.0);
    cfg_write(32'd0, {15'h0, 1'b0, entry_id(0)});
    foreach (fragments[k]) ingest_queue.push_back(fragments[k]);
    fragments.delete();
    send_section(1, 106, 32'h4000);
    send_section(1, 24, 32'h4000);

    $display("[%t] section shorter than its PRB count", $realtime);
    send_section(24, 24, 32'h4000, 10);
    send_section(25, 106, 32'h4000, 1);
    send_section(24, 24, 32'h4000);

    $display("[%t] port 3 in reset", $realtime);
    wait_ingest_idle();
    wait_port_idle(3);
    fork
      hold_port_reset(3, 700.0);
    join_none
    #(150.0);
    send_section(24, 24, 32'h4000);
    send_section(25, 24, 32'h4000);
    wait_ingest_idle();
    #(800.0);
    send_section(24, 24, 32'h4000);
    send_section(9, 24, 32'h4000);
    disable_after_read(2);
    disable_every_entry();
    drain();
    cfg_read(32'h0400, data);
    $display("DISCARD_COUNT %0d", data);
    cfg_read_expect(port_register(0, 'h20), 32'(board.frames_sent[0]));
    cfg_read_expect(port_register(0, 'h21), 32'(board.frames_sent[1]));
    if (board.frames_aborted[0] == 0 || board.frames_aborted[3] < 2) board.fail("the aborted frames were not seen");
  endtask

  task automatic test_order();
    int serial_a;
    int serial_x;
    int serial_y;
    int log_size;
    int late;
    logic [31:0] data;
    watchdog_ns = 40000.0;
    bring_up(60.0, 32'h0000_2000);
    configure_all(8'hFF, 8, 4'd9);

    $display("[%t] earlier window arrives while a section is read", $realtime);
    send_section(0, 106, 32'h3000);
    serial_a = last_serial;
    wait_ingest_idle();
    send_section(2, 24, 32'h3800);
    serial_x = last_serial;
    send_section(3, 24, 32'h3400);
    serial_y = last_serial;

    $display("[%t] late sections on port 1", $realtime);
    send_section(8, 24, 32'h3000);
    send_section(8, 24, -32'h200);
    send_section(9, 106, 32'h3000);
    send_section(8, 24, -32'h300);
    send_section(9, 24, -32'h100);
    send_section(8, 24, 32'h3000);

    $display("[%t] late sections on the other ports", $realtime);
    for (int p = 0; p < 8; p++) begin
      if (p == 1 || p == 2) continue;
      for (int k = 0; k < 1 + p % 3; k++) send_section(8 * p + 1 + k, 24, -32'h200 - 32'(k));
    end

    $display("[%t] width and window writes between sections on port 2", $realtime);
    send_section(17, 106, 32'h2000);
    send_section(16, 24, 32'h3000);
    cfg_write(port_register(2, 'h08), 32'd5);
    send_section(16, 24, 32'h3000);
    cfg_write(port_register(2, 'h08), 32'd0);
    cfg_write(port_register(2, 'h06), 32'd40);
    send_section(16, 24, 32'h3000);
    cfg_write(port_register(2, 'h18), 32'h7000);
    send_section(16, 24, 32'h3000);
    cfg_write(port_register(2, 'h18), 32'h0000);
    cfg_write(port_register(2, 'h08), 32'd1);
    send_section(16, 24, 32'h3000);
    cfg_write(port_register(2, 'h08), 32'd15);
    send_section(16, 24, 32'h3000);
    drain();

    log_size = board.port_log[0].size();
    if (log_size < 3) board.fail("port 0 sent fewer than three frames");
    else if (board.port_log[0][0] != serial_a || board.port_log[0][1] != serial_y ||
             board.port_log[0][2] != serial_x)
      board.fail($sformatf("port 0 sent sections %0d, %0d, %0d; expected %0d, %0d, %0d", board.port_log[0][0],
                           board.port_log[0][1], board.port_log[0][2], serial_a, serial_y, serial_x));

    queue_while_time_invalid(0);
    #(500.0);
    for (int p = 0; p < 8; p++) begin
      cfg_read_expect(port_register(p, 'h30), (p == 1) ? 32'd3 : (p == 2) ? 32'd1 : 32'(1 + p % 3));

      // A section dropped as late never reached the egress, so it is not counted as sent
      for (int e = 0; e < 8; e++) begin
        late = (p == 1) ? ((e == 0) ? 2 : (e == 1) ? 1 : 0) : (p == 2) ? ((e == 0) ? 1 : 0) :
               (e >= 1 && e <= 1 + p % 3) ? 1 : 0;
        cfg_read(port_register(p, 'h20 + e), data);
        if (data != 32'(board.frames_sent[8 * p + e]))
          board.fail($sformatf("port %0d SECTIONS_SENT[%0d] is %0d, %0d frames were sent and %0d dropped late", p, e,
                               data, board.frames_sent[8 * p + e], late));
      end
    end

    // Every ring is empty once its sections are sent
    for (int i = 0; i < 64; i++) cfg_expect(8'h02, 32'h0300 + 32'(i), 32'h0, STATUS_OK, 32'h0, '1);
    cfg_sync();
  endtask

  // Fill every eAxC of every port while time is invalid. Once time returns,
  // each port must send its queued sections in order of window opening.
  task automatic queue_while_time_invalid(int round);
    logic [15:0] window_open[8][8];
    logic [31:0] opening[8][8][$];
    int serials[8][8][$];
    int burst[8];
    int log_start[8];
    logic [31:0] base;
    logic [31:0] symbol;
    fhr_packet fragments[$];
    int serial;
    int best;
    int rank[8][$];
    int position[$];

    drain();
    for (int p = 0; p < 8; p++) begin
      burst[p] = (p + 3 * round + 5) % 8;
      log_start[p] = board.port_log[p].size();
      for (int e = 0; e < 8; e++) begin
        window_open[p][e] = (e == burst[p]) ? 16'h7300 : 16'($urandom_range(16'h7400, 16'hFFFF));
        cfg_write(port_register(p, 'h10 + e), 32'(window_open[p][e]));
        cfg_write(port_register(p, 'h18 + e), 32'h0);
      end
    end
    cfg_sync();

    $display("[%t] reference lost, short sections queued in every eAxC", $realtime);
    @(negedge time_clk);
    time_ref_valid = 1'b0;
    time_lost();
    #(400.0);
    cfg_read_expect(32'h0401, 32'h0);
    // The windows open in one shuffled eAxC order in the first two of four
    // turns and in the reverse order in the last two, and the eAxC whose ring
    // is overrun later takes part in the first and third. So between two
    // sections of any eAxC every other eAxC sends one, every pair of heads
    // changes order in the precedence matrix, and each eAxC of a pair goes
    // first somewhere. The openings lie far enough back to set bit 14.
    base = board.ref_time - 32'h6000;
    for (int p = 0; p < 8; p++) begin
      rank[p].delete();
      for (int e = 0; e < 8; e++) rank[p].push_back(e);
      rank[p].shuffle();
    end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 8; p++) begin
        for (int e = 0; e < 8; e++) begin
          if (e == burst[p] && k % 2 == 1) continue;
          position = rank[p].find_first_index(x) with (x == e);
          if (k >= 2) position[0] = 7 - position[0];
          symbol = base + 32'(32 * k + 4 * position[0] + $urandom_range(2)) + 32'(window_open[p][e]);
          serial = build_section(entry_id(8 * p + e), $urandom_range(1, 3), symbol, 0, fragments);
          foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
          serials[p][e].push_back(serial);
          opening[p][e].push_back(symbol - 32'(window_open[p][e]));
        end
      end
    end
    wait_ingest_idle();

    // Overrun one unread ring on each port with back-to-back beats. The
    // stream stalls on port 0 until time returns.
    $display("[%t] two 24-PRB sections to one eAxC of each port", $realtime);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 2; k++) begin
        symbol = base + 32'd200 + 32'(window_open[p][burst[p]]);
        serial = build_section(entry_id(8 * p + burst[p]), 24, symbol, 0, fragments);
        foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
        serials[p][burst[p]].push_back(serial);
        opening[p][burst[p]].push_back(base + 32'd200);
      end
    end
    #(200.0);
    time_valid_on();
    drain(8000.0);

    // Replay the release rule on the queues and compare with what was sent.
    // The next section of an eAxC is its head once the section before it has
    // been read, and competes with the other heads from then on.
    for (int p = 0; p < 8; p++) begin
      for (int position = log_start[p]; position < board.port_log[p].size(); position++) begin
        best = -1;
        for (int e = 0; e < 8; e++) begin
          if (opening[p][e].size() == 0) continue;
          if (best < 0 || time_before(opening[p][e][0], opening[p][best][0])) best = e;
        end
        if (best < 0) begin
          board.fail($sformatf("port %0d sent section %0d beyond the queued ones", p, board.port_log[p][position]));
          break;
        end
        if (board.port_log[p][position] != serials[p][best][0]) begin
          board.fail($sformatf("port %0d sent section %0d, expected %0d of eAxC %0d (open %08h)", p,
                               board.port_log[p][position], serials[p][best][0], best, opening[p][best][0]));
          break;
        end
        void'(serials[p][best].pop_front());
        void'(opening[p][best].pop_front());
      end
      for (int e = 0; e < 8; e++) begin
        if (serials[p][e].size() != 0) board.fail($sformatf("port %0d left eAxC %0d with %0d queued sections", p, e,
                                                             serials[p][e].size()));
      end
    end
    $display("[%t] release order checked on every port", $realtime);
  endtask

  task automatic test_ring_reset();
    watchdog_ns = 30000.0;
    bring_up();
    configure_all(8'hA8, 2, 4'd9);
    traffic_ports = 8'hA0;
    traffic_prbs = '{24};
    traffic_backlog = 2;
    traffic_frag_random = 1;
    traffic_on = 1;
    #(300.0);

    for (int round = 0; round < 2; round++) begin
      $display("[%t] ring reset of entry 25 with reads in flight, round %0d", $realtime, round);
      send_section(25, 24, 32'h4000);
      send_section(25, 106, 32'h4000);
      send_section(24, 24, 32'h4000);
      wait_port_busy(3);
      #(round * 200.0);
      cfg_write(32'd25, {15'h0, 1'b0, entry_id(25)});
      cfg_write(32'h0219, 32'h0);
      cfg_read_expect(32'h0319, 32'h0);
      cfg_write(32'd25, {15'h0, 1'b1, entry_id(25)});
      send_section(25, 24, 32'h4000);
      send_section(25, 24, 32'h4000);
      wait_port_idle(3);
    end

    $display("[%t] ring reset of an enabled entry", $realtime);
    cfg_write(32'h0228, 32'h0);
    cfg_write(32'h0239, 32'h0);
    #(300.0);
    drain();
    ring_room_while_time_invalid();
  endtask

  // With time invalid, every entry of ports 4 to 7 gets three sections and
  // every entry of ports 0 to 3 a one-word section with the header of its
  // next section right behind it. No ring is full and no port reads, so the
  // ingest must take the whole burst without dropping ingest_tready.
  task automatic ring_room_while_time_invalid();
    fhr_packet fragments[$];
    fhr_packet burst[$];
    logic [31:0] symbol;
    longint low;
    int entry;
    traffic_frag_random = 0;
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < 8; e++) begin
        cfg_write(port_register(p, 'h10 + e), 32'hFFFF);
        cfg_write(port_register(p, 'h18 + e), 32'h0);
      end
    end
    for (int i = 0; i < 64; i++) cfg_write(32'(i), {15'h0, 1'b1, entry_id(i)});
    cfg_sync();

    $display("[%t] reference lost, three sections in every ring of ports 4 to 7", $realtime);
    @(negedge time_clk);
    time_ref_valid = 1'b0;
    time_lost();
    #(400.0);
    cfg_read_expect(32'h0401, 32'h0);

    // Openings rise in stream order, so each port sends in that order.
    symbol = board.ref_time + 32'h4000;
    for (int k = 0; k < 3; k++) begin
      for (int i = 32; i < 64; i++) begin
        void'(build_section(entry_id(i), 1, symbol, 0, fragments));
        burst = {burst, fragments};
        symbol += 32'd4;
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 8; e++) begin
        entry = 8 * p + e;
        void'(build_section(entry_id(entry), 1, symbol, 1, fragments));
        burst = {burst, fragments};
        void'(build_section(entry_id(entry), 1, symbol + 32'd2, 0, fragments));
        burst = {burst, fragments};
        symbol += 32'd4;
      end
    end
    low = u_ingest.low_cycles;
    foreach (burst[f]) ingest_queue.push_back(burst[f]);
    wait_ingest_idle();
    $display("[%t] one-word sections sent back to back on every entry of ports 0 to 3", $realtime);
    if (u_ingest.low_cycles != low)
      board.fail($sformatf("ingest_tready fell in %0d cycles with room in every ring", u_ingest.low_cycles - low));

    #(200.0);
    time_valid_on();
    drain(10000.0);
  endtask

  task automatic test_reset_alone();
    watchdog_ns = 30000.0;
    bring_up();
    configure_all(8'hFF, 2, 4'd9);
    traffic_ports = 8'hFF;
    traffic_prbs = '{24};
    traffic_backlog = 2;
    traffic_frag_random = 1;
    traffic_on = 1;
    #(300.0);

    $display("[%t] core reset alone", $realtime);
    @(negedge core_clk);
    begin_core_reset();
    #(60.0);
    cfg_expect(8'h02, 32'h0403, 32'h0, STATUS_OK, 32'h4648_0001, '1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_sync();
    cfg_read_expect(32'h0000, 32'h0);
    configure_all(8'hFF, 2, 4'd9);
    #(300.0);

    $display("[%t] time reset alone", $realtime);
    traffic_on = 0;
    wait_ingest_idle();
    @(negedge time_clk);
    time_rst_n = 1'b0;
    time_ref_valid = 1'b0;
    time_lost();
    #(300.0);
    cfg_read_expect(32'h0401, 32'h0);
    @(negedge time_clk);
    time_rst_n = 1'b1;
    time_valid_on_now();
    traffic_on = 1;
    #(200.0);

    for (int p = 0; p < 8; p++) begin
      $display("[%t] port %0d reset alone", $realtime, p);
      hold_port_reset_access(p, 60.0);
    end

    // Read the late count of a port held in reset
    $display("[%t] LATE_COUNT read while port 5 is in reset", $realtime);
    fork
      hold_port_reset(5, 900.0);
    join_none
    #(300.0);
    cfg_read_expect(port_register(5, 'h30), 32'h0);
    if (port_rst_n[5] !== 1'b0) board.fail("the LATE_COUNT read of a port in reset was answered only after the reset");
    cfg_read_expect(32'h0403, 32'h4648_0001);
    #(700.0);
    drain();
  endtask

  // Raise valid in the first time_clk cycle after the reset
  task automatic time_valid_on_now();
    logic [31:0] status;
    int polls;
    time_ref_valid = 1'b1;
    board.time_state = STATE_UNSURE;
    board.time_back_ns = $realtime;
    polls = 0;
    do begin
      #(50.0);
      cfg_read(32'h0401, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1) board.fail("TIME_STATUS never showed valid time after the time reset");
    board.time_state = STATE_RUNNING;
  endtask

  // Port reset with a RATE_SELECT read offered as it ends
  task automatic hold_port_reset_access(int port, realtime length);
    fork
      hold_port_reset(port, length);
    join_none
    #(length - 5.0);
    cfg_read_nowait(port_register(port, 'h00));
    #(100.0);
    cfg_write(port_register(port, 'h00), 32'h1);
    cfg_read_nowait(port_register(port, 'h00));
    cfg_write(port_register(port, 'h00), 32'h0);
    #(50.0);
  endtask

  task automatic test_reset_min();
    realtime step;
    int which;
    watchdog_ns = 40000.0;
    $display("[%t] every reset together for 50 ns from the start", $realtime);
    bring_up(50.0, 32'hFFFF_F000, 0);
    configure_all(8'hFF, 2, 4'd9);
    traffic_ports = 8'hFF;
    traffic_prbs = '{24};
    traffic_backlog = 2;
    traffic_frag_random = 1;
    traffic_on = 1;
    #(300.0);

    for (int k = 0; k < 10; k++) begin
      which = k % 10;
      if (which == 0) begin
        @(posedge core_clk);
        #(k * 0.117 + 0.011);
        $display("[%t] core reset for 50 ns", $realtime);
        begin_core_reset();
        #(50.0);
        core_rst_n = 1'b1;
        configure_all(8'hFF, 2, 4'd9);
      end else if (which == 1) begin
        @(posedge time_clk);
        #(k * 0.813 + 0.011);
        $display("[%t] time reset for 30 ns", $realtime);
        time_rst_n = 1'b0;
        time_ref_valid = 1'b0;
        time_lost();
        #(30.0);
        time_rst_n = 1'b1;
        time_valid_on_now();
      end else begin
        @(posedge port_clk_25[which - 2]);
        #(k * 0.256 + 0.011);
        $display("[%t] port %0d reset for 50 ns", $realtime, which - 2);
        hold_port_reset(which - 2, 50.0);
      end
      #(100.0);
    end

    $display("[%t] every reset together at its minimum length in traffic", $realtime);
    fork
      begin
        begin_core_reset();
        time_rst_n = 1'b0;
        time_ref_valid = 1'b0;
        time_lost();
        #(30.0);
        time_rst_n = 1'b1;
        #(20.0);
        core_rst_n = 1'b1;
      end
    join_none

    // Reset every port for 50 ns in line, because a reset forked from a loop
    // was seen never to be released in the simulator
    for (int p = 0; p < 8; p++) begin
      port_rst_n[p] = 1'b0;
      board.port_state[p] = STATE_UNSURE;
      board.port_reset(p);
    end
    #(50.0);
    for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b1;
    #(150.0);
    for (int p = 0; p < 8; p++) begin
      board.port_state[p] = STATE_RUNNING;
      if (port_rst_n[p] !== 1'b1) board.fail($sformatf("bench left port %0d in reset", p));
    end
    #(50.0);
    time_valid_on_now();
    configure_all(8'hFF, 2, 4'd9);
    #(300.0);
    drain();
  endtask

  // Give eAxC 2 and 3 of every port every mantissa width between them, and
  // eAxC 5 a window of no length. eAxC 2 to 4 keep the reset windows.
  task automatic configure_windows();
    for (int p = 0; p < 8; p++) begin
      cfg_write(port_register(p, 'h18 + 5), 32'h0200);
      cfg_write(port_register(p, 'h08 + 2), 32'(2 * p));
      cfg_write(port_register(p, 'h08 + 3), 32'(2 * p + 1));
      for (int e = 2; e < 6; e++) cfg_write(32'(8 * p + e), {15'h0, 1'b1, entry_id(8 * p + e)});
    end
    cfg_sync();
  endtask

  // Queue sections on idle ports whose windows open in the near future, each
  // of which must start as its window opens. The fourth is a two-PRB frame
  // of eAxC 4. Behind it a section of eAxC 5 opens one tick later and closes
  // at once, so it reaches the gate after its window and must be dropped.
  task automatic send_windowed();
    logic [31:0] start;
    logic [31:0] opening;
    int entry;
    int prbs;
    int serial;
    fhr_packet fragments[$];
    traffic_on = 0;
    wait_ingest_idle();
    for (int p = 0; p < 8; p++) wait_port_idle(p);
    start = board.ref_time;
    $display("[%t] sections in windows opening from %08h", $realtime, start + 32'd60);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 7; k++) begin
        opening = start + 32'd60 + 32'(14 * k) + 32'($urandom_range(3));
        entry = 8 * p + 2 + (k + k / 4) % 2;
        prbs = $urandom_range(1, 2);
        if (k == 3) begin
          opening = start + 32'd102;
          entry = 8 * p + 4;
          prbs = 2;
        end
        serial = build_section(entry_id(entry), prbs, opening + 32'h0200, 0, fragments);
        board.punctual[serial] = 1;
        foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
        if (k == 3) begin
          serial = build_section(entry_id(8 * p + 5), 1, opening + 32'h0201, 0, fragments);
          board.must_drop[serial] = 1;
          foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
        end
      end
    end
    wait_ingest_idle();

    // Fail at once a section that missed its window, rather than wait for the watchdog
    while (time_before(board.ref_time, start + 32'd170)) #(50.0);
    for (int p = 0; p < 8; p++) begin
      foreach (board.pending[p][k]) begin
        if (board.pending[p][k].outcome == OUTCOME_FULL && board.punctual.exists(board.pending[p][k].serial))
          board.fail($sformatf("port %0d did not send %s in its window", p, board.pending[p][k].name()));
      end
    end
    for (int p = 0; p < 8; p++) wait_port_idle(p);
    $display("[%t] %0d frames checked against their windows", $realtime, board.punctual_checked);
  endtask

  task automatic test_time();
    watchdog_ns = 30000.0;
    bring_up();
    configure_all(8'hFF, 2, 4'd9);
    configure_windows();
    send_windowed();

    // The copy must follow each late drop, not only reach the final count
    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h30), 32'h1);
    traffic_ports = 8'hFF;
    traffic_prbs = '{24, 106};
    traffic_backlog = 2;
    traffic_on = 1;
    #(400.0);

    // Sections wait in the rings while time is invalid, so the stream must hold no fragment that could stall.
    $display("[%t] reference lost", $realtime);
    traffic_on = 0;
    wait_ingest_idle();
    @(negedge time_clk);
    time_ref_valid = 1'b0;
    time_lost();
    #(400.0);
    cfg_read_expect(32'h0401, 32'h0);
    #(300.0);
    time_valid_on();
    traffic_on = 1;
    #(400.0);

    $display("[%t] time reset", $realtime);
    traffic_on = 0;
    wait_ingest_idle();
    @(negedge time_clk);
    time_rst_n = 1'b0;
    time_ref_valid = 1'b0;
    time_lost();
    #(400.0);
    cfg_read_expect(32'h0401, 32'h0);
    @(negedge time_clk);
    time_rst_n = 1'b1;
    time_valid_on_now();

    // The offset is taken again, and the port time must follow the reference as before.
    send_windowed();
    traffic_on = 1;
    #(300.0);
    drain();
    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h30), 32'h2);
    send_zero_windows();
  endtask

  // Windows of no length and reversed windows

  // Queue three sections on eAxC 6 and three on eAxC 7 of every idle port.
  // eAxC 6 opens and closes at the same tick, and the port time takes every
  // tick value on its way, so the gate must send each of its sections then.
  // eAxC 7 closes one tick before it opens, so the gate must hold each of its
  // sections until the opening and then drop it as late.
  task automatic send_zero_windows();
    logic [31:0] start;
    logic [31:0] opening;
    logic [31:0] late_before[8];
    logic [31:0] late_after;
    int serial;
    fhr_packet fragments[$];
    traffic_on = 0;
    wait_ingest_idle();
    for (int p = 0; p < 8; p++) wait_port_idle(p);

    // Set the windows of eAxC 6 and 7
    for (int p = 0; p < 8; p++) begin
      cfg_write(port_register(p, 'h10 + 6), 32'h0100);
      cfg_write(port_register(p, 'h18 + 6), 32'h0100);
      cfg_write(port_register(p, 'h10 + 7), 32'h0100);
      cfg_write(port_register(p, 'h18 + 7), 32'h0101);
      cfg_write(32'(8 * p + 6), {15'h0, 1'b1, entry_id(8 * p + 6)});
      cfg_write(32'(8 * p + 7), {15'h0, 1'b1, entry_id(8 * p + 7)});
    end
    cfg_sync();
    for (int p = 0; p < 8; p++) cfg_read(port_register(p, 'h30), late_before[p]);

    // Queue the sections, with the tick of each opening drawn per port
    start = board.ref_time;
    $display("[%t] sections in windows of no length and reversed windows from %08h", $realtime, start + 32'd60);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 3; k++) begin
        opening = start + 32'd60 + 32'(24 * k) + 32'($urandom_range(3));
        serial = build_section(entry_id(8 * p + 6), $urandom_range(1, 2), opening + 32'h0100, 0, fragments);
        board.punctual[serial] = 1;
        foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
        opening = start + 32'd72 + 32'(24 * k) + 32'($urandom_range(3));
        serial = build_section(entry_id(8 * p + 7), $urandom_range(1, 2), opening + 32'h0100, 0, fragments);
        board.must_drop[serial] = 1;
        foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
      end
    end
    wait_ingest_idle();

    // Check that every section of eAxC 6 left in its tick
    while (time_before(board.ref_time, start + 32'd160)) #(50.0);
    for (int p = 0; p < 8; p++) begin
      foreach (board.pending[p][k]) begin
        if (board.pending[p][k].outcome == OUTCOME_FULL && board.punctual.exists(board.pending[p][k].serial))
          board.fail($sformatf("port %0d did not send %s in its window of no length at %08h", p,
                               board.pending[p][k].name(), board.pending[p][k].opening));
      end
    end
    drain(2000.0);

    // Check that only the reversed windows were counted late
    for (int p = 0; p < 8; p++) begin
      cfg_read(port_register(p, 'h30), late_after);
      if (late_after != late_before[p] + 32'd3)
        board.fail($sformatf("port %0d LATE_COUNT went from %0d to %0d over three reversed windows", p,
                             late_before[p], late_after));
    end
    $display("[%t] %0d frames checked against their windows", $realtime, board.punctual_checked);
  endtask

  // Count egress clock cycles on every port against the selected rate
  task automatic check_clock_rates(logic rate[8]);
    longint start[8];
    real expected;
    for (int p = 0; p < 8; p++) start[p] = board.egress_edges[p];
    #(256.0);
    for (int p = 0; p < 8; p++) begin
      expected = rate[p] ? 40.0 : 100.0;
      if (real'(board.egress_edges[p] - start[p]) < expected - 2.0 || real'(board.egress_edges[p] - start[p]) > expected + 2.0)
        board.fail($sformatf("egress%0d_clk ran %0d cycles in 256 ns at %s, expected %0.0f", p,
                             board.egress_edges[p] - start[p], rate[p] ? "10G" : "25G", expected));
    end
    $display("[%t] egress clock rates checked", $realtime);
  endtask

  task automatic test_rate();
    int port;
    logic rate[8];
    int switches[8];
    longint edges[8];
    watchdog_ns = 40000.0;
    bring_up();
    configure_all(8'hFF, 2, 4'd9);
    traffic_ports = 8'hFF;
    traffic_prbs = '{24};
    traffic_backlog = 2;
    traffic_frag_random = 1;
    traffic_on = 1;
    for (int p = 0; p < 8; p++) begin
      rate[p] = 1'b0;
      switches[p] = 0;
    end
    #(500.0);

    $display("[%t] switching rates under traffic", $realtime);
    for (int k = 0; k < 26; k++) begin
      port = (k < 24) ? k % 8 : $urandom_range(7);
      rate[port] = !rate[port];
      switches[port]++;
      cfg_write(port_register(port, 'h00), 32'(rate[port]));
      #($urandom_range(40, 120) * 1.0);
    end
    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'(rate[p]));
    #(100.0);
    check_clock_rates(rate);

    $display("[%t] every port at 10G, then a reset of each domain alone and of both together", $realtime);
    for (int p = 0; p < 8; p++) begin
      rate[p] = 1'b1;
      cfg_write(port_register(p, 'h00), 32'h1);
    end
    cfg_sync();
    #(100.0);
    check_clock_rates(rate);

    // Reset every port alone, in line, because a reset forked from this loop
    // was never released in the simulator
    for (int p = 0; p < 8; p++) begin
      port_rst_n[p] = 1'b0;
      board.port_state[p] = STATE_UNSURE;
      board.port_reset(p);
    end

    // Allow three slow edges after the reset is asserted, then the clock must stay stopped.
    for (int p = 0; p < 8; p++) edges[p] = board.egress_edges[p];
    #(40.0);
    for (int p = 0; p < 8; p++) begin
      if (board.egress_edges[p] - edges[p] > 3)
        board.fail($sformatf("egress%0d_clk gave %0d edges in the first 40 ns of a port reset at 10G, expected at most 3",
                             p, board.egress_edges[p] - edges[p]));
      edges[p] = board.egress_edges[p];
    end
    #(150.0);
    for (int p = 0; p < 8; p++) begin
      if (board.egress_edges[p] != edges[p])
        board.fail($sformatf("egress%0d_clk ran %0d cycles in a port reset at 10G", p, board.egress_edges[p] - edges[p]));
    end

    // Write ports 0 to 3 back to 25G while their resets are held
    for (int p = 0; p < 4; p++) begin
      rate[p] = 1'b0;
      cfg_write(port_register(p, 'h00), 32'h0);
    end
    cfg_sync();
    for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b1;
    #(150.0);
    for (int p = 0; p < 8; p++) board.port_state[p] = STATE_RUNNING;
    #(50.0);
    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'(rate[p]));

    // Ports 4 to 7 restart at 10G with no write, and ports 0 to 3 at 25G
    #(100.0);
    check_clock_rates(rate);

    $display("[%t] core reset alone with ports 4 to 7 at 10G", $realtime);
    @(negedge core_clk);
    begin_core_reset();
    #(60.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_sync();
    configure_all(8'hFF, 2, 4'd9);
    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'(rate[p]));
    check_clock_rates(rate);

    $display("[%t] core and port resets together, every port back to 25G", $realtime);
    @(negedge core_clk);
    begin_core_reset();
    for (int p = 0; p < 8; p++) begin
      port_rst_n[p] = 1'b0;
      board.port_state[p] = STATE_UNSURE;
      board.port_reset(p);
      rate[p] = 1'b0;
    end
    #(60.0);
    core_rst_n = 1'b1;
    for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b1;
    #(150.0);
    for (int p = 0; p < 8; p++) board.port_state[p] = STATE_RUNNING;
    cfg_sync();
    configure_all(8'hFF, 2, 4'd9);
    for (int p = 0; p < 8; p++) cfg_read_expect(port_register(p, 'h00), 32'h0);
    check_clock_rates(rate);
    drain();
    for (int p = 0; p < 8; p++) begin
      $display("port %0d: %0d switches, shortest egress clock pulse %0.3f ns", p, switches[p],
               board.shortest_pulse[p]);
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    longint stalls;
    watchdog_ns = 40000.0;
    bring_up();
    configure_all(8'hFF, 2, 4'd9);
    for (int p = 0; p < 8; p++) board.egress_ready_percent[p] = $urandom_range(50, 90);
    board.egress_ready_percent[0] = 40;
    board.ingest_gap_percent = 15;
    board.response_ready_percent = 50;
    traffic_ports = 8'hFF;
    traffic_prbs = '{24, 106};
    traffic_backlog = 2;
    traffic_frag_random = 1;
    traffic_on = 1;
    stalls = u_ingest.stall_cycles;

    $display("[%t] random egress ready, reads in the stream", $realtime);
    for (int k = 0; k < 10; k++) begin
      cfg_read(32'h0300 + 32'($urandom_range(63)), data);
      #(80.0);
    end
    if (u_ingest.stall_cycles == stalls) board.fail("ingest_tready never fell with the rings full");
    $display("ingest stalled for %0d cycles", u_ingest.stall_cycles - stalls);

    $display("[%t] responses held", $realtime);
    board.response_ready_percent = 0;
    for (int k = 0; k < 8; k++) cfg_write(port_register(k, 'h06), 32'd16);
    #(500.0);
    board.response_ready_percent = 50;
    #(300.0);
    drain(30000.0);
    overrun_every_ring();
  endtask

  // Overrun the ring of every eAxC, one at a time. Each eAxC takes 42 words
  // in three sections (24, 16 and 12 PRBs) whose windows make them eligible
  // only once the first 32 words are in its ring, 16 ticks after the eAxC
  // before it. The other ten words wait at the ingest and enter as the port
  // frees the ring, a word at a time once the first few reads are out.
  task automatic overrun_every_ring();
    fhr_packet fragments[$];
    int prbs[3] = '{24, 16, 12};
    logic [31:0] eligible;
    longint stalls;
    int entry;

    // Open the windows of every eAxC and enable every entry
    for (int p = 0; p < 8; p++) begin
      board.egress_ready_percent[p] = 100;
      for (int e = 2; e < 8; e++) begin
        cfg_write(port_register(p, 'h10 + e), 32'hFFFF);
        cfg_write(port_register(p, 'h18 + e), 32'h0);
        cfg_write(32'(8 * p + e), {15'h0, 1'b1, entry_id(8 * p + e)});
      end
    end
    board.ingest_gap_percent = 0;
    board.response_ready_percent = 100;
    traffic_frag_random = 0;
    cfg_sync();

    // Eligible at open - LEAD_TIME, with open = T - 0xFFFF
    $display("[%t] 42 words on every eAxC in turn, eligible after the first 32", $realtime);
    eligible = board.ref_time + 32'd16;
    stalls = u_ingest.stall_cycles;
    for (int e = 0; e < 8; e++) begin
      for (int p = 0; p < 8; p++) begin
        entry = 8 * p + e;
        for (int k = 0; k < 3; k++) begin
          void'(build_section(entry_id(entry), prbs[k], eligible + 32'd16 + 32'hFFFF, 0, fragments));
          foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
        end
        eligible += 32'd16;
      end
    end
    wait_ingest_idle();
    $display("ingest stalled for %0d cycles on full rings", u_ingest.stall_cycles - stalls);
    drain(20000.0);
  endtask

  task automatic test_vectors();
    logic [543:0] record;
    fhr_packet packet;
    int count;
    int frames;
    watchdog_ns = 30000.0;
    $readmemh("tests/cases/fhr_ingest.hex", ingest_records);
    $readmemh("tests/cases/fhr_egress.hex", frame_records);
    count = int'(ingest_records[0][31:0]);
    frames = int'(frame_records[0][31:0]);
    $display("vectors: %0d ingest beats, %0d egress beats", count, frames);
    if (count == 0 || frames == 0) board.fail("the vector files are empty");
    for (int k = 1; k <= frames; k++) board.vector_expect[int'(frame_records[k][78:76])].push_back(frame_records[k]);
    board.vector_check = 1;
    bring_up(60.0, ingest_records[0][63:32]);

    packet = null;
    for (int k = 1; k <= count; k++) begin
      record = ingest_records[k];
      if (packet == null) packet = new(record[530:512]);
      packet.beats.push_back(record[511:0]);
      if (record[531]) begin
        ingest_queue.push_back(packet);
        packet = null;
      end
    end
    drain();
    for (int p = 0; p < 8; p++) begin
      if (board.vector_expect[p].size() != 0)
        board.fail($sformatf("port %0d sent %0d fewer egress beats than the vectors hold", p,
                             board.vector_expect[p].size()));
    end
  endtask

  // Full ring and port reset

  // A 60-PRB section of entry 8p fills its ring, and word 32, the tenth beat
  // of its third fragment, waits at the ingest with a section of port p + 1
  // behind it. Once port p is reset, the waiting beat and the rest of the
  // section must be discarded and the stream must move on.
  task automatic test_stall_reset();
    fhr_packet fragments[$];
    logic [31:0] discard_before;
    logic [31:0] discard_after;
    realtime reset_ns;
    int port;
    int other;
    int words;
    int log_size;
    int cut_serial;
    int next_serial;
    int own_log_size;
    int own_aborted;
    bit arrived;
    watchdog_ns = 30000.0;
    bring_up();
    port = $urandom_range(6);
    other = port + 1;

    // Keep the reset windows on port p and open the window of port p + 1
    cfg_write(port_register(other, 'h10), 32'hFFFF);
    cfg_write(port_register(other, 'h18), 32'h0);
    cfg_write(32'(8 * port), {15'h0, 1'b1, entry_id(8 * port)});
    cfg_write(32'(8 * other), {15'h0, 1'b1, entry_id(8 * other)});
    cfg_sync();
    cfg_read(32'h0400, discard_before);

    // Queue the section in fragments of 8, 15, 15 and 8 beats, its window
    // opening about 16 us ahead, after the port's reset has ended
    $display("[%t] 60-PRB section of entry %0d in fragments of 8 and 15 beats, one of entry %0d behind it",
             $realtime, 8 * port, 8 * other);
    own_log_size = board.port_log[port].size();
    own_aborted = board.frames_aborted[port];
    cut_serial = build_section(entry_id(8 * port), 60, board.ref_time + 32'd2500, 0, fragments);
    refragment(fragments, 8, 15);
    words = 0;
    foreach (fragments[f]) begin
      words += fragments[f].beats.size();
      ingest_queue.push_back(fragments[f]);
    end
    log_size = board.port_log[other].size();
    send_section(8 * other, 2, 32'h4000);

    // Check that the stream waits on the full ring
    #(3000.0);
    if (ingest_tready !== 1'b0 || board.port_log[other].size() != log_size)
      board.fail($sformatf("the ingest did not wait with word 32 of entry %0d on its full ring", 8 * port));

    $display("[%t] port %0d reset with the stream waiting on its full ring", $realtime, port);
    reset_ns = $realtime;
    fork
      hold_port_reset(port, 10000.0);
    join_none

    // The stream moves within a few core cycles of the reset reaching the core
    // domain, and 2 us leaves ample time for the frame of port p + 1.
    wait_frames(other, log_size + 1, 2000.0, arrived);
    if (!arrived)
      board.fail($sformatf("port %0d sent no frame within 2 us of the reset of port %0d, whose full ring held the stream",
                           other, port));
    else
      $display("[%t] port %0d sent its section %0.1f ns after the reset", $realtime, other, $realtime - reset_ns);

    // Check that the waiting beat and every beat after it were discarded
    wait_ingest_idle();
    cfg_read(32'h0400, discard_after);
    $display("DISCARD_COUNT %0d before the reset, %0d after", discard_before, discard_after);
    if (discard_after - discard_before != 32'(words - 32))
      board.fail($sformatf("DISCARD_COUNT rose by %0d over the reset of port %0d, expected %0d for word 32 and the %0d words after it",
                           discard_after - discard_before, port, words - 32, words - 33));

    // Check the abort mark once the reset has ended. The cut section must be
    // read up to the mark and sent as an aborted frame, and a new section of
    // the same entry, which waits on the full ring until then, must follow.
    wait (port_rst_n[port] === 1'b1);
    #(500.0);
    $display("[%t] port %0d out of reset, a new section of entry %0d queued", $realtime, port, 8 * port);
    send_section(8 * port, 2, 32'h0300);
    next_serial = last_serial;
    wait_frames(port, own_log_size + 2, 12000.0, arrived);
    if (!arrived)
      board.fail($sformatf("port %0d sent %0d of the cut section %0d and the new section %0d after its reset", port,
                           board.port_log[port].size() - own_log_size, cut_serial, next_serial));
    else if (board.port_log[port][own_log_size] != cut_serial || board.port_log[port][own_log_size + 1] != next_serial)
      board.fail($sformatf("port %0d sent sections %0d and %0d after its reset, expected the cut section %0d and then %0d",
                           port, board.port_log[port][own_log_size], board.port_log[port][own_log_size + 1],
                           cut_serial, next_serial));
    if (board.frames_aborted[port] != own_aborted + 1)
      board.fail($sformatf("port %0d sent %0d aborted frames after its reset, expected 1 for the cut section %0d",
                           port, board.frames_aborted[port] - own_aborted, cut_serial));
    drain(5000.0);
  endtask

  // Release order after a one-PRB section

  // With the reference lost, queue X and A on eAxC a and C on eAxC c, with
  // openings 2 ticks apart and all three windows open. Once time returns X
  // goes first, and then A is the head of eAxC a with the earliest opening
  // and must go before C.
  task automatic test_order_short();
    fhr_packet fragments[$];
    logic [31:0] symbol;
    int serial[3];
    int eaxc[3];
    int port;
    int lower;
    int higher;
    int log_size;
    int aborted;
    bit arrived;
    watchdog_ns = 30000.0;
    bring_up();
    port = $urandom_range(7);

    for (int round = 0; round < 4; round++) begin
      port = (port + 3) % 8;
      lower = $urandom_range(6);
      higher = $urandom_range(lower + 1, 7);
      eaxc[0] = (round % 2 == 0) ? lower : higher;
      eaxc[1] = eaxc[0];
      eaxc[2] = lower + higher - eaxc[0];

      // Open every window of the port
      for (int e = 0; e < 8; e++) begin
        cfg_write(port_register(port, 'h10 + e), 32'h1000);
        cfg_write(port_register(port, 'h18 + e), 32'h0);
        cfg_write(32'(8 * port + e), {15'h0, 1'b1, entry_id(8 * port + e)});
      end
      cfg_sync();

      // Lose the reference
      @(negedge time_clk);
      time_ref_valid = 1'b0;
      time_lost();
      #(400.0);
      cfg_read_expect(32'h0401, 32'h0);

      // Queue X and A on eAxC a, then C on eAxC c, opening about 600 ticks back
      $display("[%t] port %0d round %0d: one-PRB sections X and A on eAxC %0d, C on eAxC %0d", $realtime, port,
               round, eaxc[0], eaxc[2]);
      symbol = board.ref_time + 32'h1000 - 32'd600;
      for (int k = 0; k < 3; k++) begin
        serial[k] = build_section(entry_id(8 * port + eaxc[k]), 1, symbol + 32'(2 * k), 0, fragments);
        foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
      end
      wait_ingest_idle();
      #(50.0);
      log_size = board.port_log[port].size();
      aborted = board.frames_aborted[port];
      time_valid_on();

      // Check the three frames in order of window opening
      wait_frames(port, log_size + 3, 3000.0, arrived);
      if (!arrived)
        board.fail($sformatf("port %0d sent %0d of sections X, A and C", port, board.port_log[port].size() - log_size));
      else if (board.port_log[port][log_size] != serial[0] || board.port_log[port][log_size + 1] != serial[1] ||
               board.port_log[port][log_size + 2] != serial[2])
        board.fail($sformatf("port %0d sent sections %0d, %0d, %0d; expected X %0d, A %0d (eAxC %0d), C %0d (eAxC %0d) by window opening",
                             port, board.port_log[port][log_size], board.port_log[port][log_size + 1],
                             board.port_log[port][log_size + 2], serial[0], serial[1], eaxc[1], serial[2], eaxc[2]));
      if (board.frames_aborted[port] != aborted) board.fail($sformatf("port %0d aborted a one-PRB frame", port));
    end
    drain(5000.0);
  endtask

  // Late section behind a held frame

  // Port 3 sends A, and B of eAxC 1 follows with a window that opens 30
  // ticks ahead and closes 90 ticks ahead. The MAC holds A's last beat until
  // 40 ticks past B's close, so B waits at the gate past its close and must
  // be dropped and counted late. The MAC takes A in bursts in the second
  // round, and the reference locks again during the hold in the third.
  task automatic test_late_tail();
    fhr_packet fragments[$];
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] symbol;
    logic [31:0] closing;
    int prbs;
    int beats;
    int serial;
    int log_size;
    bit arrived;
    watchdog_ns = 30000.0;
    bring_up();

    // Give eAxC 0 a wide window and eAxC 1 one that opens 100 and closes 40 ticks before T
    cfg_write(port_register(3, 'h10), 32'h8000);
    cfg_write(port_register(3, 'h18), 32'h0);
    cfg_write(port_register(3, 'h11), 32'd100);
    cfg_write(port_register(3, 'h19), 32'd40);
    cfg_write(32'd24, {15'h0, 1'b1, entry_id(24)});
    cfg_write(32'd25, {15'h0, 1'b1, entry_id(25)});
    cfg_sync();

    for (int round = 0; round < 3; round++) begin
      wait_port_idle(3);
      cfg_read(port_register(3, 'h30), late_before);

      // Keep A short enough in bursts to reach its last beat before B closes
      prbs = (round == 1) ? $urandom_range(20, 24) : $urandom_range(20, 40);
      beats = (frame_length(prbs, 9) + 7) / 8;
      log_size = board.port_log[3].size();
      board.egress_ready_percent[3] = (round == 1) ? 60 : 100;
      board.egress_hold_at[3] = beats - 1;

      $display("[%t] round %0d: A of %0d PRBs held at its last beat, B closing 90 ticks ahead", $realtime, round,
               prbs);
      void'(build_section(entry_id(24), prbs, board.ref_time + 32'h4000, 0, fragments));
      foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
      symbol = board.ref_time + 32'd130;
      closing = symbol - 32'd40;
      serial = build_section(entry_id(25), 1, symbol, 0, fragments);
      board.must_drop[serial] = 1;
      foreach (fragments[f]) ingest_queue.push_back(fragments[f]);

      // Release the MAC 40 ticks past B's close
      while (board.egress_hold_at[3] != 0 && time_before(board.ref_time, closing + 32'd40)) @(posedge core_clk);
      $display("[%t] A held at its last beat at reference %08h, B closes at %08h", $realtime, board.ref_time,
               closing);
      if (round == 2) begin
        @(negedge time_clk);
        time_ref_valid = 1'b0;
        time_lost();
        #(100.0);
        time_valid_on();
        $display("[%t] reference locked again at %08h", $realtime, board.ref_time);
      end
      while (time_before(board.ref_time, closing + 32'd40)) @(posedge core_clk);
      board.egress_hold_at[3] = 0;
      board.egress_ready_percent[3] = 100;

      // Check that only A was sent and that B was counted late
      wait_frames(3, log_size + 1, 2000.0, arrived);
      if (!arrived) board.fail("port 3 did not send A once the MAC took its last beat");
      #(1000.0);
      cfg_read(port_register(3, 'h30), late_after);
      if (late_after != late_before + 32'd1)
        board.fail($sformatf("port 3 LATE_COUNT went from %0d to %0d, while B waited at the gate past its close at %08h",
                             late_before, late_after, closing));
    end
    drain(5000.0);
  endtask

  // SECTIONS_SENT against the frames on the egress

  // Compare SECTIONS_SENT[0] of a port with the frames that its eAxC 0 sent
  task automatic check_sections_sent(int port, logic [31:0] sent_before, int frames_before, string cause);
    logic [31:0] sent_after;
    int frames;
    frames = board.frames_sent[8 * port] - frames_before;
    cfg_read(port_register(port, 'h20), sent_after);
    $display("[%t] port %0d SECTIONS_SENT[0] rose by %0d over %0d frames", $realtime, port, sent_after - sent_before,
             frames);
    if (sent_after - sent_before != 32'(frames))
      board.fail($sformatf("port %0d SECTIONS_SENT[0] rose by %0d, but %0d frames reached the egress (%s)", port,
                           sent_after - sent_before, frames, cause));
  endtask

  // A late section and sections read while the port is in reset never reach
  // the egress, so SECTIONS_SENT must not count them.
  task automatic test_sent_count();
    logic [31:0] sent_before;
    logic [31:0] late_before;
    logic [31:0] late_after;
    int port;
    int entry;
    int frames;
    int log_size;
    bit arrived;
    watchdog_ns = 30000.0;
    bring_up();
    port = $urandom_range(7);
    entry = 8 * port;
    cfg_write(32'(entry), {15'h0, 1'b1, entry_id(entry)});
    cfg_sync();

    // Queue a section whose window closed about 164 ticks ago, then one in its window
    $display("[%t] port %0d: a late one-PRB section, then one in its window", $realtime, port);
    cfg_read(port_register(port, 'h20), sent_before);
    cfg_read(port_register(port, 'h30), late_before);
    frames = board.frames_sent[entry];
    log_size = board.port_log[port].size();
    send_section(entry, 1, -32'd100);
    send_section(entry, 1, 32'h01C0);
    wait_frames(port, log_size + 1, 3000.0, arrived);
    if (!arrived) board.fail($sformatf("port %0d did not send the section in its window", port));
    #(200.0);
    check_sections_sent(port, sent_before, frames, "one section dropped as late");
    cfg_read(port_register(port, 'h30), late_after);
    if (late_after != late_before + 32'd1)
      board.fail($sformatf("port %0d LATE_COUNT went from %0d to %0d over one late section", port, late_before,
                           late_after));

    // Queue two sections that become eligible 44 ticks ahead, and reset the
    // port before then, so that they are read and dropped in the reset.
    wait_port_idle(port);
    $display("[%t] port %0d: two sections read while the port is in reset", $realtime, port);
    cfg_read(port_register(port, 'h20), sent_before);
    frames = board.frames_sent[entry];
    send_section(entry, 1, 32'h0200 + 32'd60);
    send_section(entry, 1, 32'h0200 + 32'd62);
    wait_ingest_idle();
    fork
      hold_port_reset(port, 2000.0);
    join_none
    #(2200.0);

    // Check the count once the port has sent a section again
    log_size = board.port_log[port].size();
    send_section(entry, 1, 32'h01C0);
    wait_frames(port, log_size + 1, 3000.0, arrived);
    if (!arrived) board.fail($sformatf("port %0d did not send a section after its reset", port));
    #(200.0);
    check_sections_sent(port, sent_before, frames, "two sections read while the port was in reset");
    drain(5000.0);
  endtask

  // Re-lock of the reference in a switch into 10G

  localparam real TIME_PERIOD_NS = 8.138;

  // The last 25G fall comes about nine core cycles and three 25G cycles
  // after the ingest takes a RATE_SELECT write (17 to 19.5 ns at 850 MHz,
  // 15.4 to 18 ns at 1 GHz).
  function automatic real switch_fall_ns();
    return 9.0 * core_period + 7.7;
  endfunction

  // Raise the reference again, jump ticks away from where it would have been
  task automatic relock_reference(int jump);
    ref_count = ref_count + 32'(jump);
    time_ref_symbol = ref_count + 32'd1;
    time_ref_valid = 1'b1;
    board.time_back_ns = $realtime;
  endtask

  // Write RATE_SELECT of the port to 10G with the ingest idle, and drop the
  // reference for one time_clk cycle so that the edge that sees the loss
  // comes drop_ns before the last 25G fall. The idle ingest takes a packet
  // at the second core edge after it is queued.
  task automatic switch_with_relock(int port, real drop_ns, int jump, output realtime loss_ns,
                                    output realtime take_ns);
    realtime queue_ns;
    @(posedge time_clk);
    loss_ns = $realtime + 3.0 * TIME_PERIOD_NS;
    queue_ns = loss_ns + drop_ns - switch_fall_ns() - 2.0 * core_period;
    fork
      begin
        repeat (2) @(posedge time_clk);
        @(negedge time_clk);
        time_ref_valid = 1'b0;
        time_lost();
        @(negedge time_clk);
        relock_reference(jump);
      end
      begin
        if (queue_ns > $realtime) #(queue_ns - $realtime);
        cfg_write(port_register(port, 'h00), 32'h1);
        do @(posedge core_clk);
        while (!(ingest_tvalid && ingest_tready && ingest_tuser[0]));
        take_ns = $realtime;
      end
    join
  endtask

  // Poll TIME_STATUS after a re-lock, then check CORE_TIME against the reference
  task automatic check_time_back(int round);
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      #(50.0);
      cfg_read(32'h0401, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    if (status[0] !== 1'b1) board.fail($sformatf("TIME_STATUS never showed valid time after re-lock %0d", round));
    board.time_state = STATE_RUNNING;
    cfg_read(32'h0402, data);
    if (!time_before(data, ref_count + 32'd1) || time_before(data, ref_count - 32'd64))
      board.fail($sformatf("CORE_TIME %08h is far from the reference %08h after re-lock %0d", data, ref_count, round));
  endtask

  // Port p at 25G sends frames while RATE_SELECT is written to 10G and the
  // reference is lost for one time_clk cycle around the last 25G fall, and
  // locks again 200 to 3000 ticks away, forward and backward in turn. After
  // a forward jump, one section of eAxC 1 closed while the reference was
  // away and must be counted late, and the next must start as its window
  // opens by the new reference. Each round ends back at 25G. The losses are
  // aimed 2.5 to 28.5 ns before the fall, one in each of ROUNDS equal
  // slots in random order, because the fall comes up to one core period
  // earlier or 1.2 ns later than aimed.
  task automatic test_relock_switch();
    localparam int ROUNDS = 16;
    int port;
    int other;
    int slots[ROUNDS];
    int jump;
    int serial;
    real drop_ns;
    real before_fall;
    realtime loss_ns;
    realtime take_ns;
    realtime fall_seen;
    real drop_range[2];
    real pause_range[2];
    real take_range[2];
    logic [31:0] start;
    logic [31:0] late_before;
    logic [31:0] late_after;
    fhr_packet fragments[$];
    watchdog_ns = 80000.0;
    bring_up();
    port = $urandom_range(7);
    other = (port + 4) % 8;
    configure_all((8'h1 << port) | (8'h1 << other), 1, 4'd9);

    // Give eAxC 1 of the port a window from 100 to 50 ticks before T
    cfg_write(port_register(port, 'h11), 32'd100);
    cfg_write(port_register(port, 'h19), 32'd50);
    cfg_write(32'(8 * port + 1), {15'h0, 1'b1, entry_id(8 * port + 1)});
    cfg_sync();

    foreach (slots[k]) slots[k] = k;
    slots.shuffle();
    drop_range = '{1000.0, 0.0};
    pause_range = '{1000.0, 0.0};
    take_range = '{1000.0, 0.0};

    for (int round = 0; round < ROUNDS; round++) begin
      drop_ns = 2.5 + (real'(slots[round]) + real'($urandom_range(999)) / 1000.0) * 26.0 / real'(ROUNDS);
      jump = $urandom_range(200, 3000);
      if (round % 2 == 1) jump = -jump;
      cfg_read(port_register(port, 'h30), late_before);

      // Queue frames that cross the switch, and after a forward jump one late and one punctual section
      start = board.ref_time;
      send_section(8 * port, 8, 32'h4000);
      send_section(8 * other, 24, 32'h4000);
      if (jump > 0) begin
        serial = build_section(entry_id(8 * port + 1), 1, start + 32'd200, 0, fragments);
        board.must_drop[serial] = 1;
        foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
        serial = build_section(entry_id(8 * port + 1), 1, start + 32'(jump) + 32'd200, 0, fragments);
        board.punctual[serial] = 1;
        foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
      end
      wait_ingest_idle();
      cfg_sync();
      wait_port_busy(port);

      // Switch with the loss placed before the last 25G fall
      fall_seen = pause_fall_ns[port];
      switch_with_relock(port, drop_ns, jump, loss_ns, take_ns);
      while (pause_fall_ns[port] == fall_seen && $realtime < take_ns + 100.0) @(posedge core_clk);
      if (pause_fall_ns[port] == fall_seen) begin
        board.fail($sformatf("egress%0d_clk did not pause within 100 ns of the RATE_SELECT write", port));
      end else begin
        before_fall = pause_fall_ns[port] - loss_ns;
        $display("[%t] round %0d: reference lost %0.2f ns before the last 25G fall (write taken %0.2f ns before it), pause %0.2f ns, locked again %0d ticks away at %08h",
                 $realtime, round, before_fall, pause_fall_ns[port] - take_ns, pause_ns[port], jump, ref_count);
        if (before_fall < drop_range[0]) drop_range[0] = before_fall;
        if (before_fall > drop_range[1]) drop_range[1] = before_fall;
        if (pause_ns[port] < pause_range[0]) pause_range[0] = pause_ns[port];
        if (pause_ns[port] > pause_range[1]) pause_range[1] = pause_ns[port];
        if (pause_fall_ns[port] - take_ns < take_range[0]) take_range[0] = pause_fall_ns[port] - take_ns;
        if (pause_fall_ns[port] - take_ns > take_range[1]) take_range[1] = pause_fall_ns[port] - take_ns;
      end
      check_time_back(round);

      // Check the late count once both ports are idle, then return to 25G
      wait_port_idle(port);
      wait_port_idle(other);
      #(100.0);
      cfg_read(port_register(port, 'h30), late_after);
      if (late_after != late_before + 32'(jump > 0))
        board.fail($sformatf("port %0d LATE_COUNT went from %0d to %0d over a re-lock %0d ticks away", port,
                             late_before, late_after, jump));
      cfg_write(port_register(port, 'h00), 32'h0);
      cfg_sync();
      #(100.0);
    end
    cfg_read_expect(port_register(port, 'h00), 32'h0);
    drain(5000.0);
    $display("losses %0.2f to %0.2f ns before the last 25G fall, writes taken %0.2f to %0.2f ns before it, pauses %0.2f to %0.2f ns",
             drop_range[0], drop_range[1], take_range[0], take_range[1], pause_range[0], pause_range[1]);
  endtask

  // Held beat over a re-lock in a switch into 10G

  // Find the pause of the egress clock in a switch into 10G and let the MAC
  // take its held beat on the planned edge after it. Give the edge on which
  // the port finished its frame, and the last 25G fall and first 10G rise.
  task automatic take_after_pause(int port, int edge_planned, int frames_before, output int edge_taken,
                                  output realtime fall_ns, output realtime rise_ns);
    realtime start;
    longint edges;
    edge_taken = 0;
    fall_ns = 0.0;
    rise_ns = 0.0;
    start = $realtime;

    // Wait for the clock to stay low longer than a whole 25G period. A fall
    // at this very step may not have reached egress_fall_ns yet.
    while (!(egress_clk[port] === 1'b0 && $realtime - egress_fall_ns[port] > 3.0) && $realtime < start + 400.0)
      @(posedge core_clk);
    if (egress_clk[port] !== 1'b0 || $realtime - egress_fall_ns[port] <= 3.0) begin
      board.fail($sformatf("egress%0d_clk did not pause within 400 ns", port));
      board.egress_ready_percent[port] = 100;
      return;
    end
    fall_ns = egress_fall_ns[port];
    if (edge_planned == 1) mac_ready_now[port] = 1'b1;
    if (edge_planned <= 2) board.egress_ready_percent[port] = 100;
    edges = board.egress_edges[port];

    // Follow the first three 10G edges
    for (int k = 1; k <= 3; k++) begin
      while (board.egress_edges[port] < edges + k && $realtime < fall_ns + 100.0) @(posedge core_clk);
      if (board.egress_edges[port] < edges + k) begin
        board.fail($sformatf("egress%0d_clk gave %0d edges in 100 ns after its pause", port,
                             board.egress_edges[port] - edges));
        mac_ready_now[port] = 1'b0;
        board.egress_ready_percent[port] = 100;
        return;
      end
      if (edge_taken == 0 && board.port_log[port].size() > frames_before) edge_taken = k;
      if (k == 1) begin
        rise_ns = pause_fall_ns[port] + pause_ns[port];
        mac_ready_now[port] = 1'b0;
        board.egress_ready_percent[port] = 100;
      end
    end
  endtask

  // Port p at 25G sends A (eAxC 4, 20 PRBs) and the MAC holds its last beat.
  // B (eAxC 1, 3 PRBs, open from 400 ticks before T to T) is written 200
  // ticks before its close and waits at the gate behind that beat. Then
  // RATE_SELECT is written to 10G, the reference is lost for one time_clk
  // cycle inside the pause and locks again 400 to 3000 ticks away, and the
  // MAC takes the held beat on the first, second or third 10G edge. After a
  // forward jump B is past its close, so it must be dropped and counted late
  // once. After a backward jump it must wait for its new opening and then be
  // sent. Every kind is taken twice, on a random port each round.
  task automatic test_relock_pause();
    localparam int ROUNDS = 12;
    localparam int A_PRBS = 20;
    localparam int B_PRBS = 3;
    int kinds[ROUNDS];
    int port;
    bit forward;
    int jump;
    int edge_planned;
    int edge_taken;
    int serial;
    int log_size;
    int wait_ticks;
    int forward_rounds;
    int backward_rounds;
    int taken_on[4];
    bit arrived;
    real loss_aim;
    real loss_range[2];
    real back_range[2];
    real pause_range[2];
    realtime loss_ns;
    realtime take_ns;
    realtime fall_ns;
    realtime rise_ns;
    logic [31:0] symbol;
    logic [31:0] opening;
    logic [31:0] offer_ref;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] sent_before;
    logic [31:0] sent_after;
    string verdict;
    fhr_packet fragments[$];
    watchdog_ns = 300000.0;
    bring_up();

    // Give eAxC 4 of every port a wide window and eAxC 1 one from 400 ticks before T to T
    for (int p = 0; p < 8; p++) begin
      cfg_write(port_register(p, 'h14), 32'h8000);
      cfg_write(port_register(p, 'h1C), 32'h0);
      cfg_write(port_register(p, 'h11), 32'd400);
      cfg_write(port_register(p, 'h19), 32'h0);
      cfg_write(32'(8 * p + 1), {15'h0, 1'b1, entry_id(8 * p + 1)});
      cfg_write(32'(8 * p + 4), {15'h0, 1'b1, entry_id(8 * p + 4)});
    end
    cfg_sync();

    // Aim the edge that sees the loss about five core cycles before the last
    // 25G fall. core_time_valid then falls within 2 ns of that fall and rises
    // before the first 10G edge, so the port domain first sees the loss
    // after the pause.
    loss_aim = 5.0 * core_period + 0.4;
    foreach (kinds[k]) kinds[k] = k % 6;
    kinds.shuffle();
    forward_rounds = 0;
    backward_rounds = 0;
    taken_on = '{0, 0, 0, 0};
    loss_range = '{1000.0, -1000.0};
    back_range = '{1000.0, -1000.0};
    pause_range = '{1000.0, -1000.0};

    for (int round = 0; round < ROUNDS; round++) begin
      port = $urandom_range(7);
      forward = kinds[round] < 3;
      edge_planned = kinds[round] % 3 + 1;
      jump = $urandom_range(400, 3000);
      if (!forward) jump = -jump;
      cfg_read(port_register(port, 'h30), late_before);
      cfg_read(port_register(port, 'h21), sent_before);
      log_size = board.port_log[port].size();

      // Send A and hold its last beat
      board.egress_ready_percent[port] = 100;
      board.egress_hold_at[port] = (frame_length(A_PRBS, 9) + 7) / 8 - 1;
      send_section(8 * port + 4, A_PRBS, 32'h4000);
      while (board.egress_hold_at[port] != 0 && board.port_log[port].size() == log_size) @(posedge core_clk);
      if (board.port_log[port].size() != log_size) board.fail($sformatf("port %0d sent A whole, past the hold", port));

      // Write B in its window, 200 ticks before its close, and let it reach the gate
      symbol = board.ref_time + 32'd200;
      opening = symbol - 32'd400;
      serial = build_section(entry_id(8 * port + 1), B_PRBS, symbol, 0, fragments);
      if (forward) board.must_drop[serial] = 1;
      else board.punctual[serial] = 1;
      foreach (fragments[f]) ingest_queue.push_back(fragments[f]);
      wait_ingest_idle();
      #(300.0);

      // Switch with the loss and re-lock in the pause, and release the held beat
      fork
        switch_with_relock(port, loss_aim, jump, loss_ns, take_ns);
        take_after_pause(port, edge_planned, log_size, edge_taken, fall_ns, rise_ns);
      join
      if (edge_taken != edge_planned)
        board.fail($sformatf("port %0d finished A on 10G edge %0d after the pause, planned on edge %0d", port,
                             edge_taken, edge_planned));

      // Check the aim. A loss that the port domain samples before the pause
      // does not test the time held over it.
      if (fall_ns > 0.0 && (fall_ns - loss_ns < loss_aim - 3.0 || fall_ns - loss_ns > loss_aim + 1.5))
        board.fail($sformatf("port %0d: the edge that saw the loss came %0.2f ns before the last 25G fall, aimed at %0.2f ns",
                             port, fall_ns - loss_ns, loss_aim));
      check_time_back(round);

      // Wait for B's new opening after a backward jump, or past the drop after a forward one
      if (forward) begin
        #(1000.0);
      end else begin
        wait_ticks = int'(opening - board.ref_time);
        wait_frames(port, log_size + 2, (wait_ticks > 0 ? real'(wait_ticks) * TIME_PERIOD_NS : 0.0) + 2000.0,
                    arrived);
        #(200.0);
      end

      // Check where B left by the new time
      offer_ref = board.frame_offer_ref[port];
      if (board.port_log[port].size() > log_size + 1) begin
        if (board.port_log[port][log_size + 1] != serial)
          board.fail($sformatf("port %0d sent section %0d where B (section %0d) was due", port,
                               board.port_log[port][log_size + 1], serial));
        else if (forward)
          board.fail($sformatf("port %0d sent B at reference %08h, %0d ticks after its close at %08h, after a jump of %0d ticks",
                               port, offer_ref, int'(offer_ref - symbol), symbol, jump));
        else if (time_before(offer_ref, opening))
          board.fail($sformatf("port %0d sent B at reference %08h, %0d ticks before its new opening at %08h, after a jump of %0d ticks",
                               port, offer_ref, int'(opening - offer_ref), opening, jump));
        else if (time_before(symbol + 32'(PUNCTUAL_TICKS_10G), offer_ref))
          board.fail($sformatf("port %0d sent B at reference %08h, %0d ticks after its close at %08h", port,
                               offer_ref, int'(offer_ref - symbol), symbol));
        verdict = $sformatf("B sent %0d ticks after its opening", int'(offer_ref - opening));
      end else begin
        if (!forward)
          board.fail($sformatf("port %0d never sent B, whose window opened at %08h after a jump of %0d ticks", port,
                               opening, jump));
        verdict = "B dropped";
      end

      // Check LATE_COUNT and SECTIONS_SENT[1]
      cfg_read(port_register(port, 'h30), late_after);
      cfg_read(port_register(port, 'h21), sent_after);
      if (late_after - late_before != 32'(forward))
        board.fail($sformatf("port %0d LATE_COUNT went from %0d to %0d over B after a jump of %0d ticks", port,
                             late_before, late_after, jump));
      if (sent_after - sent_before != 32'(!forward))
        board.fail($sformatf("port %0d SECTIONS_SENT[1] went from %0d to %0d over B after a jump of %0d ticks", port,
                             sent_before, sent_after, jump));

      $display("[%t] round %0d: port %0d, jump %0d ticks, A finished on 10G edge %0d (planned %0d), loss edge %0.2f ns before the last 25G fall, return edge %0.2f ns before the first 10G rise, pause %0.2f ns, %s, LATE_COUNT +%0d",
               $realtime, round, port, jump, edge_taken, edge_planned, fall_ns - loss_ns,
               rise_ns - loss_ns - TIME_PERIOD_NS, rise_ns - fall_ns, verdict, late_after - late_before);
      if (forward) forward_rounds++;
      else backward_rounds++;
      if (edge_taken >= 1 && edge_taken <= 3) taken_on[edge_taken]++;
      if (fall_ns - loss_ns < loss_range[0]) loss_range[0] = fall_ns - loss_ns;
      if (fall_ns - loss_ns > loss_range[1]) loss_range[1] = fall_ns - loss_ns;
      if (rise_ns - loss_ns - TIME_PERIOD_NS < back_range[0]) back_range[0] = rise_ns - loss_ns - TIME_PERIOD_NS;
      if (rise_ns - loss_ns - TIME_PERIOD_NS > back_range[1]) back_range[1] = rise_ns - loss_ns - TIME_PERIOD_NS;
      if (rise_ns - fall_ns < pause_range[0]) pause_range[0] = rise_ns - fall_ns;
      if (rise_ns - fall_ns > pause_range[1]) pause_range[1] = rise_ns - fall_ns;

      // Return to 25G
      wait_port_idle(port);
      cfg_write(port_register(port, 'h00), 32'h0);
      cfg_sync();
      #(200.0);
    end
    drain(5000.0);
    $display("%0d forward and %0d backward rounds, held beat taken on 10G edge 1, 2 and 3 in %0d, %0d and %0d",
             forward_rounds, backward_rounds, taken_on[1], taken_on[2], taken_on[3]);
    $display("loss edges %0.2f to %0.2f ns before the last 25G fall, return edges %0.2f to %0.2f ns before the first 10G rise, pauses %0.2f to %0.2f ns",
             loss_range[0], loss_range[1], back_range[0], back_range[1], pause_range[0], pause_range[1]);
  endtask

  // Main
  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    board.verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    board.core_period_ns = core_period;
    void'($urandom(seed));
    watchdog_ns = 100000.0;
    tag_count = $urandom_range(65535);
    section_serial = $urandom_range(1000);
    traffic_prbs = '{24, 106, 273};
    for (int p = 0; p < 8; p++) begin
      phase_25[p] = $urandom_range(1, 2559) * 1ps;
      phase_10[p] = $urandom_range(1, 6399) * 1ps;
      port_eaxc_turn[p] = 0;
      fed_words[p] = 0;
      port_bytes_per_word[p] = 37.0;
    end
    phase_core = $urandom_range(1, 1175) * 1ps;
    phase_time = $urandom_range(1, 8137) * 1ps;
    phase_scan = $urandom_range(1, 9999) * 1ps;
    $timeformat(-9, 1, " ns", 12);
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload": test_workload();
      "narrow": test_narrow();
      "config": test_config();
      "discard": test_discard();
      "order": test_order();
      "ring_reset": test_ring_reset();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "time": test_time();
      "rate": test_rate();
      "backpressure": test_backpressure();
      "vectors": test_vectors();
      "stall_reset": test_stall_reset();
      "order_short": test_order_short();
      "late_tail": test_late_tail();
      "sent_count": test_sent_count();
      "relock_switch": test_relock_switch();
      "relock_pause": test_relock_pause();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end
endmodule
