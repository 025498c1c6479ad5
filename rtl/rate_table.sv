// Rate table copy

module rate_table (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              table_we,
  input  logic [5:0]        table_addr,
  input  logic [15:0]       table_wdata,
  input  logic [5:0]        table_raddr,
  output logic [15:0]       table_rdata,
  output logic [59:0][15:0] table_entry
);

  // Clock each entry only when it is written
  for (genvar index = 0; index < 60; index++) begin : g_entry
    logic entry_clk;
    logic [15:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (table_we && table_addr == 6'(index)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      held <= table_wdata;

    assign table_entry[index] = held;
  end

  // Read for the register port
  always_ff @(posedge clk)
    if (table_raddr < 6'd60)
      table_rdata <= table_entry[table_raddr];
    else
      table_rdata <= '0;

endmodule
