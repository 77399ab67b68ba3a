// Frame header builder

module fhr_header_builder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            load,
  input  logic [15:0]     header_pcid,
  input  logic [63:0]     header_fields,
  input  logic [31:0]     header_open,
  input  logic [16:0]     header_length,
  input  logic [3:0]      header_width,
  input  logic [2:0]      header_eaxc,
  input  logic [8:0]      header_prbs,
  input  logic [7:0][7:0] sequence_id,
  input  logic            eth_load,
  input  logic [47:0]     eth_dst,
  input  logic [47:0]     eth_src,
  input  logic [15:0]     vlan_tci,
  output logic            free,
  output logic            ready,
  output logic [63:0]     window_entry,
  input  logic [1:0]      beat_index,
  output logic [63:0]     beat,
  output logic [31:0]     tail,
  output logic [2:0]      frame_eaxc,
  input  logic            done
);

  import fhr_pkg::*;

  logic        full;
  logic [1:0]  step;
  logic [15:0] pcid;
  logic [63:0] fields;
  logic [31:0] open;
  logic [16:0] length;
  logic [3:0]  width;
  logic [2:0]  eaxc;
  logic [8:0]  prbs;
  logic [7:0]  frame_sequence;
  logic [31:0] close;
  logic [5:0]  prb_bytes;
  logic [15:0] payload;
  logic [4:0]  width_value;
  logic [47:0] active_dst;
  logic [47:0] active_src;
  logic [15:0] active_vlan;
  logic        slot_clk;
  logic        eth_clk;
  logic [FRAME_HEADER_BYTES*8-1:0] header;
  logic [63:0] header_beat;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      step <= '0;
    end else if (load) begin
      full <= 1'b1;
      step <= '0;
    end else if (done) begin
      full <= 1'b0;
      step <= '0;
    end else if (full && step != 2'd2) begin
      step <= step + 2'd1;
    end
  end

  assign free = !full;
  assign ready = full && step == 2'd2;

  // section fields, held until the header has been sent
  fhr_clock_gate u_slot_gate (
    .clk_in(clk),
    .enable(load),
    .test_enable(test_mode),
    .clk_out(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    pcid <= header_pcid;
    fields <= header_fields;
    open <= header_open;
    length <= header_length;
    width <= header_width;
    eaxc <= header_eaxc;
    prbs <= header_prbs;
    frame_sequence <= sequence_id[header_eaxc];
  end

  // window close and payload size, one step each
  assign width_value = (width == 4'd0) ? 5'd16 : {1'b0, width};

  always_ff @(posedge clk) begin
    if (full && step == 2'd0) begin
      close <= open + {{15{length[16]}}, length};
      prb_bytes <= 6'd1 + 6'(3 * width_value);
    end
    if (full && step == 2'd1) begin
      payload <= 16'd14 + 16'(prbs * prb_bytes);
    end
  end

  // The frame path keeps its own copy of the Ethernet header, taken while
  // no section is in flight, so that a frame never mixes two settings.
  fhr_clock_gate u_eth_gate (
    .clk_in(clk),
    .enable(eth_load),
    .test_enable(test_mode),
    .clk_out(eth_clk)
  );

  always_ff @(posedge eth_clk) begin
    active_dst <= eth_dst;
    active_src <= eth_src;
    active_vlan <= vlan_tci;
  end

  // header bytes in wire order, byte 0 at the top
  assign header = {
    active_dst,
    active_src,
    VLAN_TPID,
    active_vlan,
    ETHERTYPE_ECPRI,
    8'h10,
    8'h00,
    payload,
    pcid[7:0],
    pcid[15:8],
    frame_sequence,
    8'h80,
    fields[7:0],
    fields[15:8],
    fields[23:16],
    fields[31:24],
    fields[39:32],
    fields[47:40],
    fields[55:48],
    fields[63:56],
    width,
    4'h1,
    8'h00
  };

  // beats, with byte 0 in the low byte
  assign header_beat = header[FRAME_HEADER_BYTES*8-1-64*beat_index -: 64];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat[8*k +: 8] = header_beat[63-8*k -: 8];
    end
  end

  assign tail = header[31:0];
  assign window_entry = {close, open};
  assign frame_eaxc = eaxc;

endmodule
