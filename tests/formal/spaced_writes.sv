// Spacing of the equalizer's bank writes

// The equalizer and its clock gate, wired as the top level wires them. Every input is free: the
// FFT engine's queue head, packet_start, transform_done and read data, the reorder unit's
// slot_available and marker_space, the channel store's read data, the readback requests, format,
// bist_invalidate, the restart and scan_en. The other outputs are left open. Most of the data path
// stays in the model, because the QBPSK test that decides format_ht reads the shared multipliers.
module spaced_writes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        packet_start,
  input  logic        set_valid,
  input  logic [2:0]  set_id,
  input  logic [2:0]  set_tag,
  input  logic        set_end,
  input  logic        set_started,
  input  logic        transform_done,
  input  logic        access_rvalid,
  input  logic [31:0] access_rdata,
  input  logic [1:0]  format,
  input  logic        bist_invalidate,
  input  logic [31:0] ram_rdata,
  input  logic        rb_req,
  input  logic [7:0]  rb_addr,
  input  logic        slot_available,
  input  logic        marker_space
);

  logic gclk;
  logic clock_enable;
  logic access_req;
  logic access_write;
  logic set_take;

  rxfe_clock_gate u_gate_equalizer (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  rxfe_equalizer u_equalizer (
    .clk               (clk),
    .gclk              (gclk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .restart           (restart),
    .clock_enable      (clock_enable),
    .busy              (),
    .packet_start      (packet_start),
    .set_valid         (set_valid),
    .set_id            (set_id),
    .set_tag           (set_tag),
    .set_end           (set_end),
    .set_started       (set_started),
    .set_take          (set_take),
    .release_valid     (),
    .release_set       (),
    .transform_req     (),
    .transform_set     (),
    .transform_inverse (),
    .transform_done    (transform_done),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_set        (),
    .access_point      (),
    .access_wdata      (),
    .access_rvalid     (access_rvalid),
    .access_rdata      (access_rdata),
    .format            (format),
    .bist_invalidate   (bist_invalidate),
    .estimates_valid   (),
    .exponent          (),
    .ram_req           (),
    .ram_we            (),
    .ram_addr          (),
    .ram_wdata         (),
    .ram_rdata         (ram_rdata),
    .rb_req            (rb_req),
    .rb_addr           (rb_addr),
    .rb_valid          (),
    .rb_rdata          (),
    .symbol_begin      (),
    .tone_write        (),
    .tone_write_index  (),
    .tone_write_data   (),
    .symbol_end        (),
    .symbol_wide       (),
    .packet_end        (),
    .packet_code       (),
    .packet_ht         (),
    .slot_available    (slot_available),
    .marker_space      (marker_space)
  );

  // Start in reset (interface chapter, section Resets)
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      in_reset: assume (!rst_n);
    end
  end

  // No bank write in the cycle after a bank write, in reset too, as the queue-room proof assumes it
  logic wrote = 1'b0;

  always_ff @(posedge clk) begin
    wrote <= access_req && access_write;
  end

  always_comb begin
    if (wrote) begin
      spaced_writes: assert (!(access_req && access_write));
    end
  end

  // The queue head is taken only while it is valid, the other rule that the queue-room proof assumes
  always_comb begin
    take_head: assert (!set_take || set_valid);
  end

endmodule
