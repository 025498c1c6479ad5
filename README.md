# rdo_ranker

`rdo_ranker` re-ranks the eight bi-prediction vector pairs of each 16x16 luma
block of a VVC encoder by trellis-quantized rate and distortion. For each pair
it forms the bi-prediction average and residual, runs the two-pass 16-point
integer DCT-II, and runs four-state dependent quantization in two lanes that
interleave four pairs each. It returns the pairs in rank order with cost, rate
and distortion. The block is one flat ASAP7 macro at 850 MHz with six SRAM
macros in an L-shaped outline.

![placed layout](runs/placement.png)

The design is **not signed off**. The RTL, bench and flow run through
placement. Routing, the clock tree, scan stitching and the full sign-off run
are the next work.

## Targets and results

All figures are from commit bc1ef1e (run place-3 in `runs/runs.rst`, and the
sign-off function checks on the same RTL). Nothing has been routed, so every
timing figure is after placement with ideal clocks.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, slow corner | 850 MHz (1,176 ps), setup uncertainty 35 ps, 5% OCV | WNS -26.5 ps, TNS -408 ps after placement, function mode | Within 5% of the period; not routed |
| Sustained block interval | at most 1,024 cycles | 1,024 (bench `test=workload`) | Met |
| Latency, last prediction row to last ranking beat | at most 1,200 cycles | 1,187 (bench `test=workload`) | Met |
| State recurrence | at most 4 cycles, no multicycle path | 4 | Met |
| Size | about 50,000 placed cells, ceiling 100,000 | 136,938 synthesized, 143,744 placed | Missed (see `runs/synth_cells.rst`) |
| Starting utilization | 52% over the L | 51.7% from synthesis, 52.5% placed | Met |
| Outline | L with a north-east notch of about 40% x 45% | 243.00 x 243.00 um, notch 97.20 x 109.08 um | Not frozen |
| Lane groups | each box under 4,800 um2, apart | 3,364 and 3,367 um2, apart | Met (placed) |
| SLVT share | at most 25% of cells | 0% | Met |
| Routing overflow | none | 0 (trial global route) | Met at global route |
| Coverage | 90% of lines and branches | passes | Met |
| Mutants | 26 of 30 and 14 of 20 caught | passes, 6 survivors listed | Met, survivors open |
| Hold at the fast corner, IR drop, DRC, LVS, power | sign-off | not run | Open |

## Using the repository

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
(units, pipeline, memories, floorplan, clocks), `doc/algorithm.rst` (the
bit-exact computation), `doc/interface.rst` (ports, beats, registers, resets)
and `doc/design_review.rst` (review findings and their cover).

| Command | What it does |
|---|---|
| `make test` | The CI tests: reference model, sign-off function checks, flow through global placement, early sign-off, floorplan check |
| `make model` | Reference model tests |
| `make cases` | Regenerates the bench inputs in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saved as a database under `build/flow/` |
| `make check-floorplan` | The project's own floorplan and scan check on the placed database |

The test command that CI runs is `make test`.

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The flow's scripts are
the project's own and read the platform files where they lie.

## Known weaknesses

* Four mutants survive the benches (within the sign-off bars). Two are
  believed to change no port behaviour, by reasoning that no tool has
  proved: `rtl/rdo_lane.sv` line 141 (`cycles_left == 0` stuck at 1 in the
  next slot, because slot and count are loaded together at every start) and
  `rtl/residual.sv` line 51 (`row_issue` inverted, because the pair is read
  two cycles after a row issue and rows are at least four cycles apart). Two
  are missed: `rtl/row_dct.sv` line 64 (`live` stuck at 1, which needs a new
  block to start while the row pass is still busy) and `rtl/col_dct.sv`
  line 226 (a column-storage clock gate stuck open, which needs the bank to
  refuse a write during a column stall). No port stimulus found so far
  reaches either.
* The design is 2.7 times its planned cell count (`runs/synth_cells.rst`).
* The front end's multiplier stages are the slowest left (the worst placed
  path runs from `STEP` into the step product).
