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
  logic        marker_hold = 1'b0;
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
  logic [1:0]  aborts_lost;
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
  logic [1:0]  twin_aborts_lost;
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
  int      marker_hold_percent = 0;
  int      cycle = 0;
  logic    hold_at_read [8];
  logic    marker_hold_at_read [8];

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
    .marker_hold (marker_hold),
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
    .aborts_lost (aborts_lost),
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
    .marker_hold (marker_hold),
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
    .aborts_lost (twin_aborts_lost),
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

  // A case's closing checks print even after many errors
  task automatic fail_case(input string message);
    errors++;
    $display("tb_delay: error at the end of the case: %s", message);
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
                  dp_q, dp_index, dp_end, dp_end_code, bist_report, aborts_lost, packet_open, busy}
        !== {twin_ram_req, twin_ram_we, twin_ram_addr, twin_ram_wdata, twin_est_start, twin_est_valid,
             twin_est_index, twin_est_i, twin_est_q, twin_lag16_valid, twin_lag16_i, twin_lag16_q,
             twin_lag64_valid, twin_lag64_i, twin_lag64_q, twin_dp_valid, twin_dp_first, twin_dp_i,
             twin_dp_q, twin_dp_index, twin_dp_end, twin_dp_end_code, twin_bist_report, twin_aborts_lost,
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

  // Hold the data path and its markers at random, and remember both at each decision
  always @(negedge clk) begin
    hold = ($urandom_range(99) < hold_percent);
    marker_hold = ($urandom_range(99) < marker_hold_percent);
  end

  always @(posedge clk) begin
    for (int k = 7; k > 0; k--) begin
      hold_at_read[k] <= hold_at_read[k-1];
      marker_hold_at_read[k] <= marker_hold_at_read[k-1];
    end
    hold_at_read[0] <= hold;
    marker_hold_at_read[0] <= marker_hold;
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
    if (rst_n && dp_end && marker_hold_at_read[2]) begin
      fail((dp_end_code == CODE_ABORTED) ? "abort marker sent while marker_hold was set"
                                         : "end marker of a read packet sent while marker_hold was set");
    end
    if (rst_n && !model_on && aborts_lost !== 2'd0) begin
      fail($sformatf("aborts_lost %0d with no abort count near its limit", aborts_lost));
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
      if (expected[0].id >= 0) begin
        $display("tb_delay: packet %0d ended with code %0d after %0d samples", expected[0].id, dp_end_code, delivered);
      end
      void'(expected.pop_front());
      current = -1;
      checked_ends++;
    end
  end

  // Check busy in every cycle of an output strobe
  string strobe_names [6] = '{"est_start", "est_valid", "lag16_valid", "lag64_valid", "dp_valid", "dp_end"};
  int    strobe_cycles [6] = '{0, 0, 0, 0, 0, 0};

  always @(posedge clk) begin
    logic [5:0] strobes;
    strobes = {est_start, est_valid, lag16_valid, lag64_valid, dp_valid, dp_end};
    for (int k = 0; k < 6; k++) begin
      if (rst_n && strobes[5 - k]) begin
        strobe_cycles[k]++;
        if (busy !== 1'b1) begin
          fail($sformatf("busy %b with %s", busy, strobe_names[k]));
        end
      end
    end
  end

  // Rules model of the input buffer, the writes, the abort counts and the data path's decisions
  // (interface chapter, sections Samples into the delay line and The data path). A joined packet
  // takes its estimates from est_done. The markers ahead and behind are counted around the first
  // packet that joins after the model is reset, the tracked packet.
  localparam int ABORT_LIMIT   = 1023;
  localparam int LAST_ESTIMATE = 329;
  localparam int ITEM_NONE     = 0;
  localparam int ITEM_SAMPLE   = 1;
  localparam int ITEM_END      = 2;
  localparam int ITEM_ABORT    = 3;

  typedef struct {
    logic [31:0] sample;
    bit          start;
    bit          last;
    bit          overflow;
    bit          lost;
  } entry_t;

  typedef struct {
    bit valid;
    int id;
    int first;
    int samples;
    bit closed;
    bit overflow;
    bit estimated;
  } joined_t;

  bit          model_on = 1'b0;
  entry_t      buffer [$];
  bit          offered_valid = 1'b0;
  bit          offered_start = 1'b0;
  logic [31:0] offered_sample = 32'd0;
  int          last_valid = 0;
  bit          input_open_model = 1'b0;
  bit          close_due = 1'b0;
  bit          write_open_model = 1'b0;
  bit          write_joined = 1'b0;
  bit          write_estimated = 1'b0;
  int          write_id = 0;
  int          write_base = 0;
  int          written = 0;
  int          write_pointer_model = 0;
  bit          write_due = 1'b0;
  logic [31:0] write_due_sample = 32'd0;
  int          refused_id = -1;
  int          refused_behind = -1;
  joined_t     reading_packet;
  joined_t     waiting_packet;
  int          reads_done = 0;
  int          ahead = 0;
  int          behind = 0;
  int          lost_next = 0;
  int          decided_cycle [$];
  int          decided_item [$];
  int          tracked_id = -1;
  bit          tracked_joined = 1'b0;
  int          tracked_samples = 0;
  bit          tracked_started_seen = 1'b0;
  bit          tracked_end_seen = 1'b0;
  int          aborts_counted = 0;
  int          aborts_lost_expected = 0;
  int          aborts_lost_seen = 0;
  int          kept_ahead = 0;
  int          kept_behind = 0;
  int          seen_ahead = 0;
  int          seen_behind = 0;
  int          takes_by_aborts [4] = '{0, 0, 0, 0};
  int          lost_by_count [4] = '{0, 0, 0, 0};
  int          ahead_most = 0;
  int          behind_most = 0;
  int          end_held = 0;
  int          reads_under_marker_hold = 0;
  int          reads_held = 0;
  int          writes_checked = 0;
  int          refusals = 0;
  int          refusals_with_start = 0;
  int          refusals_with_sample = 0;

  function automatic string item_name(input int item);
    case (item)
      ITEM_SAMPLE: return "a sample";
      ITEM_END:    return "an end marker";
      ITEM_ABORT:  return "an abort marker";
      default:     return "nothing";
    endcase
  endfunction

  // Start from an idle unit, with every count of the case at 0
  task automatic model_reset();
    buffer.delete();
    decided_cycle.delete();
    decided_item.delete();
    offered_valid = 1'b0;
    input_open_model = 1'b0;
    close_due = 1'b0;
    write_open_model = 1'b0;
    write_joined = 1'b0;
    write_due = 1'b0;
    refused_id = -1;
    reading_packet = '{valid: 1'b0, id: -1, first: 0, samples: 0, closed: 1'b0, overflow: 1'b0, estimated: 1'b0};
    waiting_packet = reading_packet;
    ahead = 0;
    behind = 0;
    lost_next = 0;
    tracked_id = -1;
    tracked_joined = 1'b0;
    tracked_started_seen = 1'b0;
    tracked_end_seen = 1'b0;
    aborts_counted = 0;
    aborts_lost_expected = 0;
    aborts_lost_seen = 0;
    kept_ahead = 0;
    kept_behind = 0;
    seen_ahead = 0;
    seen_behind = 0;
    takes_by_aborts = '{0, 0, 0, 0};
    lost_by_count = '{0, 0, 0, 0};
    ahead_most = 0;
    behind_most = 0;
    end_held = 0;
    reads_under_marker_hold = 0;
    reads_held = 0;
    writes_checked = 0;
    refusals = 0;
    refusals_with_start = 0;
    refusals_with_sample = 0;
  endtask

  // The oldest sample that a write must not reach
  function automatic bit model_full();
    int first;
    if (reading_packet.valid && (!reading_packet.closed || reads_done < reading_packet.samples)) begin
      first = reading_packet.first + reads_done;
    end else if (waiting_packet.valid) begin
      first = waiting_packet.first;
    end else if (write_open_model && written >= 160) begin
      first = write_base + 160;
    end else begin
      return 1'b0;
    end
    return write_pointer_model - first == 512;
  endfunction

  function automatic joined_t closed_packet(input joined_t packet, input bit overflow);
    packet.closed   = 1'b1;
    packet.overflow = overflow;
    packet.samples  = written - 160;
    return packet;
  endfunction

  // A packet closes: an aborted one is counted, a joined one gets its end
  function automatic int close_write(input bit overflow);
    write_open_model = 1'b0;
    if (!write_joined) begin
      return 1;
    end
    if (waiting_packet.valid) begin
      waiting_packet = closed_packet(waiting_packet, overflow);
    end else begin
      reading_packet = closed_packet(reading_packet, overflow);
    end
    if (write_id == tracked_id) begin
      tracked_samples = written - 160;
    end
    for (int k = expected.size() - 1; k >= 0; k--) begin
      if (expected[k].id == write_id) begin
        expected[k].count_min = written - 160;
        expected[k].count_max = written - 160;
        expected[k].code      = overflow ? CODE_OVERFLOW : CODE_COMPLETE;
        break;
      end
    end
    return 0;
  endfunction

  // A packet joins as its 330th sample is written, and waits
  task automatic join_check();
    if (write_open_model && !write_joined && written >= LAST_ESTIMATE + 1) begin
      write_joined   = 1'b1;
      waiting_packet = '{valid: 1'b1, id: write_id, first: write_base + 160, samples: 0, closed: 1'b0,
                         overflow: 1'b0, estimated: write_estimated};
      expect_packet(write_id, 0, 1000, CODE_COMPLETE);
      if (tracked_id < 0) begin
        tracked_id     = write_id;
        tracked_joined = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    entry_t entry;
    bit     take;
    bit     drop;
    bit     refuse;
    bit     start_buffered;
    bit     gap_close;
    bit     wrote;
    int     aborts;
    int     sum;
    int     lost;
    int     item;
    int     got;
    int     available;
    if (rst_n && model_on) begin
      // aborts_lost in the cycle after each count cycle
      if (aborts_lost !== 2'(lost_next)) begin
        fail($sformatf("aborts_lost %0d in cycle %0d, expected %0d", aborts_lost, cycle, lost_next));
      end
      aborts_lost_seen += int'(aborts_lost);
      lost_next = 0;

      // packet_open from the input side and the write side
      if (packet_open !== (input_open_model || write_open_model)) begin
        fail($sformatf("packet_open %0d, expected %0d", packet_open, input_open_model || write_open_model));
      end

      // The write of the last take
      if (dut.phase == 3'd0) begin
        wrote = ram_req && ram_we;
        if (wrote && refused_id >= 0) begin
          fail($sformatf("packet %0d sample 329 written while packet %0d waits", refused_id, refused_behind));
        end else if (wrote != write_due || (wrote && ram_wdata !== write_due_sample)) begin
          fail($sformatf("write of the take in cycle %0d: expected %s, got %s", cycle - 1,
                         write_due ? $sformatf("%h", write_due_sample) : "none",
                         wrote ? $sformatf("%h", ram_wdata) : "none"));
        end
        writes_checked++;
        write_due  = 1'b0;
        refused_id = -1;
      end

      // Data-path items against the decisions three cycles before
      got = dp_valid ? ITEM_SAMPLE : !dp_end ? ITEM_NONE : (dp_end_code == CODE_ABORTED) ? ITEM_ABORT : ITEM_END;
      if (decided_cycle.size() != 0 && decided_cycle[0] + 3 == cycle) begin
        item = decided_item.pop_front();
        void'(decided_cycle.pop_front());
        if (got != item) begin
          fail($sformatf("data path at the decision of cycle %0d: expected %s, got %s", cycle - 3, item_name(item),
                         item_name(got)));
        end
      end else if (got != ITEM_NONE) begin
        fail($sformatf("data path: %s in cycle %0d, three cycles after no decision", item_name(got), cycle));
      end
      if (got == ITEM_SAMPLE && tracked_joined && int'(dp_i[15:10]) == tracked_id) begin
        tracked_started_seen = 1'b1;
      end else if (got == ITEM_END && tracked_started_seen) begin
        tracked_end_seen = 1'b1;
      end else if (got == ITEM_ABORT && !tracked_started_seen) begin
        seen_ahead++;
      end else if (got == ITEM_ABORT && tracked_end_seen) begin
        seen_behind++;
      end else if (got == ITEM_ABORT) begin
        fail($sformatf("abort marker inside packet %0d", tracked_id));
      end

      // Estimates for the newest packet
      if (est_done && write_open_model && !write_joined) begin
        write_estimated = 1'b1;
      end else if (est_done && write_joined && waiting_packet.valid) begin
        waiting_packet.estimated = 1'b1;
      end else if (est_done && write_joined && reading_packet.valid) begin
        reading_packet.estimated = 1'b1;
      end

      // The take and the sample offered in this cycle
      take = (dut.phase == 3'd5) && buffer.size() != 0;
      if (take) begin
        entry = buffer.pop_front();
      end
      if (offered_valid && (offered_start || input_open_model)) begin
        if (buffer.size() < 2) begin
          buffer.push_back('{sample: offered_sample, start: offered_start, last: 1'b0, overflow: 1'b0, lost: 1'b0});
          input_open_model = input_open_model | offered_start;
        end else begin
          buffer[1].last     = buffer[1].last | input_open_model;
          buffer[1].overflow = buffer[1].overflow | (input_open_model && !offered_start);
          buffer[1].lost     = buffer[1].lost | offered_start;
          input_open_model   = 1'b0;
        end
      end
      gap_close = 1'b0;
      if (input_open_model && !offered_valid && cycle - last_valid == 49) begin
        input_open_model = 1'b0;
        if (buffer.size() != 0) begin
          buffer[buffer.size() - 1].last = 1'b1;
        end else begin
          gap_close = 1'b1;
        end
      end

      // Write side and the abort counts
      if (dut.phase == 3'd5) begin
        aborts = 0;
        drop   = 1'b0;
        refuse = 1'b0;
        join_check();
        if (write_open_model && (close_due || (take && entry.start))) begin
          aborts += close_write(1'b0);
        end
        close_due = 1'b0;
        if (take && entry.start) begin
          write_open_model = 1'b1;
          write_joined     = 1'b0;
          write_estimated  = 1'b0;
          write_id         = int'(entry.sample[31:26]);
          write_base       = write_pointer_model;
          written          = 0;
        end

        // A take of sample 329 while another packet waits is refused like a take into a full line
        if (take && write_open_model) begin
          if (model_full()) begin
            drop = 1'b1;
          end else if (waiting_packet.valid && !write_joined && written == LAST_ESTIMATE) begin
            drop   = 1'b1;
            refuse = 1'b1;
          end else begin
            if (entry.start) begin
              opened.push_back(write_id);
            end
            write_due        = 1'b1;
            write_due_sample = entry.sample;
            written++;
            write_pointer_model++;
          end
        end
        join_check();
        if (write_open_model && (drop || (take && entry.last))) begin
          aborts += close_write(drop || entry.overflow);
        end
        if (take && entry.lost) begin
          aborts++;
        end
        if (drop) begin
          start_buffered = 1'b0;
          foreach (buffer[k]) start_buffered |= buffer[k].start;
          if (!start_buffered) begin
            input_open_model = 1'b0;
          end
        end
        if (refuse) begin
          refused_id     = write_id;
          refused_behind = waiting_packet.id;
          refusals++;
          refusals_with_start += int'(start_buffered);
          refusals_with_sample += int'(buffer.size() != 0);
        end

        sum  = (waiting_packet.valid ? behind : ahead) + aborts;
        lost = (sum > ABORT_LIMIT) ? sum - ABORT_LIMIT : 0;
        sum  = sum - lost;
        for (int k = 0; k < aborts - lost; k++) begin
          expect_packet(-1, 0, 0, CODE_ABORTED);
        end
        if (waiting_packet.valid) begin
          behind = sum;
        end else begin
          ahead = sum;
        end
        if (tracked_joined) begin
          kept_behind += aborts - lost;
        end else begin
          kept_ahead += aborts - lost;
        end
        ahead_most  = (ahead > ahead_most) ? ahead : ahead_most;
        behind_most = (behind > behind_most) ? behind : behind_most;
        lost_next = lost;
        aborts_counted += aborts;
        aborts_lost_expected += lost;
        if (take) begin
          takes_by_aborts[aborts]++;
        end
        lost_by_count[lost]++;
      end

      // An idle gap found with an empty buffer closes the packet from the next phase 5
      close_due = close_due | gap_close;

      // The data path's decision
      if (dut.phase == 3'd2) begin
        item = ITEM_NONE;
        if (!reading_packet.valid && ahead == 0 && waiting_packet.valid) begin
          reading_packet       = waiting_packet;
          waiting_packet.valid = 1'b0;
          reads_done           = 0;
          ahead                = behind;
          behind               = 0;
        end
        if (reading_packet.valid) begin
          available = reading_packet.closed ? reading_packet.samples : written - 160;
          if (!reading_packet.estimated) begin
            item = ITEM_NONE;
          end else if (reads_done < available) begin
            if (!hold) begin
              item = ITEM_SAMPLE;
              reads_done++;
              reads_under_marker_hold += int'(marker_hold);
            end else begin
              reads_held++;
            end
          end else if (reading_packet.closed && !marker_hold) begin
            item = ITEM_END;
            reading_packet.valid = 1'b0;
          end else if (reading_packet.closed) begin
            end_held++;
          end
        end else if (ahead > 0 && !marker_hold) begin
          item = ITEM_ABORT;
          ahead--;
        end
        decided_cycle.push_back(cycle);
        decided_item.push_back(item);
      end
    end

    // The sample at the pins in this cycle is offered in the next
    offered_valid  = smp_valid;
    offered_start  = smp_start;
    offered_sample = {smp_i, smp_q};
    if (smp_valid) begin
      last_valid = cycle;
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

  // One-sample packets: one to three start samples a slot, in consecutive cycles, so that starts
  // are lost at the full input buffer and a take counts one, two or three aborts
  task automatic flood(input int slots, inout int id);
    int count;
    int offset;
    for (int k = 0; k < slots; k++) begin
      count  = $urandom_range(1, 3);
      offset = $urandom_range(0, 6 - count);
      idle(offset);
      for (int n = 0; n < count; n++) begin
        send(id, 0, 1'b1, 1);
        id = (id + 1) % 60;
      end
      idle(6 - offset - count);
    end
  endtask

  // Packet 61 joins and waits behind held abort markers, and packet 62 reaches its sample 329.
  // Without a start sample behind that sample, the rest of packet 62 comes and one-sample packets
  // follow. With one, packet 63 starts there and ends at its idle gap.
  task automatic refused_join(input bit start_behind);
    int id;
    model_reset();
    model_on = 1'b1;
    marker_hold_percent = 100;
    idle(2);
    id = 0;
    flood(10, id);

    // Empty the input buffer, which the packets at one sample a slot would never drain
    idle(12);
    wait_phase(3'd5);
    for (int n = 0; n < 336; n++) begin
      send(61, n, n == 0, (n == 0) ? 1 : 6);
    end
    wait_phase(3'd5);
    for (int n = 0; n < 330; n++) begin
      send(62, n, n == 0, (n == 0) ? 1 : 6);
    end
    if (start_behind) begin
      for (int n = 0; n < 6; n++) begin
        send(63, n, n == 0, (n == 0) ? 1 : 6);
      end
    end else begin
      send(62, 330, 1'b0, 1);
      for (int n = 331; n < 400; n++) begin
        send(62, n, 1'b0, (n == 331) ? 5 : 6);
      end
      flood(5, id);
    end
    idle(60);
    $display("tb_delay: packet 61 waits behind %0d abort markers with %0d behind it, %0d take of sample 329 refused, %0d with a sample and %0d with a start sample buffered",
             ahead, behind, refusals, refusals_with_sample, refusals_with_start);
    if (tracked_id != 61 || !waiting_packet.valid || ahead == 0 || refusals != 1 || refusals_with_sample != 1
        || refusals_with_start != int'(start_behind) || behind < 2) begin
      fail_case("case setup: sample 329 of packet 62 was not taken as planned while packet 61 waited");
    end

    // Release: the markers ahead, packet 61 and the markers behind it leave one a slot
    marker_hold_percent = 0;
    drain();
    model_on = 1'b0;
    $display("tb_delay: %0d abort markers ahead of packet 61 and %0d behind it, %0d write slots checked", seen_ahead,
             seen_behind, writes_checked);
    if (!tracked_end_seen) begin
      fail_case("packet 61 never ended on the data path");
    end
    if (seen_ahead != kept_ahead) begin
      fail_case($sformatf("%0d abort markers ahead of packet 61, expected %0d", seen_ahead, kept_ahead));
    end
    if (seen_behind != kept_behind) begin
      fail_case($sformatf("%0d abort markers behind packet 61, expected %0d", seen_behind, kept_behind));
    end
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

    $display("tb_delay: short packets queue behind a draining packet and keep their order, markers held at random");
    expect_packet(8, 440, 440, CODE_COMPLETE);
    expect_packet(9, 0, 0, CODE_ABORTED);
    expect_packet(10, 0, 0, CODE_ABORTED);
    expect_packet(11, 340, 340, CODE_COMPLETE);
    expect_packet(12, 0, 0, CODE_ABORTED);
    marker_hold_percent = 40;
    packet(8, 600, 1);
    hold_percent = 50;
    packet(9, 10, 1);
    packet(10, 50, 1);
    hold_percent = 0;
    packet(11, 500, 1);
    packet(12, 1, 1);
    idle(60);
    drain();
    marker_hold_percent = 0;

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

    $display("tb_delay: markers held for 2 x 900 slots of one-sample packets around a packet that joins, then released");
    begin
      int id;
      model_reset();
      model_on = 1'b1;
      marker_hold_percent = 100;
      idle(2);
      id = 0;
      flood(900, id);
      wait_phase(3'd5);
      for (int n = 0; n < 400; n++) begin
        send(60, n, n == 0, (n == 0) ? 1 : 6);
      end
      flood(900, id);
      idle(100);
      $display("tb_delay: %0d aborts counted, %0d lost, at most %0d ahead and %0d behind; takes with 1, 2, 3 aborts: %0d, %0d, %0d",
               aborts_counted, aborts_lost_expected, ahead_most, behind_most, takes_by_aborts[1], takes_by_aborts[2],
               takes_by_aborts[3]);
      if (ahead_most != ABORT_LIMIT || behind_most != ABORT_LIMIT || takes_by_aborts[2] == 0 || takes_by_aborts[3] == 0
          || lost_by_count[1] == 0 || lost_by_count[2] == 0 || lost_by_count[3] == 0 || tracked_id != 60) begin
        fail_case("case setup: the counts did not reach the limit with every kind of take");
      end

      // Release: the markers ahead leave one a slot, then the packet is read with both holds at
      // random, its end marker is held, and the markers behind it follow
      marker_hold_percent = 0;
      while (!reading_packet.valid) begin
        @(negedge clk);
      end
      hold_percent = 30;
      marker_hold_percent = 50;
      while (reads_done < tracked_samples - 2) begin
        @(negedge clk);
      end
      marker_hold_percent = 100;
      idle(120);
      hold_percent = 0;
      marker_hold_percent = 0;
      drain();
      model_on = 1'b0;
      $display("tb_delay: %0d abort markers ahead of packet 60 and %0d behind it, aborts_lost gave %0d", seen_ahead,
               seen_behind, aborts_lost_seen);
      $display("tb_delay: packet 60 read %0d samples with marker_hold set and held %0d by hold, its end marker held %0d slots",
               reads_under_marker_hold, reads_held, end_held);
      if (reads_under_marker_hold == 0 || reads_held == 0 || end_held == 0) begin
        fail_case("case setup: the holds did not meet the packet's reads and its end marker");
      end
      if (seen_ahead != kept_ahead) begin
        fail_case($sformatf("%0d abort markers ahead of packet 60, expected %0d", seen_ahead, kept_ahead));
      end
      if (seen_behind != kept_behind) begin
        fail_case($sformatf("%0d abort markers behind packet 60, expected %0d", seen_behind, kept_behind));
      end
      if (aborts_lost_seen != aborts_lost_expected) begin
        fail_case($sformatf("aborts_lost gave %0d in all, expected %0d", aborts_lost_seen, aborts_lost_expected));
      end
    end

    $display("tb_delay: markers held while packet 61 waits, and packet 62 reaches its sample 329, whose take is refused");
    refused_join(1'b0);

    $display("tb_delay: markers held again, with the start of packet 63 buffered behind sample 329 of packet 62");
    refused_join(1'b1);

    $display("tb_delay: busy checked with est_start %0d, est_valid %0d, lag16_valid %0d, lag64_valid %0d, dp_valid %0d, dp_end %0d cycles",
             strobe_cycles[0], strobe_cycles[1], strobe_cycles[2], strobe_cycles[3], strobe_cycles[4], strobe_cycles[5]);
    foreach (strobe_cycles[k]) begin
      if (strobe_cycles[k] == 0) begin
        fail_case($sformatf("busy never checked with %s", strobe_names[k]));
      end
    end
    $display("tb_delay: %0d data-path samples and %0d ends checked, %0d errors", checked_samples, checked_ends, errors);
    if (errors == 0 && opened.size() == 0) begin
      $display("PASS tb_delay");
    end else begin
      $display("FAIL tb_delay");
    end
    $finish;
  end

endmodule
