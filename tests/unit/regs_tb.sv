// Register unit testbench

module regs_tb;

  localparam int CORE_HALF = 588;
  localparam int REG_HALF = 2000;
  localparam int CORE_RESET_MIN = 32 * 2 * CORE_HALF;
  localparam int REG_RESET_MIN = 8 * 2 * REG_HALF;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int SWEEP_CYCLES = 13;
  localparam int SWEEP_PHASES = 4;
  localparam int RANDOM_ACCESSES = 400;
  // DISCARDS: the clk_core edge at which a read takes its value, numbered as the interface
  // does, and the edges swept around it
  localparam int DISCARDS_READ_EDGE = 5;
  localparam int RACE_EDGES = 8;
  localparam int RACE_ROUNDS = 4;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_STEP = 12'h002;
  localparam logic [11:0] ADDR_RECIP = 12'h003;
  localparam logic [11:0] ADDR_ESCAPE = 12'h004;
  localparam logic [11:0] ADDR_BLOCKS = 12'h005;
  localparam logic [11:0] ADDR_DISCARDS = 12'h006;
  localparam logic [11:0] ADDR_TABLE = 12'h100;

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        test_mode;
  logic        core_rst;
  logic        reg_rst;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        hold;
  logic [11:0] step;
  logic [16:0] recip;
  logic [15:0] escape;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [15:0] table_wdata;
  logic [5:0]  table_raddr;
  logic [15:0] table_rdata;
  logic        idle;
  logic        frame_error;
  logic        block_sent;

  logic [15:0] lane_table [0:63];
  logic [11:0] unmapped [0:8];
  int          table_writes;
  int          errors;
  int          checks;
  int          accesses;
  int          latency_min;
  int          latency_max;
  int          release_min;
  int          release_max;
  bit          measure_latency;
  int          repeated_trials;
  int          acked_trials;
  int          discards_reads;
  int          write_edge;

  // Expected register contents
  logic        model_hold;
  logic        model_refused;
  logic        model_frame_error;
  logic [11:0] model_step;
  logic [16:0] model_recip;
  logic [15:0] model_escape;
  logic [31:0] model_blocks;
  logic [15:0] model_discards;
  logic [15:0] model_table [0:59];

  // Run the clocks, asynchronous to each other
  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #137;
    forever #REG_HALF clk_reg = ~clk_reg;
  end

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
    .test_enable(1'b0),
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

  // Lane table copy with a registered read
  always @(posedge clk_core) begin
    if (table_we) begin
      lane_table[table_addr] <= table_wdata;
      table_writes <= table_writes + 1;
    end
    table_rdata <= lane_table[table_raddr];
  end

  // Watch the acknowledge: it rises only under a request and falls only after the request or in reset
  logic monitor_ack;
  logic monitor_req;
  logic monitor_rst;
  int   monitor_errors;

  always @(posedge clk_reg) begin
    if (monitor_ack && !reg_ack && monitor_req && !monitor_rst) begin
      monitor_errors <= monitor_errors + 1;
      $display("  FAIL reg_ack fell at %0t while reg_req was high", $time);
    end
    if (!monitor_ack && reg_ack && !monitor_req) begin
      monitor_errors <= monitor_errors + 1;
      $display("  FAIL reg_ack rose at %0t without a request", $time);
    end
    monitor_ack <= reg_ack;
    monitor_req <= reg_req;
    monitor_rst <= reg_rst;
  end

  // Stop a hung run
  initial begin
    #5_000_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("  FAIL %s: got %h want %h", what, got, want);
    end
  endtask

  task automatic give_up(input string why);
    $display("  FAIL %s", why);
    $display("%0d checks, %0d errors", checks, errors + monitor_errors + 1);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Run one four-phase access from the host
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int cycles;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > ACCESS_TIMEOUT)
        give_up($sformatf("no acknowledge for address %h", address));
    end while (!reg_ack);
    rdata = reg_rdata;
    accesses++;
    if (measure_latency) begin
      latency_min = cycles < latency_min ? cycles : latency_min;
      latency_max = cycles > latency_max ? cycles : latency_max;
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom());
    reg_addr = 12'($urandom());
    reg_wdata = $urandom();
    cycles = 0;
    while (reg_ack) begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > ACCESS_TIMEOUT)
        give_up($sformatf("reg_ack stuck high for address %h", address));
    end
    if (measure_latency) begin
      release_min = cycles < release_min ? cycles : release_min;
      release_max = cycles > release_max ? cycles : release_max;
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // Check a DISCARDS value under a name that says so, so that its failures can be told apart
  task automatic check_discards(input string what, input logic [31:0] got, input logic [31:0] want);
    discards_reads++;
    check({what, " [DISCARDS]"}, got, want);
  endtask

  task automatic read_check(input string what, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] got;
    access(1'b0, address, 32'd0, got);
    if (address == ADDR_DISCARDS)
      check_discards(what, got, want);
    else
      check(what, got, want);
  endtask

  // Mirror a write in the expected contents
  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    logic allowed;
    allowed = model_hold && idle;
    if (address == ADDR_CONTROL)
      model_hold = data[0];
    else if (address == ADDR_STATUS) begin
      if (data[1])
        model_refused = 1'b0;
      if (data[2])
        model_frame_error = 1'b0;
    end else if (address == ADDR_STEP || address == ADDR_RECIP || address == ADDR_ESCAPE ||
                 (address >= ADDR_TABLE && address < ADDR_TABLE + 60)) begin
      if (!allowed)
        model_refused = 1'b1;
      else if (address == ADDR_STEP)
        model_step = data[11:0];
      else if (address == ADDR_RECIP)
        model_recip = data[16:0];
      else if (address == ADDR_ESCAPE)
        model_escape = data[15:0];
      else
        model_table[6'(address - ADDR_TABLE)] = data[15:0];
    end
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    if (address == ADDR_CONTROL)
      return {31'd0, model_hold};
    if (address == ADDR_STATUS)
      return {29'd0, model_frame_error, model_refused, idle};
    if (address == ADDR_STEP)
      return {20'd0, model_step};
    if (address == ADDR_RECIP)
      return {15'd0, model_recip};
    if (address == ADDR_ESCAPE)
      return {16'd0, model_escape};
    if (address == ADDR_BLOCKS)
      return model_blocks;
    if (address == ADDR_DISCARDS)
      return {16'd0, model_discards};
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 60)
      return {16'd0, model_table[6'(address - ADDR_TABLE)]};
    return 32'd0;
  endfunction

  task automatic write_modelled(input logic [11:0] address, input logic [31:0] data);
    write_reg(address, data);
    model_write(address, data);
  endtask

  task automatic read_modelled(input string what, input logic [11:0] address);
    read_check(what, address, model_read(address));
  endtask

  task automatic check_outputs(input string what);
    check({what, ": hold"}, {31'd0, hold}, {31'd0, model_hold});
    check({what, ": step"}, {20'd0, step}, {20'd0, model_step});
    check({what, ": recip"}, {15'd0, recip}, {15'd0, model_recip});
    check({what, ": escape"}, {16'd0, escape}, {16'd0, model_escape});
  endtask

  task automatic set_idle(input logic value);
    @(negedge clk_core);
    idle = value;
  endtask

  // Send pulses of one and two cycles, so that back-to-back blocks are counted too
  task automatic pulse_block_sent(input int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk_core);
      block_sent = 1'b1;
      sent++;
      if (sent < count && $urandom_range(0, 1) == 1) begin
        @(negedge clk_core);
        sent++;
      end
      @(negedge clk_core);
      block_sent = 1'b0;
    end
    model_blocks = model_blocks + 32'(count);
  endtask

  // Count one discarded block in the model: FRAME_ERROR set, DISCARDS holding at 65,535
  task automatic model_discard();
    model_frame_error = 1'b1;
    if (model_discards != 16'hffff)
      model_discards = model_discards + 16'd1;
  endtask

  // One discarded block: a one-cycle frame_error pulse, as the input unit gives for each block.
  // Back-to-back calls pulse every second cycle, the fastest that blocks can be discarded.
  task automatic pulse_frame_error();
    @(negedge clk_core);
    frame_error = 1'b1;
    @(negedge clk_core);
    frame_error = 1'b0;
    model_discard();
  endtask

  // Many discarded blocks, with gaps of 1 to 3 low cycles unless fast
  task automatic pulse_frame_errors(input int count, input bit fast);
    for (int i = 0; i < count; i++) begin
      pulse_frame_error();
      if (!fast)
        repeat ($urandom_range(0, 2)) @(negedge clk_core);
    end
  endtask

  // The interface numbers the clk_core edges of an access from the first rising edge after the
  // second clk_reg rising edge after reg_req rises, at which the core first samples the request,
  // as edge 1. Return at that second clk_reg rising edge.
  task automatic wait_request_sampled();
    @(posedge reg_req);
    repeat (2) @(posedge clk_reg);
  endtask

  // Discard one block, counted at clk_core edge edge_number of the next access
  task automatic pulse_frame_error_at(input int edge_number);
    wait_request_sampled();
    repeat (edge_number - 1) @(posedge clk_core);
    if (clk_core)
      @(negedge clk_core);
    frame_error = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    frame_error = 1'b0;
    model_discard();
  endtask

  // Read DISCARDS while a block is counted at edge edge_number of the read. The read takes the
  // value at edge 5: a block counted there or later is missing from it, and the next read has it.
  task automatic discards_read_race(input int edge_number);
    logic [31:0] got;
    logic [15:0] count_before;
    count_before = model_discards;
    fork
      access(1'b0, ADDR_DISCARDS, 32'd0, got);
      pulse_frame_error_at(edge_number);
    join
    check_discards($sformatf("read with a block counted at edge %0d", edge_number), got,
                   {16'd0, edge_number < DISCARDS_READ_EDGE ? model_discards : count_before});
    read_modelled($sformatf("next read after a block counted at edge %0d", edge_number), ADDR_DISCARDS);
  endtask

  // The edge at which a write takes effect, seen on hold for a write that toggles HOLD. The
  // interface does not number it; the bench takes the STATUS clear to act at the same edge.
  task automatic measure_write_edge(output int found);
    logic want;
    int   edge_count;
    want = ~model_hold;
    found = 0;
    fork
      write_modelled(ADDR_CONTROL, {31'd0, want});
      begin
        wait_request_sampled();
        edge_count = 0;
        while (found == 0 && edge_count < 20) begin
          @(posedge clk_core);
          edge_count++;
          @(negedge clk_core);
          if (hold == want)
            found = edge_count;
        end
      end
    join
  endtask

  // Clear FRAME_ERROR while a block is counted at edge edge_number of the write. A block counted
  // at or after the edge at which the clear acts leaves FRAME_ERROR set, and DISCARDS counts it
  // either way.
  task automatic status_clear_race(input int edge_number);
    pulse_frame_error();
    fork
      write_reg(ADDR_STATUS, 32'h0000_0004);
      pulse_frame_error_at(edge_number);
    join
    model_frame_error = edge_number >= write_edge;
    read_modelled($sformatf("FRAME_ERROR cleared with a block counted at edge %0d", edge_number), ADDR_STATUS);
    read_modelled($sformatf("count with FRAME_ERROR cleared at edge %0d", edge_number), ADDR_DISCARDS);
  endtask

  // What a core reset clears
  task automatic model_core_reset();
    model_hold = 1'b1;
    model_refused = 1'b0;
    model_frame_error = 1'b0;
    model_blocks = 32'd0;
    model_discards = 16'd0;
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #CORE_RESET_MIN;
    rst_core_n = 1'b1;
  endtask

  // Hold the register reset for its minimum and check that the acknowledge is low from the third edge
  task automatic pulse_reg_reset();
    rst_reg_n = 1'b0;
    fork
      #REG_RESET_MIN;
      begin
        repeat (3) @(posedge clk_reg);
        while (!rst_reg_n) begin
          @(negedge clk_reg);
          if (!rst_reg_n)
            check("reg_ack low in register reset", {31'd0, reg_ack}, 32'd0);
        end
      end
    join_any
    rst_reg_n = 1'b1;
  endtask

  task automatic settle();
    repeat (12) @(negedge clk_reg);
  endtask

  // Load every protected register and the table while held and idle
  task automatic load_all();
    write_modelled(ADDR_CONTROL, 32'd1);
    write_modelled(ADDR_STEP, $urandom());
    write_modelled(ADDR_RECIP, $urandom());
    write_modelled(ADDR_ESCAPE, $urandom());
    for (int i = 0; i < 60; i++)
      write_modelled(ADDR_TABLE + 12'(i), $urandom());
  endtask

  task automatic read_all(input string what);
    for (int address = 0; address <= 6; address++)
      read_modelled(what, 12'(address));
    for (int i = 0; i < 60; i++)
      read_modelled(what, ADDR_TABLE + 12'(i));
  endtask

  // Run one access with a reset of either or both domains starting at a given point
  task automatic reset_trial(input bit core_reset, input bit reg_reset, input int delay_cycles,
                             input int delay_core_cycles, input int trial);
    logic [11:0] address;
    logic [15:0] data;
    logic [31:0] ignored;
    logic        acked_before;
    int          writes_before;
    int          writes;
    address = ADDR_TABLE + 12'(trial % 60);
    data = 16'(trial * 977 + 13);
    pulse_frame_error();
    writes_before = table_writes;
    acked_before = 1'b0;
    fork
      access(1'b1, address, {16'hdead, data}, ignored);
      begin
        repeat (delay_cycles) @(negedge clk_reg);
        repeat (delay_core_cycles) @(negedge clk_core);
        acked_before = reg_ack;
        fork
          if (core_reset)
            pulse_core_reset();
          if (reg_reset)
            pulse_reg_reset();
        join
      end
    join
    settle();
    writes = table_writes - writes_before;
    repeated_trials += writes == 2 ? 1 : 0;
    acked_trials += acked_before ? 1 : 0;
    checks++;
    if (writes < 1 || writes > 2 || (writes != 1 && core_reset && !reg_reset && acked_before)) begin
      errors++;
      $display("  FAIL reset trial %0d (core %0d, reg %0d, cycle %0d + %0d core cycles, acked %0d): %0d table writes",
               trial, core_reset, reg_reset, delay_cycles, delay_core_cycles, acked_before, writes);
    end
    if (core_reset)
      model_core_reset();
    model_table[6'(address - ADDR_TABLE)] = data;
    read_check("table entry after reset trial", address, {16'd0, data});
    read_check("control after reset trial", ADDR_CONTROL, {31'd0, model_hold});
    read_modelled($sformatf("after reset trial %0d (core %0d, reg %0d)", trial, core_reset, reg_reset), ADDR_DISCARDS);
  endtask

  initial begin
    logic [11:0] address;
    logic [31:0] data;
    int          writes_before;
    int          trial;
    int          held_cycles;

    unmapped = '{12'h007, 12'h008, 12'h0ff, 12'h13c, 12'h13f, 12'h140, 12'h500, 12'h800, 12'hfff};
    errors = 0;
    checks = 0;
    accesses = 0;
    table_writes = 0;
    latency_min = 1000;
    latency_max = 0;
    release_min = 1000;
    release_max = 0;
    measure_latency = 1'b1;
    monitor_ack = 1'b0;
    monitor_req = 1'b0;
    monitor_rst = 1'b1;
    monitor_errors = 0;
    test_mode = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    idle = 1'b1;
    frame_error = 1'b0;
    block_sent = 1'b0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    model_hold = 1'b1;
    model_refused = 1'b0;
    model_frame_error = 1'b0;
    model_blocks = 32'd0;
    model_discards = 16'd0;
    discards_reads = 0;

    $display("reset both domains for their minimum lengths");
    #1000;
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
    settle();
    read_modelled("CONTROL after reset", ADDR_CONTROL);
    read_modelled("STATUS after reset", ADDR_STATUS);
    read_modelled("BLOCKS after reset", ADDR_BLOCKS);
    read_modelled("DISCARDS after reset", ADDR_DISCARDS);
    check("hold after reset", {31'd0, hold}, 32'd1);

    $display("load and read back every register");
    load_all();
    read_all("read back");
    check_outputs("after load");
    write_modelled(ADDR_STEP, 32'hffff_ffff);
    write_modelled(ADDR_RECIP, 32'hffff_ffff);
    write_modelled(ADDR_ESCAPE, 32'hffff_ffff);
    write_modelled(ADDR_TABLE + 12'd59, 32'hffff_ffff);
    read_all("all ones");
    check_outputs("all ones");
    for (int i = 0; i < 60; i++)
      check("lane copy", {16'd0, lane_table[i]}, {16'd0, model_table[i]});

    $display("CONTROL");
    write_modelled(ADDR_CONTROL, 32'hffff_fffe);
    read_modelled("CONTROL cleared", ADDR_CONTROL);
    check_outputs("hold cleared");
    write_modelled(ADDR_CONTROL, 32'h0000_0001);
    read_modelled("CONTROL set", ADDR_CONTROL);
    check_outputs("hold set");

    $display("STATUS");
    set_idle(1'b0);
    read_modelled("IDLE low", ADDR_STATUS);
    set_idle(1'b1);
    read_modelled("IDLE high", ADDR_STATUS);
    pulse_frame_error();
    read_modelled("FRAME_ERROR set", ADDR_STATUS);
    write_modelled(ADDR_STATUS, 32'hffff_fffb);
    read_modelled("FRAME_ERROR kept by a write of 0", ADDR_STATUS);
    write_modelled(ADDR_STATUS, 32'h0000_0004);
    read_modelled("FRAME_ERROR cleared", ADDR_STATUS);

    $display("BLOCKS");
    pulse_block_sent(37);
    read_modelled("BLOCKS counted", ADDR_BLOCKS);
    write_modelled(ADDR_BLOCKS, 32'h1234_5678);
    read_modelled("BLOCKS not writable", ADDR_BLOCKS);
    fork
      read_modelled("BLOCKS while counting", ADDR_CONTROL);
      pulse_block_sent(9);
    join
    read_modelled("BLOCKS counted during an access", ADDR_BLOCKS);

    $display("DISCARDS");
    // The STATUS checks above discarded one block
    read_modelled("DISCARDS after one block", ADDR_DISCARDS);
    pulse_frame_errors(40, 1'b0);
    read_modelled("DISCARDS counted", ADDR_DISCARDS);
    pulse_frame_errors(25, 1'b1);
    read_modelled("DISCARDS counted, a block every second cycle", ADDR_DISCARDS);
    read_modelled("DISCARDS not changed by a read", ADDR_DISCARDS);
    write_modelled(ADDR_STATUS, 32'h0000_0004);
    read_modelled("FRAME_ERROR cleared", ADDR_STATUS);
    read_modelled("DISCARDS kept when FRAME_ERROR is cleared", ADDR_DISCARDS);
    pulse_frame_error();
    read_modelled("FRAME_ERROR set by a block", ADDR_STATUS);
    read_modelled("DISCARDS counts the block that sets FRAME_ERROR", ADDR_DISCARDS);
    pulse_frame_error();
    read_modelled("FRAME_ERROR still set", ADDR_STATUS);
    read_modelled("DISCARDS counts a block with FRAME_ERROR already set", ADDR_DISCARDS);

    $display("DISCARDS is read-only");
    writes_before = table_writes;
    // With HOLD clear a write to a protected register would be refused; with FRAME_ERROR and
    // WRITE_REFUSED clear a write to DISCARDS must not set either
    write_modelled(ADDR_STATUS, 32'h0000_0006);
    write_modelled(ADDR_CONTROL, 32'd0);
    for (int i = 0; i < 5; i++) begin
      case (i)
        0: data = 32'hffff_ffff;
        1: data = 32'd0;
        2: data = 32'h0000_1234;
        3: data = {16'h0001, ~model_discards};
        default: data = 32'h0000_0006;
      endcase
      write_modelled(ADDR_DISCARDS, data);
      read_modelled($sformatf("DISCARDS unchanged by a write of %h", data), ADDR_DISCARDS);
      read_modelled($sformatf("STATUS after a DISCARDS write of %h", data), ADDR_STATUS);
    end
    read_modelled("CONTROL after DISCARDS writes", ADDR_CONTROL);
    // With HOLD and IDLE set, and with both sticky bits set: a write of ones must not clear them
    write_modelled(ADDR_CONTROL, 32'd1);
    write_modelled(ADDR_DISCARDS, 32'hffff_ffff);
    read_modelled("DISCARDS unchanged by a write while held", ADDR_DISCARDS);
    write_modelled(ADDR_CONTROL, 32'd0);
    write_modelled(ADDR_STEP, 32'h0000_0abc);
    pulse_frame_error();
    read_modelled("both sticky bits set", ADDR_STATUS);
    write_modelled(ADDR_DISCARDS, 32'hffff_ffff);
    read_modelled("sticky bits kept by a DISCARDS write of ones", ADDR_STATUS);
    read_modelled("DISCARDS after a write of ones", ADDR_DISCARDS);
    write_modelled(ADDR_STATUS, 32'h0000_0006);
    write_modelled(ADDR_CONTROL, 32'd1);
    check("no table write from DISCARDS writes", 32'(table_writes - writes_before), 32'd0);
    read_all("after DISCARDS writes");
    check_outputs("after DISCARDS writes");

    $display("DISCARDS read while a block is counted, edges 1 to %0d of the read", RACE_EDGES);
    for (int round = 0; round < RACE_ROUNDS; round++)
      for (int edge_number = 1; edge_number <= RACE_EDGES; edge_number++)
        discards_read_race(edge_number);
    measure_write_edge(write_edge);
    $display("  writes take effect at edge %0d", write_edge);
    if (write_edge == 0)
      give_up("a CONTROL write never changed hold");
    $display("FRAME_ERROR cleared while a block is counted, edges 1 to %0d of the write", RACE_EDGES);
    for (int round = 0; round < RACE_ROUNDS; round++)
      for (int edge_number = 1; edge_number <= RACE_EDGES; edge_number++)
        status_clear_race(edge_number);
    write_modelled(ADDR_STATUS, 32'h0000_0004);
    write_modelled(ADDR_CONTROL, 32'd1);

    $display("DISCARDS through a register reset alone");
    pulse_frame_errors(3, 1'b0);
    fork
      pulse_reg_reset();
      begin
        repeat (4) @(negedge clk_core);
        pulse_frame_errors(5, 1'b0);
      end
    join
    settle();
    read_modelled("DISCARDS kept and counting through a register reset", ADDR_DISCARDS);
    read_modelled("STATUS kept through a register reset", ADDR_STATUS);

    $display("DISCARDS cleared by a core reset alone");
    pulse_frame_errors(4, 1'b0);
    read_modelled("DISCARDS before the core reset", ADDR_DISCARDS);
    pulse_core_reset();
    model_core_reset();
    settle();
    read_modelled("DISCARDS cleared by a core reset", ADDR_DISCARDS);
    read_modelled("STATUS cleared by a core reset", ADDR_STATUS);
    read_modelled("BLOCKS cleared by a core reset", ADDR_BLOCKS);
    check_outputs("protected registers kept through a core reset");
    pulse_frame_errors(2, 1'b0);
    read_modelled("DISCARDS counts again after a core reset", ADDR_DISCARDS);

    $display("DISCARDS holds at 65,535");
    pulse_frame_errors(16'hfffe - model_discards, 1'b1);
    read_modelled("DISCARDS one below the top", ADDR_DISCARDS);
    pulse_frame_error();
    read_modelled("DISCARDS at the top", ADDR_DISCARDS);
    pulse_frame_errors(7, 1'b0);
    read_modelled("DISCARDS held at the top", ADDR_DISCARDS);
    discards_read_race(DISCARDS_READ_EDGE - 1);
    discards_read_race(DISCARDS_READ_EDGE);
    write_modelled(ADDR_STATUS, 32'h0000_0004);
    pulse_frame_error();
    read_modelled("FRAME_ERROR still set by a block with DISCARDS at the top", ADDR_STATUS);
    write_modelled(ADDR_DISCARDS, 32'd0);
    read_modelled("DISCARDS at the top unchanged by a write of 0", ADDR_DISCARDS);
    pulse_reg_reset();
    settle();
    read_modelled("DISCARDS at the top kept through a register reset", ADDR_DISCARDS);
    pulse_core_reset();
    model_core_reset();
    settle();
    read_modelled("DISCARDS cleared from the top by a core reset", ADDR_DISCARDS);
    pulse_frame_errors(3, 1'b0);
    read_modelled("DISCARDS counts again after the top", ADDR_DISCARDS);

    $display("unmapped addresses");
    writes_before = table_writes;
    foreach (unmapped[i]) begin
      address = unmapped[i];
      read_check("unmapped read", address, 32'd0);
      write_modelled(address, 32'hffff_ffff);
      read_check("unmapped read after write", address, 32'd0);
    end
    check("no table write from unmapped writes", 32'(table_writes - writes_before), 32'd0);
    read_all("after unmapped writes");
    check_outputs("after unmapped writes");

    $display("protected writes refused while running");
    write_modelled(ADDR_CONTROL, 32'd0);
    writes_before = table_writes;
    write_modelled(ADDR_STEP, 32'h0000_0123);
    read_modelled("WRITE_REFUSED set by STEP", ADDR_STATUS);
    write_modelled(ADDR_RECIP, 32'h0000_4567);
    write_modelled(ADDR_ESCAPE, 32'h0000_89ab);
    write_modelled(ADDR_TABLE + 12'd7, 32'h0000_cdef);
    check("no table write while running", 32'(table_writes - writes_before), 32'd0);
    read_all("refused, hold clear");
    check_outputs("refused, hold clear");
    write_modelled(ADDR_STATUS, 32'h0000_0004);
    read_modelled("WRITE_REFUSED kept by a write of bit 2", ADDR_STATUS);
    write_modelled(ADDR_STATUS, 32'h0000_0002);
    read_modelled("WRITE_REFUSED cleared", ADDR_STATUS);

    $display("protected writes refused while not idle");
    write_modelled(ADDR_CONTROL, 32'd1);
    set_idle(1'b0);
    write_modelled(ADDR_RECIP, 32'h0001_5555);
    write_modelled(ADDR_TABLE + 12'd33, 32'h0000_5555);
    check("no table write while busy", 32'(table_writes - writes_before), 32'd0);
    read_all("refused, not idle");
    check_outputs("refused, not idle");
    set_idle(1'b1);
    write_modelled(ADDR_RECIP, 32'h0001_5555);
    write_modelled(ADDR_TABLE + 12'd33, 32'h0000_5555);
    read_all("accepted after idle");
    check_outputs("accepted after idle");
    write_modelled(ADDR_STATUS, 32'h0000_0006);
    read_modelled("STATUS cleared", ADDR_STATUS);

    $display("random accesses, %0d", RANDOM_ACCESSES);
    for (int i = 0; i < RANDOM_ACCESSES; i++) begin
      case ($urandom_range(0, 9))
        0: set_idle(1'($urandom()));
        1: pulse_block_sent($urandom_range(1, 5));
        2: pulse_frame_error();
        default: ;
      endcase
      if ($urandom_range(0, 3) == 0)
        address = 12'($urandom_range(0, 7));
      else if ($urandom_range(0, 5) == 0)
        address = 12'($urandom());
      else
        address = ADDR_TABLE + 12'($urandom_range(0, 63));
      if ($urandom_range(0, 1) == 0) begin
        data = $urandom();
        if (address == ADDR_CONTROL)
          data[0] = $urandom_range(0, 3) != 0;
        write_modelled(address, data);
      end else begin
        read_modelled("random read", address);
      end
    end
    set_idle(1'b1);
    read_all("after random accesses");
    check_outputs("after random accesses");

    measure_latency = 1'b0;
    $display("register reset with a request pending");
    write_modelled(ADDR_CONTROL, 32'd1);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (2) @(negedge clk_reg);
    writes_before = table_writes;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = 32'd0;
    repeat (40) begin
      @(negedge clk_reg);
      check("reg_ack low while the request waits in reset", {31'd0, reg_ack}, 32'd0);
      check("no effect while the register domain is in reset", {31'd0, hold}, 32'd1);
    end
    rst_reg_n = 1'b1;
    held_cycles = 0;
    while (!reg_ack) begin
      @(negedge clk_reg);
      held_cycles++;
      if (held_cycles > ACCESS_TIMEOUT)
        give_up("request pending across a register reset never acknowledged");
    end
    reg_req = 1'b0;
    while (reg_ack)
      @(negedge clk_reg);
    model_hold = 1'b0;
    check("pending request taken after the reset", {31'd0, hold}, 32'd0);
    $display("  acknowledged %0d cycles after the reset pin rose", held_cycles);

    $display("access in the first cycle after a register reset");
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      @(negedge clk_reg);
      rst_reg_n = 1'b0;
      #REG_RESET_MIN;
      rst_reg_n = 1'b1;
      repeat (wait_cycles) @(posedge clk_reg);
      address = ADDR_TABLE + 12'(40 + wait_cycles);
      data = {16'd0, 16'(wait_cycles * 4099 + 1)};
      write_modelled(ADDR_CONTROL, 32'd1);
      write_modelled(address, data);
      read_modelled("access right after reset", address);
      write_modelled(ADDR_CONTROL, 32'd0);
      read_modelled("control right after reset", ADDR_CONTROL);
    end
    write_modelled(ADDR_CONTROL, 32'd1);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    #REG_RESET_MIN;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    while (!reg_rst)
      @(posedge clk_reg);
    while (reg_rst)
      @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_TABLE + 12'd41;
    held_cycles = 0;
    while (!reg_ack) begin
      @(negedge clk_reg);
      held_cycles++;
      if (held_cycles > ACCESS_TIMEOUT)
        give_up("first-cycle access never acknowledged");
    end
    check("read raised in the first cycle out of reset", reg_rdata, model_read(ADDR_TABLE + 12'd41));
    reg_req = 1'b0;
    while (reg_ack)
      @(negedge clk_reg);

    $display("core reset while reg_ack is high, reg_req held for 20 cycles");
    for (int offset = 0; offset < 4; offset++) begin
      writes_before = table_writes;
      data = {16'd0, 16'(offset * 333 + 7)};
      address = ADDR_TABLE + 12'(50 + offset);
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = address;
      reg_wdata = data;
      held_cycles = 0;
      while (!reg_ack) begin
        @(negedge clk_reg);
        held_cycles++;
        if (held_cycles > ACCESS_TIMEOUT)
          give_up("no acknowledge before the core reset");
      end
      fork
        begin
          repeat (offset) @(negedge clk_reg);
          pulse_core_reset();
        end
        repeat (20) begin
          @(negedge clk_reg);
          check("reg_ack stays high through a core reset", {31'd0, reg_ack}, 32'd1);
        end
      join
      reg_req = 1'b0;
      while (reg_ack)
        @(negedge clk_reg);
      settle();
      check("no repeat after a core reset", 32'(table_writes - writes_before), 32'd1);
      model_core_reset();
      model_write(address, data);
      read_modelled("table after core reset", address);
      read_modelled("control after core reset", ADDR_CONTROL);
      read_modelled("status after core reset", ADDR_STATUS);
    end
    read_modelled("BLOCKS cleared by core reset", ADDR_BLOCKS);
    read_modelled("DISCARDS cleared by core reset", ADDR_DISCARDS);
    check_outputs("protected registers kept through core reset");

    $display("minimum resets in each cycle of a transfer, %0d points", SWEEP_CYCLES * SWEEP_PHASES);
    trial = 0;
    for (int kind = 0; kind < 3; kind++) begin
      repeated_trials = 0;
      acked_trials = 0;
      for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
        for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
          reset_trial(kind != 1, kind != 0, cycle, phase, trial);
          trial++;
        end
      end
      if (kind == 0)
        $display("  core reset sweep: %0d repeated, %0d already acknowledged", repeated_trials, acked_trials);
      else if (kind == 1)
        $display("  register reset sweep: %0d repeated, %0d already acknowledged", repeated_trials, acked_trials);
      else
        $display("  double reset sweep: %0d repeated, %0d already acknowledged", repeated_trials, acked_trials);
    end
    read_all("after reset sweeps");
    check_outputs("after reset sweeps");

    $display("test mode bypasses both reset synchronizers");
    @(negedge clk_reg);
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #1;
    check("core reset follows the pin in test mode", {31'd0, core_rst}, 32'd1);
    check("register reset follows the pin in test mode", {31'd0, reg_rst}, 32'd1);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #1;
    check("core reset released by the pin in test mode", {31'd0, core_rst}, 32'd0);
    check("register reset released by the pin in test mode", {31'd0, reg_rst}, 32'd0);
    test_mode = 1'b0;
    settle();
    read_all("after the test mode check");

    $display("access latency %0d to %0d clk_reg cycles, request to acknowledge", latency_min, latency_max);
    $display("reg_ack low %0d to %0d clk_reg cycles after reg_req falls", release_min, release_max);
    $display("%0d accesses, %0d table writes", accesses, table_writes);
    $display("%0d DISCARDS values checked", discards_reads);
    errors += monitor_errors;
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
