// Gang command register, its broadcast to the banks and the conflict flags.
module l1d_gang_ctl
  import l1d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // STORE PORT HEAD
  input  logic                     head_valid,
  input  logic                     head_local,   // a gang operation
  input  logic [1:0]               head_op,
  input  logic [1:0]               head_ctx,
  input  logic                     credit_ok,
  input  logic                     stores_in_flight,
  output logic                     gang_issue,   // takes the head
  output logic                     gang_failed,  // commit turned into restore

  // CONFIGURATION
  input  logic                     cfg_request,
  output logic                     cfg_done,

  // QUIET CONDITIONS
  input  logic [NUM_BANKS-1:0]     bank_busy,
  input  logic                     l2_idle,
  input  logic [SPEC_CONTEXTS-1:0] alert_now,
  input  logic [SPEC_CONTEXTS-1:0] load_conflict, // a speculative load answered with conflict
  output logic                     hold_l2,
  output logic                     hold_store,

  // BROADCAST
  output logic                     gang_valid,
  output logic [1:0]               gang_op,
  output logic [1:0]               gang_ctx,
  output logic [SPEC_CONTEXTS-1:0] clear
);

  localparam int RUN_CYCLES = 5;

  logic [NUM_BANKS-1:0]     busy_in;        // bank busy, registered at arrival
  logic                     busy_before;
  logic                     gang_wanted;
  logic                     quiet;
  logic                     start_cfg;
  logic                     start_gang;
  logic [RUN_CYCLES-1:0]    running;
  logic                     cfg_running;
  logic [SPEC_CONTEXTS-1:0] flag;

  // Busy is taken only from registers next to the banks, so that a far bank's
  // output never reaches the store port in the cycle it leaves the bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_in <= '0;
      busy_before <= 1'b0;
    end else begin
      busy_in <= bank_busy;
      busy_before <= |busy_in;
    end
  end

  // ALLOCATION AFTER A CORE RESET
  // The banks come out of reset with the reset values of SWAR and CWAR, while the APB
  // registers may hold others. Stores, fills and probes are therefore not sent to any
  // bank until the reload's configuration command has landed. Loads go, because the
  // cache is empty and nothing can be filled before then.
  logic alloc_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_loaded <= 1'b0;
    end else if (cfg_done) begin
      alloc_loaded <= 1'b1;
    end
  end

  // START
  // Stores and L2 requests are held first, so the only sequences left are
  // those already running. Busy must stay low for two cycles, which lets an
  // alert that leaves a bank one cycle after its sequence still reach the flag.
  // The registered copy shows a sequence one cycle late. A store or L2 request
  // that starts one is covered by the in-flight and idle terms until then, and
  // the ECC sequence of a load writes no state flop before a gang loaded in
  // that cycle has landed.
  assign gang_wanted = head_valid && head_local && credit_ok;
  assign quiet = (running == '0) && l2_idle && !stores_in_flight && !(|busy_in) && !busy_before;
  assign start_cfg = cfg_request && quiet;
  assign start_gang = !cfg_request && gang_wanted && quiet;

  assign hold_l2 = cfg_request || gang_wanted || (running != '0) || !alloc_loaded;
  assign hold_store = cfg_request || (running != '0) || !alloc_loaded;

  // A commit whose context was alerted, the alerts of this cycle included,
  // is executed as a restore.
  assign gang_failed = (head_op == ST_OP_COMMIT) && (flag[head_ctx] || alert_now[head_ctx]);
  assign gang_issue = start_gang;

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gang_valid <= 1'b0;
      gang_op <= GANG_CONFIG;
      gang_ctx <= '0;
    end else begin
      gang_valid <= start_cfg || start_gang;
      if (start_cfg) begin
        gang_op <= GANG_CONFIG;
        gang_ctx <= '0;
      end else if (start_gang) begin
        gang_op <= gang_failed ? GANG_RESTORE : head_op;
        gang_ctx <= head_ctx;
      end
    end
  end

  // The answer leaves once the operation has reached the state flops of
  // every bank, through the request stages, five edges after the command register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      cfg_running <= 1'b0;
    end else begin
      running <= {running[RUN_CYCLES-2:0], start_cfg || start_gang};
      if (start_cfg) begin
        cfg_running <= 1'b1;
      end else if (running[RUN_CYCLES-1]) begin
        cfg_running <= 1'b0;
      end
    end
  end

  assign cfg_done = cfg_running && running[RUN_CYCLES-1];

  // CONFLICT FLAGS
  // A load's own conflict comes late from its bank and is registered first. Its
  // gang operation cannot be sent before the answer has been taken, which is at
  // least one edge after the answer enters the response queue.
  logic [SPEC_CONTEXTS-1:0] load_conflict_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_conflict_q <= '0;
    end else begin
      load_conflict_q <= load_conflict;
    end
  end

  for (genvar context_index = 0; context_index < SPEC_CONTEXTS; context_index++) begin : g_flag
    assign clear[context_index] = start_gang && (head_ctx == 2'(context_index));

    always_ff @(posedge clk) begin
      if (!rst_n || clear[context_index]) begin
        flag[context_index] <= 1'b0;
      end else if (alert_now[context_index] || load_conflict_q[context_index]) begin
        flag[context_index] <= 1'b1;
      end
    end
  end

endmodule
