// SEC-DED (72,64) decoder and corrector

module cmc_wb_decode (
  input  [71:0] codeword,
  output [71:0] corrected,
  output        uncorrectable
);

  wire [7:0]  recomputed;
  wire [6:0]  syndrome;
  wire        overall;
  wire [71:0] flip;

  cmc_wb_encode u_encode (
    .data  (codeword[63:0]),
    .check (recomputed)
  );

  // Form the syndrome and the parity of all 72 stored bits
  // The overall parity is taken from the folded check bit 7, which already
  // holds the parity of the data and of the recomputed c[6:0].
  assign syndrome = codeword[70:64] ^ recomputed[6:0];
  assign overall = codeword[71] ^ recomputed[7] ^ (^syndrome);

  // Flip the check bit at a power-of-two position
  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : g_check_flip
      localparam [6:0] POSITION = 7'd1 << i;
      assign flip[64 + i] = overall & (syndrome == POSITION);
    end
  endgenerate

  // Flip check bit 7 when only the overall parity fails
  assign flip[71] = overall & (syndrome == 7'd0);

  // Flip the data bit at any other position
  genvar position;
  generate
    for (position = 3; position < 72; position = position + 1) begin : g_data_flip
      if ((position & (position - 1)) != 0) begin : g_data
        localparam integer LOG2 = (position >= 64) ? 6 : (position >= 32) ? 5 : (position >= 16) ? 4 : (position >= 8) ? 3 : (position >= 4) ? 2 : 1;
        localparam integer INDEX = position - 2 - LOG2;
        localparam [6:0] SYNDROME = position;
        assign flip[INDEX] = overall & (syndrome == SYNDROME);
      end
    end
  endgenerate

  assign corrected = codeword ^ flip;

  // Classify a double error or a syndrome beyond position 71
  assign uncorrectable = overall ? (syndrome > 7'd71) : (syndrome != 7'd0);

endmodule
