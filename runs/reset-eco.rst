ECO of release 1.0
==================

Two faults of release 1.0 reach the layout as one functional ECO of its
routed top. A core reset of one cycle let ``iss_ready`` rise during the
reset, and two reset pulses close together could leave a crossing's
handshake with two transfers in flight (design review S5). Both repairs are
in the top's RTL, so the partitions stay as they are.

``rtl/`` keeps release 1.0's RTL. ``eco/reset_fixes.patch`` holds the two
RTL changes and the tests that release 1.0 fails: the one-, two- and
three-cycle resets of ``core_reset`` and the reset-pair test. ``make
eco-src`` applies it to a copy in ``build/eco/src``, which the tests, the
resynthesis and the ECO's sign-off configuration read. The ECO itself is
two scripts on the base's final database, ``eco/reset_fixes.tcl`` and
``eco/route_touched.py``, and writes the ``eco`` variant of the top's work
area.

The repairs
-----------

``vrf_issue.sv`` clears ``iss_ready`` on the second reset stage as well as
the first. ``vrf_rst.sv`` decided the handshake resets on each side from its
own view of the other reset, so a short pulse of one reset inside the other
could reset one end of a crossing for a few cycles while a toggle or its
acknowledge was still in a synchronizer. The ring side now decides for both
ends, holds the decision for at least six ring cycles with a thermometer
register, and the core side takes the registered decision through the
synchronizer that used to carry the ring reset to ``clk``.

The base
--------

Run clean-6 built every level from a clean clone of ``103b600``, the commit
that took ``rtl/`` and the top's branch balance back to release 1.0's
content. The partitions' sign-off ran again at ``64027b6``, after the tests
that release 1.0 fails had moved to the patch, and the top was built there.
No stage input of the flow differs between the two commits. The final
netlists and DEFs are those of a clean ``make signoff`` of release 1.0:

============  ==============================  ==============================
Level         ``6_final.v`` SHA-256           ``6_final.def`` SHA-256
============  ==============================  ==============================
vrf_slice     ``7b87084d...0cad``, same       ``5efa93ae...cb3a``, same
vrf_mask      ``d02004ea...5c5f``, same       ``37c86e69...4d94``, same
huaihe_vrf    ``8c7a6e33...e75a``, same       ``80e3bbca...3b42``, same
============  ==============================  ==============================

Both partitions gave SIGNOFF PASS (slice 28 checks, mask 27). On the base
top every check passed except three rows of ``signoff/pending`` that
described clean-5 and no longer failed (setup, slew, record). With the rows
removed, ``make huaihe_vrf-signoff`` ran again and ended with ``SIGNOFF
PASS huaihe_vrf: 31 passed``. The top's port skew came out at 50.8 ps,
where clean-4's run had given 36.4 ps on the same database.

The ECO
-------

``reset_fixes.tcl`` finds each gate by its connections to the registers
that the patch names, and stops on any other structure. On the base, in
run eco-2, it reported::

    reset_fixes: chain hop u_rst.u_core_on_ring.q$_DFF_P_ -> u_ring.ctrl_ring\[15\]$_SDFFE_PN0P_ passes the six hold registers, from hold5592/A
    reset_fixes: iss_ready takes top_rst_n from net6624, 36.9 um away
    reset_fixes: 233 fill cells cleared
    reset_fixes: 17 cells added, 2 removed, 2 renamed, 27 nets to route

The two NAND2 gates that decided the handshake resets (``_6356_`` for
``clk``, ``_6365_`` for ``ring_clk``) were removed. An AOI22 with the six
``hs_hold`` registers, five NOR2, an AND5 and two inverters make the
ring-side decision, an inverter the core side, and an AND2 gates
``iss_ready``. The ``u_ring_on_core`` registers are renamed
``u_hs_on_core`` and take the registered decision. Fill cells within 6 um
and four rows of the new cells made room, every base cell was locked for the
legalizer, and the script checks that none moved.

