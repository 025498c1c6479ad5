Release 2.1 at 1.081 ns: timing and the Vt plan (run period21)
==============================================================

The core clock moves from 1,176 ps (850 MHz) to 1,081 ps (925 MHz); the
committed constraints carry the new period since commit cfe16f8. Run
period21 times release 2.1's signed-off layout, unchanged, against them and
counts what would have to go to SLVT. Nothing was resized, placed or routed,
and the sign-off command was not run.

Inputs and command
------------------

* Database: release 2.1's final layout from run release-6 (commit 3be7ad1),
  ``build/eco/final/rdo_ranker.odb`` of release-6's build
  (sha256 ``cd67f4f1...``, the file that sign-off's own ``report.json``
  names).
* Parasitics: sign-off's extraction of that database,
  ``build/eco/final_spef/parasitics/{SS,TT,FF}.spef`` of the same build.
  The three files are byte for byte the same (md5
  ``ed703be5...``): sign-off extracts once with the kit's one rule set and
  writes it for each corner. The older ``eco_spef/`` folder holds the
  extraction before the timing ECO and was not used.
* Constraints: ``constraints/rdo_ranker_func.sdc`` and
  ``rdo_ranker_shift.sdc`` as committed at cfe16f8. The function mode has
  ``clk_core`` at 1,081 ps, its crossing and reset bounds at 1,081 ps and
  its scan ports at 325 ps. The shift mode keeps its crossing bounds at
  1,081 ps.
* Liberty: the platform's LVT and SLVT views of one corner a session, read by
  ``flow/scripts/setup.tcl`` (``FLOW_CORNERS``), with the typical SRAM views.

::

   make period-timing PERIOD_DB=$RELEASE6/eco/final/rdo_ranker.odb \
     PERIOD_SPEF_DIR=$RELEASE6/eco/final_spef/parasitics PERIOD_OUT=$OUT

``$RELEASE6`` is release-6's build folder and ``$OUT`` a scratch folder.

``scripts/period_timing.tcl`` loads the design as ``make unit-slack`` does:
``set ::clock_tree_built 1``, ``setup.tcl``, the database,
``design_settings``, propagated clocks, the SPEF, then the mode's SDC again,
so that the port budgets count from the mean clock arrival measured on the
extraction. Six sessions ran, function and shift at SS, TT and FF, three at
a time with 2 threads each (``PERIOD_JOBS=3``, ``PERIOD_THREADS=2``). The SS
function session writes the list of cells under the margin, and the TT and
FF function sessions wait for it and use it for the leakage. Shift sessions
took 52 to 53 s and function sessions 182 to 187 s. The whole target took
372 s and ended with ``=== period timing done``. Reports and logs are in
``$OUT`` (``func_SS.txt`` and so on, with
``cells_under_margin.list``). ``make period-timing-bad`` (same
``PERIOD_OUT``) failed on the missing SPEF folder before any session started,
as it must.

A check of the method: ``flow/scripts/unit_slack.tcl`` (now sourcing the
shared ``unit_of.tcl``) loaded the same database and SS SPEF the same way
but with the function SDC of commit 3e8cf08 (1,176 ps). It gave +41.9 ps,
sign-off's figure for release 2.1. Hold is period-free, and these sessions
give sign-off's +7.5 / +11.1 / +2.3 ps again.

Slack by mode and corner
------------------------

Worst slack, total negative slack and violating endpoints of the 36,173
endpoints (ps). Release 2.1's sign-off figures at 1,176 ps are beside them.

=========  ===============  =========  ==========  ===============  ==========  =============================
Session    Setup worst      TNS        Violating   Hold worst       Violating   Sign-off at 1,176 ps
=========  ===============  =========  ==========  ===============  ==========  =============================
func SS    **-53.14**       -3,755.46  124         +7.48            0           +41.9 setup
func TT    +211.86          0          0           +11.11           0           +306.9 setup
func FF    +266.06          0          0           +2.27            0           +361.1 setup
shift SS   +851.97          0          0           +22.37           0           +947.0 setup
shift TT   +924.16 (a)      0          0           +12.57           0
shift FF   +962.18          0          0           +3.28            0
=========  ===============  =========  ==========  ===============  ==========  =============================

(a) Not asked for. The session for the TT hold times setup too.

Every setup figure falls by the 95 ps of the period, to within 0.1 ps. In
shift mode the worst setup path is the register port's crossing bound
(``u_regs.u_port.held_write_reg`` to ``u_regs.u_file.access_write``), which is
one core period in both modes. At TT and FF the worst setup path is
``out_ready`` into ``u_ranking`` (590 ps input budget). Hold is the same as
at sign-off: +2.27 ps at FF in the column transform. From the SS function
log::

   worst slack max -53.14
   worst slack min 7.48
   tns max -3755.46

