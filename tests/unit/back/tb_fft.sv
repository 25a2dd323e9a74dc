// FFT unit testbench

`timescale 1ns/1ps

module tb_fft;

  localparam int LATENCY = 45;
  localparam int MAX_WORDS = 65536;
  localparam int CROWD = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  logic gclk;
  logic test_enable = 1'b0;
  logic clock_enable;
  logic enable_latch;
  logic busy;

  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [15:0] in_i = 16'd0;
  logic [15:0] in_q = 16'd0;
  logic [15:0] in_index = 16'd0;
  logic        in_end = 1'b0;
  logic [2:0]  in_end_code = 3'd0;
  logic        hold;
  logic        marker_hold;

  logic        bank0_a_req;
  logic [7:0]  bank0_a_addr;
  logic [31:0] bank0_a_rdata;
  logic        bank0_b_req;
  logic [7:0]  bank0_b_addr;
  logic [31:0] bank0_b_wdata;
  logic        bank1_a_req;
  logic [7:0]  bank1_a_addr;
  logic [31:0] bank1_a_rdata;
  logic        bank1_b_req;
  logic [7:0]  bank1_b_addr;
  logic [31:0] bank1_b_wdata;

  logic        packet_start;
  logic        set_valid;
  logic [2:0]  set_id;
  logic [2:0]  set_tag;
  logic        set_end;
  logic        set_started;
  logic        set_take = 1'b0;
  logic        release_valid = 1'b0;
  logic [2:0]  release_set = 3'd0;
  logic        transform_req = 1'b0;
  logic [2:0]  transform_set = 3'd0;
  logic        transform_inverse = 1'b0;
  logic        transform_done;
  logic        access_req = 1'b0;
  logic        access_write = 1'b0;
  logic [2:0]  access_set = 3'd0;
  logic [5:0]  access_point = 6'd0;
  logic [31:0] access_wdata = 32'd0;
  logic        access_rvalid;
  logic [31:0] access_rdata;

  rxfe_fft dut (.*);

  // Clock and its gate
  always #5 clk = ~clk;

  always_latch begin
    if (!clk) begin
      enable_latch = clock_enable;
    end
  end

  assign gclk = clk & enable_latch;

  // Two-port banks, read data two cycles after the request
  logic [31:0] bank0 [256];
  logic [31:0] bank1 [256];
  logic [31:0] bank0_out;
  logic [31:0] bank1_out;

  always @(posedge clk) begin
    if (bank0_a_req) begin
      bank0_out <= bank0[bank0_a_addr];
    end
    if (bank1_a_req) begin
      bank1_out <= bank1[bank1_a_addr];
    end
    bank0_a_rdata <= bank0_out;
    bank1_a_rdata <= bank1_out;
    if (bank0_b_req) begin
      bank0[bank0_b_addr] <= bank0_b_wdata;
    end
    if (bank1_b_req) begin
      bank1[bank1_b_addr] <= bank1_b_wdata;
    end
  end

  // Vectors
  logic [31:0] samples [MAX_WORDS];
  logic [19:0] packets [64];
  logic [31:0] window_bins [MAX_WORDS];
  logic [7:0]  entries [256];
  logic [31:0] jobs [MAX_WORDS];
  int packet_count;
  int entry_count;
  int job_count;
  int errors = 0;
  string mode;
  int unsigned seed;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [5:0] bitrev(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // Samples in flight through the filter and derotator
  typedef struct {
    longint      due;
    logic        sample;
    logic        first;
    logic [31:0] data;
    logic [15:0] index;
    logic        last_end;
    logic [2:0]  code;
  } flight_t;

  flight_t flight[$];

  // The bench drives and samples on the falling edge, away from the gated flops.
  always @(negedge clk) begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_end = 1'b0;
    if (flight.size() != 0 && flight[0].due <= cycle) begin
      in_valid = flight[0].sample;
      in_first = flight[0].first;
      in_i = flight[0].data[31:16];
      in_q = flight[0].data[15:0];
      in_index = flight[0].index;
      in_end = flight[0].last_end;
      in_end_code = flight[0].code;
      void'(flight.pop_front());
    end
  end

  // Read the delay line one sample per slot unless held, and send an end marker only without the
  // marker hold
  int hold_slots = 0;
  int marker_slots = 0;

  initial begin : stream
    int pointer;
    int length;
    int code;
    flight_t item;
    pointer = 0;
    wait (rst_n);
    repeat (10) @(posedge clk);
    // In the crowded run abort markers come first, one a slot, with the data path's 31 cycles
    if (mode == "crowded") begin
      for (int k = 0; k < CROWD; k++) begin
        repeat (6) @(negedge clk);
        while (marker_hold) begin
          marker_slots++;
          repeat (6) @(negedge clk);
        end
        item.due = cycle + 31;
        item.sample = 1'b0;
        item.first = 1'b0;
        item.last_end = 1'b1;
        item.code = 3'd3;
        flight.push_back(item);
      end
    end
    for (int p = 0; p < packet_count; p++) begin
      length = int'(packets[p][19:4]);
      code = int'(packets[p][2:0]);
      for (int d = 0; d < length; d++) begin
        repeat (6) @(negedge clk);
        while (hold) begin
          hold_slots++;
          repeat (6) @(negedge clk);
        end
        item.due = cycle + LATENCY;
        item.sample = 1'b1;
        item.first = d == 0;
        item.data = samples[pointer];
        item.index = 16'(d);
        item.last_end = 1'b0;
        item.code = 3'(code);
        pointer++;
        if (d == length - 1 && mode == "joined") begin
          item.last_end = 1'b1;
        end
        flight.push_back(item);
      end
      if (length == 0 || mode != "joined") begin
        repeat (6) @(negedge clk);
        while (marker_hold) begin
          marker_slots++;
          repeat (6) @(negedge clk);
        end
        item.due = cycle + LATENCY;
        item.sample = 1'b0;
        item.first = 1'b0;
        item.last_end = 1'b1;
        item.code = 3'(code);
        flight.push_back(item);
      end
      repeat ($urandom_range(0, 3) * 6) @(negedge clk);
    end
  end

  // Equalizer stand-in
  logic [31:0] read_data[$];

  always @(negedge clk) begin
    if (access_rvalid) begin
      read_data.push_back(access_rdata);
    end
  end

  // Present a request for one cycle; the engine takes every one
  task automatic access(input logic write, input logic [2:0] set, input logic [5:0] point, input logic [31:0] data);
    @(negedge clk);
    access_req = 1'b1;
    access_write = write;
    access_set = set;
    access_point = point;
    access_wdata = data;
    @(posedge clk);
  endtask

  task automatic idle();
    @(negedge clk);
    access_req = 1'b0;
  endtask

  task automatic pause();
    int gap;
    gap = 0;
    if (mode == "slow" || mode == "mixed") begin
      gap = $urandom_range(0, 3);
    end
    if (mode != "heavy" && $urandom_range(0, 3) == 0) begin
      gap = gap + 1;
    end
    repeat (gap) idle();
  endtask

  task automatic read_set(input logic [2:0] set, input int base, input string what, input int number);
    int order[64];
    logic [31:0] got;
    for (int k = 0; k < 64; k++) begin
      order[k] = k;
    end
    order.shuffle();
    for (int k = 0; k < 64; k++) begin
      access(1'b0, set, 6'(order[k]), 32'd0);
      pause();
    end
    idle();
    wait (read_data.size() == 64);
    for (int k = 0; k < 64; k++) begin
      got = read_data.pop_front();
      if (got !== window_bins[base + order[k]] && what == "window") begin
        errors++;
        if (errors < 20) begin
          $display("ERROR window %0d point %0d: got %08x expected %08x", number, order[k], got, window_bins[base + order[k]]);
        end
      end
      if (got !== jobs[base + order[k]] && what == "job") begin
        errors++;
        if (errors < 20) begin
          $display("ERROR job %0d point %0d: got %08x expected %08x", number, order[k], got, jobs[base + order[k]]);
        end
      end
    end
  endtask

  task automatic run_job(input logic [2:0] set, input int number);
    int base;
    base = number * 129;
    for (int j = 0; j < 64; j++) begin
      access(1'b1, set, bitrev(6'(j)), jobs[base + 1 + j]);
      idle();
      pause();
    end
    idle();
    transform_req = 1'b1;
    transform_set = set;
    transform_inverse = jobs[base][0];
    @(negedge clk);
    transform_req = 1'b0;
    while (!transform_done) begin
      @(negedge clk);
    end
    read_set(set, base + 65, "job", number);
  endtask

  int windows_checked = 0;
  int jobs_run = 0;
  int markers_checked = 0;
  bit stub_done = 0;

  initial begin : stub
    logic [7:0] expected;
    logic [2:0] id;
    int delay;
    wait (rst_n);
    if (mode == "crowded") begin
      repeat (1500) @(negedge clk);
      for (int k = 0; k < CROWD; k++) begin
        while (!set_valid) begin
          @(negedge clk);
        end
        repeat ($urandom_range(0, 40)) @(negedge clk);
        if (set_end !== 1'b1 || set_started !== 1'b0 || set_id !== 3'd3) begin
          errors++;
          $display("ERROR abort marker %0d: got end %0d started %0d id %0d", k, set_end, set_started, set_id);
        end
        set_take = 1'b1;
        @(negedge clk);
        set_take = 1'b0;
        markers_checked++;
      end
    end
    for (int e = 0; e < entry_count; e++) begin
      @(negedge clk);
      while (!set_valid) begin
        @(negedge clk);
      end
      delay = 0;
      if (mode == "slow") begin
        delay = $urandom_range(0, 1500);
      end else if (mode == "mixed" || mode == "crowded") begin
        delay = $urandom_range(0, 300);
      end
      repeat (delay) @(negedge clk);
      expected = entries[e];
      id = set_id;
      if (set_end !== expected[7] || set_started !== expected[6] || (set_end && set_id !== expected[5:3]) || (!set_end && set_tag !== expected[2:0])) begin
        errors++;
        $display("ERROR entry %0d: got end %0d started %0d id %0d tag %0d, expected %02x", e, set_end, set_started, set_id, set_tag, expected);
      end
      set_take = 1'b1;
      @(negedge clk);
      set_take = 1'b0;
      if (expected[7]) begin
        markers_checked++;
        continue;
      end
      read_set(id, windows_checked * 64, "window", windows_checked);
      windows_checked++;
      // An inverse request is always followed by a forward one, as the engine expects
      if (jobs_run + 1 < job_count && (mode == "heavy" || $urandom_range(0, 1) == 0)) begin
        run_job(id, jobs_run);
        run_job(id, jobs_run + 1);
        jobs_run += 2;
      end
      release_valid = 1'b1;
      release_set = id;
      @(negedge clk);
      release_valid = 1'b0;
    end
    stub_done = 1;
  end

  // A requested transform may wait only for a write to its own set. Each cycle of waiting must be
  // followed within 8 cycles by a write to that set at a bank port, which is how long an input
  // write that yields to an equalizer write takes to land. Writes count only before the set's own
  // transform starts, since its butterflies also write the set.
  longint wait_cycles[$];
  logic [2:0] wait_sets[$];
  int request_waits = 0;

  always @(negedge clk) begin
    if (bank0_b_req || bank1_b_req) begin
      for (int k = wait_cycles.size() - 1; k >= 0; k--) begin
        if (wait_sets[k] == bank0_b_addr[7:5] && !(dut.active && dut.active_set == wait_sets[k])) begin
          wait_cycles.delete(k);
          wait_sets.delete(k);
        end
      end
    end
    while (wait_cycles.size() != 0 && cycle - wait_cycles[0] > 8) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR transform request held in cycle %0d with no write to set %0d in flight", wait_cycles[0], wait_sets[0]);
      end
      void'(wait_cycles.pop_front());
      void'(wait_sets.pop_front());
    end
    if (rst_n && dut.request_pending && !dut.active && !dut.start_request) begin
      wait_cycles.push_back(cycle);
      wait_sets.push_back(dut.request_set);
      request_waits++;
    end
  end

  // Transform times
  longint start_cycle;
  int stolen;
  int transform_min [2] = '{100000, 100000};
  int transform_max [2] = '{0, 0};
  longint transform_sum [2] = '{0, 0};
  int transform_count [2] = '{0, 0};
  int alone_min = 100000;
  int alone_max = 0;
  logic active_last = 1'b0;

  always @(negedge clk) begin
    active_last <= dut.active;
    if (dut.active && !active_last) begin
      start_cycle <= cycle;
      stolen <= 0;
    end else if (dut.active && dut.steal && dut.drain == 3'd0 && !dut.finishing) begin
      stolen <= stolen + 1;
    end
    if (!dut.active && active_last) begin
      automatic int kind = dut.active_from_request ? 1 : 0;
      automatic int time_taken = int'(cycle - start_cycle);
      transform_count[kind] <= transform_count[kind] + 1;
      transform_sum[kind] <= transform_sum[kind] + longint'(time_taken);
      if (time_taken < transform_min[kind]) transform_min[kind] <= time_taken;
      if (time_taken > transform_max[kind]) transform_max[kind] <= time_taken;
      if (stolen == 0) begin
        if (time_taken < alone_min) alone_min <= time_taken;
        if (time_taken > alone_max) alone_max <= time_taken;
      end
    end
  end

  // Queue entries by the interface rules: a window is pushed in the cycle after its last sample, or
  // a cycle later when the equalizer writes to the banks then, and an end marker in the cycle after
  // it, behind a window pushed in the same cycle. marker_hold must be 1 exactly while 11 or more
  // entries pushed before the cycle were not taken before it.
  int  queue_entries = 0;
  int  queue_most = 0;
  bit  window_due = 0;
  bit  end_due = 0;
  int  marker_hold_cycles = 0;
  int  marker_hold_checked = 0;
  int  marker_hold_errors = 0;

  function automatic bit window_last(input logic [15:0] d);
    return d == 16'd91 || d == 16'd155 || (d >= 16'd235 && (d - 16'd235) % 16'd80 == 16'd0);
  endfunction

  always @(posedge clk) begin
    bit push;
    if (rst_n) begin
      marker_hold_checked <= marker_hold_checked + 1;
      if (marker_hold) begin
        marker_hold_cycles <= marker_hold_cycles + 1;
      end
      if (marker_hold !== (queue_entries >= 11)) begin
        errors++;
        marker_hold_errors++;
        if (marker_hold_errors < 6) begin
          $display("ERROR marker_hold %0d in cycle %0d with %0d queue entries", marker_hold, cycle, queue_entries);
        end
      end

      push = 1'b0;
      if (window_due && !(access_req && access_write)) begin
        push = 1'b1;
        window_due = 1'b0;
      end else if (end_due) begin
        push = 1'b1;
        end_due = 1'b0;
      end
      if (in_valid && window_last(in_index)) begin
        window_due = 1'b1;
      end
      if (in_end) begin
        end_due = 1'b1;
      end
      queue_entries = queue_entries + int'(push) - int'(set_take);
      if (queue_entries > queue_most) begin
        queue_most = queue_entries;
      end
    end
  end

  int hold_cycles = 0;
  int max_used = 0;

  always @(negedge clk) begin
    if (hold) begin
      hold_cycles <= hold_cycles + 1;
    end
    if (8 - $countones(dut.free_mask) > max_used) begin
      max_used <= 8 - $countones(dut.free_mask);
    end
  end

  initial begin
    string directory;
    int count_file;
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "fast";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    void'($urandom(seed));
    $readmemh({directory, "/fft_samples.hex"}, samples);
    $readmemh({directory, "/fft_packets.hex"}, packets);
    $readmemh({directory, "/fft_bins.hex"}, window_bins);
    $readmemh({directory, "/fft_entries.hex"}, entries);
    $readmemh({directory, "/fft_jobs.hex"}, jobs);
    count_file = $fopen({directory, "/fft_counts.txt"}, "r");
    if (count_file == 0) begin
      $fatal(1, "no vector counts in %s", directory);
    end
    begin
      int windows;
      void'($fscanf(count_file, "packets %d entries %d windows %d jobs %d", packet_count, entry_count, windows, job_count));
    end
    $fclose(count_file);
    $display("tb_fft: mode %s seed %0d, %0d packets, %0d queue entries, %0d jobs", mode, seed, packet_count, entry_count, job_count);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Finish
  initial begin
    wait (stub_done);
    repeat (50) @(posedge clk);
    if (busy) begin
      errors++;
      $display("ERROR unit still busy after the last entry");
    end
    if (windows_checked * 64 == 0) begin
      errors++;
      $display("ERROR nothing checked");
    end
    $display("tb_fft: %0d windows, %0d transforms for the equalizer, %0d end markers checked", windows_checked, jobs_run, markers_checked);
    $display("tb_fft: window transform cycles min %0d mean %0d max %0d", transform_min[0], transform_count[0] != 0 ? int'(transform_sum[0] / transform_count[0]) : 0, transform_max[0]);
    $display("tb_fft: requested transform cycles min %0d mean %0d max %0d", transform_min[1], transform_count[1] != 0 ? int'(transform_sum[1] / transform_count[1]) : 0, transform_max[1]);
    $display("tb_fft: transform alone %0d..%0d cycles, hold high %0d cycles (%0d slots), at most %0d sets in use", alone_min, alone_max, hold_cycles, hold_slots, max_used);
    $display("tb_fft: %0d cycles of held requests checked against the writes to their sets", request_waits);
    $display("tb_fft: marker_hold checked in %0d cycles, 1 in %0d, at most %0d queue entries, %0d end marker slots held",
             marker_hold_checked, marker_hold_cycles, queue_most, marker_slots);
    if (errors == 0) begin
      $display("tb_fft: PASS");
    end else begin
      $display("tb_fft: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("tb_fft: FAIL (timeout)");
    $finish;
  end

endmodule
