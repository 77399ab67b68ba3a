// Bench scoreboard

package fhr_scoreboard_pkg;

  import fhr_frame_pkg::*;

  typedef enum int {
    OUTCOME_FULL,
    OUTCOME_ABORT,
    OUTCOME_MAYBE,
    OUTCOME_NONE
  } outcome_t;

  typedef enum int {
    STATE_RUNNING,
    STATE_RESET,
    STATE_UNSURE
  } reset_state_t;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BAD_ADDRESS = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_MALFORMED = 3;
  localparam int STATUS_ANY = -1;

  // Ticks from a window's opening to the first beat of a frame that waited
  // for it. At 10G the port cycles of the crossing and the egress take 2.5
  // times as long, and frames start 4 or 5 ticks after the opening rather
  // than 2.
  localparam int PUNCTUAL_TICKS = 4;
  localparam int PUNCTUAL_TICKS_10G = 7;

  // Core cycles from an Ethernet write's acceptance to its first response word
  localparam int ETHERNET_ANSWER_CYCLES = 24;

  // Ingest packet

  class fhr_packet;
    logic [511:0] beats[$];
    logic [18:0] user;
    int tag;
    int expect_status;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    bit override;

    function new(logic [18:0] user_value);
      user = user_value;
      tag = -1;
      override = 0;
    endfunction
  endclass

  // Section record

  class fhr_section;
    int serial;
    int port;
    int local_eaxc;
    int entry;
    logic [15:0] id;
    logic [511:0] words[$];
    int prbs;
    logic [3:0] width_code;
    port_config_t config_value;
    logic [31:0] opening;
    logic [31:0] closing;
    bit complete;
    outcome_t outcome;
    realtime header_ns;
    logic [31:0] header_ref;
    logic [79:0] key;

    function int complete_prbs();
      int found;
      found = ((words.size() - 1) * RE_PER_WORD) / RE_PER_PRB;
      return (found > prbs) ? prbs : found;
    endfunction

    function string name();
      return $sformatf("section %0d (port %0d eAxC %0d, %0d PRBs, W=%0d)", serial, port, local_eaxc, prbs,
                       width_of(width_code));
    endfunction
  endclass

  // Expected response

  typedef struct {
    logic [7:0]  opcode;
    int          status;
    logic [15:0] tag;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] address;
    realtime     accepted_ns;
    bit          timed;
    int          eth_port;
    int          eth_offset;
    logic [31:0] eth_value;
  } response_t;

  // Beat taken by the ingest, as far as it can make the stream wait
  typedef struct {
    int entry;
    int port;
    bit abort;
  } ingest_record_t;

  class fhr_scoreboard;

    // register shadow
    logic [16:0] entries[64];
    port_config_t config_value[8];
    int discard_count;
    bit discard_known;

    // ingest parse
    bit in_packet;
    bit packet_config;
    bit packet_discard;
    int packet_beats;
    logic [18:0] packet_user;
    logic [511:0] packet_first;
    fhr_packet packet_handle;
    fhr_section packet_section;
    fhr_section open_by_id[int];
    bit discarding_id[int];

    // sections and frames
    fhr_section pending[8][$];
    int port_log[8][$];
    int serial_count;
    logic [7:0] next_seq[64];
    int seq_slack[64];
    bit seq_known[64];
    int frames_sent[64];
    int frames_aborted[8];
    int frames_checked;
    int sections_dropped[8];

    // responses
    response_t expected[$];
    logic [31:0] response_data[int];
    int response_status[int];
    int responses_checked;
    realtime response_offered_ns;
    real core_period_ns;
    int eth_answers;
    int eth_answer_min;
    int eth_answer_max;
    int eth_unsure[8];
    bit packet_abort;
    ingest_record_t recent[$];

    // environment seen by the bench
    reset_state_t port_state[8];
    reset_state_t time_state;
    logic [31:0] ref_time;
    realtime time_lost_ns;
    realtime core_reset_ns;
    int core_cycles_per_tick;

    // bench controls and counters
    bit judging;
    realtime time_back_ns;
    int egress_ready_percent[8];
    int egress_hold_at[8];
    longint egress_bytes[8];
    longint egress_edges[8];
    int response_ready_percent;
    int ingest_gap_percent;
    realtime shortest_pulse[8];
    bit frame_open[8];
    bit vector_check;
    logic [79:0] vector_expect[8][$];
    bit punctual[int];
    bit must_drop[int];
    int punctual_checked;

    bit verbose;

    // verdict
    int errors;
    int max_errors;

    function new();
      max_errors = 20;
      errors = 0;
      frames_checked = 0;
      responses_checked = 0;
      serial_count = 0;
      time_state = STATE_RESET;
      time_lost_ns = 0;
      time_back_ns = 0;
      core_reset_ns = 0;
      judging = 0;
      vector_check = 0;
      punctual_checked = 0;
      response_ready_percent = 100;
      ingest_gap_percent = 0;
      core_period_ns = 1.176;
      eth_answers = 0;
      eth_answer_min = 0;
      eth_answer_max = 0;
      ref_time = '0;
      for (int p = 0; p < 8; p++) begin
        port_state[p] = STATE_RESET;
        config_value[p] = default_config();
        egress_ready_percent[p] = 100;
        egress_hold_at[p] = 0;
        egress_bytes[p] = 0;
        egress_edges[p] = 0;
        shortest_pulse[p] = 1.0e9;
        frame_open[p] = 0;
        frames_aborted[p] = 0;
        sections_dropped[p] = 0;
        eth_unsure[p] = 0;
      end
      clear_core();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors) $display("[%t] check failed: %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("[%t] %s", $realtime, message);
    endfunction

    // Reset core state
    function void clear_core();
      for (int i = 0; i < 64; i++) begin
        entries[i] = '0;
        next_seq[i] = '0;
        seq_slack[i] = 0;
        seq_known[i] = 1;
        frames_sent[i] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        logic rate;
        rate = config_value[p].rate;
        config_value[p] = default_config();
        config_value[p].rate = rate;
      end
      discard_count = 0;
      discard_known = 1;
      for (int p = 0; p < 8; p++) eth_unsure[p] = 0;
      recent.delete();
      in_packet = 0;
      packet_section = null;
      open_by_id.delete();
      discarding_id.delete();
      expected.delete();
    endfunction

    function void core_reset();
      for (int p = 0; p < 8; p++) begin
        foreach (pending[p][k]) begin
          if (pending[p][k].outcome != OUTCOME_NONE) pending[p][k].outcome = OUTCOME_MAYBE;
        end
      end
      core_reset_ns = $realtime;
      clear_core();
    endfunction

    function void port_reset(int port);
      foreach (pending[port][k]) begin
        if (pending[port][k].outcome != OUTCOME_NONE) pending[port][k].outcome = OUTCOME_MAYBE;
      end

      // Beats of an open section that wait in the ingest are discarded once the reset is seen
      foreach (open_by_id[id]) begin
        if (open_by_id[id].port == port) discard_known = 0;
      end
    endfunction

    // RATE_SELECT returns to 25G only when the core and port resets are low together
    function void resets_together(int port);
      config_value[port].rate = 1'b0;
    endfunction

    // Lookup
    function int find_entry(logic [15:0] id);
      for (int i = 0; i < 64; i++) begin
        if (entries[i][16] && entries[i][15:0] == id) return i;
      end
      return -1;
    endfunction

    function bit port_has_enabled(int port);
      for (int e = 0; e < 8; e++) begin
        if (entries[8 * port + e][16]) return 1;
      end
      return 0;
    endfunction

    function bit eligible_now(fhr_section section, int margin);
      logic [31:0] start;
      start = section.opening - 32'(section.config_value.lead_time) + 32'(margin);
      return !time_before(ref_time, start);
    endfunction

    // Ingest beats
    function void ingest_beat(logic [511:0] data, logic [18:0] user, logic last, fhr_packet handle);
      ingest_record_t record;
      if (!in_packet) begin
        in_packet = 1;
        packet_beats = 0;
        packet_user = user;
        packet_first = data;
        packet_handle = handle;
        packet_config = user[0];
        packet_abort = 0;
        if (!packet_config) fragment_start(user);
      end
      packet_beats++;

      record.entry = (packet_config || packet_discard || packet_section == null) ? -1 : packet_section.entry;
      record.port = (record.entry >= 0) ? record.entry / 8 : -1;
      record.abort = packet_abort && packet_beats == 1;
      if (packet_config && packet_first[63:48] == 16'h0) begin
        if (packet_first[47:44] == 4'h1 && packet_first[43:40] < 4'h8) record.port = int'(packet_first[42:40]);
        else if (packet_first[47:44] == 4'h0) record.port = int'(packet_first[37:35]);
      end
      recent.push_back(record);
      if (recent.size() > 4) void'(recent.pop_front());

      if (!packet_config) begin
        if (packet_discard) begin
          discard_count++;
        end else begin
          if (packet_section.words.size() < section_words(packet_section.prbs)) packet_section.words.push_back(data);
          if (packet_beats == 1 && packet_user[1]) header_written(packet_section);
        end
      end

      if (last) begin
        in_packet = 0;
        if (packet_config) config_packet(packet_beats == 1);
        else fragment_end();
      end
    endfunction

    function void fragment_start(logic [18:0] user);
      logic [15:0] id;
      bit first;
      bit last;
      int entry;
      int port;
      id = user[18:3];
      first = user[1];
      last = user[2];
      entry = find_entry(id);
      port = (entry >= 0) ? entry / 8 : -1;
      packet_discard = 0;

      // An open section is first closed with an abort mark, which takes a cycle of its own.
      if (open_by_id.exists(id) && (first || port < 0 || port_state[port] != STATE_RUNNING)) packet_abort = 1;

      if (first) discarding_id.delete(id);
      if (entry < 0 || discarding_id.exists(id) || (!first && !open_by_id.exists(id))) begin
        packet_discard = 1;
      end else if (port_state[port] == STATE_RESET) begin
        packet_discard = 1;
      end else if (open_by_id.exists(id) && open_by_id[id].entry != entry) begin
        packet_discard = 1;
      end

      if (packet_discard) begin
        if (open_by_id.exists(id)) begin
          fhr_section cut;
          cut = open_by_id[id];
          if (cut.outcome == OUTCOME_FULL) cut.outcome = OUTCOME_ABORT;
          cut.complete = 1;
          open_by_id.delete(id);
        end
        if (last) discarding_id.delete(id);
        else discarding_id[id] = 1;
        packet_section = null;
        return;
      end

      if (first) begin
        fhr_section section;
        if (open_by_id.exists(id)) fail($sformatf("bench sent a first fragment inside open section of eAxC 0x%04h", id));
        section = new();
        section.serial = serial_count++;
        section.entry = entry;
        section.port = port;
        section.local_eaxc = entry % 8;
        section.id = id;
        section.outcome = OUTCOME_FULL;
        section.complete = 0;
        open_by_id[id] = section;
      end
      // Near a port reset edge the design may take or drop the fragment, so keep its words and judge neither.
      packet_section = open_by_id[id];
      if (port_state[port] == STATE_UNSURE) begin
        packet_section.outcome = OUTCOME_MAYBE;
        discard_known = 0;
      end
    endfunction

    function void header_written(fhr_section section);
      logic [511:0] header;
      port_config_t snapshot;
      logic [31:0] symbol;
      int e;
      header = section.words[0];
      snapshot = config_value[section.port];
      e = section.local_eaxc;
      section.config_value = snapshot;
      section.width_code = snapshot.width[e];
      section.prbs = prb_count(header[19*8 +: 8]);
      symbol = header[31:0];
      section.opening = symbol - 32'(snapshot.window_open[e]);
      section.closing = symbol - 32'(snapshot.window_close[e]);
      section.serial = int'({header[15*8 +: 8], header[14*8 +: 8], header[13*8 +: 8]});
      section.header_ns = $realtime;
      section.header_ref = ref_time;
      section.key = {header[8*8 +: 8], header[9*8 +: 8], header[12*8 +: 8], header[13*8 +: 8], header[14*8 +: 8],
                     header[15*8 +: 8], header[16*8 +: 8], header[17*8 +: 8], header[18*8 +: 8], header[19*8 +: 8]};

      // Judge lateness from the reference now, with a margin for waiting in the rings.
      if (time_before(section.closing, ref_time - 32'd8)) section.outcome = OUTCOME_NONE;
      else if (time_before(section.closing, ref_time + 32'd4096)) section.outcome = OUTCOME_MAYBE;
      if (time_state != STATE_RUNNING && section.outcome == OUTCOME_NONE) section.outcome = OUTCOME_MAYBE;

      // The test knows these windows exactly
      if (time_state == STATE_RUNNING && port_state[section.port] == STATE_RUNNING) begin
        if (punctual.exists(section.serial)) section.outcome = OUTCOME_FULL;
        if (must_drop.exists(section.serial)) section.outcome = OUTCOME_NONE;
      end
      pending[section.port].push_back(section);
    endfunction

    function void fragment_end();
      logic [15:0] id;
      fhr_section section;
      if (packet_discard) return;
      id = packet_user[18:3];
      section = packet_section;
      if (packet_user[2]) begin
        section.complete = 1;
        if (section.words.size() < section_words(section.prbs) && section.outcome == OUTCOME_FULL)
          section.outcome = OUTCOME_ABORT;
        open_by_id.delete(id);
      end
    endfunction

    // Configuration
    function void config_packet(bit single_beat);
      response_t response;
      logic [7:0] opcode;
      logic [31:0] address;
      logic [31:0] value;
      opcode = packet_first[7:0];
      response.opcode = opcode;
      response.tag = packet_first[31:16];
      address = packet_first[63:32];
      value = packet_first[95:64];
      response.address = address;
      response.data = '0;
      response.mask = '1;
      response.status = STATUS_OK;
      response.accepted_ns = $realtime;
      response.timed = expected.size() == 0 && !beats_may_wait(0);
      response.eth_port = -1;
      pending_eth_port = -1;

      if (!single_beat || (opcode != 8'h01 && opcode != 8'h02)) begin
        response.status = STATUS_MALFORMED;
      end else if (opcode == 8'h01) begin
        response.status = register_write(address, value);
      end else begin
        response.status = register_read(address, response.data, response.mask);
      end

      if (packet_handle != null && packet_handle.override) begin
        response.status = packet_handle.expect_status;
        response.data = packet_handle.expect_data;
        response.mask = packet_handle.expect_mask;
      end
      if (response.status != STATUS_OK) begin
        response.data = '0;
        if (response.status != STATUS_ANY) response.mask = '1;
      end

      // An Ethernet write whose status the bench cannot tell takes effect when it is answered OK
      if (pending_eth_port >= 0) begin
        if (response.status == STATUS_OK) begin
          ethernet_apply(pending_eth_port, pending_eth_offset, pending_eth_value, 0.0);
        end else if (response.status == STATUS_ANY) begin
          note($sformatf("port %0d Ethernet write while sections may still be in its rings; status not judged",
                         pending_eth_port));
          response.eth_port = pending_eth_port;
          response.eth_offset = pending_eth_offset;
          response.eth_value = pending_eth_value;
          eth_unsure[pending_eth_port]++;
        end
      end
      expected.push_back(response);
    endfunction

    function int register_write(logic [31:0] address, logic [31:0] value);
      int index;
      int port;
      int offset;
      if (address[31:16] != 0) return STATUS_ANY;
      if (address[15:12] == 4'h0) begin
        index = int'(address[11:0]);
        if (index < 64) begin
          entry_write(index, value[16:0]);
          return STATUS_OK;
        end
        if (index >= 'h200 && index < 'h240) return ring_reset(index - 'h200);
        return STATUS_BAD_ADDRESS;
      end
      if (address[15:12] != 4'h1 || address[11:8] >= 8) return STATUS_BAD_ADDRESS;
      port = int'(address[11:8]);
      offset = int'(address[7:0]);
      if (offset >= 'h01 && offset <= 'h05) return ethernet_write(port, offset, value);
      case (offset) inside
        'h00: config_value[port].rate = value[0];
        'h06: config_value[port].lead_time = value[15:0];
        ['h08:'h0F]: config_value[port].width[offset - 'h08] = value[3:0];
        ['h10:'h17]: config_value[port].window_open[offset - 'h10] = value[15:0];
        ['h18:'h1F]: config_value[port].window_close[offset - 'h18] = value[15:0];
        default: return STATUS_BAD_ADDRESS;
      endcase
      return STATUS_OK;
    endfunction

    // A disable marks an open section at once, and its remaining fragments are discarded.
    function void entry_write(int index, logic [16:0] value);
      logic [15:0] id;
      id = entries[index][15:0];
      if (entries[index][16] && !value[16] && open_by_id.exists(id) && open_by_id[id].entry == index) begin
        if (open_by_id[id].outcome == OUTCOME_FULL) open_by_id[id].outcome = OUTCOME_ABORT;
        open_by_id[id].complete = 1;
        open_by_id.delete(id);
        discarding_id[id] = 1;
      end
      entries[index] = value;
    endfunction

    // A ring reset drops queued sections, but a section already started is read to its end.
    function int ring_reset(int index);
      int port;
      if (entries[index][16]) return STATUS_REFUSED;
      port = index / 8;
      foreach (pending[port][k]) begin
        fhr_section section;
        section = pending[port][k];
        if (section.entry != index || section.outcome == OUTCOME_NONE || section.header_ns < core_reset_ns) continue;
        if (!eligible_now(section, -64)) section.outcome = OUTCOME_NONE;
        else section.outcome = OUTCOME_MAYBE;
      end
      return STATUS_OK;
    endfunction

    // A write is accepted once every eAxC of the port is disabled and its
    // rings are empty, even while frames whose words have left the rings are
    // still in flight. Those keep the header they were written with.
    int pending_eth_port;
    int pending_eth_offset;
    logic [31:0] pending_eth_value;

    function int ethernet_write(int port, int offset, logic [31:0] value);
      bit stuck;
      bit moving;
      if (port_has_enabled(port)) return STATUS_REFUSED;
      stuck = 0;
      moving = 0;
      foreach (pending[port][k]) begin
        if (pending[port][k].outcome == OUTCOME_NONE || pending[port][k].header_ns < core_reset_ns) continue;
        if (eligible_now(pending[port][k], -64)) moving = 1;
        else stuck = 1;
      end
      if (stuck) return STATUS_REFUSED;
      pending_eth_port = port;
      pending_eth_offset = offset;
      pending_eth_value = value;
      return moving ? STATUS_ANY : STATUS_OK;
    endfunction

    // Sections whose header word came after the write take the new value.
    function void ethernet_apply(int port, int offset, logic [31:0] value, realtime after_ns);
      case (offset)
        'h01: config_value[port].eth_dst_hi = value[15:0];
        'h02: config_value[port].eth_dst_lo = value;
        'h03: config_value[port].eth_src_hi = value[15:0];
        'h04: config_value[port].eth_src_lo = value;
        default: config_value[port].vlan_tci = value[15:0];
      endcase
      if (after_ns == 0.0) return;
      foreach (pending[port][k]) begin
        if (pending[port][k].header_ns < after_ns) continue;
        pending[port][k].config_value.eth_dst_hi = config_value[port].eth_dst_hi;
        pending[port][k].config_value.eth_dst_lo = config_value[port].eth_dst_lo;
        pending[port][k].config_value.eth_src_hi = config_value[port].eth_src_hi;
        pending[port][k].config_value.eth_src_lo = config_value[port].eth_src_lo;
        pending[port][k].config_value.vlan_tci = config_value[port].vlan_tci;
      end
    endfunction

    function int register_read(logic [31:0] address, output logic [31:0] data, output logic [31:0] mask);
      int index;
      int port;
      int offset;
      data = '0;
      mask = '1;
      if (address[31:16] != 0) return STATUS_ANY;
      if (address[15:12] == 4'h0) begin
        index = int'(address[11:0]);
        if (index < 64) begin
          data = 32'(entries[index]);
        end else if (index >= 'h200 && index < 'h240) begin
          mask = '0;
          return STATUS_ANY;
        end else if (index >= 'h300 && index < 'h340) begin
          mask = '0;
        end else if (index == 'h400) begin
          data = 32'(discard_count);
          if (!discard_known) mask = '0;
        end else if (index == 'h401) begin
          data = (time_state == STATE_RUNNING) ? 32'd1 : 32'd0;
          mask = (time_state == STATE_UNSURE) ? 32'h0 : 32'h1;
        end else if (index == 'h402) begin
          mask = '0;
        end else if (index == 'h403) begin
          data = 32'h4648_0001;
        end else begin
          return STATUS_BAD_ADDRESS;
        end
        return STATUS_OK;
      end
      if (address[15:12] != 4'h1 || address[11:8] >= 8) return STATUS_BAD_ADDRESS;
      port = int'(address[11:8]);
      offset = int'(address[7:0]);
      case (offset) inside
        'h00: data = 32'(config_value[port].rate);
        'h01: data = 32'(config_value[port].eth_dst_hi);
        'h02: data = config_value[port].eth_dst_lo;
        'h03: data = 32'(config_value[port].eth_src_hi);
        'h04: data = config_value[port].eth_src_lo;
        'h05: data = 32'(config_value[port].vlan_tci);
        'h06: data = 32'(config_value[port].lead_time);
        ['h08:'h0F]: data = 32'(config_value[port].width[offset - 'h08]);
        ['h10:'h17]: data = 32'(config_value[port].window_open[offset - 'h10]);
        ['h18:'h1F]: data = 32'(config_value[port].window_close[offset - 'h18]);
        ['h20:'h27], 'h30: mask = '0;
        default: return STATUS_BAD_ADDRESS;
      endcase
      if (offset >= 'h01 && offset <= 'h05 && eth_unsure[port] > 0) mask = '0;
      return STATUS_OK;
    endfunction

    // Responses
    function void response(logic [31:0] word0, logic [31:0] word1);
      response_t wanted;
      int status;
      status = int'(word0[15:8]);
      response_data[int'(word0[31:16])] = word1;
      response_status[int'(word0[31:16])] = status;
      if (expected.size() == 0) begin
        fail($sformatf("response %08h %08h with no request outstanding", word0, word1));
        return;
      end
      wanted = expected.pop_front();
      responses_checked++;
      if (wanted.eth_port >= 0) begin
        eth_unsure[wanted.eth_port]--;
        if (status == STATUS_OK)
          ethernet_apply(wanted.eth_port, wanted.eth_offset, wanted.eth_value, wanted.accepted_ns);
      end
      if (wanted.address[31:12] == 20'h1 && wanted.address[7:0] >= 8'h01 && wanted.address[7:0] <= 8'h05 &&
          wanted.opcode == 8'h01 && status == STATUS_OK && wanted.timed)
        ethernet_answer(wanted, int'((response_offered_ns - wanted.accepted_ns) / core_period_ns + 0.5));
      if (word0[7:0] != wanted.opcode || word0[31:16] != wanted.tag)
        fail($sformatf("response for opcode %02h tag %04h, expected opcode %02h tag %04h (address %08h)",
                       word0[7:0], word0[31:16], wanted.opcode, wanted.tag, wanted.address));
      else if (wanted.status != STATUS_ANY && status != wanted.status)
        fail($sformatf("address %08h tag %04h: status %0d, expected %0d", wanted.address, wanted.tag, status,
                       wanted.status));
      else if (((word1 ^ wanted.data) & wanted.mask) != 0)
        fail($sformatf("address %08h tag %04h: data %08h, expected %08h under mask %08h", wanted.address,
                       wanted.tag, word1, wanted.data, wanted.mask));
    endfunction

    // An accepted Ethernet write is answered at once, while frames may still be in flight.
    function void ethernet_answer(response_t wanted, int cycles);
      if (eth_answers == 0 || cycles < eth_answer_min) eth_answer_min = cycles;
      if (cycles > eth_answer_max) eth_answer_max = cycles;
      eth_answers++;
      if (cycles > ETHERNET_ANSWER_CYCLES)
        fail($sformatf("Ethernet write to %08h answered after %0d core cycles, at most %0d allowed", wanted.address,
                       cycles, ETHERNET_ANSWER_CYCLES));
    endfunction

    // Ring occupancy as the bench sees it, never below the design's own:
    // words leave the ring before their frame leaves the egress.
    function int ring_words_at_most(int entry);
      int count;
      count = 0;
      foreach (pending[entry / 8][k]) begin
        if (pending[entry / 8][k].entry == entry) count += pending[entry / 8][k].words.size();
      end
      return count;
    endfunction

    function int ring_sections_at_most(int entry);
      int count;
      count = 0;
      foreach (pending[entry / 8][k]) begin
        if (pending[entry / 8][k].entry == entry) count++;
      end
      return count;
    endfunction

    // A port may read its rings once a section is eligible, until its frame has
    // left. Sections written while time is invalid are not read before it returns.
    // In a settled port reset the frames are dropped out of sight, so every
    // eligible section that the bench still holds counts as read.
    function bit port_may_read(int port);
      if (port_state[port] == STATE_UNSURE) return 1;
      foreach (pending[port][k]) begin
        if (time_state == STATE_RESET && pending[port][k].header_ns > time_lost_ns + 200.0) continue;
        if (eligible_now(pending[port][k], -64)) return 1;
      end
      return frame_open[port];
    endfunction

    // True when one of the three beats that the ingest took last may still
    // wait: a beat that closes an open section with an abort mark, or a word
    // for a ring that may be full or hold four sections, unless its port is
    // in reset. With reads set, an item for a port that may be reading its
    // rings counts too, because a ring read takes the SRAM pair before a
    // write. The fourth beat back counts there, since its item can hold the
    // next one.
    function bit beats_may_wait(bit reads);
      foreach (recent[k]) begin
        if (reads && recent[k].port >= 0 && port_may_read(recent[k].port)) return 1;
        if (k + 3 < recent.size()) continue;
        if (recent[k].abort) return 1;
        if (recent[k].entry < 0 || port_state[recent[k].port] == STATE_RESET) continue;
        if (ring_words_at_most(recent[k].entry) >= 32 || ring_sections_at_most(recent[k].entry) >= 4) return 1;
      end
      return 0;
    endfunction

    // Port of a full ring among the last beats taken whose port is in reset,
    // and so may not hold the stream, or -1
    function int full_ring_in_reset();
      foreach (recent[k]) begin
        if (recent[k].entry < 0 || port_state[recent[k].port] != STATE_RESET) continue;
        if (ring_words_at_most(recent[k].entry) >= 32 || ring_sections_at_most(recent[k].entry) >= 4)
          return recent[k].port;
      end
      return -1;
    endfunction

    // ingest_tready may be low only while a configuration packet is owed its
    // response, from its first beat on, or a beat taken last may wait.
    function bit ingest_may_stall();
      return expected.size() > 0 || (in_packet && packet_config) || beats_may_wait(1);
    endfunction

    // Egress frames
    realtime frame_begin_ns[8];
    logic [31:0] frame_begin_ref[8];
    logic [31:0] frame_offer_ref[8];

    // The first beat of a frame is offered, taken or not
    function void frame_offer(int port);
      frame_offer_ref[port] = ref_time;
    endfunction

    function void frame_start(int port);
      frame_begin_ns[port] = $realtime;
      frame_begin_ref[port] = ref_time;
      if (time_lost_ns > time_back_ns && $realtime > time_lost_ns + 150.0)
        fail($sformatf("port %0d started a frame while time is invalid", port));
    endfunction

    function void frame_done(int port, const ref byte unsigned bytes[$], input bit aborted);
      logic [79:0] key;
      int found;
      fhr_section section;
      byte_queue_t wanted;
      int limit;
      logic [7:0] seqid;

      if (verbose)
        note($sformatf("port %0d frame of %0d bytes%s in %0.1f ns, pcid %02h%02h, serial %0d, seqid %0d", port,
                       bytes.size(), aborted ? " aborted" : "", $realtime - frame_begin_ns[port],
                       bytes.size() > 23 ? bytes[22] : 8'h0, bytes.size() > 23 ? bytes[23] : 8'h0,
                       bytes.size() > 33 ? {bytes[29], bytes[28], bytes[27]} : 0, bytes.size() > 24 ? bytes[24] : 8'h0));
      if (aborted) frames_aborted[port]++;

      if (bytes.size() < 34) begin
        if (!aborted) fail($sformatf("port %0d sent a complete frame of %0d bytes", port, bytes.size()));
        else short_abort(port, bytes);
        return;
      end

      key = {bytes[22], bytes[23], bytes[26], bytes[27], bytes[28], bytes[29], bytes[30], bytes[31], bytes[32],
             bytes[33]};
      found = -1;
      foreach (pending[port][k]) begin
        if (pending[port][k].key == key && found < 0) found = k;
      end
      if (found < 0) begin
        fail($sformatf("port %0d sent a frame of %0d bytes (key %020h%s) that matches no queued section", port,
                       bytes.size(), key, aborted ? ", aborted" : ""));
        return;
      end
      section = pending[port][found];

      // Same eAxC: strictly in arrival order
      for (int k = 0; k < found; k++) begin
        fhr_section earlier;
        earlier = pending[port][k];
        if (earlier.entry != section.entry) continue;
        if (earlier.outcome == OUTCOME_FULL || earlier.outcome == OUTCOME_ABORT)
          fail($sformatf("port %0d sent %s before %s of the same eAxC", port, section.name(), earlier.name()));
        if (earlier.outcome == OUTCOME_NONE) sections_dropped[port]++;
        seq_slack[section.entry]++;
      end
      check_release_order(port, section, found);
      check_window(port, section);
      for (int k = found - 1; k >= 0; k--) begin
        if (pending[port][k].entry == section.entry) pending[port].delete(k);
      end
      found = -1;
      foreach (pending[port][k]) begin
        if (pending[port][k] == section) found = k;
      end
      pending[port].delete(found);
      port_log[port].push_back(section.serial);
      frames_sent[section.entry]++;
      frames_checked++;

      if (section.outcome == OUTCOME_NONE) begin
        fail($sformatf("port %0d sent %s, which was late or reset and must not be sent", port, section.name()));
        return;
      end

      // Sequence number
      seqid = bytes[24];
      if (section.outcome != OUTCOME_MAYBE && seq_known[section.entry]) begin
        logic [7:0] step;
        step = seqid - next_seq[section.entry];
        if (int'(step) > seq_slack[section.entry])
          fail($sformatf("port %0d %s: ecpriSeqid %0d, expected %0d (up to %0d skipped)", port, section.name(),
                         seqid, next_seq[section.entry], seq_slack[section.entry]));
      end
      if (section.header_ns >= core_reset_ns) begin
        next_seq[section.entry] = seqid + 8'd1;
        seq_slack[section.entry] = 0;
        seq_known[section.entry] = 1;
      end

      // Bytes
      if (aborted) begin
        if (section.outcome == OUTCOME_FULL) begin
          fail($sformatf("port %0d aborted %s after %0d bytes", port, section.name(), bytes.size()));
          return;
        end
        limit = (section.outcome == OUTCOME_ABORT) ? section.complete_prbs() : section.prbs;
      end else begin
        if (section.outcome == OUTCOME_ABORT || !section.complete) begin
          fail($sformatf("port %0d sent %s complete, but it must be aborted", port, section.name()));
          return;
        end
        limit = section.prbs;
      end
      if (section.words.size() < section_words(section.prbs) && limit > section.complete_prbs())
        limit = section.complete_prbs();
      wanted = build_frame(section.config_value, section.width_code, seqid, section.words, limit);
      if (!aborted && bytes.size() != wanted.size()) begin
        fail($sformatf("port %0d %s: frame of %0d bytes, expected %0d", port, section.name(), bytes.size(),
                       wanted.size()));
        return;
      end
      if (aborted && bytes.size() > wanted.size()) begin
        fail($sformatf("port %0d %s: aborted frame of %0d bytes, at most %0d are valid", port, section.name(),
                       bytes.size(), wanted.size()));
        return;
      end
      foreach (bytes[k]) begin
        if (bytes[k] != wanted[k]) begin
          fail($sformatf("port %0d %s: byte %0d is %02h, expected %02h", port, section.name(), k, bytes[k],
                         wanted[k]));
          return;
        end
      end
    endfunction

    // The port time lags the reference, so no frame may start before its
    // window opens by the reference. A frame that waited at the gate must
    // start as the window opens. Its first beat may not be offered after the
    // window closes, with the same margin for the lag.
    function void check_window(int port, fhr_section section);
      logic [31:0] lag;
      logic [31:0] overrun;
      int margin;
      margin = config_value[port].rate ? PUNCTUAL_TICKS_10G : PUNCTUAL_TICKS;
      overrun = frame_offer_ref[port] - section.closing;
      if (time_before(section.closing + 32'(margin), frame_offer_ref[port]))
        fail($sformatf("port %0d offered %s at reference %08h, %0d ticks after its window closed at %08h", port,
                       section.name(), frame_offer_ref[port], overrun, section.closing));
      if (section.outcome == OUTCOME_NONE) return;
      lag = frame_begin_ref[port] - section.opening;
      if (time_before(frame_begin_ref[port], section.opening))
        fail($sformatf("port %0d started %s at reference %08h, %0d ticks before its window opens at %08h", port,
                       section.name(), frame_begin_ref[port], -int'(lag), section.opening));
      else if (punctual.exists(section.serial)) begin
        punctual_checked++;
        if (verbose) note($sformatf("port %0d %s started %0d ticks after its window opened", port, section.name(),
                                    lag));
        if (lag > margin)
          fail($sformatf("port %0d started %s %0d ticks after its window opened at %08h, at most %0d allowed", port,
                         section.name(), lag, section.opening, margin));
      end
    endfunction

    // Among head sections that were eligible before this one was written, none may have an earlier window.
    function void check_release_order(int port, fhr_section chosen, int position);
      bit seen_entry[int];
      foreach (pending[port][k]) begin
        fhr_section other;
        other = pending[port][k];
        if (seen_entry.exists(other.entry)) continue;
        seen_entry[other.entry] = 1;
        if (other == chosen || other.entry == chosen.entry) continue;
        if (other.outcome != OUTCOME_FULL && other.outcome != OUTCOME_ABORT) continue;
        if (!entries[other.entry][16] || time_lost_ns > other.header_ns) continue;
        if (other.header_ns + 30.0 > chosen.header_ns) continue;
        if (time_before(chosen.header_ref - 32'd4, other.opening - 32'(other.config_value.lead_time))) continue;
        if (time_before(other.opening, chosen.opening) ||
            (other.opening == chosen.opening && other.local_eaxc < chosen.local_eaxc))
          fail($sformatf("port %0d started %s (open %08h) ahead of eligible %s (open %08h)", port, chosen.name(),
                         chosen.opening, other.name(), other.opening));
      end
    endfunction

    function void short_abort(int port, const ref byte unsigned bytes[$]);
      foreach (pending[port][k]) begin
        fhr_section section;
        section = pending[port][k];
        if (section.outcome == OUTCOME_ABORT || section.outcome == OUTCOME_MAYBE) begin
          // The frame used an ecpriSeqid that its bytes do not show
          seq_known[section.entry] = 0;
          if (section.outcome == OUTCOME_ABORT) pending[port].delete(k);
          return;
        end
      end
      fail($sformatf("port %0d sent an aborted frame of %0d bytes with no section that may abort", port,
                     bytes.size()));
    endfunction

    // Compare a beat with the generated vectors
    function void vector_beat(int port, logic [63:0] data, logic [7:0] keep, logic last, logic user);
      logic [79:0] wanted;
      logic [63:0] mask;
      if (vector_expect[port].size() == 0) begin
        fail($sformatf("port %0d sent a beat beyond the vectors", port));
        return;
      end
      wanted = vector_expect[port].pop_front();
      for (int k = 0; k < 8; k++) mask[8*k +: 8] = {8{keep[k]}};
      if (keep != wanted[71:64] || ((data ^ wanted[63:0]) & mask) != 0 || last != wanted[72] ||
          (last && user != wanted[73]))
        fail($sformatf("port %0d beat %016h keep %02h last %0d abort %0d, vectors hold %016h keep %02h last %0d abort %0d",
                       port, data, keep, last, user, wanted[63:0], wanted[71:64], wanted[72], wanted[73]));
    endfunction

    // Work still owed by the design
    function int outstanding();
      int count;
      count = expected.size();
      for (int p = 0; p < 8; p++) begin
        foreach (pending[p][k]) begin
          if (pending[p][k].outcome == OUTCOME_FULL || pending[p][k].outcome == OUTCOME_ABORT) count++;
        end
      end
      return count;
    endfunction

    function int port_outstanding(int port);
      int count;
      count = 0;
      foreach (pending[port][k]) begin
        if (pending[port][k].outcome == OUTCOME_FULL || pending[port][k].outcome == OUTCOME_ABORT) count++;
      end
      return count;
    endfunction

    function void report_missing();
      for (int p = 0; p < 8; p++) begin
        foreach (pending[p][k]) begin
          if (pending[p][k].outcome == OUTCOME_FULL || pending[p][k].outcome == OUTCOME_ABORT)
            fail($sformatf("port %0d never sent %s", p, pending[p][k].name()));
        end
      end
      foreach (expected[k])
        fail($sformatf("no response for tag %04h (address %08h)", expected[k].tag, expected[k].address));
      for (int p = 0; p < 8; p++) begin
        if (frame_open[p]) fail($sformatf("port %0d left a frame without tlast", p));
      end
    endfunction

  endclass

  fhr_scoreboard board = new();
  fhr_packet ingest_queue[$];

endpackage