Setup endpoints under +20 ps at SS
----------------------------------

By ``unit_of`` (the unit slack table's naming) in the function mode:

====================  ==========  =========  ========  ================================================
Unit                  Under +20   Under 0    Worst     Worst endpoint
====================  ==========  =========  ========  ================================================
u_lane0 front end     63          34         -47.76    ``u_lane0.u_quant_candidates.margin_n[10]/D``
u_lane1 front end     74          53         -53.14    ``u_lane1.u_quant_candidates.step_product_n[23]/D``
u_lane1 group         18          4          -2.63     ``u_lane1.u_acs2.even_total_n[36]/D``
u_ranking             34          33         -46.50    ``u_ranking.out_data_n[20]/D``
total                 189         124
====================  ==========  =========  ========  ================================================

No other unit has an endpoint under +20 ps. The transforms, the input unit
and the register unit keep more than 200 ps.

Cells on paths under +20 ps at SS
---------------------------------

A cell counts when one of its output pins outside the clock networks, or
its endpoint pin, has a setup slack under +20 ps. That pin slack is the worst
slack of any path through the pin. "Twin" means an LVT cell whose ``_SL``
twin the flow may use. "Barred" means a twin that ``set_dont_use`` in
``setup.tcl`` bars together with its LVT cell (the pattern ``*xp*_ASAP7*``):
all 54 barred cells are ``HAxp5``. The pattern ``*_ASAP7_75t_SL`` alone does
not count as a bar, since the flow lifts it for timing repair
(``cts_repair.tcl``, ``global_route.tcl``, ``eco.tcl``). No cell on these
paths is without a twin.

====================  =======  =========  ======  ======  ======  =========  ========
Unit                  Placed   Under +20  SLVT    Twin    Barred  Under 0    Twin < 0
====================  =======  =========  ======  ======  ======  =========  ========
(flow)                10,720   871        158     659     54      634        476
u_lane0 front end     13,031   1,730      132     1,598   0       1,088      1,006
u_lane0 rest          7,517    64         20      44      0       40         21
u_lane1 front end     13,021   1,973      176     1,797   0       1,284      1,149
u_lane1 group         9,488    74         0       74      0       20         20
u_lane1 rest          6,185    94         19      75      0       63         44
u_ranking             2,656    234        1       233     0       170        169
all other units       46,496   0          0       0       0       0          0
total                 109,114  5,040      506     4,480   54      3,299      2,885
====================  =======  =========  ======  ======  ======  =========  ========

``unit_of`` puts every cell without a unit path into "(flow)". Among the 871
such cells under +20 ps are 785 of the synthesized full and half adders
that lost their hierarchy (named ``_NNNNN_``). By the units of the cells on
their nets, 442 are lane 1's front end, 338 lane 0's front end and 5 lane 1's
group. The other 86 are 47 ``rebuffer``, 28 ``wire``, 7 ``load_slew`` and
2 ``fanout`` repair buffers, and 2 hold buffers. So the need sits almost
entirely in the two lanes' front ends (quantizer candidates and rate lookup)
and in the ranking unit. 506 of the layout's 520 SLVT cells already lie on
these paths.

The ten worst setup paths at SS
-------------------------------

One path to each of the ten worst endpoints. "Cells" and "wires" split the
data path from the launch register's clock pin. The JSON report gives
arrivals to 0.1 ps. The largest stage is one cell arc and the wire it drives.

==  ======  ===========================  ======================  ===========  ============  =====  =======================================
#   Slack   Start                        End                     Units        Cells (arcs)  Wires  Largest stage (ps)
==  ======  ===========================  ======================  ===========  ============  =====  =======================================
1   -53.14  ``factor[1]``                ``step_product_n[23]``  l1 FE        973.1 (31)    53.1   ``_89550_/CON`` HAxp5, 105.7
2   -52.17  ``factor[1]``                ``step_product_n[20]``  l1 FE        983.1 (32)    46.1   ``_89550_/CON`` HAxp5, 105.7
3   -49.09  ``u_lane1.escape_local[2]``  ``escape_upper[20]``    l1 rest, FE  998.2 (24)    29.8   ``escape_local[2]/QN`` SDFHx1_SL, 149.9
4   -48.82  ``factor[1]``                ``step_product_n[26]``  l1 FE        973.1 (31)    43.1   ``_89550_/CON`` HAxp5, 105.7
5   -48.62  ``factor[1]``                ``step_product_n[24]``  l1 FE        978.1 (32)    40.1   ``_89550_/CON`` HAxp5, 105.7
6   -47.76  ``in_range_line[6]``         ``margin_n[10]``        l0 FE        990.3 (25)    45.3   ``_88384_/SN`` FAx1, 112.0
7   -47.59  ``in_range_line[6]``         ``margin_n[6]``         l0 FE        990.3 (25)    44.3   ``_88384_/SN`` FAx1, 112.0
8   -47.38  ``in_range_line[6]``         ``margin_n[8]``         l1 FE        978.9 (26)    40.4   ``_285559_/Y`` OR4x1, 95.2
9   -47.21  ``in_range_line[6]``         ``margin_n[9]``         l1 FE        978.9 (26)    40.4   ``_285559_/Y`` OR4x1, 95.2
10  -46.99  ``in_range_line[6]``         ``margin_n[15]``        l0 FE        990.3 (25)    44.3   ``_88384_/SN`` FAx1, 112.0
==  ======  ===========================  ======================  ===========  ============  =====  =======================================

The registers named are in ``u_laneN.u_quant_candidates``, the lane of
the units column, unless their name is given in full (l0/l1 FE: lane 0/1
front end). Cells, wires and stages are in ps. The data paths are 95 to 97%
cell delay, and their wires are 30 to 53 ps of 1,016 to 1,036. Wire cannot
give back the 53 ps, so the lever is the cells. The clock costs the paths
too. Each launch register sits late in the tree (409 to 427 ps, derated
late) and each capture register early (346 to 359 ps, derated early), and
CRPR gives back only 26 to 38 ps of the 62 to 77 ps between them.

Weak drivers on these paths (output slew over 100 ps or net over 40 um),
each once:

==================================================  ===============  ========  =======  =======  =============
Driver                                              Cell             Load fF   Slew ps  Net um   Paths
==================================================  ===============  ========  =======  =======  =============
``_89550_/CON``                                     HAxp5 (barred)   11.84     230.8    63.6     1, 2, 4, 5
``_89550_/SN``                                      HAxp5 (barred)   5.74      177.7    22.4     1, 2, 4, 5
``u_lane1.u_quant_candidates._285633_/Y``           MAJx3_SL         13.32     59.6     74.6     1, 2, 4, 5
``u_lane1.u_quant_candidates._285683_/Y``           XNOR2x2          18.33     124.6    104.2    1
``u_lane1.u_quant_candidates._285691_/Y``           XOR2x2_SL        13.97     82.6     99.2     2
``u_lane1.u_quant_candidates._285678_/Y``           XOR2x2_SL        12.61     75.2     93.9     4
``u_lane1.u_quant_candidates._285682_/Y``           XNOR2x2_SL       11.46     68.0     91.4     5
``u_lane1.escape_local[2]/QN``                      SDFHx1_SL        18.74     209.5    84.9     3
``u_lane1._325837_/Y``                              INVx1            10.33     147.8    36.6     3
``u_lane0.u_quant_candidates.in_range_line[6]/QN``  SDFHx4_SL        15.30     51.3     95.9     6, 7, 10
``_88384_/SN``                                      FAx1             2.76      104.9    4.6      6, 7, 10
``u_lane1.u_quant_candidates.in_range_line[6]/QN``  SDFHx4_SL        14.20     48.1     87.3     8, 9
``u_lane1.u_quant_candidates._285559_/Y``           OR4x1            9.27      97.0     46.3     8, 9
``_90365_/SN``                                      FAx1_SL          2.79      123.0    2.7      8, 9
==================================================  ===============  ========  =======  =======  =============

The worst one is release 2.0's known ``HAxp5`` (README, "Known weaknesses"),
here at 231 ps of slew on a 63.6 um net. The flow bars its SLVT twin, and
no size above ``xp5`` exists. ``_285633_`` shows two slews (59.6 and 50.3
ps), one for each edge that the paths use. From the SS function log, the
worst path::

       5    7.34   33.37   54.24  480.05 ^ u_lane1.u_quant_candidates.factor[1]/QN (SDFHx4_ASAP7_75t_SL)
       1   11.84  230.80  106.83  717.52 ^ _89550_/CON (HAxp5_ASAP7_75t_L)
       1    5.74  177.74   85.14  802.66 v _89550_/SN (HAxp5_ASAP7_75t_L)
       1   18.33  124.63   70.95 1428.90 ^ u_lane1.u_quant_candidates._285683_/Y (XNOR2x2_ASAP7_75t_L)
                  139.28   23.42 1452.32 ^ u_lane1.u_quant_candidates.step_product_n[23]/D (SDFHx1_ASAP7_75t_L)
                           33.81 1438.17   clock reconvergence pessimism
                          -38.99 1399.18   library setup time
                                  -53.14   slack (VIOLATED)

Hold at FF
----------

Into the ACS registers (``u_laneN.u_acsM.*``, 112 scan flops each, 448 a
lane), function mode at FF:

==============  =======  ================================================  =======
ACS unit        D (ps)   Worst D pin                                       SI (ps)
==============  =======  ================================================  =======
u_lane0.u_acs0  +14.67   ``odd_next_remaining[0]``                         +5.92
u_lane0.u_acs1  +12.40   ``odd_next_remaining[0]``                         +5.93
u_lane0.u_acs2  +13.60   ``odd_next_remaining[0]``                         +6.17
u_lane0.u_acs3  +13.05   ``odd_next_remaining[0]``                         +12.21
u_lane1.u_acs0  +15.28   ``odd_next_remaining[0]``                         +13.31
u_lane1.u_acs1  +8.64    ``odd_next_remaining[7]``                         +10.72
u_lane1.u_acs2  +15.05   ``even_next_remaining[4]``                        +13.36
u_lane1.u_acs3  +9.23    ``even_next_remaining[0]``                        +10.30
==============  =======  ================================================  =======

Lane 0's worst is +12.40 ps from ``u_lane0.loop_remaining_n[27]``, and lane
1's is +8.64 ps from ``u_lane1.loop_remaining_n[34]``. The ten worst hold
endpoints at FF all lie in the column transform, from ``u_col_dct.u_dct``'s
output and delay registers into ``u_col_dct.port_storage[*]`` registers
(+2.27, +2.59, +2.80, +3.95, +4.03, +4.07, +4.14, +4.18, +4.28 and
+4.46 ps). Seven of them start at ``out_data[27]`` or ``out_data[29]``, one
at ``out_data[25]`` and two at ``port_delay`` stages. The worst is release
2.0's known worst hold path, through two hold buffers::

                   13.21    0.47  291.33 v u_col_dct.port_storage[1].column_storage[0].phase_storage[1].value[11]/D (SDFHx1_ASAP7_75t_L)
                           -8.11  285.19   clock reconvergence pessimism
                            3.87  289.06   library hold time
                                    2.27   slack (MET)

Leakage
-------

Leakage comes from the ``report_power`` engine (``sta::design_power``,
``sta::instance_power``), with OpenSTA's default activity, in each function
session. The kit's Liberty has no ``cell_leakage_power`` for any cell, only
``default_cell_leakage_power : 0``. It has state-dependent ``leakage_power``
groups, which ``report_power`` weights by state, so the attribute could not
be used. For the SLVT figures, each listed cell was swapped to its twin in
the session (``replace_cell``; the database was not written) and timed and
measured again. The SRAMs' leakage comes from their typical-only views, the
same 0.773 mW at every corner.

======  =========  ===========  =========  ==============  ===============  =================  ====================
Corner  Block now  5,040 cells  All LVT    Usable twins    Every twin SLVT  Block, usable      Cells only, usable
                   as they are             SLVT (ratio)    (ratio)          twins SLVT         twins (ex. SRAMs)
======  =========  ===========  =========  ==============  ===============  =================  ====================
SS      2.1205     0.0662       0.0408     0.2587 (x6.3)   0.2599 (x6.4)    2.3130 (+9.1%)     1.347 -> 1.540 (+14%)
TT      0.9104     0.0086       0.0042     0.0423 (x10.1)  0.0425 (x10.1)   0.9440 (+3.7%)     0.137 -> 0.171 (+25%)
FF      0.8472     0.0052       0.0023     0.0270 (x11.9)  0.0272 (x12.0)   0.8691 (+2.6%)     0.074 -> 0.096 (+30%)
======  =========  ===========  =========  ==============  ===============  =================  ====================

All figures are mW. "All LVT" puts the 506 cells already SLVT back to LVT.
The block's TT figure, 0.910 mW, is near the 0.93 mW of leakage in
release 2.0's bench-workload power (README). From the TT function log (``report_power``,
before any swap)::

   Group                  Internal  Switching    Leakage      Total
   Macro                  1.41e-02   0.00e+00   7.73e-04   1.49e-02   4.4%
   Total                  1.75e-01   1.60e-01   9.10e-04   3.36e-01 100.0%

