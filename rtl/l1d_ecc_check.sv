// SEC-DED syndrome of one 46-bit tag word.
module l1d_ecc_check (
  input  logic [45:0] word,
  output logic [6:0]  syndrome    // {overall parity, Hamming syndrome}
);

  // CODE TABLE
  // Bit j of the word has the 6-bit position code {MASK_5[j], ..., MASK_0[j]}. Check
  // bits 32 to 37 have the codes 1 to 32, bit 38 is the overall parity with code 0, and
  // the 39 data positions (tag, MESI and the seven zero bits 39 to 45) take the codes
  // 3 to 45 that are not powers of two. Codes 46 to 63 name no bit.
  localparam logic [45:0] MASK_0 = 46'h2a8156aaad5b;
  localparam logic [45:0] MASK_1 = 46'h0c829b33366d;
  localparam logic [45:0] MASK_2 = 46'h3084e3c3c78e;
  localparam logic [45:0] MASK_3 = 46'h3f0803fc07f0;
  localparam logic [45:0] MASK_4 = 46'h001003fff800;
  localparam logic [45:0] MASK_5 = 46'h3fa0fc000000;

  assign syndrome[0] = ^(word & MASK_0);
  assign syndrome[1] = ^(word & MASK_1);
  assign syndrome[2] = ^(word & MASK_2);
  assign syndrome[3] = ^(word & MASK_3);
  assign syndrome[4] = ^(word & MASK_4);
  assign syndrome[5] = ^(word & MASK_5);
  assign syndrome[6] = ^word;

endmodule
