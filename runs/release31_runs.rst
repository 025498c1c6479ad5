Release runs of 3.1 (r31-a to r31-e)
====================================

Release 3.1 gained the ``IDLE`` change of commit a3c392e (``IDLE`` falls at
the edge at which a block's first beat is transferred, so that a protected
write one edge after a first beat is refused). The base's netlist changed,
so the base had to be laid out again, and five release runs were started,
each ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=12`` from a fresh
clone with an empty ``build/`` (a new folder under ``/var/cache``). None
reached the end of the target. The first two were stopped on a fault that
the next commit fixed. The other three ran commit 4db2325's flow (r31-d and
r31-e at aa98e47, whose flow is the same): r31-c was stopped in detailed
routing at the end of its session, r31-d ended in detailed routing when the
machine was stopped, and r31-e was stopped after the base's final layout,
so that sign-off could record the figures of the base and of the ECO on its
build. Run release-8 then ran the rest of r31-e's target on that build
and signed off release 3.1 (``release_8.rst``).

=======  ========  ==============================================  =================================
Run      Commit    Stopped                                         Decided
=======  ========  ==============================================  =================================
r31-a    a3c392e   in detailed routing                             step product registers placed at
                                                                   their D drivers (570931b)
r31-b    570931b   in the tree stage, on CI's floorplan check      dense spare nodes placed beside
                                                                   their registers (4db2325)
r31-c    4db2325   in detailed routing, at the end of the session  both changes hold on the global
                                                                   routes
r31-d    aa98e47   in detailed routing, by the machine's stop      repeated r31-c to the
                                                                   iteration
r31-e    aa98e47   after the base's GDS, by hand                   records of base and ECO; setup
                                                                   at SS +1.9 ps, under the margin
=======  ========  ==============================================  =================================

r31-a: the step product registers
---------------------------------

Run r31-a, at commit a3c392e, was stopped in detailed routing. Its netlist
differed from trial sp-2's by seven cells (99,369 synthesized), and global
placement came out differently. The tree's setup repair stopped at -65.2 ps
(release-7: -23.9 ps) and the global routes at -69.0 ps under the flow's
constraints (release-7: +2.6 ps)::

    final |  8 | 1345 | 185 | 0 | 149 | +0.1% | -65.212 | -31172.0 | -466.3 | 11 | u_lane1.u_quant_candidates.step_product_n\[26\]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -68.99      (global routes, after repair)
    worst slack min -2.09

