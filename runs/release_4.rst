Release run 1.2
===============

Run release-4 is ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=12``
from a fresh clone of commit 5c233a3 with an empty ``build/`` (a new folder
under ``/var/cache``), started at 02:26 UTC. Each OpenROAD stage ran with 8
threads, detailed routing and the ECO's routing with 12. The sign-off step
inside the target renewed ``runs/signoff.csv`` (``--record``); the file was
committed, the clone's checkout moved to that commit, and ``signoff run
signoff/rdo_ranker.toml --release`` ran on the same build.

Release 1.2 changes synthesis and the stages that its netlist feeds, on
release 1.1's RTL, testbench and bench data, outline, pins, macro placement,
power grid and sign-off limits:

* every adder a Brent-Kung tree and the carry-save trees' full and half
  adders on the kit's ``FAx1`` and ``HAxp5`` (commit c6c2fc2,
  ``runs/area_1.rst``);
* hold fixed on the global routes alone, with one chain for the short
  endpoints of a net (commit a7acaff);
* the scan chains ordered by the leaves' clock arrival after the tree,
  hops bound at 40 um (commit 5c233a3, ``runs/area_3.rst``);
* the floorplan drawn from the frozen outline (commit 6dd8946), and the
  ECO and timing-view fixes of commits af0f90e and 999bf18
  (``runs/area_2.rst``).

Up to the global routes it repeated trial area-v3r: ``4_2_repair.odb`` is
byte for byte area-v3r's, and the global routes' SPEF and every hold-fix
and slack line of their log equal area-v3r's.

Stages
------

==============  ========  ==================================================
Stage           Seconds   Result
==============  ========  ==================================================
synth           65        99,229 cells flattened (99,223 in sign-off's
                          count), byte for byte area-v3b's netlist
floorplan to    231       floorplan 9, macros 5, pins 5, power grid 16,
place_detail              global placement 51, detailed placement 145
scan_stitch     7         16 core chains and one register chain
cts             97        chains ordered by clock arrival, 46 hop buffers
cts_repair      270       no hold fix (hold is left to the global routes)
global_route    819       2,842 hold cells, no overflow
detail_route    4,011     0 violations (19,727, 1,896, 1,015, 14, 2, 2, 0)
route_fill      39
eco             262       83 hold cells, no clock leaf or port buffer
eco_route       1,844     one attempt (below)
final           46
==============  ========  ==================================================

The views took 581 s (LEF 10, SPEF 36, Liberty at SS 230 and at FF 225, one
corner a session, netlists 4, SDC 74, pins 2), and the sign-off step took
1,031 s.

The ECO ran on sign-off's extraction of the routed, filled layout: setup
+25.04 ps and hold -0.93 ps there, 74, 7 and 2 hold cells in three rounds
at a 6 ps margin (102, 11 and 6 endpoints), no clock leaf buffer and no
port buffer, 164 nets routed again. Its routing took the kept wires off
5,169 nets by the pin-access rule (36 clock nets kept theirs) and routed
clean in one attempt: 9,479, 679, 277 and 0 violations, 1,844 s.

By unit
-------

Cells and worst function-mode setup slack at SS by unit (``make
unit-slack``), release 1.1 from run release-3's databases
(``runs/area_1.rst``) and release 1.2 from trial area-v3r's, which equal
release-4's up to the global routes (above):

=================  ================  ==================  ==================  ==================
Unit               Placed cells      Placed WNS (ps)     After tree repair   Global routes
                                                         WNS (ps)            WNS (ps)
-----------------  ----------------  ------------------  ------------------  ------------------
\                  1.1      1.2      1.1       1.2       1.1       1.2       1.1       1.2
=================  =======  =======  ========  ========  ========  ========  ========  ========
lane 0 front end   22,007   13,032   -9.3      -156.1    -0.2      +5.4      +22.7     +26.5
lane 0 group       14,250   9,480    +162.4    +128.3    +87.9     +83.0     +98.7     +85.5
lane 0 rest        7,777    7,517    +27.3     -105.2    +5.0      +5.4      +24.1     +26.6
lane 1 front end   22,043   13,020   +41.2     -405.5    +5.7      +2.4      +25.2     +22.2
lane 1 group       14,250   9,480    +42.7     +1.6      +70.4     +17.9     +77.2     +24.2
lane 1 rest        6,445    6,185    +41.2     -124.2    +5.7      +4.7      +25.2     +24.2
``u_col_dct``      15,010   14,365   +294.0    +256.4    +153.3    +137.5    +141.4    +125.8
``u_row_dct``      14,183   14,031   +286.5    +310.2    +153.3    +137.5    +141.4    +125.8
``u_ranking``      2,721    2,640    +43.8     +144.7    +5.2      +48.2     +18.8     +28.0
``u_residual``     2,291    1,618    +491.2    +521.3    +361.9    +367.3    +359.4    +356.5
``u_regs``         1,261    1,252    +362.4    +457.2    +352.1    +404.2    +358.4    +395.9
``u_input``        1,075    1,069    +119.9    +322.9    +164.1    +149.6    +150.2    +139.0
All                133,425  106,986  -9.3      -405.5    -0.2      +2.4      +18.8     +22.2
=================  =======  =======  ========  ========  ========  ========  ========  ========

