// Coefficient bank

module coef_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_empty
);

  logic [1:0]   count;
  logic         accept;
  logic         drain;
  logic         head_load;
  logic         second_load;
  logic         head_clk;
  logic         second_clk;
  logic [7:0]   head_addr;
  logic [127:0] head_data;
  logic [7:0]   second_addr;
  logic [127:0] second_data;

  // Write buffer handshake
  assign wr_ready = ~count[1];
  assign wr_empty = count == 2'd0;
  assign accept = wr_valid & wr_ready;

  // Write the head word in any cycle without a lane read
  assign drain = (count != 2'd0) & ~rd_en;

  always_ff @(posedge clk)
    if (rst)
      count <= 2'd0;
    else
      count <= count + 2'(accept) - 2'(drain);

  // Refill the head from the second word or from the column pass
  assign head_load = (accept & ((count == 2'd0) | drain)) | (drain & count[1]);
  assign second_load = accept & (count == 2'd1) & ~drain;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge head_clk)
    if (count[1]) begin
      head_addr <= second_addr;
      head_data <= second_data;
    end else begin
      head_addr <= wr_addr;
      head_data <= wr_data;
    end

  always_ff @(posedge second_clk) begin
    second_addr <= wr_addr;
    second_data <= wr_data;
  end

  // Memory port, lane reads first
  sram_256x128 u_sram (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (rd_en | drain),
    .we         (~rd_en),
    .addr       (rd_en ? rd_addr : head_addr),
    .wdata      (head_data),
    .rdata      (rd_data)
  );

endmodule
