Third routed pass
=================

Run route-3 took the RTL of commit 1ed5763 through the flow of commit
abccced: synthesis with flops named after their register bits, floorplan,
placement, the first scan stitching, the clock tree with its wide leaves
shared and the chains stitched again along its leaves, timing repair, global
and detailed routing, sign-off's extraction of the routed layout, the ECO
stage, fill and the GDS. Each OpenROAD stage ran with 8 threads, detailed
routing and the ECO's routing with 12. A first attempt with the earlier
netlist names was stopped in detailed routing once the cause of the rtl
check's failure was found (see "RTL against the netlist"). The ECO's routing
did not converge (see "ECO"), so the sign-off figures below come from one
whole ``signoff run signoff/rdo_ranker.toml --record -D
final=build/flow/route_fill`` on the routed and filled layout before the ECO,
streamed to GDS by the same make target.

.. image:: route_3.png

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
synth           75        124,924 cells
place_global    47
place_detail    137       legal
scan_stitch     6         16 core chains and one register chain
cts             83        15,357 of 16,999 scan hops within one leaf net,
                          43 wide leaves shared by 79 buffer copies
cts_repair      320       setup -0.7 ps, hold +5.0 ps, 3,472 hold buffers
global_route    667       no overflow, setup +5.3 ps, hold +11.1 ps (3 corners)
detail_route    3,489     0 violations, 23,825 after the first iteration
route_fill      37        the routed layout filled for sign-off's extraction
eco_spef        328       sign-off's extraction at SS, TT and FF
eco             5,948     57 hold buffers; routing left 1,709 violations
==============  ========  ==================================================

Hold buffers: 3,472 after the tree (2,542, 790 and 140 in three rounds),
3,302 more on the global routes (2,823 and 479 in two rounds), 6,774 before
the ECO, against 4,856 in run route-2. The global routes' rounds held 1,292
and then 446 scan hops between leaves to 24 ps. The ECO added 57.

Clock tree
----------

Route-2's clock-pin slew misses were all behind the lanes' state-file gates,
whose leaves of 16 flops spread over up to 69 um, against 19 um for the mean
leaf. The tree stage now cuts each register leaf that spans more than 32 um
into halves until every part spans at most 32 um, and gives each further
part a copy of the leaf's buffer on the same net. In route-3 it shared out
43 leaves with 79 copies.

Hold
----

All 17 of route-2's hold misses were scan hops between leaves, whose slack
had moved by up to 18 ps from the global routes to sign-off's extraction.
The global routes now hold such hops to 24 ps and every other endpoint to
12 ps. Before the ECO, sign-off's extraction of route-3 timed as follows
(``signoff run --only slack,clocks,electrical`` on the filled routed layout):

====================  ==========  ==========  ==========
Slack (ns)            SS          TT          FF
====================  ==========  ==========  ==========
Setup, func           +0.0233     +0.3007     +0.3576
Hold, func            +0.0178     +0.0109     -0.0044
Setup, shift          +0.9049     +0.9892
Hold, shift           +0.0178     +0.0109     -0.0044
====================  ==========  ==========  ==========

No scan hop missed. The 10 misses at FF, by 18 ps in all, are functional
paths of a few ps each (``u_regs.u_file.step[3]`` to
``u_lane0.step_local[3]``, -4.4 ps, and ``u_lane0.u_lane_winner`` cost
registers, ``u_regs.u_port.wdata_q``). The ECO stage read the same
extraction and reproduced the figure (-4.36 ps), then added 57 hold buffers
at a 4 ps margin, no port buffer and no slew repair.

ECO
---

