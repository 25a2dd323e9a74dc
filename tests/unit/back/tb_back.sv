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
  logic        marker_hold;
  logic [1:0]  format = 2'd0;

  // Clock gates
  logic fft_enable;
  logic fft_latch;
  logic fft_gclk;
  logic eq_enable;
  logic eq_latch;
  logic eq_gclk;
  logic twin_eq_enable;
  logic twin_eq_latch;
  logic twin_eq_gclk;

  always_latch begin
    if (!clk) begin
      fft_latch = fft_enable;
      eq_latch = eq_enable;
      twin_eq_latch = twin_eq_enable;
    end
  end

  assign fft_gclk = clk & fft_latch;
  assign eq_gclk = clk & eq_latch;
  assign twin_eq_gclk = clk & twin_eq_latch;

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
  logic        marker_free;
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
    .in_end (in_end), .in_end_code (in_end_code), .hold (hold), .marker_hold (marker_hold),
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
    .slot_available (slot_available), .marker_space (marker_free)
  );

  rxfe_reorder u_reorder (
    .clk (clk), .test_enable (1'b0), .rst_n (rst_n), .restart (restart), .busy (reorder_busy),
    .symbol_begin (symbol_begin), .tone_write (tone_write), .tone_write_index (tone_write_index),
    .tone_write_data (tone_write_data), .symbol_end (symbol_end), .symbol_wide (symbol_wide),
    .packet_end (packet_end), .packet_code (packet_code), .packet_ht (packet_ht),
    .slot_available (slot_available), .marker_free (marker_free),
    .ram_req (order_req), .ram_we (order_we), .ram_addr (order_addr), .ram_wdata (order_wdata), .ram_rdata (order_rdata),
    .tone_valid (tone_valid), .tone_ready (tone_ready), .tone_i (tone_i), .tone_q (tone_q),
    .tone_index (tone_index), .tone_last (tone_last),
    .report_valid (report_valid), .report_code (report_code), .report_ht (report_ht), .report_symbols (report_symbols)
  );

  // Twin of the equalizer without readback, on a store of its own
  logic        twin_eq_busy;
  logic        twin_set_take;
  logic        twin_release_valid;
  logic [2:0]  twin_release_set;
  logic        twin_transform_req;
  logic [2:0]  twin_transform_set;
  logic        twin_transform_inverse;
  logic        twin_access_req;
  logic        twin_access_write;
  logic [2:0]  twin_access_set;
  logic [5:0]  twin_access_point;
  logic [31:0] twin_access_wdata;
  logic        twin_estimates_valid;
  logic [2:0]  twin_exponent;
  logic        twin_chan_req;
  logic        twin_chan_we;
  logic [7:0]  twin_chan_addr;
  logic [31:0] twin_chan_wdata;
  logic [31:0] twin_chan_rdata;
  logic        twin_rb_valid;
  logic [31:0] twin_rb_rdata;
  logic        twin_symbol_begin;
  logic        twin_tone_write;
  logic [5:0]  twin_tone_write_index;
  logic [31:0] twin_tone_write_data;
  logic        twin_symbol_end;
  logic        twin_symbol_wide;
  logic        twin_packet_end;
  logic [2:0]  twin_packet_code;
  logic        twin_packet_ht;

  rxfe_equalizer u_eq_twin (
    .clk (clk), .gclk (twin_eq_gclk), .rst_n (rst_n), .test_enable (1'b0), .restart (restart),
    .clock_enable (twin_eq_enable), .busy (twin_eq_busy),
    .packet_start (packet_start), .set_valid (set_valid), .set_id (set_id), .set_tag (set_tag),
    .set_end (set_end), .set_started (set_started), .set_take (twin_set_take),
    .release_valid (twin_release_valid), .release_set (twin_release_set),
    .transform_req (twin_transform_req), .transform_set (twin_transform_set),
    .transform_inverse (twin_transform_inverse), .transform_done (transform_done),
    .access_req (twin_access_req), .access_write (twin_access_write), .access_set (twin_access_set),
    .access_point (twin_access_point), .access_wdata (twin_access_wdata),
    .access_rvalid (access_rvalid), .access_rdata (access_rdata),
    .format (format), .bist_invalidate (bist_invalidate),
    .estimates_valid (twin_estimates_valid), .exponent (twin_exponent),
    .ram_req (twin_chan_req), .ram_we (twin_chan_we), .ram_addr (twin_chan_addr), .ram_wdata (twin_chan_wdata),
    .ram_rdata (twin_chan_rdata),
    .rb_req (1'b0), .rb_addr (8'd0), .rb_valid (twin_rb_valid), .rb_rdata (twin_rb_rdata),
    .symbol_begin (twin_symbol_begin), .tone_write (twin_tone_write), .tone_write_index (twin_tone_write_index),
    .tone_write_data (twin_tone_write_data), .symbol_end (twin_symbol_end), .symbol_wide (twin_symbol_wide),
    .packet_end (twin_packet_end), .packet_code (twin_packet_code), .packet_ht (twin_packet_ht),
    .slot_available (slot_available), .marker_space (marker_free)
  );

  // Compare the twin in every cycle. Its store port must match wherever it is used, and a cycle
  // that the twin leaves free may carry a readback, which only reads.
  int equalizer_errors = 0;

  always @(negedge clk) begin
    if (rst_n && ({eq_busy, eq_enable, set_take, release_valid, transform_req, access_req, estimates_valid, exponent,
                   symbol_begin, tone_write, symbol_end, packet_end}
                  !== {twin_eq_busy, twin_eq_enable, twin_set_take, twin_release_valid, twin_transform_req,
                       twin_access_req, twin_estimates_valid, twin_exponent, twin_symbol_begin, twin_tone_write,
                       twin_symbol_end, twin_packet_end}
                  || (release_valid && release_set !== twin_release_set)
                  || (transform_req && {transform_set, transform_inverse} !== {twin_transform_set, twin_transform_inverse})
                  || (access_req && {access_write, access_set, access_point} !== {twin_access_write, twin_access_set, twin_access_point})
                  || (access_req && access_write && access_wdata !== twin_access_wdata)
                  || (tone_write && {tone_write_index, tone_write_data} !== {twin_tone_write_index, twin_tone_write_data})
                  || (symbol_end && symbol_wide !== twin_symbol_wide)
                  || (packet_end && {packet_code, packet_ht} !== {twin_packet_code, twin_packet_ht})
                  || (twin_chan_req && {chan_req, chan_we, chan_addr} !== {1'b1, twin_chan_we, twin_chan_addr})
                  || (twin_chan_req && twin_chan_we && chan_wdata !== twin_chan_wdata)
                  || (chan_req && !twin_chan_req && chan_we))) begin
      errors++;
      equalizer_errors++;
      if (equalizer_errors < 6) begin
        $display("ERROR cycle %0d: the equalizer differs from its twin without readback (phase %0d, store port %0d %0d %02x, twin %0d %0d %02x)",
                 cycle, u_eq_twin.phase, chan_req, chan_we, chan_addr, twin_chan_req, twin_chan_we, twin_chan_addr);
      end
    end
  end

  // Twin of the reorder unit with every bank gate held open
  logic        twin_busy;
  logic        twin_slot_available;
  logic        twin_marker_free;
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
    .slot_available (twin_slot_available), .marker_free (twin_marker_free),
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
    if (rst_n && ({reorder_busy, slot_available, marker_free, order_req, order_we, tone_valid, tone_i, tone_q,
                   tone_index, tone_last, report_valid, report_code, report_ht, report_symbols}
                  !== {twin_busy, twin_slot_available, twin_marker_free, twin_order_req, twin_order_we,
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
  logic [31:0] twin_chan [256];
  logic [31:0] order [256];
  logic [31:0] bank0_out;
  logic [31:0] bank1_out;
  logic [31:0] chan_out;
  logic [31:0] twin_chan_out;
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
    if (twin_chan_req && twin_chan_we) twin_chan[twin_chan_addr] <= twin_chan_wdata;
    if (twin_chan_req && !twin_chan_we) twin_chan_out <= twin_chan[twin_chan_addr];
    twin_chan_rdata <= twin_chan_out;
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
  bit estimate_ht [32];
  longint first_sample_cycle [64];
  longint legacy_done_cycle [64];
  longint ht_done_cycle [64];
  int packet_sets_max [64];
  int hold_slots = 0;
  int marker_slots = 0;
  int restart_packet = -1;
  bit restart_cut [64];
  bit restart_due = 0;
  int restarts = 0;
  bit sweep_due = 0;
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
        slot_wait();
        while (hold && !restart_due) begin
          hold_slots++;
          slot_wait();
        end
        if ((p == restart_packet && d == 700) || restart_due) begin
          soft_restart(p);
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
      if (!restart_cut[p]) begin
        repeat (6) @(negedge clk);
        while (marker_hold && !restart_due) begin
          marker_slots++;
          slot_wait();
        end
        item.due = cycle + LATENCY;
        item.sample = 1'b0;
        item.first = 1'b0;
        item.last_end = 1'b1;
        item.code = packets[p][2:0];
        flight.push_back(item);
      end
      if (mode != "markers") begin
        repeat ($urandom_range(0, 2) * 6) @(negedge clk);
      end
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

  // In the marker run a packet followed by one with an estimate and no symbol keeps its last tone
  // on the port until that estimate ends, so that its end marker is popped while the markers
  // behind it are taken back to back. The release moves by a cycle from one such packet to the next.
  localparam int RECIP_CYCLES = 661;
  int release_offsets [3] = '{0, 1, 2};
  int release_offset [64];
  longint recip_start [64];

  always @(negedge clk) begin
    if (u_eq.phase == u_eq.RECIP && estimates_checked < estimate_count && recip_start[estimate_packet[estimates_checked]] == 0) begin
      recip_start[estimate_packet[estimates_checked]] = cycle;
    end
  end

  function automatic bit stalls_allowed(int packet);
    return mode == "over" || stall_count[packet] < STALL_LIMIT;
  endfunction

  // Skip expected tones of symbols that the allowance cut
  task automatic skip_cut();
    while (expected < tone_count && restart_cut[int'(tones[expected][63:56])]) begin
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
      end else if (mode == "markers") begin
        ready = release_offset[packet] < 0 || !tones[expected][40] || int'(tones[expected][55:48]) + 1 != int'(reports[packet][19:4]) ||
                (recip_start[packet + 1] != 0 && cycle >= recip_start[packet + 1] + RECIP_CYCLES + release_offset[packet]);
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
      while (reports_seen < packet_count && restart_cut[reports_seen]) begin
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

  // Follow the end markers through the reorder unit from its ports, by the interface chapter's
  // rules. A marker taken in t is at the unit in t + 1, held from t + 2 up to and including the
  // cycle of its pop, and report_valid shows the pop one cycle later.
  typedef struct {
    longint arrived;
    bit     behind_marker;
  } marker_t;

  marker_t markers_held [$];
  bit      marker_taken = 0;
  bit      after_marker = 0;
  bit      refusal_open = 0;
  longint  last_pop = -100;
  int      marker_errors = 0;
  int      markers_taken = 0;
  int      markers_held_max = 0;
  int      takes_in_a_row = 0;
  int      refused_at_three = 0;
  int      refused_with_pop = 0;
  int      pops_timed = 0;
  int      pop_gap_min = 0;

  function automatic void marker_error(string text);
    errors++;
    marker_errors++;
    if (marker_errors < 6) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n && restart) begin
      if (set_take) begin
        marker_error("entry taken in a restart cycle");
      end
      markers_held.delete();
      marker_taken = 0;
      after_marker = 0;
      refusal_open = 0;
    end else if (rst_n) begin
      automatic int held;
      automatic bit room;

      // take the pop of the cycle before
      if (refusal_open && report_valid) begin
        refused_with_pop++;
      end
      refusal_open = 0;
      if (report_valid) begin
        automatic longint pop = cycle - 1;
        if (markers_held.size() == 0) begin
          marker_error("report with no end marker held");
        end else begin
          automatic marker_t marker = markers_held.pop_front();
          automatic longint due = last_pop + 4 > marker.arrived + 1 ? last_pop + 4 : marker.arrived + 1;
          if (pop - last_pop < 4) begin
            marker_error($sformatf("end markers popped %0d cycles apart", pop - last_pop));
          end
          if (marker.behind_marker) begin
            pops_timed++;
            if (pop != due) begin
              marker_error($sformatf("end marker popped in cycle %0d, %0d cycles after the marker before it and %0d after reaching the unit, expected in %0d",
                                     pop, pop - last_pop, pop - marker.arrived, due));
            end
          end
        end
        if (last_pop >= 0 && (pop_gap_min == 0 || pop - last_pop < pop_gap_min)) pop_gap_min = int'(pop - last_pop);
        last_pop = pop;
      end

      held = markers_held.size();
      if (held > markers_held_max) markers_held_max = held;
      if (held > 4) begin
        marker_error($sformatf("%0d end markers held in the reorder unit, 4 at most", held));
      end
      if (packet_end !== marker_taken) begin
        marker_error(packet_end ? "end marker at the reorder unit without a take in the cycle before"
                                : "end marker taken in the cycle before did not reach the reorder unit");
      end

      // take an end marker only with fewer than 4 held or taken in the cycle before
      if (u_eq.phase == u_eq.IDLE && set_valid && set_end) begin
        room = held + int'(marker_taken) < 4;
        if (set_take && !room) begin
          marker_error($sformatf("end marker taken with %0d held and %0d taken in the cycle before", held, marker_taken));
        end else if (!set_take && room) begin
          marker_error($sformatf("end marker left at the equalizer with %0d held and %0d taken in the cycle before", held, marker_taken));
        end
        if (set_take && marker_taken) takes_in_a_row++;
        if (!room && held == 3 && marker_taken) begin
          refused_at_three++;
          refusal_open = 1;
        end
      end else if (set_take && set_end) begin
        marker_error("end marker taken while the equalizer is busy");
      end

      if (set_take && set_end) markers_taken++;
      if (packet_end) begin
        markers_held.push_back('{cycle, after_marker});
        after_marker = 1;
      end
      if (symbol_end) after_marker = 0;
      marker_taken = set_take && set_end;
    end
  end

  // Compare the store with the model after every estimate
  logic recip_last = 1'b0;
  logic [31:0] store_recip [256];
  longint estimate_start;
  int estimate_time_max = 0;
  int estimate_time_ht = 0;

  always @(negedge clk) begin
    if (u_eq.phase == u_eq.RAW && estimate_start == 0) begin
      estimate_start = cycle;
    end
    if (u_eq.phase == u_eq.RECIP && !recip_last) begin
      store_recip = chan;
    end
    recip_last <= u_eq.phase == u_eq.RECIP;
    while (estimates_checked < estimate_count && restart_cut[estimate_packet[estimates_checked]]) begin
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
      restart_cut[p] = 0;
      release_offset[p] = -1;
      recip_start[p] = 0;
      ht_done_cycle[p] = 0;
      packet_sets_max[p] = 0;
    end
    if (mode == "restart") restart_packet = 1;
    if (mode == "markers") begin
      automatic int held_back = 0;
      for (int p = 0; p + 1 < packet_count; p++) begin
        if (reports[p][19:4] != 0 && packets[p + 1][31:8] != 0 && reports[p + 1][19:4] == 0) begin
          release_offset[p] = release_offsets[held_back % 3];
          held_back++;
        end
      end
    end

    // fill the store with a pattern that no estimate writes, so that a stray write shows
    if (mode == "readback") begin
      for (int a = 0; a < 256; a++) begin
        chan[a] = {8'hc5, 8'(a), 16'h3a5c};
        twin_chan[a] = {8'hc5, 8'(a), 16'h3a5c};
      end
    end
    begin
      automatic int e = 0;
      for (int p = 0; p < packet_count; p++) begin
        if (packets[p][31:8] != 0) begin
          estimate_ht[e] = 0;
          estimate_packet[e++] = p;
          if (reports[p][20]) begin
            estimate_ht[e] = 1;
            estimate_packet[e++] = p;
          end
        end
      end
    end
    $display("tb_back: mode %s seed %0d, %0d packets, %0d tones, %0d estimates", mode, seed, packet_count, tone_count, estimate_count);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
  end

  // Follow every readback request through the store port. A request opens in the first cycle in
  // which rb_req is high and no answer is due, and its read is the store access that the twin
  // equalizer does not make. The twin carries the same RTL, so a read that it would also make
  // without a request shows only as an answer with no request open.
  localparam int READBACK_LIMIT = 1000;

  bit          readback_open = 0;
  bit          readback_served = 0;
  logic [7:0]  readback_address;
  longint      readback_opened;
  longint      readback_read_cycle;
  logic [31:0] readback_asked_word;
  logic [31:0] readback_read_word;
  int          readback_phase;
  int          readback_errors = 0;
  int          readbacks = 0;
  int          readbacks_after_restart = 0;
  int          requests_by_phase [9];
  int          reads_by_phase [9];
  int          wait_by_phase [9];
  int          written_before_read = 0;
  int          written_after_read = 0;
  int          held_off = 0;
  logic [7:0]  last_write = 8'd0;
  bit          cut_hold = 0;
  logic [31:0] store_cut [256];
  int          restart_next = 0;
  int          restart_target_packet [2] = '{0, 1};
  string       phase_names [9] = '{"IDLE", "RAW", "FILL", "INVERSE", "COPY", "FIT", "FORWARD", "RECIP", "EQUALIZE"};

  function automatic void readback_error(logic [7:0] address, string text);
    errors++;
    readback_errors++;
    if (readback_errors < 6) begin
      $display("ERROR readback of word %0d in cycle %0d: %s", address, cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int phase_now = int'(u_eq.phase);
      if (chan_req && chan_we) last_write = chan_addr;
      if (cut_hold && u_eq.phase == u_eq.RAW) cut_hold = 0;

      // take the answer
      if (rb_valid) begin
        if (!readback_open) begin
          readback_error(rb_addr, "answer with no request open");
        end else begin
          if (!readback_served) begin
            readback_error(readback_address, "answered without its read at the store port");
          end else begin
            if (cycle - readback_read_cycle != 3) begin
              readback_error(readback_address, $sformatf("answered %0d cycles after its read at the store port, expected 3",
                                                         cycle - readback_read_cycle));
            end
            if (rb_rdata !== readback_read_word) begin
              readback_error(readback_address, $sformatf("returned %08x, the store held %08x at its read in cycle %0d",
                                                         rb_rdata, readback_read_word, readback_read_cycle));
            end
            if (chan[readback_address] !== readback_read_word) written_after_read++;
          end
          if (cut_hold) begin
            readbacks_after_restart++;
            if (rb_rdata !== store_cut[readback_address]) begin
              readback_error(readback_address, $sformatf("returned %08x, changed since the restart left %08x",
                                                         rb_rdata, store_cut[readback_address]));
            end
          end
          readbacks++;
          readback_open = 0;
        end
      end

      // match the read in a cycle that the equalizer leaves free
      if (chan_req && !twin_chan_req) begin
        if (!readback_open) begin
          readback_error(chan_addr, "read at the store port with no request open");
        end else if (readback_served) begin
          readback_error(readback_address, "a second read at the store port for one request");
        end else if (chan_addr !== readback_address) begin
          readback_error(readback_address, $sformatf("word %0d read at the store port instead", chan_addr));
        end else begin
          readback_served = 1;
          readback_read_cycle = cycle;
          readback_read_word = chan[chan_addr];
          if (readback_read_word !== readback_asked_word) written_before_read++;
          if (cycle - readback_opened > 1) held_off++;
          if (int'(cycle - readback_opened) > wait_by_phase[readback_phase]) begin
            wait_by_phase[readback_phase] = int'(cycle - readback_opened);
          end
          reads_by_phase[phase_now]++;
        end
      end

      // open the next request
      if (!readback_open && rb_req && !rb_valid) begin
        readback_open = 1;
        readback_served = 0;
        readback_address = rb_addr;
        readback_opened = cycle;
        readback_asked_word = chan[rb_addr];
        readback_phase = phase_now;
        requests_by_phase[phase_now]++;
      end

      if (readback_open && cycle - readback_opened > READBACK_LIMIT) begin
        readback_error(readback_address, $sformatf("lost, no answer in %0d cycles", READBACK_LIMIT));
        readback_open = 0;
      end

      // Restart inside RECIP so that the restart's first cycle has a store write: in the first
      // estimate with a readback word in flight, in the HT estimate of packet 1 with a request
      // held off by the equalizer
      if (mode == "readback" && !restart_due && restart_next < 2 && u_eq.phase == u_eq.RECIP && u_eq.item >= 9'd40 &&
          u_eq.item < 9'd62 && estimates_checked < estimate_count &&
          estimate_packet[estimates_checked] == restart_target_packet[restart_next] &&
          estimate_ht[estimates_checked] == (restart_next == 1) &&
          (restart_next == 0 ? (u_eq.step == 4'd4 || u_eq.step == 4'd6) && readback_open && readback_served &&
                               cycle - readback_read_cycle <= 1
                             : u_eq.step == 4'd6 && readback_open && !readback_served)) begin
        restart_due = 1;
        restart_next++;
      end
    end
  end

  // Read one store word as the command handler does, holding the request until its answer
  task automatic read_store(input logic [7:0] address, input bit keep_request, output logic [31:0] word,
                            output bit answered);
    rb_addr = address;
    rb_req = 1'b1;
    answered = 0;
    for (int k = 0; k <= READBACK_LIMIT + 10 && !answered; k++) begin
      @(negedge clk);
      answered = rb_valid;
    end
    word = rb_rdata;
    if (!keep_request || !answered) begin
      rb_req = 1'b0;
    end
  endtask

  // Send readback traffic through the whole run, near the equalizer's last store write or
  // anywhere, back to back or with gaps, and sweep all 256 words after each restart
  bit traffic_stop = 0;
  bit traffic_idle = 1;
  int sweeps = 0;

  initial begin : readback_traffic
    logic [31:0] word;
    logic [7:0]  address;
    bit          keep;
    bit          answered;
    wait (rst_n);
    if (mode == "readback") begin
      traffic_idle = 0;
      answered = 1;
      repeat (20) @(negedge clk);
      while (!traffic_stop && answered) begin
        if (sweep_due) begin
          for (int a = 0; a < 256 && answered; a++) begin
            read_store(8'(a), a != 255, word, answered);
          end
          sweeps++;
          sweep_due = 0;
        end else begin
          if ($urandom_range(0, 2) != 0) begin
            address = last_write + 8'($urandom_range(0, 4)) - 8'd1;
          end else begin
            address = 8'($urandom_range(0, 255));
          end
          keep = $urandom_range(0, 1) == 1;
          read_store(address, keep, word, answered);
          if (!keep) begin
            repeat ($urandom_range(0, 3)) @(negedge clk);
          end
        end
      end
      rb_req = 1'b0;
      sweep_due = 0;
      traffic_idle = 1;
    end
  end

  // Wait for the next sample slot, or until a restart is due
  task automatic slot_wait();
    for (int k = 0; k < 6 && !restart_due; k++) begin
      @(negedge clk);
    end
  endtask

  // Restart in the middle of a packet and check what the restart must leave alone
  task automatic soft_restart(int packet);
    logic       valid_before;
    logic [2:0] exponent_before;
    bit         in_recip;
    int         estimate;
    int         bin;
    int         waiting;
    valid_before = estimates_valid;
    exponent_before = exponent;
    in_recip = u_eq.phase == u_eq.RECIP;
    bin = int'(u_eq.item);
    estimate = estimates_checked;
    if (restart_due && (estimate >= estimate_count || estimate_packet[estimate] != packet)) begin
      errors++;
      $display("ERROR restart inside RECIP came while packet %0d streams, not with its own packet", packet);
    end
    waiting = reports_seen;
    while (waiting < packet && restart_cut[waiting]) begin
      waiting++;
    end
    if (waiting < packet) begin
      errors++;
      $display("ERROR restart in packet %0d came before the report of packet %0d", packet, waiting);
    end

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
    restart_due = 0;
    #1;
    if (fft_busy || eq_busy || reorder_busy || hold) begin
      errors++;
      $display("ERROR restart left work: fft %0d equalizer %0d reorder %0d hold %0d", fft_busy, eq_busy, reorder_busy, hold);
    end
    if (estimates_valid !== valid_before) begin
      errors++;
      $display("ERROR restart changed the estimates-valid flag from %0d to %0d", valid_before, estimates_valid);
    end
    if (exponent !== exponent_before) begin
      errors++;
      $display("ERROR restart changed the exponent from %0d to %0d", exponent_before, exponent);
    end
    restart_cut[packet] = 1;
    restarts++;
    estimate_start = 0;
    if (in_recip) begin
      check_cut_store(estimate, bin, valid_before);
    end

    // hold every readback until the next estimate to the store as the restart left it
    store_cut = chan;
    cut_hold = 1;
    if (mode == "readback") begin
      sweep_due = 1;
      wait (!sweep_due);
    end
  endtask

  // After a restart inside RECIP the raw words are the new estimate's, and each of the Hs, Gr
  // and Gi ranges holds new words below a split and old ones from there on. Hs runs one or two
  // bins ahead of Gr, and Gi is level with Gr or one bin behind.
  task automatic check_cut_store(int estimate, int bin, logic valid_before);
    bit split_ok [3][65];
    int hs_split;
    int gr_split;
    int gi_split;
    int raw_wrong;
    raw_wrong = 0;
    for (int b = 0; b < 64; b++) begin
      if (chan[b] !== stores[estimate * 256 + b]) raw_wrong++;
    end
    for (int r = 0; r < 3; r++) begin
      for (int split = 0; split <= 64; split++) begin
        split_ok[r][split] = 1;
        for (int b = 0; b < 64; b++) begin
          automatic int a = 64 * (r + 1) + b;
          if (b < split ? chan[a] !== stores[estimate * 256 + a] : chan[a] !== store_recip[a]) begin
            split_ok[r][split] = 0;
          end
        end
      end
    end
    hs_split = -1;
    gr_split = -1;
    gi_split = -1;
    for (int gr = 1; gr <= 63 && hs_split < 0; gr++) begin
      for (int lead = 1; lead <= 2; lead++) begin
        for (int lag = 0; lag <= 1; lag++) begin
          if (hs_split < 0 && split_ok[1][gr] && gr + lead <= 64 && split_ok[0][gr + lead] && split_ok[2][gr - lag]) begin
            hs_split = gr + lead;
            gr_split = gr;
            gi_split = gr - lag;
          end
        end
      end
    end
    $display("tb_back: restart inside RECIP of estimate %0d (packet %0d, %0s) at bin %0d: Hs new below %0d, Gr below %0d, Gi below %0d, estimates valid %0d",
             estimate, estimate_packet[estimate], estimate_ht[estimate] ? "HT" : "legacy", bin, hs_split, gr_split, gi_split,
             valid_before);
    if (raw_wrong != 0 || hs_split < 0) begin
      errors++;
      $display("ERROR restart inside RECIP left the store out of order: %0d raw words differ from the estimate, %0s",
               raw_wrong, hs_split < 0 ? "no split of old and new words fits the Hs, Gr and Gi ranges" : "the ranges fit");
      for (int a = 64; a < 256; a++) begin
        if (chan[a] !== stores[estimate * 256 + a] && chan[a] !== store_recip[a]) begin
          $display("  word %0d holds %08x, neither new %08x nor old %08x", a, chan[a], stores[estimate * 256 + a], store_recip[a]);
        end
      end
    end
  endtask

  // Finish and read the store back
  initial begin
    logic [31:0] word;
    wait (stream_done);
    wait (reports_seen >= packet_count);
    traffic_stop = 1;
    wait (traffic_idle);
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
      bit answered;
      @(negedge clk);
      read_store(8'(a), 0, word, answered);
      if (!answered) begin
        errors++;
        $display("ERROR readback %0d: no answer", a);
        break;
      end
      if (word !== chan[a]) begin
        errors++;
        $display("ERROR readback %0d: %08x, store holds %08x", a, word, chan[a]);
      end
    end
    @(negedge clk);
    if (readback_open) begin
      errors++;
      $display("ERROR readback of word %0d still open at the end", readback_address);
    end
    $display("tb_back: %0d tones, %0d reports, %0d estimates checked, readback of 256 words", tones_seen, reports_seen, estimates_checked);
    $display("tb_back: %0d readbacks checked at the store port, %0d held off by the equalizer, %0d words written while waiting, %0d written after their read, %0d after a restart",
             readbacks, held_off, written_before_read, written_after_read, readbacks_after_restart);
    for (int k = 0; k < 9; k++) begin
      if (requests_by_phase[k] != 0 || reads_by_phase[k] != 0) begin
        $display("tb_back: readback in %0s: %0d requested, %0d read, longest wait %0d cycles", phase_names[k], requests_by_phase[k],
                 reads_by_phase[k], wait_by_phase[k]);
      end
    end

    // require the readback run to reach every phase and both orders of a write and a read
    if (mode == "readback") begin
      for (int k = 0; k < 9; k++) begin
        if (requests_by_phase[k] == 0) begin
          errors++;
          $display("ERROR no readback requested in %0s", phase_names[k]);
        end
      end
      if (reads_by_phase[u_eq.RECIP] == 0 || held_off == 0 || written_before_read == 0 || written_after_read == 0) begin
        errors++;
        $display("ERROR readback run too narrow: %0d read in RECIP, %0d held off, %0d written while waiting, %0d after the read",
                 reads_by_phase[u_eq.RECIP], held_off, written_before_read, written_after_read);
      end
      if (restarts != 2 || sweeps != 2) begin
        errors++;
        $display("ERROR %0d of the 2 restarts inside RECIP took place, %0d sweeps", restarts, sweeps);
      end
    end
    $display("tb_back: end markers: %0d taken, %0d held at most, %0d taken right after another, %0d refused with three held and one taken the cycle before (%0d with a pop in that cycle), %0d pops timed behind a marker, closest pops %0s",
             markers_taken, markers_held_max, takes_in_a_row, refused_at_three, refused_with_pop, pops_timed,
             pop_gap_min == 0 ? "none" : $sformatf("%0d cycles apart", pop_gap_min));

    // require the marker run to reach a full reorder unit by consecutive takes, with and without a pop
    if (mode == "markers" && (markers_held_max != 4 || refused_at_three < 2 || refused_with_pop == 0 ||
                              refused_with_pop == refused_at_three || pops_timed < 10)) begin
      errors++;
      $display("ERROR marker run too narrow: %0d held at most, %0d refused with three held and one taken, %0d of them with a pop, %0d pops timed",
               markers_held_max, refused_at_three, refused_with_pop, pops_timed);
    end
    $display("tb_back: estimate time max %0d cycles (HT %0d), sets in use max %0d (the reserved next set included), reorder slots max %0d, hold %0d slots, marker hold %0d slots",
             estimate_time_max, estimate_time_ht, sets_max, slots_max, hold_slots, marker_slots);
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
