First routed pass
=================

Run route-1 took the frozen RTL (commit 277ff10) through every stage of the
flow at commit 2ed7b6c: synthesis, floorplan, placement, scan stitching, clock
tree, timing repair, global and detailed routing, fill and the GDS. Each
OpenROAD stage ran with 8 threads, detailed routing with 12. The sign-off
figures below come from one whole ``signoff run signoff/rdo_ranker.toml
--record`` on that layout, whose figures are in ``runs/signoff.csv``.

.. image:: route_1.png

Stage times
-----------

==============  ========  ==============================================
Stage           Seconds   Result
==============  ========  ==============================================
synth           1,048     124,408 cells, 22,070 um2 with the macros
place_detail    153       132,395 cells, 52.5% of the core L
scan_stitch     7         16 chains of 1,057 or 1,058 flops, and 99
cts             97        insertion about 450 ps at SS, 66 delay buffers
cts_repair      391       setup +6.7 ps, hold +5.0 ps, 11,832 hold cells
global_route    606       no overflow, 1.09 m, setup +5.3 ps, hold +5.0 ps
detail_route    4,456     0 violations after 7 iterations, 0.86 m
final           60        148,228 cells without fill, 56.4% of the core L
==============  ========  ==============================================

Detailed routing peaked at 46 GB of memory with 12 threads. The first
iteration left 25,608 violations and took 21 minutes; the router reached 0
in its seventh. Global routing used at most 47% of a layer (M2)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              721603        337622           46.79%             0 /  0 /  0
    M3             1249332        557501           44.62%             0 /  0 /  0
    M4             1069868        258684           24.18%             0 /  0 /  0
    Total          5992453       1485933           24.80%             0 /  0 /  0

Clock tree and hold
-------------------

The tree's root is the west pin, with clock wires timed as M5. The first
trial, which timed clock wires at the platform's 51 ohm/um, showed twice the
hold misses of the M5 setting on the same placement (8,770 endpoints against
3,825 at the fast corner). The tree builder balances each clock gate's own
subtree against the ungated registers only roughly, and the SRAMs, each
behind its own gate, are clocked about 250 ps before the registers at SS::

    Clock clk_core
     473.37 source latency u_coef_a.count_reg[0]/CLK ^
    -227.31 target latency u_coef_a.u_sram.u_clock_gate.u_cell/CLK ^

After the tree, 6,644 endpoints at the fast corner were more than 5 ps short
of hold, most of them scan inputs between neighbouring flops on different
branches. The resizer's hold repair did not finish a round on them in over
ten minutes, so ``flow/scripts/hold_fix.tcl`` inserts ``BUFx2`` cells at each
short pin directly, in rounds that time the design again. It added 11,807
cells after the tree (4 rounds, 8 s each) and 1,229 more on the global
routes, 13,061 in all, or 9% of the cells.

Sign-off
--------

Setup holds at every corner in both modes. The worst function path at SS
runs inside the ranking unit (``u_ranking.select_reg[6]`` to
``u_ranking.out_data_n_reg[15]``, +27.4 ps). Hold misses by at most 8.4 ps at
FF, on 46 scan paths inside lane 1's stream buffer, which the hold fix did not
reach because it timed them with global-route parasitics::

    -0.0084  u_lane1.u_stream_buffer.g_word[0].held_reg[20]/QN to u_lane1.u_stream_buffer.g_word[3].held_reg[58]/SI

====================  ==========  ==========  ==========
Slack (ns)            SS          TT          FF
====================  ==========  ==========  ==========
Setup, func           +0.0274     +0.2868     +0.3473
Hold, func            +0.0017     -0.0035     -0.0084
Setup, shift          +0.7957     +0.9263     +0.9969
Hold, shift           +0.0017     -0.0035     -0.0084
====================  ==========  ==========  ==========

Slew exceeds the Liberty limit of 320 ps on 42 pins at SS, all in lane 1's
stream buffer and lane 0's quantizer (worst 425 ps at
``u_lane1.u_stream_buffer.magnitude_n_reg[0]/D``), and ``scan_in[16]`` meets
logic without a port buffer, since the ports were buffered before the chains
were stitched. These and the hold misses are the work of an ECO stage on the
routed database, which has not been written yet.

DRC passed on 116 of the die's 576 windows, and LVS, equivalence with the
synthesized netlist, crossings, structure, gate-level simulation of the bench
on both netlists, power and IR drop passed. Power is 60.8 mW on the bench
workload, with the SRAMs' power taken from the specification's estimates, and
the static drop 1.35% on VDD and 0.81% on VSS. The clock-pin slew at TT
reaches 196 ps on 82 of 17,014 pins, against 60 ps, on long leaf wires of the
register clock's tree (``u_regs.u_port.reg_rdata_reg[30]/CLK``).

The comparison of the final netlist with the RTL did not run to an end: its
RTL read, which flattens the design and maps every operator to gates, had not
finished after 60 minutes at 43 GB, and the fallback reader cannot parse the
SystemVerilog functions of ``rtl/col_dct.sv``. The run's verdict was SIGNOFF
FAIL on ``rtl``, ``slack``, ``clocks`` and ``electrical``, 24 checks passing;
each miss now has a row in ``signoff/pending``.

Own checks on the same layout: ``make check-final`` (every floorplan, lane
group, SLVT, utilization, pin and scan item), ``make scan-sim`` on the final
netlist (17 chains), ``make reset-sim``, ``make bench-figures`` and
``make check-views`` (41 items) all passed. The whole run took 62 minutes,
most of it in the RTL read; the comparison with the RTL, drc and gatesim are
the longest checks.
