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

endmodule
