Liberty views against sign-off
==============================

This record describes the comparison on the route-1 database. The release
run's comparison (largest difference -4.39 ps at SS and +3.21 ps at FF) is in
``runs/release_1.rst``.

The Liberty views of the route-1 database were timed against the flat block of
the same layout, as sign-off times it. ``make compare-liberty`` ran
``scripts/compare_liberty.tcl`` in OpenSTA 3.1.0 (``sta``), one corner a
session, at SS and at FF in the function mode. The flat side read the final
netlist, sign-off's extraction of route-1 (``SS.spef`` and ``FF.spef``, which
are identical, since ASAP7 has one set of rules) and the function-mode SDC,
with propagated clocks and on-chip variation. The view side put the views in a
one-instance wrapper with the mode's clocks, uncertainty, global derates, port
drivers and loads, and read them as a parent does. The late view
(``rdo_ranker_ss.lib`` or ``rdo_ranker_ff.lib``) was read with
``read_liberty -max`` and the min view (``rdo_ranker_ss_min.lib`` or
``rdo_ranker_ff_min.lib``) with ``read_liberty -min``.

Each port has two figures, in ps from the clock's edge at its pin. For an
input they are the latest (max) and the earliest (min) arrival that meet the
checks of every register it reaches, and for an output its latest and earliest
change. Both sides count the same port driver and load, so a figure does not
depend on the port budgets. A positive difference is a later figure in the
view. That is optimistic for the latest input and the earliest output, and
pessimistic for the latest output. A negative difference on the earliest input
is optimistic.

The flat side times the block as sign-off does. Its worst slacks match
sign-off's figures of route-1 (+27.43 ps setup and +1.65 ps hold at SS,
-8.44 ps hold at FF), except for the setup slack at FF, 346.33 ps here against
347.26 ps. That path runs from ``out_ready`` and counts from a budget
reference pin, and the reference differs. OpenSTA alone cannot tell the SRAMs
from registers, so the SDC's mean arrival here includes the SRAM clock pins
(389.40 ps against 389.41 ps at SS), and the nearest register is another one.
The compared figures do not depend on the reference pin. The flat session at
SS reported::

    Parasitics: every driver with a load annotated, 614 drivers without loads
    Clock arrival of clk_core at 16915 registers: 342.82 to 452.84 ps, mean 389.41 ps, 389.40 ps with the SRAMs
    Clock arrival of clk_reg at 99 registers: 134.37 to 206.77 ps, mean 155.69 ps, 155.69 ps with the SRAMs
    Worst setup slack: 27.43 ps
    Worst hold slack: 1.65 ps

How the views are made
----------------------

``make views`` writes both Liberty views of a corner in one session of
``flow/scripts/views_liberty.tcl``. OpenSTA's ``write_timing_model`` in this
installation (OpenROAD 26Q2) sets the SDC's derates aside while it measures,
and it writes one clock-to-output delay for each edge, the late one. It has no
option for either. The session therefore writes three models of the block
and merges them:

================  ==================================================  ==================================
Model             Delays the model was measured with                  Taken into the views
================  ==================================================  ==================================
late              calculated delays, no derates                       clock-to-output of the late view
derated           each delay scaled by its derate (5% on cells and    setup and hold of both views
                  nets, 10% on the SRAM cells), early and late
early             the early delays in place of the late ones          clock-to-output of the min view
================  ==================================================  ==================================

The derated and the early delays reach the timer through SDF. The session
writes the calculated delays with ``write_sdf``, copies them scaled, and reads
the copy with ``read_sdf``. The derates are read from the constraints, and the
session stops on a derate it cannot carry. Before the derated model is
written, the block is timed with the derated delays and without the derates,
and every endpoint must keep the setup and hold slack it had with the derates,
to 0.01 ps. Before the early model is written, the latest and the earliest
change at every output must agree, which holds only where each output change
has a single path. The merge copies the values of the three models line by
line, and it stops unless they match in every other line. The SS session
reported::

    Derate of net: 0.95 early, 1.05 late
    Derate of fakeram_256x128: 0.90 early, 1.10 late
    Worst slack with the derates of the constraints: 27.50 ps setup, -1.29 ps hold
    Annotated 811526 arcs from derated.sdf
    Every one of 35756 endpoints keeps its setup and hold slack with the derated delays
    Annotated 811526 arcs from early.sdf
    Each of 304 output changes has one path

