--- a/tb/dingo_l1d_tb.sv
+++ b/tb/dingo_l1d_tb.sv
@@ -4282,6 +4282,446 @@
     end
   endtask
 
+  // TAG WORD CASES
+  // Each case takes sets of its own in a run of its own, so that no earlier scrub or line
+  // of the set is involved.
+  int scrub_index;
+
+  function automatic logic [43:0] scrub_address();
+    logic [43:0] a;
+    a = make_addr(scrub_index % 8, 4 + (scrub_index / 8) % 24, 3500 + 16 * scrub_index, 0);
+    scrub_index++;
+    return a;
+  endfunction
+
+  function automatic logic [43:0] same_set(logic [43:0] a, int k);
+    logic [43:0] b;
+    b = a;
+    b[43:14] = a[43:14] + 30'(k);
+    return b;
+  endfunction
+
+  task automatic store_both_halves(input logic [43:0] addr, input logic [1:0] ctx, input bit spec, input string what);
+    result_t r;
+    for (int half = 0; half < 2; half++) begin
+      store(addr | (44'(half) << 5), ctx, spec, random_data(), 32'hFFFF_FFFF, r);
+      expect_status($sformatf("%s: store of half %0d by ctx %0d", what, half, ctx), r.status, ST_DONE);
+    end
+  endtask
+
+  task automatic expect_written_back(input logic [43:0] addr, input longint since, input string what);
+    logic [37:0] line;
+    line = line_of(addr);
+    while (!(evict_seen_at.exists(line) && evict_seen_at[line] >= since) && cycle - since < 1000) begin
+      @(posedge clk);
+    end
+    expect_true($sformatf("%s: line %h not written back", what, addr),
+      evict_seen_at.exists(line) && evict_seen_at[line] >= since && evict_seen_dirty[line]);
+  endtask
+
+  function automatic bit evicted_since(logic [43:0] addr, longint since);
+    return evict_seen_at.exists(line_of(addr)) && evict_seen_at[line_of(addr)] >= since;
+  endfunction
+
+  task automatic expect_err_addr(input logic [43:0] addr, input string what);
+    wait_status_bit(0, what);
+    apb_expect(REG_ERR_LO, {addr[31:6], 6'd0}, 32'hFFFF_FFC0, $sformatf("%s: ERR_ADDR_LO", what));
+    apb_expect(REG_ERR_HI, {20'd0, addr[43:32]}, 32'h0000_0FFF, $sformatf("%s: ERR_ADDR_HI", what));
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  // DIRTY LINE UNDER A PAIR WITH AN UNCORRECTABLE WORD
+  // Context 1's done store leaves the cache with the only copy of the line's data. Context
+  // 0 makes a pair under a two-bit injection, which writes the bad word into the copy it
+  // makes, and sends its store again, which meets the word. With the S word bad the C copy
+  // keeps the committed data and ends as N. With the C word bad the committed data is lost
+  // with the error, and the S copy must end too, so that the commit cannot make it N.
+  localparam logic [31:0] PAIR_INJECT = 32'h0000_4040 | (37 << 8) | 33;
+
+  task automatic uncorr_dirty_round(input bit s_word);
+    logic [43:0] x;
+    logic [43:0] list [$];
+    logic [511:0] kept;
+    string what;
+    longint since;
+    int pid;
+    probe_answer_t ans;
+    snap_t s;
+    result_t r;
+    result_t rg;
+
+    what = $sformatf("dirty line, uncorrectable %s word of ctx 0", s_word ? "S" : "C");
+    x = scrub_address();
+    list = '{x};
+    warm(list, MESI_E);
+    store_both_halves(x, 2'd1, 0, what);
+    if (!s_word) begin
+      // A committed pair leaves the line N in an s-way, so the next creation writes the C copy
+      store_both_halves(x, 2'd0, 1, what);
+      gang(OP_COMMIT, 2'd0, rg);
+      expect_status($sformatf("%s: first commit", what), rg.status, ST_DONE);
+    end
+    wait_quiet();
+
+    set_inject(PAIR_INJECT);
+    single_store(x, 2'd0, 1, r);
+    expect_status($sformatf("%s: speculative store making the pair", what), r.status, ST_RETRY);
+    set_inject(0);
+    since = cycle;
+    error_status_allowed = 1;
+    single_store(x, 2'd0, 1, r);
+    error_status_allowed = 0;
+    expect_status($sformatf("%s: speculative store sent again", what), r.status, ST_ERROR);
+    if (!s_word) begin
+      s = current_snap(line_of(x));
+      s.committed = l2mem_get(line_of(x));
+      s.owner = -1;
+      s.maybe = '0;
+      s.stamp = cycle;
+      s.gang_end = 0;
+      push_snap(line_of(x), s);
+    end
+    gang(OP_COMMIT, 2'd0, rg);
+    expect_status($sformatf("%s: commit of ctx 0 after the error", what), rg.status, ST_FAILED);
+    expect_alerts(since, 4'b0001, what);
+
+    if (s_word) begin
+      kept = current_snap(line_of(x)).committed;
+      for (int half = 0; half < 2; half++) begin
+        single_load(half, x | (44'(half) << 5), 2'd1, r);
+        expect_status($sformatf("%s: load of half %0d by ctx 1", what, half), r.status, ST_DONE);
+        expect_true($sformatf("%s: half %0d read by ctx 1 is %h, expected %h", what, half, r.data, kept[half*256 +: 256]),
+          r.data === kept[half*256 +: 256]);
+      end
+      pid = post_probe(x, 1'b0, 0, 0);
+      wait_probe(pid, ans);
+      expect_true($sformatf("%s: invalidate probe answered hit %0d state %0d", what, ans.hit, ans.state),
+        ans.hit && ans.state == MESI_M);
+      expect_true($sformatf("%s: invalidate probe carries %h, expected %h", what, ans.data, kept), ans.data === kept);
+      expect_true($sformatf("%s: the L2 holds %h after the probe, expected %h", what, l2mem_get(line_of(x)), kept),
+        l2mem_get(line_of(x)) === kept);
+    end else begin
+      uncorr_view(x, 2'd0, 0, what);
+    end
+    expect_uncorr(what);
+  endtask
+
+  task automatic test_uncorr_dirty();
+    uncorr_dirty_round(1);
+    uncorr_dirty_round(0);
+  endtask
+
+  // SCRUB READ BACK UNCORRECTABLE
+  // A word scrubbed while ECC_INJECT names two bits reads back uncorrectable. The
+  // sequencer wrote the corrected tag and the data macro is intact, so the line leaves as
+  // a victim in that way would: a pair ends as a restore and alerts its context, and a
+  // dirty line is written back. Both bits lie outside the tag, so ERR_ADDR names the line.
+  localparam logic [31:0] SCRUB_ONE = 32'h0000_0040 | 34;
+  localparam logic [31:0] SCRUB_TWO = 32'h0000_4040 | (39 << 8) | 34;
+
+  // Context 1 makes the line dirty in way 0, outside context 2's ways, so that context
+  // 2's creation writes a C and an S copy, each with one flipped bit. A load of another
+  // line of the set then meets both words before the store is sent again. A fill would
+  // write its own word under the two-bit injection.
+  task automatic scrub_uncorr_pair();
+    logic [43:0] x;
+    logic [43:0] list [$];
+    string what;
+    longint since;
+    result_t r;
+    result_t rg;
+
+    what = "pair of ctx 2 scrubbed under two flipped bits";
+    x = scrub_address();
+    list = '{x};
+    warm(list, MESI_E);
+    store_both_halves(x, 2'd1, 0, what);
+    wait_quiet();
+    set_inject(SCRUB_ONE);
+    single_store(x, 2'd2, 1, r);
+    expect_status($sformatf("%s: speculative store of ctx 2", what), r.status, ST_RETRY);
+    set_inject(SCRUB_TWO);
+    since = cycle;
+    single_load(PORT_LD1, same_set(x, 1), 2'd3, r);
+    expect_status($sformatf("%s: load of another line of the set", what), r.status, ST_RETRY);
+    set_inject(0);
+    expect_written_back(x, since, what);
+
+    error_status_allowed = 1;
+    single_store(x, 2'd2, 1, r);
+    error_status_allowed = 0;
+    expect_status($sformatf("%s: speculative store of ctx 2 sent again", what), r.status, ST_MISS);
+    gang(OP_COMMIT, 2'd2, rg);
+    expect_status($sformatf("%s: commit of ctx 2", what), rg.status, ST_FAILED);
+    expect_alerts(since, 4'b0100, what);
+    uncorr_view(x, 2'd1, 0, what);
+    expect_err_addr(x, what);
+  endtask
+
+  // A dirty N line alone, its word written with one flipped bit by a fill in M.
+  task automatic scrub_uncorr_line();
+    logic [43:0] x;
+    string what;
+    longint since;
+    result_t r;
+
+    what = "dirty N line scrubbed under two flipped bits";
+    x = scrub_address();
+    fill_with_injection(x, SCRUB_ONE, MESI_M);
+    set_inject(SCRUB_TWO);
+    since = cycle;
+    single_load(PORT_LD0, x, 2'd0, r);
+    expect_status($sformatf("%s: first load", what), r.status, ST_RETRY);
+    set_inject(0);
+    expect_written_back(x, since, what);
+    single_load(PORT_LD1, x, 2'd1, r);
+    expect_status($sformatf("%s: load after the scrub", what), r.status, ST_MISS);
+    uncorr_view(x, 2'd1, 0, what);
+    expect_err_addr(x, what);
+  endtask
+
+  task automatic test_scrub_uncorr();
+    scrub_uncorr_pair();
+    scrub_uncorr_line();
+  endtask
+
+  // A SECOND CORRECTABLE ERROR IN A SCRUBBED WAY
+  // A scrub whose read-back passes ends the matter. A later single error in the same way,
+  // in another line or in the same one, is scrubbed again, and the load sent again hits.
+  localparam logic [31:0] AGAIN_INJECT = 32'h0000_0040 | 40;
+
+  task automatic scrub_first(input logic [43:0] x, input string what);
+    result_t r;
+    fill_with_injection(x, AGAIN_INJECT, MESI_E);
+    set_inject(0);
+    single_load(PORT_LD0, x, 2'd0, r);
+    expect_status($sformatf("%s: first load of the first line", what), r.status, ST_RETRY);
+    single_load(PORT_LD0, x, 2'd0, r);
+    expect_status($sformatf("%s: first line after its scrub", what), r.status, ST_DONE);
+  endtask
+
+  task automatic again_load(input logic [43:0] y, input longint since, input string what);
+    result_t r;
+    single_load(PORT_LD1, y, 2'd1, r);
+    expect_status($sformatf("%s: load meeting the second error", what), r.status, ST_RETRY);
+    single_load(PORT_LD1, y, 2'd1, r);
+    expect_status($sformatf("%s: load sent again after the second scrub", what), r.status, ST_DONE);
+    expect_true($sformatf("%s: line %h left the cache", what, y), !evicted_since(y, since));
+  endtask
+
+  // The other seven ways are filled after the first line, and an invalidate probe then
+  // leaves its way the only invalid one, so the next fill takes it.
+  task automatic scrub_again_other();
+    logic [43:0] x;
+    logic [43:0] y;
+    logic [43:0] list [$];
+    string what;
+    longint since;
+    int pid;
+    probe_answer_t ans;
+
+    what = "second error in another line of a scrubbed way";
+    x = scrub_address();
+    scrub_first(x, what);
+    for (int k = 1; k < 8; k++) begin
+      list.push_back(same_set(x, k));
+    end
+    warm(list, MESI_E);
+    wait_quiet();
+    pid = post_probe(x, 1'b0, 0, 0);
+    wait_probe(pid, ans);
+    expect_true($sformatf("%s: invalidate probe of the first line answered hit %0d", what, ans.hit), ans.hit);
+    y = same_set(x, 8);
+    since = cycle;
+    fill_with_injection(y, AGAIN_INJECT, MESI_E);
+    set_inject(0);
+    again_load(y, since, what);
+  endtask
+
+  // A share probe under the injection writes the word of the same line again.
+  task automatic scrub_again_same();
+    logic [43:0] x;
+    string what;
+    longint since;
+    int pid;
+    probe_answer_t ans;
+
+    what = "second error in the same line";
+    x = scrub_address();
+    scrub_first(x, what);
+    set_inject(AGAIN_INJECT);
+    since = cycle;
+    pid = post_probe(x, 1'b1, 1, 0);
+    wait_probe(pid, ans);
+    expect_true($sformatf("%s: share probe answered hit %0d", what, ans.hit), ans.hit);
+    set_inject(0);
+    again_load(x, since, what);
+  endtask
+
+  // A pair member in a way scrubbed before. Z is the third line filled into the empty set,
+  // which the replacement tree puts in way 2, an s-way of context 0. Once the set is full
+  // and Z is probed out, way 2 is its only invalid way, so context 0's creation puts the S
+  // copy there under the injection and no line leaves. The copy's error must then be
+  // scrubbed with no alert, and the commit must be done.
+  task automatic scrub_again_pair();
+    logic [43:0] x;
+    logic [43:0] z;
+    logic [43:0] list [$];
+    string what;
+    longint since;
+    int pid;
+    int evictions_before;
+    probe_answer_t ans;
+    result_t r;
+    result_t rg;
+
+    what = "second error in an S copy made in a scrubbed way";
+    x = scrub_address();
+    z = same_set(x, 2);
+    for (int k = 0; k < 2; k++) begin
+      list = '{same_set(x, k)};
+      warm(list, MESI_E);
+    end
+    scrub_first(z, what);
+    for (int k = 3; k < 8; k++) begin
+      list = '{same_set(x, k)};
+      warm(list, MESI_E);
+    end
+    wait_quiet();
+    pid = post_probe(z, 1'b0, 0, 0);
+    wait_probe(pid, ans);
+    expect_true($sformatf("%s: invalidate probe of the scrubbed line answered hit %0d", what, ans.hit), ans.hit);
+
+    since = cycle;
+    evictions_before = evict_count;
+    set_inject(AGAIN_INJECT);
+    single_store(x, 2'd0, 1, r);
+    expect_status($sformatf("%s: speculative store of ctx 0", what), r.status, ST_RETRY);
+    set_inject(0);
+    expect_true($sformatf("%s: the creation did not take the invalid way, %0d line(s) left", what, evict_count - evictions_before),
+      evict_count == evictions_before);
+    single_store(x, 2'd0, 1, r);
+    expect_status($sformatf("%s: store sent again, meeting the S copy's error", what), r.status, ST_RETRY);
+    store_both_halves(x, 2'd0, 1, what);
+    gang(OP_COMMIT, 2'd0, rg);
+    expect_status($sformatf("%s: commit of ctx 0", what), rg.status, ST_DONE);
+    expect_true($sformatf("%s: alerts %b since the creation", what, alert_mask_since(since)), alert_mask_since(since) == 0);
+    stuck_owner_view(x, 2'd0, what);
+  endtask
+
+  task automatic test_scrub_again();
+    scrub_again_other();
+    scrub_again_same();
+    scrub_again_pair();
+  endtask
+
+  // A FLIPPED TAG BIT THAT MAKES ANOTHER LINE'S TAG
+  // Line X is filled with tag bit 5 flipped, so its stored tag is that of line Y in the
+  // same set. A load of Y then meets a correctable error while two ways hold its tag. It
+  // is retried, and once the word is scrubbed each line hits with its own data.
+  task automatic alias_round(input int index);
+    logic [43:0] x;
+    logic [43:0] y;
+    logic [43:0] list [$];
+    string what;
+    result_t r;
+
+    what = $sformatf("flipped tag bit aliasing another line, bank %0d", index);
+    x = make_addr(index, 7, 30'h0ABC_0000 + 64 * index, 0);
+    y = x | (44'd1 << (14 + 5));
+    list = '{y};
+    warm(list, MESI_E);
+    fill_with_injection(x, 32'h0000_0040 | 5, MESI_E);
+    set_inject(0);
+    single_load(PORT_LD0, y, 2'd1, r);
+    expect_status($sformatf("%s: first load of Y", what), r.status, ST_RETRY);
+    for (int half = 0; half < 2; half++) begin
+      single_load(half, y | (44'(half) << 5), 2'd1, r);
+      expect_status($sformatf("%s: load of half %0d of Y after the scrub", what, half), r.status, ST_DONE);
+      single_load(1 - half, x | (44'(half) << 5), 2'd2, r);
+      expect_status($sformatf("%s: load of half %0d of X after the scrub", what, half), r.status, ST_DONE);
+    end
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  task automatic test_select_alias();
+    for (int index = 0; index < 2; index++) begin
+      alias_round(index);
+    end
+  endtask
+
+  // A TAG WORD HELD WRONG IN ONE WAY
+  // A fault harness outside this bench holds one read bit of word 9 of way 2's tag macro
+  // in bank 0 from the start. The first access of the set that meets a line in that way
+  // throws the line out, and every later access of the set must complete within a few
+  // sends. Without the harness these runs are ordinary traffic and must pass as well.
+  localparam int HELD_SENDS = 6;  // sends within which an access of the set must complete
+
+  task automatic held_set_fill(output logic [43:0] lines [$]);
+    lines.delete();
+    for (int t = 0; t < 8; t++) begin
+      lines.push_back(make_addr(0, 9, 2800 + t, 0));
+      fill_line(lines[t], MESI_E);
+    end
+    wait_quiet();
+  endtask
+
+  // The first line filled into the empty set sits in a c-way of context 0, so each
+  // creation makes an S copy in one of its s-ways, 2 and 3.
+  task automatic test_held_way_store();
+    logic [43:0] lines [$];
+    string answers;
+    int sends;
+    result_t r;
+    result_t rg;
+
+    held_set_fill(lines);
+    answers = "";
+    sends = 0;
+    do begin
+      single_store(lines[0], 2'd0, 1, r);
+      sends++;
+      answers = {answers, $sformatf(" %0d", r.status)};
+    end while (r.status == ST_RETRY && sends < HELD_SENDS);
+    $display("HELD WAY speculative store of ctx 0: %0d sends, answers%s", sends, answers);
+    expect_true($sformatf("held word: speculative store of ctx 0 still answered retry after %0d sends (answers%s)", sends, answers),
+      r.status != ST_RETRY);
+    if (r.status == ST_RETRY) begin
+      return;
+    end
+    expect_status("held word: speculative store of ctx 0", r.status, ST_DONE);
+    gang(OP_COMMIT, 2'd0, rg);
+    expect_true($sformatf("held word: commit of ctx 0 answered %0d", rg.status), rg.status == ST_DONE || rg.status == ST_FAILED);
+    wait_quiet();
+    stuck_owner_view(lines[0], 2'd0, "held word, after the commit");
+  endtask
+
+  task automatic test_held_way_load();
+    logic [43:0] lines [$];
+    logic [43:0] z;
+    string answers;
+    int sends;
+    result_t r;
+
+    held_set_fill(lines);
+    z = make_addr(0, 9, 2808, 0);
+    answers = "";
+    sends = 0;
+    do begin
+      single_load(PORT_LD1, z, 2'd1, r);
+      sends++;
+      answers = {answers, $sformatf(" %0d", r.status)};
+      if (r.status == ST_MISS) begin
+        fill_line(z, MESI_E);
+      end
+    end while (r.status != ST_DONE && sends < HELD_SENDS);
+    $display("HELD WAY load of a new line: %0d sends, answers%s", sends, answers);
+    expect_true($sformatf("held word: load of a new line of the set not answered hit after %0d sends (answers%s)", sends, answers),
+      r.status == ST_DONE);
+  endtask
+
   // DIRTY FLOPS OF EVERY WAY
   // Each set is filled with one clean line first and seven dirty lines after it, and the
   // share probes then read the clean line first and the dirty lines after. Every probe
@@ -6394,6 +6834,12 @@
       "ecc": test_ecc();
       "uncorr": test_uncorr();
       "reset_loads": test_reset_loads();
+      "uncorr_dirty": test_uncorr_dirty();
+      "scrub_uncorr": test_scrub_uncorr();
+      "scrub_again": test_scrub_again();
+      "select_alias": test_select_alias();
+      "held_way_store": test_held_way_store();
+      "held_way_load": test_held_way_load();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "apb": test_apb();
