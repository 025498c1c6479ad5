// Ranking unit testbench

`timescale 1ns / 1ps

module ranking_tb;

  localparam int BLOCKS = 400;
  localparam int PAIRS = 8;
  localparam int TIMEOUT_CYCLES = 200000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         result_valid = 1'b0;
  logic         result_ready;
  logic [319:0] result_cost = '0;
  logic [255:0] result_rate = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_last;
  logic [2:0]   out_pair;
  logic [95:0]  out_data;
  logic         block_sent;

  logic [39:0]  cost_queue [BLOCKS][PAIRS];
  logic [31:0]  rate_queue [BLOCKS][PAIRS];
  int           errors = 0;
  int           sent_pulses = 0;
  int           ready_percent = 100;
  longint       cycle = 0;
  longint       take_cycle [BLOCKS];
  longint       worst_latency = 0;

  ranking dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_cost (result_cost),
    .result_rate (result_rate),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_pair    (out_pair),
    .out_data    (out_data),
    .block_sent  (block_sent)
  );

  always #0.588 clk = ~clk;

  // Drive and sample on the falling edge, away from the flops' edge
  always @(negedge clk)
    cycle <= cycle + 1;

  // Make costs with many ties, the largest values and rates past 24 bits
  function automatic logic [39:0] random_cost(int block);
    case (block % 4)
      0: return 40'($urandom_range(0, 3)) + 40'h10_0000_0000;
      1: return {8'($urandom), $urandom};
      2: return $urandom_range(0, 1) != 0 ? 40'hFF_FFFF_FFFF : 40'hFF_FFFF_FFFE;
      default: return 40'($urandom_range(0, 7)) << 30;
    endcase
  endfunction

  function automatic logic [31:0] random_rate(logic [39:0] cost);
    logic [31:0] rate;
    rate = $urandom_range(0, 3) == 0 ? 32'($urandom_range(0, 255)) : $urandom;
    return cost < 40'(rate) ? cost[31:0] : rate;
  endfunction

  // Expected rank order, ties to the lower pair
  function automatic void expected_order(int block, output int order [PAIRS]);
    for (int pair = 0; pair < PAIRS; pair++)
      order[pair] = pair;
    for (int i = 1; i < PAIRS; i++)
      for (int j = i; j > 0 && cost_queue[block][order[j]] < cost_queue[block][order[j - 1]]; j--) begin
        int swap;
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
  endfunction

  function automatic logic [95:0] expected_beat(int block, int pair);
    logic [39:0] cost;
    logic [31:0] rate;
    logic [39:0] distortion;
    logic [23:0] rate_field;
    logic [31:0] distortion_field;
    cost = cost_queue[block][pair];
    rate = rate_queue[block][pair];
    distortion = cost - 40'(rate);
    rate_field = rate > 32'hFF_FFFF ? 24'hFF_FFFF : rate[23:0];
    distortion_field = distortion > 40'hFFFF_FFFF ? 32'hFFFF_FFFF : distortion[31:0];
    return {cost, rate_field, distortion_field};
  endfunction

  // Offer results, sometimes at once and sometimes after a gap
  initial begin
    for (int block = 0; block < BLOCKS; block++)
      for (int pair = 0; pair < PAIRS; pair++) begin
        cost_queue[block][pair] = random_cost(block);
        rate_queue[block][pair] = random_rate(cost_queue[block][pair]);
      end

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    for (int block = 0; block < BLOCKS; block++) begin
      repeat ($urandom_range(0, 1) * $urandom_range(0, 30)) @(negedge clk);
      result_valid <= 1'b1;
      for (int pair = 0; pair < PAIRS; pair++) begin
        result_cost[40*pair +: 40] <= cost_queue[block][pair];
        result_rate[32*pair +: 32] <= rate_queue[block][pair];
      end
      while (!result_ready)
        @(negedge clk);
      take_cycle[block] = cycle;
      @(negedge clk);
      result_valid <= 1'b0;
      result_cost <= {10{$urandom}};
    end
  end

  // Drive out_ready and check the beat that it takes, in one process so that both see the same
  // value. Phases vary out_ready, with one stall of 1,100 cycles.
  int          long_stall = 0;
  bit          long_stall_done = 1'b0;
  int          block = 0;
  int          beat = 0;
  int          order [PAIRS];
  bit          stalled = 1'b0;
  logic [95:0] stalled_data;
  logic [2:0]  stalled_pair;
  logic        stalled_last;

  always @(negedge clk) begin
    if (block == BLOCKS / 4)
      ready_percent = 50;
    if (block == BLOCKS / 2)
      ready_percent = 10;
    if (block == 3 * BLOCKS / 4)
      ready_percent = 100;
    if (block == BLOCKS / 3 && !long_stall_done) begin
      long_stall = 1100;
      long_stall_done = 1'b1;
    end else if (long_stall > 0) begin
      long_stall--;
    end
    out_ready = !rst && long_stall == 0 && $urandom_range(0, 99) < ready_percent;

    if (stalled && !(out_valid && out_data == stalled_data && out_pair == stalled_pair
                     && out_last == stalled_last)) begin
      $display("ERROR cycle %0d: output changed while stalled", cycle);
      errors++;
    end
    stalled = out_valid & ~out_ready;
    stalled_data = out_data;
    stalled_pair = out_pair;
    stalled_last = out_last;

    if (out_valid && out_ready && block < BLOCKS) begin
      if (beat == 0)
        expected_order(block, order);
      if (out_pair != 3'(order[beat]) || out_data != expected_beat(block, order[beat])
          || out_last != (beat == PAIRS - 1)) begin
        $display("ERROR block %0d beat %0d: pair %0d data %h last %0d, expected pair %0d data %h",
                 block, beat, out_pair, out_data, out_last, order[beat], expected_beat(block, order[beat]));
        errors++;
      end
      beat++;
      if (beat == PAIRS) begin
        if (block < BLOCKS / 4 && cycle + 1 - take_cycle[block] > worst_latency)
          worst_latency = cycle + 1 - take_cycle[block];
        if (block % 50 == 49)
          $display("ranking_tb: %0d blocks checked, %0d errors", block + 1, errors);
        beat = 0;
        block++;
      end
    end
    if (block_sent)
      sent_pulses++;
  end

  // Finish after the last block
  initial begin
    wait (block == BLOCKS);
    repeat (4) @(negedge clk);
    if (sent_pulses != BLOCKS) begin
      $display("ERROR %0d block_sent pulses for %0d blocks", sent_pulses, BLOCKS);
      errors++;
    end
    $display("ranking_tb: take to last beat at most %0d cycles with out_ready high", worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("ERROR watchdog after %0d cycles", TIMEOUT_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
