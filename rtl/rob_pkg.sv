// Manganite-ROB sizes shared by the partitions and the top
// verilator lint_off UNUSEDPARAM
package rob_pkg;

  // Bank write queue depth, 2 to 6. Full rate needs 4 because the credit loop is four cycles, and 6
  // brings the bank nearest its planned size.
  localparam int QUEUE_DEPTH = 6;
  localparam int EGRESS_DEPTH = 10;

  localparam int SLOTS = 512;
  localparam int BANKS = 4;
  localparam int ROWS = 128;
  localparam int DOMAINS = 64;
  localparam int FIELDS = 16;

  localparam int DATA_BITS = 256;
  localparam int ROW_BITS = 384;
  localparam int CODEWORD_BITS = 22;
  localparam int HANDLE_BITS = 32;

endpackage
// verilator lint_on UNUSEDPARAM
