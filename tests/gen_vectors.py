#!/usr/bin/env python3
"""Write the testbench vector files from the case files, with the reference model.

Each case file in tests/cases/ holds one bench run as a list of commands, one
a line. The model in model/cse_model.py executes them in file order and gives
every expected port transfer, register value and memory image. The bench reads
the result with $readmemh from tests/vectors/NAME.hex, one 128-bit word a line.
"""

import argparse
import os
import pathlib
import random
import shlex
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cse_model as m  # noqa: E402

OP = {
    "END": 0x00, "SAVE": 0x01, "RESTORE": 0x02, "AHB_WRITE": 0x03, "AHB_READ": 0x04, "POLL": 0x05,
    "SYNC": 0x06, "WAIT": 0x07, "SET": 0x08, "TAMPER": 0x09, "RESET": 0x0A, "RESET_AHB": 0x0B,
    "MEMCHECK": 0x0C, "EXPECT_NODE": 0x0D, "ALLOW_NODE": 0x0E, "PHASE": 0x0F, "IRQ_WAIT": 0x10,
    "AWAIT_WRITE": 0x11, "CHECK_NODES": 0x12, "AHB_PAIR": 0x13, "AHB_IDLE": 0x14, "NOTE": 0x15,
    "RACE": 0x16, "AWAIT_HOLD": 0x17, "RESTORE_REPEAT": 0x18, "COUNT_RACE": 0x19, "AWAIT_ACCEPT": 0x1A,
    "FIRST_ACCESS": 0x1B, "AWAIT_HELD": 0x1C, "PAUSE_SAVE": 0x1D, "RESET_HOLD": 0x1E,
}

KNOB = {"latency": 1, "order": 2, "rr_ready": 3, "wr_ready": 4, "rq_ready": 5, "rd_gap": 6, "sw_gap": 7,
        "bounds": 8, "rq_gap": 9, "mac_hold": 10}

REG = {
    "ID": 0x000, "CTX_STATUS": 0x004, "IRQ_STATUS": 0x008, "IRQ_ENABLE": 0x00C, "COMMAND": 0x010,
    "CTX_SHADOW": 0x048, "ROOT_SHADOW_LO": 0x050, "ROOT_SHADOW_HI": 0x054, "ERROR_COUNT": 0x0C0,
}
ID_VALUE = 0x43534501
RESP = {"okay": 0, "error": 1, "any": 2}
RESETS = {"core": 1, "fabric": 2, "both": 3}
TRIGGERS = {"now": 0, "wr2": 1, "sw2": 2, "reads": 3}
PHASES = {"save": 1, "restore": 2, "concurrent": 3, "end": 4, "report": 5}
SPACES = {"data": 0, "mac": 1, "node": 2}
COUNT_ACCESSES = {"read": 0, "clear": 1}
MASK32 = 0xFFFFFFFF


class CaseError(Exception):
    pass


def number(text):
    return int(text, 0)


