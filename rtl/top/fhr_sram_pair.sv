// Ring SRAM pair

module fhr_sram_pair
  import fhr_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write_enable,
  input  logic [7:0]           address,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  // A holds the low half of the word, B the high half
  fakeram7_256x256 u_sram_a (
    .rd_out(read_data[255:0]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[255:0]),
    .clk(clk),
    .ce_in(enable)
  );

  fakeram7_256x256 u_sram_b (
    .rd_out(read_data[511:256]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[511:256]),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
