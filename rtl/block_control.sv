// Block control

module block_control #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_half,
  input  logic             block_begin,
  input  logic             block_abort,
  input  logic             input_idle,
  output logic [1:0]       bank_busy,
  output logic             last_row_allowed,
  input  logic             blk_coefs_done,
  input  logic             bank_a_empty,
  input  logic             bank_b_empty,
  input  logic [LANES-1:0] lane_ready,
  input  logic [10:0]      cycles_left,
  output logic             lane_start,
  output logic             start_half,
  input  logic [LANES-1:0] lane_result_valid,
  output logic             results_valid,
  output logic             results_take,
  input  logic             ranking_ready,
  output logic             idle
);

  localparam logic [10:0] ADMIT_CYCLES = 11'd143;

  logic       coefs_pending;
  logic       coefs_written;
  logic       coefs_half;
  logic [1:0] coefs_bit;
  logic [1:0] complete;
  logic       lane_half;
  logic [1:0] lane_bit;
  logic       result_half;
  logic [1:0] result_bit;
  logic [1:0] port_bit;
  logic [1:0] running;

  // Wait for both write buffers to drain after the last coefficient word
  assign coefs_written = coefs_pending & bank_a_empty & bank_b_empty;

  always_ff @(posedge clk)
    if (rst)
      coefs_pending <= 1'b0;
    else if (blk_coefs_done)
      coefs_pending <= 1'b1;
    else if (coefs_written)
      coefs_pending <= 1'b0;

  // Step the halves in block order: coefficients written, lanes started, results taken
  always_ff @(posedge clk)
    if (rst) begin
      coefs_half <= 1'b0;
      lane_half <= 1'b0;
      result_half <= 1'b0;
    end else begin
      coefs_half <= coefs_half ^ coefs_written;
      lane_half <= lane_half ^ lane_start;
      result_half <= result_half ^ results_take;
    end

  assign coefs_bit = 2'b01 << coefs_half;
  assign lane_bit = 2'b01 << lane_half;
  assign result_bit = 2'b01 << result_half;
  assign port_bit = 2'b01 << port_half;

  // Start both lanes together once a half is complete
  assign lane_start = complete[lane_half] & (&lane_ready);
  assign start_half = lane_half;

  always_ff @(posedge clk)
    if (rst)
      complete <= 2'b00;
    else
      complete <= (complete | (coefs_written ? coefs_bit : 2'b00)) & ~(lane_start ? lane_bit : 2'b00);

  always_ff @(posedge clk)
    if (rst)
      running <= 2'b00;
    else
      running <= (running | (lane_start ? lane_bit : 2'b00)) & ~(results_take ? result_bit : 2'b00);

  // Join the lanes' results for the ranking unit
  assign results_valid = &lane_result_valid;
  assign results_take = results_valid & ranking_ready;

  // Hold a bank half from the first beat of its block until the ranking takes the results
  always_ff @(posedge clk)
    if (rst)
      bank_busy <= 2'b00;
    else
      bank_busy <= (bank_busy | (block_begin ? port_bit : 2'b00))
                 & ~(block_abort ? port_bit : 2'b00)
                 & ~(results_take ? result_bit : 2'b00);

  // Admit the last prediction row. Beat 540 accepted in cycle A, with beats 541 to 543
  // following at once, gives the earliest lane start in A + 101:
  //   A + 4     beat 543 leaves the main register for the memory
  //   A + 5     rows_avail reaches 128
  //   A + 99    blk_coefs_done, 94 cycles of transform chain
  //   A + 100   both write buffers empty
  //   A + 101   complete flag set, lanes started
  // A lane takes the next block once cycles_left is down to 41 (1,065 cycles from start to
  // results, of which the last 41 overlap the next block), so in A + cycles_left(A) - 41.
  // in_ready is registered, so cycles_left(A) = cycles_left(A - 1) - 1 <= ADMIT_CYCLES - 1.
  // The lanes are then ready by A + 101 when ADMIT_CYCLES = 101 + 41 + 1 = 143, and the
  // latency is 101 + 1,065 + 18 = 1,184 cycles, 18 being the ranking's take to last beat. Memory conflicts on beats 541 to 543 and the
  // lanes' four-cycle start phase can add a few cycles.
  assign last_row_allowed = ~bank_busy[~port_half]
                          | (running[~port_half] & ~|lane_result_valid & (cycles_left <= ADMIT_CYCLES));

  // Report idle when nothing is received, processed or waiting to be sent. A block counts
  // as received from the edge at which its first beat is transferred.
  always_ff @(posedge clk)
    if (rst)
      idle <= 1'b1;
    else
      idle <= input_idle & ~block_begin & ~|bank_busy & ranking_ready;

endmodule