class Run:
    """One bench run: the model, the vector words and the bookkeeping between them."""

    def __init__(self, name):
        self.name = name
        self.engine = m.Engine()
        self.words = []
        self.saves = 0
        self.restores = 0
        self.last_save = {}
        self.last_restore = {}
        self.free_nodes = False
        self.allowed_nodes = set()
        self.fresh_writes = set()
        self.last_roots = {}
        self.irq_enable = 0
        self.shadow = {}
        self.save_number = 0
        self.rng = random.Random(f"{name}-data")
        self.count_known = True
        self.restores_since_sync = 0

    # vector words

    def header(self, op, a=0, b=0, c=0, d=0):
        word = (OP[op] << 120) | ((a & 0xFF) << 112) | ((b & 0xFFFF) << 96) | ((c & MASK32) << 64)
        self.words.append(word | (d & ((1 << 64) - 1)))

    def payload(self, values):
        self.words.extend(v & m.MASK128 for v in values)

    # model bookkeeping

    def model_writes(self, action, *args):
        before = len(self.engine.writes)
        result = action(*args)
        for write in self.engine.writes[before:]:
            self.fresh_writes.add((write.space, write.address))
        return result, self.engine.writes[before:]

    def address(self, ctx, index, region=None):
        if region is None:
            region = self.engine.region[ctx]
        return m.line_address(region, index)

    def reg_value(self, offset, exact=True):
        """Expected read data and response of a register, from the model state."""
        engine = self.engine
        if offset == REG["ERROR_COUNT"]:
            if exact and self.restores_since_sync:
                raise CaseError("restores may still be returning; sync before reading ERROR_COUNT, or read it "
                                "with mask=0")
            if exact and not self.count_known:
                raise CaseError("ERROR_COUNT depends on the timing of an earlier race, reset or clear; clear it "
                                "after a sync, or read it with mask=0")
            return engine.error_count, 0
        if offset == REG["ID"]:
            return ID_VALUE, 0
        if offset == REG["CTX_STATUS"]:
            return engine.ctx_status(), 0
        if offset == REG["IRQ_STATUS"]:
            return engine.irq_status, 0
        if offset == REG["IRQ_ENABLE"]:
            if self.irq_enable is None:
                raise CaseError("IRQ_ENABLE depends on the outcome of a first transfer after a fabric reset; write it first")
            return self.irq_enable, 0
        if offset in (REG["CTX_SHADOW"], REG["ROOT_SHADOW_LO"], REG["ROOT_SHADOW_HI"]):
            return self.shadow.get(offset, 0), 0
        if 0x060 <= offset < 0x0A0:
            ctx = (offset - 0x060) // 8
            root, resp = engine.root_read(ctx)
            return (root >> 32 if offset & 4 else root) & MASK32, resp
        if 0x0A0 <= offset < 0x0C0 and offset % 4 == 0:
            ctx = (offset - 0x0A0) // 4
            return int(engine.enable[ctx]) | (engine.key_slot[ctx] << 1) | (engine.region[ctx] << 16), 0
        raise CaseError(f"no model value for register {offset:#x}")

    # register traffic

    def write(self, offset, value, resp="okay", size=2):
        self.header("AHB_WRITE", a=RESP[resp], b=size, c=value, d=offset)
        if resp == "okay":
            if offset == REG["IRQ_ENABLE"]:
                self.irq_enable = value & 0x3FF
            elif offset == REG["IRQ_STATUS"]:
                self.engine.irq_status &= ~value
            elif offset == REG["CTX_SHADOW"]:
                self.shadow[offset] = value & 0x1FFF0003
            elif offset == REG["ROOT_SHADOW_LO"]:
                self.shadow[offset] = value & MASK32
            elif offset == REG["ROOT_SHADOW_HI"]:
                self.shadow[offset] = value & 0xFFFFFF
            elif offset == REG["COMMAND"] and (value >> 4) & 7 == 5:
                self.engine.clear_error_count()
                self.count_known = self.restores_since_sync == 0

    def read(self, offset, mask=MASK32, resp=None, size=2, value=None):
        if value is None:
            value, model_resp = self.reg_value(offset, exact=mask != 0)
        else:
            model_resp = 0
        if resp is None:
            resp = "error" if model_resp else "okay"
        self.header("AHB_READ", a=RESP[resp], b=size, c=value, d=((mask & MASK32) << 32) | offset)

    def command(self, operation, index, expect):
        self.write(REG["COMMAND"], (operation << 4) | index, resp="okay" if expect == m.OKAY else "error")

    def poll(self, offset, mask, value, tries=400):
        self.header("POLL", b=tries, c=value, d=((mask & MASK32) << 32) | offset)

    def sync(self, mask=0xFF):
        self.header("SYNC", a=mask)
        for ctx in range(m.CONTEXTS):
            if mask >> ctx & 1:
                self.engine.settle(ctx)
        if mask == 0xFF:
            self.restores_since_sync = 0

    def checked(self, result, expect, what):
        if expect is not None and result != RESP[expect]:
            raise CaseError(f"{what}: the model answers {'ERROR' if result else 'OKAY'}, the case expects {expect}")

    # commands of the case files

    def cmd_key(self, slot, seed=None, value=None, h=None, expect=None, quiet="0"):
        if value is not None:
            key = number(value)
            hash_key = number(h)
        else:
            rng = random.Random(f"key-{seed}")
            key = rng.getrandbits(256)
            hash_key = rng.getrandbits(64)
        slot = number(slot)
        if quiet == "0":
            self.sync()
        for k in range(8):
            self.write(0x020 + 4 * k, (key >> (224 - 32 * k)) & MASK32)
        self.write(0x040, hash_key >> 32)
        self.write(0x044, hash_key & MASK32)
        result = self.engine.commit_key(slot, key, hash_key)
        self.checked(result, expect, f"commit key slot {slot}")
        self.command(1, slot, result)

    def cmd_context(self, ctx, enable="1", slot="0", region="0", expect=None, quiet="0"):
        ctx = number(ctx)
        enable = number(enable)
        slot = number(slot)
        region = number(region)
        if quiet == "0":
            self.sync()
        value = enable | (slot << 1) | (region << 16)
        self.write(REG["CTX_SHADOW"], value)
        self.read(REG["CTX_SHADOW"])
        result = self.engine.commit_context(ctx, enable, slot, region)
        self.checked(result, expect, f"commit context {ctx}")
        self.command(2, ctx, result)
        self.read(0x0A0 + 4 * ctx)

    def cmd_root(self, ctx, value, expect=None, quiet="0", flip=None):
        ctx = number(ctx)
        root = self.last_roots[ctx] if value == "last" else number(value)
        if flip is not None:
            root ^= 1 << number(flip)
        if quiet == "0":
            self.sync()
        self.write(REG["ROOT_SHADOW_LO"], root & MASK32)
        self.write(REG["ROOT_SHADOW_HI"], root >> 32)
        self.read(REG["ROOT_SHADOW_HI"])
        result = self.engine.commit_root(ctx, root)
        self.checked(result, expect, f"commit root {ctx}")
        self.command(3, ctx, result)

    def cmd_setup(self, ctx, slot="0", key="1", region="0"):
        self.cmd_key(slot, seed=key, expect="okay")
        self.cmd_context(ctx, "1", slot, region, expect="okay")
        self.cmd_root(ctx, "0", expect="okay")

    def data_for(self, ctx, index):
        self.save_number += 1
        return [self.rng.getrandbits(128) for _ in range(4)]

    def one_save(self, ctx, index, region=None, after=False, optional=False):
        addr = self.address(ctx, index, region)
        plain = self.data_for(ctx, index)
        wait = self.last_restore.get(addr, -1) + 1
        if after:
            wait = max(wait, self.restores)
        result, writes = self.model_writes(self.engine.save, ctx, addr, plain)
        self.last_save[addr] = self.saves
        self.saves += 1
        if result == m.DROPPED:
            self.header("SAVE", a=ctx, b=0, c=wait, d=addr)
            self.payload(plain)
            return None
        position = len(self.words)
        self.header("SAVE", a=ctx, b=3 if optional else 1, c=wait, d=addr)
        self.payload(plain)
        self.payload(result.beats)
        self.payload([(result.tag << 64) | result.counter])
        if self.free_nodes:
            for level, node, _ in m.path(m.line_index(addr)):
                name = m.node_memory_address(ctx, level, node)
                if name not in self.allowed_nodes:
                    self.allowed_nodes.add(name)
                    self.header("ALLOW_NODE", d=name)
        return position

    def one_restore(self, ctx, index, delay=0, region=None, after=False, repeat=1, staged=False):
        addr = self.address(ctx, index, region)
        wait = self.last_save.get(addr, -1) + 1
        if after:
            wait = max(wait, self.saves)
        beats, err = self.engine.restore(ctx, addr)
        self.last_restore[addr] = self.restores + repeat - 1
        self.restores += repeat
        self.restores_since_sync += repeat
        if delay not in range(1 << 14):
            raise CaseError("delay must be 0 to 16383")
        if staged and (repeat != 1 or err):
            raise CaseError("a restore served from staging is a single restore of a saved line")
        if repeat == 1:
            self.header("RESTORE", a=ctx, b=(err << 15) | (int(staged) << 14) | delay, c=wait, d=addr)
        else:
            self.engine.count_returns(err, repeat - 1)
            self.header("RESTORE_REPEAT", a=ctx, b=(err << 15) | (delay & 0x7FFF), c=wait, d=(repeat << 40) | addr)
        self.payload(beats)
        return err

    def lines(self, first, count, step):
        return [number(first) + i * number(step) for i in range(number(count))]

    def ops_save(self, ctx, index, count="1", step="1", region=None, after="0", optional="0"):
        """Saves of consecutive lines; optional=1 lets the bench accept a save that a failure of its context
        drops, since the model cannot tell whether the line was still staged at the failure."""
        ctx = number(ctx)
        region = None if region is None else number(region)
        return [lambda i=i: self.one_save(ctx, i, region, after == "1", optional == "1")
                for i in self.lines(index, count, step)]

    def ops_restore(self, ctx, index, count="1", step="1", delay="0", region=None, after="0", repeat="1",
                    staged="0"):
        """Restores of consecutive lines; repeat=N restores each line N times in a row in one vector operation,
        which suits lines whose outcome no restore changes. staged=1 marks restores of a line saved once and held
        at fb_wr; the bench allows no data read of the line for those accepted before its ciphertext is written."""
        ctx = number(ctx)
        region = None if region is None else number(region)
        if number(repeat) not in range(1, 1 << 24):
            raise CaseError("repeat must be 1 to 2^24-1")
        return [lambda i=i: self.one_restore(ctx, i, number(delay), region, after == "1", number(repeat),
                                             staged == "1")
                for i in self.lines(index, count, step)]

    def ops_mix(self, seed, count, contexts, lines, saves="50", base="0"):
        rng = random.Random(f"mix-{seed}")
        contexts = [number(c) for c in contexts.split(",")]
        ops = []
        for _ in range(number(count)):
            ctx = rng.choice(contexts)
            index = number(base) + rng.randrange(number(lines))
            if rng.randrange(100) < number(saves):
                ops.append(lambda c=ctx, i=index: self.one_save(c, i))
            else:
                ops.append(lambda c=ctx, i=index: self.one_restore(c, i))
        return ops

    def ops_pingpong(self, ctx, index, count="1", delay="0"):
        """Each line saved and then restored, the restore delayed one cycle more for every line."""
        ctx = number(ctx)
        ops = []
        for k, i in enumerate(self.lines(index, count, "1")):
            ops.append(lambda i=i: self.one_save(ctx, i))
            ops.append(lambda i=i, k=k: self.one_restore(ctx, i, number(delay) + k))
        return ops

    def ops_rotate(self, ctx, index, ways="6", stride="512", rounds="8", kind="save"):
        """Turns over several leaves of one set, a different line of each leaf every round."""
        ctx = number(ctx)
        ops = []
        for r in range(number(rounds)):
            for w in range(number(ways)):
                i = number(index) + w * number(stride) + r % 8
                if kind == "save":
                    ops.append(lambda i=i: self.one_save(ctx, i))
                else:
                    ops.append(lambda i=i: self.one_restore(ctx, i))
        return ops

    def cmd_pingpong(self, *args, **options):
        for op in self.ops_pingpong(*args, **options):
            op()

    def cmd_rotate(self, *args, **options):
        for op in self.ops_rotate(*args, **options):
            op()

    def cmd_save(self, *args, **options):
        for op in self.ops_save(*args, **options):
            op()

    def cmd_restore(self, *args, **options):
        for op in self.ops_restore(*args, **options):
            op()

    def cmd_mix(self, *args, **options):
        for op in self.ops_mix(*args, **options):
            op()

    def cmd_race(self, ctx, index, offset, after="0"):
        """A save and a restore of one line, the restore aimed at the cycle before (-1), of (0) or after (1) the
        save's beat 3, or with an earlier beat (-3, -2). The bench judges by the cycles in which both were accepted, so both outcomes are given."""
        ctx = number(ctx)
        index = number(index)
        offset = number(offset)
        if offset not in range(-3, 2):
            raise CaseError("race offset must be -3 to 1")
        addr = self.address(ctx, index)
        count = self.engine.error_count
        old_beats, old_err = self.engine.restore(ctx, addr)
        number_of_save = self.saves
        position = self.one_save(ctx, index, after=after == "1")
        if position is None:
            raise CaseError("the save of a race must not be dropped")
        new_beats, new_err = self.engine.restore(ctx, addr)
        self.engine.error_count = count
        self.engine.count_returns(old_err)
        if old_err != new_err:
            self.count_known = False
        self.last_restore[addr] = self.restores
        self.restores += 1
        self.restores_since_sync += 1
        self.header("RACE", a=ctx, b=(old_err << 15) | (new_err << 14) | (offset + 3), c=number_of_save,
                    d=(position << 40) | addr)
        self.payload(old_beats)
        self.payload(new_beats)

    def cmd_awaithold(self, timeout="20000"):
        self.header("AWAIT_HOLD", c=number(timeout))

    def cmd_sync(self, ctx=None):
        self.sync(0xFF if ctx is None else 1 << number(ctx))

    def memchecks(self, ctx, strict=False):
        """Compare the context's part of memory written since the last core reset."""
        region = self.engine.region[ctx]
        for space, addr in sorted(self.fresh_writes):
            if space == m.SPACE_DATA and m.line_region(addr) != region:
                continue
            if space != m.SPACE_DATA and (addr >> 21 if space == m.SPACE_NODE else addr >> 18) != ctx:
                continue
            if space == m.SPACE_NODE and self.free_nodes:
                continue
            self.header("MEMCHECK", a=space, b=int(strict), d=addr)
            self.payload(m.memory_read(self.engine.memory, space, addr))

    def expect_nodes(self, writes):
        if self.free_nodes:
            return
        nodes = {}
        for write in writes:
            if write.space == m.SPACE_NODE:
                nodes.setdefault(write.address, [0, 0, 0, 0])[write.beat] = write.data
        for addr, beats in nodes.items():
            self.header("EXPECT_NODE", d=addr)
            self.payload(beats)

    def cmd_flush(self, ctx, wait="1", expect=None, concurrent="0", check="1", quiet="0", tries="400"):
        """quiet=1 issues the flush at once, with traffic of the context still open."""
        ctx = number(ctx)
        if quiet == "0":
            self.sync(1 << ctx if concurrent == "1" else 0xFF)
        result, writes = self.model_writes(self.engine.flush, ctx)
        self.checked(result, expect, f"flush {ctx}")
        self.expect_nodes(writes)
        self.command(4, ctx, result)
        if wait == "1":
            self.cmd_flushwait(ctx, check, tries)

    def cmd_flushwait(self, ctx, check="1", tries="400"):
        ctx = number(ctx) if isinstance(ctx, str) else ctx
        self.poll(REG["CTX_STATUS"], (1 << (8 + ctx)) | (1 << ctx), 1 << (8 + ctx), number(tries))
        if check == "1":
            self.header("CHECK_NODES")
            self.memchecks(ctx, strict=True)

    def cmd_command(self, operation, index, expect):
        operation = number(operation)
        if operation == 5:
            self.checked(m.OKAY, expect, "clear ERROR_COUNT")
        elif operation in (0, 6, 7):
            self.checked(m.ERROR, expect, f"operation {operation}")
        self.write(REG["COMMAND"], (operation << 4) | number(index), resp=expect)

    def cmd_countsweep(self, access, ctx, index, first="0", last="24", step="1"):
        """An errored restore's beat 3 held on l2_rr and let go at each cycle offset from a fixed point, at which an
        ERROR_COUNT read or a clear starts. The bench finds the first offset at which the read misses the return and
        expects the clear to keep the return from that offset on."""
        ctx = number(ctx)
        index = number(index)
        for offset in range(number(first), number(last) + 1, number(step)):
            self.sync()
            if access == "read":
                count, _ = self.reg_value(REG["ERROR_COUNT"])
                if count >= m.ERROR_COUNT_MAX:
                    raise CaseError("a read sweep needs ERROR_COUNT below its maximum")
            else:
                count = 0
            if not self.one_restore(ctx, index):
                raise CaseError("the restore of a count sweep must return with the error set")
            self.header("COUNT_RACE", a=COUNT_ACCESSES[access] | (int(offset == number(first)) << 1), b=offset,
                        c=count)
            if access == "clear":
                self.engine.clear_error_count()
                self.count_known = False

    def cmd_rootread(self, ctx, value="check"):
        ctx = number(ctx)
        self.sync()
        root, resp = self.engine.root_read(ctx)
        if resp == m.OKAY:
            self.last_roots[ctx] = root
        mask = 0 if (self.free_nodes or value == "any") else MASK32
        self.read(0x060 + 8 * ctx, mask=mask)
        self.read(0x064 + 8 * ctx, mask=mask)

    def cmd_status(self, quiet="1"):
        if quiet == "1":
            self.sync()
            self.poll(REG["CTX_STATUS"], 0xFF, 0)
        self.read(REG["CTX_STATUS"], mask=0xFFFFFF00)

    def cmd_irq(self, mask=str(MASK32)):
        self.sync()
        self.read(REG["IRQ_STATUS"], mask=number(mask))

    def cmd_irqclear(self, value):
        self.write(REG["IRQ_STATUS"], number(value))

    def cmd_irqenable(self, value):
        self.write(REG["IRQ_ENABLE"], number(value))

    def cmd_irqwait(self, level, timeout="20000"):
        self.header("IRQ_WAIT", a=number(level), c=number(timeout))

    def cmd_read(self, offset, expect=None, mask=str(MASK32), resp=None, size="2"):
        value = None if expect is None else number(expect)
        if value is None and resp == "error":
            value = 0
        self.read(number(offset), mask=number(mask), resp=resp, size=number(size), value=value)

    def cmd_write(self, offset, value, resp="okay", size="2"):
        self.write(number(offset), number(value), resp=resp, size=number(size))

    def cmd_pair(self, first, second):
        first = number(first)
        second = number(second)
        self.header("AHB_PAIR", c=self.reg_value(first)[0], d=(second << 32) | first)
        self.payload([self.reg_value(second)[0]])

    def cmd_idle(self, cycles, kind="idle"):
        self.header("AHB_IDLE", a={"idle": 0, "busy": 1}[kind], c=number(cycles))

    def cmd_tamper(self, space, ctx, index, beat="0", bit="0", level="0"):
        ctx = number(ctx)
        index = number(index)
        if space == "data":
            addr = self.address(ctx, index)
        elif space == "mac":
            addr = m.mac_line_address(ctx, index)
        else:
            addr = m.node_memory_address(ctx, number(level), index)
        space_number = SPACES[space]
        if space == "node" and (ctx, number(level), index) in self.engine.cache:
            raise CaseError("the node to tamper with is cached; flush its context first")
        if space == "mac" and not self.engine.flushed[ctx]:
            raise CaseError("the MAC line to tamper with may be held in the engine; flush its context first")
        beat = number(beat)
        bit = number(bit)
        self.sync()
        beats = m.memory_read(self.engine.memory, space_number, addr)
        beats[beat] ^= 1 << bit
        self.engine.memory[(space_number, addr)] = beats
        self.header("TAMPER", a=space_number, b=beat, c=bit, d=addr)

    def model_reset(self, which):
        """IRQ_ENABLE is a core register, so a fabric reset leaves it."""
        if which in ("core", "both"):
            self.engine.core_reset()
            self.count_known = self.restores_since_sync == 0
            self.fresh_writes = set()
            self.allowed_nodes = set()
            self.shadow = {}
            self.irq_enable = 0

    def cmd_reset(self, which, when="now", count="0"):
        self.header("RESET", a=RESETS[which], b=TRIGGERS[when], c=number(count))
        self.model_reset(which)

    def cmd_resethold(self, kind, offset_reg, value="0", start="40", hold="200"):
        """A core reset held for hold ns, longer than the minimum, with a register access started start ns after it
        falls. The access reaches the core during the reset and must end with ERROR."""
        if number(start) + 60 > number(hold):
            raise CaseError("the access needs about 60 ns to be answered before the release")
        write = kind == "write"
        self.header("RESET_HOLD", b=(int(write) << 15) | number(start), c=number(value) if write else 0,
                    d=(number(hold) << 32) | number(offset_reg))
        self.model_reset("core")

    def cmd_resetahb(self, which, offset, kind, offset_reg, value=None):
        reg = number(offset_reg)
        write = kind == "write"
        data = number(value) if write else self.reg_value(reg)[0]
        self.header("RESET_AHB", a=RESETS[which], b=(int(write) << 15) | number(offset), c=data, d=reg)
        self.model_reset(which)

    def cmd_wait(self, cycles):
        self.header("WAIT", c=number(cycles))

    def cmd_set(self, knob, value, space="all"):
        if knob == "latency":
            low, _, high = value.partition("-")
            high = high or low
            self.header("SET", a=KNOB[knob], b=3 if space == "all" else SPACES[space],
                        c=(number(high) << 16) | number(low))
        else:
            self.header("SET", a=KNOB[knob], c=number(value))

    def cmd_phase(self, name):
        self.header("PHASE", a=PHASES[name])

    def cmd_awaitwrite(self, ctx, index, timeout="4000"):
        addr = m.mac_line_address(number(ctx), number(index))
        self.header("AWAIT_WRITE", a=m.SPACE_MAC, c=number(timeout), d=addr)

    def cmd_nodes(self, mode):
        self.free_nodes = mode == "free"

    def cmd_note(self, value):
        self.header("NOTE", c=number(value))

    def cmd_accepted(self, wait="0"):
        """Waits until every restore so far is accepted on l2_rq, and then the given cycles."""
        self.header("AWAIT_ACCEPT", b=number(wait), c=self.restores)

    def cmd_busy(self, ctx):
        """Reads busy of one context in CTX_STATUS, while its traffic may still be open."""
        ctx = number(ctx)
        self.read(REG["CTX_STATUS"], mask=1 << ctx)

    def cmd_poll(self, offset, mask, value, tries="400"):
        self.poll(number(offset), number(mask), number(value), number(tries))

    def cmd_firstaccess(self, kind, offset, value=None, edge="1"):
        """A fabric reset of the minimum length, then a transfer with its address phase at rising edge 1, 2 or 3 of
        hclk after the release. The bench takes an ERROR response, or a transfer that is carried out."""
        reg = number(offset)
        edge = number(edge)
        if edge not in (1, 2, 3):
            raise CaseError("edge must be 1, 2 or 3")
        if kind == "write" and reg != REG["IRQ_ENABLE"]:
            raise CaseError("a first write is checked on IRQ_ENABLE")
        if kind == "write":
            data, mask = number(value), 0x3FF
            unchanged = self.reg_value(reg)[0]
        else:
            (data, _), mask = self.reg_value(reg), MASK32
            unchanged = 0
        self.header("FIRST_ACCESS", a=edge | (int(kind == "write") << 2), c=data, d=reg)
        self.payload([(mask << 32) | unchanged])
        if kind == "write":
            self.irq_enable = None

    def cmd_stagedsweep(self, ctx, index, restores="2-4", spacing="1-10", late="2"):
        """A save of a line whose ciphertext waits at fb_wr with fb_wr_ready low, restores of the line at each
        spacing, and fb_wr_ready raised 0 to spacing+late cycles after the last restore but one was accepted, each
        line once."""
        def span(text):
            low, _, high = text.partition("-")
            return range(number(low), number(high or low) + 1)
        ctx = number(ctx)
        line = number(index)
        for count in span(restores):
            for gap in span(spacing):
                for release in range(gap + number(late) + 1):
                    # a MAC line write still on its way would stand at fb_wr ahead of the line
                    self.cmd_wait("100")
                    self.cmd_set("wr_ready", "0")
                    if self.one_save(ctx, line) is None:
                        raise CaseError("the save of a staged-restore sweep must not be dropped")
                    self.header("AWAIT_HELD", a=m.SPACE_DATA, c=4000, d=self.address(ctx, line))
                    self.one_restore(ctx, line, 0, staged=True)
                    for _ in range(count - 1):
                        self.one_restore(ctx, line, gap - 1, staged=True)
                    self.header("AWAIT_ACCEPT", b=release, c=self.restores - 1)
                    self.cmd_set("wr_ready", "100")
                    self.sync()
                    line += 1

    def cmd_flushsplit(self, ctx, index, count="1"):
        """Pairs of lines: the first saved and held at fb_wr with fb_wr_ready low, the second sent up to beat 1, a
        flush of the context, then beats 2 and 3 of the second line and a restore of it. The staged first line keeps
        the flush waiting, so the north port holds the beats and the restore until the flush ends, and the restore
        must find the second line in staging."""
        ctx = number(ctx)
        for pair in range(number(count)):
            staged = number(index) + 2 * pair
            line = staged + 1
            self.sync()
            self.cmd_wait("100")
            self.cmd_set("wr_ready", "0")
            if self.one_save(ctx, staged) is None:
                raise CaseError("the staged line of a split flush must not be dropped")
            self.header("AWAIT_HELD", a=m.SPACE_DATA, c=4000, d=self.address(ctx, staged))

            # the save of the second line is accepted at its beat 3, after the flush
            result, writes = self.model_writes(self.engine.flush, ctx)
            if result != m.OKAY:
                raise CaseError("the flush of a split flush must be accepted")
            if self.one_save(ctx, line) is None:
                raise CaseError("the second line of a split flush must not be dropped")
            self.header("PAUSE_SAVE", a=1, b=2, c=4000)
            self.expect_nodes(writes)
            self.command(4, ctx, result)
            self.cmd_wait("20")
            self.header("PAUSE_SAVE", a=0)
            self.one_restore(ctx, line, staged=True)
            self.cmd_accepted("50")
            self.cmd_set("wr_ready", "100")
            self.sync()

    def cmd_flushheld(self, ctx, index, other, other_index, release="1-31", gap="1-3", write="2,10,62", beat="2",
                      dirty="1", own="0"):
        """A line of context other held at fb_wr with fb_wr_ready low, a save of ctx stopped before the given beat, a
        flush of ctx, and the rest of that save accepted from release cycles after the address phase of the flush
        command. A restore of the held line is accepted gap cycles after the save's beat 3, or one cycle later when
        l2_rq_ready is low in that cycle, and fb_wr_ready rises write cycles after the restore. Where the flush holds
        beat 3 in the north port the restore waits behind it, and it must still be served from staging. Each step first
        saves and writes dirty lines of ctx, so that the flush has nodes to write back. With own=1 a line of ctx is
        staged behind the held line as well, and a restore of it is accepted before the flush command."""
        def span(text):
            if "," in text:
                return [number(value) for value in text.split(",")]
            low, _, high = text.partition("-")
            return range(number(low), number(high or low) + 1)
        ctx = number(ctx)
        other = number(other)
        stop = number(beat)
        if ctx == other:
            raise CaseError("the held line must be of another context")
        if stop not in (2, 3):
            raise CaseError("the save of ctx stops before beat 2 or beat 3")
        if min(span(release)) < 1 or min(span(gap)) < 1 or min(span(write)) < 2:
            raise CaseError("release and gap must be at least 1 and write at least 2, the bench's shortest steps")
        if max(span(gap)) > 99 or max(span(write)) > 99:
            raise CaseError("gap and write must be below 100, so that the step note reads as release, gap, write")
        if not self.free_nodes:
            raise CaseError("the flush may take the split line or not, so node writes must be free")
        line = number(index)
        held = number(other_index)
        for release_cycles in span(release):
            for gap_cycles in span(gap):
                for write_cycles in span(write):
                    self.cmd_note(str(release_cycles * 10000 + gap_cycles * 100 + write_cycles))

                    # dirty nodes for the flush
                    for _ in range(number(dirty)):
                        if self.one_save(ctx, line) is None:
                            raise CaseError("the saves of a held flush must not be dropped")
                        line += 1
                    self.sync()

                    # the held line, and with own=1 a line of ctx behind it
                    self.cmd_wait("100")
                    self.cmd_set("wr_ready", "0")
                    if self.one_save(other, held) is None:
                        raise CaseError("the held line must not be dropped")
                    self.header("AWAIT_HELD", a=m.SPACE_DATA, c=4000, d=self.address(other, held))
                    if own == "1":
                        if self.one_save(ctx, line) is None:
                            raise CaseError("the staged line of ctx must not be dropped")
                        self.one_restore(ctx, line, staged=True)
                        self.cmd_accepted("10")
                        line += 1

                    # the split save, the flush, and the restore of the held line
                    result, writes = self.model_writes(self.engine.flush, ctx)
                    if result != m.OKAY:
                        raise CaseError("the flush of a held flush must be accepted")
                    if self.one_save(ctx, line) is None:
                        raise CaseError("the saves of a held flush must not be dropped")
                    line += 1
                    self.header("PAUSE_SAVE", a=1, b=stop, c=4000)
                    self.one_restore(other, held, gap_cycles - 1, after=True, staged=True)
                    self.header("PAUSE_SAVE", a=2, c=release_cycles - 1)
                    self.command(4, ctx, result)
                    self.header("AWAIT_ACCEPT", b=write_cycles - 2, c=self.restores)
                    self.cmd_set("wr_ready", "100")
                    self.sync()
                    held += 1

    def cmd_waitfail(self, ctx):
        ctx = number(ctx)
        self.poll(REG["CTX_STATUS"], 1 << (16 + ctx), 1 << (16 + ctx))

    def cmd_sweep(self, which, kind, offset_reg, first="0", last="30", step="1", value="0"):
        """A reset at every cycle offset of one register access, each followed by accesses that must work."""
        for offset in range(number(first), number(last) + 1, number(step)):
            self.cmd_resetahb(which, str(offset), kind, offset_reg, value)
            if which == "fabric":
                self.read(REG["ID"])
            else:
                self.read(REG["ID"], resp="any")
                self.cmd_wait("40")
                self.read(REG["ID"])


