#!/usr/bin/env python3
"""The ECO's scan chain list from the base top's.

The base list names the synchronizer that the ECO renames
(u_rst.u_ring_on_core to u_rst.u_hs_on_core), and the ECO inserts its six
hold registers into one hop of a ring_clk chain. The edit file from
eco/reset_fixes.tcl gives that hop's flop, the flop that followed it, and the
inserted flops in shift order. The script stops unless the hop is found
exactly once, in a ring_clk chain, with that follower.

usage: chains.py BASE_CHAINS EDIT OUT
"""
import json
import sys

RENAME = ("u_rst.u_ring_on_core.", "u_rst.u_hs_on_core.")


def fail(message):
    sys.exit(f"chains: ERROR: {message}")


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[-1])
    base, edit, out = sys.argv[1:]
    with open(base) as handle:
        chains = json.load(handle)
    with open(edit) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if len(names) < 3:
        fail(f"{edit} holds {len(names)} names, not a hop and its insertion")
    after, follower, inserted = names[0], names[1], names[2:]

    renamed = 0
    for chain in chains["chains"]:
        flops = chain["flops"]
        for index, flop in enumerate(flops):
            if flop.startswith(RENAME[0]):
                flops[index] = RENAME[1] + flop[len(RENAME[0]):]
                renamed += 1
    if renamed != 2:
        fail(f"{renamed} flops of {RENAME[0]} renamed, not 2")

    every = [flop for chain in chains["chains"] for flop in chain["flops"]]
    for flop in inserted:
        if flop in every:
            fail(f"{flop} is on a chain already")
    hops = [(chain, index) for chain in chains["chains"]
            for index, flop in enumerate(chain["flops"]) if flop == after]
    if len(hops) != 1:
        fail(f"{after} is on {len(hops)} chains, not one")
    chain, index = hops[0]
    if chain["clock"] != "ring_clk":
        fail(f"{after} is on a {chain['clock']} chain, not ring_clk")
    flops = chain["flops"]
    if index + 1 >= len(flops) or flops[index + 1] != follower:
        fail(f"{after} is not followed by {follower} in chain {chain['chain']}")
    chain["flops"] = flops[:index + 1] + inserted + flops[index + 1:]

    with open(out, "w") as handle:
        json.dump(chains, handle, indent=1)
        handle.write("\n")
    print(f"chains: {len(inserted)} flops inserted after {after} in chain "
          f"{chain['chain']} ({len(chain['flops'])} flops), {renamed} renamed")


if __name__ == "__main__":
    main()
