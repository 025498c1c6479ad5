rdo_ranker specification
========================

``rdo_ranker`` re-ranks the eight bi-prediction vector pairs of each 16x16
luma block of a VVC encoder by trellis-quantized rate and distortion. For
each pair it forms the bi-prediction average and the residual against the
source, runs the two-pass 16-point integer DCT-II, and runs dependent
quantization with four states and two quantizers in two lanes. It returns the
eight pairs sorted by cost. The block is hardened as one flat ASAP7 macro at
925 MHz (release 3.0; 850 MHz up to release 2.1) with six SRAM macros in an
L-shaped outline whose north-east notch holds the interpolator.

The computation is defined bit for bit in :doc:`algorithm`, and everything
seen at the ports and registers in :doc:`interface`. This page describes how
the block is built.

Units
-----

=================  ==================  ==========================================================
Instance           Module              Function
=================  ==================  ==========================================================
``u_input``        ``input_unit``      Accepts beats, checks framing, writes the prediction and source memories, admission control
``u_control``      ``block_control``   Tracks blocks through the pipeline, the coefficient bank halves and the lane starts
``u_pred_l0``      ``sram_256x128``    L0 predictions of one block: 8 pairs x 256 samples, 8 samples a word
``u_pred_l1``      ``sram_256x128``    L1 predictions, the same layout
``u_source``       ``sram_128x64``     Two source blocks, ping-ponged, 4 samples a word
``u_residual``     ``residual``        Bi-prediction average and residual, 4 samples a cycle
``u_row_dct``      ``row_dct``         First pass, one pair in 64 cycles, writes the transpose memory
``u_transpose``    ``regfile_64x64``   One 16x16 intermediate block, 4 rows of one column a word
``u_col_dct``      ``col_dct``         Second pass, one pair in 64 cycles, writes 4x4 groups in scan order
``u_coef_a``       ``coef_bank``       Coefficients of pairs 0 to 3 for two blocks (lane 0)
``u_coef_b``       ``coef_bank``       Coefficients of pairs 4 to 7 for two blocks (lane 1)
``u_lane0``        ``rdo_lane``        Trellis for pairs 0 to 3
``u_lane1``        ``rdo_lane``        Trellis for pairs 4 to 7
``u_ranking``      ``ranking``         Sorts the eight results and sends eight beats
``u_regs``         ``register_unit``   Register port, clock crossing, control, status, slice parameters
=================  ==================  ==========================================================

The lane count is the top-level parameter ``LANES``. Only ``LANES = 2`` is
built and tested. A one-lane build was studied and rejected. At the full
input rate its second pass would end about 1,950 cycles after the last
prediction row is offered, so it would meet the latency bound of 1,200 cycles
only by holding the last row of every block for about 770 cycles. That is
back-pressure, which the latency target excludes (design review, case L1).

Lane and state recurrence
-------------------------

Each lane runs four pairs, one pair a cycle in turn, so that every pair
advances one scan position every four cycles. This is the interleaving of
independent threads over one pipeline, each with a private register context,
described in Park and Lee, *3D graphics processor architecture based on
multistreaming*, section III, and in Matsuda, *Multithreaded ATM switch
architecture*, section 2.2.4. A pair's recurrence takes exactly four pipeline
stages, and there is no multicycle path. One scan position of one pair is
called a step, so a step takes four cycles.

=====  ============================================================================
Stage  Work
=====  ============================================================================
S1     Read ports 0 to 3 return the four states of the pair, or the starting states at the pair's first position. Each state's class is derived and registered one-hot.
S2     Each ACS unit selects ``E`` and ``O`` by its predecessors' classes and adds them to the predecessors' costs.
S3     Each ACS unit compares, with ties to the lower predecessor, and writes the new cost, template, bin count and path distortion.
S4     The new states wait in the file. The pair's next read, in the following cycle, sees them.
=====  ============================================================================

The state file holds 16 entries of 56 bits (cost 40, remaining bins 9,
template 7). Write port ``s`` writes state ``s`` of the pair in S3, and read
port ``s`` reads state ``s`` of the pair in S1, so each reduces to a 4:1 select
on a registered one-hot pair line. A written state waits one cycle in the file
before the pair's next read, which keeps the loop at exactly four cycles. The
entries are stored inverted, because the kit's flop has only an inverted
output.

The recurrence is measured in every bench run. A checker bound into each lane
(``tb/state_recurrence_check.sv``) follows every pair from its state read
through the write-back to the read of its next step, fails a read that comes
more than four cycles after the one before or does not return the written
states, and prints the largest distance as ``FIGURE state_recurrence_cycles``.
``make bench-figures`` holds it to four cycles, and ``make recurrence-runs``
runs every bench run with the checker. It stays out of ``design.json``,
because the gate-level runs of sign-off have no lane module to bind to.

The requirements give the state file four write and five read ports. The
design departs from them. Its state file has four read ports, and the winners
are taken from the S1 reads that follow a pair's last step, so no 16:1 select
is needed. The rate file (16 entries of 30 bits, written by the same write
ports) holds each path's distortion modulo ``2**30`` in place of its rate. Its
fifth read port is a 4:1 select among the four entries that S3 reads. Both
changes were made to save area, and every output bit stays as the algorithm
page defines it.

The front end saturates each candidate's distortion to 32 bits, and S3 adds
its low 30 bits to the path distortion, modulo ``2**30``. A winner's rate is
recovered as its cost minus the stored distortion, modulo ``2**30``. This is
the exact path rate, because a path rate is at most 256 x 65,535 x 34 =
570,416,640, below ``2**30``, and a winning cost never saturates (it is at
most 256 x (``2**30`` + 65,535)). The subtraction must stay modulo ``2**30``,
since a winning distortion can pass ``2**30`` even from the ports, and a
full-width subtraction then gives a wrong rate. The lane passes the 30-bit
rate to the ranking unit, which forms the distortion as the cost minus the
rate at 40 bits and only then saturates the rate to 24 bits and the
distortion to 32 bits.

The winner of pair ``p`` is taken in the three cycles from T, each holding
one 40-bit compare in depth or the 30-bit subtraction:

=========  ==========================================================================
Cycle      Work
=========  ==========================================================================
T - 4      The pair's last step is in S1. It writes the final states in S3 at T - 2.
T          The S1 read returns the final states. States 0 and 1, and states 2 and 3, are compared, ties to the lower state, and the two survivors are registered.
T + 1      The survivors are compared, ties to the lower state. The winning cost is stored, and the winning state is registered as the select of the rate file's fifth port.
T + 2      The fifth port reads the winner's path distortion in S3's read slot of pair ``p``, and the difference is stored as the pair's rate.
=========  ==========================================================================

T is 1,034 cycles after the lane takes its start for pair 0, and each further
pair follows 9 cycles later.

The files are never preloaded. At a pair's first position S1 replaces the
read data by the starting states (``J = 0`` for state 0 and ``2**40 - 1`` for
states 1 to 3, ``rem = 448``, ``tmpl = 0``) on the path to S2 only, and S3
takes a path distortion of 0 in place of the rate file read. The winner logic
compares the raw read data. This matters at full rate. A block started 1,024
cycles after the previous one takes its first step of pair ``p`` in S1 in
cycle T, while the previous block's winner of that pair is read, and writes
its first states at T + 2, while the previous winner's distortion is read.
Both files are flops written at the clock edge, so a read in the cycle of a
write returns the old entry.

While a block runs, the lane takes the next start only in every fourth cycle
from 1,024 to 1,060 cycles after the previous start, so that both blocks keep
the same pair order, and in any cycle once the previous block's 1,064 cycles
are over. A start offered later than 1,024 cycles waits for the next such
cycle, and its first steps then follow the previous block's winner reads.

The lane holds one block's results in its result registers until the ranking
unit takes them. If the next block reaches pair 0's winner read while they
are still there, the lane defers all four winners. The final states stay in
the state and rate files, the lane takes no start, and the winners are read
through the same path, one pair a cycle, in the first four-cycle slot window
after the results are taken. The ranking unit holds one further block, and
``in_ready`` stays low once both coefficient bank halves are busy, so no
result is overwritten however long ``out_ready`` stays low.

