// Ring column

module fhr_ring_column
  import fhr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // items from the write-data register
  input  logic                 item_valid,
  input  logic [1:0]           item_kind,
  input  logic                 item_config,
  input  logic                 item_write,
  input  logic [2:0]           item_eaxc,
  input  logic                 item_first,
  input  logic                 item_last,
  input  logic [WORD_BITS-1:0] item_data,
  output logic                 busy,

  // partition ports
  input  logic                 ring_rd_valid,
  input  logic [7:0]           ring_rd_addr,
  output logic [WORD_BITS-1:0] ring_rd_data,
  output logic                 ring_wr_valid,
  output logic [1:0]           ring_wr_kind,
  output logic [2:0]           ring_wr_eaxc,
  output logic                 ring_wr_first,
  output logic                 ring_wr_last,
  output logic [31:0]          ring_wr_time,
  input  logic                 ring_free_valid,
  input  logic [2:0]           ring_free_eaxc,
  input  logic                 ring_free_first,
  input  logic                 ring_free_reset,
  output logic                 cfg_valid,
  output logic                 cfg_write,
  output logic [7:0]           cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic                 cfg_rvalid,
  input  logic [31:0]          cfg_rdata,
  input  logic                 cfg_rerror,
  input  logic                 port_active,

  // registered returns to the ingest band
  output logic                 free_valid,
  output logic [2:0]           free_eaxc,
  output logic                 free_first,
  output logic                 free_reset,
  output logic                 response_valid,
  output logic [31:0]          response_data,
  output logic                 response_error,
  output logic                 active
);

  logic                 arrive;
  logic                 arrive_word;
  logic                 write_now;
  logic [4:0]           write_pointer [EAXC_PER_PORT];
  logic [7:0]           write_address;
  logic                 write_clock;
  logic [WORD_BITS-1:0] write_data;
  logic [7:0]           write_held_address;
  logic                 write_first;
  logic                 write_last;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;

  // Take an item only while the write register holds no word that a read
  // pushed back. Such a word is written in the next cycle without a read.
  assign arrive = item_valid & ~busy;
  assign arrive_word = arrive & ~item_config & (item_kind == NOTICE_WORD);
  assign write_now = ~ring_rd_valid & (busy | arrive_word);
  assign write_address = {item_eaxc, write_pointer[item_eaxc]};

  // load the write register
  fhr_clock_gate u_write_gate (
    .clk_in(clk),
    .enable(arrive),
    .test_enable(test_mode),
    .clk_out(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= item_data;
    write_held_address <= write_address;
    write_first <= item_first;
    write_last <= item_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ring_rd_valid & (busy | arrive_word);
    end
  end

  // advance write pointers, clear one on a ring reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < EAXC_PER_PORT; e++) begin
        write_pointer[e] <= '0;
      end
    end else begin
      for (int e = 0; e < EAXC_PER_PORT; e++) begin
        if (free_reset && free_eaxc == 3'(e)) begin
          write_pointer[e] <= '0;
        end else if (arrive_word && item_eaxc == 3'(e)) begin
          write_pointer[e] <= write_pointer[e] + 5'd1;
        end
      end
    end
  end

  // arbitrate, reads first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= ring_rd_valid | write_now;
      sram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_rd_valid) begin
      sram_address <= ring_rd_addr;
    end else if (busy) begin
      sram_address <= write_held_address;
    end else begin
      sram_address <= write_address;
    end
  end

  fhr_sram_pair u_pair (
    .clk(clk),
    .enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(write_data),
    .read_data(ring_rd_data)
  );

  // Send notices and requests in the order the items arrived. A word notice
  // leaves with its write, so at most one notice is sent each cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wr_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      ring_wr_valid <= write_now | (arrive & ~item_config & (item_kind != NOTICE_WORD));
      cfg_valid <= arrive & item_config;
    end
  end

  always_ff @(posedge clk) begin
    ring_wr_kind <= write_now ? NOTICE_WORD : item_kind;
    ring_wr_first <= write_now & (busy ? write_first : item_first);
    ring_wr_last <= write_now & (busy ? write_last : item_last);
    cfg_write <= item_write;
  end

  // The write register holds the word or the configuration packet for as
  // long as its notice or request is on the partition ports.
  assign ring_wr_eaxc = write_held_address[7:5];
  assign ring_wr_time = write_data[31:0];
  assign cfg_addr = write_data[39:32];
  assign cfg_wdata = write_data[95:64];

  // register partition returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_reset <= 1'b0;
      response_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      free_valid <= ring_free_valid & ~ring_free_reset;
      free_reset <= ring_free_reset;
      response_valid <= cfg_rvalid;
      active <= port_active;
    end
  end

  always_ff @(posedge clk) begin
    free_eaxc <= ring_free_eaxc;
    free_first <= ring_free_first;
    response_data <= cfg_rdata;
    response_error <= cfg_rerror;
  end

endmodule
