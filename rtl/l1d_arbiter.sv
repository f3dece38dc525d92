// Request arbiter and request mux of one bank.
module l1d_arbiter
  import l1d_pkg::*;
(
  // PORT ENTRIES (0 store, 1 ld0, 2 ld1, entry 0 is the head)
  input  logic [2:0][1:0]       entry_valid,
  input  logic [2:0][1:0]       entry_here,     // the entry goes to this bank
  input  logic [2:0]            head_local,
  input  logic [2:0]            credit_ok,
  input  logic                  store_hold,
  input  logic                  older [3][2][2],
  output logic [2:0]            issue,

  // PORT HEAD FIELDS
  input  logic [2:0][ADDR_W-1:5] head_addr,
  input  logic [2:0][1:0]       head_ctx,
  input  logic [2:0]            head_spec,
  input  logic [1:0]            load_nsro,
  input  logic [DATA_W-1:0]     store_data,
  input  logic [BE_W-1:0]       store_be,

  // L2 REQUEST
  input  logic                  l2_here,
  input  logic                  l2_force,
  input  logic [1:0]            l2_op,
  input  logic [SET_W-1:0]      l2_set,
  input  logic                  l2_half,
  input  logic [TAG_W-1:0]      l2_tag,
  input  logic                  l2_nsro,
  input  logic [1:0]            l2_state,
  input  logic [DATA_W-1:0]     l2_data,
  output logic                  l2_go,

  // BANK PINS
  input  logic                  bank_ready,
  output logic                  req_valid,
  output logic [1:0]            req_op,
  output logic [1:0]            req_src,
  output logic [SET_W-1:0]      req_set,
  output logic                  req_half,
  output logic [TAG_W-1:0]      req_tag,
  output logic [1:0]            req_ctx,
  output logic                  req_spec,
  output logic                  req_nsro,
  output logic [1:0]            req_state,
  output logic [DATA_W-1:0]     req_data,
  output logic [BE_W-1:0]       req_be
);

  localparam int PORTS = 3;
  localparam int PORT_ST = 0;
  localparam int PORT_LD0 = 1;
  localparam int PORT_LD1 = 2;

  function automatic int pair_index(input int p, input int q);
    return (p == 0) ? q - 1 : 2;
  endfunction

  function automatic logic entry_older(input int p, input logic s, input int q, input logic t);
    if (p < q) begin
      return older[pair_index(p, q)][s][t];
    end
    return !older[pair_index(q, p)][t][s];
  endfunction

  // SELECT
  // A head goes only when no older entry of another port waits for this bank.
  // Every input here comes from a register of the port side. The select then
  // settles while the request fields travel along the strip.
  logic [2:0] select;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic blocked;
      blocked = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          for (int t = 0; t < 2; t++) begin
            if (entry_valid[q][t] && entry_here[q][t] && !entry_older(p, 1'b0, q, t[0])) begin
              blocked = 1'b1;
            end
          end
        end
      end
      select[p] = entry_valid[p][0] && entry_here[p][0] && !head_local[p] && credit_ok[p]
                  && !blocked && !l2_here;
    end
    select[PORT_ST] = select[PORT_ST] && !store_hold;
  end

  assign l2_go = l2_here && (l2_force || bank_ready);
  assign issue = select & {3{bank_ready}};
  assign req_valid = l2_go || (issue != '0);

  // REQUEST MUX
  // The fields are selected without the ready, which only gates the valid.
  logic sel_st;
  logic sel_ld0;
  logic sel_ld1;

  assign sel_st = select[PORT_ST];
  assign sel_ld0 = select[PORT_LD0];
  assign sel_ld1 = select[PORT_LD1];

  assign req_op = ({2{l2_here}} & l2_op) | ({2{sel_st}} & OP_STORE);
  assign req_src = {l2_here | sel_st, l2_here | sel_ld1};
  assign req_set = ({SET_W{l2_here}} & l2_set)
                 | ({SET_W{sel_st}} & head_addr[PORT_ST][13:9])
                 | ({SET_W{sel_ld0}} & head_addr[PORT_LD0][13:9])
                 | ({SET_W{sel_ld1}} & head_addr[PORT_LD1][13:9]);
  assign req_half = (l2_here & l2_half)
                  | (sel_st & head_addr[PORT_ST][5])
                  | (sel_ld0 & head_addr[PORT_LD0][5])
                  | (sel_ld1 & head_addr[PORT_LD1][5]);
  assign req_tag = ({TAG_W{l2_here}} & l2_tag)
                 | ({TAG_W{sel_st}} & head_addr[PORT_ST][43:14])
                 | ({TAG_W{sel_ld0}} & head_addr[PORT_LD0][43:14])
                 | ({TAG_W{sel_ld1}} & head_addr[PORT_LD1][43:14]);
  assign req_ctx = ({2{sel_st}} & head_ctx[PORT_ST])
                 | ({2{sel_ld0}} & head_ctx[PORT_LD0])
                 | ({2{sel_ld1}} & head_ctx[PORT_LD1]);
  assign req_spec = (sel_st & head_spec[PORT_ST])
                  | (sel_ld0 & head_spec[PORT_LD0])
                  | (sel_ld1 & head_spec[PORT_LD1]);
  assign req_nsro = (l2_here & l2_nsro)
                  | (sel_ld0 & load_nsro[0])
                  | (sel_ld1 & load_nsro[1]);
  assign req_state = {2{l2_here}} & l2_state;
  assign req_data = ({DATA_W{l2_here}} & l2_data) | ({DATA_W{sel_st}} & store_data);
  assign req_be = {BE_W{l2_here && l2_op == OP_FILL}} | ({BE_W{sel_st}} & store_be);

endmodule
