// Ring SRAM macro model

`ifdef FHR_SRAM_TIMING
`timescale 1ns/1ps
`endif

// The kit's own model ORs every write into the old word, so the rings would
// keep stale bits once they wrap. This model overwrites.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // Timing of the macro's Liberty view, for the runs with cell delays
  // The view gives one clock-to-output delay for rise, fall, early and late,
  // so the old word holds for exactly as long as the new one takes. An SDF
  // overrides these values when it annotates the macro.
`ifdef FHR_SRAM_TIMING
  specify
    specparam CLOCK_TO_OUTPUT = 0.218;
    specparam SETUP = 0.050;
    specparam HOLD = 0.050;
    specparam MIN_PERIOD = 0.157;
    (clk *> rd_out) = (CLOCK_TO_OUTPUT, CLOCK_TO_OUTPUT);
    $setuphold(posedge clk, ce_in, SETUP, HOLD);
    $setuphold(posedge clk, we_in, SETUP, HOLD);
    $setuphold(posedge clk, addr_in, SETUP, HOLD);
    $setuphold(posedge clk, wd_in, SETUP, HOLD);
    $period(posedge clk, MIN_PERIOD);
  endspecify
`endif

endmodule
