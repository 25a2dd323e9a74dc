// Image-rejection filter with LMS

module rxfe_iq_filter #(
  parameter int IQ_TAPS = 4
) (
  input  logic                  clk,
  // The assertions also read rst_n, in their disable conditions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  restart,
  input  logic                  test_enable,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  input  logic [15:0]           in_index,
  input  logic                  in_end,
  input  logic [2:0]            in_end_code,
  input  logic [17:0]           seed_re,
  input  logic [17:0]           seed_im,
  input  logic [1:0]            lms_mode,
  input  logic [3:0]            train_shift,
  input  logic [3:0]            track_shift,
  input  logic [11:0]           train_len,
  output logic                  out_valid,
  output logic                  out_first,
  output logic [15:0]           out_i,
  output logic [15:0]           out_q,
  output logic [15:0]           out_index,
  output logic                  out_end,
  output logic [2:0]            out_end_code,
  output logic [IQ_TAPS*18-1:0] coef_re,
  output logic [IQ_TAPS*18-1:0] coef_im,
  output logic                  busy
);

  // Pool sizes by tap count
  localparam int UNITS        = (IQ_TAPS <= 2) ? 1 : (IQ_TAPS == 3) ? 2 : (IQ_TAPS == 4) ? 3 : 4;
  localparam int SINGLES      = (IQ_TAPS <= 3) ? 1 : 0;
  localparam int MULTIPLIERS  = 2 * UNITS + SINGLES;
  localparam int LANES        = (IQ_TAPS <= 2) ? 1 : (IQ_TAPS <= 4) ? 2 : (IQ_TAPS == 5) ? 3 : 4;
  localparam int ACCUMULATORS = (IQ_TAPS <= 2) ? 1 : (IQ_TAPS <= 5) ? 2 : 4;
  localparam int ROW          = 4;
  // A filter sum is x 2^17 + 2^16 plus 2 IQ_TAPS products of at most 2^32 each
  localparam int ACC_WIDTH    = 33 + $clog2(2 * IQ_TAPS + 1);
  localparam int SINGLE       = 2 * UNITS;

  localparam logic [1:0] MODE_AUTO = 2'd0;

  // Operations of a unit (a pair of multipliers)
  localparam logic [1:0] OP_IDLE   = 2'd0;
  localparam logic [1:0] OP_FILTER = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_SQUARE = 2'd3;

  // How an accumulator forms its error term
  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_PAIR   = 2'd1;
  localparam logic [1:0] KIND_SQUARE = 2'd2;
  localparam logic [1:0] KIND_SINGLE = 2'd3;

  localparam logic RE = 1'b0;
  localparam logic IM = 1'b1;

  typedef struct packed {
    logic [1:0] op;
    logic [2:0] tap;
    logic       part;
  } role_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] unit;
    logic [2:0] tap;
    logic       part;
  } step_t;

  typedef role_t role_row_t [ROW];
  typedef step_t step_row_t [ROW];

  // Unit roles: F filter, U update, tap, R or I coefficient part, SQ complex square
  localparam role_t NO  = '{OP_IDLE,   3'd0, RE};
  localparam role_t SQ  = '{OP_SQUARE, 3'd0, RE};
  localparam role_t F0R = '{OP_FILTER, 3'd0, RE};
  localparam role_t F0I = '{OP_FILTER, 3'd0, IM};
  localparam role_t F1R = '{OP_FILTER, 3'd1, RE};
  localparam role_t F1I = '{OP_FILTER, 3'd1, IM};
  localparam role_t F2R = '{OP_FILTER, 3'd2, RE};
  localparam role_t F2I = '{OP_FILTER, 3'd2, IM};
  localparam role_t F3R = '{OP_FILTER, 3'd3, RE};
  localparam role_t F3I = '{OP_FILTER, 3'd3, IM};
  localparam role_t F4R = '{OP_FILTER, 3'd4, RE};
  localparam role_t F4I = '{OP_FILTER, 3'd4, IM};
  localparam role_t F5R = '{OP_FILTER, 3'd5, RE};
  localparam role_t F5I = '{OP_FILTER, 3'd5, IM};
  localparam role_t U1R = '{OP_UPDATE, 3'd1, RE};
  localparam role_t U1I = '{OP_UPDATE, 3'd1, IM};
  localparam role_t U2R = '{OP_UPDATE, 3'd2, RE};
  localparam role_t U2I = '{OP_UPDATE, 3'd2, IM};
  localparam role_t U3R = '{OP_UPDATE, 3'd3, RE};
  localparam role_t U3I = '{OP_UPDATE, 3'd3, IM};
  localparam role_t U4R = '{OP_UPDATE, 3'd4, RE};
  localparam role_t U4I = '{OP_UPDATE, 3'd4, IM};
  localparam role_t U5R = '{OP_UPDATE, 3'd5, RE};
  localparam role_t U5I = '{OP_UPDATE, 3'd5, IM};

  localparam step_t NONE = '{KIND_NONE, 2'd0, 3'd0, RE};

  // Schedule
  //
  // Every sample opens a six-cycle slot. In phases 0 to 3 the units filter the new sample (F, one
  // coefficient part of one tap on both multipliers), and in phases 1 to 5 they form the error
  // products of the previous sample (U, S for the complex square). Filter products are summed from
  // two cycles after issue, the output is rounded in cycle 6, and an error product reaches its
  // coefficient three cycles after issue. A part filtered in phase f must be updated by phase f+2,
  // so that it lands before the next slot reads it, and the update from sample d is in place
  // before sample d+2 is filtered. Table for IQ_TAPS = 4 (wr, wi = real and imaginary part):
  //
  //   phase   unit 0      unit 1      unit 2      accumulator 0   accumulator 1
  //   0       F w0r       F w0i       -           -               -
  //   1       F w1r       F w1i       S           w0r (unit 2)    w0i (unit 2)
  //   2       F w2r       F w2i       U w1r       w1r (unit 2)    -
  //   3       F w3r       F w3i       U w1i       -               w1i (unit 2)
  //   4       U w2r       U w2i       -           w2r (unit 0)    w2i (unit 1)
  //   5       U w3r       U w3i       -           w3r (unit 0)    w3i (unit 1)
  //
  // The accumulator columns are listed by the issue phase of their products. At 2 and 3 taps a
  // single multiplier forms the complex square. At 6 taps eight multipliers carry the 46
  // products, so the ninth of ceil(3*6/2) is not built.
  function automatic role_row_t unit_roles(input logic [2:0] phase);
    role_row_t row;
    row = '{NO, NO, NO, NO};
    case (IQ_TAPS)
      2: case (phase)
        3'd0: row[0] = F0R;
        3'd1: row[0] = F0I;
        3'd2: row[0] = F1R;
        3'd3: row[0] = F1I;
        3'd4: row[0] = U1R;
        3'd5: row[0] = U1I;
        default: ;
      endcase
      3: case (phase)
        3'd0: row = '{F0R, F0I, NO, NO};
        3'd1: row = '{F1R, F1I, NO, NO};
        3'd2: row = '{F2R, F2I, NO, NO};
        3'd3: row = '{U1R, U1I, NO, NO};
        3'd4: row = '{U2R, U2I, NO, NO};
        default: ;
      endcase
      4: case (phase)
        3'd0: row = '{F0R, F0I, NO, NO};
        3'd1: row = '{F1R, F1I, SQ, NO};
        3'd2: row = '{F2R, F2I, U1R, NO};
        3'd3: row = '{F3R, F3I, U1I, NO};
        3'd4: row = '{U2R, U2I, NO, NO};
        3'd5: row = '{U3R, U3I, NO, NO};
        default: ;
      endcase
      5: case (phase)
        3'd0: row = '{F0R, F0I, F1R, NO};
        3'd1: row = '{F1I, F2R, F2I, SQ};
        3'd2: row = '{F3R, F3I, U1R, U1I};
        3'd3: row = '{F4R, F4I, U2R, U2I};
        3'd4: row = '{U3R, U3I, NO, NO};
        3'd5: row = '{U4R, U4I, NO, NO};
        default: ;
      endcase
      default: case (phase)
        3'd0: row = '{F0R, F0I, F1R, F1I};
        3'd1: row = '{F2R, SQ, U1R, U1I};
        3'd2: row = '{F2I, F3R, F3I, F4R};
        3'd3: row = '{F4I, F5R, F5I, U2R};
        3'd4: row = '{U2I, U3R, U3I, U4R};
        3'd5: row = '{U4I, U5R, U5I, NO};
        default: ;
      endcase
    endcase
    return row;
  endfunction

  // Complex square on the single multiplier (2 and 3 taps)
  function automatic logic [1:0] single_role(input logic [2:0] phase);
    logic [1:0] role;
    role = 2'd0;
    if (SINGLES != 0 && phase == 3'd1) begin
      role = 2'd1;
    end
    if (SINGLES != 0 && phase == 3'd2) begin
      role = 2'd2;
    end
    return role;
  endfunction

  // Accumulators by the issue phase of their products
  function automatic step_row_t accumulator_steps(input logic [2:0] phase);
    step_row_t row;
    row = '{NONE, NONE, NONE, NONE};
    case (IQ_TAPS)
      2: case (phase)
        3'd1: row[0] = '{KIND_SINGLE, 2'd0, 3'd0, RE};
        3'd2: row[0] = '{KIND_SINGLE, 2'd0, 3'd0, IM};
        3'd4: row[0] = '{KIND_PAIR, 2'd0, 3'd1, RE};
        3'd5: row[0] = '{KIND_PAIR, 2'd0, 3'd1, IM};
        default: ;
      endcase
      3: case (phase)
        3'd1: row[0] = '{KIND_SINGLE, 2'd0, 3'd0, RE};
        3'd2: row[1] = '{KIND_SINGLE, 2'd0, 3'd0, IM};
        3'd3: row = '{'{KIND_PAIR, 2'd0, 3'd1, RE}, '{KIND_PAIR, 2'd1, 3'd1, IM}, NONE, NONE};
        3'd4: row = '{'{KIND_PAIR, 2'd0, 3'd2, RE}, '{KIND_PAIR, 2'd1, 3'd2, IM}, NONE, NONE};
        default: ;
      endcase
      4: case (phase)
        3'd1: row = '{'{KIND_SQUARE, 2'd2, 3'd0, RE}, '{KIND_SQUARE, 2'd2, 3'd0, IM}, NONE, NONE};
        3'd2: row[0] = '{KIND_PAIR, 2'd2, 3'd1, RE};
        3'd3: row[1] = '{KIND_PAIR, 2'd2, 3'd1, IM};
        3'd4: row = '{'{KIND_PAIR, 2'd0, 3'd2, RE}, '{KIND_PAIR, 2'd1, 3'd2, IM}, NONE, NONE};
        3'd5: row = '{'{KIND_PAIR, 2'd0, 3'd3, RE}, '{KIND_PAIR, 2'd1, 3'd3, IM}, NONE, NONE};
        default: ;
      endcase
      5: case (phase)
        3'd1: row = '{'{KIND_SQUARE, 2'd3, 3'd0, RE}, '{KIND_SQUARE, 2'd3, 3'd0, IM}, NONE, NONE};
        3'd2: row = '{'{KIND_PAIR, 2'd2, 3'd1, RE}, '{KIND_PAIR, 2'd3, 3'd1, IM}, NONE, NONE};
        3'd3: row = '{'{KIND_PAIR, 2'd2, 3'd2, RE}, '{KIND_PAIR, 2'd3, 3'd2, IM}, NONE, NONE};
        3'd4: row = '{'{KIND_PAIR, 2'd0, 3'd3, RE}, '{KIND_PAIR, 2'd1, 3'd3, IM}, NONE, NONE};
        3'd5: row = '{'{KIND_PAIR, 2'd0, 3'd4, RE}, '{KIND_PAIR, 2'd1, 3'd4, IM}, NONE, NONE};
        default: ;
      endcase
      default: case (phase)
        3'd1: row = '{'{KIND_SQUARE, 2'd1, 3'd0, RE}, '{KIND_SQUARE, 2'd1, 3'd0, IM},
                      '{KIND_PAIR, 2'd2, 3'd1, RE}, '{KIND_PAIR, 2'd3, 3'd1, IM}};
        3'd3: row[3] = '{KIND_PAIR, 2'd3, 3'd2, RE};
        3'd4: row = '{'{KIND_PAIR, 2'd0, 3'd2, IM}, '{KIND_PAIR, 2'd1, 3'd3, RE},
                      '{KIND_PAIR, 2'd2, 3'd3, IM}, '{KIND_PAIR, 2'd3, 3'd4, RE}};
        3'd5: row = '{'{KIND_PAIR, 2'd0, 3'd4, IM}, '{KIND_PAIR, 2'd1, 3'd5, RE},
                      '{KIND_PAIR, 2'd2, 3'd5, IM}, NONE};
        default: ;
      endcase
    endcase
    return row;
  endfunction

  function automatic logic [15:0] sat16_of(input logic signed [20:0] value);
    logic [15:0] result;
    result = value[15:0];
    if (value > 21'sd32767) begin
      result = 16'h7fff;
    end
    if (value < -21'sd32768) begin
      result = 16'h8000;
    end
    return result;
  endfunction

  function automatic logic [17:0] sat18_of(input logic signed [21:0] value);
    logic [17:0] result;
    result = value[17:0];
    if (value > 22'sd131071) begin
      result = 18'h1ffff;
    end
    if (value < -22'sd131072) begin
      result = 18'h20000;
    end
    return result;
  endfunction

  // Slot and stage control
  logic       issue_on;
  logic [2:0] issue_phase;
  logic       issue_filter;
  logic       issue_update;
  logic [3:0] issue_shift;
  logic       mult_on;
  logic [2:0] mult_phase;
  logic       mult_filter;
  logic       mult_update;
  logic [3:0] mult_shift;
  logic       sum_on;
  logic [2:0] sum_phase;
  logic       sum_filter;
  logic       sum_update;
  logic [3:0] sum_shift;
  logic       acc_on;
  logic [2:0] acc_phase;
  logic       acc_update;
  logic [3:0] acc_shift;
  logic       issue_block_end;
  logic       mult_block_end;
  logic       sum_block_end;
  logic       acc_block_end;

  // Packet settings, the adaptive step and the sample that waits for its update
  logic        hold;
  logic        adapt;
  logic [3:0]  fast_step;
  logic [3:0]  slow_step;
  logic [11:0] block_len;
  logic [3:0]  step_shift;
  logic [3:0]  target_shift;
  logic [1:0]  countdown;
  logic [11:0] block_count;
  logic        signs_valid;
  logic [1:0]  signs;
  logic signed [33:0] gradient_re;
  logic signed [33:0] gradient_im;
  logic        held_sample;
  logic [3:0]  held_shift;
  logic        held_block_end;
  logic        held_hold;

  // Item in the slot and item at the output
  logic        item_first;
  logic [15:0] item_index;
  logic        item_end;
  logic [1:0]  item_code;
  logic        result_first;
  logic [15:0] result_index;
  logic        result_end;
  logic [1:0]  result_code;
  logic [1:0]  out_code;

  // Histories and coefficients
  logic signed [15:0] x_re [IQ_TAPS];
  logic signed [15:0] x_im [IQ_TAPS];
  logic signed [15:0] y_re [IQ_TAPS];
  logic signed [15:0] y_im [IQ_TAPS];
  // Each coefficient part runs on a gated clock of its own, so one array is written under
  // several clocks
  /* verilator lint_off MULTIDRIVEN */
  logic signed [17:0] w_re [IQ_TAPS];
  logic signed [17:0] w_im [IQ_TAPS];
  /* verilator lint_on MULTIDRIVEN */

  // Multiplier pool
  logic signed [17:0] wide      [MULTIPLIERS];
  logic signed [15:0] narrow    [MULTIPLIERS];
  logic signed [17:0] wide_in   [MULTIPLIERS];
  logic signed [15:0] narrow_in [MULTIPLIERS];
  logic               load      [MULTIPLIERS];
  logic signed [33:0] product   [SINGLE];
  logic signed [21:0] single_product;

  // Sums
  logic signed [ACC_WIDTH-1:0] acc_re;
  logic signed [ACC_WIDTH-1:0] acc_im;
  logic signed [ACC_WIDTH-1:0] lane_re [LANES];
  logic signed [ACC_WIDTH-1:0] lane_im [LANES];
  logic signed [ACC_WIDTH-1:0] acc_re_next;
  logic signed [ACC_WIDTH-1:0] acc_im_next;
  logic signed [21:0]          error     [ACCUMULATORS];
  logic signed [33:0]          error_in  [ACCUMULATORS];
  logic signed [17:0]          coef_new  [ACCUMULATORS];
  logic                        coef_load [ACCUMULATORS];

  role_row_t  issue_row;
  role_row_t  sum_row;
  step_row_t  sum_steps;
  step_row_t  acc_steps;

  logic               slot_start;
  logic               first_sample;
  logic               y_load;
  logic signed [17:0] square_sum;
  logic signed [15:0] square_diff;
  logic               first_adapt;
  logic [3:0]         first_shift;
  logic               block_end;
  logic [3:0]         sample_shift;
  logic               decide;

  assign slot_start   = in_valid | in_end;
  assign first_sample = in_valid & in_first;

  // Gate the slot control while an item enters or passes the stages
  logic slot_enable;
  logic slot_gclk;

  assign slot_enable = restart | slot_start | busy;

  // The stage fields are read only with their stage's flag (mult_on, sum_on or acc_on)
  rxfe_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (test_enable),
    .gclk        (slot_gclk)
  );

  // Run the issue phase through the slot
  always_ff @(posedge slot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_on        <= 1'b0;
      issue_phase     <= 3'd0;
      issue_filter    <= 1'b0;
      issue_update    <= 1'b0;
      issue_shift     <= 4'd0;
      issue_block_end <= 1'b0;
    end else if (restart) begin
      issue_on        <= 1'b0;
      issue_phase     <= 3'd0;
      issue_filter    <= 1'b0;
      issue_update    <= 1'b0;
      issue_shift     <= 4'd0;
      issue_block_end <= 1'b0;
    end else if (slot_start) begin
      issue_on        <= 1'b1;
      issue_phase     <= 3'd0;
      issue_filter    <= in_valid;
      issue_update    <= in_valid & ~in_first & held_sample & ~held_hold;
      issue_shift     <= held_shift;
      issue_block_end <= held_block_end;
    end else if (issue_on) begin
      issue_on    <= (issue_phase != 3'd5);
      issue_phase <= issue_phase + 3'd1;
    end
  end

  // Follow the slot through the product, sum and accumulate stages
  always_ff @(posedge slot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mult_on     <= 1'b0;
      mult_phase  <= 3'd0;
      mult_filter <= 1'b0;
      mult_update <= 1'b0;
      mult_shift  <= 4'd0;
      sum_on      <= 1'b0;
      sum_phase   <= 3'd0;
      sum_filter  <= 1'b0;
      sum_update  <= 1'b0;
      sum_shift   <= 4'd0;
      acc_on      <= 1'b0;
      acc_phase   <= 3'd0;
      acc_update  <= 1'b0;
      acc_shift   <= 4'd0;
      mult_block_end <= 1'b0;
      sum_block_end  <= 1'b0;
      acc_block_end  <= 1'b0;
    end else if (restart) begin
      mult_on <= 1'b0;
      sum_on  <= 1'b0;
      acc_on  <= 1'b0;
    end else begin
      mult_on     <= issue_on;
      mult_phase  <= issue_phase;
      mult_filter <= issue_filter;
      mult_update <= issue_update;
      mult_shift  <= issue_shift;
      sum_on      <= mult_on;
      sum_phase   <= mult_phase;
      sum_filter  <= mult_filter;
      sum_update  <= mult_update;
      sum_shift   <= mult_shift;
      acc_on      <= sum_on;
      acc_phase   <= sum_phase;
      acc_update  <= sum_update;
      acc_shift   <= sum_shift;
      mult_block_end <= issue_block_end;
      sum_block_end  <= mult_block_end;
      acc_block_end  <= sum_block_end;
    end
  end

  // Snapshot the LMS settings at the first sample
  assign first_adapt = (lms_mode == MODE_AUTO) && (train_len != 12'd0);
  assign first_shift = !first_adapt ? track_shift
                     : (5'(track_shift) >= 5'(train_shift) + 5'd3) ? track_shift - 4'd3 : train_shift;

  logic settings_gclk;

  rxfe_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (first_sample),
    .test_enable (test_enable),
    .gclk        (settings_gclk)
  );

  always_ff @(posedge settings_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold      <= 1'b0;
      adapt     <= 1'b0;
      fast_step <= 4'd0;
      slow_step <= 4'd0;
      block_len <= 12'd0;
    end else begin
      hold      <= lms_mode[1];
      adapt     <= first_adapt;
      fast_step <= train_shift;
      slow_step <= track_shift;
      block_len <= (train_len < 12'd3) ? 12'd3 : train_len;
    end
  end

  // Count the block of each sample, and take a decided step three samples after its block
  assign block_end    = ~in_first & adapt & (block_count == block_len - 12'd1);
  assign sample_shift = in_first ? first_shift : (countdown == 2'd1) ? target_shift : step_shift;

  // Gate the input banks with the sample
  logic input_gclk;

  rxfe_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (input_gclk)
  );

  always_ff @(posedge input_gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_shift  <= 4'd0;
      countdown   <= 2'd0;
      block_count <= 12'd0;
    end else begin
      step_shift  <= sample_shift;
      countdown   <= (!in_first && countdown > 2'd1) ? countdown - 2'd1 : block_end ? 2'd3 : 2'd0;
      block_count <= block_end ? 12'd0 : in_first ? 12'd1 : block_count + 12'd1;
    end
  end

  // Remember how the held sample will update
  always_ff @(posedge slot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample    <= 1'b0;
      held_shift     <= 4'd0;
      held_block_end <= 1'b0;
      held_hold      <= 1'b0;
    end else if (restart || in_end) begin
      held_sample    <= 1'b0;
      held_shift     <= 4'd0;
      held_block_end <= 1'b0;
      held_hold      <= 1'b0;
    end else if (in_valid) begin
      held_sample    <= 1'b1;
      held_shift     <= sample_shift;
      held_block_end <= block_end;
      held_hold      <= in_first ? lms_mode[1] : hold;
    end
  end

  // Keep the item's sideband until its output
  always_ff @(posedge slot_gclk) begin
    if (slot_start) begin
      item_first <= in_first;
      item_index <= in_index;
      item_end   <= in_end;
      item_code  <= in_end_code[1:0];
    end
  end

  always_ff @(posedge slot_gclk) begin
    if (issue_on && issue_phase == 3'd0) begin
      result_first <= item_first;
      result_index <= item_index;
      result_end   <= item_end;
      result_code  <= item_code;
    end
  end

  // Shift the input history
  always_ff @(posedge input_gclk) begin
    x_re[0] <= in_i;
    x_im[0] <= in_q;
    for (int k = 1; k < IQ_TAPS; k++) begin
      x_re[k] <= in_first ? 16'sd0 : x_re[k-1];
      x_im[k] <= in_first ? 16'sd0 : x_im[k-1];
    end
  end

  // Round the output and shift the output history
  assign y_load = sum_on & sum_filter & (sum_phase == 3'd4);

  logic output_gclk;

  rxfe_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (first_sample | y_load),
    .test_enable (test_enable),
    .gclk        (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    if (first_sample) begin
      for (int k = 0; k < IQ_TAPS; k++) begin
        y_re[k] <= 16'sd0;
        y_im[k] <= 16'sd0;
      end
    end else if (y_load) begin
      y_re[0] <= sat16_of(21'($signed(acc_re[ACC_WIDTH-1:17])));
      y_im[0] <= sat16_of(21'($signed(acc_im[ACC_WIDTH-1:17])));
      for (int k = 1; k < IQ_TAPS; k++) begin
        y_re[k] <= y_re[k-1];
        y_im[k] <= y_im[k-1];
      end
    end
  end

  // Drive the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else begin
      out_valid <= y_load;
      out_end   <= sum_on & result_end & (sum_phase == 3'd4);
    end
  end

  always_ff @(posedge slot_gclk) begin
    if (sum_on && sum_phase == 3'd4) begin
      out_first    <= result_first;
      out_index    <= result_index;
      out_code     <= result_code;
    end
  end

  // End codes from the delay line are 0 to 3
  assign out_end_code = {1'b0, out_code};

  assign out_i = y_re[0];
  assign out_q = y_im[0];

  // Form the operands of the complex square
  always_comb begin
    logic signed [16:0] sum;
    logic signed [16:0] difference;
    sum         = 17'(y_re[0]) + 17'(y_im[0]);
    difference  = 17'(y_re[0]) - 17'(y_im[0]);
    square_sum  = 18'(sum);
    square_diff = sat16_of(21'(difference));
  end

  // Select the operands of each unit
  assign issue_row = unit_roles(issue_phase);

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    role_t              role;
    logic signed [17:0] wide_a;
    logic signed [15:0] narrow_a;
    logic signed [17:0] wide_b;
    logic signed [15:0] narrow_b;
    logic               load_pair;

    assign role = issue_row[u];

    always_comb begin
      logic signed [17:0] coefficient;
      logic signed [15:0] input_re;
      logic signed [15:0] input_im;
      logic signed [15:0] output_re;
      logic signed [15:0] output_im;
      coefficient = 18'sd0;
      input_re    = 16'sd0;
      input_im    = 16'sd0;
      output_re   = 16'sd0;
      output_im   = 16'sd0;
      for (int k = 0; k < IQ_TAPS; k++) begin
        if (role.tap == 3'(k)) begin
          coefficient = role.part ? w_im[k] : w_re[k];
          input_re    = x_re[k];
          input_im    = x_im[k];
          output_re   = y_re[k];
          output_im   = y_im[k];
        end
      end

      wide_a   = 18'sd0;
      narrow_a = 16'sd0;
      wide_b   = 18'sd0;
      narrow_b = 16'sd0;
      case (role.op)
        OP_FILTER: begin
          wide_a   = coefficient;
          narrow_a = role.part ? input_im : input_re;
          wide_b   = coefficient;
          narrow_b = role.part ? input_re : input_im;
        end
        OP_UPDATE: begin
          wide_a   = 18'(y_re[0]);
          narrow_a = role.part ? output_im : output_re;
          wide_b   = 18'(y_im[0]);
          narrow_b = role.part ? output_re : output_im;
        end
        OP_SQUARE: begin
          wide_a   = square_sum;
          narrow_a = square_diff;
          wide_b   = 18'(y_re[0]);
          narrow_b = y_im[0];
        end
        default: ;
      endcase
    end

    assign load_pair        = issue_on & ((role.op == OP_FILTER) ? issue_filter : (role.op != OP_IDLE) & issue_update);
    assign wide_in[2*u]     = wide_a;
    assign narrow_in[2*u]   = narrow_a;
    assign wide_in[2*u+1]   = wide_b;
    assign narrow_in[2*u+1] = narrow_b;
    assign load[2*u]        = load_pair;
    assign load[2*u+1]      = load_pair;
  end

  if (SINGLES == 0) begin : g_no_single
    assign single_product = 22'sd0;
  end

  if (SINGLES != 0) begin : g_single
    logic [1:0] issue_single;

    assign issue_single      = single_role(issue_phase);
    assign wide_in[SINGLE]   = (issue_single == 2'd1) ? square_sum : 18'(y_re[0]);
    assign narrow_in[SINGLE] = (issue_single == 2'd1) ? square_diff : y_im[0];
    assign load[SINGLE]      = issue_on & issue_update & (issue_single != 2'd0);
  end

  // Gate the operands with the load of any multiplier. One gate serves the whole pool, since the
  // sign-off register check cannot map an array whose elements run on different clocks.
  logic operand_enable;
  logic operand_gclk;

  always_comb begin
    operand_enable = 1'b0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (load[m]) begin
        operand_enable = 1'b1;
      end
    end
  end

  rxfe_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gclk        (operand_gclk)
  );

  // Take the pair products in the cycle after any unit's operands load
  role_row_t mult_row;
  logic      product_enable;
  logic      product_gclk;

  assign mult_row = unit_roles(mult_phase);

  always_comb begin
    product_enable = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      if (mult_on && ((mult_row[u].op == OP_FILTER) ? mult_filter : (mult_row[u].op != OP_IDLE) && mult_update)) begin
        product_enable = 1'b1;
      end
    end
  end

  // Read by the filter sums with sum_on and sum_filter, and by the error registers with sum_on and sum_update
  rxfe_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gclk        (product_gclk)
  );

  // Register the operands and the products
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    always_ff @(posedge operand_gclk) begin
      if (load[m]) begin
        wide[m]   <= wide_in[m];
        narrow[m] <= narrow_in[m];
      end
    end

    if (m < SINGLE) begin : g_pair
      always_ff @(posedge product_gclk) begin
        product[m] <= wide[m] * narrow[m];
      end
    end else begin : g_square
      logic square_product_gclk;
      logic square_product_enable;
      logic square_read;

      // Multiply 17 by 16 bits, since both operands of the square are sign-extended 17-bit values,
      // and keep bits 32:11 only: the parts stay within 2^30, and the error register drops bits
      // 11:0 of the square
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [32:0] full;
      /* verilator lint_on UNUSEDSIGNAL */
      assign full = $signed(wide[m][16:0]) * narrow[m];

      // Take the product only in the cycles after its operands load
      assign square_product_enable = mult_on & mult_update & (single_role(mult_phase) != 2'd0);

      // Read only by the error register, with sum_on and sum_update in sum phase 1 or 2
      rxfe_clock_gate u_gate_square_product (
        .clk         (clk),
        .enable      (square_product_enable),
        .test_enable (test_enable),
        .gclk        (square_product_gclk)
      );

      always_ff @(posedge square_product_gclk) begin
        single_product <= full[32:11];
      end

      always_comb begin
        square_read = 1'b0;
        for (int v = 0; v < ACCUMULATORS; v++) begin
          if (sum_on && sum_update && sum_steps[v].kind == KIND_SINGLE) begin
            square_read = 1'b1;
          end
        end
      end

      square_product_taken: assert property (@(posedge clk) disable iff (!rst_n || restart)
        square_read |-> $past(square_product_enable));
    end
  end

  // Sum the filter products, unit l on lane l
  assign sum_row = unit_roles(sum_phase);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      logic signed [ACC_WIDTH-1:0] part_a;
      logic signed [ACC_WIDTH-1:0] part_b;
      part_a     = ACC_WIDTH'(product[2*l]);
      part_b     = ACC_WIDTH'(product[2*l+1]);
      lane_re[l] = '0;
      lane_im[l] = '0;
      if (sum_row[l].op == OP_FILTER) begin
        lane_re[l] = part_a;
        lane_im[l] = sum_row[l].part ? part_b : -part_b;
      end
    end
  end

  always_comb begin
    acc_re_next = (sum_phase == 3'd0) ? (ACC_WIDTH'(x_re[0]) <<< 17) + (ACC_WIDTH'(1) <<< 16) : acc_re;
    acc_im_next = (sum_phase == 3'd0) ? (ACC_WIDTH'(x_im[0]) <<< 17) + (ACC_WIDTH'(1) <<< 16) : acc_im;
    for (int l = 0; l < LANES; l++) begin
      acc_re_next = acc_re_next + lane_re[l];
      acc_im_next = acc_im_next + lane_im[l];
    end
  end

  // Gate the filter sums in their four phases
  logic sum_enable;
  logic sum_gclk;

  assign sum_enable = sum_on & sum_filter & (sum_phase <= 3'd3);

  rxfe_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .gclk        (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    acc_re <= acc_re_next;
    acc_im <= acc_im_next;
  end

  // Form the error terms
  assign sum_steps = accumulator_steps(sum_phase);

  // Gate the error registers with the load of any of them, so that the array stays on one clock
  logic error_enable;
  logic error_gclk;

  always_comb begin
    error_enable = 1'b0;
    for (int v = 0; v < ACCUMULATORS; v++) begin
      if (sum_on && sum_update && sum_steps[v].kind != KIND_NONE) begin
        error_enable = 1'b1;
      end
    end
  end

  rxfe_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (test_enable),
    .gclk        (error_gclk)
  );

  for (genvar v = 0; v < ACCUMULATORS; v++) begin : g_error
    always_comb begin
      logic signed [33:0] part_a;
      logic signed [33:0] part_b;
      part_a = 34'sd0;
      part_b = 34'sd0;
      for (int u = 0; u < UNITS; u++) begin
        if (sum_steps[v].unit == 2'(u)) begin
          part_a = product[2*u];
          part_b = product[2*u+1];
        end
      end
      case (sum_steps[v].kind)
        KIND_PAIR:   error_in[v] = sum_steps[v].part ? part_a + part_b : part_a - part_b;
        KIND_SQUARE: error_in[v] = sum_steps[v].part ? part_b <<< 1 : part_a;
        KIND_SINGLE: error_in[v] = sum_steps[v].part ? {single_product, 12'd0} : {single_product[21], single_product[21:1], 12'd0};
        default:     error_in[v] = part_a;
      endcase
    end

    always_ff @(posedge error_gclk) begin
      if (sum_on && sum_update && sum_steps[v].kind != KIND_NONE) begin
        error[v] <= error_in[v][33:12];
      end
    end
  end

  // Accumulate: shifted step, subtract, saturate
  assign acc_steps = accumulator_steps(acc_phase);

  for (genvar v = 0; v < ACCUMULATORS; v++) begin : g_accumulate
    always_comb begin
      logic signed [17:0] current;
      logic signed [21:0] shifted;
      // Bit 0 of the difference is the half that the floor drops
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [22:0] difference;
      /* verilator lint_on UNUSEDSIGNAL */
      current = 18'sd0;
      for (int k = 0; k < IQ_TAPS; k++) begin
        if (acc_steps[v].tap == 3'(k)) begin
          current = acc_steps[v].part ? w_im[k] : w_re[k];
        end
      end

      // w - rnd(e, 13 + s) is floor((2w - (e >> (12 + s))) / 2)
      shifted      = error[v] >>> acc_shift;
      difference   = (23'(current) <<< 1) - 23'(shifted);
      coef_new[v]  = sat18_of(difference[22:1]);
      coef_load[v] = acc_on & acc_update & (acc_steps[v].kind != KIND_NONE);
    end
  end

  // Sum the tap-0 gradient and compare its signs with the block before at each block end.
  // The decision is made in the last phase of the slot, after both tap-0 parts were added.
  assign decide = acc_on & acc_update & acc_block_end & (acc_phase == 3'd5);

  // Gate the gradient with its clears and the tap-0 updates
  logic gradient_enable;
  logic gradient_gclk;

  always_comb begin
    gradient_enable = first_sample | decide;
    for (int v = 0; v < ACCUMULATORS; v++) begin
      if (coef_load[v] && acc_steps[v].tap == 3'd0) begin
        gradient_enable = 1'b1;
      end
    end
  end

  rxfe_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (gradient_enable),
    .test_enable (test_enable),
    .gclk        (gradient_gclk)
  );

  if (IQ_TAPS <= 3) begin : g_gradient_shared
    // The two tap-0 parts are accumulated in different phases, so they share one adder
    logic               gradient_load;
    logic               gradient_part;
    logic signed [21:0] gradient_error;
    logic signed [33:0] gradient_sum;

    always_comb begin
      gradient_load  = 1'b0;
      gradient_part  = RE;
      gradient_error = 22'sd0;
      for (int v = 0; v < ACCUMULATORS; v++) begin
        if (coef_load[v] && acc_steps[v].tap == 3'd0) begin
          gradient_load  = 1'b1;
          gradient_part  = acc_steps[v].part;
          gradient_error = error[v];
        end
      end
    end

    assign gradient_sum = (gradient_part == IM ? gradient_im : gradient_re) + 34'(gradient_error);

    one_gradient_part: assert property (@(posedge clk) disable iff (!rst_n || restart)
      !(coef_load[0] && acc_steps[0].tap == 3'd0 && ACCUMULATORS > 1 && coef_load[ACCUMULATORS-1]
        && acc_steps[ACCUMULATORS-1].tap == 3'd0));

    always_ff @(posedge gradient_gclk) begin
      if (first_sample || decide) begin
        gradient_re <= 34'sd0;
        gradient_im <= 34'sd0;
      end else if (gradient_load && gradient_part == RE) begin
        gradient_re <= gradient_sum;
      end else if (gradient_load) begin
        gradient_im <= gradient_sum;
      end
    end
  end else begin : g_gradient_apart
    always_ff @(posedge gradient_gclk) begin
      if (first_sample || decide) begin
        gradient_re <= 34'sd0;
        gradient_im <= 34'sd0;
      end else begin
        for (int v = 0; v < ACCUMULATORS; v++) begin
          if (coef_load[v] && acc_steps[v].tap == 3'd0 && acc_steps[v].part == RE) begin
            gradient_re <= gradient_re + 34'(error[v]);
          end
          if (coef_load[v] && acc_steps[v].tap == 3'd0 && acc_steps[v].part == IM) begin
            gradient_im <= gradient_im + 34'(error[v]);
          end
        end
      end
    end
  end

  always_ff @(posedge slot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      target_shift <= 4'd0;
      signs        <= 2'd0;
      signs_valid  <= 1'b0;
    end else if (first_sample) begin
      target_shift <= first_shift;
      signs_valid  <= 1'b0;
    end else if (decide) begin
      if (signs_valid && signs == {gradient_re[33], gradient_im[33]}) begin
        target_shift <= (target_shift > fast_step) ? target_shift - 4'd1 : fast_step;
      end else if (signs_valid) begin
        target_shift <= (target_shift < slow_step) ? target_shift + 4'd1 : slow_step;
      end
      signs       <= {gradient_re[33], gradient_im[33]};
      signs_valid <= 1'b1;
    end
  end

  // Find the coefficient part that each accumulator writes
  logic [IQ_TAPS-1:0] write_re;
  logic [IQ_TAPS-1:0] write_im;

  always_comb begin
    write_re = '0;
    write_im = '0;
    for (int v = 0; v < ACCUMULATORS; v++) begin
      for (int k = 0; k < IQ_TAPS; k++) begin
        if (coef_load[v] && acc_steps[v].tap == 3'(k)) begin
          write_re[k] = write_re[k] | (acc_steps[v].part == RE);
          write_im[k] = write_im[k] | (acc_steps[v].part == IM);
        end
      end
    end
  end

  // Hold the coefficients, each part behind a gate of its own, since the parts are written in
  // different phases of the slot
  for (genvar k = 0; k < IQ_TAPS; k++) begin : g_coef
    logic coef_re_gclk;
    logic coef_im_gclk;

    rxfe_clock_gate u_gate_coef_re (
      .clk         (clk),
      .enable      (restart | first_sample | write_re[k]),
      .test_enable (test_enable),
      .gclk        (coef_re_gclk)
    );

    rxfe_clock_gate u_gate_coef_im (
      .clk         (clk),
      .enable      (restart | first_sample | write_im[k]),
      .test_enable (test_enable),
      .gclk        (coef_im_gclk)
    );

    always_ff @(posedge coef_re_gclk or negedge rst_n) begin
      if (!rst_n) begin
        w_re[k] <= 18'sd0;
      end else if (restart) begin
        w_re[k] <= 18'sd0;
      end else if (first_sample) begin
        w_re[k] <= (k == 0) ? seed_re : 18'sd0;
      end else begin
        for (int v = 0; v < ACCUMULATORS; v++) begin
          if (coef_load[v] && acc_steps[v].tap == 3'(k) && acc_steps[v].part == RE) begin
            w_re[k] <= coef_new[v];
          end
        end
      end
    end

    always_ff @(posedge coef_im_gclk or negedge rst_n) begin
      if (!rst_n) begin
        w_im[k] <= 18'sd0;
      end else if (restart) begin
        w_im[k] <= 18'sd0;
      end else if (first_sample) begin
        w_im[k] <= (k == 0) ? seed_im : 18'sd0;
      end else begin
        for (int v = 0; v < ACCUMULATORS; v++) begin
          if (coef_load[v] && acc_steps[v].tap == 3'(k) && acc_steps[v].part == IM) begin
            w_im[k] <= coef_new[v];
          end
        end
      end
    end

    assign coef_re[18*k +: 18] = w_re[k];
    assign coef_im[18*k +: 18] = w_im[k];
  end

  assign busy = issue_on | mult_on | sum_on | acc_on;

  // Check the loop timing
  logic [IQ_TAPS-1:0] read_re;
  logic [IQ_TAPS-1:0] read_im;

  always_comb begin
    read_re = '0;
    read_im = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int k = 0; k < IQ_TAPS; k++) begin
        if (issue_on && issue_filter && issue_row[u].op == OP_FILTER && issue_row[u].tap == 3'(k)) begin
          read_re[k] = read_re[k] | (issue_row[u].part == RE);
          read_im[k] = read_im[k] | (issue_row[u].part == IM);
        end
      end
    end
  end

  // Find the cycles in which a pair product is read
  logic product_read;

  always_comb begin
    product_read = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (sum_on && sum_filter && sum_phase <= 3'd3 && sum_row[l].op == OP_FILTER) begin
        product_read = 1'b1;
      end
    end
    for (int v = 0; v < ACCUMULATORS; v++) begin
      if (sum_on && sum_update && (sum_steps[v].kind == KIND_PAIR || sum_steps[v].kind == KIND_SQUARE)) begin
        product_read = 1'b1;
      end
    end
  end

  taps_in_range: assert property (@(posedge clk) IQ_TAPS >= 2 && IQ_TAPS <= 6);

  pair_product_taken: assert property (@(posedge clk) disable iff (!rst_n || restart)
    product_read |-> $past(product_enable));

  stage_fields_taken: assert property (@(posedge clk) disable iff (!rst_n || restart)
    mult_on || sum_on || acc_on |-> $past(slot_enable));

  slot_spacing: assert property (@(posedge clk) disable iff (!rst_n || restart)
    slot_start |-> !issue_on || issue_phase == 3'd5);

  one_item_per_slot: assert property (@(posedge clk) disable iff (!rst_n || restart)
    !(in_valid && in_end));

  end_code_range: assert property (@(posedge clk) disable iff (!rst_n || restart)
    in_end |-> !in_end_code[2]);

  packet_start_quiet: assert property (@(posedge clk) disable iff (!rst_n || restart)
    first_sample |-> !(acc_on && acc_update) && !y_load);

  for (genvar k = 0; k < IQ_TAPS; k++) begin : g_loop_check
    // The update issued in a slot lands after that slot's read and before the next slot's read
    update_lands_re: assert property (@(posedge clk) disable iff (!rst_n || restart)
      $past(read_re[k] && issue_update, 5) |-> write_re[k] || $past(write_re[k], 1) || $past(write_re[k], 2)
                                             || $past(write_re[k], 3) || $past(write_re[k], 4));

    update_lands_im: assert property (@(posedge clk) disable iff (!rst_n || restart)
      $past(read_im[k] && issue_update, 5) |-> write_im[k] || $past(write_im[k], 1) || $past(write_im[k], 2)
                                             || $past(write_im[k], 3) || $past(write_im[k], 4));

    update_after_read_re: assert property (@(posedge clk) disable iff (!rst_n || restart)
      write_re[k] |-> $past(read_re[k], 1) || $past(read_re[k], 2) || $past(read_re[k], 3)
                      || $past(read_re[k], 4) || $past(read_re[k], 5));

    update_after_read_im: assert property (@(posedge clk) disable iff (!rst_n || restart)
      write_im[k] |-> $past(read_im[k], 1) || $past(read_im[k], 2) || $past(read_im[k], 3)
                      || $past(read_im[k], 4) || $past(read_im[k], 5));
  end

endmodule
