// Egress stream to the MAC

module fhr_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upstream_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        in_abort,
  output logic        idle,
  output logic        frame_started,
  output logic [63:0] egress_tdata,
  output logic [7:0]  egress_tkeep,
  output logic        egress_tuser,
  output logic        egress_tlast,
  output logic        egress_tvalid,
  input  logic        egress_tready
);

  logic        in_frame;
  logic        cut;
  logic        close_cut;
  logic        inject;
  logic        take;
  logic        load;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_abort;
  logic        out_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        last_q;
  logic        skid_abort;
  logic        out_free;

  // A frame that has started here is closed with an empty abort beat when
  // the logic behind it is reset. Nothing new is taken before that beat.
  assign close_cut = in_frame & (~upstream_rst_n | cut);
  assign inject = close_cut & ~skid_valid;
  assign in_ready = ~skid_valid & upstream_rst_n & ~close_cut;
  assign take = in_valid & in_ready;
  assign load = take | inject;
  assign frame_started = take & ~in_frame;

  assign beat_data = inject ? '0 : in_data;
  assign beat_keep = inject ? '0 : in_keep;
  assign beat_last = inject | in_last;
  assign beat_abort = inject | in_abort;

  // track the frame in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (load) begin
        in_frame <= ~beat_last;
      end
      cut <= close_cut & ~inject;
    end
  end

  assign out_free = ~out_valid | egress_tready;
  assign idle = ~out_valid & ~skid_valid;

  // output register and one skid entry, so tready reaches no further
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | load;
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b1;
    end
  end

  // Mask tvalid with the reset itself because a port that starts in reset at
  // 10G can have no clock edge until the reset has ended.
  assign egress_tvalid = out_valid & rst_n;

  // Qualify tlast the same way, so that it is never unknown while no beat is
  // offered.
  assign egress_tlast = last_q & egress_tvalid;

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        egress_tdata <= skid_data;
        egress_tkeep <= skid_keep;
        last_q <= skid_last;
        egress_tuser <= skid_abort;
      end else begin
        egress_tdata <= beat_data;
        egress_tkeep <= beat_keep;
        last_q <= beat_last;
        egress_tuser <= beat_abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && load) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_abort <= beat_abort;
    end
  end

endmodule
