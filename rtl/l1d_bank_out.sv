// Output registers of a bank.
module l1d_bank_out (
  input  logic         clk,
  input  logic         rst_n,

  // NEXT VALUES
  input  logic         rsp_valid_d,
  input  logic [1:0]   rsp_src_d,
  input  logic [2:0]   rsp_status_d,
  input  logic         rsp_conflict_d,
  input  logic         data_load,
  input  logic [255:0] read_data,
  input  logic         alert_valid_d,
  input  logic [3:0]   alert_ctx_d,
  input  logic         sig_valid_d,
  input  logic [34:0]  sig_line_d,
  input  logic [3:0]   sig_ctx_d,
  input  logic [1:0]   ecc_error_d,
  input  logic [34:0]  ecc_line_d,
  input  logic         l2_valid_d,
  input  logic         l2_beat_d,
  input  logic [34:0]  l2_line_d,
  input  logic         l2_dirty_d,
  input  logic         l2_hit_d,
  input  logic [1:0]   l2_state_d,
  input  logic         l2_error_d,

  // PINS
  output logic         rsp_valid,
  output logic [1:0]   rsp_src,
  output logic [2:0]   rsp_status,
  output logic         rsp_conflict,
  output logic [255:0] rsp_data,
  output logic         alert_valid,
  output logic [3:0]   alert_ctx,
  output logic         sig_valid,
  output logic [34:0]  sig_line,
  output logic [3:0]   sig_ctx,
  output logic [1:0]   ecc_error,
  output logic [34:0]  ecc_line,
  output logic         l2_valid,
  output logic         l2_beat,
  output logic [34:0]  l2_line,
  output logic         l2_dirty,
  output logic         l2_hit,
  output logic [1:0]   l2_state,
  output logic         l2_error,

  // SEQUENCER COPY
  output logic [255:0] copy_data
);

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      alert_valid <= 1'b0;
      sig_valid <= 1'b0;
      ecc_error <= '0;
      l2_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_valid_d;
      alert_valid <= alert_valid_d;
      sig_valid <= sig_valid_d;
      ecc_error <= ecc_error_d;
      l2_valid <= l2_valid_d;
    end
  end

  // PAYLOADS
  always_ff @(posedge clk) begin
    rsp_src <= rsp_src_d;
    rsp_status <= rsp_status_d;
    rsp_conflict <= rsp_conflict_d;
    alert_ctx <= alert_ctx_d;
    sig_line <= sig_line_d;
    sig_ctx <= sig_ctx_d;
    ecc_line <= ecc_line_d;
    l2_beat <= l2_beat_d;
    l2_line <= l2_line_d;
    l2_dirty <= l2_dirty_d;
    l2_hit <= l2_hit_d;
    l2_state <= l2_state_d;
    l2_error <= l2_error_d;
    if (data_load) begin
      rsp_data <= read_data;
    end
  end

  // The sequencer's copy between ways takes the staged line from a register of its own,
  // so that rsp_data drives its pins alone and stays beside them.
  always_ff @(posedge clk) begin
    if (data_load) begin
      copy_data <= read_data;
    end
  end

endmodule