The deferred read waits for pair 3's last write-back. Pairs 1 to 3 finish
9, 18 and 27 cycles after pair 0, and the RTL as first frozen started the
read without waiting for them. If the held results were taken in the 19
cycles from pair 0's winner read on, the later pairs were read before their
last step and again at their normal time, so the lane raised its results
twice (design review, A1-2). Commit e5341bd added the wait, and every release
carries it.

The front end works ahead of the loop, in eight stages (F0 to F7). For each
coefficient it forms the candidates of both quantizers, their distortion and
rate, and the values ``E`` and ``O`` of the algorithm page for every quantizer
and class, with the level of each. The choice between level 0 and ``ke`` is
made in F7 for all ten quantizer and class combinations, so S2 needs only a
class select ahead of its add. The lane reads the coefficients in reverse
scan from a stream buffer that the lane's coefficient bank refills one
8-coefficient word every 8 cycles. The first word of each pair is read two
steps after the previous pair's, and each pair's first step follows the
previous pair's by 9 cycles, so one word register per pair serves the stream
buffer. Each lane keeps its own copy of the rate table, which the register
unit writes to both lanes together.

A lane takes exactly 1,064 cycles from the cycle in which it takes a start to
``result_valid``:

=======  ==================================================================
Cycles   Work
=======  ==================================================================
10       Pair 0's first word is read and loaded, and passes F0 to F6 to S1
27       Pairs 1 to 3 start 9 cycles apart
1,020    Pair 3's other 255 steps
4        Pair 3's last step to its winner read
3        Survivor compare, rate subtraction and ``result_valid``
=======  ==================================================================

The latency bound of 1,200 cycles, from beat 540 to the last ranking beat, is
spent as about 101 cycles from beat 540 to the lanes' start (the last three
beats and the rest of the transform chain), the lanes' 1,064 cycles, and 18
cycles from the ranking unit's take to its last beat with ``out_ready`` high
(eight compares, one count and eight beats). Memory conflicts on beats 541 to
543 and the lanes' four-cycle start phase add a few cycles. The workload run
in the sign-off of run route-1 measured at most 1,188 cycles.

Memories
--------

=================  ======================  ============  ==================================
Instance           Macro                   Size (um)     Use
=================  ======================  ============  ==================================
``u_pred_l0/l1``   ``fakeram_256x128``     16.72 x 84.0  Input writes, residual reads, arbitrated
``u_source``       ``fakeram7_128x64``     16.72 x 21.6  Two blocks, ping-pong
``u_transpose``    ``fakeregfile_64x64``   8.36 x 28.0   Row pass writes, column pass reads
``u_coef_a/b``     ``fakeram_256x128``     16.72 x 84.0  Column pass writes, lane reads
=================  ======================  ============  ==================================

A coefficient bank word holds eight coefficients of one pair in scan order
(half a 4x4 group). The word address is ``{half, pair[1:0], pos[7:3]}``, and
coefficient ``pos[2:0]`` lies in bits ``16 pos[2:0] + 15 : 16 pos[2:0]``. The
half is the block's parity, so each bank is ping-ponged between blocks. Lane
reads have priority, and column-pass writes wait in a two-word buffer.

Every macro sits behind a wrapper module of this project, with a clock gate
that stops the macro clock while the memory is idle. The kit's model of
``fakeram_256x128`` ORs each write into the old word, and the kit has no
usable model of the other two, so the project has its own behavioural models
with the LEF pin names. The SRAM Liberty views are typical only, so their
timing carries a 10% derate, and figures that rest on them are estimates.

Clocks, resets and test
-----------------------

=============  ================  ==============  ===========================
Clock          Function period   Shift period    Uncertainty (setup, hold)
=============  ================  ==============  ===========================
``clk_core``   1,081 ps          10,000 ps       35 ps, 8 ps
``clk_reg``    4,000 ps          10,000 ps       35 ps, 8 ps
=============  ================  ==============  ===========================

The two clocks are asynchronous. The register port is registered in
``clk_reg`` flops that the register reset clears, and its request level
enters the core through a two-stage synchronizer (``u_regs.u_req_sync``).
Address, write flag and write data are held by the port until the access is
acknowledged, and the core samples them only on the synchronized request. The
acknowledge level returns through ``u_regs.u_ack_sync``, and read data is held
until the synchronized acknowledge has taken it. The constraints bound each of
these crossings to one core period with ``set_max_delay
-ignore_clock_latency`` and remove their hold checks. Each reset pin is
bounded into its synchronizer the same way, to one period of its own clock
(1,081 ps for ``rst_core_n`` and 4,000 ps for ``rst_reg_n``) in the function
mode and to 10,000 ps in the flow's constraints, where ``test_mode`` routes
both pins to every register.

Both reset pins pass through ``reset_sync`` (two flops) in their own domain
and then act synchronously, because the kit's scan flops have no asynchronous
reset. ``test_mode`` bypasses both synchronizers. Every flop is a scan flop.
The core domain is planned for 16 chains and the register domain for its
own, so that no chain crosses clocks. Clock gates are the kit's ICG cells
behind ``clock_gate``, with the test enable driven by ``scan_en`` or
``test_mode``; they stop each SRAM macro's clock while it is idle, and the
clocks of register groups that load together. The flow's own constraints
leave ``scan_en`` and ``test_mode`` free, so that shift paths are timed and
repaired through the gates; the sign-off modes hold them by case analysis.

Floorplan
---------

The die is an L polygon whose north-east notch holds the interpolator. The
outline is derived from the synthesized cell area (after the scan swap) and
the macro area at 52% utilization over the L's own core, with the notch at
40% of the width and 45% of the height. Every edge lies on a 1.08 um grid,
and the core stands one grid step inside the die. ``derive_outline`` in
``flow/scripts/outline.tcl`` applies the rule, and the floorplan stage prints
the outline that the current netlist gives. The stage draws the frozen
outline, and ``flow/scripts/geometry.tcl`` derives every macro, region and
pin place from it. The floorplan check fails on any other bounding box or
notch, and reports the utilization from synthesis beside the 52%.

The outline first froze with the RTL ("RTL freeze" below). Release 1.2's
arithmetic mapping took the cell area from 18,632 to 16,043 um2 on that
outline, and the synthesized cells, 14,751 um2 after the scan swap, then
filled 46.3% of it. The outline's rule counts the synthesized cells, before
the tree, repair and hold cells, which the final cell area includes. Release 2.0 is the compact
derivative: the same RTL, netlist and function on the outline that the rule
gives from release 1.2's netlist ("Outline of release 2.0" below), with new
pin places.

Data flows from the notch to the south edge:

* The input pins lie along the notch's west-facing edge, in the order of
  ``flow/pin_order.txt`` (north to south), and the input unit beside them.
* The prediction memories stand in the north-west corner with their pin
  edges facing each other across a channel (``u_pred_l1`` is mirrored). The
  source memory sits at the channel's south end, and the residual unit in the
  channel.
* The row transform lies east of the prediction memories, with the transpose
  memory at its south end. The column transform lies below it in the middle
  of the south band.
* The coefficient banks stand on either side of the column transform.
  ``u_coef_a`` faces lane 0 in the south-west, and ``u_coef_b`` is mirrored to
  face lane 1 under the notch. No two macros share a column.
* Each lane's state file, rate file and ACS units are placed in a region
  beside its bank. The group's instance bounding box must stay under
  4,800 um2, and the two boxes apart.
* The ranking and register units sit above the middle of the south edge,
  where the output and register pins are. Clocks, resets and scan pins are on
  the west edge.

Global placement aims at a local density of 0.70, about a fifth above the
lowest density that the cells allow on release 2.0's core (0.58). On release
1.x's larger core the lowest was 0.49 and the target 0.60. Kept at 0.60 on
the smaller core, the target left the placer almost no room to cluster, so
every unit spread evenly over the die, lane 1's quantizer straddled its bank,
and the tree's repair ended 58.8 ps short (trial fp-1, ``runs/outline_2.rst``).

