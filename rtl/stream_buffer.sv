// Coefficient stream buffer

module stream_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         launch,
  input  logic         launch_half,
  input  logic [1:0]   fetch_pair,
  output logic         coef_rd_en,
  output logic [7:0]   coef_rd_addr,
  input  logic [127:0] coef_rd_data,
  output logic [15:0]  magnitude,
  output logic         step_valid,
  output logic         step_first,
  output logic         step_last
);

  logic                  reading;
  logic [9:0]            read_count;
  logic                  half;
  logic                  load_valid;
  logic [1:0]            load_pair;
  logic                  load_first;
  logic                  load_last;
  logic [3:0]            load_hot;
  logic [3:0]            fetch_hot;
  logic [3:0][7:0][15:0] word;
  logic [3:0]            word_full;
  logic [3:0][2:0]       word_count;
  logic [3:0]            word_first;
  logic [3:0]            word_last;
  logic                  fetch_valid;
  logic [7:0][15:0]      fetch_word;
  logic [2:0]            fetch_count;
  logic [15:0]           coefficient;
  logic [15:0]           magnitude_n;

  // Count the 1,024 cycles of a block's reads
  always_ff @(posedge clk)
    if (rst)
      reading <= 1'b0;
    else if (launch)
      reading <= 1'b1;
    else if (read_count == 10'd1023)
      reading <= 1'b0;

  always_ff @(posedge clk)
    if (launch)
      read_count <= '0;
    else if (reading)
      read_count <= read_count + 10'd1;

  always_ff @(posedge clk)
    if (launch)
      half <= launch_half;

  // Read one word every 8 cycles, pairs in turn, positions downwards
  assign coef_rd_en = reading && read_count[2:0] == 3'd0;
  assign coef_rd_addr = {half, read_count[4:3], ~read_count[9:5]};

  always_ff @(posedge clk)
    if (rst)
      load_valid <= 1'b0;
    else
      load_valid <= coef_rd_en;

  always_ff @(posedge clk) begin
    load_pair <= read_count[4:3];
    load_first <= read_count[9:5] == 5'd0;
    load_last <= read_count[9:5] == 5'd31;
  end

  assign load_hot = {4{load_valid}} & (4'(1) << load_pair);
  assign fetch_hot = 4'(1) << fetch_pair;

  // Hold one word a pair, clocked only when it arrives
  for (genvar pair = 0; pair < 4; pair++) begin : g_word
    logic word_clk;
    logic [7:0][15:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load_hot[pair]),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    // Count k of a word is the coefficient at position 7 - k
    for (genvar count = 0; count < 8; count++) begin : g_count
      always_ff @(posedge word_clk)
        held[count] <= coef_rd_data[16 * (7 - count) +: 16];

      assign word[pair][count] = held[count];
    end
  end

  // Track the coefficients left in each word
  always_ff @(posedge clk)
    for (int pair = 0; pair < 4; pair++)
      if (rst)
        word_full[pair] <= 1'b0;
      else if (load_hot[pair])
        word_full[pair] <= 1'b1;
      else if (fetch_hot[pair] && word_count[pair] == 3'd7)
        word_full[pair] <= 1'b0;

  // Count the coefficients taken
  always_ff @(posedge clk)
    for (int pair = 0; pair < 4; pair++)
      if (load_hot[pair])
        word_count[pair] <= 3'd0;
      else if (fetch_hot[pair] && word_full[pair])
        word_count[pair] <= word_count[pair] + 3'd1;

  // Mark the first and last word of a pair
  always_ff @(posedge clk)
    for (int pair = 0; pair < 4; pair++)
      if (load_hot[pair]) begin
        word_first[pair] <= load_first;
        word_last[pair] <= load_last;
      end

  // Take the highest position left
  assign fetch_valid = word_full[fetch_pair];

  always_comb begin
    fetch_word = '0;
    fetch_count = '0;
    for (int pair = 0; pair < 4; pair++) begin
      fetch_word = fetch_word | (word[pair] & {128{fetch_hot[pair]}});
      fetch_count = fetch_count | (word_count[pair] & {3{fetch_hot[pair]}});
    end
  end

  assign coefficient = fetch_word[fetch_count];

  // Register the magnitude as its complement, because the kit flop has only an inverted
  // output and the value leaves the module
  always_ff @(posedge clk)
    if (coefficient[15])
      magnitude_n <= ~(-coefficient);
    else
      magnitude_n <= ~coefficient;

  assign magnitude = ~magnitude_n;

  // Flag the step and its first and last positions
  always_ff @(posedge clk)
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= fetch_valid;
      step_first <= fetch_valid && word_first[fetch_pair] && fetch_count == 3'd0;
      step_last <= fetch_valid && word_last[fetch_pair] && fetch_count == 3'd7;
    end

endmodule
