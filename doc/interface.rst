Interface
=========

``rdo_ranker`` has two clocks. The core clock ``clk_core`` (925 MHz from
release 3.0, 850 MHz up to release 2.1) runs the prediction input, the
ranking output and all processing. The register clock ``clk_reg`` (250 MHz)
is asynchronous to it and runs the register port. All
inputs are sampled and all outputs change on the rising edge of their clock.
Both clocks must run at all times. The block does not support a stopped clock.

Ports
-----

=====================  =====  =========  ==================================================
Port                   Dir    Clock      Function
=====================  =====  =========  ==================================================
``clk_core``           in                Core clock
``rst_core_n``         in     async      Core reset, active low
``clk_reg``            in                Register clock
``rst_reg_n``          in     async      Register reset, active low
``in_valid``           in     clk_core   Input beat valid
``in_ready``           out    clk_core   Input beat accepted when high with ``in_valid``
``in_last``            in     clk_core   Last beat of a block
``in_data[127:0]``     in     clk_core   Eight 16-bit samples
``out_valid``          out    clk_core   Ranking beat valid
``out_ready``          in     clk_core   Ranking beat taken when high with ``out_valid``
``out_last``           out    clk_core   Last beat of a block's ranking
``out_pair[2:0]``      out    clk_core   Pair index of this rank
``out_data[95:0]``     out    clk_core   Cost, rate and distortion of the pair
``reg_req``            in     clk_reg    Register request (four-phase)
``reg_write``          in     clk_reg    1 for a write, 0 for a read
``reg_addr[11:0]``     in     clk_reg    Register word address
``reg_wdata[31:0]``    in     clk_reg    Write data
``reg_ack``            out    clk_reg    Register acknowledge (four-phase)
``reg_rdata[31:0]``    out    clk_reg    Read data, valid while ``reg_ack`` is high
``scan_en``            in     any        Scan shift enable, 0 in function
``test_mode``          in     static     Test mode, 0 in function
``scan_in[16:0]``      in     clk_core   Scan chain inputs (chain 16 is on ``clk_reg``)
``scan_out[16:0]``     out    clk_core   Scan chain outputs (chain 16 is on ``clk_reg``)
=====================  =====  =========  ==================================================

Prediction and source input
---------------------------

A beat is transferred in every ``clk_core`` cycle in which ``in_valid`` and
``in_ready`` are both high. Once ``in_valid`` is high, ``in_valid``,
``in_data`` and ``in_last`` must hold their values until the beat is
transferred or ``rst_core_n`` falls.
``in_data[16 i + 15 : 16 i]`` is sample ``i`` of the beat (``i`` from 0 to 7),
and a beat carries eight horizontally adjacent samples.

A block is 544 beats, in this order:

================  =======================================================
Beats             Content
================  =======================================================
0 to 31           Source block, row 0 to 15, two beats a row (columns 0 to 7, then 8 to 15)
32 + 64 p + 4 r   L0 prediction of pair ``p``, row ``r``, columns 0 to 7
... + 1           L0 prediction, columns 8 to 15
... + 2           L1 prediction, columns 0 to 7
... + 3           L1 prediction, columns 8 to 15
================  =======================================================

``p`` runs from 0 to 7 and ``r`` from 0 to 15, so beat 540 is the first beat
of the block's last prediction row and beat 543 is its last beat. A source
sample is an unsigned 10-bit value in bits 9:0 of its lane, and bits 15:10 are
ignored. A prediction sample is the signed 16-bit value defined in the
algorithm page (the VVC intermediate prediction minus 8,192).

``in_last`` must be high on beat 543 and low on every other beat. A block ends
at its 544th beat, or earlier at a beat with ``in_last`` high. A block that
ends early, or whose 544th beat has ``in_last`` low, is discarded: it gives
no ranking and sets ``FRAME_ERROR``. The next beat is beat 0 of a new block.
Blocks before and after it are ranked as usual.

A discarded block's last beat leaves the input registers at the edge after the
one at which it is transferred, unless an earlier beat of the block still waits
there, and then later. A beat waits in the input registers while the transform
chain reads the input memories, and for a cycle behind a source beat, which
takes two writes. The edge at which the last beat leaves is the block's drain
edge, called edge D below. The block sets ``FRAME_ERROR``, and is counted in
``DISCARDS``, at edge D+1. ``in_ready`` is low in the cycle after the edge at
which a discarded block's last beat is transferred. A block that ends within
its 32 source beats, and whose first beat is transferred while no other block
is partly received, being processed or waiting to be sent, never waits, so its
edge D is the edge after its last beat.

