# rdo_ranker

`rdo_ranker` re-ranks the eight bi-prediction vector pairs of each 16x16 luma
block of a VVC encoder by trellis-quantized rate and distortion. For each pair
it forms the bi-prediction average and residual, runs the two-pass 16-point
integer DCT-II, and runs four-state dependent quantization in two lanes that
interleave four pairs each. It returns the pairs in rank order with cost, rate
and distortion. The block is one flat ASAP7 macro with six SRAM macros in an
L-shaped outline. Release 3.0 is its 925 MHz grade; releases up to 2.1 run at
850 MHz.

![routed layout](runs/release_7.png)

The picture is of release-7's final layout, release 3.0. Colours: blue lane
0, green lane 1, orange row transform, purple column transform, cyan residual
and input, yellow ranking, registers and control, mid grey clock, repair and
hold cells (taps left out), dark grey SRAMs, red outlines the lane regions,
black the pins, light grey free rows.

The block is **signed off** as release 3.0: run release-7, a `make signoff`
from a fresh clone of commit 3749220 with an empty `build/`, built the layout
from the RTL at a core clock of 1,081 ps and renewed `runs/signoff.csv`
(`--record`). With that file committed (commit 3ae8ff5), `signoff run
signoff/rdo_ranker.toml --release` on the same build gave `SIGNOFF PASS`
(29 checks passed in both modes at every corner, 5 not applicable), and
every own check passed (`runs/release_7.rst`). The `period_ns` goal of the
configuration holds the grade at 1.081 ns.

Release 3.0 has release 2.1's function (the `DISCARDS` register, merged into
`rtl/`, `runs/merge_3.rst`) on release 2.0's outline and pins: `make
lef-pins` finds the LEF's outline and all 354 pins equal to release 2.0's.
What a chip that placed release 2.0 or 2.1 must change is in
`doc/integration.rst`. The grade is reached without an RTL change, by three
flow changes from the trials of `runs/grade_3.rst`:

* the quantizers' step product registers clocked three `BUFx6f` later, since
  their multiplier was the one stage that the tree's setup repair left short
  at 1,081 ps (lane 1 at -35 ps on the global routes);
* hold cells sized against their delay at SS, with the stage's setup margin
  kept, and placed up the short paths of an endpoint that has no setup room
  (the ranking unit's compare registers, which were 15 ps short at FF);
* SLVT cells only where setup repair needs them, 1,164 of 109,067 (1.07%).

The timing of release 2.1's layout at the new period is in
`runs/timing_21_at_1081.rst` (run period21: -53.1 ps at SS), and the
specification's section "Speed grade (release 3.0)" gives the clock budget,
the Vt plan and the hold cost of the later clocks.

Earlier releases: 2.1 is commit 3be7ad1 (run release-6, records in ced5a38),
2.0 is 89c8480 (release-5), 1.2 is 5c233a3 (release-4), 1.1 is 94c73eb
(release-3) and 1.0 is d8ce4d4 (release-1). Each builds its layout, views and
sign-off from its own commit, against the testbench it was released with.
The lock now holds release 2.1's testbench, so an earlier commit fails the
lock item against the current lock, and releases before 2.1 have no
`DISCARDS` register for the new checks to read.

## Release 3.1 (not signed off)

Release 3.1 is release 3.0 with spare cells in the base layers (43 groups,
731 cells) and one fix made in metal on them, `CONTROL` bit 1
`STOP_ON_ERROR` (interface, "Stopping on a framing error"). Its `IDLE` bit
falls at the edge at which a block's first beat is transferred
(`rtl/block_control.sv`), so a protected write whose access edge follows
that beat is refused and the block is ranked with the slice it started
under. `make signoff` builds the base (the RTL in `rtl/`, signed off under
`signoff/rdo_ranker.toml`) and the ECO on the base's final database
(`signoff/rdo_ranker_eco.toml`), whose layout is the released block. The
ECO's RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`,
applied to a copy. The specification's sections "Spare cells (release 3.1)"
and "Metal-only ECO (release 3.1)" give the spares and the ECO's stages.
The change to `IDLE` is in the base's RTL, so it needs no ECO script or
patch of its own.

