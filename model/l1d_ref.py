from dataclasses import dataclass, field
from enum import IntEnum

# SIZES
NUM_BANKS = 8
NUM_WAYS = 8
NUM_SETS = 32
SPEC_CONTEXTS = 4
LINE_BYTES = 64
HALF_BYTES = 32
SIG_BITS = 128
TAG_WORD_BITS = 46

# REGISTERS
ID_VALUE = 0x4C314430
CTRL_RESET = 0x00000003
SWAR_RESET = 0x0000A50F
CWAR_RESET = 0x0000FA50

REG_ID = 0x000
REG_CTRL = 0x004
REG_SWAR = 0x008
REG_CWAR = 0x00C
REG_STATUS = 0x010
REG_ERR_ADDR_LO = 0x014
REG_ERR_ADDR_HI = 0x018
REG_ECC_INJECT = 0x01C

CTRL_ALERT_EN = 1 << 0
CTRL_SIG_EN = 1 << 1
STATUS_UNCORR = 1 << 0
STATUS_CORR = 1 << 1


class Version(IntEnum):
    N = 0
    S = 1
    C = 2
    I = 3


class Mesi(IntEnum):
    I = 0
    S = 1
    E = 2
    M = 3


class LoadStatus(IntEnum):
    HIT = 0
    MISS = 1
    RETRY = 2
    ERROR = 3


class StoreStatus(IntEnum):
    DONE = 0
    MISS = 1
    RETRY = 2
    CONFLICT = 3
    FAILED = 4
    ERROR = 5


class StoreOp(IntEnum):
    STORE = 0
    COMMIT = 1
    RESTORE = 2
    CLEAR = 3


class ProbeOp(IntEnum):
    INVALIDATE = 0
    SHARE = 1


class EccClass(IntEnum):
    NONE = 0
    CORRECTABLE = 1
    UNCORRECTABLE = 2


# ADDRESS
def split_address(address):
    half = (address >> 5) & 1
    bank = (address >> 6) & 0x7
    set_index = (address >> 9) & 0x1F
    tag = (address >> 14) & 0x3FFFFFFF
    return bank, set_index, half, tag


def line_address(bank, set_index, tag):
    return (tag << 14) | (set_index << 9) | (bank << 6)


def signature_index(address):
    pa = address
    return (((pa >> 6) & 0x7F) ^ ((pa >> 13) & 0x7F) ^ ((pa >> 20) & 0x7F)
            ^ ((pa >> 27) & 0x7F) ^ ((pa >> 34) & 0x7F) ^ ((pa >> 41) & 0x7))


def ways_of(register, ctx):
    return [way for way in range(NUM_WAYS) if (register >> (2 * way)) & 3 == ctx]


# RESPONSES
@dataclass
class LoadResponse:
    status: LoadStatus
    data: bytes = bytes(HALF_BYTES)
    conflict: bool = False


@dataclass
class Eviction:
    address: int
    dirty: bool
    data: bytes


@dataclass
class ProbeAnswer:
    address: int
    hit: bool
    state: int
    error: bool
    data: bytes


# ARRAYS
@dataclass
class Way:
    version: Version = Version.I
    tag: int = 0
    mesi: Mesi = Mesi.I
    dirty: bool = False
    read: list = field(default_factory=lambda: [False] * SPEC_CONTEXTS)
    data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
    flips: int = 0             # tag word bits that differ from the written word
    failed_once: bool = False

    def valid(self):
        return self.version != Version.I and self.mesi != Mesi.I

    def copy(self):
        return Way(self.version, self.tag, self.mesi, self.dirty, list(self.read),
                   bytearray(self.data), self.flips, self.failed_once)


@dataclass
class CacheSet:
    ways: list = field(default_factory=lambda: [Way() for _ in range(NUM_WAYS)])
    plru: int = 0              # tree bits, node 0 the root, children of n at 2n+1 and 2n+2


