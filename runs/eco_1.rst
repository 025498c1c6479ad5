ECO trial eco21-1: DISCARDS on release 2.0's layout
=====================================================

Trial eco21-1 ran release 2.1's ECO stages (``make eco-gds``, then
``make eco-views`` and the ECO's own checks) on run release-5's build of
release 2.0, kept under ``/var/cache``, with the ECO's files as committed in
the commit that adds this record. Release 2.0's final database, netlist and
chain report were read in place and not written. ``signoff run
signoff/rdo_ranker_eco.toml`` then ran on the trial's build. It is a trial,
not the release run: the build did not start from a clean checkout, and
``runs/signoff.csv`` has no row for the ECO's configuration yet.

.. image:: eco_1.png

The picture shows the ECO's final layout in grey, with its 16 new flops in
red, its 238 copied gates in blue and its 4 hold buffers in orange. The new
cells sit in the column transform's channel east of ``u_coef_a``, where
``u_regs.u_file``'s read multiplexer and flops lie.

The patch
---------

``eco/rtl.patch`` adds 13 lines to ``rtl/register_file_core.sv`` (the count,
its address and its read-multiplexer input). ``eco/tb.patch`` adds 283 lines
to the testbench and changes one, the note printed for each discard, which
the 65,535 short discards of the saturation test would otherwise repeat.
The patched copy synthesizes to 99,362 cells by sign-off's count, 139 more
than release 2.0 and 638 under the ceiling of 100,000.

``eco_cones.py`` found 74 registers and clock-gate enables whose input has no
equal structure in the released netlist. ABC mapped ``register_file_core``
afresh, and one lane-0 quantizer net came out with one cell more. Simulation
and ABC's equivalence check proved 58 of them equal to released nets (16 in
``u_lane0.u_quant_candidates``, 39 in ``u_regs.u_file``, three clock-gate
enables), so they keep their layout. The 16 ``read_data`` bits take new cones,
and the 16 ``discards`` flops are new.

====================================  ======================================
Figure                                Value
====================================  ======================================
Gates copied                          238 (41 ``NAND2x1``, 30 ``OAI21x1``, ...)
New flops                             16 ``SDFHx1``
Released nets reused                  142
Cells removed, left without a load    106 (31 ``NAND2x1``, 23 ``OAI21x1``, ...)
Nets whose pins changed               440
Start cells moved                     0 of 114,256
====================================  ======================================

Each new flop joined the nearest ungated ``clk_core`` leaf with room, at most
four a leaf: ``clknet_leaf_337``, ``_345`` and ``_346`` took four,
``_338`` three and ``_336`` one, each driven by a ``BUFx8`` of 16 flops
before. The flops entered chain 4 between ``u_regs.u_file.recip[0]`` and
``u_regs.u_file.step[3]`` (a hop of 30.3 um through their middle), so chain 4
holds 1,074 flops against 1,058. Each flop's ``SE`` joined the scan-enable
net of its nearest start flop, four a net.

Routing and the timing ECO
--------------------------

Both routing stages routed clean in one attempt, with the access rule only
near their own cells:

=======================  =========  ==============================  =======  ========
Stage                    Nets       Freed by the access rule        Time     Attempts
=======================  =========  ==============================  =======  ========
Logic, changed nets      440        295 (76 blocking, 219 stranded)  1,388 s  1
Timing, changed nets     19         90 (3 blocking, 87 stranded)    1,343 s  1
=======================  =========  ==============================  =======  ========

An earlier logic route with release 2.0's rule over the whole layout took
the wires off 5,111 nets and routed 5,552 in 46 minutes, also clean. That
is why the ECO keeps the rule near its cells.

On sign-off's extraction of the patched layout the timing stage found four
endpoints short of hold, the worst at -13.2 ps (two on the new scan hops and
two functional ones, by the hold census below), and a fanout of 28 against
24 on four scan-enable nets that had taken new flops:

.. code-block:: text

   fanout2434/Y                             24     28     -4 (VIOLATED)
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   Patch endpoints: 166 flops on 10 clock leaves
   Hold fix: 4 cells, numbered from 3478
   worst slack min 2.26

No cell was sized, and no setup path lay within 30 ps. The scan-enable
buffers come from the logic stage's choice of nets, which filled nets that
already held 24 loads; a choice within the fanout limit would save them.

Results
-------

Sign-off's figures for the trial against release-5's:

==================================  ========================  ========================
Figure                              Release 2.0 (release-5)   Release 2.1 (eco21-1)
==================================  ========================  ========================
Setup, func, SS                     +41.9 ps                  +41.9 ps (same path)
Hold, SS / TT / FF                  +7.5 / +10.6 / +2.8 ps    +7.5 / +11.1 / +2.3 ps
Clock-pin slew, SS / TT / FF        49.0 / 41.3 / 38.4 ps     49.0 / 41.3 / 38.4 ps
Synthesized cells                   99,223                    99,362
Placed cells with taps              114,356                   114,514
Cell area                           16,114 um2                16,134 um2
Wire                                0.631 m                   0.633 m
Power, bench workload               57.03 mW                  57.06 mW
IR drop, VDD / VSS                  1.30% / 0.79%             1.30% / 0.79%
Cells added / removed / resized     (none)                    264 / 106 / 0
Cells moved, nets routed again      (none)                    0 / 771
==================================  ========================  ========================

The worst hold at FF is release 2.0's own path, ``u_col_dct.u_dct.out_data[27]``
into a column-storage register, 0.6 ps lower. It lies in the channel where
the new cells went, and its nets' neighbours were routed again. The ECO
fixes hold to 0 ps outside its own paths, so it left this path alone.

The goals of ``signoff/rdo_ranker_eco.toml`` come from these figures: no
start cell moved; at most 320 cells added (the patch's 254 and one for each
D and SI pin of its 33 registers); at most 106 removed (the cells the patch
leaves dead); at most 1,000 nets routed again (its 440 changed nets, two for
each of its 254 cells under the access rule, and 50 for the timing ECO).

Sign-off passed every check but two: ``frozen`` failed on the 106 removed
cells and the 16 new flops, which the configuration did not yet except, and
``record`` had no row. With the exceptions in place (written by
``eco/scripts/frozen_except.py`` from the logic stage's report),
``--only frozen,goals`` passed all 11 frozen items and the four ECO goals.
The own checks passed: ``eco-check-final``, ``eco-clock-slew-final``,
``eco-scan-sim`` (17 chains, chain 4 at 1,074), ``eco-reset-sim``,
``eco-bench`` (1,024 cycles, 1,188 and 1,190 cycles of latency, a state loop
of 4, and 12 recurrence runs), ``eco-check-views`` (57 checks),
``eco-compare-liberty`` (every port within 10 ps, at most -4.79 ps at SS and
+5.12 ps at FF) and ``eco-lef`` (the LEF equals release 2.0's). The hold
census counts the ECO's 4 cells by class:

.. code-block:: text

   class                    endpoints  ...  grt   eco  eco_2_1    all
   scan_hop_between_leaves        375       363    54        2    419
   scan_input                      29        36     5        0     41
   functional                    2437      2823   197        2   3022
   Hold buffers in all: 3482 in 2841 chains

With release 2.0's 3,478 they are 3.19% of 109,114 placed cells, as before.
