# rdo_ranker

`rdo_ranker` re-ranks the eight bi-prediction vector pairs of each 16x16 luma
block of a VVC encoder by trellis-quantized rate and distortion. For each pair
it forms the bi-prediction average and residual, runs the two-pass 16-point
integer DCT-II, and runs four-state dependent quantization in two lanes that
interleave four pairs each. It returns the pairs in rank order with cost, rate
and distortion. The block is one flat ASAP7 macro at 850 MHz with six SRAM
macros in an L-shaped outline.

![routed layout](runs/release_5.png)

The picture is of release-5's final layout, release 2.0, which release 2.1
keeps but for the ECO's cells (picture in "Release 2.1").

Colours: blue lane 0, green lane 1, orange row transform, purple column
transform, cyan residual and input, yellow ranking, registers and control,
mid grey clock, repair and hold cells (taps left out), dark grey SRAMs, red
outlines the lane regions, black the pins, light grey free rows.

The block is **signed off** as release 2.1: run release-6, a `make signoff`
from a fresh clone of commit 3be7ad1 with an empty `build/`, built release
2.0's layout and then release 2.1's ECO on it, and the sign-off steps of
both configurations renewed `runs/signoff.csv` (`--record`). With that file
committed (commit ced5a38), `signoff run signoff/rdo_ranker_eco.toml
--release` on the same build gave `SIGNOFF PASS` (30 checks passed in both
modes at every corner, 4 not applicable), and `signoff run
signoff/rdo_ranker.toml --release` gave `SIGNOFF PASS` for release 2.0's
layout in the same build (29 passed, 5 not applicable), with every own check
of both passing (`runs/release_6.rst`). Release 2.1 adds the read-only
`DISCARDS` register (a count of the blocks discarded for their framing, at
0x006) as a functional ECO on release 2.0's routed layout, with release
2.0's ports, pins, outline, placement and clock tree frozen (see "Release
2.1"). One project margin is missed, as in release 2.0: hold cells are 3.19%
of the placed cells against at most 3%, an own row in `signoff/pending` (see
"Known weaknesses").

Release 2.0 is commit 89c8480 (run release-5, `runs/release_5.rst`, records
in commit 26015f9); run release-6 built it again from its RTL with every
stage's result and all of sign-off's figures unchanged.

Release 2.0 is a compact derivative of release 1.2: the same RTL, netlist
and function on an outline derived again by the specification's rule (52%
utilization from synthesis over the L's core, notch at 40% of the width and
45% of the height, 1.08 um grid) from release 1.2's synthesized area. The
bounding box shrinks from 237.60 to 224.64 um square and the L from 46,292
to 41,363 um2 (`runs/outline_2.rst`). The macros, lane regions and pins move
with the outline by the same rules, so the pin places change and a chip that
placed release 1.x must place the new abstract (`doc/integration.rst`).
Three flow changes came with it, each from a report: global placement at a
density of 0.70 in place of 0.60 on the smaller core (trials fp-1 and fp-2),
the ACS units' registers clocked one buffer later against the state files'
gated clocks (trial fp-3), and setup sizing in the ECO on sign-off's own
parasitics (`runs/setup_trace.rst`). The ECO now lists every net it routes
again, with the reason.

Release 1.2 is commit 5c233a3 (run release-4, `runs/release_4.rst`; records
in commits 29f8ed6 and 5f7e167), release 1.1 is commit 94c73eb (run
release-3, `runs/release_3.rst`), and release 1.0 is commit d8ce4d4 (run
release-1, `runs/release_1.rst`). Each builds by `make signoff` from its own
checkout with the tools named below; none was rebuilt for release 2.0 or
2.1.

