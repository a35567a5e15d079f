"""Reference model of the Huaihe-VRF cluster, as its interface document states it."""

VREGS = 128
MREGS = 40
VBITS = 512
VMASK = (1 << VBITS) - 1
MASK64 = (1 << 64) - 1

# Opcodes
NOP = 0x00
VADD, VSUB, VAND, VOR, VXOR = 0x01, 0x02, 0x03, 0x04, 0x05
VMIN, VMAX, VMINU, VMAXU = 0x06, 0x07, 0x08, 0x09
VADDI, VMV, VSPLAT, VSEL = 0x0A, 0x0B, 0x0C, 0x0D
VSLL, VSRL, VSRA, VSLLI, VSRLI, VSRAI = 0x10, 0x11, 0x12, 0x13, 0x14, 0x15
VCMPEQ, VCMPNE, VCMPLT, VCMPLTU, VCMPLE, VCMPLEU = 0x18, 0x19, 0x1A, 0x1B, 0x1C, 0x1D
VPERM = 0x20
MAND, MOR, MXOR, MANDN = 0x28, 0x29, 0x2A, 0x2B
MPOP, MFF = 0x30, 0x31

BINARY = {VADD, VSUB, VAND, VOR, VXOR, VMIN, VMAX, VMINU, VMAXU, VSLL, VSRL, VSRA}
UNARY = {VADDI, VMV, VSLLI, VSRLI, VSRAI}
COMPARES = {VCMPEQ, VCMPNE, VCMPLT, VCMPLTU, VCMPLE, VCMPLEU}
MASK_LOGIC = {MAND, MOR, MXOR, MANDN}
SCALAR = {MPOP, MFF}
VECTOR_RESULT = BINARY | UNARY | {VSPLAT, VSEL, VPERM}

# Micro-op fields: name, low bit, width
FIELDS = (
    ("op", 0, 6), ("ew", 6, 2), ("vd", 8, 7), ("vs1", 15, 7), ("vs2", 22, 7),
    ("vs3", 29, 7), ("msrc", 36, 6), ("mdst", 42, 6), ("masked", 48, 1),
    ("rob", 49, 8), ("imm", 57, 8), ("sdst", 65, 7),
)


