Arithmetic mapping by slack
===========================

Release 1.1 synthesized 124,924 cells against the specification's ceiling of
100,000. Its synthesis mapped every adder and comparator as a Kogge-Stone
prefix tree and every full adder of the multipliers' and sums' carry-save
trees to gates, whether the paths needed the speed or not. These runs
measured where the timing has room for cheaper structures, and chose the
mapping of release 1.2. The RTL, the outline, the pins, the macro places,
the power grid and the constraints stayed as released.

Each trial ran ``make build/flow/5_1_grt.odb`` in a copy of the working
tree with an empty build folder, 8 threads a stage, so through synthesis,
placement, scan stitching, the tree and its timing repair, and global
routing with repair. The unit tables are ``make synth`` and ``make
unit-slack`` (commit 2837247): cells and area by unit, and the worst setup
slack at SS in the function mode of every output pin in the unit (clock
gate outputs aside), with placement parasitics up to the tree's repair and
the global routes' own parasitics after them. The whole-design slack in the
run table below is the flow's own (its constraints leave ``scan_en`` free),
the unit tables' is the function mode's.

Release 1.1 by unit
-------------------

Arithmetic is counted before mapping, after Booth recoding and with the sums
of products unpacked: multipliers (before recoding), adders and comparators
(``$alu``) with their bits, and full-adder bits (``$fa``). Cells and area
are Yosys's by module before flattening (126,252 cells, 124,924 flattened).
Slack is from run release-3's databases at placement (ideal clocks), after
the tree's timing repair and on the global routes.

=================  ======  ======  ====  ==========  =======  ========  ==========  ========
Unit               Cells   Area    Mul   Adders      FA bits  Placed    After tree  Global
                           (um2)         (bits)               WNS (ps)  repair      routes
=================  ======  ======  ====  ==========  =======  ========  ==========  ========
lane 0 front end   22,007  2,584   4     75 (1,050)  2,310    -9.3      -0.2        +22.7
lane 0 group       14,250  1,820         44 (928)    320      +162.4    +87.9       +98.7
lane 0 rest        7,784   1,240         39 (392)             +27.3     +5.0        +24.1
lane 1 front end   22,043  2,586   4     75 (1,050)  2,310    +41.2     +5.7        +25.2
lane 1 group       14,250  1,820         44 (928)    320      +42.7     +70.4       +77.2
lane 1 rest        7,784   1,240         39 (392)             +41.2     +5.7        +25.2
``u_col_dct``      15,011  1,917         41 (479)             +294.0    +153.3      +141.4
``u_row_dct``      14,183  1,766         36 (363)             +286.5    +153.3      +141.4
``u_ranking``      2,721   409           10 (67)     6        +43.8     +5.2        +18.8
``u_residual``     2,291   257           12 (188)             +491.2    +361.9      +359.4
``u_regs``         1,261   161           1 (32)               +362.4    +352.1      +358.4
``u_input``        1,075   154           6 (52)               +119.9    +164.1      +150.2
``u_coef_a/b``     745     1,493         1 (2)       2        +516.5    +316.9      +310.6
``u_control``      78      9             1 (11)               +244.5    +219.3      +216.7
=================  ======  ======  ====  ==========  =======  ========  ==========  ========

A lane's front end is the quantizer candidates and the rate lookup, its
group the state file, rate file and four ACS units, and the rest the stream
buffer, rate table, winner and the lane's own registers. Areas include the
SRAM macros of ``u_coef_a/b`` (1,376 um2 each). The front ends hold 35% of
the cells and 88% of the full-adder bits, and they set the design's slack
together with the lanes' rest and the ranking unit; the lane groups, which
close the ACS loop, kept 40 to 160 ps before repair.

Trials
------

=============  ==============================================  ========  =======  ============
Trial          Mapping                                         Cells     Util.    Area (um2)
=============  ==============================================  ========  =======  ============
release-3      Kogge-Stone, full adders as gates               124,924   51.9%    22,121
area-v1        Brent-Kung everywhere, full adders as gates     108,606   48.6%    20,604
area-ta        Brent-Kung and ``FAx1``, but Kogge-Stone and    107,933   48.1%    20,379
               gates in the lane groups
area-tb        Brent-Kung everywhere, ``FAx1`` but in the      99,945    46.4%    19,629
               lane groups
area-v3        Brent-Kung and ``FAx1`` everywhere              99,229    46.3%    19,587
=============  ==============================================  ========  =======  ============

