--- a/model/l1d_ref.py
+++ b/model/l1d_ref.py
@@ -137,20 +137,23 @@
     read: list = field(default_factory=lambda: [False] * SPEC_CONTEXTS)
     data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
     flips: int = 0             # tag word bits that differ from the written word
-    failed_once: bool = False
 
     def valid(self):
         return self.version != Version.I and self.mesi != Mesi.I
 
     def copy(self):
         return Way(self.version, self.tag, self.mesi, self.dirty, list(self.read),
-                   bytearray(self.data), self.flips, self.failed_once)
+                   bytearray(self.data), self.flips)
 
 
 @dataclass
 class CacheSet:
     ways: list = field(default_factory=lambda: [Way() for _ in range(NUM_WAYS)])
     plru: int = 0              # tree bits, node 0 the root, children of n at 2n+1 and 2n+2
+    retired: list = field(default_factory=lambda: [False] * NUM_WAYS)
+
+    def usable(self, ways=range(NUM_WAYS)):
+        return [way for way in ways if not self.retired[way]]
 
 
 class PseudoLru:
@@ -323,15 +326,27 @@
                 self.status |= STATUS_UNCORR
                 self.err_addr = line_address(bank, set_index, self.read_tag(way))
                 self.lose_way(bank, set_index, number)
-            elif way.failed_once:
-                self.status |= STATUS_CORR
-                self.drop_way(bank, set_index, number, write_back=True)
             else:
                 self.status |= STATUS_CORR
-                way.failed_once = True
-                self.tag_write(way)
+                self.scrub(bank, set_index, number)
         return worst
 
+    def scrub(self, bank, set_index, number):
+        # The word is written back corrected and read again in the same sequence. A word
+        # that still fails is stuck: its line leaves as a victim of its way with the tag the
+        # sequencer wrote, and the way is retired until the next core reset.
+        cache_set = self.banks[bank][set_index]
+        way = cache_set.ways[number]
+        self.tag_write(way)
+        read_back = self.ecc_class(way)
+        if read_back == EccClass.NONE:
+            return
+        if read_back == EccClass.UNCORRECTABLE:
+            self.status |= STATUS_UNCORR
+            self.err_addr = line_address(bank, set_index, self.read_tag(way))
+        self.drop_way(bank, set_index, number, write_back=True)
+        cache_set.retired[number] = True
+
     # LOOKUP
     def lookup(self, bank, set_index, tag, ctx, nsro):
         matches = []
@@ -466,7 +481,8 @@
             if way.mesi == Mesi.S:
                 return StoreStatus.MISS
             if spec:
-                self.create_version(bank, set_index, number, ctx)
+                if not self.create_version(bank, set_index, number, ctx):
+                    return StoreStatus.ERROR
                 return StoreStatus.RETRY
         elif way.version == Version.S:
             if not spec:
@@ -494,34 +510,38 @@
 
     # VERSION CREATION
     def create_version(self, bank, set_index, number, ctx):
+        # Returns False, with nothing changed, when every way of a kind that the copy needs
+        # is retired in the set.
         cache_set = self.banks[bank][set_index]
-        # The store that started the sequence is a conflict for the line's other readers.
-        self.alert_readers(bank, set_index, number, ctx)
         c_ways = ways_of(self.cwar_core, ctx)
         s_ways = ways_of(self.swar_core, ctx)
         if number in c_ways:
-            targets = [(PseudoLru.victim(cache_set, s_ways), Version.S)]
+            kinds = [(s_ways, Version.S)]
             original = Version.C
         elif number in s_ways:
-            targets = [(PseudoLru.victim(cache_set, c_ways), Version.C)]
+            kinds = [(c_ways, Version.C)]
             original = Version.S
         else:
-            targets = [(PseudoLru.victim(cache_set, c_ways), Version.C),
-                       (PseudoLru.victim(cache_set, s_ways), Version.S)]
+            kinds = [(c_ways, Version.C), (s_ways, Version.S)]
             original = None
+        if any(not cache_set.usable(ways) for ways, _ in kinds):
+            return False
+        # The store that started the sequence is a conflict for the line's other readers.
+        self.alert_readers(bank, set_index, number, ctx)
+        targets = [(PseudoLru.victim(cache_set, cache_set.usable(ways)), version) for ways, version in kinds]
         source = cache_set.ways[number].copy()
         for target, version in targets:
             self.take_victim(bank, set_index, target)
             copy = source.copy()
             copy.version = version
             self.tag_write(copy)
