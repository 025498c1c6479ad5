// Row transform pass

module row_dct (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [7:0]  rows_avail,
  input  logic        blk_start,
  input  logic        blk_src_half,
  input  logic        blk_coef_half,
  input  logic        blk_discard,
  output logic        row_issue,
  output logic        row_phantom,
  output logic [2:0]  row_pair,
  output logic [3:0]  row_index,
  output logic        row_src_half,
  output logic        drop_block,
  input  logic        res_valid,
  input  logic [1:0]  res_pos,
  input  logic [43:0] res_data,
  output logic        tr_we,
  output logic [5:0]  tr_waddr,
  output logic [63:0] tr_wdata,
  output logic        row_tag,
  output logic [9:0]  write_done,
  output logic        coef_half,
  input  logic        col_tag,
  input  logic [9:0]  read_done
);

  // 128 rows and 4 flush rows, which push the last group out of the tiles
  localparam logic [7:0] LAST_ISSUE = 8'd132;

  logic        active;
  logic        live;
  logic        pending;
  logic [7:0]  issued;
  logic [1:0]  spacing;
  logic [9:0]  committed;
  logic        real_row;
  logic        available;
  logic        emits;
  logic        space;
  logic        issue;
  logic        row_emits;
  logic        block_end;
  logic [11:1] emit_delay;

  logic [3:0]   port_valid;
  logic [7:0]   port_phase;
  logic [7:0]   port_index;
  logic [63:0]  port_data;
  logic [63:0]  exit_word [4];

  logic [2:0]  write_pair;
  logic [1:0]  write_group;
  logic [1:0]  write_high;
  logic [1:0]  write_low;
  logic [1:0]  rotation;

  // Follow the input's blocks. A block that the input has closed has all rows in memory.
  assign drop_block = blk_discard & active & live & ~blk_start;
  assign block_end = active & (issued == LAST_ISSUE) & (write_done == 10'd512);

  always_ff @(posedge clk)
    if (rst) begin
      active <= 1'b0;
      live <= 1'b0;
      pending <= 1'b0;
    end else if (drop_block) begin
      active <= 1'b0;
      live <= 1'b0;
      pending <= 1'b0;
    end else if (block_end) begin
      active <= (pending | blk_start) & ~blk_discard;
      live <= 1'b1;
      pending <= 1'b0;
    end else if (blk_start) begin
      active <= active | ~blk_discard;
      live <= ~active;
      pending <= active & ~blk_discard;
    end else if (blk_discard)
      pending <= 1'b0;

  // Issue a row every fourth cycle at most. A row that pushes four words out of the tiles
  // waits until the column pass has read, for the previous pair, every address that those
  // words take. A block's first words also wait for the previous block's last reads.
  assign real_row = ~issued[7];
  assign available = ~real_row | ~live | (rows_avail > issued);
  assign emits = issued >= 8'd4;
  assign space = (row_tag == col_tag) & (committed + 10'd4 <= read_done + 10'd64);
  assign issue = active & (issued != LAST_ISSUE) & (spacing == 2'd0) & available & (~emits | space) & ~drop_block;

  always_ff @(posedge clk)
    if (rst || drop_block || block_end) begin
      issued <= 8'd0;
      committed <= 10'd0;
    end else if (issue) begin
      issued <= issued + 8'd1;
      committed <= committed + (emits ? 10'd4 : 10'd0);
    end

  always_ff @(posedge clk)
    if (rst)
      spacing <= 2'd0;
    else if (issue)
      spacing <= 2'd3;
    else if (spacing != 2'd0)
      spacing <= spacing - 2'd1;

  always_ff @(posedge clk)
    if (rst || drop_block)
      row_issue <= 1'b0;
    else
      row_issue <= issue;

  always_ff @(posedge clk)
    if (issue) begin
      row_phantom <= ~real_row;
      row_pair <= issued[6:4];
      row_index <= issued[3:0];
      row_emits <= emits;
    end

  // Take the block's memory halves with its first row
  always_ff @(posedge clk)
    if (issue && issued == 8'd0) begin
      row_src_half <= blk_src_half;
      coef_half <= blk_coef_half;
    end

  // Transform the residual rows
  dct16_partial #(
    .INPUT_WIDTH   (11),
    .SHIFT         (5),
    .LOW_HALF_FIRST(1'b1)
  ) u_dct (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .advance    (1'b1),
    .kill       (drop_block),
    .in_valid   (res_valid),
    .in_pos     (res_pos),
    .in_data    (res_data),
    .out_valid  (port_valid),
    .out_phase  (port_phase),
    .out_index  (port_index),
    .out_data   (port_data)
  );

  // Tile t holds the columns k = 4m + t of a group of four rows and takes them from port t
  // of the transform, one a cycle. It turns its entry direction after every fourth row.
  for (genvar tile = 0; tile < 4; tile++) begin : column_tile
    logic [1:0] rows;
    logic       across;

    always_ff @(posedge clk)
      if (rst || drop_block) begin
        rows <= 2'd0;
        across <= 1'b1;
      end else if (port_valid[tile] && port_phase[2*tile +: 2] == 2'd3) begin
        rows <= rows + 2'd1;
        if (rows == 2'd3)
          across <= ~across;
      end

    transpose_tile u_tile (
      .clk        (clk),
      .test_enable(test_enable),
      .load       (port_valid[tile]),
      .element    (port_index[2*tile +: 2]),
      .across     (across),
      .value      (port_data[16*tile +: 16]),
      .word       (exit_word[tile])
    );
  end

  // Write the leaving column of tiles 1, 3, 2 and 0 in cycles 8 to 11 after the row that
  // pushes it out, each in the cycle of that row's first load into the tile. With rows four
  // cycles apart that is the only cycle between the last value of the group and the first
  // of the next.
  always_ff @(posedge clk)
    if (rst || drop_block)
      emit_delay <= '0;
    else
      emit_delay <= {emit_delay[10:1], row_issue & row_emits};

  assign tr_we = |emit_delay[11:8];

  always_ff @(posedge clk)
    if (rst || drop_block || block_end)
      write_done <= 10'd0;
    else if (tr_we)
      write_done <= write_done + 10'd1;

  always_ff @(posedge clk)
    if (rst)
      row_tag <= 1'b0;
    else if (block_end)
      row_tag <= ~row_tag;

  // Rotate the address fields by the pair number modulo 3, so that each pair writes the
  // words in the order in which the column pass has read them for the previous pair
  assign write_pair = write_done[8:6];
  assign write_group = write_done[5:4];
  assign write_high = write_done[3:2];

  always_comb
    case (write_done[1:0])
      2'd0:    write_low = 2'd1;
      2'd1:    write_low = 2'd3;
      2'd2:    write_low = 2'd2;
      default: write_low = 2'd0;
    endcase

  always_comb
    case (write_pair)
      3'd0, 3'd3, 3'd6: rotation = 2'd0;
      3'd1, 3'd4, 3'd7: rotation = 2'd1;
      default:          rotation = 2'd2;
    endcase

  always_comb
    case (rotation)
      2'd0:    tr_waddr = {write_high, write_low, write_group};
      2'd1:    tr_waddr = {write_group, write_high, write_low};
      default: tr_waddr = {write_low, write_group, write_high};
    endcase

  assign tr_wdata = exit_word[write_low];

  // Check that a write replaces only a word that the column pass has read. The check starts
  // after the first reset, because until then simulation can start the counters anywhere.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (reset_seen && !rst && tr_we)
      assert (row_tag == col_tag && write_done < read_done + 10'd64);

endmodule
