// Memory BIST controller

module rxfe_mbist (
  input  logic        clk,
  input  logic        test_enable,
  // The assertions and the sequence gate also read rst_n
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        bist_start,
  input  logic        idle,
  input  logic        readback_busy,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic        bist_running,
  output logic        bist_block,
  output logic        bist_report,
  output logic        invalidate,
  output logic        bist_en,
  output logic        bist_we,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        delay_bist_req,
  output logic        bank0_bist_read,
  output logic        bank0_bist_write,
  output logic        bank1_bist_read,
  output logic        bank1_bist_write,
  output logic        chan_bist_req,
  output logic        reorder_bist_req,
  input  logic [31:0] delay_rdata,
  input  logic [31:0] bank0_rdata,
  input  logic [31:0] bank1_rdata,
  input  logic [31:0] chan_rdata,
  input  logic [31:0] reorder_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    MARCH,
    FINISH
  } state_t;

  localparam logic [3:0] LAST_ELEMENT = 4'd8;

  state_t      state;
  logic [1:0]  wait_count;
  logic        start_pin;
  logic        start_last;
  logic        start_rise;
  logic        accept;
  logic        running;
  logic [3:0]  element;
  logic [8:0]  address;
  logic        second;
  logic        element_pair;
  logic        element_write_only;
  logic        element_down;
  logic        element_checker;
  logic        read_invert;
  logic        write_invert;
  logic        next_down;
  logic        last_address;
  logic        op_write;
  logic        op_read;
  logic        op_invert;
  logic        op_small;
  logic        data_odd;
  logic        data_even;
  logic        check_read;
  logic        check_small;
  logic        check_odd;
  logic        check_even;
  logic        compare_read;
  logic        compare_small;
  logic        compare_odd;
  logic        compare_even;
  logic [31:0] expected;
  logic [4:0]  mismatch;
  logic [4:0]  fail_seen;
  logic        sequence_enable;
  logic        sequence_gclk;

  // Capture the pin in every cycle, reset included, and find its rising edge. The last value
  // resets to 1, so that a level held at 1 through the reset is no edge, while a pin at 0 in the
  // last reset cycle still lets an edge through in the first cycle after it.
  always_ff @(posedge clk) begin
    start_pin <= bist_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b1;
    end else begin
      start_last <= start_pin;
    end
  end

  assign start_rise = start_pin & ~start_last;

  // Accept only while the data path and the readback are idle
  assign accept  = start_rise & idle & ~readback_busy & ~running;
  assign running = (state != IDLE);

  // Claim the memories in the cycle of acceptance, so that an smp_start or READ_STORE decided
  // in the same cycle loses to the BIST.
  assign bist_running = running | accept;
  assign bist_block   = running | accept;

  // Decode the march element
  always_comb begin
    element_pair       = 1'b0;
    element_write_only = 1'b0;
    element_down       = 1'b0;
    element_checker    = 1'b0;
    read_invert        = 1'b0;
    write_invert       = 1'b0;
    case (element)
      4'd0: begin
        element_write_only = 1'b1;
      end
      4'd1: begin
        element_pair = 1'b1;
        write_invert = 1'b1;
      end
      4'd2: begin
        element_pair = 1'b1;
        read_invert  = 1'b1;
      end
      4'd3: begin
        element_pair = 1'b1;
        element_down = 1'b1;
        write_invert = 1'b1;
      end
      4'd4: begin
        element_pair = 1'b1;
        element_down = 1'b1;
        read_invert  = 1'b1;
      end
      4'd6: begin
        element_write_only = 1'b1;
        element_checker    = 1'b1;
      end
      4'd7: begin
        element_pair    = 1'b1;
        element_checker = 1'b1;
        write_invert    = 1'b1;
      end
      4'd8: begin
        element_checker = 1'b1;
        read_invert     = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign next_down    = (element == 4'd2) | (element == 4'd3);
  assign last_address = element_down ? (address == 9'd0) : (address == 9'd511);

  // Form the operation of this cycle
  assign op_write  = element_write_only | (element_pair & second);
  assign op_read   = (state == MARCH) & ~op_write;
  assign op_invert = op_write ? write_invert : read_invert;
  assign op_small  = ~address[8];
  assign data_even = op_invert ^ (element_checker & ~address[0]);
  assign data_odd  = op_invert ^ (element_checker & address[0]);

  // Drive the BIST ports
  assign bist_we          = op_write;
  assign bist_addr        = address;
  assign bist_wdata       = {16{data_odd, data_even}};
  assign delay_bist_req   = (state == MARCH);
  assign bank0_bist_read  = op_read & op_small;
  assign bank0_bist_write = (state == MARCH) & op_write & op_small;
  assign bank1_bist_read  = op_read & op_small;
  assign bank1_bist_write = (state == MARCH) & op_write & op_small;
  assign chan_bist_req    = (state == MARCH) & op_small;
  assign reorder_bist_req = (state == MARCH) & op_small;

  // Gate the sequence while idle. Outside a run it changes only with a rising bist_start, which
  // every accepted start needs, and in the cycle after a run that clears its strobes. The gate is
  // also open while rst_n is low, so that a reset which never falls in a two-state simulation
  // still clears the sequence at an edge.
  assign sequence_enable = ~rst_n | running | start_rise | bist_report | invalidate;

  rxfe_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (test_enable),
    .gclk        (sequence_gclk)
  );

  // Step through setup, march and finish
  always_ff @(posedge sequence_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= 2'd0;
      bist_en     <= 1'b0;
      element     <= 4'd0;
      address     <= 9'd0;
      second      <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 5'd0;
      bist_report <= 1'b0;
      invalidate  <= 1'b0;
    end else begin
      bist_report <= 1'b0;
      invalidate  <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state      <= SETUP;
            wait_count <= 2'd1;
            bist_en    <= 1'b1;
            element    <= 4'd0;
            address    <= 9'd0;
            second     <= 1'b0;
            bist_done  <= 1'b0;
            bist_fail  <= 5'd0;
            invalidate <= 1'b1;
          end
        end
        SETUP: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (element_pair & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              state      <= FINISH;
              wait_count <= 2'd2;
              bist_en    <= 1'b0;
            end else begin
              element <= element + 4'd1;
              address <= next_down ? 9'd511 : 9'd0;
            end
          end
        end
        FINISH: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state       <= IDLE;
            bist_done   <= 1'b1;
            bist_fail   <= fail_seen;
            bist_report <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Carry the expected data along with the two-cycle read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read    <= 1'b0;
      check_small   <= 1'b0;
      check_odd     <= 1'b0;
      check_even    <= 1'b0;
      compare_read  <= 1'b0;
      compare_small <= 1'b0;
      compare_odd   <= 1'b0;
      compare_even  <= 1'b0;
    end else begin
      check_read    <= op_read;
      check_small   <= op_small;
      check_odd     <= data_odd;
      check_even    <= data_even;
      compare_read  <= check_read;
      compare_small <= check_small;
      compare_odd   <= check_odd;
      compare_even  <= check_even;
    end
  end

  // Compare every macro that was read
  assign expected    = {16{compare_odd, compare_even}};
  assign mismatch[0] = compare_read & (delay_rdata != expected);
  assign mismatch[1] = compare_read & compare_small & (bank0_rdata != expected);
  assign mismatch[2] = compare_read & compare_small & (bank1_rdata != expected);
  assign mismatch[3] = compare_read & compare_small & (chan_rdata != expected);
  assign mismatch[4] = compare_read & compare_small & (reorder_rdata != expected);

  // Collect failures per macro during the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= 5'd0;
    end else if (accept) begin
      fail_seen <= 5'd0;
    end else begin
      fail_seen <= fail_seen | mismatch;
    end
  end

  enable_inside_block: assert property (@(posedge clk) disable iff (!rst_n)
    bist_en |-> bist_block);

  accept_only_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> idle && !readback_busy);

endmodule