-            copy.failed_once = False
             cache_set.ways[target] = copy
             PseudoLru.touch(cache_set, target)
         if original is None:
             cache_set.ways[number] = Way()
         else:
             cache_set.ways[number].version = original
+        return True
 
     # FILLS
     def fill(self, address, state, data):
@@ -540,14 +560,18 @@
         if present:
             return
 
-        invalid = [number for number, way in enumerate(cache_set.ways) if not way.valid()]
-        normal = [number for number, way in enumerate(cache_set.ways) if way.version == Version.N]
+        # A set whose every way is retired drops the fill, and the line stays in the L2.
+        usable = cache_set.usable()
+        if not usable:
+            return
+        invalid = [number for number in usable if not cache_set.ways[number].valid()]
+        normal = [number for number in usable if cache_set.ways[number].version == Version.N]
         if invalid:
             number = invalid[0]
         elif normal:
             number = PseudoLru.victim(cache_set, normal)
         else:
-            number = PseudoLru.victim(cache_set, range(NUM_WAYS))
+            number = PseudoLru.victim(cache_set, usable)
         self.take_victim(bank, set_index, number)
         way = Way(Version.N, tag, mesi, state == Mesi.M, [False] * SPEC_CONTEXTS, bytearray(data))
         self.tag_write(way)
--- a/tests/test_ref_model.py
+++ b/tests/test_ref_model.py
@@ -445,6 +445,130 @@
     assert cache.gang(StoreOp.COMMIT, 1) == StoreStatus.FAILED
 
 
