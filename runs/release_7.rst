Release run 3.0
===============

Run release-7 is ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=12``
from a fresh clone of commit 3749220 with an empty ``build/`` (a new folder
under ``/var/cache``), started at 23:40 UTC. Each OpenROAD stage ran with 8
threads, detailed routing and the ECO's routing with 12. The sign-off step
inside the target renewed the ``rdo_ranker`` rows of ``runs/signoff.csv``
(``--record``); the file was committed alone (commit 3ae8ff5), the clone's
checkout moved to that commit, and ``signoff run signoff/rdo_ranker.toml
--release`` ran on the same build.

Release 3.0 builds release 2.1's function (the merged RTL, ``runs/merge_3.rst``)
on release 2.0's outline at 1,081 ps, with the flow of trial g30-3
(``runs/grade_3.rst``): the step product registers clocked three ``BUFx6f``
later, hold cells sized against their SS delay and moved up the short paths
of endpoints without setup room, and SLVT only in setup repair. Up to the
global routes it repeated trial g30-3: every stage's log gives g30-3's
figures.

Stages
------

==============  ========  ==================================================
Stage           Seconds   Result
==============  ========  ==================================================
synth           60        99,362 cells in sign-off's count, release 2.1's
                          patched netlist byte for byte
floorplan to    219       floorplan 8, macros 5, pins 4, power grid 13,
place_detail              global placement 84, detailed placement 108
scan_stitch     7         16 core chains and one register chain
cts             88        896 ACS clock pins behind 77 buffers, 58 step
                          product clock pins behind 3 x 19 buffers
cts_repair      409       -23.9 ps under the flow's constraints
global_route    763       +2.6 ps, hold +2.0 ps, 2,934 hold cells, no
                          overflow
detail_route    3,453     0 violations (21,545, 2,330, 1,402, 26, 6, 5, 5, 0)
route_fill      32
eco             216       324 hold cells, 4 cells to SLVT, no clock leaf or
                          port buffer
eco_route       1,351     one attempt (below)
final           32
views           418       LEF, SPEF, Liberty at SS and FF, netlists, SDC, pins
==============  ========  ==================================================

The ECO ran on sign-off's extraction of the routed, filled layout. Under the
flow's constraints setup stood at +21.70 ps and hold at -3.32 ps there::

    === before the ECO
    worst slack max 21.70
    worst slack min -3.32
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    === after setup sizing
    worst slack max 31.86
    Hold fix: 43 scan inputs short of 6 ps, 287 other endpoints short of 6 ps
    Hold fix: 295 cells at 330 endpoints on 295 nets, numbered from 2934 (BUFx2 295)
    Hold fix: 18 cells at 48 endpoints on 18 nets, numbered from 3229 (BUFx2 18)
    Hold fix: 11 cells at 14 endpoints on 11 nets, numbered from 3247 (BUFx2 11)
    === after the repair, before routing
    worst slack max 31.86
    worst slack min 3.67
    Nets rerouted by the ECO: 640 nets, by main reason hold buffer 622, resized cell 16, pins changed 2
    Kept wires taken off 5259 nets with an end or via on a pin's M2 shape in a grid cell without its access point (348843 pins checked); 36 clock nets of that kind keep theirs
    ECO route attempt routed clean

Every short endpoint had the setup room of the new rule (the cell's SS delay
and 20 ps), so no cell went up a path in the ECO. The routing took one
attempt: 10,829, 889, 367, 12, 2, 2 and 0 violations, 1,351 s, with a peak of
37.0 GB.

Sign-off
--------

``make signoff``'s own sign-off step (with ``--record``)::

    PASS  slack        36 of 36 items passed, 770 s
    PASS  clocks       16 of 16 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  drc          3 of 3 items passed, 2314 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=99362 die_area_um2=50463 core_area_um2=49497 cell_area_um2=16145 wire_length_um=6.3078e+05 power_mw=60.444 period_ns=1.081 setup_slack_ns=0.032118 hold_slack_ns=0.003525 ...
    SIGNOFF PASS rdo_ranker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  =======================  =======================
Figure                        Release 2.1 (1,176 ps)   Release 3.0 (1,081 ps)
============================  =======================  =======================
Setup, func, SS / TT / FF     +41.9 / +306.9 /         +32.1 / +207.4 /
                              +361.1 ps                +267.3 ps
