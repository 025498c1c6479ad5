// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Sample the pin in plain flops, because the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    second_stage <= first_stage;
  end

  // Bypass the synchronizer in test so that the pin controls the reset directly
  assign rst = test_mode ? ~rst_n_pin : ~second_stage;

endmodule
