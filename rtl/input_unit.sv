// Input unit

module input_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,
  input  logic         hold,
  input  logic [1:0]   bank_busy,
  input  logic         last_row_allowed,
  output logic         port_half,
  output logic         block_begin,
  output logic         block_abort,
  output logic         input_idle,
  output logic         frame_error,
  input  logic         pred_rd_en,
  input  logic [7:0]   pred_rd_addr,
  input  logic         src_rd_en,
  input  logic [6:0]   src_rd_addr,
  output logic [7:0]   rows_avail,
  output logic         blk_start,
  output logic         blk_half,
  output logic         blk_discard,
  output logic         pred_l0_ce,
  output logic         pred_l0_we,
  output logic         pred_l1_ce,
  output logic         pred_l1_we,
  output logic [7:0]   pred_addr,
  output logic [127:0] pred_wdata,
  output logic         src_ce,
  output logic         src_we,
  output logic [6:0]   src_addr,
  output logic [63:0]  src_wdata
);

  localparam int SAMPLES = 4;

  logic         accept;
  logic [9:0]   count;
  logic         at_first;
  logic         at_source;
  logic         at_final;
  logic         good_end;
  logic         bad_end;
  logic         next_first;
  logic         next_source;
  logic         next_last_row;
  logic         next_half;
  logic         source_gap;
  logic         main_valid;
  logic         main_free;
  logic         main_load;
  logic         main_clk;
  logic [127:0] main_data;
  logic [9:0]   main_index;
  logic         main_good;
  logic         main_bad;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_load;
  logic         skid_clk;
  logic [127:0] skid_data;
  logic [9:0]   skid_index;
  logic         skid_good;
  logic         skid_bad;
  logic         main_source;
  logic         source_write;
  logic         source_phase;
  logic         pred_write;
  logic         drain;
  logic         write_half;
  logic         first_write;
  logic         row_written;
  logic [3:0]   pair_row;
  logic [63:0]  source_word;

  // Count beats and check framing
  assign accept = in_valid & in_ready;
  assign at_first = count == 10'd0;
  assign at_source = count < 10'd32;
  assign at_final = count == 10'd543;
  assign good_end = in_last & at_final;
  assign bad_end = in_last ^ at_final;

  always_ff @(posedge clk)
    if (rst)
      count <= 10'd0;
    else if (accept)
      count <= (in_last | at_final) ? 10'd0 : count + 10'd1;

  always_ff @(posedge clk)
    if (rst)
      port_half <= 1'b0;
    else if (accept && good_end)
      port_half <= ~port_half;

  assign block_begin = accept & at_first;
  assign block_abort = accept & bad_end;

  // Decode the next beat ahead, so that in_ready leaves a flop
  assign next_first = accept ? (in_last | at_final) : at_first;
  assign next_source = accept ? (in_last | at_final | (count < 10'd31)) : at_source;
  assign next_last_row = accept ? (~in_last & (count == 10'd539)) : (count == 10'd540);
  assign next_half = port_half ^ (accept & good_end);
  assign source_gap = accept & at_source;

  always_ff @(posedge clk)
    if (rst)
      in_ready <= 1'b0;
    else
      in_ready <= ~skid_valid_next
                & ~(next_source & source_gap)
                & ~(next_first & (hold | bank_busy[next_half]))
                & ~(next_last_row & ~last_row_allowed);

  // Hold beats in the main and skid registers while the transform chain reads the memories
  assign main_free = ~main_valid | drain;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;
  assign skid_valid_next = skid_valid ? ~main_free : skid_load;

  always_ff @(posedge clk)
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= ~main_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(test_enable),
    .gated_clk  (main_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk)
    if (skid_valid) begin
      main_data <= skid_data;
      main_index <= skid_index;
      main_good <= skid_good;
      main_bad <= skid_bad;
    end else begin
      main_data <= in_data;
      main_index <= count;
      main_good <= good_end;
      main_bad <= bad_end;
    end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_index <= count;
    skid_good <= good_end;
    skid_bad <= bad_end;
  end

  // Write the main beat when the transform chain leaves the memory free. A source beat takes
  // two 64-bit writes, and a discarded block's last beat is dropped.
  assign main_source = main_index < 10'd32;
  assign source_write = main_valid & ~main_bad & main_source & ~src_rd_en;
  assign pred_write = main_valid & ~main_bad & ~main_source & ~pred_rd_en;
  assign drain = main_valid & (main_bad | pred_write | (source_write & source_phase));

  always_ff @(posedge clk)
    if (rst)
      source_phase <= 1'b0;
    else if (source_write)
      source_phase <= ~source_phase;

  always_ff @(posedge clk)
    if (rst)
      write_half <= 1'b0;
    else if (drain && main_good)
      write_half <= ~write_half;

  // Source memory port
  assign source_word = source_phase ? main_data[127:64] : main_data[63:0];

  always_comb
    for (int sample = 0; sample < SAMPLES; sample++)
      src_wdata[16*sample +: 16] = {6'd0, source_word[16*sample +: 10]};

  assign src_ce = src_rd_en | source_write;
  assign src_we = source_write;
  assign src_addr = src_rd_en ? src_rd_addr : {write_half, main_index[4:0], source_phase};

  // Prediction memory ports, addressed {pair, row, column half}
  assign pair_row = 4'(main_index[9:5] - 5'd1);
  assign pred_l0_ce = pred_rd_en | (pred_write & ~main_index[1]);
  assign pred_l0_we = pred_write & ~main_index[1];
  assign pred_l1_ce = pred_rd_en | (pred_write & main_index[1]);
  assign pred_l1_we = pred_write & main_index[1];
  assign pred_addr = pred_rd_en ? pred_rd_addr : {pair_row, main_index[4:2], main_index[0]};
  assign pred_wdata = main_data;

  // Start the block for the transform chain with its first prediction beat. The chain may still
  // be reading the previous block's last rows until then, and a block that ends before this beat
  // never reaches it.
  assign first_write = pred_write & (main_index == 10'd32);
  assign row_written = pred_write & (main_index[1:0] == 2'b11);

  always_ff @(posedge clk)
    if (rst)
      rows_avail <= 8'd0;
    else if (first_write)
      rows_avail <= 8'd0;
    else if (row_written)
      rows_avail <= rows_avail + 8'd1;

  always_ff @(posedge clk)
    if (rst)
      blk_half <= 1'b0;
    else if (first_write)
      blk_half <= write_half;

  always_ff @(posedge clk)
    if (rst) begin
      blk_start <= 1'b0;
      blk_discard <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      blk_start <= first_write;
      blk_discard <= drain & main_bad & (main_index > 10'd32);
      frame_error <= drain & main_bad;
    end

  assign input_idle = at_first & ~main_valid & ~skid_valid;

endmodule
