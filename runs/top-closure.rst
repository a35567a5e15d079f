Closure of the top
==================

The first full pass left the top failing eleven check groups. Placement
figures below come from ``make huaihe_vrf-report`` (SS, placement
parasitics, ideal clocks). The work areas were trial copies of
``build/huaihe_vrf``, read against the slice abstract with its spine pins
spread along the whole edge (the run record "Routing of the partitions").

Long links and command copies
-----------------------------

About 500 links ran from the west column to the far slices and the spine
with a buffer at the driver only. Repair buffers a net along its Steiner
tree, which for these crosses the mask partition or a slice, and the
legalizer then moved the buffers to the nearest free rows. Three changes
went in together:

- ``repeaters.tcl`` routes each link between the west column, the channel
  and the spine over a 4 um grid of tiles that hold rows, and puts a
  repeater every 50 um of that route. The channel mouth and the spine
  centre take none. It planned 604 links with 2,072 repeaters.
- The command copies whose inputs settle early in DA sit in the channel
  beside the pins they drive (doc/plan.rst, Scheduler). Nets crossing the
  line of the west slice edges fell from 628 to 410.
- ``clk`` and ``ring_clk`` enter at the middle of the west edge, and the
  scan ports of the chains of the east slices at the east end of the
  channel.

The first placement with these (place-2) missed setup by 541 ps in the
crossbar. The element-width control drives some 500 loads along the spine,
and repair had chained ten buffers along it. A buffer in each half for each
control that serves all four quarters took the placed top to +104 ps
(place-3).

=============================  ==============  ==============  ==============
Placed top                     first pass      links planned   spine bands
=============================  ==============  ==============  ==============
Setup, ideal clocks            -121 ps         +104 ps         +49 ps
Pins over the slew limit       not measured    26              0
Worst port slack, slice in     not measured    +157.6 ps       +108.9 ps
Worst port slack, slice out    not measured    +104.4 ps       +49.1 ps
=============================  ==============  ==============  ==============

The last two columns are place-3 and place-4. In flat timing of the first
routed top the inputs of the east slices had missed by 87 and 269 ps, and
3,008 pins were over the slew limit.

Spine
-----

The 1,282 detailed-router violations of the first routed top were read from
its route. Of these, 915 lay in a 5 x 10 um corner where the four crossbar
quarters met at the die centre, under the centre pair of M7 straps, and 258
at the bus pins. In that corner 106 of 152 cells drove loads in two or more
quarters, and the placer pulled each such gate to the corner of its region
nearest its loads. The 576 crossbar inputs crossed the channel line 932
times, because each got a buffer in every far quarter. At the bus pins, 18
pins lay on an M7 strap that runs past the die edge, which the pin placer
does not see, and the pins next to them could leave only under the strap.

The spine now holds, from each end, the station, the lanes of the middle
station beside the load taps, and two crossbar quarters that reach the
channel edge. It has no rows where it crosses the channel. A crossbar input
gets one buffer for the far half. No bus pin lies within 0.5 um of an M7
strap. M5 and M7 keep 0.15 of their tracks in global routing (0.05 before),
so that it flags what the detailed router cannot do. Both columns below
used the clock tree of the first pass.

====================================  ================  ================
Global routing                        first pass        spine bands
====================================  ================  ================
Overflow                              0                 0
Demand (GCell edges)                  894,091           786,210
Setup after repair                    -482.1 ps         +20.5 ps
Hold, FF                              -82.3 ps          -47.3 ps
====================================  ================  ================

This database went through detailed routing (six threads, eight
iterations) with the new grid of the section "Power grid":

::

    Number of violations = 17411, 5826, 5236, 505, 148, 83, 65, 61

The first pass went from 21,494 to 1,282. After two iterations only 14 lay
where the spine crosses the channel (915 in the first pass). Most lay on M2
and M3 in the crossbar quarters next to the channel edges, and they cleared
in the next iterations. Of the 61 left, 44 are shorts between M3 wires of
the crossbar and the M3 pads of the via stacks under the middle and eastern
M7 straps of the spine (x 195 to 197 and 211.8 um). The detailed router now
runs up to 20 iterations.

Clock tree
----------

