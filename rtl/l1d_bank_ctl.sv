// Pipeline control and sequencer of a bank.
module l1d_bank_ctl
  import l1d_pkg::*;
#(
  parameter int CONTEXTS = SPEC_CONTEXTS
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // STAGE 1
  input  logic                     s1_valid,
  input  logic [1:0]               s1_op,
  input  logic [1:0]               s1_src,
  input  logic [4:0]               s1_set,
  input  logic                     s1_half,
  input  logic [29:0]              s1_tag,
  input  logic [1:0]               s1_ctx,
  input  logic                     s1_spec,
  input  logic                     s1_nsro,
  input  logic [1:0]               s1_state,
  input  logic [31:0]              s1_be,

  // GANG AND CONFIGURATION
  input  logic                     gang_valid,
  input  logic [1:0]               gang_op,
  input  logic [1:0]               gang_ctx,
  input  logic [15:0]              swar,
  input  logic [15:0]              cwar,

  // WAY SELECT
  output logic [29:0]              compare_tag,
  output logic [1:0]               lookup_ctx,
  output logic                     lookup_nsro,
  input  logic [7:0]               select_d,
  input  logic [7:0]               select_q,
  input  logic [7:0]               tag_hit_q,
  input  logic                     conflict_q,
  input  logic [7:0][1:0]          mesi_q,
  input  logic [7:0][6:0]          syndrome_q,

  // VERSION STORE
  output logic [4:0]               read_set,
  input  logic [7:0][1:0]          row2_state,
  input  logic [7:0][CONTEXTS-1:0] row2_read,
  input  logic [7:0]               row2_dirty,
  input  logic [7:0][1:0]          row3_state,
  input  logic [7:0][CONTEXTS-1:0] row3_read,
  output logic                     pipe_write,
  output logic [4:0]               pipe_set,
  output logic [7:0]               pipe_way,
  output logic [1:0]               pipe_ctx,
  output logic                     pipe_set_read,
  output logic                     pipe_set_dirty,
  output logic                     seq_write,
  output logic [4:0]               seq_set,
  output logic [7:0]               seq_mask,
  output logic                     seq_state_en,
  output logic [7:0][1:0]          seq_state,
  output logic                     seq_read_en,
  output logic [CONTEXTS-1:0]      seq_read,
  output logic                     seq_dirty_en,
  output logic                     seq_dirty,

  // REPLACEMENT
  output logic                     pipe_touch,
  output logic                     seq_touch,
  output logic [7:0]               seq_touch_way,
  output logic [7:0]               candidates,
  input  logic [7:0]               choice,

  // TAG ARRAY
  output logic [7:0]               tag_ce,
  output logic [7:0]               tag_we,
  output logic [4:0]               tag_addr,
  output logic [29:0]              write_tag,
  output logic [1:0]               write_mesi,
  output logic [7:0]               fix_way,
  input  logic [29:0]              fixed_tag,
  input  logic [1:0]               fixed_mesi,

  // DATA ARRAY
  output logic [7:0]               data_ce,
  output logic [7:0]               data_we,
  output logic [7:0][5:0]          data_addr,
  output logic                     load_stage2,
  output logic                     load_stage3,
  output logic                     write_full,
  output logic                     write_copy,
  output logic [7:0]               read_select,

  // OUTPUT REGISTER
  output logic                     rsp_valid_d,
  output logic [1:0]               rsp_src_d,
  output logic [2:0]               rsp_status_d,
  output logic                     rsp_conflict_d,
  output logic                     data_load,
  output logic                     alert_valid_d,
  output logic [3:0]               alert_ctx_d,
  output logic                     sig_valid_d,
  output logic [34:0]              sig_line_d,
  output logic [3:0]               sig_ctx_d,
  output logic [1:0]               ecc_error_d,
  output logic [34:0]              ecc_line_d,
  output logic                     l2_valid_d,
  output logic                     l2_beat_d,
  output logic [34:0]              l2_line_d,
  output logic                     l2_dirty_d,
  output logic                     l2_hit_d,
  output logic [1:0]               l2_state_d,
  output logic                     l2_error_d,

  // PINS
  output logic                     req_ready,
  output logic                     busy,
  output logic                     l2_req,
  output logic                     l2_chan,
  input  logic                     l2_grant
);

  typedef enum logic [4:0] {
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_ECC_READ,
    SEQ_ECC_WAIT,
    SEQ_ECC_FIX,
    SEQ_ECC_SCRUB,
    SEQ_PROBE_WAIT,
    SEQ_PROBE_LOOK,
    SEQ_PROBE_UPDATE,
    SEQ_FILL_PLAN,
    SEQ_FILL_W0,
    SEQ_FILL_W1,
    SEQ_VC_PLAN_C,
    SEQ_VC_PLAN_S,
    SEQ_VC_COPY_R0,
    SEQ_VC_COPY_R1,
    SEQ_VC_COPY_W0,
    SEQ_VC_COPY_W1,
    SEQ_VIC_NEXT,
    SEQ_VIC_START,
    SEQ_VIC_READ,
    SEQ_VIC_CAPTURE,
    SEQ_VIC_COMPARE,
    SEQ_VIC_PAIR,
    SEQ_VIC_EVICT,
    SEQ_VIC_INVAL,
    SEQ_L2_REQ,
    SEQ_BEAT0,
    SEQ_BEAT1,
    SEQ_BEAT2
  } seq_step_t;

  typedef enum logic [1:0] {
    KIND_ECC,
    KIND_PROBE,
    KIND_FILL,
    KIND_VCREATE
  } seq_kind_t;

  // HELPERS
  function automatic logic [7:0] lowest(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  function automatic logic [1:0] way_owner(input logic [15:0] war, input logic [7:0] way);
    logic [1:0] owner;
    owner = '0;
    for (int w = 0; w < 8; w++) begin
      owner |= war[2*w +: 2] & {2{way[w]}};
    end
    return owner;
  endfunction

  function automatic logic [7:0] owned_ways(input logic [15:0] war, input logic [1:0] ctx);
    logic [7:0] ways;
    for (int w = 0; w < 8; w++) begin
      ways[w] = war[2*w +: 2] == ctx;
    end
    return ways;
  endfunction

  function automatic logic [3:0] ctx_bit(input logic [1:0] ctx);
    return 4'b1 << ctx;
  endfunction

  function automatic logic [3:0] widen(input logic [CONTEXTS-1:0] bits);
    logic [3:0] result;
    result = '0;
    result[CONTEXTS-1:0] = bits;
    return result;
  endfunction

  // Syndrome codes 0 to 45 with odd parity name one bit; 46 to 63 name none.
  function automatic logic is_correctable(input logic [6:0] syndrome);
    return syndrome[6] && (syndrome[5:0] <= 6'd45);
  endfunction

  function automatic logic is_uncorrectable(input logic [6:0] syndrome);
    return (!syndrome[6] && (syndrome[5:0] != 6'd0)) || (syndrome[6] && (syndrome[5:0] > 6'd45));
  endfunction

  // STAGE REGISTERS
  logic        s1_flush;
  logic        s2_valid;
  logic        s2_flush;
  logic [1:0]  s2_op;
  logic [1:0]  s2_src;
  logic [4:0]  s2_set;
  logic        s2_half;
  logic [29:0] s2_tag;
  logic [1:0]  s2_ctx;
  logic        s2_spec;
  logic        s2_nsro;
  logic [1:0]  s2_state;
  logic        s2_full;
  logic        s3_valid;
  logic        s3_flush;
  logic [1:0]  s3_op;
  logic [1:0]  s3_src;
  logic [4:0]  s3_set;
  logic        s3_half;
  logic [29:0] s3_tag;
  logic [1:0]  s3_ctx;
  logic        s3_spec;
  logic        s3_nsro;
  logic [1:0]  s3_state;
  logic        s3_data_conflict;
  logic        s3_gang_late;

  // SEQUENCER REGISTERS
  seq_step_t          step;
  seq_kind_t          kind;
  logic [4:0]         line_set;
  logic [29:0]        line_tag;
  logic [29:0]        victim_tag;      // also the compare tag while a sequence runs
  logic [1:0]         line_ctx;
  logic [1:0]         fill_state;
  logic               probe_share;
  logic               fill_update;
  logic [7:0]         line_way;
  logic [1:0]         line_mesi;
  logic [7:0]         victim_way;
  logic [7:0]         target_c;
  logic [7:0]         target_s;
  logic               second_victim;
  logic [1:0]         victim_state;
  logic [1:0]         victim_mesi;
  logic [CONTEXTS-1:0] victim_read;
  logic               victim_dirty;
  logic [7:0]         probe_lines;
  logic [7:0]         probe_pair;
  logic [3:0]         probe_alert;
  logic [CONTEXTS-1:0] probe_sig;
  logic               answer_chan;
  logic               answer_dirty;
  logic               answer_hit;
  logic [1:0]         answer_state;
  logic               answer_error;
  logic               scrub_valid;
  logic [4:0]         scrub_set;
  logic [7:0]         scrub_way;
  logic               ready_q;
  logic               grant_q;

  seq_step_t          step_next;
  seq_kind_t          kind_next;
  logic [4:0]         line_set_next;
  logic [29:0]        line_tag_next;
  logic [29:0]        victim_tag_next;
  logic [1:0]         line_ctx_next;
  logic [1:0]         fill_state_next;
  logic               probe_share_next;
  logic               fill_update_next;
  logic [7:0]         line_way_next;
  logic [1:0]         line_mesi_next;
  logic [7:0]         victim_way_next;
  logic [7:0]         target_c_next;
  logic [7:0]         target_s_next;
  logic               second_victim_next;
  logic [1:0]         victim_state_next;
  logic [1:0]         victim_mesi_next;
  logic [CONTEXTS-1:0] victim_read_next;
  logic               victim_dirty_next;
  logic [7:0]         probe_lines_next;
  logic [7:0]         probe_pair_next;
  logic [3:0]         probe_alert_next;
  logic [CONTEXTS-1:0] probe_sig_next;
  logic               answer_chan_next;
  logic               answer_dirty_next;
  logic               answer_hit_next;
  logic [1:0]         answer_state_next;
  logic               answer_error_next;
  logic               scrub_valid_next;
  logic [4:0]         scrub_set_next;
  logic [7:0]         scrub_way_next;

  logic               seq_active;       // registered copy of step != SEQ_IDLE
  logic               l2_wait_q;        // registered copy of step == SEQ_L2_REQ
  logic               l2_chan_q;        // pin copy of answer_chan
  logic               seq_start;
  logic               busy_q;

  // STAGE 1 DECODE
  logic s1_fill0;
  logic s1_fill1;
  logic s2_fill0;
  logic s3_fill0;
  logic s3_fill1;

  assign s1_fill0 = s1_valid && (s1_op == OP_FILL) && !s1_half;
  assign s1_fill1 = s1_valid && (s1_op == OP_FILL) && s1_half;
  assign s2_fill0 = s2_valid && (s2_op == OP_FILL) && !s2_half;
  assign s3_fill0 = s3_valid && (s3_op == OP_FILL) && !s3_half;
  assign s3_fill1 = s3_valid && (s3_op == OP_FILL) && s3_half;


  // LOOKUP AT STAGE 2
  // While a sequence runs, the compare and the row read serve it, and the requests
  // still in the pipeline are answered retry.
  assign compare_tag = seq_active ? victim_tag : s2_tag;
  assign lookup_ctx = s2_ctx;
  assign lookup_nsro = s2_nsro || (s2_op == OP_PROBE);
  assign read_set = seq_active ? line_set : s1_set;

  // ERRORS, HIT AND PRESENCE AT STAGE 3
  logic [7:0]          syndrome_corr;
  logic [7:0]          syndrome_uncorr;
  logic [7:0]          valid3;
  logic [7:0]          valid2;
  logic [7:0]          corr3;
  logic [7:0]          uncorr3;
  logic                any_error3;
  logic                hit3;
  logic [1:0]          hit_state3;
  logic [1:0]          hit_mesi3;
  logic [CONTEXTS-1:0] hit_read3;
  logic [7:0]          present_n3;
  logic                present_cs3;

  always_comb begin
    hit_state3 = '0;
    hit_mesi3 = '0;
    hit_read3 = '0;
    for (int w = 0; w < 8; w++) begin
      syndrome_corr[w] = is_correctable(syndrome_q[w]);
      syndrome_uncorr[w] = is_uncorrectable(syndrome_q[w]);
      valid3[w] = row3_state[w] != VS_I;
      valid2[w] = row2_state[w] != VS_I;
      present_n3[w] = tag_hit_q[w] && (row3_state[w] == VS_N);
      hit_state3 |= row3_state[w] & {2{select_q[w]}};
      hit_mesi3 |= mesi_q[w] & {2{select_q[w]}};
      hit_read3 |= row3_read[w] & {CONTEXTS{select_q[w]}};
    end
  end

  // Only valid ways are checked, because the tag words of invalid ways are never
  // written after reset.
  assign corr3 = syndrome_corr & valid3;
  assign uncorr3 = syndrome_uncorr & valid3;
  assign any_error3 = |(corr3 | uncorr3);
  assign hit3 = |select_q;

  always_comb begin
    present_cs3 = 1'b0;
    for (int w = 0; w < 8; w++) begin
      present_cs3 |= tag_hit_q[w] && (row3_state[w] == VS_C || row3_state[w] == VS_S);
    end
  end

  // OUTCOME AT STAGE 3
  logic s3_lookup;
  logic live;
  logic is_load;
  logic is_store;
  logic is_fill;
  logic is_probe;
  logic store_cand;
  logic store_write;
  logic load_hit;
  logic start_ecc;
  logic start_probe;
  logic start_fill;
  logic start_vcreate;
  logic [2:0] status;

  assign s3_lookup = s3_valid && !s3_fill1;
  assign live = s3_lookup && !s3_flush && !s3_data_conflict;
  assign is_load = s3_op == OP_LOAD;
  assign is_store = s3_op == OP_STORE;
  assign is_fill = s3_op == OP_FILL;
  assign is_probe = s3_op == OP_PROBE;

  assign store_cand = live && is_store && hit3
                      && (((hit_state3 == VS_N) && (hit_mesi3 != MESI_S) && !s3_spec)
                          || ((hit_state3 == VS_S) && s3_spec));
  assign store_write = store_cand && !any_error3;
  assign load_hit = live && is_load && hit3 && !any_error3;

  assign start_ecc = live && (((is_load || is_store || is_fill) && any_error3)
                              || (is_probe && (|corr3) && !(|uncorr3)));
  assign start_probe = live && is_probe && !((|corr3) && !(|uncorr3));
  assign start_fill = live && is_fill && !any_error3 && !(present_cs3 && !(|present_n3));
  assign start_vcreate = live && is_store && hit3 && !any_error3 && (hit_state3 == VS_N)
                         && (hit_mesi3 != MESI_S) && s3_spec;
  assign seq_start = start_ecc || start_probe || start_fill || start_vcreate;

  always_comb begin
    status = RSP_RETRY;
    if (live) begin
      if (is_load || is_store) begin
        if (|uncorr3) begin
          status = RSP_ERROR;
        end else if (|corr3) begin
          status = RSP_RETRY;
        end else if (!hit3) begin
          status = RSP_MISS;
        end else if (is_load) begin
          status = RSP_DONE;
        end else if (hit_state3 == VS_N) begin
          status = (hit_mesi3 == MESI_S) ? RSP_MISS : (s3_spec ? RSP_RETRY : RSP_DONE);
        end else if (hit_state3 == VS_S) begin
          status = s3_spec ? RSP_DONE : RSP_CONFLICT;
        end else begin
          status = RSP_CONFLICT;
        end
      end else if (is_fill) begin
        status = any_error3 ? RSP_RETRY : RSP_DONE;
      end else begin
        status = ((|corr3) && !(|uncorr3)) ? RSP_RETRY : RSP_DONE;
      end
    end
  end

  // PIPELINE WRITES AT EDGE 4
  logic [7:0] store_way;
  logic [3:0] store_alert;

  assign store_way = select_q & {8{store_write}};
  assign pipe_set_read = load_hit && s3_spec && !s3_gang_late;
  assign pipe_set_dirty = store_write;
  assign pipe_write = pipe_set_read || pipe_set_dirty;
  assign pipe_set = s3_set;
  assign pipe_way = select_q;
  assign pipe_ctx = s3_ctx;
  assign pipe_touch = load_hit || store_write;
  assign store_alert = store_write ? (widen(hit_read3) & ~ctx_bit(s3_ctx)) : 4'b0;

  // STAGE ADVANCE
  logic gang_apply;
  logic freeze;
  logic read_need;
  logic seq_shift;

  assign gang_apply = gang_valid && (gang_op != GANG_CONFIG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_flush <= 1'b0;
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
      s3_valid <= 1'b0;
      s3_flush <= 1'b0;
      s3_data_conflict <= 1'b0;
      s3_gang_late <= 1'b0;
    end else begin
      s1_flush <= seq_start || seq_active;
      s2_valid <= s1_valid;
      s2_flush <= s1_flush || seq_start;
      s3_valid <= s2_valid;
      s3_flush <= s2_flush || seq_start;
      // A full store reads nothing at edge 3, so it follows a store to its line at full rate.
      s3_data_conflict <= read_need && (|(select_d & select_q & {8{store_cand}}));
      s3_gang_late <= gang_apply && (s2_ctx == gang_ctx);
    end
    s2_op <= s1_op;
    s2_src <= s1_src;
    s2_set <= s1_set;
    s2_half <= s1_half;
    s2_tag <= s1_tag;
    s2_ctx <= s1_ctx;
    s2_spec <= s1_spec;
    s2_nsro <= s1_nsro;
    s2_state <= s1_state;
    s2_full <= &s1_be;
    s3_op <= s2_op;
    s3_src <= s2_src;
    s3_set <= s2_set;
    s3_half <= s2_half;
    s3_tag <= s2_tag;
    s3_ctx <= s2_ctx;
    s3_spec <= s2_spec;
    s3_nsro <= s2_nsro;
    s3_state <= s2_state;
  end

  // DATA STAGES
  // A fill keeps beat 0 in stage 3 and beat 1 in stage 2 until the sequencer writes them.
  assign freeze = seq_active || s3_fill0;
  assign load_stage2 = s1_valid && (s1_op == OP_STORE || s1_op == OP_FILL) && !freeze;
  assign load_stage3 = (s2_valid && (s2_op == OP_STORE || s2_op == OP_FILL) && !freeze) || seq_shift;
  assign read_need = s2_valid && !s2_flush && (s2_op == OP_LOAD || (s2_op == OP_STORE && !s2_full));

  // SEQUENCER
  logic [7:0]          seq_tag_ce;
  logic [7:0]          seq_tag_we;
  logic [7:0]          seq_data_ce;
  logic [7:0]          seq_data_we;
  logic                seq_half;
  logic                seq_copy;
  logic [7:0]          seq_read_select;
  logic                seq_data_load;
  logic [3:0]          seq_alert;
  logic                seq_sig;
  logic [CONTEXTS-1:0] seq_sig_ctx;
  logic [7:0]          uncorr2;
  logic [7:0]          corr2;
  logic [7:0]          answer_way;

  assign uncorr2 = syndrome_uncorr & valid2;
  assign corr2 = syndrome_corr & valid2;
  assign answer_way = (kind == KIND_PROBE) ? line_way : victim_way;

  always_comb begin
    logic [7:0]          ways_c;
    logic [7:0]          ways_s;
    logic [7:0]          lines;
    logic [7:0]          hit_way;
    logic [7:0]          pair_s;
    logic [7:0]          partner;
    logic [3:0]          pair_alert;
    logic [CONTEXTS-1:0] line_read;
    logic [1:0]          owner;
    logic                victim_valid;
    logic                need_c;
    logic                need_s;
    seq_step_t           victim_return;

    lines = '0;
    hit_way = '0;
    pair_s = '0;
    partner = '0;
    pair_alert = '0;
    owner = '0;

    // Registers hold by default.
    step_next = step;
    kind_next = kind;
    line_set_next = line_set;
    line_tag_next = line_tag;
    victim_tag_next = victim_tag;
    line_ctx_next = line_ctx;
    fill_state_next = fill_state;
    probe_share_next = probe_share;
    fill_update_next = fill_update;
    line_way_next = line_way;
    line_mesi_next = line_mesi;
    victim_way_next = victim_way;
    target_c_next = target_c;
    target_s_next = target_s;
    second_victim_next = second_victim;
    victim_state_next = victim_state;
    victim_mesi_next = victim_mesi;
    victim_read_next = victim_read;
    victim_dirty_next = victim_dirty;
    probe_lines_next = probe_lines;
    probe_pair_next = probe_pair;
    probe_alert_next = probe_alert;
    probe_sig_next = probe_sig;
    answer_chan_next = answer_chan;
    answer_dirty_next = answer_dirty;
    answer_hit_next = answer_hit;
    answer_state_next = answer_state;
    answer_error_next = answer_error;
    scrub_valid_next = scrub_valid;
    scrub_set_next = scrub_set;
    scrub_way_next = scrub_way;

    // Outputs are idle by default.
    seq_tag_ce = '0;
    seq_tag_we = '0;
    write_tag = line_tag;
    write_mesi = line_mesi;
    seq_data_ce = '0;
    seq_data_we = '0;
    seq_half = 1'b0;
    seq_copy = 1'b0;
    seq_shift = 1'b0;
    seq_data_load = 1'b0;
    seq_write = 1'b0;
    seq_mask = '0;
    seq_state_en = 1'b0;
    seq_state = {8{VS_I}};
    seq_read_en = 1'b0;
    seq_read = '0;
    seq_dirty_en = 1'b0;
    seq_dirty = 1'b0;
    seq_touch = 1'b0;
    seq_alert = '0;
    seq_sig = 1'b0;
    seq_sig_ctx = victim_read;
    ecc_error_d = '0;
    ecc_line_d = {fixed_tag, line_set};
    l2_valid_d = 1'b0;
    l2_beat_d = 1'b0;

    // Where a victim sequence returns to.
    victim_return = SEQ_IDLE;
    if (kind == KIND_FILL) begin
      victim_return = SEQ_FILL_W0;
    end else if (kind == KIND_VCREATE) begin
      victim_return = second_victim ? SEQ_VC_COPY_R0 : SEQ_VIC_NEXT;
    end

    victim_valid = 1'b0;
    for (int w = 0; w < 8; w++) begin
      victim_valid |= victim_way[w] && valid2[w];
    end

    line_read = '0;
    for (int w = 0; w < 8; w++) begin
      line_read |= row2_read[w] & {CONTEXTS{line_way[w]}};
    end

    ways_c = owned_ways(cwar, line_ctx);
    ways_s = owned_ways(swar, line_ctx);
    need_c = !(|(ways_c & line_way));
    need_s = !(|(ways_s & line_way));

    case (step)
      SEQ_IDLE: begin
        if (seq_start) begin
          if (start_ecc) begin
            kind_next = KIND_ECC;
          end else if (start_probe) begin
            kind_next = KIND_PROBE;
          end else if (start_fill) begin
            kind_next = KIND_FILL;
          end else begin
            kind_next = KIND_VCREATE;
          end
          line_set_next = s3_set;
          line_tag_next = s3_tag;
          victim_tag_next = s3_tag;
          line_ctx_next = s3_ctx;
          fill_state_next = s3_state;
          probe_share_next = s3_nsro;
          fill_update_next = |present_n3;
          line_way_next = is_fill ? present_n3 : select_q;
          line_mesi_next = hit_mesi3;
          answer_error_next = 1'b0;
          step_next = SEQ_DRAIN;
        end
      end

      SEQ_DRAIN: begin
        if (!s1_valid && !s2_valid && !s3_valid) begin
          if (kind == KIND_ECC || kind == KIND_PROBE) begin
            step_next = SEQ_ECC_READ;
          end else if (kind == KIND_FILL) begin
            step_next = SEQ_FILL_PLAN;
          end else begin
            step_next = SEQ_VC_PLAN_C;
          end
        end
      end

      // ECC CHECK, SCRUB AND INVALIDATION
      SEQ_ECC_READ: begin
        seq_tag_ce = 8'hFF;
        step_next = SEQ_ECC_WAIT;
      end

      SEQ_ECC_WAIT: begin
        step_next = SEQ_ECC_FIX;
      end

      SEQ_ECC_FIX: begin
        if (|uncorr2) begin
          seq_write = 1'b1;
          seq_mask = uncorr2;
          seq_state_en = 1'b1;
          seq_read_en = 1'b1;
          seq_dirty_en = 1'b1;
          ecc_error_d = 2'b10;
          answer_error_next = 1'b1;
          step_next = (kind == KIND_PROBE) ? SEQ_PROBE_WAIT : SEQ_IDLE;
        end else if ((|corr2) && kind != KIND_PROBE) begin
          ecc_error_d = 2'b01;
          if (scrub_valid && scrub_set == line_set && scrub_way == lowest(corr2)) begin
            // The same word failed after its scrub: the line leaves the cache.
            scrub_valid_next = 1'b0;
            victim_way_next = lowest(corr2);
            step_next = SEQ_VIC_START;
          end else begin
            victim_way_next = lowest(corr2);
            victim_tag_next = fixed_tag;
            victim_mesi_next = fixed_mesi;
            scrub_valid_next = 1'b1;
            scrub_set_next = line_set;
            scrub_way_next = lowest(corr2);
            step_next = SEQ_ECC_SCRUB;
          end
        end else begin
          step_next = (kind == KIND_PROBE) ? SEQ_PROBE_WAIT : SEQ_IDLE;
        end
      end

      // The scrubbed set is checked again at once. A stuck bit then invalidates its line
      // in this sequence, so the access that met it is not retried a second time.
      SEQ_ECC_SCRUB: begin
        seq_tag_ce = victim_way;
        seq_tag_we = victim_way;
        write_tag = victim_tag;
        write_mesi = victim_mesi;
        step_next = SEQ_ECC_READ;
      end

      SEQ_PROBE_WAIT: begin
        step_next = SEQ_PROBE_LOOK;
      end

      // PROBE
      SEQ_PROBE_LOOK: begin
        lines = tag_hit_q & valid2;
        hit_way = '0;
        pair_s = '0;
        for (int w = 0; w < 8; w++) begin
          hit_way[w] = lines[w] && (row2_state[w] == VS_N || row2_state[w] == VS_C);
          pair_s[w] = lines[w] && (row2_state[w] == VS_S);
        end
        pair_alert = '0;
        if (|pair_s) begin
          pair_alert |= ctx_bit(way_owner(swar, pair_s));
        end
        for (int w = 0; w < 8; w++) begin
          if (hit_way[w] && row2_state[w] == VS_C) begin
            pair_alert |= ctx_bit(cwar[2*w +: 2]);
          end
        end
        probe_sig_next = '0;
        for (int w = 0; w < 8; w++) begin
          if (lines[w]) begin
            probe_sig_next |= row2_read[w];
          end
        end
        probe_lines_next = lines;
        probe_pair_next = pair_s;
        line_way_next = hit_way;
        probe_alert_next = probe_share ? pair_alert : (pair_alert | widen(probe_sig_next));
        if (probe_share) begin
          probe_sig_next = '0;
        end
        answer_chan_next = CHAN_PROBE;
        answer_hit_next = |hit_way;
        answer_state_next = MESI_I;
        answer_dirty_next = 1'b0;
        for (int w = 0; w < 8; w++) begin
          if (hit_way[w]) begin
            answer_state_next = row2_dirty[w] ? MESI_M : mesi_q[w];
            answer_dirty_next = row2_dirty[w] || (mesi_q[w] == MESI_M);
          end
        end
        step_next = SEQ_L2_REQ;
      end

      SEQ_PROBE_UPDATE: begin
        seq_write = 1'b1;
        seq_state_en = 1'b1;
        seq_dirty_en = 1'b1;
        seq_alert = probe_alert;
        if (!probe_share) begin
          seq_mask = probe_lines;
          seq_read_en = 1'b1;
          seq_sig = |probe_sig;
          seq_sig_ctx = probe_sig;
        end else begin
          // A share probe restores a pair and leaves the line clean in MESI S.
          seq_mask = line_way | probe_pair;
          for (int w = 0; w < 8; w++) begin
            seq_state[w] = line_way[w] ? VS_N : VS_I;
          end
          seq_tag_ce = line_way;
          seq_tag_we = line_way;
          write_mesi = MESI_S;
        end
        step_next = SEQ_IDLE;
      end

      // FILL
      SEQ_FILL_PLAN: begin
        if (fill_update) begin
          victim_way_next = line_way;
          step_next = SEQ_FILL_W0;
        end else begin
          victim_way_next = choice;
          step_next = SEQ_VIC_START;
        end
      end

      SEQ_FILL_W0: begin
        seq_data_ce = victim_way;
        seq_data_we = victim_way;
        seq_shift = 1'b1;
        seq_tag_ce = victim_way;
        seq_tag_we = victim_way;
        write_mesi = (fill_state == MESI_M) ? MESI_E : fill_state;
        step_next = SEQ_FILL_W1;
      end

      SEQ_FILL_W1: begin
        seq_data_ce = victim_way;
        seq_data_we = victim_way;
        seq_half = 1'b1;
        seq_write = 1'b1;
        seq_mask = victim_way;
        seq_state_en = 1'b1;
        seq_state = {8{VS_N}};
        seq_read_en = !fill_update;
        seq_dirty_en = 1'b1;
        seq_dirty = fill_state == MESI_M;
        seq_touch = 1'b1;
        step_next = SEQ_IDLE;
      end

      // VERSION CREATION
      SEQ_VC_PLAN_C: begin
        target_c_next = need_c ? choice : 8'b0;
        step_next = SEQ_VC_PLAN_S;
      end

      SEQ_VC_PLAN_S: begin
        target_s_next = need_s ? choice : 8'b0;
        victim_way_next = target_c;
        second_victim_next = 1'b0;
        // A context without the ways it needs gets no copy; the store keeps retrying.
        if ((need_c && target_c == 8'b0) || (need_s && choice == 8'b0) || (!need_c && !need_s)) begin
          step_next = SEQ_IDLE;
        end else begin
          step_next = SEQ_VIC_START;
        end
      end

      SEQ_VC_COPY_R0: begin
        seq_data_ce = line_way;
        step_next = SEQ_VC_COPY_R1;
      end

      SEQ_VC_COPY_R1: begin
        seq_data_ce = line_way;
        seq_half = 1'b1;
        seq_data_load = 1'b1;
        step_next = SEQ_VC_COPY_W0;
      end

      SEQ_VC_COPY_W0: begin
        seq_data_ce = target_c | target_s;
        seq_data_we = target_c | target_s;
        seq_copy = 1'b1;
        seq_data_load = 1'b1;
        seq_tag_ce = target_c | target_s;
        seq_tag_we = target_c | target_s;
        step_next = SEQ_VC_COPY_W1;
      end

      SEQ_VC_COPY_W1: begin
        seq_data_ce = target_c | target_s;
        seq_data_we = target_c | target_s;
        seq_half = 1'b1;
        seq_copy = 1'b1;
        seq_write = 1'b1;
        seq_mask = target_c | target_s | line_way;
        seq_state_en = 1'b1;
        for (int w = 0; w < 8; w++) begin
          if (target_c[w]) begin
            seq_state[w] = VS_C;
          end else if (target_s[w]) begin
            seq_state[w] = VS_S;
          end else if (!need_c) begin
            seq_state[w] = VS_C;
          end else if (!need_s) begin
            seq_state[w] = VS_S;
          end else begin
            seq_state[w] = VS_I;
          end
        end
        seq_read_en = 1'b1;
        seq_read = line_read;
        seq_dirty_en = 1'b1;
        seq_dirty = |(row2_dirty & line_way);
        seq_alert = widen(line_read) & ~ctx_bit(line_ctx);
        step_next = SEQ_IDLE;
      end

      // VICTIM
      // The second victim of a version creation waits here for the write of the first.
      SEQ_VIC_NEXT: begin
        victim_way_next = target_s;
        second_victim_next = 1'b1;
        step_next = SEQ_VIC_START;
      end

      SEQ_VIC_START: begin
        if (victim_valid) begin
          step_next = SEQ_VIC_READ;
        end else if (kind == KIND_VCREATE && !second_victim) begin
          victim_way_next = target_s;
          second_victim_next = 1'b1;
        end else begin
          step_next = victim_return;
        end
      end

      SEQ_VIC_READ: begin
        seq_tag_ce = 8'hFF;
        step_next = SEQ_VIC_CAPTURE;
      end

      SEQ_VIC_CAPTURE: begin
        victim_tag_next = fixed_tag;
        victim_mesi_next = fixed_mesi;
        victim_state_next = '0;
        victim_read_next = '0;
        victim_dirty_next = 1'b0;
        for (int w = 0; w < 8; w++) begin
          if (victim_way[w]) begin
            victim_state_next = row2_state[w];
            victim_read_next = row2_read[w];
            victim_dirty_next = row2_dirty[w];
          end
        end
        step_next = SEQ_VIC_COMPARE;
      end

      SEQ_VIC_COMPARE: begin
        step_next = SEQ_VIC_PAIR;
      end

      SEQ_VIC_PAIR: begin
        if (victim_state == VS_S || victim_state == VS_C) begin
          // The victim ends its pair as a restore and alerts the pair's context.
          owner = (victim_state == VS_S) ? way_owner(swar, victim_way) : way_owner(cwar, victim_way);
          partner = '0;
          for (int w = 0; w < 8; w++) begin
            if (victim_state == VS_S) begin
              partner[w] = tag_hit_q[w] && row2_state[w] == VS_C && cwar[2*w +: 2] == owner;
            end else begin
              partner[w] = tag_hit_q[w] && row2_state[w] == VS_S && swar[2*w +: 2] == owner;
            end
          end
          seq_write = 1'b1;
          seq_mask = partner | victim_way;
          seq_state_en = 1'b1;
          for (int w = 0; w < 8; w++) begin
            if (victim_state == VS_S) begin
              seq_state[w] = victim_way[w] ? VS_I : VS_N;
            end else begin
              seq_state[w] = victim_way[w] ? VS_N : VS_I;
            end
          end
          seq_alert = ctx_bit(owner);
        end
        if (victim_state == VS_S) begin
          seq_sig = |victim_read;
          step_next = victim_return;
        end else begin
          step_next = SEQ_VIC_EVICT;
        end
      end

      SEQ_VIC_EVICT: begin
        seq_sig = |victim_read;
        answer_chan_next = CHAN_EVICT;
        answer_dirty_next = victim_dirty || (victim_mesi == MESI_M);
        answer_hit_next = 1'b0;
        answer_state_next = victim_mesi;
        answer_error_next = 1'b0;
        // A clean line in S leaves silently.
        if (victim_dirty || victim_mesi != MESI_S) begin
          step_next = SEQ_L2_REQ;
        end else begin
          step_next = SEQ_VIC_INVAL;
        end
      end

      SEQ_VIC_INVAL: begin
        seq_write = 1'b1;
        seq_mask = victim_way;
        seq_state_en = 1'b1;
        seq_read_en = 1'b1;
        seq_dirty_en = 1'b1;
        step_next = victim_return;
      end

      // L2 CHANNEL
      SEQ_L2_REQ: begin
        if (grant_q) begin
          step_next = SEQ_BEAT0;
        end
      end

      SEQ_BEAT0: begin
        seq_data_ce = answer_way;
        step_next = SEQ_BEAT1;
      end

      SEQ_BEAT1: begin
        seq_data_ce = answer_way;
        seq_half = 1'b1;
        seq_data_load = 1'b1;
        l2_valid_d = 1'b1;
        step_next = SEQ_BEAT2;
      end

      SEQ_BEAT2: begin
        seq_data_load = 1'b1;
        l2_valid_d = 1'b1;
        l2_beat_d = 1'b1;
        step_next = (kind == KIND_PROBE) ? SEQ_PROBE_UPDATE : SEQ_VIC_INVAL;
      end

      default: begin
        step_next = SEQ_IDLE;
      end
    endcase
  end

  // VICTIM CHOICE AND CORRECTOR SELECT
  // Kept apart from the step logic, which reads their results.
  always_comb begin
    logic [7:0] ways;
    logic [7:0] normal;
    candidates = '0;
    for (int w = 0; w < 8; w++) begin
      normal[w] = row2_state[w] == VS_N;
    end
    ways = '0;
    if (step == SEQ_VC_PLAN_C) begin
      ways = owned_ways(cwar, line_ctx) & ~line_way;
    end else if (step == SEQ_VC_PLAN_S) begin
      ways = owned_ways(swar, line_ctx) & ~line_way;
    end
    if (step == SEQ_FILL_PLAN) begin
      candidates = (|(~valid2)) ? ~valid2 : ((|normal) ? normal : 8'hFF);
    end else begin
      candidates = (|(ways & ~valid2)) ? (ways & ~valid2) : ways;
    end
  end

  always_comb begin
    fix_way = victim_way;
    if (step == SEQ_ECC_FIX) begin
      fix_way = (|uncorr2) ? lowest(uncorr2) : lowest(corr2);
    end
  end

  // SEQUENCER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= SEQ_IDLE;
      scrub_valid <= 1'b0;
      answer_chan <= CHAN_EVICT;
      ready_q <= 1'b0;
      grant_q <= 1'b0;
      seq_active <= 1'b0;
      busy_q <= 1'b0;
      l2_wait_q <= 1'b0;
      l2_chan_q <= CHAN_EVICT;
    end else begin
      grant_q <= l2_grant;
      seq_active <= step_next != SEQ_IDLE;
      l2_wait_q <= step_next == SEQ_L2_REQ;
      l2_chan_q <= answer_chan_next;
      busy_q <= (step_next != SEQ_IDLE)
                || (s1_valid && s1_op != OP_LOAD)
                || (s2_valid && s2_op != OP_LOAD);
      step <= step_next;
      scrub_valid <= scrub_valid_next;
      answer_chan <= answer_chan_next;
      ready_q <= !s1_fill0 && !s2_fill0 && !seq_start && (step_next == SEQ_IDLE);
    end
    kind <= kind_next;
    line_set <= line_set_next;
    line_tag <= line_tag_next;
    victim_tag <= victim_tag_next;
    line_ctx <= line_ctx_next;
    fill_state <= fill_state_next;
    probe_share <= probe_share_next;
    fill_update <= fill_update_next;
    line_way <= line_way_next;
    line_mesi <= line_mesi_next;
    victim_way <= victim_way_next;
    target_c <= target_c_next;
    target_s <= target_s_next;
    second_victim <= second_victim_next;
    victim_state <= victim_state_next;
    victim_mesi <= victim_mesi_next;
    victim_read <= victim_read_next;
    victim_dirty <= victim_dirty_next;
    probe_lines <= probe_lines_next;
    probe_pair <= probe_pair_next;
    probe_alert <= probe_alert_next;
    probe_sig <= probe_sig_next;
    answer_dirty <= answer_dirty_next;
    answer_hit <= answer_hit_next;
    answer_state <= answer_state_next;
    answer_error <= answer_error_next;
    scrub_set <= scrub_set_next;
    scrub_way <= scrub_way_next;
  end

  // SEQUENCER READ SELECT
  // Registered one step ahead, to keep the step decode off the path through the read mux
  // and the write merge into the data macros. Every step that reads follows the one
  // before it without a branch.
  always_ff @(posedge clk) begin
    case (step)
      SEQ_VC_COPY_R0, SEQ_VC_COPY_R1: seq_read_select <= line_way;
      SEQ_BEAT0, SEQ_BEAT1: seq_read_select <= answer_way;
      default: seq_read_select <= '0;
    endcase
  end

  // MACRO PORTS
  // A store writes its hit way at edge 4 and a read at edge 3 of the next request uses
  // the way select's D input, so one request's write and the next one's read meet on a
  // macro only when the next request is answered retry.
  assign tag_ce = seq_active ? seq_tag_ce : {8{s1_valid && !s1_fill1}};
  assign tag_we = seq_active ? seq_tag_we : 8'b0;
  assign tag_addr = seq_active ? line_set : s1_set;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (seq_active) begin
        data_ce[w] = seq_data_ce[w];
        data_we[w] = seq_data_we[w];
        data_addr[w] = {line_set, seq_half};
      end else begin
        data_ce[w] = store_way[w] || (select_d[w] && read_need);
        data_we[w] = store_way[w];
        data_addr[w] = store_way[w] ? {s3_set, s3_half} : {s2_set, s2_half};
      end
    end
  end

  assign write_full = seq_active;
  assign write_copy = seq_copy;
  assign read_select = seq_active ? seq_read_select : select_q;
  assign data_load = seq_data_load || (s3_valid && is_load);

  assign seq_set = line_set;
  assign seq_touch_way = victim_way;

  // RESPONSE AND EVENTS
  assign rsp_valid_d = s3_lookup;
  assign rsp_src_d = s3_src;
  assign rsp_status_d = status;
  assign rsp_conflict_d = load_hit && conflict_q;
  assign alert_ctx_d = store_alert | seq_alert;
  assign alert_valid_d = |alert_ctx_d;
  assign sig_valid_d = seq_sig;
  assign sig_ctx_d = widen(seq_sig_ctx);
  assign sig_line_d = (kind == KIND_PROBE) ? {line_tag, line_set} : {victim_tag, line_set};
  assign l2_line_d = (answer_chan == CHAN_PROBE) ? {line_tag, line_set} : {victim_tag, line_set};
  assign l2_dirty_d = answer_dirty;
  assign l2_hit_d = answer_hit;
  assign l2_state_d = answer_state;
  assign l2_error_d = answer_error;

  assign req_ready = ready_q;
  // Loads are left out of busy so that a stream of them cannot hold off a gang command.
  // A load that meets a tag error starts a sequence whose first state write comes five
  // edges later, after any gang command the top loaded while busy was low. A request is
  // counted from stage 2, one cycle after the top issued it.
  assign busy = busy_q;

  // The grant is registered at the pin, so the request is dropped in the cycle after it.
  // Both L2 outputs come from registers of their own at the pins, because answer_chan
  // also selects l2_line_d and the step decode is several gates deep.
  assign l2_req = l2_wait_q && !grant_q;
  assign l2_chan = l2_chan_q;

  // ASSERTIONS
  // Runs that start from a random state would trip these before the first reset. They
  // start one edge after the registered reset is first seen low, because an attempt at
  // that edge still samples the power-up state. Only the assertions read these flops.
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

  a_select_onehot: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (s3_lookup && !s3_flush) |-> $onehot0(select_q));
  a_one_sequence: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    seq_start |-> !seq_active);
  a_l2_beat_alone: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(l2_valid_d && rsp_valid_d));

endmodule
