// Ingest and response driver for the simulations

`timescale 1ns/1ps

module fhr_sim_ingest (
  input  logic         core_clk,
  output logic [511:0] ingest_tdata,
  output logic [63:0]  ingest_tkeep,
  output logic [18:0]  ingest_tuser,
  output logic         ingest_tlast,
  output logic         ingest_tvalid,
  input  logic         ingest_tready,
  input  logic [31:0]  resp_tdata,
  input  logic         resp_tlast,
  input  logic         resp_tvalid,
  output logic         resp_tready
);

  localparam int WAIT_CYCLES = 20000;

  int errors;

  initial begin
    ingest_tvalid = 1'b0;
    resp_tready = 1'b1;
    idle();
  end

  // Data lines carry unknowns while no beat is offered
  function automatic void idle();
    ingest_tdata = 'x;
    ingest_tkeep = 'x;
    ingest_tuser = 'x;
    ingest_tlast = 1'bx;
  endfunction

  // Offer one beat and wait until it is taken
  task automatic send_beat(logic [511:0] data, logic [18:0] user, logic last, output bit taken);
    int cycles = 0;
    ingest_tdata <= data;
    ingest_tkeep <= '1;
    ingest_tuser <= user;
    ingest_tlast <= last;
    ingest_tvalid <= 1'b1;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (ingest_tready !== 1'b1 && cycles < WAIT_CYCLES);
    taken = ingest_tready === 1'b1;
    ingest_tvalid <= 1'b0;
    ingest_tdata <= 'x;
    ingest_tkeep <= 'x;
    ingest_tuser <= 'x;
    ingest_tlast <= 1'bx;
    if (!taken) begin
      errors++;
      $error("ingest: no ready within %0d core cycles", WAIT_CYCLES);
    end
  endtask

  // Write one register and check its response
  task automatic write_register(logic [31:0] address, logic [31:0] data);
    logic [511:0] beat = '0;
    logic [31:0]  words [2];
    bit           taken;
    beat[7:0] = 8'h01;
    beat[31:16] = address[15:0];
    beat[63:32] = address;
    beat[95:64] = data;
    @(posedge core_clk);
    send_beat(beat, 19'd1, 1'b1, taken);
    if (!taken) begin
      return;
    end
    for (int word = 0; word < 2; word++) begin
      int cycles = 0;
      do begin
        @(posedge core_clk);
        cycles++;
      end while (resp_tvalid !== 1'b1 && cycles < WAIT_CYCLES);
      if (resp_tvalid !== 1'b1) begin
        errors++;
        $error("ingest: no response to the write of %h", address);
        return;
      end
      words[word] = resp_tdata;
    end
    if (words[0] !== {address[15:0], 8'h00, 8'h01}) begin
      errors++;
      $error("ingest: write of %h to %h answered %h", data, address, words[0]);
    end
  endtask

  // Read one register and return its data from the response
  task automatic read_register(logic [31:0] address, output logic [31:0] data);
    logic [511:0] beat = '0;
    logic [31:0]  words [2];
    bit           taken;
    beat[7:0] = 8'h02;
    beat[31:16] = address[15:0];
    beat[63:32] = address;
    data = 'x;
    @(posedge core_clk);
    send_beat(beat, 19'd1, 1'b1, taken);
    if (!taken) begin
      return;
    end
    for (int word = 0; word < 2; word++) begin
      int cycles = 0;
      do begin
        @(posedge core_clk);
        cycles++;
      end while (resp_tvalid !== 1'b1 && cycles < WAIT_CYCLES);
      if (resp_tvalid !== 1'b1) begin
        errors++;
        $error("ingest: no response to the read of %h", address);
        return;
      end
      words[word] = resp_tdata;
    end
    if (words[0] !== {address[15:0], 8'h00, 8'h02}) begin
      errors++;
      $error("ingest: read of %h answered %h", address, words[0]);
      return;
    end
    data = words[1];
  endtask

  // Send one section in fragments of at most 16 beats
  task automatic send_section(logic [15:0] eaxc_id, logic [31:0] symbol_time, logic [31:0] headers [4],
                              logic [31:0] iq [], int prbs);
    logic [511:0] words [$];
    logic [511:0] word;
    int           values = 12 * prbs;
    bit           taken;

    // header word, then 16 resource elements a word
    word = '0;
    word[31:0] = symbol_time;
    for (int field = 0; field < 4; field++) begin
      word[32 + 32 * field +: 32] = headers[field];
    end
    words.push_back(word);
    for (int first = 0; first < values; first += 16) begin
      word = '0;
      for (int lane = 0; lane < 16 && first + lane < values; lane++) begin
        word[32 * lane +: 32] = iq[first + lane];
      end
      words.push_back(word);
    end

    for (int start = 0; start < words.size(); start += 16) begin
      int stop = start + 16 < words.size() ? start + 16 : words.size();
      for (int index = start; index < stop; index++) begin
        logic [18:0] user = {eaxc_id, 1'(stop == words.size()), 1'(start == 0), 1'b0};
        send_beat(words[index], user, index == stop - 1, taken);
        if (!taken) begin
          return;
        end
      end
    end
  endtask

endmodule
