// Transpose tile

module transpose_tile (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic [1:0]  element,
  input  logic        across,
  input  logic [15:0] value,
  output logic [63:0] word
);

  logic [15:0] cell_value [4][4];

  // A row enters one value at a time, value m of it into row 3 - m (across) or column
  // 3 - m (down). A group enters along one axis while the previous group leaves along the
  // other, so every tile holds one group of four rows and no second buffer is needed.
  for (genvar i = 0; i < 4; i++) begin : tile_row
    for (genvar j = 0; j < 4; j++) begin : tile_column
      logic enable;
      logic element_clk;

      assign enable = load && element == 2'(across ? 3 - i : 3 - j);

      clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(test_enable),
        .gated_clk  (element_clk)
      );

      logic [15:0] across_source;
      logic [15:0] down_source;
      logic [15:0] stored;

      if (j == 0) begin : across_entry
        assign across_source = value;
      end else begin : across_shift
        assign across_source = cell_value[i][j-1];
      end

      if (i == 0) begin : down_entry
        assign down_source = value;
      end else begin : down_shift
        assign down_source = cell_value[i-1][j];
      end

      // Keep the complement in every second cell, so that a shift takes the inverted flop
      // output of the neighbour as it is
      localparam logic [15:0] POLARITY = {16{(i + j) % 2 == 1}};

      always_ff @(posedge element_clk)
        stored <= (across ? across_source : down_source) ^ POLARITY;

      assign cell_value[i][j] = stored ^ POLARITY;
    end
  end

  // Show the leaving column, row a of the group in lane a
  always_comb
    for (int a = 0; a < 4; a++)
      word[16*a +: 16] = across ? cell_value[3-a][3] : cell_value[3][3-a];

endmodule
