// FFT engine against its copy with fill_set changed on a restart

// Both copies take the same inputs, all free after the first cycle, and one gclk from a gate with
// a free enable, so the pair can only do more than the engine does in the block. The copies start
// in one state. The property is equal ports in every cycle, and the equal registers below are the
// invariant that closes the induction.
module fill_set (
  input logic        clk,
  input logic        gclk_enable,
  input logic        test_enable,
  input logic        rst_n,
  input logic        restart,
  input logic        in_valid,
  input logic        in_first,
  input logic [15:0] in_i,
  input logic [15:0] in_q,
  input logic [15:0] in_index,
  input logic        in_end,
  input logic [2:0]  in_end_code,
  input logic [31:0] bank0_a_rdata,
  input logic [31:0] bank1_a_rdata,
  input logic        set_take,
  input logic        release_valid,
  input logic [2:0]  release_set,
  input logic        transform_req,
  input logic [2:0]  transform_set,
  input logic        transform_inverse,
  input logic        access_req,
  input logic        access_write,
  input logic [2:0]  access_set,
  input logic [5:0]  access_point,
  input logic [31:0] access_wdata
);

  logic gclk;

  rxfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gclk_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Engine from the RTL and the changed copy
  rxfe_fft u_original (
    .*,
    .clock_enable      (),
    .busy              (),
    .hold              (),
    .marker_hold       (),
    .bank0_a_req       (),
    .bank0_a_addr      (),
    .bank0_b_req       (),
    .bank0_b_addr      (),
    .bank0_b_wdata     (),
    .bank1_a_req       (),
    .bank1_a_addr      (),
    .bank1_b_req       (),
    .bank1_b_addr      (),
    .bank1_b_wdata     (),
    .packet_start      (),
    .set_valid         (),
    .set_id            (),
    .set_tag           (),
    .set_end           (),
    .set_started       (),
    .transform_done    (),
    .access_rvalid     (),
    .access_rdata      ()
  );

  rxfe_fft_mutant u_mutant (
    .*,
    .clock_enable      (),
    .busy              (),
    .hold              (),
    .marker_hold       (),
    .bank0_a_req       (),
    .bank0_a_addr      (),
    .bank0_b_req       (),
    .bank0_b_addr      (),
    .bank0_b_wdata     (),
    .bank1_a_req       (),
    .bank1_a_addr      (),
    .bank1_b_req       (),
    .bank1_b_addr      (),
    .bank1_b_wdata     (),
    .packet_start      (),
    .set_valid         (),
    .set_id            (),
    .set_tag           (),
    .set_end           (),
    .set_started       (),
    .transform_done    (),
    .access_rvalid     (),
    .access_rdata      ()
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      in_reset: assume (!rst_n);
    end
  end

  // Equal output ports
`define FILL_SET_PORT(name) \
  always_comb begin \
    port_``name: assert (u_original.name == u_mutant.name); \
  end

  `FILL_SET_PORT(clock_enable)
  `FILL_SET_PORT(busy)
  `FILL_SET_PORT(hold)
  `FILL_SET_PORT(marker_hold)
  `FILL_SET_PORT(bank0_a_req)
  `FILL_SET_PORT(bank0_a_addr)
  `FILL_SET_PORT(bank0_b_req)
  `FILL_SET_PORT(bank0_b_addr)
  `FILL_SET_PORT(bank0_b_wdata)
  `FILL_SET_PORT(bank1_a_req)
  `FILL_SET_PORT(bank1_a_addr)
  `FILL_SET_PORT(bank1_b_req)
  `FILL_SET_PORT(bank1_b_addr)
  `FILL_SET_PORT(bank1_b_wdata)
  `FILL_SET_PORT(packet_start)
  `FILL_SET_PORT(set_valid)
  `FILL_SET_PORT(set_id)
  `FILL_SET_PORT(set_tag)
  `FILL_SET_PORT(set_end)
  `FILL_SET_PORT(set_started)
  `FILL_SET_PORT(transform_done)
  `FILL_SET_PORT(access_rvalid)
  `FILL_SET_PORT(access_rdata)

  // Equal registers, from one start state
`define FILL_SET_REGISTER(name) \
  always_comb begin \
    if (!started) begin \
      start_``name: assume (u_original.name == u_mutant.name); \
    end \
    register_``name: assert (u_original.name == u_mutant.name); \
  end

  `FILL_SET_REGISTER(in_packet)
  `FILL_SET_REGISTER(in_window)
  `FILL_SET_REGISTER(to_start)
  `FILL_SET_REGISTER(position)
  `FILL_SET_REGISTER(window_tag)
  `FILL_SET_REGISTER(free_mask)
  `FILL_SET_REGISTER(next_valid)
  `FILL_SET_REGISTER(next_set)
  `FILL_SET_REGISTER(iw_valid)
  `FILL_SET_REGISTER(iw_push)
  `FILL_SET_REGISTER(iw_first)
  `FILL_SET_REGISTER(iw_bank)
  `FILL_SET_REGISTER(iw_data)
  `FILL_SET_REGISTER(iw_tag)
  `FILL_SET_REGISTER(end_pending)
  `FILL_SET_REGISTER(end_code)
  `FILL_SET_REGISTER(end_started)
  `FILL_SET_REGISTER(queue)
  `FILL_SET_REGISTER(set_tags)
  `FILL_SET_REGISTER(write_pointer)
  `FILL_SET_REGISTER(transform_pointer)
  `FILL_SET_REGISTER(read_pointer)
  `FILL_SET_REGISTER(packets_open)
  `FILL_SET_REGISTER(request_pending)
  `FILL_SET_REGISTER(request_set)
  `FILL_SET_REGISTER(request_inverse)
  `FILL_SET_REGISTER(engine_reserved)
  `FILL_SET_REGISTER(active)
  `FILL_SET_REGISTER(active_from_request)
  `FILL_SET_REGISTER(active_set)
  `FILL_SET_REGISTER(active_inverse)
  `FILL_SET_REGISTER(pass)
  `FILL_SET_REGISTER(butterfly)
  `FILL_SET_REGISTER(drain)
  `FILL_SET_REGISTER(finishing)
  `FILL_SET_REGISTER(a_set)
  `FILL_SET_REGISTER(bank0_a_row)
  `FILL_SET_REGISTER(bank1_a_row)
  `FILL_SET_REGISTER(b_set)
  `FILL_SET_REGISTER(bank0_b_row)
  `FILL_SET_REGISTER(bank1_b_row)
  `FILL_SET_REGISTER(stage_bf)
  `FILL_SET_REGISTER(stage_ext)
  `FILL_SET_REGISTER(stage_place)
  `FILL_SET_REGISTER(stage_read)
  `FILL_SET_REGISTER(stage_read_bank)
  `FILL_SET_REGISTER(stage_ext_data1)
  `FILL_SET_REGISTER(stage_ext_data2)
  `FILL_SET_REGISTER(stage_ext_data3)
  `FILL_SET_REGISTER(operand_br)
  `FILL_SET_REGISTER(operand_bi)
  `FILL_SET_REGISTER(operand_cr)
  `FILL_SET_REGISTER(operand_ci)
  `FILL_SET_REGISTER(operand_a)
  `FILL_SET_REGISTER(product_rr)
  `FILL_SET_REGISTER(product_ii)
  `FILL_SET_REGISTER(product_ri)
  `FILL_SET_REGISTER(product_ir)
  `FILL_SET_REGISTER(product_a)
  `FILL_SET_REGISTER(high_re)
  `FILL_SET_REGISTER(high_im)
  `FILL_SET_REGISTER(low_re)
  `FILL_SET_REGISTER(low_im)
  `FILL_SET_REGISTER(sum_a)
  `FILL_SET_REGISTER(bank0_a_req)
  `FILL_SET_REGISTER(bank1_a_req)
  `FILL_SET_REGISTER(bank0_b_req)
  `FILL_SET_REGISTER(bank1_b_req)
  `FILL_SET_REGISTER(bank0_b_wdata)
  `FILL_SET_REGISTER(bank1_b_wdata)
  `FILL_SET_REGISTER(transform_done)

  // Equal fill_set while a window is open or its last input write is pending. A restart clears
  // both, and the window start that sets in_window again loads fill_set.
  always_comb begin
    if (!started) begin
      start_fill_set: assume (u_original.fill_set == u_mutant.fill_set);
    end
    fill_set_open: assert (!(u_original.in_window || u_original.iw_valid)
                           || u_original.fill_set == u_mutant.fill_set);
  end

  // Equal set of the input row while its write is pending. With test_enable at 1 the input bank
  // loads in every cycle, so the set bits can take fill_set while no window is open, and nothing
  // reads them until the next window sample loads them again.
  always_comb begin
    if (!started) begin
      start_iw_row: assume (u_original.iw_row == u_mutant.iw_row);
    end
    iw_row_point: assert (u_original.iw_row[4:0] == u_mutant.iw_row[4:0]);
    iw_row_pending: assert (!u_original.iw_valid || u_original.iw_row[7:5] == u_mutant.iw_row[7:5]);
  end

endmodule
