// Upsets that a testbench writes into the contents of one model instance
package fakeregfile_upset_pkg;

  // The instance whose path holds the pieces of upset_scope, split at each '*', in that order
  // flips the bits of upset_flips in upset_row on the next falling edge of its write clock, then
  // clears upset_pending and counts the upset. A scope like "u_bank0.*tag_sram" also finds the
  // instance in a netlist, where it may carry a prefix. The values are set here because gate-level
  // runs fill uninitialised bench variables at random.
  bit        upset_pending = 0;
  string     upset_scope = "";
  int        upset_row = 0;
  bit [63:0] upset_flips = '0;
  int        upsets_applied = 0;

endpackage

// Behavioural model of the ASAP7 fakeregfile_128x64 macro, with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_upset_pkg::*;

  logic [63:0] memory [128];

  // Random power-up contents, so that nothing relies on a cleared array
  initial begin
    for (int row = 0; row < 128; row++) begin
      memory[row] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // A read of the row written on the same edge returns the old word inverted. The macro
  // gives no defined value there, and the inversion makes a missing forward fail.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Testbench upset
  function automatic bit path_matches(string path, string scope);
    string piece;
    int position = 0;
    int piece_start = 0;
    int start;
    for (int index = 0; index <= scope.len(); index++) begin
      if (index < scope.len() && scope.substr(index, index) != "*") begin
        continue;
      end
      if (index > piece_start) begin
        piece = scope.substr(piece_start, index - 1);
        start = position;
        while (start + piece.len() <= path.len() && path.substr(start, start + piece.len() - 1) != piece) begin
          start++;
        end
        if (start + piece.len() > path.len()) begin
          return 0;
        end
        position = start + piece.len();
      end
      piece_start = index + 1;
    end
    return 1;
  endfunction

  // The upset lands on the falling edge, so it never meets a write or a read of the same row
  always @(negedge wclk) begin
    if (upset_pending && upset_scope.len() > 0 && path_matches($sformatf("%m"), upset_scope)) begin
      memory[upset_row[6:0]] = memory[upset_row[6:0]] ^ upset_flips;
      upset_pending = 0;
      upsets_applied++;
    end
  end

endmodule
