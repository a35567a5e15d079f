Closure of the top
==================

The first full pass left the top failing eleven check groups. This record
follows the fixes by cause, each judged at placement or global routing
before the next detailed route. Placement figures come from ``make
huaihe_vrf-report`` (SS, placement parasitics, ideal clocks); the work
areas were trial copies of ``build/huaihe_vrf`` read against the slice's
abstract with its spine pins spread along the whole edge (the run record
"Routing of the partitions").

Long links and command copies
-----------------------------

About 500 links ran from the west column to the far slices and the spine
with a buffer at the driver only. Repair buffers a net along its Steiner
tree, which for these crosses the mask partition or a slice, and the
legalizer then moved the buffers to the nearest free rows. Three changes
went in together:

- ``repeaters.tcl`` routes every link between the west column, the channel
  and the spine over a 4 um grid of tiles that hold rows, and puts a
  repeater every 50 um of that route. The channel's mouth and the spine's
  centre take none. It planned 604 links with 2,072 repeaters.
- The command copies whose inputs settle early in DA sit in the channel
  beside the pins they drive (doc/plan.rst, Scheduler). Nets crossing the
  line of the slices' west edge fell from 628 to 410.
- ``clk`` and ``ring_clk`` enter at the middle of the west edge, and the
  scan ports of the east slices' chains at the channel's east end.

The first placement with these missed setup by 541 ps in the crossbar: the
element-width control drives some 500 loads along the spine, and repair had
chained ten buffers along it. A buffer in each half for every control that
serves all four quarters took the placed top to +104 ps.

=============================  ==============  ==============  ==============
Placed top                     first pass      links planned   spine bands
=============================  ==============  ==============  ==============
Setup, ideal clocks            -121 ps         +104 ps         +49 ps
Pins over the slew limit       not measured    26              0
Worst port slack, slice in     not measured    +157.6 ps       +108.9 ps
Worst port slack, slice out    not measured    +104.4 ps       +49.1 ps
=============================  ==============  ==============  ==============

In flat timing of the first routed top the east slices' inputs had missed
by 87 and 269 ps and 3,008 pins were over the slew limit.

Spine
-----

The first routed top's 1,282 detailed-router violations were read from its
route: 915 lay in a 5 x 10 um corner where the four crossbar quarters met
at the die centre, under the centre pair of M7 straps, and 258 at the bus
pins. In that corner 106 of 152 cells drove loads in two or more quarters;
the placer pulled each such gate to the corner of its region nearest its
loads. The 576 crossbar inputs crossed the channel's line 932 times,
because each got a buffer in every far quarter. At the bus pins, 18 pins
lay on an M7 strap that runs past the die edge, which the pin placer does
not see, and the pins next to them could leave only under the strap.

The spine now holds, from each end, the station, the middle station's
lanes beside the load taps, and two crossbar quarters that reach the
channel's edge; it has no rows where it crosses the channel. A crossbar
input gets one buffer for the far half. No bus pin lies within 0.5 um of
an M7 strap. M5 and M7 keep 0.15 of their tracks in global routing
(0.05 before), so that it flags what the detailed router cannot do.

Both used the clock tree of the first pass.

====================================  ================  ================
Global routing                        first pass        spine bands
====================================  ================  ================
Overflow                              0                 0
Demand (GCell edges)                  894,091           786,210
Setup after repair                    -482.1 ps         +20.5 ps
Hold, FF                              -82.3 ps          -47.3 ps
====================================  ================  ================

The database above was taken through detailed routing (six threads,
eight iterations) with the new grid of the next section:

::

    Number of violations = 17411, 5826, 5236, 505, 148, 83, 65, 61

against 21,494 to 1,282 in the first pass. After two iterations only 14
lay where the spine crosses the channel (the first pass ended with 915
there); most lay in the crossbar quarters next to the channel's edges on
M2 and M3, and they cleared in the next iterations. Of the 61 left, 44
are shorts between M3 wires of the crossbar and the M3 pads of the via
stacks under the spine's middle and eastern M7 straps (x 195 to 197 and
211.8 um). The detailed router now runs up to 20 iterations.

Clock tree
----------

