// Preamble estimator testbench
`timescale 1ns/1ps

module tb_preamble;

  localparam int SAMPLES = 330;
  localparam int PACKETS = 64;

  logic        clk = 1'b0;
  logic        gclk;
  logic        gate_open;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        clock_enable;
  logic        est_start = 1'b0;
  logic        est_valid = 1'b0;
  logic [9:0]  est_index = 10'd0;
  logic [15:0] est_i = 16'd0;
  logic [15:0] est_q = 16'd0;
  logic        lag16_valid = 1'b0;
  logic [15:0] lag16_i = 16'd0;
  logic [15:0] lag16_q = 16'd0;
  logic        lag64_valid = 1'b0;
  logic [15:0] lag64_i = 16'd0;
  logic [15:0] lag64_q = 16'd0;
  logic        est_done;
  logic [23:0] cfo_step;
  logic [17:0] seed_re;
  logic [17:0] seed_im;
  logic        busy;

  logic [31:0] samples [PACKETS * SAMPLES];
  logic [63:0] expected [PACKETS];

  int errors = 0;
  int done_count = 0;
  int packets = 0;
  int cycle = 0;
  int enabled = 0;
  int last_sample_cycle = 0;
  int tail_cycle = 0;
  int latency = 0;
  int compute = 0;
  int compute_max = 0;
  bit ready_seen = 1'b0;

  rxfe_preamble dut (
    .clk          (clk),
    .gclk         (gclk),
    .rst_n        (rst_n),
    .restart      (restart),
    .clock_enable (clock_enable),
    .est_start    (est_start),
    .est_valid    (est_valid),
    .est_index    (est_index),
    .est_i        (est_i),
    .est_q        (est_q),
    .lag16_valid  (lag16_valid),
    .lag16_i      (lag16_i),
    .lag16_q      (lag16_q),
    .lag64_valid  (lag64_valid),
    .lag64_i      (lag64_i),
    .lag64_q      (lag64_q),
    .est_done     (est_done),
    .cfo_step     (cfo_step),
    .seed_re      (seed_re),
    .seed_im      (seed_im),
    .busy         (busy)
  );

  always #4 clk = ~clk;

  // Clock gate: the enable is latched while the clock is low
  always_latch begin
    if (!clk) begin
      gate_open = clock_enable;
    end
  end

  assign gclk = clk & gate_open;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clock_enable) begin
      enabled <= enabled + 1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_preamble: mismatch: %s", message);
    end
  endtask

  // Present one slot as the delay line does: the sample in phase 0, lag 16 in phase 3, lag 64 in phase 4
  task automatic slot(input int packet, input int n, input int spacing);
    logic [31:0] x;
    x = samples[packet * SAMPLES + n];
    est_valid = 1'b1;
    est_start = (n == 0);
    est_index = 10'(n);
    est_i     = x[31:16];
    est_q     = x[15:0];
    @(negedge clk);
    est_valid = 1'b0;
    est_start = 1'b0;
    repeat (2) @(negedge clk);
    if (n >= 32 && n < 160) begin
      x = samples[packet * SAMPLES + n - 16];
      lag16_valid = 1'b1;
      lag16_i     = x[31:16];
      lag16_q     = x[15:0];
    end
    @(negedge clk);
    lag16_valid = 1'b0;
    lag16_i     = 16'hxxxx;
    if (n >= 256 && n < 320) begin
      x = samples[packet * SAMPLES + n - 64];
      lag64_valid = 1'b1;
      lag64_i     = x[31:16];
      lag64_q     = x[15:0];
    end
    @(negedge clk);
    lag64_valid = 1'b0;
    lag64_i     = 16'hxxxx;
    repeat (spacing - 5) @(negedge clk);
  endtask

  // Time the sums, angles and quotients from sample 319
  always @(posedge clk) begin
    if (est_valid && est_index == 10'd319) begin
      ready_seen <= 1'b0;
      compute    <= 0;
    end else if (!ready_seen) begin
      compute <= compute + 1;
      if (dut.ready) begin
        ready_seen <= 1'b1;
        if (compute + 1 > compute_max) begin
          compute_max <= compute + 1;
        end
      end
    end
  end

  // Check the estimates at est_done, which must come two cycles after sample 329 in every packet
  always @(posedge clk) begin
    if (est_valid && est_index == 10'd329) begin
      tail_cycle <= cycle;
    end
    if (est_done) begin
      logic [63:0] word;
      word = expected[done_count % packets];
      latency <= cycle - last_sample_cycle;
      if (cycle - tail_cycle != 2) begin
        fail($sformatf("packet %0d: est_done %0d cycles after sample 329, expected 2", done_count,
                       cycle - tail_cycle));
      end
      if (cfo_step !== word[59:36] || seed_re !== word[35:18] || seed_im !== word[17:0]) begin
        fail($sformatf("packet %0d: got step %0d seed (%0d, %0d), expected step %0d seed (%0d, %0d)", done_count,
                       $signed(cfo_step), $signed(seed_re), $signed(seed_im), $signed(word[59:36]),
                       $signed(word[35:18]), $signed(word[17:0])));
      end
      done_count <= done_count + 1;
    end
  end

  // Check busy in the release cycle, the one before est_done, and with est_done
  logic busy_before = 1'b0;
  int   busy_checked = 0;

  always @(posedge clk) begin
    busy_before <= busy;
    if (rst_n && est_done) begin
      busy_checked++;
      if (busy_before !== 1'b1) begin
        fail($sformatf("busy %b in cycle %0d, which released the estimates", busy_before, cycle - 1));
      end
      if (busy !== 1'b1) begin
        fail($sformatf("busy %b in cycle %0d with est_done", busy, cycle));
      end
    end
  end

  initial begin
    string folder;
    int spacing;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_preamble: give +vectors=FOLDER");
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/expected.hex"}, expected);
    while (expected[packets][63:62] != 2'd3 && packets < PACKETS) begin
      packets++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Every packet at the nominal rate, one with long gaps, one cut and restarted by a new start
    for (int p = 0; p < packets; p++) begin
      spacing = (p == 3) ? 11 : 6;
      if (p == 5) begin
        for (int n = 0; n < 200; n++) begin
          slot(p, n, 6);
        end
      end
      for (int n = 0; n < SAMPLES; n++) begin
        slot(p, n, spacing);
        if (n == 319) begin
          last_sample_cycle = cycle;
        end
      end
      repeat (40) @(negedge clk);
      if (done_count !== p + 1) begin
        fail($sformatf("packet %0d: no est_done", p));
      end
      $display("tb_preamble: packet %0d estimated %0d cycles after sample 319, %0d mismatches", p, latency, errors);
    end

    // A packet that ends at sample 328 releases nothing, and a soft restart clears the sums
    for (int n = 0; n < 329; n++) begin
      slot(0, n, 6);
    end
    repeat (80) @(negedge clk);
    if (done_count !== packets || busy !== 1'b0) begin
      fail("a packet of 329 samples released estimates");
    end
    for (int n = 0; n < 300; n++) begin
      slot(1, n, 6);
    end
    restart = 1'b1;
    repeat (8) @(negedge clk);
    restart = 1'b0;
    for (int n = 300; n < SAMPLES; n++) begin
      slot(1, n, 6);
    end
    repeat (80) @(negedge clk);
    if (done_count !== packets || busy !== 1'b0) begin
      fail("estimates released after a soft restart");
    end

    // A soft restart while the seed is being formed, then the same packet again in full
    for (int n = 0; n < 320; n++) begin
      slot(0, n, 6);
    end
    repeat (24) @(negedge clk);
    restart = 1'b1;
    repeat (2) @(negedge clk);
    restart = 1'b0;
    for (int n = 0; n < SAMPLES; n++) begin
      slot(0, n, 6);
    end
    repeat (80) @(negedge clk);
    if (done_count !== packets + 1) begin
      fail("no estimates for the packet after a restart inside the seed steps");
    end

    // A new start and a soft restart while the L-STF seed steps run, each followed by a full packet
    for (int n = 0; n < 162; n++) begin
      slot(1, n, 6);
    end
    for (int n = 0; n < SAMPLES; n++) begin
      slot(1, n, 6);
    end
    repeat (80) @(negedge clk);
    if (done_count !== packets + 2) begin
      fail("no estimates for the packet that started inside the L-STF seed steps");
    end
    for (int n = 0; n < 163; n++) begin
      slot(2, n, 6);
    end
    restart = 1'b1;
    repeat (8) @(negedge clk);
    restart = 1'b0;
    for (int n = 0; n < SAMPLES; n++) begin
      slot(2, n, 6);
    end
    repeat (80) @(negedge clk);
    if (done_count !== packets + 3) begin
      fail("no estimates for the packet after a restart inside the L-STF seed steps");
    end

    repeat (20) @(negedge clk);
    begin
      int enabled_before;
      enabled_before = enabled;
      repeat (100) @(negedge clk);
      if (enabled != enabled_before) begin
        fail("clock enabled while the estimator is idle");
      end
    end

    $display("tb_preamble: %0d packets, estimates ready at most %0d cycles after sample 319 came in",
             packets, compute_max);
    $display("tb_preamble: busy checked at %0d releases and their est_done", busy_checked);
    if (busy_checked != done_count || busy_checked == 0) begin
      fail($sformatf("busy checked at %0d releases of %0d", busy_checked, done_count));
    end
    $display("tb_preamble: clock enabled in %0d of %0d cycles, %0d mismatches", enabled, cycle, errors);
    if (errors == 0) begin
      $display("PASS tb_preamble");
    end else begin
      $display("FAIL tb_preamble");
    end
    $finish;
  end

endmodule
