# =============================================================================
# gmu_model.py : data-level reference model of Damietta-GMU
# =============================================================================

import struct
from dataclasses import dataclass

PEERS = 8
LANES = 4
CHUNK_MODULO = 1024
K_LIMIT = 1024

QUIET_NAN32 = 0x7FC00000
QUIET_NAN16 = 0x7FC0

STATUS_OVERFLOW = 0x01
STATUS_LANE = 0x02
STATUS_TAG = 0x04
STATUS_MASK = 0x08
STATUS_FORMAT = 0x10
STATUS_INJECT_DONE = 0x20

INJECT_PARITY = 0
INJECT_LAST_FLAG = 1
INJECT_LAST_PARITY = 2
INJECT_NONE = 3


# =============================================================================
# Number formats
# =============================================================================

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def _fp32_scaled(bits):
    # signed value in units of 2^-149, subnormals taken as zero
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = ((bits & 0x7FFFFF) | 0x800000) << (exponent - 1)
    return -magnitude if bits >> 31 else magnitude


def fp32_add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return QUIET_NAN32

    # infinities
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else QUIET_NAN32
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    # zeros and flushed subnormals keep their sign
    a_scaled = _fp32_scaled(a)
    b_scaled = _fp32_scaled(b)
    if a_scaled == 0 and b_scaled == 0:
        return 0x80000000 if (a >> 31) and (b >> 31) else 0

    total = a_scaled + b_scaled
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Both operands are multiples of 2^-149, so a sum below 2^-126 is exact
    # and there is no rounding before the flush.
    if magnitude < 1 << 23:
        return sign << 31

    # round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    quotient = magnitude
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 0xFF:
        return sign << 31 | 0x7F800000
    return sign << 31 | exponent << 23 | (quotient & 0x7FFFFF)


def bf16_to_fp32(half):
    return (half & 0xFFFF) << 16


def fp32_to_bf16(bits):
    if fp32_is_nan(bits):
        return QUIET_NAN16
    rounded = bits + 0x7FFF + ((bits >> 16) & 1)
    return (rounded >> 16) & 0xFFFF


def float_to_fp32(value):
    return struct.unpack('>I', struct.pack('>f', value))[0]


def float_to_bf16(value):
    return fp32_to_bf16(float_to_fp32(value))


def bin_of(bits):
    exponent = (bits >> 23) & 0xFF
    return min(max(exponent - 80, 0), 63)


# =============================================================================
# Flit format
# =============================================================================

@dataclass(frozen=True)
class Slot:
    valid: bool = False
    last: bool = False
    index: int = 0
    value: int = 0

    @property
    def blank(self):
        return not self.valid and not self.last


BLANK = Slot()
END = Slot(last=True)


def element(index, value, last=False):
    return Slot(True, last, index, value)


def pack_flit(tag, slots):
    flit = (tag & 0xF) << 252
    for lane, slot in enumerate(slots):
        word = (slot.value & 0xFFFF) | (slot.index & 0xFFFFFFFF) << 16
        word |= int(slot.valid) << 48 | int(slot.last) << 49
        flit |= word << (64 * lane)
    return flit


def unpack_flit(flit):
    tag = (flit >> 252) & 0xF
    slots = []
    for lane in range(LANES):
        word = flit >> (64 * lane)
        slots.append(Slot(bool(word >> 48 & 1), bool(word >> 49 & 1),
                          (word >> 16) & 0xFFFFFFFF, word & 0xFFFF))
    return tag, slots


def peer_flits(tag, lists):
    """Flits of one peer's chunk; lists holds (index, bf16) pairs per lane."""
    columns = []
    for lane_list in lists:
        if lane_list:
            column = [element(index, value) for index, value in lane_list]
            column[-1] = element(*lane_list[-1], last=True)
        else:
            column = [END]
        columns.append(column)
    return flits_from_columns(tag, columns)


def flits_from_columns(tag, columns):
    """Flits from per-lane slot sequences, padded with blank slots."""
    length = max(len(column) for column in columns)
    flits = []
    for position in range(length):
        slots = [column[position] if position < len(column) else BLANK
                 for column in columns]
        flits.append(pack_flit(tag, slots))
    return flits


# =============================================================================
# Configuration
# =============================================================================

@dataclass(frozen=True)
class Config:
    k: int
    chunk_log2: int
    mask: int
    inject: int = 0
    inject_peer: int = 0

    @property
    def lane_capacity(self):
        return (1 << min(max(self.chunk_log2, 4), 10)) // 4

    def enabled(self, peer):
        return bool(self.mask >> peer & 1)


@dataclass
class Injection:
    lane: int
    peer: int
    kind: int


