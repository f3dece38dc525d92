--- a/tb/dingo_l1d_tb.sv
+++ b/tb/dingo_l1d_tb.sv
@@ -3931,6 +3931,356 @@
     sweep_after_reset(7, 7);
   endtask
 
+  // UNCORRECTABLE WORDS UNDER VERSION PAIRS
+  // A version creation under a two-bit injection writes a bad tag word into exactly the
+  // copy it makes. A line that a restore has just left N sits in a c-way of its context,
+  // so the next creation writes only the S copy; after a commit it sits in an s-way, and
+  // the creation writes only the C copy.
+  localparam logic [31:0] UNCORR_INJECT = 32'h0000_4040 | (41 << 8) | 43;
+
+  int uncorr_index;
+
+  // Every case takes a set of its own, so each creation finds invalid ways.
+  function automatic logic [43:0] uncorr_address();
+    logic [43:0] a;
+    a = make_addr(uncorr_index % 8, 8 + (uncorr_index / 8) % 24, 3300 + uncorr_index, 0);
+    uncorr_index++;
+    return a;
+  endfunction
+
+  // The store is answered retry and not sent again, so the pair holds the committed data.
+  task automatic create_pair(input logic [43:0] addr, input logic [1:0] ctx, input string what);
+    req_t q;
+    result_t r;
+    q = blank_request(PORT_ST);
+    q.addr = addr;
+    q.ctx = ctx;
+    q.spec = 1;
+    q.data = random_data();
+    q.be = 32'hFFFF_FFFF;
+    q.auto_retry = 0;
+    q.auto_miss = 0;
+    post(q);
+    wait_done(q.id, r);
+    expect_status($sformatf("%s: speculative store of ctx %0d", what, ctx), r.status, ST_RETRY);
+  endtask
+
+  task automatic uncorr_pair(input logic [43:0] addr, input logic [1:0] ctx, input bit s_word, input string what);
+    logic [43:0] list [$];
+    result_t r;
+    list = '{addr};
+    warm(list, MESI_E);
+    create_pair(addr, ctx, $sformatf("%s, first pair", what));
+    wait_quiet();
+    gang(s_word ? OP_RESTORE : OP_COMMIT, ctx, r);
+    expect_status($sformatf("%s: gang operation ending the first pair", what), r.status, ST_DONE);
+    wait_quiet();
+    set_inject(UNCORR_INJECT);
+    create_pair(addr, ctx, $sformatf("%s, pair under injection", what));
+    set_inject(0);
+    wait_quiet();
+  endtask
+
+  // The load's answer is taken at edge 7 after its accept and the gang operation is
+  // accepted at edge 8. Its command register can then load no earlier than edge 9, five
+  // edges after the load's stage 3, so the bank must already be seen busy.
+  task automatic meet_then_gang(input logic [43:0] addr, input int port, input logic [1:0] reader,
+                                input logic [1:0] op, input logic [1:0] ctx, input string what,
+                                output result_t rl, output result_t rg);
+    req_t q;
+    int id_gang;
+    longint t0;
+    t0 = cycle + 8;
+    error_status_allowed = 1;
+    q = blank_request(port);
+    q.addr = addr;
+    q.ctx = reader;
+    q.auto_retry = 0;
+    q.auto_miss = 0;
+    q.not_before = t0;
+    post(q);
+    id_gang = post_gang(op, ctx, t0 + 1 + ANSWER_EDGE + 1);
+    wait_done(q.id, rl);
+    wait_done(id_gang, rg);
+    error_status_allowed = 0;
+    expect_status($sformatf("%s: load meeting the word", what), rl.status, ST_ERROR);
+    expect_true($sformatf("%s: gang operation accepted at cycle %0d, load answer taken at cycle %0d", what, rg.first_accept, rl.answered),
+      rg.first_accept == rl.answered + 1);
+  endtask
+
+  // Waits for the alerts of want and then checks that no other context was alerted.
+  task automatic expect_alerts(input longint since, input logic [3:0] want, input string what);
+    longint t0;
+    t0 = cycle;
+    while ((alert_mask_since(since) & want) != want && cycle - t0 < ALERT_WAIT) begin
+      @(posedge clk);
+    end
+    tick(20);
+    expect_true($sformatf("%s: alerts %b since cycle %0d, expected %b", what, alert_mask_since(since), since, want),
+      alert_mask_since(since) == want);
+  endtask
+
+  task automatic expect_uncorr(input string what);
+    wait_status_bit(0, what);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  // Loads both halves as ctx and checks the data. The first answer of half 0 must be a
+  // hit for hit_first = 1 and a miss for hit_first = 0; -1 takes either.
+  task automatic uncorr_view(input logic [43:0] addr, input logic [1:0] ctx, input int hit_first, input string what);
+    result_t r;
+    logic [255:0] want;
+    for (int half = 0; half < 2; half++) begin
+      want = model_view(addr | (44'(half) << 5), ctx, 0);
+      load(half, addr | (44'(half) << 5), ctx, 0, 0, r);
+      expect_status($sformatf("%s: load of half %0d by ctx %0d", what, half, ctx), r.status, ST_DONE);
+      expect_true($sformatf("%s: half %0d of %h read by ctx %0d is %h, expected %h", what, half, addr, ctx, r.data, want),
+        r.data === want);
+      if (half == 0 && hit_first >= 0) begin
+        expect_status($sformatf("%s: first answer to ctx %0d", what, ctx), r.first_status, hit_first ? ST_DONE : ST_MISS);
+      end
+    end
+  endtask
+
+  // COMMIT AFTER THE ERROR
+  // After a failed commit the C line is N when the S word was lost, and the line is
+  // absent when the C word was lost.
+  task automatic uncorr_commit(input logic [1:0] ctx, input bit s_word);
+    logic [43:0] x;
+    string what;
+    result_t rl;
+    result_t rg;
+    what = $sformatf("commit of ctx %0d after an uncorrectable %s word", ctx, s_word ? "S" : "C");
+    x = uncorr_address();
+    uncorr_pair(x, ctx, s_word, what);
+    meet_then_gang(x, PORT_LD0, ctx + 2, OP_COMMIT, ctx, what, rl, rg);
+    expect_status(what, rg.status, ST_FAILED);
+    expect_alerts(rl.first_accept, 4'b0001 << ctx, what);
+    uncorr_view(x, ctx, s_word, what);
+    expect_uncorr(what);
+  endtask
+
+  // RESTORE AND CLEAR AFTER THE ERROR
+  // Both are done and clear the flag, so a later commit with no new error is done. After
+  // a clear the line may be present or absent, because the error may already have turned
+  // the C line N when it ended the pair, so only its data is judged.
+  task automatic uncorr_end(input logic [1:0] ctx, input logic [1:0] op);
+    logic [43:0] x;
+    logic [43:0] y;
+    string what;
+    result_t rl;
+    result_t rg;
+    what = $sformatf("%s of ctx %0d after an uncorrectable S word", op == OP_RESTORE ? "restore" : "clear", ctx);
+    x = uncorr_address();
+    uncorr_pair(x, ctx, 1, what);
+    meet_then_gang(x, PORT_LD1, ctx + 1, op, ctx, what, rl, rg);
+    expect_status(what, rg.status, ST_DONE);
+    expect_alerts(rl.first_accept, 4'b0001 << ctx, what);
+    uncorr_view(x, ctx, op == OP_RESTORE ? 1 : -1, what);
+    expect_uncorr(what);
+
+    y = uncorr_address();
+    stuck_pair(y, ctx, what);
+    gang(OP_COMMIT, ctx, rg);
+    expect_status($sformatf("%s: later commit", what), rg.status, ST_DONE);
+    uncorr_view(y, ctx + 3, 1, $sformatf("%s, after the later commit", what));
+  endtask
+
+  // PROBE MEETING THE WORD
+  // The probe asks for another line of the set, so only the bad word can alert ctx.
+  task automatic uncorr_probe(input logic [1:0] ctx);
+    logic [43:0] x;
+    logic [43:0] other;
+    string what;
+    int pid;
+    longint since;
+    probe_answer_t ans;
+    result_t rg;
+    what = $sformatf("probe beside the uncorrectable S word of ctx %0d", ctx);
+    x = uncorr_address();
+    other = x ^ (44'd1 << 20);
+    uncorr_pair(x, ctx, 1, what);
+    since = cycle;
+    probe_error_allowed = 1;
+    pid = post_probe(other, 1'b0, 0, 0);
+    wait_probe(pid, ans);
+    probe_error_allowed = 0;
+    expect_true($sformatf("%s: answered hit %0d error %0d", what, ans.hit, ans.error), ans.error && !ans.hit);
+    expect_alerts(since, 4'b0001 << ctx, what);
+    gang(OP_COMMIT, ctx, rg);
+    expect_status($sformatf("%s: next commit", what), rg.status, ST_FAILED);
+    uncorr_view(x, ctx, 1, what);
+    expect_uncorr(what);
+  endtask
+
+  // TWO CONTEXTS COMMITTING IN CONSECUTIVE CYCLES
+  // Both lines are met on the two load ports in one cycle. With both words bad both
+  // commits fail; with only the first bad the second context's commit is done.
+  task automatic uncorr_two(input logic [1:0] ctx0, input logic [1:0] ctx1, input bit both);
+    logic [43:0] x [2];
+    logic [43:0] list [$];
+    int ids [2];
+    int id_gang [2];
+    longint t0;
+    string what;
+    req_t q;
+    result_t rl [2];
+    result_t rg [2];
+    logic [1:0] ctx [2];
+    ctx[0] = ctx0;
+    ctx[1] = ctx1;
+    what = $sformatf("commits of ctx %0d and %0d, %s", ctx0, ctx1, both ? "both words bad" : "first word bad");
+    for (int c = 0; c < 2; c++) begin
+      x[c] = uncorr_address();
+      if (c == 0 || both) begin
+        uncorr_pair(x[c], ctx[c], 1, what);
+      end else begin
+        list = '{x[c]};
+        warm(list, MESI_E);
+        create_pair(x[c], ctx[c], what);
+      end
+    end
+    wait_quiet();
+
+    t0 = cycle + 8;
+    error_status_allowed = 1;
+    for (int c = 0; c < 2; c++) begin
+      q = blank_request(c);
+      q.addr = x[c] | (44'(c) << 5);
+      q.ctx = ctx[c] ^ 2'd2;
+      q.auto_retry = 0;
+      q.auto_miss = 0;
+      q.not_before = t0;
+      post(q);
+      ids[c] = q.id;
+    end
+    for (int c = 0; c < 2; c++) begin
+      id_gang[c] = post_gang(OP_COMMIT, ctx[c], t0 + 1 + ANSWER_EDGE + 1 + c);
+    end
+    for (int c = 0; c < 2; c++) begin
+      wait_done(ids[c], rl[c]);
+      wait_done(id_gang[c], rg[c]);
+    end
+    error_status_allowed = 0;
+
+    expect_true($sformatf("%s: commits accepted %0d cycles apart", what, rg[1].first_accept - rg[0].first_accept),
+      rg[1].first_accept - rg[0].first_accept == 1);
+    for (int c = 0; c < 2; c++) begin
+      expect_true($sformatf("%s: ld%0d accepted at %0d, commit of ctx %0d at %0d", what, c, rl[c].first_accept, ctx[c], rg[c].first_accept),
+        rl[c].first_accept == rl[0].first_accept && rg[c].first_accept > rl[c].answered);
+      expect_status($sformatf("%s: load of ld%0d", what, c), rl[c].status, (c == 0 || both) ? ST_ERROR : ST_DONE);
+      expect_status($sformatf("%s: commit of ctx %0d", what, ctx[c]), rg[c].status, (c == 0 || both) ? ST_FAILED : ST_DONE);
+    end
+    expect_alerts(rl[0].first_accept, (4'b0001 << ctx0) | (both ? 4'b0001 << ctx1 : 4'b0000), what);
+    for (int c = 0; c < 2; c++) begin
+      uncorr_view(x[c], ctx[c], 1, what);
+    end
+    expect_uncorr(what);
+  endtask
+
+  // ALERTS DISABLED
+  // The flag is still set, and nothing reaches spec_, also once ALERT_EN is set again.
+  task automatic uncorr_quiet(input logic [1:0] ctx, input bit s_word);
+    logic [43:0] x;
+    string what;
+    result_t rl;
+    result_t rg;
+    what = $sformatf("commit of ctx %0d after an uncorrectable %s word, ALERT_EN = 0", ctx, s_word ? "S" : "C");
+    x = uncorr_address();
+    uncorr_pair(x, ctx, s_word, what);
+    set_ctrl(32'h0000_0002);
+    meet_then_gang(x, PORT_LD0, ctx + 1, OP_COMMIT, ctx, what, rl, rg);
+    expect_status(what, rg.status, ST_FAILED);
+    tick(ALERT_WAIT);
+    set_ctrl(32'h0000_0003);
+    tick(40);
+    expect_true($sformatf("%s: alerts %b", what, alert_mask_since(rl.first_accept)), alert_mask_since(rl.first_accept) == 0);
+    uncorr_view(x, ctx, s_word, what);
+    expect_uncorr(what);
+  endtask
+
+  // CORE RESET IN THE ERROR'S SEQUENCE
+  // The reset is asserted 3 to 11 cycles after the load's accept, between the load's
+  // stage 3 and the cycle in which the cases without a reset see the alert. A load of the
+  // owner waits through the reset, is accepted in the first cycle after it and misses. No
+  // alert follows, and the owner's commit is then done, because the reset cleared its flag.
+  task automatic uncorr_reset(input int delay);
+    logic [43:0] x;
+    string what;
+    req_t q;
+    int id_load;
+    int id_after;
+    longint t0;
+    longint released;
+    result_t rl;
+    result_t ra;
+    result_t rg;
+    what = $sformatf("core reset %0d cycles after the load meeting the word", delay);
+    x = uncorr_address();
+    uncorr_pair(x, 2'd0, 1, what);
+
+    t0 = cycle + 8;
+    error_status_allowed = 1;
+    q = blank_request(PORT_LD0);
+    q.addr = x;
+    q.ctx = 2'd2;
+    q.auto_retry = 0;
+    q.auto_miss = 0;
+    q.not_before = t0;
+    post(q);
+    id_load = q.id;
+    wait_cycle(t0 + 1 + delay);
+    @(negedge clk);
+    rst_n = 1'b0;
+    q = blank_request(PORT_LD1);
+    q.addr = x;
+    q.ctx = 2'd0;
+    q.auto_retry = 0;
+    q.auto_miss = 0;
+    post(q);
+    id_after = q.id;
+    tick(4);
+    @(negedge clk);
+    rst_n = 1'b1;
+    released = cycle;
+    wait_done(id_after, ra);
+    wait_done(id_load, rl);
+    wait_quiet();
+    wait_config();
+    error_status_allowed = 0;
+
+    expect_true($sformatf("%s: load meeting the word answered %0d", what, rl.status), rl.status == ST_ERROR || rl.status == ST_MISS);
+    expect_true($sformatf("%s: owner's load accepted %0d cycles after rst_n rose", what, ra.first_accept - released),
+      ra.first_accept - released == 2);
+    expect_status($sformatf("%s: owner's load", what), ra.status, ST_MISS);
+    tick(ALERT_WAIT);
+    expect_true($sformatf("%s: alerts %b", what, alert_mask_since(t0)), alert_mask_since(t0) == 0);
+    gang(OP_COMMIT, 2'd0, rg);
+    expect_status($sformatf("%s: commit after the reset", what), rg.status, ST_DONE);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  task automatic test_uncorr();
+    uncorr_index = 0;
+    for (int c = 0; c < 4; c++) begin
+      uncorr_commit(2'(c), 1);
+    end
+    uncorr_commit(2'd1, 0);
+    uncorr_commit(2'd2, 0);
+    uncorr_end(2'd1, OP_RESTORE);
+    uncorr_end(2'd3, OP_CLEAR);
+    uncorr_probe(2'd2);
+    uncorr_two(2'd1, 2'd3, 1);
+    uncorr_two(2'd0, 2'd2, 0);
+    uncorr_quiet(2'd3, 1);
+    uncorr_quiet(2'd0, 0);
+    for (int delay = 3; delay <= 11; delay += 2) begin
+      uncorr_reset(delay);
+    end
+  endtask
+
   // DIRTY FLOPS OF EVERY WAY
   // Each set is filled with one clean line first and seven dirty lines after it, and the
   // share probes then read the clean line first and the dirty lines after. Every probe
@@ -5846,6 +6196,7 @@
       "version": test_version();
       "l2": test_l2();
       "ecc": test_ecc();
+      "uncorr": test_uncorr();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "apb": test_apb();
