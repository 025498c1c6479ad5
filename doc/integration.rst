Integration
===========

``rdo_ranker`` is a hard macro that re-ranks the eight bi-prediction vector
pairs of each 16x16 luma block by rate and distortion. It is one flat ASAP7
block with six SRAM macros, clocked at 925 MHz by ``clk_core`` (850 MHz up to
release 2.1) and at 250 MHz by ``clk_reg``, which is asynchronous to it. You receive it as the hand-off
views that ``make views`` writes to ``build/flow/views/`` (abstract, a late
and a min Liberty view at SS and at FF, parasitics, netlists with and without
supply pins, constraints and a pin list), and you place it once for each
engine.

The block is signed off as release 3.0, the 925 MHz grade: the release run,
release-7, built it from a clean checkout of commit 3749220 to GDS and the
views, and ``signoff run --release`` passed in both modes at every corner.
Release 3.0 has release 2.1's function and registers on release 2.0's
outline, pins and supply straps, with the core clock at 1,081 ps. Every
measured figure below is from run release-7 unless the figures table names
another run.

Changes from release 3.0
------------------------

Release 3.1 is release 3.0's block with spare cells in its base layers and
one metal-only fix made on them, ``CONTROL`` bit 1 ``STOP_ON_ERROR``. The
released layout is the ECO's, built by ``make eco-views`` into
``build/eco/views/`` (the base's views in ``build/flow/views/`` belong to the
layout without the fix). Ports, pins, pin order, outline and supply straps
are release 2.0's, so a chip that placed release 3.0 keeps its placement and
its routing to the block and swaps the views:

* ``CONTROL`` bit 1 is ``STOP_ON_ERROR``, reset 0. Release 3.0 read 0 there
  and ignored writes, so software that leaves the bit at 0 sees no change.
  With the bit set, a discarded block sets ``HOLD``, and the host must clear
  ``HOLD`` to go on (*Interface*, section *Stopping on a framing error*).
* ``IDLE`` falls at the edge at which a block's first beat is transferred,
  one edge earlier than in release 3.0, so a protected write whose access
  edge follows that beat is refused. Software that waits for ``IDLE`` with
  ``HOLD`` set before it writes the slice sees no change.
* ``make lef-pins`` finds the ECO's abstract equal to release 2.0's in its
  outline and every pin. The obstructions differ, since the cells inside
  moved and the spares were added.
* The base was placed, routed and closed again with the spares, so its
  timing views, clock arrivals, hold cells and scan chains are new. Take
  the netlist, GDS, SPEF, constraints and the Liberty views at SS and FF
  from ``build/eco/views/``. The port budgets and the period are release
  3.0's.
* The spares add 731 cells in 43 groups (runs r31-c and r31-e, the same
  placement) and about 0.3 mW of clock power at 925 MHz, and their leakage
  is under 0.1% at TT (the specification's figures from trial sp-1, 714
  cells in 42 groups). Release 3.1's power on the bench workload at TT is
  60.69 mW, against release 3.0's 60.44 mW (run release-8).

Metal-only fixes on this base
-----------------------------

The base layers of release 3.1 carry 43 spare groups, each of two scan flops
and 13 gates with their own ties (specification, *Spare cells (release
3.1)*). Release 3.1's own fix used nine cells of one group beside the
register unit. A later fix is made the same way, on the released ECO's
final database:

