Release run 2.1
===============

Run release-6 is ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=12``
from a fresh clone of commit 3be7ad1 with an empty ``build/`` (a new folder
under ``/var/cache``), started at 17:47 UTC. The target built release 2.0's
layout from the RTL, ran release 2.0's sign-off and own checks, built
release 2.1's ECO on that layout (``eco/eco.mk``), and ran the ECO's
sign-off and own checks. Each OpenROAD stage ran with 8 threads, detailed
routing and the ECO's routing with 12. Both sign-off steps renewed
``runs/signoff.csv`` (``--record``): release 2.0's rows came out unchanged,
and the ECO's configuration gained its 17 rows. The file was committed
(commit ced5a38, which changes no flow input), the clone's checkout moved to
that commit, and ``signoff run --release`` ran on the same build for both
configurations.

Release 2.0, built again
------------------------

Every stage of release 2.0's flow repeated run release-5: the same hold
fixes at every stage, the same ECO (setup +43.86 ps and hold -7.12 ps on
sign-off's extraction before it, 256 hold cells, 460 nets routed again in
one attempt, 5,287 nets freed by the access rule), and sign-off's 100 figures equal to release-5's but the RTL
simulation's run time. The stages took less time than in release-5
(detailed routing 3,226 s against 4,510 s) on the same thread counts;
"placement" is floorplan, macros, pins, power grid, global and detailed
placement together:

==============  =========  =========
Stage           release-5  release-6
==============  =========  =========
synth           85         52
placement       276        174
scan_stitch     10         6
cts             122        81
cts_repair      362        235
global_route    846        640
detail_route    4,510      3,226
route_fill      47         31
eco             252        192
eco_route       1,877      1,333
final           48         32
==============  =========  =========

Release 2.0's sign-off inside the target, on this build: ``SIGNOFF PASS
rdo_ranker: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. Its own checks passed as in release-5 (``check-final``,
``clock-slew``, ``clock-slew-final``, ``hold-census``, ``bench-figures``,
``recurrence-runs``, ``scan-sim``, ``reset-sim``, ``check-views``,
``compare-liberty``: -4.79 ps at SS, +5.11 ps at FF).

The ECO
-------

The ECO's stages repeated trial eco21-1 (``runs/eco_1.rst``): the same patch
description (only its file paths differ), the same logic stage, the same
net lists in both routing stages and the same timing ECO.

==================  ========  ==================================================
ECO stage           Seconds   Result
==================  ========  ==================================================
source, synth,      (short)   99,362 cells in sign-off's count; 238 gates to
patch                         copy, 254 new nets, 142 released nets reused
logic               60        254 cells added, 106 removed, 440 nets changed,
                              0 of 114,256 start cells moved; chain 4 from
                              ``recip[0]`` to ``step[3]``, 1,074 flops
