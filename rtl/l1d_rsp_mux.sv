// Response muxes from the banks to the core ports and the L2 interface.
module l1d_rsp_mux
  import l1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // BANK OUTPUTS
  input  logic [NUM_BANKS-1:0]  rsp_valid,
  input  logic [1:0]            rsp_src      [NUM_BANKS],
  input  logic [2:0]            rsp_status   [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  rsp_conflict,
  input  logic [DATA_W-1:0]     rsp_data     [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  l2_valid,
  input  logic [NUM_BANKS-1:0]  l2_beat,
  input  logic [LINE_W-1:0]     l2_line      [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  l2_dirty,
  input  logic [NUM_BANKS-1:0]  l2_hit,
  input  logic [1:0]            l2_state     [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]  l2_error,

  // IN-FLIGHT RECORDS (st, ld0, ld1)
  input  logic [2:0]            expect_valid,  // an answer is due from the bank below
  input  logic [2:0][7:0]       expect_bank,   // one-hot
  input  logic [2:0]            retry_now,     // the line waits in the eviction queue
  input  logic                  gang_now,      // the gang answer is due on st
  input  logic                  gang_failed,

  // CORE RESPONSES
  output logic                  ld0_rsp_valid,
  input  logic                  ld0_rsp_ready,
  output logic [DATA_W-1:0]     ld0_rsp_data,
  output logic [1:0]            ld0_rsp_status,
  output logic                  ld0_rsp_conflict,
  output logic                  ld1_rsp_valid,
  input  logic                  ld1_rsp_ready,
  output logic [DATA_W-1:0]     ld1_rsp_data,
  output logic [1:0]            ld1_rsp_status,
  output logic                  ld1_rsp_conflict,
  output logic                  st_rsp_valid,
  input  logic                  st_rsp_ready,
  output logic [2:0]            st_rsp_status,
  output logic [2:0]            rsp_taken,     // st, ld0, ld1
  output logic                  store_done,
  output logic [1:0]            load_conflict, // ld0, ld1 answered with conflict

  // L2 INTERFACE
  input  logic [NUM_BANKS-1:0]  evict_owner,
  input  logic [NUM_BANKS-1:0]  probe_owner,
  output logic                  answer_valid,
  output logic                  answer_retry,
  output logic                  evict_in_valid,
  output logic                  evict_in_beat,
  output logic [37:0]           evict_in_line,
  output logic                  evict_in_dirty,
  output logic [DATA_W-1:0]     evict_in_data,
  output logic                  probe_in_valid,
  output logic                  probe_in_beat,
  output logic [37:0]           probe_in_line,
  output logic                  probe_in_hit,
  output logic [1:0]            probe_in_state,
  output logic                  probe_in_error,
  output logic [DATA_W-1:0]     probe_in_data
);

  localparam int LOAD_W = 1 + 2 + DATA_W;
  localparam int RSP_DEPTH = 7;

  // DESTINATION SELECTS
  // Core answers are selected by the in-flight record of their port and L2
  // beats by the registered channel owner. The select fan-out is then settled
  // before the late bank outputs arrive. rsp_src is decoded only to check the
  // banks against the record.
  logic [NUM_BANKS-1:0] to_ld0;
  logic [NUM_BANKS-1:0] to_ld1;
  logic [NUM_BANKS-1:0] to_st;
  logic [NUM_BANKS-1:0] to_l2;
  logic [NUM_BANKS-1:0] evict_beat_here;
  logic [NUM_BANKS-1:0] probe_beat_here;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_sel
    assign to_ld0[bank] = rsp_valid[bank] && (rsp_src[bank] == SRC_LD0);
    assign to_ld1[bank] = rsp_valid[bank] && (rsp_src[bank] == SRC_LD1);
    assign to_st[bank] = rsp_valid[bank] && (rsp_src[bank] == SRC_ST);
    assign to_l2[bank] = rsp_valid[bank] && (rsp_src[bank] == SRC_L2);
    assign evict_beat_here[bank] = l2_valid[bank] && evict_owner[bank];
    assign probe_beat_here[bank] = l2_valid[bank] && probe_owner[bank];
  end

  // AND-OR MUXES
  logic [DATA_W-1:0] ld0_data;
  logic [DATA_W-1:0] ld1_data;
  logic [2:0]        ld0_status;
  logic [2:0]        ld1_status;
  logic [2:0]        st_status;
  logic              ld0_conflict;
  logic              ld1_conflict;

  always_comb begin
    ld0_data = '0;
    ld1_data = '0;
    ld0_status = '0;
    ld1_status = '0;
    st_status = '0;
    ld0_conflict = 1'b0;
    ld1_conflict = 1'b0;
    evict_in_line = '0;
    evict_in_dirty = 1'b0;
    evict_in_beat = 1'b0;
    evict_in_data = '0;
    probe_in_line = '0;
    probe_in_hit = 1'b0;
    probe_in_state = '0;
    probe_in_error = 1'b0;
    probe_in_beat = 1'b0;
    probe_in_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      ld0_data = ld0_data | ({DATA_W{expect_bank[1][bank]}} & rsp_data[bank]);
      ld1_data = ld1_data | ({DATA_W{expect_bank[2][bank]}} & rsp_data[bank]);
      ld0_status = ld0_status | ({3{expect_bank[1][bank]}} & rsp_status[bank]);
      ld1_status = ld1_status | ({3{expect_bank[2][bank]}} & rsp_status[bank]);
      st_status = st_status | ({3{expect_bank[0][bank]}} & rsp_status[bank]);
      ld0_conflict = ld0_conflict | (expect_bank[1][bank] & rsp_conflict[bank]);
      ld1_conflict = ld1_conflict | (expect_bank[2][bank] & rsp_conflict[bank]);

      evict_in_line = evict_in_line | ({38{evict_owner[bank]}} & {l2_line[bank], 3'(bank)});
      evict_in_dirty = evict_in_dirty | (evict_owner[bank] & l2_dirty[bank]);
      evict_in_beat = evict_in_beat | (evict_owner[bank] & l2_beat[bank]);
      evict_in_data = evict_in_data | ({DATA_W{evict_owner[bank]}} & rsp_data[bank]);

      probe_in_line = probe_in_line | ({38{probe_owner[bank]}} & {l2_line[bank], 3'(bank)});
      probe_in_hit = probe_in_hit | (probe_owner[bank] & l2_hit[bank]);
      probe_in_state = probe_in_state | ({2{probe_owner[bank]}} & l2_state[bank]);
      probe_in_error = probe_in_error | (probe_owner[bank] & l2_error[bank]);
      probe_in_beat = probe_in_beat | (probe_owner[bank] & l2_beat[bank]);
      probe_in_data = probe_in_data | ({DATA_W{probe_owner[bank]}} & rsp_data[bank]);
    end
  end

  // L2 ANSWERS
  // A bank's answer to an L2 request is registered as it arrives and gathered a
  // cycle later, because the north banks' outputs leave no time for the gather.
  // The request waits for its answer in any case, so the cycle only delays it.
  logic [NUM_BANKS-1:0] answer_in;
  logic [NUM_BANKS-1:0] retry_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_in <= '0;
      retry_in <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        answer_in[bank] <= to_l2[bank];
        retry_in[bank] <= to_l2[bank] && (rsp_status[bank] == RSP_RETRY);
      end
    end
  end

  assign answer_valid = |answer_in;
  assign answer_retry = |retry_in;
  assign evict_in_valid = |evict_beat_here;
  assign probe_in_valid = |probe_beat_here;

  // LOAD STATUS
  // A load of a line still in the eviction queue is answered retry whatever
  // its bank found.
  function automatic logic [1:0] load_status(input logic [2:0] status, input logic retry);
    if (retry) begin
      return LD_RETRY;
    end
    if (status == RSP_ERROR) begin
      return LD_ERROR;
    end
    return status[1:0];
  endfunction

  logic [2:0] st_final;
  logic       st_in_valid;

  assign load_conflict[0] = expect_valid[1] && ld0_conflict && !retry_now[1];
  assign load_conflict[1] = expect_valid[2] && ld1_conflict && !retry_now[2];

  assign st_in_valid = expect_valid[0];
  assign store_done = expect_valid[0] && !gang_now && (st_status == RSP_DONE) && !retry_now[0];

  always_comb begin
    if (gang_now) begin
      st_final = gang_failed ? RSP_FAILED : RSP_DONE;
    end else if (retry_now[0]) begin
      st_final = RSP_RETRY;
    end else begin
      st_final = st_status;
    end
  end

  // RESPONSE QUEUES
  logic [LOAD_W-1:0] ld0_out;
  logic [LOAD_W-1:0] ld1_out;
  logic [2:0]        ld0_used;
  logic [2:0]        ld1_used;
  logic [2:0]        st_used;

  l1d_rsp_queue #(
    .WIDTH (LOAD_W),
    .DEPTH (RSP_DEPTH)
  ) u_ld0_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (expect_valid[1]),
    .in_data   ({ld0_conflict & !retry_now[1], load_status(ld0_status, retry_now[1]), ld0_data}),
    .out_valid (ld0_rsp_valid),
    .out_ready (ld0_rsp_ready),
    .out_data  (ld0_out),
    .used      (ld0_used)
  );

  l1d_rsp_queue #(
    .WIDTH (LOAD_W),
    .DEPTH (RSP_DEPTH)
  ) u_ld1_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (expect_valid[2]),
    .in_data   ({ld1_conflict & !retry_now[2], load_status(ld1_status, retry_now[2]), ld1_data}),
    .out_valid (ld1_rsp_valid),
    .out_ready (ld1_rsp_ready),
    .out_data  (ld1_out),
    .used      (ld1_used)
  );

  l1d_rsp_queue #(
    .WIDTH (3),
    .DEPTH (RSP_DEPTH)
  ) u_st_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (st_in_valid),
    .in_data   (st_final),
    .out_valid (st_rsp_valid),
    .out_ready (st_rsp_ready),
    .out_data  (st_rsp_status),
    .used      (st_used)
  );

  assign ld0_rsp_conflict = ld0_out[LOAD_W-1];
  assign ld0_rsp_status = ld0_out[DATA_W +: 2];
  assign ld0_rsp_data = ld0_out[DATA_W-1:0];
  assign ld1_rsp_conflict = ld1_out[LOAD_W-1];
  assign ld1_rsp_status = ld1_out[DATA_W +: 2];
  assign ld1_rsp_data = ld1_out[DATA_W-1:0];

  assign rsp_taken = {ld1_rsp_valid & ld1_rsp_ready, ld0_rsp_valid & ld0_rsp_ready, st_rsp_valid & st_rsp_ready};

  // CHECKS
  // Runs that start from a random state would trip these before the first reset. They
  // start one edge after the reset is first seen low, because an attempt at that edge
  // still samples the power-up state. Only the assertions read these flops.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // Every bank answers at its fixed latency, so each destination sees exactly
  // the bank its record names.
  ld0_from_expected : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    to_ld0 == (expect_valid[1] ? expect_bank[1] : '0));
  ld1_from_expected : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    to_ld1 == (expect_valid[2] ? expect_bank[2] : '0));
  st_from_expected : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    to_st == ((expect_valid[0] && !gang_now) ? expect_bank[0] : '0));
  one_bank_l2 : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $onehot0(to_l2));
  beats_have_owner : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (l2_valid & ~(evict_owner | probe_owner)) == '0);
  no_beat_with_answer : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (l2_valid & rsp_valid) == '0);

endmodule
