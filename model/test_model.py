#!/usr/bin/env python3

import argparse
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cse_model as m  # noqa: E402

FIXTURE = Path(__file__).resolve().parent.parent / "tests" / "fixtures" / "fips197_aes256.txt"

KEY_A = bytes.fromhex("603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4")
KEY_B = bytes(range(0x40, 0x60))
H_A = 0x66E94BD4EF8A2C3B
H_B = 0x0388DACE60B6A392
REGION = 0x155

tests = []


def test(function):
    tests.append(function)
    return function


def read_vector(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, value = line.split()
        fields[name] = bytes.fromhex(value)
    for name in ("key", "plaintext", "ciphertext"):
        if name not in fields:
            raise ValueError(f"{path}: no {name}")
    return fields


def reference_gf64_mul(a, b):
    # bit-serial, most significant bit of b first, reducing at every step
    result = 0
    for i in range(63, -1, -1):
        carry = result >> 63
        result = (result << 1) & m.MASK64
        if carry:
            result ^= 0x1B
        if (b >> i) & 1:
            result ^= a
    return result


def gf64_power(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = m.gf64_mul(result, a)
        a = m.gf64_mul(a, a)
        exponent >>= 1
    return result


def random_beats(generator):
    return [generator.getrandbits(128) for _ in range(4)]


def setup_engine(memory=None, contexts=(0,), root=0):
    engine = m.Engine(memory)
    assert engine.commit_key(0, KEY_A, H_A) == m.OKAY
    for ctx in contexts:
        assert engine.commit_context(ctx, 1, 0, REGION + ctx) == m.OKAY
        assert engine.commit_root(ctx, root) == m.OKAY
    return engine


# aes

@test
def aes_fips197_vector():
    vector = read_vector(ARGS.fixture)
    assert m.aes256_encrypt(vector["key"], vector["plaintext"]) == vector["ciphertext"]


@test
def aes_integer_mapping():
    vector = read_vector(ARGS.fixture)
    key = int.from_bytes(vector["key"], "big")
    block = int.from_bytes(vector["plaintext"], "big")
    assert m.aes_int(key, block) == int.from_bytes(vector["ciphertext"], "big")
    assert m.aes_int(vector["key"], block) == m.aes_int(key, block)
    assert block >> 120 == 0x00 and block & 0xFF == 0xFF


@test
def aes_rejects_bad_lengths():
    for key, block in ((bytes(31), bytes(16)), (bytes(32), bytes(15))):
        try:
            m.aes256_encrypt(key, block)
        except ValueError:
            continue
        raise AssertionError("length not checked")


# gf(2^64)

@test
def gf64_identity_and_zero():
    generator = random.Random(1)
    for _ in range(100):
        a = generator.getrandbits(64)
        assert m.gf64_mul(a, 1) == a
        assert m.gf64_mul(1, a) == a
        assert m.gf64_mul(a, 0) == 0


@test
def gf64_times_x():
    generator = random.Random(2)
    for _ in range(200):
        a = generator.getrandbits(64)
        expected = ((a << 1) & m.MASK64) ^ (0x1B if a >> 63 else 0)
        assert m.gf64_mul(a, 2) == expected


@test
def gf64_hand_reductions():
    assert m.gf64_mul(1 << 63, 2) == 0x1B
    assert m.gf64_mul(1 << 63, 1 << 63) == 0xC00000000000005A
    assert m.gf64_mul(1 << 32, 1 << 32) == 0x1B
    assert m.gf64_mul(1 << 63, 1 << 4) == 0x1B << 3
    assert m.gf64_mul(0x3, 0x3) == 0x5


@test
def gf64_field_laws():
    generator = random.Random(3)
    for _ in range(200):
        a, b, c = (generator.getrandbits(64) for _ in range(3))
        assert m.gf64_mul(a, b) == m.gf64_mul(b, a)
        assert m.gf64_mul(m.gf64_mul(a, b), c) == m.gf64_mul(a, m.gf64_mul(b, c))
        assert m.gf64_mul(a, b ^ c) == m.gf64_mul(a, b) ^ m.gf64_mul(a, c)


@test
def gf64_against_bit_serial():
    generator = random.Random(4)
    for _ in range(300):
        a, b = generator.getrandbits(64), generator.getrandbits(64)
        assert m.gf64_mul(a, b) == reference_gf64_mul(a, b)


@test
def gf64_multiplicative_group():
    # the polynomial is irreducible, so every nonzero a has a^(2^64-1) = 1
    generator = random.Random(5)
    for a in [2, 0x1B, 1 << 63] + [generator.getrandbits(64) | 1 for _ in range(5)]:
        assert gf64_power(a, (1 << 64) - 1) == 1


@test
def horner_steps():
    generator = random.Random(6)
    h = generator.getrandbits(64)
    words = [generator.getrandbits(64) for _ in range(10)]
    accumulator = 0
    for word in words:
        accumulator = reference_gf64_mul(accumulator ^ word, h)
    assert m.horner(h, words) == accumulator
    assert m.horner(h, []) == 0
    assert m.horner(h, [words[0]]) == m.gf64_mul(words[0], h)


# formats

@test
def counter_block_fields():
    block = m.counter_block(5, 7, 0x1FFFFF, 0xABCDEF)
    assert block == 0x0507_0000_0000_1FFFFF_0000_0000_ABCDEF
    block = m.counter_block(3, 1, (1 << 34) - 1, m.COUNTER_MASK)
    assert block >> 120 == 3
    assert (block >> 112) & 0xFF == 1
    assert (block >> 56) & ((1 << 56) - 1) == (1 << 34) - 1
    assert block & m.COUNTER_MASK == m.COUNTER_MASK


@test
def line_word_order():
    line = bytes(range(64))
    beats = [int.from_bytes(line[16 * b:16 * b + 16], "little") for b in range(4)]
    words = m.line_words(beats)
    for w in range(8):
        assert words[w] == int.from_bytes(line[8 * w:8 * w + 8], "little")
    assert m.words_to_beats(words) == beats


@test
def keystream_and_tag():
    generator = random.Random(7)
    ctx, address, counter = 6, generator.getrandbits(34), generator.getrandbits(56)
    stream = m.keystream(KEY_A, ctx, address, counter)
    for b in range(4):
        block = (b << 120) | (ctx << 112) | (address << 56) | counter
        assert stream[b] == m.aes_int(KEY_A, block)
    plaintext = random_beats(generator)
    ciphertext = m.encrypt_line(KEY_A, ctx, address, counter, plaintext)
    assert ciphertext == [p ^ s for p, s in zip(plaintext, stream)]
    assert m.encrypt_line(KEY_A, ctx, address, counter, ciphertext) == plaintext

    mask = m.aes_int(KEY_A, (4 << 120) | (ctx << 112) | (address << 56) | counter) >> 64
    words = m.line_words(ciphertext) + [address, counter]
    accumulator = 0
    for word in words:
        accumulator = reference_gf64_mul(accumulator ^ word, H_A)
    assert m.line_tag(KEY_A, H_A, ctx, address, counter, ciphertext) == accumulator ^ mask


@test
def node_format():
    counters = [0x11111111111111 * (i + 1) & m.COUNTER_MASK for i in range(8)]
    mac = 0x0123456789ABCDEF
    words = m.node_words(counters, mac)
    assert words[0] & m.COUNTER_MASK == counters[0]
    assert (words[0] >> 56) & m.COUNTER_MASK == counters[1]
    assert words[0] >> 112 == 0xCDEF
    assert words[3] >> 112 == 0x0123
    assert (words[3] >> 56) & m.COUNTER_MASK == counters[7]
    assert m.node_fields(words) == (counters, mac)


@test
def node_mac_words():
    generator = random.Random(8)
    counters = [generator.getrandbits(56) for _ in range(8)]
    ctx, level, index, parent_counter = 3, 2, 0x1234 & 0x7FF, 99
    address = (level << 18) | index
    assert m.node_address(level, index) == address
    mask = m.aes_int(KEY_A, (5 << 120) | (ctx << 112) | (address << 56) | parent_counter) >> 64
    expected = m.horner(H_A, counters + [address, parent_counter]) ^ mask
    assert m.node_mac(KEY_A, H_A, ctx, level, index, counters, parent_counter) == expected


@test
def tree_addressing():
    index = 0b101_110_011_010_001_111_100
    levels = m.path(index)
    assert levels[0] == (0, index >> 3, 0b100)
    assert levels[1] == (1, index >> 6, 0b111)
    assert levels[6] == (6, 0, 0b101)
    for level in range(m.LEVELS - 1):
        up_level, up_index, slot = m.parent(level, levels[level][1])
        assert (up_level, up_index, slot) == (level + 1, levels[level + 1][1], levels[level + 1][2])
    assert m.line_address(0x1ABC, index) == (0x1ABC << 21) | index
    assert m.line_region((0x1ABC << 21) | index) == 0x1ABC
    assert m.line_index((0x1ABC << 21) | index) == index
    assert m.node_memory_address(5, 6, 0) == (5 << 21) | (6 << 18)
    assert m.node_memory_address(7, 0, 0x3FFFF) == (7 << 21) | 0x3FFFF
    assert m.mac_line_address(5, 0x1FFFFF) == (5 << 18) | 0x3FFFF
    assert m.mac_word(13) == 5
    assert m.mac_beat_mask(13) == (2, 2)
    assert m.mac_beat_mask(8) == (0, 1)


@test
def set_index_rules():
    assert m.set_index(0, 0x3FFC5, 7) == 0x05
    assert m.set_index(1, 0x5, 3) == (1 << 3) | 6
    assert m.set_index(6, 0, 5) == (6 << 3) | 5
    generator = random.Random(9)
    for _ in range(500):
        index = generator.getrandbits(21)
        ctx = generator.getrandbits(3)
        sets = [m.set_index(level, node, ctx) for level, node, _ in m.path(index)]
        assert len(set(sets[1:])) == 6
        assert all(0 <= s < 64 for s in sets)


@test
def register_words():
    words = m.key_shadow_words(bytes(range(32)), 0x0011223344556677)
    assert words[0] == 0x00010203 and words[7] == 0x1C1D1E1F
    assert words[8:] == [0x00112233, 0x44556677]
    assert m.ctx_shadow_word(1, 1, 0x1ABC) == 0x1ABC0003
    assert m.root_shadow_words(0xABCDEF_12345678) == (0x12345678, 0xABCDEF)


@test
def memory_mask():
    memory = {}
    m.memory_write(memory, m.SPACE_MAC, 9, 1, 2, (0xAA << 64) | 0xBB)
    assert memory[(m.SPACE_MAC, 9)] == [0, 0xAA << 64, 0, 0]
    m.memory_write(memory, m.SPACE_MAC, 9, 1, 1, (0xCC << 64) | 0xDD)
    assert memory[(m.SPACE_MAC, 9)] == [0, (0xAA << 64) | 0xDD, 0, 0]
    assert m.memory_read(memory, m.SPACE_DATA, 9) == [0, 0, 0, 0]


# engine

@test
def restore_of_unsaved_line():
    engine = setup_engine()
    beats, err = engine.restore(0, m.line_address(REGION, 77))
    assert (beats, err) == ([0, 0, 0, 0], 1)
    assert not engine.failed[0]
    assert not engine.flushed[0]


@test
def save_and_restore():
    generator = random.Random(10)
    engine = setup_engine()
    saved = {}
    for index in [0, 1, 7, 8, 4095, 0x1FFFFF, 0x12345]:
        address = m.line_address(REGION, index)
        plaintext = random_beats(generator)
        result = engine.save(0, address, plaintext)
        assert result != m.DROPPED
        assert result.counter == 1
        assert result.beats == m.encrypt_line(KEY_A, 0, address, 1, plaintext)
        assert result.tag == m.line_tag(KEY_A, H_A, 0, address, 1, result.beats)
        assert engine.memory[(m.SPACE_DATA, address)] == result.beats
        saved[address] = plaintext
    for address, plaintext in saved.items():
        assert engine.restore(0, address) == (plaintext, 0)
    assert engine.irq_status == 0


@test
def second_save_wins():
    generator = random.Random(11)
    engine = setup_engine()
    address = m.line_address(REGION, 42)
    first, second = random_beats(generator), random_beats(generator)
    assert engine.save(0, address, first).counter == 1
    assert engine.save(0, address, second).counter == 2
    assert engine.restore(0, address) == (second, 0)
    engine.flush(0)
    assert engine.restore(0, address) == (second, 0)


@test
def flush_writes_path_once():
    generator = random.Random(12)
    engine = setup_engine()
    indexes = [0, 1, 9, 0x40000]
    for index in indexes:
        engine.save(0, m.line_address(REGION, index), random_beats(generator))
    engine.writes.clear()
    assert engine.root_read(0) == (0, m.ERROR)
    assert engine.flush(0) == m.OKAY
    node_writes = [w for w in engine.writes if w.space == m.SPACE_NODE]
    written = [w.address for w in node_writes if w.beat == 0]
    expected_nodes = {(level, node) for index in indexes for level, node, _ in m.path(index)}
    assert len(written) == len(set(written)) == len(expected_nodes)
    levels = [(a >> 18) & 7 for a in written]
    assert levels == sorted(levels)
    assert all(w.mask == 3 for w in node_writes)

    # leaf 0 holds lines 0 and 1 and leaf 1 holds line 9, each saved once
    assert engine.roots[0] == 1
    assert engine.root_read(0) == (1, m.OKAY)
    leaf = m.memory_read(engine.memory, m.SPACE_NODE, m.node_memory_address(0, 0, 0))
    counters, mac = m.node_fields(leaf)
    assert counters == [1, 1, 0, 0, 0, 0, 0, 0]
    assert mac == m.node_mac(KEY_A, H_A, 0, 0, 0, counters, 1)
    level1 = m.memory_read(engine.memory, m.SPACE_NODE, m.node_memory_address(0, 1, 0))
    assert m.node_fields(level1)[0] == [1, 1, 0, 0, 0, 0, 0, 0]
    top = m.memory_read(engine.memory, m.SPACE_NODE, m.node_memory_address(0, 6, 0))
    top_counters, top_mac = m.node_fields(top)
    assert top_counters == [1, 1, 0, 0, 0, 0, 0, 0]
    assert top_mac == m.node_mac(KEY_A, H_A, 0, 6, 0, top_counters, 1)

    mac_writes = [w for w in engine.writes if w.space == m.SPACE_MAC]
    assert engine.writes.index(mac_writes[0]) > engine.writes.index(node_writes[-1])
    assert {w.address for w in mac_writes} == {m.mac_line_address(0, i) for i in indexes}
    assert engine.flushed[0] and not engine.cache and not engine.pending_tags
    assert engine.irq_status & m.IRQ_FLUSH_DONE
    assert engine.verify_image(0).ok


@test
def mac_line_masks():
    generator = random.Random(13)
    engine = setup_engine()
    for index in (16, 19):
        engine.save(0, m.line_address(REGION, index), random_beats(generator))
    engine.writes.clear()
    engine.flush(0)
    mac_writes = [w for w in engine.writes if w.space == m.SPACE_MAC]
    assert [(w.address, w.beat, w.mask) for w in mac_writes] == [
        (m.mac_line_address(0, 16), 0, 1), (m.mac_line_address(0, 16), 1, 2)]


@test
def repeated_flush_rounds():
    generator = random.Random(14)
    engine = setup_engine()
    contents = {}
    for round_number in range(3):
        for index in generator.sample(range(200), 20):
            address = m.line_address(REGION, index)
            contents[address] = random_beats(generator)
            engine.save(0, address, contents[address])
        engine.flush(0)
        assert engine.roots[0] == round_number + 1
        report = engine.verify_image(0)
        assert report.ok
        assert set(report.counters) == {m.line_index(a) for a in contents}
        for address, plaintext in contents.items():
            assert engine.restore(0, address) == (plaintext, 0)
        engine.flush(0)
    engine.writes.clear()
    engine.flush(0)
    assert engine.writes == []


@test
def flush_of_restore_only_context():
    engine = setup_engine()
    engine.restore(0, m.line_address(REGION, 5))
    assert not engine.flushed[0]
    engine.writes.clear()
    engine.flush(0)
    assert engine.writes == [] and engine.flushed[0] and engine.roots[0] == 0


@test
def reload_from_saved_root():
    generator = random.Random(15)
    engine = setup_engine()
    contents = {}
    for index in range(0, 64, 3):
        address = m.line_address(REGION, index)
        contents[address] = random_beats(generator)
        engine.save(0, address, contents[address])
    engine.flush(0)
    root = engine.roots[0]

    engine.core_reset()
    assert engine.flushed == [True] * 8 and engine.roots == [0] * 8
    assert engine.commit_key(0, KEY_A, H_A) == m.OKAY
    assert engine.commit_context(0, 1, 0, REGION) == m.OKAY
    assert engine.commit_root(0, root) == m.OKAY
    assert not engine.save_ok[0]
    for address, plaintext in contents.items():
        assert engine.restore(0, address) == (plaintext, 0)
    assert engine.restore(0, m.line_address(REGION, 1)) == ([0, 0, 0, 0], 1)
    assert engine.save(0, m.line_address(REGION, 1), random_beats(generator)) == m.DROPPED
    assert engine.irq_status & m.IRQ_DROP


@test
def save_ok_rules():
    engine = m.Engine()
    assert engine.commit_context(0, 1, 1, REGION) == m.OKAY
    assert engine.commit_root(0, 0) == m.OKAY
    assert not engine.save_ok[0]

    assert engine.commit_key(1, KEY_B, H_B) == m.OKAY
    assert engine.fresh[1] == [True] * 8
    assert engine.commit_root(0, 0) == m.OKAY
    assert engine.save_ok[0] and not engine.fresh[1][0]
    assert engine.commit_root(0, 0) == m.OKAY
    assert not engine.save_ok[0]

    assert engine.commit_key(1, KEY_B, H_B) == m.OKAY
    assert engine.commit_root(0, 5) == m.OKAY
    assert not engine.save_ok[0] and engine.fresh[1][0]
    assert engine.commit_root(0, 0) == m.OKAY and engine.save_ok[0]
    assert engine.commit_context(0, 1, 1, REGION) == m.OKAY
    assert not engine.save_ok[0]
    assert engine.ctx_status() == 0xFF << 8

    assert engine.commit_key(0, KEY_A, H_A) == m.OKAY
    engine.core_reset()
    assert engine.fresh == [[False] * 8, [False] * 8]
    assert engine.keys == [(0, 0), (0, 0)]


@test
def commits_refused_while_not_flushed():
    generator = random.Random(16)
    engine = setup_engine(contexts=(0, 1))
    engine.save(0, m.line_address(REGION, 3), random_beats(generator))
    assert engine.commit_root(0, 0) == m.ERROR
    assert engine.commit_context(0, 1, 0, REGION) == m.ERROR
    assert engine.commit_key(0, KEY_B, H_B) == m.ERROR
    assert engine.keys[0] == (int.from_bytes(KEY_A, "big"), H_A)
    assert engine.commit_key(1, KEY_B, H_B) == m.OKAY
    assert engine.commit_root(1, 0) == m.OKAY
    assert engine.save_ok[0] and not engine.save_ok[1]
    assert engine.ctx_status() == ((1 << 24) | (0b1111_1110 << 8) | 1)
    engine.flush(0)
    assert engine.commit_key(0, KEY_B, H_B) == m.ERROR
    engine.settle(0)
    assert engine.commit_key(0, KEY_B, H_B) == m.OKAY
    assert engine.commit_key(2, KEY_B, H_B) == m.ERROR


@test
def commits_refused_while_busy():
    generator = random.Random(17)
    engine = setup_engine(contexts=(0, 1))
    address = m.line_address(REGION, 5)
    engine.save(0, address, random_beats(generator))
    engine.flush(0)
    engine.settle(0)
    root = engine.roots[0]
    assert engine.commit_root(0, 0) == m.OKAY
    engine.restore(0, address)
    engine.flush(0)
    assert engine.flushed[0] and engine.ctx_status() & 1
    assert engine.commit_root(0, root) == m.ERROR
    assert engine.commit_context(0, 1, 0, REGION) == m.ERROR
    assert engine.commit_key(0, KEY_B, H_B) == m.ERROR
    assert engine.commit_key(1, KEY_B, H_B) == m.OKAY
    engine.settle(0)
    assert engine.commit_root(0, root) == m.OKAY


@test
def admission_checks():
    generator = random.Random(17)
    engine = setup_engine(contexts=(0,))
    outside = m.line_address(REGION + 1, 3)
    assert engine.save(0, outside, random_beats(generator)) == m.DROPPED
    assert engine.restore(0, outside) == ([0, 0, 0, 0], 1)
    assert engine.irq_status == m.IRQ_DROP
    assert engine.save(2, m.line_address(REGION, 3), random_beats(generator)) == m.DROPPED
    assert engine.restore(2, m.line_address(REGION, 3)) == ([0, 0, 0, 0], 1)
    assert engine.writes == [] and engine.flushed == [True] * 8


@test
def contexts_are_separate():
    generator = random.Random(18)
    memory = {}
    engine = setup_engine(memory, contexts=(0, 1))
    engine.commit_context(1, 1, 0, REGION)
    engine.commit_key(0, KEY_A, H_A)
    engine.commit_root(1, 0)
    address = m.line_address(REGION, 10)
    first, second = random_beats(generator), random_beats(generator)
    engine.save(0, address, first)
    ciphertext_first = list(memory[(m.SPACE_DATA, address)])
    engine.save(1, address, second)
    assert memory[(m.SPACE_DATA, address)] != ciphertext_first
    assert engine.restore(1, address) == (second, 0)
    assert engine.restore(0, address)[1] == 1
    engine.flush(0)
    engine.flush(1)
    assert engine.verify_image(1).ok
    assert engine.verify_image(0).bad_lines == [10]


@test
def set_load_tracking():
    generator = random.Random(24)
    engine = setup_engine(contexts=(0, 1))
    engine.save(0, m.line_address(REGION, 0), random_beats(generator))
    assert engine.peak_set_load == 1 and sum(engine.load) == 7
    engine.save(1, m.line_address(REGION + 1, 0), random_beats(generator))
    assert engine.peak_set_load == 2 and sum(engine.load) == 14

    # leaves 0 to 255 fill sets 0 to 63 with four each, and level 1 adds to sets 8 to 15
    indexes = list(range(0, 8 * 256, 8))
    for index in indexes:
        engine.save(0, m.line_address(REGION, index), random_beats(generator))
    nodes = {(0, level, node) for index in indexes for level, node, _ in m.path(index)}
    nodes |= {(1, level, node) for level, node, _ in m.path(0)}
    counts = [0] * 64
    for ctx, level, node in nodes:
        counts[m.set_index(level, node, ctx)] += 1
    assert engine.load == counts
    assert engine.peak_set_load == max(counts) == 9
    engine.flush(0)
    engine.flush(1)
    assert engine.load == [0] * 64 and not engine.cache


def tampered_image(seed):
    generator = random.Random(seed)
    engine = setup_engine()
    contents = {}
    for index in generator.sample(range(4096), 40):
        address = m.line_address(REGION, index)
        contents[address] = random_beats(generator)
        engine.save(0, address, contents[address])
    engine.flush(0)
    return engine, contents, generator


@test
def tampered_data_line():
    engine, contents, generator = tampered_image(19)
    address = sorted(contents)[5]
    stored = engine.memory[(m.SPACE_DATA, address)]
    stored[2] ^= 1 << 77
    report = engine.verify_image(0)
    assert report.bad_lines == [m.line_index(address)] and not report.bad_nodes
    beats, err = engine.restore(0, address)
    assert err == 1 and report.restore_error(m.line_index(address))
    expected = list(contents[address])
    expected[2] ^= 1 << 77
    assert beats == expected
    assert not engine.failed[0]
    other = sorted(contents)[6]
    assert engine.restore(0, other) == (contents[other], 0)


@test
def tampered_mac_line():
    engine, contents, generator = tampered_image(20)
    address = sorted(contents)[9]
    index = m.line_index(address)
    beat, mask = m.mac_beat_mask(index)
    engine.memory[(m.SPACE_MAC, m.mac_line_address(0, index))][beat] ^= 1 << (64 * (mask >> 1) + 3)
    report = engine.verify_image(0)
    assert report.bad_lines == [index]
    assert engine.restore(0, address) == (contents[address], 1)


@test
def tampered_node_fails_context():
    engine, contents, generator = tampered_image(21)
    address = sorted(contents)[0]
    index = m.line_index(address)
    leaf = m.node_memory_address(0, 0, m.node_index(0, index))
    engine.memory[(m.SPACE_NODE, leaf)][1] ^= 1 << 60
    report = engine.verify_image(0)
    assert report.bad_nodes == [(0, m.node_index(0, index))]
    assert report.restore_error(index)
    for other in contents:
        if m.node_index(0, m.line_index(other)) != m.node_index(0, index):
            assert not report.restore_error(m.line_index(other))
            assert engine.restore(0, other) == (contents[other], 0)
            break

    assert engine.restore(0, address) == ([0, 0, 0, 0], 1)
    assert engine.failed[0] and engine.flushed[0]
    assert engine.irq_status & 1
    assert not engine.cache
    assert engine.restore(0, sorted(contents)[-1]) == ([0, 0, 0, 0], 1)
    assert engine.save(0, address, random_beats(generator)) == m.DROPPED
    assert engine.root_read(0) == (engine.roots[0], m.OKAY)
    assert engine.ctx_status() & (1 << 16)

    engine.memory[(m.SPACE_NODE, leaf)][1] ^= 1 << 60
    engine.settle(0)
    assert engine.commit_root(0, engine.roots[0]) == m.OKAY
    assert not engine.failed[0] and not engine.save_ok[0]
    assert engine.restore(0, address) == (contents[address], 0)


@test
def tampered_node_during_saves():
    engine, contents, generator = tampered_image(22)
    engine.commit_key(0, KEY_A, H_A)
    top = m.node_memory_address(0, 6, 0)
    engine.memory[(m.SPACE_NODE, top)][3] ^= 1 << 127
    report = engine.verify_image(0)
    assert report.bad_nodes == [(6, 0)] and not report.counters
    engine.writes.clear()
    assert engine.save(0, sorted(contents)[0], random_beats(generator)) == m.DROPPED
    assert engine.failed[0] and engine.writes == []
    assert engine.irq_status & 1 and engine.irq_status & m.IRQ_DROP


@test
def pending_tags_dropped_on_failure():
    generator = random.Random(23)
    engine = setup_engine()
    near = m.line_address(REGION, 3)
    engine.save(0, near, random_beats(generator))
    engine.flush(0)
    far = m.line_address(REGION, 0x100000)
    engine.save(0, far, random_beats(generator))
    leaf = m.node_memory_address(0, 0, 0)
    engine.memory[(m.SPACE_NODE, leaf)][0] ^= 1
    assert engine.restore(0, near) == ([0, 0, 0, 0], 1)
    assert engine.failed[0] and not engine.pending_tags
    engine.writes.clear()
    engine.flush(0)
    assert engine.writes == []


@test
def unwritten_node_with_nonzero_parent():
    engine = setup_engine(root=3)
    assert engine.restore(0, m.line_address(REGION, 0)) == ([0, 0, 0, 0], 1)
    assert engine.failed[0]
    assert engine.verify_image(0).bad_nodes == [(6, 0)]


def run():
    passed = 0
    failed = 0
    for function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--fixture", default=str(FIXTURE))
    ARGS = parser.parse_args()
    sys.exit(run())