The ``hs_hold`` registers are ``SDFHx1`` scan flops, as the flow makes every
flop of the top, on the scan enable net of ``u_core_on_ring.q`` (``net672``)
and on its clock leaf. They sit in ``ring_clk`` chain 7 right after
``u_core_on_ring.q``: the first takes its ``QN`` on ``SI``, and the hop's
hold buffers (from ``hold5592``), which the base put in for the hop to
another clock leaf, now follow ``hs_hold[5]``. The hop's net already changes
for the logic (it fed ``_6365_``), so the chain adds one net to route, the
scan enable. ``eco/chains.py`` writes the ECO's chain list from the base's,
with the renamed synchronizer and the six flops inserted; it stops unless
the hop is found once, on a ``ring_clk`` chain, followed by the flop that
the edit names. Chain 7 now holds 90 flops. In run eco-1 the six registers
were plain ``DFFHQNx1`` flops on no chain.

The detailed router reroutes every regular net it sees, so
``route_touched.py`` holds the other 31,567 nets for its run as special
nets, with their wires copied into special shapes and their own wires
detached, and puts them back afterwards, checking each against a
fingerprint of its wire. The router's write-back of pin access stopped on
the pins of special nets (a crash in ``dbITerm::setAccessPoint``), so the
held nets' pins are unconnected for the run. The router's rule check, run in
a session of its own since the router's session keeps the held shapes, then
found four corner-spacing violations between the new wires and held
neighbours, which the router had not seen in the copied shapes::

    route_touched: round 1: Corner Spacing of _3145_ net6624
    route_touched: round 1: Corner Spacing of _1521_ clknet_3_0__leaf_ring_clk_regs
    route_touched: round 1: Corner Spacing of _1514_ clknet_3_0__leaf_ring_clk_regs
    route_touched: 30 nets routed in 2 rounds, 3 of them neighbours of the changed nets: _1514_ _1521_ _3145_

In run eco-1, with 26 changed nets, the check had found four violations and
sent four neighbours back (``_1075_ _1514_ _3145_ net672``), also 30 nets in
all.

A first sign-off run of the ECO, before that rule check existed, failed on
exactly those four (``routing``: Corner_Spacing on M2 and M3; ``drc``: M2.S.6
and M3.S.6). It also failed ``frozen`` on the patch's own changes, which
the configuration now lists under ``except``, ``rebuilt`` on the bump file's
header, which named its database, and ``record``, which had no row yet.
Slack, electrical, equivalence, gate simulation, crossings and the rest
passed.

The scripts stop with a message on a bad input. Given the ECO's own
routed database, ``reset_fixes.tcl`` stopped with ``no instance
u_rst.u_ring_on_core.meta$_DFF_P_`` and exit 1, and without
``ECO_CHAIN_EDIT`` with ``ECO_CHAIN_EDIT is not set``. ``chains.py``
stopped with exit 1 on an edit whose follower was changed to
``ctrl_ring[14]`` (``is not followed by``) and on the ECO's own chain list
(``0 flops of u_rst.u_ring_on_core. renamed, not 2``). ``route_touched.py``,
given a net that still has its wire, with ``u_rst.ring_hs still has its
wire``. On ``vrf_mask``'s routed database, with a buffer put into one net by
hand, it routed the two changed nets and held the other 10,980 unchanged.

Sign-off of the ECO
-------------------

The second sign-off run of the ECO, with ``--record``, ended::

    SIGNOFF PASS huaihe_vrf_eco: 31 passed; not applicable: antenna, faults, record

