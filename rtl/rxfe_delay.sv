// Sample input and delay line

module rxfe_delay (
  input  logic        clk,
  input  logic        test_enable,
  // The assertions and the packet gate also read rst_n
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        restart,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        bist_block,
  input  logic        hold,
  input  logic        marker_hold,
  output logic        ram_req,
  output logic        ram_we,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,
  output logic        est_start,
  output logic        est_valid,
  output logic [9:0]  est_index,
  output logic [15:0] est_i,
  output logic [15:0] est_q,
  output logic        lag16_valid,
  output logic [15:0] lag16_i,
  output logic [15:0] lag16_q,
  output logic        lag64_valid,
  output logic [15:0] lag64_i,
  output logic [15:0] lag64_q,
  input  logic        est_done,
  output logic        dp_valid,
  output logic        dp_first,
  output logic [15:0] dp_i,
  output logic [15:0] dp_q,
  output logic [15:0] dp_index,
  output logic        dp_end,
  output logic [2:0]  dp_end_code,
  output logic        bist_report,
  output logic [1:0]  aborts_lost,
  output logic        packet_open,
  output logic        busy
);

  // Each access is decided one cycle ahead, so that the macro's inputs come from flops. The
  // requests reach the macro in phases 0 (write), 1 (lag 16), 2 (lag 64) and 3 (data path).
  localparam logic [2:0] WRITE_PHASE = 3'd5;
  localparam logic [2:0] LAG16_PHASE = 3'd0;
  localparam logic [2:0] LAG64_PHASE = 3'd1;
  localparam logic [2:0] READ_PHASE  = 3'd2;

  localparam logic [5:0] IDLE_END      = 6'd47;
  localparam logic [9:0] DATA_START    = 10'd160;
  localparam logic [9:0] FULL_ESTIMATE = 10'd330;
  localparam logic [9:0] LAST_ESTIMATE = 10'd329;
  localparam logic [9:0] ABORT_LIMIT   = 10'd1023;

  localparam logic [2:0] CODE_COMPLETE = 3'd0;
  localparam logic [2:0] CODE_OVERFLOW = 3'd1;
  localparam logic [2:0] CODE_ABORTED  = 3'd3;

  // Kinds of read in flight
  localparam logic [1:0] READ_NONE  = 2'd0;
  localparam logic [1:0] READ_LAG16 = 2'd1;
  localparam logic [1:0] READ_LAG64 = 2'd2;
  localparam logic [1:0] READ_DATA  = 2'd3;

  typedef struct packed {
    logic        start;
    logic        last;
    logic        overflow;
    logic        lost;
    logic [15:0] i;
    logic [15:0] q;
  } entry_t;

  // A packet of 330 samples or more, read or waiting: end, how it ended, and whether its
  // estimates have come
  typedef struct packed {
    logic       valid;
    logic       estimated;
    logic [9:0] stop;
    logic       closed;
    logic       overflow;
  } packet_t;

  // Boundary registers
  logic        pin_valid;
  logic        pin_start;
  logic [15:0] pin_i;
  logic [15:0] pin_q;

  // Slot
  logic [2:0] phase;

  // Input side
  logic       input_open;
  logic [5:0] idle_count;
  logic       close_request;
  // Packed, so that synthesis and sign-off number its bits alike
  entry_t [1:0] fifo;
  logic [1:0] fifo_count;

  // Packet being written
  logic       write_open;
  logic [9:0] write_base;
  logic [9:0] write_count;
  logic       write_estimated;
  logic       write_queued;
  logic [9:0] write_pointer;

  // Data path: the packet being read, the next one and the reports between them
  packet_t    reading;
  logic [9:0] read_pointer;
  // The first read is flagged on its own, since only assertions downstream read the index
  logic       read_first;
  logic [15:0] read_index;
  packet_t    waiting;
  logic [9:0] waiting_first;
  logic [9:0] aborts_before;
  logic [9:0] aborts_after;

  // Lag reads of the sample just written
  logic [8:0] lag_address;
  logic       lag16_wanted;
  logic       lag64_wanted;

  // Reads in flight
  logic [1:0]  request_kind;
  logic [1:0]  flight_kind;
  logic        request_first;
  logic [15:0] request_index;
  logic        flight_first;
  logic [15:0] flight_index;
  logic        end_request;
  logic [1:0]  end_request_code;
  logic        end_flight;
  logic [1:0]  end_flight_code;
  logic [1:0]  end_code;

  // Next state
  logic        pin_accept;
  logic        pop;
  entry_t [1:0] fifo_next;
  logic [1:0]  fifo_count_next;
  logic        input_open_next;
  logic [5:0]  idle_count_next;
  logic        close_request_next;
  logic        write_open_next;
  logic [9:0]  write_base_next;
  logic [9:0]  write_count_next;
  logic        write_estimated_next;
  logic        write_queued_next;
  logic [9:0]  write_pointer_next;
  packet_t     reading_next;
  logic [9:0]  read_pointer_next;
  logic        read_first_next;
  logic [15:0] read_index_next;
  packet_t     waiting_next;
  logic [9:0]  waiting_first_next;
  logic [9:0]  aborts_before_next;
  logic [9:0]  aborts_after_next;
  logic [1:0]  aborts_lost_next;
  logic        write_now;
  logic        start_now;
  logic        drop_now;
  logic        read_now;
  logic [9:0]  read_address;
  logic        read_number_first;
  logic [15:0] read_number;
  logic        end_now;
  logic [1:0]  end_code_now;
  logic [9:0]  protected_first;
  logic        protected_any;
  logic        full;

  // Bank clocks
  logic        fifo_enable;
  logic        fifo_gclk;
  logic        packet_enable;
  logic        packet_gclk;
  logic        write_data_gclk;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_start <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
      pin_start <= smp_start;
    end
  end

  always_ff @(posedge clk) begin
    pin_i <= smp_i;
    pin_q <= smp_q;
  end

  // Count the slot phase from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
    end
  end

  // Find the oldest sample that a write must not reach
  always_comb begin
    logic reading_unread;
    reading_unread  = reading.valid & (~reading.closed | (read_pointer != reading.stop));
    protected_any   = 1'b1;
    protected_first = write_base + DATA_START;
    if (reading_unread) begin
      protected_first = read_pointer;
    end else if (waiting.valid) begin
      protected_first = waiting_first;
    end else if (!(write_open && write_count >= DATA_START)) begin
      protected_any = 1'b0;
    end
    full = protected_any & ((write_pointer - protected_first) == 10'd512);
  end

  // Accept and buffer samples, and find the end of the packet
  assign pin_accept = pin_valid & ~restart & (pin_start ? ~bist_block : input_open);
  assign pop        = (phase == WRITE_PHASE) & (fifo_count != 2'd0);

  always_comb begin
    logic [1:0] left;
    logic       mark;
    logic       mark_last;
    logic       mark_overflow;
    logic       mark_lost;

    fifo_next          = fifo;
    left               = fifo_count - {1'b0, pop};
    input_open_next    = input_open;
    idle_count_next    = idle_count;
    close_request_next = close_request & (phase != WRITE_PHASE);
    mark               = 1'b0;
    mark_last          = 1'b0;
    mark_overflow      = 1'b0;
    mark_lost          = 1'b0;

    if (pop) begin
      fifo_next[0] = fifo[1];
    end

    // Take the sample, or lose it when both entries are taken
    if (pin_accept && left != 2'd2) begin
      fifo_next[left[0]] = '{start: pin_start, last: 1'b0, overflow: 1'b0, lost: 1'b0, i: pin_i, q: pin_q};
      left = left + 2'd1;
      if (pin_start) begin
        input_open_next = 1'b1;
        idle_count_next = 6'd0;
      end
    end else if (pin_accept) begin
      mark          = 1'b1;
      mark_last     = input_open;
      mark_overflow = input_open & ~pin_start;
      mark_lost     = pin_start;
      input_open_next = 1'b0;
    end

    // End the packet after 48 cycles without a sample
    if (input_open) begin
      if (pin_valid) begin
        idle_count_next = 6'd0;
      end else if (idle_count == IDLE_END) begin
        mark            = 1'b1;
        mark_last       = 1'b1;
        input_open_next = 1'b0;
      end else begin
        idle_count_next = idle_count + 6'd1;
      end
    end

    // Stop filling a packet that the write side dropped
    if (drop_now && !(fifo_next[0].start && left != 2'd0) && !(fifo_next[1].start && left == 2'd2)) begin
      input_open_next = 1'b0;
    end

    // Mark the end on the newest buffered sample, or ask the write side directly
    if (mark && left != 2'd0) begin
      fifo_next[left[1]].last     = fifo_next[left[1]].last | mark_last;
      fifo_next[left[1]].overflow = fifo_next[left[1]].overflow | mark_overflow;
      fifo_next[left[1]].lost     = fifo_next[left[1]].lost | mark_lost;
    end else if (mark) begin
      close_request_next = 1'b1;
    end

    fifo_count_next = left;
  end

  // Decide the write and the data-path read, one of each a slot
  always_comb begin
    logic       head_start;
    logic       head_last;
    logic       head_overflow;
    logic       head_lost;
    logic       close_old;
    logic       close_now;
    logic       overflow_now;
    logic [1:0] aborts;
    logic [10:0] abort_sum;

    head_start           = fifo[0].start;
    head_last            = fifo[0].last;
    head_overflow        = fifo[0].overflow;
    head_lost            = fifo[0].lost;
    close_old            = close_request | (pop & head_start);
    close_now            = 1'b0;
    overflow_now         = 1'b0;
    write_open_next      = write_open;
    write_base_next      = write_base;
    write_count_next     = write_count;
    write_estimated_next = write_estimated;
    write_queued_next    = write_queued;
    write_pointer_next   = write_pointer;
    waiting_next         = waiting;
    waiting_first_next   = waiting_first;
    reading_next         = reading;
    read_pointer_next    = read_pointer;
    read_first_next      = read_first;
    read_index_next      = read_index;
    aborts_before_next   = aborts_before;
    aborts_after_next    = aborts_after;
    aborts_lost_next     = 2'd0;
    abort_sum            = 11'd0;
    write_now            = 1'b0;
    start_now            = 1'b0;
    drop_now             = 1'b0;
    read_now             = 1'b0;
    end_now              = 1'b0;
    end_code_now         = CODE_ABORTED[1:0];
    read_address         = read_pointer;
    read_number_first    = read_first;
    read_number          = read_index;
    aborts               = 2'd0;

    // Give the estimates to the newest packet
    if (est_done && write_queued && waiting.valid) begin
      waiting_next.estimated = 1'b1;
    end else if (est_done && write_queued) begin
      reading_next.estimated = 1'b1;
    end else if (est_done && write_open) begin
      write_estimated_next = 1'b1;
    end

    if (phase == WRITE_PHASE) begin
      // Step 0 ends the packet that a new start or the idle gap closes, then opens and writes.
      // Step 1 ends the packet just written. A packet joins the data path as its 330th sample is
      // written, so that its report keeps its place.
      for (int step = 0; step < 2; step++) begin
        if (write_open_next && !write_queued_next && write_count_next >= FULL_ESTIMATE) begin
          waiting_next       = '{valid: 1'b1, estimated: write_estimated_next, stop: 10'd0, closed: 1'b0,
                                 overflow: 1'b0};
          waiting_first_next = write_base_next + DATA_START;
          write_queued_next  = 1'b1;
        end
        if (write_open_next && (step == 0 ? close_old : close_now)) begin
          if (!write_queued_next) begin
            aborts = aborts + 2'd1;
          end else if (waiting_next.valid) begin
            waiting_next.closed   = 1'b1;
            waiting_next.stop     = write_pointer_next;
            waiting_next.overflow = overflow_now;
          end else begin
            reading_next.closed   = 1'b1;
            reading_next.stop     = write_pointer_next;
            reading_next.overflow = overflow_now;
          end
          write_open_next = 1'b0;
        end
        if (step == 0) begin
          // Open the next packet
          if (pop && head_start) begin
            write_open_next      = 1'b1;
            write_base_next      = write_pointer;
            write_count_next     = 10'd0;
            write_estimated_next = 1'b0;
            write_queued_next    = 1'b0;
            start_now            = 1'b1;
          end

          // Write the sample, or drop the packet when the line is full. A packet that would join
          // while another waits is dropped at its sample 329 too, because only one can wait.
          if (pop && write_open_next) begin
            if (full || (waiting_next.valid && !write_queued_next && write_count_next == LAST_ESTIMATE)) begin
              drop_now     = 1'b1;
              overflow_now = 1'b1;
            end else begin
              write_now          = 1'b1;
              write_pointer_next = write_pointer + 10'd1;
              write_count_next   = (write_count_next == 10'h3ff) ? write_count_next : write_count_next + 10'd1;
            end
          end
          close_now    = drop_now | (pop & head_last);
          overflow_now = overflow_now | head_overflow;
        end
      end

      if (pop && head_lost) begin
        aborts = aborts + 2'd1;
      end
      // Count the aborts up to the limit. Those past it lose their reports, which the command
      // handler counts as lost.
      abort_sum = (waiting_next.valid ? {1'b0, aborts_after} : {1'b0, aborts_before}) + 11'(aborts);
      if (abort_sum > {1'b0, ABORT_LIMIT}) begin
        aborts_lost_next = 2'(abort_sum - {1'b0, ABORT_LIMIT});
        abort_sum        = {1'b0, ABORT_LIMIT};
      end
      if (waiting_next.valid) begin
        aborts_after_next = abort_sum[9:0];
      end else begin
        aborts_before_next = abort_sum[9:0];
      end
    end

    // Read one sample or send one end a slot, once the packet's estimates have come. An end
    // waits while marker_hold is 1, so that the FFT engine's queue always has room for it.
    if (phase == READ_PHASE) begin
      if (!reading.valid && aborts_before == 10'd0 && waiting.valid) begin
        reading_next       = waiting_next;
        read_pointer_next  = waiting_first;
        read_first_next    = 1'b1;
        read_index_next    = 16'd0;
        waiting_next.valid = 1'b0;
        aborts_before_next = aborts_after;
        aborts_after_next  = 10'd0;
      end
      read_address      = read_pointer_next;
      read_number_first = read_first_next;
      read_number       = read_index_next;
      if (reading_next.valid && reading_next.estimated) begin
        if (read_pointer_next != (reading_next.closed ? reading_next.stop : write_pointer)) begin
          read_now          = ~hold;
          read_pointer_next = read_pointer_next + {9'd0, ~hold};
          read_first_next   = read_first_next & hold;
          read_index_next   = read_index_next + {15'd0, ~hold};
        end else if (reading_next.closed && !marker_hold) begin
          end_now            = 1'b1;
          end_code_now       = reading_next.overflow ? CODE_OVERFLOW[1:0] : CODE_COMPLETE[1:0];
          reading_next.valid = 1'b0;
        end
      end else if (!reading_next.valid && aborts_before != 10'd0 && !marker_hold) begin
        end_now            = 1'b1;
        aborts_before_next = aborts_before - 10'd1;
      end
    end
  end

  // Hold the input state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open    <= 1'b0;
      idle_count    <= 6'd0;
      close_request <= 1'b0;
      fifo_count    <= 2'd0;
    end else if (restart) begin
      input_open    <= 1'b0;
      idle_count    <= 6'd0;
      close_request <= 1'b0;
      fifo_count    <= 2'd0;
    end else begin
      input_open    <= input_open_next;
      idle_count    <= idle_count_next;
      close_request <= close_request_next;
      fifo_count    <= fifo_count_next;
    end
  end

  // Gate the input buffer. It moves only with a sample at the pins, a pop or the idle end.
  assign fifo_enable = pin_valid | pop | (input_open & (idle_count == IDLE_END));

  rxfe_clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (fifo_enable),
    .test_enable (test_enable),
    .gclk        (fifo_gclk)
  );

  always_ff @(posedge fifo_gclk) begin
    fifo <= fifo_next;
  end

  // Gate the packet state. Outside restart and est_done it changes only in phase 5 with a pop or
  // an open packet, and in phase 2 with a packet being read or waiting or an end marker due. The
  // gate is also open while rst_n is low, so that a reset which never falls in a two-state
  // simulation still clears the bank at an edge.
  assign packet_enable = ~rst_n | restart | est_done | ((phase == WRITE_PHASE) & (pop | write_open))
                       | ((phase == READ_PHASE) & (reading.valid | waiting.valid | (aborts_before != 10'd0)));

  rxfe_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (packet_enable),
    .test_enable (test_enable),
    .gclk        (packet_gclk)
  );

  always_ff @(posedge packet_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_open      <= 1'b0;
      write_base      <= 10'd0;
      write_count     <= 10'd0;
      write_estimated <= 1'b0;
      write_queued    <= 1'b0;
      write_pointer   <= 10'd0;
      reading         <= '0;
      read_pointer    <= 10'd0;
      read_first      <= 1'b1;
      read_index      <= 16'd0;
      waiting         <= '0;
      waiting_first   <= 10'd0;
      aborts_before   <= 10'd0;
      aborts_after    <= 10'd0;
    end else if (restart) begin
      write_open      <= 1'b0;
      write_estimated <= 1'b0;
      write_queued    <= 1'b0;
      write_pointer   <= 10'd0;
      reading         <= '0;
      waiting         <= '0;
      waiting_first   <= 10'd0;
      aborts_before   <= 10'd0;
      aborts_after    <= 10'd0;
    end else begin
      write_open      <= write_open_next;
      write_base      <= write_base_next;
      write_count     <= write_count_next;
      write_estimated <= write_estimated_next;
      write_queued    <= write_queued_next;
      write_pointer   <= write_pointer_next;
      reading         <= reading_next;
      read_pointer    <= read_pointer_next;
      read_first      <= read_first_next;
      read_index      <= read_index_next;
      waiting         <= waiting_next;
      waiting_first   <= waiting_first_next;
      aborts_before   <= aborts_before_next;
      aborts_after    <= aborts_after_next;
    end
  end

  // Drive the macro and the estimator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req      <= 1'b0;
      ram_we       <= 1'b0;
      request_kind <= READ_NONE;
      est_start    <= 1'b0;
      est_valid    <= 1'b0;
      lag16_wanted <= 1'b0;
      lag64_wanted <= 1'b0;
      end_request  <= 1'b0;
      aborts_lost  <= 2'd0;
    end else if (restart) begin
      ram_req      <= 1'b0;
      ram_we       <= 1'b0;
      request_kind <= READ_NONE;
      est_start    <= 1'b0;
      est_valid    <= 1'b0;
      lag16_wanted <= 1'b0;
      lag64_wanted <= 1'b0;
      end_request  <= 1'b0;
      aborts_lost  <= 2'd0;
    end else begin
      ram_req      <= write_now | read_now | (phase == LAG16_PHASE && lag16_wanted)
                    | (phase == LAG64_PHASE && lag64_wanted);
      ram_we       <= write_now;
      request_kind <= read_now ? READ_DATA
                    : (phase == LAG16_PHASE && lag16_wanted) ? READ_LAG16
                    : (phase == LAG64_PHASE && lag64_wanted) ? READ_LAG64 : READ_NONE;
      est_start    <= write_now & start_now;
      est_valid    <= write_now & (write_count_next <= FULL_ESTIMATE);
      end_request  <= end_now;
      aborts_lost  <= aborts_lost_next;
      if (phase == WRITE_PHASE) begin
        lag16_wanted <= write_now & (write_count_next > 10'd32) & (write_count_next <= 10'd160);
        lag64_wanted <= write_now & (write_count_next > 10'd256) & (write_count_next <= 10'd320);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ram_addr <= write_pointer[8:0];
    end else if (read_now) begin
      ram_addr <= read_address[8:0];
    end else if (phase == LAG16_PHASE) begin
      ram_addr <= lag_address - 9'd16;
    end else if (phase == LAG64_PHASE) begin
      ram_addr <= lag_address - 9'd64;
    end
    if (read_now) begin
      request_first <= read_number_first;
      request_index <= read_number;
    end
    if (end_now) begin
      end_request_code <= end_code_now;
    end
  end

  // Gate the write data and the lag base, which load only with a write, so only with a pop
  rxfe_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (write_data_gclk)
  );

  always_ff @(posedge write_data_gclk) begin
    if (write_now) begin
      ram_wdata   <= {fifo[0].i, fifo[0].q};
      lag_address <= write_pointer[8:0];
    end
  end

  // Follow the reads to their data, two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_kind <= READ_NONE;
      end_flight  <= 1'b0;
      lag16_valid <= 1'b0;
      lag64_valid <= 1'b0;
      dp_valid    <= 1'b0;
      dp_end      <= 1'b0;
      bist_report <= 1'b0;
    end else if (restart) begin
      flight_kind <= READ_NONE;
      end_flight  <= 1'b0;
      lag16_valid <= 1'b0;
      lag64_valid <= 1'b0;
      dp_valid    <= 1'b0;
      dp_end      <= 1'b0;
      bist_report <= 1'b0;
    end else begin
      flight_kind <= request_kind;
      end_flight  <= end_request;
      lag16_valid <= (flight_kind == READ_LAG16);
      lag64_valid <= (flight_kind == READ_LAG64);
      dp_valid    <= (flight_kind == READ_DATA);
      dp_end      <= end_flight;
      bist_report <= pin_valid & pin_start & bist_block;
    end
  end

  always_ff @(posedge clk) begin
    flight_first    <= request_first;
    flight_index    <= request_index;
    end_flight_code <= end_request_code;
    if (flight_kind == READ_DATA) begin
      dp_first <= flight_first;
      dp_index <= flight_index;
    end
    if (end_flight) begin
      end_code <= end_flight_code;
    end
  end

  // The delay line ends packets with COMPLETE, OVERFLOW or ABORTED, so bit 2 of the code is 0
  assign dp_end_code = {1'b0, end_code};

  // The estimator reads its sample only with est_valid, the cycle after the write, when the write
  // data and the count still hold that sample
  assign est_i     = ram_wdata[31:16];
  assign est_q     = ram_wdata[15:0];
  assign est_index = write_count - 10'd1;

  assign lag16_i = ram_rdata[31:16];
  assign lag16_q = ram_rdata[15:0];
  assign lag64_i = ram_rdata[31:16];
  assign lag64_q = ram_rdata[15:0];
  assign dp_i    = ram_rdata[31:16];
  assign dp_q    = ram_rdata[15:0];

  assign packet_open = input_open | write_open;
  assign busy = packet_open | (fifo_count != 2'd0) | close_request | reading.valid | waiting.valid
              | (aborts_before != 10'd0) | (aborts_after != 10'd0) | (request_kind != READ_NONE)
              | (flight_kind != READ_NONE) | end_request | end_flight
              | est_start | est_valid | lag16_valid | lag64_valid | dp_valid | dp_end;

  // Check one access a slot phase, and writes in phase 0 only
  port_schedule: assert property (@(posedge clk) disable iff (!rst_n || restart)
    ram_req |-> (ram_we ? phase == 3'd0 : (phase >= 3'd1 && phase <= 3'd3)));

  lag16_in_phase: assert property (@(posedge clk) disable iff (!rst_n || restart)
    request_kind == READ_LAG16 |-> phase == 3'd1);

  lag64_in_phase: assert property (@(posedge clk) disable iff (!rst_n || restart)
    request_kind == READ_LAG64 |-> phase == 3'd2);

  data_in_phase: assert property (@(posedge clk) disable iff (!rst_n || restart)
    request_kind == READ_DATA |-> phase == 3'd3);

  // Check that the data path reads only what has been written, and that a write never reaches an
  // unread sample
  read_behind_write: assert property (@(posedge clk) disable iff (!rst_n || restart)
    read_now |-> (write_pointer - read_address) >= 10'd1 && (write_pointer - read_address) <= 10'd512);

  write_behind_read: assert property (@(posedge clk) disable iff (!rst_n || restart)
    write_now && protected_any |-> (write_pointer - protected_first) < 10'd512);

  one_waiting_packet: assert property (@(posedge clk) disable iff (!rst_n || restart)
    waiting.valid && phase == WRITE_PHASE |-> !(write_open && !write_queued && write_count_next >= FULL_ESTIMATE));

  // Check that the estimates of a packet come before the next packet opens
  estimates_in_time: assert property (@(posedge clk) disable iff (!rst_n || restart)
    start_now && write_queued |-> (waiting.valid ? waiting_next.estimated : reading_next.estimated));

  // A count at its limit stays there, and an abort past it is lost, never wrapped
  aborts_fit: assert property (@(posedge clk) disable iff (!rst_n || restart)
    phase == WRITE_PHASE |-> aborts_before_next >= aborts_before && aborts_after_next >= aborts_after
      && (aborts_lost_next == 2'd0 || (waiting_next.valid ? aborts_after_next : aborts_before_next) == ABORT_LIMIT));

  last_estimate_sent: assert property (@(posedge clk) disable iff (!rst_n || restart)
    est_valid |-> est_index <= LAST_ESTIMATE);

endmodule
