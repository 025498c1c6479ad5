// rdo_ranker testbench

module rdo_ranker_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case pool, in the order the case generator writes it
  localparam int POOL_BLOCKS = 41;
  localparam int SLICES = 7;
  localparam int BEATS = 544;
  localparam int SOURCE_BEATS = 32;
  localparam int SLICE_WORDS = 64;
  localparam int LARGE_RESIDUAL = 28;
  localparam int IDENTICAL = 32;
  localparam int DUPLICATED = 33;
  localparam int OVERSHOOT = 34;
  localparam int ZERO_TIES = 35;
  localparam int FLAT = 36;
  localparam int FULL_SCALE = 37;
  localparam int FULL_RANGE = 38;
  localparam int RAMPS = 39;
  localparam int FULL_SWING = 40;
  localparam logic [31:0] MANIFEST_MAGIC = 32'h5241_4E4B;

  localparam int SLICE_TYPICAL = 0;
  localparam int SLICE_SECOND = 1;
  localparam int SLICE_STEP_1 = 2;
  localparam int SLICE_STEP_4095 = 3;
  localparam int SLICE_ESCAPE = 4;
  localparam int SLICE_SKEWED = 5;
  localparam int SLICE_WRAPPING = 6;

  // Limits from the interface description
  localparam int LATENCY_LIMIT = 1200;
  localparam int INTERVAL_LIMIT = 1024;
  localparam int TRELLIS_STEPS = 256;
  localparam int CORE_RESET_MIN = 32;
  localparam int REG_RESET_MIN = 8;

  // Register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_STEP = 12'h002;
  localparam logic [11:0] ADDR_RECIP = 12'h003;
  localparam logic [11:0] ADDR_ESCAPE = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h005;
  localparam logic [11:0] ADDR_DISCARDS = 12'h006;
  localparam logic [11:0] ADDR_TABLE = 12'h100;
  localparam int IDLE = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int FRAME_ERROR = 2;

  localparam int ACK_LIMIT = 400;
  localparam int STALL_LIMIT = 5000;
  localparam int DONT_CARE = -1;

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [2:0] out_pair;
  logic [95:0] out_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  rdo_ranker dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_pair  (out_pair),
    .out_data  (out_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;

  // Clocks
  real core_period = 1.176;
  real reg_period = 4.0;
  real reg_phase = 1.713;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Start clk_reg off a clk_core edge so that the two never line up
  initial begin
    #(reg_phase);
    clk_reg = 1'b1;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // Reporting
  task automatic note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%t] BENCH FAIL %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Case memories
  logic [127:0] block_mem [POOL_BLOCKS * BEATS];
  logic [31:0] slice_mem [SLICES * SLICE_WORDS];
  logic [99:0] expected_mem [SLICES * POOL_BLOCKS * 8];
  logic [31:0] manifest [6];

  function automatic logic [31:0] sum_words(input logic [127:0] word, input int width);
    logic [31:0] total = 0;
    for (int shift = 0; shift < width; shift += 32)
      total += 32'(word >> shift);
    return total;
  endfunction

  task automatic load_cases();
    logic [31:0] block_sum = 0;
    logic [31:0] slice_sum = 0;
    logic [31:0] expected_sum = 0;

    // Mark every entry so that a short file shows up in the sums
    foreach (block_mem[i]) block_mem[i] = '1;
    foreach (slice_mem[i]) slice_mem[i] = '1;
    foreach (expected_mem[i]) expected_mem[i] = '1;
    foreach (manifest[i]) manifest[i] = '0;
    $readmemh("tests/cases/bench_manifest.hex", manifest);
    $readmemh("tests/cases/bench_blocks.hex", block_mem);
    $readmemh("tests/cases/bench_slices.hex", slice_mem);
    $readmemh("tests/cases/bench_expected.hex", expected_mem);

    foreach (block_mem[i]) block_sum += sum_words(block_mem[i], 128);
    foreach (slice_mem[i]) slice_sum += slice_mem[i];
    foreach (expected_mem[i]) expected_sum += sum_words(128'(expected_mem[i]), 100);
    if (manifest[0] != MANIFEST_MAGIC || manifest[1] != POOL_BLOCKS || manifest[2] != SLICES)
      fail($sformatf("tests/cases/bench_manifest.hex does not describe %0d blocks and %0d slices", POOL_BLOCKS, SLICES));
    if (block_sum != manifest[3] || slice_sum != manifest[4] || expected_sum != manifest[5])
      fail("tests/cases checksums differ from the manifest, run python3 tests/gen_cases.py");
    note($sformatf("loaded %0d blocks and %0d slices from tests/cases", POOL_BLOCKS, SLICES));
  endtask

  // Slice register images
  function automatic logic [11:0] word_address(input int word);
    if (word < 3)
      return ADDR_STEP + 12'(word);
    return ADDR_TABLE + 12'(word - 4);
  endfunction

  function automatic logic [31:0] word_mask(input int word);
    case (word)
      0: return 32'h0000_0FFF;
      1: return 32'h0001_FFFF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic bit used_word(input int word);
    return word != 3 && word < 64;
  endfunction

  logic [31:0] shadow [SLICE_WORDS];
  bit shadow_known [SLICE_WORDS];
  int active_slice = -1;

  function automatic void update_active_slice();
    active_slice = -1;
    for (int s = 0; s < SLICES; s++) begin
      bit same = 1;
      for (int w = 0; w < SLICE_WORDS; w++)
        if (used_word(w) && (!shadow_known[w] || shadow[w] != slice_mem[s * SLICE_WORDS + w]))
          same = 0;
      if (same) begin
        active_slice = s;
        return;
      end
    end
  endfunction

  // Core domain bench state
  typedef struct {
    int block;
    int length;
    bit last;
    longint not_before;
    int gap_percent;
    int pause_at;
    int pause_cycles;
    int second_pause_at;
    int second_pause_cycles;
  } job_t;

  typedef struct {
    int block;
    int slice;
    longint first_cycle;
    longint offer_cycle;
    longint admit_cycle;
    int host_wait;
  } ranking_t;

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS} ready_mode_t;

  job_t jobs [$];
  job_t job;
  bit job_active = 0;
  bit offered = 0;
  bit pause_done = 0;
  bit second_pause_done = 0;
  int pause_left = 0;
  int beat = 0;
  bit idle_junk = 0;
  ranking_t receiving;
  ranking_t expect_q [$];
  int out_rank = 0;
  longint out_first_cycle = 0;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  int burst_max = 40;
  int burst_left = 0;
  bit burst_level = 1'b1;
  longint ready_low_cycle = -1;

  bit core_checks_on = 0;
  bit core_seen_reset = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_quiet = 0;
  bit hold_known = 1;
  bit check_latency = 0;
  bit record_first_beats = 0;
  bit record_offer_latency = 0;

  longint last_source_cycle = -10;
  longint last_progress = 0;
  longint first_beats [$];
  longint sent_cycles [$];
  int rankings_sent = 0;
  int rankings_total = 0;
  int blocks_discarded = 0;
  int discards_behind_blocks = 0;
  longint discard_cycle = -1;
  bit note_discards = 1;
  int rankings_flushed = 0;
  int latency_max = 0;
  int latency_max_any = 0;
  int offer_latency_max = 0;
  int offer_latencies = 0;
  int core_resets = 0;
  longint last_busy_cycle = 0;
  longint last_quiet_cycle = 0;

  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic prev_last = 1'b0;
  logic [2:0] prev_pair = '0;
  logic [95:0] prev_data = '0;

  function automatic bit core_busy();
    return job_active || expect_q.size() != 0;
  endfunction

  function automatic string beat_text(input logic [99:0] word);
    return $sformatf("pair %0d cost %0d rate %0d distortion %0d", word[98:96], word[95:56], word[55:32], word[31:0]);
  endfunction

  task automatic flush_core();
    rankings_flushed += expect_q.size();
    expect_q.delete();
    out_rank = 0;
    job_active = 0;
    offered = 0;
    in_valid <= 1'b0;
    in_last <= 1'b0;
    hold_known = 1;
    rankings_sent = 0;
    sent_cycles.delete();
    prev_valid = 1'b0;
    core_resets++;
  endtask

  always @(posedge clk_core) begin
    logic [99:0] expected;
    logic [99:0] got;
    bit gap;
    int latency;
    int offer_latency;
    cycle++;

    // Track the core reset pin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_high_edges = 0;
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    core_quiet = core_low_edges >= 4 || (core_seen_reset && rst_core_n && core_high_edges <= 3);
    if (core_low_edges == 4) begin
      if (core_checks_on)
        flush_core();
      core_checks_on = 1;
      core_seen_reset = 1;
    end

    if (core_checks_on) begin
      // Check the reset window
      if (core_quiet && (in_ready || out_valid))
        fail($sformatf("in_ready %b out_valid %b inside the core reset window", in_ready, out_valid));
      if (core_low_edges >= 4 && (out_last || out_pair != 0 || out_data != 0))
        fail($sformatf("out_last %b out_pair %0d out_data %h not cleared by the core reset", out_last, out_pair, out_data));

      // Leave out of the latency the cycles in which the bench held back beats 541 to 543
      if (job_active && beat > 540 && !in_valid)
        receiving.host_wait++;

      // Note the first cycle in which beat 540 is offered
      if (job_active && beat == 540 && in_valid && receiving.offer_cycle < 0 && !core_quiet)
        receiving.offer_cycle = cycle;

      // Take an input beat
      if (in_valid && in_ready && !core_quiet) begin
        if (beat < SOURCE_BEATS && last_source_cycle == cycle - 1)
          fail($sformatf("source beat %0d accepted in the cycle after another source beat", beat));
        if (beat < SOURCE_BEATS)
          last_source_cycle = cycle;
        if (beat == 0) begin
          if (hold_known)
            fail($sformatf("beat 0 of block %0d accepted while HOLD is set", job.block));
          if (active_slice < 0)
            fail("a block was admitted while the slice registers match no case");
          receiving.block = job.block;
          receiving.slice = active_slice;
          receiving.first_cycle = cycle;
          receiving.offer_cycle = -1;
          receiving.admit_cycle = -1;
          receiving.host_wait = 0;
        end
        if (beat == 540)
          receiving.admit_cycle = cycle;
        beat++;
        offered = 0;
        last_progress = cycle;
        if (beat == job.length) begin
          job_active = 0;
          if (job.length == BEATS && job.last) begin
            expect_q.push_back(receiving);
          end else begin
            blocks_discarded++;
            discard_cycle = cycle;
            if (expect_q.size() != 0)
              discards_behind_blocks++;
            if (note_discards)
              note($sformatf("block %0d sent with a framing error after %0d beats (in_last %b)", job.block, job.length, job.last));
          end
        end
      end

      // Compare a ranking beat
      if (out_valid && !core_quiet && expect_q.size() == 0)
        fail("out_valid with no ranking outstanding");
      if (out_valid && out_ready && !core_quiet && expect_q.size() != 0) begin
        expected = '1;
        if (expect_q[0].slice >= 0)
          expected = expected_mem[(expect_q[0].slice * POOL_BLOCKS + expect_q[0].block) * 8 + out_rank];
        got = {1'b0, out_pair, out_data};
        if (out_rank == 0)
          out_first_cycle = cycle;
        if (got != expected)
          fail($sformatf("block %0d slice %0d rank %0d: expected %s, got %s", expect_q[0].block, expect_q[0].slice,
                         out_rank, beat_text(expected), beat_text(got)));
        if (out_last != (out_rank == 7))
          fail($sformatf("block %0d rank %0d: out_last %b", expect_q[0].block, out_rank, out_last));
        last_progress = cycle;
        out_rank++;
        if (out_rank == 8) begin
          latency = int'(cycle - expect_q[0].admit_cycle) - expect_q[0].host_wait;
          if (latency > latency_max_any)
            latency_max_any = latency;
          if (ready_low_cycle < expect_q[0].admit_cycle) begin
            if (latency > latency_max)
              latency_max = latency;
            if (check_latency && latency > LATENCY_LIMIT)
              fail($sformatf("block %0d latency %0d cycles, limit %0d", expect_q[0].block, latency, LATENCY_LIMIT));
          end
          if (record_offer_latency && ready_low_cycle < expect_q[0].offer_cycle) begin
            offer_latency = int'(cycle - expect_q[0].offer_cycle) - expect_q[0].host_wait;
            offer_latencies++;
            if (offer_latency > offer_latency_max)
              offer_latency_max = offer_latency;
            if (offer_latency > LATENCY_LIMIT)
              fail($sformatf("block %0d latency from offer %0d cycles, limit %0d", expect_q[0].block, offer_latency,
                             LATENCY_LIMIT));
          end
          if (record_first_beats)
            first_beats.push_back(out_first_cycle);
          note($sformatf("block %0d ranked with slice %0d, latency %0d cycles", expect_q[0].block, expect_q[0].slice,
                         latency));
          void'(expect_q.pop_front());
          out_rank = 0;
          rankings_sent++;
          rankings_total++;
          sent_cycles.push_back(cycle);
        end
      end

      // Track the last cycles with and without a block in flight
      if ((job_active && beat > 0) || expect_q.size() != 0)
        last_busy_cycle = cycle;
      else
        last_quiet_cycle = cycle;

      // Check that a stalled beat holds
      if (prev_valid && !prev_ready && !core_quiet)
        if (!out_valid || out_last != prev_last || out_pair != prev_pair || out_data != prev_data)
          fail("ranking beat changed while out_valid was high and out_ready low");

      // Watch for a stopped pipeline
      if (core_busy() && out_ready && !hold_known && !core_quiet) begin
        if (cycle - last_progress > longint'(STALL_LIMIT)) begin
          fail($sformatf("no beat moved for %0d cycles with blocks outstanding", STALL_LIMIT));
          last_progress = cycle;
        end
      end else begin
        last_progress = cycle;
      end
    end
    if (!out_ready)
      ready_low_cycle = cycle;
    prev_valid = out_valid;
    prev_ready = out_ready;
    prev_last = out_last;
    prev_pair = out_pair;
    prev_data = out_data;

    // Offer the next input beat
    if (!offered) begin
      if (!job_active && jobs.size() != 0 && rst_core_n && !(core_low_edges > 0) && cycle >= jobs[0].not_before) begin
        job = jobs.pop_front();
        job_active = 1;
        beat = 0;
        pause_done = 0;
        second_pause_done = 0;
        pause_left = 0;
      end
      gap = 1;
      if (job_active && rst_core_n) begin
        if (!pause_done && beat == job.pause_at && job.pause_cycles > 0) begin
          pause_left = job.pause_cycles;
          pause_done = 1;
        end
        if (!second_pause_done && beat == job.second_pause_at && job.second_pause_cycles > 0) begin
          pause_left = job.second_pause_cycles;
          second_pause_done = 1;
        end
        if (pause_left > 0)
          pause_left--;
        else
          gap = $urandom_range(99) < job.gap_percent;
      end
      if (gap) begin
        in_valid <= 1'b0;
        if (idle_junk) begin
          in_data <= {$urandom, $urandom, $urandom, $urandom};
          in_last <= 1'($urandom);
        end
      end else begin
        in_valid <= 1'b1;
        in_data <= block_mem[job.block * BEATS + beat];
        in_last <= job.last && beat == job.length - 1;
        offered = 1;
      end
    end

    // Drive out_ready
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      READY_RANDOM: out_ready <= $urandom_range(99) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = $urandom_range(burst_max, 1);
        end
        burst_left--;
        out_ready <= burst_level;
      end
    endcase
  end

  // Register domain monitor
  bit reg_checks_on = 0;
  bit reg_seen_reset = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_quiet = 0;
  bit reg_reset_recent = 0;
  int req_high_edges = 0;
  logic req_seen = 1'b0;
  logic ack_seen = 1'b0;
  bit read_held = 0;
  logic [31:0] read_value = '0;
  int ack_latency_sum = 0;
  int ack_count = 0;

  // Both levels are judged as they stood at the edge that moved reg_ack, because the host may
  // answer an acknowledge within the same cycle
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (reg_low_edges > 0)
        reg_high_edges = 0;
      reg_low_edges = 0;
      if (reg_high_edges < 1000)
        reg_high_edges++;
    end
    reg_quiet = reg_low_edges >= 4 || (reg_seen_reset && rst_reg_n && reg_high_edges <= 3);
    reg_reset_recent = !rst_reg_n || (reg_seen_reset && reg_high_edges <= 3);
    if (reg_low_edges == 4) begin
      reg_checks_on = 1;
      reg_seen_reset = 1;
      read_held = 0;
    end

    if (reg_checks_on) begin
      if (reg_quiet && reg_ack)
        fail("reg_ack high inside the register reset window");
      if (reg_ack && !ack_seen && !reg_reset_recent) begin
        if (!req_seen)
          fail("reg_ack rose without reg_req");
        else if (req_high_edges < 3)
          fail($sformatf("reg_ack rose %0d clk_reg cycles after reg_req, too soon for a crossing", req_high_edges));
        ack_latency_sum += req_high_edges;
        ack_count++;
        if (!reg_write) begin
          read_value = reg_rdata;
          read_held = 1;
        end
      end else if (read_held && reg_rdata != read_value && !reg_reset_recent) begin
        fail($sformatf("reg_rdata changed from %h to %h before the next read was acknowledged", read_value, reg_rdata));
        read_value = reg_rdata;
      end
      if (!reg_ack && ack_seen && req_seen && !reg_reset_recent)
        fail("reg_ack fell while reg_req was high");
    end
    if (reg_reset_recent)
      read_held = 0;
    req_high_edges = reg_req ? req_high_edges + 1 : 0;
    req_seen = reg_req;
    ack_seen = reg_ack;
  end

  // Register host
  realtime reg_edge_time = -1.0;
  longint reg_request_cycle = 0;

  // Drive the port a little after the edge that decided it. Verilator runs a nonblocking
  // assignment in an initial block as a blocking one, which would race the block's flops.
  localparam real HOST_SKEW = 0.25;

  // Sample reg_ack just after the edge, once the block's flops have moved, so that the host
  // answers in the cycle the acknowledge changes
  localparam real SAMPLE_SKEW = 0.05;

  task automatic reg_next_edge();
    @(posedge clk_reg);
    #(SAMPLE_SKEW);
    reg_edge_time = $realtime;
  endtask

  task automatic reg_drive_request(input bit request);
    if ($realtime != reg_edge_time)
      @(posedge clk_reg);
    #(HOST_SKEW);
    reg_req = request;
  endtask

  task automatic reg_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    if ($realtime != reg_edge_time)
      @(posedge clk_reg);
    #(HOST_SKEW);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_request_cycle = cycle;
  endtask

  task automatic reg_await(output logic [31:0] data, output bit acked, input int limit);
    acked = 0;
    data = '0;
    for (int n = 0; n < limit; n++) begin
      reg_next_edge();
      if (reg_ack) begin
        acked = 1;
        data = reg_rdata;
        break;
      end
    end
    reg_edge_time = $realtime;
  endtask

  task automatic reg_release();
    int n = 0;
    reg_drive_request(1'b0);
    do begin
      reg_next_edge();
      n++;
    end while (reg_ack && n < ACK_LIMIT);
    if (reg_ack)
      fail($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", ACK_LIMIT));
    reg_edge_time = $realtime;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit acked;
    reg_raise(write, address, wdata);
    reg_await(rdata, acked, ACK_LIMIT);
    if (!acked)
      fail($sformatf("no reg_ack within %0d clk_reg cycles for %s of 0x%03h", ACK_LIMIT, write ? "a write" : "a read", address));
    reg_release();
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value)
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic expect_status(input int idle, input int refused, input int frame, input string what);
    logic [31:0] data;
    reg_read_word(ADDR_STATUS, data);
    if (data[31:3] != 0 || (idle != DONT_CARE && data[IDLE] != idle[0])
        || (refused != DONT_CARE && data[WRITE_REFUSED] != refused[0])
        || (frame != DONT_CARE && data[FRAME_ERROR] != frame[0]))
      fail($sformatf("%s: STATUS 0x%08h, expected IDLE %0d WRITE_REFUSED %0d FRAME_ERROR %0d (-1 for either)", what, data,
                     idle, refused, frame));
  endtask

  task automatic expect_block_count(input string what);
    logic [31:0] data;
    longint since;
    int low = 0;
    reg_raise(1'b0, ADDR_BLOCKS, '0);
    since = reg_request_cycle - 64;
    foreach (sent_cycles[i])
      if (sent_cycles[i] < since)
        low++;
    begin
      bit acked;
      reg_await(data, acked, ACK_LIMIT);
      if (!acked)
        fail("no reg_ack for a BLOCKS read");
    end
    reg_release();
    if (data < low || data > rankings_sent)
      fail($sformatf("%s: BLOCKS %0d, expected %0d to %0d", what, data, low, rankings_sent));
  endtask

  // Slice and control tasks
  task automatic set_hold(input bit hold);
    if (!hold)
      hold_known = 0;
    reg_write_word(ADDR_CONTROL, {31'h0, hold});
    if (hold)
      hold_known = 1;
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data = '0;
    int polls = 0;
    while (!data[IDLE] && polls < 400) begin
      reg_read_word(ADDR_STATUS, data);
      polls++;
    end
    if (!data[IDLE])
      fail($sformatf("%s: IDLE still low after %0d polls", what, polls));
  endtask

  // Write one protected word, with junk above its field, and track what the block holds
  task automatic write_word(input int word, input logic [31:0] value, input bit accepted);
    logic [31:0] junk = $urandom & ~word_mask(word);
    reg_write_word(word_address(word), (value & word_mask(word)) | junk);
    if (accepted) begin
      shadow[word] = value & word_mask(word);
      shadow_known[word] = 1;
    end
    update_active_slice();
  endtask

  task automatic check_word(input int word, input string what);
    if (shadow_known[word])
      expect_register(word_address(word), shadow[word], what);
  endtask

  task automatic load_slice(input int slice, input bit readback);
    note($sformatf("loading slice %0d", slice));
    set_hold(1);
    wait_idle("slice load");
    for (int w = 0; w < SLICE_WORDS; w++)
      if (used_word(w))
        write_word(w, slice_mem[slice * SLICE_WORDS + w], 1);
    if (readback)
      for (int w = 0; w < SLICE_WORDS; w++)
        if (used_word(w))
          check_word(w, "slice readback");
    expect_status(1, 0, DONT_CARE, "after slice load");
    if (active_slice != slice)
      fail($sformatf("slice %0d did not load", slice));
    set_hold(0);
  endtask

  // Block traffic
  function automatic job_t good_job(input int block);
    job_t entry;
    entry.block = block;
    entry.length = BEATS;
    entry.last = 1;
    entry.not_before = 0;
    entry.gap_percent = 0;
    entry.pause_at = -1;
    entry.pause_cycles = 0;
    entry.second_pause_at = -1;
    entry.second_pause_cycles = 0;
    return entry;
  endfunction

  task automatic offer(input int block, input int gap_percent = 0, input longint not_before = 0);
    job_t entry = good_job(block);
    entry.not_before = not_before;
    entry.gap_percent = gap_percent;
    jobs.push_back(entry);
  endtask

  task automatic offer_framing(input int block, input int length, input bit last);
    job_t entry = good_job(block);
    entry.length = length;
    entry.last = last;
    jobs.push_back(entry);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_drain(input int limit, input string what);
    int n = 0;
    while ((jobs.size() != 0 || core_busy()) && n < limit) begin
      @(negedge clk_core);
      n++;
    end
    if (jobs.size() != 0 || core_busy())
      fail($sformatf("%s: %0d blocks queued, %0d rankings outstanding after %0d cycles", what, jobs.size() + job_active,
                     expect_q.size(), limit));
    wait_core(48);
  endtask

  task automatic wait_beat(input int target);
    int n = 0;
    while (!(job_active && beat >= target) && n < 20000) begin
      @(negedge clk_core);
      n++;
    end
    if (n >= 20000)
      fail($sformatf("bench sequence: beat %0d of a block never came", target));
  endtask

  task automatic wait_first_beat(input int block, input int limit);
    int n = 0;
    while (!(job_active && job.block == block && beat == 0 && in_valid) && n < limit) begin
      @(negedge clk_core);
      n++;
    end
    if (n >= limit)
      fail($sformatf("bench sequence: beat 0 of block %0d was never offered", block));
  endtask

  task automatic wait_rankings(input int count);
    int n = 0;
    while (rankings_total < count && n < 20000) begin
      @(negedge clk_core);
      n++;
    end
    if (n >= 20000)
      fail($sformatf("bench sequence: ranking %0d never came", count));
  endtask

  task automatic wait_ranking_beat(input int rank);
    int n = 0;
    while (!(out_valid && out_rank == rank) && n < 20000) begin
      @(negedge clk_core);
      n++;
    end
    if (n >= 20000)
      fail($sformatf("bench sequence: ranking beat %0d never came", rank));
  endtask

  // Resets
  function automatic real core_safe_delay(input real delay);
    real at = $realtime + delay - core_period / 2.0;
    real phase = at - $floor(at / core_period) * core_period;
    if (phase < 0.2 * core_period || phase > 0.8 * core_period)
      return delay + 0.4 * core_period;
    return delay;
  endfunction

  function automatic real reg_safe_delay(input real delay);
    real at = $realtime + delay - reg_phase;
    real phase = at - $floor(at / reg_period) * reg_period;
    if (phase < 0.2 * reg_period || phase > 0.8 * reg_period)
      return delay + 0.4 * reg_period;
    return delay;
  endfunction

  task automatic core_reset(input real delay, input int cycles);
    #(core_safe_delay(delay));
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(0.4 * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(input real delay, input int cycles);
    #(reg_safe_delay(delay));
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(0.4 * reg_period);
    rst_reg_n = 1'b1;
  endtask

  task automatic power_up(input int core_cycles, input int reg_cycles);
    fork
      begin
        rst_core_n = 1'b0;
        repeat (core_cycles) @(posedge clk_core);
        #(0.4 * core_period);
        rst_core_n = 1'b1;
      end
      begin
        rst_reg_n = 1'b0;
        repeat (reg_cycles) @(posedge clk_reg);
        #(0.4 * reg_period);
        rst_reg_n = 1'b1;
      end
    join
    wait_core(8);
    @(posedge clk_reg);
    reg_edge_time = $realtime;
  endtask

  // Apply each reset alone at its minimum length, the first from the start state
  task automatic power_up_in_turn(input bit core_first);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core($urandom_range(40, 5));
    if (core_first) begin
      note("core reset alone at its minimum length from the start state, then the register reset alone");
      core_reset(0.0, CORE_RESET_MIN);
      wait_core(12);
      reg_reset(0.0, REG_RESET_MIN);
    end else begin
      note("register reset alone at its minimum length from the start state, then the core reset alone");
      reg_reset(0.0, REG_RESET_MIN);
      wait_core(12);
      core_reset(0.0, CORE_RESET_MIN);
    end
    wait_core(8);
    @(posedge clk_reg);
    reg_edge_time = $realtime;
  endtask

  // Time the next register request to be first sampled on the given clk_reg edge after now
  task automatic request_on_edge(input int edge_number);
    reg_edge_time = $realtime;
    repeat (edge_number - 1) begin
      @(posedge clk_reg);
      reg_edge_time = $realtime;
    end
  endtask

  task automatic check_reset_values(input string what);
    expect_register(ADDR_CONTROL, 32'h1, what);
    expect_status(1, 0, 0, what);
    expect_register(ADDR_BLOCKS, 32'h0, what);
  endtask

  // Power-up for the runs that start from a plain reset
  task automatic start_run(input int slice);
    power_up(40, 10);
    check_reset_values("after power-up");
    load_slice(slice, 0);
  endtask

  // workload: a paced phase and a back-to-back phase with out_ready high
  task automatic run_workload();
    longint start;
    int paced = 6;
    int interval = 0;
    int interval_sum = 0;
    int intervals = 0;

    start_run(SLICE_TYPICAL);
    check_latency = 1;

    note("paced phase, one block every 1024 cycles");
    record_offer_latency = 1;
    start = cycle + 16;
    for (int k = 0; k < paced; k++)
      offer(k, 0, start + 1024 * k);
    wait_drain(20000, "paced phase");
    record_offer_latency = 0;
    if (offer_latencies != paced)
      fail($sformatf("%0d of %0d paced blocks gave a latency from offer", offer_latencies, paced));
    note($sformatf("latency from the offer of beat 540 %0d cycles at most", offer_latency_max));

    note("back-to-back phase");
    record_first_beats = 1;
    for (int k = 0; k < 10; k++)
      offer(8 + k);
    wait_drain(30000, "back-to-back phase");
    record_first_beats = 0;

    // Skip the first rankings while the pipeline fills
    for (int k = 3; k < first_beats.size(); k++) begin
      int gap = int'(first_beats[k] - first_beats[k - 1]);
      if (gap > interval)
        interval = gap;
      interval_sum += gap;
      intervals++;
    end
    if (intervals == 0)
      fail("too few rankings to measure the block interval");
    note($sformatf("block interval %0d cycles at most, %0.1f on average", interval, real'(interval_sum) / intervals));
    $display("FIGURE block_interval_cycles %0d", interval);
    $display("FIGURE block_latency_cycles %0d", latency_max);
    $display("FIGURE block_latency_offer_cycles %0d", offer_latency_max);
    if (interval % TRELLIS_STEPS == 0)
      $display("FIGURE state_loop_cycles %0d", interval / TRELLIS_STEPS);
    else
      $display("FIGURE state_loop_cycles %0.3f", real'(interval) / TRELLIS_STEPS);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("block interval %0d cycles, limit %0d", interval, INTERVAL_LIMIT));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("block latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));

    expect_status(1, 0, 0, "after workload");
    expect_block_count("after workload");
  endtask

  // backpressure: random out_ready, bursts and one long stall with blocks offered
  task automatic run_backpressure();
    int stall;
    start_run(SLICE_SECOND);

    // Switch to bursts after the fourth ranking, with the rest of the stream still offered
    note("random out_ready, 50 percent");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int k = 0; k < 4; k++)
      offer(k);
    for (int k = 0; k < 4; k++)
      offer(5 + k, 3);
    wait_rankings(4);
    note("out_ready in bursts");
    ready_mode = READY_BURSTS;
    burst_max = 60;
    wait_drain(30000, "random and bursty out_ready");

    stall = 1100 + $urandom_range(400);
    note($sformatf("stall of %0d cycles with blocks offered", stall));
    ready_mode = READY_HIGH;
    for (int k = 0; k < 6; k++)
      offer(10 + k);
    wait_ranking_beat(3);
    ready_mode = READY_LOW;
    wait_core(stall);
    expect_status(0, 0, 0, "during the stall");
    note($sformatf("stall ends with %0d rankings waiting and %0d blocks not yet accepted", expect_q.size(),
                   jobs.size() + job_active));
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_drain(30000, "after the stall");
    ready_mode = READY_HIGH;

    // Hold out_ready low across two whole block times, so that a lane finishes a block while
    // the results of its previous block are still waiting for the ranking unit
    for (int round = 0; round < 2; round++) begin
      stall = 2400 + 700 * round + $urandom_range(300);
      note($sformatf("stall of %0d cycles in back-to-back traffic", stall));
      for (int k = 0; k < 5; k++)
        offer(16 + 5 * round + k);
      wait_ranking_beat(2 + 3 * round);
      ready_mode = READY_LOW;
      wait_core(stall);
      note($sformatf("stall ends with %0d rankings waiting and %0d blocks not yet accepted", expect_q.size(),
                     jobs.size() + job_active));
      ready_mode = READY_HIGH;
      wait_drain(30000, "after a long stall");
    end
    expect_status(1, 0, 0, "after back-pressure");
    expect_block_count("after back-pressure");
  endtask

  // input_gaps: random in_valid gaps and pauses, junk on idle cycles
  task automatic run_input_gaps();
    int gaps [6] = '{0, 50, 10, 80, 2, 30};
    start_run(SLICE_TYPICAL);
    check_latency = 1;
    idle_junk = 1;
    for (int k = 0; k < 6; k++) begin
      job_t entry = good_job(14 + 2 * k);
      entry.gap_percent = gaps[k];
      entry.pause_at = $urandom_range(BEATS - 1);
      if (k == 2)
        entry.pause_at = 540;
      if (k == 4)
        entry.pause_at = 1;
      entry.pause_cycles = $urandom_range(300, 1);
      jobs.push_back(entry);
    end
    wait_drain(40000, "input gaps");

    // Shift each block against the lanes' reads of the previous one by a different pause. A pause
    // of n cycles comes at the first row of pair (n - 1) % 8, two pauses a block on pairs four apart.
    note("pauses of 1 to 32 cycles in back-to-back traffic, on the tie and overshoot blocks and textured ones");
    idle_junk = 0;
    for (int k = 0; k < 16; k++) begin
      job_t entry = good_job(k < 8 ? IDENTICAL + k : k - 8);
      entry.pause_at = SOURCE_BEATS + 64 * (k % 8);
      entry.pause_cycles = k % 8 + 1 + 16 * (k / 8);
      entry.second_pause_at = SOURCE_BEATS + 64 * ((k + 4) % 8);
      entry.second_pause_cycles = (k + 4) % 8 + 9 + 16 * (k / 8);
      jobs.push_back(entry);
    end
    wait_drain(60000, "swept pauses");
    expect_status(1, 0, 0, "after input gaps");
    expect_block_count("after input gaps");
  endtask

  // core_reset: core reset alone from the start state and in mid-traffic, with register accesses around it
  task automatic run_core_reset();
    logic [31:0] data;
    bit acked;
    int word = 4 + $urandom_range(59);

    // Until the register reset, its domain may still send one access from its start state
    power_up_in_turn(1);
    expect_register(ADDR_BLOCKS, 32'h0, "after the resets in turn");
    expect_status(1, DONT_CARE, 0, "after the resets in turn");
    reg_read_word(ADDR_CONTROL, data);
    if (data[31:1] != 0)
      fail($sformatf("CONTROL 0x%08h after the resets in turn", data));
    reg_write_word(ADDR_STATUS, 32'h2);
    load_slice(SLICE_TYPICAL, 0);

    note("refused write acknowledged just before a core reset");
    for (int k = 0; k < 4; k++)
      offer(k);
    wait_beat(300);
    reg_raise(1'b1, word_address(word), ~shadow[word] & word_mask(word));
    reg_await(data, acked, ACK_LIMIT);
    if (!acked)
      fail("no reg_ack for the refused write");
    fork
      core_reset(0.0, 36);
    join_none
    repeat (20) @(posedge clk_reg);
    reg_edge_time = -1.0;
    reg_release();
    wait (rst_core_n);
    wait_core(4);
    check_reset_values("after core reset, refused write acknowledged before it");
    check_word(word, "refused write repeated after the core reset");
    if (core_resets == 0)
      fail("the core reset was not seen");

    note("core reset while a ranking is being sent");
    set_hold(0);
    for (int k = 0; k < 5; k++)
      offer(4 + k);
    wait_ranking_beat(3);
    fork
      core_reset(0.3 * core_period, CORE_RESET_MIN + 5);
    join_none
    wait (!rst_core_n);

    // Give the first cycle after the reset a beat and a register request
    wait (rst_core_n);
    reg_edge_time = -1.0;
    expect_register(ADDR_CONTROL, 32'h1, "first request after core reset");
    expect_status(1, 0, 0, "after core reset mid-ranking");
    expect_register(ADDR_BLOCKS, 32'h0, "after core reset mid-ranking");
    note($sformatf("%0d rankings dropped by the resets", rankings_flushed));
    set_hold(0);

    // Sample the first request on the first to fourth clk_reg edge after the pin rises
    note("core resets in traffic, register access on each of the first clk_reg edges after them");
    offer(16);
    offer(17);
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      wait_core($urandom_range(600, 200));
      fork
        core_reset(0.0, CORE_RESET_MIN);
      join_none
      wait (!rst_core_n);
      wait (rst_core_n);
      request_on_edge(edge_number);
      if (edge_number % 2 == 1) begin
        set_hold(0);
        expect_register(ADDR_CONTROL, 32'h0, $sformatf("HOLD cleared on edge %0d after a core reset", edge_number));
      end else begin
        expect_register(ADDR_CONTROL, 32'h1, $sformatf("read on edge %0d after a core reset", edge_number));
        set_hold(0);
      end
    end
    wait_drain(40000, "after core resets in traffic");
    expect_status(1, 0, 0, "after core resets in traffic");
    expect_block_count("after core resets in traffic");

    note("read pending across a core reset");
    check_latency = 1;
    for (int k = 0; k < 3; k++)
      offer(12 + k);
    wait_beat(200);
    reg_raise(1'b0, ADDR_STEP, '0);
    fork
      core_reset(reg_period * 2.5, CORE_RESET_MIN);
    join_none
    reg_await(data, acked, ACK_LIMIT);
    if (!acked)
      fail("no reg_ack for a read pending across a core reset");
    else if (data != shadow[0])
      fail($sformatf("STEP read across a core reset gave 0x%08h, expected 0x%08h", data, shadow[0]));
    reg_release();
    wait (rst_core_n);
    wait_core(40);
    expect_register(ADDR_CONTROL, 32'h1, "after the second core reset");
    set_hold(0);
    wait_drain(40000, "after the last core reset");
    expect_status(1, 0, 0, "end of core reset run");
    expect_block_count("end of core reset run");
  endtask

  // reg_reset: register reset alone from the start state and in mid-traffic
  task automatic run_reg_reset();
    logic [31:0] data;
    bit acked;
    int word = 4 + $urandom_range(59);
    power_up_in_turn(0);
    check_reset_values("after the resets in turn");
    load_slice(SLICE_TYPICAL, 0);
    check_latency = 1;
    for (int k = 0; k < 6; k++)
      offer(20 + k);

    note("request held across a register reset");
    wait_beat(100);
    reg_raise(1'b0, ADDR_STEP, '0);
    fork
      reg_reset(reg_period * 2.3, REG_RESET_MIN + 4);
    join_none
    wait (!rst_reg_n);
    wait (rst_reg_n);
    reg_await(data, acked, ACK_LIMIT);
    if (!acked)
      fail("no reg_ack for a request held across the register reset");
    else if (data != shadow[0])
      fail($sformatf("STEP read after a register reset gave 0x%08h, expected 0x%08h", data, shadow[0]));
    reg_release();

    note("refused write abandoned by a register reset, request in the first cycle after it");
    reg_raise(1'b1, word_address(word), ~shadow[word] & word_mask(word));
    repeat (3) @(posedge clk_reg);
    fork
      reg_reset(0.0, REG_RESET_MIN);
    join_none
    wait (!rst_reg_n);
    reg_edge_time = -1.0;
    reg_drive_request(1'b0);
    wait (rst_reg_n);
    @(posedge clk_reg);
    reg_edge_time = $realtime;
    check_word(word, "refused write during register reset");
    expect_status(0, DONT_CARE, 0, "after register reset");
    reg_write_word(ADDR_STATUS, 32'h2);
    expect_status(DONT_CARE, 0, 0, "WRITE_REFUSED cleared");

    note("register reset with reg_ack high");
    reg_raise(1'b0, ADDR_RECIP, '0);
    reg_await(data, acked, ACK_LIMIT);
    if (!acked || data != shadow[1])
      fail($sformatf("RECIP read gave 0x%08h, expected 0x%08h", data, shadow[1]));
    fork
      reg_reset(0.5, REG_RESET_MIN);
    join_none
    wait (!rst_reg_n);
    wait (rst_reg_n);
    reg_await(data, acked, ACK_LIMIT);
    if (!acked || data != shadow[1])
      fail($sformatf("RECIP read repeated after the register reset gave 0x%08h (ack %b)", data, acked));
    reg_release();
    expect_block_count("after register resets");

    // Alternate reads and refused writes, the first request sampled on the first to fourth edge
    note("register resets in traffic, request on each of the first clk_reg edges after them");
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      fork
        reg_reset(0.0, REG_RESET_MIN);
      join_none
      wait (!rst_reg_n);
      wait (rst_reg_n);
      request_on_edge(edge_number);
      if (edge_number % 2 == 1) begin
        write_word(word, ~shadow[word], 0);
        expect_status(DONT_CARE, 1, DONT_CARE, $sformatf("write refused on edge %0d after a register reset", edge_number));
        reg_write_word(ADDR_STATUS, 32'h2);
      end else begin
        expect_register(ADDR_RECIP, shadow[1], $sformatf("read on edge %0d after a register reset", edge_number));
      end
      check_word(word, $sformatf("after the register reset ending %0d edges before a request", edge_number));
    end
    if (!core_busy())
      fail("bench sequence: the blocks finished before the last register reset");

    wait_drain(40000, "register reset run");
    expect_status(1, 0, 0, "end of register reset run");
    expect_block_count("end of register reset run");
  endtask

  // reset_sweep: minimum resets from a random start and across every cycle of a register transfer
  task automatic sweep_host(input int kind, input int offset, input bit write, input int word, input logic [31:0] value);
    logic [31:0] data;
    bit acked = 0;
    bit reg_hit = 0;
    bit keep_request = offset % 2 == 1;

    // Hold the request until reg_ack, or until a register reset abandons it
    reg_raise(write, word_address(word), write ? value : '0);
    for (int n = 0; n < ACK_LIMIT && !acked && !reg_hit; n++) begin
      reg_next_edge();
      if (!rst_reg_n)
        reg_hit = 1;
      else if (reg_ack) begin
        acked = 1;
        data = reg_rdata;
      end
    end

    // Keep an abandoned request high through the reset, or drop it and repeat it later
    if (reg_hit) begin
      if (!keep_request)
        reg_drive_request(1'b0);
      wait (rst_reg_n);
      if (keep_request) begin
        reg_await(data, acked, ACK_LIMIT);
        if (!acked)
          fail($sformatf("sweep %0d offset %0d: no reg_ack for a request held through the register reset", kind, offset));
        reg_release();
      end else begin
        @(posedge clk_reg);
        reg_edge_time = $realtime;
        if (write)
          reg_write_word(word_address(word), value);
      end
    end else if (!acked) begin
      fail($sformatf("sweep %0d offset %0d: no reg_ack", kind, offset));
    end else begin
      reg_release();
    end
    if (acked && !write && data != shadow[word])
      fail($sformatf("sweep %0d offset %0d: read 0x%03h gave 0x%08h, expected 0x%08h", kind, offset,
                     word_address(word), data, shadow[word]));
  endtask

  task automatic sweep_access(input int kind, input int offset);
    bit write = offset % 3 != 2;
    int word = write ? 4 + $urandom_range(59) : $urandom_range(2);
    logic [31:0] value = $urandom & word_mask(word);
    real delay;

    // Start the reset a swept time after the request
    if (kind == 1)
      delay = reg_period * (offset / 2) + (offset % 2 == 1 ? 0.45 * reg_period : 0.0) + 0.1;
    else
      delay = core_period * offset + 0.1;
    @(posedge clk_reg);
    reg_edge_time = $realtime;
    fork
      sweep_host(kind, offset, write, word, value);
      begin
        if (kind != 1)
          core_reset(delay, CORE_RESET_MIN);
      end
      begin
        if (kind != 0)
          reg_reset(delay, REG_RESET_MIN);
      end
    join
    wait_core(6);
    @(posedge clk_reg);
    reg_edge_time = $realtime;

    if (write) begin
      shadow[word] = value;
      shadow_known[word] = 1;
      update_active_slice();
    end
    check_word(word, $sformatf("sweep %0d offset %0d", kind, offset));
    expect_register(ADDR_CONTROL, 32'h1, $sformatf("sweep %0d offset %0d", kind, offset));
  endtask

  task automatic run_reset_sweep();
    string kinds [3] = '{"core", "register", "both"};
    int offsets [3] = '{44, 30, 22};

    // Let the block run unreset from its random start before the first reset
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core($urandom_range(40, 5));
    note("both resets at their minimum lengths from the start state");
    power_up(CORE_RESET_MIN, REG_RESET_MIN);
    check_reset_values("after minimum resets");
    load_slice(SLICE_TYPICAL, 0);
    set_hold(1);

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s reset swept over a register transfer", kinds[kind]));
      for (int offset = 0; offset < offsets[kind]; offset++)
        sweep_access(kind, offset * (kind == 2 ? 2 : 1));
    end
    expect_status(1, 0, 0, "after the sweep");

    // Restore the slice and run blocks through resets of minimum length
    for (int w = 0; w < SLICE_WORDS; w++)
      if (used_word(w) && shadow[w] != slice_mem[SLICE_TYPICAL * SLICE_WORDS + w])
        write_word(w, slice_mem[SLICE_TYPICAL * SLICE_WORDS + w], 1);
    if (active_slice != SLICE_TYPICAL)
      fail("slice not restored after the sweep");
    set_hold(0);

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("minimum %s reset with blocks in flight", kinds[kind]));
      for (int k = 0; k < 2; k++)
        offer(24 + kind + k);
      wait_beat($urandom_range(BEATS - 1));
      fork
        begin
          if (kind != 1)
            core_reset(0.0, CORE_RESET_MIN);
        end
        begin
          if (kind != 0)
            reg_reset(0.0, REG_RESET_MIN);
        end
      join
      wait_core(6);
      @(posedge clk_reg);
      reg_edge_time = $realtime;
      if (kind != 1)
        set_hold(0);
      wait_drain(40000, $sformatf("after minimum %s reset", kinds[kind]));
      expect_status(1, 0, 0, $sformatf("after minimum %s reset", kinds[kind]));
      expect_block_count($sformatf("after minimum %s reset", kinds[kind]));
    end

    // Blocks are only defined with test_mode low, so the block runs after test_mode falls
    note("resets applied with test_mode high");
    expect_register(ADDR_CONTROL, 32'h0, "before the test_mode reset");
    @(negedge clk_core);
    test_mode = 1'b1;
    wait_core(4);
    #(0.3 * core_period);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_core(CORE_RESET_MIN + 2);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core(8);
    @(negedge clk_core);
    test_mode = 1'b0;
    wait_core(8);
    @(posedge clk_reg);
    reg_edge_time = $realtime;
    check_reset_values("after a test_mode reset");

    // Reload the slice, because the protected registers are only defined in function mode
    foreach (shadow_known[w])
      shadow_known[w] = 0;
    update_active_slice();
    load_slice(SLICE_TYPICAL, 1);
    offer(FULL_RANGE);
    wait_drain(4000, "block after test_mode");
    expect_block_count("after test_mode");
  endtask

  // table_load: register map, refused writes and slice reloads with blocks offered throughout
  task automatic run_table_load();
    int word;
    logic [11:0] unmapped [8] = '{12'h006, 12'h007, 12'h0ff, 12'h13c, 12'h13f, 12'h140, 12'h800, 12'hfff};
    power_up(40, 10);
    check_reset_values("after power-up");

    note("register map");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped read");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL bits above HOLD");
    reg_write_word(ADDR_CONTROL, 32'h0000_0003);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL bits above HOLD");
    for (int w = 0; w < SLICE_WORDS; w++)
      if (used_word(w))
        write_word(w, slice_mem[SLICE_SECOND * SLICE_WORDS + w], 1);
    foreach (unmapped[i])
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    reg_write_word(ADDR_BLOCKS, 32'h0000_0055);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFF9);
    expect_status(1, 0, 0, "after unmapped writes");
    expect_register(ADDR_BLOCKS, 32'h0, "BLOCKS after a write");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped read after a write");
    for (int w = 0; w < SLICE_WORDS; w++)
      if (used_word(w))
        write_word(w, slice_mem[SLICE_TYPICAL * SLICE_WORDS + w], 1);
    for (int w = 0; w < SLICE_WORDS; w++)
      if (used_word(w))
        check_word(w, "slice readback");
    set_hold(0);

    note("refused writes while HOLD is clear");
    for (int k = 0; k < 6; k++)
      offer(k % 2 == 1 ? k : 27 - k);
    wait_beat(40);
    write_word(0, slice_mem[SLICE_SECOND * SLICE_WORDS], 0);
    word = 4 + $urandom_range(59);
    write_word(word, ~shadow[word], 0);
    expect_status(0, 1, 0, "refused writes while HOLD is clear");
    check_word(0, "STEP after a refused write");
    check_word(word, "TABLE after a refused write");
    reg_write_word(ADDR_STATUS, 32'h0000_0001);
    expect_status(0, 1, 0, "writing IDLE changes nothing");
    reg_write_word(ADDR_STATUS, 32'h0000_0002);
    expect_status(0, 0, 0, "WRITE_REFUSED cleared");

    note("HOLD set in the middle of a block, refused write while not IDLE");
    wait_beat(200);
    set_hold(1);
    if (!core_busy())
      fail("bench sequence: the block finished before the refused write");
    write_word(4 + $urandom_range(59), $urandom, 0);
    if (!core_busy())
      fail("bench sequence: the block finished during the refused write");
    expect_status(DONT_CARE, 1, 0, "write while not IDLE");
    wait_idle("reload to slice 1");
    reg_write_word(ADDR_STATUS, 32'h0000_0006);
    for (int w = 0; w < SLICE_WORDS; w++)
      if (used_word(w))
        write_word(w, slice_mem[SLICE_SECOND * SLICE_WORDS + w], 1);
    expect_status(1, 0, 0, "after reload");
    set_hold(0);

    note("reload between blocks");
    wait_beat(BEATS - 3);
    set_hold(1);
    wait_idle("reload to slice 0");
    for (int w = 0; w < SLICE_WORDS; w++)
      if (used_word(w))
        write_word(w, slice_mem[SLICE_TYPICAL * SLICE_WORDS + w], 1);
    set_hold(0);
    wait_drain(40000, "table load");
    expect_status(1, 0, 0, "end of table load run");
    expect_block_count("end of table load run");
  endtask

  // framing: early and missing in_last around good blocks
  task automatic run_framing();
    int lengths [9] = '{1, 7, 32, 33, 300, 540, 541, 543, BEATS};
    start_run(SLICE_TYPICAL);
    check_latency = 1;

    note("early in_last");
    offer(2);
    offer_framing(3, 100, 1);
    offer(4);
    wait_drain(8000, "first framing error");
    expect_status(1, 0, 1, "after an early in_last");
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_status(1, 0, 0, "FRAME_ERROR cleared");

    note("missing in_last");
    offer_framing(5, BEATS, 0);
    offer(6);
    wait_drain(8000, "missing in_last");
    expect_status(1, 0, 1, "after a missing in_last");
    reg_write_word(ADDR_STATUS, 32'h4);

    // Pause before the 544th beat so that the input is otherwise free to take the next beat 0 at once
    note("missing in_last with HOLD set during the block");
    offer_framing(27, BEATS, 0);
    jobs[$].pause_at = BEATS - 1;
    jobs[$].pause_cycles = 60;
    offer(30);
    wait_beat(300);
    set_hold(1);
    wait_first_beat(30, 4000);
    wait_core(200);
    if (!(job_active && job.block == 30 && beat == 0))
      fail("block 30 was accepted while HOLD was set");
    set_hold(0);
    wait_drain(8000, "missing in_last under HOLD");
    expect_status(1, 0, 1, "after a missing in_last under HOLD");
    reg_write_word(ADDR_STATUS, 32'h4);

    note("framing errors at every stage of a block");
    foreach (lengths[i]) begin
      offer_framing(7 + i, lengths[i], lengths[i] != BEATS);
      if (i % 3 == 2)
        offer(16 + i);
    end
    offer(26);
    wait_drain(30000, "framing errors");
    expect_status(1, 0, 1, "after framing errors");
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_status(1, 0, 0, "FRAME_ERROR cleared");
    expect_block_count("end of framing run");
    run_discard_count();
  endtask

  // Discard count, checked at the end of the framing run
  localparam int DISCARDS_MAX = 65535;

  int discards_base = 0;
  realtime core_rise_time = 0.0;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  // The count the block must hold, from the discards the bench has sent since the last core reset
  function automatic int discards_due();
    int due = blocks_discarded - discards_base;
    return due > DISCARDS_MAX ? DISCARDS_MAX : due;
  endfunction

  task automatic expect_discards(input string what);
    expect_register(ADDR_DISCARDS, 32'(discards_due()), what);
  endtask

  // Read DISCARDS while one-beat discards keep arriving. Every discard sent before the request is
  // counted by the time the read takes its value, and none sent after the acknowledge.
  task automatic expect_discards_between(input string what);
    logic [31:0] data;
    bit acked;
    int low;
    int high;
    reg_raise(1'b0, ADDR_DISCARDS, '0);
    low = discards_due();
    reg_await(data, acked, ACK_LIMIT);
    high = discards_due();
    if (!acked)
      fail($sformatf("%s: no reg_ack for a DISCARDS read", what));
    reg_release();
    if (data < low || data > high)
      fail($sformatf("%s: DISCARDS 0x%08h, expected %0d to %0d", what, data, low, high));
  endtask

  // Queue one-beat blocks with in_last high, the shortest discard
  task automatic offer_discards(input int count);
    for (int k = 0; k < count; k++)
      offer_framing(k % POOL_BLOCKS, 1, 1);
  endtask

  task automatic wait_discards(input int count);
    int target = blocks_discarded + count;
    int n = 0;
    while (blocks_discarded < target && n < 8 * count + 2000) begin
      @(negedge clk_core);
      n++;
    end
    if (blocks_discarded < target)
      fail($sformatf("bench sequence: %0d of %0d discards sent", count - (target - blocks_discarded), count));
  endtask

  task automatic core_reset_discards(input string what);
    core_reset(0.0, CORE_RESET_MIN);
    wait_core(8);
    @(posedge clk_reg);
    reg_edge_time = $realtime;
    discards_base = blocks_discarded;
    expect_register(ADDR_CONTROL, 32'h1, what);
    expect_discards(what);
  endtask

  // Place a one-beat discard so that it is counted aim clk_core edges after the edge at which a
  // DISCARDS read takes its value, and judge the read by where the count landed. The read takes
  // its value at the fifth clk_core edge, counting the first after the second clk_reg edge after
  // reg_req rises, and a discard is counted at the second clk_core edge after its beat. A count at
  // the read's own edge is not yet seen.
  task automatic read_near_increment(input int aim, input real phase_low, input real phase_high, inout int hits);
    real position = 0.0;
    real phase = 0.0;
    real since_edge = 0.0;
    longint predicted;
    longint first_edge = -1;
    int landed;
    int count_before;
    int sent;
    int n = 0;
    logic [31:0] data = '0;
    logic [31:0] expected;
    bit acked = 0;
    job_t entry = good_job(FLAT);

    // Pick a clk_reg edge whose second successor falls well inside a clk_core cycle, so that the
    // first clk_core edge after it does not hinge on a few picoseconds
    do begin
      reg_next_edge();
      position = ($realtime - SAMPLE_SKEW + 2.0 * reg_period - core_rise_time) / core_period;
      phase = position - $floor(position);
      since_edge = ($realtime - core_rise_time) / core_period;
    end while (phase < phase_low || phase > phase_high || since_edge < 0.1 || since_edge > 0.9);
    predicted = cycle + longint'($floor(position)) + 1;

    // Queue the discard, then read while it is counted
    entry.length = 1;
    entry.last = 1;
    entry.not_before = predicted + 4 + aim - 3;
    count_before = discards_due();
    sent = blocks_discarded;
    jobs.push_back(entry);
    fork
      begin
        repeat (2) @(posedge clk_reg);
        @(posedge clk_core);
        @(negedge clk_core);
        first_edge = cycle;
      end
      begin
        reg_raise(1'b0, ADDR_DISCARDS, '0);
        reg_await(data, acked, ACK_LIMIT);
      end
    join
    reg_release();
    while (blocks_discarded == sent && n < 200) begin
      @(negedge clk_core);
      n++;
    end

    // Judge the read by the edges as they happened
    if (blocks_discarded != sent + 1) begin
      fail($sformatf("bench sequence: the discard aimed at edge %0d of a read was not sent", aim));
      return;
    end
    if (first_edge != predicted)
      fail($sformatf("bench sequence: the read's first clk_core edge was cycle %0d, predicted %0d", first_edge, predicted));
    landed = int'(discard_cycle + 2 - (first_edge + 4));
    expected = 32'(landed < 0 ? count_before + 1 : count_before);
    if (!acked)
      fail("no reg_ack for a DISCARDS read near an increment");
    else if (data !== 32'(count_before) && data !== 32'(count_before + 1))
      fail($sformatf("DISCARDS read with the count landing %0d edges after the read's edge gave 0x%08h, neither %0d nor %0d",
                     landed, data, count_before, count_before + 1));
    else if (data !== expected)
      fail($sformatf("DISCARDS read with the count landing %0d edges after the read's edge gave %0d, expected %0d", landed,
                     data, expected));
    if (landed == 0)
      hits++;
    note($sformatf("beat in cycle %0d, count at %0d, read's edge at %0d (%0d, aimed %0d): read %0d of %0d to %0d",
                   discard_cycle, discard_cycle + 2, first_edge + 4, landed, aim, data, count_before, count_before + 1));
  endtask

  task automatic run_discard_count();
    logic [11:0] neighbours [9] = '{12'h007, 12'h00e, 12'h016, 12'h026, 12'h046, 12'h086, 12'h206, 12'h406, 12'h806};
    int checkpoints [4] = '{21845, 43690, 65534, DISCARDS_MAX};
    real windows [2][2] = '{'{0.2, 0.45}, '{0.55, 0.8}};
    int hits;

    note("DISCARDS after the framing errors above");
    if (blocks_discarded == 0)
      fail("bench sequence: no discard before the count checks");
    expect_discards("after the framing errors");

    // Each kind of discard once with FRAME_ERROR clear and once with it set
    note("each kind of discard with FRAME_ERROR clear and set");
    expect_status(1, 0, 0, "before the counted discards");
    offer_framing(9, 300, 1);
    wait_drain(4000, "early in_last, FRAME_ERROR clear");
    expect_status(1, 0, 1, "after an early in_last");
    expect_discards("early in_last, FRAME_ERROR clear");
    offer(10);
    offer_framing(11, BEATS, 0);
    offer(12);
    wait_drain(8000, "missing in_last, FRAME_ERROR set");
    expect_discards("missing in_last, FRAME_ERROR set");
    offer_framing(13, 541, 1);
    wait_drain(4000, "early in_last, FRAME_ERROR set");
    expect_discards("early in_last, FRAME_ERROR set");
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_status(1, 0, 0, "FRAME_ERROR cleared");
    expect_discards("after FRAME_ERROR was cleared");
    offer_framing(14, BEATS, 0);
    wait_drain(4000, "missing in_last, FRAME_ERROR clear");
    expect_status(1, 0, 1, "after a missing in_last");
    expect_discards("missing in_last, FRAME_ERROR clear");
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_discards("after two writes that clear FRAME_ERROR");

    note("good blocks between discards");
    offer(15);
    offer_framing(16, 33, 1);
    offer(17);
    offer(18);
    wait_drain(8000, "good blocks between discards");
    expect_discards("after good blocks");
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_status(1, 0, 0, "after good blocks");

    note("writes to DISCARDS");
    reg_write_word(ADDR_DISCARDS, 32'hFFFF_FFFF);
    expect_discards("after a write of all ones");
    reg_write_word(ADDR_DISCARDS, 32'h0);
    expect_discards("after a write of 0");
    expect_status(1, 0, 0, "after writes to DISCARDS with HOLD clear");
    set_hold(1);
    wait_idle("writes to DISCARDS under HOLD");
    reg_write_word(ADDR_DISCARDS, 32'h0000_5A5A);
    expect_discards("after a write under HOLD");
    expect_status(1, 0, 0, "after a write to DISCARDS under HOLD");
    set_hold(0);

    note("reads with a discard counted near the read's edge");
    foreach (windows[w]) begin
      hits = 0;
      for (int aim = -3; aim <= 3; aim++)
        read_near_increment(aim, windows[w][0], windows[w][1], hits);
      if (hits == 0)
        fail("bench sequence: no discard was counted at the edge of a read");
    end
    expect_discards("after the reads near an increment");

    note("register reset alone while discards are counted");
    offer_discards(600);
    wait_discards(100);
    reg_reset(0.0, REG_RESET_MIN);
    @(posedge clk_reg);
    reg_edge_time = $realtime;
    if (jobs.size() == 0)
      fail("bench sequence: the discards ended before the register reset did");
    expect_discards_between("after a register reset, discards still arriving");
    wait_drain(4000, "discards across a register reset");
    expect_discards("after a register reset alone");

    note("core reset while discards are counted");
    offer_discards(2000);
    wait_discards(700);
    core_reset_discards("core reset in the middle of counting");
    if (jobs.size() == 0)
      fail("bench sequence: the discards ended before the core reset did");
    set_hold(0);
    wait_discards(200);
    expect_discards_between("counting again after the core reset");
    wait_drain(8000, "discards after a core reset");
    expect_discards("after a core reset and more discards");

    // Stop at each checkpoint to read the exact count, with the per-block notes off
    note("one-beat discards up to 65,535");
    note_discards = 0;
    foreach (checkpoints[i]) begin
      offer_discards(checkpoints[i] - discards_due());
      wait_drain(4 * checkpoints[i] + 4000, "discards up to a checkpoint");
      note($sformatf("%0d discards since the core reset", blocks_discarded - discards_base));
      expect_discards("at a checkpoint");
    end
    offer_discards(3);
    offer_framing(19, BEATS, 0);
    offer(20);
    offer_framing(21, 300, 1);
    wait_drain(8000, "discards past 65,535");
    note_discards = 1;
    expect_discards("after discards past 65,535");
    reg_write_word(ADDR_STATUS, 32'h4);
    reg_write_word(ADDR_DISCARDS, 32'h0);
    expect_status(1, 0, 0, "at 65,535, FRAME_ERROR cleared and DISCARDS written");
    expect_discards("at 65,535, FRAME_ERROR cleared and DISCARDS written");

    note("addresses next to DISCARDS with the count at 65,535");
    foreach (neighbours[i])
      expect_register(neighbours[i], 32'h0, "unmapped read beside DISCARDS");
    check_word(0, "STEP beside DISCARDS");
    check_word(2, "ESCAPE beside DISCARDS");
    check_word(10, "TABLE[6] beside DISCARDS");
    expect_block_count("with the count at 65,535");

    note("core reset with the count at 65,535");
    core_reset_discards("core reset from 65,535");
    set_hold(0);
    offer_framing(22, 1, 1);
    wait_drain(4000, "discard after the count was cleared");
    expect_discards("first discard after the count was cleared");
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_status(1, 0, 0, "end of the discard count");
    expect_block_count("end of the discard count");
  endtask

  // corners: ties, overshoot and saturating slices. The typical slice sees the same blocks in input_gaps.
  task automatic run_corners();
    int specials [8] = '{IDENTICAL, DUPLICATED, OVERSHOOT, ZERO_TIES, FLAT, FULL_SCALE, FULL_RANGE, RAMPS};
    int slices [4] = '{SLICE_STEP_1, SLICE_ESCAPE, SLICE_STEP_4095, SLICE_SKEWED};
    start_run(slices[0]);
    check_latency = 1;

    foreach (slices[s]) begin
      if (s > 0)
        load_slice(slices[s], 0);
      if (s < 2) begin
        foreach (specials[i])
          offer(specials[i], 0);
        offer(LARGE_RESIDUAL + s);
      end else begin
        offer(OVERSHOOT);
        offer(FULL_SCALE);
        offer(FULL_RANGE);
        offer(LARGE_RESIDUAL + s);
      end
      wait_drain(30000, $sformatf("slice %0d corners", slices[s]));
    end
    expect_status(1, 0, 0, "end of corners run");
    expect_block_count("end of corners run");
  endtask

  // mixed: gaps, framing errors, bursty out_ready, HOLD toggles and register polls together
  task automatic run_mixed();
    int discards = 0;
    start_run(SLICE_SECOND);
    ready_mode = READY_BURSTS;
    burst_max = 30;
    idle_junk = 1;
    for (int k = 0; k < 14; k++) begin
      job_t entry = good_job((5 * k + 3) % POOL_BLOCKS);
      if (k % 5 == 3) begin
        entry.length = $urandom_range(BEATS, 1);
        entry.last = entry.length != BEATS;
        discards++;
      end
      entry.gap_percent = $urandom_range(40);
      entry.pause_at = $urandom_range(BEATS - 1);
      entry.pause_cycles = $urandom_range(120);
      jobs.push_back(entry);
    end
    note($sformatf("14 blocks, %0d with framing errors", discards));

    // Poll and pause admission while the traffic runs
    for (int round = 0; round < 6; round++) begin
      wait_core($urandom_range(1500, 300));
      expect_status(DONT_CARE, 0, DONT_CARE, "during mixed traffic");
      expect_block_count("during mixed traffic");
      set_hold(1);
      wait_core($urandom_range(600, 50));
      expect_register(ADDR_CONTROL, 32'h1, "HOLD during mixed traffic");
      set_hold(0);
    end
    wait_drain(60000, "mixed traffic");
    expect_status(1, 0, 1, "after mixed traffic");
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_status(1, 0, 0, "FRAME_ERROR cleared");
    expect_block_count("end of mixed run");
  endtask

  // aborts: early in_last behind blocks in flight, a slow block after an abort, and IDLE throughout
  localparam int IDLE_RISE_LIMIT = 256;

  bit watching = 0;
  bit watcher_done = 1;
  int busy_polls = 0;
  int idle_polls = 0;

  // Judge one STATUS read. IDLE must be low if the bench knew of a block in flight from a few
  // cycles before the request to the acknowledge, and high after a long quiet spell.
  task automatic judge_idle(input longint request_cycle, input logic [31:0] data, input string what);
    if (last_quiet_cycle < request_cycle - 4) begin
      busy_polls++;
      if (data[IDLE])
        fail($sformatf("%s: IDLE high with %0d rankings outstanding and beat %0d of a block received", what,
                       expect_q.size(), job_active ? beat : 0));
    end else if (last_busy_cycle < request_cycle - IDLE_RISE_LIMIT) begin
      idle_polls++;
      if (!data[IDLE])
        fail($sformatf("%s: IDLE low after %0d quiet cycles", what, int'(cycle - last_busy_cycle)));
    end
  endtask

  task automatic poll_idle(input string what, output logic [31:0] data);
    longint request_cycle;
    bit acked;
    reg_raise(1'b0, ADDR_STATUS, '0);
    request_cycle = reg_request_cycle;
    reg_await(data, acked, ACK_LIMIT);
    if (!acked)
      fail($sformatf("%s: no reg_ack for a STATUS read", what));
    reg_release();
    judge_idle(request_cycle, data, what);
  endtask

  task automatic watch_idle(input string what);
    logic [31:0] data;
    watcher_done = 0;
    while (watching)
      poll_idle(what, data);
    watcher_done = 1;
  endtask

  task automatic start_watch(input string what);
    watching = 1;
    fork
      watch_idle(what);
    join_none
  endtask

  task automatic stop_watch();
    watching = 0;
    wait (watcher_done);
  endtask

  task automatic run_aborts();
    int lengths [19] = '{34, 417, 0, 60, 481, 0, 140, 539, 0, 220, 300, 0, 541, 0, 542, 0, 543, 0, BEATS};
    int aborts = 0;
    logic [31:0] data;
    job_t slow;
    start_run(SLICE_TYPICAL);
    check_latency = 1;

    // Aborted blocks follow a good block at once, one or two of them, so that the lanes still run
    // the good block when each abort comes, and at the shortest lengths the transform chain too.
    // The pairs are short enough for that. A length of 0 stands for a good block, and a slow block
    // follows the last abort.
    note("aborts behind blocks in flight, then a slow block");
    start_watch("aborts behind blocks in flight");
    offer(0);
    foreach (lengths[i]) begin
      if (lengths[i] == 0) begin
        offer(1 + i);
      end else begin
        offer_framing(1 + i, lengths[i], lengths[i] != BEATS);
        aborts++;
      end
    end
    slow = good_job(22);
    slow.gap_percent = 70;
    slow.pause_at = 1;
    slow.pause_cycles = 150;
    slow.second_pause_at = 540;
    slow.second_pause_cycles = 250;
    jobs.push_back(slow);
    wait_drain(30000, "aborts behind blocks in flight");
    wait_core(IDLE_RISE_LIMIT + 64);
    stop_watch();
    if (discards_behind_blocks != aborts)
      fail($sformatf("bench sequence: %0d of %0d aborts ended with a ranking outstanding", discards_behind_blocks, aborts));
    if (busy_polls == 0 || idle_polls == 0)
      fail($sformatf("bench sequence: %0d STATUS polls with blocks in flight and %0d after them", busy_polls, idle_polls));
    note($sformatf("%0d STATUS polls with blocks in flight, %0d after them", busy_polls, idle_polls));
    expect_status(1, 0, 1, "after aborts behind blocks in flight");
    reg_write_word(ADDR_STATUS, 32'h4);

    // Poll until IDLE rises with nothing behind the aborted block, then write a protected register at once
    note("abort with nothing behind it, protected write as soon as IDLE rises");
    offer(23);
    offer_framing(24, 542, 1);
    wait_first_beat(24, 4000);
    wait_beat(300);
    set_hold(1);
    data = '0;
    for (int polls = 0; polls < 400 && !data[IDLE]; polls++)
      poll_idle("abort with nothing behind it", data);
    if (!data[IDLE])
      fail("IDLE did not rise after the aborted block");
    write_word(0, shadow[0], 1);
    expect_status(1, 0, 1, "protected write after the aborted block");
    reg_write_word(ADDR_STATUS, 32'h4);
    set_hold(0);
    offer(25);
    wait_drain(8000, "block after the aborted block");
    expect_status(1, 0, 0, "end of aborts run");
    expect_block_count("end of aborts run");
  endtask

  // lane_results: tied final states with results held in the lanes, and a rate subtraction that wraps
  task automatic run_lane_results();
    int tied [5] = '{8, 0, 23, 32, 28};
    int stall;
    start_run(SLICE_STEP_1);

    // Hold the rankings long enough that a lane finishes a block while its previous results
    // still wait, so that it reads the winners from the state file later
    stall = 2600 + $urandom_range(300);
    note($sformatf("tied final states, stall of %0d cycles", stall));
    foreach (tied[i])
      offer(tied[i]);
    wait_ranking_beat(2);
    ready_mode = READY_LOW;
    wait_core(stall);
    note($sformatf("stall ends with %0d rankings waiting and %0d blocks not yet accepted", expect_q.size(),
                   jobs.size() + job_active));
    ready_mode = READY_HIGH;
    wait_drain(30000, "tied final states");

    // Each full-swing pair has a path distortion plus rate above 2**30 in the lanes
    note("path distortion and rate past 2**30");
    load_slice(SLICE_WRAPPING, 0);
    check_latency = 1;
    offer(FULL_SWING);
    offer(FULL_SCALE);
    offer(FULL_SWING);
    wait_drain(8000, "wrapped rate subtraction");
    expect_status(1, 0, 0, "end of lane results run");
    expect_block_count("end of lane results run");
  endtask

  // Watchdog
  real limit_us = 300.0;

  initial begin
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // Run the selected test
  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (shadow[i]) begin
      shadow[i] = '0;
      shadow_known[i] = 0;
    end
    note($sformatf("clk_core %0.3f ns, clk_reg %0.3f ns", core_period, reg_period));
    load_cases();

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "input_gaps": run_input_gaps();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "reset_sweep": run_reset_sweep();
      "table_load": run_table_load();
      "framing": run_framing();
      "corners": run_corners();
      "mixed": run_mixed();
      "lane_results": run_lane_results();
      "aborts": run_aborts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (jobs.size() != 0 || core_busy())
      fail("run ended with blocks outstanding");
    note($sformatf("%0d rankings checked, %0d blocks discarded, %0d rankings dropped by reset, worst latency %0d",
                   rankings_total, blocks_discarded, rankings_flushed, latency_max_any));
    if (ack_count != 0)
      note($sformatf("%0d register accesses, %0.1f clk_reg cycles to reg_ack on average", ack_count,
                     real'(ack_latency_sum) / ack_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
