--- a/tb/rdo_ranker_tb.sv
+++ b/tb/rdo_ranker_tb.sv
@@ -44,6 +44,7 @@
   localparam logic [11:0] ADDR_RECIP = 12'h003;
   localparam logic [11:0] ADDR_ESCAPE = 12'h004;
   localparam logic [11:0] ADDR_BLOCKS = 12'h005;
+  localparam logic [11:0] ADDR_DISCARDS = 12'h006;
   localparam logic [11:0] ADDR_TABLE = 12'h100;
   localparam int IDLE = 0;
   localparam int WRITE_REFUSED = 1;
@@ -278,6 +279,8 @@
   int rankings_total = 0;
   int blocks_discarded = 0;
   int discards_behind_blocks = 0;
+  longint discard_cycle = -1;
+  bit note_discards = 1;
   int rankings_flushed = 0;
   int latency_max = 0;
   int latency_max_any = 0;
@@ -387,9 +390,11 @@
             expect_q.push_back(receiving);
           end else begin
             blocks_discarded++;
+            discard_cycle = cycle;
             if (expect_q.size() != 0)
               discards_behind_blocks++;
-            note($sformatf("block %0d sent with a framing error after %0d beats (in_last %b)", job.block, job.length, job.last));
+            if (note_discards)
+              note($sformatf("block %0d sent with a framing error after %0d beats (in_last %b)", job.block, job.length, job.last));
           end
         end
       end