Placed cells are on the global routes; "All" includes the clock tree, the
repair buffers and the hold cells (11,701 in release 1.2). The placement's
slack is before any repair, with ideal clocks, so the new netlist's larger
misses there were the repair's to close; after the tree's repair the worst
unit, lane 1's front end, stood at +2.4 ps against the repair's 5 ps
target, and on the global routes every unit kept at least +22.2 ps against release
1.1's +18.8 ps. The synthesized cells, flops, area and arithmetic by unit,
before and after, are in ``runs/area_1.rst`` (the netlist is the same):
the front ends went from 22,007 and 22,043 to 14,669 and 14,662 cells, the
groups from 14,250 to 9,800 each, ``u_col_dct`` from 15,011 to 14,365 and
``u_residual`` from 2,291 to 1,618.

==========================  ==================  ==================
Figure                      Release 1.1         Release 1.2
                            (release-3)         (release-4)
==========================  ==================  ==================
Synthesized cells           124,918             99,223
Placed cells                133,874             108,290
Placed cells with taps      140,075             114,491
Cell area (um2)             18,632              16,043
Hold cells                  3,857 (2.9%)        2,925 (2.7%)
Power, bench workload (mW)  59.69               56.83
of it leakage (mW)          0.95                0.93
of it SRAM macros (mW)      23.51               23.50
of it hold cells (mW)       0.30                0.27
Wire (m)                    0.768               0.657
Vias                        1,290,385           1,032,703
==========================  ==================  ==================

Cell area and power are sign-off's; the SRAM figures are estimates from the
specification, as before.

Sign-off
--------

