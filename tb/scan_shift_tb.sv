// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam int REG_CHAIN = 16;
  localparam int HISTORY = 16384;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [2:0] out_pair;
  logic [95:0] out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  rdo_ranker dut (
    .clk_core (clk_core),
    .rst_core_n(1'b1),
    .clk_reg  (clk_reg),
    .rst_reg_n(1'b1),
    .in_valid (1'b0),
    .in_ready (in_ready),
    .in_last  (1'b0),
    .in_data  ('0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_last (out_last),
    .out_pair (out_pair),
    .out_data (out_data),
    .reg_req  (1'b0),
    .reg_write(1'b0),
    .reg_addr ('0),
    .reg_wdata('0),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run both clocks at the shift period, the register clock a quarter period late
  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) clk_reg = ~clk_reg;
  end

  int length [CHAINS];
  int extra;
  int seed;
  bit sent [CHAINS][HISTORY];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] pattern_state [CHAINS];
  bit ready;
  bit core_done;
  bit reg_done;

  // Step one chain's xorshift pattern and return its next bit
  function automatic bit next_bit(int chain);
    logic [31:0] state;
    state = pattern_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    pattern_state[chain] = state;
    return state[0];
  endfunction

  // Check one chain's output after a shift edge
  task automatic check_output(int chain, int cycle);
    bit expected;
    if (cycle < length[chain] - 1) begin
      return;
    end
    expected = sent[chain][(cycle - length[chain] + 1) % HISTORY] ^ length[chain][0];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      if (mismatches[chain] == 0) begin
        first_mismatch[chain] = cycle;
      end
      mismatches[chain]++;
    end
  endtask

  // Shift the core chains
  initial begin
    int cycles;
    wait (ready);
    cycles = 0;
    for (int chain = 0; chain < REG_CHAIN; chain++) begin
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += extra;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < REG_CHAIN; chain++) begin
        sent[chain][cycle % HISTORY] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle % HISTORY];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < REG_CHAIN; chain++) begin
        check_output(chain, cycle);
      end
    end
    core_done = 1'b1;
  end

  // Shift the register chain
  initial begin
    int cycles;
    wait (ready);
    cycles = length[REG_CHAIN] + extra;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[REG_CHAIN][cycle % HISTORY] = next_bit(REG_CHAIN);
      scan_in[REG_CHAIN] = sent[REG_CHAIN][cycle % HISTORY];
      @(posedge clk_reg);
      @(negedge clk_reg);
      check_output(REG_CHAIN, cycle);
    end
    reg_done = 1'b1;
  end

  // Read the chain lengths, then report every chain
  initial begin
    int failed;
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 200;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan shift: no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (length[chain] + extra > HISTORY) begin
        $display("scan shift: chain %0d is longer than the history of %0d bits", chain, HISTORY);
        $fatal(1);
      end
      pattern_state[chain] = 32'h9E37_79B9 * (chain + 1) + seed;
    end
    ready = 1'b1;
    wait (core_done && reg_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > extra) begin
        $display("chain %0d length %0d: %0d bits out, PASS", chain, length[chain], compared[chain]);
      end else begin
        $display("chain %0d length %0d: %0d bits out, %0d wrong from shift cycle %0d, FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
        failed++;
      end
    end
    $display("scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
