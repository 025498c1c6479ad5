// Memory model testbench

module sram_models_tb;

  localparam int RANDOM_CYCLES = 4000;

  logic         clk;
  logic         test_enable;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] big_rdata;
  logic [63:0]  small_rdata;

  logic         rf_we;
  logic [5:0]   rf_waddr;
  logic [63:0]  rf_wdata;
  logic         rf_re;
  logic [5:0]   rf_raddr;
  logic [63:0]  rf_rdata;

  logic         mask_wclk;
  logic         mask_rclk;
  logic         mask_wen;
  logic         mask_ren;
  logic [5:0]   mask_waddr;
  logic [5:0]   mask_raddr;
  logic [63:0]  mask_wdata;
  logic [63:0]  mask_wmask;
  logic [63:0]  mask_rdata;

  logic [127:0] big_model [0:255];
  logic [63:0]  small_model [0:127];
  logic [63:0]  rf_model [0:63];
  int           errors = 0;
  int           checks = 0;

  // Run the clock at the core period
  initial begin
    clk = 1'b0;
    forever #588 clk = ~clk;
  end

  sram_256x128 u_big (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (big_rdata)
  );

  sram_128x64 u_small (
    .clk        (clk),
    .test_enable(test_enable),
    .ce         (ce),
    .we         (we),
    .addr       (addr[6:0]),
    .wdata      (wdata[63:0]),
    .rdata      (small_rdata)
  );

  regfile_64x64 u_regfile (
    .clk        (clk),
    .test_enable(test_enable),
    .we         (rf_we),
    .waddr      (rf_waddr),
    .wdata      (rf_wdata),
    .re         (rf_re),
    .raddr      (rf_raddr),
    .rdata      (rf_rdata)
  );

  // The wrapper ties the mask high, so the mask is exercised on the bare model
  fakeregfile_64x64 u_masked (
    .wclk     (mask_wclk),
    .rclk     (mask_rclk),
    .wen_in   (mask_wen),
    .ren_in   (mask_ren),
    .waddr_in (mask_waddr),
    .raddr_in (mask_raddr),
    .wdata_in (mask_wdata),
    .wmask_in (mask_wmask),
    .rdata_out(mask_rdata)
  );

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic check128(input string what, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("  FAIL %s: got %h want %h", what, got, want);
    end
  endtask

  task automatic check64(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("  FAIL %s: got %h want %h", what, got, want);
    end
  endtask

  // Drive one cycle of both SRAMs, changing inputs at the falling edge
  task automatic ram_cycle(input logic enable, input logic write, input logic [7:0] address,
                           input logic [127:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    if (enable && write) begin
      big_model[address] = data;
      small_model[address[6:0]] = data[63:0];
    end
  endtask

  task automatic ram_idle();
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic ram_read_check(input string what, input logic [7:0] address);
    ram_cycle(1'b1, 1'b0, address, random_word());
    ram_idle();
    check128({what, " 256x128"}, big_rdata, big_model[address]);
    check64({what, " 128x64"}, small_rdata, small_model[address[6:0]]);
  endtask

  task automatic rf_cycle(input logic write, input logic [5:0] write_address, input logic [63:0] data,
                          input logic read, input logic [5:0] read_address);
    @(negedge clk);
    rf_we = write;
    rf_waddr = write_address;
    rf_wdata = data;
    rf_re = read;
    rf_raddr = read_address;
    @(posedge clk);
    if (write)
      rf_model[write_address] = data;
  endtask

  task automatic mask_write(input logic [5:0] address, input logic [63:0] data, input logic [63:0] mask);
    mask_wen = 1'b1;
    mask_waddr = address;
    mask_wdata = data;
    mask_wmask = mask;
    #100;
    mask_wclk = 1'b1;
    #100;
    mask_wclk = 1'b0;
    mask_wen = 1'b0;
  endtask

  task automatic mask_read(input logic [5:0] address);
    mask_ren = 1'b1;
    mask_raddr = address;
    #100;
    mask_rclk = 1'b1;
    #100;
    mask_rclk = 1'b0;
    mask_ren = 1'b0;
  endtask

  // Stop a hung run
  initial begin
    #50_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [127:0] held;
    logic [127:0] data;
    logic [63:0]  expected;
    logic [7:0]   address;
    logic [5:0]   read_address;
    logic [5:0]   write_address;
    logic         rdata_known;
    int           reads;

    // Idle every input
    test_enable = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = 8'd0;
    wdata = 128'd0;
    rf_we = 1'b0;
    rf_waddr = 6'd0;
    rf_wdata = 64'd0;
    rf_re = 1'b0;
    rf_raddr = 6'd0;
    mask_wclk = 1'b0;
    mask_rclk = 1'b0;
    mask_wen = 1'b0;
    mask_ren = 1'b0;
    mask_waddr = 6'd0;
    mask_raddr = 6'd0;
    mask_wdata = 64'd0;
    mask_wmask = 64'd0;

    // Fill both SRAMs
    $display("fill SRAMs");
    for (int i = 0; i < 256; i++)
      ram_cycle(1'b1, 1'b1, 8'(i), random_word());
    ram_idle();

    $display("write 0 over 1");
    ram_cycle(1'b1, 1'b1, 8'h5a, {128{1'b1}});
    ram_cycle(1'b1, 1'b1, 8'h5a, 128'd0);
    ram_read_check("zero over ones", 8'h5a);
    ram_cycle(1'b1, 1'b1, 8'h5a, {64{2'b01}});
    ram_cycle(1'b1, 1'b1, 8'h5a, {64{2'b10}});
    ram_read_check("pattern over pattern", 8'h5a);

    $display("read latency");
    ram_cycle(1'b1, 1'b0, 8'h11, 128'd0);
    ram_idle();
    held = big_rdata;
    @(negedge clk);
    ce = 1'b1;
    addr = 8'h22;
    #10;
    check128("no combinational read", big_rdata, held);
    @(posedge clk);
    #10;
    check128("data one cycle after ce", big_rdata, big_model[8'h22]);
    check64("data one cycle after ce 128x64", small_rdata, small_model[7'h22]);
    ram_idle();

    $display("hold when disabled");
    held = big_rdata;
    expected = small_rdata;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      ce = 1'b0;
      we = i[0];
      addr = 8'($urandom());
      wdata = random_word();
      test_enable = i >= 10;
      @(posedge clk);
      #10;
      check128("hold 256x128", big_rdata, held);
      check64("hold 128x64", small_rdata, expected);
    end
    @(negedge clk);
    we = 1'b0;
    test_enable = 1'b0;
    for (int i = 0; i < 256; i++)
      ram_read_check("no write while disabled", 8'(i));

    $display("random traffic, %0d cycles", RANDOM_CYCLES);
    rdata_known = 1'b0;
    reads = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      @(negedge clk);
      if (rdata_known) begin
        check128("random read 256x128", big_rdata, held);
        check64("random read 128x64", small_rdata, expected);
      end
      ce = $urandom_range(0, 3) != 0;
      we = $urandom_range(0, 1) == 1;
      address = 8'($urandom());
      data = random_word();
      addr = address;
      wdata = data;
      @(posedge clk);
      if (ce && we) begin
        big_model[address] = data;
        small_model[address[6:0]] = data[63:0];
        rdata_known = 1'b0;
      end else if (ce) begin
        held = big_model[address];
        expected = small_model[address[6:0]];
        rdata_known = 1'b1;
        reads++;
      end
    end
    ram_idle();
    $display("  %0d reads checked", reads);

    $display("regfile write and read");
    for (int i = 0; i < 64; i++)
      rf_cycle(1'b1, 6'(i), {$urandom(), $urandom()}, 1'b0, 6'd0);
    for (int i = 0; i < 64; i++) begin
      rf_cycle(1'b0, 6'd0, 64'd0, 1'b1, 6'(i));
      @(negedge clk);
      rf_re = 1'b0;
      check64("regfile read", rf_rdata, rf_model[i]);
    end

    $display("regfile read latency and hold");
    rf_cycle(1'b0, 6'd0, 64'd0, 1'b1, 6'd7);
    @(negedge clk);
    rf_re = 1'b0;
    expected = rf_rdata;
    check64("regfile first read", expected, rf_model[7]);
    rf_raddr = 6'd9;
    rf_re = 1'b1;
    #10;
    check64("regfile no combinational read", rf_rdata, expected);
    @(posedge clk);
    #10;
    check64("regfile data one cycle after re", rf_rdata, rf_model[9]);
    expected = rf_rdata;
    for (int i = 0; i < 20; i++) begin
      rf_cycle(1'b1, 6'(i + 20), {$urandom(), $urandom()}, 1'b0, 6'(i));
      #10;
      check64("regfile hold", rf_rdata, expected);
    end

    $display("regfile read and write in one cycle, different addresses");
    rdata_known = 1'b0;
    reads = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      write_address = 6'($urandom());
      read_address = 6'($urandom());
      if (read_address == write_address)
        read_address = read_address + 6'd1;
      data = random_word();
      @(negedge clk);
      if (rdata_known)
        check64("regfile random read", rf_rdata, expected);
      rf_we = $urandom_range(0, 1) == 1;
      rf_waddr = write_address;
      rf_wdata = data[63:0];
      rf_re = $urandom_range(0, 1) == 1;
      rf_raddr = read_address;
      @(posedge clk);
      if (rf_re) begin
        expected = rf_model[read_address];
        rdata_known = 1'b1;
        reads++;
      end
      if (rf_we)
        rf_model[write_address] = data[63:0];
    end
    @(negedge clk);
    rf_we = 1'b0;
    rf_re = 1'b0;
    $display("  %0d reads checked", reads);

    $display("regfile write mask");
    mask_write(6'd3, {64{1'b1}}, {64{1'b1}});
    mask_write(6'd3, 64'd0, 64'h00ff_00ff_00ff_00ff);
    mask_read(6'd3);
    check64("mask clears selected bits", mask_rdata, 64'hff00_ff00_ff00_ff00);
    mask_write(6'd3, 64'h1234_5678_9abc_def0, 64'hf0f0_0000_ffff_0001);
    mask_read(6'd3);
    check64("mask writes selected bits", mask_rdata, 64'h1f30_ff00_9abc_ff00);
    mask_write(6'd3, 64'h0, 64'h0);
    mask_read(6'd3);
    check64("empty mask keeps the word", mask_rdata, 64'h1f30_ff00_9abc_ff00);
    expected = mask_rdata;
    mask_ren = 1'b0;
    mask_raddr = 6'd4;
    #100;
    mask_rclk = 1'b1;
    #100;
    mask_rclk = 1'b0;
    check64("bare model holds without ren", mask_rdata, expected);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