Signals use M2 to M7. Power uses M1 and M2 rails, via stacks, and an M8 and
M9 mesh whose M9 straps are the block's supply pins; no straps run on M3 to
M7. Every macro keeps a halo of 2.16 um free of rows.

RTL freeze
----------

The RTL is frozen at commit 277ff10. From then on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit and in
its run record. One such change has been made since: the lane's deferred
winner read waits for pair 3's last write-back (review finding A1-2, from the
lane unit bench's sweep of result holds). It adds one flop a lane and keeps
the outline. A second change (commit 1ed5763) selects the DCT's high operands
by a constant for each slot, so that RTL readers fold the coefficient tables.
Its logic is unchanged. The outline that 52% utilization over the L gives from this
RTL's measured cell area (124,408 cells after synthesis) is:

=======================  ==========================================
Figure                   Value
=======================  ==========================================
Die bounding box         237.60 x 237.60 um, origin at (0, 0)
Notch (north-east)       95.04 x 106.92 um, from (142.56, 130.68)
Die area of the L        46,292 um2
Die bounding box area    56,454 um2 (sign-off's ``die_area_um2``)
Core area of the L       45,270 um2
Utilization              51.8% from synthesis, after the scan swap
=======================  ==========================================

Outline of release 2.0
----------------------

Release 2.0 derives the outline again by the same rule from release 1.2's
netlist (commit 5c233a3), whose synthesized cells cover 14,751 um2 after the
scan swap, with 6,213 um2 of macros. The side starts at the rounded square
root of 40,315 um2 over 82% and grows by one grid step until the rounded
notch leaves that much core. This outline is frozen for release 2.0, and
release 1.x's stays in the table above.

=======================  ==========================================  ==========================================
Figure                   Release 2.0                                 Release 1.x
=======================  ==========================================  ==========================================
Die bounding box         224.64 x 224.64 um, origin at (0, 0)        237.60 x 237.60 um
Notch (north-east)       89.64 x 101.52 um, from (135.00, 123.12)    95.04 x 106.92 um, from (142.56, 130.68)
Die area of the L        41,363 um2                                  46,292 um2
Die bounding box area    50,463 um2 (sign-off's ``die_area_um2``)    56,454 um2
Core area of the L       40,397 um2                                  45,270 um2
Utilization              51.9% from synthesis, after the scan swap   46.3% (release 1.2), 51.8% (release 1.0)
=======================  ==========================================  ==========================================

The L's area falls by 10.6%. The macros, lane regions and pins keep their
rules and move with the outline. The prediction memories, the source memory
and ``u_coef_a`` keep their columns at the west edge, and the L's inner
corner moves 7.56 um west with the notch, so the column transform's channel between the coefficient banks narrows from 54.1 um to
46.5 um and lane 1's span east of ``u_coef_b`` from 74.0 um to 68.6 um. Both
lane regions stay 50.3 um wide. The trials of this outline are recorded in
``runs/outline_2.rst``.

Synthesis
---------

Yosys maps the RTL with ``flow/scripts/synth.tcl``. Each flop takes the exact
name of its register bit (``u_coef_a.count[0]``) and each array keeps one
element to a word, because sign-off's RTL comparison pairs registers by name.
With a ``_reg`` suffix on every flop and widened arrays (three-bit elements
of ``u_ranking.rank`` stored four to a word), 2,126 registers of the RTL found
no partner and 2,424 next states could not be proved. Only a flop that drives
a module port keeps the suffix (``u_regs.u_port.core_req_reg``), and the
constraints and crossing entries use these names. Keeping the arrays apart
gives 124,924 cells, 31 fewer than with widening.

Booth recoding turns each multiplier into partial products and a carry-save
tree of full adders, and sums of several operands become such trees too. The
flow maps every full adder of these trees onto the kit's ``FAx1`` (``HAxp5``
where an input is constant zero), and every adder and comparator as a
Brent-Kung prefix tree. Release 1.1 mapped them to gates and Kogge-Stone
trees, the fastest and largest choice, in every unit. Measured by unit after
the tree's timing repair, no unit needed them: with the cheaper mapping every
unit kept the repair's margin, and the design lost 25,700 of its 124,924
cells (``runs/area_1.rst``). ``make synth`` prints each unit's cells, flops,
area, multipliers, adders and full-adder bits, with each lane split into its
front end (quantizer candidates and rate lookup), its placement group and
the rest, and ``make unit-slack`` gives each unit's placed cells and worst
slack at SS on the database of any stage.

Scan chains
-----------

The floorplan stage swaps every flop for the kit's scan flop (``SDFH``), and
``flow/scripts/scan_stitch.tcl`` stitches a first set of chains after
detailed placement without adding or moving a cell. Each flop's domain is
traced from its clock pin back to its port, through clock gates and buffers.
The core flops are cut into 16 horizontal stripes of equal count and walked
as a serpentine, so that each chain starts and ends on the west edge beside
the scan pins. Chain 16 holds the register domain's flops. No chain crosses
clocks, so none needs a lockup latch.

Once the clock tree is built, ``flow/scripts/scan_order.tcl`` stitches the
chains again along the tree's leaves. The flops of each leaf net form a
group, ordered by nearest neighbour, and the groups are cut into 16 chains of
equal count from south to north. A group is split only where a chain fills.
A hop between two flops of one leaf sees no skew, so it needs no hold
buffer, while a hop between leaves can see their whole difference. In run
cts-2, 15,438 of the 16,997 hops stay within one leaf, against 6,121 with the
first set of chains, and every hold miss of a scan input before repair was on
a hop between leaves.

Within a chain the groups follow one another by their clock arrival at the
fast corner, measured on the new tree: from the chain's south-west group,
each next group is the one nearest to the last flop, where each ps by which
its first flop's clock comes later than the last flop's (less 0.5 ps) counts
as 30 um of wire, and each um past 40 um as 1,000 um. Up to release 1.1 the
groups were walked as a serpentine, and in trial area-v3b 601 of the 1,616
hops between leaves took 703 hold cells. Ordered by arrival (trial area-v3r,
``runs/area_3.rst``) the hops' skew onto a later clock fell from 4,327 ps to
1,350 ps in all, the scan inputs short of hold on the global routes from 570
to 324, and the hold cells there from 3,161 to 2,842. A hop or chain end
longer than 40 um takes a ``BUFx2`` beside its launch flop (46 in area-v3r),
so that the flop's functional net does not carry the hop's wire: without the
bound, one hop of 68 um took the setup slack that the ranking's compare
registers need for their hold cells (trial area-v3g). The chains' order after
the tree is written to ``build/flow/reports/scan_chains_cts.txt``, and every
scan input port is buffered after this stitching.

The kit's scan flop has only an inverted output, so a chain inverts at each
stage. The two stages of every synchronizer shift next to each other, first
stage then second, so that a first stage drives nothing but its own second
stage and never ends a chain. ``make scan-sim`` shifts a random pattern
through every chain of the stitched netlist and checks it at ``scan_out``.

Clock tree
----------

Each clock has one tree from its pin on the west edge. The tree is built
with ``BUFx24`` at the root and ``BUFx4`` to ``BUFx12f`` below it, with sink
clusters of at most 16 flops within 40 um. Clock wires are timed as M5
(19 ohm/um) during the flow, in place of the platform's average of 51 ohm/um,
since the tree is routed on M4 to M7. The flow reads its constraints again
after the tree with ``clock_tree_built`` set, so that the port budgets count
from the tree's mean arrival, and then repairs slew and capacitance with a
20% margin and setup at the slow corner. Hold is fixed on the global
routes.

The tree builder clusters no sinks on a tree as small as the register
clock's (99 flops and three gates), so its last buffers drove up to 21 flops
over about 200 um of wire, and those clock pins saw up to 196 ps of slew at
the typical corner in run route-1, against the limit of 60 ps. After the
tree is built, each leaf net of ``clk_reg`` is cut in halves across its
longer side until a cluster holds at most eight flops within 30 um, and
each cluster gets its own ``BUFx6f``. Every register clock pin then sits one
buffer deeper, so the tree stays balanced.

Some of the core tree's leaves are much wider than the rest. Behind the
lanes' state-file gates, leaves of 16 flops spread over up to 69 um (width
plus height), against 19 um for the mean leaf, and in run route-2 their clock
pins saw up to 76 ps of slew at the typical corner. After the tree is built,
every register leaf that spans more than 32 um is cut in halves across its
longer side until each part spans at most 32 um, and each part past the
first gets a copy of the leaf's buffer, fed from the same net. The depth of
the tree does not change, so its balance holds.