The first pass used the tree of the clock tree builder, with 624 to 812 ps
of insertion, 189 ps of skew and 86.7 ps of port skew (``u_retire.cmp_retry``
earliest). The tree is now built by ``clock_tree.tcl`` (doc/plan.rst, Clocks
and modes). It was developed on a copy of the placed database of the first
pass. Port skew and hold below are the two-corner figures of the flow after
the hold stage, and insertion and skew come from ``scripts/clock_report.tcl``
on estimated parasitics.

=====================================  ===============  ============  ==========  ===========
Tree, placement of the first pass      clk insertion,   Port skew     Setup WNS   Hold WNS
                                       skew             SS / FF
=====================================  ===============  ============  ==========  ===========
builder's tree                         639-810, 171 ps  82.7 / -      +20.1 ps    -51.6 ps
a branch per register group            700-727, 27 ps   9.0 / 16.5    +18.9 ps    +14.0 ps
shared branches at the channel's       662-697, 35 ps   17.8 / 10.1   +24.6 ps    +14.4 ps
mouth and the hub
=====================================  ===============  ============  ==========  ===========

Three faults were found on the way:

- The builder skips a net that one of its own buffers drives (CTS-0105).
  The taps are therefore BUFx16f, a size it does not use.
- Pads placed after a tap made the balance run away (435 ps of port skew).
  They now go just ahead of it.
- A register hanging on an upper level of the builder's tree is routed as a
  leaf on the signal layers. This was the 257 ps clock slew of the first
  pass at ``u_sched.rd_row[58]``, on a net that ran 17, 60 and 60 um on M2
  to M4. The scripted tree puts no register on a net that drives tree
  cells.

On that copy global routing overflowed by 130 at the west mouth of the
channel, where the trunk turns and the shared west branch ends.

On the new floorplan the middle station and the crossbar each have one
clock gate for registers on both sides of the channel. Below the gate of
the middle station the builder spread the flops over 500 to 1,388 ps, and
the balance then padded each branch up to that. Each such gate now drives a
chain and a tap on each side, balanced as separate branches, and a pad
takes the tap alone (a pad on the gate output had delayed both sides). The
tree of the final run:

::

    clock_tree: 118 pad buffers, target 732.5 ps
    clock_tree: clk slow port skew 27.5 ps (limit 55.6), 0 of 1510 port registers over
    clock_tree: clk fast port skew 26.9 ps (limit 55.6), 0 of 1510 port registers over
    clock_report: huaihe_vrf clk 3916 registers, insertion 690.7 to 792.3 ps
                  (mean 736.0), skew 101.5 ps

Branch means lie between 722 and 761 ps. Most of the skew is in the command
copies along the channel, which share one tap over 240 um (719 to 792 ps).
Setup repair met its 60 ps margin, and the hold stage took hold from -72 ps
(the bus inputs) to +1.5 ps.

Power grid
----------

The drop of the first top (52 mV, 7.43%, at ``u_slice3``) was traced on a
copy of its routed database, with the grid rebuilt, the instance power of
its sign-off run and the same feed points. That set-up reproduced the
sign-off figure to 0.1 mV. The drop built up on M8 (28.2 mV, running
east-west to the slice centre line) and in the M6 pin of the slice, whose
nearest M7 strap stood 1.9 um from the pin centre (11.6 mV).

The grid now has 2.0 um VDD and 0.5 um VSS straps on M8 and M9 every 5 um,
dense M7 over the slices with a strap of each net beside their centre
lines, and M2 to M7 stacks at a 0.078 um cut pitch with at most six cuts a
row. On the same copy it drops 15.8 mV on VDD (2.26%) and 14.0 mV on VSS
(1.99%) against 17.5 mV (doc/plan.rst, Power). The deck of the kit, run on a
GDS of the grid alone, found no V6 spacing or M5 width markers. The first
grid gave V6.S.1-2-3 there, and without the six-cut limit there were 9,288
M5.W.2. With the core two rows in from the north and south edges,
``check_power_grid`` passed on both nets. Note that pdngen dropped VSS
straps of 0.7 to 1.0 um beside the 2.0 um VDD straps without a message, and
both nets are counted after each change for that reason.

