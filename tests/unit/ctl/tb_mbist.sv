// Memory BIST testbench
`timescale 1ns/1ps

module tb_mbist;

  logic        clk = 1'b0;
  logic        rst_pin = 1'b1;
  logic        rst_n;
  logic        bist_start = 1'b0;
  logic        idle = 1'b1;
  logic        readback_busy = 1'b0;
  logic        bist_done;
  logic [4:0]  bist_fail;
  logic        bist_running;
  logic        bist_block;
  logic        bist_report;
  logic        invalidate;
  logic        bist_en;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        delay_bist_req;
  logic        bank0_bist_read;
  logic        bank0_bist_write;
  logic        bank1_bist_read;
  logic        bank1_bist_write;
  logic        chan_bist_req;
  logic        reorder_bist_req;
  logic [31:0] delay_rdata;
  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [31:0] chan_rdata;
  logic [31:0] reorder_rdata;

  // Functional side, driven by the bench
  logic        delay_req = 1'b0;
  logic        delay_we = 1'b0;
  logic [8:0]  delay_addr = 9'd0;
  logic [31:0] delay_wdata = 32'd0;
  logic        bank0_a_req = 1'b0;
  logic [7:0]  bank0_a_addr = 8'd0;
  logic        bank0_b_req = 1'b0;
  logic [7:0]  bank0_b_addr = 8'd0;
  logic [31:0] bank0_b_wdata = 32'd0;
  logic        bank1_a_req = 1'b0;
  logic [7:0]  bank1_a_addr = 8'd0;
  logic        bank1_b_req = 1'b0;
  logic [7:0]  bank1_b_addr = 8'd0;
  logic [31:0] bank1_b_wdata = 32'd0;
  logic        chan_req = 1'b0;
  logic        chan_we = 1'b0;
  logic [7:0]  chan_addr = 8'd0;
  logic [31:0] chan_wdata = 32'd0;
  logic        reorder_req = 1'b0;
  logic        reorder_we = 1'b0;
  logic [7:0]  reorder_addr = 8'd0;
  logic [31:0] reorder_wdata = 32'd0;
  logic        test_enable = 1'b0;

  // Guard test wrappers, driven by the bench alone
  logic        guard_en = 1'b0;
  logic        guard_req = 1'b0;
  logic        guard_bist_req = 1'b0;
  logic [7:0]  guard_addr = 8'd0;
  logic [31:0] guard_data = 32'd0;
  logic [31:0] guard_rdata;
  logic [31:0] guard_line_rdata;
  logic [31:0] guard_bank_rdata;

  always #4 clk = ~clk;

  // Assert the reset with an edge, so that every flop clears from its random start
  initial #1 rst_pin = 1'b0;

  rxfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .rst_n_out (rst_n)
  );

  rxfe_mbist dut (
    .clk              (clk),
    .test_enable      (1'b0),
    .rst_n            (rst_n),
    .bist_start       (bist_start),
    .idle             (idle),
    .readback_busy    (readback_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_running     (bist_running),
    .bist_block       (bist_block),
    .bist_report      (bist_report),
    .invalidate       (invalidate),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .delay_bist_req   (delay_bist_req),
    .bank0_bist_read  (bank0_bist_read),
    .bank0_bist_write (bank0_bist_write),
    .bank1_bist_read  (bank1_bist_read),
    .bank1_bist_write (bank1_bist_write),
    .chan_bist_req    (chan_bist_req),
    .reorder_bist_req (reorder_bist_req),
    .delay_rdata      (delay_rdata),
    .bank0_rdata      (bank0_rdata),
    .bank1_rdata      (bank1_rdata),
    .chan_rdata       (chan_rdata),
    .reorder_rdata    (reorder_rdata)
  );

  rxfe_sram_1p512x32 u_delay_ram (
    .clk        (clk),
    .test_enable (test_enable),
    .rst_n      (rst_n),
    .req        (delay_req),
    .we         (delay_we),
    .addr       (delay_addr),
    .wdata      (delay_wdata),
    .rdata      (delay_rdata),
    .bist_en    (bist_en),
    .bist_req   (delay_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  rxfe_sram_2p256x32 u_fft_bank0 (
    .clk          (clk),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .a_req        (bank0_a_req),
    .a_addr       (bank0_a_addr),
    .a_rdata      (bank0_rdata),
    .b_req        (bank0_b_req),
    .b_addr       (bank0_b_addr),
    .b_wdata      (bank0_b_wdata),
    .bist_en      (bist_en),
    .bist_a_req   (bank0_bist_read),
    .bist_a_addr  (bist_addr[7:0]),
    .bist_b_req   (bank0_bist_write),
    .bist_b_addr  (bist_addr[7:0]),
    .bist_b_wdata (bist_wdata)
  );

  rxfe_sram_2p256x32 u_fft_bank1 (
    .clk          (clk),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .a_req        (bank1_a_req),
    .a_addr       (bank1_a_addr),
    .a_rdata      (bank1_rdata),
    .b_req        (bank1_b_req),
    .b_addr       (bank1_b_addr),
    .b_wdata      (bank1_b_wdata),
    .bist_en      (bist_en),
    .bist_a_req   (bank1_bist_read),
    .bist_a_addr  (bist_addr[7:0]),
    .bist_b_req   (bank1_bist_write),
    .bist_b_addr  (bist_addr[7:0]),
    .bist_b_wdata (bist_wdata)
  );

  rxfe_sram_1p256x32 u_chan_ram (
    .clk        (clk),
    .test_enable (test_enable),
    .rst_n      (rst_n),
    .req        (chan_req),
    .we         (chan_we),
    .addr       (chan_addr),
    .wdata      (chan_wdata),
    .rdata      (chan_rdata),
    .bist_en    (bist_en),
    .bist_req   (chan_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata)
  );

  rxfe_sram_1p256x32 u_reorder_ram (
    .clk        (clk),
    .test_enable (test_enable),
    .rst_n      (rst_n),
    .req        (reorder_req),
    .we         (reorder_we),
    .addr       (reorder_addr),
    .wdata      (reorder_wdata),
    .rdata      (reorder_rdata),
    .bist_en    (bist_en),
    .bist_req   (reorder_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata)
  );

  rxfe_sram_1p256x32 u_guard_ram (
    .clk        (clk),
    .test_enable (test_enable),
    .rst_n      (rst_n),
    .req        (guard_req),
    .we         (1'b1),
    .addr       (guard_addr),
    .wdata      (guard_data),
    .rdata      (guard_rdata),
    .bist_en    (guard_en),
    .bist_req   (guard_bist_req),
    .bist_we    (1'b1),
    .bist_addr  (guard_addr),
    .bist_wdata (guard_data)
  );

  rxfe_sram_1p512x32 u_guard_line (
    .clk        (clk),
    .test_enable (test_enable),
    .rst_n      (rst_n),
    .req        (guard_req),
    .we         (1'b1),
    .addr       ({1'b0, guard_addr}),
    .wdata      (guard_data),
    .rdata      (guard_line_rdata),
    .bist_en    (guard_en),
    .bist_req   (guard_bist_req),
    .bist_we    (1'b1),
    .bist_addr  ({1'b0, guard_addr}),
    .bist_wdata (guard_data)
  );

  rxfe_sram_2p256x32 u_guard_bank (
    .clk          (clk),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .a_req        (1'b0),
    .a_addr       (8'd0),
    .a_rdata      (guard_bank_rdata),
    .b_req        (guard_req),
    .b_addr       (guard_addr),
    .b_wdata      (guard_data),
    .bist_en      (guard_en),
    .bist_a_req   (1'b0),
    .bist_a_addr  (8'd0),
    .bist_b_req   (guard_bist_req),
    .bist_b_addr  (guard_addr),
    .bist_b_wdata (guard_data)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  // Stuck-at cell fault: the bench rewrites one bit of one word at every edge
  int          fault_macro = -1;
  int          fault_address = 0;
  int          fault_bit = 0;
  logic        fault_value = 1'b0;

  always @(posedge clk) begin
    #1;
    case (fault_macro)
      0: u_delay_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      1: u_fft_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
      2: u_fft_bank1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
      3: u_chan_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      4: u_reorder_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value;
      default: begin
      end
    endcase
  end

  // Watch the strobes and count the blocked cycles after the macro BIST enable falls
  int   report_count = 0;
  int   invalidate_count = 0;
  int   cycle = 0;
  bit   enable_seen = 0;
  int   tail_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (bist_report) report_count++;
      if (invalidate) invalidate_count++;
      if (u_delay_ram.bist_en_macro) enable_seen = 1;
      if (enable_seen && bist_block && !u_delay_ram.bist_en_macro) tail_cycles++;
      if (u_delay_ram.bist_en_macro && !bist_block) fail("macro in BIST while bist_block is low");
      if (bist_running != bist_block) fail("bist_running and bist_block differ");
      if (bist_done && dut.running) fail("bist_done while running");
    end
  end

  // Functional writes and reads through every wrapper
  task automatic functional_check(input int words);
    logic [31:0] value;
    $display("%0t functional access, %0d words", $time, words);
    for (int i = 0; i < words; i++) begin
      @(negedge clk);
      value = {8'(i), 24'h5A_0000} ^ 32'(i * 7919);
      delay_req = 1'b1;
      delay_we = 1'b1;
      delay_addr = 9'(i * 2 + 1);
      delay_wdata = value;
      bank0_b_req = 1'b1;
      bank0_b_addr = 8'(i);
      bank0_b_wdata = ~value;
      bank1_b_req = 1'b1;
      bank1_b_addr = 8'(255 - i);
      bank1_b_wdata = value + 32'd1;
      chan_req = 1'b1;
      chan_we = 1'b1;
      chan_addr = 8'(i);
      chan_wdata = value ^ 32'hFFFF_0000;
      reorder_req = 1'b1;
      reorder_we = 1'b1;
      reorder_addr = 8'(i);
      reorder_wdata = value ^ 32'h0000_FFFF;
    end
    @(negedge clk);
    delay_we = 1'b0;
    bank0_b_req = 1'b0;
    bank1_b_req = 1'b0;
    chan_we = 1'b0;
    reorder_we = 1'b0;
    delay_req = 1'b0;
    chan_req = 1'b0;
    reorder_req = 1'b0;
    for (int i = 0; i < words + 2; i++) begin
      if (i < words) begin
        delay_req = 1'b1;
        delay_addr = 9'(i * 2 + 1);
        bank0_a_req = 1'b1;
        bank0_a_addr = 8'(i);
        bank1_a_req = 1'b1;
        bank1_a_addr = 8'(255 - i);
        chan_req = 1'b1;
        chan_addr = 8'(i);
        reorder_req = 1'b1;
        reorder_addr = 8'(i);
      end else begin
        delay_req = 1'b0;
        bank0_a_req = 1'b0;
        bank1_a_req = 1'b0;
        chan_req = 1'b0;
        reorder_req = 1'b0;
      end
      // Data of the request two cycles back is due now
      if (i >= 2) begin
        value = {8'(i - 2), 24'h5A_0000} ^ 32'((i - 2) * 7919);
        if (delay_rdata !== value) fail($sformatf("delay line word %0d reads %08h", i - 2, delay_rdata));
        if (bank0_rdata !== ~value) fail($sformatf("bank 0 word %0d reads %08h", i - 2, bank0_rdata));
        if (bank1_rdata !== value + 32'd1) fail($sformatf("bank 1 word %0d reads %08h", i - 2, bank1_rdata));
        if (chan_rdata !== (value ^ 32'hFFFF_0000)) fail($sformatf("channel store word %0d reads %08h", i - 2, chan_rdata));
        if (reorder_rdata !== (value ^ 32'h0000_FFFF)) fail($sformatf("reorder word %0d reads %08h", i - 2, reorder_rdata));
      end
      @(negedge clk);
    end
  endtask

  // Read word 0 of every wrapper, then check that rdata keeps it through idle cycles and through
  // writes elsewhere, and that the read register's clock runs only after a read unless
  // test_enable opens its gate
  task automatic hold_check();
    logic [31:0] value;
    bit          clocked;
    $display("%0t read data held between reads, test_enable %0d", $time, test_enable);
    value = 32'h005A_0000;
    @(negedge clk);
    delay_req = 1'b1;
    delay_addr = 9'd1;
    bank0_a_req = 1'b1;
    bank0_a_addr = 8'd0;
    bank1_a_req = 1'b1;
    bank1_a_addr = 8'd255;
    chan_req = 1'b1;
    chan_addr = 8'd0;
    reorder_req = 1'b1;
    reorder_addr = 8'd0;
    @(negedge clk);
    delay_req = 1'b0;
    bank0_a_req = 1'b0;
    bank1_a_req = 1'b0;
    chan_req = 1'b0;
    reorder_req = 1'b0;
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      if (delay_rdata !== value || bank0_rdata !== ~value || bank1_rdata !== value + 32'd1 ||
          chan_rdata !== (value ^ 32'hFFFF_0000) || reorder_rdata !== (value ^ 32'h0000_FFFF)) begin
        fail($sformatf("read data not held %0d cycles after the read: %08h %08h %08h %08h %08h", i, delay_rdata,
                       bank0_rdata, bank1_rdata, chan_rdata, reorder_rdata));
      end

      // Write other words in every third cycle
      delay_req = (i % 3 == 1);
      delay_we = (i % 3 == 1);
      delay_addr = 9'd400;
      delay_wdata = $urandom();
      bank0_b_req = (i % 3 == 1);
      bank0_b_addr = 8'd200;
      bank0_b_wdata = $urandom();
      bank1_b_req = (i % 3 == 1);
      bank1_b_addr = 8'd100;
      bank1_b_wdata = $urandom();
      chan_req = (i % 3 == 1);
      chan_we = (i % 3 == 1);
      chan_addr = 8'd200;
      chan_wdata = $urandom();
      reorder_req = (i % 3 == 1);
      reorder_we = (i % 3 == 1);
      reorder_addr = 8'd200;
      reorder_wdata = $urandom();

      // Check the gated clock of each read register just after the edge
      if (i >= 2) begin
        @(posedge clk);
        #1;
        clocked = u_delay_ram.rdata_gclk && u_fft_bank0.rdata_gclk && u_fft_bank1.rdata_gclk &&
                  u_chan_ram.rdata_gclk && u_reorder_ram.rdata_gclk;
        if (clocked !== test_enable) begin
          fail($sformatf("read registers clocked %0d without a read, test_enable %0d", clocked, test_enable));
        end
      end
    end
    @(negedge clk);
    delay_req = 1'b0;
    delay_we = 1'b0;
    bank0_b_req = 1'b0;
    bank1_b_req = 1'b0;
    chan_req = 1'b0;
    chan_we = 1'b0;
    reorder_req = 1'b0;
    reorder_we = 1'b0;
  endtask

  // Write one word every cycle while BIST_EN toggles; the words of the two cycles around each
  // change must be dropped by every wrapper
  task automatic guard_check();
    int rise;
    int fall;
    bit dropped;
    logic [31:0] word;
    $display("%0t enable guard, writes in every cycle", $time);
    for (int i = 0; i < 256; i++) begin
      u_guard_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'hFFFF_FFFF;
      u_guard_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'hFFFF_FFFF;
      u_guard_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = 32'hFFFF_FFFF;
    end
    rise = 10;
    fall = 20;
    for (int i = 0; i < 32; i++) begin
      @(negedge clk);
      if (i == rise) guard_en = 1'b1;
      if (i == fall) guard_en = 1'b0;
      guard_req = !u_guard_ram.bist_en_macro;
      guard_bist_req = u_guard_ram.bist_en_macro;
      guard_addr = 8'(i);
      guard_data = 32'hC0DE_0000 | 32'(i);
    end
    @(negedge clk);
    guard_req = 1'b0;
    guard_bist_req = 1'b0;
    repeat (2) @(negedge clk);
    for (int i = 0; i < 32; i++) begin
      dropped = (i == rise) || (i == rise + 1) || (i == fall) || (i == fall + 1);
      word = dropped ? 32'hFFFF_FFFF : (32'hC0DE_0000 | 32'(i));
      if (u_guard_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] !== word) begin
        fail($sformatf("single-port guard: word %0d holds %08h", i, u_guard_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i]));
      end
      if (u_guard_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] !== word) begin
        fail($sformatf("delay line guard: word %0d holds %08h", i, u_guard_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i]));
      end
      if (u_guard_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] !== word) begin
        fail($sformatf("two-port guard: word %0d holds %08h", i, u_guard_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i]));
      end
    end
  endtask

  // Pulse bist_start and wait for the result
  task automatic run_bist(input logic [4:0] expect_fail, input string name);
    int start_cycle;
    int reports;
    int invalidates;
    $display("%0t BIST run: %s", $time, name);
    reports = report_count;
    invalidates = invalidate_count;
    enable_seen = 0;
    tail_cycles = 0;
    @(negedge clk);
    bist_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    bist_start = 1'b0;
    while (!(bist_running && !bist_done) && cycle - start_cycle < 10) @(posedge clk);
    if (!bist_running) begin
      fail("BIST not accepted");
      return;
    end
    while (!bist_done && cycle - start_cycle < 30000) @(posedge clk);
    if (!bist_done) begin
      fail("bist_done never rose");
      return;
    end
    $display("%0t   bist_done %0d cycles after the bist_start edge, bist_fail %05b", $time, cycle - start_cycle,
             bist_fail);
    if (bist_fail !== expect_fail) fail($sformatf("bist_fail %05b, expected %05b", bist_fail, expect_fail));
    repeat (4) @(posedge clk);
    if (report_count != reports + 1) fail($sformatf("%0d BIST reports", report_count - reports));
    if (invalidate_count != invalidates + 1) fail($sformatf("%0d invalidate strobes", invalidate_count - invalidates));
    if (tail_cycles != 2) fail($sformatf("bist_block held %0d cycles after BIST_EN fell", tail_cycles));
  endtask

  // A rising edge that must be ignored
  task automatic refused_start(input string name);
    logic done_before;
    $display("%0t refused start: %s", $time, name);
    done_before = bist_done;
    @(negedge clk);
    bist_start = 1'b1;
    repeat (2) @(negedge clk);
    bist_start = 1'b0;
    repeat (8) @(negedge clk);
    if (bist_running || bist_done !== done_before || bist_en) fail("BIST started although refused");
  endtask

  initial begin
    repeat (5) @(negedge clk);
    #1 rst_pin = 1'b1;
    @(posedge rst_n);
    repeat (2) @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 5'd0 || bist_running !== 1'b0) fail("BIST outputs not clear after reset");

    functional_check(64);
    hold_check();
    test_enable = 1'b1;
    hold_check();
    test_enable = 1'b0;
    guard_check();

    run_bist(5'b00000, "pass");

    functional_check(16);
    test_enable = 1'b1;
    functional_check(16);
    test_enable = 1'b0;

    idle = 1'b0;
    refused_start("data path busy");
    idle = 1'b1;
    readback_busy = 1'b1;
    refused_start("READ_STORE in progress");
    readback_busy = 1'b0;

    // Hold bist_start high through a run: one run only
    @(negedge clk);
    bist_start = 1'b1;
    repeat (3) @(negedge clk);
    if (!bist_running) fail("level start not accepted");
    while (!bist_done) @(posedge clk);
    repeat (20) @(negedge clk);
    if (bist_running) fail("held level started a second run");
    bist_start = 1'b0;

    // A second edge during the run is ignored
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (100) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    while (!bist_done) @(posedge clk);
    repeat (20) @(negedge clk);
    if (bist_running) fail("edge during the run started another");

    // Stuck-at cells, one macro at a time
    for (int macro = 0; macro < 5; macro++) begin
      fault_macro = macro;
      fault_address = (macro == 0) ? 300 : 17 * (macro + 1);
      fault_bit = 3 * macro + 4;
      fault_value = macro[0];
      run_bist(5'(1 << macro), $sformatf("stuck-at-%0d on macro %0d", fault_value, macro));
      fault_macro = -1;
    end
    run_bist(5'b00000, "pass after the faults");

    // Reset in the middle of a run, then a full run
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (3000) @(negedge clk);
    #2 rst_pin = 1'b0;
    #1;
    if (bist_en !== 1'b0 || bist_running !== 1'b0 || delay_bist_req !== 1'b0) fail("reset did not stop the BIST at once");
    repeat (4) @(negedge clk);
    #1 rst_pin = 1'b1;
    @(posedge rst_n);
    functional_check(8);
    run_bist(5'b00000, "after a reset in mid-run");

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
