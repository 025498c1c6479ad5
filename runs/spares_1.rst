Spare cells and the metal-only ECO (trials sp-1, ps-1, sp-2, eco31-1)
=====================================================================

Release 3.1 puts spare groups into release 3.0's layout and makes
``STOP_ON_ERROR`` as a metal-only ECO on them. Four trials decided the flow
before the release run. sp-1 and ps-1 ran from release 3.0's databases
through the tree, each with one change; sp-2 built the base with both from
a fresh clone to the final layout, and eco31-1 ran the ECO's stages on
sp-2's final database. Both layouts were then judged by ``signoff run``
without ``--release`` or ``--record``, in a clone outside the project's
folder, so the lock item had nothing to compare.

=========  ===============================================================  =============================  =======
Trial      Change                                                           From                           Commit
=========  ===============================================================  =============================  =======
sp-1       spare groups after global placement, the floorplan check's       release 3.0's global           (a)
           spare items                                                      placement, 4 threads
ps-1       scan chains start and end on flops of ordinary leaves            release 3.0's scan stitching   82415e9
sp-2       both, the whole base                                             synthesis, fresh clone,        7c694e8
                                                                            8 routing threads
eco31-1    the ECO's stages, then sign-off of the base and the ECO          sp-2's final database          9cc9771
=========  ===============================================================  =============================  =======

(a) The working tree that led to commit 7c694e8, with 4 OpenROAD threads.

sp-1 and ps-1
-------------

sp-1 placed 42 groups (714 cells, 82.7 um2): 26 on the 30 um grid and 16 on
the dense one, nine of them over the register unit. Nineteen lattice nodes
had no legal place within 7.5 um. The first version tied SI to the group's
dont_touch tie net and left the spares to ``global_connect``; the stitching
could not take SI off that net (ODB-0372), and ``global_connect`` skips
dont_touch cells (ODB-0383, 630 warnings). SI now stays open until the
stitching connects it, and the script connects the spares' supplies itself.
All 84 spare flops came out as sinks of leaves of their own clock and on
chains, the nine ``clk_reg`` ones in chain 16.

ps-1 moved the chain ends off the 954 flops behind ``clk_delay`` buffers.
On the placement estimate at SS, the farthest end from the mean arrival went
from ``step_product_n[5]`` at +80.8 ps (sign-off read 49.6 ps there in
release-7) to a column-storage flop at +70.2 ps that the rule does not
touch; hops over 40 um went from 35 to 37.

sp-2: the base
--------------

