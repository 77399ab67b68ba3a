// Ingest pipeline

module fhr_ingest
  import fhr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // ingest stream
  input  logic [WORD_BITS-1:0]              ingest_tdata,
  input  logic [11:0]                       ingest_tkeep,
  input  logic [TUSER_BITS-1:0]             ingest_tuser,
  input  logic                              ingest_tlast,
  input  logic                              ingest_tvalid,
  output logic                              ingest_tready,

  // eAxC table and port state
  input  logic [NUM_EAXC-1:0][15:0]         entry_id,
  input  logic [NUM_EAXC-1:0]               entry_enable,
  input  logic [NUM_PORTS-1:0]              column_active,

  // configuration packets
  output logic                              command_valid,
  output logic                              command_malformed,
  output logic [95:0]                       command_fields,
  input  logic                              command_done,
  input  logic                              request_valid,
  input  logic [1:0]                        request_kind,
  input  logic                              request_config,
  input  logic                              request_write,
  input  logic [5:0]                        request_entry,
  output logic                              request_taken,
  output logic [NUM_EAXC-1:0]               entry_open,

  // ring occupancy
  input  logic [NUM_PORTS-1:0]              column_free_valid,
  input  logic [NUM_PORTS-1:0][2:0]         column_free_eaxc,
  input  logic [NUM_PORTS-1:0]              column_free_first,
  input  logic [NUM_PORTS-1:0]              column_free_reset,
  output logic [NUM_EAXC-1:0][5:0]          ring_words,
  output logic [NUM_EAXC-1:0][2:0]          ring_sections,
  output logic [31:0]                       discard_count,

  // write-data register, broadcast to the columns
  output logic [NUM_PORTS-1:0]              item_target,
  output logic [1:0]                        item_kind,
  output logic                              item_config,
  output logic                              item_write,
  output logic [2:0]                        item_eaxc,
  output logic                              item_first,
  output logic                              item_last,
  output logic [WORD_BITS-1:0]              item_data,
  input  logic [NUM_PORTS-1:0]              column_busy
);

  // keep the lowest set bit of eight
  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    logic [7:0] result;
    logic       below;
    below = 1'b0;
    for (int k = 0; k < 8; k++) begin
      result[k] = bits[k] & ~below;
      below = below | bits[k];
    end
    return result;
  endfunction


  logic                  ready;
  logic                  input_clock;
  logic                  input_valid;
  logic [WORD_BITS-1:0]  input_data;
  logic [11:0]           input_keep;
  logic [TUSER_BITS-1:0] input_user;
  logic                  input_last;
  logic                  skid_clock;
  logic                  skid_valid;
  logic [WORD_BITS-1:0]  skid_data;
  logic [11:0]           skid_keep;
  logic [TUSER_BITS-1:0] skid_user;
  logic                  skid_last;
  logic                  skid_load;
  logic                  head_valid;
  logic                  head_take;
  logic [WORD_BITS-1:0]  head_data;
  logic [11:0]           head_keep;
  logic [TUSER_BITS-1:0] head_user;
  logic                  head_last;
  logic                  head_in_packet;
  logic                  head_packet_config;
  logic                  head_config;

  // The input register captures every cycle that ingest_tready is high. A
  // beat that cannot move on is parked in the skid register, and the ready
  // register drops until the skid register empties.
  fhr_clock_gate u_input_gate (
    .clk_in(clk),
    .enable(ready),
    .test_enable(test_mode),
    .clk_out(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= ingest_tdata;
    input_keep <= ingest_tkeep;
    input_user <= ingest_tuser;
    input_last <= ingest_tlast;
  end

  assign skid_load = input_valid & ~skid_valid & ~head_take;

  fhr_clock_gate u_skid_gate (
    .clk_in(clk),
    .enable(skid_load),
    .test_enable(test_mode),
    .clk_out(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= input_data;
    skid_keep <= input_keep;
    skid_user <= input_user;
    skid_last <= input_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ready) begin
        input_valid <= ingest_tvalid;
      end
      if (skid_valid) begin
        skid_valid <= ~head_take;
        ready <= head_take;
      end else begin
        skid_valid <= skid_load;
        ready <= ~skid_load;
      end
    end
  end

  assign ingest_tready = ready;

  // pick the oldest beat
  assign head_valid = skid_valid | input_valid;
  assign head_data = skid_valid ? skid_data : input_data;
  assign head_keep = skid_valid ? skid_keep : input_keep;
  assign head_user = skid_valid ? skid_user : input_user;
  assign head_last = skid_valid ? skid_last : input_last;

  // take TUSER from the first beat of a packet
  assign head_config = head_in_packet ? head_packet_config : head_user[TUSER_CONFIG];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_in_packet <= 1'b0;
      head_packet_config <= 1'b0;
    end else if (head_take) begin
      head_in_packet <= ~head_last;
      head_packet_config <= head_config;
    end
  end

  // look up the eAxC ID
  logic                 stage_clock;
  logic                 stage_valid;
  logic                 stage_done;
  logic                 stage_free;
  logic [WORD_BITS-1:0] stage_data;
  logic                 stage_first_beat;
  logic                 stage_config;
  logic                 stage_section_first;
  logic                 stage_section_last;
  logic                 stage_last;
  logic                 stage_keep_ok;
  logic [NUM_EAXC-1:0]  stage_entry;
  logic                 stage_found;
  logic                 hold_for_config;
  logic [NUM_EAXC-1:0]  match;
  logic [7:0]           group_any;
  logic [7:0]           group_first;
  logic [NUM_EAXC-1:0]  lowest_match;
  logic                 skid_valid_next;
  logic [15:0]          skid_eaxc_next;
  logic [15:0]          input_eaxc_next;
  logic [15:0]          head_eaxc;

  // A beat behind a configuration packet waits until the packet has been
  // executed, so that its lookup sees the table as the packet left it.
  assign hold_for_config = stage_valid & stage_config;
  assign stage_free = ~stage_valid | stage_done;
  assign head_take = head_valid & stage_free & ~hold_for_config;

  // The compares read a copy of the head beat's eAxC ID, because skid_valid
  // selects hundreds of head mux bits and arrives too late through that
  // fan-out. The copy is loaded with the value that head_user will carry in
  // the next cycle. Its selects follow the input and skid clock gates with
  // test_mode included, so it also tracks the head while the gates are forced
  // open.
  assign skid_valid_next = rst_n & (skid_valid ? ~head_take : skid_load);
  assign skid_eaxc_next = (skid_load | test_mode) ? input_user[TUSER_EAXC_LSB +: 16]
                                                  : skid_user[TUSER_EAXC_LSB +: 16];
  assign input_eaxc_next = (ready | test_mode) ? ingest_tuser[TUSER_EAXC_LSB +: 16]
                                               : input_user[TUSER_EAXC_LSB +: 16];

  always_ff @(posedge clk) begin
    head_eaxc <= skid_valid_next ? skid_eaxc_next : input_eaxc_next;
  end

  // compare, then keep the lowest match in groups of eight
  always_comb begin
    for (int i = 0; i < NUM_EAXC; i++) begin
      match[i] = entry_enable[i] & (entry_id[i] == head_eaxc);
    end
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |match[8*g +: 8];
    end
    group_first = lowest_of_eight(group_any);
    for (int g = 0; g < 8; g++) begin
      lowest_match[8*g +: 8] = lowest_of_eight(match[8*g +: 8]) & {8{group_first[g]}};
    end
  end

  fhr_clock_gate u_stage_gate (
    .clk_in(clk),
    .enable(head_take),
    .test_enable(test_mode),
    .clk_out(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= head_data;
    stage_first_beat <= ~head_in_packet;
    stage_config <= head_config;
    stage_section_first <= head_user[TUSER_FIRST];
    stage_section_last <= head_user[TUSER_LAST];
    stage_last <= head_last;
    stage_keep_ok <= &head_keep;
    stage_entry <= lowest_match;
    stage_found <= |group_any;
  end

  // apply the discard rules
  logic [7:0]          entry_port;
  logic [2:0]          entry_local;
  logic                entry_is_open;
  logic                port_ok;
  logic                words_full;
  logic                sections_full;
  logic                header_word;
  logic                last_word;
  logic                fragment_write;
  logic                first_write;
  logic                abort_needed;
  logic                wait_abort;
  logic                want_write;
  logic                want_abort;
  logic                ring_room;
  logic                item_free;
  logic                issue_word;
  logic                issue_abort;
  logic                discard_beat;

  // decode the chosen entry
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      entry_port[p] = |stage_entry[8*p +: 8];
    end
    for (int b = 0; b < 3; b++) begin
      entry_local[b] = 1'b0;
      for (int i = 0; i < NUM_EAXC; i++) begin
        if (((i >> b) & 1) == 1) begin
          entry_local[b] = entry_local[b] | stage_entry[i];
        end
      end
    end
  end

  assign entry_is_open = |(stage_entry & entry_open);
  assign port_ok = |(entry_port & column_active);
  assign header_word = stage_first_beat & stage_section_first;
  assign last_word = stage_section_last & stage_last;

  // A word issued in the last cycle is counted one cycle late, so the room
  // check adds it when it went to the same entry.
  logic                count_pending;
  logic                count_header;
  logic [NUM_EAXC-1:0] pending_entry;
  logic                words_last;
  logic                sections_last;
  logic                same_entry;

  always_comb begin
    words_full = 1'b0;
    sections_full = 1'b0;
    words_last = 1'b0;
    sections_last = 1'b0;
    same_entry = 1'b0;
    for (int i = 0; i < NUM_EAXC; i++) begin
      pending_entry[i] = count_pending & item_target[i / 8] & (item_eaxc == 3'(i % 8));
      words_full = words_full | (stage_entry[i] & ring_words[i][5]);
      sections_full = sections_full | (stage_entry[i] & ring_sections[i][2]);
      words_last = words_last | (stage_entry[i] & (ring_words[i] == 6'd31));
      sections_last = sections_last | (stage_entry[i] & (ring_sections[i] == 3'd3));
      same_entry = same_entry | (stage_entry[i] & pending_entry[i]);
    end
  end

  // A first fragment opens a section on a closed entry and any later one
  // continues an open section. An open section is closed with an abort mark
  // when its port is in reset or a new first fragment arrives for it.
  assign first_write = stage_found & port_ok & (stage_section_first ^ entry_is_open);
  assign abort_needed = stage_found & entry_is_open & (~port_ok | stage_section_first);
  assign ring_room = ~(words_full | (same_entry & words_last))
                     & ~(header_word & (sections_full | (same_entry & count_header & sections_last)));

  // A later beat that waits on a full ring while its port is in reset would
  // hold the whole stream until the ring drains. It closes the section with
  // an abort mark instead, and the rest of its fragment is discarded.
  assign wait_abort = ~stage_first_beat & fragment_write & ~port_ok & ~ring_room;
  assign want_abort = (stage_first_beat & abort_needed) | wait_abort;
  assign want_write = stage_first_beat ? first_write : (fragment_write & ~wait_abort);
  assign item_free = ~|(item_target & column_busy);

  assign issue_abort = stage_valid & ~stage_config & want_abort & item_free;
  assign issue_word = stage_valid & ~stage_config & ~want_abort & want_write & ring_room & item_free;
  assign discard_beat = stage_valid & ~stage_config & ~want_write & (~want_abort | (item_free & ~port_ok));

  // After an abort for a new first fragment the beat stays and is looked at
  // again with its entry closed.
  always_comb begin
    if (stage_config) begin
      stage_done = stage_first_beat ? command_done : 1'b1;
    end else begin
      stage_done = issue_word | discard_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      fragment_write <= 1'b0;
    end else begin
      stage_valid <= head_take | (stage_valid & ~stage_done);
      if (stage_valid && !stage_config && stage_first_beat && stage_done) begin
        fragment_write <= issue_word;
      end else if (stage_valid && !stage_config && wait_abort && item_free) begin
        fragment_write <= 1'b0;
      end
    end
  end

  // hand configuration packets to the configuration unit
  assign command_valid = stage_valid & stage_config & stage_first_beat;
  assign command_malformed = ~stage_last | ~stage_keep_ok;
  assign command_fields = stage_data[95:0];

  // track sections, ring use and discards
  logic [NUM_PORTS-1:0]      free_valid;
  logic [NUM_PORTS-1:0][2:0] free_eaxc;
  logic [NUM_PORTS-1:0]      free_first;
  logic [NUM_PORTS-1:0]      free_reset;
  logic [NUM_EAXC-1:0]       abort_entry;
  logic                      request_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      free_reset <= '0;
    end else begin
      free_valid <= column_free_valid;
      free_reset <= column_free_reset;
    end
  end

  always_ff @(posedge clk) begin
    free_eaxc <= column_free_eaxc;
    free_first <= column_free_first;
  end

  assign request_abort = request_taken & ~request_config & (request_kind == NOTICE_ABORT);

  always_comb begin
    for (int i = 0; i < NUM_EAXC; i++) begin
      abort_entry[i] = (issue_abort & stage_entry[i]) | (request_abort & (request_entry == 6'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
    end else begin
      count_pending <= issue_word;
    end
  end

  always_ff @(posedge clk) begin
    count_header <= header_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_open <= '0;
      ring_words <= '0;
      ring_sections <= '0;
      discard_count <= '0;
    end else begin
      for (int i = 0; i < NUM_EAXC; i++) begin
        logic written;
        logic freed;
        logic cleared;
        logic section_written;
        logic section_freed;
        written = pending_entry[i];
        freed = free_valid[i / 8] & (free_eaxc[i / 8] == 3'(i % 8));
        cleared = free_reset[i / 8] & (free_eaxc[i / 8] == 3'(i % 8));
        section_written = written & count_header;
        section_freed = freed & free_first[i / 8];
        if (abort_entry[i]) begin
          entry_open[i] <= 1'b0;
        end else if (issue_word && stage_entry[i]) begin
          entry_open[i] <= (entry_open[i] | header_word) & ~last_word;
        end
        if (cleared) begin
          ring_words[i] <= '0;
          ring_sections[i] <= '0;
        end else begin
          ring_words[i] <= ring_words[i] + {{5{freed & ~written}}, freed ^ written};
          ring_sections[i] <= ring_sections[i] + {{2{section_freed & ~section_written}}, section_freed ^ section_written};
        end
      end
      if (discard_beat) begin
        discard_count <= discard_count + 32'd1;
      end
    end
  end

  // load the write-data register
  logic                 item_clock;
  logic                 item_load;
  logic [NUM_PORTS-1:0] request_port;

  assign request_taken = request_valid & item_free;
  assign item_load = issue_word | issue_abort | request_taken;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      request_port[p] = request_entry[5:3] == 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_target <= '0;
    end else if (item_free) begin
      if (request_valid) begin
        item_target <= request_port;
      end else if (issue_word || issue_abort) begin
        item_target <= entry_port;
      end else begin
        item_target <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_free) begin
      if (request_valid) begin
        item_kind <= request_kind;
        item_config <= request_config;
        item_write <= request_write;
        item_eaxc <= request_entry[2:0];
        item_first <= 1'b0;
        item_last <= 1'b0;
      end else begin
        item_kind <= issue_abort ? NOTICE_ABORT : NOTICE_WORD;
        item_config <= 1'b0;
        item_write <= 1'b0;
        item_eaxc <= entry_local;
        item_first <= header_word;
        item_last <= last_word;
      end
    end
  end

  fhr_clock_gate u_item_gate (
    .clk_in(clk),
    .enable(item_load),
    .test_enable(test_mode),
    .clk_out(item_clock)
  );

  always_ff @(posedge item_clock) begin
    item_data <= stage_data;
  end

endmodule
