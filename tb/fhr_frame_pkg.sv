// Frame rules for the bench

package fhr_frame_pkg;

  localparam int HEADER_BYTES = 36;
  localparam int RE_PER_PRB = 12;
  localparam int RE_PER_WORD = 16;
  localparam int MAX_PRB = 273;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    logic [15:0] eth_dst_hi;
    logic [31:0] eth_dst_lo;
    logic [15:0] eth_src_hi;
    logic [31:0] eth_src_lo;
    logic [15:0] vlan_tci;
    logic [15:0] lead_time;
    logic [3:0]  width[8];
    logic [15:0] window_open[8];
    logic [15:0] window_close[8];
    logic        rate;
  } port_config_t;

  function automatic port_config_t default_config();
    port_config_t config_value;
    config_value.eth_dst_hi = '0;
    config_value.eth_dst_lo = '0;
    config_value.eth_src_hi = '0;
    config_value.eth_src_lo = '0;
    config_value.vlan_tci = '0;
    config_value.lead_time = 16'd16;
    for (int e = 0; e < 8; e++) begin
      config_value.width[e] = 4'd9;
      config_value.window_open[e] = 16'h0200;
      config_value.window_close[e] = 16'h0040;
    end
    config_value.rate = 1'b0;
    return config_value;
  endfunction

  function automatic bit time_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic int prb_count(logic [7:0] num_prbu);
    return (num_prbu == 0) ? MAX_PRB : int'(num_prbu);
  endfunction

  function automatic int width_of(logic [3:0] code);
    return (code == 0) ? 16 : int'(code);
  endfunction

  function automatic int section_words(int prbs);
    return 1 + (RE_PER_PRB * prbs + RE_PER_WORD - 1) / RE_PER_WORD;
  endfunction

  function automatic int frame_length(int prbs, int width);
    return HEADER_BYTES + prbs * (1 + 3 * width);
  endfunction

  // Compress one PRB and append its bytes
  function automatic void compress_prb(const ref int values[24], input int width, ref byte_queue_t out);
    int magnitude;
    int largest;
    int bits;
    int exponent;
    int low;
    int high;
    int scaled;
    int bit_count;
    logic [7:0] current;

    largest = 0;
    foreach (values[i]) begin
      magnitude = (values[i] >= 0) ? values[i] : -values[i] - 1;
      if (magnitude > largest) largest = magnitude;
    end
    bits = 0;
    while ((largest >> bits) != 0) bits++;
    exponent = bits + 1 - width;
    if (exponent < 0) exponent = 0;
    out.push_back(8'(exponent));

    low = -(1 << (width - 1));
    high = (1 << (width - 1)) - 1;
    current = '0;
    bit_count = 0;
    foreach (values[i]) begin
      scaled = (exponent > 0) ? ((values[i] + (1 << (exponent - 1))) >>> exponent) : values[i];
      if (scaled < low) scaled = low;
      if (scaled > high) scaled = high;
      for (int b = width - 1; b >= 0; b--) begin
        current = {current[6:0], 1'(scaled >> b)};
        bit_count++;
        if (bit_count == 8) begin
          out.push_back(current);
          bit_count = 0;
        end
      end
    end
  endfunction

  // Build the frame from the header word and the complete PRBs in the words
  function automatic byte_queue_t build_frame(const ref port_config_t config_value, input logic [3:0] width_code,
                                              input logic [7:0] seqid, const ref logic [511:0] words[$],
                                              input int prb_limit);
    byte_queue_t frame;
    logic [511:0] header;
    int prbs;
    int width;
    int payload;
    int values[24];
    int re;
    logic [15:0] raw;

    header = words[0];
    prbs = prb_count(header[19*8 +: 8]);
    width = width_of(width_code);
    payload = 14 + prbs * (1 + 3 * width);

    frame.push_back(config_value.eth_dst_hi[15:8]);
    frame.push_back(config_value.eth_dst_hi[7:0]);
    for (int b = 3; b >= 0; b--) frame.push_back(config_value.eth_dst_lo[8*b +: 8]);
    frame.push_back(config_value.eth_src_hi[15:8]);
    frame.push_back(config_value.eth_src_hi[7:0]);
    for (int b = 3; b >= 0; b--) frame.push_back(config_value.eth_src_lo[8*b +: 8]);
    frame.push_back(8'h81);
    frame.push_back(8'h00);
    frame.push_back(config_value.vlan_tci[15:8]);
    frame.push_back(config_value.vlan_tci[7:0]);
    frame.push_back(8'hAE);
    frame.push_back(8'hFE);
    frame.push_back(8'h10);
    frame.push_back(8'h00);
    frame.push_back(8'(payload >> 8));
    frame.push_back(8'(payload));
    frame.push_back(header[8*8 +: 8]);
    frame.push_back(header[9*8 +: 8]);
    frame.push_back(seqid);
    frame.push_back(8'h80);
    for (int b = 12; b < 20; b++) frame.push_back(header[8*b +: 8]);
    frame.push_back({width_code, 4'h1});
    frame.push_back(8'h00);

    if (prb_limit > prbs) prb_limit = prbs;
    for (int prb = 0; prb < prb_limit; prb++) begin
      for (int k = 0; k < 24; k++) begin
        re = 12 * prb + k / 2;
        raw = words[1 + re / RE_PER_WORD][32*(re % RE_PER_WORD) + 16*(k % 2) +: 16];
        values[k] = int'($signed(raw));
      end
      compress_prb(values, width, frame);
    end
    return frame;
  endfunction

endpackage
