// Hsiao (22,16) SEC-DED decoder
module rob_secded_22_16_decode (
  input  logic [21:0] codeword,
  output logic [15:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same columns as rob_secded_22_16_encode
  localparam logic [95:0] COLUMNS = {
    6'b101100, 6'b011100, 6'b110010, 6'b101010,
    6'b011010, 6'b100110, 6'b010110, 6'b001110,
    6'b110001, 6'b101001, 6'b011001, 6'b100101,
    6'b010101, 6'b001101, 6'b100011, 6'b010011
  };

  logic [5:0]  recomputed;
  logic [5:0]  syndrome;
  logic [15:0] data_flip;
  logic [5:0]  check_flip;

  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 16; i++) begin
      recomputed ^= COLUMNS[6*i +: 6] & {6{codeword[i]}};
    end
  end

  assign syndrome = recomputed ^ codeword[21:16];

  // Syndrome match per bit
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      data_flip[i] = syndrome == COLUMNS[6*i +: 6];
    end
    for (int j = 0; j < 6; j++) begin
      check_flip[j] = syndrome == 6'(1 << j);
    end
  end

  assign data = codeword[15:0] ^ data_flip;
  assign corrected = |{data_flip, check_flip};
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