The first pass used the builder's tree: 624 to 812 ps of insertion, 189 ps
of skew and 86.7 ps of port skew, with ``u_retire.cmp_retry`` earliest. The
tree is now built by ``clock_tree.tcl`` (doc/plan.rst, Clocks and modes).
It was developed on a copy of the first pass's placed database; port skew
and hold are the flow's two-corner figures after the hold stage, insertion
and skew from ``scripts/clock_report.tcl`` on the tree's estimated
parasitics:

=====================================  ===============  ============  ==========  ===========
Tree, first pass's placement           clk insertion,   Port skew     Setup WNS   Hold WNS
                                       skew             SS / FF
=====================================  ===============  ============  ==========  ===========
builder's tree                         639-810, 171 ps  82.7 / -      +20.1 ps    -51.6 ps
a branch per register group            700-727, 27 ps   9.0 / 16.5    +18.9 ps    +14.0 ps
shared branches at the channel's       662-697, 35 ps   17.8 / 10.1   +24.6 ps    +14.4 ps
mouth and the hub
=====================================  ===============  ============  ==========  ===========

Three faults were found on the way. The builder skips a net that one of its
own buffers drives (CTS-0105), so the taps are BUFx16f, a size it does not
use. Pads placed after a tap made the balance run away (435 ps of port
skew), so they go just ahead of it. And a register hanging on an upper
level of the builder's tree is routed as a leaf on the signal layers: that
was the first pass's 257 ps clock slew at ``u_sched.rd_row[58]``, on a net
that ran 17, 60 and 60 um on M2 to M4. The scripted tree never puts a
register on a net that drives tree cells. On that copy global routing
overflowed by 130 at the channel's west mouth, where the trunk turns and
the shared west branch ends.

On the new floorplan the middle station and the crossbar each have one
clock gate for registers on both sides of the channel, and the builder's
tree below the middle station's gate spread its flops over 500 to 1,388 ps,
which the balance then padded every branch up to. Each such gate now drives
a chain and a tap on each side, balanced as branches of their own, and a
pad takes the tap alone (a pad on the gate's output had delayed both
sides). The tree of the final run:

::

    clock_tree: 118 pad buffers, target 732.5 ps
    clock_tree: clk slow port skew 27.5 ps (limit 55.6), 0 of 1510 port registers over
    clock_tree: clk fast port skew 26.9 ps (limit 55.6), 0 of 1510 port registers over
    clock_report: huaihe_vrf clk 3916 registers, insertion 690.7 to 792.3 ps
                  (mean 736.0), skew 101.5 ps

