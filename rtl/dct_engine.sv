// Constant coefficient dot product

module dct_engine #(
  parameter int KIND = 1,
  parameter int OPERAND_WIDTH = 12,
  parameter int SHIFT = 5,
  parameter bit LOW_HALF_FIRST = 1'b1
) (
  input  logic                       clk,
  input  logic [1:0]                 phase,
  input  logic [8*OPERAND_WIDTH-1:0] operands,
  output logic [15:0]                result
);

  // Phase p gives output k = 4p + KIND. Kinds 1 and 3 take the eight odd differences O,
  // kind 2 the four EO values and kind 0 the sums and differences EE0 +- EE3, EE1 +- EE2.
  localparam int ACC_WIDTH = SHIFT + 16;
  localparam int SLOTS = KIND == 0 ? 2 : KIND == 2 ? 4 : 8;
  localparam int TERMS = KIND == 0 ? 7 : KIND == 2 ? 13 : 25;
  localparam int W = OPERAND_WIDTH;

  // H.266 matrix entry M[k][n]
  function automatic int angle_value(int angle);
    case (angle)
      1:       return 90;
      2:       return 89;
      3:       return 87;
      4:       return 83;
      5:       return 80;
      6:       return 75;
      7:       return 70;
      8:       return 64;
      9:       return 57;
      10:      return 50;
      11:      return 43;
      12:      return 36;
      13:      return 25;
      14:      return 18;
      15:      return 9;
      default: return 0;
    endcase
  endfunction

  function automatic int dct_coefficient(int k, int n);
    int angle;
    if (k == 0)
      return 64;
    angle = ((2 * n + 1) * k) % 64;
    if (angle > 32)
      angle = 64 - angle;
    if (angle > 16)
      return -angle_value(32 - angle);
    return angle_value(angle);
  endfunction

  // Give every slot a fixed magnitude. In kind 0 slot 0 multiplies by 64 or 83 and slot 1
  // by 64 or 36, so their digits depend on the phase.
  function automatic int magnitude(int slot);
    if (KIND == 2)
      case (slot)
        0:       return 89;
        1:       return 75;
        2:       return 50;
        default: return 18;
      endcase
    case (slot)
      0:       return 90;
      1:       return 87;
      2:       return 80;
      3:       return 70;
      4:       return 57;
      5:       return 43;
      6:       return 25;
      default: return 9;
    endcase
  endfunction

  // Find the operand lane of a slot, plus 8 when the operand enters negated
  function automatic int operand_code(int slot, int step);
    int k;
    int value;
    int lane;
    int sign;
    k = 4 * step + KIND;
    if (KIND == 0) begin
      sign = LOW_HALF_FIRST ? 1 : -1;
      case (step * 2 + slot)
        0:       return 0;
        1:       return 1;
        2:       return sign < 0 ? 10 : 2;
        3:       return sign < 0 ? 11 : 3;
        4:       return 0;
        5:       return 9;
        6:       return sign < 0 ? 3 : 11;
        default: return sign < 0 ? 10 : 2;
      endcase
    end
    for (int n = 0; n < 8; n++) begin
      value = dct_coefficient(k, n);
      if (KIND == 2 && n < 4 && (value == magnitude(slot) || value == -magnitude(slot))) begin
        lane = LOW_HALF_FIRST ? n : 3 - n;
        return value < 0 ? lane + 8 : lane;
      end
      if (KIND != 2 && (value == magnitude(slot) || value == -magnitude(slot))) begin
        // Read -O[3-a] from lane 4 + a in the low-half-last order
        if (LOW_HALF_FIRST) begin
          lane = n;
          sign = 1;
        end else if (n >= 4) begin
          lane = n - 4;
          sign = 1;
        end else begin
          lane = 7 - n;
          sign = -1;
        end
        return value * sign < 0 ? lane + 8 : lane;
      end
    end
    return 0;
  endfunction

  // Code each canonical signed digit as its shift, plus 8 when negative, plus 16 when it
  // applies to odd phases only and 32 when to even phases only
  function automatic int digit_count(int slot);
    if (KIND == 0)
      return slot == 0 ? 4 : 3;
    case (magnitude(slot))
      90, 87, 43, 89, 75: return 4;
      70, 57, 25, 50:     return 3;
      default:            return 2;
    endcase
  endfunction

  function automatic int digit_code(int slot, int digit);
    if (KIND == 0)
      case (slot * 4 + digit)
        0:       return 6;
        1:       return 16 + 4;
        2:       return 16 + 1;
        3:       return 16 + 0;
        4:       return 32 + 6;
        5:       return 16 + 5;
        default: return 16 + 2;
      endcase
    case (magnitude(slot) * 4 + digit)
      90*4+0, 87*4+0, 80*4+0, 70*4+0, 57*4+0, 89*4+0, 75*4+0: return 6;
      43*4+0, 50*4+0:                                           return 5;
      90*4+1, 87*4+1, 80*4+1, 25*4+0, 89*4+1, 50*4+1, 18*4+0:  return 4;
      90*4+2, 87*4+2, 70*4+1, 43*4+1, 25*4+1, 9*4+0, 89*4+2, 75*4+1: return 3;
      57*4+1:                                                   return 8 + 3;
      90*4+3, 43*4+2, 75*4+2, 50*4+2, 18*4+1:                  return 1;
      70*4+2:                                                   return 8 + 1;
      87*4+3:                                                   return 8 + 0;
      default:                                                  return 0;
    endcase
  endfunction

  // Flatten the digits of all slots into terms
  function automatic int term_slot(int term);
    int index;
    index = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int digit = 0; digit < digit_count(slot); digit++) begin
        if (index == term)
          return slot;
        index++;
      end
    return 0;
  endfunction

  function automatic int term_digit(int term);
    int index;
    index = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int digit = 0; digit < digit_count(slot); digit++) begin
        if (index == term)
          return digit_code(slot, digit);
        index++;
      end
    return 0;
  endfunction

  function automatic bit term_active(int term, int step);
    int code;
    code = term_digit(term);
    if (code >= 32)
      return step % 2 == 0;
    if (code >= 16)
      return step % 2 == 1;
    return 1'b1;
  endfunction

  // Add the rounding, the 1 of every complement and the offset that lets each term enter
  // with its sign bit inverted and no sign extension
  function automatic logic [ACC_WIDTH-1:0] phase_constant(int step);
    longint total;
    int code;
    int shift;
    total = longint'(1) << (SHIFT - 1);
    for (int term = 0; term < TERMS; term++)
      if (term_active(term, step)) begin
        code = term_digit(term);
        shift = code % 8;
        if (operand_code(term_slot(term), step) >= 8)
          total += ((code % 16) >= 8 ? -1 : 1) * (longint'(1) << shift);
        if ((code % 16) >= 8)
          total += longint'(1) << shift;
        total -= longint'(1) << (shift + W - 1);
      end
    return ACC_WIDTH'(total);
  endfunction

  // Count the terms left after each full-adder level
  function automatic int count_after(int levels);
    int count;
    count = TERMS + 1;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    while (count_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic [W-1:0]         lane [8];
  logic [W-1:0]         slot_value [SLOTS];
  logic [ACC_WIDTH-1:0] field [TERMS+1];
  logic [ACC_WIDTH-1:0] constant [4];
  logic [ACC_WIDTH-1:0] tree_sum;
  logic [ACC_WIDTH-1:0] tree_carry;
  logic [ACC_WIDTH-1:0] stage_sum;
  logic [ACC_WIDTH-1:0] stage_carry;

  // Unpack the operand lanes
  always_comb
    for (int index = 0; index < 8; index++)
      lane[index] = operands[W*index +: W];

  // Select each slot's operand for the phase, complemented where it enters negated
  for (genvar slot = 0; slot < SLOTS; slot++) begin : operand_slot
    logic [W-1:0] candidate [4];

    for (genvar p = 0; p < 4; p++) begin : coefficient
      localparam int CODE = operand_code(slot, p);
      assign candidate[p] = lane[CODE%8] ^ {W{CODE >= 8}};
    end

    assign slot_value[slot] = candidate[phase];
  end

  // Place each digit's shifted copy with its sign bit inverted
  for (genvar term = 0; term < TERMS; term++) begin : digit_term
    localparam int SLOT = term_slot(term);
    localparam int CODE = term_digit(term);
    localparam logic [3:0] ACTIVE = {term_active(term, 3), term_active(term, 2), term_active(term, 1),
                                     term_active(term, 0)};
    logic [W-1:0] value;

    assign value = slot_value[SLOT] ^ {W{(CODE % 16) >= 8}};
    assign field[term] = ACTIVE[phase] ? ACC_WIDTH'({~value[W-1], value[W-2:0]}) << (CODE % 8) : '0;
  end

  // Add the constant of the phase as one more term
  for (genvar p = 0; p < 4; p++) begin : phase_term
    assign constant[p] = phase_constant(p);
  end

  assign field[TERMS] = constant[phase];

  // Reduce the terms in carry-save form. The tree stays in this module, so that synthesis
  // sees the constant zeros around every field.
  for (genvar level = 0; level <= LEVELS; level++) begin : reduction
    localparam int COUNT = count_after(level);

    logic [ACC_WIDTH-1:0] stage [COUNT];

    if (level == 0) begin : input_terms
      assign stage = field;
    end else begin : reduced_terms
      localparam int PREVIOUS_GROUPS = count_after(level - 1) / 3;

      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : full_adder_row
        logic [ACC_WIDTH-1:0] a;
        logic [ACC_WIDTH-1:0] b;
        logic [ACC_WIDTH-1:0] c;

        assign a = reduction[level-1].stage[3*group];
        assign b = reduction[level-1].stage[3*group+1];
        assign c = reduction[level-1].stage[3*group+2];
        assign stage[2*group] = a ^ b ^ c;
        assign stage[2*group+1] = {(a[ACC_WIDTH-2:0] & b[ACC_WIDTH-2:0]) | (a[ACC_WIDTH-2:0] & c[ACC_WIDTH-2:0])
                                   | (b[ACC_WIDTH-2:0] & c[ACC_WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 2 * PREVIOUS_GROUPS; rest < COUNT; rest++) begin : pass_term
        assign stage[rest] = reduction[level-1].stage[rest + PREVIOUS_GROUPS];
      end
    end
  end

  assign tree_sum = reduction[LEVELS].stage[0];
  assign tree_carry = reduction[LEVELS].stage[1];

  // Resolve the carries in the next cycle
  always_ff @(posedge clk) begin
    stage_sum <= tree_sum;
    stage_carry <= tree_carry;
  end

  assign result = 16'((stage_sum + stage_carry) >> SHIFT);

endmodule
