// Derotator: phase accumulator and CORDIC rotation

module rxfe_derotator (
  input  logic        clk,
  // The assertions also read rst_n, in their disable conditions
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        restart,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_index,
  input  logic        in_end,
  input  logic [2:0]  in_end_code,
  input  logic [23:0] cfo_step,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [15:0] out_index,
  output logic        out_end,
  output logic [2:0]  out_end_code,
  output logic        busy
);

  // The 16 iterations run in three stages of 6, 6 and 4 cycles, so that each stage is free again
  // when the next sample comes six cycles later.
  localparam int STAGES = 3;

  // Reciprocal of the CORDIC gain as the model uses it
  localparam logic signed [17:0] GAIN = 18'sd79595;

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

  function automatic logic [15:0] sat16_of(input logic signed [17:0] value);
    logic [15:0] result;
    result = value[15:0];
    if (value > 18'sd32767) begin
      result = 16'h7fff;
    end
    if (value < -18'sd32768) begin
      result = 16'h8000;
    end
    return result;
  endfunction

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] code;
  } tag_t;

  // Phase and step
  logic [23:0] angle;
  logic [23:0] step;
  logic [23:0] angle_now;
  logic [23:0] step_now;

  // Coarse rotation into the first quadrant
  logic signed [16:0] start_x;
  logic signed [16:0] start_y;

  // Iteration stages
  logic               stage_busy  [STAGES];
  logic signed [19:0] stage_x     [STAGES];
  logic signed [19:0] stage_y     [STAGES];
  tag_t               stage_tag   [STAGES];
  logic               stage_done  [STAGES];
  logic signed [19:0] next_x      [STAGES];
  logic signed [19:0] next_y      [STAGES];
  logic signed [17:0] next_z      [STAGES];

  // Gain correction and output, x in the first cycle after the iterations and y in the second
  logic                gain_x;
  logic                gain_y;
  logic                gain_done;
  tag_t                gain_tag;
  logic signed [19:0]  gain_in;
  logic signed [36:18] scaled;
  logic [15:0]         rounded;
  logic [1:0]          out_code;

  // Advance the phase by one step per sample; the register holds 32 - phase for the rounding
  assign angle_now = in_first ? 24'd32 : angle;
  assign step_now  = in_first ? cfo_step : step;

  logic phase_gclk;

  rxfe_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (restart | in_valid),
    .test_enable (test_enable),
    .gclk        (phase_gclk)
  );

  always_ff @(posedge phase_gclk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= 24'd32;
      step  <= 24'd0;
    end else if (restart) begin
      angle <= 24'd32;
      step  <= 24'd0;
    end else if (in_valid) begin
      angle <= angle_now - step_now;
      step  <= step_now;
    end
  end

  // Turn by whole quarters
  always_comb begin
    logic signed [16:0] re;
    logic signed [16:0] im;
    re = 17'($signed(in_i));
    im = 17'($signed(in_q));
    case (angle_now[23:22])
      2'd0: begin
        start_x = re;
        start_y = im;
      end
      2'd1: begin
        start_x = -im;
        start_y = re;
      end
      2'd2: begin
        start_x = -re;
        start_y = -im;
      end
      default: begin
        start_x = im;
        start_y = -re;
      end
    endcase
  end

  // Gate the stages with their flags and counts while any stage takes or holds an item, and at the
  // restart. One gate serves all three stages, since the sign-off register check cannot map an
  // array whose elements run on different clocks.
  logic [STAGES-1:0] stage_enable;
  logic              stage_gclk;

  rxfe_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (restart | (|stage_enable)),
    .test_enable (test_enable),
    .gclk        (stage_gclk)
  );

  // Rotate by the residual angle. Over every start angle z lies within -1303 to 1302 entering
  // stage 1 and -21 to 20 entering stage 2 (scripts/derotator_angles.py), so it takes 18, 12 and
  // 6 bits in the three stages.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 6 * s;
    localparam int COUNT = (s == STAGES - 1) ? 4 : 6;
    localparam int BITS  = (COUNT > 4) ? 3 : 2;
    localparam int ANGLE = (s == 0) ? 18 : (s == 1) ? 12 : 6;

    logic [BITS-1:0]         count;
    logic                    load;
    logic signed [19:0]      load_x;
    logic signed [19:0]      load_y;
    logic signed [17:0]      load_z;
    tag_t                    load_tag;
    logic signed [ANGLE-1:0] stage_z;

    if (s == 0) begin : g_input
      assign load     = in_valid | in_end;
      assign load_x   = 20'(start_x) <<< 2;
      assign load_y   = 20'(start_y) <<< 2;
      assign load_z   = {2'b00, angle_now[21:6]};
      assign load_tag = '{first: in_first, last: in_end, code: in_end_code[1:0]};
    end else begin : g_chain
      assign load     = stage_done[s-1];
      assign load_x   = next_x[s-1];
      assign load_y   = next_y[s-1];
      assign load_z   = next_z[s-1];
      assign load_tag = stage_tag[s-1];
    end

    always_comb begin
      logic [3:0]         iteration;
      logic signed [19:0] shifted_x;
      logic signed [19:0] shifted_y;
      iteration = 4'(FIRST) + 4'(count);
      shifted_x = (stage_x[s] >>> FIRST) >>> count;
      shifted_y = (stage_y[s] >>> FIRST) >>> count;
      if (stage_z >= 0) begin
        next_x[s] = stage_x[s] - shifted_y;
        next_y[s] = stage_y[s] + shifted_x;
        next_z[s] = 18'(stage_z) - arctangent(iteration);
      end else begin
        next_x[s] = stage_x[s] + shifted_y;
        next_y[s] = stage_y[s] - shifted_x;
        next_z[s] = 18'(stage_z) + arctangent(iteration);
      end
    end

    assign stage_done[s] = stage_busy[s] & (count == BITS'(COUNT - 1));

    always_ff @(posedge stage_gclk or negedge rst_n) begin
      if (!rst_n) begin
        stage_busy[s] <= 1'b0;
        count         <= '0;
      end else if (restart) begin
        stage_busy[s] <= 1'b0;
        count         <= '0;
      end else if (load) begin
        stage_busy[s] <= 1'b1;
        count         <= '0;
      end else if (stage_busy[s]) begin
        stage_busy[s] <= ~stage_done[s];
        count         <= count + 1'b1;
      end
    end

    assign stage_enable[s] = load | stage_busy[s];

    // Keep the last iteration too, so that the gain stage reads the result from the last stage
    always_ff @(posedge stage_gclk) begin
      if (load) begin
        stage_x[s]   <= load_x;
        stage_y[s]   <= load_y;
        stage_z      <= ANGLE'(load_z);
        stage_tag[s] <= load_tag;
      end else if (stage_busy[s] && !stage_tag[s].last) begin
        stage_x[s] <= next_x[s];
        stage_y[s] <= next_y[s];
        stage_z    <= ANGLE'(next_z[s]);
      end
    end

    // End markers carry no angle, so only samples are checked
    angle_fits_on_load: assert property (@(posedge clk) disable iff (!rst_n || restart)
      load && !load_tag.last |-> 18'(ANGLE'(load_z)) == load_z);

    angle_fits_inside: assert property (@(posedge clk) disable iff (!rst_n || restart)
      stage_busy[s] && !stage_tag[s].last |-> 18'(ANGLE'(next_z[s])) == next_z[s]);

    stage_free_on_load: assert property (@(posedge clk) disable iff (!rst_n || restart)
      load |-> !stage_busy[s] || stage_done[s]);
  end

  // Step the gain stage through x, then y
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_x    <= 1'b0;
      gain_y    <= 1'b0;
      gain_done <= 1'b0;
    end else if (restart) begin
      gain_x    <= 1'b0;
      gain_y    <= 1'b0;
      gain_done <= 1'b0;
    end else begin
      gain_x    <= stage_done[STAGES-1];
      gain_y    <= gain_x;
      gain_done <= gain_y;
    end
  end

  // Gate the gain stage's tag and product
  logic gain_gclk;

  rxfe_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (gain_x | gain_y),
    .test_enable (test_enable),
    .gclk        (gain_gclk)
  );

  always_ff @(posedge gain_gclk) begin
    if (gain_x) begin
      gain_tag <= stage_tag[STAGES-1];
    end
  end

  // Correct the gain of one part a cycle on one multiplier, keeping the product from bit 18 up.
  // The rounding constant has no bit below 18, so the lower product bits never reach the output.
  assign gain_in = gain_x ? stage_x[STAGES-1] : stage_y[STAGES-1];

  always_ff @(posedge gain_gclk) begin
    scaled <= 19'((37'(gain_in) * 37'(GAIN)) >>> 18);
  end

  assign rounded = sat16_of(18'((20'(scaled) + 20'sd1) >>> 1));

  // Round and saturate, x a cycle ahead of y, and count the index, since indices within a packet
  // are consecutive. The FFT reads out_i only with out_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else begin
      out_valid <= gain_done & ~gain_tag.last;
      out_end   <= gain_done & gain_tag.last;
    end
  end

  logic output_gclk;

  rxfe_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (gain_y | gain_done),
    .test_enable (test_enable),
    .gclk        (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    if (gain_y && !gain_tag.last) begin
      out_i <= rounded;
    end
    if (gain_done && !gain_tag.last) begin
      out_q     <= rounded;
      out_first <= gain_tag.first;
      out_index <= gain_tag.first ? 16'd0 : out_index + 16'd1;
    end
    if (gain_done && gain_tag.last) begin
      out_code <= gain_tag.code;
    end
  end

  // End codes from the delay line are 0 to 3
  assign out_end_code = {1'b0, out_code};

  assign busy = stage_busy[0] | stage_busy[1] | stage_busy[2] | gain_x | gain_y | gain_done | out_valid | out_end;

  // The last stage keeps its result while the gain stage reads it: its next item comes six or more
  // cycles after the previous one and iterates four, so it may load with the y product at the earliest
  last_stage_holds: assert property (@(posedge clk) disable iff (!rst_n || restart)
    gain_x |-> !g_stage[STAGES-1].load);

  // Count the items between input and output, apart from the logic that forms busy
  logic [2:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else if (restart) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(in_valid | in_end) - 3'(out_valid | out_end);
    end
  end

  busy_while_held: assert property (@(posedge clk) disable iff (!rst_n || restart)
    in_flight != 3'(out_valid | out_end) |-> busy);

  one_item_per_slot: assert property (@(posedge clk) disable iff (!rst_n || restart)
    !(in_valid && in_end));

  end_code_range: assert property (@(posedge clk) disable iff (!rst_n || restart)
    in_end |-> !in_end_code[2]);

  first_index_zero: assert property (@(posedge clk) disable iff (!rst_n || restart)
    in_valid && in_first |-> in_index == 16'd0);

endmodule
