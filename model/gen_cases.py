#!/usr/bin/env python3
"""Writes the programs and load words of the testbench's runs into tests/cases/."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vrf_model import (  # noqa: E402
    MASK64, VADD, VSUB, VAND, VOR, VXOR, VMIN, VMAX, VMINU, VMAXU, VADDI, VMV, VSPLAT, VSEL,
    VSLL, VSRL, VSRA, VSLLI, VSRLI, VSRAI, VCMPEQ, VCMPNE, VCMPLT, VCMPLTU, VPERM, MOR, MXOR,
    MPOP, MFF, MREGS, BINARY, COMPARES, MASK_LOGIC, Cluster, Scheduler, Uop, elements, join,
)

GENERATOR = "model/gen_cases.py"

# A program is a list of 128-bit commands that the bench runs in order:
#   [127:124] kind, [123:112] gap, [111:96] flags, [95:72] argument, [71:0] payload.
# Each command starts `gap` cycles after the previous one was carried out (an op when
# it was transferred). Op: argument = planned transfer cycle from the last idle
# (0xFFF unknown), planned stall, expected scalar (0xFF for all ones); payload = the
# micro-op. Bus word: argument = tag; payload = seed, cycle after the last idle or
# reset for a scheduled word, and index of its data in the _words file. Ring packet:
# argument = write, register, node; payload = anchor cycle after a ring reset (or the
# number of nibbles sent of a packet cut short), data. Ring clock: argument = 1 to run,
# 0 to stop; with F_FROM_RELEASE the gap counts from the last core reset's release.
# Idle waits until every op has completed and the ring is quiet.

# Command kinds
END, OP, LOAD, RING, IDLE, CORE_RESET, RING_RESET, GAP, MEASURE, RING_CLOCK = range(10)

# Op flags
F_STRICT = 1 << 0
F_SCALAR = 1 << 1
KILLS_SHIFT = 2
F_ABANDON = 1 << 4
PERR_SHIFT = 5
F_MASK_ANCHOR = 1 << 9
F_MASK_PROBE = 1 << 10
F_PERM_PROBE = 1 << 11
F_RESET_TRY = 1 << 12

# Flags of the other commands
F_SCHEDULED = 1 << 1
F_SEEDED = 1 << 2
F_VALID = 1 << 3
F_VECTOR = 1 << 4
F_BLOCK = 1 << 0
F_CHECK = 1 << 1
F_ANCHOR = 1 << 2
F_SETTLE = 1 << 3
F_CUT = 1 << 4
F_FILL = 1 << 0
F_AFTER_WRITE = 1 << 1
F_FROM_RELEASE = 1 << 0

# Registers kept for read-back
SPARES = list(range(120, 128))
ZERO_REG = 119
TEMPS = list(range(24, 32))

# A load's destination is left alone this long after its last use
LOAD_MARGIN = 25


class GenError(Exception):
    pass


def mix64(z):
    z = (z + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def seeded(seed):
    """The 512-bit word that the bench expands from a 32-bit seed."""
    return join([mix64((seed << 3) | i) for i in range(8)], 64)


class Program:
    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(f"{name}:{seed}")
        self.records = []
        self.words = []
        self.listing = []
        self.arch = Cluster()
        self.sched = Scheduler()
        self.time = 0
        self.planned = True
        self.rob = 0
        self.touch = {}
        self.loaded = {}
        self.loads_from = 41
        self.victim_open = False
        self.reserved = {}
        self.free_temps = list(TEMPS)
        self.pending_mff = []
        self.mask_written = {}
        self.perm_written = {}
        self.last_kind = None
        self.segment = []

    # Records

    def emit(self, kind, gap, flags=0, arg=0, payload=0, note=""):
        if not 0 <= gap < 1 << 12:
            raise GenError(f"gap {gap} out of range at {note}")
        if self.victim_open and kind not in (OP, IDLE, END):
            raise GenError("only ops may follow a killed op before the next idle")
        assert flags < 1 << 16 and arg < 1 << 24 and payload < 1 << 72
        self.records.append((kind << 124) | (gap << 112) | (flags << 96) | (arg << 72) | payload)
        self.listing.append(f"{len(self.records) - 1:5d} t={self.time:6d} {note}")
        self.last_kind = kind

    def replan(self):
        """Stalls of the segment's ops with every load of the segment known: a load can
        only delay a read that starts two or more cycles after it."""
        sched = Scheduler()
        for kind, *rest in self.segment:
            if kind == "load":
                sched.load(*rest)
        for kind, *rest in self.segment:
            if kind == "op":
                index, c, u = rest
                t, leave = sched.accept(c, u)
                stall = leave - c - 1
                plan = (c << 4) | stall if c < 0xFFF and stall < 16 else 0xFFF << 4
                self.records[index] = (self.records[index] & ~(0xFFFF << 80)) | (plan << 80)
                self.listing[index] += f" planned stall={stall}"
        self.segment = []

    def next_rob(self):
        self.rob = (self.rob + 1) & 0xFF
        return self.rob

    # Ops

    def op(self, opcode, gap=1, at=None, strict=False, kills=0, abandon=False, perr=0,
           flags=0, **fields):
        fields.setdefault("sdst", self.rng.randrange(128))
        fields.setdefault("rob", self.next_rob())
        u = Uop(opcode, **fields)
        c = self.time + gap if at is None else at
        gap = c - self.time
        if gap < (1 if self.last_kind == OP else 0):
            raise GenError(f"op gap {gap} too small")
        touched = set(u.sources()) | ({u.vd} if u.writes_vector() else set())
        for reg in touched:
            if reg in self.loaded and c < self.loaded[reg] + 11:
                raise GenError(f"register {reg} used {c - self.loaded[reg]} cycles after its load")
        plan, stall = None, 0
        if self.planned:
            t, leave = self.sched.accept(c, u)
            plan, stall = c, leave - c - 1
            self.segment.append(("op", len(self.records), c, u))
        executes = not (kills and abandon)
        scalar = self.arch.execute(u) if executes else None
        if scalar is not None:
            flags |= F_SCALAR
        flags |= (kills << KILLS_SHIFT) | (perr << PERR_SHIFT)
        if abandon:
            flags |= F_ABANDON
        if strict:
            flags |= F_STRICT
        for reg in touched:
            self.touch[reg] = c + stall
            self.loaded.pop(reg, None)
        if u.mask_write() is not None:
            self.mask_written[u.mask_write()] = c + stall
        if opcode == VPERM:
            self.perm_written[u.vd] = c + stall
        self.time = c
        if scalar is None:
            value = 0
        elif scalar == MASK64:
            value = 0xFF
        elif scalar < 0xFF:
            value = scalar
        else:
            raise GenError(f"scalar {scalar:x} does not fit the record")
        if plan is None or plan >= 0xFFF or stall > 15:
            plan, stall = 0xFFF, 0
        self.emit(OP, gap, flags, arg=(plan << 12) | (stall << 8) | value, payload=u.encode(),
                  note=f"op {u} stall={stall} kills={kills} scalar={scalar}")
        if kills:
            self.victim_open = True
        return u

    # Bus words

    def bus(self, side, data, gap=1, at=None, schedule=None, seed=None):
        """A word on ldi_*: `gap` after the last command, or at cycle `schedule` of the sync
        point without holding up the commands behind it."""
        if schedule is not None:
            e, gap, flags = schedule, 0, F_SCHEDULED
        else:
            e = self.time + gap if at is None else at
            gap = e - self.time
            flags = 0
            if gap < (1 if self.last_kind in (OP, LOAD) else 0):
                raise GenError("bus words need their own cycle")
            self.time = e
        if seed is not None:
            index, flags = 0, flags | F_SEEDED
        else:
            index, seed = len(self.words), 0
            self.words.append(data)
        flags |= (F_VALID if side & 1 else 0) | (F_VECTOR if side & 2 else 0)
        vector = (side & 3) == 3
        tag = (side >> 2) & 0x7F
        if vector:
            if tag in self.touch and e < self.touch[tag] + LOAD_MARGIN:
                raise GenError(f"load into {tag} only {e - self.touch[tag]} cycles after its use")
            if e >= self.loads_from:
                self.arch.load(tag, data)
                if self.planned:
                    self.sched.load(e, tag)
                    self.segment.append(("load", e, tag))
                self.loaded[tag] = e
        self.emit(LOAD, gap, flags, arg=tag, payload=(seed << 32) | ((schedule or 0) << 16) | index,
                  note=f"bus e={e} side={side & 0x1FF:x} tag={tag} vector={vector}")
        return index

    def side(self, tag, valid=1, vector=1):
        return (tag << 2) | (vector << 1) | valid

    def load(self, tag, data=None, gap=1, at=None, schedule=None):
        seed = None
        if data is None:
            seed = self.rng.getrandbits(32)
            data = seeded(seed)
        return self.bus(self.side(tag), data, gap, at, schedule, seed)

    def passing_word(self, gap=1, at=None, valid=1, schedule=None):
        """A bus word that is not a vector load."""
        side = self.side(self.rng.randrange(128), valid=valid, vector=0)
        seed = self.rng.getrandbits(32)
        return self.bus(side, seeded(seed), gap, at, schedule, seed)

    # Ring

    def ring(self, node, write=0, reg=0, data=0, block=True, check=True, settle=True, anchor=None,
             cut=None, gap=0):
        flags = (F_BLOCK if block else 0) | (F_CHECK if check else 0) | (F_SETTLE if settle else 0)
        if anchor is not None:
            flags |= F_ANCHOR
        if cut is not None:
            flags |= F_CUT
            anchor = cut
        arg = node | (reg << 3) | (write << 4)
        self.emit(RING, gap, flags, arg=arg, payload=((anchor or 0) << 16) | data,
                  note=f"ring node={node} write={write} reg={reg} data={data:04x} anchor={anchor}")
        if block:
            self.replan()
            self.planned = False
        if write and reg == 0 and node == 1:
            self.arch.predication_off = bool(data & 1)

    def idle(self, gap=1):
        self.flush_mff()
        self.replan()
        self.emit(IDLE, gap, note="idle")
        self.time = 0
        self.planned = True
        self.sched.reset()
        self.touch = {}
        self.loaded = {}
        self.loads_from = -1000
        self.victim_open = False
        self.mask_written = {}
        self.perm_written = {}
        self.reserved = {r: (index, -1000) for r, (index, _) in self.reserved.items()}

    def status_reads(self, nodes):
        """Status registers are read once their counts have been still for eight ring cycles."""
        self.idle(gap=45)
        for node in nodes:
            self.ring(node, reg=1)
        self.idle()

    def ring_clock(self, run, gap=0, from_release=False):
        self.emit(RING_CLOCK, gap, F_FROM_RELEASE if from_release else 0, arg=int(run),
                  note=f"ring clock {'runs' if run else 'stops'} gap={gap} from_release={from_release}")

    def gap_check(self, cycles):
        self.emit(GAP, 0, 1 if cycles is not None else 0, arg=cycles or 0, note=f"gap check {cycles}")

    def measure(self, what):
        self.emit(MEASURE, 0, arg=what, note=f"measure {what}")

    def core_reset(self, hold=6, fill=None, after_write=False):
        """Assert rst_n for `hold` cycles; returns the release edge relative to the new sync.
        With after_write, rst_n is first sampled low at the first edge after the last ring
        write loads its control register."""
        self.flush_mff()
        uop = fill.encode() if fill is not None else 0
        flags = (F_FILL if fill is not None else 0) | (F_AFTER_WRITE if after_write else 0)
        self.replan()
        self.emit(CORE_RESET, 1, flags, arg=hold, payload=uop,
                  note=f"core reset hold={hold} after_write={after_write}")
        self.time = 0
        self.planned = True
        self.sched.reset()
        self.arch.reset()
        self.touch = {}
        self.loaded = {}
        self.loads_from = hold + 41
        self.victim_open = False
        self.mask_written = {}
        self.perm_written = {}
        self.free_temps = list(TEMPS)
        self.pending_mff = []
        self.reserved = {}
        return hold

    def ring_reset(self, hold=10):
        self.emit(RING_RESET, 0, arg=hold, note=f"ring reset hold={hold}")
        self.arch.predication_off = False

    def end(self):
        self.flush_mff()
        self.replan()
        self.emit(IDLE, 1, note="idle")
        self.emit(END, 0, note="end")

    # Read-back: a load of the expected value, a compare and a find-first

    def preload(self, avoid_bank=None, gap=1):
        free = [r for r in SPARES if r not in self.reserved]
        choices = [r for r in free if (r & 3) != avoid_bank] or free
        if not choices:
            raise GenError("no spare register free")
        spare = min(choices, key=lambda r: self.touch.get(r, -1000))
        earliest = self.touch.get(spare, -1000) + LOAD_MARGIN
        if self.time + gap < earliest:
            gap = earliest - self.time
        index = self.bus(self.side(spare), 0, gap)
        self.reserved[spare] = (index, self.time)
        self.arch.load(spare, 0)
        return spare

    def fill_word(self, spare, value):
        index, e = self.reserved.pop(spare)
        self.words[index] = value
        self.arch.load(spare, value)
        return e

    def temp(self):
        if not self.free_temps:
            self.flush_mff()
        return self.free_temps.pop(0)

    def verify(self, reg, spare, gap=1, **kw):
        """Compare `reg` with a preloaded spare; the find-first that checks it comes later."""
        e = self.fill_word(spare, self.arch.vregs[reg])
        c = max(self.time + gap, e + 11)
        mask = self.temp()
        u = self.op(VCMPNE, at=c, ew=0, vs1=reg, vs2=spare, mdst=mask, **kw)
        self.pending_mff.append((mask, self.time))
        return u

    def flush_mff(self):
        for mask, c in self.pending_mff:
            at = max(self.time + 1, c + 4)
            self.op(MFF, at=at, ew=0, msrc=mask)
            self.free_temps.append(mask)
        self.pending_mff = []

    def check(self, regs):
        regs = list(regs)
        while regs:
            batch, regs = regs[:8], regs[8:]
            spares = [self.preload(avoid_bank=r & 3) for r in batch]
            for reg, spare in zip(batch, spares):
                self.verify(reg, spare)
            self.flush_mff()

    def check_masks(self, masks):
        masks = list(masks)
        while masks:
            batch, masks = masks[:3], masks[3:]
            spares = [self.preload(avoid_bank=ZERO_REG & 3) for _ in batch]
            self.op(VSPLAT, ew=0, vd=ZERO_REG, imm=0)
            pairs = []
            for m, spare in zip(batch, spares):
                value = self.arch.mask(m)
                pattern = join([0xFF if (value >> i) & 1 else 0 for i in range(64)], 8)
                e = self.fill_word(spare, pattern)
                t1 = self.temp()
                self.op(VCMPNE, at=max(self.time + 1, e + 11), ew=0, vs1=spare, vs2=ZERO_REG, mdst=t1)
                pairs.append((m, t1, self.time))
            logic = []
            for m, t1, c in pairs:
                t2 = self.temp()
                self.op(MXOR, at=max(self.time + 1, c + 4), msrc=m, vs1=t1, mdst=t2)
                logic.append((t1, t2, self.time))
            for t1, t2, c in logic:
                self.op(MFF, at=max(self.time + 1, c + 4), ew=0, msrc=t2)
                self.free_temps += [t1, t2]

    # Helpers for stimulus

    def fill(self, regs):
        for r in regs:
            earliest = self.touch.get(r, -1000) + LOAD_MARGIN
            self.load(r, gap=max(1, earliest - self.time))

    def random_mask(self, m, vs1, vs2, ew=0, gap=1):
        return self.op(self.rng.choice(sorted(COMPARES)), gap=gap, ew=ew, vs1=vs1, vs2=vs2, mdst=m)

    def pick(self, pool, bank=None, exclude=()):
        choices = [r for r in pool if (bank is None or (r & 3) == bank) and r not in exclude]
        return self.rng.choice(choices)

    def write(self, directory, listing_dir=None):
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as f:
            f.write(f"// generated by {GENERATOR}: program of the {self.name} run\n")
            for word in self.records:
                f.write(f"{word:032x}\n")
        path = os.path.join(directory, f"{self.name}_words.hex")
        with open(path, "w") as f:
            f.write(f"// generated by {GENERATOR}: load-return words of the {self.name} run\n")
            for word in self.words or [0]:
                f.write(f"{word:0128x}\n")
        if listing_dir:
            with open(os.path.join(listing_dir, f"{self.name}.txt"), "w") as f:
                f.write("\n".join(self.listing) + "\n")


# Stimulus pieces shared by the runs

def power_on(prog):
    """The first op is attempted from the first cycle after reset and must be taken at k+41."""
    prog.op(VSPLAT, at=41, strict=True, flags=F_RESET_TRY, ew=0, vd=ZERO_REG, imm=0)
    prog.idle()


def filler(prog, pool, gap=1, strict=True):
    a, b = prog.rng.sample([0, 1, 2, 3], 2)
    return prog.op(prog.rng.choice([VADD, VXOR, VSUB, VOR]), gap=gap, strict=strict, ew=prog.rng.randrange(4),
                vd=prog.pick(pool), vs1=prog.pick(pool, a), vs2=prog.pick(pool, b))


def conflict_free_op(prog, regs, masks, no_write=(), gap=1, strict=True):
    """A random op whose sources lie in distinct banks and that meets no stall."""
    rng = prog.rng
    c = prog.time + gap
    usable = [r for r in regs if not (r in prog.loaded and c < prog.loaded[r] + 11)]
    writable = [r for r in usable if r not in no_write]
    for _ in range(200):
        kind = rng.choices(
            ["binary", "unary", "shift", "compare", "masked", "select", "permute", "logic", "scalar", "splat"],
            [30, 8, 12, 10, 10, 6, 6, 5, 8, 5])[0]
        banks = rng.sample([0, 1, 2, 3], 3)
        try:
            vs1, vs2, vs3 = (prog.pick(usable, b) for b in banks)
        except IndexError:
            continue
        fields = dict(ew=rng.randrange(4), vd=rng.choice(writable), vs1=vs1, vs2=vs2, vs3=vs3)
        if kind == "binary":
            opcode = rng.choice([VADD, VSUB, VAND, VOR, VXOR, VMIN, VMAX, VMINU, VMAXU])
        elif kind == "unary":
            opcode = rng.choice([VADDI, VMV])
            fields["imm"] = rng.randrange(256)
        elif kind == "shift":
            opcode = rng.choice([VSLL, VSRL, VSRA, VSLLI, VSRLI, VSRAI])
            fields["imm"] = rng.randrange(256)
        elif kind == "compare":
            opcode = rng.choice(sorted(COMPARES))
            fields["mdst"] = rng.choice(masks)
        elif kind == "masked":
            opcode = rng.choice([VADD, VXOR, VSUB, VMAXU])
            fields.update(masked=1, msrc=rng.choice(masks))
        elif kind == "select":
            opcode = VSEL
        elif kind == "permute":
            opcode = VPERM
        elif kind == "logic":
            opcode = rng.choice(sorted(MASK_LOGIC))
            fields.update(msrc=rng.choice(masks), vs1=rng.choice(masks), mdst=rng.choice(masks))
        elif kind == "scalar":
            opcode = rng.choice([MPOP, MFF])
            fields["msrc"] = rng.choice(masks)
        else:
            opcode = VSPLAT
            fields["imm"] = rng.randrange(256)
        u = Uop(opcode, **fields)
        trial = copy.deepcopy(prog.sched)
        t, leave = trial.accept(c, u)
        if leave != c + 1:
            continue
        return prog.op(opcode, gap=gap, strict=strict, **fields)
    raise GenError("no conflict-free op found")


def traffic(prog, regs, masks, count, load_pool=(), strict=True):
    """A conflict-free stretch at one op per cycle, with a load in some cycles. The interface
    promises 64 transfers in a row for such a stream, so only those are held to their cycle."""
    load_pool = list(load_pool)
    for i in range(count):
        gap = 1
        if load_pool and i % 5 == 2:
            ready = [r for r in load_pool if prog.time + 1 >= prog.touch.get(r, -1000) + LOAD_MARGIN]
            if ready:
                prog.load(prog.rng.choice(ready), gap=1)
                gap = 0
        conflict_free_op(prog, list(regs) + load_pool, masks, no_write=load_pool, gap=gap,
                         strict=strict and i < 64)


def random_op(prog, regs, masks, gap=1):
    """A random op on random tags, leaving out the cases the interface leaves open."""
    rng = prog.rng
    opcode = rng.choice(sorted(BINARY) + [VADDI, VMV, VSPLAT, VSEL, VSLLI, VSRLI, VSRAI, VPERM] +
                        sorted(COMPARES) + sorted(MASK_LOGIC) + [MPOP, MFF, VADD, VSEL])
    fields = dict(ew=rng.randrange(4), vd=rng.choice(regs), vs1=rng.choice(regs), vs2=rng.choice(regs),
                  vs3=rng.choice(regs), msrc=rng.choice(masks), mdst=rng.choice(masks),
                  imm=rng.randrange(256), masked=int(rng.random() < 0.25))
    if opcode in MASK_LOGIC:
        fields["vs1"] = rng.choice(masks)
    u = Uop(opcode, **fields)
    recent = [Uop.decode(r & ((1 << 72) - 1)) for r in prog.records[-6:] if (r >> 124) == OP]
    if u.read_cycles() > 1:
        # A multi-read op close behind the writer of its mask or of a source it takes from a
        # permute is left out: when its reads start is not stated.
        for w in recent:
            if w.mask_write() is not None and w.mask_write() in u.mask_reads():
                fields["masked"] = 0
            if w.op == VPERM and w.vd in u.sources():
                return None
    c = prog.time + gap
    for r in set(u.sources()) | ({u.vd} if u.writes_vector() else set()):
        if r in prog.loaded and c < prog.loaded[r] + 11:
            return None
    return prog.op(opcode, gap=gap, **fields)


def arm(prog, slice_, mode, byte, tag):
    prog.ring(2 + slice_, write=1, data=mode | (byte << 2) | (tag << 6))
    prog.idle(gap=2)


def pattern(bits):
    return join([0xFF if (bits >> i) & 1 else 0 for i in range(64)], 8)


def sweep_masks(rng):
    """An empty and a full mask, then one whose lowest set bit is p for each p, with
    random bits above p that are neither all set nor all clear. Bits 8, 16 and 32 are
    set above p, so that every width's limit has a set bit just past it."""
    cases = [0, MASK64]
    for p in range(64):
        above = list(range(p + 1, 64))
        bits = 1 << p
        for b in above:
            if rng.random() < 0.5:
                bits |= 1 << b
        for limit in (8, 16, 32):
            if limit > p:
                bits |= 1 << limit
        if len(above) >= 2:
            free = [b for b in above if b not in (8, 16, 32)]
            on, off = rng.sample(free, 2)
            bits = (bits | (1 << on)) & ~(1 << off)
        cases.append(bits)
    return cases


