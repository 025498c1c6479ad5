diff --git a/tb/rdo_ranker_tb.sv b/tb/rdo_ranker_tb.sv
--- a/tb/rdo_ranker_tb.sv
+++ b/tb/rdo_ranker_tb.sv
@@ -267,6 +267,12 @@
   int core_high_edges = 0;
   bit core_quiet = 0;
   bit hold_known = 1;
+  bit stop_known = 0;
+  int drain_wait = -1;
+  longint hold_from = -1;
+  longint first_beat_cycle = -1;
+  int first_beat_block = -1;
+  longint first_offer_cycle = -1;
   bit check_latency = 0;
   bit record_first_beats = 0;
   bit record_offer_latency = 0;
@@ -313,6 +319,8 @@
     in_valid <= 1'b0;
     in_last <= 1'b0;
     hold_known = 1;
+    stop_known = 0;
+    hold_from = -1;
     rankings_sent = 0;
     sent_cycles.delete();
     prev_valid = 1'b0;
@@ -361,6 +369,16 @@
       if (job_active && beat == 540 && in_valid && receiving.offer_cycle < 0 && !core_quiet)
         receiving.offer_cycle = cycle;
 
+      // Check in_ready in the cycle after a discard's last beat under STOP_ON_ERROR
+      if (stop_known && drain_wait >= 0 && cycle == discard_cycle + 1 && in_ready && !core_quiet)
+        fail($sformatf("in_ready high in the cycle after the last beat of a discard at cycle %0d", discard_cycle));
+
+      // Hold first beats from edge D+3 of a discard under STOP_ON_ERROR
+      if (hold_from >= 0 && cycle >= hold_from) begin
+        hold_known = 1;
+        hold_from = -1;
+      end
+
       // Take an input beat
       if (in_valid && in_ready && !core_quiet) begin
         if (beat < SOURCE_BEATS && last_source_cycle == cycle - 1)
@@ -372,6 +390,8 @@
             fail($sformatf("beat 0 of block %0d accepted while HOLD is set", job.block));
           if (active_slice < 0)
             fail("a block was admitted while the slice registers match no case");
+          first_beat_cycle = cycle;
+          first_beat_block = job.block;
           receiving.block = job.block;
           receiving.slice = active_slice;
           receiving.first_cycle = cycle;
@@ -391,6 +411,8 @@
           end else begin
             blocks_discarded++;
             discard_cycle = cycle;
+            if (stop_known && drain_wait >= 0)
+              hold_from = cycle + drain_wait + 3;
             if (expect_q.size() != 0)
               discards_behind_blocks++;
             if (note_discards)
@@ -508,6 +530,8 @@
           in_last <= 1'($urandom);
         end
       end else begin
+        if (beat == 0)
+          first_offer_cycle = cycle + 1;
         in_valid <= 1'b1;
         in_data <= block_mem[job.block * BEATS + beat];
         in_last <= job.last && beat == job.length - 1;
