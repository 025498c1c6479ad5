// Quantization candidates

module quant_candidates (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [15:0]      magnitude,
  input  logic             offset_valid,
  input  logic [11:0]      step,
  input  logic [16:0]      recip,
  input  logic [15:0]      escape,
  output logic [3:0][31:0] role_distortion,
  output logic [3:0][20:0] role_escape,
  output logic [30:0]      zero_distortion,
  output logic [1:0][17:0] margin,
  output logic [1:0][2:0]  even_bucket_hot,
  output logic [1:0][2:0]  odd_bucket_hot,
  output logic [7:0]       center_small
);

  logic [15:0]      magnitude_line [2:5];
  logic [15:0]      magnitude_at_3;
  logic [15:0]      magnitude_at_5;
  logic [15:0]      quotient;
  logic [15:0]      center;
  logic             center_floor;
  logic [27:0]      quotient_product;
  logic [27:0]      scaled_n;
  logic [27:0]      scaled;
  logic [1:0]       role_shift [4];
  logic [1:0]       role_lag [4];
  logic [3:0]       role_escaped;
  logic [3:0]       role_top;
  logic [15:0]      top_excess;
  logic [15:0]      below_leading;
  logic [3:0]       top_log;
  logic [3:0]       escape_log_line [3:4];
  logic [20:0]      escape_upper_at_5;
  logic [3:0]       escaped_line [3:5];
  logic [3:0]       top_line [3:5];
  logic [7:0]       center_line [3:6];
  logic [7:0]       center_at_6;
  logic [29:0]      offset;
  logic [29:0]      offset_negated;
  logic [29:0]      offset_abs;
  logic [16:0]      factor;
  logic             factor_step;
  logic             negative_line [4:5];
  logic             in_range_line [4:6];
  logic [33:0]      square_sum;
  logic [33:0]      square_n;
  logic [28:0]      step_product_n;
  logic [33:0]      square;
  logic [28:0]      step_product;
  logic             square_pending;
  logic             step_square_clk;
  logic [23:0]      step_square;
  logic [34:0]      above_sum;
  logic [34:0]      below_sum;
  logic [34:0]      twice_sum;
  logic [3:0][31:0] shift_distortion;
  logic [3:0]       shift_over;
  logic [3:0]       shift_over_at_6;
  logic [30:0]      zero_square_sum;
  logic [20:0]      escape_upper;
  logic [20:0]      escape_lower;
  logic [3:0][20:0] escape_next;
  logic [3:0][31:0] shift_distortion_n;
  logic [3:0][20:0] escape_at_6;
  logic [30:0]      zero_at_6;
  logic [7:0]       center_at_5;
  logic             negative_at_5;
  logic [1:0]       route_shift [4];
  logic [3:0][3:0]  route_next;
  logic [3:0][3:0]  route;
  logic [3:0][31:0] distortion_next;
  logic [33:0]      margin_full [2];
  logic [1:0][17:0] margin_next;
  logic [3:0][6:0]  bucket_level;
  logic [3:0][2:0]  bucket_next;
  logic [3:0][2:0]  bucket_hot;
  logic [3:0][31:0] role_distortion_n;
  logic [3:0][20:0] role_escape_n;
  logic [30:0]      zero_square_n;
  logic [1:0][17:0] margin_n;
  logic [1:0][2:0]  even_bucket_n;
  logic [1:0][2:0]  odd_bucket_n;
  logic [7:0]       center_small_n;

  // Carry the magnitude to F3 and F5. The kit flop has only an inverted output, so each
  // register of a delay line holds the complement of the one before it, which saves an
  // inverter between flops. A line is indexed by the stage it feeds: magnitude_line[k]
  // holds the complement for odd k.
  always_ff @(posedge clk) begin
    magnitude_line[2] <= magnitude;
    for (int stage = 3; stage < 6; stage++)
      magnitude_line[stage] <= ~magnitude_line[stage - 1];
  end

  // F1: t, the magnitude times the reciprocal over 2**16. The magnitude is at most
  // 2**15, so the product fits 32 bits.
  always_ff @(posedge clk)
    quotient <= 16'(32'(magnitude * recip) >> 16);

  // F2: reconstruct the centre multiple max(2, t). The register holds the complement,
  // which the F3 adder takes without inverters.
  assign center_floor = quotient[15:1] == 15'd0;
  assign center = center_floor ? 16'd2 : quotient;

  // Multiply the quotient itself and substitute the floor after, so that the floor test
  // runs beside the multiplier instead of in front of it
  assign quotient_product = quotient * step;

  always_ff @(posedge clk)
    scaled_n <= ~(center_floor ? {15'd0, step, 1'b0} : quotient_product);

  // F2: the four candidate multiples are t' - 1 to t' + 2 for the centre t'. Role r is
  // the multiple that is r modulo 4: Q0 ke, Q1 ko, Q0 ko and Q1 ke for roles 0 to 3.
  // The level of a multiple m is (m + 1) >> 1, so role r lies lag 0, 1 or 2 below the
  // top level (t' + 3) >> 1. A level of 5 or more takes an escape code of the log of
  // its excess over 4. With x the top level's excess and g its log, a role takes log g
  // unless x less its leading one is below the role's lag, and then log g - 1.
  always_comb
    for (int role = 0; role < 4; role++) begin
      role_shift[role] = 2'(role) - center[1:0] + 2'd1;
      role_lag[role] = 2'((3'(center[0]) + 3'd3) >> 1) - 2'((3'(center[0]) + 3'(role_shift[role])) >> 1);
      role_escaped[role] = center[15:4] != 12'd0 || 5'(center[3:0]) + 5'(role_shift[role]) >= 5'd10;
    end

  assign top_excess = 16'((17'(center) + 17'd3) >> 1) - 16'd4;

  // Find the log of the top level's excess, and what is left below its leading one
  always_comb begin
    top_log = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++)
      if (top_excess[bit_index])
        top_log = 4'(bit_index);
  end

  assign below_leading = top_excess & ~(16'(1) << top_log);

  always_comb
    for (int role = 0; role < 4; role++)
      role_top[role] = role_lag[role] == 2'd0
                    || (role_lag[role] == 2'd1 && below_leading != 16'd0)
                    || (role_lag[role] == 2'd2 && below_leading[15:1] != 15'd0);

  // Register the level features. The centre is saturated to 8 bits: bit 7 flags a
  // centre of 128 or more, and bits 1:0 are always the centre's own.
  always_ff @(posedge clk) begin
    escape_log_line[3] <= top_log;
    center_line[3] <= center[15:7] == 9'd0 ? {1'b0, center[6:0]} : {1'b1, 5'd0, center[1:0]};
    for (int role = 0; role < 4; role++) begin
      escaped_line[3][role] <= role_escaped[role];
      top_line[3][role] <= role_top[role];
    end
    escape_log_line[4] <= ~escape_log_line[3];
    for (int stage = 4; stage < 6; stage++) begin
      escaped_line[stage] <= ~escaped_line[stage - 1];
      top_line[stage] <= ~top_line[stage - 1];
    end
    for (int stage = 4; stage < 7; stage++)
      center_line[stage] <= ~center_line[stage - 1];
  end

  assign center_at_6 = ~center_line[6];

  // F3: offset c of the magnitude from the centre reconstruction and its magnitude,
  // formed both ways round beside each other. An offset of 2**17 or more saturates all
  // four distortions.
  assign scaled = ~scaled_n;
  assign magnitude_at_3 = ~magnitude_line[3];
  assign offset = 30'(magnitude_at_3) - 30'(scaled);
  assign offset_negated = 30'(scaled) - 30'(magnitude_at_3);
  assign offset_abs = offset[29] ? offset_negated : offset;

  // A cycle without a coefficient passes the step on instead, so that the step product
  // squares the step, which is static while a block runs.
  always_ff @(posedge clk) begin
    factor <= offset_valid ? offset_abs[16:0] : 17'(step);
    factor_step <= !offset_valid;
    negative_line[4] <= offset_valid && offset[29];
    in_range_line[4] <= offset_abs[29:17] == 13'd0;
    negative_line[5] <= !negative_line[4];
    in_range_line[5] <= !in_range_line[4];
    in_range_line[6] <= !in_range_line[5];
  end

  // F4: square the offset and multiply it by the step
  squarer #(.WIDTH(17), .SQUARE_WIDTH(34)) u_offset_square (
    .value (factor),
    .square(square_sum)
  );

  always_ff @(posedge clk) begin
    square_n <= ~square_sum;
    step_product_n <= ~(step * factor);
    square_pending <= factor_step;
  end

  assign square = ~square_n;
  assign step_product = ~step_product_n;

  // Keep the step square from a cycle without a coefficient
  clock_gate u_step_square_gate (
    .clk        (clk),
    .enable     (square_pending),
    .test_enable(test_enable),
    .gated_clk  (step_square_clk)
  );

  always_ff @(posedge step_square_clk)
    step_square <= step_product[23:0];

  // F5: distortion of the multiples t' - 1 to t' + 2 for the offset c and the step S:
  // c^2 + 2Sc + S^2 and c^2 - 2Sc + S^2 for one step either side (swapped for a negative
  // c), c^2 at the centre, and c^2 - 4Sc + 4S^2 two steps above. A sum stays below
  // 2**35 and saturates at 2**32 - 1 in F6.
  assign above_sum = square + 35'(step_square) + {5'd0, step_product, 1'b0};
  assign below_sum = square + 35'(step_square) - {5'd0, step_product, 1'b0};
  assign twice_sum = square + {9'd0, step_square, 2'd0}
                   + ({4'd0, step_product, 2'd0} ^ {35{negative_line[5]}}) + 35'(negative_line[5]);

  always_comb begin
    shift_distortion[0] = square[31:0];
    shift_distortion[1] = above_sum[31:0];
    shift_distortion[2] = below_sum[31:0];
    shift_distortion[3] = twice_sum[31:0];
    shift_over[0] = square[33:32] != 2'd0;
    shift_over[1] = above_sum[34:32] != 3'd0;
    shift_over[2] = below_sum[34:32] != 3'd0;
    shift_over[3] = twice_sum[34:32] != 3'd0;
  end

  // F5: square the magnitude for level 0
  assign magnitude_at_5 = ~magnitude_line[5];

  squarer #(.WIDTH(16), .SQUARE_WIDTH(31)) u_zero_square (
    .value (magnitude_at_5),
    .square(zero_square_sum)
  );

  // F4 and F5: escape weight, E(2g + 1) for the top log g or E(2g - 1) just below it
  always_ff @(posedge clk)
    escape_upper_at_5 <= escape * {~escape_log_line[4], 1'b1};

  assign escape_upper = escape_upper_at_5;
  assign escape_lower = escape_upper - {4'd0, escape, 1'b0};

  always_comb
    for (int role = 0; role < 4; role++)
      if (!escaped_line[5][role])
        escape_next[role] = '0;
      else if (top_line[5][role])
        escape_next[role] = escape_upper;
      else
        escape_next[role] = escape_lower;

  // Register F6, the distortions as complements, which the routing selects take as
  // they are
  always_ff @(posedge clk) begin
    shift_distortion_n <= ~shift_distortion;
    shift_over_at_6 <= shift_over;
    escape_at_6 <= escape_next;
    zero_at_6 <= zero_square_sum;
  end

  // F5: route each multiple to its role. The multiple one step below the centre is the
  // sum with +2Sc for a positive offset and with -2Sc otherwise.
  assign center_at_5 = center_line[5];
  assign negative_at_5 = !negative_line[5];

  always_comb
    for (int role = 0; role < 4; role++) begin
      route_shift[role] = 2'(role) - center_at_5[1:0] + 2'd1;
      route_next[role] = '0;
      case (route_shift[role])
        2'd0:    route_next[role][negative_at_5 ? 2 : 1] = 1'b1;
        2'd1:    route_next[role][0] = 1'b1;
        2'd2:    route_next[role][negative_at_5 ? 1 : 2] = 1'b1;
        default: route_next[role][3] = 1'b1;
      endcase
    end

  // F5: rate buckets, 2, 4 or 5 for an even level and 1, 3 or 5 for an odd one
  always_comb
    for (int role = 0; role < 4; role++) begin
      bucket_level[role] = 7'((8'(center_at_5[6:0]) + 8'(route_shift[role])) >> 1);
      if (role == 0 || role == 3) begin
        bucket_next[role][0] = !center_at_5[7] && bucket_level[role] == 7'd2;
        bucket_next[role][1] = !center_at_5[7] && bucket_level[role] == 7'd4;
      end else begin
        bucket_next[role][0] = !center_at_5[7] && bucket_level[role] == 7'd1;
        bucket_next[role][1] = !center_at_5[7] && bucket_level[role] == 7'd3;
      end
      bucket_next[role][2] = center_at_5[7] || bucket_level[role] >= 7'd5;
    end

  always_ff @(posedge clk) begin
    route <= route_next;
    bucket_hot <= bucket_next;
  end

  // F6: select each role's multiple and saturate it
  always_comb
    for (int role = 0; role < 4; role++) begin
      distortion_next[role] = '0;
      for (int shift = 0; shift < 4; shift++)
        distortion_next[role] = distortion_next[role] | (~shift_distortion_n[shift] & {32{route[role][shift] && in_range_line[6]}});
      distortion_next[role] = distortion_next[role] | {32{!in_range_line[6] || |(route[role] & shift_over_at_6)}};
    end

  // F6: margin of ke over level 0 before the table rates, for Q0 (role 0) and Q1 (role 3).
  // Only its sign matters beyond 2**16, where the table rates cannot reverse it.
  always_comb
    for (int q = 0; q < 2; q++) begin
      margin_full[q] = 34'(distortion_next[3 * q]) + 34'(escape_at_6[3 * q]) - 34'(zero_at_6);
      if (!margin_full[q][33] && margin_full[q][32:16] != 17'd0)
        margin_next[q] = 18'sd65536;
      else if (margin_full[q][33] && margin_full[q][32:16] != '1)
        margin_next[q] = -18'sd65536;
      else
        margin_next[q] = margin_full[q][17:0];
    end

  // Register the results for F7, as complements so that they leave without inverters
  always_ff @(posedge clk) begin
    role_distortion_n <= ~distortion_next;
    role_escape_n <= ~escape_at_6;
    zero_square_n <= ~zero_at_6;
    margin_n <= ~margin_next;
    even_bucket_n[0] <= ~bucket_hot[0];
    even_bucket_n[1] <= ~bucket_hot[3];
    odd_bucket_n[0] <= ~bucket_hot[2];
    odd_bucket_n[1] <= ~bucket_hot[1];
    center_small_n <= ~center_at_6;
  end

  assign role_distortion = ~role_distortion_n;
  assign role_escape = ~role_escape_n;
  assign zero_distortion = ~zero_square_n;
  assign margin = ~margin_n;
  assign even_bucket_hot = ~even_bucket_n;
  assign odd_bucket_hot = ~odd_bucket_n;
  assign center_small = ~center_small_n;

endmodule