Equivalence (the ECO's netlist against the patched RTL resynthesized),
gate simulation of all twelve bench runs on both netlists, crossings with
the new reset synchronizer, DRC, LVS and the frozen checks passed. The
frozen checks keep pins, outline, clock tree and placement of the base,
except the patch's own changes, and measured 19 cells added, 4 removed,
none moved or resized, and 30 nets rerouted, within the goals taken from
the patch (19, 4, 0, 0 and 30).

===========================  ==============  ==============
Top                          clean-6 base    ECO
===========================  ==============  ==============
Setup at SS                  +46.6 ps        +46.6 ps
Hold                         +9.75 ps        +9.7 ps
Port skew, clk               50.8 ps         51.5 ps
Clock slew                   47.4 ps         47.4 ps
Drop, VDD                    2.27%           2.27%
Power                        427.5 mW        427.5 mW
Wire                         468,723 um      468,771 um
Placed cells                 30,096          30,111
===========================  ==============  ==============

``make own-checks`` on clean-6 with the ECO's top passed every check but
the top's scan shift. Flat timing gave setup +6.2 ps and hold +10.6 ps at
SS (+17.0 ps across the partition boundaries) and hold +5.9 ps at FF, in
both modes, as in clean-4. The clock reports gave ``clk`` 658.0 to 769.9 ps
(skew 111.9 ps) and ``ring_clk`` 252.9 to 316.4 ps with its 90 registers.
The floorplan checks and the SLVT share (top 10.1% of 30,111 cells)
passed, and so did the four-state check and the reset-pair test on the
patched copy. The scan shift first failed on chain 1, which holds the
renamed synchronizer, because the chain list still had the old names. The
ECO now writes its own chain list, and with it all 47 chains shift clean,
but the six ``hs_hold`` registers are on no chain::

    FAIL flops: 6 of 4006 on no chain (first u_rst.hs_hold[0]$_DFF_P_), 0 listed twice
    scan shift huaihe_vrf: FAIL, 47 of 47 chains pass; 4000 of 4006 flops of the level on chains

They are plain flops. Stitching them into a ``ring_clk`` chain would need
scan flops and a changed chain on the routed top, and was not done. The
miss stands in ``signoff/pending``.

Run eco-2 (commit ``cdaa183``) made the ECO again on clean-6's base with
the ``hs_hold`` registers on chain 7. Its sign-off run ended::

    SIGNOFF PASS huaihe_vrf_eco: 32 passed; not applicable: antenna, faults

with the same goals met (19 cells added, 4 removed, none moved or resized,
30 nets rerouted) and the figures of eco-1 but for the cell area (+0.44
um2 for the scan flops) and the wire (468,782 um). The ``record`` check
passed against eco-1's rows. The top's scan shift now passes::

    pass chain  7 scan_in[7] -> scan_out[7] on ring_clk: 90 flops
    scan shift huaihe_vrf: pass, 47 of 47 chains pass; 4006 of 4006 flops of the level on chains; lengths 55 to 560; 1220 cycles on each clock

and flat timing gave the figures of eco-1 in both modes (func and shift:
setup +6.2 ps and hold +10.6 ps at SS, hold +5.9 ps at FF). The other own
checks were not run again on eco-2 alone.

Tests on the patched copy
-------------------------

``make reset-pairs`` applies 487 pairings after a power-up reset: a ring
pulse of one cycle inside a core pulse of 20, a core pulse of 1, 3 or 6
cycles inside a ring pulse of 9, and pulses of two cycles each in both
orders, 0.5 to 20 ns apart, each at one of five phases of ``clk`` against
``ring_clk``. After each it checks, in all twelve crossings and at every
edge for ten ring cycles, that only one transfer is in flight, and that no
capture comes within 1111 ps of a load.

============================  ==================================
RTL                           ``make reset-pairs``
============================  ==================================
release 1.0                   RESET PAIRS FAIL: 51 of 487 pairings
patched                       RESET PAIRS PASS: 487 pairings, 12 crossings each
============================  ==================================

On release 1.0 the failures are two or more transfers in a status
crossing (16 pairings), a control crossing (27) or both (8). The shortest
time from load to capture was 1756 ps on release 1.0 and 2236 ps patched,
so the 1111 ps bound never failed; it was seen to fail only on a scratch
copy without the request synchronizer. The case of the report that found
the fault (a core reset of three cycles 37.5 ns into a ring reset of nine)
passed on release 1.0 here at all five phases, because the failing window
moves with the state of the handshake when the pulses arrive. The test runs
with idle ports, and on RTL only.

The four-state check now also applies a one-cycle core reset after
power-up. It passes on both RTLs, and it cannot see the ``iss_ready`` fault,
whose value is known. ``core_reset`` catches that one.

Proofs of the crossings
-----------------------

The mutant equivalence cases (run record "Mutants and coverage of the
bench") share an environment that assumed each reset asserted alone at
least eight ring cycles after the other. The patch drops that assumption,
keeping the power-up reset and the clock ratio. Results without it:

===================  ===========================  ======================================
Case                 release 1.0 RTL              patched RTL
===================  ===========================  ======================================
six short cases      not run                      EQUIVALENT, 253 s together
``stat_copy``        NOT EQUIVALENT, 18 s         EQUIVALENT, 128 s
``slice_seen``       NOT EQUIVALENT, as expected  NOT EQUIVALENT, as expected, 277 s
``mask_hs_reset``    EQUIVALENT, 2,781 s          EQUIVALENT, 8,295 s
===================  ===========================  ======================================

``stat_copy`` compares the ring copies of a status count, and on release
1.0's RTL it fails for the fault that the patch repairs. Its
counterexample gives the core side a handshake reset of about four ``clk``
cycles with no ring-side reset. ``mask_hs_reset`` took 2 h 18 min on the
patched RTL, mostly alone, so its time limit is now six hours. A first run
of it and of ``slice_seen`` had built their models on an earlier form of the
repair, whose core side synchronized the ring side's gates before their
register; that ``mask_hs_reset`` run was stopped undecided at 3 h 48 min, and
both were run again on the final RTL.

Clean-7: one make signoff from a clean checkout
-----------------------------------------------

A fresh clone of ``cdaa183``, with an empty build folder, ran ``make
signoff`` as one call at eight threads. It started at 06:31 and ended at
09:54 with exit status 0. The six final netlists and DEFs of the three
levels have the SHA-256 sums of release 1.0 given above, and the ECO's
``6_final.v`` and ``6_final.def`` are identical to those of eco-2. The
verdicts::

    SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vrf_mask: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS huaihe_vrf: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS huaihe_vrf_eco: 32 passed; not applicable: antenna, faults
    own-checks: pass

The ECO stage reported the lines of eco-2 (27 nets to route, 30 routed in
2 rounds with 3 neighbours, chain 7 of 90 flops). The ECO's figures are
those of eco-2: setup +46.6 ps and hold +9.7 ps, port skew 51.5 ps (the
base top 50.8 ps), 19 cells added, 4 removed, 30 nets rerouted. The own
checks gave flat timing setup +6.2 ps and hold +10.6 ps at SS and hold
+5.9 ps at FF in both modes, scan shift through all 47 chains with 4,006 of
4,006 flops of the top on chains, ``clk`` 658.0 to 769.9 ps (skew 111.9
ps) and ``ring_clk`` 252.9 to 316.4 ps over 90 registers at the top, SLVT
10.1% of 30,111 cells, and the reset-pair test ``RESET PAIRS PASS: 487
pairings, 12 crossings each`` on the patched copy. ``make handoff`` on the
same build then wrote the 40 hand-off files, the top's from the ECO's
database. ``signoff/pending`` was empty for the run.

What was not done
-----------------

The reset-pair test runs on RTL with idle ports, and its 1111 ps bound
never fired on either RTL.

Clean-6 was not one call of ``make signoff``. Its clone was moved forward
between the stages as the ECO's scripts were written: the partitions were
built at ``103b600`` and signed off at ``64027b6``, the base top was built
there, the ECO, the base top's second sign-off run and ``make own-checks``
ran at ``ae559fd``, and the top's scan shift again at ``ebb26b3`` with the
ECO's chain list, which that commit's ECO stage writes and which was made
by hand here with the same command. No stage input of the flow changed
over these commits. ``make handoff`` then wrote the 40 hand-off files, the
top's from the ECO's database (``build/handoff/MANIFEST.csv``).
Clean-7 repeated the whole of it as one call from a clean checkout.
