// Bi-prediction residual

module residual (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         drop_block,
  input  logic         row_issue,
  input  logic         row_phantom,
  input  logic [2:0]   row_pair,
  input  logic [3:0]   row_index,
  input  logic         row_src_half,
  output logic         pred_rd_en,
  output logic [7:0]   pred_rd_addr,
  input  logic [127:0] pred_l0_rdata,
  input  logic [127:0] pred_l1_rdata,
  output logic         src_rd_en,
  output logic [6:0]   src_rd_addr,
  input  logic [63:0]  src_rdata,
  output logic         res_valid,
  output logic [1:0]   res_pos,
  output logic [43:0]  res_data
);

  localparam logic signed [17:0] OFFSET = 18'sd16399;

  logic [5:1]  step;
  logic        phantom;
  logic [2:0]  pair;
  logic [3:0]  row;
  logic        src_half;
  logic [1:0]  quarter;
  logic        upper_lanes;
  logic        average_clk;

  logic signed [17:0] pred_sum [8];
  logic signed [17:0] pred_carry [8];
  logic [12:0]        bipred_n [8];
  logic [43:0]        res_data_n;
  logic [9:0]         pred_value [4];
  logic [10:0]        difference [4];

  // Run a row in six steps, with prediction reads in steps 0 and 2, source reads in 1 to 4
  // and residuals in 2 to 5
  always_ff @(posedge clk)
    if (rst || drop_block)
      step <= '0;
    else
      step <= {step[4:1], row_issue};

  always_ff @(posedge clk)
    if (row_issue) begin
      phantom <= row_phantom;
      pair <= row_pair;
      row <= row_index;
      src_half <= row_src_half;
    end

  // Read both prediction halves of the row, then the source in the order 0, 1, 3, 2
  assign pred_rd_en = (row_issue & ~row_phantom) | (step[2] & ~phantom);
  assign pred_rd_addr = row_issue ? {row_pair, row_index, 1'b0} : {pair, row, 1'b1};

  always_comb
    case (1'b1)
      step[1]: quarter = 2'd0;
      step[2]: quarter = 2'd1;
      step[3]: quarter = 2'd3;
      default: quarter = 2'd2;
    endcase

  assign src_rd_en = (step[1] | step[2] | step[3] | step[4]) & ~phantom;
  assign src_rd_addr = {src_half, row, quarter};

  // Average the two predictions with the 16384 offset and the rounding 16 in carry-save form.
  // The full adders give their outputs inverted, so both rows are kept inverted, and the
  // complement of their sum is the true sum when the offset is one lower. Registers named _n
  // hold the complement, because the kit flop has only an inverted output.
  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [17:0] first;
      logic signed [17:0] second;
      first = 18'(signed'(pred_l0_rdata[16*lane +: 16]));
      second = 18'(signed'(pred_l1_rdata[16*lane +: 16]));
      pred_sum[lane] = ~(first ^ second ^ OFFSET);
      pred_carry[lane] = ~(((first & second) | (first & OFFSET) | (second & OFFSET)) <<< 1);
    end

  clock_gate u_average_gate (
    .clk        (clk),
    .enable     (step[1] | step[3]),
    .test_enable(test_enable),
    .gated_clk  (average_clk)
  );

  always_ff @(posedge average_clk)
    for (int lane = 0; lane < 8; lane++)
      bipred_n[lane] <= 13'((pred_sum[lane] + pred_carry[lane]) >>> 5);

  // Clip the prediction and subtract it from the source
  assign upper_lanes = step[3] | step[4];

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [12:0] average;
      average = ~(upper_lanes ? bipred_n[4+lane] : bipred_n[lane]);
      if (average[12])
        pred_value[lane] = 10'd0;
      else if (average[11:10] != 2'd0)
        pred_value[lane] = 10'd1023;
      else
        pred_value[lane] = average[9:0];
      difference[lane] = {1'b0, src_rdata[16*lane +: 10]} - {1'b0, pred_value[lane]};
    end

  always_ff @(posedge clk)
    if (rst || drop_block)
      res_valid <= 1'b0;
    else
      res_valid <= step[2] | step[3] | step[4] | step[5];

  always_ff @(posedge clk) begin
    res_pos <= {step[4] | step[5], step[3] | step[5]};
    for (int lane = 0; lane < 4; lane++)
      res_data_n[11*lane +: 11] <= ~difference[lane];
  end

  assign res_data = ~res_data_n;

endmodule
