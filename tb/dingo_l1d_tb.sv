`timescale 1ns/1ps

module dingo_l1d_tb;

  // ENCODINGS
  localparam logic [2:0] ST_DONE = 3'd0;
  localparam logic [2:0] ST_MISS = 3'd1;
  localparam logic [2:0] ST_RETRY = 3'd2;
  localparam logic [2:0] ST_CONFLICT = 3'd3;
  localparam logic [2:0] ST_FAILED = 3'd4;
  localparam logic [2:0] ST_ERROR = 3'd5;

  localparam logic [1:0] OP_STORE = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_RESTORE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SWAR = 12'h008;
  localparam logic [11:0] REG_CWAR = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERR_LO = 12'h014;
  localparam logic [11:0] REG_ERR_HI = 12'h018;
  localparam logic [11:0] REG_INJECT = 12'h01C;

  localparam int PORT_LD0 = 0;
  localparam int PORT_LD1 = 1;
  localparam int PORT_ST = 2;

  localparam int HIT_LIMIT_EDGE = 6;    // a load hit is valid no later than this edge after its accept
  localparam int ANSWER_EDGE = 6;       // a core answer without bank conflict is valid from this edge
  localparam int ALERT_WAIT = 300;       // cycles an expected alert may take, backpressure included
  localparam int STALE_MISS_WINDOW = 40; // a miss of a request accepted this soon after its fill is not refilled

  // RUN SETTINGS
  real    period_ns;
  string  test_name;
  int     seed;

  // CLOCKS
  logic clk;
  logic apb_pclk;

  // The high phase is rounded to the time precision and the low phase takes the rest,
  // so that the period stays exact (1.111 ns is 0.556 ns plus 0.555 ns).
  initial begin
    real high_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts at a fractional offset so that its edges drift against clk.
  initial begin
    apb_pclk = 1'b0;
    #3.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // DUT PORTS
  logic         rst_n;
  logic         apb_presetn;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         ld_req_valid [2];
  logic         ld_req_ready [2];
  logic [43:0]  ld_req_addr [2];
  logic [1:0]   ld_req_ctx [2];
  logic         ld_req_spec [2];
  logic         ld_req_nsro [2];
  logic         ld_rsp_valid [2];
  logic         ld_rsp_ready [2];
  logic [255:0] ld_rsp_data [2];
  logic [1:0]   ld_rsp_status [2];
  logic         ld_rsp_conflict [2];

  logic         st_req_valid;
  logic         st_req_ready;
  logic [1:0]   st_req_op;
  logic [43:0]  st_req_addr;
  logic [1:0]   st_req_ctx;
  logic         st_req_spec;
  logic [255:0] st_req_data;
  logic [31:0]  st_req_be;
  logic         st_rsp_valid;
  logic         st_rsp_ready;
  logic [2:0]   st_rsp_status;

  logic         spec_alert_valid;
  logic         spec_alert_ready;
  logic [3:0]   spec_alert_ctx;

  logic         fill_valid;
  logic         fill_ready;
  logic [43:0]  fill_addr;
  logic [1:0]   fill_state;
  logic [255:0] fill_data;
  logic         fill_beat;

  logic         evict_valid;
  logic         evict_ready;
  logic [43:0]  evict_addr;
  logic         evict_dirty;
  logic [255:0] evict_data;
  logic         evict_beat;

  logic         probe_req_valid;
  logic         probe_req_ready;
  logic [43:0]  probe_req_addr;
  logic         probe_req_op;
  logic         probe_rsp_valid;
  logic         probe_rsp_ready;
  logic [43:0]  probe_rsp_addr;
  logic         probe_rsp_hit;
  logic [1:0]   probe_rsp_state;
  logic         probe_rsp_error;
  logic [255:0] probe_rsp_data;
  logic         probe_rsp_beat;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  dingo_l1d dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .ld0_req_valid    (ld_req_valid[0]),
    .ld0_req_ready    (ld_req_ready[0]),
    .ld0_req_addr     (ld_req_addr[0]),
    .ld0_req_ctx      (ld_req_ctx[0]),
    .ld0_req_spec     (ld_req_spec[0]),
    .ld0_req_nsro     (ld_req_nsro[0]),
    .ld0_rsp_valid    (ld_rsp_valid[0]),
    .ld0_rsp_ready    (ld_rsp_ready[0]),
    .ld0_rsp_data     (ld_rsp_data[0]),
    .ld0_rsp_status   (ld_rsp_status[0]),
    .ld0_rsp_conflict (ld_rsp_conflict[0]),
    .ld1_req_valid    (ld_req_valid[1]),
    .ld1_req_ready    (ld_req_ready[1]),
    .ld1_req_addr     (ld_req_addr[1]),
    .ld1_req_ctx      (ld_req_ctx[1]),
    .ld1_req_spec     (ld_req_spec[1]),
    .ld1_req_nsro     (ld_req_nsro[1]),
    .ld1_rsp_valid    (ld_rsp_valid[1]),
    .ld1_rsp_ready    (ld_rsp_ready[1]),
    .ld1_rsp_data     (ld_rsp_data[1]),
    .ld1_rsp_status   (ld_rsp_status[1]),
    .ld1_rsp_conflict (ld_rsp_conflict[1]),
    .st_req_valid     (st_req_valid),
    .st_req_ready     (st_req_ready),
    .st_req_op        (st_req_op),
    .st_req_addr      (st_req_addr),
    .st_req_ctx       (st_req_ctx),
    .st_req_spec      (st_req_spec),
    .st_req_data      (st_req_data),
    .st_req_be        (st_req_be),
    .st_rsp_valid     (st_rsp_valid),
    .st_rsp_ready     (st_rsp_ready),
    .st_rsp_status    (st_rsp_status),
    .spec_alert_valid (spec_alert_valid),
    .spec_alert_ready (spec_alert_ready),
    .spec_alert_ctx   (spec_alert_ctx),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_addr        (fill_addr),
    .fill_state       (fill_state),
    .fill_data        (fill_data),
    .fill_beat        (fill_beat),
    .evict_valid      (evict_valid),
    .evict_ready      (evict_ready),
    .evict_addr       (evict_addr),
    .evict_dirty      (evict_dirty),
    .evict_data       (evict_data),
    .evict_beat       (evict_beat),
    .probe_req_valid  (probe_req_valid),
    .probe_req_ready  (probe_req_ready),
    .probe_req_addr   (probe_req_addr),
    .probe_req_op     (probe_req_op),
    .probe_rsp_valid  (probe_rsp_valid),
    .probe_rsp_ready  (probe_rsp_ready),
    .probe_rsp_addr   (probe_rsp_addr),
    .probe_rsp_hit    (probe_rsp_hit),
    .probe_rsp_state  (probe_rsp_state),
    .probe_rsp_error  (probe_rsp_error),
    .probe_rsp_data   (probe_rsp_data),
    .probe_rsp_beat   (probe_rsp_beat),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // REQUESTS AND RESULTS
  typedef struct {
    int           id;
    int           port;
    logic [1:0]   op;
    logic [43:0]  addr;
    logic [1:0]   ctx;
    logic         spec;
    logic         nsro;
    logic [255:0] data;
    logic [31:0]  be;
    bit           auto_retry;
    bit           auto_miss;
    bit           generated;    // made by the random generator
    bit           check_latency;
    longint       not_before;
    longint       accept;
    int           retries;
    int           misses;
  } req_t;

  typedef struct {
    bit           done;
    logic [2:0]   status;
    logic [255:0] data;
    logic         conflict;
    longint       accept;
    longint       answered;
    int           retries;
    int           misses;
    int           responses;
    logic [2:0]   first_status;
    longint       first_accept;
    longint       first_answered;
    longint       first_edge;   // edge after its accept from which the first answer was valid
    longint       last_edge;    // the same for the last answer
  } result_t;

  // Keyed by port number: a fixed array of queues loses elements on delete in Verilator.
  req_t    send_q [int][$];
  req_t    flight_q [int][$];
  result_t results [int];
  int      next_id;

  // REFERENCE STATE OF EACH LINE
  // A snapshot is taken after every store or gang operation that changes a line, stamped
  // with the accept cycle, so that a load is judged against the state its own accept saw.
  typedef struct {
    longint       stamp;
    longint       gang_end;     // nonzero: a gang operation, in effect from stamp to gang_end
    logic [511:0] committed;
    int           owner;        // context of the speculative version, -1 for none
    logic [511:0] spec;
    bit [3:0]     maybe;        // contexts that may hold a version pair without a done store
  } snap_t;

  typedef longint ctx_times_t [4];

  snap_t        history [logic [37:0]][$];
  logic [511:0] l2mem [logic [37:0]];
  ctx_times_t   read_at [logic [37:0]];

  typedef struct {
    req_t         req;
    logic [255:0] data;
    logic         conflict;
    longint       answered;
  } load_check_t;

  typedef struct {
    bit           is_probe;
    logic [37:0]  line;
    logic [511:0] data;
    bit           hit;
    logic [511:0] l2_after;
    longint       at;
  } line_check_t;

  load_check_t load_checks [$];
  line_check_t line_checks [$];

  // CONTEXT STATE
  bit     suspect [4];            // an alert came, so its speculative lines may be lost
  longint last_alert [4];
  longint alert_due [4];
  longint alert_cause [4];
  longint loss_at [4];
  longint epoch_start [4];        // accept cycle of the last answered gang operation
  longint failed_due [4];
  longint last_gang_answer [4];
  longint conflict_load_at [4];   // last speculative load of the context answered with conflict
  bit     gang_pending [4];        // posted and not answered
  bit     gang_sent [4];           // accepted and not answered
  int     alerts_seen [4];
  bit     alert_enabled;
  bit     sig_enabled;
  bit     alert_check_strict;     // alert ready never low, so a done commit after an alert is wrong
  logic [3:0] alert_log_mask [$];
  longint     alert_log_at [$];

  // L2 MODEL
  typedef struct {
    logic [37:0] line;
    logic [1:0]  state;
    int          gap;             // idle cycles between the beats, -1 for random
  } fill_t;

  typedef struct {
    int          id;
    logic [37:0] line;
    bit          op;
    bit          check;
    longint      not_before;
    longint      accept;
  } probe_t;

  typedef struct {
    bit           valid;
    bit           hit;
    logic [1:0]   state;
    bit           error;
    logic [511:0] data;
    longint       at;
  } probe_answer_t;

  fill_t         fill_q [$];
  bit            fill_queued [logic [37:0]];
  longint        fill_done_at [logic [37:0]];
  req_t          parked [logic [37:0]][$];
  fill_t         fill_cur;
  bit            fill_active;
  bit            fill_next_beat;
  longint        fill_beat0_at;     // accept cycle of the last beat 0
  longint        accept_since [4];  // first accept of ld0, ld1, st and fill beat 0 since cleared
  int            fill_gap_left;
  logic [511:0]  fill_line_data;
  int            fill_gap_max;
  int            fill_idle_pct;
  int            load_fill_state;   // -1 random, else the MESI state granted to a load miss

  probe_t        probe_q [$];
  probe_t        probe_out [logic [37:0]][$];
  probe_answer_t probe_answers [int];
  int            next_probe_id;
  bit            answer_mid;
  logic [43:0]   answer_addr0;
  bit            answer_hit0;
  logic [1:0]    answer_state0;
  bit            answer_error0;
  logic [255:0]  answer_data0;
  bit            probe_error_allowed;

  bit            evict_mid;
  logic [43:0]   evict_addr0;
  bit            evict_dirty0;
  logic [255:0]  evict_data0;
  longint        evict_seen_at [logic [37:0]];
  bit            evict_seen_dirty [logic [37:0]];
  int            evict_count;

  // DRIVEN VALUES AND HANDSHAKE SETTINGS
  int     req_idle_pct;
  int     ld_rsp_ready_pct;
  int     st_rsp_ready_pct;
  int     evict_ready_pct;
  int     probe_rsp_ready_pct;
  int     alert_ready_pct;
  bit     evict_hold;
  bit     error_status_allowed;

  // RANDOM TRAFFIC SETTINGS
  bit            rand_on;
  int            rand_ld_pct;
  int            rand_st_pct;
  int            rand_spec_pct;
  int            rand_probe_pct;
  int            rand_gang_per_mille;
  logic [37:0]   pool [$];
  int            ld_busy [logic [37:0]];
  int            st_busy [logic [37:0]];
  int            st_ctx_busy [4];
  bit            gang_inflight;

  // MONITORS
  longint cycle;
  bit     engine_seeded;
  bit     checks_on;
  int     reset_cycles;
  int     errors;
  int     responses_seen;
  longint last_progress;
  longint hit_latency_max;
  longint hit_valid_edge_max;     // edge from which a hit of a latency-checked load was valid
  longint gang_latency_max;
  longint ld_valid_since [2];
  longint st_valid_since;
  longint window_from;
  longint window_to;
  longint window_bytes;
  int     fill_gap_force;

  // Previous samples for the hold rule of the cache's own sources
  bit           prev_ld_stall [2];
  logic [258:0] prev_ld_payload [2];
  bit           prev_st_stall;
  logic [2:0]   prev_st_payload;
  bit           prev_evict_stall;
  logic [301:0] prev_evict_payload;
  bit           prev_answer_stall;
  logic [304:0] prev_answer_payload;
  bit           prev_alert_stall;
  logic [3:0]   prev_alert_payload;

  int     apb_waits_allowed;

  // Values for the next cycle, applied away from the clock edge
  bit           next_ld_req_valid [2];
  logic [43:0]  next_ld_req_addr [2];
  logic [1:0]   next_ld_req_ctx [2];
  logic         next_ld_req_spec [2];
  logic         next_ld_req_nsro [2];
  logic         next_ld_rsp_ready [2];
  bit           next_st_req_valid;
  logic [1:0]   next_st_req_op;
  logic [43:0]  next_st_req_addr;
  logic [1:0]   next_st_req_ctx;
  logic         next_st_req_spec;
  logic [255:0] next_st_req_data;
  logic [31:0]  next_st_req_be;
  logic         next_st_rsp_ready;
  bit           next_fill_valid;
  logic [43:0]  next_fill_addr;
  logic [1:0]   next_fill_state;
  logic [255:0] next_fill_data;
  logic         next_fill_beat;
  bit           next_probe_req_valid;
  logic [43:0]  next_probe_req_addr;
  logic         next_probe_req_op;
  logic         next_evict_ready;
  logic         next_probe_rsp_ready;
  logic         next_spec_alert_ready;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_run();
  endtask

  // ADDRESSES AND LINE DATA
  function automatic logic [43:0] make_addr(int bank, int set, int tag, int half);
    logic [43:0] a;
    a = '0;
    a[43:14] = tag[29:0];
    a[13:9] = set[4:0];
    a[8:6] = bank[2:0];
    a[5] = half[0];
    return a;
  endfunction

  function automatic logic [37:0] line_of(logic [43:0] a);
    return a[43:6];
  endfunction

  function automatic logic [511:0] initial_line(logic [37:0] line);
    logic [511:0] v;
    logic [31:0] h;
    h = line[31:0] * 32'h9E37_79B1 ^ {26'd0, line[37:32]};
    for (int w = 0; w < 16; w++) begin
      h = (h ^ (h >> 15)) * 32'h2C1B_3C6D + w;
      v[w*32 +: 32] = h;
    end
    return v;
  endfunction

  function automatic logic [511:0] l2mem_get(logic [37:0] line);
    if (l2mem.exists(line)) begin
      return l2mem[line];
    end
    return initial_line(line);
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] v;
    for (int w = 0; w < 8; w++) begin
      v[w*32 +: 32] = $urandom();
    end
    return v;
  endfunction

  function automatic logic [255:0] merge_bytes(logic [255:0] old_data, logic [255:0] new_data, logic [31:0] be);
    logic [255:0] v;
    v = old_data;
    for (int b = 0; b < 32; b++) begin
      if (be[b]) begin
        v[b*8 +: 8] = new_data[b*8 +: 8];
      end
    end
    return v;
  endfunction

  // REFERENCE MODEL
  function automatic snap_t current_snap(logic [37:0] line);
    snap_t s;
    if (history.exists(line) && history[line].size() > 0) begin
      return history[line][history[line].size() - 1];
    end
    s.stamp = -1;
    s.gang_end = 0;
    s.committed = l2mem_get(line);
    s.owner = -1;
    s.spec = '0;
    s.maybe = '0;
    return s;
  endfunction

  function automatic void push_snap(logic [37:0] line, snap_t s);
    snap_t base;
    if (!history.exists(line) || history[line].size() == 0) begin
      base = current_snap(line);
      history[line].push_back(base);
    end
    history[line].push_back(s);
    while (history[line].size() > 24) begin
      history[line].delete(0);
    end
  endfunction

  function automatic snap_t snap_at(logic [37:0] line, longint t);
    if (history.exists(line)) begin
      for (int i = history[line].size() - 1; i >= 0; i--) begin
        if (history[line][i].stamp <= t) begin
          return history[line][i];
        end
      end
      if (history[line].size() > 0) begin
        return history[line][0];
      end
    end
    return current_snap(line);
  endfunction

  // The states a request spanning t_lo to t_hi may have seen: the one at t_lo, and both
  // sides of every gang operation that overlaps that span.
  function automatic void candidates(logic [37:0] line, longint t_lo, longint t_hi, ref snap_t list [$]);
    list.delete();
    list.push_back(snap_at(line, t_lo));
    if (history.exists(line)) begin
      for (int i = 1; i < history[line].size(); i++) begin
        if (history[line][i].gang_end != 0 && history[line][i].stamp <= t_hi && history[line][i].gang_end >= t_lo) begin
          list.push_back(history[line][i - 1]);
          list.push_back(history[line][i]);
        end
      end
    end
  endfunction

  function automatic void set_maybe(logic [37:0] line, logic [1:0] ctx);
    snap_t s;
    s = current_snap(line);
    if (!s.maybe[ctx]) begin
      s.maybe[ctx] = 1'b1;
      if (history.exists(line) && history[line].size() > 0) begin
        history[line][history[line].size() - 1].maybe[ctx] = 1'b1;
      end else begin
        s.stamp = -1;
        push_snap(line, s);
      end
    end
  endfunction

  function automatic void note_read(logic [37:0] line, logic [1:0] ctx, longint at);
    ctx_times_t none;
    if (!read_at.exists(line)) begin
      none = '{-1, -1, -1, -1};
      read_at[line] = none;
    end
    if (read_at[line][ctx] < 0 || read_at[line][ctx] > at) begin
      read_at[line][ctx] = at;
    end
  endfunction

  function automatic void reset_model();
    history.delete();
    read_at.delete();
    load_checks.delete();
    line_checks.delete();
    for (int c = 0; c < 4; c++) begin
      suspect[c] = 0;
      alert_due[c] = 0;
      loss_at[c] = -1;
      failed_due[c] = 0;
      epoch_start[c] = cycle;
      last_gang_answer[c] = cycle;
      conflict_load_at[c] = -1;
    end
  endfunction

  // ALERT EXPECTATIONS
  function automatic void expect_alert(int ctx, longint cause);
    if (!alert_enabled) begin
      return;
    end
    if (last_alert[ctx] >= cause) begin
      return;
    end
    if (alert_due[ctx] == 0) begin
      alert_due[ctx] = cycle + ALERT_WAIT;
      alert_cause[ctx] = cause;
    end
  endfunction

  function automatic void register_loss(int ctx);
    if (suspect[ctx] || loss_at[ctx] >= 0) begin
      return;
    end
    loss_at[ctx] = cycle;
    expect_alert(ctx, epoch_start[ctx]);
  endfunction

  // LOAD JUDGEMENT
  // Returns 1 when the snapshot allows the answer; lost is set to the context whose
  // version pair must have ended for the answer to be right.
  function automatic bit snap_allows(snap_t s, logic [1:0] ctx, bit nsro, bit half, logic [255:0] data, logic conflict, output int lost);
    logic [255:0] committed_half;
    logic [255:0] spec_half;
    lost = -1;
    committed_half = s.committed[half*256 +: 256];
    spec_half = s.spec[half*256 +: 256];
    if (s.owner < 0) begin
      if (data !== committed_half) begin
        return 0;
      end
      if (conflict && (s.maybe & ~(4'b0001 << ctx)) == 0) begin
        return 0;
      end
      return 1;
    end
    if (s.owner == ctx) begin
      if (nsro) begin
        return data === committed_half && !conflict;
      end
      if (data === spec_half && !conflict) begin
        return 1;
      end
      if (data === committed_half && !conflict) begin
        lost = ctx;
        return 1;
      end
      return 0;
    end
    if (data !== committed_half) begin
      return 0;
    end
    if (!conflict) begin
      lost = s.owner;
    end
    return 1;
  endfunction

  function automatic void judge_load(load_check_t item);
    snap_t s;
    snap_t list [$];
    logic [37:0] line;
    int lost;
    int lost_ctx;
    bit ok;
    line = line_of(item.req.addr);
    candidates(line, item.req.accept, item.answered, list);
    ok = 0;
    lost_ctx = -1;
    foreach (list[i]) begin
      if (snap_allows(list[i], item.req.ctx, item.req.nsro, item.req.addr[5], item.data, item.conflict, lost)) begin
        if (lost < 0) begin
          ok = 1;
        end else if (lost_ctx < 0) begin
          lost_ctx = lost;
        end
      end
    end
    // A loss seen by a load accepted before the context's last gang operation belongs to
    // the closed epoch, which that gang operation has already ended.
    if (!ok && lost_ctx >= 0) begin
      if (!suspect[lost_ctx] && item.req.accept >= epoch_start[lost_ctx]) begin
        register_loss(lost_ctx);
      end
      ok = 1;
    end
    if (!ok) begin
      s = list[0];
      fail($sformatf("ld%0d load %0d of %h ctx %0d spec %0d nsro %0d (accepted %0d): data %h conflict %0d, expected data %h conflict %0d (version owner %0d)",
        item.req.port, item.req.id, item.req.addr, item.req.ctx, item.req.spec, item.req.nsro, item.req.accept,
        item.data, item.conflict,
        (s.owner == item.req.ctx && !item.req.nsro) ? s.spec[item.req.addr[5]*256 +: 256] : s.committed[item.req.addr[5]*256 +: 256],
        (s.owner >= 0 && s.owner != item.req.ctx) ? 1 : 0, s.owner));
    end
  endfunction

  function automatic void judge_line(line_check_t item);
    snap_t list [$];
    bit ok;
    candidates(item.line, item.at, item.at, list);
    ok = 0;
    foreach (list[i]) begin
      if (item.is_probe && !item.hit) begin
        if (list[i].committed === item.l2_after) begin
          ok = 1;
        end
      end else if (list[i].committed === item.data) begin
        ok = 1;
      end
    end
    if (!ok) begin
      if (item.is_probe && !item.hit) begin
        fail($sformatf("probe of line %h answered without hit, but the line holds data newer than the L2 copy", item.line));
      end else begin
        fail($sformatf("%s of line %h carries %h, expected %h", item.is_probe ? "probe answer" : "eviction",
          item.line, item.data, list[0].committed));
      end
    end
  endfunction

  function automatic bit store_in_flight_by(longint t);
    for (int i = 0; i < flight_q[PORT_ST].size(); i++) begin
      if (flight_q[PORT_ST][i].op != OP_STORE || flight_q[PORT_ST][i].accept <= t) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void run_deferred_checks(bit force_all);
    int i;
    i = 0;
    while (i < load_checks.size()) begin
      if (force_all || !store_in_flight_by(load_checks[i].req.accept)) begin
        judge_load(load_checks[i]);
        load_checks.delete(i);
      end else begin
        i++;
      end
    end
    i = 0;
    while (i < line_checks.size()) begin
      if (force_all || !store_in_flight_by(line_checks[i].at)) begin
        judge_line(line_checks[i]);
        line_checks.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // GANG OPERATIONS IN THE MODEL
  function automatic void apply_gang(int ctx, logic [1:0] op, longint accept_at, longint answer_at);
    snap_t s;
    bit touched;
    logic [37:0] line;
    if (history.first(line)) begin
      do begin
        s = current_snap(line);
        touched = 0;
        if (s.owner == ctx) begin
          // Clear drops a clean C line, whose data the L2 holds, and keeps a dirty one as N
          if (op == OP_COMMIT) begin
            s.committed = s.spec;
          end
          s.owner = -1;
          touched = 1;
        end
        if (s.maybe[ctx]) begin
          s.maybe[ctx] = 1'b0;
          touched = 1;
        end
        if (touched) begin
          s.stamp = accept_at;
          s.gang_end = answer_at;
          push_snap(line, s);
        end
      end while (history.next(line));
    end
    if (read_at.first(line)) begin
      do begin
        read_at[line][ctx] = -1;
      end while (read_at.next(line));
    end
  endfunction

  // REQUEST BOOKKEEPING
  // A response sampled first at cycle k has been valid from edge k - 1.
  function automatic void record_response(req_t r, logic [2:0] status, logic [255:0] data, logic conflict, longint valid_since);
    result_t e;
    e = results[r.id];
    e.responses++;
    e.last_edge = valid_since - 1 - r.accept;
    if (e.responses == 1) begin
      e.first_status = status;
      e.first_accept = r.accept;
      e.first_answered = cycle;
      e.first_edge = e.last_edge;
    end
    e.status = status;
    e.data = data;
    e.conflict = conflict;
    e.accept = r.accept;
    e.answered = cycle;
    e.retries = r.retries;
    e.misses = r.misses;
    results[r.id] = e;
    responses_seen++;
    last_progress = cycle;
  endfunction

  function automatic void finish_request(req_t r);
    logic [37:0] line;
    results[r.id].done = 1;
    if (!r.generated) begin
      return;
    end
    line = line_of(r.addr);
    if (r.port == PORT_ST) begin
      if (r.op == OP_STORE) begin
        st_busy[line]--;
        st_ctx_busy[r.ctx]--;
      end else begin
        gang_inflight = 0;
      end
    end else begin
      ld_busy[line]--;
    end
  endfunction

  function automatic void resend(req_t r);
    r.accept = -1;
    send_q[r.port].push_back(r);
  endfunction

  function automatic logic [1:0] pick_fill_state(bit for_store);
    int pick;
    pick = $urandom_range(99);
    if (for_store) begin
      return pick < 70 ? MESI_E : MESI_M;
    end
    if (load_fill_state >= 0) begin
      return load_fill_state[1:0];
    end
    if (pick < 15) begin
      return MESI_S;
    end
    return pick < 75 ? MESI_E : MESI_M;
  endfunction

  function automatic void request_fill(logic [37:0] line, logic [1:0] state);
    fill_t f;
    f.line = line;
    f.state = state;
    f.gap = fill_gap_force;
    fill_q.push_back(f);
    fill_queued[line] = 1;
  endfunction

  function automatic void handle_miss(req_t r);
    logic [37:0] line;
    line = line_of(r.addr);
    r.misses++;
    if (fill_queued.exists(line)) begin
      parked[line].push_back(r);
    end else if (fill_done_at.exists(line) && r.accept < fill_done_at[line] + STALE_MISS_WINDOW) begin
      resend(r);
    end else begin
      request_fill(line, pick_fill_state(r.port == PORT_ST));
      parked[line].push_back(r);
    end
  endfunction

  function automatic void release_parked(logic [37:0] line);
    if (!parked.exists(line)) begin
      return;
    end
    while (parked[line].size() > 0) begin
      resend(parked[line][0]);
      parked[line].delete(0);
    end
    parked.delete(line);
  endfunction

  // LOAD RESPONSE
  function automatic void take_load_response(int port);
    req_t r;
    logic [2:0] status;
    load_check_t item;
    if (flight_q[port].size() == 0) begin
      fail($sformatf("ld%0d answered with no request in flight", port));
      return;
    end
    r = flight_q[port][0];
    flight_q[port].delete(0);
    case (ld_rsp_status[port])
      2'd0: status = ST_DONE;
      2'd1: status = ST_MISS;
      2'd2: status = ST_RETRY;
      default: status = ST_ERROR;
    endcase
    if ($isunknown(ld_rsp_status[port]) || (status == ST_DONE && ($isunknown(ld_rsp_data[port]) || $isunknown(ld_rsp_conflict[port])))) begin
      fail($sformatf("ld%0d answer with unknown bits", port));
    end
    record_response(r, status, ld_rsp_data[port], ld_rsp_conflict[port], ld_valid_since[port]);
    case (status)
      ST_DONE: begin
        if (r.check_latency && ld_valid_since[port] - 1 - r.accept > HIT_LIMIT_EDGE) begin
          fail($sformatf("ld%0d hit of %h valid from edge %0d after its accept", port, r.addr, ld_valid_since[port] - 1 - r.accept));
        end
        if (cycle - r.accept > hit_latency_max) begin
          hit_latency_max = cycle - r.accept;
        end
        if (r.check_latency && ld_valid_since[port] - 1 - r.accept > hit_valid_edge_max) begin
          hit_valid_edge_max = ld_valid_since[port] - 1 - r.accept;
        end
        item.req = r;
        item.data = ld_rsp_data[port];
        item.conflict = ld_rsp_conflict[port];
        item.answered = cycle;
        load_checks.push_back(item);
        // A read bit set by a load that may have met its own gang operation may be cleared
        if (r.spec && !gang_pending[r.ctx] && r.accept > last_gang_answer[r.ctx]) begin
          note_read(line_of(r.addr), r.ctx, r.accept);
        end
        if (r.spec && ld_rsp_conflict[port] && r.accept > conflict_load_at[r.ctx]) begin
          conflict_load_at[r.ctx] = r.accept;
        end
        if (cycle >= window_from && cycle < window_to) begin
          window_bytes += 32;
        end
        finish_request(r);
      end
      ST_MISS: begin
        if (r.auto_miss) begin
          handle_miss(r);
        end else begin
          finish_request(r);
        end
      end
      ST_RETRY: begin
        if (r.auto_retry) begin
          r.retries++;
          resend(r);
        end else begin
          finish_request(r);
        end
      end
      default: begin
        if (!error_status_allowed) begin
          fail($sformatf("ld%0d load of %h answered error", port, r.addr));
        end
        finish_request(r);
      end
    endcase
  endfunction

  // STORE PORT RESPONSE
  function automatic void store_done(req_t r);
    logic [37:0] line;
    snap_t s;
    logic [255:0] half_data;
    line = line_of(r.addr);
    s = current_snap(line);
    if (!r.spec) begin
      if (s.owner >= 0) begin
        if (!suspect[s.owner] && loss_at[s.owner] < 0) begin
          fail($sformatf("store %0d of %h ctx %0d done on a line with a version pair of ctx %0d (conflict expected)", r.id, r.addr, r.ctx, s.owner));
        end
        s.owner = -1;
      end
      s.maybe = '0;
      half_data = merge_bytes(s.committed[r.addr[5]*256 +: 256], r.data, r.be);
      s.committed[r.addr[5]*256 +: 256] = half_data;
    end else begin
      if (s.owner >= 0 && s.owner != r.ctx) begin
        if (!suspect[s.owner] && loss_at[s.owner] < 0) begin
          fail($sformatf("speculative store %0d of %h ctx %0d done on a version pair of ctx %0d (conflict expected)", r.id, r.addr, r.ctx, s.owner));
        end
        s.owner = -1;
      end
      if (s.owner < 0) begin
        if (!s.maybe[r.ctx]) begin
          fail($sformatf("speculative store %0d of %h ctx %0d done without version creation", r.id, r.addr, r.ctx));
        end
        s.spec = s.committed;
        s.owner = r.ctx;
      end
      half_data = merge_bytes(s.spec[r.addr[5]*256 +: 256], r.data, r.be);
      s.spec[r.addr[5]*256 +: 256] = half_data;
    end
    s.stamp = r.accept;
    s.gang_end = 0;
    push_snap(line, s);
    if (read_at.exists(line)) begin
      for (int c = 0; c < 4; c++) begin
        if (sig_enabled && c != r.ctx && read_at[line][c] >= 0 && read_at[line][c] < r.accept) begin
          expect_alert(c, r.accept);
        end
      end
    end
    if (cycle >= window_from && cycle < window_to) begin
      window_bytes += 32;
    end
  endfunction

  function automatic void take_gang_response(req_t r, logic [2:0] status);
    int c;
    longint previous_answer;
    c = r.ctx;
    previous_answer = last_gang_answer[c];
    if (!(status == ST_DONE || (status == ST_FAILED && r.op == OP_COMMIT))) begin
      fail($sformatf("gang operation %0d of ctx %0d answered %0d", r.op, c, status));
    end
    if (r.op == OP_COMMIT && status == ST_DONE) begin
      if (alert_check_strict && alert_enabled && last_alert[c] > previous_answer + 10 && last_alert[c] < r.accept) begin
        fail($sformatf("commit of ctx %0d done although the context was alerted at cycle %0d", c, last_alert[c]));
      end
      if (loss_at[c] >= 0) begin
        fail($sformatf("commit of ctx %0d done after one of its speculative lines was lost (cycle %0d)", c, loss_at[c]));
      end
      if (conflict_load_at[c] > previous_answer && conflict_load_at[c] < r.accept) begin
        fail($sformatf("commit of ctx %0d done after its speculative load of cycle %0d met a conflict", c, conflict_load_at[c]));
      end
      apply_gang(c, OP_COMMIT, r.accept, cycle);
    end else if (r.op == OP_COMMIT) begin
      if (alert_enabled && last_alert[c] < epoch_start[c] && conflict_load_at[c] < epoch_start[c]) begin
        failed_due[c] = cycle + ALERT_WAIT;
      end
      apply_gang(c, OP_RESTORE, r.accept, cycle);
    end else begin
      apply_gang(c, r.op, r.accept, cycle);
    end
    last_gang_answer[c] = cycle;
    epoch_start[c] = r.accept;
    suspect[c] = last_alert[c] > r.accept;
    loss_at[c] = -1;
    alert_due[c] = 0;
    gang_pending[c] = 0;
    gang_sent[c] = 0;
  endfunction

  function automatic void take_store_response();
    req_t r;
    logic [2:0] status;
    snap_t s;
    if (flight_q[PORT_ST].size() == 0) begin
      fail("st answered with no request in flight");
      return;
    end
    r = flight_q[PORT_ST][0];
    flight_q[PORT_ST].delete(0);
    status = st_rsp_status;
    if ($isunknown(st_rsp_status)) begin
      fail("st answer with unknown bits");
    end
    record_response(r, status, '0, 1'b0, st_valid_since);
    if (r.op != OP_STORE) begin
      take_gang_response(r, status);
      finish_request(r);
      return;
    end
    s = current_snap(line_of(r.addr));
    case (status)
      ST_DONE: begin
        store_done(r);
        finish_request(r);
      end
      ST_MISS: begin
        if (r.auto_miss) begin
          handle_miss(r);
        end else begin
          finish_request(r);
        end
      end
      ST_RETRY: begin
        if (r.spec) begin
          set_maybe(line_of(r.addr), r.ctx);
        end
        if (r.auto_retry) begin
          r.retries++;
          resend(r);
        end else begin
          finish_request(r);
        end
      end
      ST_CONFLICT: begin
        if (s.owner < 0 && s.maybe == 0) begin
          fail($sformatf("store %0d of %h ctx %0d spec %0d answered conflict on a line with no version pair", r.id, r.addr, r.ctx, r.spec));
        end else if (s.owner == r.ctx && r.spec && !suspect[r.ctx] && loss_at[r.ctx] < 0) begin
          fail($sformatf("speculative store %0d of %h ctx %0d answered conflict on its own version", r.id, r.addr, r.ctx));
        end
        finish_request(r);
      end
      ST_ERROR: begin
        if (!error_status_allowed) begin
          fail($sformatf("store %0d of %h answered error", r.id, r.addr));
        end
        finish_request(r);
      end
      default: begin
        fail($sformatf("store %0d of %h answered %0d", r.id, r.addr, status));
        finish_request(r);
      end
    endcase
  endfunction

  // L2 SIDE
  function automatic void take_eviction(logic [43:0] addr, bit dirty, logic [511:0] data);
    logic [37:0] line;
    logic [511:0] prior;
    line_check_t item;
    line = line_of(addr);
    if (addr[5:0] != 6'd0) begin
      fail($sformatf("eviction address %h has PA[5:0] set", addr));
    end
    prior = l2mem_get(line);
    if (!dirty && data !== prior) begin
      fail($sformatf("clean eviction of line %h differs from the L2 copy", line));
    end
    if (dirty) begin
      l2mem[line] = data;
    end
    evict_seen_at[line] = cycle;
    evict_seen_dirty[line] = dirty;
    evict_count++;
    item.is_probe = 0;
    item.line = line;
    item.data = data;
    item.hit = 1;
    item.l2_after = l2mem_get(line);
    item.at = cycle;
    line_checks.push_back(item);
    last_progress = cycle;
  endfunction

  function automatic void take_probe_answer(logic [43:0] addr, bit hit, logic [1:0] state, bit error, logic [511:0] data);
    logic [37:0] line;
    probe_t pr;
    probe_answer_t ans;
    logic [511:0] prior;
    snap_t s;
    line_check_t item;
    line = line_of(addr);
    if (!probe_out.exists(line) || probe_out[line].size() == 0) begin
      fail($sformatf("probe answer for line %h, which has no probe outstanding", line));
      return;
    end
    pr = probe_out[line][0];
    probe_out[line].delete(0);
    if (probe_out[line].size() == 0) begin
      probe_out.delete(line);
    end
    ans.valid = 1;
    ans.hit = hit;
    ans.state = state;
    ans.error = error;
    ans.data = data;
    ans.at = cycle;
    probe_answers[pr.id] = ans;
    last_progress = cycle;
    if (error && !probe_error_allowed) begin
      fail($sformatf("probe of line %h answered with an uncorrectable error", line));
    end
    if (!hit && data !== '0) begin
      fail($sformatf("probe of line %h answered without hit but with data", line));
    end
    if (hit && !(state == MESI_S || state == MESI_E || state == MESI_M)) begin
      fail($sformatf("probe of line %h hit with state %0d", line, state));
    end
    prior = l2mem_get(line);
    if (hit && data !== prior && state != MESI_M && !error) begin
      fail($sformatf("probe of line %h answered modified data with state %0d", line, state));
    end
    if (hit && state == MESI_M) begin
      l2mem[line] = data;
    end
    if (pr.check) begin
      item.is_probe = 1;
      item.line = line;
      item.data = data;
      item.hit = hit;
      item.l2_after = l2mem_get(line);
      item.at = cycle;
      line_checks.push_back(item);
    end

    // Version effects of the probe; a directed race judges its own probe
    if (!pr.check) begin
      return;
    end
    s = current_snap(line);
    if (s.owner >= 0) begin
      if (hit) begin
        expect_alert(s.owner, pr.accept);
      end else begin
        register_loss(s.owner);
      end
      s.owner = -1;
    end
    if (hit && pr.op == 1'b0 && read_at.exists(line) && sig_enabled) begin
      for (int c = 0; c < 4; c++) begin
        if (read_at[line][c] >= 0) begin
          expect_alert(c, pr.accept);
        end
      end
    end
    s.maybe = '0;
    s.stamp = cycle;
    s.gang_end = 0;
    push_snap(line, s);
  endfunction

  // RANDOM TRAFFIC
  function automatic bit line_free_for_store(logic [37:0] line);
    if (ld_busy.exists(line) && ld_busy[line] != 0) return 0;
    if (st_busy.exists(line) && st_busy[line] != 0) return 0;
    if (probe_out.exists(line)) return 0;
    foreach (probe_q[i]) begin
      if (probe_q[i].line == line) return 0;
    end
    return 1;
  endfunction

  function automatic bit line_free_for_load(logic [37:0] line);
    if (st_busy.exists(line) && st_busy[line] != 0) return 0;
    if (probe_out.exists(line)) return 0;
    foreach (probe_q[i]) begin
      if (probe_q[i].line == line) return 0;
    end
    return 1;
  endfunction

  function automatic bit line_free_for_probe(logic [37:0] line);
    if (!line_free_for_store(line)) return 0;
    if (fill_queued.exists(line)) return 0;
    if (parked.exists(line)) return 0;
    if (fill_active && fill_cur.line == line) return 0;
    return 1;
  endfunction

  function automatic req_t blank_request(int port);
    req_t r;
    r.id = next_id;
    next_id++;
    r.port = port;
    r.op = OP_STORE;
    r.addr = '0;
    r.ctx = '0;
    r.spec = 0;
    r.nsro = 0;
    r.data = '0;
    r.be = '0;
    r.auto_retry = 1;
    r.auto_miss = 1;
    r.generated = 0;
    r.check_latency = 0;
    r.not_before = 0;
    r.accept = -1;
    r.retries = 0;
    r.misses = 0;
    return r;
  endfunction

  function automatic void post(req_t r);
    result_t e;
    e.done = 0;
    e.status = '0;
    e.data = '0;
    e.conflict = 0;
    e.accept = -1;
    e.answered = -1;
    e.retries = 0;
    e.misses = 0;
    e.responses = 0;
    e.first_status = '0;
    e.first_accept = -1;
    e.first_answered = -1;
    e.first_edge = -1;
    e.last_edge = -1;
    results[r.id] = e;
    send_q[r.port].push_back(r);
  endfunction

  function automatic void generate_traffic();
    int c;
    logic [37:0] line;
    req_t r;
    if (!rand_on || pool.size() == 0) begin
      return;
    end
    for (int p = 0; p < 2; p++) begin
      if (send_q[p].size() < 2 && $urandom_range(99) < rand_ld_pct) begin
        line = pool[$urandom_range(pool.size() - 1)];
        if (line_free_for_load(line)) begin
          r = blank_request(p);
          r.addr = {line, 6'd0};
          r.addr[5] = $urandom_range(1);
          r.ctx = $urandom_range(3);
          r.spec = !gang_pending[r.ctx] && $urandom_range(99) < 30;
          r.nsro = $urandom_range(99) < 10;
          r.generated = 1;
          if (!ld_busy.exists(line)) ld_busy[line] = 0;
          ld_busy[line]++;
          post(r);
        end
      end
    end
    if (gang_inflight || send_q[PORT_ST].size() >= 2) begin
      return;
    end
    for (int c = 0; c < 4; c++) begin
      if ((suspect[c] || loss_at[c] >= 0) && st_ctx_busy[c] == 0 && send_q[PORT_ST].size() == 0) begin
        r = blank_request(PORT_ST);
        r.op = $urandom_range(3) == 0 ? OP_RESTORE : OP_COMMIT;
        r.ctx = c;
        r.generated = 1;
        gang_inflight = 1;
        gang_pending[c] = 1;
        post(r);
        return;
      end
    end
    if ($urandom_range(999) < rand_gang_per_mille && send_q[PORT_ST].size() == 0) begin
      c = $urandom_range(3);
      if (st_ctx_busy[c] == 0) begin
        r = blank_request(PORT_ST);
        r.op = $urandom_range(3) == 0 ? OP_RESTORE : OP_COMMIT;
        r.ctx = c;
        r.generated = 1;
        gang_inflight = 1;
        gang_pending[c] = 1;
        post(r);
        return;
      end
    end
    if ($urandom_range(99) < rand_st_pct) begin
      line = pool[$urandom_range(pool.size() - 1)];
      if (line_free_for_store(line)) begin
        r = blank_request(PORT_ST);
        r.addr = {line, 6'd0};
          r.addr[5] = $urandom_range(1);
        r.ctx = $urandom_range(3);
        r.spec = !suspect[r.ctx] && loss_at[r.ctx] < 0 && $urandom_range(99) < rand_spec_pct;
        r.data = random_data();
        r.be = $urandom_range(1) ? 32'hFFFF_FFFF : $urandom();
        r.generated = 1;
        if (!st_busy.exists(line)) st_busy[line] = 0;
        st_busy[line]++;
        st_ctx_busy[r.ctx]++;
        post(r);
      end
    end
  endfunction

  function automatic void generate_probe();
    logic [37:0] line;
    probe_t pr;
    if (!rand_on || pool.size() == 0 || probe_q.size() != 0 || $urandom_range(999) >= rand_probe_pct) begin
      return;
    end
    line = pool[$urandom_range(pool.size() - 1)];
    if (!line_free_for_probe(line)) begin
      return;
    end
    pr.id = next_probe_id;
    next_probe_id++;
    pr.line = line;
    pr.op = $urandom_range(1);
    pr.check = 1;
    pr.not_before = 0;
    pr.accept = -1;
    probe_q.push_back(pr);
  endfunction

  // RESET OF THE CORE DOMAIN
  // Requests in flight lose their answers, so they are sent again after the reset. Checks
  // of loads still waiting for an older store cannot be judged and are dropped.
  function automatic void flush_for_reset();
    logic [37:0] line;
    for (int p = 0; p < 3; p++) begin
      while (flight_q[p].size() > 0) begin
        resend(flight_q[p][0]);
        flight_q[p].delete(0);
      end
    end
    if (parked.first(line)) begin
      do begin
        while (parked[line].size() > 0) begin
          resend(parked[line][0]);
          parked[line].delete(0);
        end
      end while (parked.next(line));
    end
    parked.delete();
    fill_queued.delete();
    fill_q.delete();
    if (fill_active) begin
      fill_queued[fill_cur.line] = 1;
      fill_next_beat = 0;
      fill_gap_left = 0;
    end
    probe_out.delete();
    evict_mid = 0;
    answer_mid = 0;
    run_deferred_checks(0);
    reset_model();
  endfunction

  // CORE-CLOCK ENGINE
  always @(posedge clk) begin
    req_t moved;
    probe_t moved_probe;
    bit go;
    bit ld_taken [2];
    bit st_taken;
    bit fill_taken;
    bit probe_taken;
    bit fill_go;
    bit probe_go;

    // Seed this process too, since a simulator may keep one generator per process
    if (!engine_seeded) begin
      void'($urandom(seed * 7919 + 1));
      engine_seeded = 1;
    end

    ld_taken[0] = 0;
    ld_taken[1] = 0;
    st_taken = 0;
    fill_taken = 0;
    probe_taken = 0;

    // Reset: nothing accepted, nothing answered
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles == 1) begin
        flush_for_reset();
      end
      if (reset_cycles >= 4) begin
        if ({ld_req_ready[0], ld_req_ready[1], st_req_ready, fill_ready, probe_req_ready} !== 5'b0) begin
          fail("a core-clock ready is not low during reset");
        end
        if ({ld_rsp_valid[0], ld_rsp_valid[1], st_rsp_valid, spec_alert_valid, evict_valid, probe_rsp_valid} !== 6'b0) begin
          fail("a core-clock valid is not low during reset");
        end
      end
    end else begin
      reset_cycles = 0;
    end

    if (rst_n && checks_on) begin
      if ($isunknown({ld_req_ready[0], ld_req_ready[1], st_req_ready, fill_ready, probe_req_ready,
                      ld_rsp_valid[0], ld_rsp_valid[1], st_rsp_valid, spec_alert_valid, evict_valid, probe_rsp_valid})) begin
        fail("a core-clock ready or valid is unknown");
      end

      // Request transfers
      for (int p = 0; p < 2; p++) begin
        if (ld_req_valid[p] && ld_req_ready[p] === 1'b1) begin
          moved = send_q[p][0];
          send_q[p].delete(0);
          moved.accept = cycle;
          flight_q[p].push_back(moved);
          ld_taken[p] = 1;
          if (accept_since[p] < 0) begin
            accept_since[p] = cycle;
          end
        end
      end
      if (st_req_valid && st_req_ready === 1'b1) begin
        moved = send_q[PORT_ST][0];
        send_q[PORT_ST].delete(0);
        moved.accept = cycle;
        if (moved.op != OP_STORE) begin
          gang_sent[moved.ctx] = 1;
        end
        flight_q[PORT_ST].push_back(moved);
        st_taken = 1;
        if (accept_since[PORT_ST] < 0) begin
          accept_since[PORT_ST] = cycle;
        end
      end

      // Core answers
      for (int p = 0; p < 2; p++) begin
        if (prev_ld_stall[p] && (ld_rsp_valid[p] !== 1'b1 || {ld_rsp_status[p], ld_rsp_conflict[p], ld_rsp_data[p]} !== prev_ld_payload[p])) begin
          fail($sformatf("ld%0d answer changed before it was taken", p));
        end
        if (ld_rsp_valid[p] === 1'b1 && !prev_ld_stall[p]) begin
          ld_valid_since[p] = cycle;
        end
        prev_ld_stall[p] = ld_rsp_valid[p] === 1'b1 && !ld_rsp_ready[p];
        prev_ld_payload[p] = {ld_rsp_status[p], ld_rsp_conflict[p], ld_rsp_data[p]};
        if (ld_rsp_valid[p] === 1'b1 && ld_rsp_ready[p]) begin
          take_load_response(p);
        end
      end
      if (prev_st_stall && (st_rsp_valid !== 1'b1 || st_rsp_status !== prev_st_payload)) begin
        fail("st answer changed before it was taken");
      end
      if (st_rsp_valid === 1'b1 && !prev_st_stall) begin
        st_valid_since = cycle;
      end
      prev_st_stall = st_rsp_valid === 1'b1 && !st_rsp_ready;
      prev_st_payload = st_rsp_status;
      if (st_rsp_valid === 1'b1 && st_rsp_ready) begin
        take_store_response();
      end

      // Fill port
      if (fill_valid && fill_ready === 1'b1) begin
        fill_taken = 1;
        if (!fill_next_beat) begin
          fill_beat0_at = cycle;
          if (accept_since[3] < 0) begin
            accept_since[3] = cycle;
          end
          fill_next_beat = 1;
          fill_gap_left = fill_cur.gap >= 0 ? fill_cur.gap : $urandom_range(fill_gap_max);
        end else begin
          fill_active = 0;
          fill_next_beat = 0;
          fill_queued.delete(fill_cur.line);
          fill_done_at[fill_cur.line] = cycle;
          release_parked(fill_cur.line);
          last_progress = cycle;
        end
      end

      // Probe requests
      if (probe_req_valid && probe_req_ready === 1'b1) begin
        moved_probe = probe_q[0];
        probe_q.delete(0);
        moved_probe.accept = cycle;
        probe_out[moved_probe.line].push_back(moved_probe);
        probe_taken = 1;
      end

      // Evictions
      if (prev_evict_stall && (evict_valid !== 1'b1 || {evict_addr, evict_dirty, evict_beat, evict_data} !== prev_evict_payload)) begin
        fail("eviction beat changed before it was taken");
      end
      prev_evict_stall = evict_valid === 1'b1 && !evict_ready;
      prev_evict_payload = {evict_addr, evict_dirty, evict_beat, evict_data};
      if (evict_valid === 1'b1 && evict_ready) begin
        if (!evict_mid) begin
          if (evict_beat !== 1'b0) begin
            fail($sformatf("eviction of %h starts with beat 1", evict_addr));
          end else begin
            evict_mid = 1;
            evict_addr0 = evict_addr;
            evict_dirty0 = evict_dirty;
            evict_data0 = evict_data;
          end
        end else begin
          if (evict_beat !== 1'b1 || evict_addr !== evict_addr0 || evict_dirty !== evict_dirty0) begin
            fail($sformatf("eviction beat 1 of %h does not follow its beat 0 (got %h beat %0d)", evict_addr0, evict_addr, evict_beat));
          end else begin
            take_eviction(evict_addr0, evict_dirty0, {evict_data, evict_data0});
          end
          evict_mid = 0;
        end
      end

      // Probe answers
      if (prev_answer_stall && (probe_rsp_valid !== 1'b1 ||
          {probe_rsp_addr, probe_rsp_hit, probe_rsp_state, probe_rsp_error, probe_rsp_beat, probe_rsp_data} !== prev_answer_payload)) begin
        fail("probe answer changed before it was taken");
      end
      prev_answer_stall = probe_rsp_valid === 1'b1 && !probe_rsp_ready;
      prev_answer_payload = {probe_rsp_addr, probe_rsp_hit, probe_rsp_state, probe_rsp_error, probe_rsp_beat, probe_rsp_data};
      if (probe_rsp_valid === 1'b1 && probe_rsp_ready) begin
        if (!answer_mid) begin
          if (probe_rsp_beat !== 1'b0) begin
            fail($sformatf("probe answer of %h starts with beat 1", probe_rsp_addr));
          end else begin
            answer_mid = 1;
            answer_addr0 = probe_rsp_addr;
            answer_hit0 = probe_rsp_hit;
            answer_state0 = probe_rsp_state;
            answer_error0 = probe_rsp_error;
            answer_data0 = probe_rsp_data;
          end
        end else begin
          if (probe_rsp_beat !== 1'b1 || probe_rsp_addr !== answer_addr0 || probe_rsp_hit !== answer_hit0 ||
              probe_rsp_state !== answer_state0 || probe_rsp_error !== answer_error0) begin
            fail($sformatf("probe answer beat 1 of %h does not follow its beat 0", answer_addr0));
          end else begin
            take_probe_answer(answer_addr0, answer_hit0, answer_state0, answer_error0, {probe_rsp_data, answer_data0});
          end
          answer_mid = 0;
        end
      end

      // Alerts; the pending mask may only gain bits while it waits
      if (prev_alert_stall && (spec_alert_valid !== 1'b1 || (spec_alert_ctx & prev_alert_payload) !== prev_alert_payload)) begin
        fail("alert dropped a context before it was taken");
      end
      prev_alert_stall = spec_alert_valid === 1'b1 && !spec_alert_ready;
      prev_alert_payload = spec_alert_ctx;
      if (spec_alert_valid === 1'b1 && spec_alert_ready) begin
        if (spec_alert_ctx == 4'b0 || $isunknown(spec_alert_ctx)) begin
          fail("alert with no context");
        end
        if (!alert_enabled) begin
          fail($sformatf("alert %b while CTRL.ALERT_EN is 0", spec_alert_ctx));
        end
        for (int c = 0; c < 4; c++) begin
          if (spec_alert_ctx[c]) begin
            last_alert[c] = cycle;
            alert_due[c] = 0;
            failed_due[c] = 0;
            suspect[c] = 1;
            alerts_seen[c]++;
          end
        end
        alert_log_mask.push_back(spec_alert_ctx);
        alert_log_at.push_back(cycle);
      end

      if (cycle >= window_from && cycle < window_to && {ld_req_ready[0], ld_req_ready[1], st_req_ready} !== 3'b111) begin
        fail("a core request ready fell during the workload window");
      end

      // Deferred judgements and deadlines
      run_deferred_checks(0);
      for (int c = 0; c < 4; c++) begin
        if (alert_due[c] != 0 && cycle > alert_due[c]) begin
          fail($sformatf("no alert for ctx %0d after the event of cycle %0d", c, alert_cause[c]));
          alert_due[c] = 0;
        end
        if (failed_due[c] != 0 && cycle > failed_due[c]) begin
          fail($sformatf("failed commit of ctx %0d without any alert to it", c));
          failed_due[c] = 0;
        end
      end
      if (cycle - last_progress > 6000) begin
        if (send_q[0].size() + send_q[1].size() + send_q[2].size() + flight_q[0].size() + flight_q[1].size() + flight_q[2].size() > 0) begin
          give_up("no answer for 6000 cycles with requests outstanding");
        end
        last_progress = cycle;
      end

      generate_traffic();
      generate_probe();
    end

    // Drive the load-store unit's ports
    for (int p = 0; p < 2; p++) begin
      go = ld_req_valid[p] && !ld_taken[p];
      // A speculative load waits while its context's gang operation is out
      if (!go && send_q[p].size() > 0 && send_q[p][0].not_before <= cycle && $urandom_range(99) >= req_idle_pct &&
          !(send_q[p][0].spec && gang_sent[send_q[p][0].ctx])) begin
        go = 1;
      end
      next_ld_req_valid[p] = go;
      if (send_q[p].size() > 0) begin
        next_ld_req_addr[p] = send_q[p][0].addr;
        next_ld_req_ctx[p] = send_q[p][0].ctx;
        next_ld_req_spec[p] = send_q[p][0].spec;
        next_ld_req_nsro[p] = send_q[p][0].nsro;
      end
      next_ld_rsp_ready[p] = $urandom_range(99) < ld_rsp_ready_pct;
    end
    begin
      go = st_req_valid && !st_taken;
      if (!go && send_q[PORT_ST].size() > 0 && send_q[PORT_ST][0].not_before <= cycle && $urandom_range(99) >= req_idle_pct) begin
        go = 1;
      end
      next_st_req_valid = go;
      if (send_q[PORT_ST].size() > 0) begin
        next_st_req_op = send_q[PORT_ST][0].op;
        next_st_req_addr = send_q[PORT_ST][0].addr;
        next_st_req_ctx = send_q[PORT_ST][0].ctx;
        next_st_req_spec = send_q[PORT_ST][0].spec;
        next_st_req_data = send_q[PORT_ST][0].data;
        next_st_req_be = send_q[PORT_ST][0].be;
      end
      next_st_rsp_ready = $urandom_range(99) < st_rsp_ready_pct;
    end

    // Drive the L2 model's ports
    if (!fill_active && fill_q.size() > 0) begin
      fill_cur = fill_q[0];
      fill_q.delete(0);
      fill_active = 1;
      fill_next_beat = 0;
      fill_gap_left = 0;
      fill_line_data = l2mem_get(fill_cur.line);
    end
    fill_go = fill_valid && !fill_taken;
    if (!fill_go && fill_active) begin
      if (fill_gap_left > 0) begin
        fill_gap_left--;
      end else if ($urandom_range(99) >= fill_idle_pct) begin
        fill_go = 1;
      end
    end
    next_fill_valid = fill_go;
    next_fill_addr = {fill_cur.line, 6'd0};
    next_fill_state = fill_cur.state;
    next_fill_beat = fill_next_beat;
    next_fill_data = fill_line_data[fill_next_beat*256 +: 256];

    probe_go = probe_req_valid && !probe_taken;
    if (!probe_go && probe_q.size() > 0 && probe_q[0].not_before <= cycle) begin
      probe_go = 1;
    end
    next_probe_req_valid = probe_go;
    if (probe_q.size() > 0) begin
      next_probe_req_addr = {probe_q[0].line, 6'd0};
      next_probe_req_op = probe_q[0].op;
    end
    next_evict_ready = !evict_hold && $urandom_range(99) < evict_ready_pct;
    next_probe_rsp_ready = $urandom_range(99) < probe_rsp_ready_pct;
    next_spec_alert_ready = $urandom_range(99) < alert_ready_pct;

    cycle <= cycle + 1;
  end

  // Inputs change a quarter period after the edge, so that no simulator can let the
  // cache sample them at the edge that produced them.
  always @(posedge clk) begin
    #(period_ns * 0.25);
    for (int p = 0; p < 2; p++) begin
      ld_req_valid[p] = next_ld_req_valid[p];
      ld_req_addr[p] = next_ld_req_addr[p];
      ld_req_ctx[p] = next_ld_req_ctx[p];
      ld_req_spec[p] = next_ld_req_spec[p];
      ld_req_nsro[p] = next_ld_req_nsro[p];
      ld_rsp_ready[p] = next_ld_rsp_ready[p];
    end
    st_req_valid = next_st_req_valid;
    st_req_op = next_st_req_op;
    st_req_addr = next_st_req_addr;
    st_req_ctx = next_st_req_ctx;
    st_req_spec = next_st_req_spec;
    st_req_data = next_st_req_data;
    st_req_be = next_st_req_be;
    st_rsp_ready = next_st_rsp_ready;
    fill_valid = next_fill_valid;
    fill_addr = next_fill_addr;
    fill_state = next_fill_state;
    fill_data = next_fill_data;
    fill_beat = next_fill_beat;
    probe_req_valid = next_probe_req_valid;
    probe_req_addr = next_probe_req_addr;
    probe_req_op = next_probe_req_op;
    evict_ready = next_evict_ready;
    probe_rsp_ready = next_probe_rsp_ready;
    spec_alert_ready = next_spec_alert_ready;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 40) begin
        give_up($sformatf("APB access to %h never completed", addr));
      end
      @(posedge apb_pclk);
    end
    if (waits > apb_waits_allowed) begin
      fail($sformatf("APB access to %h took %0d wait states", addr, waits));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
      fail($sformatf("APB access to %h returned unknown bits", addr));
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    apb_access(1, addr, value, unused, slverr);
    if (slverr) begin
      fail($sformatf("APB write of register %h answered pslverr", addr));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] value);
    bit slverr;
    apb_access(0, addr, '0, value, slverr);
    if (slverr) begin
      fail($sformatf("APB read of register %h answered pslverr", addr));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] value;
    apb_read(addr, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, want));
    end
  endtask

  task automatic wait_config();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
      if (polls > 100) begin
        give_up("STATUS.CFG_BUSY never fell");
      end
    end while (value[8] !== 1'b0);
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    apb_write(REG_CTRL, value);
    wait_config();
    alert_enabled = value[0];
    sig_enabled = value[1];
  endtask

  task automatic set_inject(input logic [31:0] value);
    apb_write(REG_INJECT, value);
    wait_config();
  endtask

  task automatic wait_status_bit(input int bit_index, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[bit_index] !== 1'b1 && polls < 14);
    if (value[bit_index] !== 1'b1) begin
      fail($sformatf("%s: STATUS bit %0d not set within 40 APB cycles", what, bit_index));
    end
  endtask

  // DIRECTED REQUESTS
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int post_load(int port, logic [43:0] addr, logic [1:0] ctx, bit spec, bit nsro, longint not_before);
    req_t r;
    r = blank_request(port);
    r.addr = addr;
    r.ctx = ctx;
    r.spec = spec;
    r.nsro = nsro;
    r.not_before = not_before;
    post(r);
    return r.id;
  endfunction

  function automatic int post_store(logic [43:0] addr, logic [1:0] ctx, bit spec, logic [255:0] data, logic [31:0] be, longint not_before);
    req_t r;
    r = blank_request(PORT_ST);
    r.addr = addr;
    r.ctx = ctx;
    r.spec = spec;
    r.data = data;
    r.be = be;
    r.not_before = not_before;
    post(r);
    return r.id;
  endfunction

  function automatic int post_gang(logic [1:0] op, logic [1:0] ctx, longint not_before);
    req_t r;
    r = blank_request(PORT_ST);
    r.op = op;
    r.ctx = ctx;
    r.not_before = not_before;
    gang_pending[ctx] = 1;
    post(r);
    return r.id;
  endfunction

  task automatic wait_done(input int id, output result_t r);
    int count;
    count = 0;
    while (!results[id].done) begin
      @(posedge clk);
      count++;
      if (count > 30000) begin
        give_up($sformatf("request %0d never completed", id));
      end
    end
    r = results[id];
  endtask

  task automatic load(input int port, input logic [43:0] addr, input logic [1:0] ctx, input bit spec, input bit nsro, output result_t r);
    wait_done(post_load(port, addr, ctx, spec, nsro, 0), r);
  endtask

  task automatic store(input logic [43:0] addr, input logic [1:0] ctx, input bit spec, input logic [255:0] data,
                       input logic [31:0] be, output result_t r);
    wait_done(post_store(addr, ctx, spec, data, be, 0), r);
  endtask

  task automatic gang(input logic [1:0] op, input logic [1:0] ctx, output result_t r);
    wait_done(post_gang(op, ctx, 0), r);
  endtask

  function automatic bit engine_busy();
    if (send_q[0].size() + send_q[1].size() + send_q[2].size() != 0) return 1;
    if (flight_q[0].size() + flight_q[1].size() + flight_q[2].size() != 0) return 1;
    if (parked.num() != 0 || fill_q.size() != 0 || fill_active) return 1;
    if (probe_q.size() != 0 || probe_out.num() != 0) return 1;
    if (evict_mid || answer_mid) return 1;
    return 0;
  endfunction

  task automatic wait_quiet();
    int count;
    count = 0;
    while (engine_busy()) begin
      @(posedge clk);
      count++;
      if (count > 40000) begin
        give_up("traffic never drained");
      end
    end
    tick(20);
  endtask

  function automatic void expect_status(string what, logic [2:0] got, logic [2:0] want);
    if (got !== want) begin
      fail($sformatf("%s: status %0d, expected %0d", what, got, want));
    end
  endfunction

  function automatic void expect_true(string what, bit condition);
    if (!condition) begin
      fail(what);
    end
  endfunction

  function automatic logic [255:0] model_view(logic [43:0] addr, logic [1:0] ctx, bit nsro);
    snap_t s;
    s = current_snap(line_of(addr));
    if (s.owner == ctx && !nsro) begin
      return s.spec[addr[5]*256 +: 256];
    end
    return s.committed[addr[5]*256 +: 256];
  endfunction

  // Loads every address until it hits, filling misses with the given state.
  task automatic warm(input logic [43:0] addrs [$], input int state);
    int ids [$];
    result_t r;
    int saved;
    saved = load_fill_state;
    load_fill_state = state;
    foreach (addrs[i]) begin
      ids.push_back(post_load(i % 2, addrs[i], 2'd0, 0, 0, 0));
    end
    foreach (ids[i]) begin
      wait_done(ids[i], r);
      expect_status($sformatf("warm load of %h", addrs[i]), r.status, ST_DONE);
    end
    load_fill_state = saved;
  endtask

  function automatic int post_probe(logic [43:0] addr, bit op, bit check, longint not_before);
    probe_t pr;
    pr.id = next_probe_id;
    next_probe_id++;
    pr.line = line_of(addr);
    pr.op = op;
    pr.check = check;
    pr.not_before = not_before;
    pr.accept = -1;
    probe_q.push_back(pr);
    return pr.id;
  endfunction

  task automatic wait_probe(input int id, output probe_answer_t ans);
    int count;
    count = 0;
    while (!probe_answers.exists(id)) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        give_up($sformatf("probe %0d never answered", id));
      end
    end
    ans = probe_answers[id];
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    tick(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Waits for every core-clock ready after a reset; the bound covers the synchronizer.
  task automatic wait_core_ready();
    int count;
    count = 0;
    while ({ld_req_ready[0], ld_req_ready[1], st_req_ready, fill_ready, probe_req_ready} !== 5'b11111) begin
      @(posedge clk);
      count++;
      if (count > 16) begin
        give_up("core-clock readies did not rise within 16 cycles of the reset release");
      end
    end
  endtask

  function automatic int alert_mask_since(longint since);
    int mask;
    mask = 0;
    foreach (alert_log_at[i]) begin
      if (alert_log_at[i] >= since) begin
        mask |= alert_log_mask[i];
      end
    end
    return mask;
  endfunction

  // Sends one line from the L2 and returns once its second beat has been taken.
  task automatic fill_line(input logic [43:0] addr, input logic [1:0] state);
    longint t0;
    t0 = cycle;
    request_fill(line_of(addr), state);
    while (!(fill_done_at.exists(line_of(addr)) && fill_done_at[line_of(addr)] >= t0)) begin
      @(posedge clk);
      if (cycle - t0 > 2000) begin
        give_up($sformatf("fill of %h never completed", addr));
      end
    end
  endtask

  function automatic logic [6:0] sig_hash(logic [43:0] a);
    return a[12:6] ^ a[19:13] ^ a[26:20] ^ a[33:27] ^ a[40:34] ^ {4'b0, a[43:41]};
  endfunction

  // A run that injects nothing must never see a tag error.
  task automatic expect_no_tag_errors(input string what);
    apb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0003, what);
  endtask

  // WORKLOAD
  // Two loads and one full store per cycle, each to its own bank, after every line is warm.
  task automatic test_workload();
    req_t q;
    int set_index;
    logic [43:0] load_lines [$];
    logic [43:0] store_lines [$];
    int ids [$];
    result_t r;
    longint start;
    int length;
    real gbps;

    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 8; s++) begin
        load_lines.push_back(make_addr(b, s, 100 + s, 0));
        store_lines.push_back(make_addr(b, 8 + s, 200 + s, 0));
      end
    end
    warm(load_lines, MESI_E);
    warm(store_lines, MESI_E);
    wait_quiet();

    length = 640;
    start = cycle + 4;
    for (int k = 0; k < length; k++) begin
      set_index = (k / 8) % 8;
      q = blank_request(PORT_LD0);
      q.addr = make_addr(k % 8, set_index, 100 + set_index, k % 2);
      q.ctx = k % 4;
      q.not_before = start + k;
      q.check_latency = 1;
      post(q);
      ids.push_back(q.id);
      q = blank_request(PORT_LD1);
      q.addr = make_addr((k + 3) % 8, (set_index + 5) % 8, 100 + (set_index + 5) % 8, (k / 2) % 2);
      q.ctx = (k + 1) % 4;
      q.not_before = start + k;
      q.check_latency = 1;
      post(q);
      ids.push_back(q.id);
      q = blank_request(PORT_ST);
      q.addr = make_addr((k + 6) % 8, 8 + set_index, 200 + set_index, (k / 3) % 2);
      q.ctx = (k + 2) % 4;
      q.data = random_data();
      q.be = 32'hFFFF_FFFF;
      q.not_before = start + k;
      post(q);
      ids.push_back(q.id);
    end
    window_from = start + 40;
    window_to = start + 40 + 560;
    foreach (ids[i]) begin
      wait_done(ids[i], r);
      if (r.status !== ST_DONE || r.responses != 1) begin
        fail($sformatf("workload request %0d answered %0d after %0d answers", ids[i], r.status, r.responses));
      end
    end
    wait_quiet();
    gbps = window_bytes / ((window_to - window_from) * period_ns);
    $display("workload: %0d bytes in %0d cycles, hit latency at most %0d cycles", window_bytes, window_to - window_from, hit_latency_max);
    $display("FIGURE throughput_gbps %.2f", gbps);
    $display("FIGURE cycles %0d", cycle);

    // Read the stored lines back
    foreach (store_lines[i]) begin
      void'(post_load(i % 2, store_lines[i], 2'd1, 0, 0, 0));
      void'(post_load((i + 1) % 2, store_lines[i] | 44'h20, 2'd2, 0, 1, 0));
    end
    wait_quiet();
    gang_latency();
    expect_no_tag_errors("STATUS after the workload");
  endtask

  // GANG LATENCY
  // Context k holds a pair in banks k and k + 4, and another context loads both pair lines
  // every cycle while k commits. The C line answers with conflict until the commit lands, so
  // the first load without conflict shows the edge at which each bank's state flops changed:
  // that load registered its set's version state at edge 3 of its own pipeline. The command
  // register loads one edge after the store port accepted the operation at the earliest,
  // so the figure is an upper bound of command register to effect.
  task automatic gang_latency();
    logic [43:0] lines [8];
    logic [43:0] list [$];
    int ids [2][$];
    int id_gang;
    int first_new;
    longint t0;
    longint base;
    longint effect;
    result_t r;
    result_t rg;

    for (int b = 0; b < 8; b++) begin
      lines[b] = make_addr(b, 29, 1000 + b % 4, 0);
      list.push_back(lines[b]);
    end
    warm(list, MESI_E);
    for (int b = 0; b < 8; b++) begin
      make_pair(lines[b], b % 4, "gang latency");
    end
    wait_quiet();

    for (int k = 0; k < 4; k++) begin
      t0 = cycle + 4;
      for (int p = 0; p < 2; p++) begin
        ids[p].delete();
        for (int j = 0; j < 24; j++) begin
          ids[p].push_back(post_load(p, lines[k + 4 * p] | ((j % 2) << 5), (k + 1) % 4, 0, 0, t0 + j));
        end
      end
      id_gang = post_gang(OP_COMMIT, k, t0 + 8);
      wait_done(id_gang, rg);
      expect_status("gang latency: commit", rg.status, ST_DONE);
      for (int p = 0; p < 2; p++) begin
        first_new = -1;
        base = -1;
        foreach (ids[p][i]) begin
          wait_done(ids[p][i], r);
          if (i == 0) begin
            base = r.accept;
          end
          if (r.status !== ST_DONE || r.responses != 1 || r.accept != base + i) begin
            fail($sformatf("gang latency: load %0d of bank %0d answered %0d after %0d answers, accepted at %0d",
              i, k + 4 * p, r.status, r.responses, r.accept));
          end else if (!r.conflict && first_new < 0) begin
            first_new = i;
          end else if (r.conflict && first_new >= 0) begin
            fail($sformatf("gang latency: bank %0d showed the old state to load %0d after load %0d saw the new one",
              k + 4 * p, i, first_new));
          end
        end
        if (first_new <= 0) begin
          fail($sformatf("gang latency: no switch from the old to the new state seen in bank %0d", k + 4 * p));
        end else begin
          effect = base + first_new + 3;
          if (effect - (rg.accept + 1) > gang_latency_max) begin
            gang_latency_max = effect - (rg.accept + 1);
          end
        end
      end
    end
  endtask

  // DATA MACRO COLLISIONS IN EVERY WAY
  // A load one cycle behind a store meets the store's write when both use the data macro
  // of one way, and is then retried. A load of another way of the set is answered at once.
  task automatic macro_sweep();
    logic [43:0] list [$];
    logic [43:0] a;
    logic [43:0] b;
    int id_store;
    int id_load;
    longint t0;
    result_t rs;
    result_t r;

    for (int bank = 0; bank < 8; bank++) begin
      list.delete();
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(bank, 20, 30 + t, 0));
      end
      warm(list, MESI_E);
      wait_quiet();
      for (int t = 0; t < 8; t++) begin
        for (int same = 0; same < 2; same++) begin
          a = list[t];
          b = same ? a : list[(t + 1) % 8];
          t0 = cycle + 4;
          id_store = post_store(a, 2'd1, 0, random_data(), 32'hFFFF_FFFF, t0);
          id_load = post_load(PORT_LD1, b, 2'd2, 0, 0, t0 + 1);
          wait_done(id_store, rs);
          wait_done(id_load, r);
          expect_status("macro sweep: store", rs.first_status, ST_DONE);
          expect_true($sformatf("macro sweep: store to %h and load of %h accepted %0d apart", a, b, r.first_accept - rs.first_accept),
            r.first_accept - rs.first_accept == 1);
          expect_status($sformatf("macro sweep: load of %h one cycle behind a store to %h, first answer", b, a),
            r.first_status, same ? ST_RETRY : ST_DONE);
          expect_status("macro sweep: load after its resend", r.status, ST_DONE);
        end
      end
    end
  endtask

  // REFILL AFTER AN INVALIDATING PROBE
  // The probe leaves the line's tag word in place, so the refill meets a matching tag in
  // an invalid way and must still be taken. A full set of every bank covers every way.
  task automatic refill_banks();
    logic [43:0] list [$];
    int pids [$];
    int ids [$];
    req_t q;
    probe_answer_t ans;
    result_t r;

    for (int bank = 0; bank < 8; bank++) begin
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(bank, 24, 1100 + t, 0));
      end
    end
    warm(list, MESI_E);
    wait_quiet();
    foreach (list[i]) begin
      pids.push_back(post_probe(list[i], 1'b0, 1, 0));
    end
    foreach (pids[i]) begin
      wait_probe(pids[i], ans);
      expect_true($sformatf("refill: invalidating probe of %h missed", list[i]), ans.hit);
    end
    foreach (list[i]) begin
      request_fill(line_of(list[i]), MESI_E);
    end
    wait_quiet();
    ids.delete();
    foreach (list[i]) begin
      q = blank_request(i % 2);
      q.addr = list[i];
      q.ctx = 2'd1;
      q.auto_retry = 0;
      q.auto_miss = 0;
      post(q);
      ids.push_back(q.id);
    end
    foreach (ids[i]) begin
      wait_done(ids[i], r);
      expect_status($sformatf("refill: load of %h after its refill", list[i]), r.status, ST_DONE);
    end
  endtask

  // REPLACEMENT ORDER
  // Tree-PLRU never picks one of the three ways touched last. A full set is filled one
  // line at a time, its first three lines are then loaded in order, and the next fill
  // must evict one of the other five.
  task automatic plru_banks();
    logic [43:0] lines [8][9];
    logic [43:0] list [$];
    longint t0;
    result_t r;
    int ids [$];
    int evicted;

    for (int bank = 0; bank < 8; bank++) begin
      for (int t = 0; t < 9; t++) begin
        lines[bank][t] = make_addr(bank, 26, 1200 + t, 0);
      end
    end
    for (int t = 0; t < 8; t++) begin
      list.delete();
      for (int bank = 0; bank < 8; bank++) begin
        list.push_back(lines[bank][t]);
      end
      warm(list, MESI_E);
      wait_quiet();
    end
    for (int t = 0; t < 3; t++) begin
      ids.delete();
      for (int bank = 0; bank < 8; bank++) begin
        ids.push_back(post_load(bank % 2, lines[bank][t], 2'd2, 0, 0, 0));
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        expect_status("replacement: load of a resident line", r.first_status, ST_DONE);
      end
      tick(4);
    end
    wait_quiet();
    t0 = cycle;
    list.delete();
    for (int bank = 0; bank < 8; bank++) begin
      list.push_back(lines[bank][8]);
    end
    warm(list, MESI_E);
    wait_quiet();
    for (int bank = 0; bank < 8; bank++) begin
      evicted = 0;
      for (int t = 0; t < 8; t++) begin
        if (evict_seen_at.exists(line_of(lines[bank][t])) && evict_seen_at[line_of(lines[bank][t])] >= t0) begin
          evicted++;
          expect_true($sformatf("replacement: bank %0d evicted line %0d, one of the three touched last", bank, t), t >= 3);
        end
      end
      expect_true($sformatf("replacement: bank %0d evicted %0d lines for one fill", bank, evicted), evicted == 1);
    end
  endtask

  // LINES FILLED IN S
  // A line granted in S is clean and shared, so a plain store to it misses and a share
  // probe finds it in S. One line in each bank, since each bank has its own request mux.
  task automatic shared_fill_banks();
    logic [43:0] addr;
    req_t q;
    result_t r;
    probe_answer_t ans;
    int pid;

    for (int bank = 0; bank < 8; bank++) begin
      addr = make_addr(bank, 27, 1700 + bank, 0);
      fill_line(addr, MESI_S);
      q = blank_request(PORT_ST);
      q.addr = addr;
      q.ctx = 2'(bank);
      q.data = random_data();
      q.be = 32'hFFFF_FFFF;
      q.auto_miss = 0;
      post(q);
      wait_done(q.id, r);
      expect_status($sformatf("S fill: plain store to the S line of bank %0d", bank), r.status, ST_MISS);
      pid = post_probe(addr, 1'b1, 1, 0);
      wait_probe(pid, ans);
      expect_true($sformatf("S fill: share probe of bank %0d answered hit %0d state %0d", bank, ans.hit, ans.state),
        ans.hit && ans.state == MESI_S);
    end
    wait_quiet();
  endtask

  // BASIC OPERATION
  task automatic test_basic();
    logic [31:0] be;
    result_t r;
    result_t rs;
    result_t r0;
    result_t r1;
    logic [43:0] a;
    logic [43:0] shared_line;
    logic [43:0] x;
    logic [43:0] y;
    logic [43:0] z;
    logic [43:0] busy_line;
    logic [43:0] near_line;
    logic [43:0] far_line;
    logic [43:0] e;
    logic [43:0] set_lines [$];
    int id_store;
    int id_load;
    int id0;
    int id1;
    longint t0;
    probe_answer_t ans;
    int pid;

    fill_gap_max = 5;

    // Miss, fill in two beats with a gap, hit
    a = make_addr(1, 3, 11, 0);
    load_fill_state = MESI_E;
    load(PORT_LD0, a, 2'd0, 0, 0, r);
    expect_status("first load", r.first_status, ST_MISS);
    expect_status("first load after its fill", r.status, ST_DONE);
    expect_true($sformatf("miss valid from edge %0d after its accept", r.first_edge), r.first_edge <= HIT_LIMIT_EDGE);
    load(PORT_LD1, a | 44'h20, 2'd1, 0, 0, r);
    expect_status("load of a present line", r.first_status, ST_DONE);
    expect_true($sformatf("hit valid from edge %0d after its accept", r.last_edge), r.last_edge <= HIT_LIMIT_EDGE);

    // Full and partial stores
    store(a, 2'd2, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status("full store to an E line", r.first_status, ST_DONE);
    load(PORT_LD0, a, 2'd3, 0, 0, r);
    expect_status("load after the full store", r.status, ST_DONE);
    for (int i = 0; i < 6; i++) begin
      be = (i == 0) ? 32'h0000_0001 : (i == 1) ? 32'h8000_0000 : (i == 2) ? 32'h00FF_FF00 : $urandom();
      store(a | ((i % 2) << 5), i % 4, 0, random_data(), be, r);
      expect_status("partial store", r.status, ST_DONE);
      load(i % 2, a | ((i % 2) << 5), (i + 1) % 4, 0, 0, r);
      expect_status("load after the partial store", r.status, ST_DONE);
    end

    // Store to a shared line: miss, then done after the L2 grants E
    shared_line = make_addr(2, 4, 12, 1);
    load_fill_state = MESI_S;
    load(PORT_LD0, shared_line, 2'd0, 0, 0, r);
    load_fill_state = MESI_E;
    store(shared_line, 2'd0, 0, random_data(), 32'h0F0F_0F0F, r);
    expect_status("store to an S line", r.first_status, ST_MISS);
    expect_status("store after the upgrade", r.status, ST_DONE);

    // Store and load of one line on two ports, load one cycle ahead up to three behind
    for (int d = -1; d <= 3; d++) begin
      t0 = cycle + 4;
      id_store = post_store(a, 2'd1, 0, random_data(), 32'hFFFF_0000, t0);
      id_load = post_load((d + 1) % 2, a, 2'd2, 0, 0, t0 + d);
      wait_done(id_store, rs);
      wait_done(id_load, r);
      expect_status("store beside a load", rs.status, ST_DONE);
      expect_status("load beside a store", r.status, ST_DONE);
      expect_true($sformatf("store and load were meant %0d cycles apart, accepted %0d apart", d, r.first_accept - rs.first_accept),
        r.first_accept - rs.first_accept == d);
    end

    // A load right behind a store to its line meets the write on one data macro
    t0 = cycle + 4;
    id_store = post_store(a, 2'd1, 0, random_data(), 32'hFFFF_FFFF, t0);
    id_load = post_load(PORT_LD0, a, 2'd2, 0, 0, t0 + 1);
    wait_done(id_store, rs);
    wait_done(id_load, r);
    expect_true($sformatf("load one cycle behind a store to its line: accepted %0d apart", r.first_accept - rs.first_accept),
      r.first_accept - rs.first_accept == 1);
    expect_status("load one cycle behind a store to its line, first answer", r.first_status, ST_RETRY);
    expect_status("load one cycle behind a store to its line, after its resend", r.status, ST_DONE);
    t0 = cycle + 4;
    id0 = post_store(a, 2'd1, 0, random_data(), 32'h0000_00F0, t0);
    id1 = post_store(a, 2'd1, 0, random_data(), 32'h0000_0F00, t0 + 1);
    wait_done(id0, r0);
    wait_done(id1, r1);
    expect_status("partial store ahead of another", r0.status, ST_DONE);
    expect_status("partial store right behind another, first answer", r1.first_status, ST_RETRY);
    expect_status("partial store right behind another, after its resend", r1.status, ST_DONE);
    load(PORT_LD1, a, 2'd3, 0, 0, r);

    // Three ports to one bank in one cycle: store, then ld0, then ld1
    x = make_addr(5, 6, 13, 0);
    y = make_addr(5, 7, 13, 0);
    z = make_addr(5, 8, 13, 1);
    set_lines = '{x, y, z};
    warm(set_lines, MESI_E);
    wait_quiet();
    t0 = cycle + 4;
    id_store = post_store(x, 2'd0, 0, random_data(), 32'hFFFF_FFFF, t0);
    id0 = post_load(PORT_LD0, y, 2'd1, 0, 0, t0);
    id1 = post_load(PORT_LD1, z, 2'd2, 0, 0, t0);
    wait_done(id_store, rs);
    wait_done(id0, r0);
    wait_done(id1, r1);
    expect_true("three requests to one bank were not accepted together", rs.first_accept == r0.first_accept && r0.first_accept == r1.first_accept);
    expect_true($sformatf("one bank answered st at %0d, ld0 at %0d, ld1 at %0d", rs.first_answered, r0.first_answered, r1.first_answered),
      rs.first_answered < r0.first_answered && r0.first_answered < r1.first_answered);
    t0 = cycle + 4;
    id_store = post_store(x, 2'd3, 0, random_data(), 32'hFFFF_FFFF, t0);
    id0 = post_load(PORT_LD0, x, 2'd1, 0, 0, t0);
    id1 = post_load(PORT_LD1, x, 2'd2, 0, 1, t0);
    wait_done(id_store, rs);
    wait_done(id0, r0);
    wait_done(id1, r1);
    expect_status("store beside two loads of its line", rs.status, ST_DONE);

    // Both loads to one line in one cycle
    t0 = cycle + 4;
    id0 = post_load(PORT_LD0, y, 2'd0, 0, 0, t0);
    id1 = post_load(PORT_LD1, y, 2'd3, 0, 0, t0);
    wait_done(id0, r0);
    wait_done(id1, r1);
    expect_true("ld0 and ld1 to one line were not accepted together", r0.first_accept == r1.first_accept);
    expect_true("ld0 and ld1 to one line did not both hit at once", r0.responses == 1 && r1.responses == 1 && r0.status == ST_DONE && r1.status == ST_DONE);
    expect_true($sformatf("ld0 answered at %0d, not ahead of ld1 at %0d", r0.answered, r1.answered), r0.answered < r1.answered);

    // DR-01: port order while a fill runs in one of two banks
    busy_line = make_addr(4, 9, 14, 0);
    near_line = make_addr(4, 10, 14, 0);
    far_line = make_addr(3, 10, 14, 1);
    set_lines = '{near_line, far_line};
    warm(set_lines, MESI_E);
    wait_quiet();
    fill_gap_force = 3;
    void'(post_load(PORT_LD1, busy_line, 2'd0, 0, 0, 0));
    for (int i = 0; i < 24; i++) begin
      void'(post_load(PORT_LD0, (i % 2) ? far_line : near_line, i % 4, 0, 0, 0));
    end
    wait_quiet();
    fill_gap_force = -1;

    // DR-03: a stored E line leaves dirty, by probe and by eviction
    e = make_addr(6, 11, 15, 0);
    set_lines = '{e};
    warm(set_lines, MESI_E);
    store(e, 2'd0, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status("store to an E line", r.status, ST_DONE);
    pid = post_probe(e, 1'b0, 1, 0);
    wait_probe(pid, ans);
    expect_true($sformatf("probe of a stored E line answered hit %0d state %0d", ans.hit, ans.state), ans.hit && ans.state == MESI_M);
    load(PORT_LD1, e, 2'd1, 0, 0, r);
    expect_status("load after an invalidating probe", r.first_status, ST_MISS);
    store(e | 44'h20, 2'd2, 0, random_data(), 32'h00FF_FF00, r);
    expect_status("store to the refilled line", r.status, ST_DONE);
    set_lines.delete();
    for (int t = 0; t < 10; t++) begin
      set_lines.push_back(make_addr(6, 11, 300 + t, 0));
    end
    warm(set_lines, MESI_E);
    wait_quiet();
    expect_true("the stored line was not evicted dirty", evict_seen_at.exists(line_of(e)) && evict_seen_dirty[line_of(e)]);
    macro_sweep();
    refill_banks();
    plru_banks();
    shared_fill_banks();
    expect_no_tag_errors("STATUS after the basic cases");
  endtask

  // VERSIONING
  // Checks the conflict bit of a hit; the data itself is judged by the engine.
  task automatic view(input logic [43:0] addr, input logic [1:0] ctx, input bit nsro, input bit want_conflict, input string what);
    result_t r;
    load((ctx + nsro) % 2, addr, ctx, 0, nsro, r);
    if (r.status !== ST_DONE) begin
      fail($sformatf("%s: load of %h by ctx %0d nsro %0d answered %0d", what, addr, ctx, nsro, r.status));
    end else if (r.conflict !== want_conflict) begin
      fail($sformatf("%s: load of %h by ctx %0d nsro %0d has conflict %0d", what, addr, ctx, nsro, r.conflict));
    end
  endtask

  task automatic all_views(input logic [43:0] addr, input int owner, input string what);
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 2; n++) begin
        view(addr, c, n, owner >= 0 && c != owner, what);
      end
    end
  endtask

  task automatic make_pair(input logic [43:0] addr, input logic [1:0] ctx, input string what);
    result_t r;
    store(addr, ctx, 1, random_data(), $urandom() | 32'h0000_0001, r);
    expect_status($sformatf("%s: first speculative store", what), r.first_status, (r.misses != 0) ? ST_MISS : ST_RETRY);
    expect_status($sformatf("%s: speculative store after version creation", what), r.status, ST_DONE);
    expect_true($sformatf("%s: speculative store done without a retry", what), r.retries >= 1);
  endtask

  // A commit may fail for a context that was alerted since its last gang operation. The
  // alert can still be on its way when the answer comes, so it is awaited here.
  task automatic expect_commit(input string what, input logic [1:0] ctx, input longint since, input result_t r);
    longint t0;
    if (r.status !== ST_FAILED) begin
      expect_status(what, r.status, ST_DONE);
      return;
    end
    t0 = cycle;
    while (alert_enabled && last_alert[ctx] < since && conflict_load_at[ctx] < since && cycle - t0 < ALERT_WAIT) begin
      @(posedge clk);
    end
    if (alert_enabled && last_alert[ctx] < since && conflict_load_at[ctx] < since) begin
      fail($sformatf("%s: failed commit of ctx %0d, which was not alerted after cycle %0d", what, ctx, since));
    end
  endtask

  task automatic version_round(input logic [43:0] addr, input logic [1:0] ctx, input logic [1:0] op, input string what);
    result_t r;
    longint since;
    logic [43:0] list [$];
    list = '{addr};
    warm(list, MESI_E);
    make_pair(addr, ctx, what);
    store(addr | 44'h20, ctx, 1, random_data(), 32'hFFFF_FFFF, r);
    expect_status($sformatf("%s: second speculative store", what), r.status, ST_DONE);
    all_views(addr, ctx, what);
    all_views(addr | 44'h20, ctx, what);
    store(addr, ctx, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status($sformatf("%s: plain store of the owner", what), r.status, ST_CONFLICT);
    store(addr, ctx + 1, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status($sformatf("%s: plain store of another context", what), r.status, ST_CONFLICT);
    store(addr, ctx + 2, 1, random_data(), 32'hFFFF_FFFF, r);
    expect_status($sformatf("%s: speculative store of another context", what), r.status, ST_CONFLICT);
    since = epoch_start[ctx];
    gang(op, ctx, r);
    if (op == OP_COMMIT) begin
      expect_commit($sformatf("%s: commit", what), ctx, since, r);
    end else begin
      expect_status($sformatf("%s: gang operation", what), r.status, ST_DONE);
    end
    if (op == OP_CLEAR) begin
      load(PORT_LD0, addr, ctx, 0, 0, r);
      expect_status($sformatf("%s: load after clear", what), r.first_status, ST_MISS);
    end
    all_views(addr, -1, what);
  endtask

  // PROTOCOL MODEL CASES
  // Each block is a counterexample of the protocol or pipeline model. R reads
  // speculatively, W stores.
  task automatic single_store(input logic [43:0] addr, input logic [1:0] ctx, input bit spec, output result_t r);
    req_t q;
    q = blank_request(PORT_ST);
    q.addr = addr;
    q.ctx = ctx;
    q.spec = spec;
    q.data = random_data();
    q.be = 32'hFFFF_FFFF;
    q.auto_retry = 0;
    q.auto_miss = 0;
    post(q);
    wait_done(q.id, r);
  endtask

  task automatic model_cases();
    result_t r;
    result_t rs;
    result_t rg;
    logic [43:0] a;
    logic [43:0] list [$];
    longint t0;
    int mask;
    int id_store;
    int id_gang;
    int pid;
    probe_answer_t ans;
    req_t q;
    int ids [$];

    // Case 1: R's commit right behind W's store to a line R read, 0 to 4 idle cycles apart
    for (int gap = 0; gap <= 4; gap++) begin
      a = make_addr(0, 16 + gap, 110, 0);
      list = '{a};
      warm(list, MESI_E);
      load(PORT_LD0, a, 2'd1, 1, 0, r);
      expect_status("case 1: speculative load", r.status, ST_DONE);
      wait_quiet();
      t0 = cycle + 4;
      id_store = post_store(a, 2'd2, 0, random_data(), 32'hFFFF_FFFF, t0);
      id_gang = post_gang(OP_COMMIT, 2'd1, t0 + 1 + gap);
      wait_done(id_store, rs);
      wait_done(id_gang, rg);
      expect_status($sformatf("case 1 gap %0d: store", gap), rs.status, ST_DONE);
      expect_status($sformatf("case 1 gap %0d: commit behind the store", gap), rg.status, ST_FAILED);
      tick(40);
      mask = alert_mask_since(t0);
      expect_true($sformatf("case 1 gap %0d: alerts %b do not include ctx 1", gap, mask[3:0]), mask[1]);
    end

    // Case 2: clear of a pair whose C line is dirty keeps the committed data
    a = make_addr(1, 16, 111, 0);
    list = '{a};
    warm(list, MESI_M);
    single_store(a, 2'd0, 1, r);
    expect_status("case 2: speculative store starting version creation", r.status, ST_RETRY);
    wait_quiet();
    gang(OP_CLEAR, 2'd0, r);
    expect_status("case 2: clear", r.status, ST_DONE);
    pid = post_probe(a, 1'b0, 1, 0);
    wait_probe(pid, ans);
    expect_true($sformatf("case 2: probe after clear answered hit %0d state %0d", ans.hit, ans.state), ans.hit && ans.state == MESI_M);

    // Case 3: a reader whose line left, in E and then silently in S, is alerted by a probe
    for (int variant = 0; variant < 2; variant++) begin
      a = make_addr(2, 17 + variant, 112, 0);
      list = '{a};
      warm(list, variant ? MESI_S : MESI_E);
      load(PORT_LD1, a, 2'd3, 1, 0, r);
      expect_status("case 3: speculative load", r.status, ST_DONE);
      list.delete();
      for (int t = 0; t < 10; t++) begin
        list.push_back(make_addr(2, 17 + variant, 113 + t, 0));
      end
      warm(list, MESI_E);
      wait_quiet();
      t0 = cycle;
      pid = post_probe(a, 1'b0, 1, 0);
      wait_probe(pid, ans);
      expect_true("case 3: probe of the evicted line hit", !ans.hit);
      tick(40);
      mask = alert_mask_since(t0);
      expect_true($sformatf("case 3: probe of a signature line alerted %b", mask[3:0]), mask[3]);
      gang(OP_COMMIT, 2'd3, r);
      expect_status("case 3: commit of the alerted reader", r.status, ST_FAILED);
    end

    // Case 4: a speculative load sent after its own commit was answered keeps its read bit
    a = make_addr(3, 18, 124, 0);
    list = '{a};
    warm(list, MESI_E);
    gang(OP_COMMIT, 2'd2, r);
    expect_status("case 4: commit", r.status, ST_DONE);
    t0 = cycle;
    load(PORT_LD0, a, 2'd2, 1, 0, r);
    store(a, 2'd0, 0, random_data(), 32'hFFFF_FFFF, rs);
    expect_status("case 4: store", rs.status, ST_DONE);
    tick(40);
    mask = alert_mask_since(t0);
    expect_true($sformatf("case 4: alerts %b do not include ctx 2", mask[3:0]), mask[2]);
    gang(OP_RESTORE, 2'd2, r);

    // Case 5: version creation by W alerts R, who read the line
    a = make_addr(4, 19, 125, 0);
    list = '{a};
    warm(list, MESI_E);
    load(PORT_LD1, a, 2'd1, 1, 0, r);
    t0 = cycle;
    single_store(a, 2'd2, 1, r);
    expect_status("case 5: speculative store starting version creation", r.status, ST_RETRY);
    tick(40);
    mask = alert_mask_since(t0);
    expect_true($sformatf("case 5: version creation alerted %b", mask[3:0]), mask[1]);
    gang(OP_CLEAR, 2'd2, r);
    pid = post_probe(a, 1'b0, 1, 0);
    wait_probe(pid, ans);
    gang(OP_COMMIT, 2'd1, r);
    expect_status("case 5: commit of the alerted reader", r.status, ST_FAILED);

    // Case 6: a speculative load answered with conflict fails its own context's commit
    a = make_addr(5, 20, 126, 0);
    list = '{a};
    warm(list, MESI_E);
    make_pair(a, 2'd0, "case 6");
    load(PORT_LD0, a, 2'd3, 1, 0, r);
    expect_true("case 6: speculative load of another context's pair without conflict", r.status == ST_DONE && r.conflict);
    gang(OP_COMMIT, 2'd3, r);
    expect_status("case 6: commit after a conflicting load", r.status, ST_FAILED);
    gang(OP_COMMIT, 2'd0, r);
    expect_status("case 6: commit of the pair owner", r.status, ST_DONE);

    // Case 9: speculative loads of R sent before R's commit, in a stream at full rate
    begin
      a = make_addr(6, 21, 127, 0);
      list = '{a, make_addr(7, 21, 127, 0)};
      warm(list, MESI_E);
      make_pair(a, 2'd1, "case 9");
      wait_quiet();
      t0 = cycle + 4;
      for (int k = 0; k < 40; k++) begin
        q = blank_request(k % 2);
        q.addr = list[k % 2] | ((k / 2) % 2 << 5);
        q.ctx = (k < 16) ? 2'd1 : 2'd0;
        q.spec = k < 16;
        q.not_before = t0 + k / 2;
        q.check_latency = 1;
        post(q);
        ids.push_back(q.id);
      end
      id_gang = post_gang(OP_COMMIT, 2'd1, t0 + 8);
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        if (r.status !== ST_DONE || r.responses != 1 || r.last_edge > HIT_LIMIT_EDGE) begin
          fail($sformatf("case 9: load %0d answered %0d after %0d answers, valid from edge %0d after its accept",
            ids[i], r.status, r.responses, r.last_edge));
        end
      end
      wait_done(id_gang, rg);
      expect_status("case 9: commit among speculative loads", rg.status, ST_DONE);
    end
    wait_quiet();
  endtask

  // PAIRS IN EVERY BANK
  // Each context makes two pairs in one set of every bank, so that both of its c-ways hold
  // a C line during the views. The first line is dirty before its pair is made and is
  // ended by a probe, which alerts the owner alone and so fails a later commit. The second
  // is clean and is ended by the gang operation.
  task automatic pair_matrix();
    logic [43:0] dirty_lines [$];
    logic [43:0] clean_lines [$];
    logic [43:0] list [$];
    int ids [$];
    int views [$];
    int pids [$];
    int set;
    int mask;
    longint t0;
    logic [1:0] op;
    result_t r;
    probe_answer_t ans;

    for (int c = 0; c < 4; c++) begin
      gang(OP_RESTORE, c, r);
    end

    for (int c = 0; c < 4; c++) begin
      set = (c < 2) ? 10 + c : 26 + c;
      dirty_lines.delete();
      clean_lines.delete();
      for (int bank = 0; bank < 8; bank++) begin
        dirty_lines.push_back(make_addr(bank, set, 840 + c, 0));
        clean_lines.push_back(make_addr(bank, set, 850 + c, 0));
      end
      list = {dirty_lines, clean_lines};
      warm(list, MESI_E);

      // Dirty lines, then both pairs
      ids.delete();
      foreach (dirty_lines[i]) begin
        ids.push_back(post_store(dirty_lines[i], (c + 1) % 4, 0, random_data(), 32'hFFFF_FFFF, 0));
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        expect_status("pair matrix: plain store", r.status, ST_DONE);
      end
      ids.delete();
      foreach (list[i]) begin
        ids.push_back(post_store(list[i], c, 1, random_data(), $urandom() | 32'h0000_0001, 0));
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        if (r.status !== ST_DONE || r.first_status !== ST_RETRY) begin
          fail($sformatf("pair matrix ctx %0d: speculative store to %h answered %0d first and %0d last",
            c, list[i], r.first_status, r.status));
        end
      end

      // The L2 sends the lines again; a line present only as C and S drops its fill. A
      // restore of another context then runs over every row and must leave the pairs.
      foreach (list[i]) begin
        fill_line(list[i], MESI_E);
      end
      wait_quiet();
      gang(OP_RESTORE, (c + 1) % 4, r);

      // Every context, with and without readout
      ids.delete();
      views.delete();
      foreach (list[i]) begin
        for (int v = 0; v < 4; v++) begin
          for (int n = 0; n < 2; n++) begin
            ids.push_back(post_load((v + n + i) % 2, list[i] | ((i % 2) << 5), v, 0, n, 0));
            views.push_back(v * 2 + n);
          end
        end
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        if (r.status !== ST_DONE || r.conflict !== (views[i] / 2 != c)) begin
          fail($sformatf("pair matrix: load of %h by ctx %0d nsro %0d answered %0d conflict %0d, pair of ctx %0d",
            list[i / 8], views[i] / 2, views[i] % 2, r.status, r.conflict, c));
        end
      end

      // Probes end the dirty pairs, half of them by a share probe
      tick(20);
      t0 = cycle;
      pids.delete();
      foreach (dirty_lines[i]) begin
        pids.push_back(post_probe(dirty_lines[i], (i + c) % 2, 1, 0));
      end
      foreach (pids[i]) begin
        wait_probe(pids[i], ans);
        expect_true($sformatf("pair matrix: probe of the dirty pair line %h answered hit %0d state %0d",
          dirty_lines[i], ans.hit, ans.state), ans.hit && ans.state == MESI_M);
      end
      tick(60);
      mask = alert_mask_since(t0);
      expect_true($sformatf("pair matrix: probes of pairs of ctx %0d alerted %b", c, mask[3:0]), mask == (1 << c));
      foreach (dirty_lines[i]) begin
        view(dirty_lines[i], c, 0, 0, "pair matrix, owner after the probe");
        view(dirty_lines[i] | 44'h20, c, 0, 0, "pair matrix, owner after the probe");
      end

      // The alert turns a commit into a restore
      op = (c == 2) ? OP_CLEAR : (c == 3) ? OP_COMMIT : OP_RESTORE;
      gang(op, c, r);
      expect_status($sformatf("pair matrix: gang operation %0d of ctx %0d after its alert", op, c), r.status,
        (op == OP_COMMIT) ? ST_FAILED : ST_DONE);
      pids.delete();
      foreach (clean_lines[i]) begin
        pids.push_back(post_probe(clean_lines[i], 1'b0, 1, 0));
      end
      foreach (pids[i]) begin
        wait_probe(pids[i], ans);
        if (op == OP_CLEAR) begin
          expect_true($sformatf("pair matrix: probe of %h after clear of a clean pair hit", clean_lines[i]), !ans.hit);
        end else begin
          expect_true($sformatf("pair matrix: probe of the restored clean line %h answered hit %0d state %0d",
            clean_lines[i], ans.hit, ans.state), ans.hit && ans.state == MESI_E);
        end
      end
      wait_quiet();
    end
  endtask

  // VICTIMS AMONG DIRTY PAIRS
  // Contexts 0 and 2 each make two pairs of dirty lines in one set of every bank, which
  // can fill the set with S and C lines. The C lines are loaded last, so a fill then most
  // likely takes an S line as its victim and leaves the C line as a dirty N line. Either
  // way the committed data must survive, which the engine judges from the probe answers
  // and evictions: data newer than the L2 copy must come in M.
  task automatic pair_victims();
    logic [43:0] lines [$];
    logic [43:0] group [$];
    logic [43:0] list [$];
    int ids [$];
    int pids [$];
    result_t r;
    probe_answer_t ans;

    for (int c = 0; c < 4; c++) begin
      gang(OP_RESTORE, c, r);
    end

    // Context 0 first, so that its pairs take ways 0 to 3 before context 2 fills the rest
    for (int owner = 0; owner < 4; owner += 2) begin
      group.delete();
      for (int bank = 0; bank < 8; bank++) begin
        for (int k = 0; k < 2; k++) begin
          group.push_back(make_addr(bank, 23, 1500 + owner + k, k));
        end
      end
      warm(group, MESI_E);
      ids.delete();
      foreach (group[i]) begin
        ids.push_back(post_store(group[i], 2'd1, 0, random_data(), 32'hFFFF_FFFF, 0));
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        expect_status("pair victims: plain store", r.status, ST_DONE);
      end
      ids.delete();
      foreach (group[i]) begin
        ids.push_back(post_store(group[i], owner, 1, random_data(), $urandom() | 32'h0000_0001, 0));
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        if (r.status !== ST_DONE || r.first_status !== ST_RETRY) begin
          fail($sformatf("pair victims: speculative store to %h answered %0d first and %0d last",
            group[i], r.first_status, r.status));
        end
      end
      lines = {lines, group};
    end
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      foreach (lines[i]) begin
        ids.push_back(post_load(i % 2, lines[i], 2'd3, 0, 0, 0));
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        expect_status("pair victims: load by another context", r.status, ST_DONE);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      list.push_back(make_addr(bank, 23, 1504, 0));
    end
    warm(list, MESI_E);
    wait_quiet();
    foreach (lines[i]) begin
      pids.push_back(post_probe(lines[i], 1'b0, 1, 0));
    end
    foreach (pids[i]) begin
      wait_probe(pids[i], ans);
    end
    wait_quiet();
    for (int c = 0; c < 4; c++) begin
      gang(OP_RESTORE, c, r);
    end
  endtask

  // DIRTY PAIR ENDED BY AN S VICTIM
  // Context 0 holds two dirty pairs in one set, with its S lines in ways 2 and 3, which
  // are the c-ways of context 1. A version creation of context 1 in the set must then take
  // one of them, so an S line is the victim and its C partner returns to N. That line
  // still holds the only copy of the stored data, and a probe must find it in M. The load
  // of the first line makes the second pair's S line the older one.
  task automatic dirty_pair_victim(input int bank, input int set);
    logic [43:0] pair_lines [$];
    logic [43:0] b [$];
    int pid;
    longint t0;
    result_t r;
    probe_answer_t ans;

    for (int k = 0; k < 2; k++) begin
      pair_lines.push_back(make_addr(bank, set, 1900 + k, 0));
    end
    b.push_back(make_addr(bank, set, 1902, 0));
    warm(pair_lines, MESI_E);
    foreach (pair_lines[i]) begin
      store(pair_lines[i], 2'd2, 0, random_data(), 32'hFFFF_FFFF, r);
      expect_status("dirty pair: plain store", r.status, ST_DONE);
      store(pair_lines[i], 2'd0, 1, random_data(), 32'hFFFF_FFFF, r);
      expect_status("dirty pair: speculative store of ctx 0", r.status, ST_DONE);
    end
    load(PORT_LD0, pair_lines[0], 2'd0, 0, 0, r);
    expect_status("dirty pair: load of the first pair", r.status, ST_DONE);
    warm(b, MESI_E);
    t0 = cycle;
    store(b[0], 2'd1, 1, random_data(), 32'hFFFF_FFFF, r);
    expect_status("dirty pair: speculative store of ctx 1 beside the pairs", r.status, ST_DONE);
    tick(60);
    expect_true($sformatf("dirty pair: the S victim alerted %b, expected ctx 0", alert_mask_since(t0)),
      alert_mask_since(t0) & 4'b0001);

    // Both pair lines hold stored data, whether their pair ended or not
    foreach (pair_lines[i]) begin
      pid = post_probe(pair_lines[i], 1'b0, 1, 0);
      wait_probe(pid, ans);
      expect_true($sformatf("dirty pair: probe of line %0d answered hit %0d state %0d", i, ans.hit, ans.state),
        ans.hit && ans.state == MESI_M);
    end
    gang(OP_RESTORE, 2'd0, r);
    gang(OP_RESTORE, 2'd1, r);
    wait_quiet();
  endtask

  // READ BITS OF EVERY WAY OF BANK 0
  // Each set of bank 0 holds eight lines. In each pass line t is read speculatively by
  // context (t + pass) % 4 and then stored by the next context, four lines at a time with
  // four different readers, so a lost read bit leaves its reader out of the alert mask.
  // Every pass starts with a restore of every context, which clears the read bits and the
  // signatures. The tag includes the set, as in the dirty sweep.
  task automatic read_bit_sweep();
    logic [43:0] list [$];
    logic [43:0] addr;
    int ids [$];
    int mask;
    int reader;
    longint t0;
    result_t r;

    for (int set = 0; set < 32; set++) begin
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(0, set, sweep_tag(t, set) ^ 30'h0000_0F00, 0));
      end
    end
    warm(list, MESI_E);
    wait_quiet();

    // No line has a read bit yet, so two rounds of stores to all of them alert nobody
    t0 = cycle;
    ids.delete();
    for (int round = 0; round < 2; round++) begin
      foreach (list[i]) begin
        ids.push_back(post_store(list[i] | (round << 5), 2'(round), 0, random_data(), 32'hFFFF_FFFF, 0));
      end
    end
    foreach (ids[i]) begin
      wait_done(ids[i], r);
      expect_status("read bit sweep: store before any read", r.status, ST_DONE);
    end
    tick(60);
    mask = alert_mask_since(t0);
    expect_true($sformatf("read bit sweep: stores to lines nobody read alerted %b", mask[3:0]), mask == 0);

    for (int pass = 0; pass < 4; pass++) begin
      for (int c = 0; c < 4; c++) begin
        gang(OP_RESTORE, c, r);
      end
      for (int set = 0; set < 32; set++) begin
        for (int group = 0; group < 2; group++) begin
          ids.delete();
          for (int t = 4 * group; t < 4 * group + 4; t++) begin
            ids.push_back(post_load(t % 2, list[8 * set + t], (t + pass) % 4, 1, 0, 0));
          end
          foreach (ids[i]) begin
            wait_done(ids[i], r);
            expect_status("read bit sweep: speculative load", r.status, ST_DONE);
          end
          t0 = cycle;
          ids.delete();
          for (int t = 4 * group; t < 4 * group + 4; t++) begin
            reader = (t + pass) % 4;
            ids.push_back(post_store(list[8 * set + t] | 44'h20, (reader + 1) % 4, 0, random_data(), 32'hFFFF_FFFF, 0));
          end
          foreach (ids[i]) begin
            wait_done(ids[i], r);
            expect_status("read bit sweep: store", r.status, ST_DONE);
          end
          while (alert_mask_since(t0) != 4'b1111 && cycle - t0 < 80) begin
            @(posedge clk);
          end
          mask = alert_mask_since(t0);
          expect_true($sformatf("read bit sweep: set %0d, lines %0d to %0d, pass %0d alerted %b", set, 4 * group, 4 * group + 3, pass, mask[3:0]),
            mask == 4'b1111);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      gang(OP_RESTORE, c, r);
    end
  endtask

  // READ SIGNATURES OF EVERY BANK
  // A reader's line leaves by an invalidate probe or by an eviction. A store of another
  // context after the refill must then alert the reader from its signature alone, and a
  // store to a line of another hash must not.
  task automatic signature_banks();
    logic [43:0] lines [4];
    logic [43:0] other [4];
    logic [43:0] list [$];
    logic [6:0] hashes [$];
    int tag;
    int set;
    int base;
    int mask;
    int pids [$];
    longint t0;
    result_t r;
    probe_answer_t ans;

    for (int round = 0; round < 4; round++) begin
      base = (round % 2) ? 4 : 0;
      set = (round < 2) ? 31 : 27;
      for (int c = 0; c < 4; c++) begin
        gang(OP_RESTORE, c, r);
      end

      // Lines of distinct hashes, one a bank, and a line of yet another hash beside each
      hashes.delete();
      tag = 870 + 40 * round;
      for (int i = 0; i < 4; i++) begin
        do begin
          tag++;
          lines[i] = make_addr(base + i, set, tag, 0);
        end while (sig_hash(lines[i]) inside {hashes});
        hashes.push_back(sig_hash(lines[i]));
      end
      for (int i = 0; i < 4; i++) begin
        do begin
          tag++;
          other[i] = make_addr(base + i, set, tag, 0);
        end while (sig_hash(other[i]) inside {hashes});
      end
      list.delete();
      foreach (lines[i]) begin
        list.push_back(lines[i]);
      end
      warm(list, MESI_E);
      foreach (lines[i]) begin
        load(i % 2, lines[i], i, 1, 0, r);
        expect_status("signature: speculative load", r.status, ST_DONE);
      end

      // The lines leave
      t0 = cycle;
      if (round < 2) begin
        pids.delete();
        foreach (lines[i]) begin
          pids.push_back(post_probe(lines[i], 1'b0, 1, 0));
        end
        foreach (pids[i]) begin
          wait_probe(pids[i], ans);
        end
      end else begin
        for (int t = 0; t < 16; t++) begin
          list.delete();
          foreach (lines[i]) begin
            if (!(evict_seen_at.exists(line_of(lines[i])) && evict_seen_at[line_of(lines[i])] >= t0)) begin
              list.push_back(make_addr(base + i, set, 990 + t, 0));
            end
          end
          if (list.size() != 0) begin
            warm(list, MESI_E);
            wait_quiet();
          end
        end
        foreach (lines[i]) begin
          expect_true($sformatf("signature: line %h was not evicted", lines[i]),
            evict_seen_at.exists(line_of(lines[i])) && evict_seen_at[line_of(lines[i])] >= t0);
        end
      end
      tick(60);

      // Stores of the next context to the lines and beside them
      t0 = cycle;
      foreach (lines[i]) begin
        store(other[i], (i + 1) % 4, 0, random_data(), 32'hFFFF_FFFF, r);
        expect_status("signature: store beside a read line", r.status, ST_DONE);
      end
      tick(60);
      mask = alert_mask_since(t0);
      expect_true($sformatf("signature round %0d: stores to lines of other hashes alerted %b", round, mask[3:0]), mask == 0);

      // A reader's own store never checks its own signature
      t0 = cycle;
      foreach (lines[i]) begin
        store(lines[i] | 44'h20, i, 0, random_data(), 32'hFFFF_FFFF, r);
        expect_status("signature: store of the reader to its line", r.status, ST_DONE);
      end
      tick(60);
      mask = alert_mask_since(t0);
      expect_true($sformatf("signature round %0d: stores of the readers to their own lines alerted %b", round, mask[3:0]), mask == 0);
      t0 = cycle;
      foreach (lines[i]) begin
        store(lines[i], (i + 1) % 4, 0, random_data(), 32'hFFFF_FFFF, r);
        expect_status("signature: store to a line that left", r.status, ST_DONE);
      end
      tick(60);
      mask = alert_mask_since(t0);
      expect_true($sformatf("signature round %0d: stores to the lines that left alerted %b", round, mask[3:0]), mask == 4'b1111);
    end
    for (int c = 0; c < 4; c++) begin
      gang(OP_RESTORE, c, r);
    end
  endtask

  // C LINES IN EVERY ROW AND WAY
  // Each context in turn makes two pairs in four sets of every bank, which puts its C
  // lines into both of its c-ways. Bank b takes sets 4k to 4k + 3, with k = b - c mod 8
  // for context c, so the four rounds leave a C line in every row and way, and each round
  // starts from empty sets. In the last round context 0 also takes all other sets of bank
  // 7. A commit of the context whose s-ways these are then clocks every row and must leave
  // the C lines, and that context must still see them, with conflict. The owner's restore
  // must turn every C line to N, which the same context then sees without conflict.
  task automatic c_line_sweep();
    logic [43:0] lines [$];
    int ids [$];
    int owner;
    int other;
    req_t q;
    result_t r;

    core_reset(6);
    wait_core_ready();
    wait_config();
    for (int round = 0; round < 4; round++) begin
      owner = (round + 1) % 4;
      other = (owner + 3) % 4;
      lines.delete();
      for (int bank = 0; bank < 8; bank++) begin
        for (int set = 0; set < 32; set++) begin
          if (set / 4 == (bank + 8 - owner) % 8 || (bank == 7 && owner == 0)) begin
            for (int k = 0; k < 2; k++) begin
              lines.push_back(make_addr(bank, set, 1600 + 2 * owner + k, k));
            end
          end
        end
      end
      warm(lines, MESI_E);
      ids.delete();
      foreach (lines[i]) begin
        ids.push_back(post_store(lines[i], owner, 1, random_data(), $urandom() | 32'h0000_0001, 0));
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        if (r.status !== ST_DONE || r.retries < 1) begin
          fail($sformatf("C line sweep: speculative store of ctx %0d to %h answered %0d after %0d retries",
            owner, lines[i], r.status, r.retries));
        end
      end

      for (int pass = 0; pass < 2; pass++) begin
        gang(pass ? OP_RESTORE : OP_COMMIT, pass ? owner : other, r);
        expect_status($sformatf("C line sweep: %s of ctx %0d", pass ? "restore" : "commit", pass ? owner : other), r.status, ST_DONE);
        ids.delete();
        foreach (lines[i]) begin
          q = blank_request(i % 2);
          q.addr = lines[i];
          q.ctx = other;
          q.auto_miss = 0;
          post(q);
          ids.push_back(q.id);
        end
        foreach (ids[i]) begin
          wait_done(ids[i], r);
          if (r.status !== ST_DONE || r.conflict !== !pass) begin
            fail($sformatf("C line sweep: load of %h by ctx %0d %s the restore of ctx %0d answered %0d conflict %0d",
              lines[i], other, pass ? "after" : "before", owner, r.status, r.conflict));
          end
        end
      end
    end
  endtask

  task automatic test_version();
    logic [43:0] line_addr;
    req_t q;
    result_t r;
    result_t rs;
    result_t rl;
    logic [43:0] list [$];
    logic [43:0] b;
    logic [43:0] x1;
    logic [43:0] x2;
    logic [43:0] x3;
    logic [43:0] y;
    logic [43:0] rline;
    longint t0;
    int mask;
    int id_load;
    int id_store;
    int id_gang;
    int pid;
    probe_answer_t ans;
    snap_t s;
    logic [511:0] prior;

    // Pairs of every context, ended by each gang operation
    for (int c = 0; c < 4; c++) begin
      version_round(make_addr(c, 2, 20 + c, 0), c, OP_COMMIT, $sformatf("ctx %0d commit", c));
      version_round(make_addr(c + 4, 3, 30 + c, 0), c, OP_RESTORE, $sformatf("ctx %0d restore", c));
    end
    version_round(make_addr(2, 4, 28, 0), 2'd3, OP_CLEAR, "ctx 3 clear");

    // A read conflict alerts exactly the reader, and its commit fails once
    b = make_addr(1, 5, 40, 0);
    list = '{b};
    warm(list, MESI_E);
    t0 = cycle;
    load(PORT_LD0, b, 2'd1, 1, 0, r);
    expect_status("speculative load", r.status, ST_DONE);
    store(b, 2'd2, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status("store to a line another context read", r.status, ST_DONE);
    tick(60);
    mask = alert_mask_since(t0);
    expect_true($sformatf("read conflict alerted %b, expected 0010", mask[3:0]), mask == 4'b0010);
    gang(OP_COMMIT, 2'd1, r);
    expect_status("commit after a read conflict", r.status, ST_FAILED);
    gang(OP_COMMIT, 2'd1, r);
    expect_status("second commit after a read conflict", r.status, ST_DONE);
    t0 = cycle;
    load(PORT_LD1, b, 2'd1, 1, 0, r);
    store(b, 2'd1, 0, random_data(), 32'hFFFF_FFFF, r);
    tick(60);
    mask = alert_mask_since(t0);
    expect_true($sformatf("a context's own store after its read alerted %b", mask[3:0]), mask == 0);
    gang(OP_RESTORE, 2'd1, r);

    // DR-04: the reader is alerted for every distance from the load to the store
    for (int gap = 0; gap <= 4; gap++) begin
      line_addr = make_addr(3, 20 + gap, 41, 0);
      list = '{line_addr};
      warm(list, MESI_E);
      wait_quiet();
      t0 = cycle + 4;
      id_load = post_load(PORT_LD0, line_addr, 2'd0, 1, 0, t0);
      id_store = post_store(line_addr, 2'd1, 0, random_data(), 32'hFFFF_FFFF, t0 + 1 + gap);
      wait_done(id_load, rl);
      wait_done(id_store, rs);
      expect_true($sformatf("DR-04 gap %0d: load and store accepted %0d apart", gap, rs.first_accept - rl.first_accept),
        rs.first_accept - rl.first_accept == 1 + gap);
      expect_true($sformatf("DR-04 gap %0d: load answered %0d", gap, rl.status), rl.status == ST_DONE && rl.responses == 1);
      expect_status($sformatf("DR-04 gap %0d: store", gap), rs.status, ST_DONE);
      tick(60);
      mask = alert_mask_since(t0);
      expect_true($sformatf("DR-04 gap %0d: alerts %b do not include ctx 0", gap, mask[3:0]), mask[0]);
      gang(OP_COMMIT, 2'd0, r);
      expect_status($sformatf("DR-04 gap %0d: commit of the alerted reader", gap), r.status, ST_FAILED);
    end

    // DR-05: a speculative store to every line of a full set, one per round
    list.delete();
    for (int t = 0; t < 8; t++) begin
      list.push_back(make_addr(7, 9, 50 + t, 0));
    end
    warm(list, MESI_E);
    for (int t = 0; t < 8; t++) begin
      make_pair(list[t], 2'd0, $sformatf("DR-05 line %0d", t));
      all_views(list[t], 0, $sformatf("DR-05 line %0d", t));
      gang((t % 2) ? OP_RESTORE : OP_COMMIT, 2'd0, r);
      expect_status($sformatf("DR-05 line %0d: gang operation", t), r.status, ST_DONE);
      all_views(list[t], -1, $sformatf("DR-05 line %0d after the gang", t));
    end

    // DR-06: commits and a restore under two loads a cycle
    begin
      logic [43:0] pair_lines [$];
      logic [43:0] stream_lines [$];
      int ids [$];
      pair_lines.delete();
      stream_lines.delete();
      for (int b2 = 0; b2 < 8; b2++) begin
        for (int s2 = 0; s2 < 4; s2++) begin
          stream_lines.push_back(make_addr(b2, 12 + s2, 60, 0));
        end
      end
      warm(stream_lines, MESI_E);
      for (int c = 1; c < 4; c++) begin
        for (int i = 0; i < 3; i++) begin
          pair_lines.push_back(make_addr(2 * i + c % 2, 12 + c, 60, 0));
          make_pair(pair_lines[pair_lines.size() - 1], c, "DR-06 setup");
        end
      end
      wait_quiet();
      t0 = cycle + 4;
      for (int k = 0; k < 320; k++) begin
        q = blank_request(PORT_LD0);
        q.addr = make_addr(k % 8, 12 + (k / 8) % 4, 60, k % 2);
        q.ctx = k % 4;
        q.spec = 0;
        q.not_before = t0 + k;
        q.check_latency = 1;
        post(q);
        ids.push_back(q.id);
        q = blank_request(PORT_LD1);
        q.addr = make_addr((k + 4) % 8, 12 + (k / 8 + 1) % 4, 60, (k / 2) % 2);
        q.ctx = (k + 1) % 4;
        q.not_before = t0 + k;
        q.check_latency = 1;
        post(q);
        ids.push_back(q.id);
      end
      void'(post_gang(OP_COMMIT, 2'd1, t0 + 60));
      void'(post_gang(OP_COMMIT, 2'd2, t0 + 140));
      void'(post_gang(OP_RESTORE, 2'd3, t0 + 220));
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        if (r.status !== ST_DONE || r.responses != 1 || r.last_edge > HIT_LIMIT_EDGE) begin
          fail($sformatf("DR-06 load %0d answered %0d after %0d answers, valid from edge %0d after its accept",
            ids[i], r.status, r.responses, r.last_edge));
        end
      end
      wait_quiet();
      foreach (pair_lines[i]) begin
        all_views(pair_lines[i], -1, "DR-06 after the gang operations");
      end
    end

    // DR-08: a commit racing the resource conflict that ends one of its pairs
    x1 = make_addr(6, 25, 70, 0);
    x2 = make_addr(6, 25, 71, 0);
    y = make_addr(6, 25, 72, 0);
    list = '{x1, x2, y};
    warm(list, MESI_E);
    t0 = cycle;
    make_pair(x1, 2'd0, "DR-08 first pair");
    make_pair(x2, 2'd0, "DR-08 second pair");
    list = '{y};
    warm(list, MESI_E);
    wait_quiet();
    if (alert_mask_since(t0) & 1) begin
      fail("DR-08 setup: ctx 0 was alerted before the race");
    end
    id_store = post_store(y, 2'd3, 1, random_data(), 32'hFFFF_FFFF, 0);
    id_gang = post_gang(OP_COMMIT, 2'd0, 0);
    wait_done(id_gang, r);
    expect_status("DR-08 commit behind a version creation that takes its c-way", r.status, ST_FAILED);
    wait_done(id_store, rs);
    expect_status("DR-08 speculative store of ctx 3", rs.status, ST_DONE);
    gang(OP_RESTORE, 2'd3, r);
    all_views(x1, -1, "DR-08 after the failed commit");
    all_views(x2, -1, "DR-08 after the failed commit");

    // DR-08: a commit racing an invalidating probe of its pair line
    x3 = make_addr(5, 26, 73, 0);
    list = '{x3};
    warm(list, MESI_E);
    make_pair(x3, 2'd0, "DR-08 probe race");
    wait_quiet();
    s = current_snap(line_of(x3));
    prior = s.committed;
    t0 = cycle + 4;
    pid = post_probe(x3, 1'b0, 0, t0);
    id_gang = post_gang(OP_COMMIT, 2'd0, t0);
    wait_done(id_gang, r);
    wait_probe(pid, ans);
    s = current_snap(line_of(x3));
    if (r.status == ST_FAILED) begin
      expect_true("DR-08 probe race: failed commit, but the probe answer is not the committed line", ans.hit && ans.data === prior);
    end else begin
      expect_status("DR-08 probe race: commit", r.status, ST_DONE);
      expect_true("DR-08 probe race: commit done, but the probe took the line before it", ans.hit && ans.data === s.committed && ans.state == MESI_M);
    end
    $display("DR-08 probe race: commit answered %0d", r.status);

    model_cases();

    // Read signature: a reader whose line left is alerted by a later store
    rline = make_addr(2, 30, 80, 0);
    list = '{rline};
    warm(list, MESI_E);
    load(PORT_LD1, rline, 2'd2, 1, 0, r);
    expect_status("speculative load before the eviction", r.status, ST_DONE);
    list.delete();
    for (int t = 0; t < 10; t++) begin
      list.push_back(make_addr(2, 30, 81 + t, 0));
    end
    warm(list, MESI_E);
    wait_quiet();
    expect_true("signature setup: the read line was not evicted", evict_seen_at.exists(line_of(rline)));
    t0 = cycle;
    store(rline, 2'd3, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status("store to the line after it came back", r.status, ST_DONE);
    tick(60);
    mask = alert_mask_since(t0);
    expect_true($sformatf("signature: alerts %b do not include ctx 2", mask[3:0]), mask[2]);
    gang(OP_RESTORE, 2'd2, r);
    wait_quiet();

    pair_matrix();
    pair_victims();
    signature_banks();
    wait_quiet();
    expect_no_tag_errors("STATUS after the version cases");
    c_line_sweep();
    core_reset(6);
    wait_core_ready();
    wait_config();
    read_bit_sweep();
    sweep_after_reset(6, 6);
    dirty_pair_victim(5, 18);
  endtask

  // ECC
  // Fills a line while the injection is set, so that exactly its fill writes a bad tag word.
  task automatic fill_with_injection(input logic [43:0] addr, input logic [31:0] inject, input logic [1:0] state);
    set_inject(inject);
    fill_line(addr, state);
    tick(20);
  endtask

  task automatic single_load(input int port, input logic [43:0] addr, input logic [1:0] ctx, output result_t r);
    req_t q;
    q = blank_request(port);
    q.addr = addr;
    q.ctx = ctx;
    q.auto_retry = 0;
    q.auto_miss = 0;
    post(q);
    wait_done(q.id, r);
  endtask

  task automatic make_correctable(input logic [43:0] addr);
    result_t r;
    fill_with_injection(addr, 32'h0000_0040 | 42, MESI_E);
    set_inject(0);
    single_load(PORT_LD0, addr, 2'd0, r);
    expect_status("load meeting a correctable tag error", r.status, ST_RETRY);
    single_load(PORT_LD1, addr, 2'd1, r);
    expect_status("load after the scrub", r.status, ST_DONE);
  endtask

  // INJECTION SWEEP
  // Window w injects two bits whose codes differ in syndrome bit w / 8 alone, so a check
  // that loses that bit sees no error at all. Each bit position is the first bit of one
  // window and the second bit of another. A share probe writes the tag word of one line
  // per bank under the injection, and the eight windows of a syndrome bit take the eight
  // lines of a full set, one way each.
  localparam int INJECT_PAIRS [96] = '{
    21,20, 45,44, 11,36, 18,19, 17,16,  7, 8, 35, 4, 12,13,
    16,14,  0,32,  4, 6, 26,28, 43,41, 19,21, 13,11, 32, 0,
    20,24, 38,34,  9, 5, 34,38, 29,37, 28,39, 38,34, 38,34,
    44,29, 14,22, 42,27, 30,45, 36,18, 37,40, 23,15, 41,26,
    24, 9, 33,12, 22, 7, 10,25, 25,10,  8,23, 15, 1,  3,17,
    40,35,  6,43,  1,30,  5,42,  2,31, 27,33, 31, 2, 39, 3
  };

  function automatic int inject_tag(int t);
    return 30'h1E5_9000 ^ (t << 13) ^ t;
  endfunction

  task automatic inject_sweep();
    logic [43:0] list [$];
    int pids [$];
    int ids [$];
    int first;
    int second;
    int set;
    probe_answer_t ans;
    result_t r;
    req_t q;

    for (int k = 0; k < 6; k++) begin
      set = 16 + k;
      list.delete();
      for (int bank = 0; bank < 8; bank++) begin
        for (int t = 0; t < 8; t++) begin
          list.push_back(make_addr(bank, set, inject_tag(t), 0));
        end
      end
      warm(list, MESI_E);
      wait_quiet();

      for (int t = 0; t < 8; t++) begin
        first = INJECT_PAIRS[2 * (8 * k + t)];
        second = INJECT_PAIRS[2 * (8 * k + t) + 1];
        set_inject(32'h0000_4040 | (second << 8) | first);
        pids.delete();
        for (int bank = 0; bank < 8; bank++) begin
          pids.push_back(post_probe(make_addr(bank, set, inject_tag(t), 0), 1'b1, 1, 0));
        end
        foreach (pids[i]) begin
          wait_probe(pids[i], ans);
          expect_true($sformatf("injection sweep: share probe of a clean line in bank %0d missed", i), ans.hit);
        end
        set_inject(0);

        error_status_allowed = 1;
        for (int pass = 0; pass < 2; pass++) begin
          ids.delete();
          for (int bank = 0; bank < 8; bank++) begin
            q = blank_request(bank % 2);
            q.addr = make_addr(bank, set, inject_tag(t), 0);
            q.ctx = bank % 4;
            q.auto_retry = 0;
            q.auto_miss = 0;
            post(q);
            ids.push_back(q.id);
          end
          foreach (ids[i]) begin
            wait_done(ids[i], r);
            if (r.status !== (pass == 0 ? ST_ERROR : ST_MISS)) begin
              fail($sformatf("injection sweep: bits %0d and %0d, load %0d of bank %0d line %0d answered %0d",
                first, second, pass, i, t, r.status));
            end
          end
        end
        error_status_allowed = 0;
      end
    end
    wait_status_bit(0, "injection sweep");

    // Error events cross to the APB domain late, so the last ones must land before the clear
    tick(400);
    apb_write(REG_STATUS, 32'h0000_0003);
  endtask

  // SCRUB OF ONE WAY
  // A single error written into one way of a full set is met once, scrubbed, and leaves
  // every other line of the set in place. Each window takes the next way.
  task automatic scrub_sweep();
    logic [43:0] list [$];
    int pids [$];
    int ids [$];
    int position;
    probe_answer_t ans;
    result_t r;
    req_t q;

    list.delete();
    for (int bank = 0; bank < 8; bank++) begin
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(bank, 22, inject_tag(t), 0));
      end
    end
    warm(list, MESI_E);
    wait_quiet();

    for (int t = 0; t < 8; t++) begin
      position = (7 * t + 3) % 46;
      set_inject(32'h0000_0040 | position);
      pids.delete();
      for (int bank = 0; bank < 8; bank++) begin
        pids.push_back(post_probe(make_addr(bank, 22, inject_tag(t), 0), 1'b1, 1, 0));
      end
      foreach (pids[i]) begin
        wait_probe(pids[i], ans);
      end
      set_inject(0);

      for (int pass = 0; pass < 2; pass++) begin
        ids.delete();
        for (int bank = 0; bank < 8; bank++) begin
          for (int u = 0; u < 8; u++) begin
            if (pass == 1 || u == t) begin
              q = blank_request((bank + u) % 2);
              q.addr = make_addr(bank, 22, inject_tag(u), u % 2);
              q.ctx = u % 4;
              q.auto_retry = 0;
              q.auto_miss = 0;
              post(q);
              ids.push_back(q.id);
            end
          end
        end
        foreach (ids[i]) begin
          wait_done(ids[i], r);
          if (r.status !== (pass == 0 ? ST_RETRY : ST_DONE)) begin
            fail($sformatf("scrub sweep: bit %0d in line %0d, load %0d of pass %0d answered %0d",
              position, t, i, pass, r.status));
          end
        end
        wait_quiet();
      end
    end
    wait_status_bit(1, "scrub sweep");
    tick(400);
    apb_write(REG_STATUS, 32'h0000_0003);
  endtask

  // CORRECTION OF EVERY DATA BIT
  // Bit p of the tag and MESI field gets a single error in one line of set p in every
  // bank, written by a share probe under the injection. With the injection off, the first
  // load of each line is retried, and a resent load must then hit, so a bit that the scrub
  // leaves wrong loses its line. A MESI bit left wrong shows in the state that the
  // invalidate probes of sets 30 and 31 report.
  function automatic int correct_tag(int position);
    return 30'h2B4_0000 ^ (position << 9) ^ position;
  endfunction

  task automatic correct_sweep();
    logic [43:0] list [$];
    int pids [$];
    int ids [$];
    probe_answer_t ans;
    result_t r;
    req_t q;

    for (int p = 0; p < 32; p++) begin
      for (int bank = 0; bank < 8; bank++) begin
        list.push_back(make_addr(bank, p, correct_tag(p), 0));
      end
    end
    warm(list, MESI_E);
    wait_quiet();

    for (int p = 0; p < 32; p++) begin
      set_inject(32'h0000_0040 | p);
      pids.delete();
      for (int bank = 0; bank < 8; bank++) begin
        pids.push_back(post_probe(list[8 * p + bank], 1'b1, 1, 0));
      end
      foreach (pids[i]) begin
        wait_probe(pids[i], ans);
        expect_true($sformatf("correction sweep: share probe of %h missed", list[8 * p + i]), ans.hit);
      end
    end
    set_inject(0);

    for (int p = 0; p < 32; p++) begin
      ids.delete();
      for (int bank = 0; bank < 8; bank++) begin
        q = blank_request(bank % 2);
        q.addr = list[8 * p + bank];
        q.ctx = p % 4;
        q.auto_retry = 0;
        q.auto_miss = 0;
        post(q);
        ids.push_back(q.id);
      end
      foreach (ids[i]) begin
        wait_done(ids[i], r);
        expect_status($sformatf("correction sweep: first load of %h with bit %0d in error", list[8 * p + i], p), r.status, ST_RETRY);
      end
    end
    ids.delete();
    foreach (list[i]) begin
      q = blank_request(i % 2);
      q.addr = list[i];
      q.ctx = (i / 8) % 4;
      q.auto_miss = 0;
      post(q);
      ids.push_back(q.id);
    end
    foreach (ids[i]) begin
      wait_done(ids[i], r);
      expect_status($sformatf("correction sweep: load of %h after the scrub of bit %0d", list[i], i / 8), r.status, ST_DONE);
    end

    pids.delete();
    for (int i = 8 * 30; i < 8 * 32; i++) begin
      pids.push_back(post_probe(list[i], 1'b0, 1, 0));
    end
    foreach (pids[i]) begin
      wait_probe(pids[i], ans);
      expect_true($sformatf("correction sweep: invalidate probe of %h answered hit %0d state %0d", list[8 * 30 + i], ans.hit, ans.state),
        ans.hit && ans.state == MESI_S);
    end
    wait_status_bit(1, "correction sweep");
    tick(400);
    apb_write(REG_STATUS, 32'h0000_0003);
  endtask

  task automatic test_ecc();
    result_t r;
    logic [43:0] a;
    logic [43:0] b;
    logic [43:0] c;
    logic [43:0] d;
    logic [43:0] e;
    logic [43:0] g;
    longint t0;
    int pid;
    probe_answer_t ans;

    inject_sweep();
    scrub_sweep();
    correct_sweep();

    // Single bit: retry, scrub, hit
    a = make_addr(1, 5, 90, 0);
    make_correctable(a);
    wait_status_bit(1, "correctable error");
    apb_write(REG_STATUS, 32'h0000_0000);
    apb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0003, "STATUS after writing zero");
    apb_write(REG_STATUS, 32'h0000_0002);
    apb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0103, "STATUS after clearing CORR");

    // Double bit: error, invalidated way, address captured. The second line has every
    // address bit of the first inverted, so each bit of ERR_ADDR is seen at 0 and at 1.
    for (int k = 0; k < 2; k++) begin
      b = k ? make_addr(5, 25, 30'h3FFF_FFA4, 0) : make_addr(2, 6, 91, 1);
      fill_with_injection(b, 32'h0000_4040 | (41 << 8) | 43, MESI_E);
      set_inject(0);
      error_status_allowed = 1;
      single_load(PORT_LD0, b, 2'd2, r);
      expect_status("load meeting an uncorrectable tag error", r.status, ST_ERROR);
      error_status_allowed = 0;
      wait_status_bit(0, "uncorrectable error");
      apb_expect(REG_ERR_LO, {b[31:6], 6'd0}, 32'hFFFF_FFC0, "ERR_ADDR_LO");
      apb_expect(REG_ERR_HI, {20'd0, b[43:32]}, 32'h0000_0FFF, "ERR_ADDR_HI");
      single_load(PORT_LD1, b, 2'd2, r);
      expect_status("load after the failing way was invalidated", r.status, ST_MISS);
      load(PORT_LD0, b, 2'd3, 0, 0, r);
      expect_status("load after the refill", r.status, ST_DONE);
      apb_write(REG_STATUS, 32'h0000_0003);
      apb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0103, "STATUS after clearing both");
    end

    // A fill and a probe meeting a correctable error in their set are retried inside
    e = make_addr(5, 9, 94, 0);
    fill_with_injection(e, 32'h0000_0040 | 7, MESI_E);
    set_inject(0);
    fill_line(make_addr(5, 9, 95, 0), MESI_E);
    tick(40);
    load(PORT_LD1, make_addr(5, 9, 95, 0), 2'd1, 0, 0, r);
    expect_status("load of a line whose fill met a correctable error", r.first_status, ST_DONE);
    single_load(PORT_LD0, e, 2'd2, r);
    expect_status("load of the line scrubbed for a fill", r.status, ST_DONE);
    g = make_addr(6, 9, 96, 0);
    fill_with_injection(g, 32'h0000_0040 | 29, MESI_E);
    set_inject(0);
    pid = post_probe(g, 1'b0, 1, 0);
    wait_probe(pid, ans);
    expect_true($sformatf("probe meeting a correctable error answered hit %0d state %0d error %0d", ans.hit, ans.state, ans.error),
      ans.hit && ans.state == MESI_E && !ans.error);
    wait_status_bit(1, "correctable errors met by a fill and a probe");
    tick(400);
    apb_write(REG_STATUS, 32'h0000_0003);

    // Stuck bit on a dirty line: one retry, then written back and invalidated
    c = make_addr(3, 7, 92, 0);
    fill_with_injection(c, 32'h0000_0040 | 44, MESI_M);
    t0 = cycle;
    single_load(PORT_LD0, c, 2'd0, r);
    expect_status("first load meeting the stuck bit", r.status, ST_RETRY);

    // The write-back must be taken first, because a load of a line still in the eviction
    // queue is retried for that reason alone.
    while (!(evict_seen_at.exists(line_of(c)) && evict_seen_at[line_of(c)] >= t0) && cycle - t0 < 400) begin
      @(posedge clk);
    end
    single_load(PORT_LD0, c, 2'd0, r);
    if (r.status == ST_RETRY) begin
      fail("a load was retried twice on one stuck tag bit");
    end
    expect_status("second load meeting the stuck bit", r.status, ST_MISS);
    tick(100);
    expect_true("the line with the stuck bit was not written back", evict_seen_at.exists(line_of(c)) && evict_seen_at[line_of(c)] >= t0 && evict_seen_dirty[line_of(c)]);
    set_inject(0);
    load(PORT_LD1, c, 2'd1, 0, 0, r);
    expect_status("load after the stuck bit was removed", r.status, ST_DONE);
    wait_status_bit(1, "stuck bit");
    apb_write(REG_STATUS, 32'h0000_0003);

    // Probe meeting an uncorrectable error
    d = make_addr(4, 8, 93, 0);
    fill_with_injection(d, 32'h0000_4040 | (40 << 8) | 45, MESI_E);
    set_inject(0);
    probe_error_allowed = 1;
    error_status_allowed = 1;
    pid = post_probe(d, 1'b0, 0, 0);
    wait_probe(pid, ans);
    expect_true("probe meeting an uncorrectable tag error did not report it", ans.error);
    wait_status_bit(0, "uncorrectable error on a probe");
    probe_error_allowed = 0;
    load(PORT_LD0, d, 2'd0, 0, 0, r);
    if (r.status == ST_ERROR) begin
      load(PORT_LD0, d, 2'd0, 0, 0, r);
    end
    expect_status("load after the probe error", r.status, ST_DONE);
    error_status_allowed = 0;
    wait_quiet();
    sweep_after_reset(7, 7);
  endtask

  // DIRTY FLOPS OF EVERY WAY
  // Each set is filled with one clean line first and seven dirty lines after it, and the
  // share probes then read the clean line first and the dirty lines after. Every probe
  // thus follows a write of the opposite dirty value in the same bank, so a dirty flop
  // that takes another line's write shows in the answer. The second line is filled clean
  // and made dirty by a store, which covers the pipeline's write. Once the whole bank is
  // full, every gang operation of every context runs over the Normal lines, which must
  // then still hit without conflict. Speculative loads of every line follow, which must
  // leave the dirty flops alone, and an invalidate probe then finds each line clean.
  // Each part starts with a core reset, which empties the cache, so the eight lines of a
  // set take its eight ways. The banks are spread over four runs to keep each run short.
  // The set is part of the tag, so that a tag macro address fault shows as a wrong word.
  function automatic int sweep_tag(int t, int set);
    return 30'h25A_3C96 ^ (t << 11) ^ (t << 26) ^ (set << 16) ^ t;
  endfunction

  task automatic dirty_sweep(input int first_bank, input int last_bank);
    logic [43:0] addr;
    int ids [$];
    logic [1:0] want [$];
    logic [43:0] probed [$];
    int loads [$];
    probe_answer_t ans;
    result_t r;
    req_t q;
    longint t0;

    t0 = cycle;
    for (int bank = first_bank; bank <= last_bank; bank++) begin
      for (int set = 0; set < 32; set++) begin
        for (int k = 0; k < 8; k++) begin
          addr = make_addr(bank, set, sweep_tag((set + k) % 8, set), 0);
          fill_line(addr, k < 2 ? MESI_E : MESI_M);
          if (k == 1) begin
            tick(8);
            store(addr, 2'd0, 0, random_data(), 32'hFFFF_FFFF, r);
            expect_status("sweep: store to a clean line", r.status, ST_DONE);
          end
        end
        tick(8);
        for (int k = 0; k < 8; k++) begin
          addr = make_addr(bank, set, sweep_tag((set + k) % 8, set), 0);
          ids.push_back(post_probe(addr, 1'b1, 1, 0));
          want.push_back(k == 0 ? MESI_E : MESI_M);
          probed.push_back(addr);
          while (probe_q.size() != 0) begin
            @(posedge clk);
          end
        end
      end
      wait_quiet();

      // Gang operations over a full bank of Normal lines
      for (int c = 0; c < 4; c++) begin
        gang(OP_COMMIT, c, r);
        expect_status("sweep: commit with no pair", r.status, ST_DONE);
        gang(OP_RESTORE, c, r);
        expect_status("sweep: restore with no pair", r.status, ST_DONE);
        gang(OP_CLEAR, c, r);
        expect_status("sweep: clear with no pair", r.status, ST_DONE);
      end
      loads.delete();
      for (int set = 0; set < 32; set++) begin
        for (int t = 0; t < 8; t++) begin
          q = blank_request((set + t) % 2);
          q.addr = make_addr(bank, set, sweep_tag(t, set), t % 2);
          q.ctx = (set + t) % 4;
          q.nsro = set % 2;
          q.auto_retry = 0;
          q.auto_miss = 0;
          post(q);
          loads.push_back(q.id);
        end
      end
      foreach (loads[i]) begin
        wait_done(loads[i], r);
        if (r.status !== ST_DONE || r.conflict !== 1'b0) begin
          fail($sformatf("sweep: load %0d of bank %0d after the gang operations answered %0d conflict %0d",
            i, bank, r.status, r.conflict));
        end
      end

      // Speculative loads of the clean lines mark read bits only, and the restores clear
      // those bits again before the probes, so that the probes alert nobody.
      loads.delete();
      for (int set = 0; set < 32; set++) begin
        for (int t = 0; t < 8; t++) begin
          q = blank_request((set + t + 1) % 2);
          q.addr = make_addr(bank, set, sweep_tag(t, set), (t + 1) % 2);
          q.ctx = (set + t + 1) % 4;
          q.spec = 1;
          q.auto_retry = 0;
          q.auto_miss = 0;
          post(q);
          loads.push_back(q.id);
        end
      end
      foreach (loads[i]) begin
        wait_done(loads[i], r);
        if (r.status !== ST_DONE || r.conflict !== 1'b0) begin
          fail($sformatf("sweep: speculative load %0d of bank %0d answered %0d conflict %0d", i, bank, r.status, r.conflict));
        end
      end
      for (int c = 0; c < 4; c++) begin
        gang(OP_RESTORE, c, r);
        expect_status("sweep: restore after the speculative loads", r.status, ST_DONE);
      end

      for (int set = 0; set < 32; set++) begin
        for (int t = 0; t < 8; t++) begin
          addr = make_addr(bank, set, sweep_tag(t, set), 0);
          ids.push_back(post_probe(addr, 1'b0, 1, 0));
          want.push_back(MESI_S);
          probed.push_back(addr);
        end
      end
      while (probe_q.size() != 0) begin
        @(posedge clk);
      end
    end

    foreach (ids[i]) begin
      wait_probe(ids[i], ans);
      if (!ans.hit || ans.state !== want[i]) begin
        fail($sformatf("sweep: %s probe of %h answered hit %0d state %0d, expected state %0d",
          want[i] == MESI_S ? "invalidate" : "share", probed[i], ans.hit, ans.state, want[i]));
      end
    end
    wait_quiet();
    expect_true($sformatf("sweep: fills and probes of lines without versions alerted %b", alert_mask_since(t0)),
      alert_mask_since(t0) == 0);
  endtask

  task automatic sweep_after_reset(input int first_bank, input int last_bank);
    core_reset(6);
    wait_core_ready();
    wait_config();
    dirty_sweep(first_bank, last_bank);
  endtask

  // PROBES OF EACH LINE OF THE EVICTION QUEUE
  // A bank pushes one dirty victim while the L2 holds its eviction ready low, and every
  // line of the set is then probed. Only the queued line may wait for its eviction, and
  // it must then miss. The queue keeps two lines and takes them in turn, so two rounds
  // put a line in each of its places.
  task automatic queued_probes();
    logic [43:0] list [$];
    int pids [$];
    int id;
    int misses;
    longint t0;
    probe_answer_t ans;
    result_t r;

    for (int round = 0; round < 2; round++) begin
      list.delete();
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(2 + 5 * round, 19, 1300 + t, 0));
      end
      warm(list, MESI_M);
      wait_quiet();
      evict_hold = 1;
      t0 = cycle;
      id = post_load(round, make_addr(2 + 5 * round, 19, 1308, 0), 2'd1, 0, 0, 0);
      while (evict_valid !== 1'b1 && cycle - t0 < 500) begin
        @(posedge clk);
      end
      tick(20);
      pids.delete();
      foreach (list[i]) begin
        pids.push_back(post_probe(list[i], 1'b0, 1, 0));
      end
      tick(200);
      foreach (pids[i]) begin
        if (probe_answers.exists(pids[i]) && !probe_answers[pids[i]].hit) begin
          fail($sformatf("queued probes: probe of %h answered without hit while its eviction was held", list[i]));
        end
      end
      evict_hold = 0;
      misses = 0;
      foreach (pids[i]) begin
        wait_probe(pids[i], ans);
        if (!ans.hit) begin
          misses++;
          expect_true($sformatf("queued probes: probe of %h answered before its eviction was taken", list[i]),
            evict_seen_at.exists(line_of(list[i])) && evict_seen_at[line_of(list[i])] >= t0 && ans.at > evict_seen_at[line_of(list[i])]);
        end
      end
      expect_true($sformatf("queued probes: %0d probes missed, expected the queued line alone", misses), misses == 1);
      wait_done(id, r);
      wait_quiet();
    end
  endtask

  // PROBES OF EACH PLACE OF THE EVICTION QUEUE
  // As above, but each round fills an empty set first, so that the only lines pushed
  // are the two held victims and the second round uses the other place of the queue.
  // The queued line is probed last, since probes are taken one at a time, and every
  // other line must then be answered while the eviction is still held.
  task automatic queue_places(input int first_bank);
    logic [43:0] list [$];
    logic [43:0] held;
    int pids [$];
    int id;
    int misses;
    longint t0;
    probe_answer_t ans;
    result_t r;

    for (int round = 0; round < 2; round++) begin
      list.delete();
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(first_bank + round, 21, 1800 + t, 0));
      end
      warm(list, MESI_M);
      wait_quiet();
      evict_hold = 1;
      t0 = cycle;
      id = post_load(PORT_LD0, make_addr(first_bank + round, 21, 1808, 0), 2'd2, 0, 0, 0);
      while (evict_valid !== 1'b1 && cycle - t0 < 500) begin
        @(posedge clk);
      end
      tick(20);
      held = evict_addr;
      foreach (list[i]) begin
        if (line_of(list[i]) == line_of(held)) begin
          list.delete(i);
          break;
        end
      end
      expect_true($sformatf("queue places: held victim %h is not a line of the set", held), list.size() == 7);
      list.push_back(held);
      pids.delete();
      foreach (list[i]) begin
        pids.push_back(post_probe(list[i], 1'b0, 1, 0));
      end
      tick(300);
      foreach (pids[i]) begin
        if (i < 7 && !(probe_answers.exists(pids[i]) && probe_answers[pids[i]].hit)) begin
          fail($sformatf("queue places: probe of %h not answered with hit while another line's eviction was held", list[i]));
        end
        if (i == 7 && probe_answers.exists(pids[i])) begin
          fail($sformatf("queue places: probe of %h answered while its eviction was held", list[i]));
        end
      end
      evict_hold = 0;
      misses = 0;
      foreach (pids[i]) begin
        wait_probe(pids[i], ans);
        if (!ans.hit) begin
          misses++;
          expect_true($sformatf("queue places: probe of %h answered before its eviction was taken", list[i]),
            evict_seen_at.exists(line_of(list[i])) && evict_seen_at[line_of(list[i])] >= t0 && ans.at > evict_seen_at[line_of(list[i])]);
        end
      end
      expect_true($sformatf("queue places: %0d probes missed, expected the queued line alone", misses), misses == 1);
      wait_done(id, r);
      wait_quiet();
    end
  endtask

  // L2 INTERFACE
  task automatic test_l2();
    result_t r;
    logic [43:0] list [$];
    logic [43:0] a;
    logic [43:0] b;
    logic [43:0] c;
    logic [43:0] g;
    logic [43:0] v;
    int ids [$];
    int pids [$];
    int pid;
    int id_gang;
    int id;
    int prior;
    longint t0;
    probe_answer_t ans;
    result_t rg;

    // DR-02, R2-4: random traffic with every ready thrown low at random
    for (int bank = 0; bank < 8; bank++) begin
      for (int t = 0; t < 10; t++) begin
        pool.push_back(line_of(make_addr(bank, 3, 400 + t, 0)));
      end
    end
    ld_rsp_ready_pct = 60;
    st_rsp_ready_pct = 60;
    evict_ready_pct = 40;
    probe_rsp_ready_pct = 50;
    alert_ready_pct = 50;
    alert_check_strict = 0;
    req_idle_pct = 20;
    fill_gap_max = 6;
    fill_idle_pct = 30;
    rand_ld_pct = 70;
    rand_st_pct = 50;
    rand_spec_pct = 30;
    rand_probe_pct = 40;
    rand_gang_per_mille = 8;
    rand_on = 1;
    tick(4000);
    rand_on = 0;
    wait_quiet();
    pool.delete();
    for (int c = 0; c < 4; c++) begin
      gang(OP_RESTORE, c, r);
    end

    // DR-02: evictions from every bank at once against a slow L2
    list.delete();
    for (int bank = 0; bank < 8; bank++) begin
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(bank, 9, 500 + t, 0));
      end
    end
    warm(list, MESI_M);
    wait_quiet();
    prior = evict_count;
    evict_hold = 1;
    ids.delete();
    for (int bank = 0; bank < 8; bank++) begin
      ids.push_back(post_load(bank % 2, make_addr(bank, 9, 510, 0), 2'd0, 0, 0, 0));
    end
    tick(150);
    evict_hold = 0;
    foreach (ids[i]) begin
      wait_done(ids[i], r);
    end
    wait_quiet();
    expect_true($sformatf("only %0d dirty victims left from eight banks", evict_count - prior), evict_count - prior >= 8);

    // R2-2: probe and load of a line waiting in the eviction queue
    list.delete();
    for (int t = 0; t < 8; t++) begin
      list.push_back(make_addr(5, 12, 520 + t, 0));
    end
    warm(list, MESI_M);
    wait_quiet();
    evict_ready_pct = 100;
    evict_hold = 1;
    id = post_load(PORT_LD0, make_addr(5, 12, 530, 0), 2'd1, 0, 0, 0);
    t0 = cycle;
    while (evict_valid !== 1'b1 && cycle - t0 < 500) begin
      @(posedge clk);
    end
    if (evict_valid !== 1'b1) begin
      give_up("no eviction appeared for the probe of a queued line");
    end
    v = {evict_addr[43:6], 6'd0};
    pid = post_probe(v, 1'b0, 1, 0);
    single_load(PORT_LD1, v, 2'd2, r);
    expect_status("load of a line in the eviction queue", r.status, ST_RETRY);
    tick(60);
    expect_true("probe of a queued line answered before its eviction left", !probe_answers.exists(pid));
    evict_hold = 0;
    wait_probe(pid, ans);
    expect_true("probe of a line that was in the eviction queue hit", !ans.hit);
    expect_true("probe answer came before the eviction was taken",
      evict_seen_at.exists(line_of(v)) && ans.at > evict_seen_at[line_of(v)]);
    wait_done(id, r);
    wait_quiet();
    queued_probes();
    evict_ready_pct = 70;

    // R2-5: a gang operation between the two beats of a fill completes, and so does the fill
    g = make_addr(1, 14, 540, 0);
    fill_gap_force = 40;
    id = post_load(PORT_LD0, g, 2'd2, 0, 0, 0);
    t0 = cycle;
    while (!(fill_active && fill_cur.line == line_of(g) && fill_next_beat)) begin
      @(posedge clk);
      if (cycle - t0 > 500) begin
        give_up("the fill of the gang case never sent its first beat");
      end
    end
    fill_gap_force = -1;
    id_gang = post_gang(OP_COMMIT, 2'd2, 0);
    wait_done(id_gang, rg);
    expect_status("commit between two fill beats", rg.status, ST_DONE);
    wait_done(id, r);
    expect_status("load behind the split fill", r.status, ST_DONE);

    // A fill and a probe in adjacent cycles in one bank beside a speculative store
    a = make_addr(3, 15, 550, 0);
    b = make_addr(3, 16, 551, 0);
    c = make_addr(3, 17, 552, 1);
    list = '{a, c};
    warm(list, MESI_E);
    make_pair(a, 2'd0, "fill and probe");
    store(c, 2'd1, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status("store making the probed line dirty", r.status, ST_DONE);
    wait_quiet();
    t0 = cycle + 3;
    request_fill(line_of(b), MESI_E);
    pid = post_probe(c, 1'b0, 1, t0);
    id = post_store(a | 44'h20, 2'd0, 1, random_data(), 32'hFFFF_FFFF, t0);
    wait_done(id, r);
    expect_status("speculative store beside a fill and a probe", r.status, ST_DONE);
    wait_probe(pid, ans);
    expect_true("probe of a dirty line beside a fill answered without M", ans.hit && ans.state == MESI_M);
    wait_quiet();
    single_load(PORT_LD1, b, 2'd2, r);
    expect_status("load of the line filled beside a probe", r.status, ST_DONE);
    all_views(a, 0, "speculative line beside a fill and a probe");
    all_views(a | 44'h20, 0, "speculative line beside a fill and a probe");
    gang(OP_COMMIT, 2'd0, r);
    expect_status("commit after the fill and probe", r.status, ST_DONE);
    all_views(a | 44'h20, -1, "committed line after the fill and probe");

    // R2-3: probes of lines in four banks, answered in any order by address
    list.delete();
    for (int bank = 0; bank < 4; bank++) begin
      list.push_back(make_addr(bank, 18, 560 + bank, 0));
    end
    warm(list, MESI_M);
    wait_quiet();
    pids.delete();
    foreach (list[i]) begin
      pids.push_back(post_probe(list[i], i % 2, 1, 0));
    end
    foreach (pids[i]) begin
      wait_probe(pids[i], ans);
      expect_true("probe of a present line missed", ans.hit);
    end
    wait_quiet();
    expect_no_tag_errors("STATUS after the L2 cases");

    sweep_after_reset(0, 2);
    queue_places(3);
  endtask

  // RESETS
  task automatic start_random(input int lines_per_set);
    pool.delete();
    for (int bank = 0; bank < 8; bank++) begin
      for (int t = 0; t < lines_per_set; t++) begin
        pool.push_back(line_of(make_addr(bank, bank % 2, 600 + t, 0)));
      end
    end
    rand_ld_pct = 60;
    rand_st_pct = 40;
    rand_spec_pct = 30;
    rand_probe_pct = 20;
    rand_gang_per_mille = 6;
    rand_on = 1;
  endtask

  // Random loads leave read bits and conflict flags behind, so every context is restored
  // before directed cases count on a commit.
  task automatic stop_random();
    result_t r;
    rand_on = 0;
    wait_quiet();
    for (int c = 0; c < 4; c++) begin
      gang(OP_RESTORE, c, r);
    end
  endtask

  task automatic read_conflict(input logic [43:0] addr, output int mask);
    result_t r;
    logic [43:0] list [$];
    longint t0;
    list = '{addr};
    warm(list, MESI_E);
    t0 = cycle;
    load(PORT_LD0, addr, 2'd1, 1, 0, r);
    store(addr, 2'd2, 0, random_data(), 32'hFFFF_FFFF, r);
    expect_status("store of a read-conflict case", r.status, ST_DONE);
    tick(80);
    mask = alert_mask_since(t0);
    gang(OP_RESTORE, 2'd1, r);
  endtask

  task automatic test_reset_core();
    req_t first;
    result_t r;
    logic [43:0] q;
    logic [43:0] list [$];
    int id;
    longint released;

    // Reset in mid-traffic, with an APB read while the core domain is held
    start_random(12);
    tick(600);
    fork
      core_reset(40);
      begin
        tick(4);
        apb_expect(REG_SWAR, 32'h0000_A50F, 32'hFFFF_FFFF, "SWAR read during a core reset");
      end
    join
    wait_core_ready();
    tick(600);
    stop_random();

    // APB values survive a core reset and are loaded into the core again
    q = make_addr(6, 20, 700, 0);
    list = '{q};
    warm(list, MESI_E);
    wait_quiet();
    set_ctrl(32'h0000_0001);
    set_inject(32'h0000_0040 | 42);
    @(negedge clk);
    rst_n = 1'b0;
    tick(30);
    begin
      first = blank_request(PORT_LD0);
      first.addr = q;
      first.ctx = 2'd1;
      first.auto_miss = 0;
      post(first);
      id = first.id;
    end
    tick(10);
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    wait_core_ready();
    wait_done(id, r);
    expect_status("load waiting through the reset", r.status, ST_MISS);
    expect_true($sformatf("load waiting through the reset accepted %0d cycles after the release", r.first_accept - released),
      r.first_accept - released <= 16);
    wait_config();
    apb_expect(REG_CTRL, 32'h0000_0001, 32'hFFFF_FFFF, "CTRL after a core reset");
    apb_expect(REG_INJECT, 32'h0000_006A, 32'hFFFF_FFFF, "ECC_INJECT after a core reset");
    apb_expect(REG_SWAR, 32'h0000_A50F, 32'hFFFF_FFFF, "SWAR after a core reset");
    request_fill(line_of(q), MESI_E);
    while (fill_queued.exists(line_of(q)) || fill_active) begin
      @(posedge clk);
    end
    tick(20);
    set_inject(0);
    single_load(PORT_LD1, q, 2'd1, r);
    expect_status("load of a line filled under the reloaded ECC_INJECT", r.status, ST_RETRY);
    single_load(PORT_LD1, q, 2'd1, r);
    expect_status("load after the scrub", r.status, ST_DONE);
    set_ctrl(32'h0000_0003);
    apb_write(REG_STATUS, 32'h0000_0003);

    // A second reset under heavier traffic, then a request in the first cycle
    start_random(10);
    tick(300);
    core_reset(6);
    wait_core_ready();
    tick(400);
    stop_random();

    sweep_after_reset(3, 5);
  endtask

  task automatic apb_reset(input int length);
    int stuck;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    stuck = 0;
    repeat (length) begin
      @(posedge apb_pclk);
      if (apb_pready !== 1'b0) begin
        stuck++;
      end
    end
    if (stuck > 2) begin
      fail($sformatf("apb_pready was high in %0d cycles of the APB reset", stuck));
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic test_reset_apb();
    result_t r;
    logic [43:0] q;
    logic [31:0] value;
    logic [43:0] list [$];
    int mask;
    bit slverr;

    // A correctable error leaves STATUS.CORR set before the reset
    make_correctable(make_addr(2, 21, 710, 0));
    wait_status_bit(1, "correctable error before the APB reset");

    // Reset in mid-traffic with alerts disabled in the core copy. No speculative stores
    // run here, because a pair ended by a victim would go unseen with alerts off.
    set_ctrl(32'h0000_0002);
    start_random(12);
    rand_spec_pct = 0;
    tick(400);
    apb_reset(6);
    apb_waits_allowed = 3;
    apb_access(0, REG_ID, '0, value, slverr);
    apb_waits_allowed = 0;
    for (int p = 0; p < 2; p++) begin
      next_ld_req_valid[p] = 0;
      next_ld_req_addr[p] = '0;
      next_ld_req_ctx[p] = '0;
      next_ld_req_spec[p] = 0;
      next_ld_req_nsro[p] = 0;
      next_ld_rsp_ready[p] = 1;
    end
    next_st_req_valid = 0;
    next_st_req_op = '0;
    next_st_req_addr = '0;
    next_st_req_ctx = '0;
    next_st_req_spec = 0;
    next_st_req_data = '0;
    next_st_req_be = '0;
    next_st_rsp_ready = 1;
    next_fill_valid = 0;
    next_fill_addr = '0;
    next_fill_state = '0;
    next_fill_data = '0;
    next_fill_beat = 0;
    next_probe_req_valid = 0;
    next_probe_req_addr = '0;
    next_probe_req_op = 0;
    next_evict_ready = 1;
    next_probe_rsp_ready = 1;
    next_spec_alert_ready = 1;
    if (value !== 32'h4C31_4430 || slverr) begin
      fail($sformatf("first APB read after the reset returned %h", value));
    end
    apb_expect(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL after an APB reset");
    apb_expect(REG_SWAR, 32'h0000_A50F, 32'hFFFF_FFFF, "SWAR after an APB reset");
    apb_expect(REG_CWAR, 32'h0000_FA50, 32'hFFFF_FFFF, "CWAR after an APB reset");
    apb_expect(REG_INJECT, 32'h0000_0000, 32'hFFFF_FFFF, "ECC_INJECT after an APB reset");
    apb_expect(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "STATUS after an APB reset");
    apb_expect(REG_ERR_LO, 32'h0000_0000, 32'hFFFF_FFFF, "ERR_ADDR_LO after an APB reset");
    tick(400);
    stop_random();
    apb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0003, "STATUS with no new error");

    // The core copy of CTRL still has alerts off
    read_conflict(make_addr(4, 22, 720, 0), mask);
    expect_true($sformatf("alert %b after an APB reset with the core copy of ALERT_EN at 0", mask[3:0]), mask == 0);
    set_ctrl(32'h0000_0003);
    read_conflict(make_addr(4, 23, 721, 0), mask);
    expect_true($sformatf("read conflict alerted %b after ALERT_EN was written", mask[3:0]), mask == 4'b0010);

    // The core copy of ECC_INJECT survives an APB reset
    q = make_addr(5, 24, 722, 0);
    set_inject(32'h0000_0040 | 43);
    apb_reset(4);
    apb_expect(REG_INJECT, 32'h0000_0000, 32'hFFFF_FFFF, "ECC_INJECT after the second APB reset");
    request_fill(line_of(q), MESI_E);
    while (fill_queued.exists(line_of(q)) || fill_active) begin
      @(posedge clk);
    end
    tick(20);
    set_inject(0);
    single_load(PORT_LD0, q, 2'd0, r);
    expect_status("load of the line filled before the APB reset", r.status, ST_RETRY);
    wait_status_bit(1, "new correctable error after the APB reset");
    load(PORT_LD1, q, 2'd0, 0, 0, r);
    expect_status("load after the scrub", r.status, ST_DONE);
  endtask

  // CFG_BUSY WHILE A SEQUENCE CANNOT END
  // With the L2 holding its eviction ready low, a third dirty victim keeps its bank's
  // sequence waiting for the eviction channel, so a new SWAR cannot be applied and
  // CFG_BUSY must stay 1. A CTRL write just ahead of it keeps the handshake busy too.
  task automatic cfg_behind_sequence();
    logic [43:0] list [$];
    int ids [$];
    result_t r;

    for (int t = 0; t < 8; t++) begin
      list.push_back(make_addr(3, 25, 1400 + t, 0));
    end
    warm(list, MESI_M);
    wait_quiet();
    evict_hold = 1;
    for (int t = 0; t < 4; t++) begin
      ids.push_back(post_load(t % 2, make_addr(3, 25, 1408 + t, 0), 2'd0, 0, 0, 0));
    end
    tick(150);
    apb_write(REG_CTRL, 32'h0000_0003);
    apb_write(REG_SWAR, 32'h0000_A50F);
    for (int i = 0; i < 3; i++) begin
      apb_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "CFG_BUSY while a bank sequence waits for the eviction channel");
    end
    evict_hold = 0;
    wait_config();
    foreach (ids[i]) begin
      wait_done(ids[i], r);
    end
    wait_quiet();
  endtask

  // APB REGISTERS
  task automatic test_apb();
    longint since;
    logic [31:0] value;
    bit slverr;
    logic [11:0] unmapped [$];
    int mask;
    result_t r;

    // Reset values
    apb_expect(REG_ID, 32'h4C31_4430, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL reset value");
    apb_expect(REG_SWAR, 32'h0000_A50F, 32'hFFFF_FFFF, "SWAR reset value");
    apb_expect(REG_CWAR, 32'h0000_FA50, 32'hFFFF_FFFF, "CWAR reset value");
    apb_expect(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "STATUS reset value");
    apb_expect(REG_ERR_LO, 32'h0000_0000, 32'hFFFF_FFFF, "ERR_ADDR_LO reset value");
    apb_expect(REG_ERR_HI, 32'h0000_0000, 32'hFFFF_FFFF, "ERR_ADDR_HI reset value");
    apb_expect(REG_INJECT, 32'h0000_0000, 32'hFFFF_FFFF, "ECC_INJECT reset value");

    // Read-write fields and unused bits
    apb_write(REG_CTRL, 32'hFFFF_FFFC);
    wait_config();
    apb_expect(REG_CTRL, 32'h0000_0000, 32'hFFFF_FFFF, "CTRL written with its fields at zero");
    alert_enabled = 0;
    sig_enabled = 0;
    set_ctrl(32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL written with ones");
    apb_write(REG_INJECT, 32'hFFFF_FFFF);
    apb_expect(REG_INJECT, 32'h0000_7F7F, 32'hFFFF_FFFF, "ECC_INJECT written with ones");
    set_inject(32'h0000_0000);
    apb_write(REG_SWAR, 32'h1234_A50F);
    apb_expect(REG_SWAR, 32'h0000_A50F, 32'hFFFF_FFFF, "SWAR written with upper bits");
    apb_write(REG_CWAR, 32'hFFFF_FA50);
    apb_expect(REG_CWAR, 32'h0000_FA50, 32'hFFFF_FFFF, "CWAR written with upper bits");
    wait_config();
    apb_write(REG_ID, 32'h0000_0000);
    apb_expect(REG_ID, 32'h4C31_4430, 32'hFFFF_FFFF, "ID after a write");
    apb_write(REG_ERR_LO, 32'hFFFF_FFFF);
    apb_expect(REG_ERR_LO, 32'h0000_0000, 32'hFFFF_FFFF, "ERR_ADDR_LO after a write");

    // Addresses outside the table
    unmapped = '{12'h020, 12'h024, 12'h100, 12'hFFC, 12'h002};
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], '0, value, slverr);
      expect_true($sformatf("read of unmapped offset %h without pslverr", unmapped[i]), slverr);
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, value, slverr);
      expect_true($sformatf("write of unmapped offset %h without pslverr", unmapped[i]), slverr);
    end
    apb_expect(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    apb_expect(REG_INJECT, 32'h0000_0000, 32'hFFFF_FFFF, "ECC_INJECT after unmapped writes");

    // W1C on STATUS
    make_correctable(make_addr(3, 10, 800, 0));
    wait_status_bit(1, "correctable error");
    apb_write(REG_STATUS, 32'hFFFF_FEFD);
    apb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0003, "STATUS after writing ones beside CORR");
    apb_write(REG_STATUS, 32'h0000_0002);
    apb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0003, "STATUS after clearing CORR");

    // CFG_BUSY holds while the core domain is in reset
    @(negedge clk);
    rst_n = 1'b0;
    apb_write(REG_SWAR, 32'h0000_A50F);
    apb_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "CFG_BUSY after a write during a core reset");
    tick(20);
    apb_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "CFG_BUSY later in the core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    wait_config();

    cfg_behind_sequence();

    // Alert enable
    set_ctrl(32'h0000_0002);
    read_conflict(make_addr(1, 11, 801, 0), mask);
    expect_true($sformatf("alert %b with ALERT_EN at 0", mask[3:0]), mask == 0);
    set_ctrl(32'h0000_0003);
    read_conflict(make_addr(1, 12, 802, 0), mask);
    expect_true($sformatf("read conflict alerted %b, expected 0010", mask[3:0]), mask == 4'b0010);

    // Way allocation rotated by two ways under load traffic, then used by every context
    start_random(6);
    rand_spec_pct = 0;
    rand_gang_per_mille = 0;
    rand_probe_pct = 0;
    tick(200);
    apb_write(REG_SWAR, 32'h0000_50FA);
    apb_write(REG_CWAR, 32'h0000_A50F);
    wait_config();
    tick(200);
    stop_random();
    apb_expect(REG_SWAR, 32'h0000_50FA, 32'hFFFF_FFFF, "SWAR rotated");
    apb_expect(REG_CWAR, 32'h0000_A50F, 32'hFFFF_FFFF, "CWAR rotated");
    for (int c = 0; c < 4; c++) begin
      version_round(make_addr(c, 13, 810 + c, 0), c, (c % 2) ? OP_RESTORE : OP_COMMIT, $sformatf("rotated ways, ctx %0d", c));
    end
    begin
      logic [43:0] list [$];
      for (int t = 0; t < 8; t++) begin
        list.push_back(make_addr(6, 14, 820 + t, 0));
      end
      warm(list, MESI_E);
      for (int t = 0; t < 8; t++) begin
        make_pair(list[t], t % 4, "rotated ways, full set");
        all_views(list[t], t % 4, "rotated ways, full set");
        since = epoch_start[t % 4];
        gang(OP_COMMIT, t % 4, r);
        expect_commit("rotated ways, full set", t % 4, since, r);
      end
    end
    apb_write(REG_SWAR, 32'h0000_A50F);
    apb_write(REG_CWAR, 32'h0000_FA50);
    wait_config();
    version_round(make_addr(7, 15, 830, 0), 2'd1, OP_COMMIT, "allocation restored");
  endtask


  // REQUEST STAGE
  // Every core answer of these cases that meets no bank conflict must come in its slot.
  function automatic void expect_slot(string what, result_t r);
    if (r.first_edge != ANSWER_EDGE) begin
      fail($sformatf("%s: first answer valid from edge %0d after its accept, expected edge %0d", what, r.first_edge, ANSWER_EDGE));
    end
  endfunction

  function automatic int post_single(int port, logic [43:0] addr, logic [1:0] ctx, longint not_before);
    req_t q;
    q = blank_request(port);
    q.addr = addr;
    q.ctx = ctx;
    q.auto_miss = 0;
    q.not_before = not_before;
    post(q);
    return q.id;
  endfunction

  task automatic wait_cycle(input longint at);
    while (cycle < at) begin
      @(posedge clk);
    end
  endtask

  // STORE IN THE STAGE AS A COMMIT REACHES THE HEAD OF THE STORE PORT
  // Context 1 reads line X, context 2 stores to X, and context 1's commit follows on the
  // store port 0 to 4 cycles behind, so that the store can still be in its bank's request
  // stage when the commit is at the head of the port. In the second and third rounds a
  // speculative store of context 3 to another line of the bank starts a version creation
  // one cycle, and then four or five cycles, ahead of the store, so that the store meets
  // the starting sequence in the bank, or the falling ready in the stage. A store answered
  // done first is before the commit, which must fail and alert context 1. A store answered
  // retry first has changed nothing and is sent again behind the commit, which must then
  // be done.
  task automatic stage_store_gang();
    logic [43:0] x;
    logic [43:0] y;
    logic [43:0] list [$];
    int id_create;
    int id_store;
    int id_gang;
    int mask;
    longint t0;
    result_t r;
    result_t rs;
    result_t rg;

    for (int round = 0; round < 3; round++) begin
      for (int gap = 0; gap <= 4; gap++) begin
        x = make_addr(gap + round, 4 + gap, 1700 + round, 0);
        y = make_addr(gap + round, 10 + gap, 1703 + round, 0);
        list = '{x, y};
        warm(list, MESI_E);
        load(PORT_LD0, x, 2'd1, 1, 0, r);
        expect_status("stage, store ahead of a commit: speculative load", r.status, ST_DONE);
        wait_quiet();
        t0 = cycle + 8;
        if (round != 0) begin
          id_create = post_store(y, 2'd3, 1, random_data(), 32'hFFFF_FFFF, (round == 1) ? t0 - 1 : t0 - 4 - gap % 2);
        end
        id_store = post_store(x, 2'd2, 0, random_data(), 32'hFFFF_FFFF, t0);
        id_gang = post_gang(OP_COMMIT, 2'd1, t0 + 1 + gap);
        wait_done(id_store, rs);
        wait_done(id_gang, rg);
        expect_slot($sformatf("stage, store %0d cycles ahead of a commit, round %0d", gap + 1, round), rs);
        expect_status("stage, store ahead of a commit: store", rs.status, ST_DONE);
        if (rs.first_status == ST_DONE) begin
          expect_status($sformatf("stage, commit %0d cycles behind a store that was done at once, round %0d", gap + 1, round),
            rg.status, ST_FAILED);
          tick(40);
          mask = alert_mask_since(t0);
          expect_true($sformatf("stage, commit behind a store: alerts %b do not include ctx 1", mask[3:0]), mask[1]);
        end else begin
          expect_status("stage, store ahead of a commit: first answer", rs.first_status, ST_RETRY);
          expect_status($sformatf("stage, commit %0d cycles behind a store that was retried, round %0d", gap + 1, round),
            rg.status, ST_DONE);
        end
        if (round != 0) begin
          wait_done(id_create, r);
          expect_status("stage, store ahead of a commit: speculative store", r.status, ST_DONE);
          gang(OP_RESTORE, 2'd3, r);
        end
        gang(OP_RESTORE, 2'd1, r);
      end
    end
  endtask

  // GANG OPERATION WITH ANOTHER CONTEXT'S LOADS IN THE STAGE
  // Context 0 holds a pair on line X, and Z is a Normal line of the same set. Context 1
  // loads X on ld0, and X and Z in turn on ld1, in every cycle while context 0 commits,
  // and in the second round restores, so that loads of the set stand in the stage as the
  // gang command passes it. Each answer must be the whole view from before the operation
  // or the whole view from after it. Once a port has seen the view after, it must not see
  // the one before again, and a load accepted after the gang's answer was taken must see
  // the view after.
  task automatic stage_gang_loads();
    logic [43:0] x;
    logic [43:0] z;
    logic [43:0] list [$];
    logic [255:0] before_data;
    logic [255:0] after_data;
    logic [255:0] z_data;
    snap_t s;
    int ids [2][$];
    int id_gang;
    bit seen_after;
    bit is_before;
    bit is_after;
    longint t0;
    result_t r;
    result_t rg;
    req_t q;

    for (int round = 0; round < 2; round++) begin
      x = make_addr(3 + 3 * round, 14 + round, 1710 + round, 0);
      z = make_addr(3 + 3 * round, 14 + round, 1712 + round, 1);
      list = '{x, z};
      warm(list, MESI_E);
      make_pair(x, 2'd0, "stage, gang with loads");
      wait_quiet();
      s = current_snap(line_of(x));
      before_data = s.committed[255:0];
      after_data = round ? s.committed[255:0] : s.spec[255:0];
      s = current_snap(line_of(z));
      z_data = s.committed[511:256];
      t0 = cycle + 4;
      for (int p = 0; p < 2; p++) begin
        ids[p].delete();
        for (int j = 0; j < 32; j++) begin
          q = blank_request(p);
          q.addr = (p == 1 && j % 2 == 1) ? z : x;
          q.ctx = 2'd1;
          q.not_before = t0 + j;
          post(q);
          ids[p].push_back(q.id);
        end
      end
      id_gang = post_gang(round ? OP_RESTORE : OP_COMMIT, 2'd0, t0 + 12);
      wait_done(id_gang, rg);
      expect_status($sformatf("stage, gang with loads, round %0d: gang operation", round), rg.status, ST_DONE);
      for (int p = 0; p < 2; p++) begin
        seen_after = 0;
        foreach (ids[p][j]) begin
          wait_done(ids[p][j], r);
          if (r.status !== ST_DONE || r.responses != 1) begin
            fail($sformatf("stage, gang with loads: ld%0d load %0d answered %0d after %0d answers", p, j, r.status, r.responses));
          end else if (p == 1 && j % 2 == 1) begin
            expect_true($sformatf("stage, gang with loads: load %0d of the Normal line answered conflict %0d with other data", j, r.conflict),
              r.data === z_data && r.conflict === 1'b0);
          end else begin
            is_before = r.data === before_data && r.conflict === 1'b1;
            is_after = r.data === after_data && r.conflict === 1'b0;
            if (!is_before && !is_after) begin
              fail($sformatf("stage, gang with loads, round %0d: ld%0d load %0d (accepted %0d) has neither view: conflict %0d, data %s",
                round, p, j, r.accept, r.conflict, r.data === before_data ? "before" : r.data === after_data ? "after" : "other"));
            end else if (is_before && (seen_after || r.accept > rg.answered)) begin
              fail($sformatf("stage, gang with loads, round %0d: ld%0d load %0d (accepted %0d) sees the state before the gang, answered at %0d",
                round, p, j, r.accept, rg.answered));
            end
            seen_after |= is_after;
          end
        end
        expect_true($sformatf("stage, gang with loads, round %0d: ld%0d never saw the state after the gang", round, p), seen_after);
      end
      all_views(x, -1, "stage, gang with loads, after the gang");
    end
  endtask

  // VERSION CREATION WITH THE NEXT REQUEST IN THE STAGE
  // A speculative store of context 0 to line Y starts a version creation, and a load of
  // context 1 to line W of the same bank follows 0 to 6 cycles behind it, so that at one
  // of the distances the load waits in the request stage as the bank's ready falls. This
  // is the pipeline model's counterexample for the stage (READY_AT_STAGE), whose case
  // wants the load 2, 3 and 4 cycles behind the store answered retry, in its slot. At the
  // other distances each load is answered once, never before its slot, with retry or W's
  // data. Every load hits when it is sent again.
  task automatic stage_creation();
    logic [43:0] y;
    logic [43:0] w;
    logic [43:0] list [$];
    int id_store;
    int id_load;
    longint t0;
    result_t r;
    result_t rs;

    for (int d = 0; d <= 6; d++) begin
      y = make_addr(d + 1, 18, 1720 + d, 0);
      w = make_addr(d + 1, 19, 1730 + d, 1);
      list = '{y, w};
      warm(list, MESI_E);
      wait_quiet();
      t0 = cycle + 4;
      id_store = post_store(y, 2'd0, 1, random_data(), 32'hFFFF_FFFF, t0);
      id_load = post_load(PORT_LD1, w, 2'd1, 0, 0, t0 + d);
      wait_done(id_store, rs);
      wait_done(id_load, r);
      expect_status("stage, version creation: speculative store, first answer", rs.first_status, ST_RETRY);
      expect_status("stage, version creation: speculative store", rs.status, ST_DONE);
      expect_true($sformatf("stage, version creation: load meant %0d cycles behind the store was accepted %0d behind",
        d, r.first_accept - rs.first_accept), r.first_accept - rs.first_accept == d);
      // A load that finds its bank's ready already low waits at the port, so only the
      // earliest slot holds for it.
      if (r.first_edge < ANSWER_EDGE) begin
        fail($sformatf("stage, load %0d cycles behind a version creation: first answer valid from edge %0d after its accept, before edge %0d",
          d, r.first_edge, ANSWER_EDGE));
      end
      expect_true($sformatf("stage, load %0d cycles behind a version creation answered %0d first", d, r.first_status),
        r.first_status == ST_RETRY || r.first_status == ST_DONE);
      expect_status("stage, load behind a version creation", r.status, ST_DONE);
      if (d >= 2 && d <= 4) begin
        expect_status($sformatf("stage, load %0d cycles behind a version creation, first answer", d), r.first_status, ST_RETRY);
        expect_slot($sformatf("stage, load %0d cycles behind a version creation", d), r);
      end
      gang(OP_RESTORE, 2'd0, r);
    end
  endtask

  // FILLS AND PROBES IN THE STAGE AS THE BANK ANSWERS RETRY
  // A speculative store starts a version creation in one bank, and a fill of line F and an
  // invalidate probe of the dirty line P, both of the same bank, follow 0 to 7 cycles
  // behind it, so that at some distance each meets the falling ready in the stage or the
  // starting sequence in the bank and is retried inside the cache. The fill must still
  // install F once, with the L2's data, and the probe must be answered once, with hit, M
  // and P's data, and leave P invalid.
  task automatic stage_l2_retry();
    logic [43:0] y;
    logic [43:0] f;
    logic [43:0] pl;
    logic [43:0] list [$];
    int id_store;
    int pid;
    longint t0;
    probe_answer_t ans;
    result_t r;
    result_t rs;

    for (int d = 0; d <= 7; d++) begin
      y = make_addr(d, 20, 1740 + d, 0);
      f = make_addr(d, 21, 1750 + d, 0);
      pl = make_addr(d, 22, 1760 + d, 1);
      list = '{y, pl};
      warm(list, MESI_E);
      store(pl, 2'd2, 0, random_data(), 32'hFFFF_FFFF, r);
      expect_status("stage, fill and probe: store making the probed line dirty", r.status, ST_DONE);
      wait_quiet();
      t0 = cycle + 4;
      id_store = post_store(y, 2'd0, 1, random_data(), 32'hFFFF_FFFF, t0);
      pid = post_probe(pl, 1'b0, 1, t0 + d);
      wait_cycle(t0 + d - 1);
      request_fill(line_of(f), MESI_E);
      wait_done(id_store, rs);
      wait_probe(pid, ans);
      expect_true($sformatf("stage, probe %0d cycles behind a version creation answered hit %0d state %0d", d, ans.hit, ans.state),
        ans.hit && ans.state == MESI_M);
      wait_quiet();
      expect_true($sformatf("stage, fill %0d cycles behind a version creation never completed", d),
        fill_done_at.exists(line_of(f)) && fill_done_at[line_of(f)] >= t0);
      wait_done(post_single(PORT_LD0, f, 2'd1, 0), r);
      expect_status($sformatf("stage, load of the line filled %0d cycles behind a version creation", d), r.status, ST_DONE);
      wait_done(post_single(PORT_LD1, pl, 2'd1, 0), r);
      expect_status($sformatf("stage, load of the line probed %0d cycles behind a version creation", d), r.status, ST_MISS);
      gang(OP_RESTORE, 2'd0, r);
    end
  endtask

  // L2 REQUESTS DROPPED IN EVERY BANK'S STAGE
  // The case above in every bank, at the distances at which the fill's beats or the probe
  // meet the version creation's low ready in the stage. Each bank decodes its own drops,
  // and a fill or probe that its stage dropped must still be sent again and complete.
  task automatic stage_l2_drop_banks();
    logic [43:0] y;
    logic [43:0] f;
    logic [43:0] pl;
    logic [43:0] list [$];
    int id_store;
    int pid;
    longint t0;
    probe_answer_t ans;
    result_t r;
    result_t rs;

    for (int bank = 0; bank < 8; bank++) begin
      for (int d = 3; d <= 5; d++) begin
        y = make_addr(bank, 20, 2000 + 8 * d + bank, 0);
        f = make_addr(bank, 21, 2100 + 8 * d + bank, 0);
        pl = make_addr(bank, 22, 2200 + 8 * d + bank, 1);
        list = '{y, pl};
        warm(list, MESI_E);
        store(pl, 2'd2, 0, random_data(), 32'hFFFF_FFFF, r);
        expect_status("stage drop: store making the probed line dirty", r.status, ST_DONE);
        wait_quiet();
        t0 = cycle + 4;
        id_store = post_store(y, 2'd0, 1, random_data(), 32'hFFFF_FFFF, t0);
        pid = post_probe(pl, 1'b0, 1, t0 + d);
        wait_cycle(t0 + d - 1);
        request_fill(line_of(f), MESI_E);
        wait_done(id_store, rs);
        wait_probe(pid, ans);
        expect_true($sformatf("stage drop: bank %0d probe %0d cycles behind a version creation answered hit %0d state %0d",
          bank, d, ans.hit, ans.state), ans.hit && ans.state == MESI_M);
        wait_quiet();
        expect_true($sformatf("stage drop: bank %0d fill %0d cycles behind a version creation never completed", bank, d),
          fill_done_at.exists(line_of(f)) && fill_done_at[line_of(f)] >= t0);
        gang(OP_RESTORE, 2'd0, r);
      end
    end
  endtask

  // PROBES RIGHT BEHIND A RETRIED FILL
  // As above, with two invalidate probes of the fill's own line accepted right after its
  // second beat. The fill and the probes act in the order in which the ports took them, so
  // the first probe answers hit with the L2's data, the second answers without hit, and
  // the line is gone afterwards.
  task automatic stage_probe_behind_fill();
    logic [43:0] y;
    logic [43:0] f;
    logic [43:0] list [$];
    int id_store;
    int pids [2];
    longint t0;
    probe_answer_t ans [2];
    result_t r;

    for (int d = 0; d <= 5; d++) begin
      y = make_addr(7 - d, 23, 1770 + d, 0);
      f = make_addr(7 - d, 24, 1780 + d, 0);
      list = '{y};
      warm(list, MESI_E);
      wait_quiet();
      t0 = cycle + 4;
      id_store = post_store(y, 2'd1, 1, random_data(), 32'hFFFF_FFFF, t0);
      wait_cycle(t0 + d - 1);
      fill_line(f, MESI_E);
      pids[0] = post_probe(f, 1'b0, 1, 0);
      pids[1] = post_probe(f, 1'b0, 1, 0);
      for (int k = 0; k < 2; k++) begin
        wait_probe(pids[k], ans[k]);
      end
      expect_true($sformatf("stage, first probe right behind a fill %0d cycles after a version creation answered hit %0d state %0d",
        d, ans[0].hit, ans[0].state), ans[0].hit && ans[0].state == MESI_E);
      expect_true($sformatf("stage, second probe right behind a fill %0d cycles after a version creation hit", d), !ans[1].hit);
      wait_done(id_store, r);
      expect_status("stage, probes behind a fill: speculative store", r.status, ST_DONE);
      wait_done(post_single(PORT_LD0, f, 2'd2, 0), r);
      expect_status($sformatf("stage, load of a line probed twice right behind its fill, distance %0d", d), r.status, ST_MISS);
      gang(OP_RESTORE, 2'd1, r);
    end
  endtask

  // PROBE BESIDE A FILL'S SECOND BEAT
  // A share probe of line P is accepted in the cycle in which the L2 sends beat 1 of a fill
  // of line F of the same bank, with 0 to 3 idle cycles between the beats. Both must act.
  task automatic stage_probe_beside_beat();
    logic [43:0] f;
    logic [43:0] pl;
    logic [43:0] list [$];
    int pid;
    probe_answer_t ans;
    result_t r;

    for (int g = 0; g <= 3; g++) begin
      f = make_addr(2 * g, 25, 1790 + g, 0);
      pl = make_addr(2 * g, 26, 1794 + g, 0);
      list = '{pl};
      warm(list, MESI_E);
      wait_quiet();
      fill_gap_force = g;
      request_fill(line_of(f), MESI_E);
      while (!(fill_active && fill_cur.line == line_of(f) && fill_next_beat)) begin
        @(posedge clk);
      end
      pid = post_probe(pl, 1'b1, 1, fill_beat0_at + 1 + g);
      wait_probe(pid, ans);
      fill_gap_force = -1;
      expect_true($sformatf("stage, share probe beside beat 1 after %0d idle cycles answered hit %0d state %0d", g, ans.hit, ans.state),
        ans.hit && ans.state == MESI_E);
      wait_quiet();
      wait_done(post_single(PORT_LD0, f, 2'd3, 0), r);
      expect_status($sformatf("stage, load of the line filled beside a probe, %0d idle cycles", g), r.status, ST_DONE);
    end
  endtask

  // WAY-ALLOCATION WRITE WITH THE STAGES FULL
  // Context 2 holds a pair on line X. The ways of contexts 0 and 1, which hold no S or C
  // line, are swapped while the load ports read X and Normal lines in every cycle, as
  // contexts 2 and 3, and the store port writes Normal lines as context 3. The ports keep
  // to their own banks (ld0 banks 0 to 2, ld1 banks 3 to 5, st banks 6 and 7), because
  // the stores are held while the configuration command waits and would otherwise meet
  // the loads in a bank. The views of X are the same under both allocations, every load
  // must be answered once and in its slot, and every store must be done.
  task automatic stage_allocation();
    logic [43:0] lines [8];
    logic [43:0] x;
    logic [43:0] list [$];
    int loads [$];
    int stores [$];
    int off_slot;
    longint t0;
    req_t q;
    result_t r;

    x = make_addr(1, 28, 1800, 0);
    for (int b = 0; b < 8; b++) begin
      lines[b] = make_addr(b, 27, 1801 + b, 0);
      list.push_back(lines[b]);
    end
    list.push_back(x);
    warm(list, MESI_E);
    make_pair(x, 2'd2, "stage, allocation write");
    wait_quiet();
    t0 = cycle + 4;
    for (int k = 0; k < 240; k++) begin
      q = blank_request(PORT_LD0);
      q.addr = (k % 3 == 1 && (k / 3) % 2 == 1) ? x : lines[k % 3] | ((k / 6) % 2 << 5);
      q.ctx = 2 + k % 2;
      q.not_before = t0 + k;
      post(q);
      loads.push_back(q.id);
      q = blank_request(PORT_LD1);
      q.addr = lines[3 + k % 3] | ((k / 3) % 2 << 5);
      q.ctx = 3 - k % 2;
      q.not_before = t0 + k;
      post(q);
      loads.push_back(q.id);
      q = blank_request(PORT_ST);
      q.addr = lines[6 + k % 2] | ((k / 2) % 2 << 5);
      q.ctx = 2'd3;
      q.data = random_data();
      q.be = 32'hFFFF_FFFF;
      q.not_before = t0 + k;
      post(q);
      stores.push_back(q.id);
    end
    wait_cycle(t0 + 40);
    apb_write(REG_SWAR, 32'h0000_A05F);
    apb_write(REG_CWAR, 32'h0000_FA05);
    wait_config();
    off_slot = 0;
    foreach (loads[i]) begin
      wait_done(loads[i], r);
      expect_status("stage, load during an allocation write", r.status, ST_DONE);
      if (r.first_edge != ANSWER_EDGE) begin
        if (off_slot == 0) begin
          expect_slot($sformatf("stage, load %0d during an allocation write", i), r);
        end
        off_slot++;
      end
    end
    expect_true($sformatf("stage: %0d of %0d loads during an allocation write answered out of their slot", off_slot, loads.size()),
      off_slot == 0);
    foreach (stores[i]) begin
      wait_done(stores[i], r);
      expect_status("stage, store during an allocation write", r.status, ST_DONE);
    end
    all_views(x, 2, "stage, pair after the allocation write");
    apb_write(REG_SWAR, 32'h0000_A50F);
    apb_write(REG_CWAR, 32'h0000_FA50);
    wait_config();
    gang(OP_RESTORE, 2'd2, r);
  endtask

  // CORE RESET WITH THE STAGES FULL
  // The three ports issue to three banks in every cycle as the core reset is asserted, so
  // every stage holds a request, and a fill waits at the fill port. The bench sends again
  // whatever was not answered, so every port has a request waiting as the reset ends. Each
  // must be accepted in the first cycle after the core domain leaves reset, which is two
  // edges after rst_n rises. The first store may wait for the reload of the allocation,
  // which ends within 50 cycles of the release, and must then be answered in its slot.
  task automatic stage_reset();
    logic [43:0] lines [8];
    logic [43:0] list [$];
    logic [43:0] f;
    int ids [$];
    longint t0;
    longint released;
    req_t q;
    result_t r;

    for (int b = 0; b < 8; b++) begin
      lines[b] = make_addr(b, 29, 1810 + b, 0);
      list.push_back(lines[b]);
    end
    f = make_addr(4, 30, 1820, 0);
    warm(list, MESI_E);
    wait_quiet();
    t0 = cycle + 4;
    for (int k = 0; k < 60; k++) begin
      for (int p = 0; p < 3; p++) begin
        q = blank_request(p);
        q.addr = lines[(k + 3 * p) % 8] | ((k / 8) % 2 << 5);
        q.ctx = (k + p) % 4;
        q.not_before = t0 + k;
        if (p == PORT_ST) begin
          q.data = random_data();
          q.be = 32'hFFFF_FFFF;
        end
        post(q);
        ids.push_back(q.id);
      end
    end
    wait_cycle(t0 + 30);
    @(negedge clk);
    rst_n = 1'b0;
    tick(3);
    request_fill(line_of(f), MESI_E);
    tick(3);
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    for (int p = 0; p < 4; p++) begin
      accept_since[p] = -1;
    end
    wait_core_ready();
    tick(4);
    for (int p = 0; p < 4; p++) begin
      expect_true($sformatf("stage, reset: the request waiting at %s through the reset was accepted %0d cycles after rst_n rose",
        p == 3 ? "the fill port" : p == PORT_ST ? "st" : p ? "ld1" : "ld0", accept_since[p] - released),
        accept_since[p] - released == 2);
    end
    foreach (ids[i]) begin
      wait_done(ids[i], r);
      expect_status("stage, reset: request of the stream", r.status, ST_DONE);
      if (i % 3 == PORT_ST && r.first_accept == accept_since[PORT_ST]) begin
        expect_true($sformatf("stage, reset: first store after the reset answered from %0d cycles after rst_n rose",
          r.first_accept + r.first_edge - released), r.first_accept + r.first_edge - released <= 50 + ANSWER_EDGE);
      end
    end
    wait_quiet();
    wait_config();
  endtask

  // WAY ALLOCATION AFTER A CORE RESET
  // The allocation is rotated by two ways before a core reset. A fill of line Y is ready at
  // the fill port as the reset ends, and context 1's speculative store to Y waits right
  // behind it, so that the pair is made while the core copies of SWAR and CWAR are
  // reloaded. The pair must follow the written allocation, so that every context sees
  // exactly the view that the version protocol gives it.
  task automatic stage_reset_allocation();
    logic [43:0] y;
    int id;
    result_t r;

    y = make_addr(6, 3, 1830, 0);
    apb_write(REG_SWAR, 32'h0000_50FA);
    apb_write(REG_CWAR, 32'h0000_A50F);
    wait_config();
    @(negedge clk);
    rst_n = 1'b0;
    tick(3);
    request_fill(line_of(y), MESI_E);
    id = post_store(y, 2'd1, 1, random_data(), 32'hFFFF_FFFF, 0);
    tick(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_done(id, r);
    expect_status("stage, speculative store right after a core reset", r.status, ST_DONE);
    wait_config();
    all_views(y, 1, "stage, pair made right after a core reset");
    gang(OP_RESTORE, 2'd1, r);
    apb_write(REG_SWAR, 32'h0000_A50F);
    apb_write(REG_CWAR, 32'h0000_FA50);
    wait_config();
  endtask

  task automatic test_stage();
    stage_store_gang();
    stage_gang_loads();
    stage_creation();
    stage_l2_retry();
    stage_l2_drop_banks();
    stage_probe_behind_fill();
    stage_probe_beside_beat();
    stage_allocation();
    stage_reset();
    stage_reset_allocation();
    expect_no_tag_errors("STATUS after the stage cases");
  endtask

  // RANDOM RUN
  task automatic test_random();
    result_t r;
    int length;
    pool.delete();
    for (int t = 0; t < 12; t++) begin
      pool.push_back(line_of(make_addr(2, 5, 900 + t, 0)));
      pool.push_back(line_of(make_addr(6, 5, 900 + t, 0)));
    end
    for (int bank = 0; bank < 8; bank++) begin
      pool.push_back(line_of(make_addr(bank, 7, 950, 0)));
      pool.push_back(line_of(make_addr(bank, 8, 951, 0)));
    end
    if (seed % 2 == 0) begin
      ld_rsp_ready_pct = 100;
      st_rsp_ready_pct = 100;
      evict_ready_pct = 100;
      probe_rsp_ready_pct = 100;
      alert_ready_pct = 100;
      alert_check_strict = 1;
      req_idle_pct = 0;
      fill_gap_max = 1;
    end else begin
      ld_rsp_ready_pct = 80;
      st_rsp_ready_pct = 80;
      evict_ready_pct = 70;
      probe_rsp_ready_pct = 70;
      alert_ready_pct = 70;
      alert_check_strict = 0;
      req_idle_pct = 10;
      fill_gap_max = 3;
      fill_idle_pct = 10;
    end
    rand_ld_pct = 70;
    rand_st_pct = 50;
    rand_spec_pct = 40;
    rand_probe_pct = 15;
    rand_gang_per_mille = 8;
    rand_on = 1;
    length = 6000;
    tick(length);
    rand_on = 0;
    wait_quiet();

    // End every speculation, then read every line as every context
    for (int c = 0; c < 4; c++) begin
      gang(OP_COMMIT, c, r);
    end
    foreach (pool[i]) begin
      for (int c = 0; c < 4; c++) begin
        void'(post_load((i + c) % 2, {pool[i], 6'd0}, c, 0, c == 3, 0));
      end
    end
    wait_quiet();
    expect_no_tag_errors("STATUS after random traffic");
  endtask

  // STUCK TAG WORDS
  // A fault-injection harness kept apart from this bench may hold one bit of a line's tag
  // word stuck while stuck_on is set for it. The bench names only the line and the ways
  // that may hold the word, so without the harness these runs are ordinary version
  // traffic and must pass as well. They keep the reset values of SWAR and CWAR.
  localparam logic [15:0] SWAR_AT_RESET = 16'hA50F;
  localparam logic [15:0] CWAR_AT_RESET = 16'hFA50;
  localparam int STUCK_FIRST = -16;    // load accept less G, first point of a sweep
  localparam int STUCK_LAST = 2;

  logic [43:0] stuck_line [2];
  logic [7:0]  stuck_ways [2];
  bit          stuck_on [2];
  int          stuck_point;
  int          stuck_index;

  function automatic logic [7:0] ways_owned(logic [15:0] war, logic [1:0] ctx);
    logic [7:0] ways;
    for (int w = 0; w < 8; w++) begin
      ways[w] = war[2*w +: 2] == ctx;
    end
    return ways;
  endfunction

  // Every point takes a set of its own, so no earlier line shares the stuck word's row.
  function automatic logic [43:0] stuck_address();
    logic [43:0] a;
    a = make_addr(stuck_index % 8, (stuck_index / 8) % 32, 2600 + stuck_index, 0);
    stuck_index++;
    return a;
  endfunction

  task automatic stuck_pair(input logic [43:0] addr, input logic [1:0] ctx, input string what);
    logic [43:0] list [$];
    result_t r;
    list = '{addr};
    warm(list, MESI_E);
    for (int half = 0; half < 2; half++) begin
      store(addr | (44'(half) << 5), ctx, 1, random_data(), 32'hFFFF_FFFF, r);
      expect_status($sformatf("%s: speculative store of half %0d", what, half), r.status, ST_DONE);
    end
  endtask

  task automatic stuck_arm(input int slot, input logic [43:0] addr, input logic [1:0] ctx, input bit s_copy);
    stuck_line[slot] = addr;
    stuck_ways[slot] = s_copy ? ways_owned(SWAR_AT_RESET, ctx) : ways_owned(CWAR_AT_RESET, ctx);
    stuck_on[slot] = 1;
  endtask

  // The owner reads both halves, from the cache or after a fill.
  task automatic stuck_owner_view(input logic [43:0] addr, input logic [1:0] ctx, input string what);
    result_t r;
    logic [255:0] want;
    for (int half = 0; half < 2; half++) begin
      want = model_view(addr | (44'(half) << 5), ctx, 0);
      load(half, addr | (44'(half) << 5), ctx, 0, 0, r);
      expect_status($sformatf("%s: load of half %0d by ctx %0d", what, half, ctx), r.status, ST_DONE);
      expect_true($sformatf("%s: half %0d of %h read by ctx %0d is %h, expected %h", what, half, addr, ctx, r.data, want),
        r.data === want);
    end
  endtask

  function automatic void stuck_report(string what, int errors_before, result_t gang_result, result_t load_result);
    $display("STUCK POINT %0d %s: %s, gang accepted %0d status %0d, load accepted %0d first status %0d final %0d",
      stuck_point, what, errors == errors_before ? "PASS" : "FAIL", gang_result.first_accept, gang_result.status,
      load_result.first_accept, load_result.first_status, load_result.status);
  endfunction

  // ONE POINT OF A GANG SWEEP
  // Context 0 holds a pair on a fresh line, and the tag word of its S or C copy may be
  // stuck from here on. Context 2 loads the line with its accept offset cycles from G,
  // the edge at which the gang command register loads. With the store port, the banks
  // and the L2 channel idle, G is one edge after the store port accepts the operation.
  task automatic stuck_round(input string name, input logic [1:0] op, input bit s_copy, input int offset);
    logic [43:0] x;
    int errors_before;
    int id_gang;
    int id_load;
    longint t0;
    longint since;
    string what;
    result_t rg;
    result_t rl;

    what = $sformatf("%s offset %0d", name, offset);
    errors_before = errors;
    x = stuck_address();
    stuck_pair(x, 2'd0, what);
    wait_quiet();
    stuck_point++;
    stuck_arm(0, x, 2'd0, s_copy);
    tick(4);

    since = epoch_start[0];
    t0 = cycle + 16;
    id_gang = post_gang(op, 2'd0, t0);
    id_load = post_load(PORT_LD0, x, 2'd2, 0, 0, t0 + 1 + offset);
    wait_done(id_gang, rg);
    wait_done(id_load, rl);
    wait_quiet();
    stuck_on[0] = 0;
    tick(4);

    expect_true($sformatf("%s: load accepted %0d cycles from G", what, rl.first_accept - rg.accept - 1),
      rl.first_accept - rg.accept - 1 == offset);
    if (op == OP_COMMIT) begin
      expect_commit(what, 2'd0, since, rg);
    end else begin
      expect_status(what, rg.status, ST_DONE);
    end
    stuck_owner_view(x, 2'd0, what);
    wait_quiet();
    stuck_report(what, errors_before, rg, rl);
  endtask

  task automatic test_stuck_sweep(input string name, input logic [1:0] op, input bit s_copy);
    for (int offset = STUCK_FIRST; offset <= STUCK_LAST; offset++) begin
      stuck_round(name, op, s_copy, offset);
    end
  endtask

  // TWO COMMITS IN CONSECUTIVE CYCLES
  // Contexts 0 and 1 hold pairs in neighbouring banks, each with its S word stuck, and
  // commit one cycle apart. Contexts 2 and 3 load the two lines on both ports.
  task automatic test_stuck_two();
    logic [43:0] x [2];
    int errors_before;
    int id_gang [2];
    int id_load [2];
    longint t0;
    longint since [2];
    string what;
    result_t rg [2];
    result_t rl [2];

    for (int offset = STUCK_FIRST; offset <= STUCK_LAST + 6; offset++) begin
      what = $sformatf("two commits offset %0d", offset);
      errors_before = errors;
      for (int c = 0; c < 2; c++) begin
        x[c] = stuck_address();
        stuck_pair(x[c], 2'(c), what);
      end
      wait_quiet();
      stuck_point++;
      for (int c = 0; c < 2; c++) begin
        stuck_arm(c, x[c], 2'(c), 1);
        since[c] = epoch_start[c];
      end
      tick(4);

      t0 = cycle + 16;
      for (int c = 0; c < 2; c++) begin
        id_gang[c] = post_gang(OP_COMMIT, 2'(c), t0 + c);
        id_load[c] = post_load(c, x[c], 2'(c + 2), 0, 0, t0 + 1 + offset);
      end
      for (int c = 0; c < 2; c++) begin
        wait_done(id_gang[c], rg[c]);
        wait_done(id_load[c], rl[c]);
      end
      wait_quiet();
      stuck_on[0] = 0;
      stuck_on[1] = 0;
      tick(4);

      expect_true($sformatf("%s: commits accepted %0d cycles apart", what, rg[1].accept - rg[0].accept),
        rg[1].accept - rg[0].accept == 1);
      for (int c = 0; c < 2; c++) begin
        expect_true($sformatf("%s: ld%0d accepted %0d cycles from G", what, c, rl[c].first_accept - rg[0].accept - 1),
          rl[c].first_accept - rg[0].accept - 1 == offset);
        expect_commit($sformatf("%s, ctx %0d", what, c), 2'(c), since[c], rg[c]);
        stuck_owner_view(x[c], 2'(c), what);
      end
      wait_quiet();
      $display("STUCK TWO offset %0d: ctx 1 commit accepted %0d status %0d, ld1 first status %0d",
        offset, rg[1].first_accept, rg[1].status, rl[1].first_status);
      stuck_report(what, errors_before, rg[0], rl[0]);
    end
  endtask

  // CORE RESET IN THE MIDDLE OF A POINT
  // The core is reset a chosen number of cycles after G, while the load's scrub and
  // invalidation may be running. The owner's load waits at ld1 through the reset and
  // must be accepted in the first cycle after it, which is two edges after rst_n rises.
  task automatic test_stuck_reset();
    logic [43:0] x;
    int errors_before;
    int id_gang;
    int id_load;
    int id_after;
    longint t0;
    longint released;
    string what;
    result_t rg;
    result_t rl;
    result_t ra;
    int offsets [2] = '{-8, -2};

    foreach (offsets[i]) begin
      for (int reset_at = 0; reset_at <= 16; reset_at += 4) begin
        what = $sformatf("core reset at G+%0d offset %0d", reset_at, offsets[i]);
        errors_before = errors;
        x = stuck_address();
        stuck_pair(x, 2'd0, what);
        wait_quiet();
        stuck_point++;
        stuck_arm(0, x, 2'd0, 1);
        tick(4);

        t0 = cycle + 16;
        id_gang = post_gang(OP_COMMIT, 2'd0, t0);
        id_load = post_load(PORT_LD0, x, 2'd2, 0, 0, t0 + 1 + offsets[i]);
        wait_cycle(t0 + 2 + reset_at);
        @(negedge clk);
        rst_n = 1'b0;
        id_after = post_load(PORT_LD1, x, 2'd0, 0, 0, 0);
        tick(4);
        @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
        wait_done(id_after, ra);
        wait_done(id_gang, rg);
        wait_done(id_load, rl);
        wait_quiet();
        wait_config();
        stuck_on[0] = 0;
        tick(4);

        expect_true($sformatf("%s: owner's load accepted %0d cycles after rst_n rose", what, ra.first_accept - released),
          ra.first_accept - released == 2);
        expect_status($sformatf("%s: owner's load", what), ra.status, ST_DONE);
        stuck_owner_view(x, 2'd0, what);
        wait_quiet();
        stuck_report(what, errors_before, rg, rl);
      end
    end
  endtask

  // VERSION CREATION BEHIND WHICH A COMMIT WAITS
  // Context 0 holds pairs on X0 and X1, whose S copies fill both c-ways of context 1 in
  // the set. Context 1's speculative store to Y, a Normal line in one of its s-ways of
  // that set, starts a version creation whose victim is one of those S lines, so the
  // victim ends context 0's pair and alerts it. Context 0's commit is accepted 0 to 8
  // cycles behind the store. The commit must fail, or be done with both lines intact.
  task automatic victim_gang_round(input int delay);
    logic [43:0] x [2];
    logic [43:0] y;
    logic [43:0] list [$];
    int bank;
    int set;
    int errors_before;
    int id_store;
    int id_gang;
    longint t0;
    longint since;
    string what;
    result_t rs;
    result_t rg;

    what = $sformatf("victim of a version creation, commit %0d cycles behind", delay);
    errors_before = errors;
    bank = delay % 8;
    set = 24 + delay / 8;
    for (int i = 0; i < 2; i++) begin
      x[i] = make_addr(bank, set, 2900 + 4 * delay + i, 0);
    end
    y = make_addr(bank, set, 2902 + 4 * delay, 0);
    for (int i = 0; i < 2; i++) begin
      stuck_pair(x[i], 2'd0, what);
    end
    list = '{y};
    warm(list, MESI_E);
    wait_quiet();

    since = epoch_start[0];
    t0 = cycle + 8;
    id_store = post_store(y, 2'd1, 1, random_data(), 32'hFFFF_FFFF, t0);
    id_gang = post_gang(OP_COMMIT, 2'd0, t0 + delay);
    wait_done(id_store, rs);
    wait_done(id_gang, rg);
    wait_quiet();
    expect_status($sformatf("%s: store", what), rs.status, ST_DONE);
    expect_commit(what, 2'd0, since, rg);
    for (int i = 0; i < 2; i++) begin
      stuck_owner_view(x[i], 2'd0, what);
    end
    stuck_point++;
    stuck_report(what, errors_before, rg, rs);
    gang(OP_RESTORE, 2'd1, rs);
    wait_quiet();
  endtask

  task automatic test_victim_gang();
    for (int delay = 0; delay <= 8; delay++) begin
      victim_gang_round(delay);
    end
  endtask

  // PROBE OF A NEIGHBOUR LINE AROUND A COMMIT
  // Context 0 holds a pair on X, and the tag word of its S or C copy may be stuck. The L2
  // sends a share probe of Y, a line of the same set that is not in the cache, timed as
  // the load of stuck_round. The probe reads every tag word of the set, so it meets the
  // word as a load would, and without the harness it is answered without hit.
  task automatic stuck_probe_round(input bit s_copy, input int offset);
    logic [43:0] x;
    logic [43:0] y;
    int errors_before;
    int id_gang;
    int id_probe;
    int count;
    longint t0;
    longint since;
    string what;
    result_t rg;
    result_t rp;
    probe_answer_t answer;

    what = $sformatf("probe, %s word offset %0d", s_copy ? "S" : "C", offset);
    errors_before = errors;
    x = stuck_address();
    y = x | (44'd1 << 43);
    stuck_pair(x, 2'd0, what);
    wait_quiet();
    stuck_point++;
    stuck_arm(0, x, 2'd0, s_copy);
    tick(4);

    since = epoch_start[0];
    t0 = cycle + 16;
    id_gang = post_gang(OP_COMMIT, 2'd0, t0);
    id_probe = post_probe(y, 1'b1, 0, t0 + 1 + offset);
    rp.first_accept = -1;
    count = 0;
    while (rp.first_accept < 0) begin
      @(posedge clk);
      if (probe_out.exists(line_of(y))) begin
        rp.first_accept = probe_out[line_of(y)][0].accept;
      end
      count++;
      if (count > 2000) begin
        give_up($sformatf("%s: probe never accepted", what));
      end
    end
    wait_probe(id_probe, answer);
    wait_done(id_gang, rg);
    wait_quiet();
    stuck_on[0] = 0;
    tick(4);

    rp.first_status = answer.error ? ST_ERROR : (answer.hit ? ST_DONE : ST_MISS);
    rp.status = rp.first_status;
    expect_true($sformatf("%s: probe of %h answered hit %0d error %0d", what, y, answer.hit, answer.error),
      !answer.hit && !answer.error);
    expect_commit(what, 2'd0, since, rg);
    stuck_owner_view(x, 2'd0, what);
    wait_quiet();
    stuck_report(what, errors_before, rg, rp);
  endtask

  task automatic test_stuck_probe();
    for (int s_copy = 1; s_copy >= 0; s_copy--) begin
      for (int offset = STUCK_FIRST; offset <= STUCK_LAST; offset++) begin
        stuck_probe_round(s_copy[0], offset);
      end
    end
  endtask

  // START-UP
  task automatic init_bench();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 2; p++) begin
      ld_req_valid[p] = 1'b0;
      ld_req_addr[p] = '0;
      ld_req_ctx[p] = '0;
      ld_req_spec[p] = 1'b0;
      ld_req_nsro[p] = 1'b0;
      ld_rsp_ready[p] = 1'b1;
      prev_ld_stall[p] = 0;
      prev_ld_payload[p] = '0;
    end
    st_req_valid = 1'b0;
    st_req_op = '0;
    st_req_addr = '0;
    st_req_ctx = '0;
    st_req_spec = 1'b0;
    st_req_data = '0;
    st_req_be = '0;
    st_rsp_ready = 1'b1;
    spec_alert_ready = 1'b1;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_state = '0;
    fill_data = '0;
    fill_beat = 1'b0;
    evict_ready = 1'b1;
    probe_req_valid = 1'b0;
    probe_req_addr = '0;
    probe_req_op = 1'b0;
    probe_rsp_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_waits_allowed = 0;

    for (int p = 0; p < 3; p++) begin
      send_q[p] = {};
      flight_q[p] = {};
    end
    next_id = 1;
    next_probe_id = 1;
    cycle = 0;
    engine_seeded = 0;
    checks_on = 0;
    reset_cycles = 0;
    errors = 0;
    responses_seen = 0;
    last_progress = 0;
    hit_latency_max = 0;
    hit_valid_edge_max = -1;
    gang_latency_max = -1;
    ld_valid_since[0] = 0;
    ld_valid_since[1] = 0;
    st_valid_since = 0;
    window_from = -1;
    window_to = -1;
    window_bytes = 0;
    fill_gap_force = -1;
    alert_enabled = 1;
    sig_enabled = 1;
    alert_check_strict = 1;
    for (int c = 0; c < 4; c++) begin
      last_alert[c] = -1;
      alerts_seen[c] = 0;
      st_ctx_busy[c] = 0;
      gang_pending[c] = 0;
      gang_sent[c] = 0;
    end
    reset_model();

    fill_active = 0;
    fill_next_beat = 0;
    fill_beat0_at = -1;
    for (int p = 0; p < 4; p++) begin
      accept_since[p] = 0;
    end
    fill_gap_left = 0;
    fill_line_data = '0;
    fill_cur.line = '0;
    fill_cur.state = MESI_E;
    fill_cur.gap = 0;
    fill_gap_max = 2;
    fill_idle_pct = 0;
    load_fill_state = -1;
    answer_mid = 0;
    answer_addr0 = '0;
    answer_hit0 = 0;
    answer_state0 = '0;
    answer_error0 = 0;
    answer_data0 = '0;
    probe_error_allowed = 0;
    evict_mid = 0;
    evict_addr0 = '0;
    evict_dirty0 = 0;
    evict_data0 = '0;
    evict_count = 0;
    prev_st_stall = 0;
    prev_st_payload = '0;
    prev_evict_stall = 0;
    prev_evict_payload = '0;
    prev_answer_stall = 0;
    prev_answer_payload = '0;
    prev_alert_stall = 0;
    prev_alert_payload = '0;

    req_idle_pct = 0;
    ld_rsp_ready_pct = 100;
    st_rsp_ready_pct = 100;
    evict_ready_pct = 100;
    probe_rsp_ready_pct = 100;
    alert_ready_pct = 100;
    evict_hold = 0;
    error_status_allowed = 0;
    rand_on = 0;
    rand_ld_pct = 0;
    rand_st_pct = 0;
    rand_spec_pct = 0;
    rand_probe_pct = 0;
    rand_gang_per_mille = 0;
    gang_inflight = 0;
  endtask

  // Watchdog: no run may go past this many core cycles
  initial begin
    #1;
    #(period_ns * 100000.0);
    give_up("watchdog expired");
  end

`ifdef BANK_PROBES
  // WAY SELECT PROBE
  // A lookup is a read of all eight tag macros for the request in stage 1, and its ways
  // are those whose word carries the request's tag. It is captured at the first edge
  // after which the select register holds some of its ways and no other. A one-hot value
  // cannot tell two reads of the same way apart, so a lookup is counted only when no
  // other read of its bank within the history touched its ways and the register did not
  // already hold one of them at its read. The block is built only with BANK_PROBES,
  // because the netlists have none of these names and the sign-off bench may not reach
  // inside the design.
  localparam int SELECT_WINDOW = 8;    // edges after the read in which a capture is sought
  localparam int SELECT_HISTORY = 16;  // edges over which reads of the same ways exclude each other

  typedef struct {
    longint     read_edge;
    logic [7:0] ways;
    bit         open;
    bit         counted;
  } lookup_t;

  longint way_select_edges_max = -1;
  int     way_select_lookups = 0;
  int     way_select_reads = 0;

  for (genvar k = 0; k < 8; k++) begin : g_select_probe
    lookup_t     recent [$];
    logic [7:0]  read_ways;
    bit          read_lookup;
    logic [29:0] read_tag;

    always @(negedge clk) begin
      logic [7:0]  held;
      logic [45:0] word;
      logic [7:0]  ways;
      bit          counted;

      held = dut.g_bank[k].u_bank.u_select.select_q;
      if (rst_n !== 1'b1) begin
        recent.delete();
        read_ways = '0;
        read_lookup = 0;
      end else begin
        // CAPTURE
        if (!$isunknown(held) && held != 8'b0) begin
          foreach (recent[i]) begin
            if (recent[i].open && (held & ~recent[i].ways) == 8'b0) begin
              recent[i].open = 0;
              if (recent[i].counted) begin
                way_select_lookups++;
                if (cycle - recent[i].read_edge > way_select_edges_max) begin
                  way_select_edges_max = cycle - recent[i].read_edge;
                end
              end
              break;
            end
          end
        end
        foreach (recent[i]) begin
          if (cycle - recent[i].read_edge >= SELECT_WINDOW) begin
            recent[i].open = 0;
          end
        end
        while (recent.size() > 0 && cycle - recent[0].read_edge >= SELECT_HISTORY) begin
          recent.delete(0);
        end

        // READ OF THIS EDGE
        // The macros now show the words that they read at this edge. The sequencer's reads
        // compare a tag that the probe does not follow, so they only exclude lookups.
        ways = read_ways;
        if (read_lookup) begin
          for (int w = 0; w < 8; w++) begin
            word = dut.g_bank[k].u_bank.tag_words[w];
            ways[w] = word[29:0] === read_tag && !$isunknown(word[31:30]) && word[31:30] != 2'b00;
          end
        end
        if (ways != 8'b0) begin
          counted = read_lookup && ($isunknown(held) || (held & ways) == 8'b0);
          foreach (recent[i]) begin
            if ((recent[i].ways & ways) != 8'b0) begin
              recent[i].counted = 0;
              counted = 0;
            end
          end
          recent.push_back('{read_edge: cycle, ways: ways, open: read_lookup, counted: counted});
          if (read_lookup) begin
            way_select_reads++;
          end
        end

        // READ AT THE NEXT EDGE
        read_ways = dut.g_bank[k].u_bank.tag_ce & ~dut.g_bank[k].u_bank.tag_we;
        if ($isunknown(read_ways)) begin
          read_ways = 8'hFF;
        end
        read_lookup = dut.g_bank[k].u_bank.tag_ce === 8'hFF && dut.g_bank[k].u_bank.tag_we === 8'h00
                      && dut.g_bank[k].u_bank.s1_valid === 1'b1
                      && dut.g_bank[k].u_bank.tag_addr === dut.g_bank[k].u_bank.s1_set;
        read_tag = dut.g_bank[k].u_bank.s1_tag;
      end
    end
  end
`endif

  initial begin
    init_bench();
    test_name = "basic";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    // Both resets from time zero; outputs are judged only after the reset has acted
    repeat (24) @(posedge clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_cycles = 0;
    checks_on = 1;
    last_progress = cycle;
    wait_core_ready();
    wait_config();

    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "version": test_version();
      "l2": test_l2();
      "ecc": test_ecc();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "random": test_random();
      "stage": test_stage();
      "stuck_commit": test_stuck_sweep("commit", OP_COMMIT, 1);
      "stuck_restore": test_stuck_sweep("restore", OP_RESTORE, 1);
      "stuck_clear": test_stuck_sweep("clear", OP_CLEAR, 1);
      "stuck_c_line": test_stuck_sweep("commit, C word", OP_COMMIT, 0);
      "stuck_two": test_stuck_two();
      "stuck_reset": test_stuck_reset();
      "victim_gang": test_victim_gang();
      "stuck_c_restore": test_stuck_sweep("restore, C word", OP_RESTORE, 0);
      "stuck_c_clear": test_stuck_sweep("clear, C word", OP_CLEAR, 0);
      "stuck_probe": test_stuck_probe();
      default: give_up($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    run_deferred_checks(1);
    for (int c = 0; c < 4; c++) begin
      if (alert_due[c] != 0) begin
        fail($sformatf("no alert for ctx %0d after the event of cycle %0d", c, alert_cause[c]));
      end
      if (failed_due[c] != 0) begin
        fail($sformatf("failed commit of ctx %0d without any alert to it", c));
      end
    end
    // Fixed latencies, as edges counted from the accept at the port
    if (hit_valid_edge_max >= 0) begin
      $display("FIGURE load_hit_latency_cycles %0d", hit_valid_edge_max);
    end
`ifdef BANK_PROBES
    // Way select, as edges from the tag read
    if (way_select_lookups > 0) begin
      $display("FIGURE way_select_edges %0d", way_select_edges_max);
    end
    $display("way select: %0d of %0d lookups with a matching tag counted", way_select_lookups, way_select_reads);
    if (way_select_lookups == 0 && hit_latency_max > 0) begin
      fail("loads hit, but no lookup was counted at the way select of a bank");
    end
`endif
    if (gang_latency_max >= 0) begin
      $display("FIGURE gang_latency_cycles %0d", gang_latency_max);
    end
    $display("%0d answers, %0d evictions, alerts to ctx 0 to 3: %0d %0d %0d %0d, %0d cycles",
      responses_seen, evict_count, alerts_seen[0], alerts_seen[1], alerts_seen[2], alerts_seen[3], cycle);
    finish_run();
  end

endmodule
