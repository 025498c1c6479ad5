// Transform chain testbench

`timescale 1ns / 1ps

module transform_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int RUN_BLOCKS = 156;
  localparam int SOURCE_WRITES = 64;
  localparam int BLOCK_WRITES = SOURCE_WRITES + 512;
  localparam int STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 1000000;

  // Give each block a scenario of input gaps in percent, idle cycles before it, the write
  // after which the input discards it (-1 for none) and how often a bank can take a word
  int gap_percent [RUN_BLOCKS];
  int idle_before [RUN_BLOCKS];
  int discard_after [RUN_BLOCKS];
  int drain_percent [RUN_BLOCKS];
  string scenario [RUN_BLOCKS];

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #0.588 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Cases from the reference model
  logic [31:0]  case_count [1];
  logic [63:0]  source_case [MAX_BLOCKS*64];
  logic [127:0] pred_l0_case [MAX_BLOCKS*256];
  logic [127:0] pred_l1_case [MAX_BLOCKS*256];
  logic [127:0] coef_case [MAX_BLOCKS*256];
  int           cases;

  // Chain ports
  logic [7:0]   rows_avail;
  logic         blk_start;
  logic         blk_half;
  logic         blk_discard;
  logic         row_issue;
  logic         row_phantom;
  logic [2:0]   row_pair;
  logic [3:0]   row_index;
  logic         row_src_half;
  logic         drop_block;
  logic         res_valid;
  logic [1:0]   res_pos;
  logic [43:0]  res_data;
  logic         pred_rd_en;
  logic [7:0]   pred_rd_addr;
  logic [127:0] pred_l0_rdata;
  logic [127:0] pred_l1_rdata;
  logic         src_rd_en;
  logic [6:0]   src_rd_addr;
  logic [63:0]  src_rdata;
  logic         tr_we;
  logic [5:0]   tr_waddr;
  logic [63:0]  tr_wdata;
  logic         tr_re;
  logic [5:0]   tr_raddr;
  logic [63:0]  tr_rdata;
  logic         row_tag;
  logic         col_tag;
  logic [9:0]   write_done;
  logic [9:0]   read_done;
  logic         coef_half;
  logic         coef_a_wr_valid;
  logic         coef_a_wr_ready;
  logic         coef_b_wr_valid;
  logic         coef_b_wr_ready;
  logic [7:0]   coef_wr_addr;
  logic [127:0] coef_wr_data;
  logic         blk_coefs_done;

  // Input side memory ports
  logic         l0_write;
  logic         l1_write;
  logic         source_write;
  logic [7:0]   pred_write_addr;
  logic [127:0] pred_write_data;
  logic [6:0]   source_write_addr;
  logic [63:0]  source_write_data;

  residual u_residual (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .drop_block   (drop_block),
    .row_issue    (row_issue),
    .row_phantom  (row_phantom),
    .row_pair     (row_pair),
    .row_index    (row_index),
    .row_src_half (row_src_half),
    .pred_rd_en   (pred_rd_en),
    .pred_rd_addr (pred_rd_addr),
    .pred_l0_rdata(pred_l0_rdata),
    .pred_l1_rdata(pred_l1_rdata),
    .src_rd_en    (src_rd_en),
    .src_rd_addr  (src_rd_addr),
    .src_rdata    (src_rdata),
    .res_valid    (res_valid),
    .res_pos      (res_pos),
    .res_data     (res_data)
  );

  row_dct u_row_dct (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .rows_avail   (rows_avail),
    .blk_start    (blk_start),
    .blk_src_half (blk_half),
    .blk_coef_half(blk_half),
    .blk_discard  (blk_discard),
    .row_issue    (row_issue),
    .row_phantom  (row_phantom),
    .row_pair     (row_pair),
    .row_index    (row_index),
    .row_src_half (row_src_half),
    .drop_block   (drop_block),
    .res_valid    (res_valid),
    .res_pos      (res_pos),
    .res_data     (res_data),
    .tr_we        (tr_we),
    .tr_waddr     (tr_waddr),
    .tr_wdata     (tr_wdata),
    .row_tag      (row_tag),
    .write_done   (write_done),
    .coef_half    (coef_half),
    .col_tag      (col_tag),
    .read_done    (read_done)
  );

  col_dct u_col_dct (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .row_tag        (row_tag),
    .write_done     (write_done),
    .coef_half      (coef_half),
    .drop_block     (drop_block),
    .col_tag        (col_tag),
    .read_done      (read_done),
    .tr_re          (tr_re),
    .tr_raddr       (tr_raddr),
    .tr_rdata       (tr_rdata),
    .coef_a_wr_valid(coef_a_wr_valid),
    .coef_a_wr_ready(coef_a_wr_ready),
    .coef_b_wr_valid(coef_b_wr_valid),
    .coef_b_wr_ready(coef_b_wr_ready),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .blk_coefs_done (blk_coefs_done)
  );

  // Memories, with reads of the chain ahead of input writes
  sram_256x128 u_pred_l0 (
    .clk        (clk),
    .test_enable(1'b0),
    .ce         (pred_rd_en | l0_write),
    .we         (~pred_rd_en),
    .addr       (pred_rd_en ? pred_rd_addr : pred_write_addr),
    .wdata      (pred_write_data),
    .rdata      (pred_l0_rdata)
  );

  sram_256x128 u_pred_l1 (
    .clk        (clk),
    .test_enable(1'b0),
    .ce         (pred_rd_en | l1_write),
    .we         (~pred_rd_en),
    .addr       (pred_rd_en ? pred_rd_addr : pred_write_addr),
    .wdata      (pred_write_data),
    .rdata      (pred_l1_rdata)
  );

  sram_128x64 u_source (
    .clk        (clk),
    .test_enable(1'b0),
    .ce         (src_rd_en | source_write),
    .we         (~src_rd_en),
    .addr       (src_rd_en ? src_rd_addr : source_write_addr),
    .wdata      (source_write_data),
    .rdata      (src_rdata)
  );

  regfile_64x64 u_transpose (
    .clk        (clk),
    .test_enable(1'b0),
    .we         (tr_we),
    .waddr      (tr_waddr),
    .wdata      (tr_wdata),
    .re         (tr_re),
    .raddr      (tr_raddr),
    .rdata      (tr_rdata)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Emulate the input unit, which writes the source block and then four words a row (L0 and
  // L1, two halves each)
  int         block = 0;
  int         data_block;
  int         writes;
  int         idle_left;
  logic       running = 1'b0;
  logic       half = 1'b0;
  logic       gap;
  logic       row_pending [128];
  int         row_owner [128];
  int         overwrite_waits = 0;
  int         half_waits = 0;
  int         completed = 0;
  int         finished = 0;
  logic       half_free;
  int         pred_step;
  int         pred_row;
  logic       write_now;

  assign pred_step = (writes - SOURCE_WRITES) % 4;
  assign pred_row = (writes - SOURCE_WRITES) / 4;
  assign pred_write_addr = {3'(pred_row / 16), 4'(pred_row % 16), pred_step[0]};
  assign pred_write_data = pred_step < 2 ? pred_l0_case[data_block*256 + pred_row*2 + pred_step%2]
                                         : pred_l1_case[data_block*256 + pred_row*2 + pred_step%2];
  assign source_write_addr = {half, 6'(writes)};
  assign source_write_data = source_case[data_block*64 + writes];

  // A block may start only once the block before the last has its coefficients, because
  // it takes that block's bank half
  assign half_free = writes != 0 || completed - finished <= 1;

  always_comb begin
    write_now = running && idle_left == 0 && !gap && half_free;
    source_write = write_now && writes < SOURCE_WRITES && !src_rd_en;
    l0_write = 1'b0;
    l1_write = 1'b0;
    if (write_now && writes >= SOURCE_WRITES && !pred_rd_en && !(pred_step == 0 && row_pending[pred_row])) begin
      l0_write = pred_step < 2;
      l1_write = pred_step >= 2;
    end
  end

  always @(posedge clk) begin
    blk_start <= 1'b0;
    blk_discard <= 1'b0;
    gap <= running && $urandom_range(0, 99) < gap_percent[block];
    if (rst) begin
      rows_avail <= 8'd0;
    end else if (running && idle_left > 0) begin
      idle_left <= idle_left - 1;
    end else if (running) begin
      if (write_now && writes >= SOURCE_WRITES && pred_step == 0 && row_pending[pred_row] && !pred_rd_en)
        overwrite_waits++;
      if (idle_left == 0 && !half_free)
        half_waits++;
      if (source_write || l0_write || l1_write) begin
        if (writes == 0) begin
          blk_start <= 1'b1;
          blk_half <= half;
          rows_avail <= 8'd0;
        end
        if (l1_write && pred_step == 3) begin
          rows_avail <= rows_avail + 8'd1;
          row_pending[pred_row] = 1'b1;
          row_owner[pred_row] = block;
        end
        writes <= writes + 1;
        if (writes + 1 == discard_after[block]) begin
          blk_discard <= 1'b1;
          for (int row = 0; row < 128; row++)
            if (row_owner[row] == block)
              row_pending[row] = 1'b0;
          next_block();
        end else if (writes + 1 == BLOCK_WRITES) begin
          half <= ~half;
          completed <= completed + 1;
          next_block();
        end
      end
    end
  end

  task automatic next_block();
    block <= block + 1;
    data_block <= (block + 1) % cases;
    writes <= 0;
    idle_left <= block + 1 < RUN_BLOCKS ? idle_before[block+1] : 0;
    running <= block + 1 < RUN_BLOCKS;
  endtask

  // Clear a row's pending flag when the chain reads its second half
  always @(posedge clk)
    if (pred_rd_en && pred_rd_addr[0])
      row_pending[pred_rd_addr[7:1]] = 1'b0;

  // Check the transpose memory rules. No address is read and written in one cycle, no write
  // replaces a word that the column pass has not read, and no read finds a stale word.
  logic unread [64];
  int   unread_owner [64];
  int   epoch = 0;
  logic tag_seen = 1'b0;
  int   collisions = 0;
  int   overwrites = 0;
  int   stale_reads = 0;

  // Number the row pass's blocks by its tag and its drops, so that a dropped block's words
  // can be told from those of the block before it
  always @(posedge clk)
    if (!rst) begin
      tag_seen <= row_tag;
      if (tr_we && tr_re && tr_waddr == tr_raddr) begin
        collisions++;
        fail($sformatf("transpose read and write of address %0d in one cycle", tr_waddr));
      end
      if (tr_re) begin
        if (!unread[tr_raddr]) begin
          stale_reads++;
          fail($sformatf("transpose read of address %0d, which holds no new word", tr_raddr));
        end
        unread[tr_raddr] = 1'b0;
      end
      if (tr_we) begin
        if (unread[tr_waddr]) begin
          overwrites++;
          fail($sformatf("transpose write over unread address %0d", tr_waddr));
        end
        unread[tr_waddr] = 1'b1;
        unread_owner[tr_waddr] = epoch;
      end
      if (row_tag != tag_seen)
        epoch++;
      if (drop_block) begin
        for (int address = 0; address < 64; address++)
          if (unread_owner[address] == epoch)
            unread[address] = 1'b0;
        epoch++;
      end
    end

  // Model each coefficient bank with two buffered words and a port taken by a lane read
  // every eighth cycle, and in some blocks by more lane traffic
  int           bank_count [2];
  logic         bank_busy [2];
  logic         lane_read [2];
  logic [127:0] bank_word [2][256];
  int           bank_writes [2][256];
  logic         half_closed [2];
  int           words_taken = 0;

  assign lane_read[0] = cycle % 8 == 3;
  assign lane_read[1] = cycle % 8 == 6;
  assign coef_a_wr_ready = bank_count[0] < 2;
  assign coef_b_wr_ready = bank_count[1] < 2;

  always @(posedge clk) begin
    bank_busy[0] <= $urandom_range(0, 99) >= drain_percent[block < RUN_BLOCKS ? block : RUN_BLOCKS - 1];
    bank_busy[1] <= $urandom_range(0, 99) >= drain_percent[block < RUN_BLOCKS ? block : RUN_BLOCKS - 1];
    if (rst) begin
      bank_count[0] <= 0;
      bank_count[1] <= 0;
    end else begin
      bank_count[0] <= bank_count[0] + int'(coef_a_wr_valid && coef_a_wr_ready)
                     - int'(bank_count[0] > 0 && !lane_read[0] && !bank_busy[0]);
      bank_count[1] <= bank_count[1] + int'(coef_b_wr_valid && coef_b_wr_ready)
                     - int'(bank_count[1] > 0 && !lane_read[1] && !bank_busy[1]);
    end
  end

  always @(posedge clk)
    if (!rst && ((coef_a_wr_valid && coef_a_wr_ready) || (coef_b_wr_valid && coef_b_wr_ready))) begin
      int bank;
      int slot;
      bank = coef_b_wr_valid ? 1 : 0;
      slot = {bank[0], coef_wr_addr[6:0]};
      if (coef_a_wr_valid && coef_b_wr_valid)
        fail("both banks written in one cycle");
      if (half_closed[coef_wr_addr[7]])
        fail($sformatf("word written to half %0d after its block was discarded", coef_wr_addr[7]));
      bank_word[coef_wr_addr[7]][slot] = coef_wr_data;
      bank_writes[coef_wr_addr[7]][slot]++;
      words_taken++;
    end

  // Track the blocks in flight, oldest first
  int   good_queue [$];
  longint complete_cycle [$];
  int   checked = 0;
  longint latency_low = 0;
  longint latency_high = 0;
  int   latency_count = 0;

  always @(posedge clk)
    if (!rst) begin
      if (blk_start) begin
        half_closed[blk_half] = 1'b0;
        for (int slot = 0; slot < 256; slot++)
          bank_writes[blk_half][slot] = 0;
      end
      if (blk_discard) begin
        half_closed[blk_half] = 1'b1;
        $display("cycle %0d: block %0d discarded after %0d writes (%s)", cycle, block - 1,
                 discard_after[block-1], scenario[block-1]);
      end
    end

  // Note each block whose last row is in memory
  logic [7:0] rows_seen;
  longint     last_write_cycle = 0;
  longint     row_pass_high = 0;

  // Note the last transpose write of each block
  always @(posedge clk)
    if (!rst && tr_we && write_done == 10'd511)
      last_write_cycle <= cycle;

  always @(posedge clk) begin
    rows_seen <= rows_avail;
    if (!rst && rows_avail == 8'd128 && rows_seen != 8'd128) begin
      good_queue.push_back(block - (writes == 0 ? 1 : 0));
      complete_cycle.push_back(cycle);
    end
  end

  always @(posedge clk)
    if (!rst && blk_coefs_done) begin
      int done_block;
      int data;
      longint latency;
      int bad;
      if (good_queue.size() == 0) begin
        fail("coefficients done with no complete block");
      end else begin
        done_block = good_queue.pop_front();
        latency = cycle - complete_cycle[0];
        if (scenario[done_block] == "full rate" && last_write_cycle - complete_cycle[0] > row_pass_high)
          row_pass_high = last_write_cycle - complete_cycle[0];
        void'(complete_cycle.pop_front());
        data = done_block % cases;
        bad = 0;
        for (int slot = 0; slot < 256; slot++) begin
          logic this_half;
          this_half = done_block_half(done_block);
          if (bank_writes[this_half][slot] != 1) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("block %0d pair %0d word %0d written %0d times", done_block, slot / 32,
                             slot % 32, bank_writes[this_half][slot]));
          end else if (bank_word[this_half][slot] !== coef_case[data*256 + slot]) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("block %0d pair %0d word %0d: got %h, expected %h", done_block, slot / 32,
                             slot % 32, bank_word[this_half][slot], coef_case[data*256 + slot]));
          end
        end
        if (scenario[done_block] == "full rate") begin
          if (latency_count == 0 || latency < latency_low)
            latency_low = latency;
          if (latency_count == 0 || latency > latency_high)
            latency_high = latency;
          latency_count++;
        end
        checked++;
        finished <= finished + 1;
        $display("cycle %0d: block %0d (%s, case %0d) %s, %0d cycles from 128 rows to done", cycle,
                 done_block, scenario[done_block], data, bad == 0 ? "matches" : "MISMATCH", latency);
      end
    end

  // Find a block's bank half, which alternates over the blocks that the input completes
  function automatic logic done_block_half(int target);
    logic value;
    value = 1'b0;
    for (int index = 0; index < target; index++)
      if (discard_after[index] < 0)
        value = ~value;
    return value;
  endfunction

  // Watch for a stall
  longint last_progress = 0;

  always @(posedge clk)
    if (blk_coefs_done || tr_we || (coef_a_wr_valid && coef_a_wr_ready) || (coef_b_wr_valid && coef_b_wr_ready))
      last_progress <= cycle;

  initial begin
    int expected;
    int early [6];

    $readmemh("tests/cases/transform_count.hex", case_count);
    $readmemh("tests/cases/transform_source.hex", source_case);
    $readmemh("tests/cases/transform_pred_l0.hex", pred_l0_case);
    $readmemh("tests/cases/transform_pred_l1.hex", pred_l1_case);
    $readmemh("tests/cases/transform_coef.hex", coef_case);
    cases = int'(case_count[0]);
    if (cases < 1 || cases > MAX_BLOCKS) begin
      $display("ERROR: %0d cases in tests/cases/transform_count.hex", cases);
      $display("BENCH FAIL");
      $finish;
    end
    $display("transform_tb: %0d cases, %0d blocks", cases, RUN_BLOCKS);

    for (int index = 0; index < RUN_BLOCKS; index++)
      drain_percent[index] = 100;

    // Full rate, back to back
    for (int index = 0; index < 12; index++) begin
      gap_percent[index] = 0;
      idle_before[index] = 0;
      discard_after[index] = -1;
      scenario[index] = "full rate";
    end

    // Random input gaps and idle time between blocks
    for (int index = 12; index < 22; index++) begin
      gap_percent[index] = $urandom_range(5, 60);
      idle_before[index] = $urandom_range(0, 300);
      discard_after[index] = -1;
      scenario[index] = "input gaps";
    end

    // Discards at the source, in the first pair, mid block and at the last row, some right
    // after a good block while its column pass still runs
    early = '{5, SOURCE_WRITES + 30, SOURCE_WRITES + 200, SOURCE_WRITES + 511, 1, SOURCE_WRITES + 64};
    for (int index = 22; index < 34; index++) begin
      gap_percent[index] = index % 3 == 0 ? 30 : 0;
      idle_before[index] = 0;
      discard_after[index] = index % 2 == 0 ? early[(index - 22) / 2] : -1;
      scenario[index] = index % 2 == 0 ? "discarded" : "after a discard";
    end

    // Slow input, so that the row pass waits for every row
    for (int index = 34; index < 38; index++) begin
      gap_percent[index] = 85;
      idle_before[index] = $urandom_range(0, 50);
      discard_after[index] = -1;
      scenario[index] = "slow input";
    end

    // Full rate into busy banks, so that the column pass stops and holds the row pass back
    for (int index = 38; index < 48; index++) begin
      gap_percent[index] = 0;
      idle_before[index] = 0;
      discard_after[index] = index == 44 ? SOURCE_WRITES + 300 : -1;
      drain_percent[index] = index < 44 ? 8 : 25;
      scenario[index] = index == 44 ? "discarded" : "busy banks";
    end

    // Random mixes of all of these, with a third of the blocks discarded at any write
    for (int index = 48; index < 108; index++) begin
      gap_percent[index] = $urandom_range(0, 3) == 0 ? $urandom_range(0, 90) : 0;
      idle_before[index] = $urandom_range(0, 1) == 0 ? 0 : $urandom_range(0, 200);
      discard_after[index] = $urandom_range(0, 2) == 0 ? $urandom_range(1, BLOCK_WRITES - 1) : -1;
      drain_percent[index] = $urandom_range(0, 3) == 0 ? $urandom_range(5, 100) : 100;
      scenario[index] = discard_after[index] < 0 ? "random mix" : "discarded";
    end

    // Discards around the start of the column pass, each after a good block
    for (int index = 108; index < RUN_BLOCKS; index++) begin
      gap_percent[index] = index % 4 < 2 ? 0 : 20;
      idle_before[index] = 0;
      discard_after[index] = index % 2 == 0 ? SOURCE_WRITES + 68 + (index - 108) : -1;
      drain_percent[index] = 100;
      scenario[index] = index % 2 == 0 ? "discarded" : "after a discard";
    end

    for (int address = 0; address < 64; address++)
      unread[address] = 1'b0;
    for (int row = 0; row < 128; row++) begin
      row_pending[row] = 1'b0;
      row_owner[row] = -1;
    end
    half_closed[0] = 1'b0;
    half_closed[1] = 1'b0;
    blk_half = 1'b0;
    data_block = 0;
    writes = 0;
    idle_left = idle_before[0];

    repeat (40) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    running <= 1'b1;

    expected = 0;
    for (int index = 0; index < RUN_BLOCKS; index++)
      if (discard_after[index] < 0)
        expected++;

    while (checked < expected && cycle < CYCLE_LIMIT && cycle - last_progress < STALL_LIMIT)
      @(posedge clk);
    repeat (200) @(posedge clk);

    $display("blocks checked: %0d of %0d, words taken: %0d", checked, expected, words_taken);
    $display("input waits: %0d cycles for an unread row, %0d cycles for a bank half", overwrite_waits,
             half_waits);
    $display("transpose faults: %0d collisions, %0d overwrites of unread words, %0d reads of stale words",
             collisions, overwrites, stale_reads);
    if (latency_count > 0) begin
      $display("FIGURE transform_row_pass_cycles %0d (128 rows to the last transpose write)", row_pass_high);
      $display("FIGURE transform_latency_cycles %0d (128 rows to coefficients done, full rate, %0d blocks, lowest %0d)",
               latency_high, latency_count, latency_low);
    end
    if (checked != expected)
      fail($sformatf("%0d of %0d blocks finished (stall or time-out)", checked, expected));
    if (good_queue.size() != 0)
      fail($sformatf("%0d complete blocks never finished", good_queue.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
