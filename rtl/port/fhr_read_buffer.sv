// Read buffer

module fhr_read_buffer #(
  parameter  int RE_PER_CYCLE = 2,
  // lanes step in units that divide every beat, PRB and word boundary
  localparam int LANE_UNIT = (RE_PER_CYCLE % 4 == 0) ? 4 : ((RE_PER_CYCLE % 2 == 0) ? 2 : 1),
  localparam int LANE_STEPS = fhr_pkg::RE_PER_WORD / LANE_UNIT
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      issue_valid,
  input  logic                      issue_token,
  input  logic                      issue_first,
  input  logic                      issue_last,
  input  logic [2:0]                issue_eaxc,
  input  logic [1:0]                issue_slot,
  input  logic [31:0]               issue_open,
  input  logic [16:0]               issue_length,
  input  logic [3:0]                issue_width,
  input  logic [511:0]              ring_rd_data,
  output logic [7:0]                outstanding,
  output logic                      word_freed,
  output logic [2:0]                word_freed_eaxc,
  output logic                      word_freed_first,
  output logic                      head_valid,
  output logic                      head_first,
  output logic                      head_token,
  output logic                      head_last,
  output logic [2:0]                head_eaxc,
  output logic [31:0]               head_open,
  output logic [16:0]               head_length,
  output logic [3:0]                head_width,
  output logic [15:0]               head_pcid,
  output logic [63:0]               head_headers,
  input  logic [LANE_STEPS-1:0]     lane_select,
  output logic [32*RE_PER_CYCLE-1:0] head_lanes,
  input  logic                      pop
);

  import fhr_pkg::*;

  localparam int SLOTS = READ_CREDITS;

  logic        stage_valid [2];
  logic        stage_token [2];
  logic        stage_first [2];
  logic        stage_last  [2];
  logic [2:0]  stage_eaxc  [2];
  logic [1:0]  stage_slot  [2];

  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_token;
  logic [SLOTS-1:0] slot_last;
  logic [2:0]   slot_eaxc [SLOTS];
  logic [511:0] slot_data [SLOTS];
  logic [31:0]  slot_open [SLOTS];
  logic [16:0]  slot_length [SLOTS];
  logic [3:0]   slot_width [SLOTS];

  logic [1:0]       read_slot;
  logic [SLOTS-1:0] read_select;
  logic             capture;

  // Carry the request's tag beside the ring's read, so that it meets the data
  // at the capture edge three cycles after the issue register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[0] <= issue_valid;
      stage_valid[1] <= stage_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_token[0] <= issue_token;
    stage_first[0] <= issue_first;
    stage_last[0] <= issue_last;
    stage_eaxc[0] <= issue_eaxc;
    stage_slot[0] <= issue_slot;
    stage_token[1] <= stage_token[0];
    stage_first[1] <= stage_first[0];
    stage_last[1] <= stage_last[0];
    stage_eaxc[1] <= stage_eaxc[0];
    stage_slot[1] <= stage_slot[0];
  end

  always_comb begin
    outstanding = '0;
    for (int s = 0; s < 2; s++) begin
      if (stage_valid[s] && !stage_token[s]) begin
        outstanding[stage_eaxc[s]] = 1'b1;
      end
    end
  end

  assign capture = stage_valid[1];

  // the word is freed as it is captured
  assign word_freed = capture && !stage_token[1];
  assign word_freed_eaxc = stage_eaxc[1];
  assign word_freed_first = stage_first[1];

  // slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      read_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (capture && stage_slot[1] == 2'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (pop && read_slot == 2'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (capture && stage_slot[1] == 2'(s)) begin
        slot_first[s] <= stage_first[1];
        slot_token[s] <= stage_token[1];
        slot_last[s] <= stage_last[1];
        slot_eaxc[s] <= stage_eaxc[1];
      end
    end
  end

  // slot data and section descriptor, each behind its own clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         data_enable;
    logic         data_clk;
    logic         descriptor_enable;
    logic         descriptor_clk;
    logic [511:0] data_q;
    logic [31:0]  open_q;
    logic [16:0]  length_q;
    logic [3:0]   width_q;

    assign data_enable = capture && !stage_token[1] && stage_slot[1] == 2'(s);
    assign descriptor_enable = issue_valid && issue_first && issue_slot == 2'(s);

    fhr_clock_gate u_data_gate (
      .clk_in(clk),
      .enable(data_enable),
      .test_enable(test_mode),
      .clk_out(data_clk)
    );

    fhr_clock_gate u_descriptor_gate (
      .clk_in(clk),
      .enable(descriptor_enable),
      .test_enable(test_mode),
      .clk_out(descriptor_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= ring_rd_data;
    end

    always_ff @(posedge descriptor_clk) begin
      open_q <= issue_open;
      length_q <= issue_length;
      width_q <= issue_width;
    end

    assign slot_data[s] = data_q;
    assign slot_open[s] = open_q;
    assign slot_length[s] = length_q;
    assign slot_width[s] = width_q;
  end

  // head slot
  always_comb begin
    read_select = '0;
    read_select[read_slot] = 1'b1;
  end

  assign head_valid = slot_full[read_slot];
  assign head_first = slot_first[read_slot];
  assign head_token = slot_token[read_slot];
  assign head_last = slot_last[read_slot];
  assign head_eaxc = slot_eaxc[read_slot];
  assign head_open = slot_open[read_slot];
  assign head_length = slot_length[read_slot];
  assign head_width = slot_width[read_slot];

  always_comb begin
    head_pcid = '0;
    head_headers = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_pcid = head_pcid | (slot_data[s][79:64] & {16{read_select[s]}});
      head_headers = head_headers | (slot_data[s][159:96] & {64{read_select[s]}});
    end
  end

  // Pick the beat's lanes straight from the slots: one AND-OR over slot and
  // lane step costs less than a 512-bit slot mux followed by a lane mux.
  always_comb begin
    head_lanes = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int step = 0; step < LANE_STEPS; step++) begin
        for (int lane = 0; lane < RE_PER_CYCLE; lane++) begin
          if (step * LANE_UNIT + lane < RE_PER_WORD) begin
            head_lanes[32*lane +: 32] = head_lanes[32*lane +: 32]
                | (slot_data[s][32*(step*LANE_UNIT+lane) +: 32] & {32{read_select[s] && lane_select[step]}});
          end
        end
      end
    end
  end

endmodule
