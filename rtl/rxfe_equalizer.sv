// Channel estimate and equalizer

module rxfe_equalizer (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  output logic        clock_enable,
  output logic        busy,

  input  logic        packet_start,
  input  logic        set_valid,
  input  logic [2:0]  set_id,
  input  logic [2:0]  set_tag,
  input  logic        set_end,
  input  logic        set_started,
  output logic        set_take,
  output logic        release_valid,
  output logic [2:0]  release_set,
  output logic        transform_req,
  output logic [2:0]  transform_set,
  output logic        transform_inverse,
  input  logic        transform_done,
  output logic        access_req,
  output logic        access_write,
  output logic [2:0]  access_set,
  output logic [5:0]  access_point,
  output logic [31:0] access_wdata,
  input  logic        access_rvalid,
  input  logic [31:0] access_rdata,

  input  logic [1:0]  format,
  input  logic        bist_invalidate,
  output logic        estimates_valid,
  output logic [2:0]  exponent,

  output logic        ram_req,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  input  logic        rb_req,
  input  logic [7:0]  rb_addr,
  output logic        rb_valid,
  output logic [31:0] rb_rdata,

  output logic        symbol_begin,
  output logic        tone_write,
  output logic [5:0]  tone_write_index,
  output logic [31:0] tone_write_data,
  output logic        symbol_end,
  output logic        symbol_wide,
  output logic        packet_end,
  output logic [2:0]  packet_code,
  output logic        packet_ht,
  input  logic        slot_available,
  input  logic        marker_space
);

  localparam logic [63:0] LEGACY_NEGATIVE = 64'h0a60530000567d4c;
  localparam logic [63:0] HT_NEGATIVE = 64'h0a60530018567d4c;
  localparam logic [63:0] PILOTS = 64'h0200080000200080;
  localparam int DEPTH = 12;

  typedef enum logic [3:0] {
    IDLE,
    RAW,
    FILL,
    INVERSE,
    COPY,
    FIT,
    FORWARD,
    RECIP,
    EQUALIZE
  } phase_t;

  typedef enum logic [1:0] {
    MUL_SUB,
    MUL_ADD,
    MUL_FIRST,
    MUL_SECOND
  } mode_t;

  // Sequencer
  phase_t     phase;
  logic [8:0] item;
  logic [3:0] step;
  logic [8:0] count;
  logic [3:0] last_step;
  logic [3:0] tail;
  logic       phase_done;
  logic       issue;
  logic [5:0] issue_bin;

  // Packet state
  logic       packet_open;
  logic       ltf_held;
  logic [2:0] ltf_set;
  logic [2:0] work_set;
  logic [2:0] other_set;
  logic       auto_format;
  logic       format_ht;
  logic       estimate_ht;
  logic       detect_symbol;
  logic       dispatch;
  logic [2:0] dispatch_seq;

  // Packet formats in arrival order
  logic [1:0] format_queue [8];
  logic [3:0] format_write;
  logic [3:0] format_read;
  logic [1:0] packet_format;

  // Item pipeline
  logic [DEPTH:1] pipe_valid;
  logic [5:0] pipe_bin [1:DEPTH];

  // Memory data
  logic [31:0] fft_word;
  logic [31:0] store_word;
  logic [31:0] x_word;
  logic [22:0] gain_re_word;
  logic [15:0] average_re;
  logic [15:0] average_im;
  logic [31:0] raw_word;
  logic [15:0] re_hold;

  // Shared multipliers
  logic               mul_issue;
  logic signed [15:0] mul_a0_next;
  logic signed [17:0] mul_b0_next;
  logic signed [15:0] mul_a1_next;
  logic signed [17:0] mul_b1_next;
  mode_t              mul_mode_next;
  logic               mul_acc_next;
  logic [4:0]         mul_shift_next;
  logic               mul_wide_next;
  logic signed [15:0] mul_a0;
  logic signed [17:0] mul_b0;
  logic signed [15:0] mul_a1;
  logic signed [17:0] mul_b1;
  mode_t              mul_mode [1:2];
  logic               mul_acc [1:2];
  logic [4:0]         mul_shift [1:3];
  logic               mul_wide [1:4];
  logic signed [33:0] product0;
  logic signed [33:0] product1;
  logic signed [35:0] mul_term;
  logic signed [35:0] mul_sum;
  logic signed [36:0] mul_shifted;
  logic signed [35:0] mul_half;
  logic [17:0]        mul_result;

  // Slope table
  logic [5:0]         slope_bin;
  logic [4:0]         slope_index;
  logic               slope_negate;
  logic signed [17:0] rom_re;
  logic signed [17:0] rom_im;
  logic signed [17:0] slope_re;
  logic signed [17:0] slope_im;

  // Peak and exponent
  logic [15:0] peak;
  logic [15:0] peak_word_re;
  logic [15:0] peak_word_im;
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;
  logic [2:0]  exponent_work;
  logic [2:0]  exponent_next;
  logic [2:0]  exponent_room;
  logic [2:0]  tap_exponent;
  logic [2:0]  fit_exponent;

  // Fill shift and fit of the kept taps
  logic [4:0]         dc_shift;
  logic [31:0]        fold_sum;
  logic [7:0]         fit_index [1:3];
  logic signed [17:0] fit_coef;
  logic [1:0]         mul_fold_next;
  logic [1:0]         mul_fold [1:2];
  logic signed [35:0] mul_sum_im;
  logic signed [35:0] fold_re;
  logic signed [35:0] fold_im;
  logic signed [35:0] fit_im_hold;
  logic signed [35:0] fit_source;
  logic [6:0]         zero_point;
  logic               zero_write;

  // Reciprocal stages
  logic [31:0] norm_value;
  logic [31:0] norm_adjusted;
  logic [4:0]  norm_zeros;
  logic [4:0]  divide_zeros;
  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [17:0] quotient;
  logic [34:0] trial;
  // A non-negative trial is below the divisor, so its bits 33:32 are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] trial1;
  logic [34:0] trial2;
  logic [34:0] trial3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  prepare_bin;
  logic        prepare_used;
  logic [4:0]  prepare_zeros;
  logic [5:0]  finish_bin;
  logic        finish_used;
  logic [15:0] finish_re;
  logic [4:0]  finish_zeros;
  logic [4:0]  finish_shift;
  logic [4:0]  finish_drop;

  // Format detection
  logic [21:0] sum_re;
  logic [21:0] sum_im;
  logic [15:0] result_magnitude;

  // Memory requests
  logic        fft_read;
  logic        fft_write;
  logic [2:0]  fft_set;
  logic [5:0]  fft_point;
  logic [31:0] fft_data;
  logic        store_op;
  logic        store_write;
  logic [7:0]  store_addr;
  logic [31:0] store_data;
  logic        readback_issue;
  logic        readback_pending;
  logic        readback_flight [1:3];

  // Bank clock gates
  logic       multiply_phase;
  logic [5:1] multiply_trail;
  logic       multiply_active;
  logic       real_hold_load;
  logic       operand_enable;
  logic       multiply_enable;
  logic       fold_enable;
  logic       fit_hold_enable;
  logic       real_hold_enable;
  logic       coefficient_enable;
  logic       divisor_enable;
  logic       divider_enable;
  logic       bin_enable;
  logic       fft_word_enable;
  logic       store_word_enable;
  logic       access_enable;
  logic       x_word_enable;
  logic       raw_enable;
  logic       gain_enable;
  logic       readback_enable;
  logic       store_port_enable;
  logic       operand_gclk;
  logic       multiply_gclk;
  logic       fold_gclk;
  logic       fit_hold_gclk;
  logic       real_hold_gclk;
  logic       coefficient_gclk;
  logic       divisor_gclk;
  logic       divider_gclk;
  logic       bin_gclk;
  logic       fft_word_gclk;
  logic       store_word_gclk;
  logic       access_gclk;
  logic       x_word_gclk;
  logic       raw_gclk;
  logic       gain_gclk;
  logic       readback_gclk;
  logic       store_port_gclk;

  function automatic logic [5:0] bitrev(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic signed [5:0] tone_of(input logic [5:0] bin);
    return signed'(bin);
  endfunction

  function automatic logic used_bin(input logic [5:0] bin, input logic ht);
    logic signed [5:0] k;
    k = signed'(bin);
    if (k == 6'sd0) begin
      return 1'b0;
    end
    if (ht) begin
      return k >= -6'sd28 && k <= 6'sd28;
    end
    return k >= -6'sd26 && k <= 6'sd26;
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  // Magnitude of a 16-bit value, 32768 at most, so it fits 16 unsigned bits
  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-signed'({value[15], value})) : value;
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [4:0] zeros;
    zeros = 5'd31;
    for (int k = 0; k < 32; k++) begin
      if (value[k]) begin
        zeros = 5'(31 - k);
      end
    end
    return zeros;
  endfunction

  // Folded fit matrices, upper triangles row by row, as the model's FIT_TABLE
  localparam logic signed [17:0] FIT_LEGACY_SUM [36] = '{
    18'sd8991, -18'sd5795, 18'sd7251, -18'sd7076, 18'sd7109, -18'sd5365, 18'sd3922, -18'sd1033,
    18'sd12011, -18'sd9190, 18'sd9864, -18'sd9184, 18'sd7675, -18'sd4929, 18'sd1813, 18'sd15665,
    -18'sd11731, 18'sd11677, -18'sd9110, 18'sd6464, -18'sd1876, 18'sd16748, -18'sd11940, 18'sd9955,
    -18'sd6477, 18'sd2331, 18'sd16018, -18'sd9348, 18'sd6627, -18'sd1940, 18'sd11979, -18'sd5070,
    18'sd1879, 18'sd7819, -18'sd995, 18'sd4644
  };
  localparam logic signed [17:0] FIT_LEGACY_DIFFERENCE [36] = '{
    18'sd7214, -18'sd4049, 18'sd4943, -18'sd5750, 18'sd6433, -18'sd6964, 18'sd7325, -18'sd7508,
    18'sd9980, -18'sd7869, 18'sd9868, -18'sd11723, 18'sd13282, -18'sd14407, 18'sd14996, 18'sd15313,
    -18'sd14732, 18'sd18102, -18'sd21001, 18'sd23128, -18'sd24253, 18'sd24053, -18'sd25052,
    18'sd29486, -18'sd32764, 18'sd34506, 18'sd35992, -18'sd37891, 18'sd42344, -18'sd44717,
    18'sd49381, -18'sd50792, 18'sd53731, 18'sd61190, -18'sd60460, 18'sd68152
  };
  localparam logic signed [17:0] FIT_HT_SUM [36] = '{
    18'sd5706, -18'sd1251, 18'sd1597, -18'sd1083, 18'sd1278, -18'sd628, 18'sd710, 18'sd20,
    18'sd5664, -18'sd1250, 18'sd1410, -18'sd938, 18'sd960, -18'sd374, 18'sd314, 18'sd5699,
    -18'sd1095, 18'sd1290, -18'sd640, 18'sd717, 18'sd17, 18'sd5375, -18'sd823, 18'sd879, -18'sd318,
    18'sd300, 18'sd5145, -18'sd468, 18'sd600, 18'sd49, 18'sd4721, -18'sd144, 18'sd253, 18'sd4475,
    18'sd109, 18'sd4279
  };
  localparam logic signed [17:0] FIT_HT_DIFFERENCE [36] = '{
    18'sd6796, -18'sd3407, 18'sd4104, -18'sd4753, 18'sd5321, -18'sd5777, 18'sd6096, -18'sd6261,
    18'sd8478, -18'sd5345, 18'sd6246, -18'sd7036, 18'sd7672, -18'sd8118, 18'sd8347, 18'sd10670,
    -18'sd7728, 18'sd8741, -18'sd9558, 18'sd10130, -18'sd10425, 18'sd13216, -18'sd10344, 18'sd11331,
    -18'sd12024, 18'sd12380, 18'sd15851, -18'sd12893, 18'sd13692, -18'sd14103, 18'sd18250,
    -18'sd15038, 18'sd15494, 18'sd20079, -18'sd16470, 18'sd21069
  };

  // Table entry of term (i, j) of a symmetric 8x8 half
  function automatic logic [5:0] fit_entry(input logic [2:0] row, input logic [2:0] term);
    logic [2:0] low;
    logic [2:0] high;
    logic [5:0] start;
    low = row < term ? row : term;
    high = row < term ? term : row;
    case (low)
      3'd0: start = 6'd0;
      3'd1: start = 6'd8;
      3'd2: start = 6'd15;
      3'd3: start = 6'd21;
      3'd4: start = 6'd26;
      3'd5: start = 6'd30;
      3'd6: start = 6'd33;
      default: start = 6'd35;
    endcase
    return start + 6'(high - low);
  endfunction

  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
    return 16'((17'(signed'(a)) + 17'(signed'(b)) + 17'sd1) >>> 1);
  endfunction

  function automatic logic [15:0] half_difference(input logic [15:0] a, input logic [15:0] b);
    return 16'((17'(signed'(a)) - 17'(signed'(b)) + 17'sd1) >>> 1);
  endfunction

  // Fill shift: used bins at full weight, edge bins at 2^-6
  function automatic logic [4:0] fill_shift(input logic used, input logic [2:0] shift);
    return (used ? 5'd16 : 5'd22) - 5'(shift);
  endfunction

  // Store word that a fill item multiplies: its own raw word, the nearest edge tone's, or tones -1 and 1 for DC
  function automatic logic [5:0] fill_source(input logic [5:0] bin, input logic second, input logic ht);
    if (bin == 6'd0) begin
      return second ? 6'd1 : 6'd63;
    end
    if (used_bin(bin, ht)) begin
      return bin;
    end
    if (bin[5]) begin
      return ht ? 6'd36 : 6'd38;
    end
    return ht ? 6'd28 : 6'd26;
  endfunction

  // Tone of an equalized item, -e..-1 then 1..e
  function automatic logic [5:0] equalize_tone(input logic [6:0] index, input logic wide);
    logic [6:0] edge_count;
    edge_count = wide ? 7'd28 : 7'd26;
    if (index < edge_count) begin
      return 6'(index - edge_count);
    end
    return 6'(index - edge_count + 7'd1);
  endfunction

  // Items and last step of each phase; phases without items hold the count at item
  always_comb begin
    count = item;
    last_step = 4'd1;
    case (phase)
      RAW, FILL: begin
        count = 9'd64;
      end
      COPY: begin
        count = 9'd16;
        last_step = 4'd0;
      end
      FIT: begin
        count = 9'd128;
        last_step = 4'd0;
      end
      RECIP: begin
        count = 9'd66;
        last_step = 4'd9;
      end
      EQUALIZE: begin
        count = symbol_wide ? 9'd56 : 9'd52;
      end
      default: begin
        count = item;
      end
    endcase
  end

  // Count items and move between phases
  assign phase_done = item == count && tail == 4'd0 && phase != IDLE && phase != INVERSE && phase != FORWARD;

  always_comb begin
    issue = 1'b0;
    issue_bin = 6'(item);
    if (item != count && step == 4'd0) begin
      case (phase)
        RAW: begin
          issue = 1'b1;
        end
        FILL: begin
          issue = 1'b1;
          issue_bin = item == 9'd63 ? 6'd0 : 6'(item + 9'd1);
        end
        COPY: begin
          issue = 1'b1;
          issue_bin = item[0] ? 6'(4'd15 - {1'b0, item[3:1]}) : 6'(item[3:1]);
        end
        FIT: begin
          issue = 1'b1;
          issue_bin = {item[2:0] == 3'd0, item[3:0] == 4'd15, item[3], item[6:4]};
        end
        EQUALIZE: begin
          issue = 1'b1;
          issue_bin = equalize_tone(item[6:0], symbol_wide);
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end
  end

  // Pick the next queue entry
  assign packet_format = format_queue[format_read[2:0]];
  assign dispatch_seq = set_tag - 3'd2;

  always_comb begin
    dispatch = 1'b0;
    if (phase == IDLE && set_valid && !restart) begin
      if (set_end) begin
        dispatch = marker_space;
      end else if (set_tag < 3'd2) begin
        dispatch = 1'b1;
      end else if (format_ht && (dispatch_seq == 3'd3 || dispatch_seq == 3'd4)) begin
        dispatch = 1'b1;
      end else begin
        dispatch = slot_available;
      end
    end
  end

  assign set_take = dispatch;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      item <= 9'd0;
      step <= 4'd0;
      tail <= 4'd0;
      packet_open <= 1'b0;
      ltf_held <= 1'b0;
      ltf_set <= 3'd0;
      work_set <= 3'd0;
      other_set <= 3'd0;
      auto_format <= 1'b0;
      format_ht <= 1'b0;
      estimate_ht <= 1'b0;
      detect_symbol <= 1'b0;
      symbol_wide <= 1'b0;
      symbol_begin <= 1'b0;
      symbol_end <= 1'b0;
      packet_end <= 1'b0;
      packet_code <= 3'd0;
      packet_ht <= 1'b0;
      release_valid <= 1'b0;
      release_set <= 3'd0;
      transform_req <= 1'b0;
      transform_set <= 3'd0;
      transform_inverse <= 1'b0;
      format_write <= 4'd0;
      format_read <= 4'd0;
      estimates_valid <= 1'b0;
      exponent <= 3'd0;
      exponent_work <= 3'd0;
      fit_exponent <= 3'd0;
    end else if (restart) begin
      phase <= IDLE;
      item <= 9'd0;
      tail <= 4'd0;
      packet_open <= 1'b0;
      ltf_held <= 1'b0;
      format_ht <= 1'b0;
      symbol_begin <= 1'b0;
      symbol_end <= 1'b0;
      packet_end <= 1'b0;
      release_valid <= 1'b0;
      transform_req <= 1'b0;
      format_write <= 4'd0;
      format_read <= 4'd0;
      if (bist_invalidate) begin
        estimates_valid <= 1'b0;
      end
    end else begin
      symbol_begin <= 1'b0;
      symbol_end <= 1'b0;
      packet_end <= 1'b0;
      release_valid <= 1'b0;
      transform_req <= 1'b0;

      // record the format of each packet that starts
      if (packet_start) begin
        format_queue[format_write[2:0]] <= format;
        format_write <= format_write + 4'd1;
      end

      // count items
      if (item != count) begin
        if (step == last_step) begin
          step <= 4'd0;
          item <= item + 9'd1;
        end else begin
          step <= step + 4'd1;
        end
      end else if (tail != 4'd0) begin
        tail <= tail - 4'd1;
      end

      case (phase)
        IDLE: begin
          if (dispatch && set_end) begin
            packet_end <= 1'b1;
            packet_code <= set_id;
            packet_ht <= packet_open && format_ht;
            packet_open <= 1'b0;
            format_ht <= 1'b0;
            if (set_started) begin
              format_read <= format_read + 4'd1;
            end
            if (ltf_held) begin
              ltf_held <= 1'b0;
              release_valid <= 1'b1;
              release_set <= ltf_set;
            end
          end else if (dispatch && set_tag == 3'd0) begin
            packet_open <= 1'b1;
            ltf_held <= 1'b1;
            ltf_set <= set_id;
            auto_format <= packet_format == 2'd0 || packet_format == 2'd3;
            format_ht <= packet_format == 2'd2;
          end else if (dispatch && set_tag == 3'd1) begin
            ltf_held <= 1'b0;
            work_set <= ltf_set;
            other_set <= set_id;
            estimate_ht <= 1'b0;
            phase <= RAW;
            item <= 9'd0;
            step <= 4'd0;
            tail <= 4'd9;
          end else if (dispatch && format_ht && dispatch_seq == 3'd3) begin
            release_valid <= 1'b1;
            release_set <= set_id;
          end else if (dispatch && format_ht && dispatch_seq == 3'd4) begin
            work_set <= set_id;
            estimate_ht <= 1'b1;
            phase <= RAW;
            item <= 9'd0;
            step <= 4'd0;
            tail <= 4'd9;
          end else if (dispatch) begin
            other_set <= set_id;
            symbol_begin <= 1'b1;
            symbol_wide <= format_ht && set_tag == 3'd7;
            detect_symbol <= auto_format && dispatch_seq == 3'd1;
            phase <= EQUALIZE;
            item <= 9'd0;
            step <= 4'd0;
            tail <= 4'd12;
          end
        end
        RAW: begin
          if (phase_done) begin
            exponent_work <= exponent_next;
            if (!estimate_ht) begin
              release_valid <= 1'b1;
              release_set <= other_set;
            end
            phase <= FILL;
            item <= 9'd0;
            step <= 4'd0;
            tail <= 4'd13;
          end
        end
        FILL: begin
          if (phase_done) begin
            phase <= INVERSE;
            transform_req <= 1'b1;
            transform_set <= work_set;
            transform_inverse <= 1'b1;
          end
        end
        INVERSE: begin
          if (transform_done) begin
            phase <= COPY;
            item <= 9'd0;
            step <= 4'd0;
            tail <= 4'd7;
          end
        end
        COPY: begin
          if (phase_done) begin
            exponent_work <= exponent_work + tap_exponent;
            fit_exponent <= tap_exponent;
            phase <= FIT;
            item <= 9'd0;
            step <= 4'd0;
            tail <= 4'd15;
          end
        end
        FIT: begin
          if (phase_done) begin
            phase <= FORWARD;
            transform_req <= 1'b1;
            transform_set <= work_set;
            transform_inverse <= 1'b0;
          end
        end
        FORWARD: begin
          if (transform_done) begin
            phase <= RECIP;
            item <= 9'd0;
            step <= 4'd0;
            tail <= 4'd0;
          end
        end
        RECIP: begin
          if (phase_done) begin
            estimates_valid <= 1'b1;
            exponent <= exponent_work;
            release_valid <= 1'b1;
            release_set <= work_set;
            phase <= IDLE;
          end
        end
        EQUALIZE: begin
          if (phase_done) begin
            symbol_end <= 1'b1;
            release_valid <= 1'b1;
            release_set <= other_set;
            if (detect_symbol) begin
              format_ht <= 23'(sum_im) > {sum_re, 1'b0};
            end
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      if (bist_invalidate) begin
        estimates_valid <= 1'b0;
      end
    end
  end

  // Advance the item pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        pipe_valid[k] <= 1'b0;
      end
    end else if (restart) begin
      for (int k = 1; k <= DEPTH; k++) begin
        pipe_valid[k] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= issue;
      for (int k = 2; k <= DEPTH; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
      end
    end
  end

  // Every reader of pipe_bin[k] is guarded by pipe_valid[k], and tone_write_index by tone_write
  assign bin_enable = clock_enable && (issue || pipe_valid[DEPTH-1:1] != '0);

  rxfe_clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (bin_enable),
    .test_enable (test_enable),
    .gclk        (bin_gclk)
  );

  always_ff @(posedge bin_gclk) begin
    pipe_bin[1] <= issue_bin;
    for (int k = 2; k <= DEPTH; k++) begin
      pipe_bin[k] <= pipe_bin[k-1];
    end
  end

  // Capture returning memory words
  assign fft_word_enable = clock_enable && access_rvalid;

  rxfe_clock_gate u_gate_fft_word (
    .clk         (clk),
    .enable      (fft_word_enable),
    .test_enable (test_enable),
    .gclk        (fft_word_gclk)
  );

  always_ff @(posedge fft_word_gclk) begin
    fft_word <= access_rdata;
  end

  // A store read returns 4 cycles after its request. FILL, FIT and EQUALIZE read at offsets 0 to 3
  // and take the word at offsets 4 to 7, and RECIP reads at step 6 for step 0 of the next slot.
  assign store_word_enable = clock_enable && (pipe_valid[3] || pipe_valid[4] || pipe_valid[5] || pipe_valid[6] ||
                                              (phase == RECIP && step == 4'd9));

  rxfe_clock_gate u_gate_store_word (
    .clk         (clk),
    .enable      (store_word_enable),
    .test_enable (test_enable),
    .gclk        (store_word_gclk)
  );

  always_ff @(posedge store_word_gclk) begin
    store_word <= ram_rdata;
  end

  // Request banks and store
  always_comb begin
    fft_read = 1'b0;
    fft_write = 1'b0;
    fft_set = work_set;
    fft_point = issue_bin;
    fft_data = 32'd0;
    store_op = 1'b0;
    store_write = 1'b0;
    store_addr = {2'd0, issue_bin};
    store_data = 32'd0;
    case (phase)
      RAW: begin
        if (issue && used_bin(issue_bin, estimate_ht)) begin
          fft_read = 1'b1;
        end
        if (pipe_valid[1] && !estimate_ht && used_bin(pipe_bin[1], 1'b0)) begin
          fft_read = 1'b1;
          fft_set = other_set;
          fft_point = pipe_bin[1];
        end
        if (pipe_valid[8]) begin
          store_op = 1'b1;
          store_write = 1'b1;
          store_addr = {2'd0, pipe_bin[8]};
          store_data = raw_word;
        end
      end
      FILL: begin
        // Read each source word twice, once for each multiplier cycle; DC reads tones -1 and 1 twice
        if (issue) begin
          store_op = 1'b1;
          store_addr = {2'd0, fill_source(issue_bin, 1'b0, estimate_ht)};
        end
        if (pipe_valid[1]) begin
          store_op = 1'b1;
          store_addr = {2'd0, fill_source(pipe_bin[1], 1'b1, estimate_ht)};
        end
        if (pipe_valid[2] && pipe_bin[2] == 6'd0) begin
          store_op = 1'b1;
          store_addr = 8'd63;
        end
        if (pipe_valid[3] && pipe_bin[3] == 6'd0) begin
          store_op = 1'b1;
          store_addr = 8'd1;
        end
        if (pipe_valid[10] && pipe_bin[10] != 6'd0) begin
          fft_write = 1'b1;
          fft_point = bitrev(pipe_bin[10]);
          fft_data = {re_hold, mul_result[15:0]};
        end
        if (pipe_valid[12] && pipe_bin[12] == 6'd0) begin
          fft_write = 1'b1;
          fft_point = 6'd0;
          fft_data = {re_hold, mul_result[15:0]};
        end
      end
      COPY: begin
        fft_read = issue;
        if (pipe_valid[5] && pipe_bin[5][3]) begin
          store_op = 1'b1;
          store_write = 1'b1;
          store_addr = {5'd8, ~pipe_bin[5][2:0]};
          store_data = fold_sum;
        end
        if (pipe_valid[6] && pipe_bin[6][3]) begin
          store_op = 1'b1;
          store_write = 1'b1;
          store_addr = {5'd9, ~pipe_bin[6][2:0]};
          store_data = raw_word;
        end
      end
      FIT: begin
        if (issue) begin
          store_op = 1'b1;
          store_addr = {4'd4, item[3:0]};
        end
        if (zero_write) begin
          fft_write = 1'b1;
          fft_point = bitrev(zero_point[5:0]);
        end
        if (pipe_valid[10] && pipe_bin[10][4]) begin
          fft_write = 1'b1;
          fft_point = bitrev({3'd0, pipe_bin[10][2:0]});
          fft_data = {re_hold, mul_result[15:0]};
        end
        if (pipe_valid[12] && pipe_bin[12][4]) begin
          fft_write = 1'b1;
          fft_point = bitrev({3'd1, ~pipe_bin[12][2:0]});
          fft_data = {re_hold, mul_result[15:0]};
        end
      end
      RECIP: begin
        fft_point = prepare_bin;
        if (prepare_used && step == 4'd0) begin
          fft_read = 1'b1;
        end
        if (item >= 9'd2 && step == 4'd5) begin
          store_op = 1'b1;
          store_write = 1'b1;
          store_addr = {2'd2, finish_bin};
          store_data = finish_used ? {9'd0, finish_shift, mul_result} : 32'd0;
        end
        // Read Hs of item - 1 back for its finish in the next slot, used bins only
        if (item >= 9'd1 && item <= 9'd64 && step == 4'd6 && used_bin(6'(item - 9'd1), estimate_ht)) begin
          store_op = 1'b1;
          store_addr = {2'd1, 6'(item - 9'd1)};
        end
        if (item >= 9'd2 && step == 4'd7) begin
          store_op = 1'b1;
          store_write = 1'b1;
          store_addr = {2'd3, finish_bin};
          store_data = finish_used ? {9'd0, finish_shift, mul_result} : 32'd0;
        end
        if (item < 9'd64 && step == 4'd8) begin
          store_op = 1'b1;
          store_write = 1'b1;
          store_addr = {2'd1, prepare_bin};
          store_data = prepare_used ? fft_word : 32'd0;
        end
      end
      EQUALIZE: begin
        fft_set = other_set;
        if (issue) begin
          fft_read = 1'b1;
          store_op = 1'b1;
          store_addr = {2'd2, issue_bin};
        end
        if (pipe_valid[1]) begin
          store_op = 1'b1;
          store_addr = {2'd3, pipe_bin[1]};
        end
      end
      default: begin
        fft_read = 1'b0;
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_req <= 1'b0;
      access_write <= 1'b0;
    end else if (restart) begin
      access_req <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_req <= fft_read || fft_write;
      access_write <= fft_write;
    end
  end

  // The FFT engine takes access_set, access_point and access_wdata only with access_req
  assign access_enable = clock_enable && (fft_read || fft_write);

  rxfe_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (test_enable),
    .gclk        (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_set <= fft_set;
    access_point <= fft_point;
    access_wdata <= fft_data;
  end

  // Store port, the equalizer first and readback in free cycles
  assign readback_issue = rb_req && !readback_pending && !rb_valid && !store_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req <= 1'b0;
      ram_we <= 1'b0;
      readback_pending <= 1'b0;
      rb_valid <= 1'b0;
      for (int k = 1; k <= 3; k++) begin
        readback_flight[k] <= 1'b0;
      end
    end else begin
      ram_req <= (store_op && !restart) || readback_issue;
      ram_we <= store_op && store_write && !restart;
      readback_flight[1] <= readback_issue;
      readback_flight[2] <= readback_flight[1];
      readback_flight[3] <= readback_flight[2];
      rb_valid <= readback_flight[3];
      if (readback_issue) begin
        readback_pending <= 1'b1;
      end else if (readback_flight[3]) begin
        readback_pending <= 1'b0;
      end
    end
  end

  // The channel store takes ram_addr only with ram_req, and ram_wdata only with ram_we
  assign store_port_enable = store_op || readback_issue;

  rxfe_clock_gate u_gate_store_port (
    .clk         (clk),
    .enable      (store_port_enable),
    .test_enable (test_enable),
    .gclk        (store_port_gclk)
  );

  always_ff @(posedge store_port_gclk) begin
    ram_addr <= store_op ? store_addr : rb_addr;
    ram_wdata <= store_data;
  end

  // Take the readback word
  assign readback_enable = readback_flight[3];

  rxfe_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (readback_enable),
    .test_enable (test_enable),
    .gclk        (readback_gclk)
  );

  always_ff @(posedge readback_gclk) begin
    rb_rdata <= ram_rdata;
  end

  // Average the two long training symbols
  assign x_word_enable = clock_enable && pipe_valid[5];

  rxfe_clock_gate u_gate_x_word (
    .clk         (clk),
    .enable      (x_word_enable),
    .test_enable (test_enable),
    .gclk        (x_word_gclk)
  );

  always_ff @(posedge x_word_gclk) begin
    x_word <= fft_word;
  end

  // Keep the average and the raw word
  assign raw_enable = clock_enable && ((phase == RAW && (pipe_valid[6] || pipe_valid[7])) || (phase == COPY && pipe_valid[5]));

  rxfe_clock_gate u_gate_raw (
    .clk         (clk),
    .enable      (raw_enable),
    .test_enable (test_enable),
    .gclk        (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    if (phase == RAW && pipe_valid[6]) begin
      if (estimate_ht) begin
        average_re <= fft_word[31:16];
        average_im <= fft_word[15:0];
      end else begin
        average_re <= 16'((17'(signed'(x_word[31:16])) + 17'(signed'(fft_word[31:16])) + 17'sd1) >>> 1);
        average_im <= 16'((17'(signed'(x_word[15:0])) + 17'(signed'(fft_word[15:0])) + 17'sd1) >>> 1);
      end
    end
    // raw_word also holds the half difference of a tap pair for one cycle in COPY
    if (phase == COPY && pipe_valid[5]) begin
      raw_word <= {half_difference(x_word[31:16], fft_word[31:16]), half_difference(x_word[15:0], fft_word[15:0])};
    end
    if (phase == RAW && pipe_valid[7]) begin
      if (!used_bin(pipe_bin[7], estimate_ht)) begin
        raw_word <= 32'd0;
      end else if ((estimate_ht ? HT_NEGATIVE[pipe_bin[7]] : LEGACY_NEGATIVE[pipe_bin[7]])) begin
        raw_word <= {negate(average_re), negate(average_im)};
      end else begin
        raw_word <= {average_re, average_im};
      end
    end
  end

  // Slope W^(4m) for the fill and DC, for the item in its first or second multiplier cycle
  assign slope_bin = pipe_valid[5] ? pipe_bin[5] : pipe_bin[4];

  always_comb begin
    logic signed [5:0] k;
    logic signed [3:0] m;
    k = tone_of(slope_bin);
    m = 4'sd0;
    if (k > (estimate_ht ? 6'sd28 : 6'sd26)) begin
      m = 4'(k - (estimate_ht ? 6'sd28 : 6'sd26));
    end else if (k < (estimate_ht ? -6'sd28 : -6'sd26)) begin
      m = 4'(k + (estimate_ht ? 6'sd28 : 6'sd26));
    end
    slope_index = {m[2:0], 2'd0};
    slope_negate = m[3];
    if ((pipe_valid[4] && pipe_bin[4] == 6'd0) || (pipe_valid[6] && pipe_bin[6] == 6'd0)) begin
      slope_index = 5'd4;
      slope_negate = 1'b0;
    end
    if ((pipe_valid[5] && pipe_bin[5] == 6'd0) || (pipe_valid[7] && pipe_bin[7] == 6'd0)) begin
      slope_index = 5'd28;
      slope_negate = 1'b1;
    end
  end

  rxfe_twiddle u_slope (
    .index      (slope_index),
    .twiddle_re (rom_re),
    .twiddle_im (rom_im)
  );

  assign slope_re = slope_negate ? -rom_re : rom_re;
  assign slope_im = slope_negate ? -rom_im : rom_im;

  // Take Gr from the store
  assign gain_enable = clock_enable && pipe_valid[4];

  rxfe_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (gain_enable),
    .test_enable (test_enable),
    .gclk        (gain_gclk)
  );

  always_ff @(posedge gain_gclk) begin
    gain_re_word <= store_word[22:0];
  end

  // Choose multiplier operands
  always_comb begin
    mul_issue = 1'b0;
    mul_a0_next = 16'sd0;
    mul_b0_next = 18'sd0;
    mul_a1_next = 16'sd0;
    mul_b1_next = 18'sd0;
    mul_mode_next = MUL_SUB;
    mul_acc_next = 1'b0;
    mul_fold_next = 2'd0;
    mul_shift_next = 5'd16;
    mul_wide_next = 1'b0;
    case (phase)
      FILL: begin
        // The store gives the source word in both cycles of an item and in all four DC cycles
        mul_a0_next = signed'(store_word[31:16]);
        mul_b0_next = slope_re;
        mul_a1_next = signed'(store_word[15:0]);
        mul_b1_next = slope_im;
        if (pipe_valid[4] && pipe_bin[4] != 6'd0) begin
          mul_issue = 1'b1;
          mul_shift_next = fill_shift(used_bin(pipe_bin[4], estimate_ht), exponent_work);
        end
        if (pipe_valid[5] && pipe_bin[5] != 6'd0) begin
          mul_issue = 1'b1;
          mul_b0_next = slope_im;
          mul_b1_next = slope_re;
          mul_mode_next = MUL_ADD;
          mul_shift_next = fill_shift(used_bin(pipe_bin[5], estimate_ht), exponent_work);
        end
        if (pipe_valid[4] && pipe_bin[4] == 6'd0) begin
          mul_issue = 1'b1;
        end
        if (pipe_valid[5] && pipe_bin[5] == 6'd0) begin
          mul_issue = 1'b1;
          mul_acc_next = 1'b1;
          mul_shift_next = dc_shift;
        end
        if (pipe_valid[6] && pipe_bin[6] == 6'd0) begin
          mul_issue = 1'b1;
          mul_b0_next = slope_im;
          mul_b1_next = slope_re;
          mul_mode_next = MUL_ADD;
        end
        if (pipe_valid[7] && pipe_bin[7] == 6'd0) begin
          mul_issue = 1'b1;
          mul_b0_next = slope_im;
          mul_b1_next = slope_re;
          mul_mode_next = MUL_ADD;
          mul_acc_next = 1'b1;
          mul_shift_next = dc_shift;
        end
      end
      FIT: begin
        // Keep the shift for the three sums that follow the last product
        mul_shift_next = 5'd12 - 5'(fit_exponent);
        if (pipe_valid[4]) begin
          mul_issue = 1'b1;
          mul_a0_next = signed'(store_word[31:16]);
          mul_b0_next = fit_coef;
          mul_a1_next = signed'(store_word[15:0]);
          mul_b1_next = fit_coef;
          mul_mode_next = MUL_FIRST;
          mul_acc_next = !(pipe_bin[4][5] && !pipe_bin[4][3]);
          mul_fold_next = {pipe_bin[4][3], pipe_bin[4][5]};
        end
      end
      RECIP: begin
        if (step == 4'd5) begin
          mul_issue = 1'b1;
          mul_a0_next = signed'(fft_word[31:16]);
          mul_b0_next = 18'(signed'(fft_word[31:16]));
          mul_a1_next = signed'(fft_word[15:0]);
          mul_b1_next = -18'(signed'(fft_word[15:0]));
        end
        // Finish item - 2 with Hs read back from the store and the quotient, still whole at step 0
        if (step == 4'd0) begin
          mul_issue = 1'b1;
          mul_a0_next = signed'(finish_re);
          mul_b0_next = signed'({1'b0, quotient[17:1]});
          mul_a1_next = signed'(store_word[15:0]);
          mul_b1_next = -signed'({1'b0, quotient[17:1]});
          mul_mode_next = MUL_FIRST;
          mul_shift_next = finish_drop;
          mul_wide_next = 1'b1;
        end
        // Take the imaginary part from the same operands, which nothing replaces until step 5
        if (step == 4'd2) begin
          mul_mode_next = MUL_SECOND;
          mul_shift_next = finish_drop;
          mul_wide_next = 1'b1;
        end
      end
      EQUALIZE: begin
        if (pipe_valid[5]) begin
          mul_issue = 1'b1;
          mul_a0_next = signed'(fft_word[31:16]);
          mul_b0_next = signed'(gain_re_word[17:0]);
          mul_a1_next = signed'(fft_word[15:0]);
          mul_b1_next = signed'(store_word[17:0]);
          mul_shift_next = gain_re_word[22:18];
        end
        // Gr and Gi are already in the operand registers, swapped for the imaginary part
        if (pipe_valid[6]) begin
          mul_issue = 1'b1;
          mul_a0_next = signed'(fft_word[31:16]);
          mul_b0_next = mul_b1;
          mul_a1_next = signed'(fft_word[15:0]);
          mul_b1_next = mul_b0;
          mul_mode_next = MUL_ADD;
          mul_shift_next = gain_re_word[22:18];
        end
      end
      default: begin
        mul_issue = 1'b0;
      end
    endcase
  end

  // Multiply, sum, round half up and saturate
  assign operand_enable = clock_enable && mul_issue;

  rxfe_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gclk        (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    mul_a0 <= mul_a0_next;
    mul_b0 <= mul_b0_next;
    mul_a1 <= mul_a1_next;
    mul_b1 <= mul_b1_next;
  end

  // Outside these phases every *_next input is at its default and the operands hold, so the
  // pipeline reaches a fixed state within 5 cycles. Running it for 5 cycles after the phase keeps
  // every register at the value it had when it ran in every cycle.
  assign multiply_phase = phase == FILL || phase == FIT || phase == RECIP || phase == EQUALIZE;
  assign multiply_active = multiply_phase || multiply_trail != 5'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_trail <= 5'd0;
    end else begin
      multiply_trail <= {multiply_trail[4:1], multiply_phase};
    end
  end

  // Results are taken only in FILL, FIT, RECIP and EQUALIZE, which the enable covers whole
  assign multiply_enable = clock_enable && multiply_active;

  rxfe_clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .gclk        (multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    mul_mode[1] <= mul_mode_next;
    mul_acc[1] <= mul_acc_next;
    mul_fold[1] <= mul_fold_next;
    mul_shift[1] <= mul_shift_next;
    mul_wide[1] <= mul_wide_next;
    product0 <= mul_a0 * mul_b0;
    product1 <= mul_a1 * mul_b1;
    mul_mode[2] <= mul_mode[1];
    mul_acc[2] <= mul_acc[1];
    mul_fold[2] <= mul_fold[1];
    mul_shift[2] <= mul_shift[1];
    mul_wide[2] <= mul_wide[1];
    mul_sum <= (mul_acc[2] ? mul_sum : 36'sd0) + mul_term;
    mul_sum_im <= (mul_acc[2] ? mul_sum_im : 36'sd0) + 36'(product1);
    mul_shift[3] <= mul_shift[2];
    mul_wide[3] <= mul_wide[2];
    mul_shifted <= signed'({fit_source, 1'b0}) >>> mul_shift[3];
    mul_wide[4] <= mul_wide[3];
    mul_result <= mul_wide[4] ? saturate18(mul_half) : 18'(signed'(saturate16(mul_half)));
  end

  // mul_fold[2] is set only two cycles after a FIT cycle, and is unknown before the first FILL
  assign fold_enable = clock_enable && multiply_trail[2] && mul_fold[2][1];

  rxfe_clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (fold_enable),
    .test_enable (test_enable),
    .gclk        (fold_gclk)
  );

  always_ff @(posedge fold_gclk) begin
    fold_re <= (mul_fold[2][0] ? mul_sum : fold_re) - 36'(product0);
    fold_im <= (mul_fold[2][0] ? mul_sum_im : fold_im) - 36'(product1);
  end

  always_comb begin
    case (mul_mode[2])
      MUL_SUB: mul_term = 36'(product0) - 36'(product1);
      MUL_ADD: mul_term = 36'(product0) + 36'(product1);
      MUL_FIRST: mul_term = 36'(product0);
      default: mul_term = 36'(product1);
    endcase
  end

  assign mul_half = 36'((mul_shifted + 37'sd1) >>> 1);

  // Round the four sums of a fitted pair in turn: tap i (re, im), then tap 15 - i (re, im)
  always_comb begin
    fit_source = mul_sum;
    if (phase == FIT && pipe_valid[8] && pipe_bin[8][4]) begin
      fit_source = fit_im_hold;
    end
    if (phase == FIT && pipe_valid[9] && pipe_bin[9][4]) begin
      fit_source = fold_re;
    end
    if (phase == FIT && pipe_valid[10] && pipe_bin[10][4]) begin
      fit_source = fold_im;
    end
  end

  // Hold the imaginary sum of a pair
  assign fit_hold_enable = clock_enable && phase == FIT && pipe_valid[7] && pipe_bin[7][4];

  rxfe_clock_gate u_gate_fit_hold (
    .clk         (clk),
    .enable      (fit_hold_enable),
    .test_enable (test_enable),
    .gclk        (fit_hold_gclk)
  );

  always_ff @(posedge fit_hold_gclk) begin
    fit_im_hold <= mul_sum_im;
  end

  function automatic logic [15:0] saturate16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7fff;
    end
    if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [35:0] value);
    if (value > 36'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -36'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // Hold the real part until the imaginary part is ready
  assign real_hold_load = (phase == FILL && pipe_valid[9] && pipe_bin[9] != 6'd0) || (phase == FILL && pipe_valid[10] && pipe_bin[10] == 6'd0) ||
                          (phase == EQUALIZE && pipe_valid[10]) ||
                          (phase == FIT && ((pipe_valid[9] && pipe_bin[9][4]) || (pipe_valid[11] && pipe_bin[11][4])));
  assign real_hold_enable = clock_enable && real_hold_load;

  rxfe_clock_gate u_gate_real_hold (
    .clk         (clk),
    .enable      (real_hold_enable),
    .test_enable (test_enable),
    .gclk        (real_hold_gclk)
  );

  always_ff @(posedge real_hold_gclk) begin
    re_hold <= mul_result[15:0];
  end

  // Find the peak of the raw estimate, then of the kept taps, for the two block exponents
  assign peak_word_re = phase == RAW ? raw_word[31:16] : fft_word[31:16];
  assign peak_word_im = phase == RAW ? raw_word[15:0] : fft_word[15:0];
  assign magnitude_re = magnitude(peak_word_re);
  assign magnitude_im = magnitude(peak_word_im);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 16'd0;
    end else if (phase == IDLE || phase == INVERSE) begin
      peak <= 16'd0;
    end else if ((phase == RAW && pipe_valid[8]) || (phase == COPY && pipe_valid[5])) begin
      if (magnitude_re > peak && magnitude_re >= magnitude_im) begin
        peak <= magnitude_re;
      end else if (magnitude_im > peak) begin
        peak <= magnitude_im;
      end
    end
  end

  always_comb begin
    if (peak <= 16'd255) begin
      exponent_next = 3'd6;
    end else if (peak <= 16'd511) begin
      exponent_next = 3'd5;
    end else if (peak <= 16'd1023) begin
      exponent_next = 3'd4;
    end else if (peak <= 16'd2047) begin
      exponent_next = 3'd3;
    end else if (peak <= 16'd4095) begin
      exponent_next = 3'd2;
    end else if (peak <= 16'd8191) begin
      exponent_next = 3'd1;
    end else begin
      exponent_next = 3'd0;
    end
  end

  // Fold taps j and 15 - j as the second of the pair arrives
  assign fold_sum = {half_sum(x_word[31:16], fft_word[31:16]), half_sum(x_word[15:0], fft_word[15:0])};

  // DC of the fill at weight 2^-6
  assign dc_shift = 5'd23 - 5'(exponent_work);

  // Look up the fit coefficient of each term, ready with the tap word
  // fit_coef is read only in FIT with pipe_valid[4], four cycles after its item issued in FIT
  assign coefficient_enable = clock_enable && phase == FIT;

  rxfe_clock_gate u_gate_coefficient (
    .clk         (clk),
    .enable      (coefficient_enable),
    .test_enable (test_enable),
    .gclk        (coefficient_gclk)
  );

  always_ff @(posedge coefficient_gclk) begin
    fit_index[1] <= {estimate_ht, item[3], fit_entry(item[6:4], item[2:0])};
    fit_index[2] <= fit_index[1];
    fit_index[3] <= fit_index[2];
    case (fit_index[3][7:6])
      2'd0: fit_coef <= FIT_LEGACY_SUM[fit_index[3][5:0]];
      2'd1: fit_coef <= FIT_LEGACY_DIFFERENCE[fit_index[3][5:0]];
      2'd2: fit_coef <= FIT_HT_SUM[fit_index[3][5:0]];
      default: fit_coef <= FIT_HT_DIFFERENCE[fit_index[3][5:0]];
    endcase
  end

  // Zero the other 48 points on odd items, clear of the tap writes at items 9 and 11
  assign zero_write = phase == FIT && issue && !zero_point[6] && item[0] && item[3:0] != 4'd9 && item[3:0] != 4'd11;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      zero_point <= 7'd16;
    end else if (phase != FIT) begin
      zero_point <= 7'd16;
    end else if (zero_write) begin
      zero_point <= zero_point + 7'd1;
    end
  end

  // The tap exponent is limited to what the bin exponent leaves of 6
  assign exponent_room = 3'd6 - exponent_work;
  assign tap_exponent = exponent_next < exponent_room ? exponent_next : exponent_room;

  // Reciprocal, prepare the divisor
  assign norm_value = mul_sum[31:0];
  assign norm_adjusted = norm_value == 32'd0 ? 32'd1 : norm_value;
  assign norm_zeros = leading_zeros(norm_adjusted);

  assign prepare_bin = 6'(item);
  assign prepare_used = item < 9'd64 && used_bin(prepare_bin, estimate_ht);
  assign finish_bin = 6'(item - 9'd2);
  assign finish_used = used_bin(finish_bin, estimate_ht);

  // Nothing is issued after step 5, so mul_sum holds the norm at steps 8 and 9
  assign divisor_enable = clock_enable && phase == RECIP && (step == 4'd8 || step == 4'd9);

  rxfe_clock_gate u_gate_divisor (
    .clk         (clk),
    .enable      (divisor_enable),
    .test_enable (test_enable),
    .gclk        (divisor_gclk)
  );

  always_ff @(posedge divisor_gclk) begin
    if (phase == RECIP && step == 4'd8) begin
      prepare_zeros <= norm_zeros;
    end
    if (phase == RECIP && step == 4'd9) begin
      divisor <= norm_adjusted << prepare_zeros;
      divide_zeros <= prepare_zeros;
      finish_zeros <= divide_zeros;
    end
  end

  // Take a zero Hs as hr = 1, hi = 0, the case of a zero norm
  always_comb begin
    finish_re = store_word[31:16];
    if (store_word == 32'd0) begin
      finish_re = 16'd1;
    end
  end

  // Divide 2^49 - 1 by the normalized norm, two quotient bits a cycle
  assign trial = {1'b0, remainder, 2'b11};
  assign trial1 = trial - 35'(divisor);
  assign trial2 = trial - 35'({divisor, 1'b0});
  assign trial3 = trial - 35'(divisor) - 35'({divisor, 1'b0});

  assign divider_enable = clock_enable && phase == RECIP;

  rxfe_clock_gate u_gate_divider (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (test_enable),
    .gclk        (divider_gclk)
  );

  always_ff @(posedge divider_gclk) begin
    if (phase == RECIP && step == 4'd0) begin
      remainder <= 32'h7fffffff;
      quotient <= 18'd0;
    end else if (phase == RECIP) begin
      if (!trial3[34]) begin
        remainder <= 32'(trial3);
        quotient <= {quotient[15:0], 2'd3};
      end else if (!trial2[34]) begin
        remainder <= 32'(trial2);
        quotient <= {quotient[15:0], 2'd2};
      end else if (!trial1[34]) begin
        remainder <= 32'(trial1);
        quotient <= {quotient[15:0], 2'd1};
      end else begin
        remainder <= 32'(trial);
        quotient <= {quotient[15:0], 2'd0};
      end
    end
  end

  // Widen the count before the increment: a norm of 1 has 31 leading zeros and drops no bits
  assign finish_drop = 5'd16 - 5'((6'(finish_zeros) + 6'd1) >> 1);
  assign finish_shift = 5'd24 - 5'(exponent_work) - 5'(finish_zeros >> 1);

  // Accumulate the QBPSK test over the data tones
  assign result_magnitude = mul_result[15] ? 16'(-signed'(mul_result[15:0])) : mul_result[15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= 22'd0;
      sum_im <= 22'd0;
    end else if (phase == IDLE) begin
      sum_re <= 22'd0;
      sum_im <= 22'd0;
    end else if (phase == EQUALIZE && detect_symbol) begin
      if (pipe_valid[10] && !PILOTS[pipe_bin[10]]) begin
        sum_re <= sum_re + 22'(result_magnitude);
      end
      if (pipe_valid[11] && !PILOTS[pipe_bin[11]]) begin
        sum_im <= sum_im + 22'(result_magnitude);
      end
    end
  end

  // Send equalized tones to the reorder buffer, which registers them
  assign tone_write = phase == EQUALIZE && pipe_valid[11];
  assign tone_write_index = pipe_bin[11];
  assign tone_write_data = {re_hold, mul_result[15:0]};

  // Request the gated clock
  always_comb begin
    busy = phase != IDLE || packet_open || ltf_held || format_write != format_read || symbol_begin || symbol_end || packet_end || tone_write || release_valid || transform_req || access_req;
    for (int k = 1; k <= DEPTH; k++) begin
      busy = busy || pipe_valid[k];
    end
  end

  assign clock_enable = busy || restart || set_valid || packet_start || transform_done || access_rvalid || bist_invalidate;

  // Consistency checks
  /* verilator lint_off SYNCASYNCNET */
  quotient_range: assert property (@(posedge clk) disable iff (!rst_n) !(phase == RECIP && step == 4'd0 && item >= 9'd2 && quotient[17:1] == 17'd0))
    else $error("reciprocal quotient out of range");

  format_space: assert property (@(posedge clk) disable iff (!rst_n) !(packet_start && format_write - format_read == 4'd8))
    else $error("packet format queue overflow");

  fit_zeroed: assert property (@(posedge clk) disable iff (!rst_n) !(phase == FIT && phase_done && !zero_point[6]))
    else $error("fit ended before every point outside the kept taps was zeroed");

  symbol_slot: assert property (@(posedge clk) disable iff (!rst_n) !(symbol_begin && !slot_available))
    else $error("symbol started without a reorder slot");

  bin_loaded: assert property (@(posedge clk) disable iff (!rst_n) (pipe_valid != '0) |-> $past(bin_enable))
    else $error("item bin read after its gate was shut");

  store_word_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    ((phase == FILL && mul_issue) || (phase == FIT && pipe_valid[4]) || (phase == EQUALIZE && (pipe_valid[4] || pipe_valid[5])) ||
     (phase == RECIP && step == 4'd0 && item >= 9'd2 && finish_used)) |-> $past(store_word_enable))
    else $error("store word read after its gate was shut");

  access_loaded: assert property (@(posedge clk) disable iff (!rst_n) access_req |-> $past(access_enable))
    else $error("FFT access without its address and data");

  store_port_loaded: assert property (@(posedge clk) disable iff (!rst_n) ram_req |-> $past(store_port_enable))
    else $error("store access without its address and data");

  coefficient_loaded: assert property (@(posedge clk) disable iff (!rst_n) (phase == FIT && pipe_valid[4]) |->
    $past(coefficient_enable, 1) && $past(coefficient_enable, 2) && $past(coefficient_enable, 3) && $past(coefficient_enable, 4))
    else $error("fit coefficient read after its gate was shut");
  /* verilator lint_on SYNCASYNCNET */

endmodule
