// rxfe top-level testbench

`timescale 1ns / 1ps

module rxfe_tb;

  // limits from the specification
  localparam int STALL_LIMIT = 1920;
  localparam real SYMBOL_CYCLES_MAX = 480.0;
  localparam int SYMBOL_TONES_MIN = 56;
  localparam real IMAGE_REJECTION_MIN_DB = 40.0;
  localparam int RESET_LOW_CYCLES = 4;

  // packet fields: a packet ends without estimates below 330 samples, and the window of symbol m
  // ends at packet sample 395 + 80m
  localparam int ESTIMATE_SAMPLES = 330;
  localparam int SYMBOL_WINDOW_END = 396;
  localparam int SYMBOL_SAMPLES = 80;
  localparam int LEGACY_TONES = 52;

  // packet whose data-path samples, from sample 160 on, exactly fill the 512-word delay line
  localparam int DELAY_FILL_SAMPLES = 160 + 512;

  // input-buffer overflow: four samples in consecutive cycles from this packet sample, well inside
  // symbol 8's window so that the packet keeps 8 symbols whichever of them is lost
  localparam int BURST_SAMPLE = 1000;
  localparam int BURST_LENGTH = 4;

  // samples of a legacy packet after which the data path, the first transform, the smoothing's
  // inverse transform and the reciprocal division run in the RTL
  localparam int DATA_PATH_SAMPLES = 400;
  localparam int TRANSFORM_SAMPLES = 450;
  localparam int SMOOTHING_SAMPLES = 600;
  localparam int RECIPROCAL_SAMPLES = 760;

  // image-rejection window of case irr (one legacy packet, L-SIG and 55 data symbols): symbols
  // 50 to 55, whose FFT windows start at d >= 4172, 4,000 samples after the L-LTF ends at d = 160
  localparam int IRR_FIRST_SYMBOL = 50;
  localparam int IRR_LAST_SYMBOL = 55;

  // injected imbalance of requirement 7, 1.5 dB and 6 degrees, as the received signal
  // mu x + nu conj(x) with mu = (1 + g exp(-j phi)) / 2 and nu = (1 - g exp(j phi)) / 2
  localparam real IRR_MU_RE = 1.0909957439400393;
  localparam real IRR_MU_IM = -0.06211615571208736;
  localparam real IRR_NU_RE = -0.09099574394003918;
  localparam real IRR_NU_IM = -0.06211615571208736;
  localparam real COEFFICIENT_ONE = 131072.0;
  localparam real TWO_PI = 6.283185307179586;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5258_4645;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] LMS_RESET = 32'h0100_0F60;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_LMS = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_COEF = 16'h0010;

  // command opcodes and status kinds
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_STORE = 8'h03;
  localparam logic [7:0] OP_RESTART = 8'h04;
  localparam logic [7:0] KIND_REPORT = 8'h90;
  localparam logic [7:0] KIND_BIST = 8'h91;
  localparam logic [7:0] KIND_ERROR = 8'hFF;

  // response codes
  localparam logic [7:0] CODE_OK = 8'd0;
  localparam logic [7:0] CODE_BAD_OPCODE = 8'd1;
  localparam logic [7:0] CODE_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] CODE_BAD_COUNT = 8'd3;
  localparam logic [7:0] CODE_BIST_BUSY = 8'd4;
  localparam logic [7:0] CODE_INVALID = 8'd5;

  // packet report codes
  localparam logic [7:0] REPORT_COMPLETE = 8'd0;
  localparam logic [7:0] REPORT_OVERFLOW = 8'd1;
  localparam logic [7:0] REPORT_STALL = 8'd2;
  localparam logic [7:0] REPORT_ABORTED = 8'd3;
  localparam logic [7:0] REPORT_BIST_BUSY = 8'd4;

  // case storage
  localparam int SLOTS = 2;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int TONE_DEPTH = 65536;
  localparam int REPORT_DEPTH = 512;
  localparam int CONFIG_DEPTH = 64;
  localparam int REGISTER_DEPTH = 64;
  localparam int PACKET_DEPTH = 128;
  localparam int COEFFICIENT_DEPTH = 12 * PACKET_DEPTH;
  localparam int EXPECT_DEPTH = 256;

  // handshake modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL = 3;

  // pins
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic smp_start;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic tone_valid;
  logic tone_ready;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic [5:0] tone_index;
  logic tone_last;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic sts_valid;
  logic sts_ready;
  logic [31:0] sts_data;
  logic sts_last;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic bist_start;
  logic bist_done;
  logic [4:0] bist_fail;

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
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int watchdog_cycles;

  // bench state
  int cycle;
  bit failed;
  int fail_cycle;
  int fail_lines;
  bit reset_acted;
  bit reset_clears_data;
  int edges_since_release;
  int resets_applied;

  // case vectors
  logic [63:0] sample_mem [SLOTS*SAMPLE_DEPTH];
  logic [47:0] tone_mem [SLOTS*TONE_DEPTH];
  logic [47:0] report_mem [SLOTS*REPORT_DEPTH];
  logic [31:0] store_mem [SLOTS*256];
  logic [47:0] config_mem [SLOTS*CONFIG_DEPTH];
  logic [47:0] register_mem [SLOTS*REGISTER_DEPTH];
  logic [63:0] coefficient_mem [SLOTS*COEFFICIENT_DEPTH];
  string case_name [SLOTS];
  int case_sample_count [SLOTS];
  int case_tone_count [SLOTS];
  int case_report_count [SLOTS];
  int case_config_count [SLOTS];
  int case_register_count [SLOTS];
  int case_coefficient_count [SLOTS];
  int case_packet_count [SLOTS];
  logic [31:0] case_control [SLOTS];
  logic [31:0] case_lms [SLOTS];
  bit case_estimates [SLOTS];
  int packet_sample_first [SLOTS*PACKET_DEPTH];
  int packet_sample_count [SLOTS*PACKET_DEPTH];
  int packet_tone_first [SLOTS*PACKET_DEPTH];
  int packet_tone_count [SLOTS*PACKET_DEPTH];
  int packet_symbols [SLOTS*PACKET_DEPTH];
  logic [31:0] packet_report_header [SLOTS*PACKET_DEPTH];
  logic [31:0] packet_report_data [SLOTS*PACKET_DEPTH];

  // expected packets, in the order of their tones and reports
  int expect_count;
  int tone_pointer;
  int report_pointer;
  string expect_label [EXPECT_DEPTH];
  int expect_slot [EXPECT_DEPTH];
  int expect_packet [EXPECT_DEPTH];
  int expect_tone_first [EXPECT_DEPTH];
  int expect_tone_count [EXPECT_DEPTH];
  int expect_tones_got [EXPECT_DEPTH];
  int expect_symbols_got [EXPECT_DEPTH];
  int expect_stall_cycles [EXPECT_DEPTH];
  bit expect_stall_passed [EXPECT_DEPTH];
  bit expect_ht [EXPECT_DEPTH];
  bit expect_report [EXPECT_DEPTH];
  bit expect_may_refuse [EXPECT_DEPTH];
  bit expect_refused [EXPECT_DEPTH];
  logic [31:0] expect_report_header [EXPECT_DEPTH];
  logic [31:0] expect_report_data [EXPECT_DEPTH];
  int expect_symbol_first_cycle [EXPECT_DEPTH];
  int expect_symbol_tones [EXPECT_DEPTH];
  int expect_previous_data_cycle [EXPECT_DEPTH];

  // tone port tracking
  bit tone_symbol_open;
  int tone_symbol_width;
  int tone_next_index;
  bit tone_waiting;
  logic [38:0] tone_held;
  int tones_received;
  int symbols_ended;
  int status_words_taken;
  int command_words_taken;
  int edge_tones;

  // throughput and image-rejection accounting
  real interval_sum;
  int interval_count;
  int data_symbol_count;
  int data_symbol_min_tones;
  int irr_slot;
  real irr_signal_power;
  real irr_image_power;
  int irr_symbols;
  real irr_lowest_db;
  int irr_packets_measured;

  // status stream tracking
  bit status_waiting;
  logic [32:0] status_held;
  bit status_in_packet;
  int status_words_left;
  logic [31:0] status_packet [$];
  logic [31:0] response_words [$];
  int response_lengths [$];
  logic [31:0] response_data [$];
  int bist_busy_expected;
  int bist_reports_expected;
  bit count_reports_only;
  int bist_busy_seen;
  int bist_reports_seen;
  int reports_complete;
  int reports_other;

  // command stream
  logic [31:0] command_queue [$];
  bit command_header [$];
  bit command_taken;
  int command_gap_percent;
  int command_words_sent;

  // sample stream
  logic [63:0] sample_queue [$];
  bit sample_count_restart;
  int sample_since_last;
  int samples_sent;

  // handshake controls
  int tone_mode;
  int tone_ready_percent;
  int stall_expect;
  int stall_at_tone;
  int stall_length;
  bit stall_armed;
  bit stall_active;
  int stall_counted;
  int status_mode;
  int status_ready_percent;
  bit restart_window;
  int restart_low_run;
  int restart_low_max;

  // random streams
  logic [31:0] random_tone;
  logic [31:0] random_status;
  logic [31:0] random_command;
  logic [31:0] random_scenario;

  // register shadows
  logic [31:0] control_shadow;
  logic [31:0] lms_shadow;
  int iq_taps;
  logic [31:0] read_words [$];

  // bench procedures, kept in a class so that the simulator compiles each one once
  class Bench;

    static function automatic logic [31:0] next_random(input logic [31:0] state);
      logic [31:0] value;
      value = state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      return value;
    endfunction

    static function automatic int signed_index(input logic [5:0] value);
      return int'($signed(value));
    endfunction

    static function automatic real tone_power(input logic [15:0] re, input logic [15:0] im);
      real x;
      real y;
      x = real'($signed(re));
      y = real'($signed(im));
      return x * x + y * y;
    endfunction

    // failure reporting
    static function automatic void fail(input string cause);
      if (!failed) begin
        failed = 1'b1;
        fail_cycle = cycle;
        $display("BENCH FAIL: %s (test %s, cycle %0d)", cause, test_name, cycle);
      end else if (fail_lines < 4) begin
        fail_lines++;
        $display("  then: %s (cycle %0d)", cause, cycle);
      end
    endfunction

    static function automatic void note(input string text);
      $display("[%8d] %s: %s", cycle, test_name, text);
    endfunction

    // scenario time lies 1 ns after a rising edge, away from the bench's drivers at the falling edge
    static task automatic tick(input int count);
      repeat (count) @(posedge clk);
      #1;
    endtask

    // ---------------------------------------------------------------- monitor

    static task automatic monitor_step();
      bit tone_transfer;
      bit status_transfer;
      bit command_transfer;
      if (!reset_acted) return;

      // hold the handshake and BIST outputs low while the block is in reset
      if (!rst_n || edges_since_release < 3) begin
        if (tone_valid !== 1'b0) fail("tone_valid high while the block is in reset");
        if (sts_valid !== 1'b0) fail("sts_valid high while the block is in reset");
        if (cmd_ready !== 1'b0) fail("cmd_ready high while the command port is in reset");
        if (bist_done !== 1'b0 || bist_fail !== 5'd0) fail("bist_done or bist_fail high in reset");

        // rst_n clears every flop, so the data outputs read 0 as well
        if (reset_clears_data && {tone_last, tone_i, tone_q, tone_index} !== 39'd0)
          fail($sformatf("tone data not cleared in reset: tone_last %b tone_i %h tone_q %h tone_index %h", tone_last, tone_i, tone_q, tone_index));
        if (reset_clears_data && {sts_last, sts_data} !== 33'd0) fail($sformatf("status data not cleared in reset: sts_last %b sts_data %h", sts_last, sts_data));
        tone_waiting = 1'b0;
        tone_symbol_open = 1'b0;
        status_waiting = 1'b0;
        status_in_packet = 1'b0;
        status_packet.delete();
        return;
      end
      if (edges_since_release == 3 && cmd_ready !== 1'b1) fail("cmd_ready not high at the fourth rising edge after reset");

      // reject unknown control outputs, and unknown data or last flags while valid
      if ($isunknown({tone_valid, cmd_ready, sts_valid, bist_done, bist_fail}))
        fail($sformatf("unknown control output: tone_valid %b cmd_ready %b sts_valid %b bist_done %b bist_fail %b",
                       tone_valid, cmd_ready, sts_valid, bist_done, bist_fail));
      if (tone_valid === 1'b1 && $isunknown({tone_i, tone_q, tone_index, tone_last})) fail("unknown tone data while tone_valid");
      if (sts_valid === 1'b1 && $isunknown({sts_data, sts_last})) fail("unknown status data while sts_valid");

      // hold tone data until its transfer
      if (tone_waiting && !restart_window) begin
        if (tone_valid !== 1'b1) fail("tone_valid fell before the tone was taken");
        else if ({tone_i, tone_q, tone_index, tone_last} !== tone_held) fail("tone data changed while tone_ready was low");
      end
      tone_transfer = tone_valid === 1'b1 && tone_ready === 1'b1;
      tone_waiting = tone_valid === 1'b1 && tone_ready !== 1'b1;
      tone_held = {tone_i, tone_q, tone_index, tone_last};
      if (tone_waiting) count_stall();
      if (restart_window) begin
        if (tone_valid === 1'b1) restart_low_run = 0;
        else restart_low_run++;
        if (restart_low_run > restart_low_max) restart_low_max = restart_low_run;
      end
      if (tone_transfer) tone_taken();

      // hold status data until its transfer
      if (status_waiting) begin
        if (sts_valid !== 1'b1) fail("sts_valid fell before the word was taken");
        else if ({sts_data, sts_last} !== status_held) fail("sts_data or sts_last changed while sts_ready was low");
      end
      status_transfer = sts_valid === 1'b1 && sts_ready === 1'b1;
      status_waiting = sts_valid === 1'b1 && sts_ready !== 1'b1;
      status_held = {sts_data, sts_last};
      if (status_transfer) begin
        status_words_taken++;
        status_taken();
      end

      // count command words
      command_transfer = cmd_valid === 1'b1 && cmd_ready === 1'b1;
      if (command_transfer) command_words_taken++;
    endtask

    // stall allowance: past it the symbol in transfer ends the packet
    static task automatic count_stall();
      int k;
      int position;
      if (tone_pointer >= expect_count) return;
      k = tone_pointer;
      expect_stall_cycles[k]++;
      if (expect_stall_cycles[k] == STALL_LIMIT + 1) begin
        position = expect_tones_got[k];
        while (position < expect_tone_count[k] && !tone_mem[expect_slot[k]*TONE_DEPTH + expect_tone_first[k] + position][40]) position++;
        if (position >= expect_tone_count[k]) begin
          fail($sformatf("%s: stall allowance passed with no symbol in transfer", expect_label[k]));
          return;
        end
        expect_tone_count[k] = position + 1;
        expect_stall_passed[k] = 1'b1;
        expect_report_header[k][15:8] = REPORT_STALL;
        expect_report_data[k][15:0] = 16'(expect_symbols_got[k] + 1);
        note($sformatf("%s: stall allowance passed in symbol %0d, later symbols must be dropped", expect_label[k], expect_symbols_got[k]));
      end
    endtask

    static task automatic advance_tone_pointer();
      while (tone_pointer < expect_count && expect_tones_got[tone_pointer] >= expect_tone_count[tone_pointer]) tone_pointer++;
    endtask

    static task automatic advance_report_pointer();
      while (report_pointer < expect_count && !expect_report[report_pointer]) report_pointer++;
    endtask

    // check one delivered tone
    static task automatic tone_taken();
      int k;
      int index;
      int position;
      int symbol;
      logic [47:0] word;
      tones_received++;
      index = signed_index(tone_index);

      // check order and tone_last
      if (!tone_symbol_open) begin
        if (index == -26) tone_symbol_width = 26;
        else if (index == -28) tone_symbol_width = 28;
        else fail($sformatf("symbol starts at tone %0d, not -26 or -28", index));
        tone_symbol_open = 1'b1;
        tone_next_index = index;
      end
      if (index != tone_next_index) fail($sformatf("tone %0d out of order, expected tone %0d", index, tone_next_index));
      if (tone_last !== (index == tone_symbol_width)) fail($sformatf("tone_last is %b on tone %0d of a %0d-tone symbol", tone_last, index, 2 * tone_symbol_width));
      tone_next_index = (index == -1) ? 1 : index + 1;
      if (tone_last === 1'b1) begin
        tone_symbol_open = 1'b0;
        symbols_ended++;
      end

      // compare with the model
      advance_tone_pointer();
      if (tone_pointer >= expect_count) begin
        fail($sformatf("tone %0d (%0d, %0d) delivered when no packet is expected", index, $signed(tone_i), $signed(tone_q)));
        return;
      end
      k = tone_pointer;
      position = expect_tones_got[k];
      symbol = expect_symbols_got[k];
      word = tone_mem[expect_slot[k]*TONE_DEPTH + expect_tone_first[k] + position];
      if (word[40] !== tone_last || word[37:32] !== tone_index || word[31:16] !== tone_i || word[15:0] !== tone_q)
        fail($sformatf("%s symbol %0d: got tone %0d (%0d, %0d) last %b, expected tone %0d (%0d, %0d) last %b",
                       expect_label[k], symbol, index, $signed(tone_i), $signed(tone_q), tone_last,
                       signed_index(word[37:32]), $signed(word[31:16]), $signed(word[15:0]), word[40]));
      expect_may_refuse[k] = 1'b0;

      // count per symbol
      if (expect_symbol_tones[k] == 0) expect_symbol_first_cycle[k] = cycle;
      expect_symbol_tones[k]++;
      if (expect_ht[k] && symbol >= 3 && (index == 27 || index == 28 || index == -27 || index == -28)) edge_tones++;
      if (irr_slot == expect_slot[k] && expect_packet[k] == 0 && symbol >= IRR_FIRST_SYMBOL && symbol <= IRR_LAST_SYMBOL) begin
        if (index > 0) irr_signal_power += tone_power(tone_i, tone_q);
        else irr_image_power += tone_power(tone_i, tone_q);
      end
      expect_tones_got[k]++;
      if (tone_last === 1'b1) symbol_taken(k, symbol);
      advance_tone_pointer();
    endtask

    // per-symbol rules: widths, throughput, image window
    static task automatic symbol_taken(input int k, input int symbol);
      int width;
      width = (expect_ht[k] && symbol >= 3) ? 56 : 52;
      if (expect_symbol_tones[k] != width)
        fail($sformatf("%s symbol %0d carried %0d tones, expected %0d", expect_label[k], symbol, expect_symbol_tones[k], width));
      if (expect_ht[k] && symbol >= 3) begin
        data_symbol_count++;
        if (expect_symbol_tones[k] < data_symbol_min_tones) data_symbol_min_tones = expect_symbol_tones[k];
        if (expect_previous_data_cycle[k] >= 0) begin
          interval_sum += real'(expect_symbol_first_cycle[k] - expect_previous_data_cycle[k]);
          interval_count++;
        end
        expect_previous_data_cycle[k] = expect_symbol_first_cycle[k];
      end
      if (irr_slot == expect_slot[k] && expect_packet[k] == 0 && symbol >= IRR_FIRST_SYMBOL && symbol <= IRR_LAST_SYMBOL) irr_symbols++;
      expect_symbol_tones[k] = 0;
      expect_symbols_got[k]++;
    endtask

    // assemble status packets
    static task automatic status_taken();
      logic [31:0] header;
      if (!status_in_packet) begin
        status_packet.delete();
        status_packet.push_back(sts_data);
        status_words_left = int'(sts_data[23:16]);
        status_in_packet = 1'b1;
      end else begin
        status_packet.push_back(sts_data);
        status_words_left--;
      end
      if (sts_last !== (status_words_left == 0)) begin
        fail($sformatf("sts_last is %b with %0d words of status packet %08h left", sts_last, status_words_left, status_packet[0]));
        status_in_packet = 1'b0;
        return;
      end
      if (status_words_left > 0) return;
      status_in_packet = 1'b0;
      header = status_packet[0];
      case (header[31:24])
        KIND_REPORT: report_taken(header, status_packet.size() > 1 ? status_packet[1] : 32'd0);
        KIND_BIST: bist_report_taken(header, status_packet.size() > 1 ? status_packet[1] : 32'd0);
        8'h81, 8'h82, 8'h83, 8'h84, KIND_ERROR: begin
          foreach (status_packet[i]) response_words.push_back(status_packet[i]);
          response_lengths.push_back(status_packet.size());
        end
        default: fail($sformatf("status packet of unknown kind %02h (header %08h)", header[31:24], header));
      endcase
    endtask

    // check one packet report
    static task automatic report_taken(input logic [31:0] header, input logic [31:0] data);
      int k;
      if (header[23:16] != 8'd1 || header[7:0] != 8'd0) fail($sformatf("malformed packet report header %08h", header));
      if (header[15:8] == REPORT_COMPLETE) reports_complete++;
      else reports_other++;

      // count an smp_start that BIST ignored
      if (header[15:8] == REPORT_BIST_BUSY) begin
        bist_busy_seen++;
        if (count_reports_only) return;
        if (data !== 32'd0) fail($sformatf("BIST_BUSY report data %08h, expected 0", data));
        advance_report_pointer();
        if (bist_busy_expected > 0) begin
          bist_busy_expected--;
          note("BIST_BUSY report for an ignored smp_start");
        end else if (report_pointer < expect_count && expect_may_refuse[report_pointer] && expect_tones_got[report_pointer] == 0) begin
          k = report_pointer;
          expect_refused[k] = 1'b1;
          expect_may_refuse[k] = 1'b0;
          expect_tone_count[k] = 0;
          expect_report[k] = 1'b0;
          note($sformatf("%s refused with BIST_BUSY", expect_label[k]));
          advance_tone_pointer();
          advance_report_pointer();
        end else fail("unexpected BIST_BUSY report");
        return;
      end
      if (count_reports_only) return;

      // compare with the next expected packet
      advance_report_pointer();
      if (report_pointer >= expect_count) begin
        fail($sformatf("unexpected packet report %08h %08h", header, data));
        return;
      end
      k = report_pointer;
      if (header !== expect_report_header[k] || data !== expect_report_data[k])
        fail($sformatf("%s: report %08h %08h, expected %08h %08h", expect_label[k], header, data, expect_report_header[k], expect_report_data[k]));
      else if (expect_tones_got[k] != expect_tone_count[k])
        fail($sformatf("%s: report arrived after %0d of %0d tones", expect_label[k], expect_tones_got[k], expect_tone_count[k]));
      expect_may_refuse[k] = 1'b0;
      if (expect_ht[k]) note($sformatf("%s: %0d symbols, report code %0d, HT-mixed", expect_label[k], expect_symbols_got[k], header[15:8]));
      else note($sformatf("%s: %0d symbols, report code %0d", expect_label[k], expect_symbols_got[k], header[15:8]));
      report_pointer++;
      advance_report_pointer();
    endtask

    static task automatic bist_report_taken(input logic [31:0] header, input logic [31:0] data);
      bist_reports_seen++;
      if (count_reports_only) return;
      if (bist_reports_expected == 0) begin
        fail($sformatf("unexpected BIST report %08h %08h", header, data));
        return;
      end
      bist_reports_expected--;
      if (header !== {KIND_BIST, 8'd1, 8'd0, 8'd0} || data !== 32'd0)
        fail($sformatf("BIST report %08h %08h, expected a pass (91010000 00000000)", header, data));
      else note("BIST report: pass");
    endtask

    // ---------------------------------------------------------------- vectors

    static task automatic require_file(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) fail($sformatf("cannot read %s", path));
      else $fclose(handle);
    endtask

    static task automatic load_case(input int slot, input string name);
      string folder;
      int starts;
      int reports;
      int position;
      int base;
      logic [31:0] header;
      folder = {"tests/cases/", name, "/"};
      require_file({folder, "samples.hex"});
      require_file({folder, "tones.hex"});
      require_file({folder, "reports.hex"});
      require_file({folder, "store.hex"});
      require_file({folder, "config.hex"});
      require_file({folder, "registers.hex"});
      require_file({folder, "coefficients.hex"});
      if (failed) return;

      // clear the slot, then read it
      for (int i = 0; i < SAMPLE_DEPTH; i++) sample_mem[slot*SAMPLE_DEPTH + i] = 64'd0;
      for (int i = 0; i < TONE_DEPTH; i++) tone_mem[slot*TONE_DEPTH + i] = 48'd0;
      for (int i = 0; i < REPORT_DEPTH; i++) report_mem[slot*REPORT_DEPTH + i] = 48'd0;
      for (int i = 0; i < 256; i++) store_mem[slot*256 + i] = 32'd0;
      for (int i = 0; i < CONFIG_DEPTH; i++) config_mem[slot*CONFIG_DEPTH + i] = 48'd0;
      for (int i = 0; i < REGISTER_DEPTH; i++) register_mem[slot*REGISTER_DEPTH + i] = 48'd0;
      for (int i = 0; i < COEFFICIENT_DEPTH; i++) coefficient_mem[slot*COEFFICIENT_DEPTH + i] = 64'd0;
      $readmemh({folder, "samples.hex"}, sample_mem, slot*SAMPLE_DEPTH);
      $readmemh({folder, "tones.hex"}, tone_mem, slot*TONE_DEPTH);
      $readmemh({folder, "reports.hex"}, report_mem, slot*REPORT_DEPTH);
      $readmemh({folder, "store.hex"}, store_mem, slot*256);
      $readmemh({folder, "config.hex"}, config_mem, slot*CONFIG_DEPTH);
      $readmemh({folder, "registers.hex"}, register_mem, slot*REGISTER_DEPTH);
      $readmemh({folder, "coefficients.hex"}, coefficient_mem, slot*COEFFICIENT_DEPTH);
      case_name[slot] = name;

      // find the end markers
      case_sample_count[slot] = -1;
      for (int i = 0; i < SAMPLE_DEPTH && case_sample_count[slot] < 0; i++) if (sample_mem[slot*SAMPLE_DEPTH + i][62]) case_sample_count[slot] = i;
      case_tone_count[slot] = -1;
      for (int i = 0; i < TONE_DEPTH && case_tone_count[slot] < 0; i++) if (tone_mem[slot*TONE_DEPTH + i][44]) case_tone_count[slot] = i;
      case_report_count[slot] = -1;
      for (int i = 0; i < REPORT_DEPTH && case_report_count[slot] < 0; i++) if (report_mem[slot*REPORT_DEPTH + i][44]) case_report_count[slot] = i;
      case_config_count[slot] = -1;
      for (int i = 0; i < CONFIG_DEPTH && case_config_count[slot] < 0; i++) if (config_mem[slot*CONFIG_DEPTH + i][44]) case_config_count[slot] = i;
      case_register_count[slot] = -1;
      for (int i = 0; i < REGISTER_DEPTH && case_register_count[slot] < 0; i++) if (register_mem[slot*REGISTER_DEPTH + i][44]) case_register_count[slot] = i;
      case_coefficient_count[slot] = -1;
      for (int i = 0; i < COEFFICIENT_DEPTH && case_coefficient_count[slot] < 0; i++) if (coefficient_mem[slot*COEFFICIENT_DEPTH + i][62]) case_coefficient_count[slot] = i;
      if (case_sample_count[slot] < 0 || case_tone_count[slot] < 0 || case_report_count[slot] < 0 || case_config_count[slot] < 0 ||
          case_register_count[slot] < 0 || case_coefficient_count[slot] < 0) begin
        fail($sformatf("case %s: an end-of-list word is missing (samples %0d, tones %0d, reports %0d, config %0d, registers %0d, coefficients %0d)", name,
                       case_sample_count[slot], case_tone_count[slot], case_report_count[slot], case_config_count[slot],
                       case_register_count[slot], case_coefficient_count[slot]));
        return;
      end
      if (case_report_count[slot] % 2 != 0) fail($sformatf("case %s: odd number of report words", name));

      // split the samples at each smp_start
      starts = 0;
      for (int i = 0; i < case_sample_count[slot]; i++) begin
        if (sample_mem[slot*SAMPLE_DEPTH + i][63]) begin
          if (starts >= PACKET_DEPTH) begin
            fail($sformatf("case %s: more than %0d packets", name, PACKET_DEPTH));
            return;
          end
          packet_sample_first[slot*PACKET_DEPTH + starts] = i;
          if (starts > 0) packet_sample_count[slot*PACKET_DEPTH + starts - 1] = i - packet_sample_first[slot*PACKET_DEPTH + starts - 1];
          starts++;
        end
      end
      if (starts > 0) packet_sample_count[slot*PACKET_DEPTH + starts - 1] = case_sample_count[slot] - packet_sample_first[slot*PACKET_DEPTH + starts - 1];

      // pair each packet with its report
      reports = 0;
      for (int i = 0; i + 1 < case_report_count[slot]; i += 2) begin
        header = report_mem[slot*REPORT_DEPTH + i][31:0];
        if (header[31:24] != KIND_REPORT || header[23:16] != 8'd1) begin
          fail($sformatf("case %s: report word %0d is %08h, not a packet report header", name, i, header));
          return;
        end
        if (header[15:8] == REPORT_BIST_BUSY) continue;
        if (reports < PACKET_DEPTH) begin
          packet_report_header[slot*PACKET_DEPTH + reports] = header;
          packet_report_data[slot*PACKET_DEPTH + reports] = report_mem[slot*REPORT_DEPTH + i + 1][31:0];
          packet_symbols[slot*PACKET_DEPTH + reports] = int'(report_mem[slot*REPORT_DEPTH + i + 1][15:0]);
        end
        reports++;
      end
      if (reports != starts) begin
        fail($sformatf("case %s: %0d packet starts but %0d packet reports, so the tones can't be split into packets", name, starts, reports));
        return;
      end
      case_packet_count[slot] = starts;

      // split the tones by each packet's symbol count
      position = 0;
      base = slot*TONE_DEPTH;
      case_estimates[slot] = 1'b0;
      for (int p = 0; p < starts; p++) begin
        packet_tone_first[slot*PACKET_DEPTH + p] = position;
        for (int s = 0; s < packet_symbols[slot*PACKET_DEPTH + p]; s++) begin
          while (position < case_tone_count[slot] && !tone_mem[base + position][40]) position++;
          position++;
        end
        if (position > case_tone_count[slot]) begin
          fail($sformatf("case %s: the reports name more symbols than tones.hex holds", name));
          return;
        end
        packet_tone_count[slot*PACKET_DEPTH + p] = position - packet_tone_first[slot*PACKET_DEPTH + p];
        if (packet_symbols[slot*PACKET_DEPTH + p] > 0) case_estimates[slot] = 1'b1;
      end
      if (position != case_tone_count[slot]) fail($sformatf("case %s: %0d tones left over after the last packet", name, case_tone_count[slot] - position));

      // note the settings that the case runs with
      case_control[slot] = CONTROL_RESET;
      case_lms[slot] = LMS_RESET;
      for (int i = 0; i < case_config_count[slot]; i++) begin
        if (config_mem[slot*CONFIG_DEPTH + i][39:32] == 8'(REG_CONTROL)) case_control[slot] = config_mem[slot*CONFIG_DEPTH + i][31:0];
        if (config_mem[slot*CONFIG_DEPTH + i][39:32] == 8'(REG_LMS)) case_lms[slot] = config_mem[slot*CONFIG_DEPTH + i][31:0];
      end
      note($sformatf("case %s: %0d samples, %0d packets, %0d tones, %0d configuration writes", name,
                     case_sample_count[slot], starts, case_tone_count[slot], case_config_count[slot]));
    endtask

    // ---------------------------------------------------------------- expectations and streams

    static function automatic int expect_packet_of(input int slot, input int packet, input string label);
      int k;
      int entry;
      k = expect_count;
      entry = slot*PACKET_DEPTH + packet;
      if (k >= EXPECT_DEPTH) begin
        fail("too many expected packets");
        return 0;
      end
      expect_label[k] = label;
      expect_slot[k] = slot;
      expect_packet[k] = packet;
      expect_tone_first[k] = packet_tone_first[entry];
      expect_tone_count[k] = packet_tone_count[entry];
      expect_tones_got[k] = 0;
      expect_symbols_got[k] = 0;
      expect_stall_cycles[k] = 0;
      expect_stall_passed[k] = 1'b0;
      expect_ht[k] = packet_report_data[entry][31];
      expect_report[k] = control_shadow[0];
      expect_may_refuse[k] = 1'b0;
      expect_refused[k] = 1'b0;
      expect_report_header[k] = packet_report_header[entry];
      expect_report_data[k] = packet_report_data[entry];
      expect_symbol_first_cycle[k] = 0;
      expect_symbol_tones[k] = 0;
      expect_previous_data_cycle[k] = -1;
      expect_count++;
      return k;
    endfunction

    // push one packet's samples, the first one after first_gap cycles
    static function automatic int stream_packet(input int slot, input int packet, input int first_gap);
      int k;
      int first;
      logic [63:0] word;
      k = expect_packet_of(slot, packet, $sformatf("%s packet %0d", case_name[slot], packet));
      first = packet_sample_first[slot*PACKET_DEPTH + packet];
      for (int i = 0; i < packet_sample_count[slot*PACKET_DEPTH + packet]; i++) begin
        word = sample_mem[slot*SAMPLE_DEPTH + first + i];
        if (i == 0) word[47:32] = 16'(first_gap);
        sample_queue.push_back(word);
      end
      sample_count_restart = 1'b1;
      return k;
    endfunction

    // symbols of a legacy packet whose windows lie within its first length samples
    static function automatic int symbols_within(input int slot, input int packet, input int length);
      int symbols;
      symbols = 0;
      if (length < ESTIMATE_SAMPLES) return 0;
      while (symbols < packet_symbols[slot*PACKET_DEPTH + packet] && SYMBOL_WINDOW_END + SYMBOL_SAMPLES * symbols <= length) symbols++;
      return symbols;
    endfunction

    // expect a legacy packet cut after length samples: its first symbols, then a report with the given code
    static function automatic int expect_cut(input int slot, input int packet, input int length, input logic [7:0] code, input string label);
      int k;
      int symbols;
      int position;
      int base;
      k = expect_packet_of(slot, packet, label);
      if (length >= ESTIMATE_SAMPLES && (expect_ht[k] || case_control[slot][2:1] == 2'd2)) fail($sformatf("%s: only a legacy packet can be cut after its estimates", label));
      expect_ht[k] = 1'b0;
      symbols = symbols_within(slot, packet, length);
      base = slot*TONE_DEPTH + expect_tone_first[k];
      position = 0;
      for (int s = 0; s < symbols; s++) begin
        while (position < expect_tone_count[k] && !tone_mem[base + position][40]) position++;
        position++;
      end
      if (position != LEGACY_TONES * symbols) fail($sformatf("%s: %0d tones in %0d legacy symbols", label, position, symbols));
      expect_tone_count[k] = position;
      expect_report_header[k] = {KIND_REPORT, 8'd1, (length < ESTIMATE_SAMPLES) ? REPORT_ABORTED : code, 8'd0};
      expect_report_data[k] = {16'd0, 16'(symbols)};
      return k;
    endfunction

    // push the first length samples of a packet, which the idle gap then ends
    static function automatic int stream_cut_packet(input int slot, input int packet, input int length, input int first_gap);
      int k;
      int first;
      logic [63:0] word;
      k = expect_cut(slot, packet, length, REPORT_COMPLETE, $sformatf("%s packet %0d cut after %0d samples", case_name[slot], packet, length));
      first = packet_sample_first[slot*PACKET_DEPTH + packet];
      for (int i = 0; i < length && i < packet_sample_count[slot*PACKET_DEPTH + packet]; i++) begin
        word = sample_mem[slot*SAMPLE_DEPTH + first + i];
        if (i == 0) word[47:32] = 16'(first_gap);
        sample_queue.push_back(word);
      end
      sample_count_restart = 1'b1;
      return k;
    endfunction

    // push a whole packet with BURST_LENGTH samples in consecutive cycles from sample BURST_SAMPLE;
    // one of them finds the input buffer full, and the rest of the packet is ignored
    static function automatic int stream_burst_packet(input int slot, input int packet, input int first_gap);
      int k;
      int first;
      logic [63:0] word;
      if (symbols_within(slot, packet, BURST_SAMPLE + 1) != symbols_within(slot, packet, BURST_SAMPLE + BURST_LENGTH - 1))
        fail("the burst crosses the end of a symbol window");
      k = expect_cut(slot, packet, BURST_SAMPLE + 1, REPORT_OVERFLOW,
                     $sformatf("%s packet %0d with a burst at sample %0d", case_name[slot], packet, BURST_SAMPLE));
      first = packet_sample_first[slot*PACKET_DEPTH + packet];
      for (int i = 0; i < packet_sample_count[slot*PACKET_DEPTH + packet]; i++) begin
        word = sample_mem[slot*SAMPLE_DEPTH + first + i];
        if (i == 0) word[47:32] = 16'(first_gap);
        if (i > BURST_SAMPLE && i < BURST_SAMPLE + BURST_LENGTH) word[47:32] = 16'd1;
        sample_queue.push_back(word);
      end
      sample_count_restart = 1'b1;
      return k;
    endfunction

    // push the whole case with its own timing
    static task automatic stream_case(input int slot);
      for (int p = 0; p < case_packet_count[slot]; p++) void'(expect_packet_of(slot, p, $sformatf("%s packet %0d", case_name[slot], p)));
      for (int i = 0; i < case_sample_count[slot]; i++) sample_queue.push_back(sample_mem[slot*SAMPLE_DEPTH + i]);
      sample_count_restart = 1'b1;
    endtask

    // one sample with smp_start and nothing after it
    static task automatic push_start_probe(input int first_gap);
      sample_queue.push_back({1'b1, 15'd0, 16'(first_gap), 16'h0100, 16'hFF00});
      sample_count_restart = 1'b1;
    endtask

    static function automatic int case_cycles(input int slot);
      int total;
      total = 0;
      for (int i = 0; i < case_sample_count[slot]; i++) total += int'(sample_mem[slot*SAMPLE_DEPTH + i][47:32]);
      return total;
    endfunction

    static function automatic int packet_cycles(input int slot, input int packet);
      return 6 * packet_sample_count[slot*PACKET_DEPTH + packet];
    endfunction

    // wait until every expected tone and report has arrived
    static task automatic wait_expected(input int limit, input string what);
      int deadline;
      deadline = cycle + limit;
      forever begin
        advance_tone_pointer();
        advance_report_pointer();
        if (tone_pointer >= expect_count && report_pointer >= expect_count && bist_busy_expected == 0) break;
        if (failed) return;
        if (cycle > deadline) begin
          if (tone_pointer < expect_count)
            fail($sformatf("%s: %s stopped after %0d of %0d tones (%0d symbols)", what, expect_label[tone_pointer],
                           expect_tones_got[tone_pointer], expect_tone_count[tone_pointer], expect_symbols_got[tone_pointer]));
          else if (report_pointer < expect_count) fail($sformatf("%s: no report for %s", what, expect_label[report_pointer]));
          else fail($sformatf("%s: %0d BIST_BUSY reports missing", what, bist_busy_expected));
          return;
        end
        tick(1);
      end
    endtask

    static task automatic wait_tones(input int k, input int count, input int limit, input string what);
      int deadline;
      deadline = cycle + limit;
      while (expect_tones_got[k] < count && !failed) begin
        if (cycle > deadline) fail($sformatf("%s: %s has %0d of %0d tones", what, expect_label[k], expect_tones_got[k], count));
        tick(1);
      end
    endtask

    static task automatic wait_samples_sent(input int count, input int limit);
      int deadline;
      deadline = cycle + limit;
      while (samples_sent < count && !failed) begin
        if (cycle > deadline) fail("samples not sent in time");
        tick(1);
      end
    endtask

    // drop everything in flight after a reset or a restart
    static task automatic abandon_expected(input string why);
      for (int k = tone_pointer; k < expect_count; k++) begin
        if (expect_tones_got[k] < expect_tone_count[k] || expect_report[k])
          note($sformatf("%s: %s after %0d of %0d tones", expect_label[k], why, expect_tones_got[k], expect_tone_count[k]));
        expect_tone_count[k] = expect_tones_got[k];
      end
      for (int k = report_pointer; k < expect_count; k++) expect_report[k] = 1'b0;
      tone_pointer = expect_count;
      report_pointer = expect_count;
      bist_busy_expected = 0;
      bist_reports_expected = 0;
      tone_symbol_open = 1'b0;
    endtask

    // ---------------------------------------------------------------- commands

    static task automatic send_command(input logic [7:0] opcode, input logic [7:0] count, input logic [15:0] address, input logic [31:0] data[$]);
      command_queue.push_back({opcode, count, address});
      command_header.push_back(1'b1);
      foreach (data[i]) begin
        command_queue.push_back(data[i]);
        command_header.push_back(1'b0);
      end
    endtask

    static task automatic receive_response(input string what, input int limit, output logic [31:0] header);
      int deadline;
      int length;
      deadline = cycle + limit;
      header = 32'd0;
      response_data.delete();
      while (response_lengths.size() == 0) begin
        if (failed) return;
        if (cycle > deadline) begin
          fail($sformatf("no response to %s within %0d cycles", what, limit));
          return;
        end
        tick(1);
      end
      length = response_lengths.pop_front();
      header = response_words.pop_front();
      for (int i = 1; i < length; i++) response_data.push_back(response_words.pop_front());
    endtask

    static task automatic check_header(input logic [31:0] header, input logic [31:0] expected, input string what);
      if (header !== expected) fail($sformatf("%s: response header %08h, expected %08h", what, header, expected));
    endtask

    static task automatic write_registers(input logic [15:0] address, input logic [31:0] values[$], input logic [7:0] code, input string what);
      logic [31:0] header;
      send_command(OP_WRITE, 8'(values.size()), address, values);
      receive_response(what, 20000, header);
      check_header(header, {8'h81, 8'd0, code, address[7:0]}, what);
    endtask

    static task automatic write_register(input logic [15:0] address, input logic [31:0] value, input logic [7:0] code, input string what);
      logic [31:0] values [$];
      values.push_back(value);
      write_registers(address, values, code, what);
      if (code == CODE_OK && address == REG_CONTROL) control_shadow = value;
      if (code == CODE_OK && address == REG_LMS) lms_shadow = value;
    endtask

    static task automatic read_registers(input logic [15:0] address, input int count, input logic [7:0] code, input string what);
      logic [31:0] header;
      logic [31:0] none [$];
      int words;
      send_command(OP_READ, 8'(count), address, none);
      receive_response(what, 20000, header);
      words = (code == CODE_BAD_COUNT) ? 0 : count;
      check_header(header, {8'h82, 8'(words), code, address[7:0]}, what);
      if (response_data.size() != words) fail($sformatf("%s: %0d data words, expected %0d", what, response_data.size(), words));
      read_words = response_data;
    endtask

    // write a register, let it stand, and read it back
    static task automatic check_readback(input logic [15:0] address, input logic [31:0] value);
      string what;
      if (address == REG_CONTROL) what = $sformatf("CONTROL written with %08h", value);
      else what = $sformatf("LMS written with %08h", value);
      write_register(address, value, CODE_OK, what);
      tick(20);
      read_registers(address, 1, CODE_OK, what);
      if (read_word(0) !== value) fail($sformatf("%s reads %08h", what, read_word(0)));
    endtask

    static function automatic logic [31:0] read_word(input int i);
      return (i < read_words.size()) ? read_words[i] : 32'hDEAD_BEEF;
    endfunction

    static task automatic read_store(input int address, input int count, input logic [7:0] code, input int limit, input string what);
      logic [31:0] header;
      logic [31:0] none [$];
      int words;
      send_command(OP_READ_STORE, 8'(count), 16'(address), none);
      receive_response(what, limit, header);
      words = (code == CODE_OK) ? count : 0;
      check_header(header, {8'h83, 8'(words), code, 8'(address)}, what);
      if (response_data.size() != words) fail($sformatf("%s: %0d data words, expected %0d", what, response_data.size(), words));
      read_words = response_data;
    endtask

    static task automatic compare_store(input int slot, input int address, input string what);
      foreach (read_words[i]) begin
        if (read_words[i] !== store_mem[slot*256 + address + i]) begin
          fail($sformatf("%s: channel store word %0d is %08h, expected %08h", what, address + i, read_words[i], store_mem[slot*256 + address + i]));
          break;
        end
      end
    endtask

    // read all 256 channel store words and compare them with the case's store.hex
    static task automatic check_store(input int slot, input string what);
      if (!case_estimates[slot]) begin
        read_store(0, 1, CODE_INVALID, 20000, {what, ": store with no estimates"});
        note($sformatf("%s: no packet of case %s wrote estimates, readback answered INVALID", what, case_name[slot]));
        return;
      end
      read_store(0, 128, CODE_OK, 60000, what);
      compare_store(slot, 0, what);
      read_store(128, 128, CODE_OK, 60000, what);
      compare_store(slot, 128, what);
      if (!failed) note($sformatf("%s: 256 channel store words match case %s", what, case_name[slot]));
    endtask

    static function automatic string register_name(input logic [15:0] address);
      case (address)
        16'h0004: return "CFO";
        16'h0005: return "SEED_RE";
        16'h0006: return "SEED_IM";
        16'h0007: return "EXPONENT";
        default: return $sformatf("%s %0d", address[0] ? "COEF_IM" : "COEF_RE", (address - REG_COEF) / 2);
      endcase
    endfunction

    // read CFO, SEED, EXPONENT and the coefficients, and compare them with the case's registers.hex
    static task automatic check_registers(input int slot, input string what);
      int coefficients;
      logic [15:0] address;
      logic [31:0] expected;
      // count the coefficient words before any read, because Verilator lost a count kept across the reads
      coefficients = 0;
      for (int i = 0; i < case_register_count[slot]; i++) if (register_mem[slot*REGISTER_DEPTH + i][39:32] >= 8'(REG_COEF)) coefficients++;
      if (coefficients != 2 * iq_taps) fail($sformatf("case %s: registers.hex gives %0d coefficient words, IQ_TAPS %0d has %0d", case_name[slot], coefficients, iq_taps, 2 * iq_taps));
      for (int i = 0; i < case_register_count[slot] && !failed; i++) begin
        address = 16'(register_mem[slot*REGISTER_DEPTH + i][39:32]);
        expected = register_mem[slot*REGISTER_DEPTH + i][31:0];
        read_registers(address, 1, CODE_OK, {what, ": ", register_name(address)});
        if (read_word(0) !== expected) fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), read_word(0), expected));
      end
      if (!failed) note($sformatf("%s: %0d registers match case %s", what, case_register_count[slot], case_name[slot]));
    endtask

    // an ABORTED packet leaves the estimates, the registers and the store as they are; the cut
    // packet comes from another case where its estimates differ, and keeps one sample short of them
    static task automatic check_aborted_keeps(input int slot, input int cut_slot, input string what);
      int k;
      k = stream_cut_packet(cut_slot, 0, ESTIMATE_SAMPLES - 1, 1);
      wait_expected(packet_cycles(cut_slot, 0) + 20000, what);
      check_registers(slot, what);
      check_store(slot, what);
    endtask

    static task automatic apply_config(input int slot);
      for (int i = 0; i < case_config_count[slot]; i++)
        write_register(16'(config_mem[slot*CONFIG_DEPTH + i][39:32]), config_mem[slot*CONFIG_DEPTH + i][31:0], CODE_OK,
                       $sformatf("configuration of case %s", case_name[slot]));
    endtask

    // check the registers that reset defines
    static task automatic check_reset_registers(input string what);
      read_registers(REG_ID, 9, CODE_OK, what);
      verify_reset_registers(1'b0);
    endtask

    // a packet started with the read may already show as open
    static task automatic verify_reset_registers(input bit packet_started);
      if (read_word(0) !== ID_VALUE) fail($sformatf("ID reads %08h", read_word(0)));
      if (read_word(1) !== CONTROL_RESET) fail($sformatf("CONTROL reads %08h after reset", read_word(1)));
      if (read_word(2) !== LMS_RESET) fail($sformatf("LMS reads %08h after reset, expected %08h", read_word(2), LMS_RESET));
      iq_taps = int'(read_word(3)[23:16]);
      if (iq_taps < 2 || iq_taps > 6) fail($sformatf("STATUS gives IQ_TAPS = %0d", iq_taps));
      if ({read_word(3)[31:24], read_word(3)[15:1], read_word(3)[0] & !packet_started} !== 24'd0) fail($sformatf("STATUS reads %08h after reset", read_word(3)));
      for (int i = 4; i < 9; i++) if (read_word(i) !== 32'd0) fail($sformatf("register %0d reads %08h after reset", i, read_word(i)));
      control_shadow = CONTROL_RESET;
      lms_shadow = LMS_RESET;
    endtask

    // ---------------------------------------------------------------- reset

    static task automatic assert_reset();
      rst_n = 1'b0;
      reset_acted = 1'b1;
      resets_applied++;
      sample_queue.delete();
      response_words.delete();
      response_lengths.delete();
      abandon_expected("cut by reset");
      reports_complete = 0;
      reports_other = 0;
      restart_window = 1'b0;
      bist_start = 1'b0;
    endtask

    // hold rst_n low for the given number of rising edges, from scenario time
    static task automatic pulse_reset(input int low_cycles);
      assert_reset();
      tick(low_cycles);
      rst_n = 1'b1;
    endtask

    static task automatic start_run();
      rst_n = 1'b1;
      #1;
      assert_reset();
      tick(8);
      rst_n = 1'b1;
      tick(4);
      check_reset_registers("registers after reset");
      note($sformatf("reset done, IQ_TAPS %0d", iq_taps));
    endtask

    static task automatic finish_run();
      logic [31:0] header;
      wait_expected(50000, "end of run");
      tick(200);
      if (response_lengths.size() != 0) fail($sformatf("%0d unclaimed responses", response_lengths.size()));
      if (tone_valid !== 1'b0) fail("tone_valid high at the end of the run");
      if (sts_valid !== 1'b0) fail("sts_valid high at the end of the run");
      if (bist_busy_expected != 0 || bist_reports_expected != 0) fail("reports still expected at the end of the run");
      if (failed) begin
        tick(10);
        return;
      end
      note($sformatf("%0d tones and %0d command words, %0d rst_n pulses", tones_received, command_words_sent, resets_applied));
      $display("BENCH PASS");
      $finish;
    endtask

    // ---------------------------------------------------------------- runs

    // sustained HT-mixed workload: throughput figures
    static task automatic run_workload();
      real symbol_cycles;
      start_run();
      load_case(0, "workload");
      apply_config(0);
      stream_case(0);
      wait_expected(case_cycles(0) + 40000, "workload");
      if (interval_count == 0 || data_symbol_count == 0) begin
        fail("the workload delivered no two consecutive HT data symbols, so symbol_cycles can't be measured");
        return;
      end
      symbol_cycles = interval_sum / real'(interval_count);
      $display("FIGURE symbol_cycles %0.2f", symbol_cycles);
      $display("FIGURE symbol_tones %0d", data_symbol_min_tones);
      note($sformatf("%0d HT data symbols, %0d intervals", data_symbol_count, interval_count));
      if (symbol_cycles > SYMBOL_CYCLES_MAX) fail($sformatf("symbol_cycles %0.2f exceeds %0.0f", symbol_cycles, SYMBOL_CYCLES_MAX));
      if (data_symbol_min_tones < SYMBOL_TONES_MIN) fail($sformatf("symbol_tones %0d below %0d", data_symbol_min_tones, SYMBOL_TONES_MIN));
      check_store(0, "workload");
      check_registers(0, "workload");
    endtask

    // image of the injected imbalance left by the coefficients in read_words, as the mean of
    // |image|^2 / |direct|^2 over tones -edge_tone..edge_tone, in dB below the signal
    static function automatic real coefficient_rejection_db(input int edge_tone);
      real ratio_sum;
      real angle;
      real weight_re;
      real weight_im;
      real plus_re;
      real plus_im;
      real minus_re;
      real minus_im;
      real image_re;
      real image_im;
      real direct_re;
      real direct_im;
      int tones;
      ratio_sum = 0.0;
      tones = 0;
      for (int k = -edge_tone; k <= edge_tone; k++) begin
        if (k == 0) continue;
        plus_re = 0.0;
        plus_im = 0.0;
        minus_re = 0.0;
        minus_im = 0.0;
        for (int m = 0; m < iq_taps; m++) begin
          weight_re = real'($signed(read_word(2 * m))) / COEFFICIENT_ONE;
          weight_im = real'($signed(read_word(2 * m + 1))) / COEFFICIENT_ONE;
          angle = TWO_PI * real'(k * m) / 64.0;
          plus_re += weight_re * $cos(angle) - weight_im * $sin(angle);
          plus_im += weight_re * $sin(angle) + weight_im * $cos(angle);
          minus_re += weight_re * $cos(angle) + weight_im * $sin(angle);
          minus_im += weight_im * $cos(angle) - weight_re * $sin(angle);
        end
        image_re = IRR_NU_RE + IRR_MU_RE * plus_re + IRR_MU_IM * plus_im;
        image_im = IRR_NU_IM + IRR_MU_RE * plus_im - IRR_MU_IM * plus_re;
        direct_re = IRR_MU_RE + IRR_NU_RE * minus_re + IRR_NU_IM * minus_im;
        direct_im = IRR_MU_IM + IRR_NU_RE * minus_im - IRR_NU_IM * minus_re;
        ratio_sum += (image_re * image_re + image_im * image_im) / (direct_re * direct_re + direct_im * direct_im);
        tones++;
      end
      return -10.0 * $log10(ratio_sum / real'(tones));
    endfunction

    // compare the coefficients in read_words with the model's after the given packet
    static task automatic compare_coefficients(input int slot, input int packet, input string what);
      int words;
      int position;
      logic [63:0] entry;
      words = 0;
      for (int i = 0; i < case_coefficient_count[slot]; i++) begin
        entry = coefficient_mem[slot*COEFFICIENT_DEPTH + i];
        if (int'(entry[55:48]) != packet) continue;
        position = int'(entry[39:32]) - int'(REG_COEF);
        words++;
        if (position < 0 || position >= 2 * iq_taps) fail($sformatf("case %s: coefficient word for register %02h with IQ_TAPS %0d", case_name[slot], entry[39:32], iq_taps));
        else if (read_word(position) !== entry[31:0])
          fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(16'(entry[39:32])), read_word(position), entry[31:0]));
      end
      if (words != 2 * iq_taps) fail($sformatf("case %s: %0d coefficient words for packet %0d, IQ_TAPS %0d has %0d", case_name[slot], words, packet, iq_taps, 2 * iq_taps));
    endtask

    // image rejection on full-band packets after 4,640 data-path samples each, from the live
    // coefficients; then the one-sided packet, measured on its tones, and a cut packet
    static task automatic run_irr();
      real rejection;
      real one_sided;
      int k;
      start_run();
      load_case(0, "irr_full");
      load_case(1, "irr");
      apply_config(0);
      irr_lowest_db = 1.0e9;
      irr_packets_measured = 0;
      for (int p = 0; p < case_packet_count[0] && !failed; p++) begin
        k = stream_packet(0, p, 1);
        wait_expected(packet_cycles(0, p) + 20000, $sformatf("irr_full packet %0d", p));
        read_registers(REG_COEF, 2 * iq_taps, CODE_OK, $sformatf("coefficients after irr_full packet %0d", p));
        compare_coefficients(0, p, $sformatf("irr_full packet %0d", p));
        rejection = coefficient_rejection_db(expect_ht[k] ? 28 : 26);
        if (expect_ht[k]) note($sformatf("irr_full packet %0d, HT-mixed: image %0.2f dB below the signal", p, rejection));
        else note($sformatf("irr_full packet %0d, legacy: image %0.2f dB below the signal", p, rejection));
        if (rejection < irr_lowest_db) irr_lowest_db = rejection;
        irr_packets_measured++;
      end
      if (failed) return;
      if (irr_packets_measured < 8) begin
        fail($sformatf("case irr_full has %0d packets, the figure needs at least 8", irr_packets_measured));
        return;
      end
      $display("FIGURE image_rejection_db %0.2f", irr_lowest_db);
      if (irr_lowest_db < IMAGE_REJECTION_MIN_DB) note($sformatf("lowest of %0d packets %0.2f dB, below the %0.0f dB goal", irr_packets_measured, irr_lowest_db, IMAGE_REJECTION_MIN_DB));
      check_store(0, "irr_full");
      check_registers(0, "irr_full");

      // one-sided packet, image on tones -26..-1 of symbols 50 to 55
      irr_slot = 1;
      apply_config(1);
      k = stream_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "irr");
      if (irr_symbols == 0 || irr_signal_power <= 0.0) begin
        fail($sformatf("no tones in the image-rejection window (symbols %0d and later of packet 0)", IRR_FIRST_SYMBOL));
        return;
      end
      if (irr_image_power <= 0.0) begin
        irr_image_power = 1.0;
        note("no image power on tones -26..-1, taken as 1 LSB squared");
      end
      one_sided = 10.0 * $log10(irr_signal_power / irr_image_power);
      note($sformatf("irr, one-sided: %0d symbols, image %0.2f dB below the signal", irr_symbols, one_sided));
      check_store(1, "irr");
      check_registers(1, "irr");
      check_aborted_keeps(1, 0, "irr, then an ABORTED packet");
    endtask

    // whole cases replayed with their own timing
    static task automatic run_cases(input string first, input string second);
      start_run();
      load_case(0, first);
      apply_config(0);
      stream_case(0);
      wait_expected(case_cycles(0) + 40000, first);
      check_store(0, first);
      check_registers(0, first);
      if (second == "") return;
      pulse_reset(8);
      tick(4);
      check_reset_registers("registers after reset");
      load_case(1, second);
      apply_config(1);
      stream_case(1);
      wait_expected(case_cycles(1) + 40000, second);
      check_store(1, second);
      check_registers(1, second);
    endtask

    // packets that end at the delay line's size and at a full input buffer, each followed by a whole packet
    static task automatic run_packet_ends();
      int k;
      load_case(1, "legacy");
      apply_config(1);

      k = stream_cut_packet(1, 0, DELAY_FILL_SAMPLES, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "packet that fills the delay line");
      k = stream_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "whole packet after one that filled the delay line");

      k = stream_burst_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "packet with a lost sample");
      while (sample_queue.size() > 0 && !failed) tick(1);
      k = stream_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "whole packet after an input overflow");

      check_store(1, "after the packet ends");
      check_registers(1, "after the packet ends");
    endtask

    // HT-mixed packets, auto-detected and forced
    static task automatic run_ht();
      bit last_ht;
      edge_tones = 0;
      run_cases("ht_auto", "ht_forced");
      if (failed) return;
      last_ht = packet_report_data[PACKET_DEPTH + case_packet_count[1] - 1][31];
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after ht_forced");
      if (read_word(0)[3] !== last_ht) fail($sformatf("STATUS.last packet HT is %b, expected %b", read_word(0)[3], last_ht));
      note($sformatf("%0d HT data symbols, %0d tones at +-27 and +-28", data_symbol_count, edge_tones));
      if (data_symbol_count == 0) fail("no HT data symbol in ht_auto and ht_forced");
      if (edge_tones != 4 * data_symbol_count) fail($sformatf("%0d tones at +-27, +-28 in %0d HT data symbols", edge_tones, data_symbol_count));
      check_aborted_keeps(1, 0, "ht_forced, then an ABORTED packet of ht_auto");
    endtask

    // stall allowance
    static task automatic run_stalls();
      int packets;
      int first_stall;
      int k;
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      packets = case_packet_count[0];
      if (packets == 0) begin
        fail("case legacy has no packet");
        return;
      end

      // stall twice up to the allowance, which loses nothing
      tone_mode = READY_STALL;
      k = stream_packet(0, 0, 1);
      first_stall = packet_tone_count[0] / 4 + 7;
      stall_expect = k;
      stall_at_tone = first_stall;
      stall_length = STALL_LIMIT / 2;
      stall_armed = 1'b1;
      wait_tones(k, first_stall + 1, packet_cycles(0, 0) + 20000, "first stall");
      while ((stall_active || stall_armed) && !failed) tick(1);
      if (stall_counted != STALL_LIMIT / 2) fail($sformatf("first stall counted %0d cycles", stall_counted));
      note($sformatf("first stall of %0d cycles at tone %0d", stall_counted, first_stall));
      stall_at_tone = (3 * packet_tone_count[0]) / 4 + 7;
      stall_length = STALL_LIMIT - STALL_LIMIT / 2;
      stall_armed = 1'b1;
      wait_expected(packet_cycles(0, 0) + 30000, "stalls up to the allowance");
      if (stall_armed) fail("second stall never started: the packet ended first");
      if (expect_stall_cycles[k] != STALL_LIMIT) fail($sformatf("stalls added up to %0d cycles, not %0d", expect_stall_cycles[k], STALL_LIMIT));
      if (expect_stall_passed[k]) fail("stall allowance passed in the first packet");
      note($sformatf("two stalls totalling %0d cycles, nothing lost", expect_stall_cycles[k]));

      // stall one cycle past the allowance, which drops the later symbols
      k = stream_packet(0, (packets > 1) ? 1 : 0, 1);
      stall_expect = k;
      stall_at_tone = 52 + 10;
      stall_length = STALL_LIMIT + 1;
      stall_armed = 1'b1;
      wait_expected(packet_cycles(0, (packets > 1) ? 1 : 0) + 30000, "stall past the allowance");
      if (!expect_stall_passed[k]) fail("stall past the allowance was not applied");
      note($sformatf("stall of %0d cycles: %0d symbols delivered, report STALL", expect_stall_cycles[k], expect_symbols_got[k]));

      // send a clean packet after it
      tone_mode = READY_HIGH;
      k = stream_packet(0, (packets > 2) ? 2 : 0, 1);
      wait_expected(packet_cycles(0, (packets > 2) ? 2 : 0) + 20000, "packet after the stall");

      // toggle both readies at random
      tone_mode = READY_RANDOM;
      tone_ready_percent = 60;
      status_mode = READY_RANDOM;
      status_ready_percent = 50;
      stream_case(0);
      wait_expected(case_cycles(0) + 60000, "random tone_ready");
      tone_mode = READY_HIGH;
      status_mode = READY_HIGH;
    endtask

    // configuration, errors, back-pressure and readback
    static task automatic run_commands();
      logic [31:0] values [$];
      logic [31:0] none [$];
      logic [31:0] header;
      int k;
      int last_legacy;
      int last_forced;
      int unknown_coefficient;
      int words_before;
      start_run();
      load_case(0, "legacy");
      load_case(1, "ht_forced");
      status_mode = READY_RANDOM;
      status_ready_percent = 40;
      command_gap_percent = 30;

      // provoke every error while idle
      read_store(0, 4, CODE_INVALID, 20000, "READ_STORE before any packet");
      values = '{32'h1111_1111, 32'h2222_2222};
      send_command(8'h00, 8'd2, 16'h0012, values);
      receive_response("opcode 00", 20000, header);
      check_header(header, {KIND_ERROR, 8'd0, CODE_BAD_OPCODE, 8'h12}, "opcode 00");
      send_command(8'h05, 8'd0, 16'h0003, none);
      receive_response("opcode 05", 20000, header);
      check_header(header, {KIND_ERROR, 8'd0, CODE_BAD_OPCODE, 8'h03}, "opcode 05");
      values = '{32'h0201_0001, 32'h0201_0001, 32'h0201_0001};
      send_command(8'hFF, 8'd3, 16'h1234, values);
      receive_response("opcode FF", 20000, header);
      check_header(header, {KIND_ERROR, 8'd0, CODE_BAD_OPCODE, 8'h34}, "opcode FF");
      read_registers(REG_ID, 1, CODE_OK, "ID after bad opcodes");
      if (read_word(0) !== ID_VALUE) fail("ID wrong after the discarded words of a bad opcode");
      note("bad opcodes answered, their data words discarded");

      write_register(REG_ID, 32'h0, CODE_BAD_ADDRESS, "WRITE ID");
      write_register(REG_STATUS, 32'hFFFF_FFFF, CODE_BAD_ADDRESS, "WRITE STATUS");
      write_register(16'h0009, 32'h1, CODE_BAD_ADDRESS, "WRITE 0x09");
      write_register(16'h0101, 32'h5, CODE_BAD_ADDRESS, "WRITE 0x101");
      read_registers(REG_ID, 2, CODE_OK, "ID and CONTROL after bad writes");
      if (read_word(0) !== ID_VALUE || read_word(1) !== CONTROL_RESET) fail($sformatf("ID %08h CONTROL %08h after refused writes", read_word(0), read_word(1)));
      values = '{32'h0000_0005, {LMS_RESET[31:2], 2'd2}, 32'hFFFF_FFFF};
      write_registers(REG_CONTROL, values, CODE_BAD_ADDRESS, "WRITE CONTROL, LMS, STATUS");
      read_registers(REG_CONTROL, 3, CODE_OK, "CONTROL, LMS, STATUS");
      if (read_word(0) !== 32'h5 || read_word(1) !== {LMS_RESET[31:2], 2'd2} || read_word(2)[15:0] !== 16'd0)
        fail($sformatf("multi-word WRITE left CONTROL %08h LMS %08h STATUS %08h", read_word(0), read_word(1), read_word(2)));
      values = '{CONTROL_RESET, LMS_RESET};
      write_registers(REG_CONTROL, values, CODE_OK, "restore CONTROL and LMS");

      // hold every field bit of CONTROL and LMS at 1 and at 0
      check_readback(REG_CONTROL, 32'h0000_0007);
      check_readback(REG_CONTROL, 32'h0000_0000);
      check_readback(REG_LMS, 32'h0FFF_0FF3);
      check_readback(REG_LMS, 32'h0000_0000);
      check_readback(REG_LMS, 32'h0A5A_05A1);
      check_readback(REG_LMS, 32'h05A5_0A52);
      write_register(REG_CONTROL, CONTROL_RESET, CODE_OK, "restore CONTROL");
      write_register(REG_LMS, LMS_RESET, CODE_OK, "restore LMS");
      note("every field bit of CONTROL and LMS held at 1 and at 0");
      write_registers(REG_CONTROL, none, CODE_BAD_COUNT, "WRITE count 0");
      read_registers(REG_ID, 0, CODE_BAD_COUNT, "READ count 0");
      read_registers(16'h0009, 1, CODE_BAD_ADDRESS, "READ 0x09");
      if (read_word(0) !== 32'd0) fail("unknown register reads nonzero");
      read_registers(16'h0007, 4, CODE_BAD_ADDRESS, "READ 0x07..0x0A");
      if (read_word(1) !== 32'd0 || read_word(2) !== 32'd0 || read_word(3) !== 32'd0) fail("READ across unknown registers gave data");
      unknown_coefficient = 16 + 2 * iq_taps;
      read_registers(16'(unknown_coefficient), 1, CODE_BAD_ADDRESS, "READ past the last coefficient");
      read_registers(REG_COEF, 2 * iq_taps, CODE_OK, "coefficients after reset");
      foreach (read_words[i]) if (read_words[i] !== 32'd0) fail($sformatf("coefficient word %0d reads %08h after reset", i, read_words[i]));
      note("every command error code but BIST_BUSY answered while idle");

      // write settings during a packet, which apply from the next one
      apply_config(0);
      last_legacy = case_packet_count[0] - 1;
      last_forced = case_packet_count[1] - 1;
      k = stream_packet(0, 0, 1);
      wait_tones(k, 1, packet_cycles(0, 0) + 20000, "first tone of the legacy packet");
      if (sample_queue.size() > 40) begin
        read_registers(REG_STATUS, 1, CODE_OK, "STATUS during a packet");
        if (read_word(0)[1:0] !== 2'b01) fail($sformatf("STATUS reads %08h during a packet", read_word(0)));
      end
      write_register(REG_CONTROL, case_control[1], CODE_OK, "CONTROL during a packet");
      write_register(REG_LMS, case_lms[1], CODE_OK, "LMS during a packet");
      read_registers(REG_CONTROL, 2, CODE_OK, "CONTROL and LMS read back");
      if (read_word(0) !== case_control[1] || read_word(1) !== case_lms[1]) fail("CONTROL or LMS do not read back the written value");
      note($sformatf("settings of case ht_forced written during %s", expect_label[k]));
      wait_expected(packet_cycles(0, 0) + 30000, "legacy packet with a settings change");
      k = stream_packet(1, last_forced, 1);
      wait_tones(k, 1, packet_cycles(1, last_forced) + 20000, "first tone of the ht_forced packet");
      write_register(REG_CONTROL, case_control[0], CODE_OK, "CONTROL during a packet");
      write_register(REG_LMS, case_lms[0], CODE_OK, "LMS during a packet");
      wait_expected(packet_cycles(1, last_forced) + 30000, "ht_forced packet with a settings change");
      k = stream_packet(0, last_legacy, 1);
      wait_expected(packet_cycles(0, last_legacy) + 30000, "legacy packet after the change back");

      // read back the store between packets
      check_store(0, "readback between packets");
      read_store(255, 1, CODE_OK, 20000, "READ_STORE of word 255");
      compare_store(0, 255, "READ_STORE of word 255");
      read_store(250, 10, CODE_BAD_COUNT, 20000, "READ_STORE past word 255");
      read_store(0, 0, CODE_BAD_COUNT, 20000, "READ_STORE count 0");
      read_registers(REG_STATUS, 6, CODE_OK, "STATUS to EXPONENT after packets");
      if (read_word(0)[3:0] !== {packet_report_data[last_legacy][31], 3'b100})
        fail($sformatf("STATUS reads %08h after the packets", read_word(0)));
      if (read_word(1)[31:23] !== {9{read_word(1)[23]}}) fail($sformatf("CFO %08h is not sign-extended", read_word(1)));
      if (read_word(2)[31:17] !== {15{read_word(2)[17]}}) fail($sformatf("SEED_RE %08h is not sign-extended", read_word(2)));
      if (read_word(3)[31:17] !== {15{read_word(3)[17]}}) fail($sformatf("SEED_IM %08h is not sign-extended", read_word(3)));
      if (read_word(4)[31:3] !== 29'd0) fail($sformatf("EXPONENT reads %08h", read_word(4)));
      if (read_word(5) !== {16'(reports_other), 16'(reports_complete)})
        fail($sformatf("PACKETS reads %08h, expected %0d complete and %0d others", read_word(5), reports_complete, reports_other));
      read_registers(REG_COEF, 2 * iq_taps, CODE_OK, "coefficients after packets");
      foreach (read_words[i]) if (read_words[i][31:17] !== {15{read_words[i][17]}}) fail($sformatf("coefficient word %0d reads %08h", i, read_words[i]));
      note("registers after the packets read as expected");
      check_registers(0, "registers after the packets");

      // block a READ_STORE behind the status stream, which holds the command port after two more words
      status_mode = READY_LOW;
      send_command(OP_READ_STORE, 8'd8, 16'd100, none);
      while (command_queue.size() > 0 && !failed) tick(1);
      words_before = command_words_taken;
      values = '{control_shadow};
      send_command(OP_WRITE, 8'd1, REG_CONTROL, values);
      send_command(OP_READ, 8'd2, REG_CONTROL, none);
      send_command(OP_READ, 8'd1, REG_ID, none);
      send_command(OP_READ, 8'd1, REG_ID, none);
      tick(300);
      if (command_words_taken - words_before > 2)
        fail($sformatf("%0d command words taken behind a blocked READ_STORE, the skid buffer holds 2", command_words_taken - words_before));
      if (cmd_ready !== 1'b0) fail("cmd_ready high behind a blocked READ_STORE");
      note($sformatf("status stream blocked: %0d command words taken behind the READ_STORE", command_words_taken - words_before));
      status_mode = READY_RANDOM;
      receive_response("blocked READ_STORE", 20000, header);
      check_header(header, {8'h83, 8'd8, CODE_OK, 8'd100}, "blocked READ_STORE");
      read_words = response_data;
      compare_store(0, 100, "blocked READ_STORE");
      receive_response("queued WRITE", 20000, header);
      check_header(header, {8'h81, 8'd0, CODE_OK, 8'h01}, "queued WRITE");
      receive_response("queued READ CONTROL", 20000, header);
      check_header(header, {8'h82, 8'd2, CODE_OK, 8'h01}, "queued READ CONTROL");
      if (response_data.size() != 2 || response_data[0] !== control_shadow || response_data[1] !== lms_shadow) fail("queued READ CONTROL data wrong");
      for (int i = 0; i < 2; i++) begin
        receive_response("queued READ ID", 20000, header);
        check_header(header, {8'h82, 8'd1, CODE_OK, 8'h00}, "queued READ ID");
        if (response_data.size() != 1 || response_data[0] !== ID_VALUE) fail("queued READ ID data wrong");
      end
      note("five queued commands answered in order");

      // turn reports off for one packet
      write_register(REG_CONTROL, {control_shadow[31:1], 1'b0}, CODE_OK, "CONTROL reports off");
      k = stream_packet(0, 0, 1);
      wait_expected(packet_cycles(0, 0) + 30000, "packet with reports off");
      tick(300);
      write_register(REG_CONTROL, {control_shadow[31:1], 1'b1}, CODE_OK, "CONTROL reports on");
      note("no report while CONTROL.reports was 0");
    endtask

    // after a reset: the first command and the first packet at the third rising edge
    static task automatic restart_traffic(input string what, input bit probe_inputs);
      int k;
      int p;
      logic [31:0] header;
      logic [31:0] none [$];

      // present a start and bist_start while the block is still in reset
      if (probe_inputs) begin
        push_start_probe(1);
        bist_start = 1'b1;
      end
      tick(1);
      if (probe_inputs) push_start_probe(1);
      tick(1);
      bist_start = 1'b0;

      // issue both for the third rising edge after release
      p = random_packet();
      send_command(OP_READ, 8'd9, REG_ID, none);
      k = stream_packet(0, p, 1);
      receive_response({what, ": first command"}, 2000, header);
      check_header(header, {8'h82, 8'd9, CODE_OK, 8'h00}, {what, ": first command"});
      read_words = response_data;
      verify_reset_registers(1'b1);
      apply_config(0);
      wait_expected(packet_cycles(0, p) + 30000, {what, ": first packet"});
      note($sformatf("%s: command and packet from the first cycle after reset worked", what));
    endtask

    // pick a packet of slot 0 from the seeded stream
    static function automatic int random_packet();
      random_scenario = next_random(random_scenario);
      return int'(random_scenario % case_packet_count[0]);
    endfunction

    static function automatic int random_below(input int limit);
      random_scenario = next_random(random_scenario);
      return (limit > 0) ? int'(random_scenario % limit) : 0;
    endfunction

    // background command traffic that keeps the command port busy
    static task automatic push_traffic(input int commands);
      logic [31:0] values [$];
      logic [31:0] none [$];
      for (int i = 0; i < commands; i++) begin
        values.delete();
        values.push_back(control_shadow);
        values.push_back(lms_shadow);
        send_command(OP_WRITE, 8'd2, REG_CONTROL, values);
        send_command(OP_READ, 8'd6, REG_ID, none);
      end
    endtask

    static task automatic drop_traffic();
      command_queue.delete();
      command_header.delete();
    endtask

    // return at scenario time right after the edge that carried the next transfer counted by the monitor
    static task automatic wait_transfer(input int which, input int limit, input string what);
      int count_before;
      int deadline;
      deadline = cycle + limit;
      forever begin
        count_before = (which == 0) ? command_words_taken : (which == 1) ? symbols_ended : status_words_taken;
        tick(1);
        if (((which == 0) ? command_words_taken : (which == 1) ? symbols_ended : status_words_taken) != count_before) return;
        if (failed) return;
        if (cycle > deadline) begin
          fail($sformatf("no %s within %0d cycles", what, limit));
          return;
        end
      end
    endtask

    // rst_n in mid-traffic
    static task automatic run_reset();
      int k;
      int p;
      int position;
      int deadline;
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      status_mode = READY_RANDOM;
      status_ready_percent = 70;
      tone_mode = READY_RANDOM;
      tone_ready_percent = 80;

      // require the data outputs to clear as well
      reset_clears_data = 1'b1;

      // reset at a seeded tone while a command is half sent
      p = random_packet();
      k = stream_packet(0, p, 1);
      position = 1 + random_below(packet_tone_count[p] - 60);
      wait_tones(k, position, packet_cycles(0, p) + 20000, "tones before the reset");
      push_traffic(400);
      deadline = cycle + 4000;
      while (!(cmd_valid === 1'b1 && command_header.size() > 0 && !command_header[0] && tone_valid === 1'b1) && !failed) begin
        if (cycle > deadline) begin
          fail("no cycle with both a command and a tone in transfer");
          return;
        end
        tick(1);
      end
      note($sformatf("rst_n low for %0d cycles after tone %0d of %s, in a command and a tone transfer", RESET_LOW_CYCLES, expect_tones_got[k], expect_label[k]));
      drop_traffic();
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset during transfers", 1'b1);

      // reset while the estimate is smoothed
      p = random_packet();
      k = stream_packet(0, p, 1);
      wait_samples_sent(samples_sent + SMOOTHING_SAMPLES, 10000);
      note($sformatf("rst_n low for %0d cycles after %0d samples of %s, while the estimate is smoothed", RESET_LOW_CYCLES, SMOOTHING_SAMPLES, expect_label[k]));
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset during smoothing", 1'b0);

      // reset in the first cycle after a command word was taken
      p = random_packet();
      k = stream_packet(0, p, 1);
      wait_tones(k, 60, packet_cycles(0, p) + 20000, "tones before the reset");
      push_traffic(50);
      tick(random_below(200));
      wait_transfer(0, 2000, "command word");
      note("rst_n low in the first cycle after a command word was taken");
      drop_traffic();
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset after a command word", 1'b0);

      // reset in the first cycle after the last tone of a symbol
      p = random_packet();
      k = stream_packet(0, p, 1);
      wait_tones(k, 60, packet_cycles(0, p) + 20000, "tones before the reset");
      wait_transfer(1, 4000, "tone_last");
      note("rst_n low in the first cycle after the last tone of a symbol");
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset after a tone_last", 1'b0);

      // reset in the first cycle after a status word was taken
      status_ready_percent = 30;
      push_traffic(20);
      repeat (3 + random_below(20)) wait_transfer(2, 2000, "status word");
      note("rst_n low in the first cycle after a status word was taken");
      drop_traffic();
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset after a status word", 1'b0);
    endtask

    // soft restart in mid-traffic
    static task automatic run_restart();
      int k;
      int last;
      int limit;
      int restart_points [4];
      logic [31:0] header;
      logic [31:0] none [$];
      logic [31:0] control_before;
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      last = case_packet_count[0] - 1;
      if (control_shadow[2:1] == 2'd0 && !packet_report_data[last][31]) write_register(REG_CONTROL, {control_shadow[31:3], 2'd1, control_shadow[0]}, CODE_OK, "CONTROL format legacy");
      control_before = control_shadow;
      limit = packet_cycles(0, last) + 30000;
      restart_points = '{DATA_PATH_SAMPLES, TRANSFORM_SAMPLES, SMOOTHING_SAMPLES, RECIPROCAL_SAMPLES};

      // run a complete packet first
      k = stream_packet(0, last, 1);
      wait_expected(limit, "packet before the restart");

      // restart while idle
      send_command(OP_RESTART, 8'd0, 16'd0, none);
      receive_response("RESTART while idle", 2000, header);
      check_header(header, {8'h84, 8'd0, CODE_OK, 8'd0}, "RESTART while idle");

      // restart during the preamble
      k = stream_packet(0, last, 1);
      wait_samples_sent(samples_sent + 200, 10000);
      restart_in_flight("restart during the preamble");
      k = stream_packet(0, last, 1);
      wait_expected(limit, "packet right after a restart in the preamble");

      // restart at later points of a packet, before its first tone
      foreach (restart_points[i]) begin
        k = stream_packet(0, last, 1);
        wait_samples_sent(samples_sent + restart_points[i], 10000);
        restart_in_flight($sformatf("restart after %0d samples", restart_points[i]));
        k = stream_packet(0, last, 1);
        wait_expected(limit, $sformatf("packet right after a restart at sample %0d", restart_points[i]));
      end

      // restart while tones flow
      k = stream_packet(0, last, 1);
      wait_tones(k, 52 + 20, limit, "tones before the restart");
      while (tone_valid !== 1'b1 && !failed) tick(1);
      restart_in_flight("restart while tones flow");
      if (restart_low_max < 8) fail($sformatf("tone_valid low for only %0d cycles during the restart", restart_low_max));
      k = stream_packet(0, last, 1);
      wait_expected(limit, "packet right after a restart");

      // check that settings and estimates survive
      read_registers(REG_CONTROL, 3, CODE_OK, "registers after the restarts");
      if (read_word(0) !== control_before || read_word(1) !== lms_shadow) fail($sformatf("CONTROL %08h LMS %08h after the restarts", read_word(0), read_word(1)));
      if (read_word(2)[2] !== 1'b1) fail("estimates marked invalid by the restart");
      check_store(0, "store after the restarts");
    endtask

    // RESTART with a packet in flight; the next packet may start once the ACK is in
    static task automatic restart_in_flight(input string what);
      logic [31:0] header;
      logic [31:0] none [$];
      restart_low_run = 0;
      restart_low_max = 0;
      restart_window = 1'b1;
      send_command(OP_RESTART, 8'd0, 16'd0, none);
      receive_response(what, 2000, header);
      check_header(header, {8'h84, 8'd0, CODE_OK, 8'd0}, what);
      restart_window = 1'b0;
      sample_queue.delete();
      tone_waiting = 1'b0;
      abandon_expected("cut by RESTART");
      note($sformatf("%s: ACK received, tone_valid low for %0d cycles", what, restart_low_max));
    endtask

    // BIST, and its refusals
    static task automatic run_bist();
      int k;
      int last;
      int started;
      int duration;
      int spacing;
      int limit;
      int lost;
      logic [31:0] header;
      logic [31:0] none [$];
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      last = case_packet_count[0] - 1;
      limit = packet_cycles(0, last) + 30000;

      // refuse bist_start while a packet is open
      k = stream_packet(0, last, 1);
      wait_samples_sent(samples_sent + 100, 10000);
      pulse_bist_start();
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after a refused bist_start");
      if (read_word(0)[1:0] !== 2'b01) fail($sformatf("STATUS reads %08h after bist_start during a packet", read_word(0)));
      wait_expected(limit, "packet with a refused bist_start");
      if (bist_done !== 1'b0) fail("bist_start accepted while a packet was open");
      note("bist_start refused while a packet was open");

      // run BIST while idle, with smp_start and READ_STORE during it
      tick(50);
      bist_start = 1'b1;
      started = cycle;
      bist_reports_expected++;
      tick(20);
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS during BIST");
      if (read_word(0)[1] !== 1'b1) fail($sformatf("STATUS reads %08h during BIST", read_word(0)));
      read_store(0, 1, CODE_BIST_BUSY, 20000, "READ_STORE during BIST");
      bist_busy_expected++;
      push_start_probe(1);
      tick(40);
      bist_busy_expected++;
      push_start_probe(1);
      wait_bist_done(started, "first BIST");
      duration = cycle - started;

      // start a packet in the first cycle after bist_done
      k = stream_packet(0, last, 1);
      expect_may_refuse[k] = 1'b1;
      read_store(0, 1, CODE_INVALID, 20000, "READ_STORE after BIST");
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after BIST");
      if (read_word(0)[2:1] !== 2'b00) fail($sformatf("STATUS reads %08h after BIST", read_word(0)));
      bist_start = 1'b0;
      wait_expected(limit, "packet right after BIST");
      if (!expect_refused[k]) note("packet started in the first cycle after bist_done was accepted");
      k = stream_packet(0, last, 1);
      wait_expected(limit, "packet after BIST");
      check_store(0, "store after BIST");

      // refuse bist_start while a readback is in progress
      status_mode = READY_LOW;
      send_command(OP_READ_STORE, 8'd255, 16'd0, none);
      tick(40);
      pulse_bist_start();
      watch_bist_done_high(200, "bist_start during a readback");
      status_mode = READY_RANDOM;
      status_ready_percent = 60;
      receive_response("READ_STORE during a refused bist_start", 40000, header);
      check_header(header, {8'h83, 8'd255, CODE_OK, 8'd0}, "READ_STORE during a refused bist_start");
      read_words = response_data;
      compare_store(0, 0, "READ_STORE during a refused bist_start");
      watch_bist_done_high(duration + 100, "after the refused bist_start");
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after the refused bist_start");
      if (read_word(0)[2:1] !== 2'b10) fail($sformatf("STATUS reads %08h: BIST ran during the readback", read_word(0)));
      note("bist_start refused during a readback, estimates kept");

      // refuse bist_start during a packet again, with bist_done high
      k = stream_packet(0, last, 1);
      wait_samples_sent(samples_sent + 100, 10000);
      pulse_bist_start();
      watch_bist_done_high(200, "bist_start during a packet");
      wait_expected(limit, "packet with a refused bist_start");

      // race bist_start against smp_start within two cycles: exactly one of them may win
      for (int offset = -2; offset <= 2; offset++) begin
        tick(50);
        if (offset >= 0) begin
          bist_start = 1'b1;
          k = stream_packet(0, last, offset + 1);
        end else begin
          k = stream_packet(0, last, 1);
          tick(-offset);
          bist_start = 1'b1;
        end
        expect_may_refuse[k] = 1'b1;
        started = cycle;
        tick(1);
        bist_start = 1'b0;
        while (bist_done === 1'b1 && cycle < started + 12) tick(1);
        if (bist_done !== 1'b1) begin
          bist_reports_expected++;
          wait_bist_done(started, $sformatf("BIST with smp_start %0d cycles from bist_start", offset));
          wait_expected(limit, "packet against BIST");
          if (!expect_refused[k]) fail($sformatf("smp_start %0d cycles from bist_start: both BIST and the packet ran", offset));
          note($sformatf("smp_start %0d cycles from bist_start: BIST won, packet refused", offset));
          k = stream_packet(0, last, 1);
        end else note($sformatf("smp_start %0d cycles from bist_start: packet won, bist_start ignored", offset));
        wait_expected(limit, "packet against BIST");
      end

      // lose reports behind a blocked status stream
      status_mode = READY_LOW;
      count_reports_only = 1'b1;
      bist_busy_seen = 0;
      bist_reports_seen = 0;
      pulse_bist_start();
      started = cycle;
      spacing = (duration - 60) / 8;
      if (spacing < 2) begin
        fail($sformatf("BIST of %0d cycles is too short for the lost-report check", duration));
        return;
      end
      tick(20);
      for (int i = 0; i < 8; i++) begin
        push_start_probe(1);
        tick(spacing);
      end
      wait_bist_done(started, "second BIST");
      status_mode = READY_HIGH;
      tick(200);
      count_reports_only = 1'b0;
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after lost reports");
      lost = int'(read_word(0)[15:8]);
      note($sformatf("9 reports raised behind a blocked stream: %0d BIST_BUSY and %0d BIST delivered, %0d lost", bist_busy_seen, bist_reports_seen, lost));
      if (bist_busy_seen + bist_reports_seen + lost != 9) fail("delivered and lost reports do not add up to the 9 raised");
      if (lost == 0) fail("no report lost although the status stream was blocked");
    endtask

    static task automatic pulse_bist_start();
      bist_start = 1'b1;
      tick(1);
      bist_start = 1'b0;
    endtask

    static task automatic wait_bist_done(input int started, input string what);
      int deadline;
      bit fell;
      deadline = started + 400000;
      fell = 1'b0;
      while (!failed) begin
        if (bist_done === 1'b0) fell = 1'b1;
        if (fell && bist_done === 1'b1) break;
        if (!fell && cycle > started + 8) begin
          fail($sformatf("%s: bist_done did not fall within 8 cycles of bist_start", what));
          return;
        end
        if (cycle > deadline) begin
          fail($sformatf("%s: bist_done not high within 400000 cycles", what));
          return;
        end
        tick(1);
      end
      if (bist_fail !== 5'd0) fail($sformatf("%s: bist_fail %b", what, bist_fail));
      note($sformatf("%s done after %0d cycles, bist_fail %b", what, cycle - started, bist_fail));
    endtask

    static task automatic watch_bist_done_high(input int cycles, input string what);
      repeat (cycles) begin
        tick(1);
        if (bist_done !== 1'b1) begin
          fail($sformatf("%s: bist_done fell, so BIST was accepted", what));
          return;
        end
      end
    endtask

  endclass

  // clock
  initial begin
    int high_ps;
    int low_ps;
    period_ns = 8.333;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // count edges, and edges since rst_n rose
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) edges_since_release <= 0;
    else if (edges_since_release < 1000) edges_since_release <= edges_since_release + 1;
  end

  // stop a few cycles after the first failure
  always @(posedge clk) begin
    if (failed && cycle > fail_cycle + 6) begin
      $display("BENCH FAIL: stopped after the first failure");
      $fatal(1, "BENCH FAIL");
    end
    if (cycle > watchdog_cycles && !failed) Bench::fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  // ---------------------------------------------------------------- drivers

  // samples
  always @(negedge clk) begin
    logic [63:0] word;
    if (sample_count_restart) begin
      sample_since_last = 0;
      sample_count_restart = 1'b0;
    end
    if (sample_since_last < 1_000_000) sample_since_last++;
    if (sample_queue.size() > 0 && sample_since_last >= int'(sample_queue[0][47:32])) begin
      word = sample_queue.pop_front();
      smp_valid = 1'b1;
      smp_start = word[63];
      smp_i = word[31:16];
      smp_q = word[15:0];
      sample_since_last = 0;
      samples_sent++;
    end else begin
      smp_valid = 1'b0;
      smp_start = 1'b0;
      smp_i = 16'd0;
      smp_q = 16'd0;
    end
  end

  // command words
  always @(negedge clk) begin
    if (!rst_n) begin
      command_queue.delete();
      command_header.delete();
      command_taken = 1'b0;
      cmd_valid = 1'b0;
      cmd_data = 32'd0;
    end else begin
      if (command_taken) begin
        void'(command_queue.pop_front());
        void'(command_header.pop_front());
        command_words_sent++;
      end
      random_command = Bench::next_random(random_command);
      if (command_queue.size() > 0 && (cmd_valid || int'(random_command % 100) >= command_gap_percent)) begin
        cmd_valid = 1'b1;
        cmd_data = command_queue[0];
        command_taken = cmd_ready;
      end else begin
        cmd_valid = 1'b0;
        cmd_data = 32'd0;
        command_taken = 1'b0;
      end
    end
  end

  // tone_ready
  always @(negedge clk) begin
    random_tone = Bench::next_random(random_tone);
    case (tone_mode)
      READY_LOW: tone_ready = 1'b0;
      READY_RANDOM: begin
        tone_ready = int'(random_tone % 100) < tone_ready_percent;
        if (tone_pointer < expect_count && expect_stall_cycles[tone_pointer] > STALL_LIMIT - 100) tone_ready = 1'b1;
      end
      READY_STALL: begin
        tone_ready = 1'b1;
        if (stall_armed && tone_valid && tone_pointer == stall_expect && expect_tones_got[tone_pointer] >= stall_at_tone) begin
          stall_armed = 1'b0;
          stall_active = 1'b1;
          stall_counted = 0;
        end
        if (stall_active) begin
          tone_ready = 1'b0;
          if (tone_valid) stall_counted++;
          if (stall_counted >= stall_length) stall_active = 1'b0;
        end
      end
      default: tone_ready = 1'b1;
    endcase
  end

  // sts_ready
  always @(negedge clk) begin
    random_status = Bench::next_random(random_status);
    case (status_mode)
      READY_LOW: sts_ready = 1'b0;
      READY_RANDOM: sts_ready = int'(random_status % 100) < status_ready_percent;
      default: sts_ready = 1'b1;
    endcase
  end

  // sample every pin a quarter period before the rising edge that uses it
  always @(negedge clk) begin
    #(period_ns / 4.0);
    Bench::monitor_step();
  end

  // ---------------------------------------------------------------- main

  initial begin
    // drive every input before the first edge
    rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_i = 16'd0;
    smp_q = 16'd0;
    tone_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    sts_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    bist_start = 1'b0;

    // clear bench state
    cycle = 0;
    failed = 1'b0;
    fail_cycle = 0;
    fail_lines = 0;
    reset_acted = 1'b0;
    reset_clears_data = 1'b0;
    edges_since_release = 0;
    resets_applied = 0;
    expect_count = 0;
    tone_pointer = 0;
    report_pointer = 0;
    tone_symbol_open = 1'b0;
    tone_symbol_width = 26;
    tone_next_index = -26;
    tone_waiting = 1'b0;
    tone_held = '0;
    tones_received = 0;
    edge_tones = 0;
    interval_sum = 0.0;
    interval_count = 0;
    data_symbol_count = 0;
    data_symbol_min_tones = 1_000_000;
    irr_slot = -1;
    irr_signal_power = 0.0;
    irr_image_power = 0.0;
    irr_symbols = 0;
    irr_lowest_db = 0.0;
    irr_packets_measured = 0;
    status_waiting = 1'b0;
    status_held = '0;
    status_in_packet = 1'b0;
    status_words_left = 0;
    bist_busy_expected = 0;
    bist_reports_expected = 0;
    count_reports_only = 1'b0;
    bist_busy_seen = 0;
    bist_reports_seen = 0;
    reports_complete = 0;
    reports_other = 0;
    command_taken = 1'b0;
    command_gap_percent = 0;
    command_words_sent = 0;
    sample_count_restart = 1'b0;
    sample_since_last = 1_000_000;
    samples_sent = 0;
    tone_mode = READY_HIGH;
    tone_ready_percent = 100;
    stall_expect = -1;
    stall_at_tone = 0;
    stall_length = 0;
    stall_armed = 1'b0;
    stall_active = 1'b0;
    stall_counted = 0;
    status_mode = READY_HIGH;
    status_ready_percent = 100;
    restart_window = 1'b0;
    restart_low_run = 0;
    restart_low_max = 0;
    control_shadow = CONTROL_RESET;
    lms_shadow = 32'd0;
    iq_taps = 4;
    for (int s = 0; s < SLOTS; s++) begin
      case_name[s] = "";
      case_packet_count[s] = 0;
      case_config_count[s] = 0;
      case_coefficient_count[s] = 0;
    end

    // read the run's plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_tone = 32'h9E37_79B9 ^ 32'(seed);
    random_status = 32'h85EB_CA6B ^ (32'(seed) << 8);
    random_command = 32'hC2B2_AE35 ^ (32'(seed) << 16);
    random_scenario = 32'h27D4_EB2F ^ 32'(seed * 7919);
    watchdog_cycles = 2_000_000;
    Bench::note($sformatf("seed %0d", seed));

    case (test_name)
      "workload": Bench::run_workload();
      "irr": Bench::run_irr();
      "multipath": Bench::run_cases("multipath", "lowlevel");
      "ht": Bench::run_ht();
      "stalls": Bench::run_stalls();
      "backtoback": begin
        Bench::run_cases("backtoback", "");
        Bench::run_packet_ends();
      end
      "commands": Bench::run_commands();
      "reset": Bench::run_reset();
      "restart": Bench::run_restart();
      "bist": Bench::run_bist();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::finish_run();
  end

endmodule
