// 64x64 register file wrapper

module regfile_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Clock each port only in the cycles that use it
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (we),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (re),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (we),
    .ren_in   (re),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
