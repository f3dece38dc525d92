// APB registers, their core-clock copies and the error status path back.
module l1d_csr
  import l1d_pkg::*;
(
  // APB
  input  logic                   apb_pclk,
  input  logic                   apb_rst_n,      // synchronized
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pslverr,

  // CORE CLOCK
  input  logic                   clk,
  input  logic                   rst_n,          // synchronized
  output logic                   alert_en,
  output logic                   sig_en,
  output logic [15:0]            cfg_swar,
  output logic [15:0]            cfg_cwar,
  output logic [13:0]            cfg_inject,
  output logic                   cfg_request,    // SWAR/CWAR wait for the broadcast
  input  logic                   cfg_done,
  input  logic [NUM_BANKS-1:0]   ecc_corr,
  input  logic [NUM_BANKS-1:0]   ecc_uncorr,
  input  logic [LINE_W-1:0]      ecc_line [NUM_BANKS]
);

  localparam int CFG_W = 4 + 2 + 16 + 16 + 14;
  localparam int ERR_W = 2 + 38;

  // REGISTER INDEX
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_SWAR = 3'd2;
  localparam logic [2:0] REG_CWAR = 3'd3;
  localparam logic [2:0] REG_STATUS = 3'd4;
  localparam logic [2:0] REG_ERR_LO = 3'd5;
  localparam logic [2:0] REG_ERR_HI = 3'd6;
  localparam logic [2:0] REG_INJECT = 3'd7;

  // DIRTY AND TRANSFER MASK BITS
  localparam int M_CTRL = 0;
  localparam int M_SWAR = 1;
  localparam int M_CWAR = 2;
  localparam int M_INJECT = 3;

  logic        core_reset_seen;   // apb_pclk
  logic        cfg_stale_seen;    // apb_pclk
  logic        apb_reset_seen;    // clk
  logic        cfg_stale;         // clk
  logic        apb_side_rst_n;
  logic        core_side_rst_n;

  // RESETS ACROSS DOMAINS
  // These two synchronizers keep running through an APB reset. Reset with it,
  // they would read 0 for two cycles after its release, and CFG_BUSY could
  // fall before a pending reload of the core copies had even been seen.
  l1d_sync u_core_reset_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (~rst_n),
    .sync_out (core_reset_seen)
  );

  l1d_sync u_stale_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (cfg_stale),
    .sync_out (cfg_stale_seen)
  );

  l1d_sync u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (~apb_rst_n),
    .sync_out (apb_reset_seen)
  );

  // Either reset clears both ends of both handshakes.
  assign apb_side_rst_n = apb_rst_n & ~core_reset_seen;
  assign core_side_rst_n = rst_n & ~apb_reset_seen;

  // APB REGISTERS
  logic [1:0]  ctrl_q;
  logic [15:0] swar_q;
  logic [15:0] cwar_q;
  logic [13:0] inject_q;             // {second_en, second_bit, first_en, first_bit}
  logic        status_uncorr;
  logic        status_corr;
  logic [37:0] err_line;             // PA[43:6]
  logic [3:0]  dirty;
  logic        cfg_busy;

  logic [2:0]  index;
  logic        decoded;
  logic        write;
  logic [3:0]  write_mask;
  logic        cfg_send;
  logic        cfg_src_idle;
  logic        err_dst_valid;
  logic [ERR_W-1:0] err_dst_data;

  assign index = apb_paddr[4:2];
  assign decoded = (apb_paddr[11:5] == '0) && (apb_paddr[1:0] == 2'b00);
  assign write = apb_psel && apb_penable && apb_pwrite && decoded;

  assign write_mask[M_CTRL] = write && (index == REG_CTRL);
  assign write_mask[M_SWAR] = write && (index == REG_SWAR);
  assign write_mask[M_CWAR] = write && (index == REG_CWAR);
  assign write_mask[M_INJECT] = write && (index == REG_INJECT);

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctrl_q <= 2'b11;
      swar_q <= SWAR_RESET;
      cwar_q <= CWAR_RESET;
      inject_q <= '0;
    end else begin
      if (write_mask[M_CTRL]) begin
        ctrl_q <= apb_pwdata[1:0];
      end
      if (write_mask[M_SWAR]) begin
        swar_q <= apb_pwdata[15:0];
      end
      if (write_mask[M_CWAR]) begin
        cwar_q <= apb_pwdata[15:0];
      end
      if (write_mask[M_INJECT]) begin
        inject_q <= {apb_pwdata[14:8], apb_pwdata[6:0]};
      end
    end
  end

  // Error bits set by a transfer win over a clear written in the same cycle.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      status_uncorr <= 1'b0;
      status_corr <= 1'b0;
      err_line <= '0;
    end else begin
      if (write && index == REG_STATUS) begin
        if (apb_pwdata[0]) begin
          status_uncorr <= 1'b0;
        end
        if (apb_pwdata[1]) begin
          status_corr <= 1'b0;
        end
      end
      if (err_dst_valid) begin
        if (err_dst_data[ERR_W-1]) begin
          status_uncorr <= 1'b1;
          err_line <= err_dst_data[37:0];
        end
        if (err_dst_data[ERR_W-2]) begin
          status_corr <= 1'b1;
        end
      end
    end
  end

  // A stale core copy (after a core reset) asks for all four registers again.
  assign cfg_send = (dirty != '0) && cfg_src_idle;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      dirty <= '0;
    end else begin
      dirty <= (cfg_send ? 4'b0000 : dirty) | write_mask | {4{cfg_stale_seen && cfg_src_idle}};
    end
  end

  assign cfg_busy = (dirty != '0) || !cfg_src_idle || cfg_stale_seen;

  // READ
  always_comb begin
    apb_prdata = '0;
    if (decoded) begin
      case (index)
        REG_ID:     apb_prdata = ID_VALUE;
        REG_CTRL:   apb_prdata[1:0] = ctrl_q;
        REG_SWAR:   apb_prdata[15:0] = swar_q;
        REG_CWAR:   apb_prdata[15:0] = cwar_q;
        REG_STATUS: apb_prdata = {23'd0, cfg_busy, 6'd0, status_corr, status_uncorr};
        REG_ERR_LO: apb_prdata = {err_line[25:0], 6'd0};
        REG_ERR_HI: apb_prdata[11:0] = err_line[37:26];
        default:    apb_prdata = {17'd0, inject_q[13:7], 1'b0, inject_q[6:0]};
      endcase
    end
  end

  assign apb_pslverr = apb_psel && apb_penable && !decoded;

  // CONFIGURATION TO THE CORE CLOCK
  logic             cfg_dst_valid;
  logic [CFG_W-1:0] cfg_dst_data;
  logic [3:0]       cfg_mask;

  l1d_cdc_handshake #(
    .WIDTH (CFG_W)
  ) u_cfg_handshake (
    .src_clk   (apb_pclk),
    .src_rst_n (apb_side_rst_n),
    .src_send  (cfg_send),
    .src_data  ({dirty, ctrl_q, swar_q, cwar_q, inject_q}),
    .src_idle  (cfg_src_idle),
    .dst_clk   (clk),
    .dst_rst_n (core_side_rst_n),
    .dst_valid (cfg_dst_valid),
    .dst_data  (cfg_dst_data),
    .dst_done  (!cfg_request)
  );

  assign cfg_mask = cfg_dst_data[CFG_W-1 -: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_en <= 1'b1;
      sig_en <= 1'b1;
      cfg_swar <= SWAR_RESET;
      cfg_cwar <= CWAR_RESET;
      cfg_inject <= '0;
      cfg_stale <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      if (cfg_dst_valid) begin
        if (cfg_mask[M_CTRL]) begin
          {sig_en, alert_en} <= cfg_dst_data[47:46];
        end
        if (cfg_mask[M_SWAR]) begin
          cfg_swar <= cfg_dst_data[45:30];
        end
        if (cfg_mask[M_CWAR]) begin
          cfg_cwar <= cfg_dst_data[29:14];
        end
        if (cfg_mask[M_INJECT]) begin
          cfg_inject <= cfg_dst_data[13:0];
        end
        if (cfg_mask == 4'b1111) begin
          cfg_stale <= 1'b0;
        end
      end
      if (cfg_dst_valid && (cfg_mask[M_SWAR] || cfg_mask[M_CWAR])) begin
        cfg_request <= 1'b1;
      end else if (cfg_done) begin
        cfg_request <= 1'b0;
      end
    end
  end

  // ERRORS BACK TO APB
  logic             err_src_idle;
  logic             err_send;
  logic             corr_now;
  logic             uncorr_now;
  logic [37:0]      line_now;
  logic             pend_corr;
  logic             pend_uncorr;
  logic [37:0]      pend_line;

  // Bank events are registered as they arrive, before any logic.
  logic [NUM_BANKS-1:0] corr_in;
  logic [NUM_BANKS-1:0] uncorr_in;
  logic [LINE_W-1:0]    line_in [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_in <= '0;
      uncorr_in <= '0;
    end else begin
      corr_in <= ecc_corr;
      uncorr_in <= ecc_uncorr;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line_in[bank] <= ecc_line[bank];
    end
  end

  // The lowest bank wins when several report an uncorrectable error at once.
  logic [NUM_BANKS-1:0] first_uncorr;

  always_comb begin
    corr_now = |corr_in;
    uncorr_now = |uncorr_in;
    first_uncorr = uncorr_in & ~(uncorr_in - 1'b1);
    line_now = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line_now = line_now | ({38{first_uncorr[bank]}} & {line_in[bank], 3'(bank)});
    end
  end

  assign err_send = (pend_corr || pend_uncorr) && err_src_idle;

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      pend_corr <= 1'b0;
      pend_uncorr <= 1'b0;
    end else begin
      pend_corr <= (pend_corr && !err_send) || corr_now;
      pend_uncorr <= (pend_uncorr && !err_send) || uncorr_now;
    end
  end

  always_ff @(posedge clk) begin
    if (uncorr_now) begin
      pend_line <= line_now;
    end
  end

  l1d_cdc_handshake #(
    .WIDTH (ERR_W)
  ) u_err_handshake (
    .src_clk   (clk),
    .src_rst_n (core_side_rst_n),
    .src_send  (err_send),
    .src_data  ({pend_uncorr, pend_corr, pend_line}),
    .src_idle  (err_src_idle),
    .dst_clk   (apb_pclk),
    .dst_rst_n (apb_side_rst_n),
    .dst_valid (err_dst_valid),
    .dst_data  (err_dst_data),
    .dst_done  (1'b1)
  );

endmodule
