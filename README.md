# rdo_ranker

`rdo_ranker` re-ranks the eight bi-prediction vector pairs of each 16x16 luma
block of a VVC encoder by trellis-quantized rate and distortion. For each pair
it forms the bi-prediction average and residual, runs the two-pass 16-point
integer DCT-II, and runs four-state dependent quantization in two lanes that
interleave four pairs each. It returns the pairs in rank order with cost, rate
and distortion. The block is one flat ASAP7 macro at 850 MHz with six SRAM
macros in an L-shaped outline.

![routed layout](runs/release_2.png)

The picture is of release-2's final layout; release-3's gives the same
picture byte for byte, since it draws cells and macros, not wires.

Colours: blue lane 0, green lane 1, orange row transform, purple column
transform, cyan residual and input, yellow ranking, registers and control,
light grey clock, repair and hold cells, dark grey SRAMs, red outlines the
lane regions.

The block is **signed off** as release 1.1: run release-3, a `make signoff`
from a fresh clone of commit 94c73eb with an empty `build/`, built the layout,
and its `signoff run signoff/rdo_ranker.toml --release` gave `SIGNOFF PASS`
(29 checks passed in both modes at every corner, 5 not applicable), with every
own check passing (`runs/release_3.rst`). After `runs/signoff.csv` took in
release-3's figures (commit 0863ad7, records only), `signoff run --release`
on the same build passed again. Release 1.1 changes only the back
end of release 1.0: hold repair, the clock tree's leaves and the ECO's
routing. The RTL, the outline, the pins and the function are those of
release 1.0, and so are the sign-off limits. What the block still misses
against the specification, its size, is not a sign-off check; it stands in
`signoff/pending` as an own row.

Main has moved on towards release 1.2, which has not been run. Its synthesis
maps the carry-save trees' full adders onto the kit's `FAx1` and `HAxp5` and
every adder as a Brent-Kung tree (commit c6c2fc2, `runs/area_1.rst`), which
takes the design from 124,918 to 99,223 synthesized cells on the frozen
outline, and hold is fixed on the global routes alone, with one chain for the
short endpoints of a net. Trial area-v3b took that flow to the GDS and the
views: setup +35.8 ps at SS, hold +1.8 ps at FF, 108,631 placed cells, 56.8 mW,
and every sign-off check it ran passed but `goals`, which lacked the bench's figures because the bench checks were left out (`runs/area_2.rst`). Its 3,293 hold
cells are 3.03% of the placed cells, over the target of 3%, and stand in
`signoff/pending` as an own row.

An earlier build of release 1.1, run release-2 from commit a826d5d, was
signed off at commit df25a23 (`runs/release_2.rst`); its ECO routing needed
two attempts, which commit 94c73eb brought to one (`runs/eco_route.rst`).
The two builds are the same up to the ECO's placed database, byte for byte.

Release 1.0 is commit d8ce4d4 (run release-1, `runs/release_1.rst`; its
checkout moved to commit 71509f7, which changes only `signoff/pending`, before
its sign-off step). It stays buildable by `make signoff` from its own
checkout.

The RTL is frozen at commit 277ff10, with one later fix of the lane's
deferred winner read (review finding A1-2, commit e5341bd) and one rewrite of
a DCT statement that sign-off's RTL read could not fold (commit 1ed5763),
and with the outline given in the specification ("RTL freeze"): a die
bounding box of 237.60 x 237.60 um and a north-east notch of 95.04 x 106.92 um
from (142.56, 130.68).

## Targets and results

Release 1.1's figures are from run release-3 (`runs/release_3.rst`, commit
94c73eb), judged by `signoff run --release`, and release 1.0's from run
release-1 (`runs/release_1.rst`, commit d8ce4d4). `runs/signoff.csv`
holds release 1.1's figures, written by `signoff run --record` on the
release-3 build after its release sign-off, which had judged its record
against release-2's figures and passed.

