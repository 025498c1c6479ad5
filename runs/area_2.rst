Routed trial of the arithmetic mapping
======================================

Trial area-v3b (``runs/area_1.rst``) was taken on from its global routes
through detailed routing, the ECO, the final database, the GDS and the
views, with ``make gds views ROUTE_THREADS=12`` in the same copy of the
working tree, 8 threads a stage and 12 for the two routing stages. Its
flow inputs equal commit 999bf18's but for the synthesis and tree-repair
scripts, which differ in comments and in how the mapping is selected (the
netlist is byte for byte that of commit c6c2fc2), the unit table's script
and two make rules that no stage reads. The
sign-off command ran on the result with every check but ``lock`` (the copy
has no lock folder), the three bench checks (the RTL is release 1.1's) and
``record`` (the figures moved). This is not the release run.

The run stopped twice on faults of the flow that the new netlist showed,
and each was fixed and the stage run again:

* The ECO's ``repair_design`` grew ``u_input.pred_wdata[22]`` from
  ``SDFHx1`` to ``SDFHx2``. The ECO locked every cell that existed before
  it, so the grown flop overlapped its neighbour and the legalizer stopped
  (DPL-0033). Commit af0f90e locks only cells whose master is unchanged
  and routes the nets of a resized cell again.
* The SS timing view failed its own checks: first "21730 of 699598 arcs
  took no delay" from the SDF, then 1,393 and 847 endpoint slacks changed
  when the derates became delays. ``write_sdf`` drops the kit's full and
  half adders' arcs from carry to sum, writes one delay for both input
  edges of their non-unate default arcs, and writes a default arc after
  conditional ones, which the reader then lays over them. Commit 999bf18
  writes those cells' delays again from the timing graph, and every one of
  36,138 endpoints kept its slack.

Stages
------

==============  ========  ======================================================
Stage           Seconds   Result
==============  ========  ======================================================
synth           57        99,229 cells
floorplan to    215       frozen outline, 46.3% utilization from synthesis
place_detail
cts             85
cts_repair      256       setup +1.0 ps (flow's), no hold cells
global_route    758       3,161 hold cells, no overflow, setup +5.5 ps
detail_route    3,449     19,731, 1,916, 1,080, 25, 3, 3 and 0 violations
eco             244       setup +35.0 ps and hold -1.4 ps on sign-off's
                          extraction; 132 hold cells, one resize, one buffer
eco_route       1,779     one attempt: 5,118 nets freed by the pin-access
                          rule (34 clock nets kept), 9,889, 813, 302, 3 and 0
                          violations
final           51
==============  ========  ======================================================

Sign-off
--------

``signoff run`` without the checks named above: 23 passed, and ``goals``
failed only for want of the bench's figures (block interval, latency and
the state loop), which the bench check measures. DRC, LVS, routing,
equivalence, the RTL comparison, the gate-level simulations, crossings,
power and IR drop passed.

===============================  ===============  ===============
Figure                           Release 1.1      Area-v3b
                                 (release-3)
===============================  ===============  ===============
Synthesized cells (sign-off)     124,918          99,223
Placed cells (sign-off)          133,874          108,631
Cell area (um2)                  18,632           16,071
Hold cells                       3,857 (2.9%)     3,293 (3.03%)
Setup slack SS / TT / FF (ps)    +28.9 / +301.9   +35.8 / +301.0
                                 / +361.2         / +358.4
Hold slack SS / TT / FF (ps)     +14.4 / +11.2    +15.1 / +11.9
                                 / +2.9           / +1.8
Power on the bench workload      59.7             56.8
(mW)
Leakage (mW)                     not read         0.93
Wire length (m)                  0.768            0.657
IR drop                          1.32%            1.32%
Clock-pin slew SS / TT / FF      48.9 / 40.6      45.5 / 32.8
final (ps)                       / 37.4           / 32.8
SLVT cells                       37               389 (0.4%)
===============================  ===============  ===============

Power includes 23.5 mW in the SRAM macros, from their estimated views.
Clock-pin slew is ``make clock-slew-final``'s (after the tree: 44.2, 31.4
and 31.1 ps, no leaf buffer in the ECO).

The own checks run on the trial: ``check-final`` (every floorplan and
scan item, lane boxes 2,503 um2 each), ``clock-slew``,
``clock-slew-final``, ``hold-census``, ``scan-sim`` (17 chains),
``reset-sim``, ``check-views`` (57 checks) and ``compare-liberty`` (every
figure within 10 ps; pointed at this run's extraction) passed.
``bench-figures`` and ``recurrence-runs``, which simulate the RTL, were not
run.

Hold cells
----------

Hold took 3,293 cells, 3.03% of the 108,631 placed cells, against the
target of at most 3%: 34 cells too many. Release 1.1 had 3,857, 2.9% of
133,874, so the count fell by 564 while the design fell by a fifth. The
census of the final layout at FF with sign-off's extraction:

========================  =========  ============  =======  ====  =====
Class                     Endpoints  Median skew   Global   ECO   All
                                     (ps)          routes
========================  =========  ============  =======  ====  =====
Scan hop between leaves   601        3.7           643      60    703
Scan input from a port    18         16.8          27             27
Functional                2,063      7.1           2,491    72    2,563
All                       2,682                    3,161    132   3,293
========================  =========  ============  =======  ====  =====

Endpoints count chains: a chain shared by the endpoints of one net counts
once, with its first endpoint. The first census of this layout ran with the
script of before commit a7acaff and gave 3,295, two cells counted twice.

The scan hops between leaves hold a fifth of the cells at a median skew of
3.7 ps. The chains are ordered along the tree's leaves but not by the
leaves' clock arrival. Of the 601 short hops, 423 run westward and 178
eastward, so no fixed direction of the serpentine would clear them; an order
that lets each hop between leaves run from the later leaf to the earlier
one, by the arrivals that the tree gives, is the next place to look.

.. image:: area_2.png

Legend: blue ``u_lane0``, green ``u_lane1``, orange ``u_row_dct``, purple
``u_col_dct``, cyan ``u_residual`` and ``u_input``, yellow ``u_ranking``,
``u_regs`` and ``u_control``, light grey other cells (clock tree, repair and
hold cells), dark grey the SRAM macros, red outlines the lane regions, black
the pins. The cells cover less of the frozen L than release 1.1's did, and
the lane regions, sized from the groups' cells, are smaller.