The switching figures in the log come from the default activity and say
nothing of the bench.

The SLVT need
-------------

The layout has **109,114 placed cells**: 107,888 standard cells and 1,226
tie cells, without the 5,400 taps and the fillers. That is 114,514 with
taps, which is the count the floorplan check's SLVT share uses. The
allowance of 25% is 27,278 cells (28,628 with taps). 520 cells are SLVT now
(0.48%).

Every LVT cell on a path under +20 ps with a usable twin: 4,480 cells. By
unit: 1,797 in lane 1's front end, 1,598 in lane 0's front end, 659 in
"(flow)" (mostly the lanes' unnamed adders), 233 in the ranking unit, 75 in
lane 1's rest, 74 in lane 1's group and 44 in lane 0's rest. Among them are
305 scan flops (``SDFHx1``/``SDFHx4``), 1,052 ``INVx1``, 586 ``FAx1`` and
565 ``XOR2x2``. With them the layout has 5,000 SLVT cells, 4.58% of the placed
cells, under a fifth of the allowance. The 54 barred ``HAxp5`` would add
0.05 points (5,054, 4.63%). The cells on paths under 0 ps alone are 2,885
(3,405 SLVT, 3.12%).

What the swap alone does, timed in the same sessions on the same placement
and parasitics (the twins share their LVT cells' footprints):

==================================  ===================  ====================  =============================
Step                                Setup at SS          Hold at TT            Hold at FF, through the cells
==================================  ===================  ====================  =============================
as released                         -53.14 (124 viol.)   +11.11                +6.81 (block +2.27)
every listed cell LVT               -209.52 (239 viol.)  +11.11                +7.13
usable twins SLVT (4,480 + 506)     -13.95 (6 viol.)     +5.45                 +2.57 (block +2.27)
every twin SLVT (+54 HAxp5)         +10.42 (0 viol.)     +5.45                 +2.57
==================================  ===================  ====================  =============================

* The swap is not enough. With every usable twin the block is still
  -13.95 ps at SS, on six endpoints of lane 1's front end from
  ``u_lane1.step_local[2]`` into ``step_product_n[26]``, ``[20]`` and
  ``[24]``. Only with the barred ``HAxp5`` twins as well does it reach
  +10.42 ps, still under the +20 ps margin (next endpoints +19.91 and
  +20.37 ps). To close the period, the weak drivers above need sizing or
  buffering (the ``HAxp5`` net of 63.6 um, the ``XNOR2x2`` net of 104 um,
  ``escape_local[2]`` on 85 um), or the ``HAxp5`` bar must be lifted for
  these cells, or both.
* The existing 506 SLVT cells are worth about 156 ps at SS: put back to LVT
  they leave -209.52 ps.
* Hold loses where a listed flop launches a scan hop. At TT the block's worst
  hold goes from +11.11 to +5.45 ps (``u_lane1.recip_local[6]`` to
  ``step_local[3]/SI``). At FF the worst through the listed cells goes from
  +6.81 to +2.57 ps (``u_ranking.out_data_n[22]`` to lane 1's
  ``cost_held_n[39]/SI``), just above the block's +2.27 ps, which no listed
  cell touches. Hold into the ACS registers at FF stays +12.40 / +8.64 ps.
  No hold endpoint goes negative.
* SS setup and FF hold are the only corners that move the plan. The swap
  leaves TT and FF setup where they were (+211.86 and +266.06 ps, port paths).

Not run, and limits
-------------------

* The sign-off command was not run at the new period, and neither were its
  own checks (pulse width, slew, capacitance, the clocks' and ports'
  figures). The figures here come from the flow's way of loading the design
  on sign-off's extraction. It matched sign-off at 1,176 ps for SS function
  setup and for hold at every corner, and was not compared at 1,081 ps.
* No repair, sizing, legalization or routing was run. The SLVT steps are
  what-ifs in the session on the released placement and extraction, with no
  re-extraction. The shift sessions ran no what-if, so the shift-mode hold of
  the swapped scan hops was not timed. The function mode's SI checks stand
  in for them.
* The per-unit tables, the ten paths and the cell list are at SS in the
  function mode only. TT and FF use the SS list for leakage.
* Leakage uses the default activity, not the bench's VCD, and the SRAM
  figures are estimates.
* Arrivals in the path split come from OpenSTA's JSON report at 0.1 ps. The
  36,173 endpoints are OpenSTA's count, not sign-off's "timed endpoints"
  (70,398).
* ``make period-timing`` was seen to fail on a missing SPEF folder (the bad
  case) and on a database that is not one (all six sessions failed, the
  target failed, by hand). Its check for a missing report section was not
  tried on a bad report.
