// Rate file

module rate_file (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             write_enable,
  input  logic [1:0]       write_pair,
  input  logic [3:0][31:0] write_data,
  input  logic [1:0]       read_pair,
  output logic [3:0][31:0] read_data,
  input  logic [3:0]       winner_address,
  output logic [31:0]      winner_data
);

  logic [31:0] entry [16];

  // Write ports, one clock gate for the four states of a pair
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_clk;
    logic [3:0][31:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable && write_pair == 2'(pair)),
      .test_enable(test_enable),
      .gated_clk  (pair_clk)
    );

    always_ff @(posedge pair_clk)
      held <= write_data;

    for (genvar state = 0; state < 4; state++) begin : g_state
      assign entry[4 * pair + state] = held[state];
    end
  end

  // Read port s returns state s of the pair
  for (genvar state = 0; state < 4; state++) begin : g_read
    assign read_data[state] = entry[{read_pair, 2'(state)}];
  end

  // Fifth read port returns the winner
  assign winner_data = entry[winner_address];

endmodule