def find_first_sweep(prog, pool, masks):
    """MFF and MPOP at every width on each of the sweep masks, built by a load and a
    compare against zero."""
    rng = prog.rng
    cases = sweep_masks(rng)
    holders = [r for r in pool if r & 3 != ZERO_REG & 3]
    for start in range(0, len(cases), len(masks)):
        batch = cases[start:start + len(masks)]
        prog.op(VSPLAT, ew=0, vd=ZERO_REG, imm=0)
        loaded = []
        for reg, bits in zip(rng.sample(holders, len(batch)), batch):
            prog.load(reg, pattern(bits))
            loaded.append((reg, prog.time))
        for (reg, e), mask in zip(loaded, masks):
            prog.op(VCMPNE, at=max(prog.time + 1, e + 11), ew=0, vs1=reg, vs2=ZERO_REG, mdst=mask)
        for mask in masks[:len(batch)]:
            for ew in range(4):
                prog.op(MFF, ew=ew, msrc=mask)
                prog.op(MPOP, ew=ew, msrc=mask)
        prog.idle()


def mask_file_sweep(prog, holders):
    """Every mask register gets a value with a population count of its own, ops that name
    the tag as mdst without writing a mask follow, and each register is then read on both
    mask read ports: msrc of MPOP and MFF, and vs1[5:0] of an MOR with an empty mask."""
    rng = prog.rng
    tags = list(range(MREGS))
    rng.shuffle(tags)
    values = {}
    for m in tags:
        positions = rng.sample(range(64), 9 + m)
        values[m] = sum(1 << b for b in positions)
    holders = [r for r in holders if r & 3 != ZERO_REG & 3]
    for start in range(0, len(tags), 10):
        batch = tags[start:start + 10]
        prog.op(VSPLAT, ew=0, vd=ZERO_REG, imm=0)
        loaded = []
        for reg, m in zip(rng.sample(holders, len(batch)), batch):
            prog.load(reg, pattern(values[m]))
            loaded.append((reg, m, prog.time))
        for reg, m, e in loaded:
            prog.op(VCMPNE, at=max(prog.time + 1, e + 11), ew=0, vs1=reg, vs2=ZERO_REG, mdst=m)
        prog.idle()

    # Tags named by ops that write no mask, and writes to tags without a register
    sink = prog.pick(holders)
    for m in rng.sample(tags, len(tags)) + [40, 45, 63]:
        kind = rng.choice(["vector", "scalar", "nop", "undefined"])
        if kind == "vector":
            prog.op(rng.choice([VADD, VXOR, VSPLAT]), ew=rng.randrange(4), vd=sink, vs1=prog.pick(holders),
                    vs2=prog.pick(holders), mdst=m, msrc=rng.choice(tags))
        elif kind == "scalar":
            prog.op(rng.choice([MPOP, MFF]), ew=rng.randrange(4), msrc=rng.choice(tags), mdst=m)
        else:
            prog.op(0x00 if kind == "nop" else rng.choice([0x0E, 0x1F, 0x2C, 0x3F]), mdst=m,
                    msrc=rng.choice(tags), vs1=rng.choice(tags))
    for m in (40, 47, 63):
        prog.op(VCMPEQ, ew=0, vs1=prog.pick(holders), vs2=prog.pick(holders), mdst=m)
    prog.idle()

    # Port a, then port b
    for m in tags:
        prog.op(MPOP, ew=0, msrc=m)
        prog.op(MFF, ew=0, msrc=m)
    prog.idle()
    for m in tags:
        prog.op(MOR, msrc=45, vs1=m, mdst=m)
    for m in tags:
        prog.op(MPOP, ew=0, msrc=m)
    prog.idle()


