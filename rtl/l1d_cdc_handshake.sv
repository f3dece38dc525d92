// Four-phase request/acknowledge transfer of one data word between clock domains.
module l1d_cdc_handshake #(
  parameter int WIDTH = 8
) (
  // SOURCE DOMAIN
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,     // only while src_idle
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,

  // DESTINATION DOMAIN
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,    // one cycle, dst_data is new
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_done      // acknowledge once dst_data is used
);

  logic             src_req;
  logic [WIDTH-1:0] src_word;
  logic             src_ack_seen;
  logic             dst_req_seen;
  logic             dst_busy;
  logic             dst_ack;

  // SOURCE
  l1d_sync u_ack_sync (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .async_in (dst_ack),
    .sync_out (src_ack_seen)
  );

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
    end else if (src_send) begin
      src_req <= 1'b1;
    end else if (src_ack_seen) begin
      src_req <= 1'b0;
    end
  end

  // The word stays still from the request until the acknowledge returns.
  always_ff @(posedge src_clk) begin
    if (src_send) begin
      src_word <= src_data;
    end
  end

  assign src_idle = src_rst_n & ~src_req & ~src_ack_seen;

  // DESTINATION
  l1d_sync u_req_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (src_req),
    .sync_out (dst_req_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      dst_busy <= 1'b0;
      dst_ack <= 1'b0;
    end else begin
      dst_valid <= 1'b0;
      if (!dst_busy && !dst_ack && dst_req_seen) begin
        dst_valid <= 1'b1;
        dst_busy <= 1'b1;
      end else if (dst_busy && !dst_valid && dst_done) begin
        dst_busy <= 1'b0;
        dst_ack <= 1'b1;
      end else if (dst_ack && !dst_req_seen) begin
        dst_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_busy && !dst_ack && dst_req_seen) begin
      dst_data <= src_word;
    end
  end

endmodule