#. Write the change as a patch on the RTL and one on the locked testbench,
   in ``eco/``, and check them on the patched copy (``make eco-source``,
   then sign-off's bench, coverage and mutants).
#. Map the change onto spares in a stage like ``eco/scripts/eco_spares.tcl``:
   find the nets from the registers that drive and take them, prove every
   changed register input against the patched RTL, and choose groups by the
   slack of the paths at 1,081 ps and their distance. The specification's
   cost table gives what a spare gate adds at each distance; the 30 um grid
   serves paths with about 120 ps of setup slack, the 15 um grid over the
   register unit, the block control and the input unit's framing logic
   about 80 ps a level. Use a group's ``BUFx2`` for hold.
#. A spare flop keeps its clock and its place on its chain. Over the
   register unit, ``flop_1`` of each group is on ``clk_reg``. A few spare
   flops hang on leaves of their own that arrive up to about 30 ps later
   than their neighbours at FF; check hold on those first.
#. Route only the changed nets with ``eco/scripts/eco_metal_route.py`` and
   ``eco_metal_splice.py``, which hold every other net and route new
   wiring on M2 to M5.
#. Sign off with a ``[frozen]`` table that keeps ``base_layers``,
   ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` and holds M6 to
   M9 with V5 to V8, so that the fix needs new masks of M1 to M5 and V1 to
   V4 alone.

Changes from release 2.1
------------------------

Release 3.0 is the 925 MHz grade of release 2.1's block. It has the same
function, registers, ports, pins, pin order, outline and supply straps, so a
chip that placed release 2.0 or 2.1 keeps its placement and its routing to
the block and swaps the views:

* ``clk_core`` is 1,081 ps in the function mode, with the same uncertainty.
  ``clk_reg`` stays at 4,000 ps and scan shift at 10,000 ps. The port delays
  stay in picoseconds (470, 590 and 1,800 ps), and the scan ports' budgets
  are 30% of the new period, 325 ps.
* The abstract's outline and every pin equal release 2.0's. ``make
  lef-pins`` compares them with a reference written from release 2.0's LEF
  (``flow/abstract_release_2_0.txt``) and fails on any moved pin. The
  obstructions differ, since the cells inside moved.
* Take the new netlist, GDS, SPEF, constraints and the Liberty views at SS
  and FF from ``build/flow/views/``. They are written at the new period, and
  their clock-to-output delays and setup and hold values are the new layout's.
* Power and leakage rise with the clock and the SLVT cells, and the block's
  own static drop rises with its power. The figures table gives both. If your
  grid took the whole of the 2% that release 2.x left you, check it against
  the new drop.
* The scan chains are rebuilt with the layout, so their lengths may differ
  by a few flops from release 2.x's. The figures table gives the longest.

The grade also serves an 850 MHz chip. Its port budgets are the same in
picoseconds, and every path inside the block has 95 ps more at 1,176 ps than
at the period it was closed for. Use the same views: they hold the port
arcs alone (setup and hold at the inputs, clock to output at the outputs),
which do not depend on the period.

Changes from release 2.0
------------------------

Release 2.1 added the read-only register ``DISCARDS`` at 0x006, the number of
blocks discarded for their framing (*Interface*, section *Registers*), as an
ECO on release 2.0's routed layout (commit 3be7ad1). Its abstract equalled
release 2.0's, and ports, pin places, pin order, outline and supply straps
were unchanged. Firmware that reads 0x006 as an unmapped address reads the
count from release 2.1 on, and a write to 0x006 is ignored, as before.
Release 3.0 keeps the register.

Changes from release 1.x
------------------------

Release 2.0 is the same function, ports, timing budgets and registers on a
smaller outline. A chip that placed release 1.x must place the new abstract
and move its routing to the new pin places:

* The bounding box is 224.64 um square (237.60 um before), and the notch
  89.64 x 101.52 um from (135.00, 123.12) (95.04 x 106.92 um from
  (142.56, 130.68) before). The L is 10.6% smaller.
* The prediction pins stand on the notch's edge at x = 135.00 um, between
  y = 125.28 and 222.48 um, in the same order.
* The west pins lie between y = 44.93 and 112.32 um, in the same order.
* The south pins lie between x = 66.36 and 150.64 um, in the same order.
* The M9 supply straps keep their 5.4 um pitch from the origin, so those
  over the smaller block are a subset of release 1.x's.

The pin list view gives every pin's centre. The interpolator's notch shrinks
with the block, so check its own outline against the new notch.

Outline
-------

Release 2.0 has a smaller L than release 1.x, derived again at 52%
utilization from release 1.2's netlist:

=======================  ================================================  ================================================
Figure                   Release 2.0                                       Release 1.x
=======================  ================================================  ================================================
Bounding box             224.64 x 224.64 um, origin at (0, 0)              237.60 x 237.60 um, origin at (0, 0)
Notch (north-east)       89.64 x 101.52 um, from (135.00, 123.12)          95.04 x 106.92 um, from (142.56, 130.68)
Area of the L            41,363 um2                                        46,292 um2
=======================  ================================================  ================================================

The notch is left for the interpolator, and the prediction input pins face it
from its west-facing edge. Place the interpolator in the notch so that its
outputs meet those pins, and the engine then takes the whole bounding box.

The abstract covers M1 to M9 over the whole L, except for a keep-out of one
track pitch around each signal pin, so no layer is free for your routing over
the block. Inside, signals use M2 to M7, the cell rails M1 and M2, and the
supply mesh M8 and M9. The M8 straps are only 0.08 um wide at a 10.8 um pitch,
but the abstract blocks that layer too. The notch is free on every layer. The
abstract's ``OVERLAP`` rectangles, which give the L to your placer, come last
in its ``OBS`` section, because a reader without that layer drops the rest of
the section.

Pins
----

Every signal pin is 0.24 um deep and sits on the outline. The pin list view
gives the centre of each pin.

============================  =====  ==============================================================
Edge                          Layer  Pins, in order along the edge
============================  =====  ==============================================================
West (x = 0)                  M4     South to north: ``scan_in[0]`` to ``scan_in[16]``, ``scan_en``,
                                     ``test_mode``, ``rst_core_n``, ``clk_core``, ``clk_reg``,
                                     ``rst_reg_n``, ``scan_out[0]`` to ``scan_out[16]``
Notch (x = 135.00)            M4     North to south: ``in_valid``, ``in_ready``, ``in_last``,
                                     ``in_data[0]`` to ``in_data[127]``
South (y = 0)                 M5     West to east: ``reg_req``, ``reg_write``, ``reg_addr[0]`` to
                                     ``reg_addr[11]``, ``reg_wdata[0]`` to ``reg_wdata[31]``,
                                     ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[31]``,
                                     ``out_ready``, ``out_valid``, ``out_last``, ``out_pair[0]`` to
                                     ``out_pair[2]``, ``out_data[0]`` to ``out_data[95]``
Over the block                M9     ``VDD`` and ``VSS`` straps
============================  =====  ==============================================================

The west pins are spread evenly between 20% and 50% of the height (44.93 to
112.32 um). The 131 prediction pins are spread evenly along the notch's edge
from 2.16 um below the top to 2.16 um above the notch corner, so sample 0 of a
beat (``in_data[15:0]``) is at the north end. Keep the interpolator's outputs in
the same order. The flow's pin order file sets this order. The south pins lie
under the coefficient banks and the column transform, and the pin list view
gives their places.

Supply
------

The supply pins are the M9 straps of the block's mesh. They run north to
south, 0.96 um wide, with ``VDD`` and ``VSS`` alternating every 2.7 um (a
5.4 um pitch for each net), over the whole west arm and, in the east arm, up to
the notch. Every strap is a pin, and your grid must reach all of them.

The specification allows a static drop of 2% of the supply. The figures table
gives the block's own drop, from its straps to its cells, and its share of the
2%. What is left of the 2% is yours, for the drop of your grid down to the
straps.

Clocks and port budgets
-----------------------

=============  ========  ==============  ===========================
Clock          Function  Shift           Uncertainty (setup, hold)
=============  ========  ==============  ===========================
``clk_core``   1,081 ps  10,000 ps       35 ps, 8 ps
``clk_reg``    4,000 ps  10,000 ps       35 ps, 8 ps
=============  ========  ==============  ===========================

Each clock has one tree from its pin. The figures table gives the clock
arrival at the block's registers, from the edge at the clock pin, at SS and at
FF. The SRAMs hang on the tree behind their own clock gates and are clocked well
before the registers, so they are left out of those figures.

The port budgets of the constraints count from the mean clock arrival at the
block's registers, not from the clock pin. Each input and output delay names
a reference register whose arrival is nearest that mean. Balance your tree so
that the registers on your side of a port are clocked at the block's mean
arrival. An input budget is then the time that your side may take from its
clock edge to the block's pin, and an output budget the time that your side
has from the block's pin to its capture, setup and uncertainty included.

==========================================  ========  =========  ========  ========  =====
Ports                                       Clock     Direction  Max (ps)  Min (ps)  Load
==========================================  ========  =========  ========  ========  =====
``in_valid in_last in_data``                clk_core  in         470       0
``in_ready``                                clk_core  out        470       0         4 fF
``out_ready``                               clk_core  in         590       0
``out_valid out_last out_pair out_data``    clk_core  out        590       0         10 fF
``reg_req reg_write reg_addr reg_wdata``    clk_reg   in         1,800     0
``reg_ack reg_rdata``                       clk_reg   out        1,800     0         6 fF
``scan_in[15:0] scan_en test_mode``         clk_core  in         325       0
``scan_out[15:0]``                          clk_core  out        325       0         6 fF
``scan_in[16]``                             clk_reg   in         1,200     0
``scan_out[16]``                            clk_reg   out        1,200     0         6 fF
==========================================  ========  =========  ========  ========  =====

Every input, the clocks and resets among them, is driven by
``BUFx4_ASAP7_75t_L`` in the constraints. The scan budgets are 30% of the
clock's period, and in scan shift they are 3,000 ps at both clocks' 10,000 ps.
The two clocks are not related. The crossings between them are inside the
block, and each is bounded by one core period.

Timing views
------------

Each corner has two Liberty views. ``rdo_ranker_ss.lib`` and
``rdo_ranker_ff.lib`` hold the late clock-to-output delays, and
``rdo_ranker_ss_min.lib`` and ``rdo_ranker_ff_min.lib`` the early ones. Read
them with ``read_liberty -max`` and ``read_liberty -min``. Both carry the
block's derated setup and hold values. Each corner's views come from an
OpenROAD session of their own with only that corner's libraries and
parasitics loaded (``flow/scripts/views_liberty.tcl``, run once for SS and
once for FF), so the fast views carry no slow delay. The views were timed against the flat
block as sign-off times it, on twelve ports at SS and at FF (run record
*Liberty views against sign-off*), and the figures table gives the largest
difference. The views list ``VDD`` and ``VSS`` as input pins, so leave those
pins unconnected in a netlist without supplies. ``make compare-liberty``
repeats the comparison on the views and the sign-off run in the build
folder.

Reset
-----

Both reset pins are asynchronous and active low. Their minimum lengths and
what each clears are in the interface page (*Interface*, section *Resets*).

To start the block:

1. Hold ``scan_en`` and ``test_mode`` at 0.
2. Run both clocks.
3. Pull both resets low for at least their minimum lengths, then release them.
   At power-up, ``rst_reg_n`` must fall at least four ``clk_reg`` cycles
   before ``rst_core_n`` rises, because until its own reset the register
   domain can hold a request from its start state. ``in_ready`` is low from
   the third ``clk_core`` rising edge after ``rst_core_n`` falls until at
   least the third after it rises.
4. Load the slice parameters as below. The reset sets ``HOLD``, so the first
   block waits until you clear it.

Programming
-----------

The register port is a four-phase handshake on ``clk_reg``. Hold
``reg_write``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until ``reg_ack``
rises, then drop ``reg_req`` and wait for ``reg_ack`` to fall. An access takes
six ``clk_reg`` cycles from request to acknowledge. The parameters and tables
are protected registers. Their contents are undefined until you write them,
and a write takes effect only while ``HOLD`` is set and ``IDLE`` is high.

====  ==========================  =============  ==================================================
Step  Register                    Address        Access
====  ==========================  =============  ==================================================
1     ``CONTROL``                 0x000          Write 1 to set ``HOLD``. A core reset sets it too.
2     ``STATUS``                  0x001          Read until bit 0 (``IDLE``) is 1.
3     ``STEP``, ``RECIP``,        0x002, 0x003,  Write the quantizer step, its reciprocal and the
      ``ESCAPE``                  0x004          escape bin rate.
4     ``TABLE[0]`` to             0x100 to       Write the 60 rate table entries.
      ``TABLE[59]``               0x13B
5     ``STATUS``                  0x001          Read bit 1 (``WRITE_REFUSED``). If it is 1, a write
                                                 was refused. Write 0x2 to clear it and repeat
                                                 from step 1.
6     ``CONTROL``                 0x000          Write 0 to clear ``HOLD``. Blocks are admitted
                                                 again.
====  ==========================  =============  ==================================================

A block that is partly received when ``HOLD`` is set is completed and ranked,
and only a block's first beat waits for ``HOLD`` to clear. Each block
therefore sees one complete set of tables. The register map and the beat
formats are in the interface page (*Interface*, sections *Registers* and
*Prediction and source input*).

Estimates
---------

The SRAM macros have typical views only. Every corner times them with those
views and a 10% derate each way, so every path through a macro is an
estimate. Their power is taken from the specification's estimates (3.5 mW for
each ``fakeram_256x128``, 1.5 mW for ``fakeram7_128x64`` and for
``fakeregfile_64x64``), so the block's power is an estimate too. The macros
have no layout, and they are black boxes in DRC and LVS.

Figures
-------

The clock arrivals are sign-off's mean arrivals at the block's registers,
the largest view difference was measured by ``make compare-liberty`` and the
leakage at each corner by ``make period-timing`` on the same layout. The other figures are from sign-off's release run of the
layout, and the bench figures from its simulation of the RTL. Release 2.x's
figures are from runs release-5 and release-6.

=================================================  ===============================================  ==========
Figure                                             Value                                            Run
=================================================  ===============================================  ==========
Placed cells                                       99,362 synthesized, 114,467 placed with taps     release-7
Core clock                                         1,081 ps (925 MHz); release 2.x 1,176 ps         release-7
Power on the bench workload at 925 MHz             60.4 mW, SRAMs from estimates                    release-7
Power on the bench workload at 850 MHz, 2.1        57.1 mW                                          release-6
Leakage at SS / TT / FF                            2.15 / 0.92 / 0.85 mW (0.77 mW of it SRAMs)      release-7
Leakage at SS / TT / FF, release 2.1               2.12 / 0.91 / 0.85 mW                            period21
Mean clock arrival, ``clk_core``, SS / TT / FF     392.4 / 298.6 / 246.2 ps                         release-7
Mean clock arrival, ``clk_reg``, SS / TT / FF      143.6 / 110.6 / 91.9 ps                          release-7
Port skew, ``clk_core``, SS                        49.6 ps from the mean (at most 54.1 ps)          release-7
Static drop, ``VDD``                               1.36% of the supply, 68% of the 2% budget        release-7
Static drop, ``VSS``                               0.83% of the supply, 41% of the 2% budget        release-7
Static drop, ``VDD``, release 2.x                  1.30% of the supply                              release-5
Longest scan chain                                 1,059 flops                                      release-7
Sustained block interval, bench                    1,024 ``clk_core`` cycles (at most 1,024)        release-7
Latency, beat 540 to the last ranking beat, bench  1,188 ``clk_core`` cycles (at most 1,200)        release-7
Latency from offer, paced run, bench               1,190 ``clk_core`` cycles (at most 1,200)        release-7
Largest Liberty view difference from sign-off      -5.20 ps at SS and +5.23 ps at FF                release-7
=================================================  ===============================================  ==========

The block's own drop on ``VDD`` rose from 1.30% to 1.36% with the clock, so
a chip grid that took the whole of the 0.70% that release 2.x left must now
stay within 0.64%.
