// Squarer

module squarer #(
  parameter int WIDTH = 16,
  parameter int SQUARE_WIDTH = 2 * WIDTH
) (
  input  logic [WIDTH-1:0]        value,
  output logic [SQUARE_WIDTH-1:0] square
);

  logic [SQUARE_WIDTH-1:0] row [WIDTH];

  // Fold the symmetric partial products: bit i contributes its own square and twice
  // its products with the higher bits
  always_comb
    for (int i = 0; i < WIDTH; i++)
      if (value[i])
        row[i] = ((SQUARE_WIDTH'(value) >> (i + 1)) << (2 * i + 2)) | (SQUARE_WIDTH'(1) << (2 * i));
      else
        row[i] = '0;

  // Sum the rows
  always_comb begin
    square = row[0];
    for (int i = 1; i < WIDTH; i++)
      square = square + row[i];
  end

endmodule
