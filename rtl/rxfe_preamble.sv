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
  localparam logic [9:0] LAST_SHORT = 10'd159;
  localparam logic [9:0] POWER_FIRST = 10'd192;
  localparam logic [9:0] LAST_LONG = 10'd319;
  localparam logic [9:0] LAST_SAMPLE = 10'd329;

  // Steps of the vectoring CORDIC
  localparam logic [1:0] VECTOR_IDLE    = 2'd0;
  localparam logic [1:0] VECTOR_SCALE   = 2'd1;
  localparam logic [1:0] VECTOR_FOLD    = 2'd2;
  localparam logic [1:0] VECTOR_ROTATE  = 2'd3;

  // Steps of the divider
  localparam logic [3:0] DIVIDE_IDLE      = 4'd0;
  localparam logic [3:0] DIVIDE_SUM       = 4'd1;
  localparam logic [3:0] DIVIDE_PREP_REAL = 4'd2;
  localparam logic [3:0] DIVIDE_LOAD_REAL = 4'd3;
  localparam logic [3:0] DIVIDE_REAL      = 4'd4;
  localparam logic [3:0] DIVIDE_PREP_IMAG = 4'd5;
  localparam logic [3:0] DIVIDE_LOAD_IMAG = 4'd6;
  localparam logic [3:0] DIVIDE_IMAG      = 4'd7;
  localparam logic [3:0] DIVIDE_FINISH    = 4'd8;
  localparam logic [3:0] DIVIDE_DONE      = 4'd9;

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

  // Sample and lag products
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [9:0]         sample_index;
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

  // Sums
  logic signed [38:0] power_i;
  logic signed [38:0] power_q;
  logic signed [38:0] power_iq;
  logic signed [39:0] short_re;
  logic signed [39:0] short_im;
  logic signed [39:0] long_re;
  logic signed [39:0] long_im;

  // Vectoring CORDIC
  logic [1:0]         vector_state;
  logic               vector_long;
  logic signed [39:0] scale_a;
  logic signed [39:0] scale_b;
  logic signed [20:0] vector_x;
  logic signed [20:0] vector_y;
  logic signed [18:0] theta;
  logic signed [20:0] rotate_x;
  logic signed [20:0] rotate_y;
  logic signed [18:0] rotate_theta;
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
  logic [23:0]        step_next;

  // Divider
  logic [3:0]  divide_state;
  logic [4:0]  divide_count;
  logic [38:0] denominator;
  logic [57:0] numerator;
  logic [17:0] numerator_low;
  logic [39:0] remainder;
  logic [40:0] trial;
  logic [17:0] quotient;
  logic [17:0] seed;
  logic [17:0] seed_re_next;
  logic [17:0] seed_im_next;

  // Release
  logic tail_seen;
  logic released;
  logic ready;
  logic release_now;

  logic lag_valid;
  logic short_start;
  logic long_start;
  logic vector_busy;
  logic divide_busy;

  assign lag_valid   = lag16_valid | lag64_valid;
  assign short_start = lag_final & ~lag_final_long;
  assign long_start  = lag_final & lag_final_long;
  assign vector_busy = (vector_state != VECTOR_IDLE);
  assign divide_busy = (divide_state != DIVIDE_IDLE) & (divide_state != DIVIDE_DONE);
  assign ready       = short_ready & long_ready & (divide_state == DIVIDE_DONE);
  assign release_now = ready & tail_seen & ~released;

  // Open the clock in every cycle in which a register of the estimator changes
  assign busy = (power_step != 2'd0) | (power_sum != 2'd0) | (lag_step != 3'd0) | (lag_sum != 3'd0) | lag_final
              | vector_busy | divide_busy;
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
        power_step <= (est_index >= POWER_FIRST && est_index <= LAST_LONG) ? 2'd1 : 2'd0;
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
      sample_i     <= est_i;
      sample_q     <= est_q;
      sample_index <= est_index;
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
      lag_last <= (sample_index == (lag64_valid ? LAST_LONG : LAST_SHORT));
    end
  end

  // Multiply in the order ar*br, ai*bi (real part), ai*br, ar*bi (imaginary part)
  assign lag_a = (lag_step == 3'd1 || lag_step == 3'd4) ? near_i : near_q;
  assign lag_b = (lag_step == 3'd1 || lag_step == 3'd3) ? far_i : far_q;

  always_ff @(posedge gclk) begin
    if (lag_step != 3'd0) begin
      lag_product <= lag_a * lag_b;
    end
  end

  // Accumulate
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power_i  <= 39'sd0;
      power_q  <= 39'sd0;
      power_iq    <= 39'sd0;
      short_re <= 40'sd0;
      short_im <= 40'sd0;
      long_re  <= 40'sd0;
      long_im  <= 40'sd0;
    end else if (restart || est_start) begin
      power_i  <= 39'sd0;
      power_q  <= 39'sd0;
      power_iq    <= 39'sd0;
      short_re <= 40'sd0;
      short_im <= 40'sd0;
      long_re  <= 40'sd0;
      long_im  <= 40'sd0;
    end else begin
      case (power_sum)
        2'd1:    power_i <= power_i + 39'(power_product);
        2'd2:    power_q <= power_q + 39'(power_product);
        2'd3:    power_iq <= power_iq + 39'(power_product);
        default: ;
      endcase
      case ({lag_sum_long, lag_sum})
        4'b0_001, 4'b0_010: short_re <= short_re + 40'(lag_product);
        4'b0_011:           short_im <= short_im + 40'(lag_product);
        4'b0_100:           short_im <= short_im - 40'(lag_product);
        4'b1_001, 4'b1_010: long_re  <= long_re + 40'(lag_product);
        4'b1_011:           long_im  <= long_im + 40'(lag_product);
        4'b1_100:           long_im  <= long_im - 40'(lag_product);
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
      scale_a <= long_start ? long_re : short_re;
      scale_b <= long_start ? long_im : short_im;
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
      rotate_theta = theta + 19'(arctangent(iteration));
    end else begin
      rotate_x     = vector_x - shifted_y;
      rotate_y     = vector_y + shifted_x;
      rotate_theta = theta - 19'(arctangent(iteration));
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
      theta    <= scale_a[39] ? 19'sd131072 : 19'sd0;
    end else if (vector_state == VECTOR_ROTATE) begin
      vector_x <= rotate_x;
      vector_y <= rotate_y;
      theta    <= rotate_theta;
    end
  end

  // Keep both angles, with angle zero for a zero sum
  always_ff @(posedge gclk) begin
    logic signed [17:0] result;
    result = (scale_a == 40'sd0 && scale_b == 40'sd0) ? 18'sd0 : rotate_theta[17:0];
    if (vector_state == VECTOR_ROTATE && iteration == 4'd15) begin
      if (vector_long) begin
        angle_long <= result;
      end else begin
        angle_short <= result;
      end
    end
  end

  // Divide for the seed: q = floor(N / 2den), run on N + 2^17 * 2den so that it stays positive
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_IDLE;
      divide_count <= 5'd0;
    end else if (restart || est_start) begin
      divide_state <= DIVIDE_IDLE;
      divide_count <= 5'd0;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (long_start) begin
            divide_state <= DIVIDE_SUM;
          end
        end
        DIVIDE_REAL, DIVIDE_IMAG: begin
          divide_count <= divide_count + 5'd1;
          if (divide_count == 5'd17) begin
            divide_state <= divide_state + 4'd1;
          end
        end
        DIVIDE_DONE: ;
        default: begin
          divide_state <= divide_state + 4'd1;
          divide_count <= 5'd0;
        end
      endcase
    end
  end

  // Form the numerators, (3PI + PQ) * 2^17 + den for the real part and (CIQ + den) * 2^18 + den
  // for the imaginary part. The remainder register holds the first sum for a cycle.
  always_comb begin
    if (divide_state == DIVIDE_PREP_REAL) begin
      numerator = {18'd0, {power_i, 1'b0} + {1'b0, denominator}};
    end else if (divide_state == DIVIDE_PREP_IMAG) begin
      numerator = {19'd0, power_iq + denominator};
    end else if (divide_state == DIVIDE_LOAD_REAL) begin
      numerator = {1'b0, remainder, 17'd0} + 58'(denominator);
    end else begin
      numerator = {remainder, 18'd0} + 58'(denominator);
    end
  end

  assign trial = {remainder, numerator_low[17]} - {1'b0, denominator, 1'b0};
  assign seed  = (denominator == 39'd0) ? 18'd0 : 18'h20000 - quotient;

  always_ff @(posedge gclk) begin
    case (divide_state)
      DIVIDE_SUM: begin
        denominator <= 39'(power_i + power_q);
      end
      DIVIDE_PREP_REAL, DIVIDE_PREP_IMAG: begin
        remainder <= numerator[39:0];
      end
      DIVIDE_LOAD_REAL, DIVIDE_LOAD_IMAG: begin
        remainder     <= numerator[57:18];
        numerator_low <= numerator[17:0];
      end
      DIVIDE_REAL, DIVIDE_IMAG: begin
        remainder     <= trial[40] ? {remainder[38:0], numerator_low[17]} : trial[39:0];
        numerator_low <= numerator_low << 1;
        quotient      <= {quotient[16:0], ~trial[40]};
      end
      default: ;
    endcase
  end

  // Turn each quotient into the seed: -(q' - 2^17), zero when there is no power
  always_ff @(posedge gclk) begin
    if (divide_state == DIVIDE_PREP_IMAG) begin
      seed_re_next <= seed;
    end
    if (divide_state == DIVIDE_FINISH) begin
      seed_im_next <= seed;
    end
  end

  // Count the whole turns between four lag-16 angles and the lag-64 angle
  assign turns_sum = (21'(angle_short) <<< 2) - 21'(angle_long) + 21'sd131072;
  assign turns     = turns_sum[20:18];
  assign step_next = {{6{angle_long[17]}}, angle_long} + {{3{turns[2]}}, turns, 18'd0};

  // Release the estimates once sample 329 has arrived, so that a packet ended before it keeps none
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      est_done <= 1'b0;
      cfo_step <= 24'd0;
      seed_re  <= 18'd0;
      seed_im  <= 18'd0;
    end else if (restart || est_start) begin
      released <= 1'b0;
      est_done <= 1'b0;
    end else begin
      est_done <= release_now;
      if (release_now) begin
        released <= 1'b1;
        cfo_step <= step_next;
        seed_re  <= seed_re_next;
        seed_im  <= seed_im_next;
      end
    end
  end

  short_before_long: assert property (@(posedge clk) disable iff (!rst_n || restart)
    long_start |-> !vector_busy);

  seed_in_range: assert property (@(posedge clk) disable iff (!rst_n || restart)
    divide_state == DIVIDE_FINISH && denominator != 39'd0 |-> quotient >= 18'd65536 && quotient <= 18'd196608);

endmodule