The clock-to-output delays of both views carry no derates, because your
analysis derates them as it derates the block's instance. The setup and hold
values carry the block's own derates, because your analysis does not derate a
check. Read the late view for setup with ``read_liberty -max`` and the min
view for hold with ``read_liberty -min``. The two views differ only in their
names and their clock-to-output tables.

Causes and fixes
----------------

The first views of route-1 were optimistic by up to 42.1 ps at SS and
26.3 ps at FF, for three causes.

The setup and hold values left out the derates, which made every input
optimistic by 7 to 29 ps at SS. The derated model fixes this.

The clock-to-output tables counted the port load twice (613.7 ps at 10 fF for
``out_valid`` at SS, against 586.5 ps flat without derates or drivers). The
budgets in the SDC time the block, so every output net had been timed with its
port load on before the model was written. The reduced nets keep the loads
they were first timed with. A model written after the block had been timed
counted the load twice even when the port loads were set to zero first, and a
model written after a fresh read of the SPEF did not. The views session now
reads the parasitics again after the SDC (``flow/scripts/views_corner.tcl``),
and the Liberty session takes the port loads off before anything is timed. The
late table of ``out_valid`` now gives 586.1 ps at 10.1 fF.

The model holds one clock-to-output delay for each edge, the late one, so the
earliest output changes were optimistic by 25 to 42 ps at SS, which can hide a
hold miss at the register that captures an output in your design. The min view fixes this. A parent that reads the late
view for hold as well is still optimistic on the earliest outputs by up to
21.2 ps at SS (``compare-liberty-bad`` below).

Results
-------

The table gives the view's figure less the flat figure, before the change
(the views of ``build/flow/views`` as the first record of this comparison
found them) and after it (the late and min views made by the changed scripts
from the same route-1 database).

=============  ========  ====  ===  ========  ======  ======  ========  ======  ======
Port           Clock     Dir   Chk  SS flat   Before  After   FF flat   Before  After
=============  ========  ====  ===  ========  ======  ======  ========  ======  ======
in_valid       clk_core  in    max  1,105.3   +22.4   +0.4    1,117.9   +17.0   +2.3
in_valid       clk_core  in    min  285.1     -26.6   -0.8    186.8     -14.1   +2.2
in_data[0]     clk_core  in    max  1,348.3   +21.4   +0.5    1,281.7   +16.1   +2.6
in_data[0]     clk_core  in    min  344.2     -20.9   -0.7    222.9     -10.9   +2.3
out_ready      clk_core  in    max  1,184.9   +20.8   +0.5    1,198.0   +14.8   +2.3
out_ready      clk_core  in    min  309.3     -29.3   -0.8    220.3     -15.4   +2.2
in_ready       clk_core  out   max  598.9     +8.8    -4.1    370.3     +6.8    +0.5
in_ready       clk_core  out   min  515.0     +31.7   -3.1    314.9     +21.1   +0.6
out_valid      clk_core  out   max  637.6     +25.0   -4.3    383.6     +13.9   +0.3
out_valid      clk_core  out   min  543.3     +42.1   -3.3    332.8     +26.3   +0.4
out_data[0]    clk_core  out   max  510.3     +24.5   -4.2    310.0     +14.0   +0.4
out_data[0]    clk_core  out   min  435.3     +41.8   -3.3    266.3     +24.4   +0.5
reg_req        clk_reg   in    max  4,014.4   +10.6   +2.4    4,008.5   +9.1    +3.7
reg_req        clk_reg   in    min  114.2     -6.8    +1.5    87.2      -1.7    +3.8
reg_wdata[0]   clk_reg   in    max  3,906.3   +23.4   +2.7    3,971.7   +16.9   +3.8
reg_wdata[0]   clk_reg   in    min  38.2      -19.1   +1.4    80.1      -9.6    +3.8
reg_ack        clk_reg   out   max  297.5     +15.9   -2.0    175.8     +10.5   +2.0
reg_ack        clk_reg   out   min  248.2     +30.8   -1.3    148.7     +19.4   +2.1
reg_rdata[0]   clk_reg   out   max  290.9     +16.1   -2.0    170.3     +10.2   +2.0
reg_rdata[0]   clk_reg   out   min  245.4     +24.7   -1.3    146.4     +16.6   +2.0
scan_in[0]     clk_core  in    max  1,365.8   +17.9   -3.0    1,292.4   +13.2   -0.9
scan_in[0]     clk_core  in    min  329.1     -25.7   -3.4    217.8     -15.3   -0.7
scan_out[0]    clk_core  out   max  703.9     +16.1   -4.4    412.7     +9.7    +0.2
scan_out[0]    clk_core  out   min  605.7     +30.1   -3.5    359.6     +18.5   +0.3
=============  ========  ====  ===  ========  ======  ======  ========  ======  ======

