// Rate lookup

module rate_lookup (
  input  logic                  clk,
  input  logic [59:0][15:0]     table_entry,
  input  logic [1:0][31:0]      even_distortion,
  input  logic [1:0][31:0]      odd_distortion,
  input  logic [1:0][20:0]      even_escape,
  input  logic [1:0][20:0]      odd_escape,
  input  logic [30:0]           zero_distortion,
  input  logic [1:0][5:0]       even_capped,
  input  logic [1:0][5:0]       odd_capped,
  input  logic [1:0][4:0]       even_index,
  input  logic [1:0][4:0]       odd_index,
  input  logic [1:0]            odd_is_one,
  input  logic [1:0][17:0]      margin,
  output logic [1:0][4:0]       zero_choice,
  output logic [1:0][4:0][15:0] even_rate,
  output logic [1:0][4:0][15:0] odd_rate,
  output logic [30:0]           branch_zero_distortion,
  output logic [1:0][32:0]      branch_even_cost,
  output logic [1:0][32:0]      branch_odd_cost,
  output logic [1:0][5:0]       branch_even_capped,
  output logic [1:0][5:0]       branch_odd_capped,
  output logic [1:0]            branch_odd_is_one,
  output logic [30:0]           path_zero_distortion,
  output logic [1:0][31:0]      path_even_distortion,
  output logic [1:0][31:0]      path_odd_distortion
);

  logic [1:0][31:0]      branch_even_distortion;
  logic [1:0][31:0]      branch_odd_distortion;
  logic [1:0][4:0][15:0] level_rate;
  logic [1:0][4:0][18:0] zero_test;

  // Look up the rates of ke and ko, and resolve level 0 against ke, for every quantizer
  // and class. This runs in S1 beside the state read.
  for (genvar q = 0; q < 2; q++) begin : g_quantizer
    for (genvar c = 0; c < 5; c++) begin : g_class
      always_comb begin
        level_rate[q][c] = '0;
        odd_rate[q][c] = '0;
        for (int b = 1; b < 6; b++) begin
          if (even_index[q][b-1])
            level_rate[q][c] = level_rate[q][c] | table_entry[30 * q + 6 * c + b];
          if (odd_index[q][b-1])
            odd_rate[q][c] = odd_rate[q][c] | table_entry[30 * q + 6 * c + b];
        end
      end

      assign zero_test[q][c] = {margin[q][17], margin[q]} + 19'(level_rate[q][c]) - 19'(table_entry[30 * q + 6 * c]);
      assign zero_choice[q][c] = !zero_test[q][c][18];
      assign even_rate[q][c] = zero_choice[q][c] ? table_entry[30 * q + 6 * c] : level_rate[q][c];
    end
  end

  // Add the escape part, which all classes share, for the add stage
  always_ff @(posedge clk) begin
    branch_even_cost[0] <= 33'(even_distortion[0]) + 33'(even_escape[0]);
    branch_even_cost[1] <= 33'(even_distortion[1]) + 33'(even_escape[1]);
    branch_odd_cost[0] <= 33'(odd_distortion[0]) + 33'(odd_escape[0]);
    branch_odd_cost[1] <= 33'(odd_distortion[1]) + 33'(odd_escape[1]);
    branch_zero_distortion <= zero_distortion;
    branch_even_distortion <= even_distortion;
    branch_odd_distortion <= odd_distortion;
    branch_even_capped <= even_capped;
    branch_odd_capped <= odd_capped;
    branch_odd_is_one <= odd_is_one;
  end

  // Hold the distortions on for the path update in the compare stage
  always_ff @(posedge clk) begin
    path_zero_distortion <= branch_zero_distortion;
    path_even_distortion <= branch_even_distortion;
    path_odd_distortion <= branch_odd_distortion;
  end

endmodule
