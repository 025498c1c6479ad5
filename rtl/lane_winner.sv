// Lane winner and results

module lane_winner (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             extract_valid,
  input  logic [1:0]       extract_pair,
  input  logic [3:0][39:0] state_cost,
  output logic [3:0]       winner_address,
  input  logic [39:0]      winner_cost,
  input  logic [31:0]      winner_distortion,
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
  logic        select_valid;
  logic [1:0]  select_pair;
  logic [1:0]  select_state;
  logic        pick_high;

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

  // Compare the two survivors
  assign pick_high = high_cost < low_cost;

  always_ff @(posedge clk)
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= compare_valid;

  always_ff @(posedge clk) begin
    select_pair <= compare_pair;
    select_state <= pick_high ? {1'b1, high_pick} : {1'b0, low_pick};
  end

  // Read the winner through the fifth ports
  assign winner_address = {select_pair, select_state};
  assign results_done = select_valid && select_pair == 2'd3;

  // Store the results of a pair. The rate file holds the path distortion
  // modulo 2**32, and a winning cost never saturates, so the cost minus
  // that distortion is the exact path rate.
  for (genvar pair = 0; pair < 4; pair++) begin : g_result
    logic result_clk;
    logic [39:0] cost_held;
    logic [31:0] rate_held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (select_valid && select_pair == 2'(pair)),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      cost_held <= winner_cost;
      rate_held <= winner_cost[31:0] - winner_distortion;
    end

    assign result_cost[40 * pair +: 40] = cost_held;
    assign result_rate[32 * pair +: 32] = rate_held;
  end

endmodule
