from dataclasses import dataclass, field

# field and hash constants
POLY = (1 << 128) | 0x87
MASK128 = (1 << 128) - 1

C_SRC = 0xB4986E55_A68B93D3_28FAA026_F9F261DD
C_DST = 0x9C1AB701_CE530ED5_C72816D2_D9E4B341
C_PP = 0x8554C94F_CCE11B6E_4CB6E23B_6E2BBB9B
C0 = 0xFF2B9FE0_EE9B6FF7_64CD9478_E43170F1
D_SHIFTS = (96, 104, 113)
POS_LSB = 113

SLICES = 6
BANKS = 4
ROWS = 128
FLOW_ENTRIES = 256
WORDS_PER_SLICE = BANKS * ROWS + FLOW_ENTRIES + 1

KIND_RECORD = 0
KIND_MARKER = 1
KIND_WRITE = 2
KIND_READ = 3

IDX_FILTER = 0
IDX_FLOW = 1
IDX_TRAILER = 2
IDX_REPLY = 3
IDX_CUT = 4

COUNT_MAX = 2047
COLLISION_MAX = (1 << 32) - 1
MIN_MARKER_GAP = 8192
ID_VALUE = 0x4649_4458_0001_0006

REG_ID = 0x00
REG_SCRATCH = 0x01
REG_RECORDS = 0x02
REG_MARKERS = 0x03
REG_EARLY_MARKERS = 0x04
REG_BLOCKS = 0x05
REG_STATUS = 0x06
REG_CONTROL = 0x07
REG_LATENCY_BANK = 0x08
REG_LATENCY_FLOW = 0x09

# A drain ends no sooner than 4,614 storage cycles after its marker, which is
# more than 5,500 core cycles. Replies that come within this many cycles of a
# lone open marker (counted without stalls) are taken to see that drain still
# running, which leaves room for stalls of up to 4,000 cycles.
DRAIN_SAFE_WINDOW = 1500

# Markers closer than this are classed as early only when the estimate leaves
# a wide margin for stalls, and markers between this and MIN_MARKER_GAP are
# refused as ambiguous.
EARLY_SAFE_GAP = 4096

# a lone open marker has swapped every slice after this many cycles
SWAP_SETTLE = 256


def clmul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def reduce(value):
    while value >> 128:
        high = value >> 128
        value = (value & MASK128) ^ clmul(high, 0x87)
    return value


def gf_mul(a, b):
    return reduce(clmul(a, b))


def poly_mod(value, modulus=POLY):
    degree = modulus.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def slice_constant(slice_id, shifts=D_SHIFTS, base=C0):
    constant = base
    for bit, shift in enumerate(shifts):
        if (slice_id >> bit) & 1:
            constant ^= reduce(1 << shift)
    return constant


def position(key, constant):
    return (gf_mul(key, constant) >> POS_LSB) & 0x7FFF


def split_position(q):
    return (q >> 13) & 3, (q >> 6) & 0x7F, q & 0x3F


# record fields
@dataclass(frozen=True)
class Record:
    src_addr: int = 0
    dst_addr: int = 0
    src_port: int = 0
    dst_port: int = 0
    protocol: int = 0
    offset: int = 0
    length: int = 0
    reserved: int = 0

    @property
    def portproto(self):
        return (self.protocol << 32) | (self.dst_port << 16) | self.src_port

    @property
    def key(self):
        return (self.portproto << 256) | (self.dst_addr << 128) | self.src_addr

    def tdata(self, kind=KIND_RECORD):
        return ((kind << 380) | (self.reserved << 344) | (self.length << 328)
                | (self.offset << 296) | self.key)


def decode(tdata):
    return Record(
        src_addr=tdata & MASK128,
        dst_addr=(tdata >> 128) & MASK128,
        src_port=(tdata >> 256) & 0xFFFF,
        dst_port=(tdata >> 272) & 0xFFFF,
        protocol=(tdata >> 288) & 0xFF,
        offset=(tdata >> 296) & 0xFFFF_FFFF,
        length=(tdata >> 328) & 0xFFFF,
        reserved=(tdata >> 344) & ((1 << 36) - 1),
    )


