// Output reorder and tone port

module rxfe_reorder #(
  parameter int STALL_LIMIT = 1920
) (
  input  logic        clk,
  input  logic        test_enable,
  // The assertions and the bank gates also read rst_n
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        restart,
  output logic        busy,

  input  logic        symbol_begin,
  input  logic        tone_write,
  input  logic [5:0]  tone_write_index,
  input  logic [31:0] tone_write_data,
  input  logic        symbol_end,
  input  logic        symbol_wide,
  input  logic        packet_end,
  input  logic [2:0]  packet_code,
  input  logic        packet_ht,
  output logic        slot_available,
  output logic        marker_free,

  output logic        ram_req,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  output logic        tone_valid,
  input  logic        tone_ready,
  output logic [15:0] tone_i,
  output logic [15:0] tone_q,
  output logic [5:0]  tone_index,
  output logic        tone_last,

  output logic        report_valid,
  output logic [2:0]  report_code,
  output logic        report_ht,
  output logic [15:0] report_symbols
);

  // Slots and descriptors
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [2:0] slots_used;
  logic       slot_open;
  logic [4:0] descriptor [8];
  logic [3:0] descriptor_write;
  logic [3:0] descriptor_read;
  logic [2:0] markers;
  logic       marker_space;
  logic       descriptor_push;
  logic [4:0] descriptor_entry;
  logic       descriptor_valid;
  logic [4:0] head;
  logic       head_end;

  // Read engine
  logic       sending;
  logic       discarding;
  logic       wide;
  logic [5:0] read_tone;
  logic       read_issue;
  logic       read_last;
  logic       pop_symbol;
  logic       pop_marker;
  logic [1:0] marker_wait;
  logic       in_flight [1:3];
  logic [2:0] fifo_count;
  logic [2:0] credit;

  // Prefetch buffer
  logic [31:0] fifo [4];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic        fifo_push;
  logic        fifo_pop;

  // Tone port
  logic        first_tone;
  logic [5:0]  next_index;
  logic        ready_seen;
  logic        valid_seen;
  logic        last_seen;
  logic        transfer_seen;
  logic        load;

  // Packet accounting
  logic [11:0] stall_count;
  logic        cut;
  logic [15:0] delivered;

  // Bank clocks
  logic        control_enable;
  logic        control_gclk;
  logic        descriptor_gclk;
  logic        address_enable;
  logic        address_gclk;
  logic        write_data_gclk;
  logic        fifo_gclk;
  logic        tone_gclk;
  logic        report_enable;
  logic        report_gclk;

  // Gate the slot and read control. It changes only at restart, at the equalizer's symbol and
  // packet strobes, when a descriptor can start, while a slot is dropped, at the last transfer of
  // a symbol and with a read. Every gate in front of reset registers is also open while rst_n is
  // low, so that a reset which never falls in a two-state simulation still clears them at an edge.
  assign control_enable = ~rst_n | restart | symbol_begin | symbol_end | packet_end | pop_symbol | pop_marker
                        | discarding | (transfer_seen & last_seen) | read_issue;

  rxfe_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gclk        (control_gclk)
  );

  // Reserve and fill write slots
  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      slot_open <= 1'b0;
    end else if (restart) begin
      write_slot <= 2'd0;
      slot_open <= 1'b0;
    end else begin
      if (symbol_begin) begin
        slot_open <= 1'b1;
      end
      if (symbol_end) begin
        slot_open <= 1'b0;
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  assign slot_available = slots_used < 3'd4 && !slot_open;
  // Count a marker taken in the cycle before, still in packet_end, as held. marker_space is the
  // room for the marker in packet_end, which marker_room checks.
  assign marker_space = markers < 3'd4;
  assign marker_free = markers + 3'(packet_end) < 3'd4;

  // Queue symbols and end markers in order: {end, wide or ht, code}
  assign descriptor_push = symbol_end || packet_end;
  assign descriptor_entry = symbol_end ? {1'b0, symbol_wide, 3'd0} : {1'b1, packet_ht, packet_code};
  assign descriptor_valid = descriptor_write != descriptor_read;
  assign head = descriptor[descriptor_read[2:0]];
  assign head_end = head[4];

  rxfe_clock_gate u_gate_descriptor (
    .clk         (clk),
    .enable      (descriptor_push),
    .test_enable (test_enable),
    .gclk        (descriptor_gclk)
  );

  always_ff @(posedge descriptor_gclk) begin
    if (descriptor_push) begin
      descriptor[descriptor_write[2:0]] <= descriptor_entry;
    end
  end

  // Start a symbol once the previous one has left the port
  assign pop_symbol = descriptor_valid && !head_end && !sending && !discarding && fifo_count == 3'd0 && !in_flight[1] && !in_flight[2] && !in_flight[3] && !tone_valid && !valid_seen;
  assign pop_marker = descriptor_valid && head_end && !sending && !discarding && fifo_count == 3'd0 && !in_flight[1] && !in_flight[2] && !in_flight[3] && !tone_valid && !valid_seen
                    && marker_wait == 2'd0;

  // Space marker pops by the four cycles of a report on a free status stream, so that a burst of
  // markers cannot overfill the command handler's report queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_wait <= 2'd0;
    end else if (restart) begin
      marker_wait <= 2'd0;
    end else if (pop_marker) begin
      marker_wait <= 2'd3;
    end else if (marker_wait != 2'd0) begin
      marker_wait <= marker_wait - 2'd1;
    end
  end

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_write <= 4'd0;
      descriptor_read <= 4'd0;
      markers <= 3'd0;
      slots_used <= 3'd0;
      read_slot <= 2'd0;
      sending <= 1'b0;
      discarding <= 1'b0;
      wide <= 1'b0;
      read_tone <= 6'd0;
    end else if (restart) begin
      descriptor_write <= 4'd0;
      descriptor_read <= 4'd0;
      markers <= 3'd0;
      slots_used <= 3'd0;
      read_slot <= 2'd0;
      sending <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (descriptor_push) begin
        descriptor_write <= descriptor_write + 4'd1;
      end
      if (pop_symbol || pop_marker) begin
        descriptor_read <= descriptor_read + 4'd1;
      end
      if (packet_end && !pop_marker) begin
        markers <= markers + 3'd1;
      end else if (pop_marker && !packet_end) begin
        markers <= markers - 3'd1;
      end
      if (symbol_begin && !(discarding || (transfer_seen && last_seen))) begin
        slots_used <= slots_used + 3'd1;
      end else if (!symbol_begin && (discarding || (transfer_seen && last_seen))) begin
        slots_used <= slots_used - 3'd1;
      end
      if (pop_symbol) begin
        wide <= head[3];
        read_tone <= head[3] ? 6'd36 : 6'd38;
        if (cut) begin
          discarding <= 1'b1;
        end else begin
          sending <= 1'b1;
        end
      end
      if (discarding) begin
        discarding <= 1'b0;
        read_slot <= read_slot + 2'd1;
      end
      if (read_issue) begin
        read_tone <= read_tone == 6'd63 ? 6'd1 : read_tone + 6'd1;
        if (read_last) begin
          sending <= 1'b0;
        end
      end
      if (transfer_seen && last_seen) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  // Read tones in natural order, skipping DC
  assign credit = fifo_count + 3'(in_flight[1]) + 3'(in_flight[2]) + 3'(in_flight[3]);
  assign read_issue = sending && !tone_write && credit < 3'd4;
  assign read_last = read_tone == (wide ? 6'd28 : 6'd26);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 3; k++) begin
        in_flight[k] <= 1'b0;
      end
    end else if (restart) begin
      for (int k = 1; k <= 3; k++) begin
        in_flight[k] <= 1'b0;
      end
    end else begin
      in_flight[1] <= read_issue;
      in_flight[2] <= in_flight[1];
      in_flight[3] <= in_flight[2];
    end
  end

  // Share the single port, equalizer writes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req <= 1'b0;
      ram_we <= 1'b0;
    end else if (restart) begin
      ram_req <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_req <= tone_write || read_issue;
      ram_we <= tone_write;
    end
  end

  // Load the address and write data only for a request, and keep them in other cycles, in which
  // the macro does not read them
  assign address_enable = tone_write | read_issue;

  // Read by the macro only with ram_req, set from address_enable in the cycle before
  rxfe_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (test_enable),
    .gclk        (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    ram_addr <= tone_write ? {write_slot, tone_write_index} : {read_slot, read_tone};
  end

  // Read by the macro only with ram_req and ram_we, set from tone_write in the cycle before
  rxfe_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (tone_write),
    .test_enable (test_enable),
    .gclk        (write_data_gclk)
  );

  always_ff @(posedge write_data_gclk) begin
    ram_wdata <= tone_write_data;
  end

  // Hold read data until the port takes it
  assign fifo_push = in_flight[3];
  assign load = !tone_valid && fifo_count != 3'd0;
  assign fifo_pop = load;

  rxfe_clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (fifo_push),
    .test_enable (test_enable),
    .gclk        (fifo_gclk)
  );

  always_ff @(posedge fifo_gclk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= ram_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else if (restart) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // Offer a tone until the demapper takes it. The raw tone_ready pin drops tone_valid at the
  // edge that moves the tone, since a registered ready would present the same tone twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else if (restart) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= load || (tone_valid && !tone_ready);
    end
  end

  // Count the tone index at the port, since tones leave in natural order and a symbol starts
  // only after the previous one has left
  assign next_index = first_tone ? (wide ? 6'd36 : 6'd38) : (tone_index == 6'd63) ? 6'd1 : tone_index + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_tone <= 1'b0;
    end else if (pop_symbol) begin
      first_tone <= 1'b1;
    end else if (load) begin
      first_tone <= 1'b0;
    end
  end

  rxfe_clock_gate u_gate_tone (
    .clk         (clk),
    .enable      (~rst_n | load),
    .test_enable (test_enable),
    .gclk        (tone_gclk)
  );

  always_ff @(posedge tone_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tone_last <= 1'b0;
      tone_index <= 6'd0;
      tone_i <= 16'd0;
      tone_q <= 16'd0;
    end else if (load) begin
      tone_last <= next_index == (wide ? 6'd28 : 6'd26);
      tone_index <= next_index;
      tone_i <= fifo[fifo_read][31:16];
      tone_q <= fifo[fifo_read][15:0];
    end
  end

  // Register the port for the accounting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      ready_seen <= tone_ready;
      valid_seen <= tone_valid && !restart;
      last_seen <= tone_last;
    end
  end

  assign transfer_seen = valid_seen && ready_seen;

  // Gate the accounting. It changes only at restart, around a report, in a stall seen at the port,
  // when the allowance is first passed and at the last transfer of a symbol.
  assign report_enable = ~rst_n | restart | pop_marker | report_valid | (valid_seen & ~ready_seen)
                       | ((stall_count > 12'(STALL_LIMIT)) & ~cut) | (transfer_seen & last_seen);

  rxfe_clock_gate u_gate_report (
    .clk         (clk),
    .enable      (report_enable),
    .test_enable (test_enable),
    .gclk        (report_gclk)
  );

  // Count stalls and delivered symbols of the packet in transfer
  always_ff @(posedge report_gclk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= 12'd0;
      cut <= 1'b0;
      delivered <= 16'd0;
      report_valid <= 1'b0;
      report_code <= 3'd0;
      report_ht <= 1'b0;
    end else if (restart) begin
      stall_count <= 12'd0;
      cut <= 1'b0;
      delivered <= 16'd0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= pop_marker;
      if (report_valid) begin
        delivered <= 16'd0;
      end
      if (pop_marker) begin
        report_code <= cut ? 3'd2 : head[2:0];
        report_ht <= head[3];
        stall_count <= 12'd0;
        cut <= 1'b0;
      end else begin
        if (valid_seen && !ready_seen && stall_count <= 12'(STALL_LIMIT)) begin
          stall_count <= stall_count + 12'd1;
        end
        if (stall_count > 12'(STALL_LIMIT)) begin
          cut <= 1'b1;
        end
        if (transfer_seen && last_seen) begin
          delivered <= delivered + 16'd1;
        end
      end
    end
  end

  // The count stays until the report cycle, in which no transfer can end, since a marker waits for
  // an idle port
  assign report_symbols = delivered;

  assign busy = descriptor_valid || slots_used != 3'd0 || sending || discarding || fifo_count != 3'd0 || tone_valid || valid_seen || in_flight[1] || in_flight[2] || in_flight[3];

  // Overflow checks
  slot_reserve: assert property (@(posedge clk) disable iff (!rst_n) !(symbol_begin && !slot_available))
    else $error("reorder slot reserved with none free");

  tone_in_slot: assert property (@(posedge clk) disable iff (!rst_n) !(tone_write && !slot_open))
    else $error("tone written outside a reserved slot");

  descriptor_space: assert property (@(posedge clk) disable iff (!rst_n) !(descriptor_push && descriptor_write - descriptor_read == 4'd8))
    else $error("reorder descriptor queue overflow");

  marker_room: assert property (@(posedge clk) disable iff (!rst_n) !(packet_end && !marker_space))
    else $error("end marker without room");

  prefetch_room: assert property (@(posedge clk) disable iff (!rst_n) !(fifo_push && fifo_count == 3'd4 && !fifo_pop))
    else $error("prefetch buffer overflow");

  address_loaded: assert property (@(posedge clk) disable iff (!rst_n) ram_req |-> $past(address_enable))
    else $error("macro address not loaded with its request");

  write_data_loaded: assert property (@(posedge clk) disable iff (!rst_n) (ram_req && ram_we) |-> $past(tone_write))
    else $error("macro write data not loaded with its request");

  port_hold: assert property (@(posedge clk) disable iff (!rst_n || restart) (tone_valid && !tone_ready) |=> (tone_valid && $stable({tone_i, tone_q, tone_index, tone_last})))
    else $error("tone changed while stalled");

endmodule