# Runs

def run_workload(prog):
    rng = prog.rng
    power_on(prog)
    regs = list(range(0, 96))
    load_pool = list(range(96, 112))
    masks = list(range(0, 16))
    prog.fill(range(0, 112))
    prog.idle()
    for m in masks:
        prog.random_mask(m, prog.pick(regs, m & 3), prog.pick(regs, (m + 1) & 3), ew=m & 3)
    for i in range(3):
        prog.passing_word()
        prog.passing_word(valid=0)
    prog.idle()

    # Conflict-free stream at one op per cycle, with loads on the bus
    prog.measure(1)
    traffic(prog, regs, masks, 320, load_pool=load_pool)
    prog.measure(2)
    prog.idle()

    # The same kind of stream on random tags
    prog.measure(3)
    for i in range(160):
        while random_op(prog, regs, masks) is None:
            pass
    prog.measure(4)
    prog.idle()
    prog.check(rng.sample(regs, 24) + rng.sample(load_pool, 4))
    prog.check_masks(rng.sample(masks, 6))
    prog.end()


def run_hazard(prog):
    rng = prog.rng
    power_on(prog)
    data_regs = list(range(0, 48))
    targets = list(range(48, 64))
    pool = list(range(64, 96))
    sinks = list(range(96, 112))
    prog.fill(data_regs + targets + pool + sinks)
    prog.idle()

    # Read after write at every distance, through each operand slot
    checked = []
    for d in range(1, 11):
        for slot in range(3):
            r = targets[(3 * d + slot) % len(targets)]
            bank = r & 3
            others = rng.sample([b for b in range(4) if b != bank], 3)
            spare = prog.preload(avoid_bank=bank) if slot == 0 else None
            x, y = prog.pick(data_regs, others[0]), prog.pick(data_regs, others[1])
            prog.op(rng.choice([VADD, VXOR, VSUB]), gap=12 if slot == 0 else 2, strict=True,
                 ew=rng.randrange(4), vd=r, vs1=x, vs2=y)
            busy = d % 2 == 1
            if busy:
                for _ in range(d - 1):
                    filler(prog, pool)
            gap = 1 if busy else d
            if slot == 0:
                prog.verify(r, spare, gap=gap, strict=True)
            elif slot == 1:
                z = prog.pick(sinks, others[2])
                prog.op(VADD, gap=gap, strict=True, ew=rng.randrange(4), vd=z, vs1=prog.pick(data_regs, others[2]),
                     vs2=r)
                checked.append(z)
            else:
                z = prog.pick(sinks)
                prog.op(VSEL, gap=gap, strict=True, vd=z, vs1=prog.pick(data_regs, others[0]),
                     vs2=prog.pick(data_regs, others[1]), vs3=r)
                checked.append(z)
            if len(checked) >= 6:
                prog.flush_mff()
                prog.idle()
                prog.check(checked)
                prog.idle()
                checked = []
        prog.flush_mff()
    prog.idle()
    prog.check(checked + targets[:8])
    prog.idle()

    # Masked write: disabled bytes keep the old value, through the bypass and from the SRAM
    masks = list(range(0, 8))
    for m in masks:
        prog.random_mask(m, prog.pick(data_regs, 0), prog.pick(data_regs, 1), ew=rng.randrange(4))
    prog.idle()
    for d in (1, 2, 3, 4, 5, 6, 7, 8, 9, 12):
        r = targets[d % len(targets)]
        spare = prog.preload(avoid_bank=r & 3)
        x, y = prog.pick(data_regs, (r + 1) & 3), prog.pick(data_regs, (r + 2) & 3)
        prog.op(VADD, gap=12, strict=True, ew=rng.randrange(4), vd=r, vs1=x, vs2=y, masked=1,
             msrc=rng.choice(masks))
        for _ in range(d - 1):
            filler(prog, pool)
        prog.verify(r, spare, strict=True)
        prog.flush_mff()
    prog.idle()

    # A read latched at the edge of a predicated write of its register waits a cycle,
    # through each operand slot and as the second read of a two-read op
    checked = []
    for d in (6, 7, 8):
        for slot in range(4):
            r = targets[(d + slot) % len(targets)]
            bank = r & 3
            others = [(bank + i) & 3 for i in (1, 2, 3)]
            prog.op(VADD, gap=12, strict=True, ew=rng.randrange(4), vd=r, vs1=prog.pick(data_regs, others[0]),
                    vs2=prog.pick(data_regs, others[1]), masked=1, msrc=rng.choice(masks))
            z = prog.pick(sinks, others[2])
            if slot == 0:
                prog.op(VXOR, gap=d, strict=True, ew=0, vd=z, vs1=r, vs2=prog.pick(data_regs, others[0]))
            elif slot == 1:
                prog.op(VSUB, gap=d, strict=True, ew=1, vd=z, vs1=prog.pick(data_regs, others[0]), vs2=r)
            elif slot == 2:
                prog.op(VSEL, gap=d, strict=True, vd=z, vs1=prog.pick(data_regs, others[0]),
                        vs2=prog.pick(data_regs, others[1]), vs3=r)
            else:
                prog.op(VADD, gap=d - 1, strict=True, ew=2, vd=z, vs1=prog.pick(data_regs, bank), vs2=r)
            checked.append(z)
    prog.idle()
    prog.check(checked)
    prog.idle()

    # Two writes of one register in flight, the younger one masked
    checked = []
    for d in (1, 2, 3, 5, 6, 7, 8, 10):
        r = targets[(d + 5) % len(targets)]
        spare = prog.preload(avoid_bank=r & 3)
        x, y = prog.pick(data_regs, (r + 1) & 3), prog.pick(data_regs, (r + 2) & 3)
        prog.op(VXOR, gap=12, strict=True, ew=3, vd=r, vs1=x, vs2=y)
        prog.op(VSUB, gap=rng.choice([1, 2]), strict=True, ew=rng.randrange(4), vd=r, vs1=y, vs2=x, masked=1,
             msrc=rng.choice(masks))
        for _ in range(d - 1):
            filler(prog, pool)
        prog.verify(r, spare, strict=True)
        z = prog.pick(sinks, (r + 3) & 3)
        prog.op(VMV, gap=1, strict=True, vd=z, vs1=r)
        prog.flush_mff()
        checked.append(z)
    prog.idle()
    prog.check(checked)
    prog.idle()

    # Two and three sources in one bank, and a register named twice
    for bank in range(4):
        a, b, c = rng.sample([r for r in data_regs if r & 3 == bank], 3)
        z1, z2, z3, z4, z5 = rng.sample([r for r in sinks if r & 3 != bank], 5)
        prog.op(VADD, ew=rng.randrange(4), vd=z1, vs1=a, vs2=b)
        prog.op(VSEL, vd=z2, vs1=a, vs2=b, vs3=c)
        prog.op(VSUB, ew=rng.randrange(4), vd=z3, vs1=c, vs2=c)
        prog.op(VSEL, vd=z4, vs1=c, vs2=a, vs3=c)
        prog.op(VMAXU, ew=rng.randrange(4), vd=z5, vs1=z1, vs2=z2)
        prog.op(VCMPLTU, ew=rng.randrange(4), vs1=a, vs2=b, mdst=8 + bank)
        prog.op(MPOP, gap=6, ew=rng.randrange(4), msrc=8 + bank)
        prog.idle()
        prog.check([z1, z2, z3, z4, z5])
        prog.idle()

    # Loads meeting ops on a bank's write slot
    for case in range(6):
        dest = prog.pick(targets)
        bank = dest & 3
        same = [r for r in pool if r & 3 == bank]
        other = [r for r in pool if r & 3 != bank]
        near = (bank + 1) & 3, (bank + 2) & 3, (bank + 3) & 3
        checked = [dest]
        if case == 5:
            # Ten loads in a row into one bank: the op waits in DA while the later ones
            # arrive, and each of them takes the slot it would want next.
            train = rng.sample([r for r in pool + targets if r & 3 == bank and r != dest], 9)
            prog.load(dest)
            for r in train[:3]:
                prog.load(r)
            vd = prog.pick(sinks, bank)
            prog.op(VXOR, gap=0, vd=vd, vs1=prog.pick(data_regs, near[0]), vs2=prog.pick(data_regs, near[1]))
            for r in train[3:]:
                prog.load(r)
            prog.idle()
            prog.check([vd, dest] + train)
            prog.idle()
            continue
        if case == 4:
            # The load comes after the op's transfer, while the op waits behind two VSELs.
            for _ in range(2):
                a, b, c = rng.sample([r for r in data_regs if r & 3 == near[0]], 3)
                vd = prog.pick(other)
                prog.op(VSEL, vd=vd, vs1=a, vs2=b, vs3=c)
                checked.append(vd)
            vd = prog.pick(same)
            prog.op(VXOR, vd=vd, vs1=prog.pick(data_regs, near[1]), vs2=prog.pick(data_regs, near[2]))
            checked.append(vd)
        prog.load(dest)
        if case == 0:
            for gap in (3, 1):
                vd = prog.pick(same)
                prog.op(VADD, gap=gap, vd=vd, vs1=prog.pick(data_regs, near[0]), vs2=prog.pick(data_regs, near[1]))
                checked.append(vd)
        elif case == 1:
            a, b = rng.sample([r for r in data_regs if r & 3 == near[0]], 2)
            vd = prog.pick(same)
            prog.op(VSEL, gap=2, vd=vd, vs1=a, vs2=b, vs3=prog.pick(data_regs, near[1]))
            checked.append(vd)
        elif case == 2:
            second = prog.pick([r for r in targets if r & 3 == bank and r != dest])
            prog.load(second, gap=1)
            v1, v2 = prog.pick(same), prog.pick(other)
            prog.op(VXOR, gap=2, vd=v1, vs1=prog.pick(data_regs, near[0]), vs2=prog.pick(data_regs, near[2]))
            prog.op(VXOR, gap=1, vd=v2, vs1=prog.pick(data_regs, near[0]), vs2=prog.pick(data_regs, near[2]))
            checked += [second, v1, v2]
        elif case == 3:
            v1, v2 = prog.pick(same), prog.pick(same)
            prog.op(VPERM, gap=3, vd=v1, vs1=prog.pick(data_regs, near[0]), vs2=prog.pick(data_regs, near[1]))
            prog.op(VADD, gap=1, vd=v2, vs1=prog.pick(data_regs, near[0]), vs2=prog.pick(data_regs, near[2]))
            checked += [v1, v2]
        prog.idle()
        prog.check(checked)
        prog.idle()

    # Load to use at e+11 and e+12
    for delay in (11, 12):
        dest = targets[delay]
        spare = prog.preload(avoid_bank=dest & 3)
        z = prog.pick(sinks, (dest + 1) & 3)
        prog.load(dest, gap=4)
        prog.verify(dest, spare, gap=delay, strict=True)
        prog.op(VADDI, gap=1, strict=True, ew=1, vd=z, vs1=dest, imm=5)
        prog.flush_mff()
        prog.idle()
        prog.check([z])
        prog.idle()
    prog.end()


