#!/usr/bin/env python3
"""Write the expected values of the crypto unit testbenches, from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import cse_model as model  # noqa: E402

MASK64 = (1 << 64) - 1


def hex_line(fields):
    """Concatenate (value, bits) fields, first field in the top bits."""
    value = 0
    width = 0
    for field, bits in fields:
        value = (value << bits) | (field & ((1 << bits) - 1))
        width += bits
    return f"{value:0{width // 4}x}"


def aes_vectors(rng, count):
    lines = []
    for _ in range(count):
        key = rng.getrandbits(256)
        block = rng.getrandbits(128)
        lines.append(hex_line([(key, 256), (block, 128), (model.aes_int(key, block), 128)]))
    return lines


def gf64_vectors(rng, count):
    special = [(0, 0), (1, 1), (MASK64, MASK64), (1 << 63, 1 << 63), (1 << 63, 2), (MASK64, 1)]
    pairs = special + [(rng.getrandbits(64), rng.getrandbits(64)) for _ in range(count)]
    return [hex_line([(a, 64), (b, 64), (model.gf64_mul(a, b), 64)]) for a, b in pairs]


def mac_vectors(rng, h_keys, count):
    """Restore cases {fail, slot, m0..m9, mask, stored} and save or node cases {node, slot, m0..m9, mask, tag}."""
    restore = []
    hashed = []
    for n in range(count):
        slot = rng.getrandbits(1)
        words = [rng.getrandbits(64) for _ in range(8)] + [rng.getrandbits(34), rng.getrandbits(56)]
        mask = rng.getrandbits(64)
        tag = model.horner(h_keys[slot], words) ^ mask
        fail = n % 3 == 1
        stored = tag ^ (1 << rng.randrange(64)) if fail else tag
        restore.append(hex_line([(int(fail), 4), (slot, 4)] + [(w, 64) for w in words] + [(mask, 64), (stored, 64)]))

        slot = rng.getrandbits(1)
        words = [rng.getrandbits(64) for _ in range(10)]
        mask = rng.getrandbits(64)
        tag = model.horner(h_keys[slot], words) ^ mask
        hashed.append(hex_line([(n % 2, 4), (slot, 4)] + [(w, 64) for w in words] + [(mask, 64), (tag, 64)]))
    return restore, hashed


def keystream_vectors(rng, keys, count):
    """Line cases {restore, slot, ctx, addr, ctr, block 0..3, mask} and node cases {slot, block, result}."""
    lines = []
    for n in range(count):
        slot = rng.getrandbits(1)
        ctx = rng.getrandbits(3)
        addr = rng.getrandbits(34)
        ctr = rng.getrandbits(56)
        stream = model.keystream(keys[slot], ctx, addr, ctr)
        mask = model.line_mask(keys[slot], ctx, addr, ctr)
        lines.append(hex_line([(n % 2, 4), (slot, 4), (ctx, 4), (addr, 36), (ctr, 56)]
                              + [(s, 128) for s in stream] + [(mask, 64)]))
    nodes = []
    for _ in range(count):
        slot = rng.getrandbits(1)
        block = model.counter_block(model.BLOCK_MASK_NODE, rng.getrandbits(3), rng.getrandbits(21), rng.getrandbits(56))
        nodes.append(hex_line([(slot, 4), (block, 128), (model.aes_int(keys[slot], block), 128)]))
    return lines, nodes


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crypto_vectors.py OUTPUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20)

    write(out / "aes.hex", aes_vectors(rng, 8))
    write(out / "gf64.hex", gf64_vectors(rng, 58))

    h_keys = [rng.getrandbits(64), rng.getrandbits(64)]
    restore, hashed = mac_vectors(rng, h_keys, 12)
    write(out / "mac_keys.hex", [hex_line([(h_keys[0], 64), (h_keys[1], 64)])])
    write(out / "mac_restore.hex", restore)
    write(out / "mac_hash.hex", hashed)

    keys = [rng.getrandbits(256), rng.getrandbits(256)]
    lines, nodes = keystream_vectors(rng, keys, 12)
    write(out / "ks_keys.hex", [hex_line([(keys[0], 256), (keys[1], 256)])])
    write(out / "ks_lines.hex", lines)
    write(out / "ks_nodes.hex", nodes)


if __name__ == "__main__":
    main()
