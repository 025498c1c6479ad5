// Rate table copy

module rate_table (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  table_we,
  input  logic [5:0]            table_addr,
  input  logic [15:0]           table_wdata,
  input  logic [5:0]            table_raddr,
  output logic [15:0]           table_rdata,
  input  logic [1:0][2:0]       even_bucket_hot,
  input  logic [1:0][2:0]       odd_bucket_hot,
  output logic [1:0][4:0][15:0] zero_rate,
  output logic [1:0][4:0][15:0] even_rate,
  output logic [1:0][4:0][15:0] odd_rate
);

  logic [59:0][15:0] entry;
  logic [63:0][15:0] read_entry;
  logic [15:0][15:0] read_group;

  // Clock each entry only when it is written. The entries hold complements, because
  // the kit flop has only an inverted output and zero_rate leaves the module straight
  // from them.
  for (genvar index = 0; index < 60; index++) begin : g_entry
    logic entry_clk;
    logic [15:0] held_n;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (table_we && table_addr == 6'(index)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      held_n <= ~table_wdata;

    assign entry[index] = ~held_n;
  end

  // Read for the register port, 0 above the last entry. Take the group of 16 entries by
  // address bits 5:4, then the entry.
  assign read_entry = {64'd0, entry};

  always_comb begin
    read_group = '0;
    for (int group = 0; group < 4; group++)
      read_group = read_group | (read_entry[16 * group +: 16] & {256{table_raddr[5:4] == 2'(group)}});
  end

  always_ff @(posedge clk)
    table_rdata <= read_group[table_raddr[3:0]];

  // Select the entries of the even and odd candidates by bucket, once for all classes.
  // An even level is 2, 4 or at least 5, and an odd level 1, 3 or at least 5.
  for (genvar q = 0; q < 2; q++) begin : g_quantizer
    for (genvar c = 0; c < 5; c++) begin : g_class
      assign zero_rate[q][c] = entry[30 * q + 6 * c];
      assign even_rate[q][c] = (entry[30 * q + 6 * c + 2] & {16{even_bucket_hot[q][0]}})
                             | (entry[30 * q + 6 * c + 4] & {16{even_bucket_hot[q][1]}})
                             | (entry[30 * q + 6 * c + 5] & {16{even_bucket_hot[q][2]}});
      assign odd_rate[q][c] = (entry[30 * q + 6 * c + 1] & {16{odd_bucket_hot[q][0]}})
                            | (entry[30 * q + 6 * c + 3] & {16{odd_bucket_hot[q][1]}})
                            | (entry[30 * q + 6 * c + 5] & {16{odd_bucket_hot[q][2]}});
    end
  end

endmodule