+# SCRUB READ-BACK AND RETIRED WAYS
+SCRUB_ONE = (1 << 6) | 34
+SCRUB_TWO = (1 << 14) | (39 << 8) | (1 << 6) | 34
+HELD_BIT = (1 << 6) | 40
+
+
+def retired(cache, line):
+    bank, set_index, _, _ = split_address(line)
+    return [number for number, flag in enumerate(cache.banks[bank][set_index].retired) if flag]
+
+
+def test_scrub_read_back_uncorrectable_writes_back_dirty_line():
+    cache = Cache()
+    cache.apb_write(REG_ECC_INJECT, SCRUB_ONE)
+    line = filled(cache, 0xF0, state=Mesi.M, seed=0xF0)
+    cache.apb_write(REG_ECC_INJECT, SCRUB_TWO)
+    assert cache.load(line, 0).status == LoadStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, 0)
+    assert cache.apb_read(REG_STATUS)[0] & STATUS_UNCORR
+    assert cache.apb_read(REG_ERR_ADDR_LO)[0] == line & 0xFFFFFFC0
+    eviction = cache.take_eviction()
+    assert eviction.address == line and eviction.dirty and eviction.data == line_data(0xF0)
+    assert cache.load(line, 0).status == LoadStatus.MISS
+    assert retired(cache, line) == [0]
+
+
+def test_scrub_read_back_uncorrectable_ends_pair_and_writes_back():
+    cache = Cache()
+    line = filled(cache, 0xF1, seed=0xF1)
+    assert cache.store(line, 1, half_data(0x51)) == StoreStatus.DONE
+    cache.apb_write(REG_ECC_INJECT, SCRUB_ONE)
+    assert cache.store(line, 2, half_data(0x52), spec=True) == StoreStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, SCRUB_TWO)
+    cache.take_alerts()
+    assert cache.load(address(0xF2), 3).status == LoadStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, 0)
+    assert cache.take_alerts() == 0b0100
+    eviction = cache.take_eviction()
+    assert eviction.address == line and eviction.dirty and eviction.data[:32] == half_data(0x51)
+    assert cache.apb_read(REG_STATUS)[0] & STATUS_UNCORR
+    assert cache.apb_read(REG_ERR_ADDR_LO)[0] == line & 0xFFFFFFC0
+    assert cache.store(line, 2, half_data(0x53), spec=True) == StoreStatus.MISS
+    assert cache.gang(StoreOp.COMMIT, 2) == StoreStatus.FAILED
+
+
+def test_scrub_read_back_failing_s_word_keeps_the_c_line():
+    cache = Cache()
+    line = filled(cache, 0xF3, seed=0xF3)
+    assert cache.store(line, 1, half_data(0x71)) == StoreStatus.DONE
+    cache.apb_write(REG_ECC_INJECT, SCRUB_ONE)
+    assert cache.store(line, 0, half_data(0x70), spec=True) == StoreStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, SCRUB_TWO)
+    cache.take_alerts()
+    assert cache.load(address(0xF4), 3).status == LoadStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, 0)
+    assert cache.take_alerts() == 0b0001
+    assert not cache.evictions
+    assert cache.way_of(line, Version.N) == 0
+    assert cache.load(line, 1).data == half_data(0x71)
+    assert cache.gang(StoreOp.COMMIT, 0) == StoreStatus.FAILED
+
+
+def test_stuck_word_retires_its_way():
+    cache = Cache()
+    first = filled(cache, 0xF5, seed=0xF5, set_index=9)
+    filled(cache, 0xF6, set_index=9)
+    cache.apb_write(REG_ECC_INJECT, HELD_BIT)
+    stuck = filled(cache, 0xF7, set_index=9)
+    assert cache.load(stuck, 0).status == LoadStatus.RETRY
+    cache.apb_write(REG_ECC_INJECT, 0)
+    eviction = cache.take_eviction()
+    assert eviction.address == stuck and not eviction.dirty
+    assert retired(cache, stuck) == [2]
+    for tag in range(0xF8, 0xFD):
+        filled(cache, tag, set_index=9)
+    bank, set_index, _, _ = split_address(stuck)
+    ways = cache.banks[bank][set_index].ways
+    assert [way.version for way in ways] == [Version.N] * 2 + [Version.I] + [Version.N] * 5
+    # ctx 0's creation from its c-way 0 takes s-way 3
+    assert cache.store(first, 0, half_data(1), spec=True) == StoreStatus.RETRY
+    assert cache.way_of(first, Version.S) == 3
+    assert cache.store(first, 0, half_data(1), spec=True) == StoreStatus.DONE
+    filled(cache, 0xFD, set_index=9)
+    assert ways[2].version == Version.I
+    cache.reset_core()
+    assert retired(cache, stuck) == []
+
+
+def test_retired_ways_are_never_chosen():
+    cache = Cache()
+    line = filled(cache, 0xFE, seed=0xFE, set_index=11)
+    bank, set_index, _, _ = split_address(line)
+    cache_set = cache.banks[bank][set_index]
+    cache_set.retired[2] = cache_set.retired[3] = True
+    assert cache.store(line, 0, half_data(2), spec=True) == StoreStatus.ERROR
+    assert [way.version for way in cache_set.ways] == [Version.N] + [Version.I] * 7
+    assert cache.take_alerts() == 0
+    cache_set.retired = [True] * 8
+    cache_set.retired[0] = False
+    other = filled(cache, 0xFF, set_index=11)
+    assert cache.take_eviction().address == line
+    assert cache.way_of(other, Version.N) == 0
+    cache_set.retired[0] = True
+    cache.take_alerts()
+    assert cache.load(filled(cache, 0x100, set_index=11), 0).status == LoadStatus.MISS
+
+
+def test_passed_scrub_is_not_remembered():
+    cache = Cache()
+    cache.apb_write(REG_ECC_INJECT, HELD_BIT)
+    line = filled(cache, 0x101, set_index=13)
+    cache.apb_write(REG_ECC_INJECT, 0)
+    assert cache.load(line, 0).status == LoadStatus.RETRY
+    assert cache.load(line, 0).status == LoadStatus.HIT
+    cache.apb_write(REG_ECC_INJECT, HELD_BIT)
+    cache.probe(line, ProbeOp.SHARE)
+    assert cache.take_probe_answer().hit
+    cache.apb_write(REG_ECC_INJECT, 0)
+    assert cache.load(line, 1).status == LoadStatus.RETRY
+    assert cache.load(line, 1).status == LoadStatus.HIT
+    assert not cache.evictions
+    assert retired(cache, line) == []
+
+
 # REGISTERS AND RESETS
 def test_register_reset_values():
     cache = Cache()
