#!/usr/bin/env python3
"""Writes the program of the testbench's latency run into tests/cases/."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
from gen_cases import Program, arm, power_on  # noqa: E402
from vrf_model import (  # noqa: E402
    VADD, VSUB, VXOR, VADDI, VSRAI, VMV, VPERM, VCMPLT, VCMPLTU, VCMPNE, MXOR, MPOP, MFF,
)

# Op flag read by the bench: the distance from the youngest writer of a source
F_USE_PROBE = 1 << 13
F_MASK_ANCHOR = gen_cases.F_MASK_ANCHOR
F_MASK_PROBE = gen_cases.F_MASK_PROBE
F_PERM_PROBE = gen_cases.F_PERM_PROBE


def other_banks(rng, bank, count):
    return rng.sample([b for b in range(4) if b != bank], count)


def load_taps(prog, src, outs):
    """A load between two passing words, a second load into the next bank one cycle
    later, and ops that write the first load's bank at edges e+11 and e+13. The first
    read of each load comes exactly eleven cycles after its word."""
    rng = prog.rng
    for bank in range(4):
        first = prog.pick(outs, bank)
        second = prog.pick(outs, (bank + 1) & 3)
        before = prog.pick(outs, bank, exclude=(first,))
        after = prog.pick(outs, bank, exclude=(first, before))
        spares = [prog.preload(avoid_bank=r & 3) for r in (first, second)]
        x, y, z = (prog.pick(src, b) for b in other_banks(rng, bank, 3))
        prog.idle(gap=30)

        prog.passing_word(gap=1)
        prog.load(first, gap=1)
        e = prog.time
        prog.load(second, gap=1)
        prog.passing_word(gap=1)
        prog.op(VADDI, at=e + 2, strict=True, ew=rng.randrange(4), vd=before, vs1=x, imm=rng.randrange(1, 256))
        prog.op(VXOR, at=e + 4, strict=True, ew=rng.randrange(4), vd=after, vs1=y, vs2=z)
        prog.verify(first, spares[0], gap=e + 11 - prog.time, strict=True, flags=F_USE_PROBE)
        prog.verify(second, spares[1], gap=1, strict=True, flags=F_USE_PROBE)
        prog.flush_mff()
        prog.idle()
        prog.check([before, after])
        prog.idle()


def back_to_back(prog, src, outs):
    """Ops in consecutive cycles that differ in every command field, each reading the
    one before, and readers at the distances where the bypass hands over to the SRAM."""
    rng = prog.rng
    chain = rng.sample(outs, 8)
    previous = prog.pick(src)
    for i, vd in enumerate(chain):
        kind = i % 4
        other = prog.pick(src, (previous + 1 + i % 3) & 3)
        if kind == 0:
            prog.op(VADDI, strict=True, ew=i % 4, vd=vd, vs1=previous, imm=rng.randrange(1, 256), flags=F_USE_PROBE)
        elif kind == 1:
            prog.op(VSUB, strict=True, ew=3 - i % 4, vd=vd, vs1=other, vs2=previous, flags=F_USE_PROBE)
        elif kind == 2:
            prog.op(VSRAI, strict=True, ew=(i + 1) % 4, vd=vd, vs1=previous, imm=rng.randrange(1, 256),
                    flags=F_USE_PROBE)
        else:
            prog.op(VXOR, strict=True, ew=i % 4, vd=vd, vs1=other, vs2=previous, flags=F_USE_PROBE)
        previous = vd
    prog.idle()
    prog.check(chain)
    prog.idle()

    for d in (1, 2, 6, 7, 8, 9):
        r = prog.pick(outs)
        spare = prog.preload(avoid_bank=r & 3)
        x, y = (prog.pick(src, b) for b in other_banks(rng, r & 3, 2))
        prog.op(VADD, gap=12, strict=True, ew=rng.randrange(4), vd=r, vs1=x, vs2=y)
        prog.verify(r, spare, gap=d, strict=True, flags=F_USE_PROBE)
        prog.flush_mff()
        prog.idle()


def byte_enables(prog, src, outs, masks):
    """Predicated and plain ops in consecutive cycles, each with other byte enables."""
    rng = prog.rng
    for m in masks[:2]:
        prog.op(rng.choice([VCMPLT, VCMPLTU]), ew=0, vs1=prog.pick(src, 0), vs2=prog.pick(src, 1), mdst=m)
    prog.idle()
    targets = rng.sample(outs, 6)
    plan = [masks[0], masks[1], None, masks[0], None, masks[1]]
    for vd, m in zip(targets, plan):
        x, y = (prog.pick(src, b) for b in other_banks(rng, vd & 3, 2))
        fields = dict(masked=1, msrc=m) if m is not None else {}
        prog.op(rng.choice([VADD, VXOR, VSUB]), strict=True, ew=rng.randrange(4), vd=vd, vs1=x, vs2=y, **fields)
    prog.idle()
    prog.check(targets)
    prog.idle()


def compares(prog, src, outs, masks):
    """Compares in consecutive cycles into distinct masks, their scalars in consecutive
    cycles, and each kind of mask reader four and five cycles behind a compare."""
    rng = prog.rng
    group = masks[2:8]
    for i, m in enumerate(group):
        a, b = rng.sample(range(4), 2)
        prog.op([VCMPLT, VCMPLTU, VCMPNE][i % 3], strict=True, ew=i % 4, vs1=prog.pick(src, a),
                vs2=prog.pick(src, b), mdst=m)
    for m in group:
        prog.op(MPOP, gap=1, ew=0, msrc=m)
    for m in group[:3]:
        prog.op(MFF, gap=1, ew=rng.randrange(4), msrc=m)
    prog.idle()
    prog.check_masks(group[:3])
    prog.idle()

    checked = []
    for d in (4, 5):
        for reader in ("masked", "scalar", "logic"):
            m = masks[8]
            a, b = rng.sample(range(4), 2)
            prog.op(VCMPLT, ew=rng.randrange(4), vs1=prog.pick(src, a), vs2=prog.pick(src, b), mdst=m,
                    flags=F_MASK_ANCHOR)
            if reader == "masked":
                vd = prog.pick(outs)
                prog.op(VADD, gap=d, strict=True, ew=rng.randrange(4), vd=vd, vs1=prog.pick(src, a),
                        vs2=prog.pick(src, b), masked=1, msrc=m, flags=F_MASK_PROBE)
                checked.append(vd)
            elif reader == "scalar":
                prog.op(MPOP, gap=d, strict=True, ew=rng.randrange(4), msrc=m, flags=F_MASK_PROBE)
            else:
                prog.op(MXOR, gap=d, strict=True, msrc=m, vs1=masks[1], mdst=masks[9 + d], flags=F_MASK_PROBE)
            prog.idle()
    prog.check(checked)
    prog.check_masks(masks[13:15])
    prog.idle()


def permutes(prog, src, outs):
    """Permutes in consecutive cycles on different data and indices, and a reader of
    the last one four cycles behind it."""
    rng = prog.rng
    results = []
    for i in range(4):
        a, b, c = rng.sample(range(4), 3)
        vd = prog.pick(outs, c, exclude=results)
        prog.op(VPERM, strict=True, ew=[0, 3, 2, 3][i], vd=vd, vs1=prog.pick(src, a), vs2=prog.pick(src, b),
                flags=F_PERM_PROBE)
        results.append(vd)
    z = prog.pick(outs, (results[-1] + 1) & 3, exclude=results)
    prog.op(VADDI, gap=4, strict=True, ew=rng.randrange(4), vd=z, vs1=results[-1], imm=rng.randrange(1, 256),
            flags=F_USE_PROBE)
    prog.idle()
    prog.check(results + [z])
    prog.idle()


def kills(prog, src, outs, masks):
    """A killed op with a write just ahead of it. The vector case kills an op that
    writes its own source, so that a write of the killed attempt shows in the retry.
    A killed compare cannot show that way, and the mask partition's write count on
    the ring must leave it out."""
    rng = prog.rng
    for case in ("vector", "mask"):
        slice_ = rng.randrange(4)
        t = prog.pick(src, 2)
        arm(prog, slice_, 1, rng.randrange(16), t)
        ahead = prog.pick(outs, 0)
        y = prog.pick(src, 3)
        if case == "vector":
            prog.op(VADDI, ew=rng.randrange(4), vd=ahead, vs1=ahead, imm=rng.randrange(1, 256))
            prog.op(VADD, ew=rng.randrange(4), vd=t, vs1=t, vs2=y, kills=1, perr=1 << slice_)
        else:
            prog.op(MXOR, msrc=masks[15], vs1=masks[0], mdst=masks[15])
            prog.op(VCMPLTU, ew=rng.randrange(4), vs1=t, vs2=y, mdst=masks[16], kills=1, perr=1 << slice_)
        prog.op(VMV, vd=prog.pick(outs, 3), vs1=prog.pick(src, 1))
        prog.op(MPOP, ew=0, msrc=masks[2])
        prog.op(VXOR, ew=1, vd=prog.pick(outs, 2), vs1=prog.pick(src, 0), vs2=prog.pick(src, 1))
        prog.op(MXOR, msrc=masks[17], vs1=masks[1], mdst=masks[17])
        prog.op(VADDI, ew=rng.randrange(4), vd=prog.pick(outs, 1), vs1=prog.pick(src, 0), imm=rng.randrange(256))
        prog.idle()
        if case == "vector":
            prog.check([ahead, t])
        else:
            prog.check_masks(masks[15:18])
            prog.status_reads([1])
        prog.idle()


def run_latency(prog):
    rng = prog.rng
    power_on(prog)
    src = list(range(0, 40))
    outs = list(range(40, 110))
    masks = list(range(0, 20))
    prog.fill(src + outs)
    prog.idle()
    for m in (0, 1, 2, 15, 16, 17):
        a, b = rng.sample(range(4), 2)
        prog.op(VCMPLTU, ew=rng.randrange(4), vs1=prog.pick(src, a), vs2=prog.pick(src, b), mdst=m)
    prog.idle()

    load_taps(prog, src, outs)
    back_to_back(prog, src, outs)
    byte_enables(prog, src, outs, masks)
    compares(prog, src, outs, masks)
    permutes(prog, src, outs)
    kills(prog, src, outs, masks)
    prog.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("--listing", help="directory for a readable listing of the program")
    args = parser.parse_args()
    gen_cases.GENERATOR = "tb/latency_cases.py"
    program = Program("latency", 1)
    run_latency(program)
    program.write(args.out, args.listing)
    print(f"latency: {len(program.records)} commands, {len(program.words)} bus words")


if __name__ == "__main__":
    main()
