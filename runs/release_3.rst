Release run 1.1, second build
=============================

Run release-3 is ``make signoff SIGNOFF_FLAGS=--release ROUTE_THREADS=12``
from a fresh clone of commit 94c73eb with an empty ``build/`` (a new folder
under ``/var/cache``), started at 16:11 UTC. Commit 94c73eb differs from
release-2's commit a826d5d in no flow input but ``flow/scripts/eco_access.tcl``,
the ECO's pin-access rule at the router's own definition
(``runs/eco_route.rst``); the other files that differ are comments,
documents, records, the two own-check scripts fixed after release-2
(commits dbdfe32 and a93cddb) and ``runs/signoff.csv``. Each OpenROAD stage
ran with 8 threads, detailed routing and the ECO's routing with 12.

Up to the ECO's placed database it repeated release-2 exactly: the logs of
the tree repair and the global routes equal release-2's line for line but
run times, and ``5_3_eco_placed.odb`` is byte for byte release-2's.

Stage times
-----------

==============  ========  ==================================================
Stage           Seconds   Result
==============  ========  ==================================================
synth           82        124,918 cells, the netlist of release 1.0
floorplan to    249       floorplan 9, macros 6, pins 5, power grid 15,
place_detail              global placement 52, detailed placement 162
scan_stitch     7         16 core chains and one register chain
cts             88        as release-2
cts_repair      342       1,560 hold cells, 10 from the resizer
global_route    714       1,958 hold cells, no overflow
detail_route    3,849     0 violations
route_fill      44
eco             240       329 hold cells, no clock leaf or port buffer
eco_route       1,692     one attempt (below)
final           41
==============  ========  ==================================================

The views took 572 s, and the sign-off step started at about 18:30 UTC and
took 1,291 s.

ECO
---

The ECO is release-2's (the same database): setup +27.72 ps and hold
-11.05 ps on sign-off's extraction of the routed layout, 311, 17 and 1 hold
cells in three rounds at a 6 ps margin, no clock leaf buffer and no port
buffer, 640 nets routed again. Its routing:

=========  =====================================================================
Attempt    Result
=========  =====================================================================
1          2,776 nets lost their kept wires to the pin-access rule (29 clock
           nets kept theirs); 9,523, 798, 326, 12, 5, 5 and 0 violations;
           routed clean, 1,692 s for the stage
=========  =====================================================================

The same as run eco-a2 (``runs/eco_route.rst``), iteration for iteration.
Release-2 needed two attempts and 3,348 s.

Sign-off
--------

The target's ``signoff run signoff/rdo_ranker.toml --release`` ended with
``SIGNOFF PASS rdo_ranker: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, its record (release-2's figures in
``runs/signoff.csv``) included: 19 of 19 record items within their bars.

====================  ==========  ==========  ==========
Slack (ns)            SS          TT          FF
====================  ==========  ==========  ==========
Setup, func           +0.0289     +0.3019     +0.3612
Hold, func            +0.0144     +0.0112     +0.0029
Setup, shift          +0.9147     +0.9926     +1.0361
Hold, shift           +0.0144     +0.0112     +0.0029
====================  ==========  ==========  ==========

The worst setup path at SS is the ranking unit's output select, as in
release-1 and release-2::

    Startpoint: u_ranking.select[6]  Endpoint: u_ranking.out_data_n[31]
      1.5440 ^ u_ranking.out_data_n[31]/CLK (SDFHx1_ASAP7_75t_L)
     -0.0350    clock uncertainty
      0.0067    clock reconvergence pessimism
     -0.0268    library setup time
      1.4890    data required time
     -1.4601    data arrival time
      0.0289    slack (MET)

The worst hold path at FF is release-2's: a state-file flop of lane 0 on its
pair's gated clock into the ungated loop register that takes its cost, with
no hold cell on it::

    Startpoint: u_lane0.u_state_file.g_pair[0].held_n[141]
    Endpoint:   u_lane0.loop_cost_n[93]
      0.2230 ^ held_n[141]/CLK    (clkbuf_leaf_9_u_lane0.u_state_file.g_pair[0].pair_clk)
      0.2870 ^ loop_cost_n[93]/D  data arrival time
      0.2847 ^ loop_cost_n[93]/CLK (clkbuf_leaf_371_clk_core_regs)
      0.0080   clock uncertainty
     -0.0038   clock reconvergence pessimism
     -0.0048   library hold time
      0.2841   data required time
      0.0029   slack (MET)

