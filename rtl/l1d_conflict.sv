// Read signatures per context and the pending alert mask.
module l1d_conflict
  import l1d_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         alert_en,
  input  logic                         sig_en,

  // BANK REPORTS
  input  logic [NUM_BANKS-1:0]         sig_valid,
  input  logic [LINE_W-1:0]            sig_line    [NUM_BANKS],
  input  logic [SPEC_CONTEXTS-1:0]     sig_ctx     [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]         bank_alert_valid,
  input  logic [SPEC_CONTEXTS-1:0]     bank_alert_ctx [NUM_BANKS],

  // CHECKS
  input  logic                         store_done,
  input  logic [6:0]                   store_hash,
  input  logic [1:0]                   store_ctx,
  input  logic                         probe_invalidated,
  input  logic [37:0]                  probe_line,
  input  logic [SPEC_CONTEXTS-1:0]     clear,          // gang operation of the context

  // ALERTS
  output logic [SPEC_CONTEXTS-1:0]     alert_now,
  output logic                         spec_alert_valid,
  input  logic                         spec_alert_ready,
  output logic [SPEC_CONTEXTS-1:0]     spec_alert_ctx
);

  logic [SIG_BITS-1:0] signature [SPEC_CONTEXTS];

  // BANK INPUT REGISTERS
  // Bank reports are registered as they arrive, and the line is hashed on its
  // way in because seven bits travel more easily than thirty-five. A second
  // register carries them along the strip, because the banks of the far
  // columns leave no time for logic in the cycle of their wires.
  logic [NUM_BANKS-1:0]     arrive_valid;
  logic [6:0]               arrive_hash [NUM_BANKS];
  logic [SPEC_CONTEXTS-1:0] arrive_ctx  [NUM_BANKS];
  logic [SPEC_CONTEXTS-1:0] alert_in    [NUM_BANKS];
  logic [NUM_BANKS-1:0]     report_valid;
  logic [6:0]               report_hash [NUM_BANKS];
  logic [SPEC_CONTEXTS-1:0] report_ctx  [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_report
    logic [6:0] hash;

    l1d_sig_hash u_hash (
      .line ({sig_line[bank], 3'(bank)}),
      .hash (hash)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_valid[bank] <= 1'b0;
        report_valid[bank] <= 1'b0;
        alert_in[bank] <= '0;
      end else begin
        arrive_valid[bank] <= sig_valid[bank];
        report_valid[bank] <= arrive_valid[bank];
        alert_in[bank] <= {SPEC_CONTEXTS{bank_alert_valid[bank]}} & bank_alert_ctx[bank];
      end
    end

    always_ff @(posedge clk) begin
      arrive_hash[bank] <= hash;
      arrive_ctx[bank] <= sig_ctx[bank];
      report_hash[bank] <= arrive_hash[bank];
      report_ctx[bank] <= arrive_ctx[bank];
    end
  end

  // SIGNATURE UPDATE
  // A gang operation clears its context's signature over any report of the
  // same cycle, because those lines left before the operation.
  for (genvar context_index = 0; context_index < SPEC_CONTEXTS; context_index++) begin : g_signature
    logic [SIG_BITS-1:0] set_bits;

    always_comb begin
      set_bits = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (report_valid[bank] && report_ctx[bank][context_index]) begin
          set_bits[report_hash[bank]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear[context_index]) begin
        signature[context_index] <= '0;
      end else begin
        signature[context_index] <= signature[context_index] | set_bits;
      end
    end
  end

  // SIGNATURE CHECKS
  // The store check is registered first, as its status comes late from the bank.
  logic                     check_store;
  logic [6:0]               check_hash;
  logic [1:0]               check_ctx;
  logic [6:0]               probe_hash;
  logic [SPEC_CONTEXTS-1:0] store_hits;
  logic [SPEC_CONTEXTS-1:0] probe_hits;
  logic [SPEC_CONTEXTS-1:0] bank_alerts;

  l1d_sig_hash u_probe_hash (
    .line (probe_line),
    .hash (probe_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_store <= 1'b0;
    end else begin
      check_store <= store_done;
    end
  end

  always_ff @(posedge clk) begin
    check_hash <= store_hash;
    check_ctx <= store_ctx;
  end

  always_comb begin
    for (int context_index = 0; context_index < SPEC_CONTEXTS; context_index++) begin
      store_hits[context_index] = sig_en && check_store && (check_ctx != 2'(context_index))
                                  && signature[context_index][check_hash];
      probe_hits[context_index] = sig_en && probe_invalidated && signature[context_index][probe_hash];
    end
    bank_alerts = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_alerts = bank_alerts | alert_in[bank];
    end
  end

  assign alert_now = bank_alerts | store_hits | probe_hits;

  // PENDING MASK
  // A transfer clears the bits it carried, and an alert of the same cycle stays.
  logic [SPEC_CONTEXTS-1:0] pending_next;

  always_comb begin
    if (!alert_en) begin
      pending_next = '0;
    end else if (spec_alert_valid && spec_alert_ready) begin
      pending_next = alert_now;
    end else begin
      pending_next = spec_alert_ctx | alert_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_alert_ctx <= '0;
      spec_alert_valid <= 1'b0;
    end else begin
      spec_alert_ctx <= pending_next;
      spec_alert_valid <= (pending_next != '0);
    end
  end

endmodule