Release 3.1 is not signed off yet: no release run has reached the end of
`make signoff`. On this machine the target takes longer than a session
allows (detailed routing alone took 9,567 s in run r31-e, against 3,453 s
in release-7), so run r31-e (commit aa98e47) was stopped after the base's
final layout, and the ECO's stages ran by hand on its build. On that build,
kept for the next session, `signoff run --record --only` wrote the figures
of the base and of the ECO into `runs/signoff.csv` at commit 948a965, whose
stage inputs equal aa98e47's (`runs/release31_runs.rst`). Every check that
the two record runs made passed. The base's setup at SS is +1.9 ps, which
passes sign-off but misses the project's margin of +20 ps (release 3.0:
+32.1 ps), because the timing ECO's routing added 0.9 fF beside the output
of a half adder on lane 0's worst path and the flow does not time the
layout after that routing.

`make signoff` now runs the ECO's sign-off beside the base's, and the views
and own checks of both while the two runs go on (`scripts/signoff_all.sh`),
so that under `SIGNOFF_FLAGS=--release` the ECO's sign-off no longer
waits for the base's, nor the own checks for either. The `--release` run of
both configurations and the own checks of both layouts on r31-e's build are
still to come (run release-8).

## Targets and results

Release 3.0's figures are from run release-7 (`runs/release_7.rst`, commit
3749220, records in 3ae8ff5) and release 2.1's from run release-6
(`runs/release_6.rst`, commit 3be7ad1, records in ced5a38), each judged by
`signoff run --release`. `runs/signoff.csv` holds release 3.1's figures from
run r31-e's build, the base's in its `rdo_ranker` rows and the ECO's in its
`rdo_ranker_eco` rows.

