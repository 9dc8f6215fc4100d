"""Reference model of nilgai_cse.

The formats follow the specification (sections "Formats", "Counter tree" and
"Set index") bit for bit, and the engine follows the interface manual. Values
are Python integers. A line is a list of four 128-bit beats, beat b holding
bytes 16b to 16b+15 with byte 0 in bits 7 to 0. An AES-256 key is a 256-bit
integer with key byte 0 in bits 255 to 248, or 32 bytes, and a hash key H is
a 64-bit integer.

The engine model gives the outcome of each request without its timing, and
it simplifies three things:

* The node cache is unlimited. Nodes are never evicted for capacity, so a
  dirty node is written back only by a flush, and the memory image after a
  flush is deterministic. The hardware evicts under set pressure, and every
  eviction of a dirty node adds a parent counter increment, so its roots and
  node images equal the model's only while no set needs more than four ways
  (Engine.peak_set_load). Without tampering, restore results do not depend
  on evictions.
* Every operation completes before the next one starts, and a save is never
  found in staging. A context counts as busy from a restore, or a save that
  is not dropped, until the caller settles it (Engine.settle), which the
  testbench does once the traffic of the context has completed. A commit
  while a context concerned is busy is refused.
* Save tags are held until a flush drains them. The hardware may write a
  complete MAC line earlier. MAC lines read by restores are not cached, so a
  change to memory is seen by the next access that reads it.
"""

from functools import lru_cache
from typing import NamedTuple

BLOCK_MASK_LINE = 4
BLOCK_MASK_NODE = 5

SPACE_DATA = 0
SPACE_MAC = 1
SPACE_NODE = 2

OKAY = 0
ERROR = 1

LEVELS = 7
ARITY = 8
CONTEXTS = 8
KEY_SLOTS = 2

COUNTER_BITS = 56
COUNTER_MASK = (1 << COUNTER_BITS) - 1
LINE_INDEX_BITS = 21
LINE_INDEX_MASK = (1 << LINE_INDEX_BITS) - 1
ADDRESS_MASK = (1 << 34) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

DROPPED = "dropped"

IRQ_FLUSH_DONE = 1 << 8
IRQ_DROP = 1 << 9

ERROR_COUNT_MAX = 0xFFFF


# aes-256 (fips-197)

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf8_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    sbox = []
    for value in range(256):
        inverse = 0
        if value:
            inverse = next(x for x in range(1, 256) if _gf8_mul(value, x) == 1)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result)
    return bytes(sbox)


SBOX = _make_sbox()