class PseudoLru:
    @staticmethod
    def touch(cache_set, way):
        node = 0
        for level in (2, 1, 0):
            right = (way >> level) & 1
            # A node bit points at the less recently used half.
            if right:
                cache_set.plru &= ~(1 << node)
            else:
                cache_set.plru |= 1 << node
            node = 2 * node + 1 + right

    @staticmethod
    def victim(cache_set, candidates):
        candidates = set(candidates)
        node = 0
        low, high = 0, NUM_WAYS
        while high - low > 1:
            middle = (low + high) // 2
            left = [way for way in candidates if low <= way < middle]
            right = [way for way in candidates if middle <= way < high]
            if left and right:
                go_right = (cache_set.plru >> node) & 1
            else:
                go_right = not left
            if go_right:
                low, node = middle, 2 * node + 2
            else:
                high, node = middle, 2 * node + 1
        return low


class Cache:
    def __init__(self, spec_contexts=SPEC_CONTEXTS):
        self.spec_contexts = spec_contexts
        self.reset_apb()
        self.ctrl_core = CTRL_RESET
        self.swar_core = SWAR_RESET
        self.cwar_core = CWAR_RESET
        self.inject_core = 0
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.banks = [[CacheSet() for _ in range(NUM_SETS)] for _ in range(NUM_BANKS)]
        self.signatures = [0] * SPEC_CONTEXTS
        self.conflict_flags = [False] * SPEC_CONTEXTS
        self.alert_mask = 0
        self.evictions = []
        self.held_probes = []
        self.probe_answers = []
        self.ctrl_core = self.ctrl
        self.swar_core = self.swar
        self.cwar_core = self.cwar
        self.inject_core = self.ecc_inject

    def reset_apb(self):
        self.ctrl = CTRL_RESET
        self.swar = SWAR_RESET
        self.cwar = CWAR_RESET
        self.status = 0
        self.err_addr = 0
        self.ecc_inject = 0

    # APB
    def apb_read(self, offset):
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_SWAR: self.swar,
            REG_CWAR: self.cwar,
            REG_STATUS: self.status,
            REG_ERR_ADDR_LO: self.err_addr & 0xFFFFFFC0,
            REG_ERR_ADDR_HI: (self.err_addr >> 32) & 0xFFF,
            REG_ECC_INJECT: self.ecc_inject,
        }
        if offset not in values:
            return 0, True
        return values[offset], False

    def apb_write(self, offset, value):
        if offset == REG_CTRL:
            self.ctrl = value & 0x3
            self.ctrl_core = self.ctrl
        elif offset == REG_SWAR:
            self.swar = value & 0xFFFF
            self.swar_core = self.swar
        elif offset == REG_CWAR:
            self.cwar = value & 0xFFFF
            self.cwar_core = self.cwar
        elif offset == REG_STATUS:
            self.status &= ~(value & (STATUS_UNCORR | STATUS_CORR))
        elif offset == REG_ECC_INJECT:
            self.ecc_inject = value & 0x7F7F
            self.inject_core = self.ecc_inject
        elif offset in (REG_ID, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI):
            return False
        else:
            return True
        return False

    # ALLOCATION
    def swar_of(self, way):
        return (self.swar_core >> (2 * way)) & 3

    def cwar_of(self, way):
        return (self.cwar_core >> (2 * way)) & 3

    def owner(self, way, version):
        return self.swar_of(way) if version == Version.S else self.cwar_of(way)

    # ALERTS
    def alert(self, ctx):
        # The conflict flag follows every alert cause. ALERT_EN gates only the port.
        if ctx >= self.spec_contexts:
            return
        self.conflict_flags[ctx] = True
        if self.ctrl_core & CTRL_ALERT_EN:
            self.alert_mask |= 1 << ctx

    def take_alerts(self):
        mask = self.alert_mask
        self.alert_mask = 0
        return mask

    def sig_enabled(self):
        return bool(self.ctrl_core & CTRL_SIG_EN)

    def signature_hit(self, ctx, address):
        return bool((self.signatures[ctx] >> signature_index(address)) & 1)

    # TAG WORDS
    def tag_write(self, way):
        mask = 0
        inject = self.inject_core
        if inject & (1 << 6):
            mask ^= 1 << (inject & 0x3F)
        if inject & (1 << 14):
            mask ^= 1 << ((inject >> 8) & 0x3F)
        way.flips = mask & ((1 << TAG_WORD_BITS) - 1)

    @staticmethod
    def ecc_class(way):
        count = bin(way.flips).count("1")
        if count == 0:
            return EccClass.NONE
        if count == 1:
            return EccClass.CORRECTABLE
        return EccClass.UNCORRECTABLE

    def read_tag(self, way):
        # An uncorrectable word is reported with the tag bits as they were read.
        return way.tag ^ (way.flips & 0x3FFFFFFF)

    def check_set(self, bank, set_index):
        cache_set = self.banks[bank][set_index]
        worst = EccClass.NONE
        for way in cache_set.ways:
            if way.version != Version.I:
                worst = max(worst, self.ecc_class(way))
        if worst == EccClass.NONE:
            return worst
        for number, way in enumerate(cache_set.ways):
            if way.version == Version.I or self.ecc_class(way) != worst:
                continue
            if worst == EccClass.UNCORRECTABLE:
                self.status |= STATUS_UNCORR
                self.err_addr = line_address(bank, set_index, self.read_tag(way))
                self.drop_way(bank, set_index, number, write_back=False)
            elif way.failed_once:
                self.status |= STATUS_CORR
                self.drop_way(bank, set_index, number, write_back=True)
            else:
                self.status |= STATUS_CORR
                way.failed_once = True
                self.tag_write(way)
        return worst

    # LOOKUP
    def lookup(self, bank, set_index, tag, ctx, nsro):
        matches = []
        for number, way in enumerate(self.banks[bank][set_index].ways):
            if not way.valid() or way.tag != tag:
                continue
            version = way.version
            if nsro:
                if version in (Version.N, Version.C):
                    matches.append((number, version == Version.C and self.cwar_of(number) != ctx))
            elif self.cwar_of(number) == ctx:
                if version == Version.N:
                    matches.append((number, False))
            elif self.swar_of(number) == ctx:
                matches.append((number, version == Version.C))
            elif version in (Version.N, Version.C):
                matches.append((number, version == Version.C))
        assert len(matches) <= 1, "two ways match one lookup"
        return matches[0] if matches else (None, False)

    def find_line(self, bank, set_index, tag):
        return [number for number, way in enumerate(self.banks[bank][set_index].ways)
                if way.valid() and way.tag == tag]

    def line_queued(self, address):
        return any(eviction.address == address for eviction in self.evictions)

    # VICTIMS
    def leave(self, bank, set_index, number, write_back=True):
        way = self.banks[bank][set_index].ways[number]
        address = line_address(bank, set_index, way.tag)
        for ctx in range(self.spec_contexts):
            if way.read[ctx]:
                self.signatures[ctx] |= 1 << signature_index(address)
        if write_back and (way.dirty or way.mesi in (Mesi.E, Mesi.M)):
            self.evictions.append(Eviction(address, way.dirty, bytes(way.data)))
        self.banks[bank][set_index].ways[number] = Way()

    def partner(self, bank, set_index, number):
        ways = self.banks[bank][set_index].ways
        wanted = Version.C if ways[number].version == Version.S else Version.S
        for other, way in enumerate(ways):
            if way.version == wanted and way.tag == ways[number].tag:
                return other
        raise AssertionError("S or C line without its partner")

    def end_pair(self, bank, set_index, number):
        ways = self.banks[bank][set_index].ways
        version = ways[number].version
        other = self.partner(bank, set_index, number)
        self.alert(self.owner(number, version))
        speculative, clean = (number, other) if version == Version.S else (other, number)
        ways[speculative] = Way()
        ways[clean].version = Version.N
        return clean

    def take_victim(self, bank, set_index, number):
        way = self.banks[bank][set_index].ways[number]
        if way.version == Version.I:
            self.banks[bank][set_index].ways[number] = Way()
            return
        if way.version in (Version.S, Version.C):
            clean = self.end_pair(bank, set_index, number)
            if clean != number:
                return
        self.leave(bank, set_index, number)

    def drop_way(self, bank, set_index, number, write_back):
        way = self.banks[bank][set_index].ways[number]
        if way.version in (Version.S, Version.C):
            clean = self.end_pair(bank, set_index, number)
            if clean != number:
                return
        self.leave(bank, set_index, number, write_back)

    # LOADS
    def load(self, address, ctx, spec=False, nsro=False):
        bank, set_index, half, tag = split_address(address)
        if self.line_queued(line_address(bank, set_index, tag)):
            return LoadResponse(LoadStatus.RETRY)
        error = self.check_set(bank, set_index)
        if error == EccClass.UNCORRECTABLE:
            return LoadResponse(LoadStatus.ERROR)
        if error == EccClass.CORRECTABLE:
            return LoadResponse(LoadStatus.RETRY)
        number, conflict = self.lookup(bank, set_index, tag, ctx, nsro)
        if number is None:
            return LoadResponse(LoadStatus.MISS)
        cache_set = self.banks[bank][set_index]
        way = cache_set.ways[number]
        if spec:
            way.read[ctx] = True
        PseudoLru.touch(cache_set, number)
        start = half * HALF_BYTES
        return LoadResponse(LoadStatus.HIT, bytes(way.data[start:start + HALF_BYTES]), conflict)

    # STORES
    def store(self, address, ctx, data, be=(1 << 32) - 1, spec=False):
        bank, set_index, half, tag = split_address(address)
        if self.line_queued(line_address(bank, set_index, tag)):
            return StoreStatus.RETRY
        error = self.check_set(bank, set_index)
        if error == EccClass.UNCORRECTABLE:
            return StoreStatus.ERROR
        if error == EccClass.CORRECTABLE:
            return StoreStatus.RETRY
        number, _ = self.lookup(bank, set_index, tag, ctx, False)
        if number is None:
            return StoreStatus.MISS
        cache_set = self.banks[bank][set_index]
        way = cache_set.ways[number]
        if way.version == Version.N:
            if way.mesi == Mesi.S:
                return StoreStatus.MISS
            if spec:
                self.create_version(bank, set_index, number, ctx)
                return StoreStatus.RETRY
        elif way.version == Version.S:
            if not spec:
                return StoreStatus.CONFLICT
        else:
            return StoreStatus.CONFLICT

        self.alert_readers(bank, set_index, number, ctx)
        start = half * HALF_BYTES
        for byte in range(HALF_BYTES):
            if (be >> byte) & 1:
                way.data[start + byte] = data[byte]
        way.dirty = True
        PseudoLru.touch(cache_set, number)
        return StoreStatus.DONE

    def alert_readers(self, bank, set_index, number, ctx):
        way = self.banks[bank][set_index].ways[number]
        address = line_address(bank, set_index, way.tag)
        for other in range(self.spec_contexts):
            if other == ctx:
                continue
            if way.read[other] or (self.sig_enabled() and self.signature_hit(other, address)):
                self.alert(other)

    # VERSION CREATION
    def create_version(self, bank, set_index, number, ctx):
        cache_set = self.banks[bank][set_index]
        # The store that started the sequence is a conflict for the line's other readers.
        self.alert_readers(bank, set_index, number, ctx)
        c_ways = ways_of(self.cwar_core, ctx)
        s_ways = ways_of(self.swar_core, ctx)
        if number in c_ways:
            targets = [(PseudoLru.victim(cache_set, s_ways), Version.S)]
            original = Version.C
        elif number in s_ways:
            targets = [(PseudoLru.victim(cache_set, c_ways), Version.C)]
            original = Version.S
        else:
            targets = [(PseudoLru.victim(cache_set, c_ways), Version.C),
                       (PseudoLru.victim(cache_set, s_ways), Version.S)]
            original = None
        source = cache_set.ways[number].copy()
        for target, version in targets:
            self.take_victim(bank, set_index, target)
            copy = source.copy()
            copy.version = version
            self.tag_write(copy)
            copy.failed_once = False
            cache_set.ways[target] = copy
            PseudoLru.touch(cache_set, target)
        if original is None:
            cache_set.ways[number] = Way()
        else:
            cache_set.ways[number].version = original

    # FILLS
    def fill(self, address, state, data):
        bank, set_index, _, tag = split_address(address)
        cache_set = self.banks[bank][set_index]
        mesi = Mesi.E if state == Mesi.M else Mesi(state)
        present = self.find_line(bank, set_index, tag)
        for number in present:
            way = cache_set.ways[number]
            if way.version == Version.N:
                way.mesi = mesi
                way.dirty = state == Mesi.M
                way.data[:] = data
                self.tag_write(way)
                return
        if present:
            return

        invalid = [number for number, way in enumerate(cache_set.ways) if not way.valid()]
        normal = [number for number, way in enumerate(cache_set.ways) if way.version == Version.N]
        if invalid:
            number = invalid[0]
        elif normal:
            number = PseudoLru.victim(cache_set, normal)
        else:
            number = PseudoLru.victim(cache_set, range(NUM_WAYS))
        self.take_victim(bank, set_index, number)
        way = Way(Version.N, tag, mesi, state == Mesi.M, [False] * SPEC_CONTEXTS, bytearray(data))
        self.tag_write(way)
        cache_set.ways[number] = way
        PseudoLru.touch(cache_set, number)

    # EVICTIONS
    def take_eviction(self):
        eviction = self.evictions.pop(0)
        held = self.held_probes
        self.held_probes = [answer for answer in held if self.line_queued(answer.address)]
        self.probe_answers += [answer for answer in held if not self.line_queued(answer.address)]
        return eviction

    def take_probe_answer(self):
        return self.probe_answers.pop(0)

    # PROBES
    def probe(self, address, op):
        bank, set_index, _, tag = split_address(address)
        address = line_address(bank, set_index, tag)
        error = self.check_set(bank, set_index) == EccClass.UNCORRECTABLE
        if self.line_queued(address):
            self.held_probes.append(ProbeAnswer(address, False, Mesi.I, error, bytes(LINE_BYTES)))
            return

        cache_set = self.banks[bank][set_index]
        number, _ = self.lookup(bank, set_index, tag, 0, True)
        if number is None:
            answer = ProbeAnswer(address, False, Mesi.I, error, bytes(LINE_BYTES))
        else:
            way = cache_set.ways[number]
            state = Mesi.M if way.dirty else way.mesi
            answer = ProbeAnswer(address, True, state, error, bytes(way.data))

        if op == ProbeOp.INVALIDATE:
            alerted = set()
            for ctx in range(self.spec_contexts):
                if self.sig_enabled() and self.signature_hit(ctx, address):
                    alerted.add(ctx)
            for index in self.find_line(bank, set_index, tag):
                way = cache_set.ways[index]
                alerted.update(ctx for ctx in range(self.spec_contexts) if way.read[ctx])
                if way.version in (Version.S, Version.C):
                    alerted.add(self.owner(index, way.version))
            for ctx in sorted(alerted):
                self.alert(ctx)
            for index in self.find_line(bank, set_index, tag):
                cache_set.ways[index] = Way()
        elif number is not None:
            if cache_set.ways[number].version == Version.C:
                number = self.end_pair(bank, set_index, number)
            way = cache_set.ways[number]
            way.mesi = Mesi.S
            way.dirty = False
            self.tag_write(way)
        self.probe_answers.append(answer)

    # GANG OPERATIONS
    def gang(self, op, ctx):
        failed = op == StoreOp.COMMIT and self.conflict_flags[ctx]
        if failed:
            op = StoreOp.RESTORE
        s_ways = ways_of(self.swar_core, ctx)
        c_ways = ways_of(self.cwar_core, ctx)
        for bank in self.banks:
            for cache_set in bank:
                for number, way in enumerate(cache_set.ways):
                    if number in s_ways and way.version == Version.S:
                        if op == StoreOp.COMMIT:
                            way.version = Version.N
                        else:
                            cache_set.ways[number] = Way()
                    elif number in c_ways and way.version == Version.C:
                        # A clear keeps a dirty clean version, the only copy of committed data.
                        if op == StoreOp.RESTORE or (op == StoreOp.CLEAR and way.dirty):
                            way.version = Version.N
                        else:
                            cache_set.ways[number] = Way()
                for way in cache_set.ways:
                    way.read[ctx] = False
        self.signatures[ctx] = 0
        self.conflict_flags[ctx] = False
        return StoreStatus.FAILED if failed else StoreStatus.DONE

    def store_port(self, op, address, ctx, data=bytes(HALF_BYTES), be=(1 << 32) - 1, spec=False):
        if op == StoreOp.STORE:
            return self.store(address, ctx, data, be, spec)
        return self.gang(StoreOp(op), ctx)

    # INSPECTION
    def version_of(self, address, way):
        bank, set_index, _, _ = split_address(address)
        return self.banks[bank][set_index].ways[way].version

    def way_of(self, address, version):
        bank, set_index, _, tag = split_address(address)
        for number in self.find_line(bank, set_index, tag):
            if self.banks[bank][set_index].ways[number].version == version:
                return number
        return None
