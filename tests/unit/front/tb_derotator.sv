// Derotator testbench
`timescale 1ns/1ps

module tb_derotator;

  localparam int DEPTH = 16384;
  localparam int IDLE  = 10000;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_END    = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [15:0] in_i = 16'd0;
  logic [15:0] in_q = 16'd0;
  logic [15:0] in_index = 16'd0;
  logic        in_end = 1'b0;
  logic [2:0]  in_end_code = 3'd0;
  logic [23:0] cfo_step = 24'd0;
  logic        out_valid;
  logic        out_first;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [15:0] out_index;
  logic        out_end;
  logic [2:0]  out_end_code;
  logic        busy;

  logic [63:0] stimulus [DEPTH];
  logic [63:0] expected [DEPTH];

  int expect_at = 0;
  int packets = 0;
  int samples = 0;
  int errors = 0;
  int latency = -1;
  int first_in = -1;
  int cycle = 0;
  bit stimulus_done = 1'b0;
  int replayed = 0;
  int run_packets = 0;
  int run_samples = 0;

  rxfe_derotator dut (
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
    .cfo_step     (cfo_step),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_index    (out_index),
    .out_end      (out_end),
    .out_end_code (out_end_code),
    .busy         (busy)
  );

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("tb_derotator: mismatch: %s", message);
    end
  endtask

  // Load the vectors
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_derotator: give +vectors=FOLDER");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
  end

  // Find the step word of a packet in the stimulus, and its first word in the expected items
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

  // Drive items from word start on, at their spacing and on the falling edge, until the end of
  // the stimulus, or after an end marker when one_packet is set. cfo_step changes after every item.
  task automatic drive(input int start, input bit one_packet);
    int at;
    logic [63:0] word;
    at = start;
    forever begin
      word = stimulus[at];
      at++;
      if (word[63:62] == KIND_LAST) begin
        break;
      end
      if (word[63:62] == KIND_CONFIG) begin
        cfo_step = word[23:0];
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
      cfo_step = ~cfo_step;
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
    drive(0, 1'b0);
    stimulus_done = 1'b1;
  end

  // Measure the latency of the first sample
  always @(posedge clk) begin
    if (in_valid && first_in < 0) begin
      first_in <= cycle;
    end
    if (out_valid && latency < 0) begin
      latency <= cycle - first_in;
    end
  end

  // Compare every output with the model
  always @(posedge clk) begin
    logic [63:0] word;
    if (rst_n && (out_valid || out_end)) begin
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
        $display("tb_derotator: packet %0d ended, %0d outputs so far, %0d mismatches", packets, samples, errors);
        packets++;
      end
    end
  end

  // Check busy in every cycle of an output strobe
  int busy_checked = 0;

  always @(posedge clk) begin
    if (rst_n && (out_valid || out_end)) begin
      busy_checked++;
      if (out_valid && busy !== 1'b1) begin
        fail($sformatf("busy %b in cycle %0d with out_valid", busy, cycle));
      end
      if (out_end && busy !== 1'b1) begin
        fail($sformatf("busy %b in cycle %0d with out_end", busy, cycle));
      end
    end
  end

  // Finish: drain, then check the soft restart in mid-packet
  initial begin
    wait (stimulus_done);
    repeat (30) @(negedge clk);
    if (busy !== 1'b0) begin
      fail("busy after the last item");
    end
    if (expected[expect_at][63:62] != KIND_LAST) begin
      fail($sformatf("only %0d of the expected items came out", expect_at));
    end
    in_valid = 1'b1;
    in_first = 1'b1;
    in_index = 16'd0;
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (5) @(negedge clk);
    restart = 1'b1;
    repeat (8) @(negedge clk);
    restart = 1'b0;
    repeat (30) @(negedge clk);
    if (busy !== 1'b0 || expect_at != samples + packets) begin
      fail("soft restart left work or let an output through");
    end

    // Stay idle, then replay packet 3, whose step is the largest positive one: the phase and the
    // output registers must take the samples after a long idle
    $display("tb_derotator: %0d idle cycles, then packet 3 again", IDLE);
    run_packets = packets;
    run_samples = samples;
    repeat (IDLE) @(negedge clk);
    expect_at = packet_output(3);
    replayed  = samples;
    drive(packet_word(3), 1'b1);
    repeat (30) @(negedge clk);
    replayed = samples - replayed;
    if (busy !== 1'b0 || expect_at != packet_output(4)) begin
      fail($sformatf("replay: %0d of the %0d items of packet 3 came out", expect_at - packet_output(3),
                     packet_output(4) - packet_output(3)));
    end
    $display("tb_derotator: packet 3 replayed after the idle, %0d outputs checked, %0d mismatches", replayed, errors);
    $display("tb_derotator: busy checked with %0d outputs and ends", busy_checked);
    if (busy_checked != samples + packets) begin
      fail($sformatf("busy checked with %0d of %0d outputs and ends", busy_checked, samples + packets));
    end
    $display("tb_derotator: %0d packets, %0d outputs, latency %0d cycles, %0d mismatches", run_packets, run_samples,
             latency, errors);
    if (errors == 0) begin
      $display("PASS tb_derotator");
    end else begin
      $display("FAIL tb_derotator");
    end
    $finish;
  end

endmodule