def run_ops(prog):
    rng = prog.rng
    power_on(prog)
    src = list(range(0, 32))
    prog.fill(src)
    # Sources whose elements partly equal those of another, so that compares see every outcome
    for i in range(8):
        width = 8 << (i & 3)
        elems = [e if rng.random() < 0.4 else rng.getrandbits(width) for e in elements(prog.arch.vregs[i], width)]
        prog.load(32 + i, join(elems, width))
    prog.idle()
    src = src + list(range(32, 40))
    outs = list(range(40, 112))
    vector_ops = [VADD, VSUB, VAND, VOR, VXOR, VMIN, VMAX, VMINU, VMAXU, VADDI, VMV, VSPLAT, VSEL,
                  VSLL, VSRL, VSRA, VSLLI, VSRLI, VSRAI, VPERM]
    written = []
    k = 0
    for opcode in vector_ops:
        for ew in range(4):
            vd = outs[k % len(outs)]
            k += 1
            a, b, c = rng.sample([0, 1, 2, 3], 3)
            prog.op(opcode, ew=ew, vd=vd, vs1=prog.pick(src, a), vs2=prog.pick(src, b), vs3=prog.pick(src, c),
                 imm=rng.randrange(256))
            written.append(vd)
            if len(written) == 8:
                prog.idle()
                prog.check(written)
                prog.idle()
                written = []
    prog.idle()
    prog.check(written)
    prog.idle()

    # Compares at every width, read by the scalar ops at every width; the masks hold
    # ones above 512/w beforehand, which a compare must clear
    masks = list(range(0, 24))
    for mask in masks:
        prog.op(VCMPEQ, ew=0, vs1=src[mask], vs2=src[mask], mdst=mask)
    prog.idle()
    m = 0
    for opcode in sorted(COMPARES):
        for ew in range(4):
            i = rng.randrange(8)
            prog.op(opcode, ew=ew, vs1=i, vs2=32 + i, mdst=masks[m % 24], masked=rng.randrange(2))
            m += 1
    prog.idle()
    for mask in masks:
        for ew in range(4):
            prog.op(MPOP, ew=ew, msrc=mask)
            prog.op(MFF, ew=ew, msrc=mask)
    prog.idle()
    prog.check_masks(masks[:6])
    prog.idle()

    # Mask logic
    for i, opcode in enumerate(sorted(MASK_LOGIC) * 2):
        prog.op(opcode, gap=4, msrc=masks[i], vs1=masks[i + 3], mdst=masks[16 + i])
    prog.idle()
    prog.check_masks(masks[16:24])
    prog.idle()

    # Predication at every width, the permute and the splat included
    targets = []
    for ew in range(4):
        for opcode in (VADD, VSPLAT, VPERM, VSRA, VSEL):
            vd = outs[k % len(outs)]
            k += 1
            a, b, c = rng.sample([0, 1, 2, 3], 3)
            prog.op(opcode, ew=ew, vd=vd, vs1=prog.pick(src, a), vs2=prog.pick(src, b), vs3=prog.pick(src, c),
                 imm=rng.randrange(256), masked=1, msrc=rng.choice(masks))
            targets.append(vd)
    prog.idle()
    prog.check(targets)
    prog.idle()

    # Undefined opcodes, and mask tags up to 39 and above
    keep = outs[:4]
    for opcode in (0x0E, 0x0F, 0x16, 0x17, 0x1E, 0x1F, 0x21, 0x27, 0x2C, 0x2F, 0x32, 0x3F):
        prog.op(opcode, vd=rng.choice(keep), vs1=src[0], vs2=src[1], mdst=rng.choice(masks), msrc=masks[0],
             masked=rng.randrange(2), imm=rng.randrange(256))
    prog.op(VCMPEQ, vs1=src[0], vs2=src[1], mdst=45)
    prog.op(VCMPLTU, ew=1, vs1=src[2], vs2=src[3], mdst=39)
    prog.op(VCMPNE, vs1=src[4], vs2=src[5], mdst=33)
    prog.op(MPOP, gap=4, ew=0, msrc=45)
    prog.op(MPOP, gap=1, ew=0, msrc=13)
    prog.op(MFF, gap=1, ew=0, msrc=63)
    prog.op(MOR, gap=1, msrc=40, vs1=41, mdst=masks[6])
    prog.op(MXOR, gap=1, msrc=39, vs1=33, mdst=35)
    prog.op(VADD, gap=1, vd=keep[1], vs1=src[2], vs2=src[3], masked=1, msrc=50)
    prog.op(VSUB, gap=1, vd=keep[2], vs1=src[2], vs2=src[3], masked=1, msrc=33)
    prog.op(MPOP, gap=4, ew=0, msrc=masks[6])
    prog.op(MPOP, gap=1, ew=1, msrc=39)
    prog.idle()
    prog.check(keep)
    prog.check_masks([masks[5], masks[6], masks[13], 33, 35, 39])
    prog.idle()
    find_first_sweep(prog, outs, masks[:16])
    prog.end()


