// Hsiao (14,9) SEC-DED encoder for a link lane
module rob_secded_14_9_encode (
  input  logic [8:0]  data,
  output logic [13:0] codeword
);

  // Nine of the ten weight-three columns of five bits. The decoder holds the same table.
  localparam logic [44:0] COLUMNS = {
    5'b11100, 5'b11010, 5'b10110, 5'b01110, 5'b11001,
    5'b10101, 5'b01101, 5'b10011, 5'b01011
  };

  logic [4:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 9; i++) begin
      check ^= COLUMNS[5*i +: 5] & {5{data[i]}};
    end
  end

  assign codeword = {check, data};

endmodule
