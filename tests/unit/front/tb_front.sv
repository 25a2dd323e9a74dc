// Front-end chain testbench: delay line, estimator, filter and derotator
`timescale 1ns/1ps

module tb_front;

  parameter int IQ_TAPS = 4;

  localparam int DEPTH = 16384;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_END    = 2'd1;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  logic clk = 1'b0;
  logic gclk;
  logic gate_open;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;
  logic [15:0] smp_i = 16'd0;
  logic [15:0] smp_q = 16'd0;
  logic hold = 1'b0;
  logic marker_hold = 1'b0;
  logic [1:0] aborts_lost;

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
  logic        est_done;
  logic        clock_enable;
  logic [23:0] cfo_step;
  logic [17:0] seed_re;
  logic [17:0] seed_im;
  logic        dp_valid;
  logic        dp_first;
  logic [15:0] dp_i;
  logic [15:0] dp_q;
  logic [15:0] dp_index;
  logic        dp_end;
  logic [2:0]  dp_end_code;
  logic        y_valid;
  logic        y_first;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [15:0] y_index;
  logic        y_end;
  logic [2:0]  y_end_code;
  logic        z_valid;
  logic        z_first;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [15:0] z_index;
  logic        z_end;
  logic [2:0]  z_end_code;
  logic [IQ_TAPS*18-1:0] coef_re;
  logic [IQ_TAPS*18-1:0] coef_im;
  logic        bist_report;
  logic        packet_open;
  logic        delay_busy;
  logic        preamble_busy;
  logic        filter_busy;
  logic        derotator_busy;
  logic [31:0] lms;

  logic [63:0] samples [DEPTH];
  logic [63:0] expected [DEPTH];
  logic [31:0] settings [1];

  int expect_at = 0;
  int outputs = 0;
  int packets = 0;
  int errors = 0;
  int hold_percent = 0;
  bit stimulus_done = 1'b0;

  rxfe_delay u_delay (
    .clk (clk), .test_enable (1'b0), .rst_n (rst_n), .restart (restart),
    .smp_valid (smp_valid), .smp_start (smp_start), .smp_i (smp_i), .smp_q (smp_q),
    .bist_block (1'b0), .hold (hold), .marker_hold (marker_hold),
    .ram_req (ram_req), .ram_we (ram_we), .ram_addr (ram_addr), .ram_wdata (ram_wdata), .ram_rdata (ram_rdata),
    .est_start (est_start), .est_valid (est_valid), .est_index (est_index), .est_i (est_i), .est_q (est_q),
    .lag16_valid (lag16_valid), .lag16_i (lag16_i), .lag16_q (lag16_q),
    .lag64_valid (lag64_valid), .lag64_i (lag64_i), .lag64_q (lag64_q),
    .est_done (est_done),
    .dp_valid (dp_valid), .dp_first (dp_first), .dp_i (dp_i), .dp_q (dp_q), .dp_index (dp_index),
    .dp_end (dp_end), .dp_end_code (dp_end_code),
    .bist_report (bist_report), .aborts_lost (aborts_lost), .packet_open (packet_open), .busy (delay_busy)
  );

  rxfe_preamble u_preamble (
    .clk (clk), .gclk (gclk), .rst_n (rst_n), .restart (restart), .clock_enable (clock_enable),
    .est_start (est_start), .est_valid (est_valid), .est_index (est_index), .est_i (est_i), .est_q (est_q),
    .lag16_valid (lag16_valid), .lag16_i (lag16_i), .lag16_q (lag16_q),
    .lag64_valid (lag64_valid), .lag64_i (lag64_i), .lag64_q (lag64_q),
    .est_done (est_done), .cfo_step (cfo_step), .seed_re (seed_re), .seed_im (seed_im), .busy (preamble_busy)
  );

  rxfe_iq_filter #(.IQ_TAPS(IQ_TAPS)) u_iq_filter (
    .clk (clk), .rst_n (rst_n), .restart (restart), .test_enable (1'b0),
    .in_valid (dp_valid), .in_first (dp_first), .in_i (dp_i), .in_q (dp_q), .in_index (dp_index),
    .in_end (dp_end), .in_end_code (dp_end_code),
    .seed_re (seed_re), .seed_im (seed_im),
    .lms_mode (lms[1:0]), .train_shift (lms[7:4]), .track_shift (lms[11:8]), .train_len (lms[27:16]),
    .out_valid (y_valid), .out_first (y_first), .out_i (y_i), .out_q (y_q), .out_index (y_index),
    .out_end (y_end), .out_end_code (y_end_code),
    .coef_re (coef_re), .coef_im (coef_im), .busy (filter_busy)
  );

  rxfe_derotator u_derotator (
    .clk (clk), .rst_n (rst_n), .restart (restart), .test_enable (1'b0),
    .in_valid (y_valid), .in_first (y_first), .in_i (y_i), .in_q (y_q), .in_index (y_index),
    .in_end (y_end), .in_end_code (y_end_code), .cfo_step (cfo_step),
    .out_valid (z_valid), .out_first (z_first), .out_i (z_i), .out_q (z_q), .out_index (z_index),
    .out_end (z_end), .out_end_code (z_end_code), .busy (derotator_busy)
  );

  always #4 clk = ~clk;

  // Clock gate of the estimator: the enable is latched while the clock is low
  always_latch begin
    if (!clk) begin
      gate_open = clock_enable;
    end
  end

  assign gclk = clk & gate_open;

  // Delay-line memory with the wrapper's read register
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

  // The marker hold comes at random at the same rate as hold, and no abort count nears its limit
  always @(negedge clk) begin
    hold = ($urandom_range(99) < hold_percent);
    marker_hold = ($urandom_range(99) < hold_percent);
  end

  always @(posedge clk) begin
    if (rst_n && aborts_lost !== 2'd0) begin
      fail($sformatf("aborts_lost %0d with no abort count near its limit", aborts_lost));
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_front: mismatch: %s", message);
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_front: give +vectors=FOLDER");
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/lms.hex"}, settings);
    lms = settings[0];
  end

  // Present the samples at their recorded spacing
  initial begin
    logic [63:0] word;
    int at;
    at = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    forever begin
      word = samples[at];
      at++;
      if (word[62]) begin
        break;
      end
      repeat (int'(word[47:32]) - 1) @(negedge clk);
      smp_valid = 1'b1;
      smp_start = word[63];
      smp_i     = word[31:16];
      smp_q     = word[15:0];
      @(negedge clk);
      smp_valid = 1'b0;
      smp_start = 1'b0;
    end
    stimulus_done = 1'b1;
  end

  // Compare the derotator's output with the model
  always @(posedge clk) begin
    logic [63:0] word;
    if (rst_n && (z_valid || z_end)) begin
      word = expected[expect_at];
      expect_at++;
      if (z_valid) begin
        outputs++;
        if (word[63:62] !== KIND_SAMPLE || z_first !== word[48] || z_index !== word[47:32] || z_i !== word[31:16]
            || z_q !== word[15:0]) begin
          fail($sformatf("packet %0d output %0d: got first %0d index %0d (%0d, %0d), expected %h", packets,
                         outputs, z_first, z_index, $signed(z_i), $signed(z_q), word));
        end
      end else begin
        if (word[63:62] !== KIND_END || z_end_code !== word[2:0]) begin
          fail($sformatf("packet %0d end: got code %0d, expected %h", packets, z_end_code, word));
        end
        $display("tb_front: packet %0d ended with code %0d, %0d outputs so far, %0d mismatches", packets,
                 z_end_code, outputs, errors);
        packets++;
      end
    end
  end

  initial begin
    wait (stimulus_done);
    repeat (200) @(negedge clk);
    while (delay_busy || preamble_busy || filter_busy || derotator_busy) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (expected[expect_at][63:62] != KIND_LAST) begin
      fail($sformatf("only %0d of the expected items came out", expect_at));
    end
    $display("tb_front: IQ_TAPS %0d, hold %0d%%, %0d packets, %0d outputs, %0d mismatches", IQ_TAPS, hold_percent,
             packets, outputs, errors);
    if (errors == 0) begin
      $display("PASS tb_front");
    end else begin
      $display("FAIL tb_front");
    end
    $finish;
  end

endmodule
