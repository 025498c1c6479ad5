// Quantization candidates

module quant_candidates (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [15:0]      magnitude,
  input  logic             scaled_valid,
  input  logic [11:0]      step,
  input  logic [16:0]      recip,
  input  logic [15:0]      escape,
  output logic [1:0][31:0] even_distortion,
  output logic [1:0][31:0] odd_distortion,
  output logic [1:0][20:0] even_escape,
  output logic [1:0][20:0] odd_escape,
  output logic [30:0]      zero_distortion,
  output logic [1:0][17:0] margin,
  output logic [1:0][5:0]  even_capped,
  output logic [1:0][5:0]  odd_capped,
  output logic [1:0][4:0]  even_index,
  output logic [1:0][4:0]  odd_index,
  output logic [1:0]       odd_is_one
);

  logic [15:0] magnitude_delay [1:4];
  logic [24:0] product_high;
  logic [23:0] product_low;
  logic [32:0] product;
  logic [15:0] quotient;
  logic [15:0] center [2:3];
  logic [19:0] scaled_high;
  logic [19:0] scaled_low;
  logic [29:0] offset;
  logic [29:0] offset_ones;
  logic [16:0] factor;
  logic        offset_valid;
  logic        offset_negative [4:5];
  logic        offset_in_range [4:5];
  logic        square_pending;
  logic        step_square_clk;
  logic [23:0] step_square;
  logic [34:0] offset_square_sum;
  logic [34:0] offset_square;
  logic [28:0] offset_product;
  logic [32:0] zero_square_sum;
  logic [30:0] zero_square;
  logic [1:0]  shift_next [4];
  logic [15:0] level [4];
  logic [15:0] excess [4];
  logic [15:0] top_excess;
  logic [3:0]  top_log;
  logic [1:0]  role_shift [4:5][4];
  logic [3:0]  escape_log;
  logic [3:0]  role_escaped;
  logic [3:0]  role_top;
  logic [5:0]  role_capped [4:5][4];
  logic [4:0]  role_index [4:5][4];
  logic [1:0]  odd_level_one [4:5];
  logic [19:0] escape_scaled;
  logic [20:0] escape_upper;
  logic [20:0] escape_lower;
  logic [20:0] role_escape [4];
  logic [20:0] role_escape_held [4];
  logic [35:0] role_term [4];
  logic [3:0]  role_subtract;
  logic [25:0] role_step_term [4];
  logic [35:0] role_total [4];
  logic [31:0] role_distortion [4];
  logic [37:0] margin_full [2];
  logic [17:0] margin_next [2];

  // Carry the magnitude along the multiplier stages
  always_ff @(posedge clk) begin
    magnitude_delay[1] <= magnitude;
    magnitude_delay[2] <= magnitude_delay[1];
    magnitude_delay[3] <= magnitude_delay[2];
    magnitude_delay[4] <= magnitude_delay[3];
  end

  // Multiply by the reciprocal in two halves
  always_ff @(posedge clk) begin
    product_high <= magnitude * recip[16:8];
    product_low <= magnitude * recip[7:0];
  end

  // Form t and the centre multiple max(2, t)
  assign product = {product_high, 8'd0} + 33'(product_low);
  assign quotient = product[31:16];

  always_ff @(posedge clk)
    if (quotient[15:1] == 15'd0)
      center[2] <= 16'd2;
    else
      center[2] <= quotient;

  // Reconstruct the centre multiple in two halves
  always_ff @(posedge clk) begin
    scaled_high <= center[2][15:8] * step;
    scaled_low <= center[2][7:0] * step;
    center[3] <= center[2];
  end

  // Offset of the magnitude from the centre reconstruction
  assign offset = 30'(magnitude_delay[3]) - {2'd0, scaled_high, 8'd0} - 30'(scaled_low);
  assign offset_ones = offset ^ {30{offset[29]}};

  // A cycle without a coefficient passes the step on instead, so that the offset product
  // squares the step, which is static while a block runs
  always_ff @(posedge clk) begin
    factor <= scaled_valid ? offset_ones[16:0] : 17'(step);
    offset_valid <= scaled_valid;
    offset_negative[4] <= offset[29];
    offset_in_range[4] <= offset_ones[29:17] == 13'd0;
    offset_negative[5] <= offset_negative[4];
    offset_in_range[5] <= offset_in_range[4];
  end

  // Levels of the four multiples around the centre, one role each
  always_comb
    for (int role = 0; role < 4; role++) begin
      shift_next[role] = 2'(role) - center[3][1:0] + 2'd1;
      level[role] = 16'((17'(center[3]) + 17'(shift_next[role])) >> 1);
      excess[role] = level[role] - 16'd4;
    end

  assign top_excess = 16'((17'(center[3]) + 17'd3) >> 1) - 16'd4;

  always_comb begin
    top_log = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++)
      if (top_excess[bit_index])
        top_log = 4'(bit_index);
  end

  always_ff @(posedge clk) begin
    escape_log <= top_log;
    odd_level_one[4][0] <= level[2] == 16'd1;
    odd_level_one[4][1] <= level[1] == 16'd1;
    odd_level_one[5] <= odd_level_one[4];
    for (int role = 0; role < 4; role++) begin
      role_shift[4][role] <= shift_next[role];
      role_escaped[role] <= level[role] >= 16'd5;
      role_top[role] <= excess[role][top_log];
      role_capped[4][role] <= level[role] >= 16'd63 ? 6'd63 : level[role][5:0];
      role_index[4][role] <= level[role] >= 16'd5 ? 5'b10000 : 5'(5'b00001 << (level[role] - 16'd1));
      role_shift[5][role] <= role_shift[4][role];
      role_capped[5][role] <= role_capped[4][role];
      role_index[5][role] <= role_index[4][role];
    end
  end

  // Escape weight, E(2g + 1) for the top log g or E(2g - 1) just below it
  assign escape_scaled = escape * escape_log;
  assign escape_upper = {escape_scaled, 1'b0} + 21'(escape);
  assign escape_lower = {escape_scaled, 1'b0} - 21'(escape);

  always_comb
    for (int role = 0; role < 4; role++)
      if (!role_escaped[role])
        role_escape[role] = '0;
      else if (role_top[role])
        role_escape[role] = escape_upper;
      else
        role_escape[role] = escape_lower;

  always_ff @(posedge clk)
    for (int role = 0; role < 4; role++)
      role_escape_held[role] <= role_escape[role];

  // Square and scale the offset, with the one's complement corrected
  squarer #(.WIDTH(17)) u_offset_square (
    .value (factor),
    .addend(offset_negative[4] ? {17'd0, factor, 1'b1} : 35'd0),
    .square(offset_square_sum)
  );

  squarer #(.WIDTH(16)) u_zero_square (
    .value (magnitude_delay[4]),
    .addend('0),
    .square(zero_square_sum)
  );

  always_ff @(posedge clk) begin
    offset_square <= offset_square_sum;
    offset_product <= step * factor + (offset_valid && offset_negative[4] ? 29'(step) : 29'd0);
    zero_square <= zero_square_sum[30:0];
    square_pending <= !offset_valid;
  end

  clock_gate u_step_square_gate (
    .clk        (clk),
    .enable     (square_pending),
    .test_enable(test_enable),
    .gated_clk  (step_square_clk)
  );

  always_ff @(posedge step_square_clk)
    step_square <= offset_product[23:0];

  // Distortion of each role from the offset square, offset product and step square
  always_comb
    for (int role = 0; role < 4; role++) begin
      role_subtract[role] = role_shift[5][role] == 2'd0 ? offset_negative[5] : !offset_negative[5];
      case (role_shift[5][role])
        2'd0: role_term[role] = {6'd0, offset_product, 1'b0};
        2'd1: role_term[role] = 36'd0;
        2'd2: role_term[role] = {6'd0, offset_product, 1'b0};
        default: role_term[role] = {5'd0, offset_product, 2'b0};
      endcase
      case (role_shift[5][role])
        2'd0: role_step_term[role] = 26'(step_square);
        2'd1: role_step_term[role] = 26'd0;
        2'd2: role_step_term[role] = 26'(step_square);
        default: role_step_term[role] = {step_square, 2'd0};
      endcase
      role_total[role] = 36'(offset_square) + 36'(role_step_term[role]) + (role_term[role] ^ {36{role_subtract[role]}}) + 36'(role_subtract[role]);
      if (!offset_in_range[5] || role_total[role][35:32] != 4'd0)
        role_distortion[role] = '1;
      else
        role_distortion[role] = role_total[role][31:0];
    end

  // Margin of ke over level 0 before the table rates, for Q0 (role 0) and Q1 (role 3),
  // summed beside the distortion to keep the stage short. A saturated distortion lies far
  // above the clamp, so the unsaturated sum serves.
  always_comb
    for (int q = 0; q < 2; q++) begin
      margin_full[q] = 38'(offset_square)
                     + 38'(role_step_term[3 * q])
                     + ({2'd0, role_term[3 * q]} ^ {38{role_subtract[3 * q]}})
                     + 38'(role_subtract[3 * q])
                     + 38'(role_escape_held[3 * q])
                     - 38'(zero_square);
      if (!offset_in_range[5] || (!margin_full[q][37] && margin_full[q][36:16] != 21'd0))
        margin_next[q] = 18'sd65536;
      else if (margin_full[q][37] && margin_full[q][36:16] != '1)
        margin_next[q] = -18'sd65536;
      else
        margin_next[q] = margin_full[q][17:0];
    end

  // Sort the roles by quantizer and parity
  always_ff @(posedge clk) begin
    even_distortion[0] <= role_distortion[0];
    odd_distortion[0] <= role_distortion[2];
    even_distortion[1] <= role_distortion[3];
    odd_distortion[1] <= role_distortion[1];
    even_escape[0] <= role_escape_held[0];
    odd_escape[0] <= role_escape_held[2];
    even_escape[1] <= role_escape_held[3];
    odd_escape[1] <= role_escape_held[1];
    even_capped[0] <= role_capped[5][0];
    odd_capped[0] <= role_capped[5][2];
    even_capped[1] <= role_capped[5][3];
    odd_capped[1] <= role_capped[5][1];
    even_index[0] <= role_index[5][0];
    odd_index[0] <= role_index[5][2];
    even_index[1] <= role_index[5][3];
    odd_index[1] <= role_index[5][1];
    odd_is_one <= odd_level_one[5];
    zero_distortion <= zero_square;
    margin[0] <= margin_next[0];
    margin[1] <= margin_next[1];
  end

endmodule