Setup, shift, SS              +947.0 ps                +827.2 ps
Hold, SS / TT / FF            +7.5 / +11.1 / +2.3      +20.1 / +11.3 / +3.5
Port skew, SS (limit)         not recorded (58.8)      49.6 ps (54.1)
Clock-pin slew, SS / TT / FF  49.0 / 41.3 / 38.4 ps    44.3 / 35.1 / 32.5 ps
Hold cells                    3,482 (3.19%)            3,258 (2.99% of 109,067)
SLVT cells                    520 (0.48%)              1,164 (1.07%)
Synthesized cells             99,362                   99,362
Placed cells                  109,114                  109,067
Cell area                     16,135 um2               16,145 um2
Wire                          0.633 m                  0.631 m
Power, bench workload, TT     57.06 mW (0.93 mW        60.44 mW (0.94 mW
                              leakage)                 leakage)
Static drop, VDD / VSS        1.30% / 0.79%            1.36% / 0.83%
============================  =======================  =======================

The worst setup path at SS is lane 1's S2 adder stage, from
``u_lane1.loop_class[16]`` into ``u_lane1.u_acs3.even_total_n[6]``, +32.1
ps: 885 ps of cells in 20 arcs and 81 ps of wire, with an ``HAxp5`` as its
largest stage (137 ps) (``make period-timing`` on the release build). The
step product multiplier, which held trial g30-0, keeps more than +35 ps.
The worst hold path at FF is release 2.0's known one in the column transform
(+3.5 ps), from ``u_col_dct.u_dct.port_delay[0].stage[8]``. Port skew is
49.6 ps against 54.1 ps: the registers furthest from the mean arrival are
the step product registers at chain ends (``step_product_n[5]`` of lane 0
drives ``scan_out[2]``), three buffers later than the tree.

Vt, leakage and hold at FF
--------------------------

The SLVT cells by unit (``make check-final``, ``slvt_units``) against the
specification's allowance:

=====================  ==========  =========
Unit                   Allowance   SLVT
=====================  ==========  =========
Lane 0 front end       7,000       292
Lane 1 front end       7,000       353
Lane 0 rest            1,500       50
Lane 1 rest            1,500       32
Lane 1 group (ACS)     1,000       1
Ranking                1,000       13
Cells without a unit   3,000       423
Every other unit       0           0
Total                  27,278      1,164
=====================  ==========  =========

Leakage from ``make period-timing`` on the release build (the report_power
engine at each corner, all cells, SRAMs from their typical views): 2.153 mW
at SS, 0.916 mW at TT and 0.851 mW at FF, against release 2.1's 2.121,
0.910 and 0.847 mW; sign-off's power check gives 0.939 mW at TT on the
bench's activity. Hold at FF into the ACS registers is +13.2 ps in lane 0
and +10.3 ps in lane 1 (data inputs; scan inputs +7.4 and +7.2 ps), and the
hold census finds no SLVT cell on the 62 paths into them under +15 ps.

The hold census counts 3,258 hold buffers: 383 on scan hops between leaves,
38 on scan inputs, 2,789 on functional endpoints and 48 others, 2,934 of
them from the global routes and 324 from the ECO.

Own checks
----------

Every own check of ``make signoff`` passed on the final database:

=====================  =========================================================
Check                  Result
=====================  =========================================================
``check-final``        0 failed; utilization 51.9% from synthesis, 55.7% placed;
                       lane boxes 2,503 um2 each; SLVT 1,164 of 109,067 (1.07%)
``clock-slew``         after the tree: 44.3 / 39.6 / 38.4 ps at SS / TT / FF
``clock-slew-final``   44.3 / 35.1 / 32.5 ps, 0 of 17,042 pins over 54 ps
``hold-census``        3,258 hold buffers; ACS hold at FF +13.2 / +10.3 ps, no
                       SLVT cell on their paths under +15 ps
``bench-figures``      interval 1,024, latency 1,188 and 1,190, loop 4
``recurrence-runs``    every bench run with the checker, 4 cycles
``scan-sim``           17 chains of the final netlist, the longest 1,059 flops
``reset-sim``          every control output known for 64 cycles after the reset
``check-views``        57 checks, 0 failed
``compare-liberty``    within -5.20 ps at SS (``out_valid``) and +5.23 ps at FF
                       (``out_ready``)
``lef-pins``           outline and all 354 pins equal release 2.0's
=====================  =========================================================

The whole target took 10,884 s and ended with status 0. CI (``make test``)
passed 19 of 19 steps in 634 s on a fresh clone of commit 3749220 with an
empty ``HOME``, beside the run's first stages.

Release
-------

At commit 3ae8ff5 on the same build, ``signoff run signoff/rdo_ranker.toml
--release -j 4 --out build/signoff_release`` took 2,380 s::

    PASS  slack        36 of 36 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rdo_ranker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the one that the ``--record`` step wrote, and the
``period_ns`` goal (at most 1.081 ns) is among the goals passed.

Not run
-------

No second release run was made. ``make hold-census-bad`` ran on release
2.1's layout, not on this one.
