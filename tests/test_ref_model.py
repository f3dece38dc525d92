import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from l1d_ref import (  # noqa: E402
    Cache, LoadStatus, Mesi, ProbeOp, StoreOp, StoreStatus, Version,
    ID_VALUE, REG_CTRL, REG_CWAR, REG_ECC_INJECT, REG_ERR_ADDR_LO, REG_ID, REG_STATUS,
    REG_SWAR, STATUS_CORR, STATUS_UNCORR, line_address, signature_index, split_address,
    ways_of,
)

FULL = (1 << 32) - 1


def address(tag, set_index=3, bank=2, half=0):
    return line_address(bank, set_index, tag) | (half << 5)


def line_data(seed):
    return bytes((seed + byte) & 0xFF for byte in range(64))


def half_data(value):
    return bytes([value]) * 32


def filled(cache, tag, state=Mesi.E, seed=0, **where):
    cache.fill(address(tag, **where), state, line_data(seed))
    return address(tag, **where)


def versioned(cache, line, ctx, value):
    assert cache.store(line, ctx, half_data(value), spec=True) == StoreStatus.RETRY
    assert cache.store(line, ctx, half_data(value), spec=True) == StoreStatus.DONE


# ADDRESS AND ALLOCATION
def test_address_fields():
    pa = (0x2ABCDEF1 << 14) | (17 << 9) | (5 << 6) | (1 << 5) | 0x1F
    assert split_address(pa) == (5, 17, 1, 0x2ABCDEF1)


def test_signature_hash():
    pa = (0b101 << 41) | (0x55 << 34) | (0x0F << 27) | (0x70 << 20) | (0x01 << 13) | (0x3C << 6)
    assert signature_index(pa) == 0x3C ^ 0x01 ^ 0x70 ^ 0x0F ^ 0x55 ^ 0b101


def test_reset_allocation_is_table_one_b():
    expected = {0: ([0, 1], [2, 3]), 1: ([2, 3], [4, 5]), 2: ([4, 5], [6, 7]), 3: ([6, 7], [0, 1])}
    cache = Cache()
    for ctx, (c_ways, s_ways) in expected.items():
        assert ways_of(cache.cwar_core, ctx) == c_ways
        assert ways_of(cache.swar_core, ctx) == s_ways


# LOADS, STORES AND FILLS
def test_fill_then_hit_and_miss():
    cache = Cache()
    line = filled(cache, 0x123, seed=7)
    assert cache.load(address(0x124), 0).status == LoadStatus.MISS
    upper = cache.load(line | 32, 1)
    assert upper.status == LoadStatus.HIT
    assert upper.data == line_data(7)[32:]


def test_store_needs_exclusive_line():
    cache = Cache()
    shared = filled(cache, 0x10, state=Mesi.S)
    assert cache.store(shared, 0, half_data(1)) == StoreStatus.MISS
    exclusive = filled(cache, 0x11)
    assert cache.store(exclusive, 0, half_data(9), be=0x3) == StoreStatus.DONE
    data = cache.load(exclusive, 2).data
    assert data[:2] == bytes([9, 9]) and data[2:] == line_data(0)[2:32]


# TABLE III AND THE LOOKUP TABLE
def test_version_creation_from_c_way():
    cache = Cache()
    line = filled(cache, 0x20, seed=1)
    assert cache.way_of(line, Version.N) == 0     # first invalid way is a c-way of context 0
    versioned(cache, line, 0, 0xAA)
    assert cache.way_of(line, Version.C) == 0
    assert cache.way_of(line, Version.S) in (2, 3)
    assert cache.load(line, 0).data == half_data(0xAA)
    other = cache.load(line, 1)
    assert other.data == line_data(1)[:32] and other.conflict
    nonspec = cache.load(line, 0, nsro=True)
    assert nonspec.data == line_data(1)[:32] and not nonspec.conflict


@pytest.mark.parametrize("op, expected_data, c_after, s_after", [
    (StoreOp.COMMIT, half_data(0xAA), Version.I, Version.N),
    (StoreOp.RESTORE, line_data(1)[:32], Version.N, Version.I),
    (StoreOp.CLEAR, None, Version.I, Version.I),
])
def test_gang_transitions(op, expected_data, c_after, s_after):
    cache = Cache()
    line = filled(cache, 0x20, seed=1)
    versioned(cache, line, 0, 0xAA)
    c_way = cache.way_of(line, Version.C)
    s_way = cache.way_of(line, Version.S)
    assert cache.gang(op, 0) == StoreStatus.DONE
    assert cache.version_of(line, c_way) == c_after
    assert cache.version_of(line, s_way) == s_after
    for ctx in range(4):
        response = cache.load(line, ctx)
        if expected_data is None:
            assert response.status == LoadStatus.MISS
        else:
            assert response.status == LoadStatus.HIT and response.data == expected_data


