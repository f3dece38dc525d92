// Read signature bit of a line address (PA[43:6]).
module l1d_sig_hash (
  input  logic [37:0] line,
  output logic [6:0]  hash
);

  assign hash = line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ line[34:28] ^ {4'd0, line[37:35]};

endmodule
