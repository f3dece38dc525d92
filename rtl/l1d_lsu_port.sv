// Core request port with its skid register, response credit and in-flight record.
module l1d_lsu_port #(
  parameter int PAYLOAD_W = 43,
  parameter int TAG_W = 1,
  parameter int CREDITS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CORE SIDE
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [PAYLOAD_W-1:0] req_payload,
  input  logic [2:0]           req_bank,
  input  logic                 req_local,      // served at the top, no bank
  input  logic                 rsp_taken,

  // HEAD AND SECOND ENTRY
  output logic                 head_valid,
  output logic                 head_local,
  output logic [7:0]           head_bank,
  output logic [PAYLOAD_W-1:0] head_payload,
  output logic                 second_valid,
  output logic [7:0]           second_bank,
  output logic [1:0]           head_source,
  output logic [1:0]           second_source,
  output logic                 credit_ok,

  // ISSUE
  input  logic                 issue,
  input  logic [TAG_W-1:0]     issue_tag,
  input  logic                 drop,           // entry 1 was dropped by its request stage
  output logic                 inflight_valid, // its answer is on the bank outputs
  output logic                 inflight_drop,  // the top answers it retry
  output logic [TAG_W-1:0]     inflight_tag,
  output logic [7:0]           inflight_bank,  // one-hot, the bank that answers
  output logic                 inflight_any
);

  localparam logic [1:0] FROM_HOLD = 2'd0;
  localparam logic [1:0] FROM_SECOND = 2'd1;
  localparam logic [1:0] FROM_NEW = 2'd2;
  localparam logic [1:0] FROM_NONE = 2'd3;
  localparam int STAGES = 5;
  localparam int COUNT_W = (CREDITS > 3) ? 3 : 2;

  logic                 accept;
  logic [7:0]           req_bank_onehot;
  logic                 second_local;
  logic [PAYLOAD_W-1:0] second_payload;
  logic                 head_clk;
  logic                 second_clk;

  assign accept = req_valid && req_ready;
  assign req_bank_onehot = req_local ? 8'd0 : (8'd1 << req_bank);

  // NEXT CONTENTS
  always_comb begin
    if (head_valid && !issue) begin
      head_source = FROM_HOLD;
    end else if (second_valid) begin
      head_source = FROM_SECOND;
    end else if (accept) begin
      head_source = FROM_NEW;
    end else begin
      head_source = FROM_NONE;
    end

    if (second_valid && !issue) begin
      second_source = FROM_HOLD;
    end else if (accept && head_valid && !issue) begin
      second_source = FROM_NEW;
    end else begin
      second_source = FROM_NONE;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      req_ready <= 1'b1;
    end else begin
      head_valid <= (head_source != FROM_NONE);
      second_valid <= (second_source != FROM_NONE);
      req_ready <= (second_source == FROM_NONE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_local <= 1'b0;
      head_bank <= '0;
      second_local <= 1'b0;
      second_bank <= '0;
    end else begin
      if (head_source == FROM_SECOND) begin
        head_local <= second_local;
        head_bank <= second_bank;
      end else if (head_source == FROM_NEW) begin
        head_local <= req_local;
        head_bank <= req_bank_onehot;
      end
      if (second_source == FROM_NEW) begin
        second_local <= req_local;
        second_bank <= req_bank_onehot;
      end
    end
  end

  // PAYLOAD
  l1d_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_source == FROM_SECOND || head_source == FROM_NEW),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  l1d_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_source == FROM_NEW),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_payload <= second_valid ? second_payload : req_payload;
  end

  always_ff @(posedge second_clk) begin
    second_payload <= req_payload;
  end

  // CREDIT
  // One credit per slot of the response queue, taken at issue and returned
  // when the core takes the response.
  logic [COUNT_W-1:0] credits;
  logic [COUNT_W-1:0] credits_next;

  assign credits_next = credits - {{(COUNT_W-1){1'b0}}, issue} + {{(COUNT_W-1){1'b0}}, rsp_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_W'(CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= (credits_next != '0);
    end
  end

  // IN FLIGHT
  // Entry 0 is the request in its bank's request stage. A request that the stage
  // dropped keeps its slot but names no bank, so that no bank output is selected for
  // its answer.
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:2] stage_drop;
  logic [TAG_W-1:0]  stage_tag [STAGES];
  logic [7:0]        stage_bank [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_drop <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
      stage_drop <= {stage_drop[STAGES-2:2], drop};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= issue_tag;
    stage_bank[0] <= head_bank;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_tag[stage] <= stage_tag[stage-1];
      stage_bank[stage] <= stage_bank[stage-1];
    end
    if (drop) begin
      stage_bank[2] <= '0;
    end
  end

  assign inflight_valid = stage_valid[STAGES-1];
  assign inflight_drop = stage_drop[STAGES-1];
  assign inflight_tag = stage_tag[STAGES-1];
  assign inflight_bank = stage_bank[STAGES-1];
  assign inflight_any = |stage_valid;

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

  issue_needs_credit : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    issue |-> (head_valid && credit_ok));

  drop_in_flight : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    drop |-> stage_valid[1]);

  credit_in_range : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    credits <= COUNT_W'(CREDITS));

endmodule
