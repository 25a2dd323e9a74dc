// Command and status handler

module rxfe_cmd #(
  parameter int          IQ_TAPS   = 4,
  parameter logic [31:0] LMS_RESET = 32'h0100_0F60
) (
  input  logic                   clk,
  input  logic                   test_enable,
  // The assertions and the bank gates also read rst_n
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [31:0]            cmd_data,
  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [31:0]            sts_data,
  output logic                   sts_last,
  output logic                   restart,
  input  logic                   snapshot,
  output logic [1:0]             format,
  output logic [1:0]             lms_mode,
  output logic [3:0]             train_shift,
  output logic [3:0]             track_shift,
  output logic [11:0]            train_len,
  input  logic                   packet_open,
  input  logic                   bist_running,
  input  logic                   estimates_valid,
  input  logic [23:0]            cfo_step,
  input  logic [17:0]            seed_re,
  input  logic [17:0]            seed_im,
  input  logic [2:0]             exponent,
  input  logic [IQ_TAPS*18-1:0]  coef_re,
  input  logic [IQ_TAPS*18-1:0]  coef_im,
  output logic                   rb_req,
  output logic [7:0]             rb_addr,
  input  logic                   rb_valid,
  input  logic [31:0]            rb_rdata,
  output logic                   readback_busy,
  input  logic                   report_valid,
  input  logic [2:0]             report_code,
  input  logic                   report_ht,
  input  logic [15:0]            report_symbols,
  input  logic                   bist_busy_report,
  input  logic [1:0]             aborts_lost,
  input  logic                   bist_report,
  input  logic [4:0]             bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4645;

  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_READ_STORE = 8'h03;
  localparam logic [7:0] OP_RESTART    = 8'h04;

  localparam logic [2:0] CODE_OK          = 3'd0;
  localparam logic [2:0] CODE_BAD_OPCODE  = 3'd1;
  localparam logic [2:0] CODE_BAD_ADDRESS = 3'd2;
  localparam logic [2:0] CODE_BAD_COUNT   = 3'd3;
  localparam logic [2:0] CODE_BIST_BUSY   = 3'd4;
  localparam logic [2:0] CODE_INVALID     = 3'd5;

  localparam logic [16:0] LAST_COEF_ADDRESS = 17'h0F + 17'(2 * IQ_TAPS);

  typedef enum logic [2:0] {
    HEAD,
    DISPATCH,
    WRITE_DATA,
    DISCARD,
    RESTART,
    RESPOND,
    READ_DATA,
    STORE_DATA
  } state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_RESPONSE,
    OWNER_REPORT
  } owner_t;

  // Report queue entry: BIST flag, code, HT flag and symbol count or fail bits
  typedef struct packed {
    logic        bist;
    logic [2:0]  code;
    logic        ht;
    logic [15:0] value;
  } report_t;

  // Command pins and skid buffer
  logic        cmd_valid_pin;
  logic [31:0] cmd_data_pin;
  logic        ready_seen;
  logic        push;
  logic        pop;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic [31:0] head_word;
  logic [31:0] tail_word;
  logic        head_valid;

  // Command state
  state_t      state;
  logic [2:0]  opcode;
  logic        op_write;
  logic        op_read;
  logic        op_restart;
  logic        op_known;
  logic [7:0]  address;
  logic [16:0] work_address;
  logic [7:0]  remaining;
  logic [2:0]  code;
  logic [7:0]  words;
  logic        bad_address;
  logic [2:0]  restart_count;
  logic [16:0] end_address;
  logic        read_range_ok;
  logic        store_range_ok;
  logic        writable;
  logic        last_word;

  // Configuration and counters
  logic        control_reports;
  logic [1:0]  control_format;
  logic [1:0]  live_mode;
  logic [3:0]  live_train_shift;
  logic [3:0]  live_track_shift;
  logic [11:0] live_train_len;
  logic [1:0]  held_format;
  logic [7:0]  lost_reports;
  logic [15:0] complete_packets;
  logic [15:0] other_packets;
  logic        last_ht;
  logic [31:0] register_value;

  // Report queue
  report_t     queue [4];
  logic [2:0]  queue_fill;
  logic [2:0]  queue_base;
  logic        queue_pop;
  report_t     arrival [3];
  logic [1:0]  arrival_count;
  logic        take_bist;
  logic        take_packet;
  logic        take_busy;
  logic [2:0]  queue_free;
  logic [1:0]  lost_now;
  logic [2:0]  lost_count;
  logic [8:0]  lost_sum;
  report_t     bist_entry;
  report_t     packet_entry;
  report_t     busy_entry;

  // Status path
  owner_t      owner;
  logic        report_turn;
  logic        report_second;
  logic        pend_tag;
  logic        out_tag;
  logic [31:0] pend_data;
  logic        pend_last;
  logic        pend_free;
  logic        pend_write;
  logic [31:0] pend_data_next;
  logic        pend_last_next;
  logic        response_write;
  logic        report_write;
  logic        load_out;

  // Bank clocks
  logic        buffer_gclk;
  logic        command_enable;
  logic        command_gclk;
  logic        config_enable;
  logic        config_gclk;
  logic        count_enable;
  logic        count_gclk;
  logic        queue_enable;
  logic        queue_gclk;
  logic        pend_gclk;
  logic        status_gclk;

  // Capture the command pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_pin <= 1'b0;
      ready_seen    <= 1'b0;
    end else begin
      cmd_valid_pin <= cmd_valid;
      ready_seen    <= cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_pin <= cmd_data;
  end

  // Push a word that moved at the pins in the previous cycle
  assign push       = cmd_valid_pin & ready_seen;
  assign head_valid = (fill != 2'd0);
  assign fill_next  = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill      <= 2'd0;
      cmd_ready <= 1'b0;
    end else begin
      fill      <= fill_next;
      cmd_ready <= (fill_next == 2'd0) | ((fill_next == 2'd1) & ~cmd_ready);
    end
  end

  // Keep the buffer words
  rxfe_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (test_enable),
    .gclk        (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    if (push & ((fill == 2'd0) | ((fill == 2'd1) & pop))) begin
      head_word <= cmd_data_pin;
    end else if ((fill == 2'd2) & pop) begin
      head_word <= tail_word;
    end
    if (push & (((fill == 2'd1) & ~pop) | ((fill == 2'd2) & pop))) begin
      tail_word <= cmd_data_pin;
    end
  end

  // Take header and data words from the buffer
  assign pop = head_valid & ((state == HEAD) | (state == WRITE_DATA) | (state == DISCARD));

  // Check the register range of the command
  // In DISPATCH the work address and the remaining count still hold the header's fields
  assign end_address    = work_address + {9'd0, remaining} - 17'd1;
  assign read_range_ok  = (end_address <= 17'd8) | ((work_address >= 17'h10) & (end_address <= LAST_COEF_ADDRESS));
  assign store_range_ok = (end_address <= 17'd255);
  assign writable       = (work_address == 17'd1) | (work_address == 17'd2);
  assign last_word      = (remaining == 8'd1);

  // Gate the command state, which waits in HEAD for a header. Every gate in front of reset
  // registers is also open while rst_n is low, so that a reset which never falls in a two-state
  // simulation still clears them at an edge.
  assign command_enable = ~rst_n | head_valid | (state != HEAD);

  rxfe_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (test_enable),
    .gclk        (command_gclk)
  );

  // Run the command
  always_ff @(posedge command_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= HEAD;
      opcode        <= 3'd0;
      op_write      <= 1'b0;
      op_read       <= 1'b0;
      op_restart    <= 1'b0;
      op_known      <= 1'b0;
      address       <= 8'd0;
      work_address  <= 17'd0;
      remaining     <= 8'd0;
      code          <= CODE_OK;
      words         <= 8'd0;
      bad_address   <= 1'b0;
      restart       <= 1'b0;
      restart_count <= 3'd0;
      readback_busy <= 1'b0;
      rb_req        <= 1'b0;
      rb_addr       <= 8'd0;
    end else begin
      case (state)
        HEAD: begin
          if (head_valid) begin
            state        <= DISPATCH;
            opcode       <= head_word[26:24];
            op_write     <= (head_word[31:24] == OP_WRITE);
            op_read      <= (head_word[31:24] == OP_READ);
            op_restart   <= (head_word[31:24] == OP_RESTART);
            op_known     <= (head_word[31:24] == OP_WRITE) | (head_word[31:24] == OP_READ) |
                            (head_word[31:24] == OP_READ_STORE) | (head_word[31:24] == OP_RESTART);
            address      <= head_word[7:0];
            work_address <= {1'b0, head_word[15:0]};
            remaining    <= head_word[23:16];
            bad_address  <= 1'b0;
          end
        end

        DISPATCH: begin
          words <= 8'd0;
          code  <= CODE_OK;
          if (!op_known) begin
            code  <= CODE_BAD_OPCODE;
            state <= (remaining == 8'd0) ? RESPOND : DISCARD;
          end else if (op_restart) begin
            restart       <= 1'b1;
            restart_count <= 3'd0;
            state         <= RESTART;
          end else if (remaining == 8'd0) begin
            code  <= CODE_BAD_COUNT;
            state <= RESPOND;
          end else if (op_write) begin
            state <= WRITE_DATA;
          end else if (op_read) begin
            code  <= read_range_ok ? CODE_OK : CODE_BAD_ADDRESS;
            words <= remaining;
            state <= RESPOND;
          end else if (!store_range_ok) begin
            code  <= CODE_BAD_COUNT;
            state <= RESPOND;
          end else if (bist_running) begin
            code  <= CODE_BIST_BUSY;
            state <= RESPOND;
          end else if (!estimates_valid) begin
            code  <= CODE_INVALID;
            state <= RESPOND;
          end else begin
            words         <= remaining;
            readback_busy <= 1'b1;
            state         <= RESPOND;
          end
        end

        WRITE_DATA: begin
          if (head_valid) begin
            work_address <= work_address + 17'd1;
            remaining    <= remaining - 8'd1;
            bad_address  <= bad_address | ~writable;
            if (last_word) begin
              code  <= (bad_address | ~writable) ? CODE_BAD_ADDRESS : CODE_OK;
              state <= RESPOND;
            end
          end
        end

        DISCARD: begin
          if (head_valid) begin
            remaining <= remaining - 8'd1;
            if (last_word) begin
              state <= RESPOND;
            end
          end
        end

        RESTART: begin
          restart_count <= restart_count + 3'd1;
          if (restart_count == 3'd7) begin
            restart <= 1'b0;
            state   <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_write) begin
            if (words == 8'd0) begin
              state <= HEAD;
            end else if (op_read) begin
              state <= READ_DATA;
            end else begin
              state <= STORE_DATA;
            end
          end
        end

        READ_DATA: begin
          if (response_write) begin
            work_address <= work_address + 17'd1;
            remaining    <= remaining - 8'd1;
            if (last_word) begin
              state <= HEAD;
            end
          end
        end

        STORE_DATA: begin
          if (!rb_req & pend_free) begin
            rb_req  <= 1'b1;
            rb_addr <= work_address[7:0];
          end
          if (rb_req & rb_valid) begin
            rb_req       <= 1'b0;
            work_address <= work_address + 17'd1;
            remaining    <= remaining - 8'd1;
            if (last_word) begin
              readback_busy <= 1'b0;
              state         <= HEAD;
            end
          end
        end

        default: begin
          state <= HEAD;
        end
      endcase
    end
  end

  // Write the configuration registers
  assign config_enable = ~rst_n | ((state == WRITE_DATA) & head_valid);

  rxfe_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_enable),
    .gclk        (config_gclk)
  );

  always_ff @(posedge config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      control_reports  <= 1'b1;
      control_format   <= 2'd0;
      live_mode        <= LMS_RESET[1:0];
      live_train_shift <= LMS_RESET[7:4];
      live_track_shift <= LMS_RESET[11:8];
      live_train_len   <= LMS_RESET[27:16];
    end else if ((state == WRITE_DATA) & head_valid) begin
      if (work_address == 17'd1) begin
        control_reports <= head_word[0];
        control_format  <= head_word[2:1];
      end
      if (work_address == 17'd2) begin
        live_mode        <= head_word[1:0];
        live_train_shift <= head_word[7:4];
        live_track_shift <= head_word[11:8];
        live_train_len   <= head_word[27:16];
      end
    end
  end

  // Take the snapshot when the data path reads sample d = 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_format <= 2'd0;
    end else if (snapshot) begin
      held_format <= control_format;
    end
  end

  assign format = snapshot ? control_format : held_format;

  // Drive the LMS settings live. The filter copies them in the snapshot cycle and reads them in no
  // other, so a copy here would never be seen.
  assign lms_mode    = live_mode;
  assign train_shift = live_train_shift;
  assign track_shift = live_track_shift;
  assign train_len   = live_train_len;

  // Count packets and keep the last format. Aborted packets that the delay line could not hold
  // count among the others.
  assign count_enable = ~rst_n | report_valid | bist_busy_report | (aborts_lost != 2'd0);

  rxfe_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      complete_packets <= 16'd0;
      other_packets    <= 16'd0;
      last_ht          <= 1'b0;
    end else begin
      if (report_valid) begin
        last_ht <= report_ht;
      end
      if (report_valid & (report_code == 3'd0)) begin
        complete_packets <= complete_packets + 16'd1;
      end
      other_packets <= other_packets + {15'd0, report_valid & (report_code != 3'd0)} + {15'd0, bist_busy_report}
                     + {14'd0, aborts_lost};
    end
  end

  // Read a register
  always_comb begin
    register_value = 32'd0;
    if (work_address[16:5] == 12'd0) begin
      case (work_address[4:0])
        5'h00: register_value = ID_VALUE;
        5'h01: register_value = {29'd0, control_format, control_reports};
        5'h02: register_value = {4'd0, live_train_len, 4'd0, live_track_shift, live_train_shift, 2'd0, live_mode};
        5'h03: register_value = {8'd0, 8'(IQ_TAPS), lost_reports, 4'd0, last_ht, estimates_valid, bist_running, packet_open};
        5'h04: register_value = {{8{cfo_step[23]}}, cfo_step};
        5'h05: register_value = {{14{seed_re[17]}}, seed_re};
        5'h06: register_value = {{14{seed_im[17]}}, seed_im};
        5'h07: register_value = {29'd0, exponent};
        5'h08: register_value = {other_packets, complete_packets};
        default: register_value = 32'd0;
      endcase
      for (int k = 0; k < IQ_TAPS; k++) begin
        if (work_address[4:0] == 5'(16 + 2 * k)) begin
          register_value = {{14{coef_re[18*k+17]}}, coef_re[18*k +: 18]};
        end
        if (work_address[4:0] == 5'(17 + 2 * k)) begin
          register_value = {{14{coef_im[18*k+17]}}, coef_im[18*k +: 18]};
        end
      end
    end
  end

  // Form the arriving reports, BIST first, then packet, then BIST_BUSY
  assign take_bist   = bist_report & control_reports;
  assign take_packet = report_valid & control_reports;
  assign take_busy   = bist_busy_report & control_reports;

  assign bist_entry   = '{bist: 1'b1, code: {2'd0, |bist_fail}, ht: 1'b0, value: {11'd0, bist_fail}};
  assign packet_entry = '{bist: 1'b0, code: report_code, ht: report_ht, value: report_symbols};
  assign busy_entry   = '{bist: 1'b0, code: 3'd4, ht: 1'b0, value: 16'd0};

  always_comb begin
    arrival[0] = busy_entry;
    arrival[1] = busy_entry;
    arrival[2] = busy_entry;
    if (take_bist) begin
      arrival[0] = bist_entry;
      if (take_packet) begin
        arrival[1] = packet_entry;
      end
    end else if (take_packet) begin
      arrival[0] = packet_entry;
    end
  end

  assign arrival_count = {1'b0, take_bist} + {1'b0, take_packet} + {1'b0, take_busy};

  // Queue the reports, dropping those that find no room
  assign queue_base = queue_fill - {2'd0, queue_pop};
  assign queue_free = 3'd4 - queue_base;
  assign lost_now   = ({1'b0, arrival_count} > queue_free) ? 2'(({1'b0, arrival_count}) - queue_free) : 2'd0;
  assign lost_count = {1'b0, lost_now} + {1'b0, aborts_lost & {2{control_reports}}};
  assign lost_sum   = {1'b0, lost_reports} + {6'd0, lost_count};

  // Gate the queue, its fill and the lost count, which change only with an arrival, a pop or an
  // abort lost in the delay line
  assign queue_enable = ~rst_n | take_bist | take_packet | take_busy | queue_pop | (aborts_lost != 2'd0);

  rxfe_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gclk        (queue_gclk)
  );

  always_ff @(posedge queue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill   <= 3'd0;
      lost_reports <= 8'd0;
    end else begin
      if ({1'b0, arrival_count} > queue_free) begin
        queue_fill <= 3'd4;
      end else begin
        queue_fill <= queue_base + {1'b0, arrival_count};
      end
      lost_reports <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
    end
  end

  always_ff @(posedge queue_gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (queue_pop & (i < 3)) begin
        queue[i] <= queue[(i + 1) % 4];
      end
      for (int j = 0; j < 3; j++) begin
        if ((3'(i) == queue_base + 3'(j)) & (2'(j) < arrival_count)) begin
          queue[i] <= arrival[j];
        end
      end
    end
  end

  // Grant the status path one packet at a time, alternating when both wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner         <= OWNER_NONE;
      report_turn   <= 1'b1;
      report_second <= 1'b0;
    end else begin
      case (owner)
        OWNER_NONE: begin
          if ((state == RESPOND) & (~report_turn | (queue_fill == 3'd0))) begin
            owner       <= OWNER_RESPONSE;
            report_turn <= 1'b1;
          end else if (queue_fill != 3'd0) begin
            owner       <= OWNER_REPORT;
            report_turn <= 1'b0;
          end
        end
        OWNER_RESPONSE: begin
          if (response_write & pend_last_next) begin
            owner <= OWNER_NONE;
          end
        end
        OWNER_REPORT: begin
          if (report_write) begin
            report_second <= ~report_second;
            if (report_second) begin
              owner <= OWNER_NONE;
            end
          end
        end
        default: begin
          owner <= OWNER_NONE;
        end
      endcase
    end
  end

  assign queue_pop = report_write & report_second;

  // Choose the next status word
  assign report_write   = (owner == OWNER_REPORT) & pend_free;
  assign response_write = (owner == OWNER_RESPONSE) & pend_free &
                          ((state == RESPOND) | (state == READ_DATA) | ((state == STORE_DATA) & rb_req & rb_valid));
  assign pend_write     = report_write | response_write;

  always_comb begin
    pend_data_next = 32'd0;
    pend_last_next = 1'b0;
    if (owner == OWNER_REPORT) begin
      if (!report_second) begin
        pend_data_next = {7'b1001000, queue[0].bist, 8'd1, 5'd0, queue[0].code, 8'd0};
      end else if (queue[0].bist) begin
        pend_data_next = {16'd0, queue[0].value};
      end else begin
        pend_data_next = {queue[0].ht, 15'd0, queue[0].value};
      end
      pend_last_next = report_second;
    end else if (state == RESPOND) begin
      pend_data_next = {op_known ? {5'b10000, opcode} : 8'hFF, words, 5'd0, code, address};
      pend_last_next = (words == 8'd0);
    end else if (state == READ_DATA) begin
      pend_data_next = register_value;
      pend_last_next = last_word;
    end else begin
      pend_data_next = rb_rdata;
      pend_last_next = last_word;
    end
  end

  // Hold the next word until the output register takes it
  assign pend_free = (pend_tag == out_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_tag <= 1'b0;
    end else if (pend_write) begin
      pend_tag <= ~pend_tag;
    end
  end

  rxfe_clock_gate u_gate_pend (
    .clk         (clk),
    .enable      (pend_write),
    .test_enable (test_enable),
    .gclk        (pend_gclk)
  );

  always_ff @(posedge pend_gclk) begin
    if (pend_write) begin
      pend_data <= pend_data_next;
      pend_last <= pend_last_next;
    end
  end

  // Load the status output register, whose enables are all that sts_ready drives
  assign load_out = sts_ready | ~sts_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      out_tag   <= 1'b0;
    end else if (load_out) begin
      sts_valid <= ~pend_free;
      out_tag   <= pend_tag;
    end
  end

  // Gate the output word with a pending word alone, since sts_ready is too late for an enable
  rxfe_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (~rst_n | ~pend_free),
    .test_enable (test_enable),
    .gclk        (status_gclk)
  );

  always_ff @(posedge status_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sts_data <= 32'd0;
      sts_last <= 1'b0;
    end else if (load_out) begin
      if (!pend_free) begin
        sts_data <= pend_data;
        sts_last <= pend_last;
      end
    end
  end

  sts_held_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    (sts_valid && !sts_ready) |=> sts_valid && $stable(sts_data) && $stable(sts_last));

  cmd_held_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    (cmd_valid && !cmd_ready) |=> cmd_valid && $stable(cmd_data));

  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && (fill == 2'd2)));

  readback_held_until_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (rb_req && !rb_valid) |=> rb_req && $stable(rb_addr));

  readback_word_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    (state == STORE_DATA && rb_req && rb_valid) |-> response_write);

  packets_not_interleaved: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(owner) != OWNER_NONE && owner != $past(owner)) |-> $past(pend_write && pend_last_next));

endmodule
