# rdo_ranker

`rdo_ranker` re-ranks the eight bi-prediction vector pairs of each 16x16 luma
block of a VVC encoder by trellis-quantized rate and distortion. For each pair
it forms the bi-prediction average and residual, runs the two-pass 16-point
integer DCT-II, and runs four-state dependent quantization in two lanes that
interleave four pairs each. It returns the pairs in rank order with cost, rate
and distortion. The block is one flat ASAP7 macro with six SRAM macros in an
L-shaped outline. Releases 3.0 and 3.1 run at 925 MHz; releases up to 2.1
run at 850 MHz.

![routed layout](runs/release_8.png)

The picture is of release-8's final layout, release 3.1. Colours: blue lane
0, green lane 1, orange row transform, purple column transform, cyan residual
and input, yellow ranking, registers and control, mid grey clock, repair and
hold cells (taps left out), dark grey SRAMs, magenta the spare groups, red
outlines the lane regions, black the pins, light grey free rows.

## Release 3.1

The block is **signed off** as release 3.1. Run r31-e, a `make signoff`
from a fresh clone of commit aa98e47 with an empty `build/`, built the base
layout from the RTL at a core clock of 1,081 ps and was stopped after the
base's GDS at the end of its session, and the metal-only ECO's stages ran
on its build. In the next session `signoff run --record --only` wrote the
figures of both layouts into `runs/signoff.csv` (commit a20ca82). Run
release-8, `make signoff SIGNOFF_FLAGS=--release` in a clone of a20ca82 on
the same build, redid no stage, since no stage's inputs had changed, and
gave `SIGNOFF PASS` on the base (29 checks passed, 5 not applicable) and on
the ECO (30 passed, 4 not applicable). Every own check of both layouts
passed (`runs/release_8.rst`, `runs/release31_runs.rst`). The target was
not run from an empty `build/` in one session, because on this machine the
flow alone takes 4 h 54 min.

Release 3.1 is release 3.0 with spare cells in the base layers (43 groups,
731 cells) and one fix made in metal on them, `CONTROL` bit 1
`STOP_ON_ERROR` (interface, "Stopping on a framing error"). Its `IDLE` bit
falls at the edge at which a block's first beat is transferred
(`rtl/block_control.sv`), so a protected write whose access edge follows
that beat is refused and the block is ranked with the slice it started
under. `make signoff` builds the base (the RTL in `rtl/`, signed off under
`signoff/rdo_ranker.toml`) and the ECO on the base's final database
(`signoff/rdo_ranker_eco.toml`), whose layout is the released block and
whose views are in `build/eco/views/`. The ECO's RTL and testbench changes
are `eco/rtl.patch` and `eco/tb.patch`, applied to a copy. The
specification's sections "Spare cells (release 3.1)" and "Metal-only ECO
(release 3.1)" give the spares and the ECO's stages, and what a chip that
placed release 3.0 must change is in `doc/integration.rst`. The outline and
all 354 pins are release 2.0's (`make lef-pins` and `make eco-lef-pins`).
The change to `IDLE` is in the base's RTL, so it needs no ECO script or
patch of its own.

Setup at SS is +1.9 ps, which passes sign-off but misses the project's
margin of +20 ps (release 3.0: +32.1 ps). The timing ECO's routing added
0.92 fF beside the output of a half adder on lane 0's worst path, and the
flow does not time the layout after that routing (`runs/release31_runs.rst`,
"Setup under the project's margin").

`make signoff` runs the ECO's sign-off beside the base's, and the views and
own checks of both while the two runs go on (`scripts/signoff_all.sh`).
Under `SIGNOFF_FLAGS=--record` the ECO's run follows the base's.

Earlier releases: 3.0 is commit 3749220 (run release-7, records in
3ae8ff5), 2.1 is 3be7ad1 (release-6, records in ced5a38), 2.0 is 89c8480
(release-5), 1.2 is 5c233a3 (release-4), 1.1 is 94c73eb (release-3) and 1.0
is d8ce4d4 (release-1). Each builds its layout, views and sign-off from its
own commit, against the testbench it was released with. The lock holds
release 2.1's testbench, so a commit before 2.1 fails the lock item against
the current lock, and releases before 2.1 have no `DISCARDS` register for
the new checks to read. Release 3.0 reached its grade without an RTL change,
by three flow changes that release 3.1 keeps (`runs/grade_3.rst`): the
quantizers' step product registers clocked three `BUFx6f` later, hold cells
sized against their delay at SS, and SLVT only in setup repair.

## Targets and results

