// Tag and MESI state of one 46-bit tag word after single-bit correction.
module l1d_ecc_correct (
  input  logic [45:0] word,
  output logic [31:0] corrected
);

  logic [6:0]       syndrome;
  logic [31:0][6:0] bit_syndrome;

  l1d_ecc_check u_check (
    .word     (word),
    .syndrome (syndrome)
  );

  // A single error in bit j gives the syndrome of a word with only bit j set. These
  // instances have constant inputs and reduce to the code table.
  for (genvar j = 0; j < 32; j++) begin : g_bit
    l1d_ecc_check u_code (
      .word     (46'b1 << j),
      .syndrome (bit_syndrome[j])
    );

    assign corrected[j] = word[j] ^ (syndrome == bit_syndrome[j]);
  end

endmodule