def run_mask(prog):
    rng = prog.rng
    power_on(prog)
    src = list(range(0, 40))
    outs = list(range(40, 100))
    prog.fill(src)
    prog.idle()
    masks = list(range(0, 20))

    # A reader of the mask at each distance behind its compare
    checked = []
    for d in range(1, 7):
        for reader in ("masked", "scalar", "logic"):
            m = masks[d]
            a, b = rng.sample([0, 1, 2, 3], 2)
            prog.op(rng.choice(sorted(COMPARES)), ew=rng.randrange(4), vs1=prog.pick(src, a), vs2=prog.pick(src, b),
                 mdst=m, flags=F_MASK_ANCHOR)
            if reader == "masked":
                vd = prog.pick(outs)
                prog.op(VADD, gap=d, ew=rng.randrange(4), vd=vd, vs1=prog.pick(src, a), vs2=prog.pick(src, b),
                     masked=1, msrc=m, flags=F_MASK_PROBE)
                checked.append(vd)
            elif reader == "scalar":
                prog.op(rng.choice([MPOP, MFF]), gap=d, ew=rng.randrange(4), msrc=m, flags=F_MASK_PROBE)
            else:
                prog.op(MXOR, gap=d, msrc=m, vs1=masks[0], mdst=masks[10 + d], flags=F_MASK_PROBE)
            prog.idle()
    prog.check(checked)
    prog.check_masks(masks[11:17])
    prog.idle()

    # A compare delayed by its own bank conflict, and by two cycles behind a permute's result
    checked = []
    for delay in (1, 2):
        for d in (3, 4, 5, 6):
            m = masks[7]
            bank = rng.randrange(4)
            if delay == 1:
                a, b = rng.sample([r for r in src if r & 3 == bank], 2)
                prog.op(VCMPLT, ew=rng.randrange(4), vs1=a, vs2=b, mdst=m)
            else:
                pv = prog.pick(outs, bank)
                prog.op(VPERM, ew=0, vd=pv, vs1=prog.pick(src, (bank + 1) & 3), vs2=prog.pick(src, (bank + 2) & 3))
                prog.op(VCMPLT, gap=2, ew=rng.randrange(4), vs1=pv, vs2=prog.pick(src, (bank + 3) & 3), mdst=m)
            vd = prog.pick(outs)
            x, y = rng.sample([0, 1, 2, 3], 2)
            prog.op(VSUB, gap=d, ew=rng.randrange(4), vd=vd, vs1=prog.pick(src, x), vs2=prog.pick(src, y),
                 masked=1, msrc=m)
            checked.append(vd)
            prog.idle()
    prog.check(checked)
    prog.idle()

    # Chains of mask logic, each op reading the one before
    for i in range(6):
        prog.op(rng.choice(sorted(MASK_LOGIC)), msrc=masks[i], vs1=masks[i + 1], mdst=masks[i + 1])
    prog.op(MPOP, ew=0, msrc=masks[6])
    prog.idle()
    prog.check_masks(masks[1:7])
    mask_file_sweep(prog, outs)
    prog.end()


