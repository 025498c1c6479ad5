// Trellis lane

module rdo_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic         start_half,
  output logic         ready,
  output logic [10:0]  cycles_left,
  output logic         coef_rd_en,
  output logic [7:0]   coef_rd_addr,
  input  logic [127:0] coef_rd_data,
  input  logic [11:0]  step,
  input  logic [16:0]  recip,
  input  logic [15:0]  escape,
  input  logic         table_we,
  input  logic [5:0]   table_addr,
  input  logic [15:0]  table_wdata,
  input  logic [5:0]   table_raddr,
  output logic [15:0]  table_rdata,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [159:0] result_cost,
  output logic [127:0] result_rate
);

  // Start to result_valid, and the part of it that may overlap the next block
  localparam logic [10:0] BLOCK_CYCLES = 11'd1064;
  localparam logic [10:0] OVERLAP_CYCLES = BLOCK_CYCLES - 11'd1024;

  // Initial state fields
  localparam logic [39:0] UNREACHED_COST = '1;
  localparam logic [8:0]  START_REMAINING = 9'd448;

  logic                  launch;
  logic [1:0]            slot;
  logic [1:0]            fetch_pair;
  logic [15:0]           magnitude;
  logic                  step_valid;
  logic                  step_first;
  logic                  step_last;
  logic [5:0]            front_valid;
  logic [5:0]            front_first;
  logic [5:0]            front_last;
  logic                  read_valid;
  logic                  read_first;
  logic                  read_last;
  logic                  add_valid;
  logic                  add_first;
  logic                  add_last;
  logic                  compare_valid;
  logic                  compare_first;
  logic                  compare_last;
  logic                  hold_last;
  logic                  window_last;
  logic [59:0][15:0]     table_entry;
  logic [1:0][31:0]      even_distortion;
  logic [1:0][31:0]      odd_distortion;
  logic [1:0][20:0]      even_escape;
  logic [1:0][20:0]      odd_escape;
  logic [30:0]           zero_distortion;
  logic [1:0][17:0]      margin;
  logic [1:0][5:0]       even_capped;
  logic [1:0][5:0]       odd_capped;
  logic [1:0][4:0]       even_index;
  logic [1:0][4:0]       odd_index;
  logic [1:0]            odd_is_one;
  logic [1:0][4:0]       zero_choice;
  logic [1:0][4:0][15:0] even_rate;
  logic [1:0][4:0][15:0] odd_rate;
  logic [30:0]           branch_zero_distortion;
  logic [1:0][32:0]      branch_even_cost;
  logic [1:0][32:0]      branch_odd_cost;
  logic [1:0][5:0]       branch_even_capped;
  logic [1:0][5:0]       branch_odd_capped;
  logic [1:0]            branch_odd_is_one;
  logic [30:0]           path_zero_distortion;
  logic [1:0][31:0]      path_even_distortion;
  logic [1:0][31:0]      path_odd_distortion;
  logic [1:0]            write_pair;
  logic [3:0][55:0]      state_read;
  logic [3:0][55:0]      state_write;
  logic [3:0][31:0]      distortion_read;
  logic [3:0][31:0]      distortion_write;
  logic [3:0][39:0]      read_cost;
  logic [3:0][39:0]      start_cost;
  logic [3:0][6:0]       start_template;
  logic [3:0][8:0]       start_remaining;
  logic [3:0][4:0]       class_hot;
  logic [3:0]            select_zero;
  logic [3:0][15:0]      select_even_rate;
  logic [3:0][15:0]      select_odd_rate;
  logic [3:0][31:0]      path_distortion;
  logic [3:0][39:0]      loop_cost;
  logic [3:0][6:0]       loop_template;
  logic [3:0][8:0]       loop_remaining;
  logic [3:0]            loop_zero;
  logic [3:0][15:0]      loop_even_rate;
  logic [3:0][15:0]      loop_odd_rate;
  logic [3:0][39:0]      next_cost;
  logic [3:0][31:0]      next_distortion;
  logic [3:0][6:0]       next_template;
  logic [3:0][8:0]       next_remaining;
  logic                  extract_deferred;
  logic                  deferred_run;
  logic                  extract_now;
  logic                  extract_valid;
  logic [3:0]            winner_address;
  logic [39:0]           winner_cost;
  logic [31:0]           winner_distortion;
  logic                  results_done;

  // Accept a block when the results are taken and the previous block is far enough along.
  // While a block runs, a start is taken only in every fourth cycle, so that both blocks
  // keep the same pair order in the loop.
  assign ready = !rst
              && !result_valid
              && !extract_deferred
              && (cycles_left == 11'd0
                  || (cycles_left <= OVERLAP_CYCLES && cycles_left[1:0] == BLOCK_CYCLES[1:0]));
  assign launch = start && ready;

  always_ff @(posedge clk)
    if (rst)
      cycles_left <= '0;
    else if (launch)
      cycles_left <= BLOCK_CYCLES - 11'd1;
    else if (cycles_left != 11'd0)
      cycles_left <= cycles_left - 11'd1;

  // Pair in S1, and in the fetch stage seven cycles earlier. An idle start puts pair 0 in
  // the fetch stage in the third cycle.
  always_ff @(posedge clk)
    if (rst)
      slot <= '0;
    else if (launch && cycles_left == 11'd0)
      slot <= 2'd3;
    else
      slot <= slot + 2'd1;

  assign fetch_pair = slot - 2'd1;

  // Rate table
  rate_table u_rate_table (
    .clk        (clk),
    .test_enable(test_enable),
    .table_we   (table_we),
    .table_addr (table_addr),
    .table_wdata(table_wdata),
    .table_raddr(table_raddr),
    .table_rdata(table_rdata),
    .table_entry(table_entry)
  );

  // Front end
  stream_buffer u_stream_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .launch      (launch),
    .launch_half (start_half),
    .fetch_pair  (fetch_pair),
    .coef_rd_en  (coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_data(coef_rd_data),
    .magnitude   (magnitude),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last)
  );

  quant_candidates u_quant_candidates (
    .clk            (clk),
    .test_enable    (test_enable),
    .magnitude      (magnitude),
    .scaled_valid   (front_valid[2]),
    .step           (step),
    .recip          (recip),
    .escape         (escape),
    .even_distortion(even_distortion),
    .odd_distortion (odd_distortion),
    .even_escape    (even_escape),
    .odd_escape     (odd_escape),
    .zero_distortion(zero_distortion),
    .margin         (margin),
    .even_capped    (even_capped),
    .odd_capped     (odd_capped),
    .even_index     (even_index),
    .odd_index      (odd_index),
    .odd_is_one     (odd_is_one)
  );

  rate_lookup u_rate_lookup (
    .clk                   (clk),
    .table_entry           (table_entry),
    .even_distortion       (even_distortion),
    .odd_distortion        (odd_distortion),
    .even_escape           (even_escape),
    .odd_escape            (odd_escape),
    .zero_distortion       (zero_distortion),
    .even_capped           (even_capped),
    .odd_capped            (odd_capped),
    .even_index            (even_index),
    .odd_index             (odd_index),
    .odd_is_one            (odd_is_one),
    .margin                (margin),
    .zero_choice           (zero_choice),
    .even_rate             (even_rate),
    .odd_rate              (odd_rate),
    .branch_zero_distortion(branch_zero_distortion),
    .branch_even_cost      (branch_even_cost),
    .branch_odd_cost       (branch_odd_cost),
    .branch_even_capped    (branch_even_capped),
    .branch_odd_capped     (branch_odd_capped),
    .branch_odd_is_one     (branch_odd_is_one),
    .path_zero_distortion  (path_zero_distortion),
    .path_even_distortion  (path_even_distortion),
    .path_odd_distortion   (path_odd_distortion)
  );

  // Carry the step flags through the front end to S1
  always_ff @(posedge clk)
    if (rst) begin
      front_valid <= '0;
      front_first <= '0;
      front_last <= '0;
    end else begin
      front_valid <= {front_valid[4:0], step_valid};
      front_first <= {front_first[4:0], step_first};
      front_last <= {front_last[4:0], step_last};
    end

  assign read_valid = front_valid[5];
  assign read_first = front_first[5];
  assign read_last = front_last[5];

  // Carry them on through the loop
  always_ff @(posedge clk)
    if (rst) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
      hold_last <= 1'b0;
      window_last <= 1'b0;
    end else begin
      add_valid <= read_valid;
      add_first <= read_first;
      add_last <= read_last;
      compare_valid <= add_valid;
      compare_first <= add_first;
      compare_last <= add_last;
      hold_last <= compare_last;
      window_last <= hold_last;
    end

  // State and rate files. S1 reads the state file and S3 writes both files for the pair two
  // slots back, so a state waits one cycle in the file before the pair's next read. S3 also
  // reads the rate file, which holds the path distortion.
  assign write_pair = slot + 2'd2;

  for (genvar state = 0; state < 4; state++) begin : g_port
    assign state_write[state] = {next_cost[state], next_remaining[state], next_template[state]};
    assign distortion_write[state] = next_distortion[state];
    assign read_cost[state] = state_read[state][55:16];
  end

  state_file u_state_file (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (compare_valid),
    .write_pair    (write_pair),
    .write_data    (state_write),
    .read_pair     (slot),
    .read_data     (state_read),
    .winner_address(winner_address),
    .winner_cost   (winner_cost)
  );

  rate_file u_rate_file (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (compare_valid),
    .write_pair    (write_pair),
    .write_data    (distortion_write),
    .read_pair     (write_pair),
    .read_data     (distortion_read),
    .winner_address(winner_address),
    .winner_data   (winner_distortion)
  );

  // S1: take the start state at the first position, derive each class and pick its rates
  for (genvar state = 0; state < 4; state++) begin : g_state
    always_comb begin
      if (read_first) begin
        start_cost[state] = state == 0 ? 40'd0 : UNREACHED_COST;
        start_template[state] = '0;
        start_remaining[state] = START_REMAINING;
      end else begin
        start_cost[state] = read_cost[state];
        start_template[state] = state_read[state][6:0];
        start_remaining[state] = state_read[state][15:7];
      end
    end

    assign class_hot[state][4] = start_remaining[state] < 9'd4;
    assign class_hot[state][0] = !class_hot[state][4] && start_template[state] == 7'd0;
    assign class_hot[state][1] = !class_hot[state][4] && start_template[state] >= 7'd1 && start_template[state] <= 7'd2;
    assign class_hot[state][2] = !class_hot[state][4] && start_template[state] >= 7'd3 && start_template[state] <= 7'd5;
    assign class_hot[state][3] = !class_hot[state][4] && start_template[state] >= 7'd6;
    assign select_zero[state] = |(class_hot[state] & zero_choice[state / 2]);

    always_comb begin
      select_even_rate[state] = '0;
      select_odd_rate[state] = '0;
      for (int c = 0; c < 5; c++) begin
        select_even_rate[state] = select_even_rate[state] | (class_hot[state][c] ? even_rate[state / 2][c] : 16'd0);
        select_odd_rate[state] = select_odd_rate[state] | (class_hot[state][c] ? odd_rate[state / 2][c] : 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    loop_cost <= start_cost;
    loop_template <= start_template;
    loop_remaining <= start_remaining;
    loop_zero <= select_zero;
    loop_even_rate <= select_even_rate;
    loop_odd_rate <= select_odd_rate;
  end

  // S3: path distortion of each state, zero at the first position
  assign path_distortion = compare_first ? '0 : distortion_read;

  // Check that every read after the first position sees the write-back of the step four cycles earlier
  always_ff @(posedge clk)
    if (!rst && read_valid && !read_first)
      assert ($past(read_valid, 4)
              && $past(compare_valid, 2)
              && $past(write_pair, 2) == slot
              && state_read == $past(state_write, 2));

  always_ff @(posedge clk)
    if (!rst && compare_valid && !compare_first)
      assert ($past(compare_valid, 4)
              && $past(write_pair, 4) == write_pair
              && distortion_read == $past(distortion_write, 4));

  // S2 and S3: one ACS unit for each next state
  acs_unit #(.TIE_TO_EVEN(1'b1)) u_acs0 (
    .clk                 (clk),
    .even_cost           (loop_cost[0]),
    .even_template       (loop_template[0]),
    .even_remaining      (loop_remaining[0]),
    .even_zero           (loop_zero[0]),
    .even_rate           (loop_even_rate[0]),
    .odd_cost            (loop_cost[1]),
    .odd_template        (loop_template[1]),
    .odd_remaining       (loop_remaining[1]),
    .odd_rate            (loop_odd_rate[1]),
    .zero_distortion     (branch_zero_distortion),
    .even_level_cost     (branch_even_cost[0]),
    .odd_level_cost      (branch_odd_cost[0]),
    .even_level_capped   (branch_even_capped[0]),
    .odd_level_capped    (branch_odd_capped[0]),
    .odd_level_is_one    (branch_odd_is_one[0]),
    .even_distortion     (path_distortion[0]),
    .odd_distortion      (path_distortion[1]),
    .path_zero_distortion(path_zero_distortion),
    .path_even_distortion(path_even_distortion[0]),
    .path_odd_distortion (path_odd_distortion[0]),
    .next_cost           (next_cost[0]),
    .next_distortion     (next_distortion[0]),
    .next_template       (next_template[0]),
    .next_remaining      (next_remaining[0])
  );

  acs_unit #(.TIE_TO_EVEN(1'b1)) u_acs1 (
    .clk                 (clk),
    .even_cost           (loop_cost[2]),
    .even_template       (loop_template[2]),
    .even_remaining      (loop_remaining[2]),
    .even_zero           (loop_zero[2]),
    .even_rate           (loop_even_rate[2]),
    .odd_cost            (loop_cost[3]),
    .odd_template        (loop_template[3]),
    .odd_remaining       (loop_remaining[3]),
    .odd_rate            (loop_odd_rate[3]),
    .zero_distortion     (branch_zero_distortion),
    .even_level_cost     (branch_even_cost[1]),
    .odd_level_cost      (branch_odd_cost[1]),
    .even_level_capped   (branch_even_capped[1]),
    .odd_level_capped    (branch_odd_capped[1]),
    .odd_level_is_one    (branch_odd_is_one[1]),
    .even_distortion     (path_distortion[2]),
    .odd_distortion      (path_distortion[3]),
    .path_zero_distortion(path_zero_distortion),
    .path_even_distortion(path_even_distortion[1]),
    .path_odd_distortion (path_odd_distortion[1]),
    .next_cost           (next_cost[1]),
    .next_distortion     (next_distortion[1]),
    .next_template       (next_template[1]),
    .next_remaining      (next_remaining[1])
  );

  acs_unit #(.TIE_TO_EVEN(1'b0)) u_acs2 (
    .clk                 (clk),
    .even_cost           (loop_cost[1]),
    .even_template       (loop_template[1]),
    .even_remaining      (loop_remaining[1]),
    .even_zero           (loop_zero[1]),
    .even_rate           (loop_even_rate[1]),
    .odd_cost            (loop_cost[0]),
    .odd_template        (loop_template[0]),
    .odd_remaining       (loop_remaining[0]),
    .odd_rate            (loop_odd_rate[0]),
    .zero_distortion     (branch_zero_distortion),
    .even_level_cost     (branch_even_cost[0]),
    .odd_level_cost      (branch_odd_cost[0]),
    .even_level_capped   (branch_even_capped[0]),
    .odd_level_capped    (branch_odd_capped[0]),
    .odd_level_is_one    (branch_odd_is_one[0]),
    .even_distortion     (path_distortion[1]),
    .odd_distortion      (path_distortion[0]),
    .path_zero_distortion(path_zero_distortion),
    .path_even_distortion(path_even_distortion[0]),
    .path_odd_distortion (path_odd_distortion[0]),
    .next_cost           (next_cost[2]),
    .next_distortion     (next_distortion[2]),
    .next_template       (next_template[2]),
    .next_remaining      (next_remaining[2])
  );

  acs_unit #(.TIE_TO_EVEN(1'b0)) u_acs3 (
    .clk                 (clk),
    .even_cost           (loop_cost[3]),
    .even_template       (loop_template[3]),
    .even_remaining      (loop_remaining[3]),
    .even_zero           (loop_zero[3]),
    .even_rate           (loop_even_rate[3]),
    .odd_cost            (loop_cost[2]),
    .odd_template        (loop_template[2]),
    .odd_remaining       (loop_remaining[2]),
    .odd_rate            (loop_odd_rate[2]),
    .zero_distortion     (branch_zero_distortion),
    .even_level_cost     (branch_even_cost[1]),
    .odd_level_cost      (branch_odd_cost[1]),
    .even_level_capped   (branch_even_capped[1]),
    .odd_level_capped    (branch_odd_capped[1]),
    .odd_level_is_one    (branch_odd_is_one[1]),
    .even_distortion     (path_distortion[3]),
    .odd_distortion      (path_distortion[2]),
    .path_zero_distortion(path_zero_distortion),
    .path_even_distortion(path_even_distortion[1]),
    .path_odd_distortion (path_odd_distortion[1]),
    .next_cost           (next_cost[3]),
    .next_distortion     (next_distortion[3]),
    .next_template       (next_template[3]),
    .next_remaining      (next_remaining[3])
  );

  // Extract the winners in the four cycles after a pair's last write-back, or later
  // from the files when the previous results have not been taken by then
  assign extract_now = window_last && (slot == 2'd0 ? !result_valid : !extract_deferred);
  assign extract_valid = extract_now || deferred_run;

  always_ff @(posedge clk)
    if (rst)
      extract_deferred <= 1'b0;
    else if (window_last && slot == 2'd0 && result_valid)
      extract_deferred <= 1'b1;
    else if (results_done)
      extract_deferred <= 1'b0;

  always_ff @(posedge clk)
    if (rst)
      deferred_run <= 1'b0;
    else if (extract_deferred && !deferred_run && !result_valid && slot == 2'd3)
      deferred_run <= 1'b1;
    else if (slot == 2'd3)
      deferred_run <= 1'b0;

  lane_winner u_lane_winner (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .extract_valid    (extract_valid),
    .extract_pair     (slot),
    .state_cost       (read_cost),
    .winner_address   (winner_address),
    .winner_cost      (winner_cost),
    .winner_distortion(winner_distortion),
    .results_done     (results_done),
    .result_cost      (result_cost),
    .result_rate      (result_rate)
  );

  always_ff @(posedge clk)
    if (rst)
      result_valid <= 1'b0;
    else if (results_done)
      result_valid <= 1'b1;
    else if (result_ready)
      result_valid <= 1'b0;

endmodule
