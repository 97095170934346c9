// Hsiao (15,10) SEC-DED encoder
module rob_secded_15_10_encode (
  input  logic [9:0]  data,
  output logic [14:0] codeword
);

  // All ten weight-three columns of five bits. The decoder holds the same table.
  localparam logic [49:0] COLUMNS = {
    5'b11100, 5'b11010, 5'b10110, 5'b01110, 5'b11001,
    5'b10101, 5'b01101, 5'b10011, 5'b01011, 5'b00111
  };

  logic [4:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 10; i++) begin
      check ^= COLUMNS[5*i +: 5] & {5{data[i]}};
    end
  end

  assign codeword = {check, data};

endmodule