def run_permute(prog):
    rng = prog.rng
    power_on(prog)
    src = list(range(0, 40))
    outs = list(range(40, 100))
    prog.fill(src)
    prog.idle()

    # Values at every width, plain and masked
    checked = []
    for ew in range(4):
        for masked in (0, 1):
            a, b = rng.sample([0, 1, 2, 3], 2)
            vd = prog.pick(outs)
            if masked:
                prog.random_mask(3, prog.pick(src, 0), prog.pick(src, 1), ew=ew)
            prog.op(VPERM, gap=4, ew=ew, vd=vd, vs1=prog.pick(src, a), vs2=prog.pick(src, b), masked=masked,
                 msrc=3, flags=F_PERM_PROBE)
            checked.append(vd)
    prog.idle()
    prog.check(checked)
    prog.idle()

    # A consumer at each distance behind the permute
    for d in range(1, 7):
        a, b, c = rng.sample([0, 1, 2, 3], 3)
        vd = prog.pick(outs, c)
        prog.op(VPERM, ew=rng.choice([0, 3]), vd=vd, vs1=prog.pick(src, a), vs2=prog.pick(src, b), flags=F_PERM_PROBE)
        z = prog.pick(outs, a)
        prog.op(VADD, gap=d, ew=rng.randrange(4), vd=z, vs1=vd, vs2=prog.pick(src, b))
        z2 = prog.pick(outs, b)
        prog.op(VPERM, gap=1, ew=0, vd=z2, vs1=prog.pick(src, a), vs2=vd)
        prog.idle()
        prog.check([vd, z, z2])
        prog.idle()

    # Both sources in one bank while loads take the write slots the permute would want
    loaded = []
    for trains in (1, 2, 3, 4):
        bank = rng.randrange(4)
        a, b = rng.sample([r for r in src if r & 3 == bank], 2)
        vd = prog.pick(outs, (bank + 1) & 3)
        dests = rng.sample([r for r in range(100, 119) if r & 3 == vd & 3 and r not in loaded], trains)
        for dest in dests:
            prog.load(dest)
        prog.op(VPERM, gap=1, ew=rng.randrange(4), vd=vd, vs1=a, vs2=b, flags=F_PERM_PROBE)
        loaded += dests
        prog.idle()
        prog.check([vd] + dests)
        prog.idle()
    prog.end()


