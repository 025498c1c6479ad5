Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, in three independent reads (ordinary operation;
limits, errors and mode changes; budgets). A second set of cases came from a
later read of the plan. Each row gives the failing case, its severity, the fix,
and the test or run that covers it. The status column says whether that test
or run has been carried out on the current design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Without rotation, pair p+1's row pass overwrites 15 of the 64 transpose words before the column pass has read them for pair p.
     - Serious
     - The transpose address is rotated from pair to pair, so each pair writes only words already read for the previous pair.
     - Transform unit bench with back-to-back pairs of distinct data; assertion in the row pass; every top-level bench run.
     - Passed (transform unit bench, every bench run)
   * - R2
     - A per-write rule admits a block between the ~60 table writes, so a block runs with mixed tables.
     - Serious
     - ``HOLD`` bit set by reset; no block is admitted while it is set; protected writes are accepted only while held and idle, otherwise refused with ``WRITE_REFUSED``.
     - Bench run ``test=table_load``; register unit bench.
     - Passed (``test=table_load``, register unit bench)
   * - R3
     - The kit model of ``fakeram_256x128`` ORs each write into the old word, so a 0 written over a 1 reads back wrong.
     - Serious
     - Own behavioural models of all three macro types with the LEF pin names.
     - SRAM model bench (writes 0 over 1); every bench run.
     - Passed (SRAM model bench)
   * - R4
     - With back-to-back blocks, block 1 waits for the lanes and its latency reaches 1,619 cycles.
     - Serious
     - Admission control holds beat 540 until the lanes can take the block when its coefficients are complete.
     - Bench run ``test=workload`` prints the worst latency in a block-rate and a back-to-back phase.
     - Passed (1,187 cycles)
   * - R5
     - Prediction memories and coefficient banks stacked in one column leave 8 um of 176 for halos and channels.
     - Serious
     - No two macros share a column. Prediction memories in the north of the west arm, banks on either side of the column transform in the south band.
     - Floorplan check script (macro columns and halos); placed run.
     - Passed (floorplan check, run place-3)
   * - R6
     - Banks shared by both lanes put 900 to 1,400 nets over the banks on M6 against about 1,075 tracks.
     - Serious
     - Each bank holds one lane's pairs for two blocks; ``u_coef_b`` is mirrored to face lane 1; each lane keeps its own rate table copy.
     - Global route with no overflow and its congestion map.
     - Passed at global route (no overflow, run place-3); not routed
   * - R7
     - Stock straps on M5 and M6 take 18% of the tracks and join none of the macros' M4 stripes, against the requirement of power on M8 and M9.
     - Serious
     - M1 and M2 rails, via stacks, an M8 and M9 mesh with M9 pins; macro M4 stripes joined under the M9 straps; no straps on M3 to M7.
     - Sign-off ``ir`` and the floorplan check of routing layers.
     - Layer check passed; ``ir`` not run
   * - R8
     - Level zero and the nonzero even level lead to the same state, so a two-input ACS loses a candidate.
     - Moderate
     - The front end keeps the lower of the two for each quantizer and class (ties to level zero).
     - Model test: the two-input trellis equals a plain three-candidate trellis on random blocks.
     - Passed (240 random blocks)
   * - R9
     - A single-port source memory with 64-bit words cannot take a 128-bit beat every cycle.
     - Moderate
     - Source beats are accepted at most every second cycle, stated in the interface.
     - Bench run with ``in_valid`` held high through the source section.
     - Passed (``test=input_gaps``)
   * - R10
     - The reverse diagonal scan needs a whole 4x4 group live, and no write mask exists on the banks.
     - Moderate
     - Bank words hold half a 4x4 group in scan order; the column pass assembles groups; each lane has a stream buffer.
     - First synthesis cell count by unit.
     - Counted; the transform is over its budget
   * - R11
     - An ICG test enable held at 1 blocks clock propagation in OpenSTA, so shift hold goes unrepaired.
     - Moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free; the sign-off modes hold them.
     - Sign-off hold in ``shift`` at the fast corner.
     - Not run
   * - R12
     - A scan output has no budget in ``func``.
     - Moderate
     - Scan ports get 30% of their clock's period in each mode.
     - Sign-off ``sdc`` and ``constrained`` in both modes.
     - Passed in the early sign-off run on the placed database
   * - R13
     - The reset pins had no constraint.
     - Moderate
     - ``set_max_delay`` bounds with hold false paths and reset crossing entries in both modes.
     - Sign-off ``constrained`` and ``crossings``.
     - ``constrained`` passed in the early run; ``crossings`` not run
   * - R14
     - A request raised during a register reset reaches the core and is carried out while ``reg_ack`` is held low.
     - Moderate
     - The port is registered in ``clk_reg`` flops that the synchronized register reset clears, before it crosses.
     - Bench run with a request pending across a register reset and an access in the first cycle after it.
     - Passed (``test=reg_reset``, register unit bench)
   * - R15
     - Flops and cell area were understated (8,400 flops and 6,700 um2 against about 11,000 and 8,200).
     - Moderate
     - Budget and outline use the corrected figures; read ports 0 to 3 reduce to 4:1 selects.
     - First synthesis cell and flop count by unit.
     - Counted; 136,938 cells and 17,315 flops, far over the corrected budget
   * - R16
     - The fakeram inputs need 50 ps of hold at every corner, and a flop's clock-to-output at FF is about 30 ps.
     - Moderate
     - SRAM clock pins hung early on the register tree, or the hold buffers counted.
     - Sign-off hold at FF.
     - Not run
   * - R17
     - The transpose memory draws about 4.7 mW with both clocks running every cycle, more than the stated 1.5 mW.
     - Moderate
     - Drop analysis uses the Liberty power plus the stated figure; idle macro clocks are gated.
     - Sign-off ``power`` and ``ir``.
     - Macro clocks gated in the RTL; ``power`` and ``ir`` not run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - ``out_ready`` low for 1,100 cycles: the next block starts in the lanes and overwrites the finished block's final states.
     - Serious
     - A lane holds its results until the ranking unit takes them and only then starts the next block; a held lane counts as busy for admission control.
     - Bench run ``test=backpressure`` with a stall of more than 1,100 cycles.
     - Passed (``test=backpressure``)
   * - S2
     - 14 bits cannot hold the VVC intermediate prediction (-6,138 to 22,506), and the sign and offset were undefined.
     - Serious
     - Each lane is a signed 16-bit value equal to the VVC prediction minus 8,192, and 16,384 is added back before the shift.
     - Model test with overshoot values; bench run with extreme predictions.
     - Passed (model test, ``test=corners``)
   * - S3
     - A core reset while ``reg_ack`` is high and the host holds ``reg_req`` repeats an acknowledged write.
     - Serious
     - The handshake phase is kept in ``clk_reg``: ``reg_ack`` is latched until ``reg_req`` falls, and the request to the core is dropped at once; the core reset's minimum length covers the remaining crossing.
     - Register unit bench and the top-level reset runs.
     - Passed (register unit bench, ``test=core_reset``, ``test=reset_sweep``)
   * - S4
     - A path rate saturated at 24 bits corrupts the reported distortion.
     - Moderate
     - The rate file carries each path's full distortion (30 bits, exact for every winner), the rate is the cost minus it, and both output fields are saturated only after that.
     - Model test; bench run with an escape weight of 65535.
     - Passed (model test, ``test=corners``)
   * - S5
     - The outcome of a table write during a block in flight was undefined.
     - Moderate
     - A refused write is acknowledged, changes nothing and sets ``WRITE_REFUSED``; ``IDLE`` covers partly received blocks.
     - Bench run ``test=table_load``; register unit bench.
     - Passed (``test=table_load``, register unit bench)

Architecture changes
--------------------

Two changes to the lane came after the review, both to save area. An
independent reading of each against the algorithm found no fault, and added a
directed bench run (``test=lane_results``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Change
     - Severity
     - Reason
     - Test or run
     - Status
   * - A1
     - The state file has four read ports; the winner is taken from the S1 reads after a pair's last step, not from a fifth port.
     - Not reviewed
     - A 16:1 fifth port at 56 bits cost about 900 cells a lane.
     - Lane unit bench, every top-level bench run, ``test=lane_results`` (tied final states with different rates, and extraction deferred by a held result).
     - Passed; independent review found no fault
   * - A2
     - The rate file holds each path's distortion (30 bits) instead of its rate; the rate is the cost minus it.
     - Not reviewed
     - The rate then needs no accumulator beside the cost, and the distortion field is exact by construction.
     - Lane unit bench, ``test=corners``, ``test=lane_results`` (a full-swing block whose eight pairs all wrap the 30-bit rate subtraction). The subtraction is exact because the rate stays below 2**30 and the winning cost never saturates: the all-zero path from state 0 costs less than 256 x (2**30 + 2**16).
     - Passed; independent review found no fault