def parse(path):
    """Lines of a case file as (command, positional, options, block)."""
    steps = []
    stack = [steps]
    for number_of_line, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        words = shlex.split(text)
        positional = [w for w in words[1:] if "=" not in w]
        options = dict(w.split("=", 1) for w in words[1:] if "=" in w)
        if words[0] == "together":
            block = []
            stack[-1].append(("together", [], {}, block, number_of_line))
            stack.append(block)
        elif words[0] == "end":
            if len(stack) == 1:
                raise CaseError(f"{path}:{number_of_line}: end without together")
            stack.pop()
        else:
            stack[-1].append((words[0], positional, options, None, number_of_line))
    if len(stack) != 1:
        raise CaseError(f"{path}: together without end")
    return steps


def generate(path):
    run = Run(path.stem)
    for command, positional, options, block, line in parse(path):
        try:
            if command == "together":
                streams = []
                for sub, sub_positional, sub_options, _, _ in block:
                    maker = getattr(run, f"ops_{sub}", None)
                    if maker is None:
                        raise CaseError(f"only save, restore and mix may stand in together, not {sub}")
                    streams.append(maker(*sub_positional, **sub_options))
                while any(streams):
                    for stream in streams:
                        if stream:
                            stream.pop(0)()
                continue
            handler = getattr(run, f"cmd_{command}", None)
            if handler is None:
                raise CaseError(f"unknown command {command}")
            handler(*positional, **options)
        except (CaseError, TypeError, ValueError, KeyError) as error:
            raise CaseError(f"{path}:{line}: {error}") from error
    run.header("END")
    return run


def write_vectors(run, source, target):
    lines = [f"// generated by tests/gen_vectors.py from tests/cases/{source.name}; do not edit"]
    lines += [f"{word:032x}" for word in run.words]
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", type=pathlib.Path, help="case files (default: tests/cases/*.case)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "vectors")
    arguments = parser.parse_args()
    cases = arguments.cases or sorted((ROOT / "tests" / "cases").glob("*.case"))
    if not cases:
        sys.exit("no case files found")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for path in cases:
        try:
            run = generate(path)
        except CaseError as error:
            sys.exit(f"error: {error}")
        target = arguments.out / f"{path.stem}.hex"
        write_vectors(run, path, target)
        print(f"{os.path.relpath(target, ROOT)}: {len(run.words)} words, {run.saves} saves, {run.restores} restores")


if __name__ == "__main__":
    main()
