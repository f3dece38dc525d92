--- a/tb/dingo_l1d_tb.sv
+++ b/tb/dingo_l1d_tb.sv
@@ -4018,6 +4018,9 @@
     test_retired_s_ways();
     start_case("scrub_two_sets");
     test_scrub_two_sets();
+    clean_core_reset();
+    start_case("partner_tag");
+    test_partner_tag();
   endtask
 
   // UNCORRECTABLE WORDS UNDER VERSION PAIRS
@@ -7132,6 +7135,239 @@
     end
   endtask
 
+  // TAG COMPARES OF THE SEQUENCER
+  // A stored tag with a correctable error is not its line's tag. Where the sequencer
+  // looks up a victim's partner, or the probed line after an uncorrectable word of the
+  // set was invalidated, a flipped bit must neither hide the line nor pass for another
+  // one. Each case fills a set that is empty since the reset, so the fills take ways 0,
+  // 4, 2 and 6 in that order.
+  localparam logic [31:0] TAG_BIT_INJECT = 32'h0000_0040 | 20;
+
+  function automatic logic [43:0] compare_line(int bank, int set, int k);
+    return make_addr(bank, set, 32'h02E4_0000 + (set << 8) + k, 0);
+  endfunction
+
+  // The line whose tag differs in bit 20 alone (PA[34])
+  function automatic logic [43:0] tag_bit_twin(logic [43:0] a);
+    return a ^ (44'd1 << 34);
+  endfunction
+
+  // Without the harness the two cases below are plain traffic and prove nothing, so they
+  // stop at once.
+  task automatic need_harness(input string what);
+    if (!$test$plusargs("stuck_bit")) begin
+      give_up($sformatf("%s: the case runs only under the fault harness (tb/fault/stuck_tag.sv)", what));
+    end
+  endtask
+
+  // STUCK PAIR MEMBER WITH A FLIPPED PARTNER
+  // The line lies outside the context's ways, so its creation under the injection writes
+  // both copies with tag bit 20 flipped. The store sent again meets both words and one of
+  // them is scrubbed with the bit flipped again, so it reads back bad and its line leaves.
+  // Which of the two is scrubbed first is not specified. The line is dirty, so the copy
+  // that left is told by the eviction port: the C copy is written back and the S copy
+  // leaves without one. The partner must end as a restore in either case.
+  task automatic partner_round(input int bank, input int set, input logic [1:0] ctx, input bit behind_filler,
+                               output bit c_stuck);
+    logic [43:0] x;
+    logic [43:0] none [$];
+    string what;
+    longint since;
+    int evictions;
+    int sends;
+    result_t r;
+    result_t rg;
+
+    what = $sformatf("pair of ctx %0d", ctx);
+    x = compare_line(bank, set, 1);
+    if (behind_filler) begin
+      fill_line(compare_line(bank, set, 0), MESI_E);
+    end
+    fill_line(x, MESI_M);
+    wait_quiet();
+
+    since = cycle;
+    evictions = evict_count;
+    set_inject(TAG_BIT_INJECT);
+    single_store(x, ctx, 1, r);
+    expect_status($sformatf("%s: speculative store making the pair", what), r.status, ST_RETRY);
+    expect_left(since, evictions, none, $sformatf("%s: creation into invalid ways", what));
+
+    since = cycle;
+    evictions = evict_count;
+    single_store(x, ctx, 1, r);
+    expect_status($sformatf("%s: store meeting both copies", what), r.status, ST_RETRY);
+    expect_alerts(since, 4'(1) << ctx, what);
+    tick(200);
+    wait_quiet();
+    set_inject(0);
+    c_stuck = evicted_since(x, since);
+    expect_true($sformatf("%s: %0d line(s) left the cache after the stuck word", what, evict_count - evictions),
+      evict_count - evictions == (c_stuck ? 1 : 0));
+    if (c_stuck) begin
+      expect_true($sformatf("%s: the stuck C copy left clean", what), evict_seen_dirty[line_of(x)]);
+    end
+
+    // S to I leaves the owner no copy, and C to N leaves a plain line
+    if (c_stuck) begin
+      single_store(x, ctx, 1, r);
+      expect_status($sformatf("%s: speculative store of ctx %0d after the stuck C copy left", what, ctx), r.status, ST_MISS);
+    end else begin
+      sends = 0;
+      do begin
+        single_load(PORT_LD1, x, 2'd0, r);
+        sends++;
+      end while (r.status == ST_RETRY && sends < 3);
+      expect_true($sformatf("%s: load of ctx 0 after the stuck S copy left: status %0d conflict %0d, expected a hit without conflict",
+        what, r.status, r.conflict), r.status == ST_DONE && r.conflict === 1'b0);
+    end
+
+    gang(OP_COMMIT, ctx, rg);
+    expect_status($sformatf("%s: commit of ctx %0d after the alert", what, ctx), rg.status, ST_FAILED);
+    uncorr_view(x, 2'd0, c_stuck ? 0 : 1, what);
+    wait_status_bit(1, what);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  // Context 2's pair is made from way 0 into its c-way 4 or 5 and its s-way 6 or 7.
+  // Context 3's s-ways 0 and 1 come first in fill order, so a filler takes way 0 and the
+  // line way 4, and the S copy goes to way 1 below the C copy in way 6 or 7. In every bank
+  // the two rounds must meet a stuck C copy and a stuck S copy.
+  task automatic test_partner_tag();
+    bit c_stuck [2];
+    for (int bank = 0; bank < 8; bank++) begin
+      partner_round(bank, 12, 2'd2, 0, c_stuck[0]);
+      partner_round(bank, 13, 2'd3, 1, c_stuck[1]);
+      expect_true($sformatf("partner tags in bank %0d: both rounds ended with a stuck %s copy", bank, c_stuck[0] ? "C" : "S"),
+        c_stuck[0] != c_stuck[1]);
+    end
+  endtask
+
+  // FALSE PARTNER
+  // X lies in context 2's s-way 6 and its twin in c-way 4, so each creation writes one
+  // copy: X's C copy in way 5, clean, then the twin's S copy in way 7 under the injection,
+  // whose stored tag is then X's. The harness then holds bit 45 of X's C word, which the
+  // store sent again meets and the scrub can't mend. X's pair must end as a restore of
+  // way 6 alone, and the twin's S copy must stay.
+  task automatic test_false_partner();
+    logic [43:0] x;
+    logic [43:0] twin;
+    logic [43:0] none [$];
+    string what;
+    longint since;
+    int evictions;
+    int sends;
+    result_t r;
+    result_t rg;
+
+    what = "false partner";
+    need_harness(what);
+    x = compare_line(2, 14, 3);
+    twin = tag_bit_twin(x);
+    fill_line(compare_line(2, 14, 0), MESI_E);
+    fill_line(twin, MESI_E);
+    fill_line(compare_line(2, 14, 2), MESI_E);
+    fill_line(x, MESI_M);
+    wait_quiet();
+
+    since = cycle;
+    evictions = evict_count;
+    single_store(x, 2'd2, 1, r);
+    expect_status($sformatf("%s: speculative store of ctx 2 making X's pair", what), r.status, ST_RETRY);
+    set_inject(TAG_BIT_INJECT);
+    single_store(twin, 2'd2, 1, r);
+    expect_status($sformatf("%s: speculative store of ctx 2 making the twin's pair", what), r.status, ST_RETRY);
+    set_inject(0);
+    expect_left(since, evictions, none, $sformatf("%s: creations into invalid ways", what));
+
+    stuck_point++;
+    stuck_arm(0, x, 2'd2, 0);
+    tick(4);
+    since = cycle;
+    evictions = evict_count;
+    single_store(x, 2'd2, 1, r);
+    expect_status($sformatf("%s: store meeting X's stuck C copy", what), r.status, ST_RETRY);
+    expect_alerts(since, 4'b0100, what);
+    tick(200);
+    wait_quiet();
+    stuck_on[0] = 0;
+    tick(4);
+    expect_written_back(x, since, what);
+    expect_true($sformatf("%s: %0d line(s) left the cache after the stuck word, expected 1", what, evict_count - evictions),
+      evict_count - evictions == 1);
+
+    // The twin's S word still holds the flipped bit, so its first load is retried for the
+    // scrub.
+    sends = 0;
+    do begin
+      single_load(PORT_LD1, twin, 2'd2, r);
+      sends++;
+    end while (r.status == ST_RETRY && sends < 3);
+    expect_status($sformatf("%s: load of the twin by ctx 2", what), r.status, ST_DONE);
+    if (r.status == ST_DONE) begin
+      expect_true($sformatf("%s: twin read by ctx 2 is %h, expected %h", what, r.data, model_view(twin, 2'd2, 0)),
+        r.data === model_view(twin, 2'd2, 0));
+    end
+    single_load(PORT_LD0, x, 2'd2, r);
+    expect_status($sformatf("%s: load of X by ctx 2 after its pair ended", what), r.status, ST_MISS);
+
+    gang(OP_COMMIT, 2'd2, rg);
+    expect_status($sformatf("%s: commit of ctx 2 after the alert", what), rg.status, ST_FAILED);
+    uncorr_view(twin, 2'd0, 1, what);
+    wait_status_bit(1, what);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
+  // PROBE AFTER AN UNCORRECTABLE WORD
+  // Y in way 0 is filled clean and X in way 4 with tag bit 20 flipped. The harness then
+  // holds two bits of Y's word, and an invalidate probe of X meets both words. Y's way is
+  // invalidated first, and the probe must then find X by its corrected tag.
+  task automatic test_probe_corrected();
+    logic [43:0] x;
+    logic [43:0] y;
+    string what;
+    longint since;
+    int pid;
+    probe_answer_t ans;
+    result_t r;
+
+    what = "probe beside an uncorrectable word";
+    need_harness(what);
+    y = compare_line(3, 15, 0);
+    x = compare_line(3, 15, 1);
+    fill_line(y, MESI_E);
+    fill_with_injection(x, TAG_BIT_INJECT, MESI_E);
+    set_inject(0);
+    wait_quiet();
+
+    stuck_point++;
+    stuck_line[0] = y;
+    stuck_ways[0] = 8'hFF;
+    stuck_on[0] = 1;
+    tick(4);
+    since = cycle;
+    probe_error_allowed = 1;
+    pid = post_probe(x, 1'b0, 1, 0);
+    wait_probe(pid, ans);
+    wait_quiet();
+    stuck_on[0] = 0;
+    tick(4);
+    probe_error_allowed = 0;
+    expect_true($sformatf("%s: invalidate probe of X answered hit %0d state %0d error %0d, expected hit 1 state %0d error 1",
+      what, ans.hit, ans.state, ans.error, MESI_E), ans.hit && ans.state == MESI_E && ans.error);
+
+    single_load(PORT_LD0, x, 2'd1, r);
+    expect_status($sformatf("%s: load of X after the probe", what), r.status, ST_MISS);
+    single_load(PORT_LD1, y, 2'd1, r);
+    expect_status($sformatf("%s: load of Y after the probe", what), r.status, ST_MISS);
+    expect_alerts(since, 4'b0000, what);
+    wait_status_bit(0, what);
+    tick(400);
+    apb_write(REG_STATUS, 32'h0000_0003);
+  endtask
+
   // START-UP
   task automatic init_bench();
     rst_n = 1'b0;
@@ -7411,6 +7647,9 @@
       "retired_set": test_retired_set();
       "retired_s_ways": test_retired_s_ways();
       "scrub_two_sets": test_scrub_two_sets();
+      "partner_tag": test_partner_tag();
+      "false_partner": test_false_partner();
+      "probe_corrected": test_probe_corrected();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "apb": test_apb();
