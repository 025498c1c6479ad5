// Rate lookup

module rate_lookup (
  input  logic                  clk,
  input  logic [3:0][31:0]      role_distortion,
  input  logic [3:0][20:0]      role_escape,
  input  logic [30:0]           zero_distortion,
  input  logic [1:0][17:0]      margin,
  input  logic [7:0]            center_small,
  input  logic [1:0][4:0][15:0] zero_rate,
  input  logic [1:0][4:0][15:0] even_level_rate,
  input  logic [1:0][4:0][15:0] odd_level_rate,
  input  logic [3:0][4:0]       class_hot,
  output logic [3:0]            select_zero,
  output logic [3:0][15:0]      select_even_rate,
  output logic [3:0][15:0]      select_odd_rate,
  output logic [3:0][32:0]      branch_even_cost,
  output logic [1:0][32:0]      branch_odd_cost,
  output logic [1:0][5:0]       branch_even_capped,
  output logic [1:0][5:0]       branch_odd_capped,
  output logic [1:0]            branch_odd_is_one,
  output logic [3:0][29:0]      branch_even_distortion,
  output logic [1:0][29:0]      branch_odd_distortion
);

  logic [1:0][4:0][18:0] zero_test;
  logic [1:0][4:0]       class_zero;
  logic [1:0][4:0][15:0] class_even_rate;
  logic [3:0][32:0]      role_cost;
  logic [1:0][4:0]       held_zero;
  logic [1:0][4:0][15:0] held_even_rate;
  logic [1:0][4:0][15:0] held_odd_rate;
  logic [1:0][32:0]      held_even_cost;
  logic [1:0][32:0]      held_odd_cost_n;
  logic [30:0]           held_zero_distortion;
  logic [1:0][29:0]      held_even_distortion;
  logic [1:0][29:0]      held_odd_distortion;
  logic [3:0][29:0]      path_even_n;
  logic [1:0][29:0]      path_odd_n;
  logic [7:0]            branch_center;
  logic [1:0]            center_shift [4];
  logic [6:0]            level [4];

  // F7: choose between level 0 and ke for every quantizer and class, ahead of the
  // state's class. The even branch takes level 0 unless ke costs less, ties to level 0.
  for (genvar q = 0; q < 2; q++) begin : g_quantizer
    for (genvar c = 0; c < 5; c++) begin : g_class
      assign zero_test[q][c] = {margin[q][17], margin[q]} + 19'(even_level_rate[q][c]) - 19'(zero_rate[q][c]);
      assign class_zero[q][c] = !zero_test[q][c][18];
      assign class_even_rate[q][c] = class_zero[q][c] ? zero_rate[q][c] : even_level_rate[q][c];
    end
  end

  // F7: add the escape part of each candidate's rate
  always_comb
    for (int role = 0; role < 4; role++)
      role_cost[role] = 33'(role_distortion[role]) + 33'(role_escape[role]);

  // Register F7 for the loop. Roles 0 and 3 are ke, and roles 2 and 1 are ko, of Q0 and Q1.
  always_ff @(posedge clk) begin
    held_zero <= class_zero;
    held_even_rate <= class_even_rate;
    held_odd_rate <= odd_level_rate;
    held_even_cost[0] <= role_cost[0];
    held_even_cost[1] <= role_cost[3];
    held_odd_cost_n[0] <= ~role_cost[2];
    held_odd_cost_n[1] <= ~role_cost[1];
    held_zero_distortion <= zero_distortion;
    held_even_distortion[0] <= role_distortion[0][29:0];
    held_even_distortion[1] <= role_distortion[3][29:0];
    held_odd_distortion[0] <= role_distortion[2][29:0];
    held_odd_distortion[1] <= role_distortion[1][29:0];
    branch_center <= center_small;
  end

  assign branch_odd_cost = ~held_odd_cost_n;

  // S2: select by the class of each state, which uses quantizer s >> 1
  for (genvar state = 0; state < 4; state++) begin : g_state
    always_comb begin
      select_zero[state] = 1'b0;
      select_even_rate[state] = '0;
      select_odd_rate[state] = '0;
      for (int c = 0; c < 5; c++) begin
        select_zero[state] = select_zero[state] | (held_zero[state / 2][c] & class_hot[state][c]);
        select_even_rate[state] = select_even_rate[state] | (held_even_rate[state / 2][c] & {16{class_hot[state][c]}});
        select_odd_rate[state] = select_odd_rate[state] | (held_odd_rate[state / 2][c] & {16{class_hot[state][c]}});
      end
    end

    assign branch_even_cost[state] = select_zero[state] ? 33'(held_zero_distortion) : held_even_cost[state / 2];
  end

  // Register the branch distortions for the path update in S3
  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++)
      path_even_n[state] <= ~(select_zero[state] ? held_zero_distortion[29:0] : held_even_distortion[state / 2]);
    path_odd_n <= ~held_odd_distortion;
  end

  assign branch_even_distortion = ~path_even_n;
  assign branch_odd_distortion = ~path_odd_n;

  // S2: levels for the template and bin count. Role r is the multiple t' - 1 +
  // ((r - t' + 1) mod 4) for the centre t', and its level is that multiple plus one,
  // halved. A centre of 128 or more puts every level above 63.
  always_comb
    for (int role = 0; role < 4; role++) begin
      center_shift[role] = 2'(role) - branch_center[1:0] + 2'd1;
      level[role] = 7'((8'(branch_center[6:0]) + 8'(center_shift[role])) >> 1);
    end

  assign branch_even_capped[0] = branch_center[7] || level[0] >= 7'd63 ? 6'd63 : level[0][5:0];
  assign branch_odd_capped[0] = branch_center[7] || level[2] >= 7'd63 ? 6'd63 : level[2][5:0];
  assign branch_even_capped[1] = branch_center[7] || level[3] >= 7'd63 ? 6'd63 : level[3][5:0];
  assign branch_odd_capped[1] = branch_center[7] || level[1] >= 7'd63 ? 6'd63 : level[1][5:0];
  assign branch_odd_is_one[0] = !branch_center[7] && level[2] == 7'd1;
  assign branch_odd_is_one[1] = !branch_center[7] && level[1] == 7'd1;

endmodule
