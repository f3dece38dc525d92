// Input registers of a bank: the request, the gang command and the configuration.
module l1d_bank_in
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // PINS
  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [1:0]   req_src,
  input  logic [4:0]   req_set,
  input  logic         req_half,
  input  logic [29:0]  req_tag,
  input  logic [1:0]   req_ctx,
  input  logic         req_spec,
  input  logic         req_nsro,
  input  logic [1:0]   req_state,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_be,
  input  logic         gang_valid,
  input  logic [1:0]   gang_op,
  input  logic [1:0]   gang_ctx,
  input  logic [15:0]  cfg_swar,
  input  logic [15:0]  cfg_cwar,
  input  logic [13:0]  cfg_inject,

  // STAGE 1
  output logic         s1_valid,
  output logic [1:0]   s1_op,
  output logic [1:0]   s1_src,
  output logic [4:0]   s1_set,
  output logic         s1_half,
  output logic [29:0]  s1_tag,
  output logic [1:0]   s1_ctx,
  output logic         s1_spec,
  output logic         s1_nsro,
  output logic [1:0]   s1_state,
  output logic [255:0] s1_data,
  output logic [31:0]  s1_be,

  // GANG AND CONFIGURATION
  output logic         gang_valid_q,
  output logic [1:0]   gang_op_q,
  output logic [1:0]   gang_ctx_q,
  output logic [15:0]  swar,
  output logic [15:0]  cwar,
  output logic [13:0]  inject
);

  // REQUEST
  // The payload is taken every cycle without an enable, to keep the pins' short input
  // budget free of an enable tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
    end
    s1_op <= req_op;
    s1_src <= req_src;
    s1_set <= req_set;
    s1_half <= req_half;
    s1_tag <= req_tag;
    s1_ctx <= req_ctx;
    s1_spec <= req_spec;
    s1_nsro <= req_nsro;
    s1_state <= req_state;
    s1_data <= req_data;
    s1_be <= req_be;
  end

  // GANG COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gang_valid_q <= 1'b0;
    end else begin
      gang_valid_q <= gang_valid;
    end
    gang_op_q <= gang_op;
    gang_ctx_q <= gang_ctx;
  end

  // WAY ALLOCATION AND ERROR INJECTION
  // SWAR and CWAR change only with a configuration gang command, at the edge at which
  // other gang commands change the state flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swar <= SWAR_RESET;
      cwar <= CWAR_RESET;
      inject <= '0;
    end else begin
      if (gang_valid_q && gang_op_q == GANG_CONFIG) begin
        swar <= cfg_swar;
        cwar <= cfg_cwar;
      end
      inject <= cfg_inject;
    end
  end

endmodule