def test_clear_keeps_dirty_clean_version():
    cache = Cache()
    line = filled(cache, 0x21, state=Mesi.M, seed=3)
    versioned(cache, line, 0, 0x55)
    assert cache.gang(StoreOp.CLEAR, 0) == StoreStatus.DONE
    assert cache.way_of(line, Version.N) is not None
    assert cache.load(line, 1).data == line_data(3)[:32]


def test_speculative_store_on_other_versions():
    cache = Cache()
    line = filled(cache, 0x22)
    versioned(cache, line, 0, 1)
    assert cache.store(line, 1, half_data(2), spec=True) == StoreStatus.CONFLICT
    assert cache.store(line, 0, half_data(2), spec=False) == StoreStatus.CONFLICT
    assert cache.store(line, 2, half_data(2), spec=False) == StoreStatus.CONFLICT


def test_foreign_way_copied_to_both_kinds():
    cache = Cache()
    for tag in range(5):
        filled(cache, 0x30 + tag)
    line = address(0x34)
    assert cache.way_of(line, Version.N) == 4     # outside context 0's ways
    versioned(cache, line, 0, 0x77)
    assert cache.way_of(line, Version.N) is None
    assert cache.way_of(line, Version.C) in (0, 1)
    assert cache.way_of(line, Version.S) in (2, 3)
    for ctx in range(4):
        assert cache.load(line, ctx).status == LoadStatus.HIT
    cache.gang(StoreOp.RESTORE, 0)
    for ctx in range(4):
        assert cache.load(line, ctx).data == line_data(0)[:32]


# ALERTS, CONFLICT FLAG AND SIGNATURES
def test_store_alerts_readers():
    cache = Cache()
    line = filled(cache, 0x40)
    assert cache.load(line, 1, spec=True).status == LoadStatus.HIT
    assert cache.store(line, 2, half_data(5)) == StoreStatus.DONE
    assert cache.take_alerts() == 0b0010
    assert cache.store_port(StoreOp.COMMIT, 0, 1) == StoreStatus.FAILED


def test_version_creation_alerts_readers():
    cache = Cache()
    line = filled(cache, 0x41)
    cache.load(line, 1, spec=True)
    assert cache.store(line, 0, half_data(5), spec=True) == StoreStatus.RETRY
    assert cache.take_alerts() == 0b0010


def test_resource_conflict_fails_commit():
    cache = Cache()
    first = filled(cache, 0x50)
    versioned(cache, first, 0, 1)
    second = filled(cache, 0x51)
    versioned(cache, second, 0, 2)
    third = filled(cache, 0x52)
    assert cache.store(third, 0, half_data(3), spec=True) == StoreStatus.RETRY
    assert cache.take_alerts() & 0b0001
    assert cache.gang(StoreOp.COMMIT, 0) == StoreStatus.FAILED
    assert cache.gang(StoreOp.COMMIT, 0) == StoreStatus.DONE


def test_alert_enable_gates_port_only():
    cache = Cache()
    cache.apb_write(REG_CTRL, 0x2)
    line = filled(cache, 0x42)
    cache.load(line, 3, spec=True)
    cache.store(line, 0, half_data(1))
    assert cache.take_alerts() == 0
    assert cache.gang(StoreOp.COMMIT, 3) == StoreStatus.FAILED


def test_signature_after_eviction():
    cache = Cache()
    lines = [filled(cache, 0x60 + tag) for tag in range(8)]
    cache.load(lines[0], 2, spec=True)
    for tag in range(8):
        cache.load(lines[tag], 0)
    filled(cache, 0x70)
    assert cache.way_of(lines[0], Version.N) is None
    eviction = cache.take_eviction()
    assert eviction.address == lines[0] and not eviction.dirty
    cache.probe(lines[0], ProbeOp.INVALIDATE)
    assert cache.take_alerts() == 0b0100
    cache.gang(StoreOp.CLEAR, 2)
    cache.probe(lines[0], ProbeOp.INVALIDATE)
    assert cache.take_alerts() == 0


# VICTIMS AND EVICTIONS
def test_victim_classes():
    cache = Cache()
    dirty = filled(cache, 0x80)
    cache.store(dirty, 0, half_data(4))
    for tag in range(1, 8):
        filled(cache, 0x80 + tag, state=Mesi.S if tag == 4 else Mesi.E)
    for tag in range(8):
        cache.load(address(0x80 + tag), 0)
    # The tree then points at way 0, and after its refill at way 4 (the S line).
    filled(cache, 0x90)
    filled(cache, 0x91)
    assert cache.way_of(address(0x84), Version.N) is None
    filled(cache, 0x92)
    evicted = [cache.take_eviction() for _ in range(len(cache.evictions))]
    assert [eviction.address for eviction in evicted] == [dirty, address(0x82)]
    assert evicted[0].dirty and evicted[0].data[:32] == half_data(4)
    assert not evicted[1].dirty


def test_line_in_eviction_queue():
    cache = Cache()
    for tag in range(9):
        filled(cache, 0xA0 + tag)
    queued = address(0xA0)
    assert cache.load(queued, 0).status == LoadStatus.RETRY
    assert cache.store(queued, 0, half_data(1)) == StoreStatus.RETRY
    cache.probe(queued, ProbeOp.INVALIDATE)
    assert cache.probe_answers == []
    cache.take_eviction()
    answer = cache.take_probe_answer()
    assert answer.address == queued and not answer.hit


