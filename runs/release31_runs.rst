Release runs of 3.1 (r31-a, r31-b, r31-c)
=========================================

Release 3.1 gained the ``IDLE`` change of commit a3c392e (``IDLE`` falls at
the edge at which a block's first beat is transferred, so that a protected
write one edge after a first beat is refused). The base's netlist changed,
so the base had to be laid out again, and three release runs were started,
each ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=12`` from a fresh
clone with an empty ``build/`` (a new folder under ``/var/cache``). None
reached sign-off. The first two were stopped on a fault that the next commit
fixed; the third was stopped in detailed routing at the end of the session,
since on this machine the stages ran 1.3 to 2.3 times as long as in
release-7 and the whole target would not have ended within it.

=======  ========  ==============================================  =================================
Run      Commit    Stopped                                         Decided
=======  ========  ==============================================  =================================
r31-a    a3c392e   in detailed routing                             step product registers placed at
                                                                   their D drivers (570931b)
r31-b    570931b   in the tree stage, on CI's floorplan check      dense spare nodes placed beside
                                                                   their registers (4db2325)
r31-c    4db2325   in detailed routing, at the end of the session  both changes hold on the global
                                                                   routes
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

Not run
-------

Nothing of r31-c beyond detailed routing ran: no timing ECO, final layout,
views, sign-off, own check or metal-only ECO. Release 3.1 is therefore not
signed off, and the figures of release 3.1 in the README are still trial
sp-2's and eco31-1's, on the netlist before the ``IDLE`` change. On this
machine the stages up to the global routes took 1.3 to 2.3 times release-7's
time, so the whole ``make signoff`` would take about 6 to 7 hours.