The 57 new cells and their neighbours within 2 um (2,931 cells) left 4,011
nets to route again. The incremental routing stopped after its second
iteration on ``DRT-1231`` at two data pins
(``u_lane1.u_stream_buffer.g_word[3].held[23]/D`` and
``u_lane1.u_acs3.odd_next_remaining[2]/D``), so the stage took the wires off
all 133,082 signal nets and routed the design again in the same session.
That routing fell from 25,428 violations to 1,711 in four iterations and then
stayed at 1,709 for the remaining 60 (1,531 metal spacing, most of them
between clock nets of the lanes' rate tables and rate files and the M1 and
M2 rails, 55 shorts). The main routing of the same design, from the global
routes in a fresh session, ended with none. The ECO's database was therefore
not used, and the final stage that had started on it was stopped. The next
step is to write the ECO's placement without wires and route it from the
global routes in a session of its own.

RTL against the netlist
-----------------------

The rtl check of route-2 left 3,152 registers unmatched. On the placed
database of the RTL of commit 1ed5763 it still failed, with 2,126 registers
of the RTL and 2,096 flops of the netlist without a partner, so the layout
being older than the RTL was not the cause. The netlist's flops were named
``count_reg[0]`` for the RTL's ``count[0]``, and a register paired only where
a net of its own name survived logic mapping. Arrays were also widened by
Yosys's memory pass, so that ``u_ranking.rank``'s three-bit elements sat four
to a word and a flop such as ``rank[0]_reg[7]`` held ``rank[2][1]``.
Synthesis now keeps arrays one element to a word and names each flop exactly
after its register bit (commit 874fb75). On the scan-stitched database the
check then passed its registers and macros items: 16,860 of 17,058
registers proved, 198 compare points resting on the random runs, 774 of 774
macro inputs.

The new names let a flop that drives a module port share its name with the
flattened port's bus bit (``u_lane1.cycles_left[10]``), and sign-off's
extraction left six such nets without parasitics. The fill, final and ECO
stages now rename those nets first (commit abccced).

Sign-off
--------

====================  ==========  ==========  ==========
Slack (ns)            SS          TT          FF
====================  ==========  ==========  ==========
Setup, func           +0.0233     +0.3007     +0.3576
Hold, func            +0.0178     +0.0109     -0.0044
Setup, shift          +0.9049     +0.9892
Hold, shift           +0.0178     +0.0109     -0.0044
====================  ==========  ==========  ==========

The verdict was SIGNOFF OPEN: 26 checks passed, and ``slack`` and
``clocks`` stayed open on their pending rows. The run was recorded in
``runs/signoff.csv``. Against route-2:

* Hold misses only at FF, by 4.4 ps on 10 functional paths (-5.8 ps on 17
  scan hops in route-2). No scan hop misses.
* Clock-pin slew at TT is over 60 ps on one pin, 75.7 ps at
  ``u_input.in_ready_reg/CLK`` (35 pins up to 76.2 ps in route-2). The tree
  builder hung that flop directly on a level-5 net
  (``clknet_5_26_0_clk_core_regs``) among leaf buffers, about 100 um from the
  net's driver. It needs a leaf buffer of its own.
* The rtl check passes for the first time: every register and macro input
  proved, 200 of 52,007 compare points resting on the random runs.
* No Liberty slew or capacitance miss, every port buffered. DRC (0 judged
  violations, 70,412 markers in stock rules not judged), LVS, IR drop (1.32%
  on VDD, 0.79% on VSS), power (60.3 mW on the bench workload, SRAMs from
  the specification's estimates), equiv, crossings, structure, gatesim (24 of
  24), bench (16 of 16), coverage and mutants passed.

The layout holds 124,918 synthesized and 143,027 placed cells with taps, and
0.805 m of wire. Clock arrival at the registers is 371.8 to 466.8 ps at SS
(mean 413.2 ps) and 232.5 to 307.5 ps at FF (``make compare-liberty``).

Own checks
----------

On the same routed layout: ``check-final`` (with ``FINAL_DIR`` pointed at
``build/flow/route_fill``), ``scan-sim`` on all 17 chains, ``reset-sim``,
``bench-figures``, the views and ``check-views``, and ``compare-liberty``
(largest difference -4.38 ps at SS and +3.22 ps at FF) passed. Not run: a
``make signoff`` from a clean checkout, since its final stage would take the
ECO's unconverged database.
