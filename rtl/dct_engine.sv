// Constant coefficient dot product

module dct_engine #(
  parameter int SLOTS = 8,
  parameter int OPERAND_WIDTH = 12,
  parameter int SHIFT = 5,
  parameter logic [8*SLOTS-1:0] MAGNITUDE = '0,
  parameter logic [SLOTS-1:0] NEGATIVE = '0,
  parameter logic [4*SLOTS-1:0] COMPLEMENTED = '0
) (
  input  logic                           clk,
  input  logic [1:0]                     phase,
  input  logic [SLOTS*OPERAND_WIDTH-1:0] operands,
  output logic [15:0]                    result
);

  // Slot s adds MAGNITUDE[s] times its operand, negated when NEGATIVE[s] is set. An operand
  // that arrives complemented in phase p (COMPLEMENTED[SLOTS p + s]) is one below the
  // negated value, and the phase constant makes up for it.
  localparam int ACC_WIDTH = SHIFT + 16;
  localparam int W = OPERAND_WIDTH;

  function automatic int slot_magnitude(int slot);
    return int'(MAGNITUDE[8*slot +: 8]);
  endfunction

  // Write each magnitude in non-adjacent form, a digit of +-1 at every second bit at most
  function automatic int digit_count(int slot);
    int value;
    int count;
    value = slot_magnitude(slot);
    count = 0;
    while (value != 0) begin
      if (value % 2 != 0) begin
        count++;
        value = value % 4 == 1 ? value - 1 : value + 1;
      end
      value = value / 2;
    end
    return count;
  endfunction

  // Give the shift of a digit, plus 8 when the digit is negative
  function automatic int digit_code(int slot, int digit);
    int value;
    int shift;
    int index;
    value = slot_magnitude(slot);
    shift = 0;
    index = 0;
    while (value != 0) begin
      if (value % 2 != 0) begin
        if (index == digit)
          return value % 4 == 1 ? shift : shift + 8;
        index++;
        value = value % 4 == 1 ? value - 1 : value + 1;
      end
      value = value / 2;
      shift++;
    end
    return 0;
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      count += digit_count(slot);
    return count;
  endfunction

  localparam int TERMS = term_count();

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

  function automatic int term_code(int term);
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

  // A term subtracts when its digit and its slot have opposite signs
  function automatic bit term_subtracts(int term);
    return (term_code(term) >= 8) != NEGATIVE[term_slot(term)];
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

  // Add the rounding, the 1 of every complemented term, the offset that lets each term enter
  // with its sign bit inverted and no sign extension, and the correction of complemented operands
  function automatic logic [ACC_WIDTH-1:0] phase_constant(int step);
    longint total;
    int shift;
    int slot;
    total = longint'(1) << (SHIFT - 1);
    if (LEVELS % 2 == 1)
      total -= 1;
    for (int term = 0; term < TERMS; term++) begin
      shift = term_code(term) % 8;
      if (term_subtracts(term))
        total += longint'(1) << shift;
      total -= longint'(1) << (shift + W - 1);
    end
    for (slot = 0; slot < SLOTS; slot++)
      if (COMPLEMENTED[SLOTS*step + slot])
        total += (NEGATIVE[slot] ? -1 : 1) * longint'(slot_magnitude(slot));
    return ACC_WIDTH'(total);
  endfunction

  logic [ACC_WIDTH-1:0] field [TERMS+1];
  logic [ACC_WIDTH-1:0] constant [4];

  // Place each digit's shifted copy with its sign bit inverted
  for (genvar term = 0; term < TERMS; term++) begin : digit_term
    localparam int SLOT = term_slot(term);
    localparam int SHIFT_BY = term_code(term) % 8;
    localparam bit SUBTRACT = term_subtracts(term);

    logic [W-1:0] value;

    assign value = operands[W*SLOT +: W] ^ {W{SUBTRACT}};
    assign field[term] = ACC_WIDTH'({~value[W-1], value[W-2:0]}) << SHIFT_BY;
  end

  // Add the constant of the phase as one more term
  for (genvar p = 0; p < 4; p++) begin : phase_term
    assign constant[p] = phase_constant(p);
  end

  assign field[TERMS] = constant[phase];

  // Reduce the terms in carry-save form. The tree stays in this module, so that synthesis
  // sees the constant zeros around every field. Each level inverts its outputs, which the
  // kit's full adder gives without an inverter, and then runs on inverted rows. Rows that
  // skip a level are inverted to match.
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
        assign stage[2*group] = ~(a ^ b ^ c);
        assign stage[2*group+1] = {~((a[ACC_WIDTH-2:0] & b[ACC_WIDTH-2:0]) | (a[ACC_WIDTH-2:0] & c[ACC_WIDTH-2:0])
                                     | (b[ACC_WIDTH-2:0] & c[ACC_WIDTH-2:0])), 1'(level % 2)};
      end

      for (genvar rest = 2 * PREVIOUS_GROUPS; rest < COUNT; rest++) begin : pass_term
        assign stage[rest] = ~reduction[level-1].stage[rest + PREVIOUS_GROUPS];
      end
    end
  end

  // Resolve the carries. After an odd number of levels the rows are inverted, and the
  // complement of their sum is the true sum, as the phase constant is one lower for it.
  // Registers named _n hold the complement, because the kit flop has only an inverted output.
  localparam logic [15:0] FINAL_INVERT = {16{LEVELS % 2 == 1}};

  logic [SHIFT:0] low_sum;
  logic [15:0]    high_first_n;
  logic [15:0]    high_second_n;
  logic           low_carry_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]    high_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the rows above the shift and the carry out of the bits below it, then add them
  // in the next cycle
  assign low_sum = {1'b0, reduction[LEVELS].stage[0][SHIFT-1:0]} + {1'b0, reduction[LEVELS].stage[1][SHIFT-1:0]};

  always_ff @(posedge clk) begin
    high_first_n <= ~reduction[LEVELS].stage[0][SHIFT +: 16];
    high_second_n <= ~reduction[LEVELS].stage[1][SHIFT +: 16];
    low_carry_n <= ~low_sum[SHIFT];
  end

  assign high_sum = {~high_first_n, 1'b1} + {~high_second_n, ~low_carry_n};
  assign result = high_sum[16:1] ^ FINAL_INVERT;

endmodule
