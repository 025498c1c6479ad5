rdo_ranker specification
========================

``rdo_ranker`` re-ranks the eight bi-prediction vector pairs of each 16x16
luma block of a VVC encoder by trellis-quantized rate and distortion. For
each pair it forms the bi-prediction average and the residual against the
source, runs the two-pass 16-point integer DCT-II, and runs dependent
quantization with four states and two quantizers in two lanes. It returns the
eight pairs sorted by cost. The block is hardened as one flat ASAP7 macro at
850 MHz with six SRAM macros in an L-shaped outline whose north-east notch
holds the interpolator.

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

The lane count is the top-level parameter ``LANES`` (2). With one lane, a lane
runs eight pairs and a block takes 2,048 cycles.

Lane and state recurrence
-------------------------

Each lane runs four pairs, one pair a cycle in turn, so that every pair
advances one scan position every four cycles. This is the interleaving of
independent threads over one pipeline, each with a private register context,
described in Park and Lee, *3D graphics processor architecture based on
multistreaming*, section III, and in Matsuda, *Multithreaded ATM switch
architecture*, section 2.2.4. A pair's recurrence takes exactly four pipeline
stages, and there is no multicycle path.

=====  ============================================================================
Stage  Work
=====  ============================================================================
S1     Read ports 0 to 3 return the four states of the pair. Each state's class is derived.
S2     Each ACS unit selects ``E`` and ``O`` by its predecessors' classes and adds them to the predecessors' costs.
S3     Each ACS unit compares, with ties to the lower predecessor, and forms the new template, bin count and path rate.
S4     Write ports 0 to 3 store the four new states. The pair's next read, in the next cycle, sees them.
=====  ============================================================================

The state file holds 16 entries of 56 bits (cost 40, remaining bins 9,
template 7), and the rate file 16 entries of 32 bits. Both have four write
ports and five read ports. Write port ``s`` writes state ``s`` of the pair in
S4, and read port ``s`` reads state ``s`` of the pair in S1, so each reduces to
a 4:1 select. The fifth read port returns the winner of each pair after its
last step.

The front end works ahead of the loop. For each coefficient it forms the
candidates of both quantizers, their distortion and rate, and the values
``E`` and ``O`` of the algorithm page for every quantizer and class, with the
level of each. It reads the coefficients in reverse scan from a stream buffer
that the lane's coefficient bank refills one 8-coefficient word every 8
cycles. Each lane keeps its own copy of the rate table, which the register
unit writes to both lanes together.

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