``in_ready`` can be low in any cycle. It is always low in these cases:

* while the core is in reset, and until the core has left reset (see Resets);
* at beat 0 of a block while ``HOLD`` is set, or while the coefficient bank
  half that the block will use is still being read by the lanes;
* at every source beat that follows another source beat in the previous
  cycle, since the source memory takes a 128-bit beat as two 64-bit writes
  (source beats are accepted at most every second cycle);
* at beat 540 while admission control holds it (below).

``in_ready`` is a register, computed at each edge from the state before it. At
a first beat it therefore falls at the edge after the one that sets ``HOLD``,
and the beat can still be transferred at that edge.

Admission control holds beat 540 of a block until the lanes can start that
block no later than the cycle in which its coefficients are complete. The
rule bounds the latency of every block without back-pressure, because a block
whose last row has been accepted never waits for the lanes. A lane that still
holds a finished block's results, because the ranking output is stalled,
counts as busy. Any wait therefore shows as back-pressure on ``in_ready``.

Ranking output
--------------

Each block that is not discarded gives eight beats, in rank order (the lowest
cost first, ties to the lower pair index). A beat is transferred in every
cycle in which ``out_valid`` and ``out_ready`` are both high. While
``out_valid`` is high and ``out_ready`` is low, ``out_valid``, ``out_last``,
``out_pair`` and ``out_data`` hold their values. ``out_last`` is high on the
eighth beat only. A core reset clears all four outputs to 0. Rankings leave in the order in which their blocks arrived,
and none is lost or repeated however long ``out_ready`` stays low: the lanes
hold a finished block until the ranking unit can take it, and the input then
stops.

============  ==============================================
Bits          Field
============  ==============================================
95:56         Cost ``J``, 40 bits
55:32         Rate, saturated to 24 bits
31:0          Distortion ``J - Rp``, saturated to 32 bits
============  ==============================================

Throughput and latency
----------------------