Timed on the global routes in the function mode at SS (``report_checks`` on
the stage's database and its SS parasitics), the worst path was lane 1's
step product multiplier, ``factor[2]`` to ``step_product_n[24]``, at
-55.0 ps. The launch clock came 21.7 ps after the capture clock, with the
three ``BUFx6f`` in place, and the last gate drove a long net::

     1   17.9  102.8   56.7 1534.9 ^ u_lane1.u_quant_candidates._286159_/Y (XNOR2x2_ASAP7_75t_SL)
               111.6   16.8 1551.6 ^ u_lane1.u_quant_candidates.step_product_n[24]/D (SDFHx1_ASAP7_75t_L)

Global placement had put lane 1's 29 product registers at x = 216 um,
beside the four gates that each one drives, and the multiplier's last gates
at x = 131 um, west of lane 1's region. With about 70 ps of that stage in
one wire, the sign-off slack would have stayed well under the +20 ps margin.
Commit 570931b places each product register on the gate that drives its D
pin before legalization (``flow/scripts/place_detail.tcl``). At placement,
before repair, the paths out of the registers then had +180.9 ps (lane 0)
and +238.5 ps (lane 1), and the D net of ``step_product_n[28]`` 1.2 fF.

r31-b: a framing register in the residual channel
-------------------------------------------------

Run r31-b, at commit 570931b, was stopped in the tree stage when CI on a
fresh clone of the same commit failed the floorplan check on the placed
database::

    FAIL spare_distance: farthest register from a spare group: u_regs 14.7 um over 261 registers (at most 22.5), u_control 11.3 um over 11 registers (at most 22.5), u_input framing 33.6 um over 32 registers (at most 22.5), ...; over the limit: u_input framing at u_input.source_phase

Global placement had put ``u_input.source_phase`` at (39.4, 162.4) um, in
the residual channel between ``u_pred_l0`` and ``u_pred_l1``. The channel
and the pin-edge strips leave no legal place within 7.5 um of its dense node
(46.08, 166.08), so the node had no group. The placement came from
a3c392e's netlist, not from 570931b's change, which runs after the spares
are placed. Commit 4db2325 gives such a node its group at the legal place
nearest the centre of its registers, within 15 um, with the lane regions as
the only keep-out. On a3c392e's global placement the stage then placed 43
groups (731 cells, 84.6 um2), group 35 at (35.75, 162.27) um in the
channel, and the check passed with the framing registers' farthest at
13.9 um. The largest legalization displacement was 26.8 um.

CI's flow, floorplan and early steps then passed on a fresh clone of
4db2325 (``make flow-ci``, ``make check-floorplan``, ``signoff run
--early``), and its other 17 steps had passed on 570931b.

r31-c: both changes
-------------------

Run r31-c, at commit 4db2325, started at 21:11 UTC. Up to the global routes
it gave:

==============  =========  =========  ==================================================
Stage           r31-c (s)  release-7  Result in r31-c
==============  =========  =========  ==================================================
synth           140        60         99,369 cells
floorplan to    408        219        43 spare groups, 731 cells, 84.6 um2; 58 of 58
place_detail                          product registers at their D drivers
scan_stitch     13         7          17 chains
cts             186        88         58 product register clock pins behind 3 x 17
                                      buffers
cts_repair      716        409        +1.3 ps under the flow's constraints
global_route    1,769      763        +4.1 ps, hold +2.5 ps, 2,816 hold cells, no
                                      overflow
==============  =========  =========  ==================================================

Under the flow's constraints the tree's repair ended at +1.27 ps (r31-a:
-65.2 ps) and the global routes at +4.06 ps with hold at +2.46 ps (r31-a:
-68.99 and -2.09 ps)::

    final |  7 | 1242 | 153 | 0 | 125 | +0.1% |    3.998 |   -29821.9 |        0.0 |      1 | u_lane1.u_quant_candidates.step_product_n\[28\]/D
    Hold fix: 2732 cells at 3678 endpoints on 2502 nets, numbered from 0 (HB4xp67 436, HB3xp67 370, HB2xp67 608, BUFx2 1318)
    Hold fix: 84 cells at 88 endpoints on 84 nets, numbered from 2732 (BUFx2 82, HB2xp67 2)
    worst slack max 4.06
    worst slack min 2.46

In the function mode at SS on the global routes, the worst ``clk_core``
paths are lane 1's step product multiplier (+20.2 ps into
``step_product_n[20]``), lane 0's S2 adder stage into ``u_acs3`` (+20.4 ps)
and the ranking unit's output registers (+20.7 ps), against +18.7 ps in
release-7's flow (trial g30-3) on the same measure.

Detailed routing started at 22:07. Its first two iterations left 21,347 and
2,500 violations (release-7: 21,545 and 2,330), each in about 45 minutes
(the second: 8 h 30 min of CPU time in 45 min 42 s, a peak of 38.8 GB),
where release-7's eight iterations took 3,453 s in all. The run was stopped
at 23:46, in the third iteration.

r31-d: the machine's stop
-------------------------