``signoff run signoff/rdo_ranker.toml --record -j 6`` on the same build (its
own ``--out``, in the clone at 94c73eb) then gave ``SIGNOFF PASS``, 28
passed, and wrote release-3's figures to ``runs/signoff.csv``: against
release-2's, hold slack 3.017 to 2.930 ps, setup slack 29.033 to 28.886 ps,
power 59.6946 to 59.6942 mW and wire 768,322 to 768,300 um; the other
figures are equal. With the clone's checkout moved to commit 0863ad7, which
takes in that file and the records and changes no flow input, ``signoff run
signoff/rdo_ranker.toml --release -j 8`` on the same build gave ``SIGNOFF
PASS rdo_ranker: 29 passed`` again. On a fresh clone of 94c73eb, ``.ci/run`` with an empty
``HOME`` passed its 16 steps in 661 s.

Other figures from the same run: clock-pin slew at TT 40.6 ps at worst on
``u_lane1.u_state_file.g_pair[2].held_n[93]/CLK`` (60 ps allowed); port skew
36.4 ps at SS; IR drop 1.32% on VDD; power 59.7 mW on the bench workload at
850 MHz (0.30 mW of it in the 3,857 hold cells; SRAMs from the
specification's estimates); 0 judged DRC violations (70,024 markers in stock
rules not judged), 0 router violations; 0.768 m of wire and 1,290,385 vias;
124,918 synthesized and 133,874 placed cells (140,075 with taps).

Hold cells and clock pins
-------------------------

The hold cells are release-2's, cell for cell: 1,570 after the tree (1,560
from the hold fix, 10 from the resizer), 1,958 on the global routes and 329
in the ECO, 3,857 in all (2.9% of the placed cells). ``make hold-census`` on the final layout with
sign-off's extraction at FF:

========================  ===================  ===================
Class                     release-1            release-3
========================  ===================  ===================
Scan hop between leaves   2,678 (1,372 ends)   782 (579 ends)
Scan input from a port    71                   34
Functional                4,160 (2,677 ends)   3,032 (2,293 ends)
Other pins (resizer)      19                   9
All                       6,928                3,857
Resizer, after the tree   25                   10
Hold fix, after the tree  3,472                1,560
On the global routes      3,302                1,958
In the ECO                129                  329
========================  ===================  ===================

The median launch-to-capture skew of the endpoints with hold cells is
8.9 ps on scan hops (48.2 ps at most) and 4.4 ps on functional paths (50.2
ps at most), against 8.8 and 4.5 ps in release-2: the same cells, on
slightly different extracted wires after the ECO's routing. Release-1's
figures are its own census (``runs/hold_clock.rst``). The hold cells draw
0.30 mW of the bench workload's power (0.63 mW in release-1).

Clock-pin slew over the 17,022 register and SRAM clock pins, ``make
clock-slew`` after the tree and ``make clock-slew-final`` on the final
layout:

==========  =============  =============
Corner      After tree     Final
==========  =============  =============
SS          45.3 ps        48.9 ps
TT          35.7 ps        40.6 ps
FF          33.8 ps        37.4 ps
==========  =============  =============

The worst final pin at every corner is
``u_lane1.u_state_file.g_pair[2].held_n[93]/CLK``. No clock leaf buffer came
from the ECO.

Own checks
----------

In the make target, on the final database, every own check passed:
``check-final`` (every floorplan, lane, SLVT, scan and port item),
``clock-slew`` and ``clock-slew-final``, ``hold-census``, ``bench-figures``
(interval 1,024, latency 1,188 from acceptance and 1,190 from offer, state
loop 4, state recurrence 4), ``recurrence-runs`` (all 12 bench runs, state
recurrence 4), ``scan-sim`` (all 17 chains of the final netlist shifted, 200
cycles beyond the longest), ``reset-sim`` (every control output known for
64 cycles after reset), ``check-views`` (57 checks) and ``compare-liberty``
(every figure within 10 ps; largest -4.36 ps at SS on ``out_data[0]`` max
and +3.06 ps at FF on ``reg_req`` max). The release run ended at 19:18 UTC
with status 0, 11,227 s after its start.

Layout
------

``flow/scripts/layout_picture.py`` on release-3's final database gives a
picture byte for byte equal to release-2's (``release_2.png``): it draws cells
and macros, not wires, and the cells and their places are the same.

.. image:: release_2.png

Legend: blue ``u_lane0``, green ``u_lane1``, orange ``u_row_dct``, purple
``u_col_dct``, cyan ``u_residual`` and ``u_input``, yellow ``u_ranking``,
``u_regs`` and ``u_control``, light grey other cells (clock tree, repair and
hold cells), dark grey the SRAM macros, red outlines the lane regions, black
the pins.