@@ -1574,6 +1579,283 @@
     reg_write_word(ADDR_STATUS, 32'h4);
     expect_status(1, 0, 0, "FRAME_ERROR cleared");
     expect_block_count("end of framing run");
+    run_discard_count();
+  endtask
+
+  // Discard count, checked at the end of the framing run
+  localparam int DISCARDS_MAX = 65535;
+
+  int discards_base = 0;
+  realtime core_rise_time = 0.0;
+
+  always @(posedge clk_core)
+    core_rise_time = $realtime;
+
+  // The count the block must hold, from the discards the bench has sent since the last core reset
+  function automatic int discards_due();
+    int due = blocks_discarded - discards_base;
+    return due > DISCARDS_MAX ? DISCARDS_MAX : due;
+  endfunction
+
+  task automatic expect_discards(input string what);
+    expect_register(ADDR_DISCARDS, 32'(discards_due()), what);
+  endtask
+
+  // Read DISCARDS while one-beat discards keep arriving. Every discard sent before the request is
+  // counted by the time the read takes its value, and none sent after the acknowledge.
+  task automatic expect_discards_between(input string what);
+    logic [31:0] data;
+    bit acked;
+    int low;
+    int high;
+    reg_raise(1'b0, ADDR_DISCARDS, '0);
+    low = discards_due();
+    reg_await(data, acked, ACK_LIMIT);
+    high = discards_due();
+    if (!acked)
+      fail($sformatf("%s: no reg_ack for a DISCARDS read", what));
+    reg_release();
+    if (data < low || data > high)
+      fail($sformatf("%s: DISCARDS 0x%08h, expected %0d to %0d", what, data, low, high));
+  endtask
+
+  // Queue one-beat blocks with in_last high, the shortest discard
+  task automatic offer_discards(input int count);
+    for (int k = 0; k < count; k++)
+      offer_framing(k % POOL_BLOCKS, 1, 1);
+  endtask
+
+  task automatic wait_discards(input int count);
+    int target = blocks_discarded + count;
+    int n = 0;
+    while (blocks_discarded < target && n < 8 * count + 2000) begin
+      @(negedge clk_core);
+      n++;
+    end
+    if (blocks_discarded < target)
+      fail($sformatf("bench sequence: %0d of %0d discards sent", count - (target - blocks_discarded), count));
+  endtask
+
+  task automatic core_reset_discards(input string what);
+    core_reset(0.0, CORE_RESET_MIN);
+    wait_core(8);
+    @(posedge clk_reg);
+    reg_edge_time = $realtime;
+    discards_base = blocks_discarded;
+    expect_register(ADDR_CONTROL, 32'h1, what);
+    expect_discards(what);
+  endtask
+
+  // Place a one-beat discard so that it is counted aim clk_core edges after the edge at which a
+  // DISCARDS read takes its value, and judge the read by where the count landed. The read takes
+  // its value at the fifth clk_core edge, counting the first after the second clk_reg edge after
+  // reg_req rises, and a discard is counted at the second clk_core edge after its beat. A count at
+  // the read's own edge is not yet seen.
+  task automatic read_near_increment(input int aim, input real phase_low, input real phase_high, inout int hits);
+    real position = 0.0;
+    real phase = 0.0;
+    real since_edge = 0.0;
+    longint predicted;
+    longint first_edge = -1;
+    int landed;
+    int count_before;
+    int sent;
+    int n = 0;
+    logic [31:0] data = '0;
+    logic [31:0] expected;
+    bit acked = 0;
+    job_t entry = good_job(FLAT);
+
+    // Pick a clk_reg edge whose second successor falls well inside a clk_core cycle, so that the
+    // first clk_core edge after it does not hinge on a few picoseconds
+    do begin
+      reg_next_edge();
+      position = ($realtime - SAMPLE_SKEW + 2.0 * reg_period - core_rise_time) / core_period;
+      phase = position - $floor(position);
+      since_edge = ($realtime - core_rise_time) / core_period;
+    end while (phase < phase_low || phase > phase_high || since_edge < 0.1 || since_edge > 0.9);
+    predicted = cycle + longint'($floor(position)) + 1;
+
+    // Queue the discard, then read while it is counted
+    entry.length = 1;
+    entry.last = 1;
+    entry.not_before = predicted + 4 + aim - 3;
+    count_before = discards_due();
+    sent = blocks_discarded;
+    jobs.push_back(entry);
+    fork
+      begin
+        repeat (2) @(posedge clk_reg);
+        @(posedge clk_core);
+        @(negedge clk_core);
+        first_edge = cycle;
+      end
+      begin
+        reg_raise(1'b0, ADDR_DISCARDS, '0);
+        reg_await(data, acked, ACK_LIMIT);
+      end
+    join
+    reg_release();
+    while (blocks_discarded == sent && n < 200) begin
+      @(negedge clk_core);
+      n++;
+    end
+
+    // Judge the read by the edges as they happened
+    if (blocks_discarded != sent + 1) begin
+      fail($sformatf("bench sequence: the discard aimed at edge %0d of a read was not sent", aim));
+      return;
+    end
+    if (first_edge != predicted)
+      fail($sformatf("bench sequence: the read's first clk_core edge was cycle %0d, predicted %0d", first_edge, predicted));
+    landed = int'(discard_cycle + 2 - (first_edge + 4));
+    expected = 32'(landed < 0 ? count_before + 1 : count_before);
+    if (!acked)
+      fail("no reg_ack for a DISCARDS read near an increment");
+    else if (data !== 32'(count_before) && data !== 32'(count_before + 1))
+      fail($sformatf("DISCARDS read with the count landing %0d edges after the read's edge gave 0x%08h, neither %0d nor %0d",
+                     landed, data, count_before, count_before + 1));
+    else if (data !== expected)
+      fail($sformatf("DISCARDS read with the count landing %0d edges after the read's edge gave %0d, expected %0d", landed,
+                     data, expected));
+    if (landed == 0)
+      hits++;
+    note($sformatf("beat in cycle %0d, count at %0d, read's edge at %0d (%0d, aimed %0d): read %0d of %0d to %0d",
+                   discard_cycle, discard_cycle + 2, first_edge + 4, landed, aim, data, count_before, count_before + 1));
+  endtask
+
+  task automatic run_discard_count();
+    logic [11:0] neighbours [9] = '{12'h007, 12'h00e, 12'h016, 12'h026, 12'h046, 12'h086, 12'h206, 12'h406, 12'h806};
+    int checkpoints [4] = '{21845, 43690, 65534, DISCARDS_MAX};
+    real windows [2][2] = '{'{0.2, 0.45}, '{0.55, 0.8}};
+    int hits;
+
+    note("DISCARDS after the framing errors above");
+    if (blocks_discarded == 0)
+      fail("bench sequence: no discard before the count checks");
+    expect_discards("after the framing errors");
+
+    // Each kind of discard once with FRAME_ERROR clear and once with it set
+    note("each kind of discard with FRAME_ERROR clear and set");
+    expect_status(1, 0, 0, "before the counted discards");
+    offer_framing(9, 300, 1);
+    wait_drain(4000, "early in_last, FRAME_ERROR clear");
+    expect_status(1, 0, 1, "after an early in_last");
+    expect_discards("early in_last, FRAME_ERROR clear");
+    offer(10);
+    offer_framing(11, BEATS, 0);
+    offer(12);
+    wait_drain(8000, "missing in_last, FRAME_ERROR set");
+    expect_discards("missing in_last, FRAME_ERROR set");
+    offer_framing(13, 541, 1);
+    wait_drain(4000, "early in_last, FRAME_ERROR set");
+    expect_discards("early in_last, FRAME_ERROR set");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    expect_status(1, 0, 0, "FRAME_ERROR cleared");
+    expect_discards("after FRAME_ERROR was cleared");
+    offer_framing(14, BEATS, 0);
+    wait_drain(4000, "missing in_last, FRAME_ERROR clear");
+    expect_status(1, 0, 1, "after a missing in_last");
+    expect_discards("missing in_last, FRAME_ERROR clear");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    reg_write_word(ADDR_STATUS, 32'h4);
+    expect_discards("after two writes that clear FRAME_ERROR");
+
+    note("good blocks between discards");
+    offer(15);
+    offer_framing(16, 33, 1);
+    offer(17);
+    offer(18);
+    wait_drain(8000, "good blocks between discards");
+    expect_discards("after good blocks");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    expect_status(1, 0, 0, "after good blocks");
+
+    note("writes to DISCARDS");
+    reg_write_word(ADDR_DISCARDS, 32'hFFFF_FFFF);
+    expect_discards("after a write of all ones");
+    reg_write_word(ADDR_DISCARDS, 32'h0);
+    expect_discards("after a write of 0");
+    expect_status(1, 0, 0, "after writes to DISCARDS with HOLD clear");
+    set_hold(1);
+    wait_idle("writes to DISCARDS under HOLD");
+    reg_write_word(ADDR_DISCARDS, 32'h0000_5A5A);
+    expect_discards("after a write under HOLD");
+    expect_status(1, 0, 0, "after a write to DISCARDS under HOLD");
+    set_hold(0);
+
+    note("reads with a discard counted near the read's edge");
+    foreach (windows[w]) begin
+      hits = 0;
+      for (int aim = -3; aim <= 3; aim++)
+        read_near_increment(aim, windows[w][0], windows[w][1], hits);
+      if (hits == 0)
+        fail("bench sequence: no discard was counted at the edge of a read");
+    end
+    expect_discards("after the reads near an increment");
+
+    note("register reset alone while discards are counted");
+    offer_discards(600);
+    wait_discards(100);
+    reg_reset(0.0, REG_RESET_MIN);
+    @(posedge clk_reg);
+    reg_edge_time = $realtime;
+    if (jobs.size() == 0)
+      fail("bench sequence: the discards ended before the register reset did");
+    expect_discards_between("after a register reset, discards still arriving");
+    wait_drain(4000, "discards across a register reset");
+    expect_discards("after a register reset alone");
+
+    note("core reset while discards are counted");
+    offer_discards(2000);
+    wait_discards(700);
+    core_reset_discards("core reset in the middle of counting");
+    if (jobs.size() == 0)
+      fail("bench sequence: the discards ended before the core reset did");
+    set_hold(0);
+    wait_discards(200);
+    expect_discards_between("counting again after the core reset");
+    wait_drain(8000, "discards after a core reset");
+    expect_discards("after a core reset and more discards");
+
+    // Stop at each checkpoint to read the exact count, with the per-block notes off
+    note("one-beat discards up to 65,535");
+    note_discards = 0;
+    foreach (checkpoints[i]) begin
+      offer_discards(checkpoints[i] - discards_due());
+      wait_drain(4 * checkpoints[i] + 4000, "discards up to a checkpoint");
+      note($sformatf("%0d discards since the core reset", blocks_discarded - discards_base));
+      expect_discards("at a checkpoint");
+    end
+    offer_discards(3);
+    offer_framing(19, BEATS, 0);
+    offer(20);
+    offer_framing(21, 300, 1);
+    wait_drain(8000, "discards past 65,535");
+    note_discards = 1;
+    expect_discards("after discards past 65,535");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    reg_write_word(ADDR_DISCARDS, 32'h0);
+    expect_status(1, 0, 0, "at 65,535, FRAME_ERROR cleared and DISCARDS written");
+    expect_discards("at 65,535, FRAME_ERROR cleared and DISCARDS written");
+
+    note("addresses next to DISCARDS with the count at 65,535");
+    foreach (neighbours[i])
+      expect_register(neighbours[i], 32'h0, "unmapped read beside DISCARDS");
+    check_word(0, "STEP beside DISCARDS");
+    check_word(2, "ESCAPE beside DISCARDS");
+    check_word(10, "TABLE[6] beside DISCARDS");
+    expect_block_count("with the count at 65,535");
+
+    note("core reset with the count at 65,535");
+    core_reset_discards("core reset from 65,535");
+    set_hold(0);
+    offer_framing(22, 1, 1);
+    wait_drain(4000, "discard after the count was cleared");
+    expect_discards("first discard after the count was cleared");
+    reg_write_word(ADDR_STATUS, 32'h4);
+    expect_status(1, 0, 0, "end of the discard count");
+    expect_block_count("end of the discard count");
   endtask
 
   // corners: ties, overshoot and saturating slices. The typical slice sees the same blocks in input_gaps.