class Uop:
    def __init__(self, op=NOP, **kw):
        self.op = op
        for name, _, _ in FIELDS[1:]:
            setattr(self, name, kw.pop(name, 0))
        if kw:
            raise ValueError(f"unknown fields {sorted(kw)}")

    def encode(self):
        word = 0
        for name, low, width in FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name}={value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        uop = cls()
        for name, low, width in FIELDS:
            setattr(uop, name, (word >> low) & ((1 << width) - 1))
        return uop

    @property
    def width(self):
        return 8 << self.ew

    def sources(self):
        """Vector registers the op reads, in read order."""
        if self.op in BINARY or self.op in COMPARES or self.op == VPERM:
            return [self.vs1, self.vs2]
        if self.op in UNARY:
            return [self.vs1]
        if self.op == VSEL:
            return [self.vs1, self.vs2, self.vs3]
        return []

    def writes_vector(self):
        return self.op in VECTOR_RESULT

    def mask_reads(self):
        if self.op in MASK_LOGIC:
            return [self.msrc, self.vs1 & 0x3F]
        if self.op in SCALAR:
            return [self.msrc]
        if self.masked and self.writes_vector():
            return [self.msrc]
        return []

    def mask_write(self):
        if self.op in COMPARES or self.op in MASK_LOGIC:
            return self.mdst
        return None

    def reads(self):
        """(register, read cycle from the first) of each distinct source: a bank reads one
        register a cycle, in the order vs1, vs2, vs3."""
        order = []
        for reg in self.sources():
            if reg not in (r for r, _ in order):
                order.append((reg, sum(1 for r, _ in order if r & 3 == reg & 3)))
        return order

    def read_cycles(self):
        """Read cycles in DA: the most distinct sources in one bank, at least 1."""
        return max((i + 1 for _, i in self.reads()), default=1)

    def predicated(self):
        return bool(self.masked) and self.writes_vector()

    def __repr__(self):
        return "Uop(" + ", ".join(f"{n}={getattr(self, n)}" for n, _, _ in FIELDS if getattr(self, n)) + ")"


# Element helpers

def elements(value, width):
    mask = (1 << width) - 1
    return [(value >> (i * width)) & mask for i in range(VBITS // width)]


def join(elems, width):
    mask = (1 << width) - 1
    value = 0
    for i, e in enumerate(elems):
        value |= (e & mask) << (i * width)
    return value


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def sext_imm(imm, width):
    return signed(imm, 8) & ((1 << width) - 1)


def byte_enables(mask, width):
    """64-bit byte-enable word from a predicate mask for element width `width`."""
    per = width // 8
    enables = 0
    for byte in range(64):
        if (mask >> (byte // per)) & 1:
            enables |= 1 << byte
    return enables


def merge_bytes(old, new, enables):
    bits = 0
    for byte in range(64):
        if (enables >> byte) & 1:
            bits |= 0xFF << (8 * byte)
    return (old & ~bits & VMASK) | (new & bits)


def alu(op, a, b, width):
    """One element of a binary or shift op; a and b are unsigned elements."""
    mask = (1 << width) - 1
    shift = b & (width - 1)
    if op == VADD:
        return (a + b) & mask
    if op == VSUB:
        return (a - b) & mask
    if op == VAND:
        return a & b
    if op == VOR:
        return a | b
    if op == VXOR:
        return a ^ b
    if op == VMIN:
        return a if signed(a, width) <= signed(b, width) else b
    if op == VMAX:
        return a if signed(a, width) >= signed(b, width) else b
    if op == VMINU:
        return min(a, b)
    if op == VMAXU:
        return max(a, b)
    if op == VSLL:
        return (a << shift) & mask
    if op == VSRL:
        return a >> shift
    if op == VSRA:
        return (signed(a, width) >> shift) & mask
    raise ValueError(op)


def compare(op, a, b, width):
    sa, sb = signed(a, width), signed(b, width)
    return {
        VCMPEQ: a == b, VCMPNE: a != b, VCMPLT: sa < sb,
        VCMPLTU: a < b, VCMPLE: sa <= sb, VCMPLEU: a <= b,
    }[op]


class Cluster:
    """Architectural state: 128 vector registers, 32 masks and the ring control fields."""

    def __init__(self):
        self.reset()
        self.predication_off = False

    def reset(self):
        self.vregs = [0] * VREGS
        self.masks = [0] * MREGS

    def mask(self, tag):
        return self.masks[tag] if tag < MREGS else 0

    def set_mask(self, tag, value):
        if tag < MREGS:
            self.masks[tag] = value & MASK64

    def load(self, tag, data):
        self.vregs[tag] = data & VMASK

    def vector_result(self, u):
        w = u.width
        v1, v2, v3 = self.vregs[u.vs1], self.vregs[u.vs2], self.vregs[u.vs3]
        if u.op in BINARY:
            return join([alu(u.op, a, b, w) for a, b in zip(elements(v1, w), elements(v2, w))], w)
        if u.op == VADDI:
            return join([alu(VADD, a, sext_imm(u.imm, w), w) for a in elements(v1, w)], w)
        if u.op in (VSLLI, VSRLI, VSRAI):
            base = {VSLLI: VSLL, VSRLI: VSRL, VSRAI: VSRA}[u.op]
            return join([alu(base, a, u.imm, w) for a in elements(v1, w)], w)
        if u.op == VMV:
            return v1
        if u.op == VSPLAT:
            return join([sext_imm(u.imm, w)] * (VBITS // w), w)
        if u.op == VSEL:
            return (v1 & v3) | (v2 & ~v3 & VMASK)
        if u.op == VPERM:
            if u.ew == 3:
                src, idx = elements(v2, 64), elements(v1, 64)
                return join([src[i & 7] for i in idx], 64)
            src, idx = elements(v2, 32), elements(v1, 32)
            return join([src[i & 15] for i in idx], 32)
        raise ValueError(u)

    def execute(self, u):
        """Apply one op; returns the 64-bit scalar of MPOP and MFF, else None."""
        w = u.width
        count = VBITS // w
        if u.op in VECTOR_RESULT:
            result = self.vector_result(u)
            if u.masked and not self.predication_off:
                enables = byte_enables(self.mask(u.msrc), w)
                result = merge_bytes(self.vregs[u.vd], result, enables)
            self.vregs[u.vd] = result
            return None
        if u.op in COMPARES:
            bits = 0
            for i, (a, b) in enumerate(zip(elements(self.vregs[u.vs1], w), elements(self.vregs[u.vs2], w))):
                bits |= int(compare(u.op, a, b, w)) << i
            self.set_mask(u.mdst, bits)
            return None
        if u.op in MASK_LOGIC:
            a, b = self.mask(u.msrc), self.mask(u.vs1 & 0x3F)
            value = {MAND: a & b, MOR: a | b, MXOR: a ^ b, MANDN: a & ~b}[u.op]
            self.set_mask(u.mdst, value)
            return None
        if u.op in SCALAR:
            bits = self.mask(u.msrc) & ((1 << count) - 1)
            if u.op == MPOP:
                return bin(bits).count("1")
            if bits == 0:
                return MASK64
            return (bits & -bits).bit_length() - 1
        return None


class Scheduler:
    """Timing rules of the decode stage, seen from the ports.

    `accept(c, u)` takes the transfer cycle of each op in order and returns
    (t, L): the cycle of its first read and its last cycle in DA. The op
    completes in cycle L + 8. Vector loads are entered with `load(e, tag)`
    for a valid vector-load word on ldi_* in cycle e.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.last_leave = -100
        self.recent = []            # (L, mask tag written, permute destination, predicated destination)
        self.slots = set()          # (bank, write edge) of loads

    def load(self, e, tag):
        self.slots.add((tag & 3, e + 12))

    def blocked(self, u, t, k):
        if u.writes_vector() and (u.vd & 3, t + k + 7) in self.slots:
            return True
        reads = u.mask_reads()
        sources = u.sources()
        for leave, mtag, pdst, wdst in self.recent:
            if mtag is not None and mtag in reads and t < leave + 4:
                return True
            if pdst is not None and pdst in sources and t < leave + 4:
                return True
            # No read may be latched (one edge after its read cycle) at the edge of a
            # predicated write of its register (edge L+8 of the writer).
            if wdst is not None and any(reg == wdst and t + i + 1 == leave + 8 for reg, i in u.reads()):
                return True
        return False

    def accept(self, c, u):
        k = u.read_cycles()
        t = max(c + 1, self.last_leave + 1)
        while self.blocked(u, t, k):
            t += 1
        leave = t + k - 1
        self.last_leave = leave
        self.recent.append((leave, u.mask_write(), u.vd if u.op == VPERM else None,
                            u.vd if u.predicated() else None))
        self.recent = [r for r in self.recent if r[0] > leave - 8]
        self.slots = {s for s in self.slots if s[1] > leave}
        return t, leave


def self_test():
    c = Cluster()
    c.load(1, join(list(range(64)), 8))
    c.load(2, join([3] * 64, 8))
    c.execute(Uop(VADD, ew=0, vd=3, vs1=1, vs2=2))
    assert elements(c.vregs[3], 8)[:3] == [3, 4, 5]
    c.execute(Uop(VCMPLTU, ew=0, vs1=1, vs2=2, mdst=4))
    assert c.masks[4] == 0b111
    assert c.execute(Uop(MPOP, ew=0, msrc=4)) == 3
    assert c.execute(Uop(MFF, ew=0, msrc=5)) == MASK64
    c.execute(Uop(VSPLAT, ew=1, vd=5, imm=0x80))
    assert elements(c.vregs[5], 16)[0] == 0xFF80
    c.execute(Uop(VSPLAT, ew=0, vd=5, imm=0x11, masked=1, msrc=4))
    assert elements(c.vregs[5], 8)[:4] == [0x11, 0x11, 0x11, 0xFF]
    c.execute(Uop(VSRAI, ew=1, vd=6, vs1=5, imm=4))
    assert elements(c.vregs[6], 16)[1:3] == [0xFFF1, 0xFFF8]
    s = Scheduler()
    assert s.accept(0, Uop(VADD, vd=1, vs1=4, vs2=8)) == (1, 2)
    assert s.accept(1, Uop(VCMPEQ, vs1=1, vs2=2, mdst=3)) == (3, 3)
    assert s.accept(2, Uop(VADD, vd=5, vs1=1, vs2=2, masked=1, msrc=3)) == (7, 7)
    assert s.accept(13, Uop(VMV, vd=6, vs1=5)) == (15, 15)
    assert s.accept(20, Uop(VMV, vd=7, vs1=6)) == (21, 21)
    assert Uop(VSEL, vs1=4, vs2=8, vs3=4).reads() == [(4, 0), (8, 1)]
    return True


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
