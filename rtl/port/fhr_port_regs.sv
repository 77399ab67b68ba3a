// Partition registers

module fhr_port_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_core_n,
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_rvalid,
  output logic [31:0]     cfg_rdata,
  output logic            cfg_rerror,
  input  logic [31:0]     late_count,
  input  logic            sent_valid,
  input  logic [2:0]      sent_eaxc,
  input  logic            frame_start,
  input  logic [2:0]      frame_eaxc,
  input  logic            eth_taken,
  output logic            eth_changed,
  output logic            rate_select,
  output logic [47:0]     eth_dst,
  output logic [47:0]     eth_src,
  output logic [15:0]     vlan_tci,
  output logic [15:0]     lead_time,
  output logic [7:0][3:0] mantissa_width,
  output logic [7:0][15:0] window_open,
  output logic [7:0][15:0] window_close,
  output logic [7:0][7:0] sequence_id
);

  localparam logic [7:0] OFFSET_RATE_SELECT = 8'h00;
  localparam logic [7:0] OFFSET_ETH_DST_HI = 8'h01;
  localparam logic [7:0] OFFSET_ETH_DST_LO = 8'h02;
  localparam logic [7:0] OFFSET_ETH_SRC_HI = 8'h03;
  localparam logic [7:0] OFFSET_ETH_SRC_LO = 8'h04;
  localparam logic [7:0] OFFSET_VLAN_TCI = 8'h05;
  localparam logic [7:0] OFFSET_LEAD_TIME = 8'h06;
  localparam logic [4:0] GROUP_MANTISSA_WIDTH = 5'h01;
  localparam logic [4:0] GROUP_WINDOW_OPEN = 5'h02;
  localparam logic [4:0] GROUP_WINDOW_CLOSE = 5'h03;
  localparam logic [4:0] GROUP_SECTIONS_SENT = 5'h04;
  localparam logic [7:0] OFFSET_LATE_COUNT = 8'h30;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;

  logic [15:0] eth_dst_hi;
  logic [31:0] eth_dst_lo;
  logic [15:0] eth_src_hi;
  logic [31:0] eth_src_lo;
  logic [7:0][31:0] sections_sent;
  logic [7:0][7:0]  sections_read;

  logic [4:0]  group;
  logic [2:0]  index;
  logic        address_known;
  logic        read_only;
  logic        bad_request;
  logic        write_enable;
  logic [31:0] read_value;
  logic [31:0] sent_next;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // decode
  assign group = request_addr[7:3];
  assign index = request_addr[2:0];

  always_comb begin
    address_known = 1'b0;
    read_only = 1'b0;
    read_value = '0;
    if (group == 5'h00) begin
      address_known = (index != 3'd7);
      case (request_addr)
        OFFSET_RATE_SELECT: read_value = {31'b0, rate_select};
        OFFSET_ETH_DST_HI: read_value = {16'b0, eth_dst_hi};
        OFFSET_ETH_DST_LO: read_value = eth_dst_lo;
        OFFSET_ETH_SRC_HI: read_value = {16'b0, eth_src_hi};
        OFFSET_ETH_SRC_LO: read_value = eth_src_lo;
        OFFSET_VLAN_TCI: read_value = {16'b0, vlan_tci};
        OFFSET_LEAD_TIME: read_value = {16'b0, lead_time};
        default: read_value = '0;
      endcase
    end else if (group == GROUP_MANTISSA_WIDTH) begin
      address_known = 1'b1;
      read_value = {28'b0, mantissa_width[index]};
    end else if (group == GROUP_WINDOW_OPEN) begin
      address_known = 1'b1;
      read_value = {16'b0, window_open[index]};
    end else if (group == GROUP_WINDOW_CLOSE) begin
      address_known = 1'b1;
      read_value = {16'b0, window_close[index]};
    end else if (group == GROUP_SECTIONS_SENT) begin
      address_known = 1'b1;
      read_only = 1'b1;
      read_value = sections_sent[index];
    end else if (request_addr == OFFSET_LATE_COUNT) begin
      address_known = 1'b1;
      read_only = 1'b1;
      read_value = late_count;
    end
  end

  assign bad_request = !address_known || (request_write && read_only);
  assign write_enable = request_valid && request_write && !bad_request;

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rerror <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= request_valid;
      cfg_rerror <= request_valid && bad_request;
      if (request_valid && !request_write && !bad_request) begin
        cfg_rdata <= read_value;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // Rate select keeps its value through a port reset alone and a core reset
  // alone, and returns to 25G only in a cycle in which both are seen
  always_ff @(posedge clk) begin
    if (!port_rst_core_n && !rst_n) begin
      rate_select <= 1'b0;
    end else if (write_enable && request_addr == OFFSET_RATE_SELECT) begin
      rate_select <= request_data[0];
    end
  end

  // Ethernet header and lead time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eth_dst_hi <= '0;
      eth_dst_lo <= '0;
      eth_src_hi <= '0;
      eth_src_lo <= '0;
      vlan_tci <= '0;
      lead_time <= 16'd16;
    end else if (write_enable) begin
      case (request_addr)
        OFFSET_ETH_DST_HI: eth_dst_hi <= request_data[15:0];
        OFFSET_ETH_DST_LO: eth_dst_lo <= request_data;
        OFFSET_ETH_SRC_HI: eth_src_hi <= request_data[15:0];
        OFFSET_ETH_SRC_LO: eth_src_lo <= request_data;
        OFFSET_VLAN_TCI: vlan_tci <= request_data[15:0];
        OFFSET_LEAD_TIME: lead_time <= request_data[15:0];
        default: ;
      endcase
    end
  end

  assign eth_dst = {eth_dst_hi, eth_dst_lo};
  assign eth_src = {eth_src_hi, eth_src_lo};

  // The frame path works from its own copy of the Ethernet header. Set the
  // flag after reset as well, so that the first copy takes the reset values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eth_changed <= 1'b1;
    end else if (write_enable && request_addr >= OFFSET_ETH_DST_HI && request_addr <= OFFSET_VLAN_TCI) begin
      eth_changed <= 1'b1;
    end else if (eth_taken) begin
      eth_changed <= 1'b0;
    end
  end

  // per-eAxC tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        mantissa_width[e] <= 4'd9;
        window_open[e] <= 16'h0200;
        window_close[e] <= 16'h0040;
      end
    end else if (write_enable) begin
      if (group == GROUP_MANTISSA_WIDTH) begin
        mantissa_width[index] <= request_data[3:0];
      end
      if (group == GROUP_WINDOW_OPEN) begin
        window_open[index] <= request_data[15:0];
      end
      if (group == GROUP_WINDOW_CLOSE) begin
        window_close[index] <= request_data[15:0];
      end
    end
  end

  // frames that reached the egress, one incrementer for all eight
  assign sent_next = sections_sent[sent_eaxc] + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sections_sent <= '0;
    end else if (sent_valid) begin
      sections_sent[sent_eaxc] <= sent_next;
    end
  end

  // sections read, which number the frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sections_read <= '0;
    end else if (frame_start) begin
      sections_read[frame_eaxc] <= sections_read[frame_eaxc] + 8'd1;
    end
  end

  assign sequence_id = sections_read;

endmodule