Branch means lie between 722 and 761 ps. Most of the skew is in the command
copies along the channel, which share one tap over 240 um (719 to 792 ps).
Setup repair met its 60 ps margin, and the hold stage took hold from
-72 ps (the bus's inputs) to +1.5 ps.

Power grid
----------

The first top's drop (52 mV, 7.43%, at ``u_slice3``) was traced on a copy
of its routed database, with the grid rebuilt, the instance power of its
sign-off run and the same feed points; that set-up reproduced sign-off's
figure to 0.1 mV. It built up on M8 (28.2 mV, running east-west to the
slice's centre line) and in the slice's own M6 pin, whose nearest M7 strap
stood 1.9 um from the pin's centre (11.6 mV). The grid now has 2.0 um VDD
and 0.5 um VSS straps on M8 and M9 every 5 um, dense M7 over the slices
with a strap of each net beside their centre lines, and M2 to M7 stacks at
a 0.078 um cut pitch with at most six cuts a row. On the same copy it
drops 15.8 mV on VDD (2.26%) and 14.0 mV on VSS (1.99%) against 17.5 mV
(doc/plan.rst, Power). The kit's deck run on a GDS of the grid alone found
no V6 spacing or M5 width markers (the first grid gave V6.S.1-2-3 there,
and without the six-cut limit 9,288 M5.W.2). With the core two rows in from
the north and south edges, ``check_power_grid`` passed on both nets. pdngen
dropped VSS straps of 0.7 to 1.0 um beside the 2.0 um VDD straps without a
message, so both nets are counted after each change.

Sign-off of the rehearsal
-------------------------

The routed database above, finished to GDS, went through a whole sign-off
run (``signoff run signoff/huaihe_vrf.toml -j 6``, not recorded) with the
first pass's clock tree. It was read against the slice's abstract written
from its placed database, whose pins equal the routed one's but whose
obstructions do not, so the macros check failed on the abstract.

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

========================  ==================  ==================
Top sign-off              first pass          rehearsal
========================  ==================  ==================
Setup, func SS            -427 ps             -36 ps
Hold, func SS / FF        n/a / -46 ps        -70 / -27 ps
Pins over slew, SS        3,008               39
Port skew, SS             86.7 ps             88.7 ps
Drop, worst rail          7.43%               2.27% (15.9 mV)
Grid, VSS                 171 pins cut off    connected
DRC markers               23,381              0 judged
Router violations         1,282               61
Wire length               504,670 um          457,380 um
========================  ==================  ==================

The grid, drop and DRC rows were closed by the changes above and left
``signoff/pending``, as did the slice's level and the scan outputs' setup.
The clock tree, hold and the last routing violations are the next run.

Final run (route-3)
-------------------

The top was taken again from synthesis with the slice's third route, the
floorplan, grid and clock tree above, and repair aiming 60 ps above zero
for setup. Global routing ended without overflow (797,367 GCell edges of
demand), with setup at +60.2 ps and hold at -1.9 ps, and the detailed
router reached no violations in its 17th iteration:

::

    Number of violations = 16202, 5144, 4645, 503, 219, 119, 70, 36, 31,
                           31, 30, 30, 8, 8, 2, 2, 0

The routed ECO stage (``route_eco.tcl``), written for the rehearsal's last
violations, found nothing to do. The sign-off run (``signoff run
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

Setup, port skew, routing and LVS left ``signoff/pending``. The three
misses have these causes, and the flow after route-3 carries a fix for
each:

- *Hold.* The middle station's southern lanes sit beside the entry
  station, so the bus's first hop is short, and at SS the 5% derates on
  two clock paths of some 730 ps outweigh it. The hold stage after the
  tree left +1.5 ps on estimated parasitics; repair after global routing
  repaired setup only; it now repairs hold to 10 ps above zero as well.
- *Slew.* ``rd_en[13]`` to ``u_slice3`` (405 ps) was one of the 58 links
  that the repeater plan left to repair: global placement had left its
  driver over the mask partition's edge, where no tile holds rows, and the
  plan's route search started there. It now starts from the nearest tile
  that a route may pass. The crossbar's 22 pins were up to 35 ps over
  after repair with a 20% slew margin, which is now 30%.
- *Clock slew.* The command copies in the channel and the registers in
  the gap beside the mask partition formed one register group with one
  tap (719 to 792 ps at the tree), whose leaf tree spans 260 um; the
  builder's long-wire repair left ``u_sched.rd_en[7]`` on an upper net of
  it, driven from the channel 100 um away. The gap, the channel's western
  half and its eastern half are now groups of their own.

===========================  ==============  ==============  ==============
Top sign-off                 first pass      rehearsal       route-3
===========================  ==============  ==============  ==============
Setup, func SS               -427 ps         -36 ps          met
Hold, func SS / FF           n/a / -46 ps    -70 / -27 ps    -14.7 / -0.06
Pins over slew, SS           3,008           39              24
Port skew, SS                86.7 ps         88.7 ps         met
Clock slew, TT (pins over)   257 ps (9)      148 ps (5)      159 ps (15)
Router violations            1,282           61              0
LVS shorts                   42              4               0
Drop, worst rail             7.43%           2.27%           within 2.5%
===========================  ==============  ==============  ==============

Flat timing of route-3 with every level's netlist and sign-off parasitics
(``make huaihe_vrf-flat-timing``) gave, at func SS, setup -16.5 ps (a read
command into ``u_slice1``) and hold -23.5 ps (``u_slice0``'s permute
outputs into the crossbar), and at func FF hold -0.1 ps; it was -661.8 ps
and -34.1 ps in the first pass. The partitions' port slacks are in
doc/plan.rst (Partition ports). Scan shift passed on all 47 chains, the
floorplan check passed, the SLVT share is 10.4% of the top's cells, and the
clock report on the routed top gave insertion 658.5 to 767.2 ps (mean
701.6) and 108.8 ps of skew.

Both partitions were also rebuilt from a clean checkout, with ``make
vrf_slice-signoff`` and ``make vrf_mask-signoff``. Both sign-off runs passed
with the same setup, hold, wire length, cell area and power as the builds
they replaced. The top's part of ``make signoff`` was not run from a clean
checkout.

Route-4: the fixes for route-3's misses
---------------------------------------

The flow with route-3's three fixes and a 30% slew margin was taken from
synthesis to GDS with ``make huaihe_vrf-gds`` in a second work area. After
detailed routing a copy of ``config.mk`` with an unchanged content but a
new date made the GDS step restart the whole top from its floorplan; that
restart was stopped, the finished route was taken to GDS with the flow's
finishing step alone, and the top's stages now follow their inputs'
content rather than their dates. The run gave, against route-3:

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

The separate taps cleared the channel's clock slew, and the repeater route
from the nearest passable tile buffered ``rd_en[13]``. Hold repair after
global routing did not carry through detailed routing: the bus's hop from
the entry station into the middle station's southern lanes missed by more
than before, so that miss is set by clock skew between two adjacent bands
at SS, not by repair. Port skew grew from 14.7 ps at the tree to 58.1 ps
routed, and ``ring_out[3]`` took 88 ps of clock slew on the builder's
``ring_clk`` tree. The routed ECO removed the three stacks' vias but left
their M5 and M6 pads, which the grid check found cut off; it now removes
the pads too (21 shapes on the same database), which has not been through
sign-off.

Since route-4 missed more checks than route-3, the flow was returned to
route-3's settings (the content stamps and the ECO's fix stay), and
route-3 remains the recorded top. The next attempts are the bus hop's
hold (a station band away from the entry station, or a delay stage planned
on the hop), the port skew's routed spread, and the crossbar's slew.

Route-5: a routed timing ECO
----------------------------

Route-3's three misses were read from its sign-off run with the sign-off
parasitics (SS and TT) before anything was changed:

- *Hold.* ``u_entry/word[566]`` to ``u_middle/word[566]``: the middle
  station's clock gate, an ICGx1, drives 19.9 fF at 253 ps of slew at SS,
  and the capturing flops are clocked 100 ps after the launching ones; the
  data path is a flop and an inverter.
- *Clock slew.* Three nets. ``u_sched.rd_en[7]`` hangs on the net of
  ``wire3537``, which feeds five leaf buffers across 100 um (159 ps at TT);
  the leaf buffer of the gap's command copies drives 30 flops from x = 170
  to 268 um (up to 88 ps); a ``ring_clk`` leaf reaches four flops 100 um
  from its buffer (61.6 ps).
- *Slew.* ``rd_en[13]``'s link (405 ps) and 22 crossbar fanout nets.

Instead of another whole run of the flow, a routed ECO stage now follows
detailed routing (``timing_eco.tcl``, ``eco_route.tcl``; detailed routing
is a stage of its own, so the ECO restarts from its database). It extracts
the routed top and, on those parasitics, gives each cluster of clock pins
over 62 ps at SS (at most 25 um across) a BUFx8 of its own at its centre,
repairs slew, setup and hold, legalizes only new and resized cells, and
routes the changed nets globally; a second session routes the top again in
detail along the kept guides. Four things were learnt on the way:

- In the ECO's own session the detailed router crashed in its first
  iteration. In a session of its own, on the database with its old wires,
  it routed every net again over them (1.45 million violations after its
  first iteration), so every signal net now loses its wires first and the
  whole top is routed again, which takes as long as the flow's own
  detailed routing (about 35 minutes on eight threads).
- Extraction changes the wires that it reads: a database written after it
  had 28,748 violations in a 20 x 40 um window of route-3's layout where
  the router had left none (the same database, written before extraction,
  had none). The first ECO trial wrote its database after extraction, and
  sign-off's routing check found 27,022 violations. The flow's final report
  writes its database first; ``eco_route.tcl`` now does too.
- With the extracted parasitics only, the nets that repair added had none
  (EST-0027): slew repair put buffers 70 um from their loads and hold
  repair resized them to delay cells, which drove those wires at up to
  515 ps. The placement estimate is now made before the extracted values
  are read, so that changed nets get estimated ones.
- Flat timing of the second trial met hold (+6.6 ps at SS) but missed
  setup by 5.2 ps at ``u_slice3``'s ``rd_row`` input, where the ECO had
  left +11 ps with the slices' setup checks derated by 30% for the repair;
  the derate is now 50% (``timing_eco.tcl`` gives the reasons).

Sign-off of the second trial (the physical and timing checks, without DRC,
on a copy of route-3's routed database):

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

The trial added 6 clock buffers, 188 slew buffers, 323 hold buffers and
resized 73 cells (518 new cells, 1,141 nets with new global routes); the
router ended at 3 violations, each an M3 wire against a supply via stack,
which ``route_eco.tcl`` then took out (21 vias and pads).

The first trial ran a first form of these scripts that was not committed;
the second ran those of commit d8646a1.

Route-5 from a clean checkout
-----------------------------

``make signoff`` was started on a clean clone of 356ebb0. It built and
signed off both partitions (SIGNOFF PASS, with the figures of their
recorded runs) in 87 minutes and then stopped at the top: the partitions'
abstracts were named by a path through the top's work area, which a clean
checkout does not have yet, and the shell's test of that path failed.
``top.mk`` now names them without it (d8646a1). The clone was pulled to
that commit and ``make signoff`` started again; since the partitions were
done, it was stopped once it had merged the slice's GDS again (the flow's
finishing step merges on every call) and ``make huaihe_vrf-signoff`` and
``make own-checks`` were run instead. The top's global routing reproduced
route-3's database (the ECO read the same -24.8 ps of hold from it). The
ECO's first form there (dbac806, 50% on the slices' checks) stopped in
setup repair on GRT-0703 from incremental global routing, which it no
longer uses (3c608ba); the clone was pulled to that commit, with the
pending rows of 30526bb, and the two targets ran again from the ECO on.
These commits change only the top's flow, its pending rows and records.

The top's sign-off in that run passed every check but two: ``levels``,
because the slice's sign-off run no longer matched its GDS after the
second merge, and ``record``, which compared the new hold slack with
route-3's recorded one and found the power at 12.5 mW for 427 mW, since
the power check had then counted no slice power. The slice's sign-off was run again
on that GDS (``signoff run signoff/vrf_slice.toml``), and then the top's,
with ``--record``.

That last run gave **SIGNOFF PASS** for the top (29 checks passed; lock,
frozen, antenna, faults and record not applicable), after the slice's
repeated run had passed too:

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
hold buffers and resized 311 cells (745 new cells); the router ended at one
violation, an M3 wire against a supply via stack, which ``route_eco.tcl``
took out (7 vias and pads). ``make own-checks`` on the same clone passed
the four-state reset check, scan shift on all 47 chains of the top (and
the partitions' chains), the clock reports (top: insertion 658.8 to 772.1
ps, skew 113.3 ps; utilization 72.4%), the floorplan checks and the SLVT
share (top 10.1%), and failed flat timing:

==================  ==============  ==============
Flat timing         route-3         route-5
==================  ==============  ==============
func SS setup       -16.5 ps        +11.0 ps
func SS hold        -23.5 ps        -3.5 ps
func FF hold        -0.1 ps         +5.9 ps
==================  ==============  ==============

The six endpoints that miss are crossbar inputs from the slices' permute
outputs (``u_xbar/element[1][249]`` from ``u_slice3`` the worst, TNS -13.8
ps). The second trial, on the same database with the same 5% early derate
on the slices' arcs, met them by 6.6 ps; the router's second pass over the
whole top moves these hops by a few ps either way. A third trial (eco-5 in
``runs/runs.csv``) ran the ECO of 3c608ba with 10% in place of 5% on a
copy of route-3's database. A sign-off run of 15 checks (placement,
macros, grid, routing, drop, LVS, corners, parasitics, slack, clocks,
electrical, constraints, exceptions and equivalence; DRC and the
functional checks were not run) passed them all, with setup +46.6 ps, hold +9.75 ps, worst slew 308 ps,
clock slew 47.4 ps and port skew 36.4 ps, and flat timing passed in all
four runs: func and shift SS (setup +6.2 ps, hold +10.6 ps), func and
shift FF (hold +5.9 ps).
The flow's ECO takes 10% from the commit after 1c8caa4 on; route-5 stays
the recorded top until a whole run from a clean checkout carries it.
