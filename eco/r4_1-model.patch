--- a/model/l1d_ref.py
+++ b/model/l1d_ref.py
@@ -322,7 +322,7 @@
             if worst == EccClass.UNCORRECTABLE:
                 self.status |= STATUS_UNCORR
                 self.err_addr = line_address(bank, set_index, self.read_tag(way))
-                self.drop_way(bank, set_index, number, write_back=False)
+                self.lose_way(bank, set_index, number)
             elif way.failed_once:
                 self.status |= STATUS_CORR
                 self.drop_way(bank, set_index, number, write_back=True)
@@ -407,6 +407,25 @@
                 return
         self.leave(bank, set_index, number, write_back)
 
+    def lose_way(self, bank, set_index, number):
+        # An uncorrectable word's tag can't be read, so the hardware can't find the lost
+        # way's partner: every pair of its owner in the set ends as a restore. Readers of
+        # the way are alerted, because the line leaves without a signature entry.
+        ways = self.banks[bank][set_index].ways
+        way = ways[number]
+        for ctx in range(self.spec_contexts):
+            if way.read[ctx]:
+                self.alert(ctx)
+        if way.version not in (Version.S, Version.C):
+            self.drop_way(bank, set_index, number, write_back=False)
+            return
+        owner = self.owner(number, way.version)
+        self.drop_way(bank, set_index, number, write_back=False)
+        for other in range(len(ways)):
+            version = ways[other].version
+            if version in (Version.S, Version.C) and self.owner(other, version) == owner:
+                self.end_pair(bank, set_index, other)
+
     # LOADS
     def load(self, address, ctx, spec=False, nsro=False):
         bank, set_index, half, tag = split_address(address)