The tree builder can hang a register directly on a net among leaf buffers.
In run route-3 it hung ``u_input.in_ready_reg`` on a level-5 net about 90 um
from its driver, and that clock pin saw 126 ps of slew at the typical corner
after the tree. Every register clock pin on a net with more clock buffers
than registers gets a ``BUFx8`` leaf buffer of its own beside the flop
(``flow/scripts/clock_leaves.tcl``), so that it sits at the depth of its
neighbours.

Every clock buffer whose loads all lie in one lane group joins that group,
from the leaves up. The lane regions keep other cells out, so in run
release-1 the legalizer moved the state files' leaf buffers up to 36 um away
from their flops, outside the region, and those clock pins saw up to 59.2 ps
of slew at the typical corner. Inside the group a leaf buffer stays at the
centre of its cluster.

The clock-pin slew limit of 60 ps at the typical corner is met by
construction, with 10% in hand. Every register and SRAM clock pin is driven
by a leaf buffer (``BUFx8`` or ``BUFx6f``) that stands beside its cluster,
and a cluster holds at most 16 flops within 40 um, and after the sharing at
most 32 um (eight flops within 30 um on ``clk_reg``). ``make clock-slew``
reads every clock pin's slew after the tree at SS, TT and FF on the placement
estimates, and ``make clock-slew-final`` on the final layout with sign-off's
own extraction. Both fail when a pin is over 54 ps at the typical corner.

The ACS units' registers are clocked one ``BUFx6f`` later than the tree
builds them (``delay_registers`` in ``flow/scripts/cts.tcl``). Each ACS
output passes through the S3 compare into all four state-file pairs, and
those sit behind the file's clock gates, which the tree builder balances
only roughly, so in trial fp-2 the files' clock pins arrived 32 and 17 ps
after the ACS registers at FF in lanes 0 and 1, and 1,790 file inputs were
short of hold after the tree. The extra buffer moves the ACS registers
about 11 ps later at FF. It also gives the loop's adder stage (S2), which
ends at these registers and held the block's worst setup path at 1,176 ps,
the same time at SS, while the compare stage into the files had over 360 ps
of setup slack and the paths into the registers at least 10 ps of hold at
FF.

The quantizers' step product registers (``step_product_n``, 29 a lane) are
clocked three ``BUFx6f`` later than the tree builds them, for release 3.0.
Their multiplier (the 12-bit step times the 17-bit offset) was the one stage
left short of its margin after the tree's setup repair at 1,081 ps, because
its ``factor`` registers hang on a branch of the tree about 37 ps slower at
SS than the product registers' (trial g30-0, ``runs/grade_3.rst``). Each
buffer moves the registers about 17 ps later at SS. Every path out of them
had at least +142 ps of setup, and their data inputs at least +110 ps of
hold at FF; their scan inputs had +15 ps at FF and take hold cells instead.

