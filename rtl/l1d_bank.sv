// One hardened bank of the L1 data cache: 32 sets of eight ways.
module l1d_bank
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // REQUEST
  input  logic         req_valid,
  output logic         req_ready,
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

  // GANG AND CONFIGURATION
  input  logic         gang_valid,
  input  logic [1:0]   gang_op,
  input  logic [1:0]   gang_ctx,
  input  logic [15:0]  cfg_swar,
  input  logic [15:0]  cfg_cwar,
  input  logic [13:0]  cfg_inject,

  // RESPONSE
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
  output logic         busy,

  // L2 CHANNELS
  output logic         l2_req,
  output logic         l2_chan,
  input  logic         l2_grant,
  output logic         l2_valid,
  output logic         l2_beat,
  output logic [34:0]  l2_line,
  output logic         l2_dirty,
  output logic         l2_hit,
  output logic [1:0]   l2_state,
  output logic         l2_error
);

  localparam int CONTEXTS = SPEC_CONTEXTS;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // The reset is registered at the pin, because the input budget leaves no time for its
  // fan-out to every flop. It takes effect and ends one cycle after rst_n.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // STAGE 1
  logic         s1_valid;
  logic [1:0]   s1_op;
  logic [1:0]   s1_src;
  logic [4:0]   s1_set;
  logic         s1_half;
  logic [29:0]  s1_tag;
  logic [1:0]   s1_ctx;
  logic         s1_spec;
  logic         s1_nsro;
  logic [1:0]   s1_state;
  logic [255:0] s1_data;
  logic [31:0]  s1_be;
  logic         gang_valid_q;
  logic [1:0]   gang_op_q;
  logic [1:0]   gang_ctx_q;
  logic [15:0]  swar;
  logic [15:0]  cwar;
  logic [13:0]  inject;

  l1d_bank_in u_in (
    .clk          (clk),
    .rst_n        (reset_n),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .req_src      (req_src),
    .req_set      (req_set),
    .req_half     (req_half),
    .req_tag      (req_tag),
    .req_ctx      (req_ctx),
    .req_spec     (req_spec),
    .req_nsro     (req_nsro),
    .req_state    (req_state),
    .req_data     (req_data),
    .req_be       (req_be),
    .gang_valid   (gang_valid),
    .gang_op      (gang_op),
    .gang_ctx     (gang_ctx),
    .cfg_swar     (cfg_swar),
    .cfg_cwar     (cfg_cwar),
    .cfg_inject   (cfg_inject),
    .s1_valid     (s1_valid),
    .s1_op        (s1_op),
    .s1_src       (s1_src),
    .s1_set       (s1_set),
    .s1_half      (s1_half),
    .s1_tag       (s1_tag),
    .s1_ctx       (s1_ctx),
    .s1_spec      (s1_spec),
    .s1_nsro      (s1_nsro),
    .s1_state     (s1_state),
    .s1_data      (s1_data),
    .s1_be        (s1_be),
    .gang_valid_q (gang_valid_q),
    .gang_op_q    (gang_op_q),
    .gang_ctx_q   (gang_ctx_q),
    .swar         (swar),
    .cwar         (cwar),
    .inject       (inject)
  );

  // TAGS
  logic [7:0]       tag_ce;
  logic [7:0]       tag_we;
  logic [4:0]       tag_addr;
  logic [29:0]      write_tag;
  logic [1:0]       write_mesi;
  logic [7:0][45:0] tag_words;
  logic [7:0][6:0]  syndromes;
  logic [7:0]       fix_way;
  logic [29:0]      fixed_tag;
  logic [1:0]       fixed_mesi;

  l1d_tag_array u_tags (
    .clk        (clk),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (tag_addr),
    .write_tag  (write_tag),
    .write_mesi (write_mesi),
    .inject     (inject),
    .words      (tag_words),
    .syndromes  (syndromes),
    .fix_way    (fix_way),
    .fixed_tag  (fixed_tag),
    .fixed_mesi (fixed_mesi)
  );

  // VERSION STATE
  logic [4:0]                   read_set;
  logic [7:0][1:0]              row2_state;
  logic [7:0][CONTEXTS-1:0]     row2_read;
  logic [7:0]                   row2_dirty;
  logic [7:0][1:0]              row3_state;
  logic [7:0][CONTEXTS-1:0]     row3_read;
  logic                         pipe_write;
  logic [4:0]                   pipe_set;
  logic [7:0]                   pipe_way;
  logic [1:0]                   pipe_ctx;
  logic                         pipe_set_read;
  logic                         pipe_set_dirty;
  logic                         seq_write;
  logic [4:0]                   seq_set;
  logic [7:0]                   seq_mask;
  logic                         seq_state_en;
  logic [7:0][1:0]              seq_state;
  logic                         seq_read_en;
  logic [CONTEXTS-1:0]          seq_read;
  logic                         seq_dirty_en;
  logic                         seq_dirty;

  l1d_version_store #(
    .CONTEXTS (CONTEXTS)
  ) u_versions (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_set       (read_set),
    .row2_state     (row2_state),
    .row2_read      (row2_read),
    .row2_dirty     (row2_dirty),
    .row3_state     (row3_state),
    .row3_read      (row3_read),
    .pipe_write     (pipe_write),
    .pipe_set       (pipe_set),
    .pipe_way       (pipe_way),
    .pipe_ctx       (pipe_ctx),
    .pipe_set_read  (pipe_set_read),
    .pipe_set_dirty (pipe_set_dirty),
    .seq_write      (seq_write),
    .seq_set        (seq_set),
    .seq_mask       (seq_mask),
    .seq_state_en   (seq_state_en),
    .seq_state      (seq_state),
    .seq_read_en    (seq_read_en),
    .seq_read       (seq_read),
    .seq_dirty_en   (seq_dirty_en),
    .seq_dirty      (seq_dirty),
    .gang_valid     (gang_valid_q),
    .gang_op        (gang_op_q),
    .gang_ctx       (gang_ctx_q),
    .swar           (swar),
    .cwar           (cwar)
  );

  // WAY SELECT
  logic [29:0]     compare_tag;
  logic [1:0]      lookup_ctx;
  logic            lookup_nsro;
  logic [7:0]      select_d;
  logic [7:0]      select_q;
  logic [7:0]      tag_hit_q;
  logic            conflict_q;
  logic [7:0][1:0] mesi_q;
  logic [7:0][6:0] syndrome_q;

  l1d_way_select u_select (
    .clk         (clk),
    .words       (tag_words),
    .syndromes   (syndromes),
    .compare_tag (compare_tag),
    .states      (row2_state),
    .ctx         (lookup_ctx),
    .nsro        (lookup_nsro),
    .swar        (swar),
    .cwar        (cwar),
    .select_d    (select_d),
    .select_q    (select_q),
    .tag_hit_q   (tag_hit_q),
    .conflict_q  (conflict_q),
    .mesi_q      (mesi_q),
    .syndrome_q  (syndrome_q)
  );

  // REPLACEMENT
  logic       pipe_touch;
  logic       seq_touch;
  logic [7:0] seq_touch_way;
  logic [7:0] candidates;
  logic [7:0] choice;

  l1d_replace u_replace (
    .clk        (clk),
    .rst_n      (reset_n),
    .pipe_touch (pipe_touch),
    .pipe_set   (pipe_set),
    .pipe_way   (pipe_way),
    .seq_touch  (seq_touch),
    .seq_set    (seq_set),
    .seq_way    (seq_touch_way),
    .candidates (candidates),
    .choice     (choice)
  );

  // DATA
  logic [7:0]      data_ce;
  logic [7:0]      data_we;
  logic [7:0][5:0] data_addr;
  logic            load_stage2;
  logic            load_stage3;
  logic            write_full;
  logic            write_copy;
  logic [7:0]      read_select;
  logic [255:0]    read_data;
  logic [255:0]    copy_data;

  l1d_data_array u_data (
    .clk         (clk),
    .ce          (data_ce),
    .we          (data_we),
    .addr        (data_addr),
    .in_data     (s1_data),
    .in_be       (s1_be),
    .load_stage2 (load_stage2),
    .load_stage3 (load_stage3),
    .write_full  (write_full),
    .write_copy  (write_copy),
    .copy_data   (copy_data),
    .read_select (read_select),
    .read_data   (read_data)
  );

  // CONTROL
  logic        rsp_valid_d;
  logic [1:0]  rsp_src_d;
  logic [2:0]  rsp_status_d;
  logic        rsp_conflict_d;
  logic        data_load;
  logic        alert_valid_d;
  logic [3:0]  alert_ctx_d;
  logic        sig_valid_d;
  logic [34:0] sig_line_d;
  logic [3:0]  sig_ctx_d;
  logic [1:0]  ecc_error_d;
  logic [34:0] ecc_line_d;
  logic        l2_valid_d;
  logic        l2_beat_d;
  logic [34:0] l2_line_d;
  logic        l2_dirty_d;
  logic        l2_hit_d;
  logic [1:0]  l2_state_d;
  logic        l2_error_d;

  l1d_bank_ctl #(
    .CONTEXTS (CONTEXTS)
  ) u_ctl (
    .clk            (clk),
    .rst_n          (reset_n),
    .s1_valid       (s1_valid),
    .s1_op          (s1_op),
    .s1_src         (s1_src),
    .s1_set         (s1_set),
    .s1_half        (s1_half),
    .s1_tag         (s1_tag),
    .s1_ctx         (s1_ctx),
    .s1_spec        (s1_spec),
    .s1_nsro        (s1_nsro),
    .s1_state       (s1_state),
    .s1_be          (s1_be),
    .gang_valid     (gang_valid_q),
    .gang_op        (gang_op_q),
    .gang_ctx       (gang_ctx_q),
    .swar           (swar),
    .cwar           (cwar),
    .compare_tag    (compare_tag),
    .lookup_ctx     (lookup_ctx),
    .lookup_nsro    (lookup_nsro),
    .select_d       (select_d),
    .select_q       (select_q),
    .tag_hit_q      (tag_hit_q),
    .conflict_q     (conflict_q),
    .mesi_q         (mesi_q),
    .syndrome_q     (syndrome_q),
    .read_set       (read_set),
    .row2_state     (row2_state),
    .row2_read      (row2_read),
    .row2_dirty     (row2_dirty),
    .row3_state     (row3_state),
    .row3_read      (row3_read),
    .pipe_write     (pipe_write),
    .pipe_set       (pipe_set),
    .pipe_way       (pipe_way),
    .pipe_ctx       (pipe_ctx),
    .pipe_set_read  (pipe_set_read),
    .pipe_set_dirty (pipe_set_dirty),
    .seq_write      (seq_write),
    .seq_set        (seq_set),
    .seq_mask       (seq_mask),
    .seq_state_en   (seq_state_en),
    .seq_state      (seq_state),
    .seq_read_en    (seq_read_en),
    .seq_read       (seq_read),
    .seq_dirty_en   (seq_dirty_en),
    .seq_dirty      (seq_dirty),
    .pipe_touch     (pipe_touch),
    .seq_touch      (seq_touch),
    .seq_touch_way  (seq_touch_way),
    .candidates     (candidates),
    .choice         (choice),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .tag_addr       (tag_addr),
    .write_tag      (write_tag),
    .write_mesi     (write_mesi),
    .fix_way        (fix_way),
    .fixed_tag      (fixed_tag),
    .fixed_mesi     (fixed_mesi),
    .data_ce        (data_ce),
    .data_we        (data_we),
    .data_addr      (data_addr),
    .load_stage2    (load_stage2),
    .load_stage3    (load_stage3),
    .write_full     (write_full),
    .write_copy     (write_copy),
    .read_select    (read_select),
    .rsp_valid_d    (rsp_valid_d),
    .rsp_src_d      (rsp_src_d),
    .rsp_status_d   (rsp_status_d),
    .rsp_conflict_d (rsp_conflict_d),
    .data_load      (data_load),
    .alert_valid_d  (alert_valid_d),
    .alert_ctx_d    (alert_ctx_d),
    .sig_valid_d    (sig_valid_d),
    .sig_line_d     (sig_line_d),
    .sig_ctx_d      (sig_ctx_d),
    .ecc_error_d    (ecc_error_d),
    .ecc_line_d     (ecc_line_d),
    .l2_valid_d     (l2_valid_d),
    .l2_beat_d      (l2_beat_d),
    .l2_line_d      (l2_line_d),
    .l2_dirty_d     (l2_dirty_d),
    .l2_hit_d       (l2_hit_d),
    .l2_state_d     (l2_state_d),
    .l2_error_d     (l2_error_d),
    .req_ready      (req_ready),
    .busy           (busy),
    .l2_req         (l2_req),
    .l2_chan        (l2_chan),
    .l2_grant       (l2_grant)
  );

  // OUTPUT REGISTERS
  l1d_bank_out u_out (
    .clk            (clk),
    .rst_n          (reset_n),
    .rsp_valid_d    (rsp_valid_d),
    .rsp_src_d      (rsp_src_d),
    .rsp_status_d   (rsp_status_d),
    .rsp_conflict_d (rsp_conflict_d),
    .data_load      (data_load),
    .read_data      (read_data),
    .alert_valid_d  (alert_valid_d),
    .alert_ctx_d    (alert_ctx_d),
    .sig_valid_d    (sig_valid_d),
    .sig_line_d     (sig_line_d),
    .sig_ctx_d      (sig_ctx_d),
    .ecc_error_d    (ecc_error_d),
    .ecc_line_d     (ecc_line_d),
    .l2_valid_d     (l2_valid_d),
    .l2_beat_d      (l2_beat_d),
    .l2_line_d      (l2_line_d),
    .l2_dirty_d     (l2_dirty_d),
    .l2_hit_d       (l2_hit_d),
    .l2_state_d     (l2_state_d),
    .l2_error_d     (l2_error_d),
    .rsp_valid      (rsp_valid),
    .rsp_src        (rsp_src),
    .rsp_status     (rsp_status),
    .rsp_conflict   (rsp_conflict),
    .rsp_data       (rsp_data),
    .alert_valid    (alert_valid),
    .alert_ctx      (alert_ctx),
    .sig_valid      (sig_valid),
    .sig_line       (sig_line),
    .sig_ctx        (sig_ctx),
    .ecc_error      (ecc_error),
    .ecc_line       (ecc_line),
    .l2_valid       (l2_valid),
    .l2_beat        (l2_beat),
    .l2_line        (l2_line),
    .l2_dirty       (l2_dirty),
    .l2_hit         (l2_hit),
    .l2_state       (l2_state),
    .l2_error       (l2_error),
    .copy_data      (copy_data)
  );

endmodule
