// SEC-DED check bits of a tag word.
module l1d_ecc_encode (
  input  logic [29:0] tag,
  input  logic [1:0]  mesi,
  output logic [45:0] word
);

  logic [6:0] syndrome;

  // The syndrome of the word with a zero check field gives the Hamming bits, and its
  // parity bit is the parity of the data alone.
  l1d_ecc_check u_code (
    .word     ({14'b0, mesi, tag}),
    .syndrome (syndrome)
  );

  assign word = {7'b0, syndrome[6] ^ (^syndrome[5:0]), syndrome[5:0], mesi, tag};

endmodule
