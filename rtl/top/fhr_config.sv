// Configuration unit

module fhr_config
  import fhr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // packets from the ingest
  input  logic                              command_valid,
  input  logic                              command_malformed,
  input  logic [95:0]                       command_fields,
  output logic                              command_done,

  // items to the columns
  output logic                              request_valid,
  output logic [1:0]                        request_kind,
  output logic                              request_config,
  output logic                              request_write,
  output logic [5:0]                        request_entry,
  input  logic                              request_taken,

  // eAxC table
  output logic [NUM_EAXC-1:0][15:0]         entry_id,
  output logic [NUM_EAXC-1:0]               entry_enable,
  input  logic [NUM_EAXC-1:0]               entry_open,

  // status
  input  logic [NUM_EAXC-1:0][5:0]          ring_words,
  input  logic [NUM_EAXC-1:0][2:0]          ring_sections,
  input  logic [31:0]                       discard_count,
  input  logic [31:0]                       core_time,
  input  logic                              core_time_valid,

  // partition returns
  input  logic [NUM_PORTS-1:0]              column_free_reset,
  input  logic [NUM_PORTS-1:0]              column_response_valid,
  input  logic [NUM_PORTS-1:0][31:0]        column_response_data,
  input  logic [NUM_PORTS-1:0]              column_response_error,

  // response stream
  output logic [31:0]                       resp_tdata,
  output logic                              resp_tlast,
  output logic                              resp_tvalid,
  input  logic                              resp_tready
);

  localparam logic [31:0] VERSION = 32'h4648_0001;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    JUDGE,
    EXECUTE,
    REQUEST,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [7:0]  opcode;
  logic [15:0] tag;
  logic [31:0] address;
  logic [31:0] write_data;
  logic        is_write;
  logic        is_malformed;
  logic        is_entry;
  logic        is_ring_reset;
  logic        is_ring_status;
  logic        is_misc;
  logic        is_port;
  logic        is_ethernet;
  logic [5:0]  index;
  logic [2:0]  port;
  logic [31:0] read_data;
  logic        entry_enabled;
  logic        entry_closing;
  logic        port_idle;
  logic [7:0]  status;

  assign opcode = command_fields[7:0];
  assign tag = command_fields[31:16];
  assign address = command_fields[63:32];
  assign write_data = command_fields[95:64];

  // The ingest holds the packet in its lookup stage until command_done, so
  // the fields are read from there in every state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_valid) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= JUDGE;
        end
        JUDGE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (status != STATUS_OK) begin
            state <= RESPOND;
          end else if (is_port || is_ring_reset || (is_entry && is_write && entry_closing)) begin
            state <= REQUEST;
          end else begin
            state <= RESPOND;
          end
        end
        REQUEST: begin
          if (request_taken) begin
            state <= is_entry ? RESPOND : WAIT;
          end
        end
        WAIT: begin
          if (is_port && column_response_valid[port]) begin
            state <= RESPOND;
          end
          if (is_ring_reset && column_free_reset[port]) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!resp_tvalid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign command_done = (state == RESPOND) & ~resp_tvalid;

  // decode the address
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      is_write <= opcode == OP_WRITE;
      is_malformed <= command_malformed | ((opcode != OP_WRITE) & (opcode != OP_READ));
      is_entry <= (address[31:6] == 26'h0);
      is_ring_reset <= (address[31:6] == 26'h8);
      is_ring_status <= (address[31:6] == 26'hC);
      is_misc <= (address[31:2] == 30'h100);
      is_port <= (address[31:12] == 20'h1) & ~address[11];
      is_ethernet <= (address[7:0] >= 8'h01) & (address[7:0] <= 8'h05);
      index <= address[5:0];
      port <= (address[15:12] == 4'h1) ? address[10:8] : address[5:3];
    end
  end

  // find ports that may take an Ethernet header write
  logic [NUM_EAXC-1:0]  entry_idle;
  logic [NUM_PORTS-1:0] port_empty;

  always_comb begin
    for (int i = 0; i < NUM_EAXC; i++) begin
      entry_idle[i] = ~entry_enable[i] & (ring_words[i] == 6'd0);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_empty[p] = &entry_idle[8*p +: 8];
    end
  end

  // look up the table and the status
  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      entry_enabled <= entry_enable[index];
      entry_closing <= entry_open[index]
                       & (~write_data[16] | (write_data[15:0] != entry_id[index]));
      port_idle <= port_empty[port];
      if (is_entry) begin
        read_data <= {15'd0, entry_enable[index], entry_id[index]};
      end else if (is_ring_status) begin
        read_data <= {21'd0, ring_sections[index], 2'd0, ring_words[index]};
      end else begin
        case (address[1:0])
          2'd0: read_data <= discard_count;
          2'd1: read_data <= {31'd0, core_time_valid};
          2'd2: read_data <= core_time;
          default: read_data <= VERSION;
        endcase
      end
    end else if (state == WAIT && column_response_valid[port]) begin
      read_data <= column_response_data[port];
    end
  end

  // judge the request
  always_ff @(posedge clk) begin
    if (state == JUDGE) begin
      if (is_malformed) begin
        status <= STATUS_MALFORMED;
      end else if (is_entry || is_port) begin
        status <= STATUS_OK;
      end else if (is_ring_reset && is_write) begin
        status <= STATUS_OK;
      end else if ((is_ring_status || is_misc) && !is_write) begin
        status <= STATUS_OK;
      end else begin
        status <= STATUS_BAD_ADDRESS;
      end
      if (!is_malformed && is_ring_reset && is_write && entry_enabled) begin
        status <= STATUS_REFUSED;
      end
      if (!is_malformed && is_port && is_write && is_ethernet && !port_idle) begin
        status <= STATUS_REFUSED;
      end
    end else if (state == WAIT && column_response_valid[port] && column_response_error[port]) begin
      status <= STATUS_BAD_ADDRESS;
    end
  end

  // Write the eAxC table through one clock gate per entry. Reset loads
  // zeros through the same gates, so the entries need no reset logic.
  logic        table_write;
  logic [16:0] table_data;

  assign table_write = (state == EXECUTE) & (status == STATUS_OK) & is_entry & is_write;
  assign table_data = rst_n ? write_data[16:0] : 17'd0;

  for (genvar i = 0; i < NUM_EAXC; i++) begin : g_entry
    logic        entry_clock;
    logic [16:0] entry_value;

    fhr_clock_gate u_entry_gate (
      .clk_in(clk),
      .enable(~rst_n | (table_write & (index == 6'(i)))),
      .test_enable(test_mode),
      .clk_out(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= table_data;
    end

    assign entry_id[i] = entry_value[15:0];
    assign entry_enable[i] = entry_value[16];
  end

  // Close an open section with an abort mark when its entry is disabled or
  // renumbered, because its later fragments can no longer reach it.
  assign request_valid = state == REQUEST;
  assign request_config = is_port;
  assign request_write = is_write;
  assign request_kind = is_ring_reset ? NOTICE_RING_RESET : NOTICE_ABORT;
  assign request_entry = is_port ? {port, 3'd0} : index;

  // send the response words
  logic [31:0] resp_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_tvalid <= 1'b0;
      resp_tlast <= 1'b0;
    end else if (command_done) begin
      resp_tvalid <= 1'b1;
      resp_tlast <= 1'b0;
    end else if (resp_tvalid && resp_tready) begin
      resp_tvalid <= ~resp_tlast;
      resp_tlast <= ~resp_tlast;
    end
  end

  // Gate the word registers so that resp_tready only reaches the gate and
  // the two control flops.
  logic resp_clock;

  fhr_clock_gate u_resp_gate (
    .clk_in(clk),
    .enable(command_done | (resp_tvalid & resp_tready)),
    .test_enable(test_mode),
    .clk_out(resp_clock)
  );

  always_ff @(posedge resp_clock) begin
    resp_tdata <= command_done ? {tag, status, opcode} : resp_next;
    resp_next <= (status == STATUS_OK && !is_write) ? read_data : 32'd0;
  end

endmodule