Cells are synthesized and flattened, utilization is over the frozen L from
synthesis, and area is Yosys's with the SRAM macros. Units map apart, so a
unit's count does not depend on the others' mapping. Brent-Kung took 4,092
cells from each lane group and 2,700 to 2,860 from each front end; ``FAx1``
took about 4,450 more from each front end and 358 from each group. Keeping
Kogge-Stone and gate-level full adders in the lane groups (area-ta) cost
4,350 cells a lane.

==========================  =========  ========  ========  ========  ========  ========  ========
Figure                      release-3  area-v1   area-ta   area-tb   area-v3   area-v3s  area-v3b
==========================  =========  ========  ========  ========  ========  ========  ========
WNS after the tree (ps)     -60.1      -111.0    -399.1    -501.7    -428.0    -428.0    -428.0
WNS after its repair (ps)   -0.2       -29.7     +3.5      -13.0     +1.0      +1.0      +1.0
Hold cells after the tree   1,570      1,617     2,359     2,423     2,925     1,903     none
WNS on the global routes    +5.1       not run   +3.8      +2.7      +4.7      +4.5      +5.5
Hold cells on global routes 1,958      not run   2,164     2,973     2,865     1,997     3,161
Design area at global       25,002     not run   23,353    22,666    22,645    22,498    22,456
routes (um2)
==========================  =========  ========  ========  ========  ========  ========  ========

Slack is the flow's own at SS, hold cells include the resizer's few, and
area is OpenROAD's placed cell area without the macros. Area-v3s is area-v3
with hold chains shared on a net, and area-v3b is area-v3s with no hold fix
after the tree (below). The three share one netlist, placement and tree.

The repair closed every trial to within its 5 ps target but area-v1 and
area-tb, which missed by 29.7 and 13.0 ps after the tree; area-tb met on the
global routes, and area-v1 was not taken further. Before repair, the same
register differed between the lanes of one run by up to 190 ps (area-v1's
quotient register: +146.9 ps in lane 1, -41.7 ps in lane 0), so these
differences follow the placement more than the mapping, and no mapping was
judged on one smaller than that.

Hold cells
----------

Area-v3's repair added 2,925 hold cells after the tree against release-3's
1,570, 1,753 of them on the lane groups' paths from the ACS output registers
into the state files. Those registers sit on plain clock leaves and the
state files behind their pair clock gates, which the tree clocks 80 to
100 ps later in both runs. How many state-file inputs fell short depended on
the tree's clusters, which changed with the placement: 764 in lane 1's group
after area-v3's tree, against 221 after release-3's. Each ACS
output register feeds all four state-file pairs, so its four short inputs
share one net: 1,325 of area-v3's 2,491 short endpoints after the tree sat
on 415 such nets, against 112 on 45 nets in release-3.

``flow/scripts/hold_fix.tcl`` now gives the short endpoints of one net one
shared chain, cut into the net ahead of them and placed amid them, sized for
the largest shortfall where every endpoint's setup slack allows it and for
the smallest otherwise. Area-v3s, area-v3 again from its tree with the
shared chains, took 1,903 cells after the tree (1,799 at 2,506 endpoints in
the first round) and 1,997 on the global routes, with the same setup slack.

The tree stage fixed hold on placement estimates at no margin, and the
global routes then gave many of the same endpoints a second cell: area-v3s
had 3,900 hold cells in 2,777 chains. Area-v3b leaves hold to the global
routes (``flow/scripts/cts_repair.tcl``), where each endpoint gets the cells
for its whole shortfall at once: 3,013 cells at 3,912 endpoints on 2,485 nets
in the first round and 148 in the second, 3,161 in 2,566 chains, with
+5.5 ps of setup slack against +4.5. ``make hold-census`` counted a cell
ahead of a shared net once for each chain through it (3,939 for area-v3s);
it now counts it once, with the first chain. Area-v3b's census on the global
routes at FF:

========================  =========  ============  =====
Class                     Endpoints  Median skew   Cells
                                     (ps)
========================  =========  ============  =====
Scan hop between leaves   547        4.8           643
Scan input from a port    18         18.3          27
Functional                2,001      7.3           2,491
All                       2,566                    3,161
========================  =========  ============  =====

Choice
------

Release 1.2 maps the full adders onto ``FAx1`` and ``HAxp5`` and the adders
as Brent-Kung trees in every unit (``flow/scripts/synth.tcl``), which is
area-v3's netlist, and fixes hold as area-v3b did. No unit's slack after
repair asked for Kogge-Stone or gate-level full adders: the ACS loop, which
was expected to need them, kept +18.1 ps in lane 1 and +82.6 ps in lane 0
after the tree's repair with the cheap structures, and keeping them there
(area-ta) cost 8,700 cells for no better slack. The synthesized netlist has
99,229 cells and 17,044 flops (19,587 um2 with the SRAM macros, against
22,121), under the ceiling of 100,000. The flops are four more than release
1.1's, two in each lane's front end, from merging that the new mapping
allowed differently; sign-off's equivalence and RTL checks judge them.

