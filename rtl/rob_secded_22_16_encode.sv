// Hsiao (22,16) SEC-DED encoder
module rob_secded_22_16_encode (
  input  logic [15:0] data,
  output logic [21:0] codeword
);

  // Weight-three columns, eight per check row. The decoder holds the same table.
  localparam logic [95:0] COLUMNS = {
    6'b101100, 6'b011100, 6'b110010, 6'b101010,
    6'b011010, 6'b100110, 6'b010110, 6'b001110,
    6'b110001, 6'b101001, 6'b011001, 6'b100101,
    6'b010101, 6'b001101, 6'b100011, 6'b010011
  };

  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 16; i++) begin
      check ^= COLUMNS[6*i +: 6] & {6{data[i]}};
    end
  end

  assign codeword = {check, data};

endmodule