Run r31-d, at commit aa98e47 (commit 4db2325's flow and RTL), started at
00:28 UTC on 29 December. Every stage up to the global routes gave r31-c's
figures to the digit (99,369 cells; +1.27 ps after the tree's repair; +4.06
and +2.46 ps on the global routes, 2,732 and 84 hold cells), in 103, 13, 9,
7, 21, 73, 211, 14, 160, 737 and 1,583 s from synthesis to the global
routes. Detailed routing started at 01:19; its first two iterations left
21,347 and 2,500 violations, r31-c's counts, in 30 min 37 s and 38 min 3 s
(peak 39.6 GB). The machine was stopped in the third iteration, and the
run's build folder was lost with it.

r31-e: the base's final layout
------------------------------

Run r31-e, at commit aa98e47, started at 02:53 UTC on 29 December on a new
machine of the same kind. Up to the global routes it gave r31-c's and
r31-d's figures to the digit again; detailed routing took 9,567 s, where
release-7's took 3,453 s:

==============  =========  =========  ==================================================
Stage           r31-e (s)  release-7  Result in r31-e
==============  =========  =========  ==================================================
synth           95         60         99,369 cells
floorplan to    330        219        floorplan 12, macros 8, pins 7, power grid 20,
place_detail                          global placement 74, detailed placement 209
scan_stitch     22         7          17 chains
cts             215        88         as r31-c
cts_repair      997        409        +1.3 ps under the flow's constraints
global_route    2,077      763        +4.1 ps, hold +2.5 ps, 2,816 hold cells, no
                                      overflow
detail_route    9,567      3,453      0 violations (21,347, 2,500, 1,423, 53, 0)
route_fill      78         32
eco             439        216        207 hold cells, 26 cells to SLVT, 483 nets
                                      routed again
eco_route       3,738      1,351      one attempt, 0 violations (11,514, 792, 320, 12,
                                      0), peak 38.5 GB
final           63         32         GDS written at 07:53 UTC
==============  =========  =========  ==================================================

Detailed routing's pin access took 9 min 20 s and its iterations 33 min 12 s,
58 min 8 s, 34 min 12 s, 20 min 0 s and 2 min 2 s, at a peak of 39.3 GB
(27 h 11 min of CPU time in 2 h 27 min 38 s of routing). The machine's
processor runs at 2.0 GHz.

The timing ECO ran on sign-off's extraction of the routed, filled layout.
Under the flow's constraints setup stood at +16.20 ps and hold at -0.71 ps
there::

    === before the ECO
    worst slack max 16.20
    worst slack min -0.71
    [INFO RSZ-0051] Resized 26 instances: 0 up, 0 up match, 0 down, 26 VT
    === after setup sizing
    worst slack max 36.32
    Hold fix: 32 scan inputs short of 6 ps, 191 other endpoints short of 6 ps
    Hold fix: 197 cells at 223 endpoints on 197 nets, numbered from 2816 (BUFx2 197)
    Hold fix: 9 cells at 12 endpoints on 9 nets, numbered from 3013 (BUFx2 9)
    Hold fix: 1 cells at 1 endpoints on 1 nets, numbered from 3022 (BUFx2 1)
    === after the repair, before routing
    worst slack max 36.32
    worst slack min 6.00
    Nets rerouted by the ECO: 483 nets, by main reason hold buffer 407, resized cell 66, pins changed 10
    Kept wires taken off 5235 nets with an end or via on a pin's M2 shape in a grid cell without its access point (350348 pins checked); 37 clock nets of that kind keep theirs

So the layout holds 3,023 hold cells, 207 of them from the timing ECO.

The run was stopped by hand at 07:56 UTC, in the base's views, 5 h 2 min
after it started: at this machine's pace the rest of the target (the views,
the two sign-off runs one after the other under ``--record``, and the own
checks) would have ended after the session. In the run's clone, on the same
build, ``make build/flow/final_spef/parasitics/TT.spef eco-synth eco-gds``
then ran sign-off's extraction of the base's final layout (about 6 min) and
the metal-only ECO's stages:

==============  =========  ==================================================
ECO stage       Seconds    Result
==============  =========  ==================================================
eco_synth       156        the patched copy, 99,373 cells in sign-off's count
spares          332        group 10 taken (99.0 um of new wire, estimated;
                           setup +353.8 ps at SS, hold +22.0 ps at FF); the
                           three changed register inputs equal the patched
                           RTL's next state over all 131,072, 524,288 and
                           131,072 patterns
metal_route     217        18 nets routed, 0 violations
metal_splice    115        every net routed, 0 antenna violations
final           62         GDS written at 08:14 UTC
==============  =========  ==================================================

The layout picture of the base's final layout, with the spare groups in
magenta, is ``r31e_base.png``.

Records
-------

The machine was stopped after that session, and r31-e's build folder under
``/var/cache`` was kept. In the next session (29 December, from 14:44 UTC)
two clones of commit 948a965 were linked to that build. Between aa98e47 and
948a965 only the body of ``make signoff``, its order test and a section of
``make period-timing`` changed, and every stage's input hash of the build
equals the one that 948a965's files give, so no stage of the build is out of
date at 948a965. In each clone, ``signoff run --record --only`` renewed one
configuration's rows of ``runs/signoff.csv``, the two side by side with 4
jobs each:

* ``signoff/rdo_ranker.toml`` with ``bench, size, placement, routing,
  power, slack, sdc, constrained, exceptions, goals``: all ten passed, in
  42 min 20 s;