def beat_kind(tdata):
    return (tdata >> 380) & 0xF


def marker_tdata(filler=0):
    return (KIND_MARKER << 380) | (filler & ((1 << 380) - 1))


def write_tdata(address, value, filler=0):
    keep = ((1 << 380) - 1) ^ (((1 << 64) - 1) << 64) ^ 0xFF
    return (KIND_WRITE << 380) | (filler & keep) | (value << 64) | address


def read_tdata(address, filler=0):
    keep = ((1 << 380) - 1) ^ 0xFF
    return (KIND_READ << 380) | (filler & keep) | address


# top hash
def top_hash(record):
    return (gf_mul(record.src_addr, C_SRC) ^ gf_mul(record.dst_addr, C_DST)
            ^ gf_mul(record.portproto, C_PP))


def flow_select(record):
    h = top_hash(record)
    index = h & 0xFF
    tag = (h >> 8) & 0xFFFFF
    slice_id = (((h >> 28) & 0xFF) * 6) >> 8
    return slice_id, index, tag


def single_poly_hash(key, constant):
    return gf_mul(poly_mod(key), constant)


# index words
def index_word(block, kind, slice_id=0, bank=0, address=0, data=0):
    return (((block & 0xFFFF) << 80) | (kind << 77) | (slice_id << 74)
            | (bank << 72) | (address << 64) | data)


def flow_entry_word(entry):
    valid, tag, count, first = entry
    if not valid:
        return 0
    return (1 << 63) | (tag << 43) | (count << 32) | first


# slice
class Copy:
    def __init__(self):
        self.clear()

    def clear(self):
        self.filter = [0] * (BANKS * ROWS)
        self.flows = [(0, 0, 0, 0)] * FLOW_ENTRIES
        self.collisions = 0


class Slice:
    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.constant = slice_constant(slice_id)
        self.copies = [Copy(), Copy()]
        self.active = 0

    def positions(self, record):
        keys = (record.src_addr, record.dst_addr, record.portproto)
        return [split_position(position(key, self.constant)) for key in keys]

    def record(self, record, selected, index, tag):
        copy = self.copies[self.active]
        for bank, row, bit in self.positions(record):
            copy.filter[bank * ROWS + row] |= 1 << bit
        if not selected:
            return
        valid, old_tag, count, first = copy.flows[index]
        if not valid:
            copy.flows[index] = (1, tag, 1, record.offset)
        elif old_tag == tag:
            copy.flows[index] = (1, tag, min(count + 1, COUNT_MAX), first)
        else:
            copy.collisions = min(copy.collisions + 1, COLLISION_MAX)

    def swap_and_drain(self, block):
        closed = self.copies[self.active]
        self.active ^= 1
        words = []
        for bank in range(BANKS):
            for row in range(ROWS):
                data = closed.filter[bank * ROWS + row]
                words.append(index_word(block, IDX_FILTER, self.slice_id, bank, row, data))
        for index, entry in enumerate(closed.flows):
            words.append(index_word(block, IDX_FLOW, self.slice_id, 0, index, flow_entry_word(entry)))
        words.append(index_word(block, IDX_TRAILER, self.slice_id, data=closed.collisions))
        closed.clear()
        return words


# stream input and expectations
@dataclass
class Beat:
    tdata: int
    gap: int = 0
    wait: bool = False
    last: bool = False

    def control(self):
        return (self.gap & 0xFFFF) | (int(self.wait) << 16) | (int(self.last) << 17)


@dataclass
class Expected:
    streams: list = field(default_factory=lambda: [[] for _ in range(SLICES)])
    replies: list = field(default_factory=list)
    blocks: int = 0


class CaseError(Exception):
    pass


