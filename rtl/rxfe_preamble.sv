// Preamble estimator: CFO step and IQ seed

module rxfe_preamble (
  input  logic        clk,
  input  logic        gclk,
  // The assertions also read rst_n, in their disable conditions
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        restart,
  output logic        clock_enable,
  input  logic        est_start,
  input  logic        est_valid,
  input  logic [9:0]  est_index,
  input  logic [15:0] est_i,
  input  logic [15:0] est_q,
  input  logic        lag16_valid,
  input  logic [15:0] lag16_i,
  input  logic [15:0] lag16_q,
  input  logic        lag64_valid,
  input  logic [15:0] lag64_i,
  input  logic [15:0] lag64_q,
  output logic        est_done,
  output logic [23:0] cfo_step,
  output logic [17:0] seed_re,
  output logic [17:0] seed_im,
  output logic        busy
);

  // Sample indices of the sums
  localparam logic [9:0] FIRST_SHORT = 10'd32;
  localparam logic [9:0] LAST_SHORT  = 10'd159;
  localparam logic [9:0] FIRST_LONG  = 10'd256;
  localparam logic [9:0] LAST_LONG   = 10'd319;
  localparam logic [9:0] LAST_SAMPLE = 10'd329;

  // Steps of the vectoring CORDIC
  localparam logic [1:0] VECTOR_IDLE    = 2'd0;
  localparam logic [1:0] VECTOR_SCALE   = 2'd1;
  localparam logic [1:0] VECTOR_FOLD    = 2'd2;
  localparam logic [1:0] VECTOR_ROTATE  = 2'd3;

  // Steps of the seed
  localparam logic [2:0] SEED_IDLE    = 3'd0;
  localparam logic [2:0] SEED_SCALE   = 3'd1;
  localparam logic [2:0] SEED_PRODUCT = 3'd2;
  localparam logic [2:0] SEED_CLAMP   = 3'd3;
  localparam logic [2:0] SEED_PREP    = 3'd4;
  localparam logic [2:0] SEED_DIVIDE  = 3'd5;
  localparam logic [2:0] SEED_DONE    = 3'd6;

  // Sources of the seed
  localparam logic [1:0] SOURCE_POWER = 2'd0;
  localparam logic [1:0] SOURCE_LONG  = 2'd1;
  localparam logic [1:0] SOURCE_SHORT = 2'd2;

  function automatic logic signed [17:0] arctangent(input logic [3:0] iteration);
    logic signed [17:0] value;
    case (iteration)
      4'd0:    value = 18'sd32768;
      4'd1:    value = 18'sd19344;
      4'd2:    value = 18'sd10221;
      4'd3:    value = 18'sd5188;
      4'd4:    value = 18'sd2604;
      4'd5:    value = 18'sd1303;
      4'd6:    value = 18'sd652;
      4'd7:    value = 18'sd326;
      4'd8:    value = 18'sd163;
      4'd9:    value = 18'sd81;
      4'd10:   value = 18'sd41;
      4'd11:   value = 18'sd20;
      4'd12:   value = 18'sd10;
      4'd13:   value = 18'sd5;
      4'd14:   value = 18'sd3;
      default: value = 18'sd1;
    endcase
    return value;
  endfunction

  // A value fits when it lies in -65535 .. 65535
  function automatic logic fits(input logic signed [39:0] value);
    return (value[39:16] == 24'd0) || (value[39:16] == '1 && value[15:0] != 16'd0);
  endfunction

  function automatic logic [39:0] magnitude_bits(input logic signed [39:0] value);
    return value[39] ? ~value : value;
  endfunction

  // Sample and lag products
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_last_short;
  logic               sample_last_long;
  logic [1:0]         power_step;
  logic [1:0]         power_sum;
  logic signed [15:0] power_a;
  logic signed [15:0] power_b;
  logic signed [31:0] power_product;
  logic signed [15:0] near_i;
  logic signed [15:0] near_q;
  logic signed [15:0] far_i;
  logic signed [15:0] far_q;
  logic               lag_long;
  logic               lag_last;
  logic [2:0]         lag_step;
  logic [2:0]         lag_sum;
  logic               lag_sum_long;
  logic               lag_sum_last;
  logic               lag_final;
  logic               lag_final_long;
  logic signed [15:0] lag_a;
  logic signed [15:0] lag_b;
  logic signed [31:0] lag_product;

  // Sums of the current window
  logic [38:0]        power_total;
  logic signed [38:0] power_gap;
  logic signed [38:0] power_iq;
  logic signed [39:0] conj_re;
  logic signed [39:0] conj_im;
  logic signed [39:0] pair_re;
  logic signed [39:0] pair_im;
  logic               short_end;

  // Vectoring CORDIC
  logic [1:0]         vector_state;
  logic               vector_long;
  logic signed [39:0] scale_a;
  logic signed [39:0] scale_b;
  logic signed [20:0] vector_x;
  logic signed [20:0] vector_y;
  logic signed [17:0] theta;
  logic signed [20:0] rotate_x;
  logic signed [20:0] rotate_y;
  logic signed [17:0] rotate_theta;
  logic [3:0]         iteration;
  logic signed [17:0] angle_short;
  logic               short_ready;
  logic               long_ready;
  logic signed [17:0] angle_long;
  // Only the whole turns, bits 20:18 of the sum, are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] turns_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [2:0]  turns;
  logic signed [20:0] step_next;
  logic signed [20:0] step;

  // Seed terms
  logic [2:0]         seed_state;
  logic               part;
  logic [4:0]         seed_count;
  logic [1:0]         source;
  logic               short_separates;
  logic               separates;
  logic               negative;
  logic [39:0]        total_power;
  logic signed [39:0] power_diff;
  logic signed [39:0] power_cross;
  logic [4:0]         scale;
  logic               term_multiply;
  logic [2:0]         term_product;
  logic               term_sum;
  logic [2:0]         term_added;
  logic signed [39:0] operand_a;
  logic signed [39:0] operand_b;
  logic signed [15:0] scaled_a;
  logic signed [15:0] scaled_b;
  logic signed [33:0] image_re;
  logic signed [33:0] image_im;
  logic signed [31:0] image_den;

  // Divider, one part after the other
  logic signed [33:0] limit;
  logic signed [39:0] dividend;
  logic [38:0]        denominator;
  logic [39:0]        remainder;
  logic               first_bit;
  logic               next_bit;
  logic [40:0]        prepared;
  logic [40:0]        trial;
  logic [17:0]        quotient_re;
  logic [17:0]        quotient_im;
  logic               zero_divisor;

  // Release
  logic tail_seen;
  logic released;
  logic ready;
  logic release_now;

  logic lag_valid;
  logic short_start;
  logic long_start;
  logic vector_busy;
  logic seed_busy;

  assign lag_valid   = lag16_valid | lag64_valid;
  assign short_start = lag_final & ~lag_final_long;
  assign long_start  = lag_final & lag_final_long;
  assign vector_busy = (vector_state != VECTOR_IDLE);
  assign seed_busy   = (seed_state != SEED_IDLE) & (seed_state != SEED_DONE);
  assign ready       = short_ready & long_ready & (seed_state == SEED_DONE);
  assign release_now = ready & tail_seen & ~released;

  // Open the clock in every cycle in which a register of the estimator changes
  assign busy = (power_step != 2'd0) | (power_sum != 2'd0) | (lag_step != 3'd0) | (lag_sum != 3'd0) | lag_final
              | vector_busy | seed_busy | release_now | est_done;
  assign clock_enable = restart | est_start | est_valid | lag_valid | busy | release_now | est_done;

  // Take the sample and square it
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power_step <= 2'd0;
      power_sum  <= 2'd0;
      tail_seen  <= 1'b0;
    end else if (restart || est_start) begin
      power_step <= 2'd0;
      power_sum  <= 2'd0;
      tail_seen  <= 1'b0;
    end else begin
      if (est_valid) begin
        power_step <= ((est_index >= FIRST_SHORT && est_index <= LAST_SHORT)
                       || (est_index >= FIRST_LONG && est_index <= LAST_LONG)) ? 2'd1 : 2'd0;
      end else if (power_step != 2'd0) begin
        power_step <= (power_step == 2'd3) ? 2'd0 : power_step + 2'd1;
      end
      power_sum <= power_step;
      if (est_valid && est_index == LAST_SAMPLE) begin
        tail_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (est_valid) begin
      sample_i          <= est_i;
      sample_q          <= est_q;
      sample_last_short <= (est_index == LAST_SHORT);
      sample_last_long  <= (est_index == LAST_LONG);
    end
  end

  assign power_a = (power_step == 2'd2) ? sample_q : sample_i;
  assign power_b = (power_step == 2'd1) ? sample_i : sample_q;

  always_ff @(posedge gclk) begin
    if (power_step != 2'd0) begin
      power_product <= power_a * power_b;
    end
  end

  // Take the lag sample with a copy of its partner and multiply by the conjugate
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lag_step       <= 3'd0;
      lag_sum        <= 3'd0;
      lag_sum_long   <= 1'b0;
      lag_sum_last   <= 1'b0;
      lag_final      <= 1'b0;
      lag_final_long <= 1'b0;
    end else if (restart || est_start) begin
      lag_step       <= 3'd0;
      lag_sum        <= 3'd0;
      lag_sum_long   <= 1'b0;
      lag_sum_last   <= 1'b0;
      lag_final      <= 1'b0;
      lag_final_long <= 1'b0;
    end else begin
      if (lag_valid) begin
        lag_step <= 3'd1;
      end else if (lag_step != 3'd0) begin
        lag_step <= (lag_step == 3'd4) ? 3'd0 : lag_step + 3'd1;
      end
      lag_sum        <= lag_step;
      lag_sum_long   <= lag_long;
      lag_sum_last   <= lag_last;
      lag_final      <= (lag_sum == 3'd4) & lag_sum_last;
      lag_final_long <= lag_sum_long;
    end
  end

  always_ff @(posedge gclk) begin
    if (lag_valid) begin
      near_i   <= sample_i;
      near_q   <= sample_q;
      far_i    <= lag64_valid ? lag64_i : lag16_i;
      far_q    <= lag64_valid ? lag64_q : lag16_q;
      lag_long <= lag64_valid;
      lag_last <= lag64_valid ? sample_last_long : sample_last_short;
    end else if (seed_state == SEED_PRODUCT) begin
      near_q <= scaled_a;
      far_q  <= scaled_b;
    end
  end

  // Multiply in the order ar*br, ai*bi (real part), ai*br, ar*bi (imaginary part). The seed terms
  // use near_q and far_q, which the lag step 0 selects.
  assign lag_a = (lag_step == 3'd1 || lag_step == 3'd4) ? near_i : near_q;
  assign lag_b = (lag_step == 3'd1 || lag_step == 3'd3) ? far_i : far_q;

  always_ff @(posedge gclk) begin
    if (lag_step != 3'd0 || term_multiply) begin
      lag_product <= lag_a * lag_b;
    end
  end

  // Accumulate, with the conjugate (C) and without it (pair sums). The L-STF window and the
  // L-LTF window share the sums, which are cleared once the L-STF seed steps have read them.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power_total <= 39'd0;
      power_gap   <= 39'sd0;
      power_iq    <= 39'sd0;
      conj_re  <= 40'sd0;
      conj_im  <= 40'sd0;
      pair_re  <= 40'sd0;
      pair_im  <= 40'sd0;
    end else if (restart || est_start || short_end) begin
      power_total <= 39'd0;
      power_gap   <= 39'sd0;
      power_iq    <= 39'sd0;
      conj_re  <= 40'sd0;
      conj_im  <= 40'sd0;
      pair_re  <= 40'sd0;
      pair_im  <= 40'sd0;
    end else begin
      case (power_sum)
        2'd1: begin
          power_total <= power_total + 39'(power_product);
          power_gap   <= power_gap + 39'(power_product);
        end
        2'd2: begin
          power_total <= power_total + 39'(power_product);
          power_gap   <= power_gap - 39'(power_product);
        end
        2'd3:    power_iq <= power_iq + 39'(power_product);
        default: ;
      endcase
      case (lag_sum)
        3'd1: begin
          conj_re <= conj_re + 40'(lag_product);
          pair_re <= pair_re + 40'(lag_product);
        end
        3'd2: begin
          conj_re <= conj_re + 40'(lag_product);
          pair_re <= pair_re - 40'(lag_product);
        end
        3'd3: begin
          conj_im <= conj_im + 40'(lag_product);
          pair_im <= pair_im + 40'(lag_product);
        end
        3'd4: begin
          conj_im <= conj_im - 40'(lag_product);
          pair_im <= pair_im + 40'(lag_product);
        end
        default: ;
      endcase
    end
  end

  // Vector the lag-16 sum during the L-LTF and the lag-64 sum after it
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      vector_state <= VECTOR_IDLE;
      vector_long  <= 1'b0;
      iteration    <= 4'd0;
      short_ready  <= 1'b0;
      long_ready   <= 1'b0;
    end else if (restart || est_start) begin
      vector_state <= VECTOR_IDLE;
      vector_long  <= 1'b0;
      iteration    <= 4'd0;
      short_ready  <= 1'b0;
      long_ready   <= 1'b0;
    end else begin
      case (vector_state)
        VECTOR_IDLE: begin
          if (short_start || long_start) begin
            vector_state <= VECTOR_SCALE;
            vector_long  <= long_start;
          end
        end
        VECTOR_SCALE: begin
          if (fits(scale_a) && fits(scale_b)) begin
            vector_state <= VECTOR_FOLD;
          end
        end
        VECTOR_FOLD: begin
          vector_state <= VECTOR_ROTATE;
          iteration    <= 4'd0;
        end
        default: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            vector_state <= VECTOR_IDLE;
            short_ready  <= short_ready | ~vector_long;
            long_ready   <= long_ready | vector_long;
          end
        end
      endcase
    end
  end

  // Scale into 16 bits, by eight bits while that is not enough and then by one
  always_ff @(posedge gclk) begin
    if (vector_state == VECTOR_IDLE) begin
      scale_a <= conj_re;
      scale_b <= conj_im;
    end else if (vector_state == VECTOR_SCALE) begin
      if (!fits(scale_a >>> 8) || !fits(scale_b >>> 8)) begin
        scale_a <= scale_a >>> 8;
        scale_b <= scale_b >>> 8;
      end else if (!fits(scale_a) || !fits(scale_b)) begin
        scale_a <= scale_a >>> 1;
        scale_b <= scale_b >>> 1;
      end
    end
  end

  // Fold into the right half plane, then rotate towards the x axis
  always_comb begin
    logic signed [20:0] shifted_x;
    logic signed [20:0] shifted_y;
    shifted_x = vector_x >>> iteration;
    shifted_y = vector_y >>> iteration;
    if (vector_y >= 0) begin
      rotate_x     = vector_x + shifted_y;
      rotate_y     = vector_y - shifted_x;
      rotate_theta = theta + arctangent(iteration);
    end else begin
      rotate_x     = vector_x - shifted_y;
      rotate_y     = vector_y + shifted_x;
      rotate_theta = theta - arctangent(iteration);
    end
  end

  always_ff @(posedge gclk) begin
    logic signed [20:0] start_x;
    logic signed [20:0] start_y;
    start_x = 21'($signed(scale_a[16:0])) <<< 2;
    start_y = 21'($signed(scale_b[16:0])) <<< 2;
    if (vector_state == VECTOR_FOLD) begin
      vector_x <= scale_a[39] ? -start_x : start_x;
      vector_y <= scale_a[39] ? -start_y : start_y;
      theta    <= scale_a[39] ? 18'sh20000 : 18'sd0;
    end else if (vector_state == VECTOR_ROTATE) begin
      vector_x <= rotate_x;
      vector_y <= rotate_y;
      theta    <= rotate_theta;
    end
  end

  // Keep both angles, with angle zero for a zero sum
  always_ff @(posedge gclk) begin
    logic signed [17:0] result;
    result = (scale_a == 40'sd0 && scale_b == 40'sd0) ? 18'sd0 : rotate_theta;
    if (vector_state == VECTOR_ROTATE && iteration == 4'd15) begin
      if (vector_long) begin
        angle_long <= result;
      end else begin
        angle_short <= result;
      end
    end
  end

  // Step through the seed: the L-STF set right after its window, then the L-LTF set, else the
  // L-STF result, else the powers. The imaginary part is divided first, because it needs only
  // image_re, which is complete while the last products of image_im are still being formed.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      seed_state      <= SEED_IDLE;
      seed_count      <= 5'd0;
      part            <= 1'b0;
      source          <= SOURCE_LONG;
      short_separates <= 1'b0;
    end else if (restart || est_start) begin
      seed_state      <= SEED_IDLE;
      seed_count      <= 5'd0;
      part            <= 1'b0;
      source          <= SOURCE_LONG;
      short_separates <= 1'b0;
    end else begin
      case (seed_state)
        SEED_IDLE: begin
          if (short_start || long_start) begin
            seed_state <= SEED_SCALE;
            source     <= long_start ? SOURCE_LONG : SOURCE_SHORT;
          end
        end
        SEED_PRODUCT: begin
          seed_count <= seed_count + 5'd1;
          if (seed_count == 5'd1 && !separates) begin
            seed_count <= 5'd0;
            if (source == SOURCE_SHORT) begin
              seed_state <= SEED_IDLE;
            end else if (short_separates) begin
              seed_state <= SEED_DONE;
            end else begin
              seed_state <= SEED_CLAMP;
              source     <= SOURCE_POWER;
            end
          end else if (seed_count == 5'd6) begin
            seed_state <= SEED_CLAMP;
            seed_count <= 5'd0;
          end
        end
        SEED_DIVIDE: begin
          seed_count <= seed_count + 5'd1;
          if (seed_count == 5'd17) begin
            seed_count <= 5'd0;
            part       <= ~part;
            if (!part) begin
              seed_state <= SEED_CLAMP;
            end else if (source == SOURCE_SHORT) begin
              seed_state      <= SEED_IDLE;
              short_separates <= 1'b1;
            end else begin
              seed_state <= SEED_DONE;
            end
          end
        end
        SEED_DONE: ;
        default: begin
          seed_state <= seed_state + 3'd1;
          seed_count <= 5'd0;
        end
      endcase
    end
  end

  // Free the sums for the L-LTF window when the L-STF steps end, by a failed test or a quotient
  assign short_end = (source == SOURCE_SHORT)
                   && ((seed_state == SEED_PRODUCT && seed_count == 5'd1 && !separates)
                       || (seed_state == SEED_DIVIDE && seed_count == 5'd17 && part));

  // The field separates image and signal when Ci' and P' are non-zero and 4 |Ci'| >= P'
  assign separates = (near_q != 16'sd0) && (far_q != 16'sd0)
                   && ({near_q[15] ? 17'(-near_q) : 17'(near_q), 2'b00} >= {3'b000, far_q});

  always_ff @(posedge gclk) begin
    if (seed_state == SEED_PRODUCT && seed_count == 5'd1) begin
      negative <= near_q[15];
    end
  end

  // Form the power terms
  assign total_power = {1'b0, power_total};
  assign power_diff  = 40'(power_gap);
  assign power_cross = {power_iq, 1'b0};

  // Find the shift that brings every term into 16 bits
  always_ff @(posedge gclk) begin
    logic [39:0] magnitude;
    logic [5:0]  length;
    magnitude = magnitude_bits(total_power) | magnitude_bits(power_diff) | magnitude_bits(conj_re)
              | magnitude_bits(conj_im) | magnitude_bits(power_cross) | magnitude_bits(pair_re)
              | magnitude_bits(pair_im);
    length = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (magnitude[b]) begin
        length = 6'(b + 1);
      end
    end
    if (seed_state == SEED_SCALE) begin
      scale <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
    end
  end

  // Feed one scaled product a cycle to the lag multiplier: Ci P (divisor),
  // Cr Ar, Ci Ai, P Br (real part), Cr Ai, Ci Ar, P Bi (imaginary part)
  always_comb begin
    case (seed_count[2:0])
      3'd0: begin
        operand_a = conj_im;
        operand_b = total_power;
      end
      3'd1: begin
        operand_a = conj_re;
        operand_b = power_diff;
      end
      3'd2: begin
        operand_a = conj_im;
        operand_b = power_cross;
      end
      3'd3: begin
        operand_a = total_power;
        operand_b = pair_re;
      end
      3'd4: begin
        operand_a = conj_re;
        operand_b = power_cross;
      end
      3'd5: begin
        operand_a = conj_im;
        operand_b = power_diff;
      end
      default: begin
        operand_a = total_power;
        operand_b = pair_im;
      end
    endcase
  end

  // The shift leaves every operand in 16 bits, so the top bits are copies of the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [39:0] shifted_a;
  logic signed [39:0] shifted_b;
  /* verilator lint_on UNUSEDSIGNAL */
  assign shifted_a = operand_a >>> scale;
  assign shifted_b = operand_b >>> scale;
  assign scaled_a  = shifted_a[15:0];
  assign scaled_b  = shifted_b[15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_multiply <= 1'b0;
      term_sum      <= 1'b0;
    end else if (restart || est_start) begin
      term_multiply <= 1'b0;
      term_sum      <= 1'b0;
    end else begin
      term_multiply <= (seed_state == SEED_PRODUCT) && !(seed_count == 5'd1 && !separates);
      term_sum      <= term_multiply;
    end
  end

  always_ff @(posedge gclk) begin
    term_product <= seed_count[2:0];
    term_added   <= term_product;
  end

  // Sum the image terms
  always_ff @(posedge gclk) begin
    if (seed_state == SEED_SCALE) begin
      image_re <= 34'sd0;
      image_im <= 34'sd0;
    end else if (term_sum) begin
      case (term_added)
        3'd0:       image_den <= lag_product;
        3'd1, 3'd2: image_re  <= image_re + 34'(lag_product);
        3'd3:       image_re  <= image_re - 34'(lag_product);
        3'd4:       image_im  <= image_im + 34'(lag_product);
        default:    image_im  <= image_im - 34'(lag_product);
      endcase
    end
  end

  // Clamp the image to |w| <= 1/2 and set up the division, seed = -X / 2D
  always_comb begin
    logic signed [33:0] image;
    logic signed [33:0] clamped;
    limit   = negative ? -34'(image_den) : 34'(image_den);
    image   = part ? image_im : image_re;
    clamped = (image > limit) ? limit : (image < -limit) ? -limit : image;
    if (source == SOURCE_POWER) begin
      dividend = part ? power_diff : power_cross;
    end else begin
      dividend = (part ^ negative) ? -40'(clamped) : 40'(clamped);
    end
  end

  always_ff @(posedge gclk) begin
    if (seed_state == SEED_CLAMP) begin
      denominator <= (source == SOURCE_POWER) ? total_power[38:0] : 39'(limit);
    end
  end

  // Divide: q = floor(((X + 2D) 2^17 + D) / 2D) in 18 restoring steps. The numerator's bits
  // 57:17 are X + 2D + (D >> 17), formed in 41 bits with X sign-extended, and its bits 16:0 are
  // those of D, so no copy of the numerator is kept.
  assign prepared = 41'($signed(remainder)) + 41'({denominator, 1'b0}) + 41'(denominator[38:17]);
  assign next_bit = (seed_count == 5'd0) ? first_bit : denominator[6'd17 - 6'(seed_count)];
  assign trial    = {remainder, next_bit} - {1'b0, denominator, 1'b0};

  always_ff @(posedge gclk) begin
    case (seed_state)
      SEED_CLAMP: begin
        remainder <= dividend;
      end
      SEED_PREP: begin
        remainder <= prepared[40:1];
        first_bit <= prepared[0];
      end
      SEED_DIVIDE: begin
        remainder <= trial[40] ? {remainder[38:0], next_bit} : trial[39:0];
        if (part) begin
          quotient_re <= {quotient_re[16:0], ~trial[40]};
        end else begin
          quotient_im <= {quotient_im[16:0], ~trial[40]};
        end
      end
      default: ;
    endcase
  end

  // The divisor left by the last clamp belongs to the quotients kept: an L-LTF set that fails
  // stops before its clamp, and a set that passes never has D = 0
  assign zero_divisor = (denominator == 39'd0);

  // Count the whole turns between four lag-16 angles and the lag-64 angle
  assign turns_sum = (21'(angle_short) <<< 2) - 21'(angle_long) + 21'sd131072;
  assign turns     = turns_sum[20:18];
  assign step_next = 21'(angle_long) + {turns, 18'd0};

  // The step lies within -2^19 - 2^17 .. 2^19 + 2^17 - 1, so 21 bits hold it
  assign cfo_step = 24'(step);

  // Release the estimates once sample 329 has arrived, so that a packet ended before it keeps none
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      est_done <= 1'b0;
      step     <= 21'sd0;
      seed_re  <= 18'd0;
      seed_im  <= 18'd0;
    end else if (restart || est_start) begin
      released <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_done <= release_now;
      if (release_now) begin
        released <= 1'b1;
        step     <= step_next;
        seed_re  <= zero_divisor ? 18'd0 : 18'h20000 - quotient_re;
        seed_im  <= zero_divisor ? 18'd0 : 18'h20000 - quotient_im;
      end
    end
  end

  short_before_long: assert property (@(posedge clk) disable iff (!rst_n || restart)
    long_start |-> !vector_busy);

  seed_in_range: assert property (@(posedge clk) disable iff (!rst_n || restart)
    seed_state == SEED_DIVIDE && seed_count == 5'd17 && !zero_divisor
    |=> ($past(part) ? quotient_re : quotient_im) inside {[18'd65536 : 18'd196608]});

  logic signed [39:0] limit_signed;
  assign limit_signed = $signed({1'b0, denominator});

  image_clamped: assert property (@(posedge clk) disable iff (!rst_n || restart)
    seed_state == SEED_PREP |-> $signed(remainder) <= limit_signed && -$signed(remainder) <= limit_signed);

  divisor_kept: assert property (@(posedge clk) disable iff (!rst_n || restart)
    release_now && source != SOURCE_POWER |-> !zero_divisor);

  // The release must stay one cycle after sample 329, where the delay line expects it
  ready_by_tail: assert property (@(posedge clk) disable iff (!rst_n || restart)
    est_valid && est_index == LAST_SAMPLE && short_ready && seed_state != SEED_IDLE && source != SOURCE_SHORT
    |=> ready);

  window_free: assert property (@(posedge clk) disable iff (!rst_n || restart)
    source == SOURCE_SHORT && seed_busy |-> !lag_valid && lag_sum == 3'd0 && power_sum == 2'd0 && !lag_final);

endmodule
