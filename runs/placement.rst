Placement of the full RTL
=========================

This record covers the first runs of ``make place`` on the full RTL: synthesis,
floorplan, macros, pins, power grid, global and detailed placement, and the
placed timing report at the slow corner. No timing repair, clock tree or
routing had been run. The picture ``placement.png`` beside this file was
written by ``flow/scripts/layout_picture.py`` from the detailed placement
(lane 0 blue, lane 1 green, row transform orange, column transform violet,
input and residual cyan, ranking, registers and control yellow, lane regions
outlined in red).

Outline and utilization
-----------------------

The outline follows from the measured cell area, as ``make floorplan``
prints it.

=================================  ========================================
Item                               Value
=================================  ========================================
Die bounding box                   238.68 x 238.68 um
Notch (north-east)                 95.04 x 106.92 um from (143.64, 131.76)
Core L                             45,780 um2, one 1.08 um step inside the die
Cells after the scan swap          17,587 um2 (16,535 flops are scan flops)
Macros                             6,213 um2
Utilization from synthesis         52.0%
Utilization placed                 52.8% (137,596 cells with taps and buffers)
Lane group boxes                   3,364 and 3,367 um2, apart
=================================  ========================================

The floorplan check passed every item on the detailed placement. The scan
chain item was skipped, because the chains are not stitched yet.

Stage times
-----------

=================  ==========
Stage              Seconds
=================  ==========
synth              1,271
floorplan          13
macros             8
pins               5
pdn                19
place_global       82
place_detail       214
report_placed      70 and 20
=================  ==========

Timing after placement
----------------------

Placement parasitics, ideal clocks, SS views with 5% OCV, 10% on the SRAMs,
35 ps of setup uncertainty. Figures that rest on the SRAM views are estimates.

==========================  ==============  ==============
Figure                      Function mode   Flow constraints
==========================  ==============  ==============
WNS (ps)                    -415.7          -415.7
TNS (ps)                    -420,795        -445,284
Failing endpoints           1,637           2,100
Worst hold slack (ps)       13.3            13.3
Unconstrained endpoints     0               0
==========================  ==============  ==============

Every failing endpoint in the function mode lies in a lane. The worst path
passes 26 cells, from a lane's slot register through the state file's read
select and the class decode into the rate lookup::

    Startpoint: u_lane1.slot_reg[1]
    Endpoint: u_lane1.u_rate_lookup.even_distortion_reg[27]
       4   21.3  279.4  147.7  261.4 ^ u_lane1._5555977_/Y (INVx1_ASAP7_75t_L)
                            1521.2   data arrival time
                            1105.5   data required time
                            -415.7   slack (VIOLATED)

Repair can mend the slow edges (279 ps at a fanout of four), but 26 cells do
not fit one stage of 1.0 ns at SS, so this path needs another register in the
RTL. The flow constraints add the scan enable's paths into the clock gates
and the SE pins, timed at the function period, with 353 ps of input delay.

Congestion
----------

A trial global route with the platform's track adjustment of 0.25 found no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1023944        389783           38.07%             0 /  0 /  0
    M3             1386069        554318           39.99%             0 /  0 /  0
    M4             1077991        144181           13.37%             0 /  0 /  0
    M5             1094281         91192            8.33%             0 /  0 /  0
    M6              856149         51040            5.96%             0 /  0 /  0
    Total          6243888       1230805           19.71%             0 /  0 /  0

The resources of M2 to M7 were reduced by 26% to 32%, of which 25% is the
track adjustment, so the via stacks of the power grid and the macros take
under 7% of any layer.

Problems met and their fixes
----------------------------

Global placement with the lane regions diverged (``GPL-0305``), with each
region reported at -70% utilization. The global placer adds the area of every
placement blockage to each region's fixed area, and the floorplan's notch
blockage was larger than a region. ``place_global.tcl`` now sets the notch
blockage aside while it places and restores it afterwards. The notch has no
rows, so no cell can land there, and the check found none.

The first power grid stopped with ``PDN-0179`` (rails with no connection
upwards). An M8 strap over a rail of the other net blocks every via stack of
that rail, and near the notch edge an M8 strap over a rail of its own net met
the prediction pins. The M8 straps now run midway between two rails, and the
SRAM grid's halo (1.08 um) lies inside the row halo (2.16 um), so that the
rail beside a macro keeps its stacks.

Timing-driven global placement converged, but took 17 minutes 48 seconds
against 86 seconds without it, which CI cannot afford. The flow places by wire
length and leaves timing to repair.

Detailed placement first failed on 11 cells with a displacement limit of
30 um, because repair buffers placed inside a lane region had to leave it.
The limit is now 80 um, and the largest move was 29.6 um.

Not run or unmet
----------------

* Timing repair, the clock tree, hold repair and routing come later. The WNS
  above is before any repair.
* The scan chains are not stitched. Every flop is a scan flop with SE on
  ``scan_en``, and SI joins D until stitching.
* The shift mode was not timed after placement.
* Synthesis took 1,271 s on this RTL (see the synthesis cell record), so
  ``make flow-ci`` ran for 21 to 22 minutes, over the CI budget of 20.