Sign-off of the rehearsal
-------------------------

The routed database above, finished to GDS, went through a whole sign-off
run with the clock tree of the first pass (route-2, ``signoff run
signoff/huaihe_vrf.toml -j 6``, not recorded). It was read against the
slice abstract written from the placed database, whose pins equal those of
the routed one but whose obstructions do not, and the macros check failed on
the abstract. Flat timing of the rehearsal at func SS (flat-2) failed too.

::

    PASS  grid, ir, drc, goals, placement, mutants, bench, gatesim, equiv
    OPEN  electrical  slew/func/SS: 39 pins over; worst _3682_/Y 0.3505 ns
    FAIL  slack       setup/func/SS: -0.036311 ns, u_xbar/wide_q to perm_res[0]
                      hold/func/SS: -0.069608 ns, u_slice3/perm_data[107] to
                      u_xbar/element[1][235]; 228 of 9626 endpoints miss
    OPEN  clocks      port_skew/func/SS/clk: 0.088689 ns, u_entry/valid early
                      slew/func/TT: 147.82 ps, u_sched.rd_en[7]; 5 of 4000 pins
    OPEN  routing     61 violations, 43 of them M3 shorts to VDD and VSS
    OPEN  lvs         4 shorts, two of them to shapes inside u_slice0 and
                      u_slice2 (the placed abstract's obstructions)

The table under route-3 below compares its figures with the first pass.
Wire length fell from 504,670 um in the first pass to 457,380 um. The grid,
drop and DRC misses were closed by the changes above and left
``signoff/pending``, as did the slice level and the setup of the scan
outputs. The clock tree, hold and the last routing violations were left for
the next run.

Final run (route-3)
-------------------

The top was taken again from synthesis with the third route of the slice,
the floorplan, grid and clock tree above, and repair aiming 60 ps above
zero for setup. Global routing ended without overflow (797,367 GCell edges
of demand), with setup at +60.2 ps and hold at -1.9 ps. The detailed router
reached no violations in its 17th iteration:

::

    Number of violations = 16202, 5144, 4645, 503, 219, 119, 70, 36, 31,
                           31, 30, 30, 8, 8, 2, 2, 0

The routed ECO stage (``route_eco.tcl``), written for the last violations of
the rehearsal, found nothing to do. The sign-off run (``signoff run
signoff/huaihe_vrf.toml -j 6 --record``):

::

    PASS  grid, ir, routing, lvs, macros, placement, equiv, crossings,
          bench, gatesim, coverage, mutants, power, constraints, sdc
    FAIL  slack       hold/func/SS: -0.014706 ns, u_entry/word[566] to
                      u_middle/word[566]; 195 of 9625 endpoints miss
                      hold/func/FF: -5.8e-05 ns, u_issue.da_use[1] to
                      u_sched.opr_cap[4]; 2 endpoints
    OPEN  electrical  slew/func/SS: 24 pins over; worst _4153_/Y 0.4051 ns
    FAIL  clocks      slew/func/TT: 158.91 ps, u_sched.rd_en[7]; 15 of 4000

Setup, port skew, routing and LVS left ``signoff/pending``. The three misses
had these causes, and the flow after route-3 carries a fix for each:

- *Hold.* The southern lanes of the middle station sit beside the entry
  station, which makes the first hop of the bus short, and at SS the 5%
  derates on two clock paths of some 730 ps outweigh it. The hold stage
  after the tree left +1.5 ps on estimated parasitics, and repair after
  global routing repaired setup only. It now repairs hold to 10 ps above
  zero as well.
- *Slew.* ``rd_en[13]`` to ``u_slice3`` (405 ps) was one of the 58 links
  that the repeater plan left to repair. Global placement had left its
  driver over the edge of the mask partition, where no tile holds rows, and
  the route search of the plan started there. It now starts from the
  nearest tile that a route may pass. The 22 crossbar pins were up to 35 ps
  over after repair with a 20% slew margin, which is now 30%.
- *Clock slew.* The command copies in the channel and the registers in the
  gap beside the mask partition formed one register group with one tap
  (719 to 792 ps at the tree), whose leaf tree spans 260 um. The long-wire
  repair of the builder left ``u_sched.rd_en[7]`` on an upper net of it,
  driven from the channel 100 um away. The gap and the western and eastern
  halves of the channel are now separate groups.

===========================  ================  ===============  ==============
Top sign-off                 first pass        rehearsal        route-3
===========================  ================  ===============  ==============
Setup, func SS               -427 ps           -36 ps           met
Hold, func SS / FF           n/a / -46 ps      -70 / -27 ps     -14.7 / -0.06
Pins over slew, SS           3,008             39               24
Port skew, SS                86.7 ps           88.7 ps          met
Clock slew, TT (pins over)   257 ps (9)        148 ps (5)       159 ps (15)
Router violations            1,282             61               0
LVS shorts                   42                4                0
DRC markers                  23,381            0 judged         clean
Grid, VSS                    171 pins cut off  connected        connected
Drop, worst rail             7.43%             2.27% (15.9 mV)  within 2.5%
===========================  ================  ===============  ==============

Flat timing of route-3 with each level's netlist and sign-off parasitics
(flat-3, ``make huaihe_vrf-flat-timing``) gave setup -16.5 ps at func SS (a
read command into ``u_slice1``) and hold -23.5 ps (the permute outputs of
``u_slice0`` into the crossbar), and hold -0.1 ps at func FF. The first pass
had -661.8 ps and -34.1 ps. The port slacks of the partitions are in
doc/plan.rst (Partition ports). Scan shift passed on all 47 chains, the
floorplan check passed, the SLVT share is 10.4% of the top cells, and the
clock report on the routed top gave insertion 658.5 to 767.2 ps (mean
701.6) and 108.8 ps of skew.

Both partitions were also rebuilt from a clean checkout with ``make
vrf_slice-signoff`` and ``make vrf_mask-signoff`` (clean-1, clean-2). Both
sign-off runs passed with the same setup, hold, wire length, cell area and
power as the builds they replaced. The top part of ``make signoff`` was not
run from a clean checkout.

Route-4: the fixes for the misses of route-3
--------------------------------------------

The flow with the three fixes of route-3 and a 30% slew margin was taken
from synthesis to GDS with ``make huaihe_vrf-gds`` in a second work area.
After detailed routing, a copy of ``config.mk`` with unchanged content but
a new date made the GDS step restart the whole top from its floorplan. That
restart was stopped, and the finished route was taken to GDS with the
finishing step of the flow alone. The top stages now follow the content of
their inputs rather than their dates.

===========================  ==================  ==================
Top                          route-3             route-4
===========================  ==================  ==================
Port skew at the tree, SS    27.5 ps             14.7 ps
Hold after global routing    -1.9 ps             +10.0 ps
Router violations, iter 20   0 at iteration 16   3, taken out by the
                                                 routed ECO
Setup, func SS               +23.1 ps            -7.0 ps (crossbar)
Hold, func SS                -14.7 ps            -27.7 ps (bus hop)
Pins over slew, SS           24                  7 (worst 424 ps)
Port skew, SS                39.4 ps             58.1 ps
Clock slew, TT               159 ps (15 pins)    88 ps (3, ring_out)
Grid                         connected           6 pads cut off, so
                                                 the drop check could
                                                 not run
===========================  ==================  ==================

The separate taps cleared the clock slew in the channel, and the repeater
route from the nearest passable tile buffered ``rd_en[13]``. Hold repair
after global routing did not carry through detailed routing. The bus hop
from the entry station into the southern lanes of the middle station missed
by more than before, and that miss is set by clock skew between two
adjacent bands at SS, not by repair. Port skew grew from 14.7 ps at the tree
to 58.1 ps routed, and ``ring_out[3]`` took 88 ps of clock slew on the
``ring_clk`` tree of the builder. The routed ECO removed the vias of the
three stacks but left their M5 and M6 pads, which the grid check found cut
off. It now removes the pads too (21 shapes on the same database), which
has not been through sign-off.

Route-4 missed more checks than route-3, and the flow went back to the
settings of route-3 (the content stamps and the ECO fix stay). Route-3
remained the recorded top. The next attempts named then were the hold of
the bus hop (a station band away from the entry station, or a delay stage
planned on the hop), the routed spread of the port skew and the slew of the
crossbar.

Route-5: a routed timing ECO
----------------------------

The three misses of route-3 were read from its sign-off run with the
sign-off parasitics (SS and TT) before anything was changed:

- *Hold.* ``u_entry/word[566]`` to ``u_middle/word[566]``. The clock gate
  of the middle station, an ICGx1, drives 19.9 fF at 253 ps of slew at SS,
  and the capturing flops are clocked 100 ps after the launching ones. The
  data path is a flop and an inverter.
- *Clock slew.* Three nets. ``u_sched.rd_en[7]`` hangs on the net of
  ``wire3537``, which feeds five leaf buffers across 100 um (159 ps at TT).
  The leaf buffer of the command copies in the gap drives 30 flops from
  x = 170 to 268 um (up to 88 ps). A ``ring_clk`` leaf reaches four flops
  100 um from its buffer (61.6 ps).
- *Slew.* The link of ``rd_en[13]`` (405 ps) and 22 crossbar fanout nets.

Instead of another whole run of the flow, a routed ECO stage now follows
detailed routing (``timing_eco.tcl``, ``eco_route.tcl``). Detailed routing
is a stage of its own, and the ECO restarts from its database. The ECO
extracts the routed top and, on those parasitics, gives each cluster of
clock pins over 62 ps at SS (at most 25 um across) a BUFx8 at its centre.
It then repairs slew, setup and hold, legalizes only new and resized cells,
and routes the changed nets globally. A second session routes the top again
in detail along the kept guides. Four problems came up on the way:

- In the ECO session the detailed router crashed in its first iteration.
  In a separate session, on the database with its old wires, it routed each
  net again over them (1.45 million violations after its first iteration).
  Each signal net now loses its wires first and the whole top is routed
  again, which takes as long as the detailed routing of the flow (about 35
  minutes on eight threads).
- Extraction changes the wires that it reads. A database written after it
  had 28,748 violations in a 20 x 40 um window of the route-3 layout where
  the router had left none (the same database, written before extraction,
  had none). The first ECO trial (eco-1) wrote its database after
  extraction, and the routing check of sign-off found 27,022 violations. The
  final report of the flow writes its database first, and ``eco_route.tcl``
  now does too.
- With the extracted parasitics only, the nets that repair added had none
  (EST-0027). Slew repair put buffers 70 um from their loads and hold repair
  resized them to delay cells, which drove those wires at up to 515 ps. The
  placement estimate is now made before the extracted values are read, and
  changed nets get estimated values.
- Flat timing of the second trial (eco-2) met hold (+6.6 ps at SS) but
  missed setup by 5.2 ps at the ``rd_row`` input of ``u_slice3``. There the
  ECO had left +11 ps with the setup checks of the slices derated by 30% for
  the repair. The derate is now 50%, and ``timing_eco.tcl`` gives the
  reasons.

The second trial was signed off with the physical and timing checks,
without DRC, on a copy of the routed database of route-3:

==============================  ==================  ==================
Top, sign-off                   route-3             ECO trial 2
==============================  ==================  ==================
Setup, func SS                  +23.1 ps            +26.9 ps
Hold, func SS / TT / FF         -14.7 / -2.2 /      +8.4 / +15.6 /
                                -0.06 ps            +9.4 ps
Pins over slew, SS              24 (worst 405 ps)   1 (326 ps)
Clock slew, TT                  159 ps (15 pins)    45.5 ps
Port skew, clk, SS              39.4 ps             32.6 ps
Routing rules, LVS              clean               clean
Flat timing, func SS            -16.5 / -23.5 ps    -5.2 / +6.6 ps
(setup / hold)
==============================  ==================  ==================

The trial added 6 clock buffers, 188 slew buffers and 323 hold buffers and
resized 73 cells (518 new cells, 1,141 nets with new global routes). The
router ended at 3 violations, each an M3 wire against a supply via stack,
which ``route_eco.tcl`` then took out (21 vias and pads). The first trial
ran an early form of these scripts that was not committed. The second ran
those of commit d8646a1.

Route-5 from a clean checkout
-----------------------------

``make signoff`` ran on a clean clone (clean-3 for the partitions, route-5
for the top), but not as one uninterrupted call. It built and signed off
both partitions in 87 minutes (SIGNOFF PASS, with the figures of their
recorded runs) and then stopped at the top, because the partition abstracts
were named by a path through the top work area, which a clean checkout does
not have yet. After each fix below, the clone was pulled and the remaining
targets were run again (first ``make signoff``, then ``make
huaihe_vrf-signoff`` and ``make own-checks``, and at the end these two
again from the ECO on). The commits used were:

- 356ebb0, the first commit of the clone.
- d8646a1, in which ``top.mk`` names the abstracts without the path. The
  restarted ``make signoff`` was stopped once it had merged the slice GDS
  again (the finishing step of the flow merges on every call).
- dbac806, the first form of the ECO there (50% on the checks of the
  slices). It stopped in setup repair on GRT-0703 from incremental global
  routing.
- 3c608ba, in which the ECO no longer uses incremental global routing, with
  the pending rows of 30526bb.

These commits change only the flow of the top, its pending rows and
records. The global routing of the top reproduced the route-3 database (the
ECO read the same -24.8 ps of hold from it).

The sign-off of the top in that run passed every check but two. The
``levels`` check failed because the sign-off run of the slice no longer
matched its GDS after the second merge. The ``record`` check compared the
new hold slack with the recorded one of route-3 and found the power at
12.5 mW for 427 mW, since the power check had then counted no slice power.
The sign-off of the slice was run again on that GDS (``signoff run
signoff/vrf_slice.toml``), and passed, and then that of the top, with
``--record``. It gave **SIGNOFF PASS** for the top (29 checks passed, with
lock, frozen, antenna, faults and record not applicable):

==============================  ==================  ==================
Top, sign-off                   route-3             route-5
==============================  ==================  ==================
Setup, func SS                  +23.1 ps            +43.5 ps
Hold, func SS / TT / FF         -14.7 / -2.2 /      +9.7 / +15.6 /
                                -0.06 ps            +10.0 ps
Pins over slew, SS              24 (worst 405 ps)   0 (worst 313 ps)
Clock slew, TT                  159 ps (15 pins)    44.5 ps
Port skew, clk, SS              39.4 ps             42.3 ps
Routing rules, DRC, LVS         clean               clean
Drop, VDD / VSS                 2.27 / 2.23%        2.27 / 2.23%
Power, TT workload              427.3 mW            427.4 mW
Cell area                       4,115 um2           4,195 um2
==============================  ==================  ==================

The ECO added 6 clock buffers, 410 slew buffers, 3 setup buffers and 326
hold buffers and resized 311 cells (745 new cells). The router ended at one
violation, an M3 wire against a supply via stack, which ``route_eco.tcl``
took out (7 vias and pads). ``make own-checks`` on the same clone passed
the four-state reset check, scan shift on all 47 chains of the top (and the
chains of the partitions), the clock reports (top insertion 658.8 to 772.1
ps, skew 113.3 ps, utilization 72.4%), the floorplan checks and the SLVT
share (top 10.1%). It failed flat timing:

==================  ==============  ==============
Flat timing         route-3         route-5
==================  ==============  ==============
func SS setup       -16.5 ps        +11.0 ps
func SS hold        -23.5 ps        -3.5 ps
func FF hold        -0.1 ps         +5.9 ps
==================  ==============  ==============

The six endpoints that miss are crossbar inputs from the permute outputs of
the slices (``u_xbar/element[1][249]`` from ``u_slice3`` the worst, TNS
-13.8 ps). The second trial, on the same database with the same 5% early
derate on the slice arcs, met them by 6.6 ps. The second pass of the router
over the whole top moves these hops by a few ps either way.

A third trial (eco-5 in ``runs/runs.csv``) ran the ECO of 3c608ba with 10%
in place of 5% on a copy of the route-3 database. A sign-off run of 15
checks passed them all (placement, macros, grid, routing, drop, LVS,
corners, parasitics, slack, clocks, electrical, constraints, exceptions and
equivalence). It gave setup +46.6 ps, hold +9.75 ps, worst slew 308 ps,
clock slew 47.4 ps and port skew 36.4 ps. Flat timing passed in all four
runs, func and shift SS (setup +6.2 ps, hold +10.6 ps) and func and shift FF
(hold +5.9 ps). DRC and the functional checks were not run on it.

The ECO of the flow takes 10% from commit 50acbb4 on.

Clean-4: one make signoff from a clean checkout
-----------------------------------------------

A fresh clone of 50acbb4, with an empty build folder, ran ``make signoff``
as one call. It started at 19:21 and ended at 22:25 with exit status 0,
after three hours and four minutes on eight threads. Both partitions came
out identical to clean-3, with the same sign-off figures. The top is route-5
with the 10% derate, and its routed ECO reported::

    timing_eco: routed: setup -49.6 ps, hold -44.8 ps, slew violations 24, clock pins over 62 ps: 36
    timing_eco: after hold repair: setup 10.4 ps, hold 8.2 ps, slew violations 0, clock pins over 62 ps: 1
    timing_eco: 831 new cells, 2209 nets to route again
    eco_route: setup 46.6 ps, hold 9.8 ps, slew violations 0
    route_eco: 0 violations in the report, 0 between a wire and a supply

The figures of the ECO's own timing include its extra derates on the
slices, which sign-off does not apply. The sign-off verdicts and the own
checks were:

::

    SIGNOFF PASS vrf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vrf_mask: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS huaihe_vrf: 30 passed; not applicable: lock, frozen, antenna, faults
    flat_timing: func SS setup WNS 6.2 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps
    flat_timing: func FF setup WNS 281.0 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps
    own-checks: pass

The lock check was not applicable because the clone stood outside the
folder that holds the locked limits. It passed in the release runs (run
record "Release 1.0").

===========================  ==============  ==============
Top                          route-5         clean-4
===========================  ==============  ==============
Setup at SS                  +43.5 ps        +46.6 ps
Hold at SS / FF              +9.7 / +10.0    +10.6 / +9.75
Worst slew (limit 320 ps)    313 ps          308 ps
Clock slew at TT             44.5 ps         47.4 ps
Port skew, clk at SS         42.3 ps         36.4 ps
Drop, VDD                    2.27%           2.27%
Power                        427.4 mW        427.5 mW
Wire                         468,689 um      468,723 um
Flat timing, SS hold         -3.5 ps         +10.6 ps
Flat timing, SS setup        +11.0 ps        +6.2 ps
===========================  ==============  ==============

The record check passed against the route-5 figures in
``runs/signoff.csv``, which stay as they are. The own checks gave the clock
report of the top as insertion 658.0 to 769.9 ps and skew 111.9 ps on
``clk``, scan shift through all 47 chains, the floorplan checks with no
failure, and an SLVT share of 10.1% for the top (12.3% slice, 16.8% mask).
The flat timing miss of route-5 is gone, and ``signoff/pending`` is empty
from 0536bfa on.

After the iss_ready fix
-----------------------

The fix for one-cycle core resets (run record "RTL freeze") adds one term
to the reset of ``iss_ready`` in the top. Synthesis of the top changed, and
global placement then put the strips and the crossbar differently, while
both partitions came out identical to clean-4. The top has not closed again
since. All runs below used eight threads.

The first top with the fix (trial-5, the main build at ``117d035``) missed
setup after its routed ECO::

    timing_eco: routed: setup -38.4 ps, hold -83.5 ps, slew violations 23, clock pins over 62 ps: 52
    timing_eco: after hold repair: setup -5.8 ps, hold 8.1 ps, slew violations 0, clock pins over 62 ps: 0
    eco_route: setup -26.6 ps, hold 4.0 ps, slew violations 7

Every failing path ran from ``u_xbar/wide_q`` to the permute result
registers, and flat timing missed hold at SS by 3.5 ps on the permute
outputs of the slices. The crossbar's gated load clock arrived 60 to 70 ps
later than in clean-4. The branch balance of the tree builder measures the
delay of one pad on each branch and then adds the rest of the shortfall in
one step. On the two load-clock branches the first pad added far less than
the later ones, and they ended at 790.8 and 800.6 ps against a target of
729.4 ps. Pads cannot be removed afterwards. The balance now fills half of
what is still short in each round, from the delay that the last pads added,
and stops once a pad would overshoot by more than it gains. On the same
placement the crossbar branches then came out between 718.6 and 738.8 ps,
and the slow port skew of ``clk`` fell from 49.8 to 35.5 ps.

Two ECO variants on trial-5's routed database did not help. Both raised the
setup margin of the ECO's repair from 10 to 40 ps, repaired setup again
after the hold repair, and took a 15% early derate on the slice arcs. One of
them also kept 45% of the slew limit in hand. Their own timing promised
+40.8 ps, and the routed ECOs came out at -68.0 and -30.4 ps. The second
one passed flat hold at SS (+10.0 ps) and FF (+2.5 ps). A second ECO pass
on the rerouted database stopped in ``repair_design`` with EST-0104
(inconsistent parasitics state). None of these settings were kept.

Clean-5 is a clone of ``117d035`` with an empty build folder. Its ``make
signoff`` signed off both partitions, identical to clean-4, and was stopped
in the top's detailed routing once trial-5 had shown the miss. The clone
was then moved to ``671f147``, which has the new balance, and ``make
huaihe_vrf-signoff`` rebuilt the top from the clock tree on::

    timing_eco: routed: setup -20.9 ps, hold -26.4 ps, slew violations 11, clock pins over 62 ps: 53
    timing_eco: after hold repair: setup 12.7 ps, hold 8.0 ps, slew violations 0, clock pins over 62 ps: 0
    eco_route: setup -75.0 ps, hold 6.9 ps, slew violations 7

Sign-off failed two checks of the top::

    fail slew/func/SS: 7 pins over; worst u_xbar/fanout_66/A 0.3291 ns (at most 0.32), u_xbar/_12599_/A 0.3227 ns (at most 0.32)
    fail setup/func/SS: -0.075033 ns (at least 0), u_xbar/wide_q$_DFF_P_/QN to u_xbar/perm_res[2]$_DFF_P_/D; 28 of 9633 endpoints miss, by 0.6914 ns in all

The balance now holds at the tree builder, but the routed top loses it
again. On the failing path the load clock reaches ``wide_q`` at 743.8 ps
and the send clock reaches ``perm_res[2]`` at 623.3 ps, a skew of 120 ps
where the tree builder had 20 ps between the two branches. The ECO promised
+12.7 ps and lost 88 ps in ``eco_route.tcl``, which clears the wires of
every net, the clock nets too, and routes all of them again. The seven
slew violations sit on the same crossbar nets in trial-5 and clean-5. Both
misses are listed in ``signoff/pending``.

``make own-checks`` on clean-5's databases failed flat timing alone, on the
same miss inside the top::

    flat_timing: func SS setup WNS -75.0 ps TNS -671.4 ps, hold WNS 6.9 ps TNS 0.0 ps
    flat_timing: func SS across partition boundaries: setup 43.7 ps, hold 16.4 ps
    flat_timing: func FF setup WNS 237.0 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps

Flat hold passed in both modes at SS and FF. The four-state check, scan
shift through every chain, the clock reports (``clk`` of the top 643.4 to
750.7 ps, skew 107.3 ps), the floorplan checks and the SLVT share (9.9% in
the top) passed.

===========================  ==============  ==============  ==============
Top                          clean-4         trial-5         clean-5
===========================  ==============  ==============  ==============
Setup at SS                  +46.6 ps        -26.6 ps        -75.0 ps
Hold at SS                   +9.75 ps        +4.0 ps         +6.9 ps
Crossbar load clocks, tree   733 / 761 ps    791 / 801 ps    739 / 723 ps
Slew violations after ECO    0               7               7
Flat timing, SS hold         +10.6 ps        -3.5 ps         +6.9 ps
Wire                         468,723 um      not read        458,930 um
===========================  ==============  ==============  ==============

A trial on clean-5's routed database (eco-6d) kept the wires of the 392
clock nets that the ECO had not touched and cleared the rest. Detailed
routing then stopped with DRT-0206 (connectivity check) on a net between
two pads of the ``strip_gap`` branch. We did not find out why that net
failed. The next step is to keep the clock routes through the reroute in a
way the detailed router accepts, or to repair the top again after it, so
that the skew between the crossbar's gated clocks stays where the tree
builder left it.