def run_parity(prog):
    rng = prog.rng
    power_on(prog)
    src = list(range(0, 48))
    outs = list(range(48, 100))
    masks = list(range(0, 16))
    prog.fill(src)
    prog.idle()
    for m in masks:
        prog.random_mask(m, prog.pick(src, 0), prog.pick(src, 1), ew=rng.randrange(4))
    prog.idle()

    # Read-path injection in each slice; every op behind the killed one is killed and retried
    for slice_ in range(4):
        t = prog.pick(src, slice_)
        arm(prog, slice_, 1, rng.randrange(16), t)
        x = prog.pick(outs, (t + 1) & 3)
        acc = prog.pick(outs, (t + 2) & 3)
        y = prog.pick(src, (t + 3) & 3)
        prog.op(VADD, ew=rng.randrange(4), vd=x, vs1=t, vs2=y, kills=1, perr=1 << slice_)
        for d in range(1, 10):
            if d % 3 == 0:
                prog.op(VADD, ew=rng.randrange(4), vd=acc, vs1=acc, vs2=x)
            elif d % 3 == 1:
                prog.op(MXOR, msrc=masks[slice_], vs1=masks[slice_ + 4], mdst=masks[slice_])
            elif d == 2:
                # A younger masked write of the killed op's register
                prog.op(VSUB, ew=rng.randrange(4), vd=x, vs1=y, vs2=acc, masked=1, msrc=masks[slice_ + 8])
            else:
                prog.op(MPOP, ew=rng.randrange(4), msrc=masks[slice_ + 8])
        prog.idle()
        prog.check([x, acc])
        prog.check_masks([masks[slice_]])
        prog.status_reads([2 + slice_, 0])

    # A killed compare followed by masked ops that use its mask
    slice_ = rng.randrange(4)
    t = prog.pick(src, 2)
    arm(prog, slice_, 1, rng.randrange(16), t)
    checked = []
    prog.op(VCMPLTU, ew=rng.randrange(4), vs1=t, vs2=prog.pick(src, 3), mdst=masks[12], kills=1, perr=1 << slice_)
    for gap in (1, 2):
        vd = prog.pick(outs, 0)
        prog.op(VADD, gap=gap, ew=rng.randrange(4), vd=vd, vs1=prog.pick(src, 1), vs2=prog.pick(src, 2), masked=1,
             msrc=masks[12])
        checked.append(vd)
    prog.idle()
    prog.check(checked)
    prog.check_masks([masks[12]])
    prog.idle()

    # Stored injection: every read from the SRAM fails until the byte is written again
    slice_ = rng.randrange(4)
    byte = rng.randrange(16)
    reg_byte = 16 * slice_ + byte
    t = prog.pick(outs, 1)
    keep_bits = rng.getrandbits(64) & ~(1 << reg_byte)
    pk, pf = prog.pick(outs, 2), prog.pick(outs, 3)
    prog.load(pk, pattern(keep_bits))
    prog.load(pf, pattern(1 << reg_byte))
    prog.op(VSPLAT, gap=1, ew=0, vd=ZERO_REG, imm=0)
    prog.op(VCMPNE, gap=12, ew=0, vs1=pk, vs2=ZERO_REG, mdst=masks[14])
    prog.op(VCMPNE, gap=1, ew=0, vs1=pf, vs2=ZERO_REG, mdst=masks[15])
    prog.idle()
    arm(prog, slice_, 2, byte, t)
    spare = prog.preload(avoid_bank=1)
    # Readers up to distance 7 take the byte from the bypass, the first at 8 from the SRAM.
    prog.op(VSPLAT, gap=12, strict=True, ew=0, vd=t, imm=rng.randrange(256))
    prog.verify(t, spare, gap=3, strict=True)
    near = prog.pick(outs, 3)
    prog.op(VMV, gap=4, strict=True, vd=near, vs1=t)
    prog.op(VADD, gap=1, strict=True, vd=prog.pick(outs, 2), vs1=t, vs2=prog.pick(src, 3), kills=2, abandon=True,
         perr=1 << slice_)
    prog.flush_mff()
    prog.idle()
    prog.check([near])
    prog.idle()
    # A masked write that leaves the byte alone does not repair it
    prog.op(VSPLAT, ew=0, vd=t, imm=rng.randrange(256), masked=1, msrc=masks[14])
    prog.op(VMV, gap=10, vd=prog.pick(outs, 2), vs1=t, kills=2, abandon=True, perr=1 << slice_)
    prog.idle()
    # One that writes the byte does
    prog.op(VSPLAT, ew=0, vd=t, imm=rng.randrange(256), masked=1, msrc=masks[15])
    z = prog.pick(outs, 3)
    prog.op(VMV, gap=10, vd=z, vs1=t)
    prog.idle()
    prog.check([z, t])
    prog.status_reads(range(6))

    # Injection field 3 is off
    slice_ = rng.randrange(4)
    t = prog.pick(src, 1)
    arm(prog, slice_, 3, rng.randrange(16), t)
    z = prog.pick(outs, 2)
    prog.op(VADD, vd=z, vs1=t, vs2=prog.pick(src, 0))
    prog.idle()
    prog.check([z])
    prog.status_reads([0, 2 + slice_])

    # Read-path injection at every byte of every slice, taken through each operand slot
    for slice_ in range(4):
        for byte in range(16):
            for slot in rng.sample(range(3), 3):
                t = prog.pick(src)
                others = [b for b in range(4) if b != t & 3]
                y, z = (prog.pick(src, b) for b in rng.sample(others, 2))
                x = prog.pick(outs)
                arm(prog, slice_, 1, byte, t)
                if slot == 0:
                    prog.op(VADD, ew=rng.randrange(4), vd=x, vs1=t, vs2=y, kills=1, perr=1 << slice_)
                elif slot == 1:
                    prog.op(VSUB, ew=rng.randrange(4), vd=x, vs1=y, vs2=t, kills=1, perr=1 << slice_)
                else:
                    prog.op(VSEL, vd=x, vs1=y, vs2=z, vs3=t, kills=1, perr=1 << slice_)
                prog.idle()
        prog.status_reads([2 + slice_, 0])
    prog.end()


def run_core_reset(prog):
    rng = prog.rng
    power_on(prog)
    regs = list(range(0, 96))
    masks = list(range(0, 16))
    prog.fill(regs)
    prog.idle()
    for m in masks:
        prog.random_mask(m, prog.pick(regs, 0), prog.pick(regs, 1))
    # The other mask registers all ones, so that each one's reset shows
    for m in range(len(masks), MREGS):
        r = prog.pick(regs)
        prog.op(VCMPEQ, ew=0, vs1=r, vs2=r, mdst=m)
    prog.idle()

    # An injection armed before the reset must not fire after it
    quiet = prog.pick(regs, 2)
    arm(prog, 1, 1, 5, quiet)

    # Reset in mid-traffic: ops complete up to j+4 and later ones are dropped. The last
    # scalar before it (MFF of an empty mask, tag 127) leaves scl_data[70:0] all ones, so
    # the reset has every bit to clear.
    busy = [r for r in regs if r != quiet]
    traffic(prog, busy, masks, 40, load_pool=range(100, 112))
    prog.op(MFF, ew=0, msrc=45, sdst=0x7F)
    for i in range(5):
        filler(prog, busy, strict=False)
    hold = prog.core_reset(hold=7, fill=Uop(VADD, vd=3, vs1=4, vs2=5, rob=0xEE))
    for i, r in enumerate(rng.sample(regs, 4)):
        prog.load(r, schedule=2 + i)
    early, first = 100, 101
    prog.passing_word(schedule=hold)
    prog.passing_word(schedule=hold + 1)
    prog.load(early, schedule=hold + 40)
    prog.load(first, schedule=hold + 41)
    prog.op(VSPLAT, at=hold + 41, strict=True, flags=F_RESET_TRY, ew=0, vd=ZERO_REG, imm=0)
    prog.idle()

    # Every register reads as zero: an OR over all of them, checked once
    acc = ZERO_REG
    prog.op(VOR, vd=acc, vs1=0, vs2=1)
    for r in range(2, 128):
        if r not in (early, first, acc):
            prog.op(VOR, vd=acc, vs1=acc, vs2=r)
    prog.idle()
    prog.check([acc, early, first, quiet])
    for m in range(MREGS):
        prog.op(MPOP, ew=0, msrc=m)
    prog.idle()
    for node in range(6):
        prog.ring(node)
    prog.status_reads(range(6))

    # A second reset with an issue gap set: the gap holds after it
    prog.fill(regs[:8])
    prog.idle()
    prog.ring(0, write=1, data=2)
    prog.idle()
    prog.op(MFF, gap=3, ew=0, msrc=45, sdst=0x7F)
    for i in range(6):
        filler(prog, regs[:8], gap=3)
    hold = prog.core_reset(hold=5)
    prog.passing_word(schedule=hold)
    prog.passing_word(schedule=hold + 1)
    prog.op(VSPLAT, at=hold + 41, strict=True, flags=F_RESET_TRY, ew=0, vd=5, imm=7)
    prog.gap_check(2)
    for i in range(5):
        prog.op(VADDI, gap=3, strict=True, ew=0, vd=5, vs1=5, imm=1)
    prog.gap_check(None)
    prog.idle()
    prog.ring(0, write=1, data=0)
    prog.idle()
    prog.check([5])

    # Ring writes while the core is in reset, with the ring clock stopped over the
    # release: iss_ready waits for the reload, and the first op sees the new values.
    # The stop falls at a different point of the crossings' handshake each time.
    predication_off = 0
    for stop in (0, 3, 6, 9, 12, 15):
        predication_off ^= 1
        hold = prog.core_reset(hold=320)
        prog.ring(1, write=1, data=predication_off)
        if stop == 0:
            prog.ring(0, write=1, data=2)
        prog.ring_clock(0, gap=stop)
        prog.ring_clock(1, gap=hold + 60, from_release=True)
        vd = prog.pick(regs)
        prog.op(VSPLAT, flags=F_RESET_TRY, ew=rng.randrange(4), vd=vd, imm=rng.randrange(1, 256), masked=1,
                msrc=rng.randrange(40))
        if stop == 0:
            prog.gap_check(2)
            for i in range(3):
                prog.op(VADDI, gap=3, strict=True, ew=0, vd=vd, vs1=vd, imm=1)
            prog.gap_check(None)
            prog.idle()
            prog.ring(0, write=1, data=0)
        prog.idle()
        prog.check([vd])
        prog.idle()
    prog.ring(1, write=1, data=0)
    prog.idle()

    prog.end()


