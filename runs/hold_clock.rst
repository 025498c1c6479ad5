Hold cells, clock leaves and the ECO's pin access
=================================================

These runs took the placement of release 1.0 (the scan-stitched database of
run release-1, byte for byte) through the clock tree and global routing
again, to cut its hold buffers and give its clock pins slew margin before
anything was routed. Their figures are the flow's own on placement or
global-route parasitics, except where a line says sign-off's extraction. The
ECO routing test ran on release-1's own ECO database.

Where the hold buffers sat
--------------------------

``make hold-census`` (``flow/scripts/hold_census.tcl``) follows each chain of
hold buffers to its endpoint, classes the endpoint, and reads the clock
arrival of the launch and capture registers at FF. On release-1's final
layout with sign-off's extraction at FF it gave:

========================  =========  ============  =======  =====  =====  ===  =====
Class                     Endpoints  Median skew   Resizer  After  Glob.  ECO  All
                                     (ps)                   tree   rt.
========================  =========  ============  =======  =====  =====  ===  =====
Scan hop between leaves   1,372      0.4           5        933    1,736  4    2,678
Scan input from a port    17         25.0                   48     20     3    71
Functional                2,677      2.3           1        2,491  1,546  122  4,160
Other pins                17                       19                          19
All                       4,083                    25       3,472  3,302  129  6,928
========================  =========  ============  =======  =====  =====  ===  =====

No scan hop within one leaf needed a buffer. Skew is the capture clock's
arrival minus the launch clock's, so a positive figure costs hold. The
resizer's own hold repair added 25 cells after the tree (named ``holdN``),
which release 1.0's count of 6,903 left out; some drive several pins, and
those count once, with their first.

The skew did not make the shortfall. The hops between leaves had a median
skew of 0.4 ps and kept a median of 29.7 ps of hold slack after extraction.
The functional endpoints kept 19.6 ps. The paths from the ACS units into the
state files alone took 1,130 buffers (603 after the tree, 526 on the global
routes) and kept a median of 33 ps. The margins did: 24 ps for every scan
hop between leaves and 12 ps for the rest on the global routes, and 5 ps on
the placement estimates after the tree, with ``BUFx2`` cells of about 12 ps
each.

To set the margins from data, every flop's D and SI hold slack at FF on
release-1's global-route database (``estimate_parasitics -global_routing``)
was compared with the same endpoint on the final layout with sign-off's
extraction. Positive means that the global routes promised more than the
extraction gave:

===============================  =======  =====  =====  =====  =====
Endpoints with global-route      Count    p50    p90    p99    Max
slack under 30 ps                         (ps)   (ps)   (ps)   (ps)
===============================  =======  =====  =====  =====  =====
Functional (D)                   5,738    0.4    5.7    12.3   19.4
Scan inputs (SI)                 14,431   0.6    1.3    3.9    21.4
===============================  =======  =====  =====  =====  =====

Changes
-------

========  ==========================================================================
Run       Change
========  ==========================================================================
grt-4     Hold margins 0 ps after the tree, 8 ps (6 ps on scan inputs) on the global
          routes. Clock buffers whose loads lie in one lane group join that group.
grt-5     As grt-4, with the kit's hold cells ``HB2xp67`` to ``HB4xp67`` beside
          ``BUFx2``, and a register among clock buffers given its own leaf buffer at
          the tree stage.
========  ==========================================================================

Results
-------

=====================================  ===============  ===========  ===========
Figure                                 release-1        grt-4        grt-5
=====================================  ===============  ===========  ===========
Hold cells after the tree              3,472 + 25 (a)   2,311 + 14   1,560 + 10
Hold cells on the global routes        3,302            2,200        1,958
Hold cells up to global routing        6,799            4,525        3,528
Clock-pin slew after the tree, TT      126.3 ps (b)     126.3 ps     35.7 ps
Setup after global routing (flow)      +5.25 ps         +5.51 ps     +5.05 ps
Hold after global routing (flow)       +11.12 ps        +6.03 ps     +6.00 ps
Global-route overflow                  0                0            0
Global-route wire                      1.015 m          0.993 m      0.992 m
Cell area after global routing         25,234 um2       25,066 um2   25,002 um2
=====================================  ===============  ===========  ===========