@dataclass
class Word:
    elem: bool
    last: bool
    index: int
    value: int
    parity_ok: bool = True


# =============================================================================
# Merge tree
# =============================================================================

def merge_node(left, right):
    merged = []
    i = 0
    j = 0
    while i < len(left) or j < len(right):
        if j >= len(right) or (i < len(left) and left[i][0] < right[j][0]):
            merged.append(left[i])
            i += 1
        elif i >= len(left) or right[j][0] < left[i][0]:
            merged.append(right[j])
            j += 1
        else:
            merged.append((left[i][0], fp32_add(left[i][1], right[j][1])))
            i += 1
            j += 1
    return merged


def merge_tree(leaves):
    """Merge per-peer lists of (index, fp32) pairs, leaves in peer order."""
    level = list(leaves)
    while len(level) > 1:
        parents = [merge_node(level[n], level[n + 1])
                   for n in range(0, len(level) - 1, 2)]
        if len(level) % 2:
            parents.append(level[-1])
        level = parents
    return level[0] if level else []


# =============================================================================
# Selection and output
# =============================================================================

def select(lanes, k):
    """Sent flags per lane for kept lists of (index, fp32) pairs."""
    sent = [[False] * len(lane) for lane in lanes]
    k = min(k, K_LIMIT)
    if k == 0:
        return sent

    histogram = [0] * 64
    for lane in lanes:
        for _, value in lane:
            histogram[bin_of(value)] += 1

    if sum(histogram) < k:
        return [[True] * len(lane) for lane in lanes]

    # threshold bin
    running = 0
    threshold = 0
    for bin_number in range(63, -1, -1):
        running += histogram[bin_number]
        if running >= k:
            threshold = bin_number
            break
    quota = k - (running - histogram[threshold])

    # bin T by position, then lane
    depth = max(len(lane) for lane in lanes)
    for position in range(depth):
        for lane_number, lane in enumerate(lanes):
            if position >= len(lane):
                continue
            bin_number = bin_of(lane[position][1])
            if bin_number > threshold:
                sent[lane_number][position] = True
            elif bin_number == threshold and quota > 0:
                sent[lane_number][position] = True
                quota -= 1
    return sent


def output_flits(lanes, sent, sequence):
    flits = []
    depth = max(1, max(len(lane) for lane in lanes))
    for position in range(depth):
        slots = []
        for lane_number, lane in enumerate(lanes):
            final = max(len(lane) - 1, 0)
            last = position == final
            if position < len(lane) and sent[lane_number][position]:
                index, value = lane[position]
                slots.append(element(index, fp32_to_bf16(value), last))
            elif last:
                slots.append(END)
            else:
                slots.append(BLANK)
        if any(not slot.blank for slot in slots):
            flits.append(pack_flit(sequence % 16, slots))
    return flits


# =============================================================================
# Block model
# =============================================================================