The bar of ``make compare-liberty`` is 10 ps (``COMPARE_TOLERANCE_PS``), under
the delay of one clock buffer at SS (about 26 ps). It now passes at both
corners::

    PASS corner: rdo_ranker_ss.lib is at 0.63 V, 100.0 C, as SS
    PASS corner: rdo_ranker_ss_min.lib is at 0.63 V, 100.0 C, as SS
    PASS difference: every figure within 10 ps
    Largest difference at SS: -4.43 ps on scan_out[0] max
    PASS difference: every figure within 10 ps
    Largest difference at FF: +3.81 ps on reg_wdata[0] min

What remains
------------

The remaining differences, at most 4.4 ps, come from the port drivers. The
model is measured from an ideal edge at each port, since the views' SDC has no
drivers. In your analysis the driver of a port sees the view's pin as one
lumped capacitance, while in the flat block it drives the RC net behind the
port and the first cell sees its slew. At SS the clock driver gives 17.9 ps
late and 16.2 ps early into the view's ``clk_core`` pin (11.1 fF), against
24.1 ps and 20.8 ps into the real net, so the view's latest outputs come about
4 ps early. The view's pins also have one capacitance, the late one, for both
analyses (11.1 fF on ``clk_core`` against 10.6 fF early in the flat block).
The tool's scalar setup and hold values cannot follow the input slew, so this
cause stays. Fifteen of the 24 figures at SS and 12 at FF are optimistic, by
at most 4.4 ps. Allow for 5 ps at the block's ports, or time the block flat
where that matters.

Your analysis derates the clock-to-output delays of the views with its global
factor (5%), while the block's SRAM delays carry 10%. No output path of
route-1 passes through an SRAM (304 output paths searched by hand at SS on the
final netlist), but the views session does not check this.

The Liberty views now take 252 s a corner to write, against 110 s at SS and
168 s at FF before, mostly for the SDF copies and the two extra models. The
SDF files are deleted at the end of the session, and the three models stay in
``rdo_ranker_ss_models/`` and ``rdo_ranker_ff_models/`` beside the views. A
session that stops leaves its SDF files there (about 350 MB).

Bad cases and what was not checked
----------------------------------

``make compare-liberty-bad`` passed. The power netlist in place of the final
netlist, and the first 40 lines of sign-off's SPEF, each failed the layout
check. The FF views timed as SS failed the corner item (0.77 V against
0.63 V) and the difference item. A view table without ``in_valid`` failed with
``FAIL path: in_valid max has no figure on the view``. The late view read for
hold as well failed the difference item on six earliest outputs, from
``in_ready`` (+21.2 ps) to ``reg_rdata[0]`` (+10.9 ps). A late view and a min
view that do not exist each stopped the session.

The checks of the views session were each seen to fail once. A constraints
file with ``set_timing_derate -net_delay -late 1.2`` added stopped the session
on that derate. The first derated SDF, whose conditions kept their blanks,
changed the slack of 3,263 endpoints (by 0.23 to 0.29 ps in the five the
message listed), and the session stopped. The reader had matched
``(~A1 & A2)`` to no arc and left the default delay on it. A copy of the
script that read the derated delays in place of the early ones stopped at the
first output whose latest and earliest change differ. The reader's check,
given an SDF whose conditions kept their blanks and one without a net arc, and
the merge, given models whose lengths or pin capacitances differ, were tried
on a one-cell netlist, not on the block. ``check_views.py`` failed ``liberty_ss_min_early`` when the
late view was given as the min view.

The views in ``build/flow/views`` were not made again. The changed scripts made
the views in a build folder of their own from a copy of the route-1 database,
netlist and GDS, and their LEF, netlist, SPEF, pin list and SDC are identical
to those in ``build/flow/views``. The placed-stage views (``VIEWS_STAGE=placed``)
were not made with the changed scripts.

Not checked: the typical corner (there is no typical view), the shift mode,
ports other than these twelve, and rise and fall apart (each figure is the
worse of the two). Two of the latest inputs (``in_valid`` and ``out_ready``)
end at a clock gate's enable, whose check the view holds as a setup value. The
10 ps bar is a judgement, not derived from a closure budget. The views list
``VDD`` and ``VSS`` as input pins rather than supply pins.
