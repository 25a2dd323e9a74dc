// FFT engine

module rxfe_fft #(
  parameter int HOLD_LEAD = 10
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        restart,
  output logic        clock_enable,
  output logic        busy,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_index,
  input  logic        in_end,
  input  logic [2:0]  in_end_code,
  output logic        hold,
  output logic        marker_hold,

  output logic        bank0_a_req,
  output logic [7:0]  bank0_a_addr,
  input  logic [31:0] bank0_a_rdata,
  output logic        bank0_b_req,
  output logic [7:0]  bank0_b_addr,
  output logic [31:0] bank0_b_wdata,
  output logic        bank1_a_req,
  output logic [7:0]  bank1_a_addr,
  input  logic [31:0] bank1_a_rdata,
  output logic        bank1_b_req,
  output logic [7:0]  bank1_b_addr,
  output logic [31:0] bank1_b_wdata,

  output logic        packet_start,
  output logic        set_valid,
  output logic [2:0]  set_id,
  output logic [2:0]  set_tag,
  output logic        set_end,
  output logic        set_started,
  input  logic        set_take,
  input  logic        release_valid,
  input  logic [2:0]  release_set,
  input  logic        transform_req,
  input  logic [2:0]  transform_set,
  input  logic        transform_inverse,
  output logic        transform_done,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [2:0]  access_set,
  input  logic [5:0]  access_point,
  input  logic [31:0] access_wdata,
  output logic        access_rvalid,
  output logic [31:0] access_rdata
);

  localparam logic [2:0] DRAIN_CYCLES = 3'd6;
  localparam logic [6:0] LTF1_LEAD = 7'd27;
  localparam logic [6:0] LTF_PERIOD = 7'd63;
  localparam logic [6:0] SYMBOL_PERIOD = 7'd79;

  // Set allocation
  logic [7:0] free_mask;
  logic [7:0] free_next;
  logic [2:0] next_set;
  logic       next_valid;
  logic [2:0] lowest_free;
  logic [7:0] reserved;
  logic       allocate;

  // Window tracker
  logic       in_packet;
  logic       in_window;
  logic [6:0] to_start;
  logic [5:0] position;
  logic [2:0] window_tag;
  logic [2:0] fill_set;
  logic       sample_first;
  logic       sample_tracked;
  logic       window_begin;
  logic       window_sample;
  logic [5:0] sample_position;
  logic [2:0] sample_set;
  logic       window_complete;
  logic       window_open_after;
  logic       window_drop;

  // Input write request
  logic        iw_valid;
  logic        iw_write;
  logic        iw_bank;
  logic [7:0]  iw_row;
  logic [31:0] iw_data;
  logic        iw_push;
  logic [2:0]  iw_tag;
  logic        iw_first;

  // End marker waiting for its queue slot
  logic       end_pending;
  // End codes from the delay line are 0 to 3
  logic [1:0] end_code;
  logic       end_started;

  // Queue of sets and end markers, and the tag of each set
  logic [4:0] queue [16];
  logic [2:0] set_tags [8];
  logic [4:0] write_pointer;
  logic [4:0] transform_pointer;
  logic [4:0] read_pointer;
  logic [4:0] queue_count;
  logic       push_set;
  logic       push_end;
  logic [4:0] push_entry;
  logic [4:0] head_entry;
  logic       transform_end;
  logic [2:0] transform_set_id;
  logic       transform_waiting;
  logic       skip_marker;
  logic [3:0] packets_open;
  logic       packet_retired;

  // Transform control
  logic       request_pending;
  logic [2:0] request_set;
  logic       request_inverse;
  logic       active;
  logic       active_from_request;
  logic [2:0] active_set;
  logic       active_inverse;
  logic [2:0] pass;
  logic [4:0] butterfly;
  logic [2:0] drain;
  logic       finishing;
  logic       start_request;
  logic       start_queue;
  logic       finish;
  logic       issue;
  logic       steal;
  logic       request_blocked;
  logic       queue_blocked;
  logic       engine_reserved;

  // Butterfly addressing
  logic [4:0] row_x;
  logic [4:0] row_y;
  logic       swap;
  logic [4:0] issue_row0;
  logic [4:0] issue_row1;

  // Bank addresses: both banks take the same set, so it is registered once for each port pair
  logic [2:0]  a_set;
  logic [4:0]  bank0_a_row;
  logic [4:0]  bank1_a_row;
  logic [2:0]  b_set;
  logic [4:0]  bank0_b_row;
  logic [4:0]  bank1_b_row;

  // External accesses
  logic        read_grant;
  logic        read_bank;
  logic        ext_write;
  logic        ext_bank;
  logic [7:0]  ext_row;
  logic [31:0] ext_data;

  // Pipeline stages 1 to 6. A stage holds a butterfly or an external write, never both, so one
  // field carries {pass, butterfly} for the one and {bank, row} for the other.
  logic        stage_bf [1:6];
  logic        stage_ext [1:6];
  logic [8:0]  stage_place [1:6];
  // Each stage of the write data has its own clock gate, so each is a register of its own
  logic [31:0] stage_ext_data1;
  logic [31:0] stage_ext_data2;
  logic [31:0] stage_ext_data3;
  logic        read_swap;
  logic [4:0]  read_twiddle;
  logic        write_swap;
  logic [4:0]  write_row0;
  logic [4:0]  write_row1;
  logic        stage_read [1:3];
  logic        stage_read_bank [1:3];
  logic        pipe_busy;

  // Butterfly data path
  logic [31:0]        data_x;
  logic [31:0]        data_y;
  logic signed [17:0] rom_re;
  logic signed [17:0] rom_im;
  logic signed [15:0] operand_br;
  logic signed [15:0] operand_bi;
  logic signed [17:0] operand_cr;
  logic signed [17:0] operand_ci;
  logic [31:0]        operand_a;
  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;
  logic [31:0]        product_a;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [18:0] high_re;
  logic signed [18:0] high_im;
  logic               low_re;
  logic               low_im;
  logic [31:0]        sum_a;
  logic [15:0]        plus_re;
  logic [15:0]        plus_im;
  logic [15:0]        minus_re;
  logic [15:0]        minus_im;

  // Bank clock gates. They take clk and an enable ANDed with clock_enable, so each acts as a gate
  // on gclk without a second gate in series on the clock.
  logic input_enable;
  logic input_gclk;
  logic queue_enable;
  logic queue_gclk;
  logic ext_data1_enable;
  logic ext_data1_gclk;
  logic ext_data2_enable;
  logic ext_data2_gclk;
  logic ext_data3_enable;
  logic ext_data3_gclk;
  logic operands_enable;
  logic operands_gclk;
  logic products_enable;
  logic products_gclk;
  logic sums_enable;
  logic sums_gclk;

  // Rows of the two points of a butterfly in the pipeline, {bank 0, bank 1}
  function automatic logic [9:0] butterfly_rows(input logic [2:0] pass_of, input logic [4:0] number);
    logic [4:0] lower;
    logic [4:0] upper;
    case (pass_of)
      3'd0: lower = number;
      3'd1: lower = {number[4:1], 1'b0};
      3'd2: lower = {number[4:2], 1'b0, number[1]};
      3'd3: lower = {number[4:3], 1'b0, number[2:1]};
      3'd4: lower = {number[4], 1'b0, number[3:1]};
      default: lower = {1'b0, number[4:1]};
    endcase
    upper = lower | 5'((6'd1 << pass_of) >> 1);
    return (^number) ? {upper, lower} : {lower, upper};
  endfunction

  function automatic logic [4:0] butterfly_twiddle(input logic [2:0] pass_of, input logic [4:0] number);
    case (pass_of)
      3'd0: return 5'd0;
      3'd1: return {number[0], 4'd0};
      3'd2: return {number[1:0], 3'd0};
      3'd3: return {number[2:0], 2'd0};
      3'd4: return {number[3:0], 1'b0};
      default: return number;
    endcase
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [19:0] sum);
    logic signed [18:0] half;
    half = 19'(sum >>> 1);
    if (half > 19'sd32767) begin
      return 16'h7fff;
    end
    if (half < -19'sd32768) begin
      return 16'h8000;
    end
    return half[15:0];
  endfunction

  // Pick the lowest free set
  always_comb begin
    lowest_free = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (free_mask[k]) begin
        lowest_free = 3'(k);
      end
    end
  end

  // Classify the arriving sample
  assign sample_first = in_valid && in_first;
  assign sample_tracked = in_valid && !in_first && in_packet;
  assign window_begin = sample_tracked && to_start == 7'd0;
  assign window_sample = window_begin || (sample_tracked && in_window);
  assign sample_position = window_begin ? 6'd0 : position;
  assign sample_set = window_begin ? next_set : fill_set;
  assign window_complete = window_sample && sample_position == 6'd63;

  always_comb begin
    window_open_after = in_window;
    if (sample_first) begin
      window_open_after = 1'b0;
    end
    if (window_begin) begin
      window_open_after = 1'b1;
    end
    if (window_complete) begin
      window_open_after = 1'b0;
    end
  end

  assign window_drop = in_end && window_open_after;
  assign allocate = !next_valid && free_mask != 8'd0;
  assign reserved = next_valid ? 8'd1 << next_set : 8'd0;

  // Track the windows of the packet
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      in_window <= 1'b0;
      to_start <= 7'd0;
      position <= 6'd0;
      window_tag <= 3'd0;
      fill_set <= 3'd0;
    end else if (restart) begin
      in_packet <= 1'b0;
      in_window <= 1'b0;
    end else begin
      if (sample_first) begin
        in_packet <= 1'b1;
        to_start <= LTF1_LEAD;
        window_tag <= 3'd0;
      end
      if (sample_tracked) begin
        if (window_begin) begin
          to_start <= window_tag == 3'd0 ? LTF_PERIOD : SYMBOL_PERIOD;
          fill_set <= next_set;
        end else begin
          to_start <= to_start - 7'd1;
        end
        position <= sample_position + 6'd1;
      end
      if (window_complete && window_tag != 3'd7) begin
        window_tag <= window_tag + 3'd1;
      end
      in_window <= window_open_after;
      if (in_end) begin
        in_packet <= 1'b0;
        in_window <= 1'b0;
      end
    end
  end

  // Keep one set ready for the next window
  always_comb begin
    free_next = free_mask;
    if (window_drop) begin
      free_next[sample_set] = 1'b1;
    end
    if (release_valid) begin
      free_next[release_set] = 1'b1;
    end
    if (allocate) begin
      free_next[lowest_free] = 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= 8'hff;
      next_valid <= 1'b0;
      next_set <= 3'd0;
    end else if (restart) begin
      free_mask <= 8'hff;
      next_valid <= 1'b0;
    end else begin
      free_mask <= free_next;
      if (allocate) begin
        next_valid <= 1'b1;
        next_set <= lowest_free;
      end else if (window_begin) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Register the input write
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      iw_valid <= 1'b0;
      iw_push <= 1'b0;
      iw_first <= 1'b0;
    end else if (restart) begin
      iw_valid <= 1'b0;
      iw_push <= 1'b0;
      iw_first <= 1'b0;
    end else begin
      if (window_sample) begin
        iw_valid <= 1'b1;
        iw_push <= window_complete;
      end else if (iw_write) begin
        iw_valid <= 1'b0;
      end
      iw_first <= sample_first;
    end
  end

  // Gate the input write with the window sample
  assign input_enable = window_sample && clock_enable;

  rxfe_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (test_enable),
    .gclk        (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    iw_bank <= ^sample_position;
    iw_row <= {sample_set, sample_position[0], sample_position[1], sample_position[2], sample_position[3], sample_position[4]};
    iw_data <= {in_i, in_q};
    iw_tag <= window_tag;
  end

  assign packet_start = iw_first;

  // Hold the end marker until the last set is queued
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      end_code <= 2'd0;
      end_started <= 1'b0;
    end else if (restart) begin
      end_pending <= 1'b0;
    end else if (in_end) begin
      end_pending <= 1'b1;
      end_code <= in_end_code[1:0];
      end_started <= in_packet || sample_first;
    end else if (push_end) begin
      end_pending <= 1'b0;
    end
  end

  // Queue entry: {end, started, set or end code}
  assign push_set = iw_write && iw_push;
  assign push_end = end_pending && !push_set;
  assign push_entry = push_set ? {1'b0, 1'b1, iw_row[7:5]} : {1'b1, end_started, 1'b0, end_code};
  assign head_entry = queue[read_pointer[3:0]];
  assign transform_end = queue[transform_pointer[3:0]][4];
  assign transform_set_id = queue[transform_pointer[3:0]][2:0];
  assign transform_waiting = transform_pointer != write_pointer;
  assign skip_marker = transform_waiting && transform_end;
  assign queue_count = write_pointer - read_pointer;

  assign set_valid = read_pointer != transform_pointer;
  assign set_end = head_entry[4];
  assign set_started = head_entry[3];
  assign set_id = head_entry[2:0];
  assign set_tag = set_end ? 3'd0 : set_tags[head_entry[2:0]];
  assign packet_retired = set_take && set_end && set_started;

  // Gate the queue and tags with the push
  assign queue_enable = (push_set || push_end) && clock_enable;

  rxfe_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gclk        (queue_gclk)
  );

  // Keep the tag with its set, which is queued once until the equalizer releases it
  always_ff @(posedge queue_gclk) begin
    if (push_set || push_end) begin
      queue[write_pointer[3:0]] <= push_entry;
    end
    if (push_set) begin
      set_tags[iw_row[7:5]] <= iw_tag;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      transform_pointer <= 5'd0;
      read_pointer <= 5'd0;
      packets_open <= 4'd0;
    end else if (restart) begin
      write_pointer <= 5'd0;
      transform_pointer <= 5'd0;
      read_pointer <= 5'd0;
      packets_open <= 4'd0;
    end else begin
      if (push_set || push_end) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (skip_marker || (finish && !active_from_request)) begin
        transform_pointer <= transform_pointer + 5'd1;
      end
      if (set_take) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (sample_first && !packet_retired) begin
        packets_open <= packets_open + 4'd1;
      end else if (packet_retired && !sample_first) begin
        packets_open <= packets_open - 4'd1;
      end
    end
  end

  // Hold a transform while a write to its set is still in flight
  always_comb begin
    request_blocked = iw_valid && iw_row[7:5] == request_set;
    queue_blocked = iw_valid && iw_row[7:5] == transform_set_id;
    for (int k = 1; k <= 6; k++) begin
      request_blocked = request_blocked || (stage_ext[k] && stage_place[k][7:5] == request_set);
      queue_blocked = queue_blocked || (stage_ext[k] && stage_place[k][7:5] == transform_set_id);
    end
  end

  // Choose the next transform
  assign start_request = !active && request_pending && !request_blocked;
  assign start_queue = !active && !request_pending && !engine_reserved && transform_waiting && !transform_end && !queue_blocked;
  assign finish = active && finishing && drain == 3'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_set <= 3'd0;
      request_inverse <= 1'b0;
    end else if (restart) begin
      request_pending <= 1'b0;
    end else if (transform_req) begin
      request_pending <= 1'b1;
      request_set <= transform_set;
      request_inverse <= transform_inverse;
    end else if (start_request) begin
      request_pending <= 1'b0;
    end
  end

  // Keep the engine for the forward transform that follows an inverse one, so that a symbol
  // arriving in the short gap between them cannot delay the smoothing by a whole transform.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      engine_reserved <= 1'b0;
    end else if (restart) begin
      engine_reserved <= 1'b0;
    end else if (finish && active_from_request && active_inverse) begin
      engine_reserved <= 1'b1;
    end else if (start_request) begin
      engine_reserved <= 1'b0;
    end
  end

  // Step through six passes of 32 butterflies. A pass follows the previous one without a gap:
  // butterfly i of pass p+1 needs points written by butterflies up to i+16 of pass p, so its
  // read comes at least 9 cycles after the write lands, stolen cycles only adding to that.
  assign steal = iw_valid || access_req;
  assign issue = active && !finishing && drain == 3'd0 && !steal;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_from_request <= 1'b0;
      active_set <= 3'd0;
      active_inverse <= 1'b0;
      pass <= 3'd0;
      butterfly <= 5'd0;
      drain <= 3'd0;
      finishing <= 1'b0;
      transform_done <= 1'b0;
    end else if (restart) begin
      active <= 1'b0;
      drain <= 3'd0;
      finishing <= 1'b0;
      transform_done <= 1'b0;
    end else begin
      transform_done <= finish && active_from_request;
      if (start_request || start_queue) begin
        active <= 1'b1;
        active_from_request <= start_request;
        active_set <= start_request ? request_set : transform_set_id;
        active_inverse <= start_request && request_inverse;
        pass <= 3'd0;
        butterfly <= 5'd0;
        drain <= 3'd0;
        finishing <= 1'b0;
      end else if (finish) begin
        active <= 1'b0;
        finishing <= 1'b0;
      end else if (issue) begin
        butterfly <= butterfly + 5'd1;
        if (butterfly == 5'd31 && pass == 3'd5) begin
          drain <= DRAIN_CYCLES;
          finishing <= 1'b1;
        end else if (butterfly == 5'd31) begin
          pass <= pass + 3'd1;
        end
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // Place the butterfly's two points
  always_comb begin
    case (pass)
      3'd0: begin
        row_x = butterfly;
      end
      3'd1: begin
        row_x = {butterfly[4:1], 1'b0};
      end
      3'd2: begin
        row_x = {butterfly[4:2], 1'b0, butterfly[1]};
      end
      3'd3: begin
        row_x = {butterfly[4:3], 1'b0, butterfly[2:1]};
      end
      3'd4: begin
        row_x = {butterfly[4], 1'b0, butterfly[3:1]};
      end
      default: begin
        row_x = {1'b0, butterfly[4:1]};
      end
    endcase
  end

  assign row_y = row_x | 5'((6'd1 << pass) >> 1);
  assign swap = ^butterfly;
  assign issue_row0 = swap ? row_y : row_x;
  assign issue_row1 = swap ? row_x : row_y;

  // Take every equalizer access at once; an input write yields to an equalizer write for one cycle
  assign read_grant = access_req && !access_write && !restart;
  assign read_bank = ^access_point;
  assign iw_write = iw_valid && !(access_req && access_write);
  assign ext_write = iw_write || (access_req && access_write && !restart);
  assign ext_bank = iw_write ? iw_bank : ^access_point;
  assign ext_row = iw_write ? iw_row : {access_set, access_point[5:1]};
  assign ext_data = iw_write ? iw_data : access_wdata;

  // Drive the read ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_a_req <= 1'b0;
      bank1_a_req <= 1'b0;
    end else if (restart) begin
      bank0_a_req <= 1'b0;
      bank1_a_req <= 1'b0;
    end else begin
      bank0_a_req <= issue || (read_grant && !read_bank);
      bank1_a_req <= issue || (read_grant && read_bank);
    end
  end

  always_ff @(posedge clk) begin
    a_set <= issue ? active_set : access_set;
    bank0_a_row <= issue ? issue_row0 : access_point[5:1];
    bank1_a_row <= issue ? issue_row1 : access_point[5:1];
  end

  // Advance the stage valid bits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++) begin
        stage_bf[k] <= 1'b0;
        stage_ext[k] <= 1'b0;
      end
      for (int k = 1; k <= 3; k++) begin
        stage_read[k] <= 1'b0;
      end
    end else if (restart) begin
      for (int k = 1; k <= 6; k++) begin
        stage_bf[k] <= 1'b0;
        stage_ext[k] <= 1'b0;
      end
      for (int k = 1; k <= 3; k++) begin
        stage_read[k] <= 1'b0;
      end
    end else begin
      stage_bf[1] <= issue;
      stage_ext[1] <= ext_write;
      stage_read[1] <= read_grant;
      for (int k = 2; k <= 6; k++) begin
        stage_bf[k] <= stage_bf[k-1];
        stage_ext[k] <= stage_ext[k-1];
      end
      for (int k = 2; k <= 3; k++) begin
        stage_read[k] <= stage_read[k-1];
      end
    end
  end

  // Carry places down the pipeline
  always_ff @(posedge gclk) begin
    stage_place[1] <= ext_write ? {ext_bank, ext_row} : {1'b0, pass, butterfly};
    stage_read_bank[1] <= read_bank;
    for (int k = 2; k <= 6; k++) begin
      stage_place[k] <= stage_place[k-1];
    end
    for (int k = 2; k <= 3; k++) begin
      stage_read_bank[k] <= stage_read_bank[k-1];
    end
  end

  // Carry write data down the pipeline, each stage loading only behind an external write
  assign ext_data1_enable = ext_write && clock_enable;
  assign ext_data2_enable = stage_ext[1] && clock_enable;
  assign ext_data3_enable = stage_ext[2] && clock_enable;

  // Read under stage_ext[1]
  rxfe_clock_gate u_gate_ext_data1 (
    .clk         (clk),
    .enable      (ext_data1_enable),
    .test_enable (test_enable),
    .gclk        (ext_data1_gclk)
  );

  // Read under stage_ext[2]
  rxfe_clock_gate u_gate_ext_data2 (
    .clk         (clk),
    .enable      (ext_data2_enable),
    .test_enable (test_enable),
    .gclk        (ext_data2_gclk)
  );

  // Read under stage_ext[3]
  rxfe_clock_gate u_gate_ext_data3 (
    .clk         (clk),
    .enable      (ext_data3_enable),
    .test_enable (test_enable),
    .gclk        (ext_data3_gclk)
  );

  always_ff @(posedge ext_data1_gclk) begin
    stage_ext_data1 <= ext_data;
  end

  always_ff @(posedge ext_data2_gclk) begin
    stage_ext_data2 <= stage_ext_data1;
  end

  always_ff @(posedge ext_data3_gclk) begin
    stage_ext_data3 <= stage_ext_data2;
  end

  // Find the banks, twiddle and rows of a butterfly again where they are needed
  assign read_swap = ^stage_place[3][4:0];
  assign read_twiddle = butterfly_twiddle(stage_place[3][7:5], stage_place[3][4:0]);
  assign write_swap = ^stage_place[6][4:0];
  assign {write_row0, write_row1} = butterfly_rows(stage_place[6][7:5], stage_place[6][4:0]);

  // Return equalizer reads
  assign access_rvalid = stage_read[3];
  assign access_rdata = stage_read_bank[3] ? bank1_a_rdata : bank0_a_rdata;

  // Load operands
  assign data_x = read_swap ? bank1_a_rdata : bank0_a_rdata;
  assign data_y = read_swap ? bank0_a_rdata : bank1_a_rdata;

  rxfe_twiddle u_twiddle (
    .index      (read_twiddle),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  assign operands_enable = stage_bf[3] && clock_enable;

  // Read under stage_bf[4]
  rxfe_clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (operands_enable),
    .test_enable (test_enable),
    .gclk        (operands_gclk)
  );

  always_ff @(posedge operands_gclk) begin
    operand_br <= data_y[31:16];
    operand_bi <= data_y[15:0];
    operand_cr <= rom_re;
    operand_ci <= active_inverse ? -rom_im : rom_im;
  end

  always_ff @(posedge gclk) begin
    operand_a <= stage_bf[3] ? data_x : stage_ext_data3;
  end

  // Multiply
  assign products_enable = stage_bf[4] && clock_enable;

  // Read under stage_bf[5]
  rxfe_clock_gate u_gate_products (
    .clk         (clk),
    .enable      (products_enable),
    .test_enable (test_enable),
    .gclk        (products_gclk)
  );

  always_ff @(posedge products_gclk) begin
    product_rr <= operand_br * operand_cr;
    product_ii <= operand_bi * operand_ci;
    product_ri <= operand_br * operand_ci;
    product_ir <= operand_bi * operand_cr;
  end

  always_ff @(posedge gclk) begin
    product_a <= operand_a;
  end

  // Sum the products
  assign sum_re = 35'(product_rr) - 35'(product_ii);
  assign sum_im = 35'(product_ri) + 35'(product_ir);

  assign sums_enable = stage_bf[5] && clock_enable;

  // Read under stage_bf[6]
  rxfe_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (sums_enable),
    .test_enable (test_enable),
    .gclk        (sums_gclk)
  );

  always_ff @(posedge sums_gclk) begin
    high_re <= sum_re[34:16];
    high_im <= sum_im[34:16];
    low_re <= sum_re[15:0] != 16'd0;
    low_im <= sum_im[15:0] != 16'd0;
  end

  always_ff @(posedge gclk) begin
    sum_a <= product_a;
  end

  // Add, round half up and saturate
  assign plus_re = round_saturate(20'(signed'(sum_a[31:16])) + 20'(high_re) + 20'sd1);
  assign plus_im = round_saturate(20'(signed'(sum_a[15:0])) + 20'(high_im) + 20'sd1);
  assign minus_re = round_saturate(20'(signed'(sum_a[31:16])) - 20'(high_re) + (low_re ? 20'sd0 : 20'sd1));
  assign minus_im = round_saturate(20'(signed'(sum_a[15:0])) - 20'(high_im) + (low_im ? 20'sd0 : 20'sd1));

  // Drive the write ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_b_req <= 1'b0;
      bank1_b_req <= 1'b0;
    end else if (restart) begin
      bank0_b_req <= 1'b0;
      bank1_b_req <= 1'b0;
    end else begin
      bank0_b_req <= stage_bf[6] || (stage_ext[6] && !stage_place[6][8]);
      bank1_b_req <= stage_bf[6] || (stage_ext[6] && stage_place[6][8]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_bf[6]) begin
      b_set <= active_set;
      bank0_b_row <= write_row0;
      bank1_b_row <= write_row1;
      bank0_b_wdata <= write_swap ? {minus_re, minus_im} : {plus_re, plus_im};
      bank1_b_wdata <= write_swap ? {plus_re, plus_im} : {minus_re, minus_im};
    end else begin
      b_set <= stage_place[6][7:5];
      bank0_b_row <= stage_place[6][4:0];
      bank1_b_row <= stage_place[6][4:0];
      bank0_b_wdata <= sum_a;
      bank1_b_wdata <= sum_a;
    end
  end

  assign bank0_a_addr = {a_set, bank0_a_row};
  assign bank1_a_addr = {a_set, bank1_a_row};
  assign bank0_b_addr = {b_set, bank0_b_row};
  assign bank1_b_addr = {b_set, bank1_b_row};

  // Request the gated clock
  always_comb begin
    pipe_busy = 1'b0;
    for (int k = 1; k <= 6; k++) begin
      pipe_busy = pipe_busy || stage_bf[k] || stage_ext[k];
    end
    for (int k = 1; k <= 3; k++) begin
      pipe_busy = pipe_busy || stage_read[k];
    end
  end

  assign busy = in_packet || (free_mask | reserved) != 8'hff || write_pointer != read_pointer || active || request_pending || iw_valid || iw_first || end_pending || pipe_busy || packets_open != 4'd0 || transform_done;
  assign clock_enable = busy || restart || in_valid || in_end || allocate || set_take || release_valid || transform_req || access_req;

  // Stop reads before a window that has no set
  assign hold = (in_packet && !next_valid && to_start <= 7'(HOLD_LEAD)) || queue_count >= 5'd12 || packets_open >= 4'd7;

  // Hold end markers while the queue holds 11 or more entries. A marker takes 32 cycles from the
  // data path's decision to its push, and the five reads or markers of the slots before it may
  // each push an entry first, so the marker finds at most 15 entries.
  assign marker_hold = queue_count >= 5'd11;

  // Hazard checks
  // The checks are off during reset only, so rst_n is sampled here as well as used as the flops' reset.
  /* verilator lint_off SYNCASYNCNET */
  property no_port_clash(logic a_req, logic [7:0] a_addr, logic b_req, logic [7:0] b_addr);
    @(posedge clk) disable iff (!rst_n) !(a_req && b_req && a_addr == b_addr);
  endproperty

  bank0_ports: assert property (no_port_clash(bank0_a_req, bank0_a_addr, bank0_b_req, bank0_b_addr))
    else $error("bank 0 read and write on one row");
  bank1_ports: assert property (no_port_clash(bank1_a_req, bank1_a_addr, bank1_b_req, bank1_b_addr))
    else $error("bank 1 read and write on one row");

  // Flag a read of a row whose write is still in the pipeline. The check finds the rows of a
  // pending butterfly on its own, so that a fault in the pipeline's decode cannot hide itself.
  logic stale_read;

  function automatic logic [9:0] check_rows(input logic [2:0] pass_of, input logic [4:0] number);
    logic [4:0] first;
    logic [4:0] second;
    case (pass_of)
      3'd0: first = number;
      3'd1: first = {number[4:1], 1'b0};
      3'd2: first = {number[4:2], 1'b0, number[1]};
      3'd3: first = {number[4:3], 1'b0, number[2:1]};
      3'd4: first = {number[4], 1'b0, number[3:1]};
      default: first = {1'b0, number[4:1]};
    endcase
    second = first | 5'((6'd1 << pass_of) >> 1);
    return (^number) ? {second, first} : {first, second};
  endfunction

  always_comb begin
    logic [4:0] row0;
    logic [4:0] row1;
    stale_read = 1'b0;
    for (int k = 1; k <= 6; k++) begin
      {row0, row1} = check_rows(stage_place[k][7:5], stage_place[k][4:0]);
      if (stage_ext[k]) begin
        stale_read = stale_read || (issue && stage_place[k][7:0] == {active_set, stage_place[k][8] ? issue_row1 : issue_row0});
        stale_read = stale_read || (read_grant && stage_place[k][8] == read_bank && stage_place[k][7:0] == {access_set, access_point[5:1]});
      end
      if (stage_bf[k]) begin
        stale_read = stale_read || (issue && (row0 == issue_row0 || row1 == issue_row1));
        stale_read = stale_read || (read_grant && access_set == active_set && access_point[5:1] == (read_bank ? row1 : row0));
      end
    end
  end

  read_after_write: assert property (@(posedge clk) disable iff (!rst_n) !stale_read)
    else $error("row read before its pending write");

  window_has_set: assert property (@(posedge clk) disable iff (!rst_n) !(window_begin && !next_valid))
    else $error("window started without a free set");

  release_owned: assert property (@(posedge clk) disable iff (!rst_n)
    !(release_valid && (free_mask[release_set] || reserved[release_set] || (in_window && release_set == fill_set) || (active && release_set == active_set))))
    else $error("set released while not held by the equalizer");

  access_owned: assert property (@(posedge clk) disable iff (!rst_n)
    !(access_req && (free_mask[access_set] || (in_window && access_set == fill_set) || (active && access_set == active_set) || (next_valid && access_set == next_set))))
    else $error("equalizer access to a set it does not hold");

  spaced_writes: assert property (@(posedge clk) disable iff (!rst_n) (access_req && access_write) |=> !(access_req && access_write))
    else $error("equalizer writes in consecutive cycles");

  input_write_free: assert property (@(posedge clk) disable iff (!rst_n) !(window_sample && iw_valid && !iw_write))
    else $error("input write overtaken by the next sample");

  queue_space: assert property (@(posedge clk) disable iff (!rst_n) !((push_set || push_end) && queue_count == 5'd16))
    else $error("set queue overflow");

  end_code_range: assert property (@(posedge clk) disable iff (!rst_n) !(in_end && in_end_code[2]))
    else $error("end code above 3");

  first_index: assert property (@(posedge clk) disable iff (!rst_n) !(sample_first && in_index != 16'd0))
    else $error("first sample with a nonzero index");

  window_index: assert property (@(posedge clk) disable iff (!rst_n) !(window_begin && in_index[3:0] != 4'd12))
    else $error("window start off the guard interval grid");

  // Each gated pipeline bank must have loaded in the cycle before its item is read
  ext_data1_loaded: assert property (@(posedge clk) disable iff (!rst_n) stage_ext[1] |-> $past(ext_data1_enable))
    else $error("write data read from stage 1 without its load");
  ext_data2_loaded: assert property (@(posedge clk) disable iff (!rst_n) stage_ext[2] |-> $past(ext_data2_enable))
    else $error("write data read from stage 2 without its load");
  ext_data3_loaded: assert property (@(posedge clk) disable iff (!rst_n) stage_ext[3] |-> $past(ext_data3_enable))
    else $error("write data read from stage 3 without its load");
  operands_loaded: assert property (@(posedge clk) disable iff (!rst_n) stage_bf[4] |-> $past(operands_enable))
    else $error("operands read without their load");
  products_loaded: assert property (@(posedge clk) disable iff (!rst_n) stage_bf[5] |-> $past(products_enable))
    else $error("products read without their load");
  sums_loaded: assert property (@(posedge clk) disable iff (!rst_n) stage_bf[6] |-> $past(sums_enable))
    else $error("sums read without their load");
  /* verilator lint_on SYNCASYNCNET */

endmodule
