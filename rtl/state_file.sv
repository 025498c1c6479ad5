// Trellis state file

module state_file (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [3:0]       write_pair_hot,
  input  logic [3:0][55:0] write_data_n,
  input  logic [3:0]       read_pair_hot,
  output logic [3:0][55:0] read_data
);

  logic [3:0][3:0][55:0] entry;

  // Write ports, one clock gate for the four states of a pair. The entries hold
  // complements, because the kit flop has only an inverted output and the read
  // selects map to fewer cells from true values. The writers supply complements.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_clk;
    logic [3:0][55:0] held_n;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_pair_hot[pair]),
      .test_enable(test_enable),
      .gated_clk  (pair_clk)
    );

    always_ff @(posedge pair_clk)
      held_n <= write_data_n;

    assign entry[pair] = ~held_n;
  end

  // Read port s returns state s of the selected pair
  always_comb
    for (int state = 0; state < 4; state++) begin
      read_data[state] = '0;
      for (int pair = 0; pair < 4; pair++)
        read_data[state] = read_data[state] | (entry[pair][state] & {56{read_pair_hot[pair]}});
    end

endmodule