From release 3.1 each product register is also placed on the gate that
drives its D pin before detailed placement (``flow/scripts/place_detail.tcl``).
Global placement had put lane 1's registers beside their loads, 86 um east
of the multiplier, and the last gate's 17.9 fF cost about 70 ps at SS on the
stage that already binds. The wire now lies on the output side, whose paths
had over +180 ps at placement (+180.9 ps in lane 0, +238.5 ps in lane 1,
commit a3c392e's netlist, before repair).

Each SRAM macro is clocked through its own clock gate, which is a sink of
the core tree. The tree builder skips the one-sink net behind the gate, and
the gates sit up to 100 um from their macros, so each macro clock pin gets a
``BUFx6f`` beside it. The SRAM clock pins are meant to arrive 60 to 150 ps
before the mean register arrival at the slow corner. An early macro clock
shortens the flop-to-macro paths, which have more than 450 ps of setup slack
at SS, and lengthens the macro-to-flop read paths, which start 218 ps after
the edge and have more than 500 ps. In return every macro input keeps its
hold with the macro's own 50 ps of hold time and no hold buffers. In run
cts-2 the macro clock pins arrive 97 to 112 ps before the mean register
arrival at SS (337 to 352 ps against 449 ps), and hold into the macros has
at least 96 ps of slack at SS.

The tree builder balances each clock gate's own subtree against the ungated
registers only roughly. The gates are clocked earlier than the registers
that drive their enables, so an enable path loses that skew. In run cts-2
the worst enable path (into the column pass's stall gate) loses 187 ps of
skew at SS and still has 118 ps of setup slack, so the gates and the tree are
left as built.

Hold is fixed by ``flow/scripts/hold_fix.tcl`` rather than by the resizer,
whose hold repair did not finish one round in ten minutes on the 6,000
endpoints that the first tree left short. Each round gives the endpoints
short of their margin the cells that cover the shortfall, unless their setup
slack at the slow corner is less than twice the cells' delay. The short
endpoints of one net share one chain, cut into the net ahead of them: each
ACS output register feeds all four state-file pairs, whose gated clocks
arrive late, so its four inputs tend to fall short together.
The cells are the kit's hold buffers ``HB2xp67``, ``HB3xp67`` and
``HB4xp67`` (about 19, 25 and 32 ps at FF) and ``BUFx2`` (12 ps). The
platform's list of cells not to use leaves the hold buffers out with the other
thin cells, but one ``HB4xp67`` gives about the delay of three ``BUFx2`` in
less than half their row length. It runs two rounds on the global routes and
three in the ECO stage on sign-off's extraction. Release 1.1 also ran four
rounds after the tree at no margin; the global routes then gave many of the
same endpoints a second cell, and fixing on the global routes alone took
3,161 cells in trial area-v3b against 3,900 for both stages in trial
area-v3s (``runs/area_1.rst``).

The margins follow from how far each stage's parasitics are from sign-off's
extraction, measured on run release-1:

=================  ============  ==========================================================
Stage              Margin (ps)   Reason
=================  ============  ==========================================================
Global routes      8, and 6 on   The extraction took at most 5.7 ps from 90% of the
                   scan inputs   functional endpoints near the margin, and at most 3.9 ps
                                 from 99% of the scan inputs, whose data path is one wire.
ECO                6             Sign-off's own extraction; the margin covers the change
                                 that the ECO's routing makes.
=================  ============  ==========================================================

Release 1.0 held scan hops between leaves to 24 ps on the global routes,
because such hops had lost up to 18 ps from the global routes to the
extraction in run route-2. That margin alone put 1,727 buffers on scan hops
whose median skew was 0.4 ps. ``make hold-census`` counts the hold buffers
of the final layout by the kind of path that each serves and by the stage
that added it, with the skew between launch and capture clock at FF.

The ECO stage times the routed layout with sign-off's own extraction at SS,
TT and FF, adds port buffers, repairs slew and capacitance, sizes cells on
the paths within 30 ps of the clock, and fixes hold with a 6 ps margin. The
sizing is there because the global routes' estimate is not where the last
setup slack is decided. It puts about twice the extracted capacitance on
nets under 2 um and within 20% on long ones, so repair on the global routes
leaves alone a weak driver on a long coupled net whose path looks safe. In
release-4 such a ``NOR2x1`` in lane 1's ACS loop drove 16.7 fF at 210 ps of
slew and held the block to +25.0 ps (``runs/setup_trace.rst``). The sizing
changes masters and threshold flavours only, so it adds no wire. It also looks for a register clock pin among clock
buffers, as the tree stage does, and should find none. Only the nets whose
pins changed are routed again; clock nets keep their wires unless their own
pins changed. Before the ECO's routing the stage takes the tree builder's
non-default rules (double spacing on the tree's root nets) off every net:
read back from the routed database, the router judged the kept root wires
against those rules and found 1,709 spacing violations beside the rails at
the clock gates' outputs in route-3's ECO, which no iteration removed,
although the same wires had routed clean. Without the rules the kept wires
are judged by the technology's own rules, as sign-off's deck judges them.

The ECO's routing stopped in its first attempt on a pin without an access
point (DRT-1231) in runs eco-3 and release-1, at ``u_coef_a.head_data[98]/SE``,
and in run release-2 at ``u_lane1.u_stream_buffer.g_word[3].held[23]/D``; in
each case a net that the ECO had not touched. The router's rule behind both
stops: a worker routes a box of whole global routing cells (0.57 um), takes
for every kept wire in its box each pin of the wire's net on which a wire
end or a via centre lies, and stops when none of that pin's access points
lies in its box. Its boxes move from one iteration to the next, and the
router itself cuts wires at their edges, so a kept wire end on a pin is safe
only where every grid cell that holds it also holds one of the pin's access
points. In release-1 the kept scan-enable wire ended on the SE pin's M2 strap
at its east end, two cells from the access point at its west end; in
release-2 the wire of ``u_coef_b.rd_data[103]`` ran along the D pin's strap to
the access point and had a cut on the grid line at 168.720 um, 10 nm inside
the strap, with the access point on the other side. The kit's scan flop has
M2 straps on its D, SI and SE pins, and the SE strap (1.02 um) is longer than
a grid cell, so the flow cannot keep the straps off the grid lines.

So ``flow/scripts/eco_route.tcl`` computes the pin access first and takes the
wires off every signal net with a wire end or via centre on the M2 shape of
a standard cell's pin in a grid cell (closed, so a point on a grid line lies
in both) that holds none of the pin's access points
(``flow/scripts/eco_access.tcl``). Those nets are routed again from their
access points. The rule reads each pin's preferred access point, the only
one that the Tcl interface gives, so it takes off more nets than the router
would stop on, and none that it would stop on among the shapes it reads. It
leaves out M1 shapes, which a kept wire meets only by a via that the router
put on an access point (M1 is below the lowest routing layer), the same in
every session for a cell the ECO did not move, and the SRAMs' pins, which
have no access point in Tcl and never stopped the router. Clock nets of
that kind keep their wires, since their arrivals are those that the ECO
timed, and are counted (29 in release 1.1). On release-2's ECO database the
rule takes 2,776 nets, and the ECO routed clean in its first attempt (trial
eco-a2), as it did in release 1.1's release run (release-3). On release-4's
ECO database it takes 5,169. A narrower rule, which freed the nets whose
kept wires block an access point of the cells that the ECO adds, resizes or
moves and applied this rule only within seven grid cells of those cells,
freed 578 nets there and also routed clean in one attempt (trial eco-n1).
The flow keeps the rule over the whole layout, since the router's check does
not depend on the ECO's cells and release-2's stop lay 11 grid cells from the
nearest of them.

The routing therefore still runs each attempt in a session of its own, since a second
``detailed_route`` in one session stopped improving (27 violations for 60
iterations in the ECO trial on route-3's layout). After a stop on DRT-1231 an
attempt takes the wires off every net on the cells named, after violations
left at the last iteration it takes the wires off every signal net that a
violation names, and the next attempt routes them again. The router writes
its routes back only when it finishes, so a stopped attempt leaves nothing of
its own routing, and the next one routes every freed net again. The stage
fails after four attempts.

Release 2.1 function
--------------------

Release 2.1 added the ``DISCARDS`` register (see :doc:`interface`) to release
2.0's routed layout as an ECO, with its RTL change and the testbench's added
checks kept as patches that the ECO applied to a copy. Release 3.0 builds a
new layout from the RTL, so both patches are now part of ``rtl/`` and ``tb/``,
and the ECO's stages and its sign-off configuration are no longer in the
flow. Release 2.1 still builds from its own commit (3be7ad1).

``DISCARDS`` is a 16-bit saturating count in ``u_regs.u_file``, stepped by the
one-cycle ``frame_error`` pulse of the input unit, so each discarded block
counts once. The read multiplexer gains one input at address 0x006. The count
is on ``clk_core`` and is cleared by ``rst_core_n`` through the core's reset
synchronizer, so no new crossing arises. A read takes the count of the cycle
in which the access is carried out, so a block counted at that cycle's closing
edge is seen by the next read. The merged RTL synthesizes to release 2.1's
patched netlist byte for byte (``runs/merge_3.rst``).

Speed grade (release 3.0)
-------------------------

Release 3.0 is a faster grade of release 2.1's block: ``clk_core`` runs at
1,081 ps (925 MHz) in the function mode, with the same 35 ps of setup and
8 ps of hold uncertainty, 5% OCV and the SRAMs' 10% derate, setup at SS
(0.63 V, 100 C) and hold at every corner. ``clk_reg`` stays at 4,000 ps and
scan shift at 10,000 ps. The port delays stay in picoseconds, because the
interpolator and mode decision do not get faster. A block still takes 1,024
cycles, so one engine carries about 903,000 blocks a second, and the latency
bound of 1,200 cycles is 1.30 us.

The grade is pin-compatible with release 2.0: outline, pins, pin order, pin
layers and the power grid's layers and straps are unchanged, so a chip swaps
the abstract without moving anything. ``make lef-pins`` compares the LEF's
outline and every pin with a reference written from release 2.0's LEF
(``flow/abstract_release_2_0.txt``) and fails on any moved pin. The RTL, the
state recurrence of four cycles with no multicycle path, and the cell
ceiling of 100,000 are unchanged, so neither pipelining nor wider adders can
buy the time. The levers are threshold voltage, sizing, buffering, the clock
arrival of a few register groups, and placement.

Clock budget at 1,081 ps
~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path at SS has 1,081 - 35 = 1,046 ps between the
launching edge and the capture edge. The scan flop takes about 55 to 100 ps
from clock to output and 25 to 40 ps of setup, the late data path carries
5% (about 45 ps on a full stage), and the project keeps 20 ps in hand. That
leaves about 860 ps of nominal logic and wire in a stage. The tree adds the
difference between the launch and capture branches, derated 5% each way
beyond their common point: on release 2.1's layout the ten worst paths lose
62 to 77 ps to it, of which the reconvergence credit returns 26 to 38 ps
(``runs/timing_21_at_1081.rst``).

====================================  ===========================================  ================
Path class                            Budget at 1,081 ps                           Release 2.1 (a)
====================================  ===========================================  ================
``in_*`` to the first register        1,081 - 470 - 35 = 576 ps, less setup         over +200 ps
Input pins to clock-gate enables      576 or 456 ps, less the gate's early clock    +115.7, +110.0 ps
Last register to ``out_*``            1,081 - 590 - 35 = 456 ps from the edge      over +200 ps
``reg_*`` (``clk_reg``)               4,000 - 1,800 - 35 = 2,165 ps, unchanged      over +200 ps
Scan ports, function mode             325 ps outside (30%), 721 ps inside          over +200 ps
S1 read and class                     one stage                                     over +20 ps
S2 add (ACS register)                 one 40-bit add and select                     -2.6 ps
S3 compare and write                  one 40-bit compare                            over +20 ps
Lanes' front ends                     one stage each                                -53.1 ps
Ranking compare                       one 40-bit compare and select                 -46.5 ps
SRAM read (macro to register)         starts about 218 ps after the edge           over +200 ps
Register to SRAM input                ends at the macro's setup                     over +200 ps
Crossings and reset pins              ``set_max_delay`` of one period              over +200 ps
====================================  ===========================================  ================

(a) Worst setup slack at SS of release 2.1's final layout, timed at 1,081 ps
on sign-off's extraction (run period21). Only the lanes and the ranking unit
have endpoints under +20 ps. The clock-gate rows are ``in_valid`` into the
enable of ``u_input.u_skid_gate`` and ``out_ready`` into that of
``u_ranking.u_out_gate``, whose gates are clocked 185 and 158 ps before the
mean register arrival at SS.

Every setup figure of release 2.1 falls by exactly 95 ps at the new period,
and hold does not move. The transforms, the input unit, the register unit
and the port paths keep more than 100 ps, so the grade is decided in the
lanes' front ends (quantizer candidates and rate lookup), lane 1's ACS
adders and the ranking unit's compare.

Vt plan
~~~~~~~

LVT is the flow's default, and SLVT is allowed only where setup repair needs
it. On the kit's SS tables an SLVT cell is 18 to 19% faster than its LVT
twin at mid-table (``FAx1``, ``BUFx2``), and leaks 6.3 times as much at SS,
10.1 times at TT and 11.9 times at FF (the median over the cells with both
flavours, and the same ratios over the cells named below).

The allowance is 25% of the placed cells without taps (27,278 of release
2.1's 109,114), and the floorplan check holds the block to it (``make
check-final``, ``slvt_share``) and lists the SLVT cells by unit
(``slvt_units``). The allowance is split by the measured slack at the new
period. On release 2.1's layout 5,040 cells lie on paths under +20 ps at SS,
4,480 of them LVT with an SLVT twin that the flow may use (run period21):

=====================  ========  ==========  ===========  ===========  ==========
Unit                   Placed    Endpoints   LVT cells    Allowance    Release
                       cells     under +20   with a twin  (SLVT)       3.0 (b)
                                 ps          under +20
=====================  ========  ==========  ===========  ===========  ==========
Lane 0 front end       13,031    63          1,598        7,000        292
Lane 1 front end       13,021    74          1,797        7,000        353
Lane 0 rest            7,517     0           44           1,500        50
Lane 1 rest            6,185     0           75           1,500        32
Lane 1 group (ACS)     9,488     18          74           1,000        1
Ranking                2,656     34          233          1,000        13
Cells without a unit   10,720    0           659          3,000        423
(adders and repair)
Every other unit (c)   46,496    0           0            0            0
Held back                                                 5,278
Total                  109,114   189         4,480        27,278       1,164
=====================  ========  ==========  ===========  ===========  ==========

(b) SLVT cells of release 3.0's final layout (run release-7, ``make
check-final``), 1.07% of its 109,067 placed cells.

(c) The transforms, the input, register and control units, the coefficient
banks and lane 0's group (9,480 cells), which has no endpoint under +20 ps.

The synthesized full and half adders carry no unit path, so the unit table
counts them with the repair and hold cells; 780 of those on the paths above
join the two front ends' nets (338 lane 0's, 442 lane 1's). The transforms
keep more than 200 ps and take no SLVT. The front ends get most of the
allowance because they hold most of the short paths and the most cells per
path (25 to 32 stages). The ACS groups get a small share, because an SLVT
cell on a short path into an ACS register costs hold there (below). About a
fifth of the allowance is held back for the ECO's sizing on sign-off's
extraction. The flow does not assign SLVT by unit: the resizer swaps a
cell's flavour only on a path under its setup margin, and slew, capacitance
and hold repair use LVT cells alone. The allowance by unit is the plan that
the measured counts are held against in the release record; the check binds
the whole block to 25%.

Leakage at release 2.1's 520 SLVT cells is 2.12 mW at SS, 0.91 mW at TT and
0.85 mW at FF, of which the SRAMs' typical views give 0.77 mW at every
corner, so the standard cells leak 1.35, 0.137 and 0.074 mW. Moving the
4,480 cells of the table to SLVT adds 0.19 mW at SS and 0.034 mW at TT (run
period21). At the block's mean cell leakage, the whole allowance would add
about 1.8 mW at SS and 0.31 mW at TT (25% of the cells at 6.3 and 10.1 times
their LVT leakage), so the block would leak about 3.9 mW at SS and 1.2 mW at
TT. The plan's figure of about 3 mW at TT applied the ratio to the SRAMs'
leakage as well.

The worst path of release 2.0 and 2.1 starts at an ``HAxp5``, the kit's only
half adder, driving a 63.6 um net at 231 ps of slew. The platform's
``*xp*`` pattern bars its SLVT twin along with the thin cells, and no larger
size exists, so its levers are a buffer after it (which the resizer's
setup repair may add) or a placement that shortens the net.

Hold with faster cells
~~~~~~~~~~~~~~~~~~~~~~

An SLVT cell also shortens the shortest paths through it, by 12 to 15% at
FF. The ACS registers are clocked one ``BUFx6f`` later than the tree builds
them (see Clock tree), which moves them about 11 ps later at FF. On release
2.1's layout hold into them at FF is +12.4 ps in lane 0 and +8.6 ps in lane
1, about one buffer's delay, and on release 3.0's +13.2 and +10.3 ps. Their
short endpoints are the bin-count registers, which have over +240 ps of
setup, so a hold cell would fit there, but each further buffer on their
clock costs about 12 ps of hold at FF on every one of their 896 inputs. A
second buffer would give the S2 adder about 20 ps at SS; the flow keeps one,
since S2 kept its margin in every trial (+32.1 ps at sign-off in release
3.0). The short paths into the ACS registers stay LVT: the hold census times
hold into them at FF on the final layout and fails on an SLVT cell on a path
under +15 ps (``make hold-census``; none on release 3.0's 62 such paths).

The step product registers' three buffers (see Clock tree) cost their scan
inputs the buffers' delay in hold at FF, which the hold fix covers on the
global routes, and they stand 50 ps after the mean arrival at SS, which is the
block's port skew, since some of them end scan chains (49.6 ps against 54.1
ps in release 3.0).

A hold cell takes its delay at SS from the setup slack of every path through
it. The hold fix therefore places a cell only where the setup slack at SS
covers the cell's own SS delay with the 5% derate and the stage's kept
margin (5 ps on the global routes, 20 ps in the ECO), and otherwise on a pin
up each short path whose own slack covers it. The delays it counts are the
median of release 2.1's hold cells in place: ``BUFx2`` 28, ``HB2xp67`` 44,
``HB3xp67`` 67 and ``HB4xp67`` 82 ps at SS, about 2.5 times their FF delay.

Spare cells (release 3.1)
-------------------------

From release 3.1 the base layers carry spare cells, so that a later fix can be
made in metal alone. The spares stand in groups of 17 cells, fixed on a grid
over the core L, with their inputs tied and their outputs open. A metal-only
ECO rewires the cells of the groups nearest to the logic that it changes and
leaves the base layers as they are. ``flow/scripts/spares.tcl`` places the
groups at the start of detailed placement, after global placement and before
the ports are buffered, so that the legalizer moves the other cells around
them.

Group
~~~~~

Every group holds the same cells, all LVT, in one row about 7.3 um long
(2.0 um2):

===========  ============  =====  ====================  ===============
Role         Cell          Count  Inputs tied           Output at rest
===========  ============  =====  ====================  ===============
``flop_*``   ``SDFHx1``    2      D low                 (clocked)
``nand2_*``  ``NAND2x1``   2      low                   high
``nor2_*``   ``NOR2x1``    2      high                  low
``inv_*``    ``INVx1``     2      low                   high
``ao22``     ``AO22x1``    1      high                  high
``ao21``     ``AO21x1``    1      high                  high
``and2``     ``AND2x2``    1      low                   low
``or2``      ``OR2x2``     1      high                  high
``xor2``     ``XOR2x1``    1      low                   low
``buf_*``    ``BUFx2``     2      high                  high
``tiehi``    ``TIEHIx1``   1
``tielo``    ``TIELOx1``   1
===========  ============  =====  ====================  ===============

The mix is what one control bit with a load enable, a synchronous clear and
two AND-OR terms needs: a flop, an inverter for its true output (the kit's
scan flop has only an inverted output), the ``AO22`` as the enable mux, a
gate for the clear, and the ``AO21`` and the ``AND2`` with the ``OR2`` for
the two terms. The second flop, the ``NAND2`` and ``NOR2`` pairs and the
``XOR2`` make a decode, a compare or a second bit beside the first. The two
``BUFx2`` drive a long ECO net, or serve as hold delay on a path that a fix
shortens.

Each input is tied to the level at which its gate leaks least at SS in the
kit's Liberty, so that every output rests at a known level. A group leaks
146 nW at SS in these states, against 224 nW in the worst ones (16 and 9 nW
at TT and FF). The group's ``TIEHIx1`` drives 15 inputs and its ``TIELOx1``
12, well under the flow's fanout limit of 24. The flops' SI pins stay open
until the first stitching connects them.

The names are fixed, since the ECO finds the spares by them. A group is
numbered from 0 in the order of its grid node, south to north and then west
to east. Its cells are ``spare_<group>_<role>`` with the roles of the table
(``flop_0``, ``flop_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
``inv_0``, ``inv_1``, ``ao22``, ``ao21``, ``and2``, ``or2``, ``xor2``,
``buf_0``, ``buf_1``, ``tiehi``, ``tielo``), and its tie nets
``spare_<group>_tie_high`` and ``spare_<group>_tie_low``.

Grid and pitch
~~~~~~~~~~~~~~

An ECO that puts a spare gate into a path adds two nets, from the source to
the gate and from the gate back to the sink, each up to the distance to the
nearest group. That distance is at most the pitch of a square grid
(rectilinear, from the middle of a grid square), plus the distance by which
the group stands off its node. The cost follows from the kit's Liberty at SS
and the platform's wire model, and the weakest source that the design uses
sets it, since the spare's input net hangs on an existing driver. The
control units' sources are x1 cells (an ``INVx1`` drives ``frame_error``,
``NOR2x1`` gates drive the write decode, and a spare flop's QN comes from an
``SDFHx1``). They rise at about 5.8 to 6.4 ps for each fF and give the spare
gate 80 to 100 ps of input slew, and a ``NOR2x1`` rises at about 5.5 ps for
each fF. The layers that an ECO net may use (M2 to M5) have 0.154 to
0.189 fF per um. A ``NOR2x1`` inserted between two x1 cells then costs:

========  ===========  ===========
Distance  Added delay  With 5% OCV
========  ===========  ===========
15 um     54 to 58 ps  57 to 61 ps
22.5 um   71 to 78 ps  74 to 81 ps
30 um     89 to 98 ps  93 to 103 ps
37.5 um   107 to 118   112 to 124
========  ===========  ===========

The lower figure has the wire on M3 alone, the higher one at the mean
capacitance of M2 to M5. A group's ``BUFx2`` put after a weak source takes
its slope to about 2.3 ps for each fF, at the cost of one more level.

The grid's pitch is 30 um over the core L, so that a gate inserted into a
path with about 120 ps of setup slack at SS meets timing without a new
placement. The datapath's worst paths keep about 30 ps, so no spare can go
into them; the spares there serve the paths with more room. Over the
register unit (``u_regs``), the block control (``u_control``) and the input
unit's framing registers, where control fixes land, the pitch is 15 um, and
one inserted level costs about 60 to 80 ps. The registers that a control fix
there touches keep over 500 ps of setup slack at 1,081 ps on release 3.0's
final layout (``HOLD`` +605 ps, ``read_data[1]`` +544 ps,
``frame_error_flag`` +533 ps), so such a fix can take several levels. The
input unit's 128-bit data registers and their index fields stay on the
30 um grid.

The 15 um nodes lie on the same lattice as the 30 um ones, from 15 um inside
the core's south-west corner and on past it to the core's edges, so that a
row of nodes runs along the south edge, under the coefficient banks, where
part of the register unit stands. A node joins the dense grid when a
register of those units lies within its square of 15 um. Each group stands
at the legal place nearest its node, row- and site-aligned, with its centre
at most 7.5 um from the node. A regular node with no such place is left out. A
dense node with none takes its group at the legal place nearest the centre of
its registers, within 15 um, with the lane regions as the only keep-out,
because global placement can put a framing register in the residual channel
(``u_input.source_phase`` at (39.4, 162.4) um on commit a3c392e's netlist).
Otherwise a group never stands on:

* an SRAM or its halo, or the notch (they have no rows);
* a lane region, which keeps other cells out;
* a placement blockage, or another group, or a tap or end cap;
* the strip of 10 um in front of an SRAM's pin edge, where the macro's pins
  meet the cells that drive and receive them;
* the gap between two SRAMs whose edges face each other less than 40 um
  apart. This is the residual channel between the prediction memories
  (25.4 um wide), which carries both memories' 128-bit read buses and the
  source memory's pins.

Clock and scan
~~~~~~~~~~~~~~

A used spare flop needs no clock or scan change, so the flops are part of
the base's tree and chains. Each flop's clock pin joins ``clk_core``, except
that in each group of the register unit's dense grid ``flop_1`` joins
``clk_reg``, because a flop cannot change its clock in metal and the
register port runs on ``clk_reg``. The tree builder treats the flops as
ordinary sinks, so they hang on the leaf nearest to them. SE joins
``scan_en``, and the stitching takes the flops by domain and location like
any other, the ``clk_reg`` ones into chain 16, so there are still 17
balanced chains. A spare flop can end a chain, and it then drives its
``scan_out`` buffer.

The gates and tie cells and their tie nets are ``dont_touch``, so that
repair, the tree, hold fixing and the ECO stage never size, buffer or remove
them. The flops are not, because the tree builder stops on a ``dont_touch``
flop. The spares' supply pins are connected when they are placed, since
``global_connect`` skips a ``dont_touch`` cell. An ECO that uses a spare must
take ``dont_touch`` off the cell and off the tie net that it takes a pin
from, since the database refuses to connect or disconnect a pin of either.

Check
~~~~~

The floorplan check (``make check-floorplan`` on the placed database, ``make
check-final`` on the final layout) reports the groups, cells and area
(``spares``) and fails on a group that lacks a cell of the table or is not
fixed. It also takes the largest rectilinear distance from each register to
the centre of the nearest group, by unit (``spare_distance``), and fails
when it is over these limits:

========================================  ====================  =======
Registers                                 Grid                  Limit
========================================  ====================  =======
``u_regs``, ``u_control``, input framing  15 um                 22.5 um
Input unit's data and index registers     30 um                 37.5 um
========================================  ====================  =======

The check binds only these units. Over the datapath the grid leaves gaps
where groups cannot stand: inside the lane regions and the residual channel.
In trial sp-1 these registers lay more than 37.5 um from a group, so a fix
there costs more than the table's last row:

==================================  =========  ========
Unit                                Registers  Farthest
==================================  =========  ========
Lane 1, outside its group           348        50.3 um
Lane 1's group                      120        43.6 um
Residual unit (residual channel)    157        60.5 um
Ranking unit                        48         44.4 um
Lane 0's group                      2          37.7 um
==================================  =========  ========

Cost
~~~~

Trial sp-1 (release 3.0's global placement, the spares placed, then
detailed placement, scan stitching and the tree with its repair, 4 threads)
placed 42 groups: 26 on the regular grid and 16 on the dense one (9 over the
register unit, 2 over the block control and 5 over the input unit's framing
registers). Of the lattice's nodes, 19 had no legal place within 7.5 um (in
the SRAMs, the lane regions and the notch).

======================================  ========================  ======================
Figure                                  Release 3.0 (release-7)   Trial sp-1
======================================  ========================  ======================
Spare groups, cells, area               none                      42, 714, 82.7 um2
Cells after detailed placement (taps)   107,800                   108,518
Utilization over the L, placed          52.9%                     53.1%
Cells after the tree's repair           111,092                   111,848
Utilization over the L, repaired        55.0%                     55.3%
Core chains, ``clk_reg`` chain          1,058 to 1,059, 99        1,063 to 1,064, 108
Scan flops                              17,036                    17,120
Worst setup slack at SS after the       -23.9 ps                  +4.7 ps
tree's repair (placement estimate)
Leakage of the spares at SS, TT, FF     none                      6.2, 0.67, 0.37 uW
(Liberty, tie states)
======================================  ========================  ======================

The spares take 0.2 points of utilization over the L and 0.66% of the placed
cells. Their leakage is 0.29% of release 3.0's 2.153 mW at SS and under 0.1%
at TT and FF. The 84 spare flops add 0.5% to the clock pins. At TT and
925 MHz OpenSTA gives them 0.13 mW of internal power on sp-1's repaired
database (``report_power -instances``, default activity), and their clock
pins' own 0.49 fF each take about 0.02 mW more, so the spares cost about
0.15 mW in their own clock pins. The tree built for them holds 23 more
buffers than release 3.0's at the same stage (20 ``BUFx8`` and 3 ``BUFx6f``),
nine of whose leaves drive mostly spares, and those take about 0.15 to
0.2 mW more, so the spares cost about 0.3 mW of clock power, 0.5% of release
3.0's 60.44 mW. The same report gives 0.67 uW of leakage for the spares
at TT, as the Liberty's tie states do. The spares sit on no timed path, so
the setup figure after the tree's repair moved with the placement around
them, and sp-1 is one run.

In sp-1 the farthest registers from a group are 14.4 um away in the register
unit, 11.5 um in the block control, 14.1 um among the input unit's framing
registers and 21.1 um among its data registers. Every spare flop is a sink
of a leaf net of its own clock, a median 7.5 um and at most 22.9 um from the
leaf's buffer, and stands on a chain, the nine ``clk_reg`` flops in chain
16. One chain (14) ends on a spare flop.

Metal-only ECO (release 3.1)
----------------------------

Release 3.1 is released as an ECO on the base layout with spares: ``CONTROL``
bit 1 ``STOP_ON_ERROR`` (see the interface, "Stopping on a framing error"),
made in metal on the base's final database. The base is release 3.0's RTL,
function and period with the spares, except that ``IDLE`` falls at the edge at
which a block's first beat is transferred (``rtl/block_control.sv``), signed
off under
``signoff/rdo_ranker.toml``; the ECO is signed off under
``signoff/rdo_ranker_eco.toml``, and its layout is the released block.

The ECO keeps the form of a change to a frozen design. ``rtl/`` and ``tb/``
stay as they are, so that make still builds the base. ``eco/rtl.patch``
changes ``rtl/register_file_core.sv`` and ``eco/tb.patch`` the locked
testbench; ``make eco-source`` applies both to a copy in ``build/eco/src``,
and ``make eco-synth`` synthesizes the copy with the base's script as the
ECO's ``files.synth``. The layout stages run on the base's final database
and never write it:

===============  ============================================================
Target           Stage
===============  ============================================================
``eco-map``      Map the change onto spares (``eco/scripts/eco_spares.tcl``)
``eco-route``    Route the changed nets alone and splice the wiring in
                 (``eco_metal_route.py``, ``eco_metal_splice.py``)
``eco-final``    Final database, DEF and netlists, with no new fill
``eco-gds``      GDS from the final DEF, as for the base
``eco-views``    Hand-off views of the ECO's layout
===============  ============================================================

Mapping
~~~~~~~

No tool computes a patch for spares, so the stage maps the change by hand and
proves it. It finds the nets from the registers that drive and take them,
and checks each by its function over the registers behind it: ``HOLD``'s next
state on ``u_regs.u_file.hold_reg``'s D pin, ``write_commit`` and
``control_hit`` in that logic, the write data bit from the QN pin of
``u_regs.u_file.table_wdata[1]`` (the access register's bit 1), the
``frame_error`` pulse from ``u_input.frame_error_reg``, the buffered core
reset nearest to the register unit, and the net where ``read_value[1]``
enters ``read_data[1]``'s load enable. The change then takes nine cells of
one group:

============  ==================================================  ========================================
Spare         Inputs                                              Function
============  ==================================================  ========================================
``flop_0``    D from ``nor2_0``; clock, SE and SI as built        ``STOP_ON_ERROR``, QN its complement
``inv_0``     QN                                                  ``STOP_ON_ERROR``
``nand2_0``   ``write_commit``, ``control_hit``                   complement of the ``CONTROL`` write
``inv_1``     ``nand2_0``                                         the ``CONTROL`` write
``ao22``      the write and its complement, write data, QN        complement of the enable mux
``nor2_0``    core reset, ``ao22``                                next state, cleared by the reset
``ao21``      ``STOP_ON_ERROR``, ``frame_error``, old next state  ``HOLD``'s next state, to its D pin
``nand2_1``   ``control_hit``, ``STOP_ON_ERROR``                  complement of the new read term
``and2``      the old ``read_value[1]`` term, ``nand2_1``         ``read_value[1]``
============  ==================================================  ========================================

The flop holds the true value, so that sign-off's equivalence check matches
a renamed register without a complement. Before it writes the database the
stage simulates each changed register input exhaustively against the
patched RTL's next state (``STOP_ON_ERROR`` over 17 inputs, ``HOLD`` over 19,
``read_data[1]`` over 17), and stops on a difference; ``ECO_BAD_CASE=1``
swaps the mux's selects, which the proof must reject.

The group is chosen by timing and distance. The stage times the paths into
and out of the changed pins at 1,081 ps on sign-off's extraction of the base
(setup at SS, hold at FF), adds the change in the placement estimate, and
takes the group with the least new wire whose paths keep the project's
margins (+20 ps of setup, +5 ps of hold). A path that falls short of hold
takes the group's ``buf_0`` and then ``buf_1`` at the spare's input. No cell
is added, removed, moved or resized, and the tree is untouched.

Routing
~~~~~~~

The router moves neighbouring wires when it repairs a violation, whatever
their wire type, so the ECO does not route in the design itself. In a
scratch session on the mapped database, every net that did not change
becomes special, with its exact shapes as special wires, and the router
sees it as fixed. Each changed net is treated by its kind:

* a new net is routed whole;
* an existing net that gains loads keeps its wiring, which becomes one pin of
  the net, and only the branches to its new pins are routed;
* a net that loses a pin loses the wiring that reached it, pruned back to the
  rest of the net, or is routed again whole when its wiring lies on M1 to M5
  alone;
* a spare group's tie net is pruned the same way.

The stage writes its own guides, from each new pin to the nearest kept wire,
and routes on M2 to M5. A second session splices the new wiring into the
mapped database, so that every other net keeps its wiring as regular wiring
of its own net, byte for byte. The stage stops on a router violation, a new
wire above M5, a changed net with a shape changed on a held layer, a pin
left open, a changed net that the list lacks, or a base wire that touches a
pin of a changed cell.

Sign-off's ``[frozen]`` table judges the result against the base's final
database: ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline`` kept, and no shape changed on M6 to M9 or on V5 to V8. A fix in
this form therefore needs new masks for M1 to M5 and V1 to V4 alone. M6 can
be held because no net that this change touches uses it in the base: the
nets joined lie on M1 to M5. The ECO's goals are no cell added, removed,
moved or resized, and at most 36 nets routed again, twice the plan's 18:
the eight nets that the spare gates drive, the flop's QN net (a scan net
that gains two loads), the five existing nets that gain a branch
(``write_commit``, ``control_hit``, the write data bit, the core reset and
``frame_error``), the two whose loads move (``HOLD``'s and
``read_value[1]``'s old terms), and the group's two tie nets.

Budgets
-------

The planned size is the measured one. The frozen RTL gave 124,408
synthesized cells, 69% of them in the two lanes (``runs/synth_cells.rst``),
and the arithmetic mapping of release 1.2 gives 99,223, 64% in the lanes
(``runs/area_1.rst``). The plan's first budget of about 51,500 cells, with
31,000 for the lanes, was short by a factor of 2.4 and is still short by a
factor of 1.9, and the requirements' estimate of about 50,000 placed cells
stays a listed miss. Two lanes are kept for the latency bound (see Units).
The outline is sized from the measured area, so the die is larger than the
plan's 182 x 182 um: 237.60 um square at RTL freeze and 224.64 um square in
release 2.0.

At the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of uncertainty a
stage had about 1.0 ns of logic and wire at 1,176 ps and has about 860 ps at
1,081 ps (see "Clock budget at 1,081 ps"), and each loop stage holds at most
one 40-bit carry-propagate add or compare.