class Model:
    def __init__(self, k, chunk_log2, mask, peers=PEERS):
        self.peers = peers
        self.commits = [(0, Config(k, chunk_log2, mask))]
        self.peer_chunk = [0] * peers
        self.finished = [[False] * LANES for _ in range(peers)]
        self.highest = None
        self.words = {}
        self.ended = {}
        self.injection = None
        self.status = 0
        self.parity = 0

    def config(self, chunk):
        chosen = self.commits[0][1]
        for apply, config in self.commits:
            if apply <= chunk:
                chosen = config
        return chosen

    # ingress
    def flit(self, flit):
        """Take one input flit and return its input chunk number (-1 for a bad tag)."""
        tag, slots = unpack_flit(flit)
        if tag >= self.peers:
            self.status |= STATUS_TAG
            return -1

        chunk = self.peer_chunk[tag]
        if not self.config(chunk).enabled(tag):
            self.status |= STATUS_MASK
            return chunk

        self.highest = chunk if self.highest is None else max(self.highest, chunk)
        finished = self.finished[tag]
        for lane, slot in enumerate(slots):
            if finished[lane] or slot.blank:
                if finished[lane] != slot.blank:
                    self.status |= STATUS_FORMAT
                continue
            elem = slot.valid
            if elem and (slot.index & 3) != lane:
                self.status |= STATUS_LANE
                elem = False
                if not slot.last:
                    continue
            self.write_word(chunk, lane, tag, Word(elem, slot.last, slot.index, slot.value))
            if slot.last:
                finished[lane] = True

        if all(finished):
            self.ended.setdefault(chunk, set()).add(tag)
            self.peer_chunk[tag] = chunk + 1
            self.finished[tag] = [False] * LANES
        return chunk

    def write_word(self, chunk, lane, peer, word):
        injection = self.injection
        if injection is not None and injection.lane == lane and injection.peer == peer:
            kind = injection.kind
            if kind == INJECT_PARITY or (kind in (INJECT_LAST_FLAG, INJECT_LAST_PARITY) and word.last):
                if kind in (INJECT_PARITY, INJECT_LAST_PARITY):
                    word.parity_ok = False
                    self.parity |= 1 << peer
                self.status |= STATUS_INJECT_DONE
                self.injection = None
        self.words.setdefault((chunk, lane, peer), []).append(word)

    # register ring
    def commit(self, k, chunk_log2, mask, inject=0, inject_peer=0):
        """Take a commit at a barrier and return its apply chunk."""
        if mask & ((1 << self.peers) - 1) == 0:
            raise ValueError('a commit with an empty peer mask is refused')
        # Kind 3, or an injection on a buffer that no word reaches, corrupts
        # nothing and stays armed until the next commit replaces it. Any
        # other armed injection would race the commit.
        injection = self.injection
        if injection is not None and injection.kind != INJECT_NONE and injection.peer < self.peers \
                and self.config(self.peer_chunk[injection.peer]).enabled(injection.peer):
            raise ValueError('a commit arrived while an injection was still armed')

        apply = 0 if self.highest is None else self.highest + 1
        # A peer counts as disabled when it is disabled in its own input
        # chunk. A removed peer that still owes chunks before the previous
        # apply chunk keeps its input chunk number.
        disabled = [not self.config(self.peer_chunk[peer]).enabled(peer) for peer in range(self.peers)]
        config = Config(k, chunk_log2, mask, inject, inject_peer)
        self.commits.append((apply, config))

        for peer in range(self.peers):
            if config.enabled(peer) and disabled[peer]:
                self.peer_chunk[peer] = apply
                self.finished[peer] = [False] * LANES

        # The lane arms as soon as the commit is taken, not at the apply
        # chunk, so a word that a peer still owes to an earlier chunk can be hit.
        self.injection = None
        if inject & 0x80:
            self.injection = Injection(inject & 3, inject_peer & 0xF, (inject >> 2) & 3)
        return apply

    # merge, selection and egress
    def leaf(self, chunk, lane, peer):
        elements = []
        for word in self.words.get((chunk, lane, peer), []):
            if word.elem and word.parity_ok:
                elements.append((word.index, bf16_to_fp32(word.value)))
            if word.last:
                break
        return elements

    def chunk_count(self):
        return 0 if self.highest is None else self.highest + 1

    def results(self):
        """Expected output flits as (chunk, flit) pairs, in output order."""
        outputs = []
        for chunk in range(self.chunk_count()):
            config = self.config(chunk)
            missing = [peer for peer in range(self.peers)
                       if config.enabled(peer) and peer not in self.ended.get(chunk, set())]
            if missing:
                raise ValueError(f'chunk {chunk} is not finished by peers {missing}')

            lanes = []
            for lane in range(LANES):
                leaves = [self.leaf(chunk, lane, peer) if config.enabled(peer) else []
                          for peer in range(self.peers)]
                merged = merge_tree(leaves)
                if len(merged) > config.lane_capacity:
                    self.status |= STATUS_OVERFLOW
                    merged = merged[:config.lane_capacity]
                lanes.append(merged)

            sent = select(lanes, config.k)
            outputs.extend((chunk, flit) for flit in output_flits(lanes, sent, chunk))
        return outputs


# =============================================================================
# Case files
# =============================================================================

def replay(stimulus_lines, peers=PEERS):
    """Expect lines for a stimulus, checking its chunk and apply numbers."""
    model = None
    for number, line in enumerate(stimulus_lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        kind = fields[0]
        if kind == 'I':
            model = Model(int(fields[1]), int(fields[2]), int(fields[3], 16), peers)
        elif kind == 'F':
            chunk = model.flit(int(fields[3], 16))
            written = int(fields[2])
            if chunk >= 0:
                chunk %= CHUNK_MODULO
            if chunk != written:
                raise ValueError(f'line {number}: chunk {written}, model gives {chunk}')
        elif kind == 'C':
            apply = model.commit(int(fields[2]), int(fields[3]), int(fields[4], 16),
                                 int(fields[5], 16), int(fields[6]))
            if apply % CHUNK_MODULO != int(fields[1]):
                raise ValueError(f'line {number}: apply {fields[1]}, model gives {apply}')
        elif kind == 'P':
            pass
        else:
            raise ValueError(f'line {number}: unknown record {kind}')

    lines = [f'O {chunk % CHUNK_MODULO} {flit:064x}' for chunk, flit in model.results()]
    lines.append(f'S {model.status:02x} {model.parity:02x}')
    return lines
