// Request register in front of one bank's pins, with the gang command and grant beside it.
module l1d_request_stage
  import l1d_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // FROM THE ARBITER
  input  logic                in_valid,
  input  logic                in_force,       // fill beat 1
  input  logic [1:0]          in_op,
  input  logic [1:0]          in_src,
  input  logic [SET_W-1:0]    in_set,
  input  logic                in_half,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic [1:0]          in_ctx,
  input  logic                in_spec,
  input  logic                in_nsro,
  input  logic [1:0]          in_state,
  input  logic [DATA_W-1:0]   in_data,
  input  logic [BE_W-1:0]     in_be,
  output logic                ready_copy,     // the bank's ready of the cycle before

  // GANG COMMAND AND GRANT
  input  logic                gang_in_valid,
  input  logic [1:0]          gang_in_op,
  input  logic [1:0]          gang_in_ctx,
  input  logic                grant_in,

  // BANK PINS
  input  logic                bank_ready,
  output logic                req_valid,
  output logic [1:0]          req_op,
  output logic [1:0]          req_src,
  output logic [SET_W-1:0]    req_set,
  output logic                req_half,
  output logic [TAG_W-1:0]    req_tag,
  output logic [1:0]          req_ctx,
  output logic                req_spec,
  output logic                req_nsro,
  output logic [1:0]          req_state,
  output logic [DATA_W-1:0]   req_data,
  output logic [BE_W-1:0]     req_be,
  output logic                gang_valid,
  output logic [1:0]          gang_op,
  output logic [1:0]          gang_ctx,
  output logic                l2_grant,

  // DROPPED REQUEST
  output logic                drop_valid,     // one cycle after the drop
  output logic [1:0]          drop_src
);

  logic held_valid;
  logic held_force;
  logic sent_before;
  logic payload_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_force <= 1'b0;
      sent_before <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      held_valid <= in_valid;
      held_force <= in_force;
      sent_before <= req_valid;
      ready_copy <= bank_ready;
    end
  end

  // SEND OR DROP
  // The bank takes whatever its pins show, so a request goes out only while the bank's
  // ready is high. Beat 1 of a fill goes whatever the ready, provided beat 0 went out in
  // the cycle before, and is dropped with it otherwise. The ready comes straight from the
  // bank's pin register through this one gate, which is the only bank output that
  // returns to a bank within the cycle.
  assign req_valid = held_valid && (held_force ? sent_before : bank_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= held_valid && !held_force && !bank_ready;
    end
  end

  always_ff @(posedge clk) begin
    drop_src <= req_src;
  end

  // PAYLOAD
  l1d_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    req_op <= in_op;
    req_src <= in_src;
    req_set <= in_set;
    req_half <= in_half;
    req_tag <= in_tag;
    req_ctx <= in_ctx;
    req_spec <= in_spec;
    req_nsro <= in_nsro;
    req_state <= in_state;
    req_data <= in_data;
    req_be <= in_be;
  end

  // GANG COMMAND AND GRANT
  // Both are registered in every cycle and never dropped, so the bank sees them in the
  // spacing the top gave them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gang_valid <= 1'b0;
      gang_op <= GANG_CONFIG;
      gang_ctx <= '0;
      l2_grant <= 1'b0;
    end else begin
      gang_valid <= gang_in_valid;
      gang_op <= gang_in_op;
      gang_ctx <= gang_in_ctx;
      l2_grant <= grant_in;
    end
  end

endmodule
