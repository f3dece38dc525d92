// Tag compare and version mask of the eight ways, registered as a one-hot way select.
module l1d_way_select
  import l1d_pkg::*;
(
  input  logic             clk,
  input  logic [7:0][45:0] words,
  input  logic [7:0][6:0]  syndromes,
  input  logic [29:0]      compare_tag,
  input  logic [7:0][1:0]  states,
  input  logic [1:0]       ctx,
  input  logic             nsro,
  input  logic [15:0]      swar,
  input  logic [15:0]      cwar,
  output logic [7:0]       select_d,
  output logic [7:0]       select_q,
  output logic [7:0]       tag_hit_q,
  output logic             conflict_q,
  output logic [7:0][1:0]  mesi_q,
  output logic [7:0][6:0]  syndrome_q
);

  logic [7:0] allow;
  logic [7:0] conflict_if;
  logic [7:0] tag_hit;

  // VERSION MASK
  // Rows are taken in order: readout, own c-way, own s-way, any other way.
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      logic own_c;
      logic own_s;
      logic is_n;
      logic is_c;
      own_c = cwar[2*way +: 2] == ctx;
      own_s = swar[2*way +: 2] == ctx;
      is_n = states[way] == VS_N;
      is_c = states[way] == VS_C;
      if (nsro) begin
        allow[way] = is_n || is_c;
        conflict_if[way] = is_c && !own_c;
      end else if (own_c) begin
        allow[way] = is_n;
        conflict_if[way] = 1'b0;
      end else if (own_s) begin
        allow[way] = states[way] != VS_I;
        conflict_if[way] = is_c;
      end else begin
        allow[way] = is_n || is_c;
        conflict_if[way] = is_c;
      end
    end
  end

  // TAG COMPARE
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      tag_hit[way] = (words[way][29:0] == compare_tag) && (words[way][31:30] != MESI_I);
    end
  end

  assign select_d = tag_hit & allow;

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    select_q <= select_d;
    tag_hit_q <= tag_hit;
    conflict_q <= |(select_d & conflict_if);
    for (int way = 0; way < 8; way++) begin
      mesi_q[way] <= words[way][31:30];
    end
    syndrome_q <= syndromes;
  end

endmodule