| Target | Specification | Release 2.1 (release-6, 3be7ad1) | Release 3.0 (release-7, 3749220) | Status |
|---|---|---|---|---|
| Outline | L with a north-east notch of about 40% x 45%, derived at 52% from synthesis | 224.64 x 224.64 um, notch 89.64 x 101.52 um, L 41,363 um2 (50,463 um2 box) | the same; LEF outline and pins equal release 2.0's (`make lef-pins`) | Frozen |
| Utilization over the L | 52% from synthesis | 51.9% from synthesis, 55.7% placed | 51.9% from synthesis, 55.7% placed | Met |
| Core clock | 850 MHz (1,176 ps) up to 2.1; 925 MHz (1,081 ps) for 3.0 | 1,176 ps | 1,081 ps (`period_ns` goal at most 1.081) | Met |
| Setup, func | 35 ps uncertainty, 5% OCV; project margin +20 ps at SS | +41.9 ps at SS, +306.9 at TT, +361.1 at FF | +32.1 ps at SS, +207.4 at TT, +267.3 at FF | Met |
| Shift, setup | 100 MHz, non-negative | +947.0 ps at SS | +827.2 ps at SS | Met |
| Hold | 8 ps uncertainty, non-negative at every corner in both modes | +7.5 ps at SS, +11.1 at TT, +2.3 at FF | +20.1 ps at SS, +11.3 at TT, +3.5 at FF (-3.3 ps before the ECO) | Met |
| Hold at FF into the ACS registers | recorded, no SLVT on their paths under +15 ps | +12.4 / +8.6 ps (lanes 0 / 1) | +13.2 / +10.3 ps; no SLVT cell on 62 such paths | Met |
| Clock-pin slew | at most 60 ps at TT (54 ps, the project's goal), no ECO leaf buffer | 49.0 / 41.3 / 38.4 ps at SS / TT / FF | 44.3 / 35.1 / 32.5 ps; no ECO leaf buffer | Met |
| Port skew | within 5% of the period of the mean arrival | within the limit | 49.6 ps against 54.1 ps | Met |
| Hold cells | at most 3% of the placed cells | 3,482 (3.19% of 109,114) | 3,258 (2.99% of 109,067), 324 of them in the ECO | Met |
| ECO routing | one attempt | logic and timing ECOs one attempt each (1,338 s, 1,265 s) | one attempt, 1,351 s; 640 nets rerouted, 5,259 freed by the access rule | Met |
| SLVT | at most 25% of the placed cells, by unit against the specification's plan | 520 (0.48%) | 1,164 (1.07%): front ends 292 and 353, lanes' other units 50 and 32, lane 1's group 1, ranking 13, cells without a unit 423 | Met |
| Lane groups | each box under 4,800 um2, apart | 2,503 um2 each | 2,503 um2 each | Met |
| Slew and capacitance, Liberty | at most 320 ps | no pin over | no pin over (288 ps at worst) | Met |
| Port buffers | a buffer at every port | every port | every port | Met |
| Sustained block interval | at most 1,024 cycles | 1,024 | 1,024 | Met |
| Latency, last prediction row to last ranking beat | at most 1,200 cycles | 1,188 from acceptance, 1,190 from offer | the same (1.28 us at 925 MHz) | Met |
| State recurrence | 4 cycles, no multicycle path | 4 | 4 | Met |
| Size | about 50,000 placed cells, ceiling 100,000 | 99,362 synthesized; 109,114 placed | 99,362 synthesized; 109,067 placed (114,467 with taps) | Ceiling met; plan missed (own pending row) |
| Cell area, wire | recorded | 16,135 um2; 0.633 m | 16,145 um2; 0.631 m | Recorded |
| Routing | no overflow, no DRC marker | no overflow, 0 router violations | no overflow, 0 router violations | Met |
| DRC, LVS | the kit's deck, and every pin traced | pass | pass | Met |
| IR drop | at most 2% per rail | 1.30% on VDD, 0.79% on VSS | 1.36% on VDD, 0.83% on VSS | Met |
| Power | recorded, on the bench workload | 57.06 mW at 850 MHz (0.93 mW leakage at TT) | 60.44 mW at 925 MHz (0.94 mW leakage at TT) | Recorded |
| Leakage at SS / TT / FF | recorded | 2.121 / 0.910 / 0.847 mW | 2.153 / 0.916 / 0.851 mW | Recorded |
| Equivalence, crossings, structure, gate-level bench | pass | pass | pass | Met |
| RTL against the final netlist | pass | every register and SRAM input proved | every register and SRAM input proved; 193 of 52,061 points rest on the random runs | Met |
| Coverage | 90% of lines and branches | 99.8% | 99.8% of lines, 99.8% of branches | Met |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20 | 30 of 30 and 16 of 20 | Met |
| Scan | 16 core chains and one register chain, shifted | 17 chains pass | 17 chains pass the shift simulation on the final netlist (longest 1,059 flops) | Met |
| Hand-off views | timed as sign-off times the block | `check-views` passes; within -4.79 ps at SS and +5.12 ps at FF | `check-views` passes (57 checks); within -5.20 ps at SS and +5.23 ps at FF | Met |
| Reset | no control output unknown after reset | passes | passes | Met |
| CI time | about 20 minutes | 550 s (18 steps) | 634 s on a fresh clone of commit 3749220 (19 of 19 steps, empty `HOME`) | Met |

Leakage at each corner is from `make period-timing` on each release's final
layout (runs period21 and release-7), the rest from sign-off. The SRAMs'
typical views give 0.77 mW of the leakage at every corner.

In release-7's `make signoff` every own check passed on the final database:
`check-final`, `clock-slew`, `clock-slew-final`, `hold-census` (with its
ACS section), `bench-figures`, `recurrence-runs`, `scan-sim` (17 chains of
the final netlist), `reset-sim`, `check-views`, `compare-liberty` and
`lef-pins`.

## Release 2.1

Release 2.1 added the read-only `DISCARDS` register as a functional ECO on
release 2.0's routed layout (`runs/release_6.rst`, `runs/eco_1.rst`). Its
RTL and testbench patches are now part of `rtl/` and `tb/`, and its ECO
stages, patches and sign-off configuration are no longer in main; commit
3be7ad1 builds it as released.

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
| `make test` | The CI tests: reference model, sign-off function checks on the base and on the ECO's patched copy, flow through global placement, early sign-off, floorplan check, four-state reset simulation, and the bad cases of the own checks |
| `make signoff` | Everything from a clean checkout: the base's flow to GDS and sign-off's extraction, then `scripts/signoff_all.sh`: `signoff run` in full on the base at once, the metal-only ECO's stages and then `signoff run` in full on the ECO beside the base's run, and the hand-off views and own checks of the base and of the ECO while the two runs go on (flags for both runs in `SIGNOFF_FLAGS`: `--release`, or `--record`, not both; under `--record` the ECO's run follows the base's, since each writes `runs/signoff.csv`); fails if any part fails |
| `make signoff-order-test` | `scripts/signoff_all.sh` against stub commands: the order of its parts with and without `--record`, and a failing status when a part fails (`signoff-order-test-bad`: a copy that ignores `--record` must fail it) |
| `make own-checks` | The own checks on the final layout: `check-final`, `clock-slew`, `clock-slew-final`, `hold-census`, `bench-figures`, `recurrence-runs`, `scan-sim` (on the final netlist), `reset-sim`, `check-views`, `compare-liberty`, `lef-pins` |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `eco`, `final`, `gds` | Flow stages, each saved as a database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make views` | LEF with the L outline, late and min Liberty views at SS and FF (one corner a session), SPEF, netlists, SDC and the pin list, with their check |
| `make check-floorplan`, `check-final` | Floorplan, lane group, SLVT, utilization, pin, scan and spare check on the placed or the final database |
| `make scan-sim`, `reset-sim`, `bench-figures` | Scan shift through all 17 chains; control outputs after reset in a four-state simulation; the bench's interval, latency, loop and measured state recurrence against the goals |
| `make scan-hops` | Scan hop lengths on a database and its chain report (`SCAN_HOPS_DB`, `SCAN_HOPS_CHAINS`, by default the tree stage's), from each flop's QN pin to the next flop's SI pin: hops within one clock leaf and between leaves, their distribution, the counts over 40 and 80 um, the median, the 95th percentile and the longest five |
| `make recurrence-runs` | Every bench run with the state recurrence checker (`tb/state_recurrence_check.sv`) bound into both lanes |
| `make clock-slew`, `clock-slew-final` | Every clock pin's slew at SS, TT and FF after the tree (placement estimates) and on the final layout (sign-off's extraction); fails over 54 ps at TT |
| `make hold-census` | The final layout's hold cells by the kind of path each serves and by the stage that added it, with the launch-to-capture skew at FF, and hold at FF into the ACS registers; fails on an SLVT cell on a path into them under +15 ps of hold at FF |
| `make lef-pins` | The LEF's outline and every pin against release 2.0's (`flow/abstract_release_2_0.txt`, written by `make lef-pins-reference` from a named LEF); fails on a moved, missing or extra pin or another layer |
| `make regs-bench` | The register unit bench (`tests/unit/regs_tb.sv`), with `DISCARDS` |
| `make unit-slack UNIT_STAGE=...` | Placed cells, area and worst setup slack at SS in the function mode by unit on one stage's database (`3_2_place_detail`, `4_1_cts`, `4_2_repair`, `5_1_grt`); `make synth` prints the synthesized cells, area and arithmetic by unit |
| `make eco` | The ECO on the routed database: sign-off's extraction of it, then port buffers, slew and capacitance, sizing on the paths within 30 ps of the clock and hold repaired on those parasitics (`eco.tcl`), and the touched nets routed again, with the nets whose kept wires meet a pin away from the session's access points (`eco_access.tcl`), each attempt in a session of its own (`eco_route.tcl`, at most four); the nets routed again are listed with their reasons in `build/flow/reports/eco_nets.txt` and `eco_route_nets_N.txt` |
| `make eco-source`, `eco-synth` | The ECO's patched copy (`eco/rtl.patch`, `eco/tb.patch` applied to copies of `rtl/`, `tb/` and `design.json` in `build/eco/src`) and its synthesis, the ECO's `files.synth` |
| `make eco-map`, `eco-route`, `eco-final`, `eco-gds`, `eco-views` | The metal-only ECO on the base's final database: the change mapped onto spare cells with its proof (`eco/scripts/eco_spares.tcl`), only the changed nets routed with every other net held (`eco_metal_route.py`, `eco_metal_splice.py`), the final database without new fill, the GDS and the hand-off views, under `build/eco/` |
| `make eco-own-checks` | The own checks on the ECO's layout and patched copy: `eco-check-final`, `eco-clock-slew-final`, `eco-hold-census`, `eco-scan-sim`, `eco-reset-sim`, `eco-bench`, `eco-check-views`, `eco-compare-liberty`, `eco-lef-pins` |
| `make compare-liberty` | The Liberty views against flat timing of the final netlist on twelve port arcs at SS and FF |
| `make lane-bench`, `make mutant-proofs` | The lane unit testbench; the formal proofs and the row pass testbench that answer the surviving mutants |
| `make check-floorplan-bad`, `scan-sim-bad`, `reset-sim-bad`, `check-views-bad`, `bench-figures-bad`, `compare-liberty-bad`, `mutant-proofs-bad`, `recurrence-check-bad`, `clock-slew-bad`, `scan-hops-bad`, `period-timing-bad`, `regs-bench-bad`, `lef-pins-bad`, `hold-census-bad`, `eco-route-bad` | Each own check on a bad input, which it must reject (`hold-census-bad` needs a final layout and `eco-route-bad` the ECO's routing, so CI leaves them out) |
| `make period-timing` | An analysis aid, not a check: a final layout (`PERIOD_DB`, by default `build/flow/final`) timed on sign-off's extraction (`PERIOD_SPEF_DIR`) at the committed core period, one session for each mode and corner (`PERIOD_JOBS` at once, at most 6, of `PERIOD_THREADS` threads, at most 2): slack, TNS and violating endpoints, the endpoints and cells under +20 ps at SS by unit with their SLVT twins, the ten worst paths' cell and wire delay and weak drivers, the slack into and out of the quantizers' step product registers with their output nets' routed length, hold into the ACS registers at FF, and leakage as LVT and SLVT, reports in `PERIOD_OUT` (`runs/timing_21_at_1081.rst`) |
| `scripts/setup_trace.sh BUILD OUT` | An analysis aid, not a check: the ten worst setup paths of a release build timed on its global routes, before the ECO and on the final layout, with where the slack moved and the wire RC by layer (`runs/setup_trace.rst`) |
| `make model`, `make cases` | Reference model tests; regenerates the bench inputs in `tests/cases/` |

The test command that CI runs is `make test`; its 22 steps run side by side.
Its 20 steps before the order test took 994 s on a fresh clone of commit
f9bbebe with an empty `HOME`, on a machine whose flow stages ran 1.3 to 2.3
times as long as before (619 s on commit 68e15fc on the earlier machine;
release 3.0's 19 steps took 622 s on commit 60380da); the ECO's function
checks (`eco_function`, 956 s) are the longest step. The order test and its
bad case (`signoff_order`, `signoff_order_bad_case`) were added at commit
ed8d5f9 and passed alone in 14 s each; CI as a whole has not been run
on that commit, since the machine's memory was taken by run r31-e. Detailed
routing peaked at 39.3 GB of memory at 12 threads (`ROUTE_THREADS`) in run
r31-e, and the ECO's routing at 37 GB in release-5, for 21 minutes of
routing in an attempt of 31.

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3
with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The flow's scripts
are the project's own and read the platform files where they lie.

## Known weaknesses

* Release 3.0's port skew is 49.6 ps against sign-off's limit of 54.1 ps
  (5% of the period) at SS, because step product registers that the tree
  clocks three buffers later ended scan chains. The flow now starts and
  ends no chain on a flop behind a `clk_delay` buffer, and trial sp-2 read
  38.0 ps; the farthest end is then a column-storage flop on a gated
  branch, which the rule does not touch.
* The hold margin at FF is 3.5 ps (release 2.1: 2.3 ps). The worst hold path
  is release 2.0's known one, from the column transform's output delay
  registers into a column-storage register behind its own clock gate.
* Hold cells are 2.99% of the placed cells (3,258 of 109,067), 0.01 points
  under the project's margin of 3%. Release 2.0's own pending row for them
  was removed, since release 3.0 meets the margin; another layout may not.
* The worst setup path at SS (+32.1 ps) is lane 1's S2 adder stage, whose
  largest stage is an `HAxp5` at 137 ps. No larger half adder exists and the
  flow bars its SLVT twin. A second `BUFx6f` on the ACS registers would give
  that stage about 20 ps at SS, at about 12 ps of hold at FF into them
  (design review, S5); the flow keeps one.
* The specification splits the SLVT allowance by unit, but the flow does not
  assign SLVT by unit and no check fails on one unit's count; the check binds
  the block to 25%, and the release record holds the counts against the plan.
* The spares reach the control units within 22.5 um, but the grid leaves
  datapath registers farther away: in trial sp-1, 348 registers of lane 1
  outside its group lie over 37.5 um from a group (50.3 um at most), 157 of
  the residual unit (60.5 um) and 48 of the ranking unit (44.4 um), since no
  group stands in a lane region or the residual channel.
* Leaves that hold mostly spare flops arrive up to about 30 ps later than
  their neighbours at FF, and chain 14 ends on six spare flops with a hop of
  145.6 um (trial sp-1), so a later fix on those flops must check hold first.
* Sign-off's mutant draws (the default and three other seeds) put no mutant
  on the ECO's new logic; the patched bench's checks of it were seen to fail
  on release 3.0's RTL (122 checks), not on a mutant.
* The patched bench's case for a protected write after a first beat runs on
  the bench's typical slice (`STEP` 32, `RECIP` 2,048) with a write of 4,000,
  not on the slice of the report that found the fault (`STEP` 40, `RECIP`
  1,638), because the bench's slices and expected rankings are locked cases.
* The `IDLE` change and its bench case were written together, from the
  fault report's input, not by separate authors as the rest of the patched
  bench was.
* The step product registers now stand at their multiplier's last gates, and
  their output nets run up to 85.9 um (lane 0) and 116.0 um (lane 1) to
  their loads on run r31-e's base. There the paths out of them have +138.1
  and +219.2 ps at SS, and the paths into them +52.2 and +52.4 ps (`make
  period-timing`, `runs/release31_runs.rst`).
* On run r31-e's base, setup at SS is +1.9 ps, under the project's margin of
  +20 ps, at 20 endpoints of lane 0's ACS group (none negative). On the
  worst path the half adder `_87359_` (`HAxp5`) drives 0.92 fF more wire
  capacitance than before the timing ECO, though its net was not routed
  again, and its delay rose by 16.6 ps. The flow does not time the layout
  after the ECO's routing. A timing check after that routing, and a buffer
  after the half adder, need a new layout run.
* One spare group (group 35 in r31-c's placement) stands in the residual
  channel between the prediction memories, beside the framing register
  that it serves, where the other groups keep out to leave room for the
  read buses. Its effect on routing there has not been measured.
* The power-up order of the resets (interface, "Resets") is a stated limit
  on the chip, not a check: no test drives the resets in the wrong order.
* Sign-off allows twelve bench runs, so the patched bench's
  `STOP_ON_ERROR` checks run inside the `aborts` run (229 us of the 300 us
  watchdog), not in a run of their own.
* `make eco-route-bad` needs the ECO's routing, so CI leaves it out; it was
  seen to fail each bad case for its reason on trial eco31-1.
* The register unit's own bench reads every other unmapped address as
  before. The locked top-level bench's `table_load` run still reads 0x006 as
  unmapped and passes only because no block is discarded in that run; it
  stays as locked.
* Lane 0's state files still trail its ACS registers by about 21 ps at FF
  after the tree, and lane 1's by about 6 ps, with the one extra buffer on
  the ACS registers (`runs/outline_2.rst`).
* The design is 2.0 times its planned cell count: 99,362 synthesized cells,
  under the specification's ceiling of 100,000 by 638 (`runs/area_1.rst`).
  The lanes hold 64% of them. The cell figure stands in `signoff/pending` as
  an own row.
* The ECO's pin-access rule reads only each pin's preferred access point,
  so it takes the wires off more nets than the router would stop on (5,259
  in release 3.0). In trial eco-n1, 4,622 of release 1.2's 5,169 nets kept
  their wires and the router did not stop, but a rule limited to the ECO's
  cells would have missed release-2's stop, 11 grid cells from them. The
  rule leaves M1 pins and the SRAMs' pins out by reasoning, not by a
  measurement (record "ECO routing at the router's own rule"). The stage
  still allows four attempts.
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
* The Liberty views differ from flat timing at the ports by the figures in
  the table above, since the model is measured from an ideal edge at each
  port.
* The SRAM views are typical only, so every path through a macro, and the
  macros' power, are estimates. The macros have no layout and are black boxes
  in DRC and LVS.
