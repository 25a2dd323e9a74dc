// Command handler testbench
`timescale 1ns/1ps

module tb_cmd;

  localparam int          IQ_TAPS   = 4;
  localparam logic [31:0] LMS_RESET = 32'h0100_0F60;
  localparam logic [31:0] ID_VALUE  = 32'h5258_4645;

  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_READ_STORE = 8'h03;
  localparam logic [7:0] OP_RESTART    = 8'h04;

  logic                  clk = 1'b0;
  logic                  rst_pin = 1'b1;
  logic                  rst_n;
  logic                  cmd_valid = 1'b0;
  logic                  cmd_ready;
  logic [31:0]           cmd_data = 32'd0;
  logic                  sts_valid;
  logic                  sts_ready = 1'b0;
  logic [31:0]           sts_data;
  logic                  sts_last;
  logic                  restart;
  logic                  snapshot = 1'b0;
  logic [1:0]            format;
  logic [1:0]            lms_mode;
  logic [3:0]            train_shift;
  logic [3:0]            track_shift;
  logic [11:0]           train_len;
  logic                  packet_open = 1'b0;
  logic                  bist_running = 1'b0;
  logic                  estimates_valid = 1'b0;
  logic [23:0]           cfo_step = 24'd0;
  logic [17:0]           seed_re = 18'd0;
  logic [17:0]           seed_im = 18'd0;
  logic [2:0]            exponent = 3'd0;
  logic [IQ_TAPS*18-1:0] coef_re = '0;
  logic [IQ_TAPS*18-1:0] coef_im = '0;
  logic                  rb_req;
  logic [7:0]            rb_addr;
  logic                  rb_valid = 1'b0;
  logic [31:0]           rb_rdata = 32'd0;
  logic                  readback_busy;
  logic                  report_valid = 1'b0;
  logic [2:0]            report_code = 3'd0;
  logic                  report_ht = 1'b0;
  logic [15:0]           report_symbols = 16'd0;
  logic                  bist_busy_report = 1'b0;
  logic [1:0]            aborts_lost = 2'd0;
  logic                  bist_report = 1'b0;
  logic [4:0]            bist_fail = 5'd0;

  // Twin of the handler with every bank gate held open
  logic                  twin_cmd_ready;
  logic                  twin_sts_valid;
  logic [31:0]           twin_sts_data;
  logic                  twin_sts_last;
  logic                  twin_restart;
  logic [1:0]            twin_format;
  logic [1:0]            twin_lms_mode;
  logic [3:0]            twin_train_shift;
  logic [3:0]            twin_track_shift;
  logic [11:0]           twin_train_len;
  logic                  twin_rb_req;
  logic [7:0]            twin_rb_addr;
  logic                  twin_readback_busy;

  always #4 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Assert the reset with an edge, so that every flop clears from its random start. The
  // synchronizer starts low, so that rst_n never falls at power-up and each flop clears only at a
  // clock edge, which a gated bank sees only if its gate opens during reset.
  initial u_reset_sync.stages = 2'b00;
  initial #1 rst_pin = 1'b0;

  rxfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .rst_n_out (rst_n)
  );

  rxfe_cmd #(.IQ_TAPS(IQ_TAPS)) dut (
    .clk              (clk),
    .test_enable      (1'b0),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_data         (sts_data),
    .sts_last         (sts_last),
    .restart          (restart),
    .snapshot         (snapshot),
    .format           (format),
    .lms_mode         (lms_mode),
    .train_shift      (train_shift),
    .track_shift      (track_shift),
    .train_len        (train_len),
    .packet_open      (packet_open),
    .bist_running     (bist_running),
    .estimates_valid  (estimates_valid),
    .cfo_step         (cfo_step),
    .seed_re          (seed_re),
    .seed_im          (seed_im),
    .exponent         (exponent),
    .coef_re          (coef_re),
    .coef_im          (coef_im),
    .rb_req           (rb_req),
    .rb_addr          (rb_addr),
    .rb_valid         (rb_valid),
    .rb_rdata         (rb_rdata),
    .readback_busy    (readback_busy),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_ht        (report_ht),
    .report_symbols   (report_symbols),
    .bist_busy_report (bist_busy_report),
    .aborts_lost      (aborts_lost),
    .bist_report      (bist_report),
    .bist_fail        (bist_fail)
  );

  rxfe_cmd #(.IQ_TAPS(IQ_TAPS)) twin (
    .clk              (clk),
    .test_enable      (1'b1),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .sts_ready        (sts_ready),
    .snapshot         (snapshot),
    .packet_open      (packet_open),
    .bist_running     (bist_running),
    .estimates_valid  (estimates_valid),
    .cfo_step         (cfo_step),
    .seed_re          (seed_re),
    .seed_im          (seed_im),
    .exponent         (exponent),
    .coef_re          (coef_re),
    .coef_im          (coef_im),
    .rb_valid         (rb_valid),
    .rb_rdata         (rb_rdata),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_ht        (report_ht),
    .report_symbols   (report_symbols),
    .bist_busy_report (bist_busy_report),
    .aborts_lost      (aborts_lost),
    .bist_report      (bist_report),
    .bist_fail        (bist_fail),
    .cmd_ready        (twin_cmd_ready),
    .sts_valid        (twin_sts_valid),
    .sts_data         (twin_sts_data),
    .sts_last         (twin_sts_last),
    .restart          (twin_restart),
    .format           (twin_format),
    .lms_mode         (twin_lms_mode),
    .train_shift      (twin_train_shift),
    .track_shift      (twin_track_shift),
    .train_len        (twin_train_len),
    .rb_req           (twin_rb_req),
    .rb_addr          (twin_rb_addr),
    .readback_busy    (twin_readback_busy)
  );

  // Compare every port of the twin, since a gate may only stop edges that change nothing
  always @(negedge clk) begin
    if (rst_n && {cmd_ready, sts_valid, sts_data, sts_last, restart, format, lms_mode, train_shift, track_shift,
                 train_len, rb_req, rb_addr, readback_busy}
        !== {twin_cmd_ready, twin_sts_valid, twin_sts_data, twin_sts_last, twin_restart, twin_format,
             twin_lms_mode, twin_train_shift, twin_track_shift, twin_train_len, twin_rb_req,
             twin_rb_addr, twin_readback_busy}) begin
      fail("the handler with its gates open differs at the ports");
    end
  end

  // Bench state
  int          errors = 0;
  int          valid_percent = 100;
  int          ready_percent = 100;
  logic [31:0] send_queue [$];
  logic [31:0] response_words [$];
  logic [31:0] response_masks [$];
  logic [31:0] report_words [$];
  int          reports_skipped = 0;
  logic [31:0] store_words [256];

  // Register model
  logic        model_reports;
  logic [1:0]  model_format;
  logic [31:0] model_lms;
  logic [7:0]  model_lost;
  logic [15:0] model_complete;
  logic [15:0] model_other;
  logic        model_last_ht;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  task automatic reset_model();
    model_reports  = 1'b1;
    model_format   = 2'd0;
    model_lms      = LMS_RESET;
    model_lost     = 8'd0;
    model_complete = 16'd0;
    model_other    = 16'd0;
    model_last_ht  = 1'b0;
    send_queue.delete();
    response_words.delete();
    response_masks.delete();
    report_words.delete();
    reports_skipped = 0;
  endtask

  function automatic logic [31:0] sign_extend18(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  function automatic logic [31:0] model_read(input logic [16:0] address);
    logic [31:0] value;
    value = 32'd0;
    case (address)
      17'h00: value = ID_VALUE;
      17'h01: value = {29'd0, model_format, model_reports};
      17'h02: value = model_lms & 32'h0FFF_0FF3;
      17'h03: value = {8'd0, 8'(IQ_TAPS), model_lost, 4'd0, model_last_ht, estimates_valid, bist_running, packet_open};
      17'h04: value = {{8{cfo_step[23]}}, cfo_step};
      17'h05: value = sign_extend18(seed_re);
      17'h06: value = sign_extend18(seed_im);
      17'h07: value = {29'd0, exponent};
      17'h08: value = {model_other, model_complete};
      default: value = 32'd0;
    endcase
    for (int k = 0; k < IQ_TAPS; k++) begin
      if (address == 17'(16 + 2 * k)) value = sign_extend18(coef_re[18*k +: 18]);
      if (address == 17'(17 + 2 * k)) value = sign_extend18(coef_im[18*k +: 18]);
    end
    return value;
  endfunction

  function automatic bit known_register(input logic [16:0] address);
    return (address <= 17'h08) || ((address >= 17'h10) && (address < 17'(16 + 2 * IQ_TAPS)));
  endfunction

  // Expect one response word
  task automatic expect_response(input logic [31:0] word, input logic [31:0] mask = 32'hFFFF_FFFF);
    response_words.push_back(word);
    response_masks.push_back(mask);
  endtask

  // Queue a WRITE and its ACK
  task automatic command_write(input logic [15:0] address, input logic [31:0] words [$]);
    logic [16:0] target;
    logic        bad;
    bad = 1'b0;
    send_queue.push_back({OP_WRITE, 8'(words.size()), address});
    for (int i = 0; i < words.size(); i++) begin
      target = {1'b0, address} + 17'(i);
      send_queue.push_back(words[i]);
      if (target == 17'h01) begin
        model_reports = words[i][0];
        model_format  = words[i][2:1];
      end else if (target == 17'h02) begin
        model_lms = words[i];
      end else begin
        bad = 1'b1;
      end
    end
    if (words.size() == 0) begin
      expect_response({8'h81, 8'd0, 8'd3, address[7:0]});
    end else begin
      expect_response({8'h81, 8'd0, bad ? 8'd2 : 8'd0, address[7:0]});
    end
  endtask

  // Queue a READ and its response
  task automatic command_read(input logic [15:0] address, input logic [7:0] count, input bit mask_live = 0);
    logic [16:0] target;
    logic        bad;
    logic [31:0] mask;
    bad = 1'b0;
    send_queue.push_back({OP_READ, count, address});
    for (int i = 0; i < count; i++) begin
      if (!known_register({1'b0, address} + 17'(i))) bad = 1'b1;
    end
    if (count == 0) begin
      expect_response({8'h82, 8'd0, 8'd3, address[7:0]});
    end else begin
      expect_response({8'h82, count, bad ? 8'd2 : 8'd0, address[7:0]});
      for (int i = 0; i < count; i++) begin
        target = {1'b0, address} + 17'(i);
        mask = 32'hFFFF_FFFF;
        if (mask_live && target == 17'h03) mask = 32'hFFFF_00F7;
        if (mask_live && target == 17'h08) mask = 32'h0000_0000;
        expect_response(model_read(target), mask);
      end
    end
  endtask

  // Queue a READ_STORE and its response
  task automatic command_store(input logic [15:0] address, input logic [7:0] count);
    logic [16:0] last;
    send_queue.push_back({OP_READ_STORE, count, address});
    last = {1'b0, address} + {9'd0, count} - 17'd1;
    if (count == 0 || last > 17'd255) begin
      expect_response({8'h83, 8'd0, 8'd3, address[7:0]});
    end else if (bist_running) begin
      expect_response({8'h83, 8'd0, 8'd4, address[7:0]});
    end else if (!estimates_valid) begin
      expect_response({8'h83, 8'd0, 8'd5, address[7:0]});
    end else begin
      expect_response({8'h83, count, 8'd0, address[7:0]});
      for (int i = 0; i < count; i++) begin
        expect_response(store_words[address[7:0] + 8'(i)]);
      end
    end
  endtask

  task automatic command_restart(input logic [15:0] address = 16'h0000, input logic [7:0] count = 8'd0);
    send_queue.push_back({OP_RESTART, count, address});
    expect_response({8'h84, 8'd0, 8'd0, address[7:0]});
  endtask

  task automatic command_bad(input logic [7:0] opcode, input logic [7:0] count, input logic [15:0] address);
    send_queue.push_back({opcode, count, address});
    for (int i = 0; i < count; i++) begin
      send_queue.push_back($urandom());
    end
    expect_response({8'hFF, 8'd0, 8'd1, address[7:0]});
  endtask

  // Drive the command pins and keep valid and data while not ready
  logic moved;

  always @(posedge clk) begin
    moved <= cmd_valid && cmd_ready;
  end

  always @(negedge clk) begin
    if (!rst_pin) begin
      cmd_valid <= 1'b0;
    end else if (!cmd_valid || moved) begin
      if (send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        cmd_valid <= 1'b1;
        cmd_data  <= send_queue.pop_front();
      end else begin
        cmd_valid <= 1'b0;
        cmd_data  <= $urandom();
      end
    end
  end

  // Drive sts_ready
  always @(negedge clk) begin
    sts_ready <= ($urandom_range(99) < ready_percent);
  end

  // Keep the cycle of the last command transfer and of every response word
  longint      command_cycle = 0;
  longint      word_cycles [$];
  logic [31:0] word_values [$];

  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      command_cycle = cycle;
    end
  end

  // Check status packets as they leave
  bit          in_packet = 0;
  bit          packet_is_report = 0;
  int          words_left = 0;
  int          packets_seen = 0;

  // Match a report once its data word arrives, skipping reports that the queue lost
  logic [31:0] report_header;

  task automatic check_report_pair(input logic [31:0] header, input logic [31:0] data);
    int position;
    position = -1;
    for (int i = 0; i + 1 < report_words.size(); i += 2) begin
      if (report_words[i] == header && report_words[i + 1] == data) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("unexpected report %08h %08h", header, data));
    end else begin
      for (int i = 0; i < position + 2; i++) begin
        void'(report_words.pop_front());
      end
      reports_skipped += position / 2;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && sts_valid && sts_ready) begin
      if (!in_packet) begin
        packet_is_report = (sts_data[31:24] == 8'h90) || (sts_data[31:24] == 8'h91);
        words_left = int'(sts_data[23:16]);
        packets_seen++;
        if (sts_last != (words_left == 0)) fail($sformatf("sts_last %0d on header %08h", sts_last, sts_data));
        if (packet_is_report) begin
          report_header = sts_data;
        end
        in_packet = (words_left != 0);
      end else begin
        words_left--;
        if (sts_last != (words_left == 0)) fail($sformatf("sts_last %0d with %0d words left", sts_last, words_left));
        if (packet_is_report) begin
          check_report_pair(report_header, sts_data);
        end
        in_packet = (words_left != 0);
      end
      if (!packet_is_report) begin
        word_cycles.push_back(cycle);
        word_values.push_back(sts_data);
        if (response_words.size() == 0) begin
          fail($sformatf("unexpected response word %08h", sts_data));
        end else begin
          if ((sts_data & response_masks[0]) != (response_words[0] & response_masks[0])) begin
            fail($sformatf("response word %08h, expected %08h", sts_data, response_words[0]));
          end
          void'(response_words.pop_front());
          void'(response_masks.pop_front());
        end
      end
    end
  end

  // Answer channel store reads after a random wait
  int   readback_wait = 0;
  int   readback_state = 0;
  logic [7:0] readback_address;
  int   readback_words = 0;

  always @(negedge clk) begin
    rb_valid <= 1'b0;
    if (!rst_n) begin
      readback_state = 0;
    end else begin
      case (readback_state)
        0: begin
          if (rb_req) begin
            readback_address = rb_addr;
            readback_wait = $urandom_range(5);
            readback_state = 1;
          end
        end
        1: begin
          if (!rb_req || rb_addr != readback_address) fail("rb_req or rb_addr changed before rb_valid");
          if (readback_wait == 0) begin
            rb_valid <= 1'b1;
            rb_rdata <= store_words[rb_addr];
            readback_words++;
            readback_state = 2;
          end else begin
            readback_wait--;
          end
        end
        default: begin
          if (rb_req) fail("rb_req still high after rb_valid");
          readback_state = 0;
        end
      endcase
    end
  end

  // Count the restart pulses and their length
  int restart_cycles = 0;
  int restart_pulses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      restart_cycles = 0;
    end else if (restart) begin
      restart_cycles++;
    end else if (restart_cycles != 0) begin
      if (restart_cycles != 8) fail($sformatf("restart was high for %0d cycles", restart_cycles));
      restart_pulses++;
      restart_cycles = 0;
    end
  end

  // Aborted packets that the delay line lost count as other packets, and as lost reports while
  // the reports are on
  task automatic count_aborts_lost(input logic [1:0] lost);
    model_other = model_other + 16'(lost);
    if (model_reports) begin
      model_lost = (int'(model_lost) + int'(lost) > 255) ? 8'd255 : model_lost + 8'(lost);
    end
  endtask

  // Strobe report sources for one cycle
  task automatic strobe_reports(input bit packet, input logic [2:0] code, input logic ht, input logic [15:0] symbols,
                                input bit busy, input bit bist, input logic [4:0] fail_bits,
                                input logic [1:0] lost = 2'd0);
    @(negedge clk);
    aborts_lost      = lost;
    count_aborts_lost(lost);
    report_valid     = packet;
    report_code      = code;
    report_ht        = ht;
    report_symbols   = symbols;
    bist_busy_report = busy;
    bist_report      = bist;
    bist_fail        = fail_bits;
    if (bist && model_reports) begin
      report_words.push_back({8'h91, 8'd1, 8'(|fail_bits), 8'd0});
      report_words.push_back({27'd0, fail_bits});
    end
    if (packet) begin
      if (model_reports) begin
        report_words.push_back({8'h90, 8'd1, 5'd0, code, 8'd0});
        report_words.push_back({ht, 15'd0, symbols});
      end
      model_last_ht = ht;
      if (code == 3'd0) model_complete++;
      else model_other++;
    end
    if (busy) begin
      if (model_reports) begin
        report_words.push_back({8'h90, 8'd1, 8'd4, 8'd0});
        report_words.push_back(32'd0);
      end
      model_other++;
    end
    @(negedge clk);
    report_valid     = 1'b0;
    bist_busy_report = 1'b0;
    bist_report      = 1'b0;
    aborts_lost      = 2'd0;
  endtask

  // Wait until every command is answered and the status stream has been quiet for a while;
  // reports still expected then were lost in the queue
  task automatic wait_quiet(input int limit = 200000);
    int cycles;
    int quiet;
    cycles = 0;
    quiet = 0;
    while ((send_queue.size() != 0 || cmd_valid || response_words.size() != 0 || in_packet || quiet < 64) &&
           cycles < limit) begin
      @(posedge clk);
      cycles++;
      quiet = sts_valid ? 0 : quiet + 1;
    end
    if (cycles >= limit) begin
      fail($sformatf("time-out with %0d words to send and %0d responses pending",
                     send_queue.size(), response_words.size()));
      send_queue.delete();
      response_words.delete();
      response_masks.delete();
    end
    reports_skipped += report_words.size() / 2;
    report_words.delete();
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_pin = 1'b0;
    repeat (cycles) @(negedge clk);
    reset_model();
    #1 rst_pin = 1'b1;
    @(posedge rst_n);
  endtask

  task automatic randomize_status();
    cfo_step  = 24'($urandom());
    seed_re   = 18'($urandom());
    seed_im   = 18'($urandom());
    exponent  = 3'($urandom());
    for (int k = 0; k < IQ_TAPS; k++) begin
      coef_re[18*k +: 18] = 18'($urandom());
      coef_im[18*k +: 18] = 18'($urandom());
    end
    packet_open = 1'($urandom());
  endtask

  // Release from reset: cmd_ready rises at the third edge
  task automatic test_reset_release();
    $display("%0t test reset_release", $time);
    rst_pin = 1'b0;
    repeat (6) @(negedge clk);
    reset_model();
    #1 rst_pin = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count < 3 && cmd_ready !== 1'b0) fail($sformatf("cmd_ready %b after edge %0d", cmd_ready, edge_count));
      if (edge_count >= 3 && cmd_ready !== 1'b1) fail($sformatf("cmd_ready %b after edge %0d", cmd_ready, edge_count));
      if (sts_valid !== 1'b0 || restart !== 1'b0 || rb_req !== 1'b0 || readback_busy !== 1'b0) begin
        fail("control output not cleared after reset");
      end
      if ($isunknown({sts_data, sts_last, rb_addr, format, lms_mode, train_shift, track_shift, train_len})) begin
        fail("output unknown after reset");
      end
    end
  endtask

  // Read every register, known and unknown
  task automatic test_registers();
    $display("%0t test registers", $time);
    randomize_status();
    estimates_valid = 1'b1;
    command_read(16'h0000, 8'd9);
    command_read(16'h0010, 8'(2 * IQ_TAPS));
    command_read(16'h0000, 8'd32);
    command_read(16'h0009, 8'd1);
    command_read(16'hFFF0, 8'd255);
    command_read(16'h0003, 8'd0);
    wait_quiet();
  endtask

  // Write configuration, read-only and unknown registers
  task automatic test_writes();
    logic [31:0] words [$];
    $display("%0t test writes", $time);
    words = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    command_write(16'h0001, words);
    command_read(16'h0001, 8'd2);
    words = '{32'h0000_0004, 32'h0ABC_0567, 32'h1234_5678};
    command_write(16'h0001, words);
    command_read(16'h0000, 8'd4);
    words = '{32'h1111_1111};
    command_write(16'h0000, words);
    words = '{32'h2222_2222};
    command_write(16'h0008, words);
    words = '{32'h3333_3333};
    command_write(16'h8001, words);
    words.delete();
    command_write(16'h0001, words);
    command_read(16'h0000, 8'd3);
    wait_quiet();
  endtask

  // Channel store readback and its error codes
  task automatic test_store();
    $display("%0t test store", $time);
    estimates_valid = 1'b1;
    bist_running = 1'b0;
    command_store(16'd0, 8'd64);
    command_store(16'd200, 8'd56);
    command_store(16'd201, 8'd56);
    command_store(16'h0100, 8'd1);
    command_store(16'd5, 8'd0);
    command_store(16'd255, 8'd1);
    wait_quiet();
    estimates_valid = 1'b0;
    command_store(16'd0, 8'd4);
    wait_quiet();
    bist_running = 1'b1;
    command_store(16'd0, 8'd4);
    wait_quiet();
    estimates_valid = 1'b1;
    command_store(16'd0, 8'd4);
    command_store(16'd0, 8'd0);
    wait_quiet();
    bist_running = 1'b0;
  endtask

  // READ_STORE holds readback_busy until its last word is queued
  task automatic test_readback_busy();
    int busy_cycles;
    $display("%0t test readback_busy", $time);
    estimates_valid = 1'b1;
    command_store(16'd10, 8'd8);
    busy_cycles = 0;
    while (send_queue.size() != 0 || cmd_valid || response_words.size() != 0) begin
      @(posedge clk);
      if (readback_busy) busy_cycles++;
      if (readback_busy && response_words.size() == 0) fail("readback_busy high after the last word");
    end
    if (busy_cycles < 8) fail($sformatf("readback_busy high for only %0d cycles", busy_cycles));
    wait_quiet();
    if (readback_busy) fail("readback_busy stuck");
    estimates_valid = 1'b0;
    command_store(16'd10, 8'd8);
    repeat (20) @(posedge clk);
    if (readback_busy) fail("readback_busy set by a refused READ_STORE");
    wait_quiet();
  endtask

  // Soft restart: exactly 8 cycles, then the ACK
  task automatic test_restart();
    int pulses;
    int restart_end;
    $display("%0t test restart", $time);
    pulses = restart_pulses;
    command_restart(16'h00A5);
    command_read(16'h0000, 8'd1);
    command_restart(16'h1234, 8'd3);
    wait_quiet();
    if (restart_pulses != pulses + 2) fail($sformatf("%0d restart pulses, expected 2", restart_pulses - pulses));
    ready_percent = 100;
    command_restart();
    restart_end = 0;
    while (!restart) @(posedge clk);
    while (restart) @(posedge clk);
    while (!(sts_valid && sts_ready)) begin
      @(posedge clk);
      restart_end++;
    end
    $display("%0t   ACK %0d cycles after the restart fell", $time, restart_end);
    wait_quiet();
  endtask

  // Unknown opcodes discard their data words
  task automatic test_bad_opcode();
    $display("%0t test bad_opcode", $time);
    command_bad(8'h00, 8'd0, 16'h0012);
    command_bad(8'h05, 8'd3, 16'h0034);
    command_bad(8'hFF, 8'd1, 16'h0056);
    command_bad(8'h81, 8'd7, 16'h0078);
    command_read(16'h0000, 8'd1);
    wait_quiet();
  endtask

  // Reports of every kind, alone and together
  task automatic test_reports();
    logic [31:0] words [$];
    int          lost_before;
    $display("%0t test reports", $time);

    // Turn the reports on, since the register test leaves them off
    words = '{32'h0000_0001};
    command_write(16'h0001, words);
    wait_quiet();
    if (!model_reports) fail("reports still off");
    lost_before = reports_skipped;
    for (int code = 0; code < 4; code++) begin
      strobe_reports(1, 3'(code), 1'(code), 16'(100 + code), 0, 0, 5'd0);
    end
    strobe_reports(0, 3'd0, 1'b0, 16'd0, 1, 0, 5'd0);
    strobe_reports(0, 3'd0, 1'b0, 16'd0, 0, 1, 5'd0);
    strobe_reports(0, 3'd0, 1'b0, 16'd0, 0, 1, 5'b10010);
    wait_quiet();
    strobe_reports(1, 3'd2, 1'b1, 16'd7, 1, 1, 5'b00001);
    wait_quiet();

    // Every bit of the symbol count as 1 and as 0 in the entry behind a BIST report
    strobe_reports(1, 3'd1, 1'b0, 16'hFFFF, 0, 1, 5'b10101);
    wait_quiet();
    strobe_reports(1, 3'd3, 1'b1, 16'h0000, 1, 1, 5'b01010);
    wait_quiet();
    command_read(16'h0003, 8'd1);
    command_read(16'h0008, 8'd1);
    wait_quiet();
    words = '{32'h0000_0000};
    command_write(16'h0001, words);
    wait_quiet();
    strobe_reports(1, 3'd0, 1'b0, 16'd9, 1, 1, 5'd3);
    repeat (20) @(posedge clk);
    command_read(16'h0008, 8'd1);
    words = '{32'h0000_0001};
    command_write(16'h0001, words);
    wait_quiet();
    if (reports_skipped != lost_before) fail($sformatf("%0d reports lost", reports_skipped - lost_before));
  endtask

  // A stalled status stream fills the queue and loses reports
  task automatic test_lost_reports();
    int lost_before;
    $display("%0t test lost_reports", $time);
    lost_before = reports_skipped;
    ready_percent = 0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      strobe_reports(1, 3'd0, 1'b0, 16'(i), 0, 0, 5'd0);
      repeat (3) @(negedge clk);
    end
    strobe_reports(1, 3'd1, 1'b0, 16'd8, 1, 1, 5'd1);
    model_lost = 8'd6;
    ready_percent = 100;
    wait_quiet();
    if (reports_skipped - lost_before != 6) fail($sformatf("%0d reports lost, expected 6", reports_skipped - lost_before));
    command_read(16'h0003, 8'd1);
    wait_quiet();
    ready_percent = 0;
    for (int i = 0; i < 270; i++) begin
      strobe_reports(1, 3'd0, 1'b0, 16'(i), 0, 0, 5'd0);
    end
    model_lost = 8'd255;
    ready_percent = 100;
    wait_quiet();
    command_read(16'h0003, 8'd1);
    wait_quiet();
    if (reports_skipped - lost_before != 271) fail($sformatf("%0d reports lost, expected 271", reports_skipped - lost_before));
  endtask

  // Read one register and give its word and the cycles of the header transfer and of the word
  task automatic read_one(input logic [15:0] address, output logic [31:0] word, output longint sent,
                          output longint seen);
    int words_before;
    send_queue.push_back({OP_READ, 8'd1, address});
    expect_response({8'h82, 8'd1, 8'd0, address[7:0]});
    expect_response(32'd0, 32'd0);
    words_before = word_values.size();
    wait_quiet();
    if (word_values.size() != words_before + 2) begin
      fail($sformatf("read of register %0d gave %0d words", address, word_values.size() - words_before));
      word = 32'd0;
      seen = 0;
    end else begin
      word = word_values[words_before + 1];
      seen = word_cycles[words_before + 1];
    end
    sent = command_cycle;
  endtask

  // Compare lost_reports and PACKETS[31:16] with the model
  task automatic check_aborts_counts(input string where);
    logic [31:0] status;
    logic [31:0] packets;
    longint      sent;
    longint      seen;
    read_one(16'h0003, status, sent, seen);
    read_one(16'h0008, packets, sent, seen);
    if (status[15:8] !== model_lost) begin
      fail($sformatf("lost_reports %0d %s, expected %0d", status[15:8], where, model_lost));
    end
    if (packets[31:16] !== model_other) begin
      fail($sformatf("PACKETS[31:16] %0d %s, expected %0d", packets[31:16], where, model_other));
    end
  endtask

  // A word written in v, seen in v + 2 with sts_ready at 1, includes an abort lost in a count
  // cycle up to v - 2, whose aborts_lost is 1 in v - 1
  task automatic timed_aborts(input logic [15:0] address);
    logic [31:0] word;
    logic [31:0] previous;
    logic [15:0] got;
    logic [15:0] expected;
    string       name;
    longint      sent;
    longint      seen;
    longint      latency;
    name = (address == 16'h0003) ? "lost_reports" : "PACKETS[31:16]";
    read_one(address, previous, sent, seen);
    latency = seen - sent;
    for (int offset = 5; offset >= 1; offset--) begin
      send_queue.push_back({OP_READ, 8'd1, address});
      expect_response({8'h82, 8'd1, 8'd0, address[7:0]});
      expect_response(32'd0, 32'd0);
      @(posedge clk);
      while (!(cmd_valid && cmd_ready)) @(posedge clk);
      sent = cycle;
      while (cycle < sent + latency - longint'(offset)) @(negedge clk);
      aborts_lost = 2'd1;
      count_aborts_lost(2'd1);
      @(negedge clk);
      aborts_lost = 2'd0;
      wait_quiet();
      word = word_values[word_values.size() - 1];
      seen = word_cycles[word_cycles.size() - 1];
      if (seen - sent != latency) begin
        fail($sformatf("word of register %0d seen %0d cycles after its READ, %0d before", address, seen - sent, latency));
      end
      got = (address == 16'h0003) ? 16'(word[15:8]) : word[31:16];
      expected = ((address == 16'h0003) ? 16'(previous[15:8]) : previous[31:16]) + 16'(offset >= 3);
      if (got !== expected) begin
        fail($sformatf("%s %0d in a word written %0d cycles after the count cycle, expected %0d", name, got,
                       offset - 1, expected));
      end
      if (address == 16'h0003) begin
        previous[15:8] = previous[15:8] + 8'd1;
      end else begin
        previous[31:16] = previous[31:16] + 16'd1;
      end
    end
  endtask

  // Aborts lost in the delay line: counted in PACKETS[31:16] always and in lost_reports while the
  // reports are on, saturating at 255, and seen by a word written two cycles after the count cycle
  task automatic test_aborts_lost();
    logic [31:0] words [$];
    int          lost_before;
    $display("%0t test aborts_lost", $time);
    ready_percent = 100;
    valid_percent = 100;
    apply_reset(4);
    lost_before = reports_skipped;

    $display("%0t   one, two and three aborts lost, with the reports on and off", $time);
    for (int n = 1; n <= 3; n++) begin
      strobe_reports(0, 3'd0, 1'b0, 16'd0, 0, 0, 5'd0, 2'(n));
      repeat (n) @(negedge clk);
    end
    check_aborts_counts("with reports on");
    words = '{32'h0000_0000};
    command_write(16'h0001, words);
    wait_quiet();
    for (int n = 1; n <= 3; n++) begin
      strobe_reports(0, 3'd0, 1'b0, 16'd0, 0, 0, 5'd0, 2'(n));
    end
    check_aborts_counts("with reports off");
    words = '{32'h0000_0001};
    command_write(16'h0001, words);
    wait_quiet();

    $display("%0t   aborts lost in the cycle of a packet report, a BIST_BUSY and a lost report", $time);
    strobe_reports(1, 3'd1, 1'b0, 16'd5, 1, 0, 5'd0, 2'd3);
    wait_quiet();
    check_aborts_counts("with a packet report and a BIST_BUSY in the same cycle");
    ready_percent = 0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < 6; i++) begin
      strobe_reports(1, 3'd0, 1'b0, 16'(i), 0, 0, 5'd0, (i == 5) ? 2'd2 : 2'd0);
      repeat (3) @(negedge clk);
    end
    model_lost = model_lost + 8'd1;
    ready_percent = 100;
    wait_quiet();
    check_aborts_counts("with a report lost in the same cycle");
    if (reports_skipped - lost_before != 1) begin
      fail($sformatf("%0d reports lost at the full queue, expected 1", reports_skipped - lost_before));
    end

    $display("%0t   aborts lost around the write of a STATUS and a PACKETS word", $time);
    timed_aborts(16'h0003);
    timed_aborts(16'h0008);
    check_aborts_counts("after the timed aborts");

    $display("%0t   lost_reports saturates at 255 while PACKETS goes on counting", $time);
    while (model_lost < 8'd250) begin
      strobe_reports(0, 3'd0, 1'b0, 16'd0, 0, 0, 5'd0, 2'd3);
    end
    check_aborts_counts("below the limit");
    for (int i = 0; i < 4; i++) begin
      strobe_reports(0, 3'd0, 1'b0, 16'd0, 0, 0, 5'd0, 2'd3);
    end
    check_aborts_counts("at the limit");
  endtask

  // Format passes live in the snapshot cycle and holds after it, LMS always follows its register
  task automatic check_snapshot(input logic [1:0] expect_format, input logic [31:0] expect_lms, input string where);
    if (format !== expect_format || lms_mode !== expect_lms[1:0] || train_shift !== expect_lms[7:4] ||
        track_shift !== expect_lms[11:8] || train_len !== expect_lms[27:16]) begin
      fail($sformatf("%s: format %0d mode %0d train_shift %0d track_shift %0d train_len %0d",
                     where, format, lms_mode, train_shift, track_shift, train_len));
    end
  endtask

  task automatic test_snapshot();
    logic [31:0] words [$];
    logic [31:0] first;
    $display("%0t test snapshot", $time);
    check_snapshot(2'd0, model_lms, "before any strobe");
    first = 32'h0123_0A45;
    words = '{32'h0000_0005, first};
    command_write(16'h0001, words);
    wait_quiet();
    check_snapshot(2'd0, first, "before the strobe");
    @(negedge clk);
    snapshot = 1'b1;
    #1 check_snapshot(2'd2, first, "in the strobe cycle");
    @(negedge clk);
    snapshot = 1'b0;
    #1 check_snapshot(2'd2, first, "after the strobe");
    words = '{32'h0000_0003, 32'h0FFF_0FF2};
    command_write(16'h0001, words);
    wait_quiet();
    check_snapshot(2'd2, 32'h0FFF_0FF2, "after a later write");
    @(negedge clk);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    #1 check_snapshot(2'd1, 32'h0FFF_0FF2, "after the second strobe");
    words = '{32'h0000_0001, 32'h0000_0000};
    command_write(16'h0001, words);
    wait_quiet();
  endtask

  // Random commands against random valid and ready patterns
  task automatic test_random(input int commands);
    logic [31:0] words [$];
    int          choice;
    int          count;
    int          sent_reports;
    int          lost_before;
    $display("%0t test random (%0d commands)", $time, commands);
    lost_before = reports_skipped;
    estimates_valid = 1'b1;
    bist_running = 1'b0;
    sent_reports = 0;
    for (int n = 0; n < commands; n++) begin
      if (n % 50 == 0) begin
        valid_percent = 10 + $urandom_range(90);
        ready_percent = 10 + $urandom_range(90);
      end
      choice = $urandom_range(99);
      if (choice < 30) begin
        words.delete();
        count = $urandom_range(4);
        for (int i = 0; i < count; i++) words.push_back(($urandom() & 32'h0FFF_0FF7) | 32'd1);
        command_write(16'($urandom_range(3)), words);
      end else if (choice < 60) begin
        command_read(16'($urandom_range(24)), 8'($urandom_range(1, 12)), 1);
      end else if (choice < 80) begin
        command_store(16'($urandom_range(255)), 8'($urandom_range(20)));
      end else if (choice < 85) begin
        command_restart(16'($urandom()));
      end else begin
        command_bad(8'($urandom_range(5, 255)), 8'($urandom_range(3)), 16'($urandom()));
      end
      if ($urandom_range(99) < 20) begin
        strobe_reports(1'($urandom_range(1)), 3'($urandom_range(3)), 1'($urandom()), 16'(sent_reports),
                       1'($urandom_range(1)), 1'($urandom_range(1)), 5'($urandom()));
        sent_reports++;
      end
      while (send_queue.size() > 8) @(posedge clk);
    end
    wait_quiet(2000000);
    valid_percent = 100;
    ready_percent = 100;
    $display("%0t   %0d status packets, %0d readback words, %0d reports lost", $time, packets_seen,
             readback_words, reports_skipped - lost_before);
    model_lost = (reports_skipped - lost_before > 255) ? 8'd255 : 8'(reports_skipped - lost_before);
    command_read(16'h0003, 8'd1);
    wait_quiet();
  endtask

  // Reset in mid-traffic, then a command in the first cycle it can move
  task automatic test_reset_mid_traffic();
    $display("%0t test reset_mid_traffic", $time);
    ready_percent = 20;
    command_read(16'h0000, 8'd40);
    repeat (30) @(posedge clk);
    @(negedge clk);
    #($urandom_range(1, 7)) rst_pin = 1'b0;
    #1;
    if (sts_valid !== 1'b0 || cmd_ready !== 1'b0 || restart !== 1'b0 || rb_req !== 1'b0) begin
      fail("outputs not cleared at once by rst_n");
    end
    send_queue.delete();
    repeat (4) @(negedge clk);
    reset_model();
    in_packet = 0;
    ready_percent = 100;
    command_read(16'h0000, 8'd2);
    #1 rst_pin = 1'b1;
    wait_quiet();
  endtask

  initial begin
    reset_model();
    for (int i = 0; i < 256; i++) begin
      store_words[i] = $urandom();
    end
    test_reset_release();
    test_registers();
    test_writes();
    test_store();
    test_readback_busy();
    test_restart();
    test_bad_opcode();
    test_reports();
    test_lost_reports();
    test_aborts_lost();
    test_snapshot();
    apply_reset(4);
    test_random(600);
    test_reset_mid_traffic();
    apply_reset(4);
    test_registers();
    if (errors == 0) begin
      $display("PASS tb_cmd");
    end else begin
      $display("FAIL tb_cmd: %0d errors", errors);
    end
    $finish;
  end

endmodule