With ``out_ready`` high, the block accepts a new block every 1,024 cycles when
blocks are offered back to back (the interval between the first beats of
consecutive rankings is 1,024 cycles). From the cycle in which beat 540 of a
block is accepted to the cycle in which its last ranking beat is transferred,
at most 1,200 cycles pass, not counting cycles in which ``in_valid`` is low
while beats 541 to 543 are due (the host's own delay).

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``. These hold their values until ``reg_ack`` is high.
2. The block raises ``reg_ack`` once the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high and keeps its value until
   the next read is acknowledged.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise the next request in the
   cycle after it sees ``reg_ack`` low.

``reg_ack`` rises at the sixth ``clk_reg`` rising edge that samples
``reg_req`` high, because the request and the acknowledge each cross a
two-stage synchronizer. It falls at the second edge that samples ``reg_req``
low.
Once ``reg_ack`` is high it stays high until ``reg_req`` falls, even if the
core is reset meanwhile.

The core carries out the access at one ``clk_core`` rising edge, its access
edge. Number the edges from the first ``clk_core`` rising edge after the second
``clk_reg`` rising edge after ``reg_req`` rises, at which the core first samples
the request, as edge 1. The access edge is edge 5. A read returns the register
as it was before its access edge, and a write takes effect at it.

Registers
---------

Addresses are word addresses. Bits above a register's field read 0, and
writes to them are ignored. Reads of unmapped addresses return 0, and writes
to them are acknowledged and ignored.

============  ================  ======  =====  ============================================
Address       Name              Access  Reset  Function
============  ================  ======  =====  ============================================
0x000         ``CONTROL``       RW      0x1    See below
0x001         ``STATUS``        RO/W1C  0x1    See below
0x002         ``STEP``          RW, P   --     Bits 11:0, quantizer step
0x003         ``RECIP``         RW, P   --     Bits 16:0, reciprocal of the step
0x004         ``ESCAPE``        RW, P   --     Bits 15:0, λ-weighted rate of one escape bin
0x005         ``BLOCKS``        RO      0      Number of rankings sent, counted at the edge after the one at which a ranking's last beat is transferred. Wraps at 2**32
0x006         ``DISCARDS``      RO      0      Bits 15:0, number of blocks discarded for their framing, holds at 65,535
0x100-0x13B   ``TABLE[i]``      RW, P   --     Bits 15:0, rate table entry ``i = 30 q + 6 c + b``
============  ================  ======  =====  ============================================

``CONTROL`` bits:

=====  ==================  =====  ====================================================
Bit    Name                Reset  Function
=====  ==================  =====  ====================================================
0      ``HOLD``            1      No new block is admitted. Also set by a discard while ``STOP_ON_ERROR`` is 1
1      ``STOP_ON_ERROR``   0      Release 3.1. While 1, a block discarded for its framing sets ``HOLD``
=====  ==================  =====  ====================================================

Release 3.0 reads 0 in bit 1 and ignores writes to it, so software that leaves
bit 1 at 0 sees no change in release 3.1.

``STATUS`` bits:

=====  ==================  ====================================================
Bit    Name                Function
=====  ==================  ====================================================
0      ``IDLE``            No block is partly received, being processed, or waiting to be sent. Falls at the edge at which a block's first beat is transferred. Once nothing else is in flight, rises at the edge after the one at which a ranking's last beat is transferred, or at edge D+1 of a discarded block
1      ``WRITE_REFUSED``   Sticky. A write to a protected register was refused. Write 1 to clear
2      ``FRAME_ERROR``     Sticky. A block was discarded for its framing. Write 1 to clear
=====  ==================  ====================================================

``DISCARDS`` counts every block that sets ``FRAME_ERROR``: a block that ends
early, and a block whose 544th beat has ``in_last`` low. Each such block counts
once, whether or not ``FRAME_ERROR`` was already set, and writing 1 to clear
``FRAME_ERROR`` leaves the count as it is. The count stops at 65,535 and stays
there until the next core reset. A write to ``DISCARDS`` is
acknowledged and ignored, like a write to ``BLOCKS``, and does not set
``WRITE_REFUSED``. Release 2.0 reads 0 at this address.

Prediction and source input gives the edge at which a block is counted. If a
block is counted at the access edge of a read of ``DISCARDS``, the read returns
the count before that block, and the next read returns it. A block counted at the access edge of a write of 1 that clears
``FRAME_ERROR`` leaves ``FRAME_ERROR`` set.

Registers marked P are protected. A write to them takes effect only if
``HOLD`` is set and ``IDLE`` is high before its access edge. Otherwise the write is acknowledged as
usual, changes nothing, and sets ``WRITE_REFUSED``. Protected registers are
not reset, and their contents are undefined until the host writes them. Reads
of them are always allowed, and a ``TABLE`` read returns lane 0's copy.

To load a slice, the host sets ``HOLD``, polls ``STATUS`` until ``IDLE`` is
high, writes the parameters and the 60 table entries, and clears ``HOLD``.
Each block then sees one complete set of tables. A block that is partly
received when ``HOLD`` is set is completed and ranked, and only a block's
first beat waits for ``HOLD`` to clear.

Stopping on a framing error
---------------------------

With ``STOP_ON_ERROR`` set, a discarded block stops the input behind it. The
block sets ``HOLD`` at the edge at which it sets ``FRAME_ERROR`` and is counted
in ``DISCARDS`` (edge D+1). ``STOP_ON_ERROR`` keeps its value, and
``FRAME_ERROR`` and ``DISCARDS`` behave as in release 3.0. To resume, clear
``HOLD``. ``FRAME_ERROR`` stays set until you write 1 to clear it.

Because ``in_ready`` follows ``HOLD`` one edge late, the next block's first
beat can still be transferred up to edge D+2. Counting T as the edge at which
the discarded block's last beat is transferred, the edges are:

====================================  ============  ==================================
Discarded block's last beat           Edge D        First beat of the next block at
====================================  ============  ==================================
No earlier beat waiting               T+1           D+1 or D+2
Waiting behind an earlier beat        T+2 or later  D, D+1 or D+2
====================================  ============  ==================================

The first beat therefore comes at edge T+2 at the earliest, and not before
edge D when the last beat waits. Any other reason for a low ``in_ready``
(see Prediction and source input) takes edges out of the window. From edge D+2
on, ``in_ready`` stays low at a first beat until ``HOLD`` is cleared. A block
whose first beat is transferred within the window is completed and ranked,
like any block that is partly received when ``HOLD`` is set, and the block
after it waits.

A register access whose access edge is D+1 meets the discard at the same edge.
With ``STOP_ON_ERROR`` at 1 and ``HOLD`` clear before that edge, the results
are these:

==========================================  ====================================================
Access at edge D+1                          Effect
==========================================  ====================================================
Write to ``CONTROL`` of 0x2                 ``HOLD`` stays set, and ``CONTROL`` reads 0x3 (the discard wins, as a new event wins over a ``FRAME_ERROR`` clear)
Write to ``CONTROL`` that changes bit 1     The value of ``STOP_ON_ERROR`` before the edge decides. A write of 0x0 leaves 0x1. From ``STOP_ON_ERROR`` at 0, a write of 0x2 leaves 0x2, since the block does not set ``HOLD``
Write of 1 to ``STATUS`` bit 2              ``FRAME_ERROR`` stays set, and ``HOLD`` is set
Write to a protected register               Judged on ``HOLD`` as before the edge, so it is refused and sets ``WRITE_REFUSED``
Read of ``CONTROL``                         Returns 0x2, the value before the edge. The next read returns 0x3
Read of ``DISCARDS``                        Returns the count before the block, as above
==========================================  ====================================================

At any other edge the access and the discard act in turn. A write that sets
``STOP_ON_ERROR`` at edge D makes the block set ``HOLD``, and a write that
clears ``HOLD`` at edge D+2 clears it.

Resets
------

Both reset pins are asynchronous. Each passes through a two-stage reset
synchronizer in its own clock domain, and then acts synchronously.

================  ============================  ==============================================
Reset             Minimum length                What it clears
================  ============================  ==============================================
``rst_core_n``    32 ``clk_core`` cycles        All core state: blocks in flight and rankings not yet sent are dropped, ``HOLD`` is set, ``STOP_ON_ERROR`` and ``STATUS`` are cleared, ``BLOCKS`` and ``DISCARDS`` are 0. Protected registers keep their values.
``rst_reg_n``     8 ``clk_reg`` cycles          The register port: ``reg_ack`` falls, and a request that has not been acknowledged is abandoned
================  ============================  ==============================================

At power-up, ``rst_reg_n`` must fall at least four ``clk_reg`` cycles before
``rst_core_n`` rises, because until its own reset the register domain can hold
a request from its start state.

A reset of one domain alone has these effects on the other:

* ``rst_core_n`` alone. ``in_ready`` and ``out_valid`` are low from the third
  ``clk_core`` rising edge after the pin falls, and stay low at least until
  the third rising edge after it rises.
  A register access that is waiting for the core is carried out once the core
  leaves reset, and then acknowledged. An access whose acknowledge has already
  reached the port is never repeated. An access whose acknowledge had not
  reached the port when the core reset began is carried out at most once more
  after the reset, and then acknowledged: its effect before the reset may have
  been undone by the reset itself (for example, ``HOLD`` is set again).
* ``rst_reg_n`` alone. ``reg_ack`` is low from the third ``clk_reg`` cycle
  after the pin falls. While the register domain is in reset, no request
  reaches the core. An access that had not been acknowledged when the reset
  began may or may not have taken effect, and the host must repeat it. The
  core keeps working and blocks are not affected, ``CONTROL`` (``HOLD`` and
  ``STOP_ON_ERROR``) keeps its value, and ``BLOCKS`` and ``DISCARDS`` keep
  counting. A request that is high when the reset ends is taken as a new
  request. The port takes requests again from the third ``clk_reg`` rising
  edge after the pin rises.

The 32-cycle minimum of ``rst_core_n`` covers the reset synchronizer and the
longest crossing of a register handshake in flight (the acknowledge crossing
into ``clk_reg`` and the request's fall crossing back, about 3 ``clk_reg`` and
3 ``clk_core`` cycles, or 16 ns).

Scan and test
-------------

In function ``scan_en`` and ``test_mode`` are 0. In scan shift both clocks run
at 100 MHz and ``scan_en`` is 1. The chains are inserted in the layout, so
``scan_out`` is 0 in the RTL. ``test_mode`` also bypasses both reset
synchronizers, so that the reset pins control the resets directly during test.
Every clock gate is held open while ``scan_en`` or ``test_mode`` is 1, so the
block's function is defined only with both at 0.