Synthesized by unit, before flattening (``make synth``):

=================  ==============  ==============  ===============
Unit               Cells           Flops           Area (um2)
-----------------  --------------  --------------  ---------------
\                  1.1     1.2     1.1     1.2     1.1     1.2
=================  ======  ======  ======  ======  ======  =======
lane 0 front end   22,007  14,669  1,674   1,676   2,584   1,808
lane 0 group       14,250  9,800   1,824   1,824   1,820   1,415
lane 0 rest        7,784   7,521   2,290   2,290   1,240   1,230
lane 1 front end   22,043  14,662  1,674   1,676   2,586   1,810
lane 1 group       14,250  9,800   1,824   1,824   1,820   1,415
lane 1 rest        7,784   7,521   2,290   2,290   1,240   1,230
``u_col_dct``      15,011  14,365  1,812   1,812   1,917   1,846
``u_row_dct``      14,183  14,031  1,647   1,647   1,766   1,748
``u_ranking``      2,721   2,646   724     724     409     402
``u_residual``     2,291   1,618   165     165     257     206
``u_regs``         1,261   1,252   245     245     161     160
``u_input``        1,075   1,069   308     308     154     151
``u_coef_a/b``     745     747     274     274     1,493   1,493
others             102     102     15      15      3,337   3,337
All                126,252 100,550 17,040  17,044  22,278  19,744
Flattened          124,924 99,229                  22,121  19,587
=================  ======  ======  ======  ======  ======  =======

Areas include the SRAM macros (others: the four macro wrappers, the control
unit and the reset synchronizers).

By unit on the global routes
----------------------------

Area-v3b in the function mode at SS, with the global routes' parasitics,
beside release-3 on the same stage:

=================  ======  ======  ========  ========  ==========  ========  ========
Unit               Placed cells    Placed WNS (ps)     After tree  Global routes
                                                       repair      WNS (ps)
-----------------  --------------  ------------------  ----------  ------------------
\                  1.1     1.2     1.1       1.2       1.2         1.1       1.2
=================  ======  ======  ========  ========  ==========  ========  ========
lane 0 front end   22,007  13,032  -9.3      -156.1    +5.4        +22.7     +24.6
lane 0 group       14,250  9,480   +162.4    +128.3    +82.6       +98.7     +83.9
lane 0 rest        7,777   7,517   +27.3     -105.2    +5.4        +24.1     +27.4
lane 1 front end   22,043  13,020  +41.2     -405.5    +2.4        +25.2     +23.1
lane 1 group       14,250  9,480   +42.7     +1.6      +18.1       +77.2     +24.5
lane 1 rest        6,445   6,185   +41.2     -124.2    +4.8        +25.2     +24.5
``u_col_dct``      15,010  14,365  +294.0    +256.4    +137.5      +141.4    +125.1
``u_row_dct``      14,183  14,031  +286.5    +310.2    +137.5      +141.4    +125.1
``u_ranking``      2,721   2,640   +43.8     +144.7    +48.2       +18.8     +29.9
``u_residual``     2,291   1,618   +491.2    +521.3    +367.3      +359.4    +356.5
``u_regs``         1,261   1,252   +362.4    +457.2    +404.2      +358.4    +397.9
``u_input``        1,075   1,069   +119.9    +322.9    +149.6      +150.2    +139.2
flow's cells       8,516   11,993
All                133,425 107,278 -9.3      -405.5    +2.4        +18.8     +23.1
=================  ======  ======  ========  ========  ==========  ========  ========

Placed cells are counted by unit on the global routes (repair resizes in
place); the flow's cells are the clock tree, repair buffers and hold cells.
Release 1.1's global-route figures come from its database of run release-3,
routed globally again with the SPEF written (the same database byte for
byte). The front ends fell from 22,000 to 13,000 cells a lane and the lane
groups from 14,250 to 9,480, and every unit kept at least +23.1 ps on the
global routes against release 1.1's +18.8 ps.

Not run
-------

* Detailed routing, the ECO, extraction and sign-off of any trial but the
  one recorded in ``runs/area_2.rst``.
* Power, which needs the routed layout.
* A selection finer than a unit (by the input cone of a register), which
  Yosys allows, since no unit needed one.
