// Hsiao (15,10) SEC-DED decoder
module rob_secded_15_10_decode (
  input  logic [14:0] codeword,
  output logic [9:0]  data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same columns as rob_secded_15_10_encode
  localparam logic [49:0] COLUMNS = {
    5'b11100, 5'b11010, 5'b10110, 5'b01110, 5'b11001,
    5'b10101, 5'b01101, 5'b10011, 5'b01011, 5'b00111
  };

  logic [4:0]  recomputed;
  logic [4:0]  syndrome;
  logic [9:0]  data_flip;

  always_comb begin
    recomputed = '0;
    for (int i = 0; i < 10; i++) begin
      recomputed ^= COLUMNS[5*i +: 5] & {5{codeword[i]}};
    end
  end

  assign syndrome = recomputed ^ codeword[14:10];

  // Syndrome match per bit
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      data_flip[i] = syndrome == COLUMNS[5*i +: 5];
    end
  end

  // Every column has odd weight, so the syndrome parity is the parity of the whole codeword, and
  // every odd syndrome except 11111 names one bit. This keeps the flags off the match logic.
  logic codeword_parity;

  assign codeword_parity = ^codeword;
  assign data = codeword[9:0] ^ data_flip;
  assign corrected = codeword_parity & ~(&syndrome);
  assign uncorrectable = ((|syndrome) & ~codeword_parity) | (&syndrome);

endmodule
