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

Two changes to the lane came after the review, both to save area, with a
directed bench run for them (``test=lane_results``). Their independent review
follows in the next section.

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
     - Moderate
     - A 16:1 fifth port at 56 bits cost about 900 cells a lane.
     - Lane unit bench, every top-level bench run, ``test=lane_results`` (tied final states with different rates, and extraction deferred by a held result).
     - Passed after the A1-2 fix (see "Independent review of A1 and A2")
   * - A2
     - The rate file holds each path's distortion (30 bits) instead of its rate; the rate is the cost minus it.
     - Minor
     - The rate then needs no accumulator beside the cost, and the distortion field is exact by construction.
     - Lane unit bench, ``test=corners``, ``test=lane_results`` (a full-swing block whose eight pairs all wrap the 30-bit rate subtraction). The subtraction is exact because the rate stays below 2**30 and the winning cost never saturates: the all-zero path from state 0 costs less than 256 x (2**30 + 2**16).
     - Passed, with the area saving open (see "Independent review of A1 and A2")

Independent review of A1 and A2
-------------------------------

An independent reader with only the requirements and the specification
checked A1 and A2. The documents read were the requirements, the
specification, the Interface page and the Ranking algorithm page, and the
arithmetic was done by hand. No RTL and no bench were read. The reader
accepted these points of A1 without a finding:

* A pair's last step writes in S3 two cycles before the winner read, so there
  is no read-after-write hazard.
* The recurrence stays at four cycles.
* The four read ports return all four states.
* A winning cost never saturates (at most 274,894,683,904, below
  ``2**40 - 1``).

