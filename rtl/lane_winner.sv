// Lane winner and results

module lane_winner (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             extract_valid,
  input  logic [1:0]       extract_pair,
  input  logic [3:0][39:0] state_cost,
  output logic [3:0]       winner_state_hot,
  input  logic [29:0]      winner_path,
  output logic             results_done,
  output logic [159:0]     result_cost,
  output logic [127:0]     result_rate
);

  logic        compare_valid;
  logic [1:0]  compare_pair;
  logic [39:0] low_cost;
  logic [39:0] high_cost;
  logic        low_pick;
  logic        high_pick;
  logic        pick_high;
  logic [39:0] winner_cost;
  logic        select_valid;
  logic [1:0]  select_pair;
  logic [29:0] select_cost;

  // Compare states 0 and 1, and 2 and 3, ties to the lower state
  always_ff @(posedge clk)
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= extract_valid;

  always_ff @(posedge clk) begin
    compare_pair <= extract_pair;
    low_pick <= state_cost[1] < state_cost[0];
    high_pick <= state_cost[3] < state_cost[2];
    low_cost <= state_cost[1] < state_cost[0] ? state_cost[1] : state_cost[0];
    high_cost <= state_cost[3] < state_cost[2] ? state_cost[3] : state_cost[2];
  end

  // Compare the survivors and point the fifth rate file port at the winner
  assign pick_high = high_cost < low_cost;
  assign winner_cost = pick_high ? high_cost : low_cost;

  always_ff @(posedge clk)
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= compare_valid;

  always_ff @(posedge clk) begin
    select_pair <= compare_pair;
    select_cost <= winner_cost[29:0];
    winner_state_hot[0] <= !pick_high && !low_pick;
    winner_state_hot[1] <= !pick_high && low_pick;
    winner_state_hot[2] <= pick_high && !high_pick;
    winner_state_hot[3] <= pick_high && high_pick;
  end

  assign results_done = select_valid && select_pair == 2'd3;

  // Store each pair's cost, and its rate a cycle later. The rate file holds the path
  // distortion modulo 2**30 and a winner's path rate is below 2**30, so the cost minus
  // that distortion is the exact rate. The registers hold complements, because the kit
  // flop has only an inverted output and a true value would need an inverter at every
  // result bit.
  for (genvar pair = 0; pair < 4; pair++) begin : g_result
    logic        cost_clk;
    logic        rate_clk;
    logic [39:0] cost_held_n;
    logic [29:0] rate_held_n;

    clock_gate u_cost_gate (
      .clk        (clk),
      .enable     (compare_valid && compare_pair == 2'(pair)),
      .test_enable(test_enable),
      .gated_clk  (cost_clk)
    );

    clock_gate u_rate_gate (
      .clk        (clk),
      .enable     (select_valid && select_pair == 2'(pair)),
      .test_enable(test_enable),
      .gated_clk  (rate_clk)
    );

    always_ff @(posedge cost_clk)
      cost_held_n <= ~winner_cost;

    always_ff @(posedge rate_clk)
      rate_held_n <= ~(select_cost - winner_path);

    assign result_cost[40 * pair +: 40] = ~cost_held_n;
    assign result_rate[32 * pair +: 32] = {2'd0, ~rate_held_n};
  end

endmodule
