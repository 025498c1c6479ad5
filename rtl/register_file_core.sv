// Register file, core clock side

module register_file_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        req_sync,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [16:0] held_wdata,
  output logic        core_ack,
  output logic [31:0] read_data,
  output logic        hold,
  output logic [11:0] step,
  output logic [16:0] recip,
  output logic [15:0] escape,
  output logic        table_we,
  output logic [5:0]  table_addr,
  output logic [15:0] table_wdata,
  output logic [5:0]  table_raddr,
  input  logic [15:0] table_rdata,
  input  logic        idle,
  input  logic        frame_error,
  input  logic        block_sent
);

  // Address map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_STEP = 12'h002;
  localparam logic [11:0] ADDR_RECIP = 12'h003;
  localparam logic [11:0] ADDR_ESCAPE = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h005;
  localparam logic [11:0] ADDR_DISCARDS = 12'h006;
  localparam logic [5:0]  TABLE_PAGE = 6'h04;
  localparam logic [3:0]  TABLE_PAST_END = 4'hf;

  logic        request;
  logic        access_valid;
  logic        access_commit;
  logic        access_write;
  logic [11:0] access_addr;
  logic [16:0] access_wdata;
  logic        control_hit;
  logic        status_hit;
  logic        step_hit;
  logic        recip_hit;
  logic        escape_hit;
  logic        blocks_hit;
  logic        discards_hit;
  logic        table_hit;
  logic        protected_hit;
  logic        write_commit;
  logic        allowed;
  logic        refused;
  logic        status_write;
  logic        step_we;
  logic        recip_we;
  logic        escape_we;
  logic        step_clk;
  logic        recip_clk;
  logic        escape_clk;
  logic        write_refused_flag;
  logic        frame_error_flag;
  logic [31:0] blocks;
  logic [15:0] discards;
  logic [31:0] read_value;

  // Take one access per request, after the previous one has finished
  assign request = req_sync & ~core_ack & ~access_valid & ~access_commit & ~table_we;

  // Sample the held access, which is stable while the synchronized request is high
  always_ff @(posedge clk)
    if (request) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end

  // Give the lanes one cycle to return a table entry
  always_ff @(posedge clk)
    if (rst) begin
      access_valid <= 1'b0;
      access_commit <= 1'b0;
    end else begin
      access_valid <= request;
      access_commit <= access_valid;
    end

  // Acknowledge until the request falls
  always_ff @(posedge clk)
    if (rst)
      core_ack <= 1'b0;
    else
      core_ack <= req_sync & (core_ack | access_commit);

  // Decode the address
  assign control_hit = access_addr == ADDR_CONTROL;
  assign status_hit = access_addr == ADDR_STATUS;
  assign step_hit = access_addr == ADDR_STEP;
  assign recip_hit = access_addr == ADDR_RECIP;
  assign escape_hit = access_addr == ADDR_ESCAPE;
  assign blocks_hit = access_addr == ADDR_BLOCKS;
  assign discards_hit = access_addr == ADDR_DISCARDS;
  assign table_hit = access_addr[11:6] == TABLE_PAGE && access_addr[5:2] != TABLE_PAST_END;
  assign protected_hit = step_hit | recip_hit | escape_hit | table_hit;

  // Qualify writes
  assign write_commit = access_commit & access_write;
  assign allowed = hold & idle;
  assign refused = write_commit & protected_hit & ~allowed;
  assign status_write = write_commit & status_hit;
  assign step_we = write_commit & step_hit & allowed;
  assign recip_we = write_commit & recip_hit & allowed;
  assign escape_we = write_commit & escape_hit & allowed;

  // Control
  always_ff @(posedge clk)
    if (rst)
      hold <= 1'b1;
    else if (write_commit && control_hit)
      hold <= access_wdata[0];

  // Sticky status, a new event winning over a clear in the same cycle
  always_ff @(posedge clk)
    if (rst) begin
      write_refused_flag <= 1'b0;
      frame_error_flag <= 1'b0;
    end else begin
      write_refused_flag <= refused | (write_refused_flag & ~(status_write & access_wdata[1]));
      frame_error_flag <= frame_error | (frame_error_flag & ~(status_write & access_wdata[2]));
    end

  // Count rankings sent
  always_ff @(posedge clk)
    if (rst)
      blocks <= 32'd0;
    else if (block_sent)
      blocks <= blocks + 32'd1;

  // Count discarded blocks, holding at the top
  always_ff @(posedge clk)
    if (rst)
      discards <= 16'd0;
    else if (frame_error && discards != 16'hffff)
      discards <= discards + 16'd1;

  // Slice parameters, clocked only when written
  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (step_we),
    .test_enable(test_enable),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk)
    step <= access_wdata[11:0];

  clock_gate u_recip_gate (
    .clk        (clk),
    .enable     (recip_we),
    .test_enable(test_enable),
    .gated_clk  (recip_clk)
  );

  always_ff @(posedge recip_clk)
    recip <= access_wdata[16:0];

  clock_gate u_escape_gate (
    .clk        (clk),
    .enable     (escape_we),
    .test_enable(test_enable),
    .gated_clk  (escape_clk)
  );

  always_ff @(posedge escape_clk)
    escape <= access_wdata[15:0];

  // Table writes to both lanes, one cycle after the commit
  always_ff @(posedge clk)
    if (rst)
      table_we <= 1'b0;
    else
      table_we <= write_commit & table_hit & allowed;

  assign table_addr = access_addr[5:0];
  assign table_wdata = access_wdata[15:0];
  assign table_raddr = access_addr[5:0];

  // Select read data
  always_comb
    if (control_hit)
      read_value = {31'd0, hold};
    else if (status_hit)
      read_value = {29'd0, frame_error_flag, write_refused_flag, idle};
    else if (step_hit)
      read_value = {20'd0, step};
    else if (recip_hit)
      read_value = {15'd0, recip};
    else if (escape_hit)
      read_value = {16'd0, escape};
    else if (blocks_hit)
      read_value = blocks;
    else if (discards_hit)
      read_value = {16'd0, discards};
    else if (table_hit)
      read_value = {16'd0, table_rdata};
    else
      read_value = 32'd0;

  // Hold read data for the port, with no reset so that a core reset cannot change it in flight
  always_ff @(posedge clk)
    if (access_commit && !access_write)
      read_data <= read_value;

endmodule
