Release run
===========

Run release-1 is ``make signoff`` from a fresh clone of commit d8ce4d4 with
an empty ``build/`` (a new folder under ``/var/cache``), started at 00:59
UTC: the RTL of commit 1ed5763 through the whole flow, the ECO, fill, the
GDS, the hand-off views, the sign-off command and the own checks, each
OpenROAD stage with 8 threads, detailed routing and the ECO's routing with
12. Before the sign-off step the clone's checkout moved to commit 71509f7,
which changes only ``signoff/pending`` (the four rows that run eco-3 had left
with nothing failing under them); no flow input differs between the two
commits, and make rebuilt nothing for it.

The target ran with ``SIGNOFF_FLAGS="--release --record"``, and the sign-off
command refused the pair (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so it judged nothing in
that step, and ``compare-liberty``, which reads sign-off's extraction, failed
for want of it. The sign-off command was then run on its own in the same
build as ``signoff run signoff/rdo_ranker.toml --release -j 8``, and
``make compare-liberty`` after it. The Makefile's comment now says that the
two flags do not go together.

Reproduction
------------

Synthesis gave the same netlist as run route-3, byte for byte. The database
after global routing matched route-3's in every cell's master, place,
orientation and status and every net's type and rule, and so did the ECO's
routed database against run eco-3's (wire shapes were not compared). The
ECO's log equalled eco-3's line for line outside times and memory: 1 clock
leaf buffer, 121 and 8 hold buffers, 249 nets routed again; its routing
stopped on ``DRT-1231`` at ``u_coef_a.head_data[98]/SE`` in the first
attempt and routed clean in the second, as in eco-3.

Stage times
-----------

==============  ========  ==================================================
Stage           Seconds   Result
==============  ========  ==================================================
synth           95        the netlist of route-3
floorplan to    298       floorplan 10, macros 6, pins 5, power grid 17,
place_detail              global placement 87, detailed placement 169
scan_stitch     9         16 core chains and one register chain
cts             106
cts_repair      408
global_route    772
detail_route    3,778     0 violations
route_fill      39
eco_spef        366       sign-off's extraction at SS, TT and FF
eco             232       as eco-3
eco_route       2,377     two attempts, as eco-3
final           43
views           551       LEF 12, SPEF 46, Liberty SS 201 and FF 211 (one
                          corner a session), netlist 5, SDC 73, pins 3
==============  ========  ==================================================

From the start of synthesis to the end of the own checks the target took
2 hours 40 minutes.

Own checks
----------

In the make target, on the final database: ``check-final`` (outline, notch,
utilization 55.8% with 143,157 cells, lane boxes 3,364 and 3,367 um2, 37
SLVT cells, 17,016 scan flops, every port buffered), ``bench-figures``
(interval 1,024, latency 1,188 from acceptance and 1,190 from offer, state
loop 4), ``scan-sim`` on all 17 chains of the final netlist, ``reset-sim``
(every control output known for 64 cycles after reset) and
``check-views`` (LEF, Liberty at SS and FF, late and min, SPEF, netlists, SDC,
pins and checksums of the final database) passed.

.. image:: release_1.png

Legend: blue ``u_lane0``, green ``u_lane1``, orange ``u_row_dct``, purple
``u_col_dct``, cyan ``u_residual`` and ``u_input``, yellow ``u_ranking``,
``u_regs`` and ``u_control``, light grey other cells (clock tree, repair and
hold buffers), dark grey the SRAM macros, red outlines the lane regions, black
the pins.

Sign-off
--------

``signoff run signoff/rdo_ranker.toml --release -j 8`` ended with
``SIGNOFF PASS rdo_ranker: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 1,654 s. Its figures equal run eco-3's:

====================  ==========  ==========  ==========
Slack (ns)            SS          TT          FF
====================  ==========  ==========  ==========
Setup, func           +0.0234     +0.2994     +0.3580
Hold, func            +0.0173     +0.0141     +0.0059
Setup, shift          +0.9049     +0.9892     +1.0336
Hold, shift           +0.0173     +0.0141     +0.0059
====================  ==========  ==========  ==========

* Clocks: clock-pin slew at TT 59.2 ps at worst (60 ps allowed), port skew
  38.5 ps at SS for ``clk_core`` (58.8 ps allowed).
* Electrical: worst slew 283 ps at SS (320 ps allowed), worst load 16.2 fF
  (23.0 fF allowed), every port buffered.
* rtl: every output and 16,859 of 17,058 registers' next states proved equal
  to the RTL, the other 199 compare points resting on 20,000 random cycles.
* DRC: 0 judged violations (the deck ran on 116 of the die's 576 windows;
  70,448 markers in 17 stock rules are not judged), routing 0 router
  violations, LVS (no device extraction in this kit; metal and vias traced
  to the cells' pins, SRAMs as black boxes).
* IR drop 1.32% on VDD and 0.79% on VSS; power 60.3 mW on the bench
  workload at 850 MHz, SRAMs from the specification's estimates.
* Equiv, crossings, structure, gatesim (24 of 24), bench (16 of 16),
  coverage, mutants (4 control survivors, within the bars), goals and record
  passed.

The layout holds 124,918 synthesized and 136,956 placed cells (143,157 with
taps), 0.805 m of wire and 6,903 hold buffers.

Liberty views
-------------

``make compare-liberty`` ran after the release sign-off in the same build.
It found the views, the final netlist and sign-off's extraction to be of one
layout, and timed twelve ports' arcs (24 figures a corner) in the views
against the flat block, as in ``runs/liberty_compare.rst``:

=================  =========================  ==========================
Corner             Largest difference         Flat block
=================  =========================  ==========================
SS                 -4.39 ps, ``out_valid``    setup +23.36 ps, hold
                   max                        +15.86 ps
FF                 +3.21 ps, ``reg_req`` max  setup +357.56 ps, hold
                                              +5.89 ps
=================  =========================  ==========================

Every figure was within the check's 10 ps. Clock arrival at the registers:
``clk_core`` 371.90 to 466.82 ps (mean 413.30 ps) at SS and 232.52 to
307.51 ps (mean 259.32 ps) at FF over 16,917 registers; ``clk_reg`` 148.56
to 211.48 ps (mean 175.04 ps) at SS and 95.64 to 149.07 ps (mean 116.42 ps)
at FF over 99 registers. The flat hold slack at SS (+15.86 ps) differs from
sign-off's (+17.27 ps); the other three slacks equal sign-off's. The cause of
that difference was not looked into; the compared port figures do not use
the slack.

CI (``.ci/run`` with an empty ``HOME``) passed its 13 steps in 663 s on a
fresh clone of commit faf95f7.

Record
------

After ``compare-liberty``, ``signoff run signoff/rdo_ranker.toml --record -j 8``
on the same build wrote the run's 17 main figures to ``runs/signoff.csv``
(SIGNOFF PASS, 28 checks passed, record not applicable in a recording run).
The figures are those of the release sign-off.

