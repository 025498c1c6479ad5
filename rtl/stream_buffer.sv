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

  logic         reading;
  logic [9:0]   read_count;
  logic         half;
  logic         load_valid;
  logic [1:0]   load_pair;
  logic         load_first;
  logic         load_last;
  logic [127:0] word [4];
  logic [3:0]   word_full;
  logic [2:0]   word_count [4];
  logic [3:0]   word_first;
  logic [3:0]   word_last;
  logic         fetch_full;
  logic [2:0]   fetch_count;
  logic [15:0]  coefficient;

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

  // Hold one word a pair, clocked only when it arrives
  for (genvar pair = 0; pair < 4; pair++) begin : g_word
    logic word_clk;
    logic [127:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load_valid && load_pair == 2'(pair)),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk)
      held <= coef_rd_data;

    assign word[pair] = held;
  end

  // Track the coefficients left in each word
  assign fetch_full = word_full[fetch_pair];
  assign fetch_count = word_count[fetch_pair];

  always_ff @(posedge clk)
    for (int pair = 0; pair < 4; pair++)
      if (rst)
        word_full[pair] <= 1'b0;
      else if (load_valid && load_pair == 2'(pair))
        word_full[pair] <= 1'b1;
      else if (fetch_pair == 2'(pair) && word_count[pair] == 3'd7)
        word_full[pair] <= 1'b0;

  always_ff @(posedge clk)
    for (int pair = 0; pair < 4; pair++)
      if (load_valid && load_pair == 2'(pair)) begin
        word_count[pair] <= 3'd0;
        word_first[pair] <= load_first;
        word_last[pair] <= load_last;
      end else if (fetch_pair == 2'(pair) && word_full[pair]) begin
        word_count[pair] <= word_count[pair] + 3'd1;
      end

  // Take the highest position left and its magnitude
  assign coefficient = word[fetch_pair][{~fetch_count, 4'd0} +: 16];

  always_ff @(posedge clk)
    if (coefficient[15])
      magnitude <= -coefficient;
    else
      magnitude <= coefficient;

  always_ff @(posedge clk)
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= fetch_full;
      step_first <= fetch_full && word_first[fetch_pair] && fetch_count == 3'd0;
      step_last <= fetch_full && word_last[fetch_pair] && fetch_count == 3'd7;
    end

endmodule