logic_route         1,338     735 nets (440 changed, 295 freed by the access
                              rule near the ECO's cells), one attempt, 0
                              router violations
route_fill          31
timing              192       on sign-off's extraction: setup +41.86 ps, hold
                              -13.21 ps at 4 endpoints; 4 hold cells and 6
                              scan-enable buffers (fanout 28 against 24),
                              no cell sized; hold +2.26 ps after
timing_route        1,265     109 nets (19 changed, 90 freed by the access
                              rule), one attempt, routed clean
final               32
==================  ========  ==================================================

Sign-off
--------

The target's ``signoff run signoff/rdo_ranker_eco.toml --record`` ended with
``SIGNOFF PASS rdo_ranker_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` and wrote the ECO's 17 figures to
``runs/signoff.csv``. ``frozen`` passed all 11 items against release 2.0's
final database (ports, pins, pin order, outline, placement, clock tree, M8,
M9, V7 and V8 unchanged but the 106 removed cells and 16 new flops that the
configuration excepts, and no exception that matches no change), and the
goals passed: 0 cells moved, 264 added (at most 320), 106 removed (at most
106), 771 nets routed again (at most 1,000).

With the clone's checkout moved to commit ced5a38, ``signoff run
signoff/rdo_ranker.toml --release`` gave ``SIGNOFF PASS rdo_ranker: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` and ``signoff
run signoff/rdo_ranker_eco.toml --release`` gave ``SIGNOFF PASS rdo_ranker_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, each with its record included (19 of 19 record
items within their bars). The two ran side by side with 6 threads each, in
about 28 and 30 minutes, beside the end of the target's own checks.

====================  ===========================  ===========================
Slack (ns)            Release 2.0 SS / TT / FF     Release 2.1 SS / TT / FF
====================  ===========================  ===========================
Setup, func           +0.0419 / +0.3072 / +0.3623  +0.0419 / +0.3069 / +0.3611
Hold, func            +0.0075 / +0.0106 / +0.0028  +0.0075 / +0.0111 / +0.0023
Setup, shift          +0.9479 / +1.0197 / +1.0576  +0.9470 / +1.0192 / +1.0572
Hold, shift           +0.0075 / +0.0106 / +0.0028  +0.0075 / +0.0111 / +0.0023
====================  ===========================  ===========================

The worst setup path at SS is release 2.0's own, lane 1's quantizer step
product (``runs/release_5.rst``). The worst hold path at FF is release 2.0's
own as well, ``u_col_dct.u_dct.out_data[27]`` into a column-storage
register, 0.6 ps lower than in release 2.0: it lies in the channel where
the new cells went, and its nets' neighbours were routed again. The ECO
fixes hold to 0 ps outside its own endpoints, so it left this path alone.

==================================  ========================  ========================
Figure                              Release 2.0 (release-5)   Release 2.1 (release-6)
==================================  ========================  ========================
Synthesized cells                   99,223                    99,362
Placed cells                        108,956                   109,114
Placed cells with taps              114,356                   114,514
Cell area                           16,114 um2                16,134 um2
Hold cells                          3,478 (3.19%)             3,482 (3.19%)
Clock-pin slew, SS / TT / FF        49.0 / 41.3 / 38.4 ps     49.0 / 41.3 / 38.4 ps
Port skew at SS, ``clk_core``       45.6 ps                   46.7 ps
Wire                                0.631 m                   0.633 m
Power, bench workload               57.03 mW                  57.06 mW
IR drop, VDD / VSS                  1.30% / 0.79%             1.30% / 0.79%
Timed endpoints                     70,334                    70,398
Cells added / removed / resized     (none)                    264 / 106 / 0
Cells moved, nets routed again      (none)                    0 / 771
==================================  ========================  ========================

Hold cells and clock pins
-------------------------

``make eco-hold-census`` on the ECO's final layout with sign-off's extraction
at FF counts the ECO's 4 hold cells (column ``eco_2_1``): 2 on the scan hops
into and out of the new flops, between clock leaves, and 2 on functional
endpoints. With release 2.0's 3,478 they are 3,482 in 2,841 chains, 3.19% of
109,114 placed cells:

.. code-block:: text

   class                    endpoints  ...  grt   eco  eco_2_1    all
   scan_hop_between_leaves        375       363    54        2    419
   scan_input                      29        36     5        0     41
   functional                    2437      2823   197        2   3022
   Hold buffers in all: 3482 in 2841 chains

``make eco-clock-slew-final`` over the 17,042 register and SRAM clock pins
(16 more than release 2.0) reads 49.0 ps at SS, 41.3 ps at TT and 38.4 ps
at FF at worst, all on release 2.0's worst pin
(``u_lane0.u_state_file.g_pair[0].held_n[103]/CLK``); no pin is over 54 ps.
The new flops hang on five existing ``BUFx8`` leaves
(``clknet_leaf_337``, ``_345`` and ``_346`` with four each, ``_338`` with
three, ``_336`` with one); no clock cell was added.

Own checks
----------

In the make target every own check of the ECO passed: ``eco-check-final``
(every floorplan, lane, SLVT, scan and port item; 55.7% placed, 114,514
cells), ``eco-clock-slew-final``, ``eco-hold-census``, ``eco-scan-sim`` (17
chains of the ECO's netlist, chain 4 at 1,074 flops), ``eco-reset-sim``,
``eco-bench`` (interval 1,024, latency 1,188 from acceptance and 1,190 from
offer, state loop 4, and the state recurrence 4 in the 12 runs of the
patched bench), ``eco-check-views`` (57 checks, 0 failed),
``eco-compare-liberty`` (every figure within 10 ps, at most -4.79 ps at SS
and +5.12 ps at FF) and ``eco-lef`` (the ECO's LEF equals release 2.0's). The
release run ended at 21:14 UTC with status 0, 12,409 s after its start.

Layout
------

``eco/scripts/eco_picture.py`` on release-6's ECO database (the command of
``make eco-picture``) wrote a picture byte for byte equal to trial eco21-1's,
so the record shows that one:

.. image:: eco_1.png

Grey: release 2.0's cells; red: the 16 new flops; blue: the 238 copied
gates; orange: the 4 hold buffers. The new cells sit in the column
transform's channel east of ``u_coef_a``, beside ``u_regs.u_file``.

Not run or not met
------------------

* The hold cells stay at 3.19% of the placed cells, over the project's
  margin of 3%, as in release 2.0 (own row in ``signoff/pending``).
* The six scan-enable buffers come from the logic stage's choice of nets at
  their fanout limit; a choice within the limit was not tried.
* ``eco-check-final`` reads the utilization from synthesis from release
  2.0's area stored in the database, not from the patched netlist's.
