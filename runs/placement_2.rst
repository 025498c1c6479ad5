Placement after the lane rework
===============================

These runs placed the RTL after the lane's area and timing passes. Each ran
``make place`` on a clean build folder with 8 threads (6 for the full-adder
experiment): synthesis, floorplan, macros, pins, power grid, global and
detailed placement, and the placed reports. No timing repair, clock tree or
routing was run.

The lane rework
---------------

The first placement (``placement.rst``) missed by 416 ps in a lane's S1
stage: 26 cells from the slot register through the state-file read, the class
decode and the class select into the rate lookup. The lane was then reworked
in two passes. The first cut its cells (per-pair one-hot read selects, the
state file's fifth port folded into the winner compare, a 30-bit rate file)
and the second rebalanced the loop, so that S1 only reads and classifies, S2
selects by class and adds, and the level-0-or-``ke`` choice moves into a
front-end stage (F7) beside S1. The unit script's ideal-wire stage delays
fell from 958 ps (S1) to 334 ps (S1), 616 ps (S2) and 462 ps (S3).

Run place-2 (commit 529406b) then missed by 84.8 ps on 74 lane endpoints::

    Startpoint: u_core_reset_sync.second_stage_reg
    Endpoint: u_lane1.cycles_left_reg[8]
        24   88.9  215.1  113.2  275.2 v fanout829/Y (BUFx4_ASAP7_75t_L)
        10   12.0   44.2  225.4  500.7 v u_lane1._401294_/Y (BUFx4f_ASAP7_75t_L)
         3    6.0   81.5   48.6  818.9 v u_control._408575_/Y (NAND2x1_ASAP7_75t_L)
                                1203.0   data arrival time
                                 -84.8   slack (VIOLATED)

The path ran from the reset tree through the lane's ``ready``, into
``block_control``'s combinational start and back into the lane. The reset tree
alone took 500 ps. The lane now forms ``ready`` from a registered copy of the
reset, so the path starts at a local flop. The lane accepts a start one cycle
later after a reset, which changes nothing at the ports.

Run place-3 (commit bc1ef1e) gives:

==========================  ====================  ====================
Figure                      place-2               place-3
==========================  ====================  ====================
WNS, function mode (ps)     -84.8                 -26.5
TNS, function mode (ps)     -2,247                -408
Failing endpoints           74 (lanes)            46 (lane 0)
Worst hold (ps)             +21.9                 +29.3
WNS, flow constraints (ps)  not read              -280.5
Placed cells                144,534               143,744
Unconstrained endpoints     0                     0
==========================  ====================  ====================

The worst path of place-3 starts at the ``STEP`` register and ends in the
front end's step product::

    Startpoint: u_regs.u_file.step_reg[3]
    Endpoint: u_lane0.u_quant_candidates.step_product_n_reg[28]
         3   18.9  239.6  101.9  153.9 ^ u_regs.u_file._396215_/Y (INVx1_ASAP7_75t_L)
                                1133.1   data arrival time
                                 -26.5   slack (VIOLATED)

``STEP`` is static while a block runs, so a local copy of it in each lane will
remove this path. That change is left for the next RTL pass.

The flow constraints leave ``scan_en`` free and time it at the core period,
with 353 ps of input delay. Their worst path is the ``scan_en`` tree into the
test enables of the rate-table clock gates (-280.5 ps), which the sign-off
modes do not have (``scan_en`` is held at 0 in function, and the shift period
is 10 ns). Timing repair of that tree is part of the next flow stage.

Outline, utilization and congestion (place-3)
---------------------------------------------

==============================  ========================================
Item                            Value
==============================  ========================================
Die bounding box                243.00 x 243.00 um
Notch (north-east)              97.20 x 109.08 um from (145.80, 133.92)
Core L                          47,401 um2
Utilization from synthesis      51.7%
Utilization placed              52.5% with taps and buffers
Lane group boxes                3,364 and 3,367 um2, apart
SLVT cells                      0
==============================  ========================================

The floorplan check passed every item. The scan chain item was skipped,
because the chains are not stitched yet. A trial global route found no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1062394        417889           39.33%             0 /  0 /  0
    M3             1441381        573912           39.82%             0 /  0 /  0
    M4             1120672        136471           12.18%             0 /  0 /  0
    Total          6479554       1256696           19.39%             0 /  0 /  0

Stage times were 158 s for synthesis, 15 s floorplan, 10 s macros, 9 s pins,
22 s power grid, 68 s global placement, 270 s detailed placement and
103 s for the two placed timing reports.

Full-adder mapping (place-2-fa)
-------------------------------

A copy of the synthesis script mapped full adders onto the kit's ``FAx1`` cell
(``extract_fa`` and the platform's adder map, then ABC as usual). It cut the
synthesized cells from 136,294 to 109,713 and the cell area from 23,200 to
20,400 um2 (with macros), and the placed design to 117,293 cells in a
228.96 um box. But ``FAx1`` is slow at the slow corner: WNS fell to
-225.5 ps with 441 failing endpoints, now also in both transform passes. The
flow keeps the gate-level adders. The mapping may return once the adder trees
have the slack for it.

Not run
-------

* Timing repair, the clock tree, hold repair, routing and the shift mode's
  placed timing.
* The scan chains are not stitched.