Each row below gives the reader's case and severity, the answer from the
design as built, and the test or run. Expected values were recomputed with
the reference model. The lane unit bench has no make target. It was built with
Verilator from the lane's RTL at commit 277ff10 and run with the cases of this
review. That run checks 98 blocks and fails with 71 errors, all of them from
A1-2. Every other case in it passes. Copies of the lane with one deliberate
fault each were run against the same cases to show which cases catch what.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Answer or fix
     - Test or run
     - Status
   * - A1-1
     - At full rate a pair's winner is read in the cycle of the next block's first step of that pair, and the file cannot be preloaded. A winner that tapped the read data after the starting states are substituted would report cost, rate and distortion 0 for every pair of a block followed at once by another.
     - Moderate
     - S1 substitutes the starting states after the read, on the path to S2 only, and S3 takes a path distortion of 0. The winner compares the raw read data. The specification's lane section now states this, with the start rule.
     - Lane unit bench: five blocks back to back with their own data, isolated blocks, and starts held back 1 to 7 and 36 cycles (taken 1,028, 1,032 and 1,060 cycles after the previous start). The bench counts 176 winner reads in the cycle of a first step. A lane copy whose winner taps after the substitution fails every block followed at once by another and passes every isolated one. Top level: back-to-back phase of ``test=workload``.
     - Passed (lane unit bench cases, and ``test=workload`` in the sign-off of run route-1)
   * - A1-2
     - Where a finished block waits while ``out_ready`` is low was not specified. Hold ``out_ready`` low for 4,096 cycles or more with blocks offered, release it at each cycle around the next block's end, and check order, repeats, the model and ``in_ready``.
     - Moderate
     - The lane's result registers hold one block. A block that finishes while they are full leaves its final states in the files, the lane takes no start, and the winners are read after the take. The ranking unit holds one more block, and ``in_ready`` falls when both bank halves are busy. Stated in the specification. The deferred read does not wait for pairs 1 to 3 to finish, so a take in the 19 cycles from pair 0's winner read on gives wrong results for the later pairs and a second set of results. This is an RTL defect.
     - Lane unit bench: one block's results held for each of 988 to 1,018 cycles while the next block finishes, and one hold of 3,000 cycles. A copy of the top-level bench with one added run (not in the repository) holds ``out_ready`` low from power-up, offers pool blocks 0 to 4 back to back under slice 0, and raises ``out_ready`` k cycles after beat 540 of block 2 is accepted.
     - Fixed in the RTL: the deferred read now waits for pair 3's last write-back (``windows_passed`` in the lane). Before the fix, holds of 994 to 1,012 cycles in the lane unit bench gave wrong rates for pairs 1 to 3 and 19 extra sets of results (71 errors), and in the top-level copy k = 1,126 to 1,136 gave a wrong ranking of block 2 and eight extra beats. After it the lane unit bench passes, 98 of 98 blocks with 0 errors.
   * - A1-3
     - The stage of the four-way 40-bit compare was not given. It fits one compare per stage only if split.
     - Minor
     - It is split. States 0 and 1, and 2 and 3, are compared in the cycle of the S1 read, the survivors in the next cycle, and the rate file is read and subtracted in the third. Stated in the specification.
     - Setup slack in the sign-off timing of run route-1 (function mode, SS), read from its report: first-level compare at least 119.1 ps, survivor compare 454.2 ps (stored cost) and 506.1 ps (winner select), rate subtraction 135.7 ps. Tie case as A1-4.
     - Passed (read from run route-1, no new timing run)
   * - A1-4
     - Tie test: zero residual, ``STEP`` 1, ``RECIP`` 65,536, ``ESCAPE`` 0, table entries 100, 96, 84 (Q0) and 100, 99, 91 (Q1) for levels 0 to 2 and 100 elsewhere.
     - None
     - The model gives every pair cost 25,600, rate 25,600 and distortion 0, ranked in pair order. A winner that ties to the higher state gives rate 25,595 and distortion 5, and an even branch that ties to ``ke`` gives 21,504 and 4,096, as the reader computed.
     - Model test ``test_tie_in_every_candidate``. Lane unit bench group "ties in every candidate". A lane copy whose winner ties to the higher state fails only that group (rate 25,595), and one with ACS 0's tie reversed fails it too (rate 24,920). The port-level case is not in the top-level bench.
     - Passed (model tests, lane unit bench). Port-level run open.
   * - A1-5
     - The A1 text said the requirements give a fifth read port "for the winners". They give only "four write and five read ports".
     - Minor
     - Corrected. The departure is recorded here: the state file has four read ports, not five, and the fifth read port is on the rate file.
     - None needed
     - Done
   * - A1-6
     - "Each pair starts two steps after the one before" did not define a step, and the 1,064 cycles and the 1,200-cycle bound were not broken down.
     - None
     - The specification defines a step (one scan position of one pair, four cycles) and breaks down both figures.
     - Lane unit bench: start to ``result_valid`` 1,064 cycles for every block whose previous results were taken in time. ``test=workload``: at most 1,188 cycles in run route-1.
     - Done
   * - A2-1
     - Any path's rate is below ``2**30`` (at most 570,416,640), so the recovered rate is exact, and the 96 bits hold.
     - None
     - Agreed.
     - Model test ``test_path_distortion_wraps`` checks both bounds.
     - Passed (model tests)
   * - A2-2
     - The modulo ``2**30`` and the sum of each candidate's low 30 bits were not written down. Port case: source 1,023, ``P0 = P1 = -8,192``, ``STEP`` 91, ``RECIP`` 131,071, level-0 entries 65,535 and the rest 0, ``ESCAPE`` 0.
     - Minor
     - Stated in the specification. The model confirms the reader's values: cost 1,076,977,947, rate 65,535, distortion 1,076,912,412, stored 3,170,588. A full-width subtraction gives rate 16,777,215 and distortion 3,170,588.
     - Model test. Lane unit bench group "path distortion past 2**30" (the reader's pair and seven more) and three earlier blocks whose winners pass ``2**30``. A lane copy with a full-width subtraction fails those five blocks. Top level: ``test=lane_results``, whose full-swing block wraps in every pair. The reader's exact port case is not in the top-level bench.
     - Passed (model tests, lane unit bench, ``test=lane_results`` in run route-1). Exact port case open.
   * - A2-3
     - When the rate file is read for the winner was not stated. At full rate that read falls in the cycle of the next block's first write to the same entries, and is right only if the file returns the old value.
     - Minor
     - Stated: the fifth port is read two cycles after the winner read, in S3's read slot of the pair, and the files are flops written at the clock edge. The RTL has no assertion for it, and the freeze keeps one out.
     - Lane unit bench: 209 winner rate reads in the cycle of a write to the same pair, every rate equal to the model's. A rate file copy that forwards the write data to the fifth port fails every block followed at once by another.
     - Passed (lane unit bench cases)
   * - A2-4
     - Ties. The A1-4 case catches a wrong carry (distortion 4,096 in place of 0).
     - None
     - Agreed, see A1-4.
     - As A1-4.
     - Passed (model tests, lane unit bench)
   * - A2-5
     - Rate saturation is reachable at the ports: residual 1,023 everywhere, ``STEP`` 1, ``RECIP`` 65,536, ``ESCAPE`` and every table entry 65,535. Distortion saturation was not shown reachable at the ports.
     - Minor
     - The model confirms cost 18,546,405, rate 16,777,215 and distortion 0. A distortion formed from the saturated rate would be 1,769,190. The lane passes the rate whole (18,546,405) and the ranking unit saturates it after forming the distortion. By reasoning, not proof, a distortion above ``2**32 - 1`` cannot arise from the ports, because a winner costs no more than the all-zero path, about 1.09 x 10**9 for a full-swing residual.
     - Model test ``test_rate_saturates_before_distortion``. Lane unit bench group "rate past 2**24" and two earlier blocks. Top level: ``test=corners`` with the slice of escape weight 65,535. The reader's exact port case is not in the top-level bench. Distortion saturation sits in the ranking unit and was not run here.
     - Passed (model tests, lane unit bench). Exact port case and distortion saturation open.
   * - A2-6
     - The area saving of A2 over storing the rate was not explained.
     - None
     - Not shown. No synthesis compares A2 with a file of 30-bit rates. A rate form would add the 16-bit branch rates that S2 already selects where A2 registers six 30-bit branch distortions, and would need no subtraction in the lane, so A2 may save no area.
     - None run
     - Open

One-lane study
--------------

A one-lane build, the requirements' accepted fallback for size, was given to
an independent reader with the requirements and the plan. Its first finding
decided the matter, and the design keeps two lanes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - At the full input rate one lane's second pass ends about 1,950 cycles after the last prediction row is offered. It meets the latency bound of 1,200 cycles only by holding the last row of every block for about 770 cycles, which is back-pressure that the target excludes.
     - Serious
     - Two lanes are kept, and the planned size is the measured one (specification, "Units" and "Budgets"). The bench measures the latency from the first cycle in which the last row's first beat is offered, in the paced phase (one block every 1,024 cycles), beside the latency from acceptance in the back-to-back phase, and fails a block over 1,200 cycles in either.
     - ``test=workload``: ``FIGURE block_latency_offer_cycles`` and ``FIGURE block_latency_cycles``; ``make bench-figures`` holds both to 1,200.
     - Passed (1,190 cycles from offer, 1,188 from acceptance, sign-off design and bench run of commit 5959d11)
   * - L2
     - A block that ends early with ``in_last`` after a unit has started on its data can leave work in flight, so that a later block's results pair with stale ones, unless it is flushed and ``IDLE`` stays low until it drains.
     - Moderate
     - The aborted block's memory half stays busy and ``IDLE`` stays low until its work has drained.
     - ``test=aborts``: twelve aborts at beats 34 to 543 (and a 544th beat without ``in_last``), each right behind a good block whose ranking is still outstanding, then a slow block with long gaps; every later ranking is checked, and ``IDLE`` is polled throughout. A second phase aborts with nothing behind it, waits for ``IDLE`` and makes a protected write, which must not be refused. The bench cannot see an aborted block's internal work, and only the aborts at beats 34 and 60 find the transform chain still on the previous block; the others find only the lanes busy.
     - Passed (sign-off design and bench run of commit 5959d11)

Release 2.0 review
------------------

The derivative of release 2.0 (the outline derived again from release 1.2's
netlist, the density of global placement and the ACS registers' later
clock) was given to an independent reader with the requirements, the
specification and the integration notes. The reader recomputed the
outline, the macro places, the pin pitches and the latency, and found them
right. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - The clock-pin slew is judged only at the typical corner and only on clock pins, while the requirements ask for every tree pin at each corner and mode where the constraints limit the slew on clock paths, and for a tree built to the limit at the slow corner. The new ``BUFx6f`` before the ACS registers drives a leaf of up to 16 flops.
     - Serious (as read)
     - None to the check. The constraints set no slew limit on clock paths, so the requirement's own check does not apply, and the 60 ps limit is sign-off's, at the typical corner. The project's check reads every register and SRAM clock pin at SS, TT and FF, fails over 54 ps at TT, and prints the worst tree input. The new buffers drive the ACS flops of one leaf, at most 16 within 40 um, as the tree builder's own leaf buffers do.
     - ``make clock-slew`` and ``make clock-slew-final`` in release-5, each corner read.
     - Passed (release-5: 49.0, 41.3 and 38.4 ps at SS, TT and FF on the final layout, 0 of 17,026 pins over 54 ps; sign-off 41.3 ps at TT)
   * - D2
     - The cell area behind the outline is given as 14,751 um2 in one place and as release 1.2's 16,043 um2 in another; from 16,043 um2 the rule would give a larger outline.
     - Moderate
     - The rule counts the synthesized cells after the scan swap (14,751 um2), as at RTL freeze. The 16,043 um2 is the final layout's, with the tree, repair and hold cells. The specification now says so in one place.
     - The floorplan stage's log prints both the area and the derived outline in every run.
     - Passed (fp-1, release-5 floorplan logs)
   * - D3
     - Clocking the ACS registers about 11 ps later at FF takes the paths into them (at least 10 ps of hold on fp-2's global routes) to about -1 ps, and scan hops into the delayed leaves lose the same.
     - Moderate
     - The hold fix on the global routes covers those endpoints like any other. The S2 paths into the registers gain the same 11 ps and more at SS, so the fix's setup guard (twice the cell's delay) does not bind there.
     - Hold cells on the ACS registers' inputs and the hold slack at FF in release-5.
     - Passed (release-5: 9 hold cells on ACS register inputs, none in release-4; hold +2.8 ps at FF at sign-off)
   * - D4
     - The outline froze with the RTL, and release 2.0 changes it and shrinks the notch from 95.04 x 106.92 to 89.64 x 101.52 um, so the interpolator must fit the smaller notch.
     - Moderate
     - Release 2.0 is a derivative of its own, on the outline that the specification's rule gives, and it stays within sign-off's die area bound. The integration notes give the new notch and pins and tell the chip to check the interpolator's outline against the notch.
     - Floorplan check on the frozen outline of release 2.0; sign-off's ``die_area_um2``.
     - Passed (release-5: outline exact, 50,463 um2 against at most 56,454)
   * - D5
     - The integration notes give release 2.0's outline and pins beside release 1.2's measured figures (clock arrivals, static drop, view differences).
     - Moderate
     - The figures table is taken from release-5's layout once it is signed off.
     - Release-5's ``make signoff``, ``make compare-liberty``.
     - Passed (integration notes' figures from release-5)
   * - D6
     - The specification described the deferred winner read of the first frozen RTL as current (finding A1-2), while the RTL freeze section says it was fixed.
     - Minor
     - The paragraph now describes the fix, commit e5341bd, which every release carries.
     - Lane unit bench (A1-2 cases).
     - Passed (text)
   * - D7
     - The budgets still sized the outline from 124,408 cells, and the text said that the west arm keeps its width.
     - Minor
     - Both corrected.
     - None needed.
     - Passed (text)

Release 2.1 review
------------------

The plan of release 2.1 (the ``DISCARDS`` register, its interface text and
the ECO on release 2.0's routed layout) was given to an independent reader
with the requirements and the specification. The reader worked the RTL with
the patch cycle by cycle, matched the released and patched netlists with a
structural key of its own, and queried release-5's final database with
sign-off's extraction (clock leaves of ``u_regs.u_file``, 16 flops added to one
leaf, the endpoints under 6 ps of hold at FF, fill and non-default rules). It
ran no flow stage, no bench and no sign-off check. These held without a
finding: ``DISCARDS`` reads 0 after ``rst_core_n``, also for a read waiting in
the port, and ``rst_reg_n`` alone leaves it counting; the count holds at
65,535, and one-beat blocks, beat 543 with ``in_last`` low, discards through
the skid register and back-to-back discards each count once; a write to 0x006
does not set ``WRITE_REFUSED``; ports, pins, pin order, outline and the power
layers cannot change; synthesized cells stay under 100,000. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - The read's edge was given two ways, one edge apart ("the fifth after it first samples the request" is C6, the count from C1 is C5), and the count's edge was framed from a transfer cycle, so a bench written from the text could aim one edge off.
     - Moderate
     - The interface numbers the edges from the core's first sample of the request (edge 1) and gives edge 5 for the read, and the count at the second edge after the edge at which the last beat is transferred.
     - The framing run's reads at the edge of an increment, offsets -3 to +3.
     - Passed (14 reads on the patched RTL; offset 0 returns the count before the block)
   * - E2
     - ``design.json`` already has twelve bench runs, sign-off's most, so a run of its own for the count fails the design check; saturation needs at least 131,072 cycles.
     - Serious
     - The count's checks run at the end of the framing run, with no new entry. The twelve runs take about 11 s on the RTL against 7 s released.
     - Sign-off's design, bench, coverage and mutants on the ECO's configuration; gate-level runs in its sign-off.
     - Passed (design, bench, coverage in CI's function step)
   * - E3
     - Release 2.0's ECO fixes hold to 6 ps at every endpoint, and release 2.0's layout holds 52 endpoints between 0 and 6 ps at FF, none on the patch's paths, so reusing it adds hold cells in both lanes and the column transform.
     - Serious
     - The ECO's own timing stage fixes hold to 6 ps only at the patch's endpoints and to 0 ps elsewhere.
     - ``make eco-hold-census``: the ECO's hold cells by class.
     - Passed in release-6, as in trial eco21-1 (4 cells, 2 on new scan hops, 2 functional)
   * - E4
     - Release 2.0's access rule frees nets over the whole layout whatever the patch (5,287 in release-5), so a bound on the nets routed again taken from the patch fails by an order of magnitude.
     - Serious
     - Both routing stages of the ECO apply the rule near their own cells alone, as trial eco-n1 did.
     - Sign-off's frozen figures against the goals.
     - Passed in release-6, as in trial eco21-1 (771 nets against at most 1,000)
   * - E5
     - Routing the patch without the access rule, and reacting to DRT-1231 only after a stop, is what stopped eco-3, release-1 and release-2; "routed in one attempt" was undefined across two routing stages.
     - Moderate
     - Both stages take the wires off the nets stranded near their cells before routing, and the one-attempt target applies to each.
     - The attempts of ``logic_route`` and ``timing_route``.
     - Passed in release-6 (one attempt each, clean: 1,338 s and 1,265 s)
   * - E6
     - "Only ``register_file_core`` maps differently" was false (``u_lane0.u_quant_candidates`` has one cell more), and a structural rule alone flags 74 endpoints, including 16 lane-0 quantizer registers and three clock-gate enables.
     - Moderate
     - ``eco_cones.py`` treats clock-gate enables as endpoints, and proves an unmatched register's input equal to a released net by simulation and ABC's equivalence check before it reuses it. The specification describes it.
     - Sign-off's equivalence of the ECO's final netlist with the patched copy's.
     - Passed in release-6, as in trial eco21-1 (equiv and rtl on the final netlist)
   * - E7
     - Every ungated leaf of ``u_regs.u_file`` already holds 16 sinks, the tree's cluster size. Sixteen new flops on one leaf would take its slew at TT from 24.5 to about 37 ps and its arrival at FF about 4.6 ps later.
     - Minor
     - A leaf takes at most four new flops, the nearest leaves first.
     - ``make eco-clock-slew-final``; hold at FF.
     - Passed in release-6, as in trial eco21-1 (41.3 ps at TT, as release-5; hold +2.3 ps at FF)
   * - E8
     - The plan did not say where the new flops' ``SE`` joins, whether their scan neighbours share a leaf, or whether the 40 um hop rule holds.
     - Minor
     - ``SE`` joins the scan-enable leaf net of the nearest start flop, at most four new flops a net, and the chain is entered at the hop nearest to the new flops. The record gives the hop lengths.
     - ``make eco-scan-sim`` on the final netlist; the ECO record.
     - Passed in release-6, as in trial eco21-1 (17 chains, chain 4 at 1,074; four scan-enable nets reached 28 loads, a listed weakness)
   * - E9
     - Release 2.0's ECO locks only cells whose master is unchanged, so a start cell that it resizes can move up to 40 um.
     - Minor
     - The ECO's timing stage locks every cell of the patched layout and fails if one moved; the goal bounds moved cells at 0.
     - Sign-off's ``cells_moved``.
     - Passed in release-6, as in trial eco21-1 (0)
   * - E10
     - The fill (140,331 cells) is taken out and put in again, and the plan did not say whether the frozen placement check counts it.
     - Minor
     - Checked on the final layout of trial eco21-1 and release-6.
     - Sign-off's frozen check.
     - Passed in release-6, as in trial eco21-1 (fill is not counted; only the 106 removed cells and the 16 new flops are excepted)
   * - E11
     - A block counted at the edge at which a write of 1 clears ``FRAME_ERROR`` leaves the flag set, which the interface did not say.
     - Minor
     - The interface says so.
     - RTL read (the flag's set term wins over the clear).
     - Passed (text)
   * - E12
     - The patch adds 139 synthesized cells by sign-off's count, not 145 (Yosys's count includes the macros), and the plan did not name the files and the extraction step of each stage.
     - Minor
     - The specification names each stage's files, and the record gives sign-off's count.
     - Sign-off's ``synth_cells`` on the ECO's configuration.
     - Passed in release-6, as in trial eco21-1 (99,362)

Release 3.0 review
------------------

The plan of the 925 MHz grade (the requirements' clocks at 1,081 ps, release
2.1's function, release 2.0's outline and pins) was read once by a reviewer
of the plan's own section and once by an independent reader who had the
requirements, the plan and the specification's new section. The reader
timed release 2.1's final layout at 1,081 ps on sign-off's extraction to
work its cases. The first five rows are the plan's own findings, the rest
the reader's. Status is as of the release run, release-7
(``runs/release_7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - Every release commit carries the testbench that it was signed against, and the lock now holds release 2.1's bench, so an earlier release fails the lock item against the new lock, and its RTL has no ``DISCARDS``.
     - Moderate
     - An earlier release is buildable from its own commit, against the bench it was released with; the README claims no more.
     - README's release lines; ``runs/merge_3.rst``.
     - Done (text)
   * - G2
     - The worst path of release 2.0 starts at an ``HAxp5`` on a 62.6 um net, and no larger size exists; the flow bars its SLVT twin.
     - Moderate
     - The lever is a buffer after it or a shorter net; no SLVT half adder is used.
     - The worst path's class in the release record.
     - Passed in release-7: the worst path at SS is lane 1's S2 adder (+32.1 ps), whose largest stage is an LVT ``HAxp5`` (137 ps); no SLVT half adder is used
   * - G3
     - Sharing the SLVT allowance with the transforms, which keep +150 ps, would take 91% of it for the units that need it.
     - Moderate
     - The specification splits the allowance by measured slack (Vt plan); the transforms take none.
     - SLVT count by unit (``make check-final``, ``slvt_units``) against run period21.
     - Passed in release-7: 1,164 SLVT cells (1.07%), none in the transforms
   * - G4
     - A further clock delay on the ACS registers costs hold at FF that lane 1 no longer has, and SLVT cells on their short paths shrink it further.
     - Moderate
     - No further delay on the ACS registers; their short paths stay LVT, checked by the hold census, which fails on an SLVT cell on a path into them under +15 ps at FF.
     - ``make hold-census`` on the final layout; its bad case ``make hold-census-bad``.
     - Passed in release-7 (+13.2 / +10.3 ps, no SLVT cell on 62 paths under +15 ps); bad case seen to fail on release 2.1's layout
   * - G5
     - The plan quoted the SLVT leakage ratio at the wrong corner and with two cells that the flow bars.
     - Minor
     - The ratio by corner (6.3, 10.1 and 11.9 times at SS, TT and FF) and cells the design uses.
     - Leakage at SS and TT in the release record against the power report.
     - Passed in release-7: 2.153 mW at SS and 0.916 mW at TT by ``make period-timing``, 0.939 mW at TT in sign-off's power check
   * - S1
     - The hold fix checked setup room against twice a cell's FF delay, while in place the cells take 2.5 times that at SS: ``u_ranking.less_held[1]`` with +23.8 ps of setup would take a ``BUFx2`` of 25.7 ps in the ECO, where no setup repair follows, and reach sign-off at -1.9 ps. A chain placed up a shared path could also be stacked once per endpoint.
     - Serious
     - Setup room is checked against the SS delay with the 5% derate plus the stage's kept slack (5 ps on the routes, 20 ps in the ECO); pins up shared paths take one chain.
     - Trial g30-3's global routes; the release run's sign-off.
     - Passed in release-7: 324 ECO hold cells, all with the room kept; sign-off hold +3.5 ps at FF, setup +32.1 ps at SS
   * - S2
     - The table claimed over +200 ps on the port paths, but ``in_valid`` into the input unit's clock-gate enable has +115.7 ps and ``out_ready`` into the output gate's +110.0 ps, because the gates are clocked 185 and 158 ps before the mean arrival.
     - Moderate
     - The clock budget table has a row for input pins into clock-gate enables with these figures.
     - Run period21.
     - Done (text)
   * - S3
     - The floorplan check counted the taps in the SLVT share, so 28,000 SLVT cells would pass at 24.45% while they are 25.66% of the placed cells.
     - Moderate
     - The check divides by the placed cells without taps, as the specification states.
     - ``make check-final``; its bad case.
     - Passed in release-7 (1,164 of 109,067, 1.07%)
   * - S4
     - Nothing enforced the allowance by unit or kept the ACS short paths LVT, and slew and capacitance repair could use SLVT anywhere.
     - Moderate
     - Slew and capacitance repair use LVT alone; the hold census fails on SLVT near the ACS registers (G4); the allowance by unit is a plan held against the measured counts in the release record, and the check binds the block to 25%.
     - ``make check-final`` (``slvt_units``), ``make hold-census``.
     - Passed in release-7; the counts by unit are in ``runs/release_7.rst``
   * - S5
     - The plan said the S2 adder has no room for hold cells into the ACS registers, but the short endpoints there are the bin-count registers, with over +240 ps of setup; a second buffer on the ACS clocks would lift lane 1's S2 from -2.6 to about +17 ps on release 2.1's layout.
     - Moderate
     - The specification states the measured room and keeps the lever open. The flow keeps one buffer, since the global routes of every trial left S2 above its margin.
     - Trials g30-0 to g30-3.
     - Done (text)
   * - S6
     - Power and static drop at 925 MHz were not stated, and the integration notes still gave the chip 0.70% of the 2% budget; with the block's drop at about 1.38%, a chip grid built to the old share would reach about 2.08%.
     - Moderate
     - The specification and the integration notes give power and drop at 925 MHz and the chip's new share.
     - Sign-off's power and ir checks in the release run.
     - Passed in release-7: 60.4 mW, 1.36% / 0.83%; the integration notes give the chip 0.64% on VDD
   * - S7
     - The Vt table counted lane 0's group twice (118,486 placed cells), and its twin column did not match run period21.
     - Minor
     - The table takes run period21's rows as they are.
     - Run period21.
     - Done (text)
   * - S8
     - The plan's 3 mW of leakage at TT for 25% SLVT applied the ratio to the SRAMs' 0.77 mW; the cells leak 0.137 mW at TT, so the block would leak about 1.2 mW.
     - Minor
     - The specification gives the cells' and the SRAMs' leakage apart.
     - Run period21.
     - Done (text)
   * - S9
     - The flow delays the step product registers, which the specification did not mention; their scan inputs fall under the 6 ps margin and take hold cells.
     - Minor
     - The clock tree section states the three buffers, their reason and their hold cost.
     - Trials g30-1 and g30-2; the hold census.
     - Done (text)
   * - S10
     - Stale figures: about 1.0 ns of logic a stage, the scan port's inner budget, both reset pins at one core period, and S2 as the block's worst path.
     - Minor
     - The specification gives 860 ps at 1,081 ps, 721 ps inside the scan ports, each reset's own bound, and the worst path at 1,176 ps.
     - Text.
     - Done (text)

Release 3.1 review
------------------

The plan of release 3.1 (spare cells in the base layers and a metal-only ECO
that adds ``STOP_ON_ERROR``) was read once by a reviewer of the plan's own
section (H1 to H5) and once by an independent reader who had the
requirements, the plan and the specification's new sections. The reader
simulated the input unit with the patched register file in Icarus, timed
release 3.0's final layout at 1,081 ps on sign-off's extraction, decoded the
touched nets' wiring from release 3.0's final DEF, and queried trial sp-1's
databases; it ran no ECO stage and no sign-off check (R1 to R8). The rows C1
to C3 are release 3.0's open findings, carried. Row D1 came later, from a
fault report against the base's RTL, and run r31-e laid out the base with
its fix (``runs/release31_runs.rst``). Status is as of trial eco31-1 on the
base trial sp-2 (``runs/spares_1.rst``). Run release-8 signed off the base
and the ECO of release 3.1 with every own check passed, D1's bench case
among the ECO's (``runs/release_8.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - Holding M6 in ``[frozen] layers`` fails if a touched net is routed again from scratch, because the comparison takes each net's shapes on a held layer and a via counts on both metals.
     - Serious
     - The ECO keeps each touched net's wiring and routes only the new branches, on M2 to M5, with every other net held as special wiring; the mapping stage lists every touched net's base layers before the layers are chosen.
     - The ECO configuration's ``layers`` (M6 to M9, V5 to V8); the layer list in ``build/eco/reports/eco_nets.json``.
     - Passed in trial eco31-1: the 18 touched nets lay on M1 to M4 in the base, and ``frozen`` found 0 changes on M6 to M9 and V5 to V8
   * - H2
     - The spare pitch understated the cost of reaching a spare: a 30 um grid leaves up to 30 um of rectilinear wire, and an inserted gate has two such nets.
     - Moderate
     - The specification derives the pitch from the drive slope and says which paths the spares serve (see R2).
     - Specification, "Spare cells (release 3.1)"; the ECO's paths timed before the edit.
     - Done (text)
   * - H3
     - No spare flop could serve the register clock.
     - Moderate
     - Each group over the register unit holds a ``clk_reg`` flop, on that clock's leaves and in chain 16.
     - ``make check-floorplan`` (spares); ``make scan-sim`` of chain 16.
     - Passed in trials sp-1 and sp-2: nine ``clk_reg`` spares, all in chain 16; sp-2's 17 chains shifted on the final netlist
   * - H4
     - A block can still be admitted after a discard sets ``HOLD``, because ``in_ready`` is a register computed from ``HOLD`` before the edge.
     - Moderate
     - The interface states the window exactly, counted from the drain edge D, and such a block is completed and ranked.
     - ``eco/tb.patch``: the first beat offered at every edge T+1 to D+3, with and without waiting beats.
     - Passed on the patched copy (bench 16 of 16)
   * - H5
     - The spares' count and area were understated.
     - Minor
     - The specification uses the measured figures.
     - ``make check-floorplan`` (spares).
     - Passed in trial sp-1: 42 groups, 714 cells, 82.7 um2
   * - C1
     - Port skew was 49.6 ps against 54.1 ps in release 3.0, because the step product registers that the tree clocks three buffers later ended scan chains.
     - Moderate
     - No chain starts or ends on a flop behind a ``clk_delay`` buffer.
     - Sign-off's ``clocks`` check.
     - Passed in trial sp-2: 38.0 ps at SS, the farthest end a column-storage flop
   * - C2
     - The hold census's check on SLVT cells near the ACS registers had been seen to fail only on release 2.1's layout.
     - Minor
     - ``make hold-census-bad`` run on release 3.0's final layout.
     - ``make hold-census-bad``.
     - Passed: fails on release-7's layout with ``u_lane0.loop_remaining_n[27]`` swapped to SLVT
   * - C3
     - ``scripts/check_lef_pins.py`` repeated one block of code.
     - Minor
     - One generator reads macro and pin statements.
     - ``make lef-pins`` and ``make lef-pins-bad``, same output as before.
     - Done
   * - R1
     - The interface's window row without waiting beats gives the next first beat at D+1 or D+2, but a simulation of the input unit with the register file alone took a first beat at D = T+1 after a bad end on a prediction beat.
     - Moderate (not confirmed)
     - None needed: in the full design ``bank_busy`` still holds the discarded block's half at edge T, so ``in_ready`` is low in the cycle after T and no first beat is taken at D. The reader's simulation drove ``bank_busy`` low. The interface now states that no first beat comes before D while the last beat waits.
     - Full-design simulations of the interface's window (1,644 trials); ``eco/tb.patch``'s window cases, with a bad end on a prediction beat and no wait.
     - Passed on the patched copy: a block ending at prediction beat 40 drains at D = T+1, and its next first beat, offered from T+1, is taken at D+1 at the earliest
   * - R2
     - The pitch derivation took a ``BUFx2`` source and 40 ps of slew, while the ECO's sources are x1 cells with 80 to 100 ps: one inserted gate costs 57 to 61 ps at 15 um and 93 to 103 ps at 30 um, not 39 and 59 ps.
     - Moderate
     - The specification derives the pitch from the weakest x1 source and states that the 30 um grid serves paths with about 120 ps of slack.
     - Specification; the ECO's paths timed before and after the edit.
     - Done (text)
   * - R3
     - The grid leaves datapath registers far from a group: in sp-1, 348 registers of lane 1 outside its group lie over 37.5 um away (50.3 um at most), 157 in the residual channel (60.5 um), 48 in the ranking unit (44.4 um).
     - Moderate
     - The specification states these gaps; the check binds only the control units.
     - Specification, "Check".
     - Done (text); no group was added in the lane regions or the residual channel
   * - R4
     - The plan did not say how the ECO routes, and release 3.0's ECO routing freed 5,259 nets that no change touched, which would break ``nets_rerouted`` and the held layers.
     - Moderate
     - The ECO routes in a scratch session with every untouched net held as special wiring and splices only the changed nets' wiring back.
     - Sign-off's ``[frozen]`` check and ``nets_rerouted`` goal.
     - Passed in trial eco31-1: ``nets_rerouted`` 18, frozen 13 of 13, 0 router violations
   * - R5
     - Release 3.0 has no net for the ``CONTROL`` write enable, so the ECO must build it from ``write_commit`` and ``control_hit``, and the new nets between spares count towards ``nets_rerouted``.
     - Minor
     - The mapping builds the enable with a ``NAND2`` and an inverter, and the plan's count covers every net created or rewired (18).
     - ``eco_nets.json``; the ``nets_rerouted`` goal.
     - Passed in trial eco31-1: 18 nets, goal at most 36
   * - R6
     - The spares' clock power left out the leaf buffers they cause: 23 more clock buffers in sp-1, about 0.3 mW in all.
     - Minor
     - The specification gives the buffers and the total.
     - Sign-off's power check on the base.
     - Done (text); trial sp-2's sign-off: 60.72 mW against release-7's 60.44 mW, 8.84 mW of it clock power
   * - R7
     - Leaves that hold mostly spare flops arrive late (299 to 300 ps at FF against about 271 ps nearby), and chain 14 ends on six spare flops with a hop of 145.6 um, so a later fix on those flops loses about 28 ps of hold.
     - Minor
     - Listed as a weakness: a fix on such a flop must check its hold first.
     - The hold census and the scan hops on the base.
     - Listed
   * - R8
     - The plan's figures are stale: 11 ps a net at 15 um, 0.148 fF per um for M3, leakage up 0.6%.
     - Minor
     - The specification gives the measured figures.
     - Text.
     - Done (text)
   * - D1
     - A protected write whose access edge follows the edge of a first beat was taken, and the block in flight was ranked with the new value, because the ``idle`` register was loaded from state before the edge and fell one edge after the first beat. Under ``STOP_ON_ERROR`` a discard sets ``HOLD`` with no access, so the next block's first beat at D+1 and a write at D+2 meet.
     - Serious
     - ``block_control`` also loads ``idle`` with ``~block_begin``, so ``IDLE`` falls at the first beat's edge; the interface states both edges of ``IDLE``.
     - ``eco/tb.patch``: a one-beat discard, the next first beat at T+2, and a write to ``STEP`` at each edge T+1 to T+5; the collision case at D+2 requires the write taken.
     - Passed on the patched copy; before the fix the ``stop_on_error`` run failed at T+3 with 7 errors