@@ -720,6 +744,7 @@
     reg_write_word(ADDR_CONTROL, {31'h0, hold});
     if (hold)
       hold_known = 1;
+    stop_known = 0;
   endtask
 
   task automatic wait_idle(input string what);
@@ -1461,9 +1486,9 @@
     foreach (unmapped[i])
       expect_register(unmapped[i], 32'h0, "unmapped read");
     reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
-    expect_register(ADDR_CONTROL, 32'h0, "CONTROL bits above HOLD");
+    expect_register(ADDR_CONTROL, 32'h2, "CONTROL bits above STOP_ON_ERROR");
     reg_write_word(ADDR_CONTROL, 32'h0000_0003);
-    expect_register(ADDR_CONTROL, 32'h1, "CONTROL bits above HOLD");
+    expect_register(ADDR_CONTROL, 32'h3, "CONTROL bits above STOP_ON_ERROR");
     for (int w = 0; w < SLICE_WORDS; w++)
       if (used_word(w))
         write_word(w, slice_mem[SLICE_SECOND * SLICE_WORDS + w], 1);
@@ -1922,7 +1947,7 @@
     expect_block_count("end of mixed run");
   endtask
 
-  // aborts: early in_last behind blocks in flight, a slow block after an abort, and IDLE throughout
+  // aborts: early in_last behind blocks in flight, a slow block after an abort, IDLE throughout, then STOP_ON_ERROR
   localparam int IDLE_RISE_LIMIT = 256;
 
   bit watching = 0;
@@ -2038,6 +2063,583 @@
     wait_drain(8000, "block after the aborted block");
     expect_status(1, 0, 0, "end of aborts run");
     expect_block_count("end of aborts run");
+    run_stop_on_error();
+  endtask
+
+  // Stopping on a framing error, checked at the end of the aborts run
+  localparam int STOP_ON_ERROR = 1;
+  localparam int HOLD_WATCH = 300;
+
+  typedef enum {LONE_BEAT, PREDICTION_END, SOURCE_WAIT, MISSING_LAST, BEHIND_BLOCK} construct_t;
+  typedef enum {CLEAR_HOLD, CLEAR_STOP, SET_STOP, CLEAR_FRAME, PROTECTED, READ_CONTROL, READ_DISCARDS, READ_STATUS} collision_t;
+
+  // Track clk_core as simulated, since its half period is rounded to the time precision
+  realtime core_edge_time = 0.0;
+  real core_edge_step = 1.0;
+
+  always @(posedge clk_core) begin
+    core_edge_step = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
+
+  int behind_length = 3;
+  int prediction_end = 40;
+  int window_block = 0;
+
+  task automatic write_control(input logic [31:0] value);
+    if (!value[0])
+      hold_known = 0;
+    reg_write_word(ADDR_CONTROL, value);
+    hold_known = value[0];
+    stop_known = value[STOP_ON_ERROR];
+  endtask
+
+  task automatic wait_cycle(input longint target);
+    while (cycle < target)
+      @(negedge clk_core);
+  endtask
+
+  function automatic string construct_text(input construct_t kind);
+    case (kind)
+      LONE_BEAT: return "one-beat block from IDLE";
+      PREDICTION_END: return $sformatf("block ending at prediction beat %0d from IDLE", prediction_end);
+      SOURCE_WAIT: return "33-beat block, last beat behind a source beat";
+      MISSING_LAST: return "544 beats with in_last low from IDLE";
+      default: return $sformatf("%0d-beat block right behind a good block", behind_length);
+    endcase
+  endfunction
+
+  // Queue a construct whose first beat is offered first at edge start, its discarded block last
+  task automatic queue_construct(input construct_t kind, input longint start);
+    job_t entry;
+    if (kind == BEHIND_BLOCK) begin
+      entry = good_job(window_block % 28);
+      window_block++;
+      entry.not_before = start - 1;
+      jobs.push_back(entry);
+    end
+    entry = good_job(FLAT);
+    entry.not_before = start - 1;
+    case (kind)
+      LONE_BEAT: entry.length = 1;
+      PREDICTION_END: entry.length = prediction_end + 1;
+      SOURCE_WAIT: entry.length = SOURCE_BEATS + 1;
+      MISSING_LAST: begin
+        entry.length = BEATS;
+        entry.last = 0;
+      end
+      BEHIND_BLOCK: entry.length = behind_length;
+    endcase
+    jobs.push_back(entry);
+  endtask
+
+  // Choose a clk_reg edge from which a request has its access edge lead edges after a start
+  // that is still ahead. The access edge is the fifth clk_core edge, counting the first after
+  // the second clk_reg edge after reg_req rises. The edge is kept well inside a clk_core cycle.
+  task automatic aim_access(input int lead, output int reg_edges, output longint access_edge);
+    real position;
+    real phase;
+    real since_edge;
+    do begin
+      reg_next_edge();
+      since_edge = ($realtime - core_edge_time) / core_edge_step;
+    end while (since_edge < 0.1 || since_edge > 0.9);
+    for (int n = 0; n < 4000; n++) begin
+      position = ($realtime - SAMPLE_SKEW + (n + 2) * reg_period - core_edge_time) / core_edge_step;
+      phase = position - $floor(position);
+      access_edge = cycle + longint'($floor(position)) + 5;
+      if (phase > 0.25 && phase < 0.75 && access_edge - lead >= cycle + 4) begin
+        reg_edges = n;
+        return;
+      end
+    end
+    reg_edges = 0;
+    fail("bench sequence: no clk_reg edge to aim an access from");
+  endtask
+
+  // Raise the request reg_edges clk_reg edges from now and check where its access edge fell
+  task automatic fire_access(input int reg_edges, input longint access_edge, input bit write, input logic [11:0] address,
+                             input logic [31:0] wdata, output logic [31:0] rdata);
+    longint first_edge = -1;
+    bit acked = 0;
+    repeat (reg_edges) reg_next_edge();
+    fork
+      begin
+        repeat (2) @(posedge clk_reg);
+        @(posedge clk_core);
+        @(negedge clk_core);
+        first_edge = cycle;
+      end
+      begin
+        reg_raise(write, address, wdata);
+        reg_await(rdata, acked, ACK_LIMIT);
+      end
+    join
+    if (!acked)
+      fail($sformatf("no reg_ack for an aimed access to 0x%03h", address));
+    reg_release();
+    if (first_edge + 4 != access_edge)
+      fail($sformatf("bench sequence: access edge at cycle %0d, aimed at %0d", first_edge + 4, access_edge));
+  endtask
+
+  // Run a construct with an access aimed lead edges after its start, and check that its last beat
+  // was transferred span edges after the start
+  task automatic aimed_construct(input construct_t kind, input int span, input int lead, input bit write,
+                                 input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
+                                 output longint last_edge);
+    int reg_edges;
+    longint access_edge;
+    longint start;
+    int sent = blocks_discarded;
+    aim_access(lead, reg_edges, access_edge);
+    start = access_edge - lead;
+    queue_construct(kind, start);
+    fire_access(reg_edges, access_edge, write, address, wdata, rdata);
+    wait_cycle(start + span + 8);
+    last_edge = discard_cycle;
+    if (blocks_discarded != sent + 1)
+      fail($sformatf("bench sequence: %s not discarded by cycle %0d", construct_text(kind), start + span + 8));
+    else if (discard_cycle != start + span)
+      fail($sformatf("bench sequence: %s ended at cycle %0d, %0d after its start, expected %0d", construct_text(kind),
+                     discard_cycle, discard_cycle - start, span));
+  endtask
+
+  // Edges from the start of a construct to its last beat, from a first run without an access
+  task automatic measure_span(input construct_t kind, output int span);
+    longint start = cycle + 20;
+    int sent = blocks_discarded;
+    queue_construct(kind, start);
+    wait_discards(1);
+    span = int'(discard_cycle - start);
+    if (kind == SOURCE_WAIT && discard_cycle != last_source_cycle + 1)
+      fail($sformatf("bench sequence: last beat at cycle %0d, last source beat at %0d", discard_cycle, last_source_cycle));
+    wait_drain(8000, "construct span");
+    if (blocks_discarded != sent + 1)
+      fail($sformatf("bench sequence: %s discarded %0d times", construct_text(kind), blocks_discarded - sent));
+  endtask
+
+  // Find edge D from the edge at which DISCARDS counts the block, a read at edge T+k at a time.
+  // The first read that sees the block has its access edge at D+2.
+  task automatic measure_drain(input construct_t kind, input int span, output int wait_cycles);
+    logic [31:0] data;
+    longint last_edge;
+    int count_before;
+    wait_cycles = -1;
+    for (int k = 2; k < 40 && wait_cycles < 0; k++) begin
+      count_before = discards_due();
+      aimed_construct(kind, span, span + k, 1'b0, ADDR_DISCARDS, '0, data, last_edge);
+      if (data == 32'(count_before + 1))
+        wait_cycles = k - 2;
+      else if (data != 32'(count_before))
+        fail($sformatf("%s: DISCARDS read at edge T+%0d gave %0d, neither %0d nor %0d", construct_text(kind), k, data,
+                       count_before, count_before + 1));
+      wait_drain(8000, "drain edge measurement");
+    end
+    if (wait_cycles < 0)
+      fail($sformatf("bench sequence: %s not counted by edge T+40", construct_text(kind)));
+    expect_discards("after the drain edge measurement");
+    reg_write_word(ADDR_STATUS, 32'h4);
+  endtask
+
+  // Offer the next block's first beat at each edge from T+1 to D+3 behind a discard under
+  // STOP_ON_ERROR, with a DISCARDS read at edge D+1 or D+2 to confirm edge D each time. The
+  // first beat is taken at T+2 at the earliest, and not before edge D when the last beat waits.
+  task automatic window_sweep(input construct_t kind, input int span, input int wait_cycles);
+    logic [31:0] data;
+    longint last_edge;
+    int count_before;
+    int next_block;
+    int after_block;
+    longint accept_edge;
+    int ranked;
+    job_t entry;
+    for (int at = 1; at <= wait_cycles + 3; at++) begin
+      next_block = 30 + at % 10;
+      after_block = 10 + at % 10;
+      write_control(32'h2);
+      count_before = discards_due();
+      ranked = rankings_total;
+      drain_wait = wait_cycles;
+      entry = good_job(next_block);
+      entry.pause_at = 0;
+      entry.pause_cycles = at - 1;
+
+      // Queue the next two blocks at once behind the construct
+      begin
+        int reg_edges;
+        longint access_edge;
+        longint start;
+        int side = at % 2;
+        int sent = blocks_discarded;
+        aim_access(span + wait_cycles + 1 + side, reg_edges, access_edge);
+        start = access_edge - (span + wait_cycles + 1 + side);
+        queue_construct(kind, start);
+        jobs.push_back(entry);
+        jobs.push_back(good_job(after_block));
+        fire_access(reg_edges, access_edge, 1'b0, ADDR_DISCARDS, '0, data);
+        wait_cycle(start + span + wait_cycles + 3 + HOLD_WATCH);
+        last_edge = discard_cycle;
+        if (blocks_discarded != sent + 1 || discard_cycle != start + span)
+          fail($sformatf("bench sequence: %s ended at cycle %0d, %0d after its start, expected %0d",
+                         construct_text(kind), discard_cycle, discard_cycle - start, span));
+        if (data != 32'(side == 1 ? count_before + 1 : count_before))
+          fail($sformatf("%s: DISCARDS read at edge D+%0d gave %0d, expected %0d, so edge D is not T+%0d",
+                         construct_text(kind), 1 + side, data, side == 1 ? count_before + 1 : count_before, wait_cycles));
+      end
+
+      if (first_offer_cycle != last_edge + at)
+        fail($sformatf("bench sequence: next block first offered at T+%0d, meant T+%0d", first_offer_cycle - last_edge, at));
+      if (first_beat_block == next_block && first_beat_cycle > last_edge)
+        note($sformatf("first beat offered at T+%0d taken at T+%0d, edge D at T+%0d", at, first_beat_cycle - last_edge,
+                       wait_cycles));
+      else
+        note($sformatf("first beat offered at T+%0d held, edge D at T+%0d", at, wait_cycles));
+      accept_edge = last_edge + (at > wait_cycles ? at : wait_cycles);
+      if (at < 2 && wait_cycles < 2)
+        accept_edge = last_edge + 2;
+      if (at <= wait_cycles + 2) begin
+        if (first_beat_block != next_block || first_beat_cycle <= last_edge)
+          fail($sformatf("%s: first beat offered at T+%0d (D+%0d) not transferred", construct_text(kind), at,
+                         at - wait_cycles));
+        else if (first_beat_cycle == last_edge + 1)
+          fail($sformatf("%s: first beat taken at edge T+1 (D-%0d), in the cycle after edge T", construct_text(kind),
+                         wait_cycles - 1));
+        else if (first_beat_cycle != accept_edge)
+          fail($sformatf("%s: first beat offered at T+%0d transferred at T+%0d, expected T+%0d", construct_text(kind), at,
+                         first_beat_cycle - last_edge, accept_edge - last_edge));
+        wait_rankings(ranked + (kind == BEHIND_BLOCK ? 2 : 1));
+        wait_core(HOLD_WATCH);
+        if (!(job_active && job.block == after_block && beat == 0 && in_valid))
+          fail($sformatf("%s: the block after the one taken at T+%0d was not held", construct_text(kind), at));
+      end else begin
+        if (!(job_active && job.block == next_block && beat == 0 && in_valid))
+          fail($sformatf("%s: first beat offered at D+3 was not held (beat %0d of block %0d)", construct_text(kind), beat,
+                         job.block));
+      end
+      expect_register(ADDR_CONTROL, 32'h3, $sformatf("%s, next block at T+%0d", construct_text(kind), at));
+      expect_status(DONT_CARE, 0, 1, $sformatf("%s, next block at T+%0d", construct_text(kind), at));
+      expect_discards($sformatf("%s, next block at T+%0d", construct_text(kind), at));
+      drain_wait = -1;
+      write_control(32'h2);
+      wait_drain(12000, "blocks released by clearing HOLD");
+      reg_write_word(ADDR_STATUS, 32'h4);
+    end
+  endtask
+
+  // One access at edge D-1 to D+2 of a one-beat discard, edge D+1 being the discard's own
+  task automatic collide(input collision_t kind, input int offset);
+    string what = $sformatf("%s at edge D%s", kind.name(), offset == -1 ? "-1" : offset == 0 ? "" : $sformatf("+%0d", offset));
+    bit same = offset == 1;
+    logic [31:0] control_start = kind == SET_STOP ? 32'h0 : 32'h2;
+    logic [31:0] control_end;
+    logic [31:0] data;
+    logic [31:0] after;
+    longint last_edge;
+    int count_before;
+    int word = 4 + $urandom_range(59);
+    logic [31:0] held = shadow[word];
+    bit write = kind < READ_CONTROL;
+    logic [11:0] address;
+    logic [31:0] wdata = '0;
+    bit frame_end = 1;
+
+    // Start from FRAME_ERROR set for the write that clears it, clear otherwise
+    reg_write_word(ADDR_STATUS, kind == CLEAR_FRAME ? 32'h2 : 32'h6);
+    if (kind == CLEAR_FRAME)
+      expect_status(DONT_CARE, 0, 1, $sformatf("before %s", what));
+    write_control(control_start);
+    count_before = discards_due();
+    case (kind)
+      CLEAR_HOLD: begin address = ADDR_CONTROL; wdata = 32'h2; end
+      CLEAR_STOP: begin address = ADDR_CONTROL; wdata = 32'h0; end
+      SET_STOP: begin address = ADDR_CONTROL; wdata = 32'h2; end
+      CLEAR_FRAME: begin address = ADDR_STATUS; wdata = 32'h4; end
+      PROTECTED: begin address = word_address(word); wdata = ~held & word_mask(word); end
+      READ_CONTROL: address = ADDR_CONTROL;
+      READ_DISCARDS: address = ADDR_DISCARDS;
+      default: address = ADDR_STATUS;
+    endcase
+    drain_wait = -1;
+    aimed_construct(LONE_BEAT, 0, 1 + offset, write, address, wdata, data, last_edge);
+    wait_core(16);
+
+    // Results as the interface gives them for the edges around D+1
+    control_end = 32'h3;
+    case (kind)
+      CLEAR_HOLD: control_end = offset == 2 ? 32'h2 : 32'h3;
+      CLEAR_STOP: control_end = same ? 32'h1 : 32'h0;
+      SET_STOP: control_end = offset < 1 ? 32'h3 : 32'h2;
+      CLEAR_FRAME: frame_end = offset < 2;
+      READ_CONTROL: if (data !== (offset < 2 ? 32'h2 : 32'h3))
+        fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, offset < 2 ? 32'h2 : 32'h3));
+      READ_DISCARDS: if (data !== 32'(offset < 2 ? count_before : count_before + 1))
+        fail($sformatf("%s: read %0d, expected %0d", what, data, offset < 2 ? count_before : count_before + 1));
+      READ_STATUS: if (data[FRAME_ERROR] !== (offset < 2 ? 1'b0 : 1'b1) || data[WRITE_REFUSED] !== 1'b0)
+        fail($sformatf("%s: STATUS 0x%08h, expected FRAME_ERROR %0d", what, data, offset < 2 ? 0 : 1));
+      default: ;
+    endcase
+    expect_register(ADDR_CONTROL, control_end, what);
+    expect_discards(what);
+
+    // HOLD is set and IDLE rises at D+1, so a protected write is refused up to D+1 and taken at D+2
+    if (kind == PROTECTED) begin
+      reg_read_word(word_address(word), after);
+      reg_read_word(ADDR_STATUS, data);
+      if (offset < 2 && (after != held || !data[WRITE_REFUSED]))
+        fail($sformatf("%s: TABLE word %0d 0x%08h, STATUS 0x%08h, expected refused with 0x%08h", what, word - 4, after,
+                       data, held));
+      else if (offset == 2 && (after != wdata || data[WRITE_REFUSED]))
+        fail($sformatf("%s: TABLE word %0d 0x%08h, STATUS 0x%08h, expected taken with 0x%08h", what, word - 4, after,
+                       data, wdata));
+      if (data[FRAME_ERROR] !== 1'b1)
+        fail($sformatf("%s: STATUS 0x%08h, FRAME_ERROR not set", what, data));
+      if (after != held) begin
+        wait_idle("restoring the table");
+        reg_write_word(word_address(word), held);
+      end
+      check_word(word, what);
+    end else begin
+      expect_status(DONT_CARE, 0, frame_end, what);
+    end
+    hold_known = control_end[0];
+    stop_known = control_end[STOP_ON_ERROR];
+  endtask
+
+  // A protected write with its access edge at T+k of a one-beat discard under STOP_ON_ERROR,
+  // the next block's first beat transferred at edge T+2 (D+1), where HOLD is set. Before edges
+  // T+1 and T+2 HOLD is clear, and before T+3 to T+5 a block is partly received, so each write
+  // is refused, and the block is ranked with the slice that it started under.
+  task automatic protected_after_first_beat(input int k);
+    string what = $sformatf("STEP written at edge T+%0d, next first beat at T+2", k);
+    logic [31:0] held = shadow[0];
+    logic [31:0] wdata = 32'd4000;
+    logic [31:0] data;
+    int reg_edges;
+    longint access_edge;
+    longint start;
+    int sent = blocks_discarded;
+    int ranked = rankings_total;
+    int next_block = 20 + k;
+    job_t entry = good_job(next_block);
+
+    write_control(32'h2);
+    reg_write_word(ADDR_STATUS, 32'h6);
+    drain_wait = -1;
+    entry.pause_at = 0;
+    entry.pause_cycles = 0;
+    aim_access(k, reg_edges, access_edge);
+    start = access_edge - k;
+    queue_construct(LONE_BEAT, start);
+    jobs.push_back(entry);
+    fire_access(reg_edges, access_edge, 1'b1, ADDR_STEP, wdata, data);
+    wait_cycle(start + 8);
+    if (blocks_discarded != sent + 1 || discard_cycle != start)
+      fail($sformatf("bench sequence: %s: one-beat block not discarded at cycle %0d", what, start));
+    if (first_beat_block != next_block || first_beat_cycle != start + 2)
+      fail($sformatf("bench sequence: %s: next block's first beat at T+%0d", what, first_beat_cycle - start));
+    hold_known = 1;
+    expect_status(0, 1, 1, what);
+    expect_register(ADDR_CONTROL, 32'h3, what);
+    reg_read_word(ADDR_STEP, data);
+    if (data != held)
+      fail($sformatf("%s: STEP reads %0d, expected the write refused and %0d kept", what, data, held));
+    wait_rankings(ranked + 1);
+    expect_discards(what);
+    write_control(32'h2);
+    wait_drain(8000, what);
+    if (data != held) begin
+      write_control(32'h3);
+      wait_idle("restoring STEP");
+      reg_write_word(ADDR_STEP, held);
+      write_control(32'h2);
+    end
+    reg_write_word(ADDR_STATUS, 32'h6);
+  endtask
+
+  task automatic run_stop_on_error();
+    logic [31:0] control_values [7] = '{32'h2, 32'h3, 32'h0, 32'hFFFF_FFFE, 32'hFFFF_FFFD, 32'hFFFF_FFFF, 32'hFFFF_FFFC};
+    int span;
+    int wait_cycles;
+    int lengths [3] = '{300, BEATS, 33};
+    construct_t kinds [5] = '{LONE_BEAT, PREDICTION_END, SOURCE_WAIT, MISSING_LAST, BEHIND_BLOCK};
+    logic [31:0] data;
+
+    note("STOP_ON_ERROR: reset value and read-back");
+    power_up(40, 10);
+    discards_base = blocks_discarded;
+    check_reset_values("STOP_ON_ERROR after power-up");
+    foreach (control_values[i]) begin
+      write_control(control_values[i]);
+      expect_register(ADDR_CONTROL, control_values[i] & 32'h3, $sformatf("CONTROL after a write of 0x%08h", control_values[i]));
+    end
+    load_slice(SLICE_TYPICAL, 0);
+    check_latency = 1;
+
+    note("discards with STOP_ON_ERROR clear, as in release 3.0");
+    offer(1);
+    offer_framing(2, 300, 1);
+    offer(3);
+    offer_framing(4, BEATS, 0);
+    offer(5);
+    wait_drain(12000, "discards with STOP_ON_ERROR clear");
+    expect_register(ADDR_CONTROL, 32'h0, "after discards with STOP_ON_ERROR clear");
+    expect_status(1, 0, 1, "after discards with STOP_ON_ERROR clear");
+    expect_discards("after discards with STOP_ON_ERROR clear");
+    reg_write_word(ADDR_STATUS, 32'h4);
+
+    // The next block is offered late, so that it finds HOLD set, and the one after it at once
+    note("discards between good blocks with STOP_ON_ERROR set");
+    foreach (lengths[i]) begin
+      job_t late = good_job(20 + i);
+      late.pause_at = 0;
+      late.pause_cycles = 40;
+      write_control(32'h2);
+      offer(6 + i);
+      offer_framing(12 + i, lengths[i], lengths[i] != BEATS);
+      jobs.push_back(late);
+      offer(24 + i);
+      wait_discards(1);
+      wait_core(HOLD_WATCH);
+      hold_known = 1;
+      if (!(job_active && job.block == 20 + i && beat == 0 && in_valid))
+        fail($sformatf("block after a %0d-beat discard not held (beat %0d of block %0d)", lengths[i], beat, job.block));
+      expect_register(ADDR_CONTROL, 32'h3, $sformatf("HOLD set by a %0d-beat discard", lengths[i]));
+      expect_status(DONT_CARE, 0, 1, $sformatf("after a %0d-beat discard with STOP_ON_ERROR set", lengths[i]));
+      expect_discards($sformatf("after a %0d-beat discard with STOP_ON_ERROR set", lengths[i]));
+      wait_core(HOLD_WATCH);
+      if (!(job_active && job.block == 20 + i && beat == 0))
+        fail($sformatf("block after a %0d-beat discard taken while HOLD was set", lengths[i]));
+      write_control(32'h2);
+      wait_drain(12000, "blocks after clearing HOLD");
+      expect_register(ADDR_CONTROL, 32'h2, "STOP_ON_ERROR kept after clearing HOLD");
+      expect_status(1, 0, 1, "FRAME_ERROR kept after clearing HOLD");
+      reg_write_word(ADDR_STATUS, 32'h4);
+      expect_status(1, 0, 0, "FRAME_ERROR cleared with STOP_ON_ERROR set");
+    end
+
+    // Find edge D of each construct with STOP_ON_ERROR clear, then sweep the next block's first beat over it
+    // The source beat holds a beat for one cycle, so a longer wait behind a block is the transform's
+    foreach (kinds[i]) begin
+      write_control(32'h0);
+      measure_span(kinds[i], span);
+      measure_drain(kinds[i], span, wait_cycles);
+      note($sformatf("%s: last beat at start+%0d, edge D at T+%0d", construct_text(kinds[i]), span, wait_cycles));
+      if ((kinds[i] == LONE_BEAT || kinds[i] == PREDICTION_END) && wait_cycles != 1)
+        fail($sformatf("%s: edge D at T+%0d, expected T+1", construct_text(kinds[i]), wait_cycles));
+      if (kinds[i] == SOURCE_WAIT && wait_cycles < 2)
+        fail($sformatf("bench sequence: %s did not wait in the input registers (edge D at T+%0d)", construct_text(kinds[i]),
+                       wait_cycles));
+      if (kinds[i] == BEHIND_BLOCK && wait_cycles < 3)
+        fail($sformatf("bench sequence: %s did not wait for the transform (edge D at T+%0d)", construct_text(kinds[i]),
+                       wait_cycles));
+      note($sformatf("next block's first beat at T+1 to D+3 behind a %s", construct_text(kinds[i])));
+      window_sweep(kinds[i], span, wait_cycles);
+    end
+
+    note("accesses at edges D-1 to D+2 of a discard");
+    for (int c = CLEAR_HOLD; c <= READ_STATUS; c++)
+      for (int offset = -1; offset <= 2; offset++)
+        collide(collision_t'(c), offset);
+    write_control(32'h2);
+    reg_write_word(ADDR_STATUS, 32'h6);
+    expect_status(1, 0, 0, "after the accesses at the discard's edges");
+    expect_discards("after the accesses at the discard's edges");
+
+    note("protected writes at edges T+1 to T+5 of a one-beat discard, the next block's first beat at T+2");
+    for (int k = 1; k <= 5; k++)
+      protected_after_first_beat(k);
+
+    note("core reset alone in traffic with STOP_ON_ERROR set, read in the first cycle after it");
+    offer(6);
+    offer(7);
+    wait_beat(200);
+    fork
+      core_reset(0.0, CORE_RESET_MIN);
+    join_none
+    wait (!rst_core_n);
+    wait (rst_core_n);
+    reg_edge_time = -1.0;
+    discards_base = blocks_discarded;
+    expect_register(ADDR_CONTROL, 32'h1, "first read after a core reset with STOP_ON_ERROR set");
+    expect_status(1, 0, 0, "after a core reset with STOP_ON_ERROR set");
+    expect_discards("after a core reset with STOP_ON_ERROR set");
+
+    note("core reset alone with HOLD set by a discard, write in the first cycle after it");
+    write_control(32'h2);
+    offer_framing(8, 1, 1);
+    wait_discards(1);
+    wait_drain(8000, "queued blocks before the second core reset");
+    wait_core(4);
+    hold_known = 1;
+    expect_register(ADDR_CONTROL, 32'h3, "HOLD set by a discard before a core reset");
+    offer(9);
+    wait_core(HOLD_WATCH);
+    fork
+      core_reset(0.0, CORE_RESET_MIN);
+    join_none
+    wait (!rst_core_n);
+    wait (rst_core_n);
+    reg_edge_time = -1.0;
+    discards_base = blocks_discarded;
+    write_control(32'h2);
+    expect_register(ADDR_CONTROL, 32'h2, "first write after a core reset");
+    expect_discards("after the second core reset");
+    offer_framing(10, 1, 1);
+    offer(11);
+    wait_discards(1);
+    wait_core(HOLD_WATCH);
+    hold_known = 1;
+    expect_register(ADDR_CONTROL, 32'h3, "discard after a core reset with STOP_ON_ERROR written at once");
+    write_control(32'h2);
+    wait_drain(8000, "after the core resets");
+    reg_write_word(ADDR_STATUS, 32'h4);
+
+    note("register reset alone in traffic with STOP_ON_ERROR set, read in the first cycle after it");
+    offer(12);
+    offer(13);
+    wait_beat(200);
+    fork
+      reg_reset(0.0, REG_RESET_MIN);
+    join_none
+    wait (!rst_reg_n);
+    wait (rst_reg_n);
+    request_on_edge(1);
+    expect_register(ADDR_CONTROL, 32'h2, "first read after a register reset with STOP_ON_ERROR set");
+    wait_drain(12000, "blocks across a register reset");
+
+    // Send a one-beat discard while the register domain is in reset
+    note("discard during a register reset alone, write in the first cycle after it");
+    fork
+      reg_reset(0.0, REG_RESET_MIN + 4);
+    join_none
+    wait (!rst_reg_n);
+    offer_framing(14, 1, 1);
+    offer(15);
+    wait_discards(1);
+    if (rst_reg_n)
+      fail("bench sequence: the discard came after the register reset");
+    wait (rst_reg_n);
+    request_on_edge(1);
+    reg_read_word(ADDR_CONTROL, data);
+    hold_known = 1;
+    if (data !== 32'h3)
+      fail($sformatf("CONTROL 0x%08h after a discard during a register reset, expected 0x00000003", data));
+    expect_status(DONT_CARE, 0, 1, "discard during a register reset");
+    expect_discards("discard during a register reset");
+    fork
+      reg_reset(0.0, REG_RESET_MIN);
+    join_none
+    wait (!rst_reg_n);
+    wait (rst_reg_n);
+    request_on_edge(1);
+    reg_write_word(ADDR_STATUS, 32'h4);
+    expect_register(ADDR_CONTROL, 32'h3, "HOLD kept across a register reset");
+    expect_status(DONT_CARE, 0, 0, "FRAME_ERROR cleared in the first access after a register reset");
+    write_control(32'h2);
+    wait_drain(8000, "after the register resets");
+    expect_status(1, 0, 0, "end of the STOP_ON_ERROR checks");
+    expect_discards("end of the STOP_ON_ERROR checks");
+    expect_block_count("end of the STOP_ON_ERROR checks");
   endtask
 
   // lane_results: tied final states with results held in the lanes, and a rate subtraction that wraps
@@ -2106,6 +2708,7 @@
       "reset_sweep": run_reset_sweep();
       "table_load": run_table_load();
       "framing": run_framing();
+      "stop_on_error": run_stop_on_error();
       "corners": run_corners();
       "mixed": run_mixed();
       "lane_results": run_lane_results();