# PROBES
def test_probe_answers_and_share():
    cache = Cache()
    line = filled(cache, 0xB0, seed=9)
    cache.store(line, 1, half_data(6))
    cache.probe(line, ProbeOp.SHARE)
    answer = cache.take_probe_answer()
    assert answer.hit and answer.state == Mesi.M and answer.data[:32] == half_data(6)
    assert cache.store(line, 1, half_data(7)) == StoreStatus.MISS
    cache.probe(line, ProbeOp.INVALIDATE)
    assert cache.take_probe_answer().state == Mesi.S
    assert cache.load(line, 1).status == LoadStatus.MISS


def test_share_probe_ends_pair():
    cache = Cache()
    line = filled(cache, 0xB1, seed=2)
    versioned(cache, line, 0, 0x99)
    cache.probe(line, ProbeOp.SHARE)
    answer = cache.take_probe_answer()
    assert answer.hit and answer.data == line_data(2)
    assert cache.take_alerts() == 0b0001
    assert cache.load(line, 0).data == line_data(2)[:32]
    assert cache.way_of(line, Version.S) is None


def test_invalidate_probe_of_pair():
    cache = Cache()
    line = filled(cache, 0xB2)
    cache.load(line, 3, spec=True)
    versioned(cache, line, 0, 0x11)
    cache.take_alerts()
    cache.probe(line, ProbeOp.INVALIDATE)
    assert cache.take_alerts() == 0b1001
    assert cache.load(line, 0).status == LoadStatus.MISS


def test_fill_of_versioned_line_dropped():
    cache = Cache()
    line = filled(cache, 0xB3, seed=1)
    versioned(cache, line, 0, 0x44)
    cache.fill(line, Mesi.E, line_data(50))
    assert cache.load(line, 0).data == half_data(0x44)
    assert cache.load(line, 1).data == line_data(1)[:32]


# ECC
def test_correctable_then_second_failure():
    cache = Cache()
    cache.apb_write(REG_ECC_INJECT, (1 << 6) | 3)
    line = filled(cache, 0xC0, state=Mesi.M)
    assert cache.load(line, 0).status == LoadStatus.RETRY
    assert cache.apb_read(REG_STATUS)[0] & STATUS_CORR
    assert cache.load(line, 0).status == LoadStatus.RETRY
    eviction = cache.take_eviction()
    assert eviction.address == line and eviction.dirty
    assert cache.load(line, 0).status == LoadStatus.MISS


def test_scrub_clears_single_error():
    cache = Cache()
    cache.apb_write(REG_ECC_INJECT, (1 << 6) | 40)
    line = filled(cache, 0xC1)
    cache.apb_write(REG_ECC_INJECT, 0)
    assert cache.load(line, 0).status == LoadStatus.RETRY
    assert cache.load(line, 0).status == LoadStatus.HIT


def test_uncorrectable_error():
    cache = Cache()
    cache.apb_write(REG_ECC_INJECT, (1 << 14) | (7 << 8) | (1 << 6) | 45)
    line = filled(cache, 0xC2)
    other = address(0xC3)
    assert cache.load(other, 0).status == LoadStatus.ERROR
    status, _ = cache.apb_read(REG_STATUS)
    assert status & STATUS_UNCORR
    assert cache.apb_read(REG_ERR_ADDR_LO)[0] == (line ^ (1 << (14 + 7))) & 0xFFFFFFC0
    cache.apb_write(REG_STATUS, STATUS_UNCORR)
    assert cache.apb_read(REG_STATUS)[0] == 0
    assert cache.load(line, 0).status == LoadStatus.MISS


# REGISTERS AND RESETS
def test_register_reset_values():
    cache = Cache()
    assert cache.apb_read(REG_ID) == (ID_VALUE, False)
    assert cache.apb_read(REG_CTRL) == (0x3, False)
    assert cache.apb_read(REG_SWAR) == (0xA50F, False)
    assert cache.apb_read(REG_CWAR) == (0xFA50, False)
    assert cache.apb_read(0x020) == (0, True)
    assert cache.apb_write(0x020, 1) is True


def test_core_reset_alone():
    cache = Cache()
    cache.apb_write(REG_SWAR, 0x1234)
    line = filled(cache, 0xD0)
    cache.reset_core()
    assert cache.load(line, 0).status == LoadStatus.MISS
    assert cache.apb_read(REG_SWAR)[0] == 0x1234
    assert cache.swar_core == 0x1234


def test_apb_reset_alone():
    cache = Cache()
    cache.apb_write(REG_CWAR, 0x00FF)
    line = filled(cache, 0xD1)
    cache.reset_apb()
    assert cache.apb_read(REG_CWAR)[0] == 0xFA50
    assert cache.cwar_core == 0x00FF
    assert cache.load(line, 0).status == LoadStatus.HIT
