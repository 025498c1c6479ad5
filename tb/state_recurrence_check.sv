// State recurrence checker

package state_recurrence_totals;
  int unsigned checkers = 0;
  int unsigned finished = 0;
  longint unsigned steps = 0;
  longint unsigned violations = 0;
  longint unsigned longest = 0;
endpackage

module state_recurrence_check #(
  parameter int PAIRS = 4,
  parameter int STATES = 4,
  parameter int WIDTH = 56,
  parameter int MAX_CYCLES = 4,
  parameter int REPORT_LIMIT = 10
) (
  input logic                               clk,
  input logic                               rst,
  input logic                               test_enable,
  input logic                               read_valid,
  input logic                               read_first,
  input logic                               read_last,
  input logic [PAIRS-1:0]                   read_pair_hot,
  input logic [PAIRS-1:0]                   write_pair_hot,
  input logic [STATES-1:0][WIDTH-1:0]       read_data,
  input logic [STATES-1:0][WIDTH-1:0]       write_data_n
);

  string lane;
  bit reset_seen;
  longint unsigned cycle;
  longint unsigned distance;
  longint unsigned violations;
  bit [PAIRS-1:0] in_pass;
  longint unsigned previous_read [PAIRS];
  bit [PAIRS-1:0] written;
  longint unsigned write_cycle [PAIRS];
  logic [STATES-1:0][WIDTH-1:0] written_n [PAIRS];

  initial begin
    lane = $sformatf("%m");
    reset_seen = 0;
    cycle = 0;
    violations = 0;
    in_pass = '0;
    written = '0;
    state_recurrence_totals::checkers++;
  end

  task automatic fail(input string message);
    violations++;
    state_recurrence_totals::violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("[%t] BENCH FAIL state_recurrence %s: %s", $realtime, lane, message);
      $error("state recurrence: %s", message);
    end
  endtask

  // Follow each pair from read to write-back to its next read. A write enabled in a cycle
  // lands on the edge that ends it, after the read of that cycle has sampled the file, so
  // the reads of an edge are checked before its writes are recorded.
  always @(posedge clk) begin
    if (rst) begin
      reset_seen = 1;
      in_pass = '0;
      written = '0;
    end else if (reset_seen) begin

      // Check the reads
      for (int pair = 0; pair < PAIRS; pair++)
        if (read_valid && read_pair_hot[pair]) begin
          if (!read_first && !in_pass[pair]) begin
            fail($sformatf("pair %0d read a step with no previous step in its pass", pair));
          end else if (!read_first) begin
            distance = cycle - previous_read[pair];
            state_recurrence_totals::steps++;
            if (distance > state_recurrence_totals::longest)
              state_recurrence_totals::longest = distance;
            if (distance > MAX_CYCLES)
              fail($sformatf("pair %0d read %0d cycles after the previous step, at most %0d", pair, distance,
                             MAX_CYCLES));
            if (!written[pair] || write_cycle[pair] <= previous_read[pair])
              fail($sformatf("pair %0d read without the write-back of the previous step", pair));
            else if (read_data !== ~written_n[pair])
              fail($sformatf("pair %0d read %h, the write-back was %h", pair, read_data, ~written_n[pair]));
          end
          in_pass[pair] = !read_last;
          previous_read[pair] = cycle;
        end

      // Record the writes, which test_enable also lets through the clock gates
      for (int pair = 0; pair < PAIRS; pair++)
        if (write_pair_hot[pair] || test_enable) begin
          written[pair] = 1;
          write_cycle[pair] = cycle;
          written_n[pair] = write_data_n;
        end
    end
    cycle++;
  end

  // Report once for all lanes, from the last checker to finish
  final begin
    state_recurrence_totals::finished++;
    if (state_recurrence_totals::finished == state_recurrence_totals::checkers) begin
      $display("state_recurrence: %0d lanes, %0d steps checked, %0d violations", state_recurrence_totals::checkers,
               state_recurrence_totals::steps, state_recurrence_totals::violations);
      if (state_recurrence_totals::steps == 0) begin
        $display("BENCH FAIL state_recurrence: no trellis step checked");
        $error("state recurrence: no trellis step checked");
      end else begin
        $display("FIGURE state_recurrence_cycles %0d", state_recurrence_totals::longest);
        if (state_recurrence_totals::violations != 0)
          $display("BENCH FAIL state_recurrence: %0d violations", state_recurrence_totals::violations);
      end
    end
  end

endmodule

// Check each lane of the design
bind rdo_lane state_recurrence_check u_state_recurrence_check (
  .clk           (clk),
  .rst           (rst),
  .test_enable   (test_enable),
  .read_valid    (read_valid),
  .read_first    (read_first),
  .read_last     (read_last),
  .read_pair_hot (read_hot),
  .write_pair_hot(write_hot),
  .read_data     (state_read),
  .write_data_n  (state_write_n)
);
