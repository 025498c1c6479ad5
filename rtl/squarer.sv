// Squarer with addend

module squarer #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  input  logic [2*WIDTH:0]   addend,
  output logic [2*WIDTH:0]   square
);

  logic [2*WIDTH:0] row [WIDTH];

  // Fold the symmetric partial products into one triangle
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      row[i] = '0;
      row[i][2*i] = value[i];
      for (int j = i + 1; j < WIDTH; j++) begin
        row[i][i+j+1] = value[i] & value[j];
      end
    end
  end

  // Sum the rows and the addend
  always_comb begin
    square = addend;
    for (int i = 0; i < WIDTH; i++) begin
      square = square + row[i];
    end
  end

endmodule
