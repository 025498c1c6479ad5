// rdo_ranker top level

module rdo_ranker #(
  // Only the two-lane build is wired
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [2:0]   out_pair,
  output logic [95:0]  out_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are inserted in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  logic         core_rst;
  logic         reg_rst;
  logic         test_enable;

  logic         hold;
  logic [11:0]  step;
  logic [16:0]  recip;
  logic [15:0]  escape;
  logic         table_we;
  logic [5:0]   table_addr;
  logic [15:0]  table_wdata;
  logic [5:0]   table_raddr;
  logic [15:0]  table_rdata;
  logic         idle;
  logic         frame_error;
  logic         block_sent;

  logic         port_half;
  logic         block_begin;
  logic         block_abort;
  logic         input_idle;
  logic [1:0]   bank_busy;
  logic         last_row_allowed;

  logic         pred_rd_en;
  logic [7:0]   pred_rd_addr;
  logic [127:0] pred_l0_rdata;
  logic [127:0] pred_l1_rdata;
  logic         pred_l0_ce;
  logic         pred_l0_we;
  logic         pred_l1_ce;
  logic         pred_l1_we;
  logic [7:0]   pred_addr;
  logic [127:0] pred_wdata;
  logic         src_rd_en;
  logic [6:0]   src_rd_addr;
  logic [63:0]  src_rdata;
  logic         src_ce;
  logic         src_we;
  logic [6:0]   src_addr;
  logic [63:0]  src_wdata;
  logic [7:0]   rows_avail;
  logic         blk_start;
  logic         blk_half;
  logic         blk_discard;
  logic         blk_coefs_done;

  logic         transpose_we;
  logic [5:0]   transpose_waddr;
  logic [63:0]  transpose_wdata;
  logic         transpose_re;
  logic [5:0]   transpose_raddr;
  logic [63:0]  transpose_rdata;

  logic         row_issue;
  logic         row_phantom;
  logic [2:0]   row_pair;
  logic [3:0]   row_index;
  logic         row_src_half;
  logic         drop_block;
  logic         res_valid;
  logic [1:0]   res_pos;
  logic [43:0]  res_data;
  logic         row_tag;
  logic         col_tag;
  logic [9:0]   write_done;
  logic [9:0]   read_done;
  logic         coef_half;

  logic         coef_a_wr_valid;
  logic         coef_a_wr_ready;
  logic         coef_a_wr_empty;
  logic         coef_b_wr_valid;
  logic         coef_b_wr_ready;
  logic         coef_b_wr_empty;
  logic [7:0]   coef_wr_addr;
  logic [127:0] coef_wr_data;

  logic         lane_start;
  logic         start_half;
  logic [1:0]   lane_ready;
  logic [10:0]  lane0_cycles_left;
  logic         lane0_rd_en;
  logic [7:0]   lane0_rd_addr;
  logic [127:0] lane0_rd_data;
  logic         lane1_rd_en;
  logic [7:0]   lane1_rd_addr;
  logic [127:0] lane1_rd_data;
  logic [1:0]   lane_result_valid;
  logic         results_valid;
  logic         results_take;
  logic         ranking_ready;
  logic [159:0] lane0_cost;
  logic [127:0] lane0_rate;
  logic [159:0] lane1_cost;
  logic [127:0] lane1_rate;

  // Resets and test
  reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n_pin(rst_core_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  reset_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .rst_n_pin(rst_reg_n),
    .test_mode(test_mode),
    .rst      (reg_rst)
  );

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // Registers
  register_unit u_regs (
    .clk_reg    (clk_reg),
    .reg_rst    (reg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .core_rst   (core_rst),
    .test_enable(test_enable),
    .hold       (hold),
    .step       (step),
    .recip      (recip),
    .escape     (escape),
    .table_we   (table_we),
    .table_addr (table_addr),
    .table_wdata(table_wdata),
    .table_raddr(table_raddr),
    .table_rdata(table_rdata),
    .idle       (idle),
    .frame_error(frame_error),
    .block_sent (block_sent)
  );

  // Input and block control
  input_unit u_input (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_enable     (test_enable),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_last         (in_last),
    .in_data         (in_data),
    .hold            (hold),
    .bank_busy       (bank_busy),
    .last_row_allowed(last_row_allowed),
    .port_half       (port_half),
    .block_begin     (block_begin),
    .block_abort     (block_abort),
    .input_idle      (input_idle),
    .frame_error     (frame_error),
    .pred_rd_en      (pred_rd_en),
    .pred_rd_addr    (pred_rd_addr),
    .src_rd_en       (src_rd_en),
    .src_rd_addr     (src_rd_addr),
    .rows_avail      (rows_avail),
    .blk_start       (blk_start),
    .blk_half        (blk_half),
    .blk_discard     (blk_discard),
    .pred_l0_ce      (pred_l0_ce),
    .pred_l0_we      (pred_l0_we),
    .pred_l1_ce      (pred_l1_ce),
    .pred_l1_we      (pred_l1_we),
    .pred_addr       (pred_addr),
    .pred_wdata      (pred_wdata),
    .src_ce          (src_ce),
    .src_we          (src_we),
    .src_addr        (src_addr),
    .src_wdata       (src_wdata)
  );

  block_control #(
    .LANES(LANES)
  ) u_control (
    .clk              (clk_core),
    .rst              (core_rst),
    .port_half        (port_half),
    .block_begin      (block_begin),
    .block_abort      (block_abort),
    .input_idle       (input_idle),
    .bank_busy        (bank_busy),
    .last_row_allowed (last_row_allowed),
    .blk_coefs_done   (blk_coefs_done),
    .bank_a_empty     (coef_a_wr_empty),
    .bank_b_empty     (coef_b_wr_empty),
    .lane_ready       (lane_ready),
    .cycles_left      (lane0_cycles_left),
    .lane_start       (lane_start),
    .start_half       (start_half),
    .lane_result_valid(lane_result_valid),
    .results_valid    (results_valid),
    .results_take     (results_take),
    .ranking_ready    (ranking_ready),
    .idle             (idle)
  );

  // Prediction and source memories
  sram_256x128 u_pred_l0 (
    .clk        (clk_core),
    .test_enable(test_enable),
    .ce         (pred_l0_ce),
    .we         (pred_l0_we),
    .addr       (pred_addr),
    .wdata      (pred_wdata),
    .rdata      (pred_l0_rdata)
  );

  sram_256x128 u_pred_l1 (
    .clk        (clk_core),
    .test_enable(test_enable),
    .ce         (pred_l1_ce),
    .we         (pred_l1_we),
    .addr       (pred_addr),
    .wdata      (pred_wdata),
    .rdata      (pred_l1_rdata)
  );

  sram_128x64 u_source (
    .clk        (clk_core),
    .test_enable(test_enable),
    .ce         (src_ce),
    .we         (src_we),
    .addr       (src_addr),
    .wdata      (src_wdata),
    .rdata      (src_rdata)
  );

  // Transform chain
  residual u_residual (
    .clk          (clk_core),
    .rst          (core_rst),
    .test_enable  (test_enable),
    .drop_block   (drop_block),
    .row_issue    (row_issue),
    .row_phantom  (row_phantom),
    .row_pair     (row_pair),
    .row_index    (row_index),
    .row_src_half (row_src_half),
    .pred_rd_en   (pred_rd_en),
    .pred_rd_addr (pred_rd_addr),
    .pred_l0_rdata(pred_l0_rdata),
    .pred_l1_rdata(pred_l1_rdata),
    .src_rd_en    (src_rd_en),
    .src_rd_addr  (src_rd_addr),
    .src_rdata    (src_rdata),
    .res_valid    (res_valid),
    .res_pos      (res_pos),
    .res_data     (res_data)
  );

  row_dct u_row_dct (
    .clk          (clk_core),
    .rst          (core_rst),
    .test_enable  (test_enable),
    .rows_avail   (rows_avail),
    .blk_start    (blk_start),
    .blk_src_half (blk_half),
    .blk_coef_half(blk_half),
    .blk_discard  (blk_discard),
    .row_issue    (row_issue),
    .row_phantom  (row_phantom),
    .row_pair     (row_pair),
    .row_index    (row_index),
    .row_src_half (row_src_half),
    .drop_block   (drop_block),
    .res_valid    (res_valid),
    .res_pos      (res_pos),
    .res_data     (res_data),
    .tr_we        (transpose_we),
    .tr_waddr     (transpose_waddr),
    .tr_wdata     (transpose_wdata),
    .row_tag      (row_tag),
    .write_done   (write_done),
    .coef_half    (coef_half),
    .col_tag      (col_tag),
    .read_done    (read_done)
  );

  regfile_64x64 u_transpose (
    .clk        (clk_core),
    .test_enable(test_enable),
    .we         (transpose_we),
    .waddr      (transpose_waddr),
    .wdata      (transpose_wdata),
    .re         (transpose_re),
    .raddr      (transpose_raddr),
    .rdata      (transpose_rdata)
  );

  col_dct u_col_dct (
    .clk            (clk_core),
    .rst            (core_rst),
    .test_enable    (test_enable),
    .row_tag        (row_tag),
    .write_done     (write_done),
    .coef_half      (coef_half),
    .drop_block     (drop_block),
    .col_tag        (col_tag),
    .read_done      (read_done),
    .tr_re          (transpose_re),
    .tr_raddr       (transpose_raddr),
    .tr_rdata       (transpose_rdata),
    .coef_a_wr_valid(coef_a_wr_valid),
    .coef_a_wr_ready(coef_a_wr_ready),
    .coef_b_wr_valid(coef_b_wr_valid),
    .coef_b_wr_ready(coef_b_wr_ready),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .blk_coefs_done (blk_coefs_done)
  );

  // Coefficient banks, one for each lane
  coef_bank u_coef_a (
    .clk        (clk_core),
    .rst        (core_rst),
    .test_enable(test_enable),
    .rd_en      (lane0_rd_en),
    .rd_addr    (lane0_rd_addr),
    .rd_data    (lane0_rd_data),
    .wr_valid   (coef_a_wr_valid),
    .wr_ready   (coef_a_wr_ready),
    .wr_addr    (coef_wr_addr),
    .wr_data    (coef_wr_data),
    .wr_empty   (coef_a_wr_empty)
  );

  coef_bank u_coef_b (
    .clk        (clk_core),
    .rst        (core_rst),
    .test_enable(test_enable),
    .rd_en      (lane1_rd_en),
    .rd_addr    (lane1_rd_addr),
    .rd_data    (lane1_rd_data),
    .wr_valid   (coef_b_wr_valid),
    .wr_ready   (coef_b_wr_ready),
    .wr_addr    (coef_wr_addr),
    .wr_data    (coef_wr_data),
    .wr_empty   (coef_b_wr_empty)
  );

  // Lanes, both written with every table entry
  rdo_lane u_lane0 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (test_enable),
    .start       (lane_start),
    .start_half  (start_half),
    .ready       (lane_ready[0]),
    .cycles_left (lane0_cycles_left),
    .coef_rd_en  (lane0_rd_en),
    .coef_rd_addr(lane0_rd_addr),
    .coef_rd_data(lane0_rd_data),
    .step        (step),
    .recip       (recip),
    .escape      (escape),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_raddr (table_raddr),
    .table_rdata (table_rdata),
    .result_valid(lane_result_valid[0]),
    .result_ready(results_take),
    .result_cost (lane0_cost),
    .result_rate (lane0_rate)
  );

  // Lane 1 runs in step with lane 0, so its count and table copy are not read
  /* verilator lint_off PINCONNECTEMPTY */
  rdo_lane u_lane1 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (test_enable),
    .start       (lane_start),
    .start_half  (start_half),
    .ready       (lane_ready[1]),
    .cycles_left (),
    .coef_rd_en  (lane1_rd_en),
    .coef_rd_addr(lane1_rd_addr),
    .coef_rd_data(lane1_rd_data),
    .step        (step),
    .recip       (recip),
    .escape      (escape),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_raddr (table_raddr),
    .table_rdata (),
    .result_valid(lane_result_valid[1]),
    .result_ready(results_take),
    .result_cost (lane1_cost),
    .result_rate (lane1_rate)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Ranking
  ranking u_ranking (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (test_enable),
    .result_valid(results_valid),
    .result_ready(ranking_ready),
    .result_cost ({lane1_cost, lane0_cost}),
    .result_rate ({lane1_rate, lane0_rate}),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_pair    (out_pair),
    .out_data    (out_data),
    .block_sent  (block_sent)
  );

endmodule