The RTL is frozen at commit 277ff10, with one later fix of the lane's
deferred winner read (review finding A1-2, commit e5341bd) and one rewrite of
a DCT statement that sign-off's RTL read could not fold (commit 1ed5763).
Release 2.1's RTL change is a patch (`eco/rtl.patch`) that the ECO applies
to a copy; the files under `rtl/` stay as released.
Release 2.0's outline is given in the specification ("Outline of release
2.0"): a die bounding box of 224.64 x 224.64 um and a north-east notch of
89.64 x 101.52 um from (135.00, 123.12). Release 1.x's outline of
237.60 x 237.60 um stays in its section "RTL freeze".

## Targets and results

Release 2.0's figures are from run release-5 (`runs/release_5.rst`, commit
89c8480), judged by `signoff run --release`, and release 1.2's from run
release-4 (`runs/release_4.rst`, commit 5c233a3); release 2.1's are in
"Release 2.1". `runs/signoff.csv` holds release 2.0's figures (rows
`rdo_ranker`) and release 2.1's (rows `rdo_ranker_eco`), written by
`signoff run --record` in release-6's `make signoff`; release 2.0's rows
came out as release-5 wrote them.

| Target | Specification | Release 1.2 (release-4, 5c233a3) | Release 2.0 (release-5, 89c8480) | Status |
|---|---|---|---|---|
| Outline | L with a north-east notch of about 40% x 45%, derived at 52% from synthesis | 237.60 x 237.60 um, notch 95.04 x 106.92 um, L 46,292 um2 (56,454 um2 box) | 224.64 x 224.64 um, notch 89.64 x 101.52 um, L 41,363 um2 (50,463 um2 box) | Frozen |
| Utilization over the L | 52% from synthesis | 46.3% from synthesis, 49.6% placed | 51.9% from synthesis, 55.7% placed | Met |
| Core clock, setup | 850 MHz (1,176 ps), 35 ps uncertainty, 5% OCV; project margin +20 ps at SS | func: +25.0 ps at SS, +301.0 at TT, +359.5 at FF | func: +41.9 ps at SS, +307.2 at TT, +362.3 at FF | Met |
| Shift, setup | 100 MHz | +941.3 ps at SS | +947.9 ps at SS | Met |
| Hold | 8 ps uncertainty, non-negative at every corner | func and shift: +18.6 ps at SS, +11.1 at TT, +3.5 at FF (-0.9 ps before the ECO) | func and shift: +7.5 ps at SS, +10.6 at TT, +2.8 at FF (-7.1 ps before the ECO) | Met |
| Clock-pin slew at TT | at most 60 ps (54 ps, 10% under, as the project's goal) | 31.6 ps at worst; 45.5 ps at SS and 31.7 ps at FF; no ECO leaf buffer | 41.3 ps at worst; 49.0 ps at SS and 38.4 ps at FF; 37.8 ps at TT after the tree; no ECO leaf buffer | Met |
| Hold cells | at most 3% of the placed cells | 2,925 (2.7% of 108,290), 83 of them in the ECO | 3,478 (3.19% of 108,956), 256 of them in the ECO | Missed after three floorplans (own pending row) |
| ECO routing | one attempt | one attempt, 1,844 s; 164 nets rerouted, 5,169 freed by the access rule | one attempt, 1,877 s; 460 nets rerouted, 5,287 freed by the access rule | Met |
| Slew and capacitance, Liberty | at most 320 ps | no pin over (285 ps at worst) | no pin over (265 ps at worst) | Met |
| Port buffers | a buffer at every port | every port | every port | Met |
| Sustained block interval | at most 1,024 cycles | 1,024 | 1,024 | Met |
| Latency, last prediction row to last ranking beat | at most 1,200 cycles | 1,188 from acceptance (back-to-back), 1,190 from offer (paced) | the same | Met |
| State recurrence | at most 4 cycles, no multicycle path | 4, measured in every bench run by the lane checker | the same | Met |
| Size | about 50,000 placed cells, ceiling 100,000 | 99,223 synthesized; 108,290 placed (114,491 with taps) | 99,223 synthesized; 108,956 placed (114,356 with taps) | Ceiling met; plan missed (own pending row) |
| Cell area | recorded | 16,043 um2 | 16,114 um2 | Recorded |
| Routing | no overflow, no DRC marker | no overflow at global route, 0 router violations after the ECO, 0.657 m | no overflow at global route, 0 router violations after the ECO, 0.631 m | Met |
| DRC, LVS | the kit's deck, and every pin traced | pass | pass | Met |
| IR drop | at most 2% | 1.32% on VDD, 0.79% on VSS | 1.30% on VDD, 0.79% on VSS | Met |
| Power | recorded | 56.8 mW on the bench workload at 850 MHz (0.93 mW leakage), 0.27 mW of it in hold cells (SRAMs from the specification's estimates) | 57.0 mW (0.93 mW leakage), 0.34 mW of it in hold cells (estimates likewise) | Recorded |
| Equivalence, crossings, structure, gate-level bench | pass | pass | pass | Met |
| RTL against the final netlist | pass | every register and SRAM input proved; 194 of 52,013 points rest on the random runs | every register and SRAM input proved; 195 of 52,013 points rest on the random runs | Met |
| Coverage | 90% of lines and branches | 99.8% of lines and branches | the same | Met |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20; 3 survivors proved equivalent, 1 caught by a unit bench | the same | Met |
| Scan | 16 core chains and one register chain, shifted | 17 chains pass the shift simulation on the final netlist | the same | Met |
| Lane groups, SLVT, pins, ports | each lane box under 4,800 um2, apart; SLVT at most 25%; a buffer at every port | 2,503 um2 each; 365 SLVT cells (0.3%); every floorplan and port item passes | 2,503 um2 each; 520 SLVT cells (0.5%); every floorplan and port item passes | Met |
| Hand-off views | timed as sign-off times the block | `check-views` passes (57 checks); within +4.80 ps at SS and +5.11 ps at FF | `check-views` passes (57 checks); within -4.79 ps at SS and +5.11 ps at FF | Met |
| Reset | no control output unknown after reset | passes | passes | Met |
| CI time | about 20 minutes | 859 s on a fresh clone of commit 29f8ed6 (16 of 16 steps, empty `HOME`) | 787 s on a fresh clone of commit 89c8480 (16 of 16 steps, empty `HOME`) | Met |

Release 1.1 (commit 94c73eb) had +28.9 ps of setup at SS, +2.9 ps of hold
at FF, 3,857 hold cells (2.9%) and 59.7 mW on release 1.0's outline
(`runs/release_3.rst`). Release 1.0 (commit d8ce4d4) had +23.4 ps of setup
at SS, +5.9 ps of hold at FF, 6,928 hold cells (5.1%), a clock pin at
59.2 ps at TT after an ECO leaf buffer, an ECO routed in two attempts and
60.3 mW (`runs/release_1.rst`).

The outline is frozen for release 2.0 at 51.9% utilization from synthesis;
`make check-floorplan` fails on any other box or notch and reports the
figure beside the 52% (specification, "Floorplan"). The floorplan stage
prints the outline that the netlist's area derives beside the frozen one.

In release-5's `make signoff` every own check passed on the final database:
`check-final`, `clock-slew`, `clock-slew-final`, `hold-census`,
`bench-figures`, `recurrence-runs`, `scan-sim` (17 chains of the final
netlist), `reset-sim`, `check-views` and `compare-liberty`. None of them
judges the share of hold cells, which the table above holds to 3%.

## Release 2.1

Release 2.1 is a functional ECO. Release 2.0's RTL, testbench, bench data,
synthesis script and flow stay as they are, and `make` still builds release
2.0's database first. The RTL change (`eco/rtl.patch`, 13 lines of
`rtl/register_file_core.sv`) and the testbench's added checks
(`eco/tb.patch`, 283 lines in the framing run) are applied to a copy under
`build/eco/src`. The stages in `eco/eco.mk` synthesize the copy with the
released script, copy the changed registers' fan-in cones into release 2.0's
final database and sweep the cells left dead, place the new cells with every
start cell locked, hang the new flops on the nearest clock leaves and in scan
chain 4, route the changed nets with the access rule near the new cells,
then run a timing ECO on sign-off's extraction that fixes hold to 6 ps only
at the patch's endpoints (`doc/specification.rst`, "Release 2.1 ECO"). The
ECO's databases, GDS and views go to `build/eco`.

![ECO layout](runs/eco_1.png)

The ECO's new flops are red, its copied gates blue and its hold buffers
orange. The picture was drawn from trial eco21-1's database; the same
script on release-6's database drew it byte for byte again.

Release 2.1's figures are from run release-6 (`runs/release_6.rst`, commit
3be7ad1, records in commit ced5a38), judged by `signoff run --release` on
`signoff/rdo_ranker_eco.toml`; release 2.0's are from run release-5. The
ECO's stages in release-6 repeated trial eco21-1 (`runs/eco_1.rst`) net for
net, and release 2.0's stages repeated release-5.

