// Egress FIFO

module fhr_egress_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic        write_desc,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_keep,
  input  logic        write_last,
  input  logic        write_abort,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_sync_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic        read_desc,
  output logic [63:0] read_data,
  output logic [7:0]  read_keep,
  output logic        read_last,
  output logic        read_abort
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = 6;
  localparam int ENTRY_BITS = 75;

  logic [ENTRY_BITS-1:0]   write_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    full;
  logic                    dropping;
  logic                    push;
  logic [DEPTH-1:0]        row_write;
  logic [DEPTH-1:0]        row_clock;
  logic [ENTRY_BITS-1:0]   row_entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    head_load;

  // write side

  assign write_entry = {write_desc, write_data, write_keep, write_last, write_abort};

  // During and after a reset the write side takes and drops every entry up
  // to the next window entry, so the read side only ever sees whole frames.
  assign write_ready = ~full | (dropping & ~write_desc);
  assign push = write_valid & ~full & (~dropping | write_desc);

  assign write_pointer_next = write_pointer + POINTER_BITS'(push);
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // advance the write pointer and register full
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      full <= 1'b0;
      dropping <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == {~read_gray_seen[5:4], read_gray_seen[3:0]};
      if (push && write_desc) begin
        dropping <= 1'b0;
      end
    end
  end

  fhr_sync_bit #(.WIDTH(POINTER_BITS)) u_read_seen (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // storage rows, each on its own gated clock
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [ENTRY_BITS-1:0] stored;

    assign row_write[row] = push & (write_pointer[4:0] == row);

    fhr_clock_gate u_gate (
      .clk_in(write_clk),
      .enable(row_write[row]),
      .test_enable(test_mode),
      .clk_out(row_clock[row])
    );

    always_ff @(posedge row_clock[row]) begin
      stored <= write_entry;
    end

    assign row_entry[row] = stored;
  end

  // read side

  // Clear the synchronized write pointer with the port reset, so the read
  // side never starts from a stale pointer after few port edges in reset.
  fhr_sync_bit #(.WIDTH(POINTER_BITS)) u_write_seen (
    .clk(read_clk),
    .rst_n(read_sync_rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  assign head_load = (read_gray != write_gray_seen) & (~read_valid | read_ready);
  assign read_pointer_next = read_pointer + 1'b1;

  // refill the head register
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (head_load) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_valid <= head_load | (read_valid & ~read_ready);
    end
  end

  always_ff @(posedge read_clk) begin
    if (head_load) begin
      {read_desc, read_data, read_keep, read_last, read_abort} <= row_entry[read_pointer[4:0]];
    end
  end

endmodule
