// Four-state reset check

`timescale 1ns / 1ps

// Clock gates seen, and their enables found unknown once the reset has passed
package rxfe_xcheck_gates;
  int gates = 0;
  int unknown = 0;
  string first_unknown = "";
endpackage

// Watch the enable of every clock gate cell from the bench's watch flag on
module rxfe_xcheck_gate_watch (
  input logic CLK,
  input logic GATE
);

  initial rxfe_xcheck_gates::gates++;

  always @(posedge CLK) begin
    if ($root.rxfe_xcheck_tb.watch_gates && $isunknown(GATE)) begin
      if (rxfe_xcheck_gates::unknown == 0) rxfe_xcheck_gates::first_unknown = $sformatf("%m");
      rxfe_xcheck_gates::unknown++;
    end
  end

endmodule

bind sg13g2_slgcp_1 rxfe_xcheck_gate_watch u_xcheck_watch (.CLK (CLK), .GATE (GATE));

module rxfe_xcheck_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int WATCH_CYCLES = 40;
  localparam int OUTPUTS = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tone_valid;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic [5:0]  tone_index;
  logic        tone_last;
  logic        cmd_ready;
  logic        sts_valid;
  logic [31:0] sts_data;
  logic        sts_last;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic [4:0]  bist_fail;

  // scan_out is left out: in functional mode it shows the last flop of a chain, which need not
  // have a reset, and only the valid, ready, last, done and fail ports count as control outputs
  string       names [OUTPUTS] = '{"tone_valid", "tone_last", "cmd_ready", "sts_valid",
                                   "sts_last", "bist_done", "bist_fail"};
  int          widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 5};
  logic [7:0]  values [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  string       unknown_names = "";
  logic        watch_gates = 1'b0;

  rxfe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_start  (1'b0),
    .smp_i      (16'd0),
    .smp_q      (16'd0),
    .tone_valid (tone_valid),
    .tone_ready (1'b0),
    .tone_i     (tone_i),
    .tone_q     (tone_q),
    .tone_index (tone_index),
    .tone_last  (tone_last),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (32'd0),
    .sts_valid  (sts_valid),
    .sts_ready  (1'b0),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Gather the control outputs, each zero-extended to a byte
  always_comb begin
    values[0] = {7'd0, tone_valid};
    values[1] = {7'd0, tone_last};
    values[2] = {7'd0, cmd_ready};
    values[3] = {7'd0, sts_valid};
    values[4] = {7'd0, sts_last};
    values[5] = {7'd0, bist_done};
    values[6] = {3'd0, bist_fail};
  end

  // Show the low bits of a value, x and z included
  function automatic string bits(logic [7:0] value, int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
    end
    return text;
  endfunction

  // Note the first unknown of each output at a falling edge
  task automatic sample();
    @(negedge clk);
    for (int k = 0; k < OUTPUTS; k++) begin
      if ($isunknown(values[k]) && first_unknown[k] < 0) first_unknown[k] = $realtime;
    end
  endtask

  initial begin
    for (int k = 0; k < OUTPUTS; k++) first_unknown[k] = -1;
    $display("xcheck: rst_n low for %0d cycles, every input at 0, clock %0.3f ns", RESET_CYCLES, PERIOD_NS);

    // Hold reset and watch from the first rising edge on
    @(posedge clk);
    repeat (RESET_CYCLES - 1) sample();
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns", $realtime);

    // Go on watching through the synchronizer's release and after it, and
    // watch the clock gate enables from the synchronizer's release on
    repeat (SETTLE_CYCLES) sample();
    watch_gates = 1'b1;
    repeat (WATCH_CYCLES) sample();
    $display("xcheck: watched %0d falling edges up to %0.1f ns", RESET_CYCLES + SETTLE_CYCLES + WATCH_CYCLES - 1, $realtime);

    // Report each output
    for (int k = 0; k < OUTPUTS; k++) begin
      if (first_unknown[k] < 0) begin
        $display("xcheck:   %s known, last value %s", names[k], bits(values[k], widths[k]));
      end else begin
        $display("xcheck:   %s UNKNOWN from %0.1f ns, last value %s", names[k], first_unknown[k], bits(values[k], widths[k]));
        unknown_names = {unknown_names, " ", names[k]};
      end
    end

    // Report the clock gate enables
    if (rxfe_xcheck_gates::gates == 0) begin
      $display("xcheck:   no clock gate found to watch");
      unknown_names = {unknown_names, " (no clock gate)"};
    end else if (rxfe_xcheck_gates::unknown == 0) begin
      $display("xcheck:   %0d clock gate enables known after reset", rxfe_xcheck_gates::gates);
    end else begin
      $display("xcheck:   clock gate enable UNKNOWN after reset at %0d gate edges, first %s", rxfe_xcheck_gates::unknown,
               rxfe_xcheck_gates::first_unknown);
      unknown_names = {unknown_names, " clock gate enable"};
    end

    // Fail through $error so that the simulator exits non-zero
    if (unknown_names == "") begin
      $display("xcheck: PASS (%0d control outputs known in reset and %0d cycles after it, %0d clock gate enables known after it)",
               OUTPUTS, SETTLE_CYCLES + WATCH_CYCLES, rxfe_xcheck_gates::gates);
    end else begin
      $error("unknown control outputs in or after reset");
      $display("xcheck: FAIL (unknown in or after reset:%s)", unknown_names);
    end
    $finish;
  end

endmodule
