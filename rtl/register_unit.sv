// Register unit

module register_unit (
  input  logic        clk_reg,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // No register stores write data bits 31:17
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        test_enable,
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

  logic        core_req;
  logic        core_req_sync;
  logic        held_write;
  logic [11:0] held_addr;
  logic [16:0] held_wdata;
  logic        core_ack;
  logic        core_ack_sync;
  logic [31:0] read_data;

  register_port u_port (
    .clk          (clk_reg),
    .rst          (reg_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[16:0]),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_req     (core_req),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .core_ack_sync(core_ack_sync),
    .read_data    (read_data)
  );

  // Bring the request level into the core clock
  sync_2ff u_req_sync (
    .clk(clk_core),
    .d  (core_req),
    .q  (core_req_sync)
  );

  register_file_core u_file (
    .clk        (clk_core),
    .rst        (core_rst),
    .test_enable(test_enable),
    .req_sync   (core_req_sync),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .read_data  (read_data),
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

  // Return the acknowledge level to the register clock
  sync_2ff u_ack_sync (
    .clk(clk_reg),
    .d  (core_ack),
    .q  (core_ack_sync)
  );

endmodule
