// Back-end testbench: FFT, equalizer and reorder against the model

`timescale 1ns/1ps

module tb_back;

  localparam int LATENCY = 45;
  localparam int STALL_LIMIT = 1920;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic restart = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Derotator stream
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [15:0] in_i = 16'd0;
  logic [15:0] in_q = 16'd0;
  logic [15:0] in_index = 16'd0;
  logic        in_end = 1'b0;
  logic [2:0]  in_end_code = 3'd0;
  logic        hold;
  logic [1:0]  format = 2'd0;

  // Clock gates
  logic fft_enable;
  logic fft_latch;
  logic fft_gclk;
  logic eq_enable;
  logic eq_latch;
  logic eq_gclk;

  always_latch begin
    if (!clk) begin
      fft_latch = fft_enable;
      eq_latch = eq_enable;
    end
  end

  assign fft_gclk = clk & fft_latch;
  assign eq_gclk = clk & eq_latch;

  // Between the units
  logic        fft_busy;
  logic        eq_busy;
  logic        reorder_busy;
  logic        packet_start;
  logic        set_valid;
  logic [2:0]  set_id;
  logic [2:0]  set_tag;
  logic        set_end;
  logic        set_started;
  logic        set_take;
  logic        release_valid;
  logic [2:0]  release_set;
  logic        transform_req;
  logic [2:0]  transform_set;
  logic        transform_inverse;
  logic        transform_done;
  logic        access_req;
  logic        access_write;
  logic [2:0]  access_set;
  logic [5:0]  access_point;
  logic [31:0] access_wdata;
  logic        access_rvalid;
  logic [31:0] access_rdata;
  logic        symbol_begin;
  logic        tone_write;
  logic [5:0]  tone_write_index;
  logic [31:0] tone_write_data;
  logic        symbol_end;
  logic        symbol_wide;
  logic        packet_end;
  logic [2:0]  packet_code;
  logic        packet_ht;
  logic        slot_available;
  logic        marker_space;
  logic        estimates_valid;
  logic [2:0]  exponent;
  logic        bist_invalidate = 1'b0;

  // Memories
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
  logic        chan_req;
  logic        chan_we;
  logic [7:0]  chan_addr;
  logic [31:0] chan_wdata;
  logic [31:0] chan_rdata;
  logic        order_req;
  logic        order_we;
  logic [7:0]  order_addr;
  logic [31:0] order_wdata;
  logic [31:0] order_rdata;

  // Readback and tone port
  logic        rb_req = 1'b0;
  logic [7:0]  rb_addr = 8'd0;
  logic        rb_valid;
  logic [31:0] rb_rdata;
  logic        tone_valid;
  logic        tone_ready = 1'b0;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic [5:0]  tone_index;
  logic        tone_last;
  logic        report_valid;
  logic [2:0]  report_code;
  logic        report_ht;
  logic [15:0] report_symbols;

  rxfe_fft u_fft (
    .clk (clk), .gclk (fft_gclk), .test_enable (1'b0), .rst_n (rst_n), .restart (restart),
    .clock_enable (fft_enable), .busy (fft_busy),
    .in_valid (in_valid), .in_first (in_first), .in_i (in_i), .in_q (in_q), .in_index (in_index),
    .in_end (in_end), .in_end_code (in_end_code), .hold (hold),
    .bank0_a_req (bank0_a_req), .bank0_a_addr (bank0_a_addr), .bank0_a_rdata (bank0_a_rdata),
    .bank0_b_req (bank0_b_req), .bank0_b_addr (bank0_b_addr), .bank0_b_wdata (bank0_b_wdata),
    .bank1_a_req (bank1_a_req), .bank1_a_addr (bank1_a_addr), .bank1_a_rdata (bank1_a_rdata),
    .bank1_b_req (bank1_b_req), .bank1_b_addr (bank1_b_addr), .bank1_b_wdata (bank1_b_wdata),
    .packet_start (packet_start), .set_valid (set_valid), .set_id (set_id), .set_tag (set_tag),
    .set_end (set_end), .set_started (set_started), .set_take (set_take),
    .release_valid (release_valid), .release_set (release_set),
    .transform_req (transform_req), .transform_set (transform_set), .transform_inverse (transform_inverse),
    .transform_done (transform_done),
    .access_req (access_req), .access_write (access_write), .access_set (access_set),
    .access_point (access_point), .access_wdata (access_wdata),
    .access_rvalid (access_rvalid), .access_rdata (access_rdata)
  );

  rxfe_equalizer u_eq (
    .clk (clk), .gclk (eq_gclk), .rst_n (rst_n), .test_enable (1'b0), .restart (restart),
    .clock_enable (eq_enable), .busy (eq_busy),
    .packet_start (packet_start), .set_valid (set_valid), .set_id (set_id), .set_tag (set_tag),
    .set_end (set_end), .set_started (set_started), .set_take (set_take),
    .release_valid (release_valid), .release_set (release_set),
    .transform_req (transform_req), .transform_set (transform_set), .transform_inverse (transform_inverse),
    .transform_done (transform_done),
    .access_req (access_req), .access_write (access_write), .access_set (access_set),
    .access_point (access_point), .access_wdata (access_wdata),
    .access_rvalid (access_rvalid), .access_rdata (access_rdata),
    .format (format), .bist_invalidate (bist_invalidate),
    .estimates_valid (estimates_valid), .exponent (exponent),
    .ram_req (chan_req), .ram_we (chan_we), .ram_addr (chan_addr), .ram_wdata (chan_wdata), .ram_rdata (chan_rdata),
    .rb_req (rb_req), .rb_addr (rb_addr), .rb_valid (rb_valid), .rb_rdata (rb_rdata),
    .symbol_begin (symbol_begin), .tone_write (tone_write), .tone_write_index (tone_write_index),
    .tone_write_data (tone_write_data), .symbol_end (symbol_end), .symbol_wide (symbol_wide),
    .packet_end (packet_end), .packet_code (packet_code), .packet_ht (packet_ht),
    .slot_available (slot_available), .marker_space (marker_space)
  );

  rxfe_reorder u_reorder (
    .clk (clk), .test_enable (1'b0), .rst_n (rst_n), .restart (restart), .busy (reorder_busy),
    .symbol_begin (symbol_begin), .tone_write (tone_write), .tone_write_index (tone_write_index),
    .tone_write_data (tone_write_data), .symbol_end (symbol_end), .symbol_wide (symbol_wide),
    .packet_end (packet_end), .packet_code (packet_code), .packet_ht (packet_ht),
    .slot_available (slot_available), .marker_space (marker_space),
    .ram_req (order_req), .ram_we (order_we), .ram_addr (order_addr), .ram_wdata (order_wdata), .ram_rdata (order_rdata),
    .tone_valid (tone_valid), .tone_ready (tone_ready), .tone_i (tone_i), .tone_q (tone_q),
    .tone_index (tone_index), .tone_last (tone_last),
    .report_valid (report_valid), .report_code (report_code), .report_ht (report_ht), .report_symbols (report_symbols)
  );

  // Twin of the reorder unit with every bank gate held open
  logic        twin_busy;
  logic        twin_slot_available;
  logic        twin_marker_space;
  logic        twin_order_req;
  logic        twin_order_we;
  logic [7:0]  twin_order_addr;
  logic [31:0] twin_order_wdata;
  logic        twin_tone_valid;
  logic [15:0] twin_tone_i;
  logic [15:0] twin_tone_q;
  logic [5:0]  twin_tone_index;
  logic        twin_tone_last;
  logic        twin_report_valid;
  logic [2:0]  twin_report_code;
  logic        twin_report_ht;
  logic [15:0] twin_report_symbols;

  rxfe_reorder u_reorder_twin (
    .clk (clk), .test_enable (1'b1), .rst_n (rst_n), .restart (restart), .busy (twin_busy),
    .symbol_begin (symbol_begin), .tone_write (tone_write), .tone_write_index (tone_write_index),
    .tone_write_data (tone_write_data), .symbol_end (symbol_end), .symbol_wide (symbol_wide),
    .packet_end (packet_end), .packet_code (packet_code), .packet_ht (packet_ht),
    .slot_available (twin_slot_available), .marker_space (twin_marker_space),
    .ram_req (twin_order_req), .ram_we (twin_order_we), .ram_addr (twin_order_addr), .ram_wdata (twin_order_wdata),
    .ram_rdata (order_rdata),
    .tone_valid (twin_tone_valid), .tone_ready (tone_ready), .tone_i (twin_tone_i), .tone_q (twin_tone_q),
    .tone_index (twin_tone_index), .tone_last (twin_tone_last),
    .report_valid (twin_report_valid), .report_code (twin_report_code), .report_ht (twin_report_ht),
    .report_symbols (twin_report_symbols)
  );

  // Compare the twin at every port, the macro's address only with a request and its write data
  // only with a write
  int twin_errors = 0;

  always @(negedge clk) begin
    if (rst_n && ({reorder_busy, slot_available, marker_space, order_req, order_we, tone_valid, tone_i, tone_q,
                   tone_index, tone_last, report_valid, report_code, report_ht, report_symbols}
                  !== {twin_busy, twin_slot_available, twin_marker_space, twin_order_req, twin_order_we,
                       twin_tone_valid, twin_tone_i, twin_tone_q, twin_tone_index, twin_tone_last,
                       twin_report_valid, twin_report_code, twin_report_ht, twin_report_symbols}
                  || (order_req && order_addr !== twin_order_addr)
                  || (order_req && order_we && order_wdata !== twin_order_wdata))) begin
      errors++;
      twin_errors++;
      if (twin_errors < 6) begin
        $display("ERROR cycle %0d: the reorder unit with its gates open differs at the ports", cycle);
      end
    end
  end

  // Memory models, read data two cycles after the request
  logic [31:0] bank0 [256];
  logic [31:0] bank1 [256];
  logic [31:0] chan [256];
  logic [31:0] order [256];
  logic [31:0] bank0_out;
  logic [31:0] bank1_out;
  logic [31:0] chan_out;
  logic [31:0] order_out;

  always @(posedge clk) begin
    if (bank0_a_req) bank0_out <= bank0[bank0_a_addr];
    if (bank1_a_req) bank1_out <= bank1[bank1_a_addr];
    bank0_a_rdata <= bank0_out;
    bank1_a_rdata <= bank1_out;
    if (bank0_b_req) bank0[bank0_b_addr] <= bank0_b_wdata;
    if (bank1_b_req) bank1[bank1_b_addr] <= bank1_b_wdata;
    if (chan_req && chan_we) chan[chan_addr] <= chan_wdata;
    if (chan_req && !chan_we) chan_out <= chan[chan_addr];
    chan_rdata <= chan_out;
    if (order_req && order_we) order[order_addr] <= order_wdata;
    if (order_req && !order_we) order_out <= order[order_addr];
    order_rdata <= order_out;
  end

  // Vectors
  logic [31:0] stream_words [65536];
  logic [31:0] packets [64];
  logic [63:0] tones [16384];
  logic [23:0] reports [64];
  logic [31:0] stores [8192];
  int packet_count;
  int tone_count;
  int estimate_count;
  string mode;
  int unsigned seed;
  int errors = 0;

  // Samples in flight through the filter and derotator
  typedef struct {
    longint      due;
    logic        sample;
    logic        first;
    logic [31:0] data;
    logic [15:0] index;
    logic        last_end;
    logic [2:0]  code;
    logic [1:0]  format;
  } flight_t;

  flight_t flight[$];
  int estimates_checked = 0;
  int estimate_packet [32];
  int restart_estimates = 0;
  longint first_sample_cycle [64];
  longint legacy_done_cycle [64];
  longint ht_done_cycle [64];
  int packet_sets_max [64];
  int hold_slots = 0;
  int restart_packet = -1;
  bit restarted = 0;
  bit stream_done = 0;
  longint last_sample_cycle [64];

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
      if (flight[0].first) begin
        format = flight[0].format;
      end
      void'(flight.pop_front());
    end
  end

  initial begin : stream
    int pointer;
    int length;
    flight_t item;
    pointer = 0;
    wait (rst_n);
    repeat (10) @(negedge clk);
    for (int p = 0; p < packet_count; p++) begin
      length = int'(packets[p][31:8]);
      for (int d = 0; d < length; d++) begin
        repeat (6) @(negedge clk);
        while (hold) begin
          hold_slots++;
          repeat (6) @(negedge clk);
        end
        if (p == restart_packet && d == 700) begin
          // soft restart in the middle of this packet
          restart = 1'b1;
          flight.delete();
          repeat (8) begin
            @(negedge clk);
            if (tone_valid) begin
              errors++;
              $display("ERROR tone offered during the restart");
            end
          end
          restart = 1'b0;
          #1;
          if (fft_busy || eq_busy || reorder_busy || hold) begin
            errors++;
            $display("ERROR restart left work: fft %0d equalizer %0d reorder %0d hold %0d", fft_busy, eq_busy, reorder_busy, hold);
          end
          if (!estimates_valid) begin
            errors++;
            $display("ERROR restart cleared the estimates-valid flag");
          end
          restarted = 1;
          restart_estimates = estimates_checked;
          pointer += length - d;
          break;
        end
        item.due = cycle + LATENCY;
        item.sample = 1'b1;
        item.first = d == 0;
        item.data = stream_words[pointer];
        item.index = 16'(d);
        item.last_end = 1'b0;
        item.code = 3'd0;
        item.format = packets[p][5:4];
        pointer++;
        flight.push_back(item);
        last_sample_cycle[p] = cycle + LATENCY;
        if (d == 0) begin
          first_sample_cycle[p] = cycle + LATENCY;
        end
      end
      if (p != restart_packet) begin
        repeat (6) @(negedge clk);
        item.due = cycle + LATENCY;
        item.sample = 1'b0;
        item.first = 1'b0;
        item.last_end = 1'b1;
        item.code = packets[p][2:0];
        flight.push_back(item);
      end
      repeat ($urandom_range(0, 2) * 6) @(negedge clk);
    end
    stream_done = 1;
  end

  // Demapper: drive ready on the falling edge and check the transfer that follows
  int expected = 0;
  int stall_count [64];
  int delivered [64];
  int cut_symbol [64];
  int current_packet = 0;
  int reports_seen = 0;
  int tones_seen = 0;
  bit stalling = 0;
  int stall_left = 0;
  int stall_done [64];
  longint first_tone_cycle [64];
  longint last_tone_cycle [64];
  longint symbol_start_cycle;
  longint symbol_gap_sum = 0;
  int symbol_gap_count = 0;
  int data_symbol_tones_min = 1000;
  int symbol_tone_count = 0;
  logic [63:0] entry;

  function automatic bit stalls_allowed(int packet);
    return mode == "over" || stall_count[packet] < STALL_LIMIT;
  endfunction

  // Skip expected tones of symbols that the allowance cut
  task automatic skip_cut();
    while (restarted && expected < tone_count && int'(tones[expected][63:56]) == restart_packet) begin
      expected++;
    end
    while (expected < tone_count && cut_symbol[int'(tones[expected][63:56])] >= 0 &&
           int'(tones[expected][55:48]) > cut_symbol[int'(tones[expected][63:56])]) begin
      expected++;
    end
  endtask

  always @(negedge clk) begin
    logic ready;
    int packet;
    ready = 1'b1;
    skip_cut();
    packet = expected < tone_count ? int'(tones[expected][63:56]) : 0;
    if (tone_valid && expected < tone_count) begin
      // stall patterns
      if (mode == "random") begin
        ready = $urandom_range(0, 2) != 0 || !stalls_allowed(packet);
      end else if (mode == "burst" || mode == "split" || mode == "over") begin
        if (!stalling && stall_done[packet] < (mode == "split" ? 2 : 1) && int'(tones[expected][55:48]) == (stall_done[packet] == 0 ? 1 : 3) && tones[expected][37:32] == 6'd5) begin
          stalling = 1;
          stall_left = mode == "split" ? STALL_LIMIT / 2 : (mode == "over" ? STALL_LIMIT + 40 : STALL_LIMIT);
          stall_done[packet]++;
        end
        if (stalling) begin
          ready = 1'b0;
          stall_left--;
          if (stall_left == 0) begin
            stalling = 0;
          end
        end
      end
    end
    tone_ready = ready;

    if (tone_valid && !ready) begin
      stall_count[packet]++;
      if (stall_count[packet] > STALL_LIMIT && cut_symbol[packet] < 0) begin
        cut_symbol[packet] = int'(tones[expected][55:48]);
      end
    end

    if (tone_valid && ready) begin
      tones_seen++;
      if (expected >= tone_count) begin
        errors++;
        $display("ERROR extra tone index %0d", $signed(tone_index));
      end else begin
        entry = tones[expected];
        if (tone_i !== entry[31:16] || tone_q !== entry[15:0] || tone_index !== entry[37:32] || tone_last !== entry[40]) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR packet %0d symbol %0d tone %0d: got %04x %04x index %0d last %0d, expected %04x %04x index %0d last %0d",
                     entry[63:56], entry[55:48], expected, tone_i, tone_q, $signed(tone_index), tone_last,
                     entry[31:16], entry[15:0], $signed(entry[37:32]), entry[40]);
          end
        end
        if (symbol_tone_count == 0) begin
          if (first_tone_cycle[packet] == 0) begin
            first_tone_cycle[packet] = cycle;
          end else if (entry[55:48] >= 8'd2 && entry[63:56] == tones[expected - 1][63:56]) begin
            symbol_gap_sum += cycle - symbol_start_cycle;
            symbol_gap_count++;
          end
          symbol_start_cycle = cycle;
        end
        symbol_tone_count++;
        if (entry[40]) begin
          delivered[packet]++;
          last_tone_cycle[packet] = cycle;
          if (reports[packet][20] && entry[55:48] >= 8'd3 && symbol_tone_count < data_symbol_tones_min) begin
            data_symbol_tones_min = symbol_tone_count;
          end
          symbol_tone_count = 0;
        end
        expected++;
      end
    end
  end

  // Packet reports
  always @(negedge clk) begin
    if (report_valid) begin
      int p;
      logic [2:0] code;
      if (reports_seen == restart_packet) begin
        reports_seen++;
      end
      p = reports_seen;
      code = cut_symbol[p] >= 0 ? 3'd2 : reports[p][2:0];
      if (report_code !== code || report_ht !== reports[p][20] || int'(report_symbols) != delivered[p] ||
          (cut_symbol[p] < 0 && int'(report_symbols) != int'(reports[p][19:4]))) begin
        errors++;
        $display("ERROR report %0d: got code %0d ht %0d symbols %0d, expected code %0d ht %0d symbols %0d (delivered %0d)",
                 p, report_code, report_ht, report_symbols, code, reports[p][20], reports[p][19:4], delivered[p]);
      end
      reports_seen++;
    end
  end

  // Compare the store with the model after every estimate
  logic recip_last = 1'b0;
  longint estimate_start;
  int estimate_time_max = 0;
  int estimate_time_ht = 0;

  always @(negedge clk) begin
    if (u_eq.phase == u_eq.RAW && estimate_start == 0) begin
      estimate_start = cycle;
    end
    recip_last <= u_eq.phase == u_eq.RECIP;
    while (restarted && estimates_checked < estimate_count && estimate_packet[estimates_checked] == restart_packet &&
           estimates_checked >= restart_estimates) begin
      estimates_checked++;
    end
    if (recip_last && u_eq.phase != u_eq.RECIP && !restart) begin
      automatic int mismatches = 0;
      automatic int took = int'(cycle - estimate_start);
      if (took > estimate_time_max) estimate_time_max = took;
      if (u_eq.estimate_ht) begin
        ht_done_cycle[estimate_packet[estimates_checked]] = cycle;
      end else begin
        legacy_done_cycle[estimate_packet[estimates_checked]] = cycle;
      end
      if (u_eq.estimate_ht && took > estimate_time_ht) estimate_time_ht = took;
      estimate_start = 0;
      for (int a = 0; a < 256; a++) begin
        if (chan[a] !== stores[estimates_checked * 256 + a]) begin
          mismatches++;
          if (mismatches < 6) begin
            $display("ERROR estimate %0d word %0d: got %08x expected %08x", estimates_checked, a, chan[a], stores[estimates_checked * 256 + a]);
          end
        end
      end
      errors += mismatches;
      estimates_checked++;
    end
  end

  // Phase lengths of the first estimate
  int phase_cycles [16];
  longint phase_start = 0;
  int phase_last = 0;
  bit first_estimate_done = 1'b0;

  always @(negedge clk) begin
    if (!first_estimate_done && int'(u_eq.phase) != phase_last) begin
      if (phase_last != int'(u_eq.IDLE)) begin
        phase_cycles[phase_last] = int'(cycle - phase_start);
      end
      if (phase_last == int'(u_eq.RECIP)) begin
        first_estimate_done = 1'b1;
      end
      phase_start = cycle;
      phase_last = int'(u_eq.phase);
    end
  end

  // Transform times with the real traffic
  logic active_last = 1'b0;
  longint transform_start;
  int transform_min = 100000;
  int transform_max = 0;
  longint transform_sum = 0;
  int transform_count = 0;

  always @(negedge clk) begin
    active_last <= u_fft.active;
    if (u_fft.active && !active_last) begin
      transform_start = cycle;
    end
    if (!u_fft.active && active_last) begin
      automatic int took = int'(cycle - transform_start);
      transform_count++;
      transform_sum += took;
      if (took < transform_min) transform_min = took;
      if (took > transform_max) transform_max = took;
    end
  end

  // Figures
  int sets_max = 0;
  int slots_max = 0;

  always @(negedge clk) begin
    automatic int used = 8 - $countones(u_fft.free_mask);
    if (used > sets_max) sets_max = used;
    if (int'(u_eq.format_read) < 64 && used > packet_sets_max[int'(u_eq.format_read)]) packet_sets_max[int'(u_eq.format_read)] = used;
    if (int'(u_reorder.slots_used) > slots_max) slots_max = int'(u_reorder.slots_used);
  end

  initial begin
    string directory;
    int handle;
    if (!$value$plusargs("mode=%s", mode)) mode = "ready";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    void'($urandom(seed));
    $readmemh({directory, "/back_stream.hex"}, stream_words);
    $readmemh({directory, "/back_packets.hex"}, packets);
    $readmemh({directory, "/back_tones.hex"}, tones);
    $readmemh({directory, "/back_reports.hex"}, reports);
    $readmemh({directory, "/back_stores.hex"}, stores);
    handle = $fopen({directory, "/back_counts.txt"}, "r");
    if (handle == 0) $fatal(1, "no vector counts in %s", directory);
    void'($fscanf(handle, "packets %d tones %d estimates %d", packet_count, tone_count, estimate_count));
    $fclose(handle);
    for (int p = 0; p < 64; p++) begin
      cut_symbol[p] = -1;
      stall_count[p] = 0;
      delivered[p] = 0;
      stall_done[p] = 0;
      first_tone_cycle[p] = 0;
      legacy_done_cycle[p] = 0;
      ht_done_cycle[p] = 0;
      packet_sets_max[p] = 0;
    end
    if (mode == "restart") restart_packet = 1;
    begin
      automatic int e = 0;
      for (int p = 0; p < packet_count; p++) begin
        if (packets[p][31:8] != 0) begin
          estimate_packet[e++] = p;
          if (reports[p][20]) estimate_packet[e++] = p;
        end
      end
    end
    $display("tb_back: mode %s seed %0d, %0d packets, %0d tones, %0d estimates", mode, seed, packet_count, tone_count, estimate_count);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
  end

  // Finish and read the store back
  initial begin
    logic [31:0] word;
    wait (stream_done);
    wait (reports_seen >= packet_count);
    repeat (100) @(negedge clk);
    if (fft_busy || eq_busy || reorder_busy) begin
      errors++;
      $display("ERROR units busy at the end: fft %0d equalizer %0d reorder %0d", fft_busy, eq_busy, reorder_busy);
    end
    if (expected != tone_count) begin
      errors++;
      $display("ERROR %0d of %0d expected tones seen", expected, tone_count);
    end
    if (!estimates_valid) begin
      errors++;
      $display("ERROR estimates not valid at the end");
    end
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      rb_req = 1'b1;
      rb_addr = 8'(a);
      @(negedge clk);
      while (!rb_valid) @(negedge clk);
      word = rb_rdata;
      rb_req = 1'b0;
      if (word !== chan[a]) begin
        errors++;
        $display("ERROR readback %0d: %08x, store holds %08x", a, word, chan[a]);
      end
    end
    $display("tb_back: %0d tones, %0d reports, %0d estimates checked, readback of 256 words", tones_seen, reports_seen, estimates_checked);
    $display("tb_back: estimate time max %0d cycles (HT %0d), sets in use max %0d (the reserved next set included), reorder slots max %0d, hold %0d slots",
             estimate_time_max, estimate_time_ht, sets_max, slots_max, hold_slots);
    $display("tb_back: first estimate RAW %0d FILL %0d INVERSE %0d COPY %0d FIT %0d FORWARD %0d RECIP %0d cycles",
             phase_cycles[u_eq.RAW], phase_cycles[u_eq.FILL], phase_cycles[u_eq.INVERSE], phase_cycles[u_eq.COPY],
             phase_cycles[u_eq.FIT], phase_cycles[u_eq.FORWARD], phase_cycles[u_eq.RECIP]);
    $display("tb_back: transform cycles min %0d mean %0d max %0d over %0d transforms", transform_min,
             transform_count != 0 ? int'(transform_sum / transform_count) : 0, transform_max, transform_count);
    if (symbol_gap_count != 0) begin
      $display("FIGURE symbol_cycles %0d", int'(symbol_gap_sum / symbol_gap_count));
    end
    $display("FIGURE symbol_tones %0d", data_symbol_tones_min);
    for (int p = 0; p < packet_count; p++) begin
      if (last_tone_cycle[p] != 0) begin
        $display("tb_back: packet %0d (%0s): d=0 at the FFT, legacy estimate +%0d, HT estimate +%0d, first tone +%0d, last sample +%0d, last tone +%0d cycles (%0d after the last sample), sets %0d, stalls %0d",
                 p, reports[p][20] ? "HT" : "legacy", int'(legacy_done_cycle[p] - first_sample_cycle[p]),
                 ht_done_cycle[p] != 0 ? int'(ht_done_cycle[p] - first_sample_cycle[p]) : 0,
                 int'(first_tone_cycle[p] - first_sample_cycle[p]), int'(last_sample_cycle[p] - first_sample_cycle[p]),
                 int'(last_tone_cycle[p] - first_sample_cycle[p]), int'(last_tone_cycle[p] - last_sample_cycle[p]),
                 packet_sets_max[p], stall_count[p]);
      end
    end
    if (errors == 0) begin
      $display("tb_back: PASS");
    end else begin
      $display("tb_back: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("tb_back: FAIL (timeout)");
    $finish;
  end

endmodule
