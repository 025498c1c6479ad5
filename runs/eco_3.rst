ECO on the third routed pass
============================

Run eco-3 took route-3's routed database (RTL of commit 1ed5763, flow of
commit abccced up to detailed routing; ``runs/route_3.rst``) through the ECO
stages of commit d8ce4d4 (``flow/scripts/eco.tcl`` and
``flow/scripts/eco_route.tcl``), then fill, the final database and the GDS,
and judged the result with one whole ``signoff run signoff/rdo_ranker.toml
-j 8``. The ECO read sign-off's own extraction of route-3's routed layout at
SS, TT and FF (``build/flow/eco_spef``), made for route-3. The ECO ran with
8 threads for timing and 12 for routing.

.. image:: eco_3.png

Legend: blue ``u_lane0``, green ``u_lane1``, orange ``u_row_dct``, purple
``u_col_dct``, cyan ``u_residual`` and ``u_input``, yellow ``u_ranking``,
``u_regs`` and ``u_control``, light grey other cells (clock tree, repair and
hold buffers), dark grey the SRAM macros, red outlines the lane regions, black
the pins.

Stage times
-----------

==============  ========  ==================================================
Stage           Seconds   Result
==============  ========  ==================================================
eco             243       1 clock leaf buffer, 129 hold buffers, 0 port
                          buffers, no slew or capacitance repair; 249 nets
                          lose their wires; non-default rules off 636 nets
eco_route       2,540     attempt 1 (1,227 s) stopped on DRT-1231;
                          attempt 2 (1,308 s) routed clean
final           43        fill, final database, DEF and netlists
==============  ========  ==================================================

Why the ECO's routing had not converged
---------------------------------------

Route-3's ECO (``runs/route_3.rst``) met two faults, both read from its
router report and its log:

* The tree builder gives the tree's root nets a non-default rule (double
  spacing). Read back from the routed database with their wires kept, those
  nets drew 2,088 violations within a third of the router's first pass and
  left 1,709 that no iteration removed: metal spacing between the clock
  gates' output nets (``clknet_0_*entry_clk``, ``*pair_clk``,
  ``*element_clk``, ``*load_clk``) and the M1 and M2 rails. The same wires
  had routed with no violation in detailed routing. The ECO now takes the
  rules off before its routing, so the kept wires are judged by the
  technology's rules, as sign-off's deck judges them. The first pass then
  found 84 violations at the same point, and 226 at its end, all on nets
  that were being routed.
* A second ``detailed_route`` in the same session stopped improving. In the
  trial of this run's ECO that retried in the same session after DRT-1231,
  the second attempt fell from 257 violations to 27 in six iterations and
  then ran the remaining 58 in a few seconds each, at 27 (shorts between the
  new hold buffers' nets and kept wires). Each attempt now runs in a session
  of its own from a database written by the one before.

Routing attempts
----------------

Attempt 1 routed the 249 touched nets from 226 violations after the first
iteration to 27 after the second, and stopped in the third on
``DRT-1231: Pin u_coef_a.head_data[98]/SE does not have access point``, a
scan-enable pin of a net that the ECO had not touched. The stage took the
wires off the five nets on that flop and wrote the database for attempt 2,
which went from 230 violations to 30, 26, 1, 1 and 0 in six iterations.

Hold and clock slew
-------------------

On sign-off's extraction of route-3 the ECO read -4.36 ps of hold slack at
FF (sign-off: -4.4 ps). Three rounds of the hold fix at a 6 ps margin added
121, 8 and 0 ``BUFx2`` cells; the worst hold slack on those parasitics, with
the new nets unextracted, was then +6.00 ps. The flop ``u_input.in_ready_reg``
hung on the level-5 net ``clknet_5_26_0_clk_core_regs`` among eight leaf
buffers (75.7 ps of clock-pin slew at TT in route-3) and got the leaf buffer
``eco_clock_leaf_1`` beside it. Its output path to ``in_ready`` kept
515.3 ps of setup slack at SS.

Hold buffers: 3,472 after the tree, 3,302 on the global routes, 129 in the
ECO, 6,903 in all (5.0% of the 136,956 placed cells that sign-off counts).

Sign-off
--------

====================  ==========  ==========  ==========
Slack (ns)            SS          TT          FF
====================  ==========  ==========  ==========
Setup, func           +0.0234     +0.2994     +0.3580
Hold, func            +0.0173     +0.0141     +0.0059
Setup, shift          +0.9049     +0.9892     +1.0336
Hold, shift           +0.0173     +0.0141     +0.0059
====================  ==========  ==========  ==========

The verdict was SIGNOFF FAIL with 27 checks passed, and ``slack`` and
``clocks`` failing only on their four pending rows, under which nothing
failed any more (``rdo_ranker:slack:hold/*/FF``,
``rdo_ranker:clocks:slew/*/TT``). Commit 71509f7 removed those rows. Against
route-3 before its ECO:

* Hold at FF from -4.4 ps on 10 paths to +5.9 ps; at TT from +10.9 to
  +14.1 ps; at SS +17.3 ps (+17.8 before).
* Clock-pin slew at TT from 75.7 ps on one pin to 59.2 ps at worst
  (``u_lane1.u_state_file.g_pair[2].held_n[138]/CLK``), no pin over 60 ps.
* Setup at SS +23.4 ps, as before.
* The rtl check passed again (199 of 52,007 compare points resting on the
  random runs), and DRC (0 judged violations, 70,448 markers in stock rules
  not judged), LVS, IR drop (1.32% on VDD, 0.79% on VSS), power (60.3 mW on
  the bench workload, SRAMs from the specification's estimates), routing,
  electrical (worst slew 283 ps at SS against 320 ps, every port buffered),
  equiv, crossings, structure, gatesim (24 of 24), bench (16 of 16),
  coverage, mutants and record passed.

The layout holds 124,918 synthesized and 136,956 placed cells (143,157 with
taps, 55.8% of the core L) and 0.805 m of wire. ``make check-final`` passed
on the final database. The other own checks were not run on this build; the
release run runs them on its own.
