ECO routing at the router's own rule
====================================

Release 1.1's first sign-off (run release-2, commit a826d5d) needed two ECO
routing attempts: the first stopped on ``DRT-1231`` at
``u_lane1.u_stream_buffer.g_word[3].held[23]/D`` (``runs/release_2.rst``).
This record gives the second rule against that stop, commit 94c73eb, and its
trial on release-2's ECO database (run eco-a2).

The router's rule
-----------------

Read from the detailed router's worker source (its net set-up for search
and repair, and its pin terms): for each net with routing in its box, the
worker collects every pin of that net on which a wire end or a via centre
inside its box lies, on the layer of that end or via. For each such pin it
takes those of the pin's access points (all of them, not only the preferred
one) that lie inside its box, and stops with ``DRT-1231`` when there are
none. The box is a set of whole global routing cells (0.57 um on this
layout) and is closed, so a point on its edge is inside. Between
iterations the boxes move, and the router cuts its own wires at the edges
of the boxes, so a wire that runs along a pin to its access point gets an
end on the pin wherever a grid line crosses the pin.

At release-2's stop the kept wire of ``u_coef_b.rd_data[103]``, read from
``5_3_eco_placed.odb``::

    M2 168633 9297 -> 168720 9297     cut on the grid line x = 168720
    M2 168720 9297 -> 168741 9297     ends on the access point
    pin D, M2 strap                    168710 to 168862 in x
    access points of D (this session)  x 168723 to 168831, all east of the line

The worker whose box ends at x = 168720 holds the cut end, which lies on the
strap, and none of the pin's access points. The first rule of
``eco_access.tcl`` (commit a826d5d) let stand any contact within 144 nm of
the preferred access point, and this one is 21 nm from it.

The second rule
---------------

``free_stranded_wires`` in ``flow/scripts/eco_access.tcl`` now follows the
router's definition: the points of each kept wire (path starts, segment
ends, via centres on both their layers), against the M2 shapes of each
standard cell's pin on the net; a point on the shape is a contact, and the
net loses its wires when a grid cell that holds the contact (two on a grid
line, four on a corner) holds none of the pin's access points. Clock nets
keep theirs and are counted.

Tcl gives only the preferred access point of a pin. The database holds
several access points for each pin of the kit's scan flop (at least five
for D of the flop above), so the rule frees more nets than the router would
stop on. Two other forms were
counted on release-2's ECO database, with this session's ``pin_access``,
and not routed:

=====================================================  ===========  ==========
Form                                                   Nets freed   Clock nets
                                                                    kept
=====================================================  ===========  ==========
first rule (M2, 144 nm from the preferred point)       1,076        29
M2 overlap in any grid cell without a preferred point  5,235        49
points on M1, M2 and SRAM pins                         36,184       1,403
points on standard cells' M2 shapes (the rule)         2,776        29
=====================================================  ===========  ==========

The form with M1 took 32,210 nets for an M1 contact alone. M1 is below the
lowest routing layer, so a kept wire meets an M1 pin only through a via
that the router put on an access point of the pin, and the router derives
the access points from the cell, its orientation and its offset to the
tracks, the same in each session; the ECO moves only cells that it adds or
resizes, and their nets lose their wires anyway. Those contacts therefore
lie on an access point even where the preferred one is in another cell, and
the rule leaves M1 out. That is reasoning from the router's source and the
ECO script, not a measurement. The SRAM pins (1,253 nets in the broad form)
have no access point in Tcl, and no stop has been on one.

On release-1's ECO database the rule takes 2,767 nets (31 clock nets kept),
among them ``net1294``, the scan-enable net of release-1's stop at
``u_coef_a.head_data[98]/SE``; its first contact without an access point is
at ``u_regs.u_file.read_data[19]/SE``. That database was not routed with
the rule.

Run eco-a2
----------

``flow/scripts/eco_route.tcl`` of commit 94c73eb, alone on the machine with
12 threads, on run release-2's ``5_3_eco_placed.odb`` (the ECO's 329 hold
cells placed, 640 touched nets without wires):

==========================  ======================================================
Step                        Result
==========================  ======================================================
Pin access                  3.2 min (again inside ``detailed_route``, 3.3 min)
Nets freed by the rule      2,776; 29 clock nets kept their wires
Router iterations           9,523, 798, 326, 12, 5, 5, 0 violations
Attempts                    one, routed clean, antenna check written
Time                        27.9 min in all, 19.5 min of it in ``detailed_route``;
                            peak memory 42.5 GB
==========================  ======================================================

Release-2's first attempt on the same database, with the first rule,
stopped in its third iteration after 8,048 and 735 violations, and its
second routed clean; the stage took 3,348 s. The routed database of eco-a2
was not extracted or timed: release 1.1's new release run (release-3) makes
the same ECO database from a clean checkout and routes it with this rule,
and its figures are sign-off's (``runs/release_3.rst``).