--- a/tests/test_ref_model.py
+++ b/tests/test_ref_model.py
@@ -6,7 +6,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
 
 from l1d_ref import (  # noqa: E402
-    Cache, LoadStatus, Mesi, ProbeOp, StoreOp, StoreStatus, Version,
+    Cache, EccClass, LoadStatus, Mesi, ProbeOp, StoreOp, StoreStatus, Version,
     ID_VALUE, REG_CTRL, REG_CWAR, REG_ECC_INJECT, REG_ERR_ADDR_LO, REG_ID, REG_STATUS,
     REG_SWAR, STATUS_CORR, STATUS_UNCORR, line_address, signature_index, split_address,
     ways_of,
@@ -322,6 +322,129 @@
     assert cache.load(line, 0).status == LoadStatus.MISS
 
 
+
+UNCORR_INJECT = (1 << 14) | (41 << 8) | (1 << 6) | 43
+
+
+def uncorrectable_pair(cache, tag, ctx, s_word, set_index=3):
+    """A pair of ctx whose S or C copy alone holds an uncorrectable tag word."""
+    line = filled(cache, tag, seed=tag, set_index=set_index)
+    assert cache.store(line, ctx, half_data(1), spec=True) == StoreStatus.RETRY
+    # A restore leaves the line N in a c-way, a commit in an s-way, so the next creation
+    # writes the word of the S copy or of the C copy alone.
+    assert cache.gang(StoreOp.RESTORE if s_word else StoreOp.COMMIT, ctx) == StoreStatus.DONE
+    cache.apb_write(REG_ECC_INJECT, UNCORR_INJECT)
+    assert cache.store(line, ctx, half_data(2), spec=True) == StoreStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, 0)
+    bad = cache.way_of(line, Version.S if s_word else Version.C)
+    ways = cache.banks[2][set_index].ways
+    assert cache.ecc_class(ways[bad]) == EccClass.UNCORRECTABLE
+    assert cache.ecc_class(ways[cache.way_of(line, Version.C if s_word else Version.S)]) == EccClass.NONE
+    cache.take_alerts()
+    return line
+
+
+@pytest.mark.parametrize("ctx", range(4))
+@pytest.mark.parametrize("s_word", [True, False])
+def test_uncorrectable_version_alerts_owner(ctx, s_word):
+    cache = Cache()
+    line = uncorrectable_pair(cache, 0xE0, ctx, s_word)
+    assert cache.load(line, (ctx + 2) % 4).status == LoadStatus.ERROR
+    assert cache.take_alerts() == 1 << ctx
+    assert cache.apb_read(REG_STATUS)[0] & STATUS_UNCORR
+    assert cache.store_port(StoreOp.COMMIT, 0, ctx) == StoreStatus.FAILED
+    owner_view = cache.load(line, ctx)
+    if s_word:
+        assert owner_view.status == LoadStatus.HIT and owner_view.data == line_data(0xE0)[:32]
+    else:
+        assert owner_view.status == LoadStatus.MISS
+    assert cache.store_port(StoreOp.COMMIT, 0, ctx) == StoreStatus.DONE
+
+
+@pytest.mark.parametrize("op", [StoreOp.RESTORE, StoreOp.CLEAR])
+def test_uncorrectable_version_then_restore_or_clear(op):
+    cache = Cache()
+    line = uncorrectable_pair(cache, 0xE1, 1, True)
+    assert cache.load(line, 3).status == LoadStatus.ERROR
+    assert cache.take_alerts() == 0b0010
+    assert cache.gang(op, 1) == StoreStatus.DONE
+    assert cache.gang(StoreOp.COMMIT, 1) == StoreStatus.DONE
+
+
+@pytest.mark.parametrize("s_word", [True, False])
+def test_uncorrectable_version_with_alerts_disabled(s_word):
+    cache = Cache()
+    line = uncorrectable_pair(cache, 0xE2, 3, s_word)
+    cache.apb_write(REG_CTRL, 0x2)
+    assert cache.load(line, 0).status == LoadStatus.ERROR
+    assert cache.take_alerts() == 0
+    assert cache.gang(StoreOp.COMMIT, 3) == StoreStatus.FAILED
+
+
+def test_probe_meets_uncorrectable_version():
+    cache = Cache()
+    line = uncorrectable_pair(cache, 0xE3, 2, True)
+    cache.probe(address(0xE4), ProbeOp.INVALIDATE)
+    answer = cache.take_probe_answer()
+    assert answer.error and not answer.hit
+    assert cache.take_alerts() == 0b0100
+    assert cache.gang(StoreOp.COMMIT, 2) == StoreStatus.FAILED
+    assert cache.load(line, 2).status == LoadStatus.HIT
+
+
+def test_uncorrectable_versions_of_two_contexts():
+    cache = Cache()
+    first = uncorrectable_pair(cache, 0xE5, 1, True)
+    second = uncorrectable_pair(cache, 0xE6, 3, True, set_index=5)
+    assert cache.load(first, 0).status == LoadStatus.ERROR
+    assert cache.load(second, 0).status == LoadStatus.ERROR
+    assert cache.take_alerts() == 0b1010
+    clean = filled(cache, 0xE7, set_index=4)
+    assert cache.store(clean, 0, half_data(3), spec=True) == StoreStatus.RETRY
+    assert cache.gang(StoreOp.COMMIT, 1) == StoreStatus.FAILED
+    assert cache.gang(StoreOp.COMMIT, 3) == StoreStatus.FAILED
+    assert cache.gang(StoreOp.COMMIT, 0) == StoreStatus.DONE
+
+
+def test_uncorrectable_word_after_commit_is_lost_silently():
+    cache = Cache()
+    line = uncorrectable_pair(cache, 0xE8, 0, True)
+    assert cache.gang(StoreOp.COMMIT, 0) == StoreStatus.DONE
+    assert cache.load(line, 1).status == LoadStatus.ERROR
+    assert cache.take_alerts() == 0
+    assert cache.gang(StoreOp.COMMIT, 0) == StoreStatus.DONE
+
+def test_uncorrectable_version_ends_the_owners_other_pair():
+    cache = Cache()
+    line = filled(cache, 0xE9, seed=0xE9, set_index=3)
+    assert cache.store(line, 0, half_data(1), spec=True) == StoreStatus.RETRY
+    assert cache.gang(StoreOp.RESTORE, 0) == StoreStatus.DONE
+    other = filled(cache, 0xEA, seed=0xEA, set_index=3)
+    versioned(cache, other, 0, 4)
+    cache.apb_write(REG_ECC_INJECT, UNCORR_INJECT)
+    assert cache.store(line, 0, half_data(2), spec=True) == StoreStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, 0)
+    assert cache.way_of(other, Version.S) is not None
+    assert cache.load(line, 2).status == LoadStatus.ERROR
+    assert cache.way_of(other, Version.S) is None
+    assert cache.way_of(other, Version.C) is None
+    assert cache.load(other, 0).data == line_data(0xEA)[:32]
+    assert cache.gang(StoreOp.COMMIT, 0) == StoreStatus.FAILED
+
+
+def test_uncorrectable_word_alerts_readers():
+    cache = Cache()
+    line = filled(cache, 0xEB, seed=0xEB, set_index=6)
+    assert cache.load(line, 1, spec=True).status == LoadStatus.HIT
+    bank, set_index, _, tag = split_address(line)
+    way = cache.banks[bank][set_index].ways[cache.way_of(line, Version.N)]
+    way.flips = 0b11
+    cache.take_alerts()
+    assert cache.load(line, 2).status == LoadStatus.ERROR
+    assert cache.take_alerts() == 0b0010
+    assert cache.gang(StoreOp.COMMIT, 1) == StoreStatus.FAILED
+
+
 # REGISTERS AND RESETS
 def test_register_reset_values():
     cache = Cache()
