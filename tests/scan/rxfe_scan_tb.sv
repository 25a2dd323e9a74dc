// Scan shift bench

`timescale 1ns / 1ps

module rxfe_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_LENGTH = 24;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int               length [CHAINS];
  int               invert [CHAINS];
  int               first_error [CHAINS];
  logic             error_value [CHAINS];
  logic             error_expected [CHAINS];
  int               longest = 0;
  int               failures = 0;

  rxfe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_start  (1'b0),
    .smp_i      (16'd0),
    .smp_q      (16'd0),
    .tone_valid (),
    .tone_ready (1'b0),
    .tone_i     (),
    .tone_q     (),
    .tone_index (),
    .tone_last  (),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_data   (32'd0),
    .sts_valid  (),
    .sts_ready  (1'b0),
    .sts_data   (),
    .sts_last   (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Pattern bit t: 0011 four times, then a lone 1 among zeros
  function automatic logic pattern(int t);
    if (t < 0 || t >= PATTERN_LENGTH) return 1'b0;
    if (t < 16) return 1'(t[1]);
    return t == 20;
  endfunction

  initial begin
    // Read the traced chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d", chain);
        $display("scan shift: FAIL (no length for chain %0d)", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      first_error[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, clock %0.1f ns", CHAINS, longest, PERIOD_NS);

    // Reset once so that the synchronizer releases, then keep rst_n high
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    $display("scan shift: rst_n high, scan_en high at %0t ps, shifting %0d cycles", $time, longest + PATTERN_LENGTH);

    // Compare after each edge, then present the next bit
    for (int shift = 0; shift <= longest + PATTERN_LENGTH; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = shift - length[chain];
        if (position >= 0 && position < PATTERN_LENGTH && first_error[chain] < 0) begin
          expected = pattern(position) ^ 1'(invert[chain]);
          if (scan_out[chain] !== expected) begin
            first_error[chain] = shift;
            error_value[chain] = scan_out[chain];
            error_expected[chain] = expected;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(shift);
      @(negedge clk);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_error[chain] < 0) begin
        $display("scan shift:   chain %0d: pattern out of scan_out[%0d] after exactly %0d shifts", chain, chain, length[chain]);
      end else begin
        $display("scan shift:   chain %0d: scan_out[%0d] was %b after %0d shifts, %b expected (pattern bit %0d)", chain, chain,
                 error_value[chain], first_error[chain], error_expected[chain], first_error[chain] - length[chain]);
        failures++;
      end
    end

    // Fail through $error so that the simulator exits non-zero
    if (failures == 0) begin
      $display("scan shift: PASS (%0d chains)", CHAINS);
    end else begin
      $error("scan shift mismatch");
      $display("scan shift: FAIL (%0d of %0d chains shift wrong)", failures, CHAINS);
    end
    $finish;
  end

endmodule
