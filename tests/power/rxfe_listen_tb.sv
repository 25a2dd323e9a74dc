// Listening-power testbench

`timescale 1ns / 1ps

module rxfe_listen_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int HIGH_PS = 4166;
  localparam int LOW_PS = 4167;
  localparam int RESET_CYCLES = 8;
  localparam int SAMPLE_CYCLES = 6;
  localparam int IDLE_END_CYCLES = 48;
  localparam int SETTLE_CYCLES = 200;
  localparam int WINDOW_CYCLES = 12000;
  localparam int DRAIN_LIMIT = 40000;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int REPORT_DEPTH = 512;
  localparam real FULL_SCALE = 32768.0;

  // Noise at -30 dBFS: 32768 * 10^(-30/20) / sqrt(2) = 732.7 rms on each of I and Q,
  // drawn as the sum of four uniform values on -634..634, whose variance is 4 * 634^2 / 3
  localparam int NOISE_TERMS = 4;
  localparam int NOISE_HALF_RANGE = 634;

  localparam string CASE_FOLDER = "tests/cases/workload/";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [15:0] smp_i = 16'd0;
  logic [15:0] smp_q = 16'd0;
  logic        tone_valid;
  logic        tone_ready = 1'b1;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic [5:0]  tone_index;
  logic        tone_last;
  logic        cmd_ready;
  logic        sts_valid;
  logic        sts_ready = 1'b1;
  logic [31:0] sts_data;
  logic        sts_last;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic [4:0]  bist_fail;

  rxfe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .tone_valid (tone_valid),
    .tone_ready (tone_ready),
    .tone_i     (tone_i),
    .tone_q     (tone_q),
    .tone_index (tone_index),
    .tone_last  (tone_last),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (32'd0),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Case vectors
  logic [63:0] sample_mem [SAMPLE_DEPTH];
  logic [47:0] report_mem [REPORT_DEPTH];
  int          packet_length;
  int          idle_gap;
  logic [31:0] expect_header;
  logic [31:0] expect_data;
  int          expect_symbols;

  // Sample stream
  bit          streaming = 1'b0;
  bit          listening = 1'b0;
  int          sample_next = 0;
  int          since_last = 0;
  int          packet_end_cycle = -1;
  int          noise_samples = 0;
  real         noise_power = 0.0;
  logic [31:0] random_state;

  // Port counts
  int          cycle = 0;
  int          symbols = 0;
  int          tones = 0;
  logic [31:0] status_packet [$];
  logic [31:0] report_header;
  logic [31:0] report_data;
  int          reports = 0;
  bit          window_open = 1'b0;
  int          window_cycles = 0;
  int          window_tones = 0;
  int          window_status = 0;
  int          errors = 0;
  string       first_error = "";

  // Clock of 8.333 ns, low first
  initial begin
    forever begin
      #(real'(LOW_PS) / 1000.0);
      clk = 1'b1;
      #(real'(HIGH_PS) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Draw one noise component
  function automatic logic [15:0] noise();
    int sum = 0;
    for (int k = 0; k < NOISE_TERMS; k++) begin
      random_state = next_random(random_state);
      sum += int'(random_state % (2 * NOISE_HALF_RANGE + 1)) - NOISE_HALF_RANGE;
    end
    return 16'(sum);
  endfunction

  task automatic error(input string cause);
    errors++;
    if (first_error == "") first_error = cause;
    $error("listen: %s", cause);
  endtask

  task automatic stop(input string cause);
    error(cause);
    $display("listen: FAIL (%s)", first_error);
    $finish;
  endtask

  // Drive the packet at its own spacing, then the idle gap, then noise every six cycles
  always @(negedge clk) begin
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_i = 16'd0;
    smp_q = 16'd0;
    if (streaming) begin
      since_last++;
      if (sample_next < packet_length) begin
        if (since_last >= int'(sample_mem[sample_next][61:32])) begin
          smp_valid = 1'b1;
          smp_start = sample_mem[sample_next][63];
          smp_i = sample_mem[sample_next][31:16];
          smp_q = sample_mem[sample_next][15:0];
          sample_next++;
          since_last = 0;
          if (sample_next == packet_length) packet_end_cycle = cycle;
        end
      end else if (since_last >= (listening ? SAMPLE_CYCLES : idle_gap)) begin
        listening = 1'b1;
        smp_valid = 1'b1;
        smp_i = noise();
        smp_q = noise();
        noise_power += real'($signed(smp_i)) ** 2 + real'($signed(smp_q)) ** 2;
        noise_samples++;
        since_last = 0;
      end
    end
  end

  // Watch the ports a quarter period before each rising edge
  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (rst_n) begin
      if ($isunknown({tone_valid, sts_valid})) error("tone_valid or sts_valid unknown after reset");

      // Count symbols and status packets
      if (tone_valid === 1'b1 && tone_ready === 1'b1) begin
        tones++;
        if (tone_last === 1'b1) symbols++;
      end
      if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
        status_packet.push_back(sts_data);
        if (sts_last === 1'b1) begin
          reports++;
          report_header = status_packet[0];
          report_data = status_packet.size() > 1 ? status_packet[1] : 32'd0;
          status_packet.delete();
        end
      end

      // Nothing may leave the block in the window
      if (window_open) begin
        window_cycles++;
        if (tone_valid !== 1'b0) window_tones++;
        if (sts_valid !== 1'b0) window_status++;
      end
    end
  end

  initial begin
    int deadline;
    realtime window_start;
    string vcd;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);

    // Read the first packet of the workload and its report
    for (int i = 0; i < SAMPLE_DEPTH; i++) sample_mem[i] = 64'd0;
    for (int i = 0; i < REPORT_DEPTH; i++) report_mem[i] = 48'd0;
    $readmemh({CASE_FOLDER, "samples.hex"}, sample_mem);
    $readmemh({CASE_FOLDER, "reports.hex"}, report_mem);
    if (sample_mem[0][63] !== 1'b1) begin
      stop("the workload does not start with smp_start");
    end
    packet_length = 1;
    while (packet_length < SAMPLE_DEPTH && sample_mem[packet_length][63:62] === 2'b00) packet_length++;
    if (packet_length >= SAMPLE_DEPTH || sample_mem[packet_length][63] !== 1'b1) begin
      stop("the workload has no second packet, so its idle gap is unknown");
    end

    // End the packet with the case's own gap before its next packet, because
    // noise samples right behind it would keep the packet open
    idle_gap = int'(sample_mem[packet_length][61:32]);
    if (idle_gap <= IDLE_END_CYCLES) begin
      stop($sformatf("idle gap of %0d cycles does not end the packet", idle_gap));
    end
    expect_header = report_mem[0][31:0];
    expect_data = report_mem[1][31:0];
    expect_symbols = int'(expect_data[15:0]);
    if (expect_header[31:24] !== 8'h90 || expect_symbols == 0) begin
      stop($sformatf("report of packet 0 is %08h %08h, not a packet report with symbols", expect_header, expect_data));
    end
    $display("listen: packet 0 of the workload, %0d samples, %0d symbols, report %08h %08h, then %0d idle cycles",
             packet_length, expect_symbols, expect_header, expect_data, idle_gap - 1);

    // Hold reset, then keep the reset configuration
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("listen: rst_n released after %0d cycles at %0.1f ns", RESET_CYCLES, $realtime);
    streaming = 1'b1;

    // Wait for the packet's last tone and its report while noise keeps coming
    deadline = SAMPLE_CYCLES * packet_length + DRAIN_LIMIT;
    while ((symbols < expect_symbols || reports == 0) && cycle < deadline && errors == 0) @(posedge clk);
    if (symbols < expect_symbols || reports == 0) begin
      stop($sformatf("after %0d cycles: %0d of %0d symbols, %0d reports", cycle, symbols, expect_symbols, reports));
    end
    $display("listen: last sample of the packet at cycle %0d, %0d tones in %0d symbols and the report by cycle %0d",
             packet_end_cycle, tones, symbols, cycle);
    if (symbols != expect_symbols) error($sformatf("%0d symbols, expected %0d", symbols, expect_symbols));
    if (reports != 1) error($sformatf("%0d status packets, expected the report alone", reports));
    if (report_header !== expect_header || report_data !== expect_data)
      error($sformatf("report %08h %08h, expected %08h %08h", report_header, report_data, expect_header, expect_data));
    if (!listening) error("the noise had not started when the report came");

    // Open the window a quarter period after a rising edge, where nothing switches
    repeat (SETTLE_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    window_start = $realtime;
    if ($value$plusargs("vcd=%s", vcd)) begin
      // Dump two levels, the block and its cells' pins. Deeper scopes are the SRAM models'
      // insides, whose real variables the power engine's VCD reader can't parse.
      $dumpfile(vcd);
      $dumpvars(2, dut);
      $display("listen: window of %0d cycles from %0.3f ns, activity of dut in %s", WINDOW_CYCLES, window_start, vcd);
    end else begin
      $display("listen: window of %0d cycles from %0.3f ns, no +vcd, so no activity written", WINDOW_CYCLES, window_start);
    end
    window_open = 1'b1;

    // Close the window exactly WINDOW_CYCLES periods later
    #(real'(WINDOW_CYCLES * (LOW_PS + HIGH_PS)) / 1000.0);
    window_open = 1'b0;
    $display("listen: window closed at %0.3f ns after %0d cycles, %0d noise samples at %0.1f dBFS so far",
             $realtime, window_cycles, noise_samples, 10.0 * $log10(noise_power / noise_samples / (FULL_SCALE * FULL_SCALE)));
    if (window_cycles != WINDOW_CYCLES) error($sformatf("%0d cycles watched in the window", window_cycles));
    if (window_tones != 0) error($sformatf("tone_valid in %0d cycles of the window", window_tones));
    if (window_status != 0) error($sformatf("sts_valid in %0d cycles of the window", window_status));
    if (errors == 0) $display("listen: PASS (%0d symbols and the report, then %0d quiet cycles)", symbols, WINDOW_CYCLES);
    else $display("listen: FAIL (%s)", first_error);
    $finish;
  end

endmodule