The base took 9,245 s from synthesis to the final layout, its sign-off
extraction and the floorplan check, at 8 routing threads (detailed routing
5,146 s with 0 violations, the timing ECO's routing one attempt of 1,850 s).
Sign-off passed: ``SIGNOFF PASS rdo_ranker: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults``, the record item included.

=======================================  ==========================  ==========================
Figure                                   Release 3.0 (release-7)     sp-2
=======================================  ==========================  ==========================
Setup, func, SS / TT / FF                +32.1 / +207.4 / +267.3 ps  +29.3 / +218.1 / +274.9 ps
Setup, shift, SS / TT / FF               +827.2 / +906.5 / +949.3    +839.2 / +915.1 / +955.0
Hold, both modes, SS / TT / FF           +20.1 / +11.3 / +3.5 ps     +21.1 / +11.8 / +4.0 ps
Port skew, ``clk_core``, SS              49.6 ps (at most 54.1)      38.0 ps
Clock pin slew, final, SS / TT / FF      44.3 / 35.1 / 32.5 ps       45.1 / 37.2 / 34.2 ps
Placed cells without taps                109,067                     109,726 (714 spares)
Hold cells                               3,258 (2.99%)               3,150 (2.87%)
SLVT cells                               1,164 (1.07%)               1,126 (1.03%)
Cell area, wire                          16,145 um2, 0.631 m         16,230 um2, 0.633 m
Power at 925 MHz (leakage at TT)         60.44 mW (0.94 mW)          60.72 mW (0.94 mW)
Leakage at SS / TT / FF (period timing)  2.153 / 0.916 / 0.851 mW    2.158 / 0.916 / 0.851 mW
Clock power                              not recorded                8.84 mW
IR drop, VDD / VSS                       1.36% / 0.83%               1.36% / 0.83%
Hold at FF into the ACS registers        +13.2 / +10.3 ps            +13.3 / +7.9 ps
=======================================  ==========================  ==========================

The worst setup path is again lane 0's S2 adder into an ACS register
(``u_lane0.loop_class[11]`` to ``u_lane0.u_acs1.even_total_n[12]``), and the
worst hold path release 2.0's column-transform path into column storage. The
port skew's farthest register is now a column-storage flop of
``u_col_dct`` on a gated branch, 38.0 ps from the mean. The hold at TT
(+11.8 ps) is a scan hop out of a spare flop, ``spare_25_flop_0/QN`` into
lane 1's rate table. Lane 1's ACS registers have +7.9 ps of hold at FF
against +10.3 ps in release-7, with no SLVT cell on the 78 paths under
+15 ps (hold census).

eco31-1: the ECO
----------------

The mapping stage found every net by function, chose group 11 (at
(88.1, 46.0), beside ``u_regs.u_file``) with the least new wire, and proved
the three changed register inputs by exhaustive simulation::

   ECO spares: group 11, 9 spares, 18 nets changed, in 114 s

Timing before the edit is sign-off's extraction of sp-2; the estimate after
adds the change on the placement estimate:

============================  ==================  ==================
Pin                           Setup at SS (ps)    Hold at FF (ps)
============================  ==================  ==================
``hold_reg/D``                +595.8 to +566.5    +45.5 to +35.7
``read_data[1]/D``            +536.2 to +505.8    +11.1 to +25.4
``spare_11_flop_0/D``         +571.9              +43.1
============================  ==================  ==================

No path fell under the 5 ps hold margin, so no spare buffer was used. Of the
18 changed nets, 8 are new, 6 existing nets gain a branch (``write_commit``,
``control_hit``, the write data bit, the core reset ``_72364_``,
``frame_error`` and the spare flop's scan net ``scan_chain_net_17``), two
lose a load and were routed again whole, and two are the group's tie nets.
In the base every one of them lies on M1 to M4, so M6 could be held. The
routing stage made 152 new wire segments on M1 to M5 with 0 violations in
102 s, and the splice 61 s; the ECO's stages took 410 s from the patched
copy's synthesis to the GDS.

Sign-off of the ECO's layout gave ``SIGNOFF FAIL rdo_ranker_eco (not signed
off): 28 passed; failed: record``. The record item compares with
``runs/signoff.csv``'s ``rdo_ranker_eco`` rows, which are release 2.1's
ECO at 1,176 ps, so ``period_ns``, ``power_mw`` and ``excepted_endpoints``
were off; the release run renews those rows. Every other check passed:

* ``frozen`` 13 of 13: ``base_layers``, ``clock_tree``, ``pins``,
  ``pin_order`` and ``outline`` with 0 changes, 0 changes on M6 to M9 and
  V5 to V8; cells added, removed, resized and moved 0; ``nets_rerouted``
  18, against the goal of at most 36;
* ``equiv``: 17,106 of 17,106 registers' next states proved equal to the
  patched synthesis, the renamed spare flop among them; ``rtl``: all but
  198 of 52,126 compare points proved, the rest on the random runs, as in
  release 3.0;
* timing as the base's, to the picosecond: setup +29.3 ps at SS and hold
  +4.0 ps at FF, port skew 38.0 ps;
* the patched bench, gatesim on the ECO's netlist, coverage and mutants (30
  of 30 and 16 of 20), routing with 0 violations, DRC and LVS, IR drop
  1.36% and power 60.72 mW.

``make eco-route-bad`` failed each bad case for its reason: the net missing
from the change list, the new wiring on M6 and V5, and the net cut open.

.. image:: spares_1.png

The picture is eco31-1's final layout, coloured as the README's; the spare
groups are pink.

Own checks
----------

Every own check of the base passed on sp-2 (``make own-checks``):
``check-final`` (spares 42 groups, farthest register from a group 14.4 um in
the register unit), both clock-slew checks (37.2 ps at TT on the final
layout), ``hold-census`` (3,150 hold cells, no SLVT cell on the ACS paths
under +15 ps), ``bench-figures`` (1,024, 1,188 and 1,190 cycles),
``recurrence-runs`` (12 runs, 4 cycles), ``scan-sim`` on the final netlist
(17 chains), ``reset-sim``, ``check-views``, ``compare-liberty`` (within
+5.52 ps at SS and +6.13 ps at FF) and ``lef-pins`` (all 354 pins equal
release 2.0's). The leakage row is ``make period-timing`` on sp-2's final
layout and sign-off's extraction of it.

Not run or left open
--------------------

* The release run's ``make signoff`` and ``--release`` were not run: they
  are the release's, and they renew the ``rdo_ranker_eco`` rows of
  ``runs/signoff.csv``.

Every own check of the ECO passed on eco31-1 (``make eco-own-checks``):
``eco-check-final``, ``eco-clock-slew-final`` (37.2 ps at TT),
``eco-hold-census`` (the base's 3,150 hold cells, none added),
``eco-scan-sim`` (17 chains of the ECO's final netlist, the used spare flop
on chain 4 as the base stitched it), ``eco-reset-sim`` and ``eco-bench`` on the
patched copy (12 recurrence runs, 4 cycles), ``eco-check-views``,
``eco-compare-liberty`` (within +5.52 ps at SS and +6.13 ps at FF) and
``eco-lef-pins`` (all 354 pins equal release 2.0's).
