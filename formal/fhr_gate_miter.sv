// Gate against a mutant of its drop state

module fhr_gate_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        count_rst_n,
  input logic [31:0] time_value,
  input logic        time_valid,
  input logic        head_valid,
  input logic        head_desc,
  input logic [63:0] head_data,
  input logic [7:0]  head_keep,
  input logic        head_last,
  input logic        head_abort,
  input logic        out_idle,
  input logic        out_ready
);

  logic        design_ready;
  logic        design_valid;
  logic [31:0] design_late;
  logic        mutant_ready;
  logic        mutant_valid;
  logic [31:0] mutant_late;

  fhr_gate u_design (
    .clk(clk),
    .rst_n(rst_n),
    .count_rst_n(count_rst_n),
    .time_value(time_value),
    .time_valid(time_valid),
    .head_valid(head_valid),
    .head_ready(design_ready),
    .head_desc(head_desc),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_abort(head_abort),
    .out_idle(out_idle),
    .out_valid(design_valid),
    .out_ready(out_ready),
    .out_data(),
    .out_keep(),
    .out_last(),
    .out_abort(),
    .frame_eaxc(),
    .late_count(design_late)
  );

  fhr_gate_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .count_rst_n(count_rst_n),
    .time_value(time_value),
    .time_valid(time_valid),
    .head_valid(head_valid),
    .head_ready(mutant_ready),
    .head_desc(head_desc),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_abort(head_abort),
    .out_idle(out_idle),
    .out_valid(mutant_valid),
    .out_ready(out_ready),
    .out_data(),
    .out_keep(),
    .out_last(),
    .out_abort(),
    .frame_eaxc(),
    .late_count(mutant_late)
  );

  // FIFO head as the bench checks it: a window entry opens a frame, the
  // entry with head_last closes it, and an entry not taken stays.
  logic        started = 1'b0;
  logic        in_frame;
  logic        held;
  logic [74:0] held_entry;
  logic [74:0] entry;

  assign entry = {head_desc, head_data, head_keep, head_last, head_abort};

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      in_frame <= 1'b0;
      held <= 1'b0;
    end else begin
      if (head_valid && design_ready) in_frame <= head_desc || (in_frame && !head_last);
      held <= head_valid && !design_ready;
      held_entry <= entry;
    end
  end

  always @(*) begin
    if (!started) assume (!rst_n && !count_rst_n);
    if (!count_rst_n) assume (!rst_n);
`ifndef ANY_STREAM
    if (started && rst_n && held) assume (head_valid && entry == held_entry);
    if (started && rst_n && head_valid && design_ready) begin
      assume (!head_desc || (!in_frame && !head_last));
      assume (head_desc || in_frame);
    end
`endif
  end

  // Outputs that the gate's neighbours read. While rst_n is low the FIFO's
  // read side and the egress are held in reset too and ignore them.
  always @(*) begin
    if (started && rst_n) begin
      assert (!head_valid || design_ready == mutant_ready);
      assert (design_valid == mutant_valid);
      assert (design_late == mutant_late);
    end
  end

endmodule
