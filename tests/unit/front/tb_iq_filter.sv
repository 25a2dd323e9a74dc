// Image-rejection filter testbench
`timescale 1ns/1ps

module tb_iq_filter;

  parameter int IQ_TAPS = 4;

  localparam int DEPTH = 16384;
  localparam int IDLE  = 10000;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_END    = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  restart = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_first = 1'b0;
  logic [15:0]           in_i = 16'd0;
  logic [15:0]           in_q = 16'd0;
  logic [15:0]           in_index = 16'd0;
  logic                  in_end = 1'b0;
  logic [2:0]            in_end_code = 3'd0;
  logic [17:0]           seed_re = 18'd0;
  logic [17:0]           seed_im = 18'd0;
  logic [1:0]            lms_mode = 2'd0;
  logic [3:0]            train_shift = 4'd0;
  logic [3:0]            track_shift = 4'd0;
  logic [11:0]           train_len = 12'd0;
  logic                  out_valid;
  logic                  out_first;
  logic [15:0]           out_i;
  logic [15:0]           out_q;
  logic [15:0]           out_index;
  logic                  out_end;
  logic [2:0]            out_end_code;
  logic [IQ_TAPS*18-1:0] coef_re;
  logic [IQ_TAPS*18-1:0] coef_im;
  logic                  busy;

  logic [63:0] stimulus [DEPTH];
  logic [63:0] expected [DEPTH];
  logic [35:0] coefficients [1024];

  logic [IQ_TAPS*18-1:0] final_re [1024];
  logic [IQ_TAPS*18-1:0] final_im [1024];
  int ends_in = 0;
  int since_end = -1;
  int expect_at = 0;
  int cycle = 0;
  int first_in = -1;
  int latency = -1;
  int packets = 0;
  int samples = 0;
  int errors = 0;
  bit stimulus_done = 1'b0;
  bit checking = 1'b1;
  int replayed = 0;
  int run_packets = 0;
  int run_samples = 0;

  rxfe_iq_filter #(.IQ_TAPS(IQ_TAPS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_index     (in_index),
    .in_end       (in_end),
    .in_end_code  (in_end_code),
    .seed_re      (seed_re),
    .seed_im      (seed_im),
    .lms_mode     (lms_mode),
    .train_shift  (train_shift),
    .track_shift  (track_shift),
    .train_len    (train_len),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_index    (out_index),
    .out_end      (out_end),
    .out_end_code (out_end_code),
    .coef_re      (coef_re),
    .coef_im      (coef_im),
    .busy         (busy)
  );

  always #4 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_iq_filter: mismatch: %s", message);
    end
  endtask

  // Load the vectors
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_iq_filter: give +vectors=FOLDER");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/coef.hex"}, coefficients);
  end

  // Find the settings word of a packet in the stimulus, and its first word in the expected items
  function automatic int packet_word(input int packet);
    int found;
    found = -1;
    for (int at = 0; at < DEPTH; at++) begin
      if (stimulus[at][63:62] == KIND_CONFIG) begin
        found++;
      end
      if (found == packet) begin
        return at;
      end
    end
    return -1;
  endfunction

  function automatic int packet_output(input int packet);
    int items;
    items = 0;
    for (int at = 0; at < packet_word(packet); at++) begin
      if (stimulus[at][63:62] != KIND_CONFIG) begin
        items++;
      end
    end
    return items;
  endfunction

  // Drive items from word start on, at their spacing and on the falling edge. Stop at the end of
  // the stimulus, after an end marker when one_packet is set, or after limit items.
  task automatic drive(input int start, input bit one_packet, input int limit);
    int at;
    int items;
    logic [63:0] word;
    at = start;
    items = 0;
    while (limit < 0 || items < limit) begin
      word = stimulus[at];
      at++;
      if (word[63:62] == KIND_LAST) begin
        break;
      end
      if (word[63:62] == KIND_CONFIG) begin
        seed_re     = word[57:40];
        seed_im     = word[39:22];
        lms_mode    = word[21:20];
        train_shift = word[19:16];
        track_shift = word[15:12];
        train_len   = word[11:0];
        continue;
      end
      repeat (int'(word[59:52]) - 1) @(negedge clk);
      if (word[63:62] == KIND_SAMPLE) begin
        in_valid = 1'b1;
        in_first = word[48];
        in_index = word[47:32];
        in_i     = word[31:16];
        in_q     = word[15:0];
      end else begin
        in_end      = 1'b1;
        in_end_code = word[2:0];
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_end   = 1'b0;
      in_first = 1'b0;
      items++;
      if (one_packet && word[63:62] == KIND_END) begin
        break;
      end
    end
  endtask

  // Drive the whole stimulus
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    drive(0, 1'b0, -1);
    stimulus_done = 1'b1;
  end

  // Measure the latency of the first sample
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && first_in < 0) begin
      first_in <= cycle;
    end
    if (out_valid && latency < 0) begin
      latency <= cycle - first_in;
    end
  end

  // Take the coefficients once the last update of a packet has landed and before the next one starts
  always @(posedge clk) begin
    if (in_end) begin
      since_end <= 0;
    end else if (since_end >= 0 && since_end < 4) begin
      since_end <= since_end + 1;
    end
    if (since_end == 3) begin
      final_re[ends_in] <= coef_re;
      final_im[ends_in] <= coef_im;
      ends_in <= ends_in + 1;
    end
  end

  // Compare every output with the model
  always @(posedge clk) begin
    logic [63:0] word;
    if (rst_n && checking && (out_valid || out_end)) begin
      word = expected[expect_at];
      expect_at++;
      if (out_valid) begin
        samples++;
        if (word[63:62] !== KIND_SAMPLE || out_first !== word[48] || out_index !== word[47:32]
            || out_i !== word[31:16] || out_q !== word[15:0]) begin
          fail($sformatf("packet %0d output %0d: got first %0d index %0d (%0d, %0d), expected %h",
                         packets, samples, out_first, out_index, $signed(out_i), $signed(out_q), word));
        end
      end else begin
        if (word[63:62] !== KIND_END || out_end_code !== word[2:0]) begin
          fail($sformatf("packet %0d end: got code %0d, expected %h", packets, out_end_code, word));
        end
        for (int k = 0; k < IQ_TAPS; k++) begin
          logic [35:0] pair;
          pair = coefficients[packets * IQ_TAPS + k];
          if (final_re[packets][18*k +: 18] !== pair[35:18] || final_im[packets][18*k +: 18] !== pair[17:0]) begin
            fail($sformatf("packet %0d coefficient %0d: got (%0d, %0d), expected (%0d, %0d)", packets, k,
                           $signed(final_re[packets][18*k +: 18]), $signed(final_im[packets][18*k +: 18]),
                           $signed(pair[35:18]), $signed(pair[17:0])));
          end
        end
        $display("tb_iq_filter: packet %0d ended, %0d outputs so far, %0d mismatches", packets, samples, errors);
        packets++;
      end
    end
  end

  // Nothing may come out after the first edge of a soft restart, until it ends
  logic restart_seen = 1'b0;
  int   restart_quiet = 0;

  always @(posedge clk) begin
    if (rst_n && restart_seen) begin
      restart_quiet++;
      if (out_valid || out_end) begin
        fail($sformatf("output in cycle %0d, inside a soft restart", cycle));
      end
    end
    restart_seen <= restart;
  end

  // Finish: drain, then check the soft restart
  initial begin
    wait (stimulus_done);
    repeat (20) @(posedge clk);
    if (busy !== 1'b0) begin
      fail("busy after the last item");
    end
    if (expected[expect_at][63:62] != KIND_LAST) begin
      fail($sformatf("only %0d of the expected items came out", expect_at));
    end
    @(negedge clk);
    restart = 1'b1;
    repeat (8) @(negedge clk);
    restart = 1'b0;
    @(negedge clk);
    if (coef_re !== '0 || coef_im !== '0 || busy !== 1'b0) begin
      fail("soft restart left coefficients or work");
    end

    // Restart in the middle of a slot of packet 1 and stay idle, then replay packet 0, which must
    // come out as before: every bank must take the restart, the first sample and the samples after
    // a long idle. The restart lasts 8 cycles, as the command handler drives it.
    $display("tb_iq_filter: restart in packet 1, %0d idle cycles, then packet 0 again", IDLE);
    run_packets = packets;
    run_samples = samples;
    checking = 1'b0;
    drive(packet_word(1), 1'b0, 100);
    repeat (3) @(negedge clk);
    restart = 1'b1;
    repeat (8) @(negedge clk);
    restart = 1'b0;
    @(negedge clk);
    if (coef_re !== '0 || coef_im !== '0) begin
      fail("restart in mid-packet left coefficients");
    end
    repeat (IDLE) @(negedge clk);
    if (busy !== 1'b0) begin
      fail("busy while idle after the restart");
    end
    expect_at = 0;
    packets   = 0;
    ends_in   <= 0;
    replayed  = samples;
    checking  = 1'b1;
    drive(packet_word(0), 1'b1, -1);
    repeat (20) @(negedge clk);
    replayed = samples - replayed;
    if (expect_at != packet_output(1)) begin
      fail($sformatf("replay: %0d of the %0d items of packet 0 came out", expect_at, packet_output(1)));
    end
    $display("tb_iq_filter: packet 0 replayed after the restart and the idle, %0d outputs checked, %0d mismatches",
             replayed, errors);

    // Restart between two samples of packet 0 while the unit is idle, then send a sample that is
    // not a first one. The restart must have dropped the held sample, so no update is issued and
    // the coefficients stay cleared.
    $display("tb_iq_filter: restart between two samples while idle, then a sample without in_first");
    checking = 1'b0;
    drive(packet_word(0), 1'b0, 10);
    repeat (20) @(negedge clk);
    if (busy !== 1'b0) begin
      fail("busy 20 cycles after the last sample");
    end
    restart = 1'b1;
    repeat (8) @(negedge clk);
    restart = 1'b0;
    repeat (20) @(negedge clk);
    in_valid = 1'b1;
    in_index = 16'd10;
    in_i     = 16'h4000;
    in_q     = 16'hc000;
    @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (coef_re !== '0 || coef_im !== '0 || busy !== 1'b0) begin
      fail($sformatf("a sample after the idle restart updated the coefficients to %h %h", coef_re, coef_im));
    end
    $display("tb_iq_filter: sample after the idle restart checked, coefficients cleared, %0d mismatches", errors);

    // Restart in every cycle of the slots around an output, a sample already in the pipeline
    $display("tb_iq_filter: restart at 12 offsets from the last sample of a burst");
    for (int offset = 0; offset < 12; offset++) begin
      drive(packet_word(1), 1'b0, 50);
      repeat (offset) @(negedge clk);
      restart = 1'b1;
      repeat (8) @(negedge clk);
      restart = 1'b0;
      repeat (30) @(negedge clk);
    end
    $display("tb_iq_filter: %0d cycles inside restarts checked for outputs, %0d mismatches", restart_quiet, errors);
    $display("tb_iq_filter: IQ_TAPS %0d, %0d packets, %0d outputs, latency %0d cycles, %0d mismatches", IQ_TAPS,
             run_packets, run_samples, latency, errors);
    if (errors == 0) begin
      $display("PASS tb_iq_filter");
    end else begin
      $display("FAIL tb_iq_filter");
    end
    $finish;
  end

endmodule