(a) Cells from ``flow/scripts/hold_fix.tcl`` plus those of the resizer's
hold repair, which names its cells ``holdN``.
(b) ``u_input.in_ready_reg/CLK``, hung on a level-5 net of the tree; the ECO
of release-1 gave it a leaf buffer. ``make clock-slew`` on the placement
estimates, read again on release-1's database after the tree.

In grt-5 one ``HB4xp67`` (about 32 ps at FF) takes the place of a chain of
three ``BUFx2``, so the first round after the tree covered 1,438 endpoints
with 1,527 cells (918 ``BUFx2``, 271 ``HB2xp67``, 150 ``HB3xp67``, 188
``HB4xp67``), and the next round found 34 endpoints still short, against
510 in grt-4. The worst clock pin after the tree in grt-5 is a state-file
flop of lane 1 (35.7 ps at TT, 45.3 at SS, 33.8 at FF on the placement
estimates). Its leaf buffer now stands inside the lane region beside its
flops. 259 clock buffers joined the lane groups.

A rejected change: leaf balance
-------------------------------

A tree with less spread was tried on grt-5's tree database. Every register
leaf of ``clk_core`` whose mean arrival at FF lay under the 75th percentile
of the leaves (263.9 ps) got up to three ``BUFx4`` in front of its buffer.
That put 718 delay cells ahead of 598 of the 1,085 leaves and narrowed the
leaves from 235 to 295 ps to 259 to 273 ps (10th to 90th percentile), but
the hold misses on the placement estimates rose from 1,439 endpoints to
1,877. The short paths that need hold buffers run between particular
groups (the ACS units into the state files, the rate tables into the rate
lookup), and their skew does not follow the tree's overall spread. The
change was not kept.

The ECO's stop on DRT-1231
--------------------------

In runs eco-3 and release-1 the ECO's first routing attempt stopped in its
second optimization iteration with ``[ERROR DRT-1231] Pin
u_coef_a.head_data\[98\]/SE does not have access point``. Nothing of the
ECO stood near that flop: the ECO database had the same cells at the same
places within 1 um and one row of it as the routed one, and the scan-enable net
``net1294`` had not been touched. Its kept wire met the pin like this::

    pin SE, M2 strap  99895 77706 100913 77724   M1 bars at x 99900 and 100890
    preferred access  99909 77643 M1             (west bar)
    kept wire         M2 100881 77706 100998 77724, VIA23 at 100989
                      M4 98637 78000 101001 78024

The router had joined the net to the strap's east end. The ECO's session
computes its own pin access, and its access point for that pin lies at the
west end, two global routing cells (0.57 um each) away. The router's
workers are whole cells of that grid, and by the router's source a worker
stops with DRT-1231 when a pin that it takes has no access point inside its
box: here the worker that held the wire's end on the strap.

``flow/scripts/eco_access.tcl`` now runs in each ECO routing attempt, after
``pin_access`` and before ``detailed_route``. It takes the wires off every
signal net that meets the M2 strap of a pin more than four tracks from its
preferred access point and only in grid cells that hold none. A first rule
that also counted M1 pins took 22,834 nets, because the router joins long M1
bars anywhere along them, so it was narrowed to the M2 straps.

Test on release-1's ECO database (``5_3_eco_placed.odb``), 12 threads:

==========================  ======================================================
Step                        Result
==========================  ======================================================
Nets freed                  1,082 (882 on ``SE`` pins, 101 on ``A``, 99 on ``B``);
                            31 clock nets of that kind kept their wires
Router iterations           8,235, 790, 288, 5, 6, 3, 0 violations
Attempts                    one, routed clean
Time                        3.6 min pin access, 20.9 min routing (against two
                            attempts of about 20 minutes each in release-1)
==========================  ======================================================

What was not checked: the test's routed database was not extracted or
timed, since release 1.1's own ECO replaces it. In release 1.1's own ECO the
rule took 1,076 nets, and the first attempt still stopped on DRT-1231 at
another pin, whose kept wire reaches the access point along the strap across
a grid line (``runs/release_2.rst``). The rule removes one way to reach the
router's stop, not the stop itself.
