// Eight tag macros of a bank with their ECC encode, syndromes and one corrector.
module l1d_tag_array (
  input  logic             clk,
  input  logic [7:0]       ce,
  input  logic [7:0]       we,
  input  logic [4:0]       addr,
  input  logic [29:0]      write_tag,
  input  logic [1:0]       write_mesi,
  input  logic [13:0]      inject,         // {second_en, second_bit, first_en, first_bit}
  output logic [7:0][45:0] words,
  output logic [7:0][6:0]  syndromes,
  input  logic [7:0]       fix_way,        // one-hot
  output logic [29:0]      fixed_tag,
  output logic [1:0]       fixed_mesi
);

  logic [45:0] encoded;
  logic [45:0] inject_mask;
  logic [45:0] write_word;
  logic [45:0] fix_raw;
  logic [31:0] fixed_word;

  // WRITE WORD
  l1d_ecc_encode u_encode (
    .tag  (write_tag),
    .mesi (write_mesi),
    .word (encoded)
  );

  // Bit numbers above 45 flip nothing.
  always_comb begin
    for (int b = 0; b < 46; b++) begin
      inject_mask[b] = (inject[6] && inject[5:0] == 6'(b)) ^ (inject[13] && inject[12:7] == 6'(b));
    end
  end

  assign write_word = encoded ^ inject_mask;

  // MACROS AND SYNDROMES
  for (genvar way = 0; way < 8; way++) begin : g_way
    l1d_tag_ram u_ram (
      .clk   (clk),
      .ce    (ce[way]),
      .we    (we[way]),
      .addr  (addr),
      .wdata (write_word),
      .rdata (words[way])
    );

    l1d_ecc_check u_check (
      .word     (words[way]),
      .syndrome (syndromes[way])
    );
  end

  // CORRECTOR
  always_comb begin
    fix_raw = '0;
    for (int way = 0; way < 8; way++) begin
      fix_raw |= words[way] & {46{fix_way[way]}};
    end
  end

  l1d_ecc_correct u_fix (
    .word      (fix_raw),
    .corrected (fixed_word)
  );

  assign fixed_tag = fixed_word[29:0];
  assign fixed_mesi = fixed_word[31:30];

endmodule