@lru_cache(maxsize=16)
def _expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([words[i - 8][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


def _add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def _shift_rows(state):
    # state byte 4c+r is row r, column c
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


TIMES2 = bytes(_gf8_mul(value, 2) for value in range(256))
TIMES3 = bytes(_gf8_mul(value, 3) for value in range(256))


def _mix_columns(state):
    result = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        for r in range(4):
            result.append(TIMES2[a[r]] ^ TIMES3[a[(r + 1) % 4]] ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return result


def aes256_encrypt(key, block):
    """Encrypt one 16-byte block under a 32-byte key."""
    if len(key) != 32 or len(block) != 16:
        raise ValueError("AES-256 needs a 32-byte key and a 16-byte block")
    round_keys = _expand_key(bytes(key))
    state = _add_round_key(list(block), round_keys[0])
    for round_number in range(1, 15):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if round_number != 14:
            state = _mix_columns(state)
        state = _add_round_key(state, round_keys[round_number])
    return bytes(state)


def key_bytes(key):
    """Return a key given as a 256-bit integer or 32 bytes as 32 bytes."""
    if isinstance(key, (bytes, bytearray)):
        if len(key) != 32:
            raise ValueError("AES-256 key must be 32 bytes")
        return bytes(key)
    return (key & ((1 << 256) - 1)).to_bytes(32, "big")


def key_int(key):
    """Return a key given as a 256-bit integer or 32 bytes as an integer."""
    return int.from_bytes(key_bytes(key), "big")


def aes_int(key, block):
    """AES-256 on integers, byte 0 of key and block in the top bits."""
    return int.from_bytes(aes256_encrypt(key_bytes(key), (block & MASK128).to_bytes(16, "big")), "big")


# gf(2^64) hash

def gf64_mul(a, b):
    """Product of a and b modulo x^64 + x^4 + x^3 + x + 1."""
    a &= MASK64
    b &= MASK64
    product = 0
    for i in range(64):
        if (b >> i) & 1:
            product ^= a << i

    # fold bits 127:64 twice, since the first fold reaches up to bit 67
    for _ in range(2):
        high = product >> 64
        product = (product & MASK64) ^ high ^ (high << 1) ^ (high << 3) ^ (high << 4)
    return product


def horner(h, words):
    """Accumulate acc = (acc ^ m) * h over words, from zero."""
    accumulator = 0
    for word in words:
        accumulator = gf64_mul(accumulator ^ (word & MASK64), h)
    return accumulator


# line and node formats

def line_words(beats):
    """Split four beats into eight 64-bit hash words."""
    return [(beats[w // 2] >> (64 * (w % 2))) & MASK64 for w in range(8)]


def words_to_beats(words):
    """Join eight 64-bit words into four beats."""
    return [(words[2 * b] & MASK64) | ((words[2 * b + 1] & MASK64) << 64) for b in range(4)]


def counter_block(block_index, ctx, address, counter):
    """AES input block: {block_index[7:0], ctx[7:0], address[55:0], counter[55:0]}."""
    return (((block_index & 0xFF) << 120) | ((ctx & 0xFF) << 112)
            | ((address & ((1 << 56) - 1)) << 56) | (counter & COUNTER_MASK))


def keystream(key, ctx, line_addr, counter):
    """Keystream beats 0 to 3 of a line."""
    return [aes_int(key, counter_block(b, ctx, line_addr, counter)) for b in range(4)]


def line_mask(key, ctx, line_addr, counter):
    """Line MAC mask, bits 127:64 of block 4."""
    return aes_int(key, counter_block(BLOCK_MASK_LINE, ctx, line_addr, counter)) >> 64


def encrypt_line(key, ctx, line_addr, counter, beats):
    """XOR four beats with the line keystream (encrypts and decrypts)."""
    stream = keystream(key, ctx, line_addr, counter)
    return [(beat ^ block) & MASK128 for beat, block in zip(beats, stream)]


def line_tag(key, h, ctx, line_addr, counter, ct_beats):
    """Tag of a ciphertext line."""
    words = line_words(ct_beats) + [line_addr & ADDRESS_MASK, counter & COUNTER_MASK]
    return horner(h, words) ^ line_mask(key, ctx, line_addr, counter)


def node_address(level, index):
    """21-bit node address {level[2:0], index[17:0]}."""
    return ((level & 7) << 18) | (index & 0x3FFFF)


def node_mask(key, ctx, level, index, parent_counter):
    """Node MAC mask, bits 127:64 of block 5."""
    block = counter_block(BLOCK_MASK_NODE, ctx, node_address(level, index), parent_counter)
    return aes_int(key, block) >> 64


def node_mac(key, h, ctx, level, index, counters, parent_counter):
    """MAC of a node under its parent counter."""
    words = [c & COUNTER_MASK for c in counters]
    words += [node_address(level, index), parent_counter & COUNTER_MASK]
    return horner(h, words) ^ node_mask(key, ctx, level, index, parent_counter)


def node_words(counters, mac):
    """Four 128-bit node words (memory beats, node SRAM banks)."""
    return [(counters[2 * b] & COUNTER_MASK)
            | ((counters[2 * b + 1] & COUNTER_MASK) << 56)
            | (((mac >> (16 * b)) & 0xFFFF) << 112) for b in range(4)]


def node_fields(words):
    """Counters and MAC of four node words."""
    counters = []
    mac = 0
    for b in range(4):
        counters.append(words[b] & COUNTER_MASK)
        counters.append((words[b] >> 56) & COUNTER_MASK)
        mac |= ((words[b] >> 112) & 0xFFFF) << (16 * b)
    return counters, mac


# addressing

def line_index(line_addr):
    """Line index, address bits 20:0."""
    return line_addr & LINE_INDEX_MASK


def line_region(line_addr):
    """Region, address bits 33:21."""
    return (line_addr & ADDRESS_MASK) >> LINE_INDEX_BITS


def line_address(region, index):
    """Line address of a line index in a region."""
    return ((region & 0x1FFF) << LINE_INDEX_BITS) | (index & LINE_INDEX_MASK)


def node_index(level, index):
    """Index of the level node that covers a line index."""
    return (index & LINE_INDEX_MASK) >> (3 * level + 3)


def node_slot(level, index):
    """Counter slot of a line index (or its child) in its level node."""
    return ((index & LINE_INDEX_MASK) >> (3 * level)) & 7


def path(index):
    """(level, node_index, slot) for levels 0 to 6 of a line index."""
    return [(level, node_index(level, index), node_slot(level, index)) for level in range(LEVELS)]


def parent(level, index):
    """(level, node_index, slot) of the parent of a node."""
    return level + 1, index >> 3, index & 7


def set_index(level, index, ctx):
    """Node cache set of a node."""
    if level == 0:
        return index & 0x3F
    return ((level & 7) << 3) | ((index ^ ctx) & 7)


def node_memory_address(ctx, level, index):
    """Space 2 address of a node."""
    return ((ctx & 7) << 21) | node_address(level, index)


def mac_line_address(ctx, index):
    """Space 1 address of the MAC line of a line index."""
    return ((ctx & 7) << 18) | ((index & LINE_INDEX_MASK) >> 3)


def mac_word(index):
    """Word of a line tag within its MAC line."""
    return index & 7


def mac_beat_mask(index):
    """Beat and fb_wr_mask of a line tag within its MAC line."""
    word = mac_word(index)
    return word // 2, 1 << (word % 2)


# register words

def key_shadow_words(key, h):
    """KEY_SHADOW[0..9] words of a key slot."""
    value = key_int(key)
    words = [(value >> (224 - 32 * k)) & 0xFFFFFFFF for k in range(8)]
    return words + [(h >> 32) & 0xFFFFFFFF, h & 0xFFFFFFFF]


def ctx_shadow_word(enable, slot, region):
    """CTX_SHADOW (and CTX_TABLE) word of a context entry."""
    return (int(bool(enable))) | ((slot & 1) << 1) | ((region & 0x1FFF) << 16)


def root_shadow_words(root):
    """ROOT_SHADOW_LO and ROOT_SHADOW_HI words of a root."""
    return root & 0xFFFFFFFF, (root >> 32) & 0xFFFFFF


# memory

def memory_read(memory, space, address):
    """Four beats at (space, address); unwritten memory reads as zero."""
    return list(memory.get((space, address), [0, 0, 0, 0]))


def memory_write(memory, space, address, beat, mask, data):
    """Write the masked 64-bit words of one beat."""
    beats = memory_read(memory, space, address)
    word_mask = (MASK64 if mask & 1 else 0) | ((MASK64 << 64) if mask & 2 else 0)
    beats[beat] = (beats[beat] & ~word_mask & MASK128) | (data & word_mask)
    memory[(space, address)] = beats


class MemoryWrite(NamedTuple):
    space: int
    address: int
    beat: int
    mask: int
    data: int


class SaveResult(NamedTuple):
    beats: list
    tag: int
    counter: int


class Node:
    """Cached counter node."""

    def __init__(self, counters, dirty=False):
        self.counters = list(counters)
        self.dirty = dirty

    def __repr__(self):
        return f"Node({self.counters}, dirty={self.dirty})"


# image check

class ImageReport:
    """Result of walking a memory image from a root."""

    def __init__(self):
        self.bad_nodes = []
        self.bad_lines = []
        self.counters = {}
        self.failed_subtrees = set()

    @property
    def ok(self):
        return not self.bad_nodes and not self.bad_lines

    def restore_error(self, index):
        """Beat 3 error of a restore of this line index after a flush."""
        for level in range(LEVELS):
            if (level, node_index(level, index)) in self.failed_subtrees:
                return True
        if index not in self.counters:
            return True
        return index in self.bad_lines

    def __repr__(self):
        return (f"ImageReport(bad_nodes={self.bad_nodes}, bad_lines={self.bad_lines}, "
                f"lines={len(self.counters)})")


def verify_image(memory, key, h, ctx, region, root):
    """Walk the tree of a context from its root and check every node and line.

    Nodes whose parent counter is zero are taken as all zeros and not read. A
    node that fails its MAC is listed and its subtree is not walked. Every
    line with a nonzero counter under verified nodes is checked against its
    stored tag.
    """
    report = ImageReport()
    pending = [(LEVELS - 1, 0, root & COUNTER_MASK)]
    while pending:
        level, index, parent_counter = pending.pop()
        if parent_counter == 0:
            continue
        words = memory_read(memory, SPACE_NODE, node_memory_address(ctx, level, index))
        counters, mac = node_fields(words)
        if node_mac(key, h, ctx, level, index, counters, parent_counter) != mac:
            report.bad_nodes.append((level, index))
            report.failed_subtrees.add((level, index))
            continue
        for slot in range(ARITY):
            if counters[slot] == 0:
                continue
            if level > 0:
                pending.append((level - 1, index * ARITY + slot, counters[slot]))
                continue
            index_of_line = index * ARITY + slot
            report.counters[index_of_line] = counters[slot]
            address = line_address(region, index_of_line)
            ct_beats = memory_read(memory, SPACE_DATA, address)
            mac_beats = memory_read(memory, SPACE_MAC, mac_line_address(ctx, index_of_line))
            stored = line_words(mac_beats)[mac_word(index_of_line)]
            if line_tag(key, h, ctx, address, counters[slot], ct_beats) != stored:
                report.bad_lines.append(index_of_line)
    report.bad_nodes.sort()
    report.bad_lines.sort()
    return report


# engine

class NodeFailure(Exception):
    pass


class Engine:
    """Functional model of one engine with its memory.

    The node cache is unlimited (no capacity evictions), and dirty nodes are
    written back only by flush, leaves first. Operations are atomic, but a
    context stays busy for commits from its traffic until it is settled. Save
    tags reach memory at flush.

    load[set] counts the cached nodes of each set, and peak_set_load keeps
    the largest count since reset. While it stays at 4 or below, the four
    ways hold every node and the hardware evicts nothing, so its roots and
    node images equal the model's.
    """

    def __init__(self, memory=None):
        self.memory = {} if memory is None else memory
        self.writes = []
        self.core_reset()

    def core_reset(self):
        """Core reset: clears every engine state and keeps the memory."""
        self.keys = [(0, 0) for _ in range(KEY_SLOTS)]
        self.enable = [False] * CONTEXTS
        self.key_slot = [0] * CONTEXTS
        self.region = [0] * CONTEXTS
        self.roots = [0] * CONTEXTS
        self.save_ok = [False] * CONTEXTS
        self.failed = [False] * CONTEXTS
        self.flushed = [True] * CONTEXTS
        self.busy = [False] * CONTEXTS
        self.fresh = [[False] * CONTEXTS for _ in range(KEY_SLOTS)]
        self.irq_status = 0
        self.cache = {}
        self.pending_tags = {}
        self.load = [0] * 64
        self.peak_set_load = 0
        self.error_count = 0

    # commands

    def commit_key(self, slot, key, h):
        """Commit key slot; ERROR unless every enabled user of it is idle and flushed."""
        if slot not in range(KEY_SLOTS):
            return ERROR
        for ctx in range(CONTEXTS):
            if self.enable[ctx] and self.key_slot[ctx] == slot and (self.busy[ctx] or not self.flushed[ctx]):
                return ERROR
        self.keys[slot] = (key_int(key), h & MASK64)
        self.fresh[slot] = [True] * CONTEXTS
        return OKAY

    def commit_context(self, ctx, enable, slot, region):
        """Commit a context entry; ERROR unless the context is idle and flushed."""
        if self.busy[ctx] or not self.flushed[ctx]:
            return ERROR
        self.enable[ctx] = bool(enable)
        self.key_slot[ctx] = slot & 1
        self.region[ctx] = region & 0x1FFF
        self.save_ok[ctx] = False
        return OKAY

    def commit_root(self, ctx, value):
        """Commit a root; ERROR unless the context is idle and flushed."""
        if self.busy[ctx] or not self.flushed[ctx]:
            return ERROR
        value &= COUNTER_MASK
        slot = self.key_slot[ctx]
        self.roots[ctx] = value
        self.failed[ctx] = False
        if value == 0 and self.fresh[slot][ctx]:
            self.save_ok[ctx] = True
            self.fresh[slot][ctx] = False
        else:
            self.save_ok[ctx] = False
        return OKAY

    def flush(self, ctx):
        """Write back dirty nodes leaves first, drain save MAC lines, invalidate."""
        if not self.flushed[ctx]:
            key, h = self.keys[self.key_slot[ctx]]
            for level in range(LEVELS):
                indexes = sorted(index for (owner, node_level, index), node in self.cache.items()
                                 if owner == ctx and node_level == level and node.dirty)
                for index in indexes:
                    self._write_back(ctx, level, index, key, h)
            self._drain_tags(ctx)
            self._invalidate(ctx)
            self.flushed[ctx] = True
        self.irq_status |= IRQ_FLUSH_DONE
        return OKAY

    def settle(self, ctx):
        """The traffic of a context has completed, so it is idle."""
        self.busy[ctx] = False

    def clear_error_count(self):
        """COMMAND operation 5: always accepted, the index is ignored."""
        self.error_count = 0
        return OKAY

    def count_returns(self, err, times=1):
        """ERROR_COUNT after times returns with this beat 3 error, saturating."""
        if err:
            self.error_count = min(self.error_count + times, ERROR_COUNT_MAX)

    def root_read(self, ctx):
        """ROOT_LO/HI read: the root, or ERROR unless the context is flushed."""
        if not self.flushed[ctx]:
            return 0, ERROR
        return self.roots[ctx], OKAY

    def ctx_status(self):
        """CTX_STATUS word."""
        word = 0
        for ctx in range(CONTEXTS):
            word |= int(self.busy[ctx]) << ctx
            word |= int(self.flushed[ctx]) << (8 + ctx)
            word |= int(self.failed[ctx]) << (16 + ctx)
            word |= int(self.save_ok[ctx]) << (24 + ctx)
        return word

    # traffic

    def save(self, ctx, line_addr, plaintext_beats):
        """Save a line: SaveResult(ciphertext beats, tag, counter) or DROPPED."""
        line_addr &= ADDRESS_MASK
        if not self._admitted(ctx, line_addr) or not self.save_ok[ctx]:
            self.irq_status |= IRQ_DROP
            return DROPPED
        self.busy[ctx] = True
        index = line_index(line_addr)
        try:
            leaf = self._fill_path(ctx, index)
        except NodeFailure:
            self.irq_status |= IRQ_DROP
            return DROPPED

        slot = node_slot(0, index)
        counter = (leaf.counters[slot] + 1) & COUNTER_MASK
        leaf.counters[slot] = counter
        leaf.dirty = True

        key, h = self.keys[self.key_slot[ctx]]
        ct_beats = encrypt_line(key, ctx, line_addr, counter, plaintext_beats)
        for beat in range(4):
            self._write(SPACE_DATA, line_addr, beat, 3, ct_beats[beat])
        tag = line_tag(key, h, ctx, line_addr, counter, ct_beats)
        self.pending_tags.setdefault((ctx, index >> 3), {})[mac_word(index)] = tag
        return SaveResult(ct_beats, tag, counter)

    def restore(self, ctx, line_addr):
        """Restore a line: (four plaintext beats, beat 3 error), counted in ERROR_COUNT when the error is set."""
        beats, err = self._restore(ctx, line_addr)
        self.busy[ctx] = True
        self.count_returns(err)
        return beats, err

    def _restore(self, ctx, line_addr):
        line_addr &= ADDRESS_MASK
        zeros = [0, 0, 0, 0]
        if not self._admitted(ctx, line_addr):
            return zeros, 1
        index = line_index(line_addr)
        try:
            leaf = self._fill_path(ctx, index)
        except NodeFailure:
            return zeros, 1
        counter = leaf.counters[node_slot(0, index)]
        if counter == 0:
            return zeros, 1

        key, h = self.keys[self.key_slot[ctx]]
        stored = self.pending_tags.get((ctx, index >> 3), {}).get(mac_word(index))
        if stored is None:
            mac_beats = memory_read(self.memory, SPACE_MAC, mac_line_address(ctx, index))
            stored = line_words(mac_beats)[mac_word(index)]
        ct_beats = memory_read(self.memory, SPACE_DATA, line_addr)
        beats = encrypt_line(key, ctx, line_addr, counter, ct_beats)
        err = int(line_tag(key, h, ctx, line_addr, counter, ct_beats) != stored)
        return beats, err

    def verify_image(self, ctx):
        """verify_image() with the context's key slot, region and root."""
        key, h = self.keys[self.key_slot[ctx]]
        return verify_image(self.memory, key, h, ctx, self.region[ctx], self.roots[ctx])

    # internals

    def _admitted(self, ctx, line_addr):
        return (self.enable[ctx] and not self.failed[ctx]
                and line_region(line_addr) == self.region[ctx])

    def _write(self, space, address, beat, mask, data):
        memory_write(self.memory, space, address, beat, mask, data)
        self.writes.append(MemoryWrite(space, address, beat, mask, data))

    def _parent_counter(self, ctx, level, index):
        if level == LEVELS - 1:
            return self.roots[ctx]
        up_level, up_index, slot = parent(level, index)
        return self.cache[(ctx, up_level, up_index)].counters[slot]

    def _install(self, name, counters):
        self.cache[name] = Node(counters)
        self.flushed[name[0]] = False
        number = set_index(name[1], name[2], name[0])
        self.load[number] += 1
        self.peak_set_load = max(self.peak_set_load, self.load[number])

    def _invalidate(self, ctx):
        for name in [n for n in self.cache if n[0] == ctx]:
            del self.cache[name]
            self.load[set_index(name[1], name[2], ctx)] -= 1

    def _fill_path(self, ctx, index):
        """Install the path of a line index from the top, returning the leaf."""
        key, h = self.keys[self.key_slot[ctx]]
        for level in range(LEVELS - 1, -1, -1):
            name = (ctx, level, node_index(level, index))
            if name in self.cache:
                continue
            parent_counter = self._parent_counter(ctx, level, name[2])
            if parent_counter == 0:
                self._install(name, [0] * ARITY)
                continue
            words = memory_read(self.memory, SPACE_NODE, node_memory_address(ctx, level, name[2]))
            counters, mac = node_fields(words)
            if node_mac(key, h, ctx, level, name[2], counters, parent_counter) != mac:
                self._fail(ctx)
                raise NodeFailure(name)
            self._install(name, counters)
        return self.cache[(ctx, 0, node_index(0, index))]

    def _fail(self, ctx):
        self.failed[ctx] = True
        self.irq_status |= 1 << ctx
        self._invalidate(ctx)
        for name in [n for n in self.pending_tags if n[0] == ctx]:
            del self.pending_tags[name]
        self.flushed[ctx] = True

    def _write_back(self, ctx, level, index, key, h):
        node = self.cache[(ctx, level, index)]
        if level == LEVELS - 1:
            self.roots[ctx] = (self.roots[ctx] + 1) & COUNTER_MASK
            parent_counter = self.roots[ctx]
        else:
            up_level, up_index, slot = parent(level, index)
            above = self.cache[(ctx, up_level, up_index)]
            above.counters[slot] = (above.counters[slot] + 1) & COUNTER_MASK
            above.dirty = True
            parent_counter = above.counters[slot]
        mac = node_mac(key, h, ctx, level, index, node.counters, parent_counter)
        address = node_memory_address(ctx, level, index)
        for beat, word in enumerate(node_words(node.counters, mac)):
            self._write(SPACE_NODE, address, beat, 3, word)
        node.dirty = False

    def _drain_tags(self, ctx):
        for name in sorted(n for n in self.pending_tags if n[0] == ctx):
            tags = self.pending_tags.pop(name)
            address = mac_line_address(ctx, name[1] << 3)
            for beat in range(4):
                mask = 0
                data = 0
                for half in range(2):
                    word = 2 * beat + half
                    if word in tags:
                        mask |= 1 << half
                        data |= tags[word] << (64 * half)
                if mask:
                    self._write(SPACE_MAC, address, beat, mask, data)
