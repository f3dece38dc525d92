// Top of the L1 data cache around its eight banks.
module dingo_l1d
  import l1d_pkg::*;
(
  // CLOCK, RESET AND SCAN
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic                 apb_pclk,
  input  logic                 apb_presetn,

  // LOAD PORT 0
  input  logic                 ld0_req_valid,
  output logic                 ld0_req_ready,
  input  logic [ADDR_W-1:0]    ld0_req_addr,
  input  logic [1:0]           ld0_req_ctx,
  input  logic                 ld0_req_spec,
  input  logic                 ld0_req_nsro,
  output logic                 ld0_rsp_valid,
  input  logic                 ld0_rsp_ready,
  output logic [DATA_W-1:0]    ld0_rsp_data,
  output logic [1:0]           ld0_rsp_status,
  output logic                 ld0_rsp_conflict,

  // LOAD PORT 1
  input  logic                 ld1_req_valid,
  output logic                 ld1_req_ready,
  input  logic [ADDR_W-1:0]    ld1_req_addr,
  input  logic [1:0]           ld1_req_ctx,
  input  logic                 ld1_req_spec,
  input  logic                 ld1_req_nsro,
  output logic                 ld1_rsp_valid,
  input  logic                 ld1_rsp_ready,
  output logic [DATA_W-1:0]    ld1_rsp_data,
  output logic [1:0]           ld1_rsp_status,
  output logic                 ld1_rsp_conflict,

  // STORE PORT
  input  logic                 st_req_valid,
  output logic                 st_req_ready,
  input  logic [1:0]           st_req_op,
  input  logic [ADDR_W-1:0]    st_req_addr,
  input  logic [1:0]           st_req_ctx,
  input  logic                 st_req_spec,
  input  logic [DATA_W-1:0]    st_req_data,
  input  logic [BE_W-1:0]      st_req_be,
  output logic                 st_rsp_valid,
  input  logic                 st_rsp_ready,
  output logic [2:0]           st_rsp_status,

  // SPECULATION ALERTS
  output logic                 spec_alert_valid,
  input  logic                 spec_alert_ready,
  output logic [3:0]           spec_alert_ctx,

  // L2 FILL
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [ADDR_W-1:0]    fill_addr,
  input  logic [1:0]           fill_state,
  input  logic [DATA_W-1:0]    fill_data,
  input  logic                 fill_beat,

  // L2 EVICTION
  output logic                 evict_valid,
  input  logic                 evict_ready,
  output logic [ADDR_W-1:0]    evict_addr,
  output logic                 evict_dirty,
  output logic [DATA_W-1:0]    evict_data,
  output logic                 evict_beat,

  // L2 PROBE
  input  logic                 probe_req_valid,
  output logic                 probe_req_ready,
  input  logic [ADDR_W-1:0]    probe_req_addr,
  input  logic                 probe_req_op,
  output logic                 probe_rsp_valid,
  input  logic                 probe_rsp_ready,
  output logic [ADDR_W-1:0]    probe_rsp_addr,
  output logic                 probe_rsp_hit,
  output logic [1:0]           probe_rsp_state,
  output logic                 probe_rsp_error,
  output logic [DATA_W-1:0]    probe_rsp_data,
  output logic                 probe_rsp_beat,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr
);

  localparam int LOAD_PAYLOAD_W = 2 + 1 + 1 + 39;
  localparam int STORE_PAYLOAD_W = 2 + 2 + 1 + 39 + DATA_W + BE_W;
  localparam int STORE_TAG_W = 1 + 1 + 1 + 2 + 7;
  localparam int LOAD_TAG_W = 1 + 2 + 1;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  l1d_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  l1d_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .rst_out_n (apb_rst_n)
  );

  // REQUEST STAGE INPUTS
  logic [NUM_BANKS-1:0]     stage_valid;
  logic [NUM_BANKS-1:0]     stage_force;
  logic [NUM_BANKS-1:0]     stage_ready_copy;
  logic [1:0]               stage_op    [NUM_BANKS];
  logic [1:0]               stage_src   [NUM_BANKS];
  logic [SET_W-1:0]         stage_set   [NUM_BANKS];
  logic                     stage_half  [NUM_BANKS];
  logic [TAG_W-1:0]         stage_tag   [NUM_BANKS];
  logic [1:0]               stage_ctx   [NUM_BANKS];
  logic                     stage_spec  [NUM_BANKS];
  logic                     stage_nsro  [NUM_BANKS];
  logic [1:0]               stage_state [NUM_BANKS];
  logic [DATA_W-1:0]        stage_data  [NUM_BANKS];
  logic [BE_W-1:0]          stage_be    [NUM_BANKS];
  logic [NUM_BANKS-1:0]     stage_grant;
  logic [NUM_BANKS-1:0]     stage_drop;
  logic [1:0]               stage_drop_src [NUM_BANKS];

  // BANK SIGNALS
  logic [NUM_BANKS-1:0]     bank_req_valid;
  logic [NUM_BANKS-1:0]     bank_req_ready;
  logic [1:0]               bank_req_op    [NUM_BANKS];
  logic [1:0]               bank_req_src   [NUM_BANKS];
  logic [SET_W-1:0]         bank_req_set   [NUM_BANKS];
  logic                     bank_req_half  [NUM_BANKS];
  logic [TAG_W-1:0]         bank_req_tag   [NUM_BANKS];
  logic [1:0]               bank_req_ctx   [NUM_BANKS];
  logic                     bank_req_spec  [NUM_BANKS];
  logic                     bank_req_nsro  [NUM_BANKS];
  logic [1:0]               bank_req_state [NUM_BANKS];
  logic [DATA_W-1:0]        bank_req_data  [NUM_BANKS];
  logic [BE_W-1:0]          bank_req_be    [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_rsp_valid;
  logic [1:0]               bank_rsp_src    [NUM_BANKS];
  logic [2:0]               bank_rsp_status [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_rsp_conflict;
  logic [DATA_W-1:0]        bank_rsp_data   [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_alert_valid;
  logic [SPEC_CONTEXTS-1:0] bank_alert_ctx  [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_sig_valid;
  logic [LINE_W-1:0]        bank_sig_line   [NUM_BANKS];
  logic [SPEC_CONTEXTS-1:0] bank_sig_ctx    [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_ecc_corr;
  logic [NUM_BANKS-1:0]     bank_ecc_uncorr;
  logic [LINE_W-1:0]        bank_ecc_line   [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_busy;
  logic [NUM_BANKS-1:0]     bank_l2_req;
  logic [NUM_BANKS-1:0]     bank_l2_chan;
  logic [NUM_BANKS-1:0]     bank_l2_grant;
  logic [NUM_BANKS-1:0]     bank_gang_valid;
  logic [1:0]               bank_gang_op    [NUM_BANKS];
  logic [1:0]               bank_gang_ctx   [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_l2_valid;
  logic [NUM_BANKS-1:0]     bank_l2_beat;
  logic [LINE_W-1:0]        bank_l2_line    [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_l2_dirty;
  logic [NUM_BANKS-1:0]     bank_l2_hit;
  logic [1:0]               bank_l2_state   [NUM_BANKS];
  logic [NUM_BANKS-1:0]     bank_l2_error;

  // CONTROL BETWEEN UNITS
  logic                     gang_valid;
  logic [1:0]               gang_op;
  logic [1:0]               gang_ctx;
  logic                     gang_issue;
  logic                     gang_failed;
  logic [SPEC_CONTEXTS-1:0] gang_clear;
  logic                     hold_l2;
  logic                     hold_store;
  logic                     l2_idle;
  logic [SPEC_CONTEXTS-1:0] alert_now;
  logic                     alert_en;
  logic                     sig_en;
  logic [15:0]              cfg_swar;
  logic [15:0]              cfg_cwar;
  logic [13:0]              cfg_inject;
  logic                     cfg_request;
  logic                     cfg_done;
  logic [2:0]               rsp_taken;
  logic                     store_done;
  logic [2:0]               head_in_evict;

  // LOAD-STORE UNIT PORTS (0 store, 1 ld0, 2 ld1)
  logic [2:0]               port_ready;
  logic [2:0]               head_valid;
  logic [2:0]               head_local;
  logic [2:0][7:0]          head_bank;
  logic [2:0]               second_valid;
  logic [2:0][7:0]          second_bank;
  logic [2:0][1:0]          head_source;
  logic [2:0][1:0]          second_source;
  logic [2:0]               credit_ok;
  logic [2:0]               issue;
  logic [2:0]               inflight_valid;
  logic [2:0]               inflight_drop;
  logic [2:0]               port_drop;
  logic [2:0]               inflight_any;
  logic [2:0][7:0]          inflight_bank;
  logic [2:0][ADDR_W-1:5]   head_addr;
  logic [2:0][1:0]          head_ctx;
  logic [2:0]               head_spec;
  logic [1:0]               load_nsro;
  logic [2:0][37:0]         head_line;

  logic [STORE_PAYLOAD_W-1:0] store_head;
  logic [1:0]                 store_op;
  logic [DATA_W-1:0]          store_data;
  logic [BE_W-1:0]            store_be;
  logic [6:0]                 store_hash;
  logic [STORE_TAG_W-1:0]     store_issue_tag;
  logic [STORE_TAG_W-1:0]     store_tag;
  logic                       store_tag_gang;
  logic                       store_tag_failed;
  logic                       store_tag_retry;
  logic [1:0]                 store_tag_ctx;
  logic [6:0]                 store_tag_hash;

  l1d_lsu_port #(
    .PAYLOAD_W (STORE_PAYLOAD_W),
    .TAG_W     (STORE_TAG_W)
  ) u_st_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (st_req_valid),
    .req_ready      (port_ready[0]),
    .req_payload    ({st_req_op, st_req_ctx, st_req_spec, st_req_addr[ADDR_W-1:5], st_req_data, st_req_be}),
    .req_bank       (st_req_addr[8:6]),
    .req_local      (st_req_op != ST_OP_STORE),
    .rsp_taken      (rsp_taken[0]),
    .head_valid     (head_valid[0]),
    .head_local     (head_local[0]),
    .head_bank      (head_bank[0]),
    .head_payload   (store_head),
    .second_valid   (second_valid[0]),
    .second_bank    (second_bank[0]),
    .head_source    (head_source[0]),
    .second_source  (second_source[0]),
    .credit_ok      (credit_ok[0]),
    .issue          (issue[0] || gang_issue),
    .issue_tag      (store_issue_tag),
    .drop           (port_drop[0]),
    .inflight_valid (inflight_valid[0]),
    .inflight_drop  (inflight_drop[0]),
    .inflight_tag   (store_tag),
    .inflight_bank  (inflight_bank[0]),
    .inflight_any   (inflight_any[0])
  );

  assign {store_op, head_ctx[0], head_spec[0], head_addr[0], store_data, store_be} = store_head;
  assign head_line[0] = head_addr[0][ADDR_W-1:6];

  l1d_sig_hash u_store_hash (
    .line (head_line[0]),
    .hash (store_hash)
  );

  assign store_issue_tag = gang_issue ? {1'b1, gang_failed, 10'd0}
                                      : {2'b00, head_in_evict[0], head_ctx[0], store_hash};
  assign {store_tag_gang, store_tag_failed, store_tag_retry, store_tag_ctx, store_tag_hash} = store_tag;

  logic [LOAD_PAYLOAD_W-1:0] load_head [2];
  logic [LOAD_TAG_W-1:0]     load_issue_tag [2];
  logic [LOAD_TAG_W-1:0]     load_tag [2];
  logic [1:0]                load_tag_retry;
  logic [1:0]                load_tag_spec;
  logic [1:0][1:0]           load_tag_ctx;

  l1d_lsu_port #(
    .PAYLOAD_W (LOAD_PAYLOAD_W),
    .TAG_W     (LOAD_TAG_W)
  ) u_ld0_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (ld0_req_valid),
    .req_ready      (port_ready[1]),
    .req_payload    ({ld0_req_ctx, ld0_req_spec, ld0_req_nsro, ld0_req_addr[ADDR_W-1:5]}),
    .req_bank       (ld0_req_addr[8:6]),
    .req_local      (1'b0),
    .rsp_taken      (rsp_taken[1]),
    .head_valid     (head_valid[1]),
    .head_local     (head_local[1]),
    .head_bank      (head_bank[1]),
    .head_payload   (load_head[0]),
    .second_valid   (second_valid[1]),
    .second_bank    (second_bank[1]),
    .head_source    (head_source[1]),
    .second_source  (second_source[1]),
    .credit_ok      (credit_ok[1]),
    .issue          (issue[1]),
    .issue_tag      (load_issue_tag[0]),
    .drop           (port_drop[1]),
    .inflight_valid (inflight_valid[1]),
    .inflight_drop  (inflight_drop[1]),
    .inflight_tag   (load_tag[0]),
    .inflight_bank  (inflight_bank[1]),
    .inflight_any   (inflight_any[1])
  );

  l1d_lsu_port #(
    .PAYLOAD_W (LOAD_PAYLOAD_W),
    .TAG_W     (LOAD_TAG_W)
  ) u_ld1_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (ld1_req_valid),
    .req_ready      (port_ready[2]),
    .req_payload    ({ld1_req_ctx, ld1_req_spec, ld1_req_nsro, ld1_req_addr[ADDR_W-1:5]}),
    .req_bank       (ld1_req_addr[8:6]),
    .req_local      (1'b0),
    .rsp_taken      (rsp_taken[2]),
    .head_valid     (head_valid[2]),
    .head_local     (head_local[2]),
    .head_bank      (head_bank[2]),
    .head_payload   (load_head[1]),
    .second_valid   (second_valid[2]),
    .second_bank    (second_bank[2]),
    .head_source    (head_source[2]),
    .second_source  (second_source[2]),
    .credit_ok      (credit_ok[2]),
    .issue          (issue[2]),
    .issue_tag      (load_issue_tag[1]),
    .drop           (port_drop[2]),
    .inflight_valid (inflight_valid[2]),
    .inflight_drop  (inflight_drop[2]),
    .inflight_tag   (load_tag[1]),
    .inflight_bank  (inflight_bank[2]),
    .inflight_any   (inflight_any[2])
  );

  for (genvar load = 0; load < 2; load++) begin : g_load_fields
    assign {head_ctx[load+1], head_spec[load+1], load_nsro[load], head_addr[load+1]} = load_head[load];
    assign head_line[load+1] = head_addr[load+1][ADDR_W-1:6];
    assign load_issue_tag[load] = {head_spec[load+1], head_ctx[load+1], head_in_evict[load+1]};
    assign {load_tag_spec[load], load_tag_ctx[load], load_tag_retry[load]} = load_tag[load];
  end

  // CROSSBAR
  logic                 l2_valid;
  logic [7:0]           l2_bank;
  logic                 l2_force;
  logic [1:0]           l2_op;
  logic [SET_W-1:0]     l2_set;
  logic                 l2_half;
  logic [TAG_W-1:0]     l2_tag;
  logic                 l2_nsro;
  logic [1:0]           l2_state;
  logic [DATA_W-1:0]    l2_data;
  logic                 l2_issued;

  l1d_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .head_valid    (head_valid),
    .head_local    (head_local),
    .head_bank     (head_bank),
    .second_valid  (second_valid),
    .second_bank   (second_bank),
    .head_source   (head_source),
    .second_source (second_source),
    .credit_ok     (credit_ok),
    .store_hold    (hold_store),
    .issue         (issue),
    .head_addr     (head_addr),
    .head_ctx      (head_ctx),
    .head_spec     (head_spec),
    .load_nsro     (load_nsro),
    .store_data    (store_data),
    .store_be      (store_be),
    .l2_valid      (l2_valid),
    .l2_bank       (l2_bank),
    .l2_force      (l2_force),
    .l2_op         (l2_op),
    .l2_set        (l2_set),
    .l2_half       (l2_half),
    .l2_tag        (l2_tag),
    .l2_nsro       (l2_nsro),
    .l2_state      (l2_state),
    .l2_data       (l2_data),
    .l2_issued     (l2_issued),
    .ready_copy    (stage_ready_copy),
    .req_valid     (stage_valid),
    .req_force     (stage_force),
    .req_op        (stage_op),
    .req_src       (stage_src),
    .req_set       (stage_set),
    .req_half      (stage_half),
    .req_tag       (stage_tag),
    .req_ctx       (stage_ctx),
    .req_spec      (stage_spec),
    .req_nsro      (stage_nsro),
    .req_state     (stage_state),
    .req_data      (stage_data),
    .req_be        (stage_be)
  );

  // DROPPED REQUESTS
  // A request that its stage dropped is answered retry by the top, through the
  // in-flight record of its port or the L2 interface.
  logic l2_drop;

  always_comb begin
    port_drop = '0;
    l2_drop = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (stage_drop[bank]) begin
        unique case (stage_drop_src[bank])
          SRC_ST:  port_drop[0] = 1'b1;
          SRC_LD0: port_drop[1] = 1'b1;
          SRC_LD1: port_drop[2] = 1'b1;
          default: l2_drop = 1'b1;
        endcase
      end
    end
  end

  // BANKS
  // Chains 0 to 5 run through banks 0 to 5, chain 6 through bank 6 and then
  // bank 7. Chain 7 is left to the top's APB flops, which the flow stitches.
  logic [3:0] bank_scan_out [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic        chain_in;
    logic [1:0]  ecc_error;
    logic [15:0] swar_near;
    logic [15:0] cwar_near;
    logic [13:0] inject_near;

    // Each bank takes the configuration from a copy of its own, one cycle behind
    // the registers, so that no broadcast net spans the die. SWAR and CWAR are
    // loaded by the configuration gang command, at least three edges after they
    // change, and the injection setting is static.
    always_ff @(posedge clk) begin
      swar_near <= cfg_swar;
      cwar_near <= cfg_cwar;
      inject_near <= cfg_inject;
    end

    l1d_request_stage u_stage (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (stage_valid[bank]),
      .in_force      (stage_force[bank]),
      .in_op         (stage_op[bank]),
      .in_src        (stage_src[bank]),
      .in_set        (stage_set[bank]),
      .in_half       (stage_half[bank]),
      .in_tag        (stage_tag[bank]),
      .in_ctx        (stage_ctx[bank]),
      .in_spec       (stage_spec[bank]),
      .in_nsro       (stage_nsro[bank]),
      .in_state      (stage_state[bank]),
      .in_data       (stage_data[bank]),
      .in_be         (stage_be[bank]),
      .ready_copy    (stage_ready_copy[bank]),
      .gang_in_valid (gang_valid),
      .gang_in_op    (gang_op),
      .gang_in_ctx   (gang_ctx),
      .grant_in      (stage_grant[bank]),
      .bank_ready    (bank_req_ready[bank]),
      .req_valid     (bank_req_valid[bank]),
      .req_op        (bank_req_op[bank]),
      .req_src       (bank_req_src[bank]),
      .req_set       (bank_req_set[bank]),
      .req_half      (bank_req_half[bank]),
      .req_tag       (bank_req_tag[bank]),
      .req_ctx       (bank_req_ctx[bank]),
      .req_spec      (bank_req_spec[bank]),
      .req_nsro      (bank_req_nsro[bank]),
      .req_state     (bank_req_state[bank]),
      .req_data      (bank_req_data[bank]),
      .req_be        (bank_req_be[bank]),
      .gang_valid    (bank_gang_valid[bank]),
      .gang_op       (bank_gang_op[bank]),
      .gang_ctx      (bank_gang_ctx[bank]),
      .l2_grant      (bank_l2_grant[bank]),
      .drop_valid    (stage_drop[bank]),
      .drop_src      (stage_drop_src[bank])
    );

    if (bank == NUM_BANKS - 1) begin : g_chain_tail
      assign chain_in = bank_scan_out[bank-1][3];
    end else begin : g_chain_head
      assign chain_in = scan_in[bank];
    end

    l1d_bank u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .scan_in      ({bank_scan_out[bank][2:0], chain_in}),
      .scan_out     (bank_scan_out[bank]),
      .req_valid    (bank_req_valid[bank]),
      .req_ready    (bank_req_ready[bank]),
      .req_op       (bank_req_op[bank]),
      .req_src      (bank_req_src[bank]),
      .req_set      (bank_req_set[bank]),
      .req_half     (bank_req_half[bank]),
      .req_tag      (bank_req_tag[bank]),
      .req_ctx      (bank_req_ctx[bank]),
      .req_spec     (bank_req_spec[bank]),
      .req_nsro     (bank_req_nsro[bank]),
      .req_state    (bank_req_state[bank]),
      .req_data     (bank_req_data[bank]),
      .req_be       (bank_req_be[bank]),
      .gang_valid   (bank_gang_valid[bank]),
      .gang_op      (bank_gang_op[bank]),
      .gang_ctx     (bank_gang_ctx[bank]),
      .cfg_swar     (swar_near),
      .cfg_cwar     (cwar_near),
      .cfg_inject   (inject_near),
      .rsp_valid    (bank_rsp_valid[bank]),
      .rsp_src      (bank_rsp_src[bank]),
      .rsp_status   (bank_rsp_status[bank]),
      .rsp_conflict (bank_rsp_conflict[bank]),
      .rsp_data     (bank_rsp_data[bank]),
      .alert_valid  (bank_alert_valid[bank]),
      .alert_ctx    (bank_alert_ctx[bank]),
      .sig_valid    (bank_sig_valid[bank]),
      .sig_line     (bank_sig_line[bank]),
      .sig_ctx      (bank_sig_ctx[bank]),
      .ecc_error    (ecc_error),
      .ecc_line     (bank_ecc_line[bank]),
      .busy         (bank_busy[bank]),
      .l2_req       (bank_l2_req[bank]),
      .l2_chan      (bank_l2_chan[bank]),
      .l2_grant     (bank_l2_grant[bank]),
      .l2_valid     (bank_l2_valid[bank]),
      .l2_beat      (bank_l2_beat[bank]),
      .l2_line      (bank_l2_line[bank]),
      .l2_dirty     (bank_l2_dirty[bank]),
      .l2_hit       (bank_l2_hit[bank]),
      .l2_state     (bank_l2_state[bank]),
      .l2_error     (bank_l2_error[bank])
    );

    assign bank_ecc_corr[bank] = ecc_error[0];
    assign bank_ecc_uncorr[bank] = ecc_error[1];
  end

  assign scan_out[5:0] = {bank_scan_out[5][3], bank_scan_out[4][3], bank_scan_out[3][3],
                          bank_scan_out[2][3], bank_scan_out[1][3], bank_scan_out[0][3]};
  assign scan_out[6] = bank_scan_out[7][3];
  assign scan_out[7] = 1'b0;

  // RESPONSES
  logic                 evict_in_valid;
  logic                 evict_in_beat;
  logic [37:0]          evict_in_line;
  logic                 evict_in_dirty;
  logic [DATA_W-1:0]    evict_in_data;
  logic                 probe_in_valid;
  logic                 probe_in_beat;
  logic [37:0]          probe_in_line;
  logic                 probe_in_hit;
  logic [1:0]           probe_in_state;
  logic                 probe_in_error;
  logic [DATA_W-1:0]    probe_in_data;
  logic [NUM_BANKS-1:0] evict_owner;
  logic [NUM_BANKS-1:0] probe_owner;
  logic                 answer_valid;
  logic                 answer_retry;
  logic                 ld0_valid;
  logic                 ld1_valid;
  logic                 st_valid;
  logic [1:0]           load_conflict;

  l1d_rsp_mux u_rsp_mux (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rsp_valid        (bank_rsp_valid),
    .rsp_src          (bank_rsp_src),
    .rsp_status       (bank_rsp_status),
    .rsp_conflict     (bank_rsp_conflict),
    .rsp_data         (bank_rsp_data),
    .l2_valid         (bank_l2_valid),
    .l2_beat          (bank_l2_beat),
    .l2_line          (bank_l2_line),
    .l2_dirty         (bank_l2_dirty),
    .l2_hit           (bank_l2_hit),
    .l2_state         (bank_l2_state),
    .l2_error         (bank_l2_error),
    .expect_valid     (inflight_valid),
    .expect_bank      (inflight_bank),
    .retry_now        ({load_tag_retry, store_tag_retry} | inflight_drop),
    .gang_now         (inflight_valid[0] && store_tag_gang),
    .gang_failed      (store_tag_failed),
    .ld0_rsp_valid    (ld0_valid),
    .ld0_rsp_ready    (ld0_rsp_ready),
    .ld0_rsp_data     (ld0_rsp_data),
    .ld0_rsp_status   (ld0_rsp_status),
    .ld0_rsp_conflict (ld0_rsp_conflict),
    .ld1_rsp_valid    (ld1_valid),
    .ld1_rsp_ready    (ld1_rsp_ready),
    .ld1_rsp_data     (ld1_rsp_data),
    .ld1_rsp_status   (ld1_rsp_status),
    .ld1_rsp_conflict (ld1_rsp_conflict),
    .st_rsp_valid     (st_valid),
    .st_rsp_ready     (st_rsp_ready),
    .st_rsp_status    (st_rsp_status),
    .rsp_taken        (rsp_taken),
    .store_done       (store_done),
    .load_conflict    (load_conflict),
    .evict_owner      (evict_owner),
    .probe_owner      (probe_owner),
    .answer_valid     (answer_valid),
    .answer_retry     (answer_retry),
    .evict_in_valid   (evict_in_valid),
    .evict_in_beat    (evict_in_beat),
    .evict_in_line    (evict_in_line),
    .evict_in_dirty   (evict_in_dirty),
    .evict_in_data    (evict_in_data),
    .probe_in_valid   (probe_in_valid),
    .probe_in_beat    (probe_in_beat),
    .probe_in_line    (probe_in_line),
    .probe_in_hit     (probe_in_hit),
    .probe_in_state   (probe_in_state),
    .probe_in_error   (probe_in_error),
    .probe_in_data    (probe_in_data)
  );

  // L2 INTERFACE
  logic        fill_ready_q;
  logic        probe_req_ready_q;
  logic        evict_valid_q;
  logic        probe_rsp_valid_q;
  logic        probe_invalidated;
  logic [37:0] probe_line;

  l1d_l2_if u_l2_if (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready_q),
    .fill_addr         (fill_addr),
    .fill_state        (fill_state),
    .fill_data         (fill_data),
    .fill_beat         (fill_beat),
    .probe_req_valid   (probe_req_valid),
    .probe_req_ready   (probe_req_ready_q),
    .probe_req_addr    (probe_req_addr),
    .probe_req_op      (probe_req_op),
    .evict_valid       (evict_valid_q),
    .evict_ready       (evict_ready),
    .evict_addr        (evict_addr),
    .evict_dirty       (evict_dirty),
    .evict_data        (evict_data),
    .evict_beat        (evict_beat),
    .probe_rsp_valid   (probe_rsp_valid_q),
    .probe_rsp_ready   (probe_rsp_ready),
    .probe_rsp_addr    (probe_rsp_addr),
    .probe_rsp_hit     (probe_rsp_hit),
    .probe_rsp_state   (probe_rsp_state),
    .probe_rsp_error   (probe_rsp_error),
    .probe_rsp_data    (probe_rsp_data),
    .probe_rsp_beat    (probe_rsp_beat),
    .l2_valid          (l2_valid),
    .l2_bank           (l2_bank),
    .l2_force          (l2_force),
    .l2_op             (l2_op),
    .l2_set            (l2_set),
    .l2_half           (l2_half),
    .l2_tag            (l2_tag),
    .l2_nsro           (l2_nsro),
    .l2_state          (l2_state),
    .l2_data           (l2_data),
    .l2_issued         (l2_issued),
    .hold              (hold_l2),
    .idle              (l2_idle),
    .answer_valid      (answer_valid),
    .answer_retry      (answer_retry),
    .stage_drop        (l2_drop),
    .evict_in_valid    (evict_in_valid),
    .evict_in_beat     (evict_in_beat),
    .evict_in_line     (evict_in_line),
    .evict_in_dirty    (evict_in_dirty),
    .evict_in_data     (evict_in_data),
    .probe_in_valid    (probe_in_valid),
    .probe_in_beat     (probe_in_beat),
    .probe_in_line     (probe_in_line),
    .probe_in_hit      (probe_in_hit),
    .probe_in_state    (probe_in_state),
    .probe_in_error    (probe_in_error),
    .probe_in_data     (probe_in_data),
    .chan_req          (bank_l2_req),
    .chan_probe        (bank_l2_chan),
    .chan_grant        (stage_grant),
    .evict_owner       (evict_owner),
    .probe_owner       (probe_owner),
    .head_line         (head_line),
    .head_in_evict     (head_in_evict),
    .probe_invalidated (probe_invalidated),
    .probe_line        (probe_line)
  );

  // GANG OPERATIONS
  // A speculative load answered with conflict sets its own context's flag.
  logic [SPEC_CONTEXTS-1:0] spec_conflict;

  always_comb begin
    spec_conflict = '0;
    for (int load = 0; load < 2; load++) begin
      if (load_conflict[load] && load_tag_spec[load]) begin
        spec_conflict[load_tag_ctx[load]] = 1'b1;
      end
    end
  end

  l1d_gang_ctl u_gang_ctl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_valid       (head_valid[0]),
    .head_local       (head_local[0]),
    .head_op          (store_op),
    .head_ctx         (head_ctx[0]),
    .credit_ok        (credit_ok[0]),
    .stores_in_flight (inflight_any[0]),
    .gang_issue       (gang_issue),
    .gang_failed      (gang_failed),
    .cfg_request      (cfg_request),
    .cfg_done         (cfg_done),
    .bank_busy        (bank_busy),
    .l2_idle          (l2_idle),
    .alert_now        (alert_now),
    .load_conflict    (spec_conflict),
    .hold_l2          (hold_l2),
    .hold_store       (hold_store),
    .gang_valid       (gang_valid),
    .gang_op          (gang_op),
    .gang_ctx         (gang_ctx),
    .clear            (gang_clear)
  );

  // CONFLICTS AND ALERTS
  logic spec_alert_valid_q;

  l1d_conflict u_conflict (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .alert_en          (alert_en),
    .sig_en            (sig_en),
    .sig_valid         (bank_sig_valid),
    .sig_line          (bank_sig_line),
    .sig_ctx           (bank_sig_ctx),
    .bank_alert_valid  (bank_alert_valid),
    .bank_alert_ctx    (bank_alert_ctx),
    .store_done        (store_done),
    .store_hash        (store_tag_hash),
    .store_ctx         (store_tag_ctx),
    .probe_invalidated (probe_invalidated),
    .probe_line        (probe_line),
    .clear             (gang_clear),
    .alert_now         (alert_now),
    .spec_alert_valid  (spec_alert_valid_q),
    .spec_alert_ready  (spec_alert_ready),
    .spec_alert_ctx    (spec_alert_ctx)
  );

  // CONTROL REGISTERS
  l1d_csr u_csr (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .alert_en    (alert_en),
    .sig_en      (sig_en),
    .cfg_swar    (cfg_swar),
    .cfg_cwar    (cfg_cwar),
    .cfg_inject  (cfg_inject),
    .cfg_request (cfg_request),
    .cfg_done    (cfg_done),
    .ecc_corr    (bank_ecc_corr),
    .ecc_uncorr  (bank_ecc_uncorr),
    .ecc_line    (bank_ecc_line)
  );

  // PORT HANDSHAKES
  // Every ready and valid is low while the domain's synchronized reset is.
  logic core_open;

  assign core_open = core_rst_n;

  assign ld0_req_ready = port_ready[1] & core_open;
  assign ld1_req_ready = port_ready[2] & core_open;
  assign st_req_ready = port_ready[0] & core_open;
  assign ld0_rsp_valid = ld0_valid & core_open;
  assign ld1_rsp_valid = ld1_valid & core_open;
  assign st_rsp_valid = st_valid & core_open;
  assign spec_alert_valid = spec_alert_valid_q & core_open;
  assign fill_ready = fill_ready_q & core_open;
  assign probe_req_ready = probe_req_ready_q & core_open;
  assign evict_valid = evict_valid_q & core_open;
  assign probe_rsp_valid = probe_rsp_valid_q & core_open;
  assign apb_pready = apb_rst_n;

endmodule
