// Partial butterfly DCT

module dct16_partial #(
  parameter int INPUT_WIDTH = 11,
  parameter int SHIFT = 5,
  parameter bit LOW_HALF_FIRST = 1'b1,
  parameter bit STALL = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     advance,
  input  logic                     kill,
  input  logic                     in_valid,
  input  logic [1:0]               in_pos,
  input  logic [4*INPUT_WIDTH-1:0] in_data,
  output logic [3:0]               out_valid,
  output logic [7:0]               out_phase,
  output logic [63:0]              out_data
);

  // Output k = 4p + t leaves on port t in phase p. Relative to position 0 of a vector,
  // port 1 gives phases 0 to 3 in cycles 5 to 8, port 3 in cycles 6 to 9, port 2 in
  // cycles 7 to 10 and port 0 in cycles 8 to 11.
  localparam int HALF_WIDTH = INPUT_WIDTH + 1;
  localparam int QUARTER_WIDTH = INPUT_WIDTH + 2;
  localparam int EIGHTH_WIDTH = INPUT_WIDTH + 3;
  localparam int DEPTH = 8;

  logic           core_clk;
  logic [DEPTH:1] valid_delay;
  logic [1:0]     pos_delay [1:DEPTH];

  logic signed [INPUT_WIDTH-1:0] current [4];
  logic signed [INPUT_WIDTH-1:0] held_first [4];
  logic signed [INPUT_WIDTH-1:0] held_second [4];

  logic                           quarter_phase;
  logic                           eighth_phase;
  logic                           first_load;
  logic                           second_load;
  logic                           quarter_load;
  logic                           eighth_load;
  logic                           first_clk;
  logic                           second_clk;
  logic                           quarter_clk;
  logic                           eighth_clk;
  logic signed [EIGHTH_WIDTH-1:0] adder_left [4];
  logic signed [EIGHTH_WIDTH-1:0] adder_right [4];
  logic signed [EIGHTH_WIDTH-1:0] sum [4];
  logic signed [EIGHTH_WIDTH-1:0] difference [4];

  logic signed [HALF_WIDTH-1:0]    even_first [4];
  logic signed [HALF_WIDTH-1:0]    even_second [4];
  logic signed [HALF_WIDTH-1:0]    odd_staged [4];
  logic signed [HALF_WIDTH-1:0]    odd_first [4];
  logic signed [HALF_WIDTH-1:0]    odd_second [4];
  logic signed [QUARTER_WIDTH-1:0] even_even [4];
  logic signed [QUARTER_WIDTH-1:0] even_odd [4];
  logic signed [EIGHTH_WIDTH-1:0]  even_eighth [4];

  logic [8*HALF_WIDTH-1:0]    odd_operands;
  logic [8*QUARTER_WIDTH-1:0] eo_operands;
  logic [8*EIGHTH_WIDTH-1:0]  ee_operands;
  logic [15:0]                result [4];
  logic [15:0]                delayed [4];

  // Stop every stage together while the consumer is not ready
  if (STALL) begin : stall_gate
    clock_gate u_advance_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(test_enable),
      .gated_clk  (core_clk)
    );
  end else begin : free_clock
    assign core_clk = clk;
  end

  // Track the position of every vector through the stages
  always_ff @(posedge core_clk)
    if (rst || kill)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[DEPTH-1:1], in_valid};

  always_ff @(posedge core_clk) begin
    pos_delay[1] <= in_pos;
    for (int stage = 2; stage <= DEPTH; stage++)
      pos_delay[stage] <= pos_delay[stage-1];
  end

  // Hold the first two positions for the butterfly
  always_comb
    for (int lane = 0; lane < 4; lane++)
      current[lane] = in_data[INPUT_WIDTH*lane +: INPUT_WIDTH];

  always_ff @(posedge core_clk) begin
    held_first <= current;
    held_second <= held_first;
  end

  // One adder bank pairs position 0 with 2 and 1 with 3 (element n with 15 - n), then forms
  // EE and EO in the next vector's position 0 and the EE sums and differences in its
  // position 1, when the bank is otherwise idle
  assign quarter_phase = valid_delay[4] && pos_delay[4] == 2'd0;
  assign eighth_phase = valid_delay[5] && pos_delay[5] == 2'd0;

  always_comb
    for (int lane = 0; lane < 4; lane++)
      if (eighth_phase) begin
        adder_left[lane] = EIGHTH_WIDTH'(even_even[lane%2]);
        adder_right[lane] = EIGHTH_WIDTH'(even_even[3-lane%2]);
      end else if (quarter_phase && LOW_HALF_FIRST) begin
        adder_left[lane] = EIGHTH_WIDTH'(even_first[lane]);
        adder_right[lane] = EIGHTH_WIDTH'(even_second[3-lane]);
      end else if (quarter_phase) begin
        adder_left[lane] = EIGHTH_WIDTH'(even_second[lane]);
        adder_right[lane] = EIGHTH_WIDTH'(even_first[lane]);
      end else begin
        adder_left[lane] = EIGHTH_WIDTH'(held_second[lane]);
        adder_right[lane] = EIGHTH_WIDTH'(current[3-lane]);
      end

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      sum[lane] = adder_left[lane] + adder_right[lane];
      difference[lane] = adder_left[lane] - adder_right[lane];
    end

  assign first_load = advance && in_valid && in_pos == 2'd2;
  assign second_load = advance && in_valid && in_pos == 2'd3;
  assign quarter_load = advance && quarter_phase;
  assign eighth_load = advance && eighth_phase;

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(test_enable),
    .gated_clk  (first_clk)
  );

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  clock_gate u_quarter_gate (
    .clk        (clk),
    .enable     (quarter_load),
    .test_enable(test_enable),
    .gated_clk  (quarter_clk)
  );

  clock_gate u_eighth_gate (
    .clk        (clk),
    .enable     (eighth_load),
    .test_enable(test_enable),
    .gated_clk  (eighth_clk)
  );

  // The first odd differences wait a cycle, so that both banks stand for the same four cycles
  always_ff @(posedge first_clk)
    for (int lane = 0; lane < 4; lane++) begin
      even_first[lane] <= HALF_WIDTH'(sum[lane]);
      odd_staged[lane] <= HALF_WIDTH'(difference[lane]);
    end

  always_ff @(posedge second_clk)
    for (int lane = 0; lane < 4; lane++) begin
      even_second[lane] <= HALF_WIDTH'(sum[lane]);
      odd_second[lane] <= HALF_WIDTH'(difference[lane]);
      odd_first[lane] <= odd_staged[lane];
    end

  always_ff @(posedge quarter_clk)
    for (int lane = 0; lane < 4; lane++) begin
      even_even[lane] <= QUARTER_WIDTH'(sum[lane]);
      even_odd[lane] <= QUARTER_WIDTH'(difference[lane]);
    end

  always_ff @(posedge eighth_clk) begin
    even_eighth[0] <= sum[0];
    even_eighth[1] <= sum[1];
    even_eighth[2] <= difference[0];
    even_eighth[3] <= difference[1];
  end

  always_comb begin
    odd_operands = '0;
    eo_operands = '0;
    ee_operands = '0;
    for (int lane = 0; lane < 4; lane++) begin
      odd_operands[HALF_WIDTH*lane +: HALF_WIDTH] = odd_first[lane];
      odd_operands[HALF_WIDTH*(lane+4) +: HALF_WIDTH] = odd_second[lane];
      eo_operands[QUARTER_WIDTH*lane +: QUARTER_WIDTH] = even_odd[lane];
      ee_operands[EIGHTH_WIDTH*lane +: EIGHTH_WIDTH] = even_eighth[lane];
    end
  end

  // Run one engine a port. The odd engines work in cycles 4 to 7, EO in 5 to 8 and EE in
  // 6 to 9.
  dct_engine #(
    .KIND          (0),
    .OPERAND_WIDTH (EIGHTH_WIDTH),
    .SHIFT         (SHIFT),
    .LOW_HALF_FIRST(LOW_HALF_FIRST)
  ) u_engine_ee (
    .clk     (core_clk),
    .phase   (pos_delay[6]),
    .operands(ee_operands),
    .result  (result[0])
  );

  dct_engine #(
    .KIND          (1),
    .OPERAND_WIDTH (HALF_WIDTH),
    .SHIFT         (SHIFT),
    .LOW_HALF_FIRST(LOW_HALF_FIRST)
  ) u_engine_odd_low (
    .clk     (core_clk),
    .phase   (pos_delay[4]),
    .operands(odd_operands),
    .result  (result[1])
  );

  dct_engine #(
    .KIND          (2),
    .OPERAND_WIDTH (QUARTER_WIDTH),
    .SHIFT         (SHIFT),
    .LOW_HALF_FIRST(LOW_HALF_FIRST)
  ) u_engine_eo (
    .clk     (core_clk),
    .phase   (pos_delay[5]),
    .operands(eo_operands),
    .result  (result[2])
  );

  dct_engine #(
    .KIND          (3),
    .OPERAND_WIDTH (HALF_WIDTH),
    .SHIFT         (SHIFT),
    .LOW_HALF_FIRST(LOW_HALF_FIRST)
  ) u_engine_odd_high (
    .clk     (core_clk),
    .phase   (pos_delay[4]),
    .operands(odd_operands),
    .result  (result[3])
  );

  // Delay ports 3, 2 and 0 by a cycle, so that the four ports start in four cycles in a row
  always_ff @(posedge core_clk) begin
    delayed[0] <= result[0];
    delayed[2] <= result[2];
    delayed[3] <= result[3];
  end

  assign out_valid = {valid_delay[6], valid_delay[7], valid_delay[5], valid_delay[8]};
  assign out_phase = {pos_delay[6], pos_delay[7], pos_delay[5], pos_delay[8]};
  assign out_data = {delayed[3], delayed[2], result[1], delayed[0]};

endmodule
