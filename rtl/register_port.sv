// Register port, register clock side

module register_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [16:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [16:0] held_wdata,
  input  logic        core_ack_sync,
  input  logic [31:0] read_data
);

  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [16:0] wdata_q;
  logic        start;
  logic        done;

  // Register the pins, cleared by reset so that nothing reaches the core while it lasts
  always_ff @(posedge clk)
    if (rst) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 12'd0;
      wdata_q <= 17'd0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end

  // Start only after the previous acknowledge has fallen on both sides
  assign start = req_q & ~reg_ack & ~core_req & ~core_ack_sync;
  assign done = core_req & core_ack_sync;

  // Request the core until its acknowledge arrives
  always_ff @(posedge clk)
    if (rst)
      core_req <= 1'b0;
    else if (start)
      core_req <= 1'b1;
    else if (done)
      core_req <= 1'b0;

  // Acknowledge the host until it drops its request
  always_ff @(posedge clk)
    if (rst)
      reg_ack <= 1'b0;
    else if (done)
      reg_ack <= 1'b1;
    else if (!req_q)
      reg_ack <= 1'b0;

  // Hold the access for the core. These flops have no reset, so that a reset never changes
  // them while the core may still be sampling them.
  always_ff @(posedge clk)
    if (start) begin
      held_write <= write_q;
      held_addr <= addr_q;
      held_wdata <= wdata_q;
    end

  // Capture read data once the acknowledge has crossed
  always_ff @(posedge clk)
    if (done && !held_write)
      reg_rdata <= read_data;

endmodule