| Target | Goal | Release 2.0 (release-5, 89c8480) | Release 2.1 (release-6, 3be7ad1) |
|---|---|---|---|
| Frozen: ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8 | unchanged but the patch's removed cells and new flops | — | 11 of 11 items pass |
| Cells moved | 0 | — | 0 |
| Cells added | at most 320 | — | 264 (254 of the patch: 238 gates and 16 `SDFHx1`; 4 hold, 6 scan-enable buffers) |
| Cells removed | at most 106 | — | 106 |
| Cells resized | recorded | — | 0 |
| Nets routed again | at most 1,000 | — | 771 |
| ECO routing | one attempt each | one attempt (1,877 s) | logic one attempt (735 nets, 1,338 s), timing one attempt (109 nets, 1,265 s) |
| Setup, func, SS / TT / FF | +20 ps at SS | +41.9 / +307.2 / +362.3 ps | +41.9 / +306.9 / +361.1 ps |
| Setup, shift, SS | non-negative | +947.9 ps | +947.0 ps |
| Hold, SS / TT / FF | non-negative | +7.5 / +10.6 / +2.8 ps | +7.5 / +11.1 / +2.3 ps (-13.2 ps at 4 endpoints before the timing ECO) |
| Hold cells | at most 3% of the placed cells | 3,478 (3.19% of 108,956) | 3,482 (3.19% of 109,114), 4 of them in the ECO |
| Clock-pin slew, SS / TT / FF | 54 ps at TT, no ECO leaf buffer | 49.0 / 41.3 / 38.4 ps | 49.0 / 41.3 / 38.4 ps, no clock cell added |
| Synthesized cells | under 100,000 | 99,223 | 99,362 |
| Placed cells with taps | recorded | 114,356 | 114,514 |
| Bench figures | 1,024, at most 1,200, 4 | 1,024, 1,188 / 1,190, 4 | the same on the patched RTL |
| Scan chains | 17 shifted | 17, chain 4 at 1,058 flops | 17, chain 4 at 1,074 flops |
| LEF | equal to release 2.0's | — | equal (`make eco-lef`) |
| Liberty views against flat timing | within 10 ps | -4.79 ps at SS, +5.11 ps at FF | -4.79 ps at SS, +5.12 ps at FF |
| Power | recorded | 57.03 mW | 57.06 mW |
| Wire, IR drop | recorded, at most 2% | 0.631 m; 1.30% / 0.79% | 0.633 m; 1.30% / 0.79% |
| CI time | about 20 minutes | 787 s (16 steps) | 550 s on a fresh clone of commit 2a3c0d0 with an empty `HOME` (18 of 18 steps, the ECO's function checks among them) |

A read of `DISCARDS` in the cycle in which the count steps returns the count
before the block, and the next read returns the new count
(`doc/interface.rst`); the framing run's 14 reads at offsets -3 to +3 of
an increment pass on the patched RTL and, in sign-off's gate-level runs,
on the ECO's synthesized and final netlists.

In release-6 every own check of the ECO passed: `eco-check-final`,
`eco-clock-slew-final`, `eco-hold-census`, `eco-scan-sim`,
`eco-reset-sim`, `eco-bench`, `eco-check-views`, `eco-compare-liberty`
and `eco-lef`. The ECO's 4 hold cells serve 2 scan hops between leaves and
2 functional endpoints; with release 2.0's 3,478 they are 3,482, 3.19% of
109,114 placed cells, so release 2.0's hold-cell row stands.

## Timing

The block is flat: its timing is sign-off's own. `signoff run` extracts the
final layout and times it whole, in one OpenROAD session for each mode
(`func`, `shift`) and corner (slow, typical, fast), with propagated clocks. No timing
view of a part stands in for the netlist, and the Liberty views under
`build/flow/views/` are written only for the parent.

## Using the repository

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(units, pipeline, memories, scan, clock tree, floorplan, RTL freeze),
`doc/algorithm.rst` (the bit-exact computation), `doc/interface.rst` (ports,
beats, registers, resets) and `doc/design_review.rst` (review findings and
their cover). Run records are under `runs/`.

| Command | What it does |
|---|---|
| `make test` | The CI tests: reference model, sign-off function checks, flow through global placement, early sign-off, floorplan check, four-state reset simulation, and the bad cases of the own checks |
| `make signoff` | Everything from a clean checkout: the flow to GDS and the hand-off views, `signoff run` in full (flags in `SIGNOFF_FLAGS`: `--release`, or `--record`, not both), and the own checks; fails if any part fails |
| `make own-checks` | The own checks on the final layout: `check-final`, `clock-slew`, `clock-slew-final`, `hold-census`, `bench-figures`, `recurrence-runs`, `scan-sim` (on the final netlist), `reset-sim`, `check-views`, `compare-liberty` |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `eco`, `final`, `gds` | Flow stages, each saved as a database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make views` | LEF with the L outline, late and min Liberty views at SS and FF (one corner a session), SPEF, netlists, SDC and the pin list, with their check |
| `make check-floorplan`, `check-final` | Floorplan, lane group, SLVT, utilization, pin and scan check on the placed or the final database |
| `make scan-sim`, `reset-sim`, `bench-figures` | Scan shift through all 17 chains; control outputs after reset in a four-state simulation; the bench's interval, latency, loop and measured state recurrence against the goals |
| `make scan-hops` | Scan hop lengths on a database and its chain report (`SCAN_HOPS_DB`, `SCAN_HOPS_CHAINS`, by default the tree stage's), from each flop's QN pin to the next flop's SI pin: hops within one clock leaf and between leaves, their distribution, the counts over 40 and 80 um, the median, the 95th percentile and the longest five |
| `make recurrence-runs` | Every bench run with the state recurrence checker (`tb/state_recurrence_check.sv`) bound into both lanes |
| `make clock-slew`, `clock-slew-final` | Every clock pin's slew at SS, TT and FF after the tree (placement estimates) and on the final layout (sign-off's extraction); fails over 54 ps at TT |
| `make hold-census` | The final layout's hold cells by the kind of path each serves and by the stage that added it, with the launch-to-capture skew at FF |
| `make unit-slack UNIT_STAGE=...` | Placed cells, area and worst setup slack at SS in the function mode by unit on one stage's database (`3_2_place_detail`, `4_1_cts`, `4_2_repair`, `5_1_grt`); `make synth` prints the synthesized cells, area and arithmetic by unit |
| `make eco` | The ECO on the routed database: sign-off's extraction of it, then port buffers, slew and capacitance, sizing on the paths within 30 ps of the clock and hold repaired on those parasitics (`eco.tcl`), and the touched nets routed again, with the nets whose kept wires meet a pin away from the session's access points (`eco_access.tcl`), each attempt in a session of its own (`eco_route.tcl`, at most four); the nets routed again are listed with their reasons in `build/flow/reports/eco_nets.txt` and `eco_route_nets_N.txt` |
| `make compare-liberty` | The Liberty views against flat timing of the final netlist on twelve port arcs at SS and FF |
| `make lane-bench`, `make mutant-proofs` | The lane unit testbench; the formal proofs and the row pass testbench that answer the surviving mutants |
| `make check-floorplan-bad`, `scan-sim-bad`, `reset-sim-bad`, `check-views-bad`, `bench-figures-bad`, `compare-liberty-bad`, `mutant-proofs-bad`, `recurrence-check-bad`, `clock-slew-bad`, `scan-hops-bad`, `period-timing-bad` | Each own check on a bad input, which it must reject |
| `make period-timing` | An analysis aid, not a check: a final layout (`PERIOD_DB`, by default `build/flow/final`) timed on sign-off's extraction (`PERIOD_SPEF_DIR`) at the committed core period, one session for each mode and corner (`PERIOD_JOBS` at once, at most 6, of `PERIOD_THREADS` threads, at most 2): slack, TNS and violating endpoints, the endpoints and cells under +20 ps at SS by unit with their SLVT twins, the ten worst paths' cell and wire delay and weak drivers, hold into the ACS registers at FF, and leakage as LVT and SLVT, reports in `PERIOD_OUT` (`runs/timing_21_at_1081.rst`) |
| `scripts/setup_trace.sh BUILD OUT` | An analysis aid, not a check: the ten worst setup paths of a release build timed on its global routes, before the ECO and on the final layout, with where the slack moved and the wire RC by layer (`runs/setup_trace.rst`) |
| `make model`, `make cases` | Reference model tests; regenerates the bench inputs in `tests/cases/` |

The test command that CI runs is `make test`; its steps run side by side and
took 550 s on a fresh clone of commit 2a3c0d0 with an empty `HOME`, the
release 2.1 ECO's function checks on the patched copy among them. Detailed
routing peaked at 39 GB of memory at 12 threads (`ROUTE_THREADS`) in
release-5, and the ECO's routing at 37 GB, for 21 minutes of routing in an
attempt of 31.

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3
with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The flow's scripts
are the project's own and read the platform files where they lie.

## Known weaknesses

* The ECO's logic stage joins each new flop's `SE` to the scan-enable net of
  its nearest start flop, four a net, without regard to the fanout limit of
  24. In release-6 (as in trial eco21-1) four such nets reached 28 loads, and
  the timing ECO added six buffers for them.
* In release-6 (as in trial eco21-1) the hop that took the new flops into
  chain 4 left its first new flop and its follower about 13 ps short of hold
  on sign-off's extraction, which the timing ECO mended with two of its four
  hold cells. A choice of hop by the
  clock skew estimated on placement parasitics took chain 5 in a trial of the
  logic stage and its routing (equivalence passed), but it made one leaf
  4 to 7 ps later and was not run through the timing ECO and sign-off, so the
  flow keeps the nearest hop.
* Hold at FF falls from +2.8 to +2.3 ps in release 2.1 (release-6), on
  release 2.0's own worst path in the column transform, whose neighbours the ECO routed again.
* The register unit's own bench (`tests/unit/regs_tb.sv`), which no make
  target or CI step runs, reads 0x006 as an unmapped address and fails on the
  patched RTL. The released bench's `table_load` run also reads 0x006 as
  unmapped and passes on the patched RTL only because no block is discarded
  in that run. Both stay as released.
* `eco-check-final` reports the utilization from release 2.0's synthesized
  cell area, which the floorplan stage stored in the database and the ECO
  does not renew.
* The logic and timing stages of the ECO each stop if a start cell moved
  (`eco_logic.tcl`, `eco_timing.tcl`), but neither stop has been seen to
  fire on a bad input: no make target moves a cell to try them. Sign-off's
  frozen placement item and the `cells_moved` goal judge the same thing on
  the final layout and passed.
* The two ECO routing scripts (`eco_logic_route.tcl`, `eco_route_near.tcl`)
  repeat the same attempt-and-retry code rather than share it.

* Release 2.0 misses the project's margin of 3% for hold cells: 3,478 hold
  cells are 3.19% of its 108,956 placed cells (release 1.2: 2.70%). Three
  floorplans of the new outline were tried (`runs/outline_2.rst`); the
  smaller die shortens the data paths into the input unit, the rate lookup
  and rate files, lane 1's stream buffer and the ranking unit, and the ECO
  took 256 cells against release 1.2's 83, since the global routes' estimate
  makes short paths look slower than extracted (`runs/release_5.rst`). The
  figure stands in `signoff/pending` as an own row.
* The ECO's pin-access rule reads only each pin's preferred access point,
  so it takes the wires off more nets than the router would stop on (5,287
  in release 2.0, 5,169 in release 1.2 and 2,776 in release 1.1). In trial
  eco-n1, 4,622 of release 1.2's 5,169 nets kept their wires and the router
  did not stop, but a rule limited to the ECO's cells would have missed
  release-2's stop, 11 grid cells from them. The rule leaves M1 pins and the
  SRAMs' pins out by reasoning, not by a measurement (record "ECO routing at
  the router's own rule"). The stage still allows four attempts.
* The hold margin at FF is 2.8 ps (release 1.2: 3.5 ps, release 1.0:
  5.9 ps). The worst hold path runs from the column transform's output
  register into a column-storage register behind its own clock gate, through
  two hold cells (release-5).
* The worst setup path at SS (+41.9 ps) starts at a `HAxp5` of lane 1's
  quantizer that drives 11.8 fF at 231 ps of slew. The ECO sizes cells only
  on paths within 30 ps, so it was left alone.
* Lane 0's state files still trail its ACS registers by about 21 ps at FF
  after the tree, and lane 1's by about 6 ps, with the one extra buffer on
  the ACS registers (`runs/outline_2.rst`).
* The design is 2.0 times its planned cell count: 99,223 synthesized cells
  (124,918 in release 1.1), under the specification's ceiling of 100,000 by
  777 (`runs/area_1.rst`). The lanes hold 64% of them. The cell figure stands
  in `signoff/pending` as an own row.
* Four mutants survive the sign-off benches (within its bars). Three are
  proved equivalent outside sign-off by `make mutant-proofs` (`formal/`): the
  lane slot mutant in `rtl/rdo_lane.sv`, the residual `pair` mutant in
  `rtl/residual.sv` (the input unit ignores `pred_rd_addr` while `pred_rd_en`
  is low, and the row pass never issues rows in successive cycles, both
  proved), and the column-storage clock gate stuck open in `rtl/col_dct.sv`,
  with `test_enable` low. The fourth, `live` stuck at 1 in `rtl/row_dct.sv`,
  is caught by the row pass unit testbench (`tests/unit/row_blocks_tb.sv`).
  The top-level bench cannot reach it, since in all its runs the next block
  starts at least 40 cycles after the row pass ends the one before.
* The bench cannot see an aborted block's internal work
  (`doc/design_review.rst`, L2).
* The Liberty views differ from flat timing by up to 5.1 ps at the ports
  (on the release-5 layout; `runs/liberty_compare.rst` for route-1), since
  the model is measured from an ideal edge at each port.
* The SRAM views are typical only, so every path through a macro, and the
  macros' power, are estimates. The macros have no layout and are black boxes
  in DRC and LVS.
