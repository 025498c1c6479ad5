// Reset test input with a flop that no reset reaches on out_last

module rdo_ranker (clk_core, rst_core_n, clk_reg, rst_reg_n, in_valid, in_ready, in_last, in_data, out_valid,
  out_ready, out_last, out_pair, out_data, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en,
  test_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_reg;
  input rst_reg_n;
  input in_valid;
  output in_ready;
  input in_last;
  input [127:0] in_data;
  output out_valid;
  input out_ready;
  output out_last;
  output [2:0] out_pair;
  output [95:0] out_data;
  input reg_req;
  input reg_write;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input test_mode;
  input [16:0] scan_in;
  output [16:0] scan_out;

  wire first_n;
  wire first;
  wire core_rst;
  wire valid_next;
  wire valid_n;
  wire in_valid_n;
  wire toggle_n;
  wire ack_next;
  wire ack_n;

  // Core reset synchronizer
  DFFHQNx1_ASAP7_75t_L first_stage_reg (.CLK(clk_core), .D(rst_core_n), .QN(first_n));
  INVx1_ASAP7_75t_L first_inverter (.A(first_n), .Y(first));
  DFFHQNx1_ASAP7_75t_L second_stage_reg (.CLK(clk_core), .D(first), .QN(core_rst));

  // Valid flop, cleared by the core reset
  INVx1_ASAP7_75t_L valid_inverter (.A(in_valid), .Y(in_valid_n));
  NOR2x1_ASAP7_75t_L valid_gate (.A(core_rst), .B(in_valid_n), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk_core), .D(valid_next), .QN(valid_n));
  INVx1_ASAP7_75t_L valid_output (.A(valid_n), .Y(out_valid));

  // Ready flop, set once the core reset ends
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk_core), .D(core_rst), .QN(in_ready));

  // Toggle flop without a reset
  DFFHQNx1_ASAP7_75t_L toggle_reg (.CLK(clk_core), .D(toggle_n), .QN(toggle_n));
  BUFx2_ASAP7_75t_L last_output (.A(toggle_n), .Y(out_last));

  // Acknowledge flop, cleared by the register reset pin
  AND2x2_ASAP7_75t_L ack_gate (.A(reg_req), .B(rst_reg_n), .Y(ack_next));
  DFFHQNx1_ASAP7_75t_L ack_reg (.CLK(clk_reg), .D(ack_next), .QN(ack_n));
  INVx1_ASAP7_75t_L ack_output (.A(ack_n), .Y(reg_ack));

  // Constant outputs
  TIELOx1_ASAP7_75t_L pair_tie_0 (.L(out_pair[0]));
  TIELOx1_ASAP7_75t_L pair_tie_1 (.L(out_pair[1]));
  TIELOx1_ASAP7_75t_L pair_tie_2 (.L(out_pair[2]));
  assign out_data = 96'b0;
  assign reg_rdata = 32'b0;
  assign scan_out = 17'b0;

endmodule
