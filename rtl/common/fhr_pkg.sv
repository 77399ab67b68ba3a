// Lucerne-FHR shared constants

package fhr_pkg;

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int EAXC_PER_PORT = 8;
  localparam int NUM_EAXC = NUM_PORTS * EAXC_PER_PORT;
  localparam int RING_WORDS = 32;
  localparam int WORD_BITS = 512;
  localparam int WORD_BYTES = WORD_BITS / 8;
  localparam int RE_PER_WORD = 16;
  localparam int SECTIONS_PER_RING = 4;
  localparam int READ_CREDITS = 4;
  localparam int READ_LATENCY = 3;

  // ingest TUSER fields
  localparam int TUSER_BITS = 19;
  localparam int TUSER_CONFIG = 0;
  localparam int TUSER_FIRST = 1;
  localparam int TUSER_LAST = 2;
  localparam int TUSER_EAXC_LSB = 3;

  // write-notice kinds
  localparam logic [1:0] NOTICE_WORD = 2'd0;
  localparam logic [1:0] NOTICE_RING_RESET = 2'd1;
  localparam logic [1:0] NOTICE_ABORT = 2'd2;

  // configuration opcodes and response status
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [7:0] STATUS_MALFORMED = 8'h03;

  // egress frame
  localparam int FRAME_HEADER_BYTES = 36;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] VLAN_TPID = 16'h8100;

endpackage
