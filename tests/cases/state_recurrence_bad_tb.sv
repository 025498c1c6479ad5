// State recurrence bad case

module state_recurrence_bad_tb;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  read_valid = 1'b0;
  logic                  read_first = 1'b0;
  logic                  read_last = 1'b0;
  logic [1:0]            read_pair = '0;
  logic                  drop_write = 1'b0;
  logic                  corrupt = 1'b0;
  logic [1:0]            valid_pipe = '0;
  logic [1:0]            drop_pipe = '0;
  logic [1:0][1:0]       pair_pipe = '0;
  logic [53:0]           stamp = '0;
  logic [3:0]            write_hot;
  logic [3:0][55:0]      write_data_n;
  logic [3:0][55:0]      read_data;
  logic [3:0][3:0][55:0] file_n;

  always #1 clk = ~clk;

  // Write each pair two cycles after its read, with new data every cycle
  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[0], read_valid};
    drop_pipe <= {drop_pipe[0], drop_write};
    pair_pipe <= {pair_pipe[0], read_pair};
    stamp <= stamp + 54'd1;
  end

  assign write_hot = {4{valid_pipe[1] && !drop_pipe[1]}} & (4'(1) << pair_pipe[1]);

  always_ff @(posedge clk)
    for (int pair = 0; pair < 4; pair++)
      if (write_hot[pair])
        file_n[pair] <= write_data_n;

  for (genvar state = 0; state < 4; state++) begin : g_state
    assign write_data_n[state] = ~{stamp, 2'(state)};
    assign read_data[state] = ~file_n[read_pair][state] ^ 56'(corrupt);
  end

  state_recurrence_check u_check (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_last     (read_last),
    .read_pair_hot (4'(1) << read_pair),
    .write_pair_hot(write_hot),
    .read_data     (read_data),
    .write_data_n  (write_data_n)
  );

  // Drive a pass of three steps for the four pairs, with at most one fault
  task automatic run_pass(input string fault);
    $display("state_recurrence_bad_tb: pass with fault %s", fault);
    for (int position = 0; position < 3; position++)
      for (int pair = 0; pair < 4; pair++) begin
        @(negedge clk);
        if (fault == "gap" && position == 2 && pair == 3) begin
          read_valid = 1'b0;
          @(negedge clk);
        end
        read_valid = 1'b1;
        read_pair = 2'(pair);
        read_first = position == 0 && !(fault == "no_first" && pair == 0);
        read_last = position == 2;
        drop_write = fault == "drop_write" && position == 0 && pair == 2;
        corrupt = fault == "corrupt" && position == 1 && pair == 1;
      end
    @(negedge clk);
    read_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Run a clean pass, then one pass for each fault. With +idle no step is read at all.
  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (2) @(negedge clk);
    rst = 1'b0;
    if (!$test$plusargs("idle")) begin
      run_pass("none");
      run_pass("gap");
      run_pass("drop_write");
      run_pass("corrupt");
      run_pass("no_first");
    end
    repeat (4) @(negedge clk);
    $finish;
  end

endmodule