class FidxModel:
    def __init__(self):
        self.slices = [Slice(s) for s in range(SLICES)]
        self.block = 0
        self.scratch = 0
        self.records = 0
        self.markers = 0
        self.early_markers = 0
        self.expected = Expected()

        # timing estimate, in core cycles without stalls
        self.time = -1
        self.last_marker_time = None
        self.waited_since_marker = False
        self.completed = 0
        self.open_markers = []
        self.blocks_cleared_at = 0

    def run(self, beats):
        for beat in beats:
            self.step(beat)
        return self.expected

    def step(self, beat):
        self.time += beat.gap + 1
        if beat.wait:
            self.completed = self.block
            self.open_markers = []
            self.waited_since_marker = True

        kind = beat_kind(beat.tdata)
        if kind == KIND_RECORD:
            self.accept_record(decode(beat.tdata))
        elif kind == KIND_MARKER:
            self.accept_marker()
        elif kind == KIND_WRITE:
            self.write(beat.tdata & 0xFF, (beat.tdata >> 64) & ((1 << 64) - 1))
        elif kind == KIND_READ:
            self.read(beat.tdata & 0xFF)

    def accept_record(self, record):
        selected, index, tag = flow_select(record)
        for s in self.slices:
            s.record(record, s.slice_id == selected, index, tag)
        self.records = (self.records + 1) & ((1 << 48) - 1)

    def accept_marker(self):
        self.markers = (self.markers + 1) & 0xFFFF_FFFF
        if self.last_marker_time is not None:
            elapsed = self.time - self.last_marker_time
            if elapsed < MIN_MARKER_GAP and self.waited_since_marker:
                raise CaseError(f"marker at {self.time} follows a wait, spacing unknown")
            if elapsed < EARLY_SAFE_GAP:
                self.early_markers = (self.early_markers + 1) & 0xFFFF_FFFF
            elif elapsed < MIN_MARKER_GAP:
                raise CaseError(f"marker at {self.time} is {elapsed} cycles after the previous one")
        self.last_marker_time = self.time
        self.waited_since_marker = False

        for s in self.slices:
            self.expected.streams[s.slice_id].extend(s.swap_and_drain(self.block))
        self.open_markers.append(self.time)
        self.block += 1
        self.expected.blocks = self.block

    def drains_known(self):
        if not self.open_markers:
            return True
        return (len(self.open_markers) == 1
                and self.time - self.open_markers[0] < DRAIN_SAFE_WINDOW)

    def swaps_known(self):
        if not self.open_markers:
            return True
        return (len(self.open_markers) == 1
                and self.time - self.open_markers[0] >= SWAP_SETTLE)

    def write(self, address, value):
        if address == REG_SCRATCH:
            self.scratch = value
        elif address == REG_CONTROL and value & 1:
            self.records = 0
            self.markers = 0
            self.early_markers = 0
            self.blocks_cleared_at = self.completed if self.drains_known() else None

    def read(self, address):
        full = (1 << 64) - 1
        value = 0
        mask = full
        if address == REG_ID:
            value = ID_VALUE
        elif address == REG_SCRATCH:
            value = self.scratch
        elif address == REG_RECORDS:
            value = self.records
        elif address == REG_MARKERS:
            value = self.markers
        elif address == REG_EARLY_MARKERS:
            value = self.early_markers
        elif address == REG_BLOCKS:
            if self.drains_known() and self.blocks_cleared_at is not None:
                value = (self.completed - self.blocks_cleared_at) & 0xFFFF_FFFF
            else:
                mask = 0
        elif address == REG_STATUS:
            value = (1 << SLICES) - 1
            if self.swaps_known():
                if self.block & 1:
                    value |= ((1 << SLICES) - 1) << 8
            else:
                mask = full ^ (((1 << SLICES) - 1) << 8)
        elif address in (REG_LATENCY_BANK, REG_LATENCY_FLOW):
            mask = 0

        block_mask = 0xFFFF << 80
        word = index_word(self.completed, IDX_REPLY, address=address, data=value)
        word_mask = ((1 << 128) - 1) ^ (full ^ mask)
        if not self.drains_known():
            word &= ~block_mask
            word_mask &= ~block_mask
        self.expected.replies.append((word & word_mask, word_mask))
