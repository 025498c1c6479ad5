// Ranking unit

module ranking (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [319:0] result_cost,
  input  logic [255:0] result_rate,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [2:0]   out_pair,
  output logic [95:0]  out_data,
  output logic         block_sent
);

  localparam int PAIRS = 8;

  logic             comparing;
  logic             counting;
  logic             sending;
  logic [2:0]       step;
  logic             take;
  logic             load;
  logic             result_clk;
  logic             rank_clk;
  logic             out_clk;
  logic [39:0]      cost [PAIRS];
  logic [31:0]      rate [PAIRS];
  logic [2:0]       rank [PAIRS];
  logic [PAIRS-1:0] select;
  logic [39:0]      chosen_cost;
  logic [31:0]      chosen_rate;
  logic [2:0]       chosen_pair;
  logic [PAIRS-1:0] less;
  logic [PAIRS-1:0] less_held;
  logic [2:0]       new_rank;
  logic [39:0]      distortion;
  logic [23:0]      rate_field;
  logic [31:0]      distortion_field;
  logic [95:0]      out_data_n;
  logic [2:0]       out_pair_n;

  // Take both lanes' results while empty
  assign result_ready = ~comparing & ~counting & ~sending;
  assign take = result_valid & result_ready;

  // Capture results
  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk)
    for (int pair = 0; pair < PAIRS; pair++) begin
      cost[pair] <= result_cost[40*pair +: 40];
      rate[pair] <= result_rate[32*pair +: 32];
    end

  // Sequence the compare, count and send phases. Each compare is counted in the next cycle.
  always_ff @(posedge clk)
    if (rst) begin
      comparing <= 1'b0;
      counting <= 1'b0;
      sending <= 1'b0;
    end else begin
      counting <= comparing;
      if (take)
        comparing <= 1'b1;
      else if (comparing && step == 3'd7)
        comparing <= 1'b0;
      if (counting && !comparing)
        sending <= 1'b1;
      else if (out_valid && out_ready && out_last)
        sending <= 1'b0;
    end

  // Count compare cycles, then beats. It wraps to 0 after each phase.
  always_ff @(posedge clk)
    if (rst)
      step <= 3'd0;
    else if (comparing || load)
      step <= step + 3'd1;

  // Pick one pair, by index while comparing and by rank while sending. The choice is decoded a
  // cycle ahead: pair 0 at the take, the next pair in each compare cycle, the pair of rank 0
  // as the last rank shifts in and the pair of the next rank with each beat.
  always_ff @(posedge clk)
    if (take)
      select <= PAIRS'(1);
    else if (comparing)
      select <= {select[PAIRS-2:0], select[PAIRS-1]};
    else if (counting)
      for (int pair = 0; pair < PAIRS; pair++)
        select[pair] <= (pair == PAIRS - 1 ? new_rank : rank[pair + 1]) == 3'd0;
    else if (load)
      for (int pair = 0; pair < PAIRS; pair++)
        select[pair] <= rank[pair] == step + 3'd1;

  always_comb begin
    chosen_cost = '0;
    chosen_rate = '0;
    chosen_pair = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      chosen_cost = chosen_cost | ({40{select[pair]}} & cost[pair]);
      chosen_rate = chosen_rate | ({32{select[pair]}} & rate[pair]);
      chosen_pair = chosen_pair | ({3{select[pair]}} & 3'(pair));
    end
  end

  // Compare every pair with the chosen one. The carry in makes the compare strict for pairs at
  // or above the chosen index and non-strict below it, so that ties rank the lower index first.
  always_comb
    for (int pair = 0; pair < PAIRS; pair++)
      less[pair] = ~carry_out(cost[pair], chosen_cost, pair >= step);

  always_ff @(posedge clk)
    if (comparing)
      less_held <= less;

  always_comb begin
    new_rank = '0;
    for (int pair = 0; pair < PAIRS; pair++)
      new_rank = new_rank + 3'(less_held[pair]);
  end

  // Shift ranks in, so that pair 0's rank ends in slot 0
  clock_gate u_rank_gate (
    .clk        (clk),
    .enable     (counting),
    .test_enable(test_enable),
    .gated_clk  (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int pair = 0; pair < PAIRS - 1; pair++)
      rank[pair] <= rank[pair + 1];
    rank[PAIRS - 1] <= new_rank;
  end

  // Form the output fields. The cost never falls below the rate.
  assign distortion = chosen_cost - {8'd0, chosen_rate};
  assign rate_field = |chosen_rate[31:24] ? '1 : chosen_rate[23:0];
  assign distortion_field = |distortion[39:32] ? '1 : distortion[31:0];

  // Load a beat at the start of sending and after every beat but the last
  assign load = sending & (~out_valid | (out_ready & ~out_last));

  // Clock the output fields in reset too, so that they leave it at 0 like the strobes
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load | rst),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  // Keep the complement, because the kit flop has only an inverted output
  always_ff @(posedge out_clk)
    if (rst) begin
      out_data_n <= '1;
      out_pair_n <= '1;
    end else begin
      out_data_n <= ~{chosen_cost, rate_field, distortion_field};
      out_pair_n <= ~chosen_pair;
    end

  assign out_data = ~out_data_n;
  assign out_pair = ~out_pair_n;

  always_ff @(posedge clk)
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last <= step == 3'd7;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rst)
      block_sent <= 1'b0;
    else
      block_sent <= out_valid & out_ready & out_last;

  // Return the carry of a + ~b + carry_in. The carry is written as a chain of inverting
  // majority steps, with the polarity alternating from bit to bit, which maps to far fewer
  // cells than a full adder and meets the cycle.
  function automatic logic carry_out(logic [39:0] a, logic [39:0] b, logic carry_in);
    logic carry;
    carry = carry_in;
    for (int index = 0; index < 40; index++)
      if (index % 2 == 0)
        carry = ~((a[index] & ~b[index]) | (a[index] & carry) | (~b[index] & carry));
      else
        carry = ~((~a[index] & b[index]) | (~a[index] & carry) | (b[index] & carry));
    return carry;
  endfunction

endmodule
