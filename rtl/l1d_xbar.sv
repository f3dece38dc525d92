// Request crossbar with one arbiter per bank, oldest request first, into the request stages.
module l1d_xbar
  import l1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PORT ENTRIES (0 store, 1 ld0, 2 ld1)
  input  logic [2:0]            head_valid,
  input  logic [2:0]            head_local,    // gang operation, no bank
  input  logic [2:0][7:0]       head_bank,
  input  logic [2:0]            second_valid,
  input  logic [2:0][7:0]       second_bank,
  input  logic [2:0][1:0]       head_source,
  input  logic [2:0][1:0]       second_source,
  input  logic [2:0]            credit_ok,
  input  logic                  store_hold,
  output logic [2:0]            issue,

  // PORT HEAD FIELDS
  input  logic [2:0][ADDR_W-1:5] head_addr,
  input  logic [2:0][1:0]       head_ctx,
  input  logic [2:0]            head_spec,
  input  logic [1:0]            load_nsro,     // ld0, ld1
  input  logic [DATA_W-1:0]     store_data,
  input  logic [BE_W-1:0]       store_be,

  // L2 REQUEST
  input  logic                  l2_valid,
  input  logic [7:0]            l2_bank,
  input  logic                  l2_force,      // fill beat 1, taken whatever the ready
  input  logic [1:0]            l2_op,
  input  logic [SET_W-1:0]      l2_set,
  input  logic                  l2_half,
  input  logic [TAG_W-1:0]      l2_tag,
  input  logic                  l2_nsro,
  input  logic [1:0]            l2_state,
  input  logic [DATA_W-1:0]     l2_data,
  output logic                  l2_issued,

  // REQUESTS INTO THE STAGES
  input  logic [NUM_BANKS-1:0]  ready_copy,    // each stage's copy of its bank's ready
  output logic [NUM_BANKS-1:0]  req_valid,
  output logic [NUM_BANKS-1:0]  req_force,
  output logic [1:0]            req_op    [NUM_BANKS],
  output logic [1:0]            req_src   [NUM_BANKS],
  output logic [SET_W-1:0]      req_set   [NUM_BANKS],
  output logic                  req_half  [NUM_BANKS],
  output logic [TAG_W-1:0]      req_tag   [NUM_BANKS],
  output logic [1:0]            req_ctx   [NUM_BANKS],
  output logic                  req_spec  [NUM_BANKS],
  output logic                  req_nsro  [NUM_BANKS],
  output logic [1:0]            req_state [NUM_BANKS],
  output logic [DATA_W-1:0]     req_data  [NUM_BANKS],
  output logic [BE_W-1:0]       req_be    [NUM_BANKS]
);

  localparam int PORTS = 3;
  localparam logic [1:0] FROM_SECOND = 2'd1;
  localparam logic [1:0] FROM_NEW = 2'd2;

  // AGE ORDER
  // One bit per pair of entries in different ports is set when the entry of
  // the lower port (store, ld0, ld1 in that order) was accepted first. Entry 0
  // is the head and entry 1 the second. Entries accepted in one cycle are
  // ordered store, ld0, ld1.
  logic older [3][2][2];
  logic [2:0][1:0] entry_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_valid
    assign entry_valid[p] = {second_valid[p], head_valid[p]};
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    localparam int P = (pair == 2) ? 1 : 0;
    localparam int Q = (pair == 0) ? 1 : 2;

    for (genvar s = 0; s < 2; s++) begin : g_s
      for (genvar t = 0; t < 2; t++) begin : g_t
        logic [1:0] source_e;
        logic [1:0] source_f;
        logic       kept;
        logic       next_older;

        assign source_e = (s == 0) ? head_source[P] : second_source[P];
        assign source_f = (t == 0) ? head_source[Q] : second_source[Q];

        // an entry moving up from the second slot brings its own order bits
        always_comb begin
          unique case ({source_e == FROM_SECOND, source_f == FROM_SECOND})
            2'b00:   kept = older[pair][s][t];
            2'b01:   kept = older[pair][s][1];
            2'b10:   kept = older[pair][1][t];
            default: kept = older[pair][1][1];
          endcase
          if (source_e == FROM_NEW) begin
            next_older = (source_f == FROM_NEW);
          end else if (source_f == FROM_NEW) begin
            next_older = 1'b1;
          end else begin
            next_older = kept;
          end
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older[pair][s][t] <= 1'b0;
          end else begin
            older[pair][s][t] <= next_older;
          end
        end
      end
    end
  end

  // BANK ARBITERS
  // Each arbiter issues into its bank's request stage while the stage's copy of the
  // bank's ready is high, so no bank output reaches the arbitration in its own cycle.
  logic [NUM_BANKS-1:0] l2_go;
  logic [2:0]           bank_issue [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_arb
    logic [2:0][1:0] entry_here;

    for (genvar p = 0; p < PORTS; p++) begin : g_here
      assign entry_here[p] = {second_bank[p][bank], head_bank[p][bank]};
    end

    l1d_arbiter u_arbiter (
      .entry_valid (entry_valid),
      .entry_here  (entry_here),
      .head_local  (head_local),
      .credit_ok   (credit_ok),
      .store_hold  (store_hold),
      .older       (older),
      .issue       (bank_issue[bank]),
      .head_addr   (head_addr),
      .head_ctx    (head_ctx),
      .head_spec   (head_spec),
      .load_nsro   (load_nsro),
      .store_data  (store_data),
      .store_be    (store_be),
      .l2_here     (l2_valid && l2_bank[bank]),
      .l2_force    (l2_force),
      .l2_op       (l2_op),
      .l2_set      (l2_set),
      .l2_half     (l2_half),
      .l2_tag      (l2_tag),
      .l2_nsro     (l2_nsro),
      .l2_state    (l2_state),
      .l2_data     (l2_data),
      .l2_go       (l2_go[bank]),
      .bank_ready  (ready_copy[bank]),
      .req_valid   (req_valid[bank]),
      .req_op      (req_op[bank]),
      .req_src     (req_src[bank]),
      .req_set     (req_set[bank]),
      .req_half    (req_half[bank]),
      .req_tag     (req_tag[bank]),
      .req_ctx     (req_ctx[bank]),
      .req_spec    (req_spec[bank]),
      .req_nsro    (req_nsro[bank]),
      .req_state   (req_state[bank]),
      .req_data    (req_data[bank]),
      .req_be      (req_be[bank])
    );
  end

  always_comb begin
    issue = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      issue = issue | bank_issue[bank];
    end
  end

  assign l2_issued = |l2_go;
  assign req_force = l2_go & {NUM_BANKS{l2_force}};

  // CHECKS
  one_bank_per_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(head_bank[0]) && $onehot0(head_bank[1]) && $onehot0(head_bank[2]));

endmodule
