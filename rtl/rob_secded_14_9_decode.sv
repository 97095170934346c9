// Hsiao (14,9) SEC-DED decoder for a link lane
module rob_secded_14_9_decode (
  input  logic [13:0] codeword,
  output logic [8:0]  data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same columns as rob_secded_14_9_encode
  localparam logic [44:0] COLUMNS = {
    5'b11100, 5'b11010, 5'b10110, 5'b01110, 5'b11001,
    5'b10101, 5'b01101, 5'b10011, 5'b01011
  };

  logic [4:0] recomputed;
  logic [4:0] syndrome;
  logic [8:0] data_flip;
  logic [4:0] check_flip;

  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 9; i++) begin
      recomputed ^= COLUMNS[5*i +: 5] & {5{codeword[i]}};
    end
  end

  assign syndrome = recomputed ^ codeword[13:9];

  // Syndrome match per bit
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      data_flip[i] = syndrome == COLUMNS[5*i +: 5];
    end
    for (int j = 0; j < 5; j++) begin
      check_flip[j] = syndrome == 5'(1 << j);
    end
  end

  assign data = codeword[8:0] ^ data_flip;
  assign corrected = |{data_flip, check_flip};
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
