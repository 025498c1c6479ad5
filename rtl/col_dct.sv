// Column transform pass

module col_dct (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         row_tag,
  input  logic [9:0]   write_done,
  input  logic         coef_half,
  input  logic         drop_block,
  output logic         col_tag,
  output logic [9:0]   read_done,
  output logic         tr_re,
  output logic [5:0]   tr_raddr,
  input  logic [63:0]  tr_rdata,
  output logic         coef_a_wr_valid,
  input  logic         coef_a_wr_ready,
  output logic         coef_b_wr_valid,
  input  logic         coef_b_wr_ready,
  output logic [7:0]   coef_wr_addr,
  output logic [127:0] coef_wr_data,
  output logic         blk_coefs_done
);

  // Map a scan index of a 4x4 group to (x, y) and back
  function automatic int scan_x(int index);
    int count;
    count = 0;
    for (int diagonal = 0; diagonal < 7; diagonal++)
      for (int y = 3; y >= 0; y--)
        if (diagonal - y >= 0 && diagonal - y <= 3) begin
          if (count == index)
            return diagonal - y;
          count++;
        end
    return 0;
  endfunction

  function automatic int scan_y(int index);
    int count;
    count = 0;
    for (int diagonal = 0; diagonal < 7; diagonal++)
      for (int y = 3; y >= 0; y--)
        if (diagonal - y >= 0 && diagonal - y <= 3) begin
          if (count == index)
            return y;
          count++;
        end
    return 0;
  endfunction

  function automatic int scan_index(int x, int y);
    for (int index = 0; index < 16; index++)
      if (scan_x(index) == x && scan_y(index) == y)
        return index;
    return 0;
  endfunction

  logic        dropping;
  logic        kill;
  logic        stall;
  logic        advance;
  logic        block_ready;
  logic [9:0]  threshold;
  logic        reading;
  logic [2:0]  read_pair;
  logic [1:0]  read_high;
  logic [1:0]  read_low;
  logic [1:0]  read_group;
  logic [1:0]  write_position;
  logic [1:0]  rotation;
  logic        emit_half;
  logic        data_valid;
  logic [1:0]  data_pos;

  logic [3:0]   port_valid;
  logic [7:0]   port_phase;
  logic [7:0]   port_index;
  logic [63:0]  port_data;
  logic [7:0]   port_column [4];
  logic [3:0]   port_stall;
  logic [7:0]   complete;
  logic         block_sent;
  logic [15:0]  stored [4][4][4];

  logic [7:0]   emitted;
  logic [2:0]   emit_pair;
  logic [1:0]   emit_gx;
  logic [1:0]   emit_gy;
  logic         emit_word;
  logic         word_ready;
  logic         word_valid;
  logic         bank_ready;
  logic         handshake;
  logic [3:0]   group_scan;

  // Drop the block's own columns and start no new one. The previous block's last words
  // can still be on their way to the banks, so nothing is cleared before the first read.
  assign dropping = drop_block & (col_tag == row_tag);
  assign kill = dropping & (read_done != 10'd0);

  // Start a column once the row pass has written its four columns of group 3
  assign read_pair = read_done[8:6];
  assign read_high = read_done[5:4];
  assign read_low = read_done[3:2];
  assign threshold = {1'b0, read_pair, 6'd0} + 10'd52 + {6'd0, read_high, 2'd0};
  assign block_ready = (col_tag != row_tag) | (write_done >= threshold);

  // A block's first column also waits for the last words of the block before it, so that
  // the column and word counts stay within one block
  assign reading = (read_done[1:0] != 2'd0) | (block_ready & (read_done != 10'd0 | complete == 8'd0));
  assign tr_re = reading & advance & ~dropping;

  always_ff @(posedge clk)
    if (rst || kill)
      read_done <= 10'd0;
    else if (tr_re)
      read_done <= read_done == 10'd511 ? 10'd0 : read_done + 10'd1;

  always_ff @(posedge clk)
    if (rst)
      col_tag <= 1'b0;
    else if (tr_re && read_done == 10'd511)
      col_tag <= ~col_tag;

  always_ff @(posedge clk)
    if (tr_re && read_done == 10'd0)
      emit_half <= coef_half;

  // Read the groups in the order 1, 3, 2, 0 and rotate the address as the row pass does
  always_comb
    case (read_done[1:0])
      2'd0:    read_group = 2'd1;
      2'd1:    read_group = 2'd3;
      2'd2:    read_group = 2'd2;
      default: read_group = 2'd0;
    endcase

  // Find column k's place in the row pass's write order, for the read check
  always_comb
    case (read_low)
      2'd0:    write_position = 2'd3;
      2'd1:    write_position = 2'd0;
      2'd2:    write_position = 2'd2;
      default: write_position = 2'd1;
    endcase

  always_comb
    case (read_pair)
      3'd0, 3'd3, 3'd6: rotation = 2'd0;
      3'd1, 3'd4, 3'd7: rotation = 2'd1;
      default:          rotation = 2'd2;
    endcase

  always_comb
    case (rotation)
      2'd0:    tr_raddr = {read_high, read_low, read_group};
      2'd1:    tr_raddr = {read_group, read_high, read_low};
      default: tr_raddr = {read_low, read_group, read_high};
    endcase

  // Transform the columns
  always_ff @(posedge clk)
    if (rst || kill)
      data_valid <= 1'b0;
    else if (advance)
      data_valid <= tr_re;

  always_ff @(posedge clk)
    if (advance)
      data_pos <= read_done[1:0];

  dct16_partial #(
    .INPUT_WIDTH   (16),
    .SHIFT         (10),
    .LOW_HALF_FIRST(1'b0),
    .STALL         (1'b1),
    .COLUMN_TIMING (1'b1)
  ) u_dct (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .advance    (advance),
    .kill       (kill),
    .in_valid   (data_valid),
    .in_pos     (data_pos),
    .in_data    (tr_rdata),
    .out_valid  (port_valid),
    .out_phase  (port_phase),
    .out_index  (port_index),
    .out_data   (port_data)
  );

  // Keep the last four columns. Column x of the next four replaces column x value by value,
  // and the whole pass stops while a value that it would replace is still needed by a word
  // waiting for the bank. Port t loads value v = 4m + t, with m its index, and port 0 ends
  // each column.
  for (genvar t = 0; t < 4; t++) begin : port_storage
    logic [1:0] phase;
    logic [1:0] index;
    logic [5:0] slot;
    logic [8:0] needed;

    assign phase = port_phase[2*t +: 2];
    assign index = port_index[2*t +: 2];
    assign slot = port_column[t][7:2];

    // Find the word of the previous four columns that reads this value
    always_comb
      case ({port_column[t][1:0], 2'(t)})
        4'b00_00, 4'b00_01, 4'b01_00, 4'b00_10, 4'b01_01, 4'b10_00, 4'b00_11, 4'b01_10:
          needed = {slot - 6'd1, 1'b0, index};
        default:
          needed = {slot - 6'd1, 1'b1, index};
      endcase

    assign port_stall[t] = port_valid[t] && slot != 6'd0 && {1'b0, emitted} <= needed;

    always_ff @(posedge clk)
      if (rst || kill || block_sent)
        port_column[t] <= 8'd0;
      else if (advance && port_valid[t] && phase == 2'd3)
        port_column[t] <= port_column[t] + 8'd1;

    for (genvar x = 0; x < 4; x++) begin : column_storage
      for (genvar p = 0; p < 4; p++) begin : phase_storage
        logic        load_clk;
        logic [15:0] value;

        clock_gate u_gate (
          .clk        (clk),
          .enable     (advance && port_valid[t] && port_column[t][1:0] == 2'(x) && index == 2'(p)),
          .test_enable(test_enable),
          .gated_clk  (load_clk)
        );

        always_ff @(posedge load_clk)
          value <= port_data[16*t +: 16];

        assign stored[x][t][p] = value;
      end
    end
  end

  assign stall = |port_stall;
  assign advance = ~stall | rst | kill;
  assign complete = port_column[0];
  assign block_sent = handshake && emitted == 8'd255;

  // Send the first halves of the four groups once column 2 is complete, the second halves
  // once column 3 is complete. Words go out in the order {pair, gx, half, gy}.
  assign emit_pair = emitted[7:5];
  assign emit_gx = emitted[4:3];
  assign emit_word = emitted[2];
  assign emit_gy = emitted[1:0];
  assign word_ready = complete > {1'b0, emitted[7:3], 1'b1, emit_word};
  assign word_valid = word_ready & ~kill;
  assign bank_ready = emit_pair[2] ? coef_b_wr_ready : coef_a_wr_ready;
  assign handshake = word_valid & bank_ready;

  // Offer the word to the bank of its pair, pairs 4 to 7 to bank b
  assign coef_a_wr_valid = word_valid & ~emit_pair[2];
  assign coef_b_wr_valid = word_valid & emit_pair[2];

  // Count the words taken and mark the block's last one
  always_ff @(posedge clk)
    if (rst || kill)
      emitted <= 8'd0;
    else if (handshake)
      emitted <= emitted + 8'd1;

  always_ff @(posedge clk)
    if (rst)
      blk_coefs_done <= 1'b0;
    else
      blk_coefs_done <= block_sent;

  // Address the word by the scan index of its group
  always_comb
    case ({emit_gx, emit_gy})
      4'h0:    group_scan = 4'(scan_index(0, 0));
      4'h1:    group_scan = 4'(scan_index(0, 1));
      4'h2:    group_scan = 4'(scan_index(0, 2));
      4'h3:    group_scan = 4'(scan_index(0, 3));
      4'h4:    group_scan = 4'(scan_index(1, 0));
      4'h5:    group_scan = 4'(scan_index(1, 1));
      4'h6:    group_scan = 4'(scan_index(1, 2));
      4'h7:    group_scan = 4'(scan_index(1, 3));
      4'h8:    group_scan = 4'(scan_index(2, 0));
      4'h9:    group_scan = 4'(scan_index(2, 1));
      4'hA:    group_scan = 4'(scan_index(2, 2));
      4'hB:    group_scan = 4'(scan_index(2, 3));
      4'hC:    group_scan = 4'(scan_index(3, 0));
      4'hD:    group_scan = 4'(scan_index(3, 1));
      4'hE:    group_scan = 4'(scan_index(3, 2));
      default: group_scan = 4'(scan_index(3, 3));
    endcase

  assign coef_wr_addr = {emit_half, emit_pair[1:0], group_scan, emit_word};

  // Fill lane i with scan index 8h + i of the group
  for (genvar lane = 0; lane < 8; lane++) begin : word_lane
    logic [15:0] candidate [2][4];

    for (genvar half = 0; half < 2; half++) begin : word_half
      for (genvar gy = 0; gy < 4; gy++) begin : group_row
        assign candidate[half][gy] = stored[scan_x(8*half + lane)][scan_y(8*half + lane)][gy];
      end
    end

    assign coef_wr_data[16*lane +: 16] = candidate[emit_word][emit_gy];
  end

  // Check that every read finds its word written. The check starts after the first reset,
  // because until then simulation can start the counters anywhere.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (reset_seen && !rst && tr_re && col_tag == row_tag)
      assert ({1'b0, read_pair, read_group, read_high, write_position} < write_done);

endmodule
