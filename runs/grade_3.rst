Speed grade trials at 1,081 ps (g30-0 to g30-3)
===============================================

The core clock moved to 1,081 ps at commit cfe16f8. Four trials ran the flow
from the merged RTL through global routing, each from the stage that its
change touched, and were judged there. Synthesis, the floorplan, placement and
scan stitching are the same in all four (ABC maps the same netlist at 1,081
as at 1,176 ps, ``runs/merge_3.rst``). Timing below is the flow's own after
each stage (flow constraints, SS), and on the global routes also with the
function mode's constraints at SS and at FF on the routes' parasitics.

=========  ===============================================================  ================
Trial      Change                                                           From
=========  ===============================================================  ================
g30-0      none: release 2.1's flow at the new period                       synthesis
g30-1      step product registers one ``BUFx6f`` later; hold cells up the   the tree
           shortest path of an endpoint without setup room
g30-2      three ``BUFx6f`` on the step product registers                   the tree
g30-3      hold cells sized against their SS delay, up every short path     global route
           of an endpoint without room; SLVT only in setup repair
=========  ===============================================================  ================

Results
-------

============================================  ==========  ==========  ==========  ==========
Figure                                        g30-0       g30-1       g30-2       g30-3
============================================  ==========  ==========  ==========  ==========
Setup after the tree's repair (flow)          -67.1       -53.5       -23.9       (g30-2)
Setup on the routes before repair (flow)      -88.4       -74.6       -55.8       -55.8
Setup on the routes at the end (flow)         -49.2       -19.8       +2.6        +2.6
Setup on the routes, function mode, SS        -35.3                   +18.7       +18.7
Hold on the routes at the end (flow)          -17.4       -14.3       -14.1       +2.0
Hold on the routes, function mode, FF         -18.8       -15.3                   +0.9
Hold cells on the routes                      2,904       2,898       2,898       2,934
SLVT cells on the routes                      1,198                               1,160
Overflow                                      0           0           0           0
============================================  ==========  ==========  ==========  ==========

Figures in ps. Empty cells were not measured. g30-3 starts from g30-2's
tree, so its figures after the tree are g30-2's.

g30-0: one multiplier and one compare
-------------------------------------

At the new period the resizer repaired every path after the tree but the
step product multiplier of lane 1's quantizer, with 975 cells swapped to
SLVT, and stopped::

   final |  7 | 1353 | 159 | 0 | 152 | +0.1% | -65.463 | -31201.6 | -465.4 | 12 | u_lane1.u_quant_candidates.step_product_n\[28\]/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

On the global routes the same eleven endpoints were the only ones under the
margin (-35.3 ps with the function mode's constraints). The path runs from
``factor[5]`` through the partial products, five full-adder levels and the
final adder, 30 stages, most of them already SLVT. Its launch register hangs
on a branch of the tree (``clkbuf_2_2_0`` to ``clkbuf_5_16``) that is 37 ps
slower at SS than the capture register's branch. With the derates the launch
clock arrives 84 ps after the capture clock, and the reconvergence credit
returns 33 ps of it::

   481.4 ^ clkbuf_leaf_322_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
   483.4 ^ u_lane1.u_quant_candidates.factor[5]/CLK (SDFHx4_ASAP7_75t_SL)
  1480.5 ^ clkbuf_leaf_285_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
   32.6 1478.5   clock reconvergence pessimism
                 -35.3   slack (VIOLATED)

Every path out of the product registers had at least +142 ps (lane 0) and
+265 ps (lane 1), so the registers can be clocked later.

Hold at FF was short at six of the ranking unit's ``less_held`` registers,
by up to 18.8 ps. Their shortest paths run three or four gates from the
``cost`` registers, which sit behind the result clock gate and are clocked
62 ps before them at FF, while their longest paths, from ``select``, had only
31 to 38 ps of setup at SS. The hold fix gives an endpoint a cell only where
its setup slack covers the cell, so it left them. The same endpoints had met
hold at 1,176 ps, when their setup slack was 95 ps larger.

g30-1 and g30-2: the step product registers later
-------------------------------------------------

``delay_registers`` (``flow/scripts/cts.tcl``), which already clocks the
ACS registers one buffer later, put one ``BUFx6f`` before each leaf's step
product registers (58 clock pins behind 19 buffers). It moved them 17 to
18 ps later at SS and took the worst path after the tree from -65.5 to
-51.9 ps. Three buffers (g30-2) took it to -23.9 ps after the tree and to
+2.6 ps on the routes, +18.7 ps with the function mode's constraints. Hold
into the product registers' data inputs kept over +100 ps at FF. Their scan
inputs fell to +6.4 ps at FF after the hold fix.

g30-1 also gave an endpoint without setup room its hold cells further up
its shortest path, on the input pin nearest the endpoint whose own setup
slack covered them. That fixed one path into each ``less_held`` register per
round, but each register has a short path from every ``cost`` bit near the
top of the compare, and after two rounds hold was still -15.3 ps at FF.

g30-3: hold cells against their SS delay
----------------------------------------

The hold fix sized its setup check by twice each cell's delay at FF, while
in place the cells take about 2.5 times that at SS (median of release 2.1's
hold cells: ``BUFx2`` 27 ps, ``HB2xp67`` 44, ``HB3xp67`` 67, ``HB4xp67``
82). The rule now takes the SS delay with the 5% late derate, plus the
setup slack that the stage keeps (5 ps on the routes, the repair's margin,
and 20 ps in the ECO, where no setup repair follows). An endpoint without
that room takes cells at a pin up each of its short paths, up to 50 paths an
endpoint, with one chain for each pin that several paths share::

   Hold fix: 7 endpoints without setup room, 44 pins up their short paths
   Hold fix: 3 endpoints without setup room, 4 pins up their short paths

Hold on the routes came to +2.0 ps at every corner with the flow's
constraints (+0.9 ps at FF in the function mode, release 2.0's known worst
path in the column transform, and +2.7 ps at ``less_held[3]``), for 30 more
hold cells than g30-2. The same trial also keeps slew and capacitance repair
off SLVT cells, as after the tree, so that SLVT goes only where setup needs
it. SLVT came to 1,160 of 108,743 placed cells without taps (1.07%): 421
cells without a unit path (adders and repair cells), 292 and 352 in the two
front ends, 50 and 32 in the lanes' other units, 1 in lane 1's group and 12
in the ranking unit. On their paths under +15 ps of hold at FF the ACS
registers have no SLVT cell.

What was not run
----------------

No trial was routed in detail or extracted, and sign-off was not run on any
of them; their timing is the flow's estimate on the global routes. g30-3's
flow is the one that the release run builds from a clean checkout. The hold
census's new check on SLVT cells near the ACS registers was seen to fail on
release 2.1's final layout with one launching register put on its SLVT twin
in the session (``make hold-census-bad``), and to pass on it unchanged.
