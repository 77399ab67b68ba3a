// Rate switching under traffic

`timescale 1ns/1ps

module fhr_rate_switch_tb;

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime TIME_PERIOD = 8.138ns;
  localparam realtime PORT_25_PERIOD = 2.56ns;
  localparam realtime PORT_10_PERIOD = 6.4ns;
  localparam realtime SETTLE = 300ns;
  localparam int PORT = 0;
  localparam int PRBS = 24;
  localparam int WIDTH = 9;
  localparam int FRAME_BYTES = 36 + PRBS * (1 + 3 * WIDTH);
  localparam logic [15:0] EAXC_ID = 16'h0151;
  localparam int AHEAD = 20000;

  logic         core_clk = 1'b0;
  logic         time_clk = 1'b0;
  logic [7:0]   port_clk_25 = '0;
  logic [7:0]   port_clk_10 = '0;
  logic         core_rst_n = 1'b1;
  logic         time_rst_n = 1'b1;
  logic [7:0]   port_rst_n = '1;
  logic [511:0] ingest_tdata;
  logic [63:0]  ingest_tkeep;
  logic [18:0]  ingest_tuser;
  logic         ingest_tlast;
  logic         ingest_tvalid;
  logic         ingest_tready;
  logic [31:0]  resp_tdata;
  logic [3:0]   resp_tkeep;
  logic         resp_tlast;
  logic         resp_tvalid;
  logic         resp_tready;
  logic         time_ref_valid = 1'b0;
  logic [31:0]  time_ref_symbol = '0;
  logic [31:0]  ticks = '0;
  wire  [7:0]   egress_clk;
  wire  [7:0]   egress_tvalid;
  wire  [7:0]   egress_tlast;
  wire  [63:0]  egress_tdata [8];
  wire  [7:0]   egress_tkeep [8];
  wire  [0:0]   egress_tuser [8];
  logic         egress_tready = 1'b1;

  int           seed;
  int           switches;
  logic         watching = 1'b0;
  logic         steady = 1'b0;
  logic         slow = 1'b0;
  int           generation;

  // clocks with unrelated phases
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("switches=%d", switches)) begin
      switches = 16;
    end
    void'($urandom(seed));
    fork
      begin
        #(CORE_PERIOD * ($urandom_range(999) / 1000.0));
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
      end
      begin
        #(TIME_PERIOD * ($urandom_range(999) / 1000.0));
        forever #(TIME_PERIOD / 2) time_clk = ~time_clk;
      end
    join_none
    for (int port = 0; port < 8; port++) begin
      automatic int p = port;
      automatic realtime phase_25 = PORT_25_PERIOD * ($urandom_range(999) / 1000.0);
      automatic realtime phase_10 = PORT_10_PERIOD * ($urandom_range(999) / 1000.0);
      fork
        begin
          #(phase_25);
          forever #(PORT_25_PERIOD / 2) port_clk_25[p] = ~port_clk_25[p];
        end
        begin
          #(phase_10);
          forever #(PORT_10_PERIOD / 2) port_clk_10[p] = ~port_clk_10[p];
        end
      join_none
    end
  end

  // timing reference: the symbol is the tick count
  always @(posedge time_clk) begin
    ticks <= ticks + 1;
    time_ref_symbol <= ticks + 1;
  end

  fhr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .resp_tdata(resp_tdata),
    .resp_tkeep(resp_tkeep),
    .resp_tlast(resp_tlast),
    .resp_tvalid(resp_tvalid),
    .resp_tready(resp_tready),
    .time_clk(time_clk),
    .time_rst_n(time_rst_n),
    .time_ref_valid(time_ref_valid),
    .time_ref_symbol(time_ref_symbol),
`define FHR_PORT_PINS(N) \
    .port_clk_25_``N``(port_clk_25[N]), \
    .port_clk_10_``N``(port_clk_10[N]), \
    .port_rst_n_``N``(port_rst_n[N]), \
    .egress``N``_clk(egress_clk[N]), \
    .egress``N``_tdata(egress_tdata[N]), \
    .egress``N``_tkeep(egress_tkeep[N]), \
    .egress``N``_tuser(egress_tuser[N]), \
    .egress``N``_tlast(egress_tlast[N]), \
    .egress``N``_tvalid(egress_tvalid[N]), \
    .egress``N``_tready(N == PORT ? egress_tready : 1'b1),
    `FHR_PORT_PINS(0)
    `FHR_PORT_PINS(1)
    `FHR_PORT_PINS(2)
    `FHR_PORT_PINS(3)
    `FHR_PORT_PINS(4)
    `FHR_PORT_PINS(5)
    `FHR_PORT_PINS(6)
    `FHR_PORT_PINS(7)
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'd0),
    .scan_out()
  );

  fhr_sim_ingest u_ingest (
    .core_clk(core_clk),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tuser(ingest_tuser),
    .ingest_tlast(ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .resp_tdata(resp_tdata),
    .resp_tlast(resp_tlast),
    .resp_tvalid(resp_tvalid),
    .resp_tready(resp_tready)
  );

  // clocks at the mux and at the port
  fhr_rate_clock_watch #(
    .NAME("rate mux output")
  ) u_mux_watch (
    .clk(dut.u_port0.u_rate_mux.clk_out),
    .enable(watching),
    .steady(steady),
    .slow(slow)
  );

  fhr_rate_clock_watch #(
    .NAME("egress0_clk")
  ) u_port_watch (
    .clk(egress_clk[PORT]),
    .enable(watching),
    .steady(steady),
    .slow(slow)
  );

  // Random backpressure from the MAC
  always @(negedge egress_clk[PORT]) begin
    egress_tready <= $urandom_range(7) != 0;
  end

  // Collect frames and compare them with the first one
  byte unsigned frame [$];
  byte unsigned reference [$];
  int           frames;
  int           frame_errors;
  int           beats;
  logic [7:0]   last_sequence;
  bit           in_frame;
  realtime      last_rise = -1.0;
  realtime      period;
  int           pauses;
  int           pauses_in_frame;

  function automatic void frame_error(string text);
    frame_errors++;
    if (frame_errors <= 5) begin
      $display("rate-switch: %0.3f ns frame %0d: %s", $realtime, frames, text);
    end
  endfunction

  // Count the pauses of a switch, and those that fall inside a frame
  always @(posedge egress_clk[PORT]) begin
    period = $realtime - last_rise;
    if (watching && last_rise >= 0.0 && (period > PORT_10_PERIOD + 0.002ns ||
        (period > PORT_25_PERIOD + 0.002ns && period < PORT_10_PERIOD - 0.002ns))) begin
      pauses++;
      if (in_frame) begin
        pauses_in_frame++;
      end
    end
    last_rise = $realtime;
  end

  always @(posedge egress_clk[PORT]) begin
    if (watching && egress_tvalid[PORT] === 1'b1 && egress_tready === 1'b1) begin
      beats++;
      in_frame = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (egress_tkeep[PORT][lane]) begin
          frame.push_back(egress_tdata[PORT][8 * lane +: 8]);
        end
      end
      if (egress_tlast[PORT] === 1'b1) begin
        in_frame = 1'b0;
        if (egress_tuser[PORT][0] !== 1'b0) begin
          frame_error("aborted");
        end
        if (frame.size() != FRAME_BYTES) begin
          frame_error($sformatf("%0d bytes, expected %0d", frame.size(), FRAME_BYTES));
        end else if (frames == 0) begin
          reference = frame;
        end else begin
          for (int index = 0; index < FRAME_BYTES; index++) begin
            if (index == 24) begin
              if (frame[index] !== 8'(last_sequence + 1)) begin
                frame_error($sformatf("ecpriSeqid %0d after %0d", frame[index], last_sequence));
              end
            end else if (frame[index] !== reference[index]) begin
              frame_error($sformatf("byte %0d is %h, expected %h", index, frame[index], reference[index]));
              break;
            end
          end
        end
        last_sequence = frame[24];
        frames++;
        frame = {};
      end
    end
  end

  // I/Q of every section, drawn once
  logic [31:0] iq [];
  logic [31:0] headers [4];
  int          sections;
  int          failures;

  function automatic logic [31:0] port_register(int offset);
    return 32'h1000 + 32'h100 * PORT + 32'(offset);
  endfunction

  task automatic send_sections(int count);
    repeat (count) begin
      u_ingest.send_section(EAXC_ID, ticks + AHEAD, headers, iq, PRBS);
      sections++;
    end
  endtask

  task automatic arm_steady(int mark);
    fork
      begin
        #(SETTLE);
        if (mark == generation) begin
          steady = 1'b1;
        end
      end
    join_none
  endtask

  initial begin
    iq = new[12 * PRBS];
    foreach (iq[index]) begin
      iq[index] = {16'($urandom_range(16'hFFFF)), 16'($urandom_range(16'hFFFF))} >> $urandom_range(7);
    end
    headers[0] = 32'h0400_0010;
    headers[1] = 32'h0000_1234;
    headers[2] = 32'h0080_0010;
    headers[3] = {8'(PRBS), 24'h00_0010};

    // The design's assertions see unknown resets before the first reset, so
    // they are held off until the resets have been released.
    $assertoff(0, dut);

    // resets at their minimum length
    #10ns;
    core_rst_n = 1'b0;
    time_rst_n = 1'b0;
    port_rst_n = '0;
    #30ns time_rst_n = 1'b1;
    #20ns;
    core_rst_n = 1'b1;
    port_rst_n = '1;
    $asserton(0, dut);
    repeat (20) @(posedge time_clk);
    time_ref_valid <= 1'b1;
    watching = 1'b1;
    steady = 1'b1;
    $display("rate-switch: %0.3f ns out of reset, port %0d at 25G", $realtime, PORT);

    // open the windows wide and enable one eAxC
    u_ingest.write_register(port_register('h10), 32'hFFFF);
    u_ingest.write_register(port_register('h18), 32'h0000);
    u_ingest.write_register(32'h0000 + 8 * PORT, {15'd0, 1'b1, EAXC_ID});
    repeat (50) @(posedge time_clk);

    // traffic, then a switch at a random point in it
    send_sections(3);
    for (int step = 0; step < switches; step++) begin
      send_sections($urandom_range(1, 3));
      repeat ($urandom_range(200)) @(posedge core_clk);
      generation++;
      steady = 1'b0;
      slow = !slow;
      u_ingest.write_register(port_register('h00), {31'd0, slow});
      $display("rate-switch: %0.3f ns switch %0d to %s written, %0d frames so far", $realtime, step + 1,
               slow ? "10G" : "25G", frames);
      arm_steady(generation);
    end
    send_sections(2);

    // drain
    fork
      wait (frames == sections);
      #40us;
    join_any
    #(SETTLE);

    // report
    watching = 1'b0;
    failures = u_mux_watch.report() + u_port_watch.report() + frame_errors + u_ingest.errors;
    $display("rate-switch: %0d switches, %0d clock pauses, %0d of them inside a frame", switches, pauses,
             pauses_in_frame);
    $display("rate-switch: %0d sections sent, %0d frames of %0d bytes received in %0d beats, %0d frame errors",
             sections, frames, FRAME_BYTES, beats, frame_errors);
    if (frames != sections) begin
      $error("rate-switch: %0d frames for %0d sections", frames, sections);
      failures++;
    end
    if (pauses_in_frame == 0) begin
      $error("rate-switch: no switch fell inside a frame");
      failures++;
    end
    if (failures != 0) begin
      $error("rate-switch: %0d failed checks", failures);
      $display("RATE SWITCH FAIL");
    end else begin
      $display("RATE SWITCH PASS");
    end
    $finish;
  end

endmodule
