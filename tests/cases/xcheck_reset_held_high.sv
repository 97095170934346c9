// Bad case for the X check: rst_n is held high from power-up, so no register of the block is ever reset
module xcheck_case;

  initial begin
    force xcheck_tb.rst_n = 1'b1;
  end

endmodule