Release 3.1's figures are from run release-8 (`runs/release_8.rst`, commit
a20ca82, on run r31-e's build of commit aa98e47) and release 3.0's from run
release-7 (`runs/release_7.rst`, commit 3749220, records in 3ae8ff5), each
judged by `signoff run --release`. Release 2.1's are in `runs/release_6.rst`
(commit 3be7ad1). `runs/signoff.csv` holds release 3.1's figures, the base's
in its `rdo_ranker` rows and the ECO's in its `rdo_ranker_eco` rows.

| Target | Specification | Release 3.0 (release-7, 3749220) | Release 3.1 (release-8, a20ca82) | Status |
|---|---|---|---|---|
| Outline | L with a north-east notch of about 40% x 45%, derived at 52% from synthesis | the same; LEF outline and pins equal release 2.0's (`make lef-pins`) | the same (`make lef-pins`, `make eco-lef-pins`) | Frozen |
| Utilization over the L | 52% from synthesis | 51.9% from synthesis, 55.7% placed | 51.9% from synthesis, 55.9% placed | Met |
| Core clock | 850 MHz (1,176 ps) up to 2.1; 925 MHz (1,081 ps) from 3.0 | 1,081 ps (`period_ns` goal at most 1.081) | 1,081 ps (`period_ns` goal at most 1.081) | Met |
| Setup, func | 35 ps uncertainty, 5% OCV; project margin +20 ps at SS | +32.1 ps at SS, +207.4 at TT, +267.3 at FF | +1.9 ps at SS (under the project's +20 ps), +204.0 at TT, +268.9 at FF | Met in sign-off; project margin missed |
| Shift, setup | 100 MHz, non-negative | +827.2 ps at SS | +842.8 ps at SS | Met |
| Hold | 8 ps uncertainty, non-negative at every corner in both modes | +20.1 ps at SS, +11.3 at TT, +3.5 at FF (-3.3 ps before the ECO) | +12.4 ps at SS, +11.8 at TT, +4.7 at FF (ECO's layout +4.67) | Met |
| Hold at FF into the ACS registers | recorded, no SLVT on their paths under +15 ps | +13.2 / +10.3 ps; no SLVT cell on 62 such paths | +7.68 / +7.56 ps; no SLVT cell on 41 such paths | Met |
| Clock-pin slew | at most 60 ps at TT (54 ps, the project's goal), no ECO leaf buffer | 44.3 / 35.1 / 32.5 ps; no ECO leaf buffer | 46.1 / 41.8 / 40.8 ps; no ECO leaf buffer | Met |
| Port skew | within 5% of the period of the mean arrival | 49.6 ps against 54.1 ps | 39.7 ps against 54.1 ps | Met |
| Hold cells | at most 3% of the placed cells | 3,258 (2.99% of 109,067), 324 of them in the ECO | 3,023 (2.76% of 109,592), 207 of them in the timing ECO | Met |
| ECO routing | one attempt | one attempt, 1,351 s; 640 nets rerouted, 5,259 freed by the access rule | timing ECO one attempt, 3,738 s, 483 nets rerouted, 5,235 freed by the access rule; metal ECO 18 nets, 0 violations | Met |
| SLVT | at most 25% of the placed cells, by unit against the specification's plan | 1,164 (1.07%): front ends 292 and 353, lanes' other units 50 and 32, lane 1's group 1, ranking 13, cells without a unit 423 | 1,001 (0.91%): front ends 227 and 273, lanes' other units 42 and 33, lane 0's group 13, ranking 2, cells without a unit 411 | Met |
| Lane groups | each box under 4,800 um2, apart | 2,503 um2 each | 2,503 um2 each | Met |
| Slew and capacitance, Liberty | at most 320 ps | no pin over (288 ps at worst) | no pin over (289.6 ps at worst) | Met |
| Port buffers | a buffer at every port | every port | every port | Met |
| Sustained block interval | at most 1,024 cycles | 1,024 | 1,024 | Met |
| Latency, last prediction row to last ranking beat | at most 1,200 cycles | the same (1.28 us at 925 MHz) | the same | Met |
| State recurrence | 4 cycles, no multicycle path | 4 | 4 | Met |
| Size | about 50,000 placed cells, ceiling 100,000 | 99,362 synthesized; 109,067 placed (114,467 with taps) | 99,363 synthesized (ECO 99,373); 109,592 placed (114,992 with taps) | Ceiling met; plan missed (own pending row) |
| Cell area, wire | recorded | 16,145 um2; 0.631 m | 16,216 um2; 0.643 m | Recorded |
| Routing | no overflow, no DRC marker | no overflow, 0 router violations | 0 router violations | Met |
| DRC, LVS | the kit's deck, and every pin traced | pass | pass, base and ECO | Met |
| IR drop | at most 2% per rail | 1.36% on VDD, 0.83% on VSS | 1.36% on VDD, 0.83% on VSS | Met |
| Power | recorded, on the bench workload | 60.44 mW at 925 MHz (0.94 mW leakage at TT) | 60.69 mW at 925 MHz (0.94 mW leakage at TT) | Recorded |
| Leakage at SS / TT / FF | recorded | 2.153 / 0.916 / 0.851 mW | 2.155 / 0.916 / 0.851 mW (base) | Recorded |
| Equivalence, crossings, structure, gate-level bench | pass | pass | pass, base and ECO | Met |
| RTL against the final netlist | pass | every register and SRAM input proved; 193 of 52,061 points rest on the random runs | 16,948 of 17,143 registers' next states and every output, clock, reset and SRAM input proved; 0 differences in 64 random runs | Met |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | 99.8% of lines, 99.8% of branches | Met |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 16 of 20 | 30 of 30 and 16 of 20 | Met |
| Scan | 16 core chains and one register chain, shifted | 17 chains pass the shift simulation on the final netlist (longest 1,059 flops) | 17 chains pass on the base's and the ECO's final netlists (longest 1,064 flops) | Met |
| Hand-off views | timed as sign-off times the block | `check-views` passes (57 checks); within -5.20 ps at SS and +5.23 ps at FF | `check-views` passes (57 checks); within -6.23 ps at SS and +4.89 ps at FF | Met |
| Reset | no control output unknown after reset | passes | passes | Met |
| CI time | about 20 minutes | 634 s on a fresh clone of commit 3749220 (19 of 19 steps, empty `HOME`) | 1,308 s on a fresh clone of commit a20ca82 (22 of 22 steps, empty `HOME`) | 9% over, on a slower machine and beside a release run (weakness) |

Leakage at each corner is from `make period-timing` on each release's final
layout (release-7's, and r31-e's base for release 3.1), the rest from
sign-off. The SRAMs' typical views give 0.77 mW of the leakage at every
corner.

In release-8's `make signoff` every own check passed on the base's final
database (`check-final`, `clock-slew`, `clock-slew-final`, `hold-census`
with its ACS section, `bench-figures`, `recurrence-runs`, `scan-sim`,
`reset-sim`, `check-views`, `compare-liberty` and `lef-pins`) and on the
ECO's (`make eco-own-checks`).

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
They took 1,308 s on a fresh clone of commit a20ca82 with an empty `HOME`,
partly beside run release-8 (release 3.0's 19 steps took 622 s on commit
60380da, on an earlier machine whose flow stages ran 1.3 to 2.3 times as
fast). The ECO's function checks (`eco_function`) are the longest step.
Detailed routing peaked at 39.3 GB of memory at 12 threads
(`ROUTE_THREADS`) in run r31-e, and the ECO's routing at 38.5 GB there.

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3
with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The flow's scripts
are the project's own and read the platform files where they lie.

## Known weaknesses

* The port skew is 39.7 ps against sign-off's limit of 54.1 ps (5% of the
  period) at SS. The flow starts and ends no scan chain on a flop behind a
  `clk_delay` buffer, but the rule does not touch gated branches, and the
  register furthest from the mean arrival is an input unit flop
  (`u_input.pred_wdata[123]`).
* The hold margin at FF is 4.7 ps (release 3.0: 3.5 ps), from lane 0's
  state file into its lane winner (`u_lane0.u_lane_winner.low_cost[26]`).
  Hold into the ACS registers at FF is +7.68 and +7.56 ps (lanes 0 and 1),
  so SLVT stays barred from their 41 paths under +15 ps.
* Hold cells are 2.76% of the placed cells (3,023 of 109,592), under the
  project's margin of 3%; release 3.0 had 2.99%.
* The worst setup paths at SS run through an `HAxp5`, the kit's only
  half adder, whose SLVT twin the flow bars. A second `BUFx6f` on the ACS
  registers would give lane 1's S2 adder stage about 20 ps at SS, at about
  12 ps of hold at FF into them (design review, S5); the flow keeps one.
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
* CI took 1,308 s on commit a20ca82, 9% over the specification's figure of
  about 20 minutes. It ran on this slower machine and, for its first 11
  minutes, beside release-8's own checks; `eco_function` alone took 1,286 s.
  It has not been timed on an idle machine.
* `make -n signoff` runs the sign-off for real: make runs a recipe line that
  names `$(MAKE)` even under `-n`, and the target's one line starts
  `scripts/signoff_all.sh`. To list out-of-date stages, use `make -n gds`.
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
* The design is 2.0 times its planned cell count: 99,363 synthesized cells
  (the ECO's copy 99,373), under the specification's ceiling of 100,000 by
  637 (`runs/area_1.rst`).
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