* ``signoff/rdo_ranker_eco.toml`` with the same checks and ``frozen``:
  all eleven passed, with the ECO's goals (no cell added, removed, moved or
  resized, 18 nets routed again against at most 36), in 30 min 46 s. The
  ECO's layout has the base's setup slack (+1.86 ps), +4.67 ps of hold,
  99,373 synthesized cells and 0.643 m of wire.

A first record run of the ECO was killed by the kernel's out-of-memory
killer at 14:54 UTC. A ``make -n signoff`` in the run's clone, started at
14:45 to list the stages that were out of date, had run
``scripts/signoff_all.sh`` for real, because make runs a recipe line that
names ``$(MAKE)`` even under ``-n``. So two full sign-off runs were going
beside the two record runs. They were stopped at 15:16 and the ECO's record
ran again. The input hashes were then compared by hand instead.

=============================  ====================  ====================
Figure (sign-off)              Release 3.0           r31-e, base
=============================  ====================  ====================
Setup, func, SS                +32.1 ps              +1.9 ps
Hold, worst corner             +3.5 ps               +4.7 ps
Synthesized cells              99,362                99,363
Placed cells                   109,067               109,592
Hold cells                     3,258 (2.99%)         3,023 (2.76%)
Cell area                      16,145 um2            16,216 um2
Wire                           0.631 m               0.643 m
Power, bench workload, TT      60.44 mW              60.69 mW
Timed endpoints                70,398                70,570
=============================  ====================  ====================

Setup under the project's margin
--------------------------------

Setup at SS is +1.86 ps, which passes sign-off's bar of 0 but falls 18 ps
short of the project's margin of +20 ps (release 3.0: +32.1 ps). ``make
period-timing`` on the base's final layout (folder ``period_r31e``, run
once at 948a965's script) finds 20 endpoints under +20 ps, all in lane 0's
ACS group and none negative, and 68 cells on their paths with an SLVT twin
that the flow may use. The worst path runs from ``u_lane0.loop_class[11]``
into ``u_lane0.u_acs1.even_total_n[12]``, 967 ps of cells in 20 arcs and
48 ps of wire.

The same path timed on sign-off's extraction of the routed, filled layout,
before the timing ECO, had +21.0 ps. Every cell and pin on it is the same in
both. Of the 19.1 ps lost, 16.6 ps are in the half adder ``_87359_``
(``HAxp5``, the kit's only half adder, whose SLVT twin the flow's ``*xp*``
pattern bars) and 2.8 ps in the next stage, from its slower slew::

                        wire cap   load     slew       delay
    before the ECO      5.20 fF    6.6 fF   205.8 ps   185.3 ps
    final               6.13 fF    7.5 fF   233.7 ps   201.9 ps

Its output net ``_18094_`` was not routed again by the ECO (it is in neither
the list of rerouted nets nor the list of nets freed by the access rule), so
the extra 0.92 fF comes from the wires that the ECO's routing laid beside
it. The flow times the layout before the ECO's routing and not after it, so
the stage that would have seen the loss does not exist. A timing check after
the ECO's routing, with a buffer after the half adder as the plan's lever for
this path, is the fix that the next layout run needs.

Other sections of the same ``make period-timing``:

* the step product registers: setup into them +52.2 and +52.4 ps and out of
  them +138.1 and +219.2 ps at SS (lanes 0 and 1), their longest output
  nets 85.9 and 116.0 um;
* hold at FF +4.68 ps at worst (``u_lane0.u_lane_winner.low_cost[26]``),
  and into the ACS registers +7.68 and +7.56 ps at worst (lanes 0 and 1,
  the ``odd_next_remaining`` and ``even_next_remaining`` bits);
* leakage 2.155 mW at SS, 0.916 mW at TT and 0.851 mW at FF, of which the
  SRAM macros' 0.773 mW in each.

Release run
-----------

The records left out most of sign-off and every own check. Run release-8,
``make signoff SIGNOFF_FLAGS=--release`` in a clone of commit a20ca82 on
r31-e's build, ran them and signed off both layouts (``release_8.rst``).

On this machine the stages from synthesis to the base's final layout took
17,621 s (4 h 54 min), 2.7 times release-7's 6,630 s; detailed routing and
the timing ECO's routing each took 2.8 times release-7's time. With the
sign-off runs after it (release-7's DRC check alone took 2,314 s on its
own machine), a release run from an empty ``build/`` does not fit into one
session here.