The target's ``signoff run signoff/rdo_ranker.toml --record`` ended with
``SIGNOFF PASS rdo_ranker: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` and wrote release-4's 17 figures to
``runs/signoff.csv``. Against release 1.1's record: setup slack 28.886 to
25.033 ps, hold slack 2.930 to 3.519 ps, synthesized cells 124,918 to
99,223, cell area 18,631.6 to 16,043.1 um2, power 59.694 to 56.827 mW, wire
768,300 to 657,267 um and timed endpoints 70,318 to 70,334; the bench's
figures and the areas of the die and core are unchanged. That file is
commit 29f8ed6, which changes no flow input (``runs/`` only). With the
clone's checkout moved to it, ``signoff run signoff/rdo_ranker.toml
--release -j 6 --out build/signoff_release`` on the same build gave
``SIGNOFF PASS rdo_ranker: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, its record (the renewed ``runs/signoff.csv``)
included: 19 of 19 record items within their bars.

====================  ==========  ==========  ==========
Slack (ns)            SS          TT          FF
====================  ==========  ==========  ==========
Setup, func           +0.0250     +0.3010     +0.3595
Hold, func            +0.0186     +0.0111     +0.0035
Setup, shift          +0.9413     +1.0133     +1.0508
Hold, shift           +0.0186     +0.0111     +0.0035
====================  ==========  ==========  ==========

The worst setup path at SS is lane 1's ACS loop: the loop class register,
the rate lookup, a ``FAx1`` of the carry-save sum and ``u_acs3``'s compare
into its even total register. In release 1.1 it was the ranking unit's
output select (+28.9 ps), and in trial area-v3b, with the chains in
serpentine order, the quantizer's margin register (+35.8 ps)::

    Startpoint: u_lane1.loop_class[16]  Endpoint: u_lane1.u_acs3.even_total_n[1]
      0.4117 ^ u_lane1.loop_class[16]/CLK  (clkbuf_leaf_207_clk_core_regs)
      0.8733 v u_lane1.u_rate_lookup._280771_/Y (AO21x1)
      1.0000 v _89359_/SN (FAx1)
      1.4619 ^ u_lane1.u_acs3.even_total_n[1]/D  data arrival time
      1.5169 ^ u_lane1.u_acs3.even_total_n[1]/CLK (clkbuf_leaf_192_clk_core_regs)
     -0.0350    clock uncertainty
      0.0292    clock reconvergence pessimism
     -0.0242    library setup time
      1.4869    data required time
      0.0250    slack (MET)

The worst hold path at FF runs from the column transform's output register
on its stall-gated clock into a column-storage register behind its own load
gate, through one hold cell::

    Startpoint: u_col_dct.u_dct.out_data[52]
    Endpoint:   u_col_dct.port_storage[3].column_storage[0].phase_storage[1].value[4]
      0.2132 ^ out_data[52]/CLK   (clkbuf_leaf_34_u_col_dct.u_dct.core_clk)
      0.2882 v value[4]/D         data arrival time (through hold_buffer_2715)
      0.2805 ^ value[4]/CLK       (load gate's clock)
      0.0080   clock uncertainty
     -0.0083   clock reconvergence pessimism
      0.0045   library hold time
      0.2847   data required time
      0.0035   slack (MET)

Other figures from the same run: clock-pin slew at TT 31.6 ps at worst on
``u_residual.bipred_n[0][4]/CLK`` (60 ps allowed); port skew 49.8 ps at SS
on ``clk_core`` (58.8 ps allowed); IR drop 1.32% on VDD and 0.79% on VSS;
power 56.8 mW on the bench workload at 850 MHz (0.93 mW leakage, 23.5 mW
in the SRAM macros from the specification's estimates, 0.27 mW in the
2,925 hold cells); Liberty slew at worst 285 ps at SS (320 ps allowed);
0 judged DRC violations (74,855 markers in stock rules not judged), 0
router violations; 0.657 m of wire and 1,032,703 vias; 99,223 synthesized
and 108,290 placed cells (114,491 with taps); 365 SLVT cells (0.3%); the
lane boxes 2,503 um2 each; equivalence of the final netlist against
synthesis with ``scan_en`` low, and the RTL against the final netlist with
194 of 52,013 compare points resting on 20,000 random cycles (199 of 52,007
in release 1.1).

Hold cells and clock pins
-------------------------

Hold took 2,925 cells, 2.7% of the 108,290 placed cells: none after the
tree, 2,704 and 138 in the global routes' two rounds, and 83 in the ECO.
``make hold-census`` on the final layout with sign-off's extraction at FF,
beside trial area-v3b (the same netlist, chains in serpentine order) and
release-3:

========================  =============  =============  =============
Class                     release-3      area-v3b       release-4
========================  =============  =============  =============
Scan hop between leaves   782 (579)      703 (601)      379 (331)
Scan input from a port    34             27 (18)        30 (20)
Functional                3,032 (2,293)  2,563 (2,063)  2,516 (2,040)
Other pins (resizer)      9              0              0
All                       3,857          3,293          2,925
After the tree            1,570          0              0
On the global routes      1,958          3,161          2,842
In the ECO                329            132            83
========================  =============  =============  =============

Endpoints are in brackets; a chain shared by the endpoints of one net counts
once. The median launch-to-capture skew of the endpoints with hold cells is
2.3 ps on scan hops (42.8 ps at most) and 6.8 ps on functional paths (47.0
ps at most), against 3.7 and 7.1 ps in area-v3b. Ordering the chains by
clock arrival halved the scan hops' cells (703 to 379); the functional
paths' cells stayed within 2% of area-v3b's.

Clock-pin slew over the 17,026 register and SRAM clock pins, ``make
clock-slew`` after the tree and ``make clock-slew-final`` on the final
layout:

==========  ==========================  ==========================
Corner      After tree                  Final
==========  ==========================  ==========================
SS          44.2 ps                     45.5 ps (48.9 in 1.1)
TT          31.4 ps                     31.6 ps (40.6 in 1.1)
FF          31.1 ps                     31.7 ps (37.4 in 1.1)
==========  ==========================  ==========================

The worst pin at SS is the clock pin of ``u_source``'s SRAM, at TT and FF a
register of ``u_residual``. No clock leaf buffer came from the ECO, and no
pin is over 54 ps at any corner.

Own checks
----------

In the make target, on the final database, every own check passed:
``check-final`` (every floorplan, lane, SLVT, scan and port item; outline
exact, 46.3% utilization from synthesis beside the 52% the outline was
derived from, 49.6% placed), ``clock-slew`` and ``clock-slew-final``,
``hold-census``, ``bench-figures`` (interval 1,024, latency 1,188 from
acceptance and 1,190 from offer, state loop 4, state recurrence 4),
``recurrence-runs`` (every bench run, state recurrence 4), ``scan-sim``
(all 17 chains of the final netlist in their new order shifted, 200 cycles
beyond the longest), ``reset-sim`` (every control output known for 64
cycles after reset), ``check-views`` (57 checks, 0 failed) and
``compare-liberty`` (every figure within 10 ps; largest +4.80 ps at SS on
``in_valid`` max and +5.11 ps at FF on ``out_ready`` min). The release run
ended at 05:33 UTC with status 0, 11,208 s after its start.

Layout
------

``flow/scripts/layout_picture.py`` on release-4's final database:

.. image:: release_4.png

Legend: blue ``u_lane0``, green ``u_lane1``, orange ``u_row_dct``, purple
``u_col_dct``, cyan ``u_residual`` and ``u_input``, yellow ``u_ranking``,
``u_regs`` and ``u_control``, mid grey other cells (clock tree, repair and
hold buffers; taps left out), dark grey the SRAM macros, red outlines the
lane regions, black the pins, light grey the free rows. The picture draws
cells and macros, not wires. The cells cover less of the frozen L than
release 1.1's, and the lane regions, sized from the groups' cells, are
smaller (2,503 um2 each against 3,364 and 3,367).