| Target | Specification | Release 1.0 (release-1, d8ce4d4) | Release 1.1 (release-3, 94c73eb) | Status |
|---|---|---|---|---|
| Core clock, setup | 850 MHz (1,176 ps), 35 ps uncertainty, 5% OCV | func: +23.4 ps at SS, +299.4 at TT, +358.0 at FF | func: +28.9 ps at SS, +301.9 at TT, +361.2 at FF | Met |
| Shift, setup | 100 MHz | +904.9 ps at SS | +914.7 ps at SS | Met |
| Hold | 8 ps uncertainty | func and shift: +17.3 ps at SS, +14.1 at TT, +5.9 at FF | func and shift: +14.4 ps at SS, +11.2 at TT, +2.9 at FF (-11.1 ps before the ECO) | Met |
| Clock-pin slew at TT | at most 60 ps (54 ps, 10% under, as the project's goal) | 59.2 ps at worst of 17,016 pins, after an ECO leaf buffer | 40.6 ps at worst; 48.9 ps at SS and 37.4 ps at FF; 35.7 ps at TT after the tree; no ECO leaf buffer | Met |
| Hold cells | about 3% of the placed cells | 6,928 (5.1%), 129 of them in the ECO | 3,857 (2.9%), 329 of them in the ECO | Met |
| ECO routing | one attempt | two attempts (stop on `DRT-1231`) | one attempt, 1,692 s (release-2: two attempts, stop on `DRT-1231` at another pin) | Met |
| Slew and capacitance, Liberty | at most 320 ps | no pin over | no pin over (270 ps at worst) | Met |
| Port buffers | a buffer at every port | every port | every port | Met |
| Sustained block interval | at most 1,024 cycles | 1,024 | 1,024 | Met |
| Latency, last prediction row to last ranking beat | at most 1,200 cycles | 1,188 from acceptance (back-to-back), 1,190 from offer (paced) | the same | Met |
| State recurrence | at most 4 cycles, no multicycle path | 4 (interval / 256) | 4, measured in every bench run by the lane checker | Met |
| Size | about 50,000 placed cells, ceiling 100,000 | 124,918 synthesized; 136,956 placed (143,157 with taps) | 124,918 synthesized; 133,874 placed (140,075 with taps) | Missed (own pending row) |
| Utilization over the L | 52% from synthesis | 51.9% from synthesis, 55.8% placed | 51.9% from synthesis, 55.3% placed | Met |
| Outline | L with a north-east notch of about 40% x 45% | 237.60 x 237.60 um, notch 95.04 x 106.92 um | the same | Frozen |
| Routing | no overflow, no DRC marker | no overflow at global route, 0 router violations after the ECO, 0.805 m | the same, 0.768 m | Met |
| DRC, LVS | the kit's deck, and every pin traced | pass | pass | Met |
| IR drop | at most 2% | 1.32% on VDD, 0.79% on VSS | the same | Met |
| Power | recorded | 60.3 mW on the bench workload at 850 MHz, 0.63 mW of it in hold cells (SRAMs from the specification's estimates) | 59.7 mW, 0.30 mW of it in hold cells (estimates likewise) | Recorded |
| Equivalence, crossings, structure, gate-level bench | pass | pass | pass | Met |
| RTL against the final netlist | pass | every register and SRAM input proved; 199 of 52,007 points rest on the random runs | the same | Met |
| Coverage | 90% of lines and branches | passes | 99.8% of lines and branches | Met |
| Mutants | 26 of 30 and 14 of 20 caught | passes; 3 survivors proved equivalent, 1 caught by a unit bench | 30 of 30 and 16 of 20; the same survivors | Met |
| Scan | 16 core chains and one register chain, shifted | 17 chains pass the shift simulation on the final netlist | the same | Met |
| Lane groups, SLVT, pins, ports | each lane box under 4,800 um2, apart; SLVT at most 25%; a buffer at every port | 3,364 and 3,367 um2; 37 SLVT cells; every floorplan and port item passes | the same | Met |
| Hand-off views | timed as sign-off times the block | `check-views` passes on the final database; Liberty within -4.39 ps of flat timing at SS and +3.21 ps at FF | `check-views` passes; within -4.36 ps at SS and +3.06 ps at FF | Met |
| Reset | no control output unknown after reset | `make reset-sim` passes | passes | Met |
| CI time | about 20 minutes | 663 s on a fresh clone of commit faf95f7 | 661 s on a fresh clone of commit 94c73eb | Met |

In release-3's `make signoff` every own check passed on the final database:
`check-final`, `clock-slew`,
`clock-slew-final`, `hold-census`, `bench-figures`, `recurrence-runs`,
`scan-sim` (17 chains of the final netlist), `reset-sim`, `check-views` and
`compare-liberty`.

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
| `make signoff` | Everything from a clean checkout: the flow to GDS, the hand-off views, `signoff run` in full (flags in `SIGNOFF_FLAGS`: `--release`, or `--record`, not both), and the own checks below; fails if any part fails |
| `make own-checks` | The own checks on the final layout: `check-final`, `clock-slew`, `clock-slew-final`, `hold-census`, `bench-figures`, `recurrence-runs`, `scan-sim` (on the final netlist), `reset-sim`, `check-views`, `compare-liberty` |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `eco`, `final`, `gds` | Flow stages, each saved as a database under `build/flow/`; a stage reruns when the content of its inputs changes |
| `make views` | LEF with the L outline, late and min Liberty views at SS and FF (one corner a session), SPEF, netlists, SDC and the pin list, with their check |
| `make check-floorplan`, `check-final` | Floorplan, lane group, SLVT, utilization, pin and scan check on the placed or the final database |
| `make scan-sim`, `reset-sim`, `bench-figures` | Scan shift through all 17 chains; control outputs after reset in a four-state simulation; the bench's interval, latency, loop and measured state recurrence against the goals |
| `make recurrence-runs` | Every bench run with the state recurrence checker (`tb/state_recurrence_check.sv`) bound into both lanes |
| `make clock-slew`, `clock-slew-final` | Every clock pin's slew at SS, TT and FF after the tree (placement estimates) and on the final layout (sign-off's extraction); fails over 54 ps at TT |
| `make hold-census` | The final layout's hold cells by the kind of path each serves and by the stage that added it, with the launch-to-capture skew at FF |
| `make unit-slack UNIT_STAGE=...` | Placed cells, area and worst setup slack at SS in the function mode by unit on one stage's database (`3_2_place_detail`, `4_1_cts`, `4_2_repair`, `5_1_grt`); `make synth` prints the synthesized cells, area and arithmetic by unit |
| `make eco` | The ECO on the routed database: sign-off's extraction of it, then port buffers, slew, capacitance and hold repaired on those parasitics (`eco.tcl`), and the touched nets routed again, with the nets whose kept wires meet a pin away from the session's access points (`eco_access.tcl`), each attempt in a session of its own (`eco_route.tcl`, at most four) |
| `make compare-liberty` | The Liberty views against flat timing of the final netlist on twelve port arcs at SS and FF |
| `make lane-bench`, `make mutant-proofs` | The lane unit testbench; the formal proofs and the row pass testbench that answer the surviving mutants |
| `make check-floorplan-bad`, `scan-sim-bad`, `reset-sim-bad`, `check-views-bad`, `bench-figures-bad`, `compare-liberty-bad`, `mutant-proofs-bad`, `recurrence-check-bad`, `clock-slew-bad` | Each own check on a bad input, which it must reject |
| `make model`, `make cases` | Reference model tests; regenerates the bench inputs in `tests/cases/` |

The test command that CI runs is `make test`; its steps run side by side and
took 661 s on a fresh clone of commit 94c73eb. Detailed routing needs about
45 GB of memory at 12 threads (`ROUTE_THREADS`), and each attempt of the
ECO's routing about 42 GB and 28 minutes.

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3
with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The flow's scripts
are the project's own and read the platform files where they lie.

## Known weaknesses

* The ECO's pin-access rule reads only each pin's preferred access point,
  so it takes the wires off more nets than the router would stop on (2,776
  in release 1.1, against the 1,076 of release-2's rule), and it leaves M1
  pins and the SRAMs' pins out by reasoning, not by a measurement
  (`runs/eco_route.rst`). The stage still allows four attempts.
* The hold margin at FF is 2.9 ps (release 1.0: 5.9 ps). The worst hold
  path runs from a state-file flop on its pair's gated clock into an ungated
  loop register whose leaf arrives 61.7 ps later (release-3).
* The design is 2.5 times its planned cell count, and over the
  specification's ceiling of 100,000 cells (`runs/synth_cells.rst`): 124,918
  synthesized cells in runs route-3, eco-3, release-1, release-2 and release-3, 69% of them in the two lanes. The cell
  figure stands in `signoff/pending` as an own row.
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
* The Liberty views differ from flat timing by up to 4.4 ps at the ports
  (on the release-1 layout; `runs/liberty_compare.rst` for route-1), since the model is
  measured from an ideal edge at each port.
* The SRAM views are typical only, so every path through a macro, and the
  macros' power, are estimates. The macros have no layout and are black boxes
  in DRC and LVS.
