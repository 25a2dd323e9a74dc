// Delay line testbench
`timescale 1ns/1ps

module tb_delay;

  localparam logic [2:0] CODE_COMPLETE = 3'd0;
  localparam logic [2:0] CODE_OVERFLOW = 3'd1;
  localparam logic [2:0] CODE_ABORTED  = 3'd3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [15:0] smp_i = 16'd0;
  logic [15:0] smp_q = 16'd0;
  logic        bist_block = 1'b0;
  logic        hold = 1'b0;
  logic        ram_req;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        est_start;
  logic        est_valid;
  logic [9:0]  est_index;
  logic [15:0] est_i;
  logic [15:0] est_q;
  logic        lag16_valid;
  logic [15:0] lag16_i;
  logic [15:0] lag16_q;
  logic        lag64_valid;
  logic [15:0] lag64_i;
  logic [15:0] lag64_q;
  logic        est_done = 1'b0;
  logic        dp_valid;
  logic        dp_first;
  logic [15:0] dp_i;
  logic [15:0] dp_q;
  logic [15:0] dp_index;
  logic        dp_end;
  logic [2:0]  dp_end_code;
  logic        bist_report;
  logic        packet_open;
  logic        busy;

  // Twin of the unit with every bank gate held open
  logic        twin_ram_req;
  logic        twin_ram_we;
  logic [8:0]  twin_ram_addr;
  logic [31:0] twin_ram_wdata;
  logic        twin_est_start;
  logic        twin_est_valid;
  logic [9:0]  twin_est_index;
  logic [15:0] twin_est_i;
  logic [15:0] twin_est_q;
  logic        twin_lag16_valid;
  logic [15:0] twin_lag16_i;
  logic [15:0] twin_lag16_q;
  logic        twin_lag64_valid;
  logic [15:0] twin_lag64_i;
  logic [15:0] twin_lag64_q;
  logic        twin_dp_valid;
  logic        twin_dp_first;
  logic [15:0] twin_dp_i;
  logic [15:0] twin_dp_q;
  logic [15:0] twin_dp_index;
  logic        twin_dp_end;
  logic [2:0]  twin_dp_end_code;
  logic        twin_bist_report;
  logic        twin_packet_open;
  logic        twin_busy;

  // Expected packets on the data path, in order
  typedef struct {
    int         id;
    int         count_min;
    int         count_max;
    logic [2:0] code;
  } packet_t;

  packet_t expected [$];
  int      opened [$];
  int      errors = 0;
  int      checked_samples = 0;
  int      checked_ends = 0;
  int      current = -1;
  int      delivered = 0;
  int      est_packet = -1;
  int      est_next = 0;
  int      lag16_count = 0;
  int      lag64_count = 0;
  int      bist_reports = 0;
  int      est_delay = 3;
  int      est_after = 329;
  int      est_pending = -1;
  int      hold_percent = 0;
  int      cycle = 0;
  logic    hold_at_read [8];

  rxfe_delay dut (
    .clk         (clk),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .restart     (restart),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .bist_block  (bist_block),
    .hold        (hold),
    .ram_req     (ram_req),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata),
    .est_start   (est_start),
    .est_valid   (est_valid),
    .est_index   (est_index),
    .est_i       (est_i),
    .est_q       (est_q),
    .lag16_valid (lag16_valid),
    .lag16_i     (lag16_i),
    .lag16_q     (lag16_q),
    .lag64_valid (lag64_valid),
    .lag64_i     (lag64_i),
    .lag64_q     (lag64_q),
    .est_done    (est_done),
    .dp_valid    (dp_valid),
    .dp_first    (dp_first),
    .dp_i        (dp_i),
    .dp_q        (dp_q),
    .dp_index    (dp_index),
    .dp_end      (dp_end),
    .dp_end_code (dp_end_code),
    .bist_report (bist_report),
    .packet_open (packet_open),
    .busy        (busy)
  );

  rxfe_delay twin (
    .clk         (clk),
    .test_enable (1'b1),
    .rst_n       (rst_n),
    .restart     (restart),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .bist_block  (bist_block),
    .hold        (hold),
    .ram_rdata   (ram_rdata),
    .est_done    (est_done),
    .ram_req     (twin_ram_req),
    .ram_we      (twin_ram_we),
    .ram_addr    (twin_ram_addr),
    .ram_wdata   (twin_ram_wdata),
    .est_start   (twin_est_start),
    .est_valid   (twin_est_valid),
    .est_index   (twin_est_index),
    .est_i       (twin_est_i),
    .est_q       (twin_est_q),
    .lag16_valid (twin_lag16_valid),
    .lag16_i     (twin_lag16_i),
    .lag16_q     (twin_lag16_q),
    .lag64_valid (twin_lag64_valid),
    .lag64_i     (twin_lag64_i),
    .lag64_q     (twin_lag64_q),
    .dp_valid    (twin_dp_valid),
    .dp_first    (twin_dp_first),
    .dp_i        (twin_dp_i),
    .dp_q        (twin_dp_q),
    .dp_index    (twin_dp_index),
    .dp_end      (twin_dp_end),
    .dp_end_code (twin_dp_end_code),
    .bist_report (twin_bist_report),
    .packet_open (twin_packet_open),
    .busy        (twin_busy)
  );

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("tb_delay: error at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] value(input int packet, input int n);
    logic [15:0] re;
    re = {packet[5:0], n[9:0]};
    return {re, re ^ 16'h5a5a};
  endfunction

  // Compare every port of the twin, since a gate may only stop edges that change nothing
  always @(negedge clk) begin
    if (rst_n && {ram_req, ram_we, ram_addr, ram_wdata, est_start, est_valid, est_index, est_i, est_q,
                  lag16_valid, lag16_i, lag16_q, lag64_valid, lag64_i, lag64_q, dp_valid, dp_first, dp_i,
                  dp_q, dp_index, dp_end, dp_end_code, bist_report, packet_open, busy}
        !== {twin_ram_req, twin_ram_we, twin_ram_addr, twin_ram_wdata, twin_est_start, twin_est_valid,
             twin_est_index, twin_est_i, twin_est_q, twin_lag16_valid, twin_lag16_i, twin_lag16_q,
             twin_lag64_valid, twin_lag64_i, twin_lag64_q, twin_dp_valid, twin_dp_first, twin_dp_i,
             twin_dp_q, twin_dp_index, twin_dp_end, twin_dp_end_code, twin_bist_report,
             twin_packet_open, twin_busy}) begin
      fail("the unit with its gates open differs at the ports");
    end
  end

  // Delay-line memory: the wrapper registers the macro output, so data come two cycles after the request
  logic [31:0] memory [512];
  logic [31:0] macro_out;

  always @(posedge clk) begin
    if (ram_req && ram_we) begin
      memory[ram_addr] <= ram_wdata;
    end else if (ram_req) begin
      macro_out <= memory[ram_addr];
    end
    ram_rdata <= macro_out;
  end

  // Estimator: answers est_delay cycles after sample 329, like the preamble unit, or after sample 319
  always @(posedge clk) begin
    est_done <= 1'b0;
    if (est_start) begin
      est_pending <= -1;
    end else if (est_valid && est_index == 10'(est_after)) begin
      est_pending <= est_delay;
    end else if (est_pending == 0) begin
      est_done    <= 1'b1;
      est_pending <= -1;
    end else if (est_pending > 0) begin
      est_pending <= est_pending - 1;
    end
  end

  // Hold the data path at random, and remember what it was at each decision
  always @(negedge clk) begin
    hold = ($urandom_range(99) < hold_percent);
  end

  always @(posedge clk) begin
    for (int k = 7; k > 0; k--) begin
      hold_at_read[k] <= hold_at_read[k-1];
    end
    hold_at_read[0] <= hold;
  end

  // Check the estimator stream and the lag reads
  always @(posedge clk) begin
    if (rst_n && est_start) begin
      if (opened.size() == 0) begin
        fail("est_start for no packet");
      end else begin
        est_packet = opened.pop_front();
      end
      est_next = 0;
    end
    if (rst_n && est_valid) begin
      if (est_index !== 10'(est_next) || {est_i, est_q} !== value(est_packet, est_next)) begin
        fail($sformatf("est sample %0d of packet %0d: got index %0d value %h", est_next, est_packet, est_index,
                       {est_i, est_q}));
      end
      est_next++;
    end
    if (rst_n && lag16_valid) begin
      lag16_count++;
      if (est_next - 1 < 32 || est_next - 1 > 159 || {lag16_i, lag16_q} !== value(est_packet, est_next - 17)) begin
        fail($sformatf("lag-16 read for sample %0d: %h", est_next - 1, {lag16_i, lag16_q}));
      end
    end
    if (rst_n && lag64_valid) begin
      lag64_count++;
      if (est_next - 1 < 256 || est_next - 1 > 319 || {lag64_i, lag64_q} !== value(est_packet, est_next - 65)) begin
        fail($sformatf("lag-64 read for sample %0d: %h", est_next - 1, {lag64_i, lag64_q}));
      end
    end
    if (rst_n && bist_report) begin
      bist_reports++;
    end
  end

  // Check the data path against the expected packets
  always @(posedge clk) begin
    if (rst_n && dp_valid && dut.phase != 3'd5) begin
      fail("data-path sample outside phase 5");
    end
    if (rst_n && dp_valid && hold_at_read[2]) begin
      fail("data-path sample read while hold was set");
    end
    if (rst_n && (dp_valid || dp_end) && current < 0) begin
      if (expected.size() == 0) begin
        fail("data-path item with no packet expected");
      end else begin
        current   = 0;
        delivered = 0;
      end
    end
    if (rst_n && dp_valid && current >= 0) begin
      if (dp_index !== 16'(delivered) || dp_first !== (delivered == 0)
          || {dp_i, dp_q} !== value(expected[0].id, 160 + delivered)) begin
        fail($sformatf("packet %0d sample %0d: got index %0d first %0d value %h", expected[0].id, delivered,
                       dp_index, dp_first, {dp_i, dp_q}));
      end
      delivered++;
      checked_samples++;
    end
    if (rst_n && dp_end && current >= 0) begin
      if (dp_end_code !== expected[0].code || delivered < expected[0].count_min || delivered > expected[0].count_max) begin
        fail($sformatf("packet %0d ended with code %0d after %0d samples, expected code %0d and %0d to %0d",
                       expected[0].id, dp_end_code, delivered, expected[0].code, expected[0].count_min,
                       expected[0].count_max));
      end
      $display("tb_delay: packet %0d ended with code %0d after %0d samples", expected[0].id, dp_end_code, delivered);
      void'(expected.pop_front());
      current = -1;
      checked_ends++;
    end
  end

  // Stimulus
  task automatic wait_phase(input logic [2:0] target);
    while (dut.phase != target) begin
      @(negedge clk);
    end
  endtask

  task automatic send(input int packet, input int n, input bit start, input int gap);
    logic [31:0] x;
    repeat (gap - 1) @(negedge clk);
    x = value(packet, n);
    smp_valid = 1'b1;
    smp_start = start;
    smp_i     = x[31:16];
    smp_q     = x[15:0];
    @(negedge clk);
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_i     = 16'hxxxx;
  endtask

  // A packet at the nominal rate, aligned so that each sample leaves the pin register in phase 0
  task automatic packet(input int id, input int length, input bit opens);
    wait_phase(3'd5);
    if (opens) begin
      opened.push_back(id);
    end
    for (int n = 0; n < length; n++) begin
      send(id, n, n == 0, (n == 0) ? 1 : 6);
    end
  endtask

  task automatic expect_packet(input int id, input int count_min, input int count_max, input logic [2:0] code);
    packet_t entry;
    entry.id        = id;
    entry.count_min = count_min;
    entry.count_max = count_max;
    entry.code      = code;
    expected.push_back(entry);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    while (busy || expected.size() != 0) begin
      @(negedge clk);
      if (cycle > 2000000) begin
        fail("the data path never drained");
        break;
      end
    end
    idle(10);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    $display("tb_delay: packets ended by a new start and by the idle gap, with hold at random");
    hold_percent = 0;
    expect_packet(0, 240, 240, CODE_COMPLETE);
    expect_packet(1, 540, 540, CODE_COMPLETE);
    expect_packet(2, 340, 340, CODE_COMPLETE);
    packet(0, 400, 1);
    packet(1, 700, 1);
    idle(60);
    hold_percent = 30;
    packet(2, 500, 1);
    idle(60);
    drain();
    hold_percent = 0;
    if (lag16_count !== 3 * 128 || lag64_count !== 3 * 64) begin
      fail($sformatf("%0d lag-16 and %0d lag-64 reads for three packets", lag16_count, lag64_count));
    end

    $display("tb_delay: idle gap of 47 cycles keeps the packet, 48 end it");
    expect_packet(3, 200, 200, CODE_COMPLETE);
    wait_phase(3'd5);
    opened.push_back(3);
    for (int n = 0; n < 360; n++) begin
      send(3, n, n == 0, (n == 0) ? 1 : (n == 340) ? 48 : 6);
    end
    send(3, 360, 1'b0, 49);
    send(3, 361, 1'b0, 6);
    drain();

    $display("tb_delay: 329 samples abort, 330 do not, and a short packet ended by a new start aborts");
    expect_packet(4, 0, 0, CODE_ABORTED);
    expect_packet(5, 170, 170, CODE_COMPLETE);
    expect_packet(6, 0, 0, CODE_ABORTED);
    expect_packet(7, 240, 240, CODE_COMPLETE);
    packet(4, 329, 1);
    idle(60);
    packet(5, 330, 1);
    idle(60);
    packet(6, 100, 1);
    packet(7, 400, 1);
    idle(60);
    drain();

    $display("tb_delay: short packets queue behind a draining packet and keep their order");
    expect_packet(8, 440, 440, CODE_COMPLETE);
    expect_packet(9, 0, 0, CODE_ABORTED);
    expect_packet(10, 0, 0, CODE_ABORTED);
    expect_packet(11, 340, 340, CODE_COMPLETE);
    expect_packet(12, 0, 0, CODE_ABORTED);
    packet(8, 600, 1);
    hold_percent = 50;
    packet(9, 10, 1);
    packet(10, 50, 1);
    hold_percent = 0;
    packet(11, 500, 1);
    packet(12, 1, 1);
    idle(60);
    drain();

    $display("tb_delay: a short packet that ends while a full one waits behind a draining one comes after it");
    expect_packet(23, 440, 440, CODE_COMPLETE);
    expect_packet(24, 190, 190, CODE_COMPLETE);
    expect_packet(25, 0, 0, CODE_ABORTED);
    wait_phase(3'd5);
    opened.push_back(23);
    for (int n = 0; n < 600; n++) begin
      hold_percent = (n >= 330) ? 100 : 0;
      send(23, n, n == 0, (n == 0) ? 1 : 6);
    end
    hold_percent = 0;
    packet(24, 350, 1);
    packet(25, 20, 1);
    idle(60);
    drain();

    $display("tb_delay: a sample lost at the full input buffer ends the packet");
    expect_packet(13, 192, 192, CODE_OVERFLOW);
    expect_packet(14, 0, 0, CODE_ABORTED);
    expect_packet(15, 240, 240, CODE_COMPLETE);
    wait_phase(3'd5);
    opened.push_back(13);
    for (int n = 0; n < 400; n++) begin
      send(13, n, n == 0, (n == 0) ? 1 : (n >= 351 && n <= 353) ? 1 : 6);
    end
    idle(60);
    wait_phase(3'd5);
    opened.push_back(14);
    for (int n = 0; n < 200; n++) begin
      send(14, n, n == 0, (n == 0) ? 1 : (n >= 101 && n <= 103) ? 1 : 6);
    end
    idle(60);
    packet(15, 400, 1);
    idle(60);
    drain();

    $display("tb_delay: an smp_start lost at the full input buffer is reported as aborted");
    expect_packet(16, 200, 200, CODE_COMPLETE);
    expect_packet(17, 0, 0, CODE_ABORTED);
    wait_phase(3'd5);
    opened.push_back(16);
    for (int n = 0; n < 360; n++) begin
      send(16, n, n == 0, (n == 0) ? 1 : (n == 359) ? 1 : 6);
    end
    send(17, 0, 1'b1, 1);
    for (int n = 1; n < 20; n++) begin
      send(17, n, 1'b0, 6);
    end
    idle(60);
    drain();

    $display("tb_delay: held reads fill the delay line until a write would reach an unread sample");
    expect_packet(18, 512, 512, CODE_OVERFLOW);
    hold_percent = 100;
    packet(18, 900, 1);
    idle(60);
    hold_percent = 0;
    drain();

    $display("tb_delay: estimates long before sample 329, then smp_start during the memory test");
    est_after = 319;
    est_delay = 20;
    expect_packet(19, 180, 180, CODE_COMPLETE);
    packet(19, 340, 1);
    idle(60);
    drain();
    est_after = 329;
    est_delay = 3;
    bist_block = 1'b1;
    bist_reports = 0;
    packet(20, 50, 0);
    idle(60);
    if (bist_reports != 1 || packet_open !== 1'b0 || busy !== 1'b0) begin
      fail($sformatf("smp_start during the memory test: %0d reports, open %0d, busy %0d", bist_reports, packet_open,
                     busy));
    end
    bist_block = 1'b0;

    $display("tb_delay: soft restart in mid-packet, then a clean packet");
    expect_packet(21, 0, 1000, CODE_COMPLETE);
    opened.push_back(21);
    wait_phase(3'd5);
    for (int n = 0; n < 450; n++) begin
      send(21, n, n == 0, (n == 0) ? 1 : 6);
    end
    restart = 1'b1;
    idle(8);
    restart = 1'b0;
    current = -1;
    void'(expected.pop_front());
    if (busy !== 1'b0 || packet_open !== 1'b0) begin
      fail("soft restart left work");
    end
    for (int n = 450; n < 470; n++) begin
      send(21, n, 1'b0, 6);
    end
    idle(60);
    expect_packet(22, 200, 200, CODE_COMPLETE);
    packet(22, 360, 1);
    idle(60);
    drain();

    $display("tb_delay: one-cycle soft restarts in every phase of the slot, each followed by a clean packet");
    for (int target = 0; target < 6; target++) begin
      expect_packet(30 + target, 0, 1000, CODE_COMPLETE);
      opened.push_back(30 + target);
      wait_phase(3'd5);
      for (int n = 0; n < 400; n++) begin
        send(30 + target, n, n == 0, (n == 0) ? 1 : 6);
      end
      wait_phase(3'(target));
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
      current = -1;
      void'(expected.pop_front());
      idle(2);
      if (busy !== 1'b0 || packet_open !== 1'b0) begin
        fail($sformatf("one-cycle soft restart in phase %0d left work", target));
      end
      expect_packet(40 + target, 200, 200, CODE_COMPLETE);
      packet(40 + target, 360, 1);
      idle(60);
      drain();
    end

    $display("tb_delay: estimates in every phase of the slot, after sample 319 and after sample 329");
    for (int delay = 0; delay < 12; delay++) begin
      est_after = (delay < 6) ? 329 : 319;
      est_delay = (delay < 6) ? delay : delay + 14;
      expect_packet(50 + delay, 180, 180, CODE_COMPLETE);
      packet(50 + delay, 340, 1);
      idle(60);
      drain();
    end
    est_after = 329;
    est_delay = 3;

    $display("tb_delay: %0d data-path samples and %0d ends checked, %0d errors", checked_samples, checked_ends, errors);
    if (errors == 0 && opened.size() == 0) begin
      $display("PASS tb_delay");
    end else begin
      $display("FAIL tb_delay");
    end
    $finish;
  end

endmodule
