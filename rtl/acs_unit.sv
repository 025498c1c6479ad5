// Add-compare-select unit

module acs_unit #(
  parameter bit TIE_TO_EVEN = 1'b1
) (
  input  logic        clk,
  input  logic [39:0] even_cost,
  input  logic [6:0]  even_template,
  input  logic [8:0]  even_remaining,
  input  logic        even_zero,
  input  logic [15:0] even_rate,
  input  logic [39:0] odd_cost,
  input  logic [6:0]  odd_template,
  input  logic [8:0]  odd_remaining,
  input  logic [15:0] odd_rate,
  input  logic [32:0] even_branch_cost,
  input  logic [32:0] odd_branch_cost,
  input  logic [5:0]  even_level_capped,
  input  logic [5:0]  odd_level_capped,
  input  logic        odd_level_is_one,
  input  logic [29:0] even_path,
  input  logic [29:0] odd_path,
  input  logic [29:0] even_branch_distortion,
  input  logic [29:0] odd_branch_distortion,
  output logic [39:0] next_cost_n,
  output logic [29:0] next_path_n,
  output logic [6:0]  next_template_n,
  output logic [8:0]  next_remaining_n
);

  logic [40:0] even_sum;
  logic [40:0] odd_sum;
  logic [39:0] even_total_n;
  logic [39:0] odd_total_n;
  logic [39:0] even_total;
  logic [39:0] odd_total;
  logic [6:0]  even_next_template;
  logic [6:0]  odd_next_template;
  logic [8:0]  even_next_remaining;
  logic [8:0]  odd_next_remaining;
  logic [29:0] even_next_path;
  logic [29:0] odd_next_path;
  logic        take_even;

  // S2: add the branch costs, saturating at 40 bits. The sums are registered as
  // complements, because the kit flop has only an inverted output.
  assign even_sum = 41'(even_cost) + 41'(even_branch_cost) + 41'(even_rate);
  assign odd_sum = 41'(odd_cost) + 41'(odd_branch_cost) + 41'(odd_rate);

  always_ff @(posedge clk) begin
    even_total_n <= ~(even_sum[40] ? '1 : even_sum[39:0]);
    odd_total_n <= ~(odd_sum[40] ? '1 : odd_sum[39:0]);
  end

  assign even_total = ~even_total_n;
  assign odd_total = ~odd_total_n;

  // S2: update the template and the context-coded bin count
  always_ff @(posedge clk) begin
    even_next_template <= (even_template >> 1) + (even_zero ? 7'd0 : 7'(even_level_capped));
    odd_next_template <= (odd_template >> 1) + 7'(odd_level_capped);
    if (even_remaining < 9'd4)
      even_next_remaining <= even_remaining;
    else
      even_next_remaining <= even_remaining - (even_zero ? 9'd1 : 9'd4);
    if (odd_remaining < 9'd4)
      odd_next_remaining <= odd_remaining;
    else
      odd_next_remaining <= odd_remaining - (odd_level_is_one ? 9'd2 : 9'd4);
  end

  // S3: extend both paths, modulo 2**30
  assign even_next_path = even_path + even_branch_distortion;
  assign odd_next_path = odd_path + odd_branch_distortion;

  // S3: compare, ties to the lower predecessor, and select. The outputs are
  // complements, which the files store as they are.
  assign take_even = TIE_TO_EVEN ? even_total <= odd_total : even_total < odd_total;
  assign next_cost_n = ~(take_even ? even_total : odd_total);
  assign next_path_n = ~(take_even ? even_next_path : odd_next_path);
  assign next_template_n = ~(take_even ? even_next_template : odd_next_template);
  assign next_remaining_n = ~(take_even ? even_next_remaining : odd_next_remaining);

endmodule
