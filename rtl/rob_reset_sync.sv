// Two-stage reset synchronizer
module rob_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n_sync
);

  // Plain flip-flops sampling the reset as data, because no ASAP7 scan
  // flip-flop has an asynchronous reset. The first stage may go metastable.
  logic reset_n_meta;

  always_ff @(posedge clk) begin
    reset_n_meta <= reset_n_async;
    reset_n_sync <= reset_n_meta;
  end

endmodule