def run_ring_reset(prog):
    rng = prog.rng
    power_on(prog)
    regs = list(range(0, 96))
    masks = list(range(0, 16))
    prog.fill(regs)
    prog.idle()
    for m in masks:
        prog.random_mask(m, prog.pick(regs, 0), prog.pick(regs, 1))
    prog.idle()
    values = {0: 0x0003, 1: 0x0000, 2: 0x1FFF, 3: 0x0AAF, 4: 0x1553, 5: 0x0FF3}
    for node, value in values.items():
        prog.ring(node, write=1, data=value)
        prog.ring(node)
    prog.idle()
    prog.gap_check(3)
    for i in range(4):
        filler(prog, regs, gap=4)
    prog.gap_check(None)
    prog.idle()

    # Ring reset in mid-traffic, and a packet in the first cycle after it. With
    # three cycles of reset k+1 is j+4, the first cycle in which a packet is sure
    # to pass unchanged.
    prog.ring_reset(hold=3)
    prog.ring(0, block=False, anchor=1)
    traffic(prog, regs, masks, 260, load_pool=range(100, 112), strict=False)
    prog.idle()
    for node in range(6):
        prog.ring(node)
    prog.status_reads(range(6))
    prog.gap_check(0)
    for i in range(16):
        filler(prog, regs)
    prog.gap_check(None)
    prog.idle()

    # Packets shortly after short and long ring resets, at every node. An offset
    # from k that reaches j+4 passes unchanged, and from k+4 on it is served.
    # Offsets before j+4 are left out, since such a packet can be cut.
    unchanged = [(0, 1, 3), (1, 2, 2), (2, 3, 1), (3, 8, 0), (4, 1, 3), (5, 2, 2),
                 (0, 3, 1), (1, 8, 3), (2, 2, 3), (3, 3, 2), (4, 3, 3), (5, 1, 3)]
    served = [(node, (1, 2, 3, 8)[node % 4], 4) for node in range(6)] + [(3, 1, 5)]
    for node, hold, offset in unchanged + served:
        value = 0x0AB3 if node >= 2 else 0x0001
        prog.ring(node, write=1, data=value)
        prog.ring_reset(hold=hold)
        prog.ring(node, write=1, data=0x0673 if node >= 2 else 0x0001, anchor=offset)
        prog.ring(node)
        prog.idle()
    prog.check(rng.sample(regs, 16))
    prog.check_masks(rng.sample(masks, 3))
    prog.end()


def run_ring(prog):
    rng = prog.rng
    power_on(prog)
    regs = list(range(0, 64))
    prog.fill(regs)
    prog.idle()

    # Every node's registers written and read back; nodes 6 and 7 pass packets unchanged
    for node in range(8):
        for value in (0xFFFF, 0x0000, 0x5A5B if node >= 2 else 0x7FF5, 0x8000):
            prog.ring(node, write=1, data=value)
            prog.ring(node)
        prog.ring(node, reg=1)
        prog.ring(node, reg=1, write=1, data=0x1234)
        prog.ring(node, reg=1)
    for node in range(6):
        prog.ring(node, write=1, data=0)
    prog.idle()

    # Issue gap
    for gap in (1, 3, 15, 0):
        prog.ring(0, write=1, data=gap)
        prog.idle(gap=2)
        prog.gap_check(gap)
        for i in range(6):
            filler(prog, regs, gap=gap + 1)
        prog.gap_check(None)
        prog.idle()

    # Predication off writes every byte of a masked op
    masks = list(range(0, 8))
    for m in masks:
        prog.random_mask(m, prog.pick(regs, 0), prog.pick(regs, 1))
    prog.idle()
    for off in (1, 0):
        prog.ring(1, write=1, data=off)
        prog.idle(gap=2)
        checked = []
        for ew in range(4):
            vd = prog.pick(regs, ew)
            a, b = rng.sample([x for x in range(4) if x != ew], 2)
            prog.op(rng.choice([VADD, VXOR, VPERM, VSPLAT]), gap=5, ew=ew, vd=vd, vs1=prog.pick(regs, a),
                 vs2=prog.pick(regs, b), imm=rng.randrange(256), masked=1, msrc=rng.choice(masks))
            checked.append(vd)
        prog.idle()
        prog.check(checked)
        prog.idle()

    # Packets back to back, and writes abandoned by the next start nibble
    for node in range(8):
        prog.ring(node, block=False)
    prog.idle()
    for node, cut in ((2, 5), (0, 3), (4, 7)):
        prog.ring(node, write=1, data=0x0123)
        prog.ring(node, write=1, data=0x1A5F, block=False, cut=cut)
        prog.ring(node)
    prog.idle()
    prog.status_reads(range(6))
    prog.end()


def run_random(prog):
    rng = prog.rng
    power_on(prog)
    regs = list(range(0, 112))
    masks = list(range(0, 24))
    prog.fill(regs)
    prog.idle()
    for m in masks:
        prog.random_mask(m, rng.choice(regs), rng.choice(regs), ew=rng.randrange(4))
    prog.idle()
    for segment in range(6):
        written = set()
        for i in range(110):
            if rng.random() < 0.08:
                ready = [r for r in regs if prog.time + 1 >= prog.touch.get(r, -1000) + LOAD_MARGIN]
                if ready:
                    r = rng.choice(ready)
                    prog.load(r, gap=1)
                    written.add(r)
                    continue
            u = None
            while u is None:
                u = random_op(prog, regs, masks, gap=rng.choice([1, 1, 1, 2, 3]))
            if u.writes_vector():
                written.add(u.vd)
        prog.idle()
        prog.check(rng.sample(sorted(written), min(10, len(written))))
        prog.check_masks(rng.sample(masks, 2))
        prog.idle()
    prog.end()


RUNS = {
    "workload": run_workload,
    "hazard": run_hazard,
    "ops": run_ops,
    "mask": run_mask,
    "permute": run_permute,
    "parity": run_parity,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "ring": run_ring,
    "random_1": run_random,
    "random_2": run_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("--listing", help="directory for a readable listing of each program")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.listing:
        os.makedirs(args.listing, exist_ok=True)
    for name in args.runs:
        seed = int(name.split("_")[1]) if name.startswith("random_") else 1
        program = Program(name, seed)
        RUNS[name](program)
        program.write(args.out, args.listing)
        print(f"{name}: {len(program.records)} commands, {len(program.words)} bus words")


if __name__ == "__main__":
    main()
